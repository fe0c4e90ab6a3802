#!/usr/bin/env python3
"""Antenna check on a GDS, with the metal and gates inside every cell and macro that it holds.

check_antennas reads a hardened partition or an SRAM through its LEF abstract. This check reads
the layout itself, through every level of its hierarchy, and applies the technology LEF's side-area
rule on met1 to met5: for each metal, the nets are formed from that metal and the layers below it
only, so that a gate, a driver or a diode counts for a metal only where that metal or a lower one
joins it. On each such net, the side area of that metal (its perimeter times the layer's
THICKNESS) over the gate area of the net (poly over diffusion) must not exceed the LEF's
ANTENNADIFFSIDEAREARATIO, read at the area of source and drain diffusion that the net joins (the
drivers' and the diodes'). The metal is summed over the whole net on that layer, which is at least
what any one piece of it carries, so the figure is an upper bound of the per-piece ratio.

Not checked: li1, and the cut layers' area ratios.

Writes one line per net whose ratio is above a share of its limit (--report-above) to --report,
with its layer, ratio, limit, gate and diffusion areas, the centre of its metal on that layer, and
the labels of the pins that it reaches in the cells below the top, and prints the highest ratio on
each layer. Exits 1 if any net is over the limit, 2 if the check can't run.
"""

import argparse
import os
import sys
import tempfile
import time

import klayout.db as db

# sky130 GDS layers (layer, datatype): drawing, and the pin shapes that stand on a metal
LAYERS = {
    "diff": [(65, 20)],
    "poly": [(66, 20)],
    "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)],
    "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)],
    "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)],
    "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)],
    "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)],
    "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
LABELS = {"met1": [(68, 5)], "met2": [(69, 5)], "met3": [(70, 5)], "met4": [(71, 5)], "met5": [(72, 5)]}
# The stack from poly and diffusion up to each metal: (upper layer, cut, lower layer)
STACK = [("met1", "mcon", "li1"), ("met2", "via", "met1"), ("met3", "via2", "met2"),
         ("met4", "via3", "met3"), ("met5", "via4", "met4")]


def parse():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tlef", required=True, help="technology LEF with THICKNESS and the antenna rules")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--def", dest="def_file",
                        help="the level's DEF, whose placed blocks and macros then name the pins by instance")
    parser.add_argument("--layers", default="met1,met2,met3,met4,met5")
    parser.add_argument("--report-above", type=float, default=0.5,
                        help="the report lists every net whose ratio is above this share of its limit")
    return parser.parse_args()


def read_rules(path):
    """THICKNESS and ANTENNADIFFSIDEAREARATIO PWL of each routing layer in the technology LEF."""
    rules = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                rules.setdefault(layer, {})
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "THICKNESS":
                rules[layer]["thickness"] = float(words[1])
            elif layer and words[0] == "ANTENNADIFFSIDEAREARATIO":
                if words[1] != "PWL":
                    rules[layer]["pwl"] = [(0.0, float(words[1]))]
                    continue
                numbers = [float(word) for word in words[2:] if word not in ("(", ")", ";")]
                rules[layer]["pwl"] = list(zip(numbers[0::2], numbers[1::2]))
    return rules


def read_instances(path):
    """Instance names of the DEF's components by their origin in um, to name the blocks' pins."""
    instances = {}
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif len(words) > 8 and words[0] == "-" and words[3] in ("+", ) and words[4] in ("FIXED", "PLACED") \
                    and not words[2].startswith("sky130_fd_sc_hd__"):
                instances[(round(float(words[6]) / units, 1), round(float(words[7]) / units, 1))] = words[1]
            elif words[:1] == ["END"] and words[1:2] == ["COMPONENTS"]:
                break
    return instances


def pwl_expression(points, variable):
    """The PWL as an expression of the diffusion area: linear between points, flat beyond the last."""
    expression = f"{points[-1][1]}"
    for (x0, y0), (x1, y1) in reversed(list(zip(points, points[1:]))):
        slope = (y1 - y0) / (x1 - x0) if x1 > x0 else 0.0
        expression = f"({variable} <= {x1} ? {y0} + ({variable} - {x0}) * {slope} : {expression})"
    return expression


