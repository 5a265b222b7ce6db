#!/usr/bin/env python3
"""Put the top's synthesised netlist in a canonical order.

Usage: netlist_order.py INPUT OUTPUT

Yosys writes the pass-through buffers of insbuf in an order, and with numbers, that change from
one run to the next, so that two syntheses of one commit gave the same cells in another order
and the placer began from another start. Cells are written sorted by name, and the buffers and
other cells with a generated name (_123_) get their numbers in the order of their type and
connections. Source attributes name the checkout's path and are dropped.
"""

import re
import sys

CELL = re.compile(r"^  (?!wire |input |output |inout |assign |reg )(\S+) (\\\S+ |\S+) \($")
GENERATED = re.compile(r"^_(\d+)_$")
SOURCE = re.compile(r'\(\* src = "[^"]*" \*\)')


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    head = []
    cells = []
    tail = []
    pending = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = CELL.match(line)
        if match:
            # Attributes just above a cell belong to it
            if not cells:
                while head and head[-1].startswith("  (*"):
                    pending.insert(0, head.pop())
            end = index
            while lines[end] != "  );":
                end += 1
                if end >= len(lines):
                    sys.exit(f"netlist_order: cell at line {index + 1} has no end")
            cells.append([match.group(1), match.group(2).strip(), lines[index + 1:end], pending])
            pending = []
            index = end + 1
            continue
        if cells:
            if line.strip() == "endmodule":
                tail = lines[index:]
                break
            if line.startswith("  (*"):
                pending.append(line)
            elif line.strip():
                sys.exit(f"netlist_order: unexpected line {index + 1} among the cells: {line}")
        else:
            head.append(line)
        index += 1
    if not cells or not tail:
        sys.exit("netlist_order: no cells or no endmodule found")
    if sum(1 for line in lines if line.startswith("module ")) != 1:
        sys.exit("netlist_order: expected exactly one module")

    # Generated names, handed out again in the order of type and connections
    generated = [cell for cell in cells if GENERATED.match(cell[1])]
    numbers = sorted(int(GENERATED.match(cell[1]).group(1)) for cell in generated)
    generated.sort(key=lambda cell: (cell[0], cell[2], cell[3]))
    for cell, number in zip(generated, numbers):
        cell[1] = f"_{number}_"

    names = [cell[1] for cell in cells]
    if len(set(names)) != len(names):
        sys.exit("netlist_order: two cells share a name")
    cells.sort(key=lambda cell: cell[1])

    out = [SOURCE.sub("", line).rstrip() if "(* src" in line else line for line in head]
    out = [line for line in out if line.strip() != ""] + [""]
    for kind, name, body, attributes in cells:
        name = name if not name.startswith("\\") else name + " "
        out.extend(SOURCE.sub("", line).rstrip() for line in attributes if SOURCE.sub("", line).strip() != "")
        out.append(f"  {kind} {name} (")
        out.extend(body)
        out.append("  );")
    out.extend(tail)
    with open(target, "w") as stream:
        stream.write("\n".join(out))


if __name__ == "__main__":
    main()
