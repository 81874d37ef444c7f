# ============================================================================
# stream_gds.py : final DEF to GDS with the kit's cell layouts
# ============================================================================
# klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd gds_file=GDS
#   -rd lef_files="TECH CELLS.." -rd cell_gds="GDS.."

import sys

import pya

# Layer map and reader settings of the platform's technology file
platform_tech = pya.Technology.technology_from_xml(open(tech_file).read())
options = platform_tech.load_layout_options
config = options.lefdef_config

# Absolute LEF paths, since the technology file counts its own from the DEF
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Cells with a FOREIGN layout come from the kit's GDS and stay instances of
# it. The SRAMs have no layout and remain empty cells, as black boxes.
config.macro_layout_files = cell_gds.split()
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"stream_gds: {len(top)} top cells in {def_file}")
top = top[0]

# Every placed cell must have its layout, the SRAMs aside
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if not cell.name.startswith("fakeram"):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {empty[0]}")

layout.write(gds_file)
print(f"stream_gds: {top.name} written to {gds_file}, dbu {layout.dbu} um")
