#!/usr/bin/env python3
"""Wire R and C per layer, fitted to the extracted parasitics of a routed block."""
import argparse
import re
import sys

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def via_cuts_from_lef(path, cuts):
    """Cut layer of each via defined in a LEF file."""
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
        for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M):
            if layer in CUTS:
                cuts[match.group(1)] = layer


def parse_def(path, cuts):
    """Per net: layer lengths (um), via counts by cut layer, and whether it is a clock net.
    cuts maps via names to cut layers, and gains the DEF's own vias."""
    units = None
    nets = {}
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail(f"{path}: no UNITS line")
    units = float(found.group(1))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if layers:
                cuts[name.group(1)] = layers.group(2)
            else:
                for layer in re.findall(r"\+\s*RECT\s+(\S+)", entry):
                    if layer in CUTS:
                        cuts[name.group(1)] = layer
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS section")
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = unescape(head.group(1))
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        record = {"len": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0), "clock": "+ USE CLOCK" in entry,
                  "rule": rule.group(1) if rule else None, "unknown_vias": 0}
        routed = entry.find("+ ROUTED")
        if routed < 0:
            nets[name] = record
            continue
        body = entry[routed + len("+ ROUTED"):]
        body = re.split(r"\n\s*\+ (?!ROUTED)", body)[0]
        for segment in re.split(r"\bNEW\b", body):
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            index = 1
            last = None
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT" or token == "VIRTUAL":
                    # A patch or a virtual point: skip its parenthesized figures.
                    index += 1
                    if index < len(tokens) and tokens[index] == "(":
                        while tokens[index] != ")":
                            index += 1
                    index += 1
                    continue
                if token in ("TAPER", "MASK") or token.startswith("TAPERRULE"):
                    index += 2 if token != "TAPER" else 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    figures = tokens[index + 1:close]
                    x = last[0] if figures[0] == "*" else float(figures[0])
                    y = last[1] if figures[1] == "*" else float(figures[1])
                    if last is not None and layer in record["len"]:
                        record["len"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    index = close + 1
                    continue
                # A via name
                cut = cuts.get(token)
                if cut is None:
                    record["unknown_vias"] += 1
                else:
                    record["vias"][cut] += 1
                index += 1
        nets[name] = record
    return nets


def parse_spef(path):
    """Per net: total capacitance (pF) and sum of resistances (kohm)."""
    name_map = {}
    nets = {}
    c_scale = r_scale = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1].isdigit():
                key, value = line.split(None, 1)
                name_map[key] = unescape(value.strip())
            elif line.startswith("*D_NET"):
                section = None
                _, key, total = line.split()
                current = name_map.get(key, unescape(key))
                nets[current] = {"c": float(total) * c_scale, "r": 0.0}
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None and line.strip():
                fields = line.split()
                nets[current]["r"] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT line")
    return nets


def fit(rows, columns, target):
    matrix = np.array([[row[column] for column in columns] for row in rows])
    values = np.array([row[target] for row in rows])
    solution, *_ = np.linalg.lstsq(matrix, values, rcond=None)
    predicted = matrix @ solution
    error = np.abs(predicted - values) / np.maximum(values, 1e-12)
    return dict(zip(columns, solution)), float(np.median(error)), float(np.percentile(error, 90))


