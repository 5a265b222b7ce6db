#!/usr/bin/env python3
"""Utilization, SLVT share and channel widths of the final partition and top databases."""

import os
import sys

try:
    import odb
except ImportError:
    # The odb module exists only inside OpenROAD, so run again there
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", script] + sys.argv[1:])

PARTITION_UTILIZATION = 0.56
TOP_UTILIZATION = 0.52
SLVT_SHARE = 0.35
CHANNEL_LIMIT = 12.0
PARTITIONS = ["u_pc0", "u_pc1", "u_pc2", "u_pc3"]
SRAM = "fakeregfile_128x64"
SRAM_COUNT = 16

failures = []


def check(ok, item, detail):
    print(f"{'pass' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def load(path):
    if not os.path.isfile(path):
        check(False, "database", f"no database {path}")
        print("PHYSICAL FAIL")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight()


def kind(inst):
    """Physical-only cells apart, since fill and decap cover whatever rows are left."""
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cell"


def vt_counts(insts):
    counts = {"L": 0, "SL": 0, "R": 0, "other": 0}
    for inst in insts:
        name = inst.getMaster().getName()
        flavour = name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in name else "other"
        counts[flavour if flavour in counts else "other"] += 1
    return counts


def vt_text(counts):
    total = sum(counts.values())
    return (f"{counts['SL']} SLVT of {total} cells ({100 * counts['SL'] / max(total, 1):.1f}%), "
            f"LVT {counts['L']}, RVT {counts['R']}, other {counts['other']}")


def partition(path):
    block, dbu = load(path)
    insts = list(block.getInsts())
    core = block.getCoreArea()
    groups = {}
    for inst in insts:
        groups.setdefault(kind(inst), []).append(inst)
    cells = groups.get("cell", [])
    taps = groups.get("tap", [])
    print(f"rdp_pc {path}: core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, "
          f"{len(cells)} cells, {len(taps)} taps, {len(groups.get('fill', []))} fill and decap")

    # Utilization: cells and taps over the core, as for placement; fill and decap left out
    used = sum(area(i.getMaster()) for i in cells + taps)
    utilization = used / (core.dx() * core.dy())
    check(bool(cells) and utilization <= PARTITION_UTILIZATION, "partition utilization",
          f"{100 * utilization:.1f}% ({used / dbu / dbu:.0f} um2 of cells and taps over "
          f"{core.dx() * core.dy() / dbu / dbu:.0f} um2 of core, limit {100 * PARTITION_UTILIZATION:.0f}%)")

    counts = vt_counts(cells)
    share = counts["SL"] / max(len(cells), 1)
    check(bool(cells) and share <= SLVT_SHARE, "partition SLVT share",
          f"{vt_text(counts)}, limit {100 * SLVT_SHARE:.0f}%")
    return counts


def top(path):
    block, dbu = load(path)
    insts = list(block.getInsts())
    die = block.getDieArea()
    core = block.getCoreArea()
    groups = {}
    for inst in insts:
        groups.setdefault(kind(inst), []).append(inst)
    cells = groups.get("cell", [])
    taps = groups.get("tap", [])
    macros = groups.get("macro", [])
    partitions = sorted((i for i in macros if i.getName() in PARTITIONS), key=lambda i: i.getBBox().xMin())
    srams = [i for i in macros if i.getMaster().getName() == SRAM]
    print(f"rdp_top {path}: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {len(cells)} cells, "
          f"{len(taps)} taps, {len(partitions)} partitions, {len(srams)} SRAMs")
    check(len(partitions) == len(PARTITIONS) and len(srams) == SRAM_COUNT, "macros",
          f"{len(partitions)} of {len(PARTITIONS)} partitions, {len(srams)} of {SRAM_COUNT} SRAMs")
    if not partitions:
        return None

    # The band is the core above the row of partitions, over the full width. The channels
    # between partitions hold no rows and are left out with the partitions' own area.
    band_bottom = max(i.getBBox().yMax() for i in partitions)
    band_area = core.dx() * (core.yMax() - band_bottom)
    below = [i for i in cells + taps if i.getBBox().yMax() <= band_bottom]
    cell_area = sum(area(i.getMaster()) for i in cells + taps)
    sram_area = sum(area(i.getMaster()) for i in srams)
    row_area = sum(r.getBBox().dx() * r.getBBox().dy() for r in block.getRows())
    # Standard-cell utilization of the top: cells and taps over the area of its rows, which
    # cover the band outside the SRAMs and their keep-outs (the partitions and the channels hold
    # no rows). Macros are not counted as used area, as in a top's usual placement density.
    utilization = cell_area / row_area if row_area > 0 else 1.0
    check(row_area > 0 and utilization <= TOP_UTILIZATION, "top utilization",
          f"{100 * utilization:.1f}% ({cell_area / dbu / dbu:.0f} um2 of cells and taps over "
          f"{row_area / dbu / dbu:.0f} um2 of rows, limit {100 * TOP_UTILIZATION:.0f}%)")
    print(f"      other measures: cells, taps and SRAMs over the band of {core.dx() / dbu:.3f} x "
          f"{(core.yMax() - band_bottom) / dbu:.3f} um {100 * (cell_area + sram_area) / max(band_area, 1):.1f}%, "
          f"cells and taps over the band less the SRAMs {100 * cell_area / max(band_area - sram_area, 1):.1f}%; "
          f"{len(below)} cells below the band")

    counts = vt_counts(cells)
    share = counts["SL"] / max(len(cells), 1)
    check(bool(cells) and share <= SLVT_SHARE, "top SLVT share", f"{vt_text(counts)}, limit {100 * SLVT_SHARE:.0f}%")

    # Channels: the gap between neighbours along a row of macros that overlap in y
    def gaps(row):
        row = sorted(row, key=lambda i: i.getBBox().xMin())
        found = []
        for left, right in zip(row, row[1:]):
            a, b = left.getBBox(), right.getBBox()
            if a.yMin() < b.yMax() and b.yMin() < a.yMax():
                found.append((left.getName(), right.getName(), (b.xMin() - a.xMax()) / dbu))
        return found

    partition_gaps = gaps(partitions)
    check(len(partition_gaps) == len(PARTITIONS) - 1 and all(g <= CHANNEL_LIMIT for _, _, g in partition_gaps),
          "partition channels", ", ".join(f"{a}-{b} {g:.2f} um" for a, b, g in partition_gaps)
          + f" (limit {CHANNEL_LIMIT:.0f})")
    rows = {}
    for sram in srams:
        rows.setdefault(sram.getBBox().yMin(), []).append(sram)
    sram_gaps = [g for row in rows.values() for g in gaps(row)]
    wide = [(a, b, g) for a, b, g in sram_gaps if g > CHANNEL_LIMIT]
    check(bool(sram_gaps) and not wide, "SRAM channels",
          f"{len(sram_gaps)} gaps in {len(rows)} rows, {min(g for _, _, g in sram_gaps):.2f} to "
          f"{max(g for _, _, g in sram_gaps):.2f} um (limit {CHANNEL_LIMIT:.0f})" if sram_gaps else "no SRAM row found")
    for a, b, g in wide:
        print(f"      {a}-{b} {g:.2f} um")
    if srams:
        strip = (min(i.getBBox().yMin() for i in srams) - band_bottom) / dbu
        print(f"      strip between the partitions and the SRAM row {strip:.2f} um (routing strip, not judged)")
    return counts


def main():
    arguments = sys.argv[1:]
    paths = {}
    while len(arguments) >= 2 and arguments[0] in ("--partition", "--top"):
        paths[arguments[0][2:]] = arguments[1]
        arguments = arguments[2:]
    if arguments or not paths:
        sys.exit("usage: check_physical.py [--partition PARTITION.odb] [--top TOP.odb]")

    partition_counts = partition(paths["partition"]) if "partition" in paths else None
    top_counts = top(paths["top"]) if "top" in paths else None

    # Block: the top's own cells and four copies of the partition's
    if partition_counts and top_counts:
        block = {key: top_counts[key] + 4 * partition_counts[key] for key in top_counts}
        check(block["SL"] <= SLVT_SHARE * sum(block.values()), "block SLVT share",
              f"{vt_text(block)}, limit {100 * SLVT_SHARE:.0f}%")

    print("PHYSICAL FAIL" if failures else "PHYSICAL PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
