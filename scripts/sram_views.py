#!/usr/bin/env python3
"""Run-time copies of the kit's SRAM views, and antenna gate areas for an abstract LEF.

    sram_views.py OUTPUT_FOLDER       copies of the SRAMs' Liberty and LEF
    sram_views.py --lef FILE          gives the signal inputs of a block's abstract FILE the stub
                                      gate area, and spreads its obstructions over the outline,
                                      in place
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


# Give each signal input of a block's abstract the stub gate area, and no antenna values else.
# Inside the block a port's net reaches its gates and diodes, and an output's driver, through the
# block's own metal, on layers that the abstract does not show. In the layout a diffusion counts
# only from the metal that joins it, so a diffusion area on the abstract's pin would count from
# the pin's layer what may count only from a higher one. The stub, smaller than any cell's gate,
# leaves room for the block's own metal to the gate.
def abstract_antenna(text, name):
    if "ANTENNAGATEAREA" in text or "ANTENNADIFFAREA" in text:
        sys.exit(f"sram: {name} already has antenna areas")
    inputs = outputs = supplies = 0

    def add_area(match):
        nonlocal inputs, outputs, supplies
        body = match.group(0)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, flags=re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, flags=re.M)
        if not direction:
            sys.exit(f"sram: {name}: pin {match.group(2)} has no DIRECTION")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies += 1
            return body
        if direction.group(1) == "OUTPUT":
            outputs += 1
            return body
        if direction.group(1) != "INPUT":
            sys.exit(f"sram: {name}: signal pin {match.group(2)} is {direction.group(1)}, neither INPUT nor OUTPUT")
        inputs += 1
        indent = re.match(r"\s*", body[direction.start():]).group(0).lstrip("\n")
        return body[: direction.end()] + f"\n{indent}ANTENNAGATEAREA {GATE_AREA} ;" + body[direction.end() :]

    result = re.sub(r"^(\s*)PIN\s+(\S+)\s*\n.*?^\s*END\s+\2\s*$", add_area, text, flags=re.M | re.S)
    if inputs == 0 or outputs == 0:
        sys.exit(f"sram: {name}: {inputs} inputs and {outputs} outputs found, expected both")
    print(f"sram: {name}: stub gate area on {inputs} inputs, none on {outputs} outputs and {supplies} supply pins")
    return result


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--lef":
        with open(sys.argv[2]) as source:
            lef = source.read()
        lef = outline_obstructions(abstract_antenna(lef, sys.argv[2]), sys.argv[2])
        with open(sys.argv[2], "w") as target:
            target.write(lef)
        return
    if len(sys.argv) != 2:
        sys.exit("usage: sram_views.py OUTPUT_FOLDER | --lef FILE")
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
