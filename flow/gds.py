# Demapper layout stream

import os
import re
import sys

import klayout.db as db

results = os.environ["RESULTS_DIR"]
def_path = os.path.join(results, "final.def")
gds_path = os.path.join(results, "final.gds")
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
print(f"gds: streaming {def_path}")

# Read the DEF with every LEF named by its full path
# A technology file's LEF paths count from the DEF's folder, and a via that finds no LEF is
# dropped with only a warning, so the paths are given here instead.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.environ["GDS_LAYER_MAP"]
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = True
config.produce_lef_labels = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.via_cellname_prefix = "VIA_"
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# Merge the cell and SRAM layouts
# Each LEF macro is an empty cell until its GDS fills it.
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Keep the design's top cell alone
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every placed cell has a layout
# The SRAMs' own bit-cell placeholders are empty in the kit's GDS and are left alone.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not placeholder.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")
    sys.exit(1)

# Count the vias of the DEF
via_names = set()
with open(os.environ["TECH_LEF"]) as handle:
    for line in handle:
        match = re.match(r"VIA\s+(\S+)", line, re.IGNORECASE)
        if match:
            via_names.add(match.group(1))
def_vias = 0
section = ""
with open(def_path) as handle:
    for line in handle:
        match = re.match(r"(END )?(VIAS|SPECIALNETS|NETS)\b", line)
        if match:
            section = "" if match.group(1) else match.group(2)
        elif section == "VIAS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                via_names.add(match.group(1))
        elif section:
            for token in re.findall(r"\)\s+(\S+)", line):
                if token in via_names:
                    def_vias += 1
            for rows, columns in re.findall(r"DO (\d+) BY (\d+)", line):
                def_vias += int(rows) * int(columns) - 1

# Count the vias in the GDS
gds_vias = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        gds_vias += instance.size() if instance.is_regular_array() else 1
print(f"gds: {def_vias} vias in the DEF, {gds_vias} in the GDS")
if gds_vias != def_vias:
    print("gds: via counts differ, so a LEF or a via rule was not found")
    sys.exit(1)

layout.write(gds_path)
print(f"gds: wrote {gds_path}")
