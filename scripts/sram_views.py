#!/usr/bin/env python3
"""Run-time copies of the kit's SRAM views, and antenna gate areas for an abstract LEF.

    sram_views.py OUTPUT_FOLDER       copies of the SRAMs' Liberty and LEF
    sram_views.py --lef FILE --pins PINS --cells CELL_LEF
                                      gives FILE's inputs the gate areas of the cells on their
                                      nets (PINS, written by flow/lib/abstract_pins.tcl, with the
                                      areas from CELL_LEF), and no pin a diffusion area, and
                                      spreads its obstructions over the outline, in place
"""

import os
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
KIT = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros")
GATE_AREA = "0.06"


# Drop the 0.04 ns limit of the address and mask pins, which no driver meets at the slow
# corner; the constraints hold those pins to the design's own limit instead
def liberty_copy(text, name):
    pattern = re.compile(r"^(\s*)max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    count = len(pattern.findall(text))
    if count == 0:
        sys.exit(f"sram: no 0.04 ns max_transition found in {name}")
    print(f"sram: {name}: removed {count} max_transition limits")
    return pattern.sub("", text)


# Give every input pin of an SRAM the stub gate area, which the kit's abstract leaves out, so that
# the flow's antenna checks and repair see the nets into the macro. The copy stops on a kit LEF
# that has antenna gate areas of its own.
def lef_copy(text, name):
    pins = 0

    def add_area(match):
        nonlocal pins
        pins += 1
        return match.group(0) + f"{match.group(1)}ANTENNAGATEAREA {GATE_AREA} ;\n"

    if "ANTENNAGATEAREA" in text:
        sys.exit(f"sram: {name} already has antenna gate areas")
    result = re.sub(r"^(\s*)DIRECTION INPUT ;\n", add_area, text, flags=re.M)
    if pins == 0:
        sys.exit(f"sram: no input pins found in {name}")
    print(f"sram: {name}: antenna gate area on {pins} input pins")
    return result


# Spread each obstruction layer of a block's abstract over the whole outline. OpenROAD's abstract
# covers the bounding box of the shapes on each layer, which moves with a single route near the
# edge, so the abstracts of one partition at two stages would differ by a fraction of a micron.
def outline_obstructions(text, name):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, flags=re.M)
    block = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, flags=re.M | re.S)
    if not size or not block:
        sys.exit(f"sram: {name} has no SIZE or no OBS section")
    rects = re.findall(r"^\s*RECT\s", block.group(2), flags=re.M)
    layers = re.findall(r"^\s*LAYER\s", block.group(2), flags=re.M)
    if len(rects) != len(layers) or not layers:
        sys.exit(f"sram: {name} has {len(rects)} obstruction rectangles on {len(layers)} layers, expected one each")
    outline = f"RECT 0 0 {size.group(1)} {size.group(2)} ;"
    body = re.sub(r"RECT\s[^;]*;", outline, block.group(2))
    print(f"sram: {name}: obstructions on {len(layers)} layers spread over the outline")
    return text[: block.start(2)] + body + text[block.end(2) :]


# Antenna areas of the kit's cell pins: {(cell, pin): (gate area, diffusion area)}
def cell_antenna_areas(text):
    areas = {}
    cell = pin = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            cell = words[1]
        elif len(words) >= 2 and words[0] == "PIN" and cell:
            pin = words[1]
            areas[(cell, pin)] = [0.0, 0.0]
        elif len(words) >= 2 and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            areas[(cell, pin)][0 if words[0] == "ANTENNAGATEAREA" else 1] += float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    if not areas:
        sys.exit("sram: no cell pins found in the cell LEF")
    return areas


# Give each input of a block's abstract the gate area of the cells on its net inside the block,
# and no pin a diffusion area. Inside the block a driver or a diode joins its port through the
# block's own metal, on layers that the abstract does not show, and in the layout a diffusion
# counts only from the metal that joins it: a diffusion area on the abstract's pin would count it
# from the pin's layer. An input whose net reaches no gate keeps the stub gate area, as an SRAM's
# pins do.
def port_antenna(text, name, pins_text, areas):
    ports = {}
    for line in pins_text.splitlines():
        words = line.split()
        if len(words) < 2:
            sys.exit(f"sram: unparsed line in the port list of {name}: {line!r}")
        if words[1] == "SUPPLY":
            if len(words) != 2:
                sys.exit(f"sram: unparsed line in the port list of {name}: {line!r}")
            ports[words[0]] = None
            continue
        if words[1] not in ("INPUT", "OUTPUT"):
            sys.exit(f"sram: {name}: port {words[0]} is {words[1]}, neither INPUT nor OUTPUT")
        gate = 0.0
        for term in words[2:]:
            cell, _, pin = term.rpartition("/")
            if (cell, pin) not in areas:
                sys.exit(f"sram: {name}: {term} on port {words[0]} is not in the cell LEF")
            # The kit's diode gives its pin a gate area too, which is no gate
            if "__diode_" not in cell:
                gate += areas[(cell, pin)][0]
        ports[words[0]] = gate if words[1] == "INPUT" else None
    if "ANTENNAGATEAREA" in text or "ANTENNADIFFAREA" in text:
        sys.exit(f"sram: {name} already has antenna areas")
    done = set()
    stub = inputs = 0

    def add_areas(match):
        nonlocal stub, inputs
        pin = match.group(2)
        if pin not in ports:
            sys.exit(f"sram: {name}: pin {pin} is not in the port list")
        done.add(pin)
        if ports[pin] is None:
            return match.group(0)
        gate = ports[pin]
        inputs += 1
        if gate == 0.0:
            stub += 1
            gate = float(GATE_AREA)
        return match.group(0) + f"{match.group(3)}ANTENNAGATEAREA {gate:.6f} ;\n"

    result = re.sub(r"^(\s*)PIN\s+(\S+)\s*\n(\s*)DIRECTION\s+\w+\s*;\n", add_areas, text, flags=re.M)
    missing = sorted(set(ports) - done)
    if missing:
        sys.exit(f"sram: {name}: {len(missing)} ports without a PIN and DIRECTION in the abstract, first {missing[0]}")
    print(f"sram: {name}: gate areas from the cells on {inputs} inputs, the stub gate area on {stub} of them")
    return result


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "--lef" and sys.argv[3] == "--pins" and sys.argv[5] == "--cells":
        with open(sys.argv[2]) as source:
            lef = source.read()
        with open(sys.argv[4]) as source:
            pins_text = source.read()
        with open(sys.argv[6]) as source:
            areas = cell_antenna_areas(source.read())
        lef = outline_obstructions(port_antenna(lef, sys.argv[2], pins_text, areas), sys.argv[2])
        with open(sys.argv[2], "w") as target:
            target.write(lef)
        return
    if len(sys.argv) != 2:
        sys.exit("usage: sram_views.py OUTPUT_FOLDER | --lef FILE --pins PINS --cells CELL_LEF")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for macro in MACROS:
        with open(f"{KIT}/lib/{macro}_TT_1p8V_25C.lib") as source:
            liberty = liberty_copy(source.read(), macro)
        with open(f"{folder}/{macro}.lib", "w") as target:
            target.write(liberty)
        with open(f"{KIT}/lef/{macro}.lef") as source:
            lef = lef_copy(source.read(), macro)
        with open(f"{folder}/{macro}.lef", "w") as target:
            target.write(lef)


if __name__ == "__main__":
    main()
