# Abutting cell pairs whose npc shapes come closer than the npc spacing rule
# Run by flow/7_abutment.tcl: klayout -zz -r scripts/npc_pairs.py -rd gds=LIBRARY_GDS -rd pairs=IN -rd out=OUT
#
# Each line of IN names one pair as the placement has it: the left cell's master, width and orientation,
# then the right cell's, and the row height, all in database units of 1 nm:
#     sky130_fd_sc_hd__buf_1 1380 MX sky130_fd_sc_hd__and2_0 2300 MX 2720
# Each cell's npc (nitride poly cut) shapes are taken from the library GDS, turned to the orientation
# and set side by side at the shared edge. OUT gets every pair whose merged npc has a space or notch
# under 0.27 um that crosses the shared edge, with the gap found; a pair whose cells each meet the rule
# alone and whose shapes only meet or stay apart is left out. The shapes of sky130_fd_sc_hd span most
# cells' width, so abutting shapes usually merge; in the pair that sign-off's DRC found on the layout
# of the run record Stop, disable and video FIFO repairs (buf_1 left of and2_0, both MX), and2_0's
# shape is set back by 0.16 um over part of its height. A line that cannot be read, or a master that
# the library does not hold, stops the script.
import sys

import klayout.db as db

NPC = (95, 20)
SPACE = 270  # nm, the npc spacing rule

gds = globals().get("gds")
pairs_file = globals().get("pairs")
out_file = globals().get("out")
if not gds or not pairs_file or not out_file:
    sys.exit("npc_pairs: gds, pairs and out must be given with -rd")

layout = db.Layout()
layout.read(gds)
if abs(layout.dbu - 0.001) > 1e-12:
    sys.exit(f"npc_pairs: the library's database unit is {layout.dbu} um, not 0.001")
npc_layer = layout.find_layer(*NPC)
if npc_layer is None:
    sys.exit("npc_pairs: the library has no npc layer (95/20)")

shapes = {}


def npc_region(master, width, height, orient):
    key = (master, width, height, orient)
    if key in shapes:
        return shapes[key]
    if not layout.has_cell(master):
        sys.exit(f"npc_pairs: the library has no cell {master}")
    region = db.Region(layout.cell(master).begin_shapes_rec(npc_layer))
    region.merge()
    # The placement's orientations about the cell's own box of width x height
    transforms = {
        "R0": db.Trans(0, False, 0, 0),
        "MX": db.Trans(0, True, 0, height),          # mirror in x: y -> height - y
        "MY": db.Trans(2, True, width, 0),           # mirror in y: x -> width - x
        "R180": db.Trans(2, False, width, height),
    }
    if orient not in transforms:
        sys.exit(f"npc_pairs: orientation {orient} of {master} is not handled")
    shapes[key] = region.transformed(transforms[orient])
    return shapes[key]


bad = []
count = 0
with open(pairs_file) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7:
            sys.exit(f"npc_pairs: line {number} of {pairs_file} is not a pair: {line.strip()}")
        left, left_width, left_orient, right, right_width, right_orient, height = fields
        left_width, right_width, height = int(left_width), int(right_width), int(height)
        count += 1
        left_shapes = npc_region(left, left_width, height, left_orient)
        right_shapes = npc_region(right, right_width, height, right_orient).moved(left_width, 0)
        merged = (left_shapes + right_shapes).merged()
        gaps = []
        for pair in merged.space_check(SPACE).each():
            box = pair.bbox()
            # Only a gap that reaches across the shared edge comes from the pair.
            if box.left <= left_width <= box.right and pair.distance() < SPACE:
                gaps.append(pair.distance())
        if gaps:
            bad.append(f"{' '.join(fields)} {min(gaps)}")

with open(out_file, "w") as file:
    for line in bad:
        file.write(line + "\n")
print(f"npc_pairs: {count} pair types read, {len(bad)} under the npc spacing of {SPACE} nm")