def describe(layout, netlist, metal, circuit_name, cluster, props, box, instances):
    """One row of the report: the figures, where the net's metal lies, and the pins below it."""
    pins = []
    circuit = netlist.circuit_by_name(circuit_name)
    net = circuit.net_by_cluster_id(cluster) if circuit else None
    if net:
        for subcircuit_pin in net.each_subcircuit_pin():
            subcircuit = subcircuit_pin.subcircuit()
            reference = subcircuit.circuit_ref()
            inner = reference.net_for_pin(subcircuit_pin.pin_id())
            name = inner.expanded_name() if inner else subcircuit_pin.pin().expanded_name()
            # Kit cells' and vias' pins are left out: the blocks' and macros' pins name the net
            if reference.name.startswith(("sky130_fd_sc_hd__", "VIA_")):
                continue
            origin = subcircuit.trans.disp
            where = instances.get((round(origin.x, 1), round(origin.y, 1)), f"{reference.name}@({origin.x:.1f},{origin.y:.1f})")
            pins.append(f"{where}/{name}")
    centre = box.center()
    return {
        "layer": metal, "ratio": f"{props['ratio']:.1f}", "limit": f"{props['limit']:.1f}",
        "gate_um2": f"{props['gate']:.4f}", "diff_um2": f"{props['diff']:.4f}", "cell": circuit_name,
        "net": props["net"], "pins": " ".join(sorted(pins)[:6]) or "-",
        "x_um": f"{centre.x * layout.dbu:.2f}", "y_um": f"{centre.y * layout.dbu:.2f}",
        "width_um": f"{box.width() * layout.dbu:.2f}", "height_um": f"{box.height() * layout.dbu:.2f}",
    }


