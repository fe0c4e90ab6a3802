#!/usr/bin/env python3
# Frozen exceptions of the ECO's sign-off

import argparse
import re
import sys


def names(path):
    with open(path) as stream:
        return [line.strip().replace("\\", "") for line in stream if line.strip()]


def quoted(items, indent=4, width=100):
    lines = []
    line = " " * indent
    for item in items:
        text = f'"{item}",'
        if len(line) + len(text) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = " " * indent
        line += text + " "
    if line.strip():
        lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the except list of [frozen] from the ECO's final step")
    parser.add_argument("config", help="sign-off configuration to rewrite")
    parser.add_argument("removed", help="removed logic cells, one a line (eco1_removed.txt)")
    parser.add_argument("sinks", help="new clock sinks, one a line (eco1_clock_sinks.txt)")
    parser.add_argument("--check", action="store_true", help="only report whether the list is current")
    arguments = parser.parse_args()

    removed = sorted(names(arguments.removed))
    sinks = sorted(names(arguments.sinks))
    with open(arguments.config) as stream:
        text = stream.read()

    # The list runs from the removed cells' label to the closing bracket of except
    pattern = re.compile(r"(except = \[\n)(    # removed:[^\n]*\n)(.*?)(    # added:[^\n]*\n)(.*?)(\]\n)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"frozen_except: no except list with its removed and added labels in {arguments.config}")
    block = match.group(1) + match.group(2) + "\n".join(quoted(removed)) + "\n" + match.group(4)
    block += "\n".join(quoted(sinks)) + "\n" + match.group(6)
    updated = text[:match.start()] + block + text[match.end():]

    print(f"frozen_except: {len(removed)} removed cells, {len(sinks)} new clock sinks")
    if arguments.check:
        if updated != text:
            sys.exit(f"frozen_except: the except list of {arguments.config} is not the final step's")
        print("frozen_except: the list is current")
        return
    with open(arguments.config, "w") as stream:
        stream.write(updated)
    print(f"frozen_except: wrote {arguments.config}")


if __name__ == "__main__":
    main()