def fit_corner(routes, parasitics, lines, rule=None):
    """Per-layer fits of one corner's SPEF for clock, signal and all nets, and for the clock nets that
    carry the named non-default rule."""
    fits = {}
    kinds = [("clock", True), ("signal", False), ("all", None)]
    if rule:
        kinds.append(("rule", True))
    for kind, is_clock in kinds:
        rows = []
        for name, record in routes.items():
            if (is_clock is not None and record["clock"] != is_clock) or name not in parasitics:
                continue
            if kind == "rule" and record["rule"] != rule:
                continue
            if sum(record["len"].values()) < 5.0:
                continue
            row = {f"L_{layer}": record["len"][layer] for layer in LAYERS}
            row.update({f"V_{cut}": record["vias"][cut] for cut in CUTS})
            row["c"] = parasitics[name]["c"]
            row["r"] = parasitics[name]["r"]
            rows.append(row)
        layer_columns = [f"L_{layer}" for layer in LAYERS if sum(1 for row in rows if row[f"L_{layer}"] > 0) >= 20]
        cut_columns = [f"V_{cut}" for cut in CUTS if sum(1 for row in rows if row[f"V_{cut}"] > 0) >= 20]
        if not rows or not layer_columns:
            fail(f"no {kind} nets to fit")
        capacitance, c_median, c_90 = fit(rows, layer_columns, "c")
        resistance, r_median, r_90 = fit(rows, layer_columns + cut_columns, "r")
        length = {column: sum(row[column] for row in rows) for column in layer_columns}
        total = sum(length.values())
        lines.append(f"{kind} nets: {len(rows)} fitted, {total:.0f} um of wire; "
                     f"C error median {100 * c_median:.1f}%, 90th percentile {100 * c_90:.1f}%; "
                     f"R error median {100 * r_median:.1f}%, 90th percentile {100 * r_90:.1f}%")
        for column in layer_columns:
            lines.append(f"  {kind} {column[2:]:5s} share {100 * length[column] / total:5.1f}%  "
                         f"C {1e3 * capacitance[column]:.4f} fF/um  R {1e3 * resistance[column]:.4f} ohm/um")
        for column in cut_columns:
            lines.append(f"  {kind} {column[2:]:5s} R {1e3 * resistance[column]:.3f} ohm per via")
        mix_c = sum(capacitance[column] * length[column] for column in layer_columns) / total
        mix_r = sum(resistance[column] * length[column] for column in layer_columns) / total
        lines.append(f"  {kind} mix   C {1e3 * mix_c:.4f} fF/um  R {1e3 * mix_r:.4f} ohm/um (weighted by length)")
        fits[kind] = {"c": capacitance, "r": resistance, "mix_c": mix_c, "mix_r": mix_r}
    return fits


def detours(routes, steiner_file, lines):
    """Routed length over the placement estimate's Steiner length, clock and signal nets apart."""
    steiner = {}
    with open(steiner_file) as handle:
        next(handle)
        for line in handle:
            name, length = line.rsplit(",", 1)
            steiner[unescape(name)] = float(length)
    result = {}
    for kind, is_clock in (("clock", True), ("signal", False)):
        bins = {}
        for name, record in routes.items():
            if record["clock"] != is_clock or name not in steiner or steiner[name] < 5.0:
                continue
            key = next(limit for limit in (50, 200, 500, 1e9) if steiner[name] < limit)
            bins.setdefault(key, []).append((sum(record["len"].values()), steiner[name]))
        if not bins:
            fail(f"no {kind} nets in the Steiner file")
        for key in sorted(bins):
            ratios = sorted(pair[0] / pair[1] for pair in bins[key])
            label = f"under {key:.0f} um" if key < 1e9 else "500 um and over"
            lines.append(f"{kind} detour {label:15s} {len(ratios):6d} nets  routed/Steiner total "
                         f"{sum(pair[0] for pair in bins[key]) / sum(pair[1] for pair in bins[key]):.3f}  "
                         f"median {ratios[len(ratios) // 2]:.3f}")
        routed = sum(pair[0] for pairs in bins.values() for pair in pairs)
        estimated = sum(pair[1] for pairs in bins.values() for pair in pairs)
        result[kind] = routed / estimated
        lines.append(f"{kind} detour all {result[kind]:.3f}")
    return result


