#!/usr/bin/env python3
"""Per-lane capture arrival table of every partition copy, written as reStructuredText."""

import argparse
import re
import sys

LIMIT_PS = 40.0
LANES = 42
BITS = 8


def signal_name(lane):
    if lane < 32:
        return f"DQ{lane}"
    if lane < 36:
        return f"DBI{lane - 32}"
    if lane < 40:
        return f"ECC{lane - 36}"
    return "parity" if lane == 40 else "spare"


def read_bits(path):
    """Source line and {copy: {port: (late offset, early offset)}} from clock_report.tcl's list."""
    source = ""
    copies = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                source = line.lstrip("# ")
                continue
            fields = line.split("\t")
            if fields[0] == "copy":
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            copy, port = fields[0], fields[1]
            clock_late, data_late, clock_early, data_early = (float(value) for value in fields[2:])
            copies.setdefault(copy, {})[port] = (data_late - clock_late, data_early - clock_early)
    return source, copies


def lane_bit(port):
    match = re.fullmatch(r"phy\d?_data\[(\d+)\]", port)
    return int(match.group(1)) if match else None


def measure(bits):
    """Lane rows, valid offsets, means, spreads and problems of one copy at one corner."""
    problems = []
    offsets = {}
    valid = None
    for port, pair in bits.items():
        bit = lane_bit(port)
        if bit is not None and bit < LANES * BITS:
            offsets[bit] = pair
        elif re.fullmatch(r"phy\d?_valid", port):
            valid = pair
        else:
            problems.append(f"unexpected port {port}")
    missing = [bit for bit in range(LANES * BITS) if bit not in offsets]
    if missing:
        problems.append(f"{len(missing)} of {LANES * BITS} lane bits not measured (first phy_data[{missing[0]}])")
    if valid is None:
        problems.append("valid not measured")
    if not offsets:
        return [], valid, (0.0, 0.0), (0.0, 0.0), problems or ["no lane bits"]

    means = tuple(sum(pair[side] for pair in offsets.values()) / len(offsets) for side in (0, 1))
    spreads = tuple(max(pair[side] for pair in offsets.values()) - min(pair[side] for pair in offsets.values())
                    for side in (0, 1))
    rows = []
    for lane in range(LANES):
        lane_offsets = [offsets[bit] for bit in range(lane * BITS, lane * BITS + BITS) if bit in offsets]
        if not lane_offsets:
            continue
        row = [lane, signal_name(lane)]
        for side in (0, 1):
            values = [pair[side] for pair in lane_offsets]
            row += [min(values), max(values), sum(values) / len(values) - means[side]]
        rows.append(row)
    return rows, valid, means, spreads, problems


def ps(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def simple_table(header, rows):
    """A reStructuredText simple table, every column as wide as its widest cell."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.rjust(width) if index >= 2 else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run that made the databases")
    parser.add_argument("--commit", required=True, help="commit of the scripts and constraints")
    parser.add_argument("--databases", required=True, help="the final databases, as named in the text")
    parser.add_argument("--output", required=True)
    parser.add_argument("--copies", default="u_pc0 u_pc1 u_pc2 u_pc3",
                        help="the partition copies that every corner must hold")
    parser.add_argument("corners", nargs="+", metavar="CORNER=FILE",
                        help="bit list of one corner, written by scripts/clock_report.tcl with CLOCK_TABLE")
    arguments = parser.parse_args()

    problems = []
    summary = []
    sections = []
    sources = []
    for item in arguments.corners:
        corner, _, path = item.partition("=")
        try:
            source, copies = read_bits(path)
        except (OSError, ValueError) as error:
            problems.append(f"{corner}: {error}")
            continue
        sources.append(f"{corner}: {source}")
        for copy in arguments.copies.split():
            if copy not in copies:
                problems.append(f"{corner}: no bits of {copy} in {path}")
        for copy in sorted(copies):
            rows, valid, means, spreads, copy_problems = measure(copies[copy])
            problems += [f"{corner} {copy}: {problem}" for problem in copy_problems]
            verdict = "pass" if max(spreads) <= LIMIT_PS and not copy_problems else "FAIL"
            for side, name in ((0, "late"), (1, "early")):
                if spreads[side] > LIMIT_PS:
                    problems.append(f"{corner} {copy}: {name} spread {spreads[side]:.1f} ps over {LIMIT_PS:.0f}")
            summary.append([corner, copy, ps(means[0]), ps(spreads[0]), ps(means[1]), ps(spreads[1]),
                            f"{LIMIT_PS:.0f}", verdict])

            title = f"{copy} at {corner}"
            lines = [title, "~" * len(title), ""]
            table = [[row[0], row[1]] + [ps(value) for value in row[2:]] for row in rows]
            if valid is not None:
                table.append(["valid", "", ps(valid[0]), ps(valid[0]), ps(valid[0] - means[0]),
                              ps(valid[1]), ps(valid[1]), ps(valid[1] - means[1])])
            lines += simple_table(["lane", "signal", "late min", "late max", "late offset",
                                   "early min", "early max", "early offset"], table)
            sections += lines + [""]

    header = ["corner", "copy", "late mean", "late spread", "early mean", "early spread", "limit", "result"]
    verdict = "FAIL" if problems else "PASS"
    text = [
        "Capture arrival spread",
        "======================",
        "",
        ".. Written by scripts/arrival_table.py (make arrival-table). Edit the script, not this file.",
        "",
        "Each partition registers the 42 lanes of its PHY word in capture flops along its south edge,",
        "each bit behind the same matched delay. The PHY trains the phase of every lane at its own",
        "boundary and assumes that the block adds no offset from lane to lane, so the data-to-clock",
        "arrival at the capture flops must agree across the 42 lanes of a copy to within the",
        f"specification's {LIMIT_PS:.0f} ps, at SS and at FF.",
        "",
        "For every bit we take the data arrival at the D pin of its capture flop minus the rck arrival",
        "at that flop's clock pin, both counted from the rck edge at the block pin. The late figures",
        "come from the setup analysis, with the PHY's latest clock-to-output of 380 ps and the late",
        "derate, and the early figures from the hold analysis, with 60 ps and the early derate. A lane's",
        "offset is the mean of its eight bits minus the mean of all 336 lane bits of the copy. The",
        "spread of a copy is its latest bit minus its earliest bit over the 42 lanes. The valid bit is",
        "listed under each copy for reference and is not part of the spread.",
        "",
        f"The figures come from the routed databases of run {arguments.run} ({arguments.databases}),",
        f"timed flat with extracted parasitics and the scripts and constraints of commit {arguments.commit},",
        "in one sta session for each corner.",
        "",
        "Summary",
        "-------",
        "",
        "Times are in ps.",
        "",
    ]
    text += simple_table(header, summary)
    text += ["", f"Result: {verdict}." if not problems else f"Result: {verdict}, because of the following.", ""]
    for problem in problems:
        text.append(f"* {problem}")
    if problems:
        text.append("")
    text += ["Lanes", "-----", "", "Times are in ps. Sessions:", ""]
    text += [f"* {source}" for source in sources]
    text += [""] + sections

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")

    for row in [header] + summary:
        print("  ".join(f"{cell:>12}" for cell in row))
    for problem in problems:
        print(f"problem: {problem}")
    print(f"ARRIVAL TABLE {verdict} ({arguments.output})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
