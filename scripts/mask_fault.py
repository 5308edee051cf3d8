# Mask list test layouts

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a changed copy of a layout for the mask list check.")
parser.add_argument("change", choices=("move", "wire"),
                    help="move: shift one standard cell by one site; wire: add a Metal2 and a Via1 shape")
parser.add_argument("layout", help="GDS to copy")
parser.add_argument("copy", help="GDS to write")
parser.add_argument("--lef", default=os.environ.get("SC_LEF"), help="cell LEF with the core site")
parser.add_argument("--map", default=os.environ.get("GDS_LAYER_MAP"), help="the flow's GDS layer map")
options = parser.parse_args()


def fail(text):
    print(f"mask-fault: FAIL, {text}")
    sys.exit(1)


if os.path.abspath(options.layout) == os.path.abspath(options.copy):
    fail("the copy would overwrite its source")

# Read the layout
layout = db.Layout()
try:
    layout.read(options.layout)
except RuntimeError as error:
    fail(f"cannot read {options.layout}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{options.layout} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu
print(f"mask-fault: read {options.layout}, top cell {top.name}")

# Move the lowest logic cell
# Fill, decap and tap cells are skipped so that the moved cell carries transistors.
if options.change == "move":
    if not options.lef or not os.path.isfile(options.lef):
        fail(f"the cell LEF {options.lef} does not exist")
    site_width = None
    with open(options.lef) as handle:
        text = handle.read()
    for body in re.findall(r"^\s*SITE\s+\S+(.*?)^\s*END\b", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY", body)
        if size and re.search(r"CLASS\s+CORE", body):
            site_width = float(size.group(1))
            break
    if not site_width:
        fail(f"no core site in {options.lef}")

    skipped = re.compile(r"fill|decap|tap|antenna")
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("sg13g2_") or skipped.search(name):
            continue
        place = instance.trans.disp
        if chosen is None or (place.y, place.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
            chosen = instance
    if chosen is None:
        fail("no standard cell in the top cell")
    before = chosen.trans.disp
    chosen.transform(db.Trans(round(site_width / dbu), 0))
    after = chosen.trans.disp
    print(f"mask-fault: moved {chosen.property(1)} ({chosen.cell.name}) by one site of {site_width} um "
          f"from ({before.x * dbu:.3f}, {before.y * dbu:.3f}) to ({after.x * dbu:.3f}, {after.y * dbu:.3f})")

# Add a wire and a via in free space
if options.change == "wire":
    if not options.map or not os.path.isfile(options.map):
        fail(f"the layer map {options.map} does not exist")
    numbers = {}
    with open(options.map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[1].split(",")[0] in ("NET", "VIA") and fields[3].isdigit():
                numbers.setdefault(fields[0], (int(fields[2]), int(fields[3])))
    if "Metal2" not in numbers or "Via1" not in numbers:
        fail(f"no Metal2 or Via1 in {options.map}")
    metal = layout.layer(*numbers["Metal2"])
    via = layout.layer(*numbers["Via1"])

    # Scan from the centre for a 4 um square without Metal2 or Via1
    span = round(4.0 / dbu)
    outline = top.bbox()
    centre = outline.center()
    spot = None
    for ring in range(0, 200):
        for step_x in range(-ring, ring + 1):
            for step_y in (-ring, ring) if abs(step_x) != ring else range(-ring, ring + 1):
                box = db.Box(centre.x + step_x * span, centre.y + step_y * span,
                             centre.x + (step_x + 1) * span, centre.y + (step_y + 1) * span)
                if not outline.contains(box.p1) or not outline.contains(box.p2):
                    continue
                if all(top.begin_shapes_rec_overlapping(layer, box).at_end() for layer in (metal, via)):
                    spot = box
                    break
            if spot:
                break
        if spot:
            break
    if spot is None:
        fail("no free square for the wire")
    origin = spot.center()
    wire = db.Box(origin.x - 500, origin.y - 100, origin.x + 500, origin.y + 100)
    cut = db.Box(origin.x - 95, origin.y - 95, origin.x + 95, origin.y + 95)
    top.shapes(metal).insert(wire)
    top.shapes(via).insert(cut)
    print(f"mask-fault: added a Metal2 wire of 1.0 x 0.2 um and a Via1 cut of 0.19 x 0.19 um "
          f"at ({origin.x * dbu:.3f}, {origin.y * dbu:.3f})")

layout.write(options.copy)
print(f"mask-fault: wrote {options.copy}")
