# Antenna values of the run-time LEF copies, measured on the kit's GDS
# Run by flow/views.tcl:
#   klayout -zz -r scripts/antenna_views.py -rd tech_lef=TLEF -rd cell_lef=LEF -rd cell_gds=GDS
#     -rd cell_out=LEF_COPY -rd srams="NAME LEF GDS LEF_COPY ..." -rd sram_gate_area=0.06 -rd report=OUT
#
# The antenna check sees a cell or macro pin only through its LEF. The copies made here state what the
# GDS holds behind each pin, so that the check and its repair count what the mask has:
#
# Standard cells. Each signal pin's gate area (poly over diffusion) and diffusion area (diffusion
# outside the poly, joined through licon) are measured on the cell's GDS, through poly, licon, li1,
# mcon and met1. A LEF value above the measured one is brought down to it, and a gate area of zero
# is dropped: a pin with no gate is then no gate to the check, only its diffusion counts. The kit's
# sky130_fd_sc_hd__diode_2 states a gate area of 0.4347 um2 on DIODE, where its GDS has no poly at
# all; the check would count that as gate beside every diode on a net and read too low a ratio.
# A LEF value below the measured one stands, since it errs to the safe side.
#
# SRAM macros. On each metal from a pin's own layer up to met4, the macro's own metal that joins the
# pin through that metal and those below it is measured (area, and side area by the layer's
# THICKNESS), with the gate area and the diffusion that join it and, on a metal above the pin's
# layer, the via cuts just below that metal. An output pin is stated as measured: partial metal and
# cut areas on each layer, and the diffusion of its driver on the pin's layer, since a net's wires
# reach the pin there. An input pin gets the
# antenna gate area of sram_gate_area alone, which the kit's LEF lacks. It lies under the gate area
# measured behind each input (0.222 to 0.6 um2), and so errs to the safe side as long as the macro's
# own side area on a layer is no more than the layer's lowest side ratio times the gate area it
# leaves out; the script checks that for every input and stops where it does not hold.
#
# A pin that cannot be found on its GDS, a measurement that finds no metal under a macro pin, or a
# LEF that cannot be read stops the script. The report lists every value changed or added.
import re
import sys

import klayout.db as db

tech_lef = globals().get("tech_lef")
cell_lef = globals().get("cell_lef")
cell_gds = globals().get("cell_gds")
cell_out = globals().get("cell_out")
srams = globals().get("srams")
sram_gate_area = globals().get("sram_gate_area")
report_file = globals().get("report")
if not all([tech_lef, cell_lef, cell_gds, cell_out, srams, sram_gate_area, report_file]):
    print("antenna_views: tech_lef, cell_lef, cell_gds, cell_out, srams, sram_gate_area and report must be given",
          file=sys.stderr)
    sys.exit(1)
sram_gate_area = float(sram_gate_area)

# sky130 GDS layers, drawing purpose, and text purpose for labels
GDS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
LABEL = {"li1": (67, 5), "met1": (68, 5)}
# The conductor stack from poly up, each joined to the next; diffusion joins licon
STACK = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
METALS = ["met1", "met2", "met3", "met4", "met5"]
TOLERANCE = 1.0e-4  # um2, below the LEF's printed precision

report = []


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given
    print("antenna_views: " + message, file=sys.stderr)
    sys.exit(1)


def thicknesses(path):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", match.group(2), re.M)
        if thickness:
            values[match.group(1)] = float(thickness.group(1))
    lowest = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        pwl = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", match.group(2), re.S)
        if pwl:
            ratios = [float(r) for r in re.findall(r"\(\s*[\d.]+\s+([\d.]+)\s*\)", pwl.group(1))]
            if ratios:
                lowest[match.group(1)] = min(ratios)
    for metal in METALS:
        if metal not in values:
            fail(f"no THICKNESS for {metal} in {path}")
        if metal not in lowest:
            fail(f"no ANTENNADIFFSIDEAREARATIO for {metal} in {path}")
    return values, lowest


def macros(text):
    """(name, start, end) of each MACRO block of a LEF text"""
    found = [(m.group(1), m.start(), m.end())
             for m in re.finditer(r"^MACRO\s+(\S+)\s*$.*?^END\s+\1\s*$", text, re.S | re.M)]
    if not found:
        fail("no MACRO in a LEF")
    return found


