#!/usr/bin/env python3
# ============================================================================
# check_cell_area.py : standard-cell area of a layout against a bound
# ============================================================================

import argparse
import glob
import os
import re
import sys

# Physical cells that sign-off's cell area leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    if not sizes:
        raise LayoutError("no cell sizes in the LEF files")
    return sizes


def cell_area(def_path, sizes):
    area = 0.0
    cells = 0
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not in_components or words[0] != "-":
                continue
            master = words[2]
            if master.startswith("fakeram") or PHYSICAL.match(master):
                continue
            if master not in sizes:
                raise LayoutError(f"{def_path}: no size for {master}")
            area += sizes[master]
            cells += 1
    if not cells:
        raise LayoutError(f"{def_path}: no components")
    return area, cells


def main():
    parser = argparse.ArgumentParser(description="standard-cell area against a bound")
    parser.add_argument("def_file", help="DEF of the finished layout")
    parser.add_argument("--max-area", type=float, required=True, help="um2")
    parser.add_argument("--lef", nargs="*", default=None, help="cell LEF files (default: the kit's)")
    arguments = parser.parse_args()

    try:
        lefs = arguments.lef
        if lefs is None:
            platform = os.environ.get("PLATFORM_DIR", "")
            lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
            if not lefs:
                raise LayoutError("no LEF files given and PLATFORM_DIR names none")
        area, cells = cell_area(arguments.def_file, read_sizes(lefs))
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    good = area <= arguments.max_area
    print(f"cell area {area:.1f} um2 in {cells} cells, bound {arguments.max_area:.1f} um2   "
          f"{'ok' if good else 'FAIL'}")
    print("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
