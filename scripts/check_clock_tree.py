#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py : clock tree balance and sinks per corner
# ============================================================================

import argparse
import re
import sys
import traceback

# The physical design plan's limit on the clk_reg tree against clk_pix
MAX_IMBALANCE_PS = 20.0

HEADER = re.compile(r"^Clock latency at the (\w+) corner \(ps\)$")
COLUMNS = ["clock", "sinks", "count", "min", "mean", "max", "spread", "early", "late"]
SKEW = re.compile(r"^\s*(-?\d+\.\d+) (setup|hold) skew$")
SKEW_CLOCK = re.compile(r"^Clock (\w+)$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_report(path):
    corners = {}
    corner = None
    in_table = False
    skews = []
    skew_clock = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            header = HEADER.match(text)
            if header:
                corner = header.group(1)
                if corner in corners:
                    raise ReportError(f"{path}:{number}: corner {corner} reported twice")
                corners[corner] = {"rows": {}, "skews": []}
                in_table = True
                skews = corners[corner]["skews"]
                continue
            if corner is None:
                if text.strip():
                    raise ReportError(f"{path}:{number}: text before the first latency table")
                continue
            if in_table:
                words = text.split()
                if words == COLUMNS:
                    continue
                if not words:
                    in_table = False
                    continue
                if len(words) != len(COLUMNS):
                    raise ReportError(f"{path}:{number}: cannot read the latency row '{text}'")
                try:
                    values = [int(words[2])] + [float(word) for word in words[3:]]
                except ValueError:
                    raise ReportError(f"{path}:{number}: cannot read the latency row '{text}'")
                key = (words[0], words[1])
                if key in corners[corner]["rows"]:
                    raise ReportError(f"{path}:{number}: {words[0]} {words[1]} listed twice")
                corners[corner]["rows"][key] = dict(zip(COLUMNS[2:], values))
                continue
            clock = SKEW_CLOCK.match(text)
            if clock:
                skew_clock = clock.group(1)
                continue
            skew = SKEW.match(text)
            if skew:
                if skew_clock is None:
                    raise ReportError(f"{path}:{number}: skew figure without its clock")
                skews.append((skew_clock, skew.group(2), float(skew.group(1))))
                skew_clock = None
    if not corners:
        raise ReportError(f"{path}: no latency table")
    return corners


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="clock tree balance and sinks")
    parser.add_argument("reports", nargs="+", help="clock reports of the finished layout")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--srams", type=int, default=14, help="SRAM clock pins on clk_pix")
    parser.add_argument("--leaf-spread", nargs="*", default=[], metavar="CORNER=PS",
                        help="bound on the spread of the clk_pix flops' arrival at a corner")
    parser.add_argument("--port-skew", type=float, metavar="PS",
                        help="bound on the port registers' arrival against the clk_pix flops' mean")
    arguments = parser.parse_args()

    spread_bounds = {}
    for item in arguments.leaf_spread:
        corner, _, value = item.partition("=")
        try:
            spread_bounds[corner] = float(value)
        except ValueError:
            print(f"FAIL  cannot read the leaf spread bound '{item}'")
            print("FAIL")
            return 1

    corners = {}
    try:
        for path in arguments.reports:
            found = read_report(path)
            for corner in found:
                if corner in corners:
                    raise ReportError(f"{path}: corner {corner} is in another report too")
            corners.update(found)
            print(f"read  {path}: corners {', '.join(found)}")
    except (ReportError, OSError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    failures = 0
    for corner in spread_bounds:
        if corner not in arguments.corners:
            print(f"FAIL  a leaf spread bound is given for {corner}, which is not checked")
            failures += 1
    print()
    print(f"{'corner':<8} {'clk_pix mean':>13} {'clk_reg mean':>13} {'difference':>11} "
          f"{'limit':>7} {'SRAMs':>6}   verdict")
    for corner in arguments.corners:
        if corner not in corners:
            print(f"FAIL  no latency table for the {corner} corner")
            failures += 1
            continue
        rows = corners[corner]["rows"]
        missing = [key for key in (("clk_pix", "flops"), ("clk_reg", "flops"), ("clk_pix", "SRAMs"))
                   if key not in rows]
        if missing:
            for clock, sinks in missing:
                print(f"FAIL  {corner}: no row for the {sinks} of {clock}")
            failures += len(missing)
            continue
        pix = rows[("clk_pix", "flops")]["mean"]
        reg = rows[("clk_reg", "flops")]["mean"]
        srams = rows[("clk_pix", "SRAMs")]["count"]
        other = sum(row["count"] for (clock, sinks), row in rows.items()
                    if sinks == "SRAMs" and clock != "clk_pix")
        difference = reg - pix
        good = abs(difference) <= MAX_IMBALANCE_PS and srams == arguments.srams and other == 0
        if not good:
            failures += 1
        print(f"{corner:<8} {pix:>13.1f} {reg:>13.1f} {difference:>+11.1f} "
              f"{MAX_IMBALANCE_PS:>7.1f} {srams:>6}   {'ok' if good else 'FAIL'}")
        if other:
            print(f"FAIL  {corner}: {other} SRAM clock pins on a clock other than clk_pix")
        if corner in spread_bounds:
            spread = rows[("clk_pix", "flops")]["spread"]
            bound = spread_bounds[corner]
            verdict = "ok" if spread <= bound else "FAIL"
            if spread > bound:
                failures += 1
            print(f"{'':<8} clk_pix flop leaf spread {spread:.1f} ps, bound {bound:.1f} ps   {verdict}")
        if arguments.port_skew is not None:
            ports = rows.get(("clk_pix", "ports"))
            if ports is None:
                print(f"FAIL  {corner}: no row of the port registers")
                failures += 1
            else:
                early = ports["min"] - pix
                late = ports["max"] - pix
                worst = max(-early, late)
                verdict = "ok" if worst <= arguments.port_skew else "FAIL"
                if worst > arguments.port_skew:
                    failures += 1
                print(f"{'':<8} port registers {early:+.1f} to {late:+.1f} ps from the flops' mean, "
                      f"bound {arguments.port_skew:.1f} ps   {verdict}")
        skews = corners[corner]["skews"]
        if len(skews) != 4:
            print(f"FAIL  {corner}: {len(skews)} skew figures, 4 expected")
            failures += 1
        else:
            text = ", ".join(f"{clock} {kind} {value:.1f}" for clock, kind, value in skews)
            print(f"{'':<8} skew between connected registers (ps): {text}")

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