def pins(body):
    """(name, start, end, text) of each PIN block of a MACRO body"""
    return [(m.group(1), m.start(), m.end(), m.group(0))
            for m in re.finditer(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", body, re.S | re.M)]


def pin_direction(pin_text):
    match = re.search(r"^\s*DIRECTION\s+(\w+)", pin_text, re.M)
    return match.group(1) if match else None


def is_supply(pin_text):
    return re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_text, re.M) is not None


def extraction(layout, cell, top_layer):
    """Nets of cell through the stack up to top_layer, with gate and diffusion layers"""
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    regions = {}
    for name in ["diff", "poly"] + STACK[:STACK.index(top_layer) + 1]:
        regions[name] = l2n.make_polygon_layer(layout.layer(*GDS[name]), name)
    gate = regions["poly"] & regions["diff"]
    source_drain = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(source_drain, "source_drain")
    conductors = ["poly"] + STACK[:STACK.index(top_layer) + 1]
    for name in conductors:
        l2n.connect(regions[name])
    l2n.connect(gate)
    l2n.connect(source_drain)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(source_drain, regions["licon"])
    for lower, upper in zip(conductors[1:], conductors[2:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()
    regions["gate"] = gate
    regions["source_drain"] = source_drain
    return l2n, regions


def net_area(l2n, net, region, dbu):
    return l2n.shapes_of_net(net, region, True).area() * dbu * dbu


# Standard cells
def cell_copy():
    text = open(cell_lef).read()
    layout = db.Layout()
    layout.read(cell_gds)
    dbu = layout.dbu
    edits = []  # (start, end, replacement) in text
    measured = 0
    for name, start, end in macros(text):
        body = text[start:end]
        antenna_pins = [p for p in pins(body)
                        if re.search(r"ANTENNA(GATE|DIFF)AREA", p[3]) and not is_supply(p[3])]
        if not antenna_pins:
            continue
        cell = layout.cell(name)
        if cell is None:
            fail(f"{name} is not in {cell_gds}")
        l2n, regions = extraction(layout, cell, "met1")
        labels = {}
        for layer_name, purpose in LABEL.items():
            iterator = cell.begin_shapes_rec(layout.layer(*purpose))
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_text():
                    label = shape.text.transformed(iterator.trans())
                    labels.setdefault(label.string, (layer_name, label.x * dbu, label.y * dbu))
                iterator.next()
        for pin_name, pin_start, pin_end, pin_text in antenna_pins:
            if pin_name not in labels:
                fail(f"{name} pin {pin_name} has no label on li1 or met1 in {cell_gds}")
            layer_name, x, y = labels[pin_name]
            net = l2n.probe_net(regions[layer_name], db.DPoint(x, y))
            if net is None:
                fail(f"{name} pin {pin_name}: no metal under its label")
            found = {"GATE": net_area(l2n, net, regions["gate"], dbu),
                     "DIFF": net_area(l2n, net, regions["source_drain"], dbu)}
            measured += 1
            for kind in ("GATE", "DIFF"):
                for match in re.finditer(rf"^(\s*)ANTENNA{kind}AREA\s+([\d.]+)\s*;[ \t]*\n", pin_text, re.M):
                    stated = float(match.group(2))
                    if stated <= found[kind] + TOLERANCE:
                        continue
                    if found[kind] <= TOLERANCE:
                        replacement = ""
                        what = "dropped"
                    else:
                        replacement = f"{match.group(1)}ANTENNA{kind}AREA {found[kind]:.6f} ;\n"
                        what = f"set to {found[kind]:.6f}"
                    edits.append((start + pin_start + match.start(), start + pin_start + match.end(), replacement))
                    report.append(f"cell {name} {pin_name} ANTENNA{kind}AREA {stated:.6f} {what} (GDS {found[kind]:.6f})")
    for edit_start, edit_end, replacement in sorted(edits, reverse=True):
        text = text[:edit_start] + replacement + text[edit_end:]
    with open(cell_out, "w") as out:
        out.write(text)
    report.append(f"cells: {measured} pins measured, {len(edits)} values changed")


# SRAM macros
def port_points(pin_text):
    """(layer, x, y) of the centre of each port rectangle, in um"""
    points = []
    layer = None
    for line in pin_text.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if match and layer in METALS:
            x0, y0, x1, y1 = map(float, match.groups())
            points.append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
    return points


def sram_copy(name, lef, gds, out_path, rules):
    thickness, lowest_ratio = rules
    text = open(lef).read()
    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu
    cell = layout.cell(name)
    if cell is None:
        fail(f"{name} is not in {gds}")
    macro_list = [m for m in macros(text) if m[0] == name]
    if len(macro_list) != 1:
        fail(f"{lef} holds no single MACRO {name}")
    _, start, end = macro_list[0]
    body = text[start:end]
    signal_pins = [p for p in pins(body) if not is_supply(p[3])]
    levels = {}
    edits = []
    gates = 0
    stated = 0
    for pin_name, pin_start, pin_end, pin_text in signal_pins:
        points = port_points(pin_text)
        if not points:
            fail(f"{name} pin {pin_name} has no port rectangle on a metal")
        pin_layer = min((p[0] for p in points), key=METALS.index)
        direction = pin_direction(pin_text)
        if direction not in ("INPUT", "OUTPUT"):
            fail(f"{name} pin {pin_name} is {direction}, neither INPUT nor OUTPUT")
        lines = []
        figures = []
        if direction == "INPUT" and "ANTENNAGATEAREA" not in pin_text:
            lines.append(f"ANTENNAGATEAREA {sram_gate_area} ;")
            gates += 1
        for metal in METALS[METALS.index(pin_layer):4]:
            if metal not in levels:
                levels[metal] = extraction(layout, cell, metal)
            l2n, regions = levels[metal]
            nets = {}
            for layer, x, y in points:
                if METALS.index(layer) <= METALS.index(metal):
                    net = l2n.probe_net(regions[layer], db.DPoint(x, y))
                    if net is None:
                        fail(f"{name} pin {pin_name}: no {layer} under its port at {x} {y}")
                    nets[net.cluster_id] = net
            found = {"metal": db.Region(), "cut": db.Region(), "diff": db.Region(), "gate": db.Region()}
            below = STACK[STACK.index(metal) - 1]
            for net in nets.values():
                found["metal"] += l2n.shapes_of_net(net, regions[metal], True)
                found["diff"] += l2n.shapes_of_net(net, regions["source_drain"], True)
                found["gate"] += l2n.shapes_of_net(net, regions["gate"], True)
                if metal != pin_layer:
                    found["cut"] += l2n.shapes_of_net(net, regions[below], True)
            for region in found.values():
                region.merge()
            area = found["metal"].area() * dbu * dbu
            side = found["metal"].perimeter() * dbu * thickness[metal]
            cut_area = found["cut"].area() * dbu * dbu
            diff_area = found["diff"].area() * dbu * dbu
            gate_area = found["gate"].area() * dbu * dbu
            if metal == pin_layer and area <= 0:
                fail(f"{name} pin {pin_name}: no {metal} joins it in {gds}")
            if area <= 0:
                continue
            figures.append(f"{metal} area {area:.4f} side {side:.4f} gate {gate_area:.4f} diff {diff_area:.4f}")
            if direction == "INPUT":
                # The stated gate area alone errs to the safe side while the macro's own metal on the
                # layer is no more than the layer's lowest side ratio times the gate area it adds.
                if diff_area > TOLERANCE:
                    fail(f"{name} input {pin_name}: diffusion of {diff_area:.4f} um2 joins it on {metal}")
                if side > lowest_ratio[metal] * (gate_area - sram_gate_area):
                    fail(f"{name} input {pin_name}: {side:.4f} um2 of {metal} side area over"
                         f" {gate_area:.4f} um2 of gate would be hidden by the stated gate area")
                continue
            if gate_area > TOLERANCE:
                fail(f"{name} output {pin_name}: gate area of {gate_area:.4f} um2 joins it on {metal}")
            lines.append(f"ANTENNAPARTIALMETALAREA {area:.4f} LAYER {metal} ;")
            lines.append(f"ANTENNAPARTIALMETALSIDEAREA {side:.4f} LAYER {metal} ;")
            if cut_area > 0:
                lines.append(f"ANTENNAPARTIALCUTAREA {cut_area:.4f} LAYER {below} ;")
            if metal == pin_layer and diff_area > TOLERANCE and "ANTENNADIFFAREA" not in pin_text:
                lines.append(f"ANTENNADIFFAREA {diff_area:.4f} LAYER {metal} ;")
            stated += 1
        direction_line = re.search(r"^(\s*)DIRECTION\s+\w+\s*;[ \t]*\n", pin_text, re.M)
        if direction_line is None:
            fail(f"{name} pin {pin_name} has no DIRECTION line")
        indent = direction_line.group(1)
        insert_at = start + pin_start + direction_line.end()
        edits.append((insert_at, "".join(f"{indent}{line}\n" for line in lines)))
        report.append(f"sram {name} {pin_name} ({direction}, {pin_layer}): measured " + "; ".join(figures)
                      + "; stated " + (" ".join(line.rstrip(" ;") for line in lines) or "nothing"))
    for insert_at, addition in sorted(edits, reverse=True):
        text = text[:insert_at] + addition + text[insert_at:]
    with open(out_path, "w") as out:
        out.write(text)
    report.append(f"sram {name}: {len(signal_pins)} signal pins measured, {gates} inputs given antenna gate area,"
                  f" {stated} output layers given the macro's metal and diffusion")


rules = thicknesses(tech_lef)
cell_copy()
words = srams.split()
if not words or len(words) % 4:
    fail("srams must hold NAME LEF GDS LEF_COPY for each macro")
for index in range(0, len(words), 4):
    sram_copy(*words[index:index + 4], rules)
with open(report_file, "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(line for line in report if not line.startswith("sram ") or "signal pins" in line))