def main():
    # The fit is over every net of at least 5 um, clock and signal nets apart. A layer or via type
    # takes part only where at least 20 nets use it.
    parser = argparse.ArgumentParser(description="python3 scripts/rc_fit.py --def ROUTED.def --lef TECH.lef "
                                                 "--spef CORNER=SPEF ... [--steiner CSV --tcl OUT] "
                                                 "[--nets NAMES --table CSV] [--out FIT]")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets")
    parser.add_argument("--steiner")
    parser.add_argument("--tcl")
    parser.add_argument("--out")
    parser.add_argument("--table")
    parser.add_argument("--rule", help="non-default rule of the clock nets to fit on their own")
    parser.add_argument("--clock-tcl", help="layer and via values of the clock nets under --rule")
    args = parser.parse_args()
    if args.clock_tcl and not args.rule:
        fail("--clock-tcl needs --rule")

    cuts = {}
    for lef in args.lef:
        via_cuts_from_lef(lef, cuts)
    routes = parse_def(args.def_file, cuts)
    unknown = sum(record["unknown_vias"] for record in routes.values())
    if unknown:
        fail(f"{unknown} vias of unknown cut layer; pass the tech LEF with --lef")

    lines = []
    corners = {}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if not path:
            fail(f"--spef {entry}: expected CORNER=FILE")
        lines.append(f"# {corner}")
        parasitics = parse_spef(path)
        corners[corner] = (parasitics, fit_corner(routes, parasitics, lines, args.rule))
    detour = detours(routes, args.steiner, lines) if args.steiner else {}
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    if args.tcl:
        # Layer values come from all nets. The placement estimate takes each class's mix, stretched by
        # its detour over the Steiner length.
        if not detour:
            fail("--tcl needs --steiner")
        with open(args.tcl, "w") as handle:
            handle.write("# Wire estimates per corner, generated by scripts/rc_fit.py from a routed DEF and its "
                         "extracted SPEFs\n")
            for corner, (_, fits) in corners.items():
                every = fits["all"]
                for column, value in every["c"].items():
                    handle.write(f"set_layer_rc -corner {corner} -layer {column[2:]} -capacitance {value:.4e} "
                                 f"-resistance {max(every['r'][column], 1e-6):.4e}\n")
                for column, value in every["r"].items():
                    if column.startswith("V_"):
                        handle.write(f"set_layer_rc -corner {corner} -via {column[2:]} "
                                     f"-resistance {max(value, 1e-6):.4e}\n")
                for kind in ("signal", "clock"):
                    handle.write(f"set_wire_rc -corner {corner} -{kind} "
                                 f"-resistance {fits[kind]['mix_r'] * detour[kind]:.4e} "
                                 f"-capacitance {fits[kind]['mix_c'] * detour[kind]:.4e}\n")

    if args.clock_tcl:
        # Every layer and via that the rule's nets use, since the tree stage routes clock nets alone.
        with open(args.clock_tcl, "w") as handle:
            handle.write(f"# Wire estimates per corner of the clock nets under the rule {args.rule}, generated by "
                         "scripts/rc_fit.py from a routed DEF and its extracted SPEFs\n")
            for corner, (_, fits) in corners.items():
                ruled = fits["rule"]
                for column, value in ruled["c"].items():
                    handle.write(f"set_layer_rc -corner {corner} -layer {column[2:]} -capacitance {value:.4e} "
                                 f"-resistance {max(ruled['r'][column], 1e-6):.4e}\n")
                for column, value in ruled["r"].items():
                    if column.startswith("V_"):
                        handle.write(f"set_layer_rc -corner {corner} -via {column[2:]} "
                                     f"-resistance {max(value, 1e-6):.4e}\n")

    if args.nets:
        with open(args.nets) as handle:
            wanted = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        parasitics = next(iter(corners.values()))[0]
        missing = [name for name in wanted if name not in routes or name not in parasitics]
        if missing:
            fail(f"{len(missing)} named nets not found, first {missing[0]}")
        with open(args.table, "w") as handle:
            handle.write("net," + ",".join(f"{layer}_um" for layer in LAYERS) + "," +
                         ",".join(f"{cut}_vias" for cut in CUTS) + ",c_pf,r_ohm\n")
            for name in wanted:
                record = routes[name]
                handle.write(name + "," + ",".join(f"{record['len'][layer]:.1f}" for layer in LAYERS) + "," +
                             ",".join(str(record["vias"][cut]) for cut in CUTS) +
                             f",{parasitics[name]['c']:.4f},{1e3 * parasitics[name]['r']:.1f}\n")


if __name__ == "__main__":
    main()