def main():
    args = parse()
    start = time.time()
    for path in (args.gds, args.tlef):
        if not os.path.isfile(path):
            print(f"gds-antennas: FAIL, no file {path}")
            return 2
    rules = read_rules(args.tlef)
    instances = {}
    if args.def_file:
        if not os.path.isfile(args.def_file):
            print(f"gds-antennas: FAIL, no file {args.def_file}")
            return 2
        instances = read_instances(args.def_file)
    checked = args.layers.split(",")
    for name in checked:
        if "thickness" not in rules.get(name, {}) or "pwl" not in rules.get(name, {}):
            print(f"gds-antennas: FAIL, the technology LEF gives {name} no THICKNESS or ANTENNADIFFSIDEAREARATIO")
            return 2

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        print(f"gds-antennas: FAIL, no cell {args.top} in {args.gds}")
        return 2
    top = layout.cell(args.top)
    print(f"gds-antennas: read {args.gds} ({layout.cells()} cells) in {time.time() - start:.0f} s")

    results = []
    for index, (metal, cut, lower) in enumerate(STACK):
        if metal not in checked:
            continue
        # A netter of its own for each metal, which joins only that metal and those below it
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = args.threads

        def shapes(name):
            region = None
            for layer, datatype in LAYERS[name]:
                found = l2n.make_layer(layout.layer(layer, datatype), f"{name}_{layer}_{datatype}")
                region = found if region is None else region + found
            return region

        diff, poly = shapes("diff"), shapes("poly")
        gate = diff & poly
        source_drain = diff - poly
        # A layout without gates would pass every net: that can only be a wrong layer map
        if gate.is_empty():
            print(f"gds-antennas: FAIL, no gate (poly over diffusion) in {args.top}")
            return 2
        conductors = {"gate": gate, "sd": source_drain, "poly": poly, "licon": shapes("licon"),
                      "li1": shapes("li1"), "mcon": shapes("mcon"), "met1": shapes("met1")}
        for upper, via, _ in STACK[1:index + 1]:
            conductors[via] = shapes(via)
            conductors[upper] = shapes(upper)
        for name, region in conductors.items():
            if not l2n.layer_name(region):
                l2n.register(region, name)
            l2n.connect(region)
        l2n.connect(gate, poly)
        l2n.connect(poly, conductors["licon"])
        l2n.connect(source_drain, conductors["licon"])
        l2n.connect(conductors["licon"], conductors["li1"])
        l2n.connect(conductors["li1"], conductors["mcon"])
        l2n.connect(conductors["mcon"], conductors["met1"])
        for upper, via, below in STACK[1:index + 1]:
            l2n.connect(conductors[below], conductors[via])
            l2n.connect(conductors[via], conductors[upper])
        # Pin labels name the nets of the cells below the top
        for name in ["met1"] + [upper for upper, _, _ in STACK[1:index + 1]]:
            for layer, datatype in LABELS[name]:
                texts = l2n.make_text_layer(layout.layer(layer, datatype), f"{name}_label")
                l2n.connect(conductors[name], texts)
        l2n.extract_netlist()
        netlist = l2n.netlist()

        rule = rules[metal]
        limit = pwl_expression(rule["pwl"], "d")
        expression = (f"var g = area(gate); var d = area(sd); var s = perimeter * {rule['thickness']}; "
                      f"var r = g > 0 ? s / g : 0; var l = {limit}; "
                      f"skip(g <= 0 || r <= l * {args.report_above}); "
                      f"put('ratio', r); put('limit', l); put('gate', g); put('diff', d); "
                      f"put('net', net.expanded_name); put('qname', net.qname); put('cluster', net.cluster_id)")
        # The expression's errors come only as warnings on the standard streams: any message there
        # fails the check
        with tempfile.TemporaryFile(mode="w+") as messages:
            sys.stdout.flush()
            sys.stderr.flush()
            saved = [os.dup(1), os.dup(2)]
            os.dup2(messages.fileno(), 1)
            os.dup2(messages.fileno(), 2)
            try:
                over = l2n.evaluate_nets(conductors[metal], {"gate": gate, "sd": source_drain}, expression, {})
            finally:
                os.dup2(saved[0], 1)
                os.dup2(saved[1], 2)
                for descriptor in saved:
                    os.close(descriptor)
            messages.seek(0)
            said = messages.read().strip()
        if said:
            print(f"gds-antennas: FAIL, the net evaluation on {metal} said: {said[:500]}")
            return 2
        nets = {}
        for polygon in over.each():
            props = polygon.properties()
            key = (props["qname"].split(":")[0], props["cluster"])
            box = polygon.bbox()
            if key in nets:
                nets[key][1] += box
                continue
            nets[key] = [props, box]
        for (circuit_name, cluster), (props, box) in nets.items():
            results.append(describe(layout, netlist, metal, circuit_name, cluster, props, box, instances))
        print(f"gds-antennas: {metal}: {len(nets)} nets above {args.report_above:g} of the limit "
              f"({time.time() - start:.0f} s)")

    rows = sorted(results, key=lambda row: (-float(row["ratio"]) / float(row["limit"]), row["layer"]))
    over = [row for row in rows if float(row["ratio"]) > float(row["limit"])]
    columns = ["layer", "ratio", "limit", "gate_um2", "diff_um2", "cell", "net", "pins", "x_um", "y_um",
               "width_um", "height_um"]
    with open(args.report, "w") as report:
        report.write("\t".join(["over"] + columns) + "\n")
        for row in rows:
            mark = "yes" if row in over else "no"
            report.write("\t".join([mark] + [str(row[column]) for column in columns]) + "\n")
    for row in over[:20]:
        print(f"gds-antennas: over: {row['layer']} ratio {row['ratio']} against {row['limit']}, "
              f"{row['cell']} net {row['net']} ({row['pins']}) at ({row['x_um']}, {row['y_um']})")
    for metal in checked:
        highest = [row for row in rows if row["layer"] == metal][:1]
        if highest:
            row = highest[0]
            print(f"gds-antennas: {metal}: highest ratio {row['ratio']} against {row['limit']}, "
                  f"{row['cell']} net {row['net']} ({row['pins']})")
        else:
            print(f"gds-antennas: {metal}: no net above {args.report_above:g} of its limit")
    if over:
        print(f"gds-antennas: FAIL, {len(over)} nets over the limit, listed in {args.report} "
              f"({time.time() - start:.0f} s)")
        return 1
    print(f"gds-antennas: passed, no net over the limit on {', '.join(checked)}; {len(rows)} nets above "
          f"{args.report_above:g} of their limit listed in {args.report} ({time.time() - start:.0f} s)")
    return 0

if __name__ == "__main__":
    sys.exit(main())
