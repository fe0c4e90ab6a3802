#!/usr/bin/env python3
"""Netlist with one register's next state inverted"""

import re
import sys


def main():
    source, target, register = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    # Find the register's flop and the net on its D pin
    pattern = re.compile(r"(\n  sky130_fd_sc_hd__df\w+ \\" + re.escape(register) + r"\$\S*\s+\(\n(?:    \.\w+\(.*\),?\n)*?"
                         r"    \.D\()([^)]*)(\))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"alter_cone: no flop {register} in {source}")
    net = match[2]
    text = text[:match.start(2)] + "altered_d" + text[match.end(2):]

    # Drive the D pin through an inverter of its own
    first_wire = text.index("\n  wire ") + 1
    text = text[:first_wire] + "  wire altered_d;\n" + text[first_wire:]
    inverter = f"  sky130_fd_sc_hd__inv_1 altered_inverter (\n    .A({net}),\n    .Y(altered_d)\n  );\n"
    end = text.rindex("endmodule")
    text = text[:end] + inverter + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"alter_cone: {register}/D reads {net.strip()} through an inverter in {target}")


if __name__ == "__main__":
    main()
