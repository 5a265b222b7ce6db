#!/usr/bin/env python3
"""Before-and-after table of a release's worst timing endpoints and an ECO's slack at each.

Usage: scripts/eco_path_table.py RELEASE_SIGNOFF_DIR ECO_SIGNOFF_DIR [COUNT]

Reads the endpoint slacks that sign-off writes for each mode and corner (timing/MODE/CORNER/
sta.tsv, rows "slack max|min ..."), takes the release's COUNT (default 10) worst setup and hold
endpoints at SS and FF in func and shift, and writes an RST list-table with the ECO's slack at the
same endpoint and the ECO's own worst. A missing file or an endpoint without a row fails.
"""

import pathlib
import sys


def slacks(path, side):
    rows = {}
    if not path.is_file():
        raise SystemExit(f"eco_path_table: {path} is missing")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if fields[2] not in ("setup", "hold", "output"):
            continue
        endpoint = fields[5]
        value = float(fields[4])
        if endpoint not in rows or value < rows[endpoint][0]:
            rows[endpoint] = (value, fields[6] if len(fields) > 6 else "")
    if not rows:
        raise SystemExit(f"eco_path_table: no {side} slack rows in {path}")
    return rows


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    release, eco = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 10
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Mode, corner, check", "     - Endpoint",
             "     - Release (ps)", "     - ECO (ps)"]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for side, check in (("max", "setup"), ("min", "hold")):
                before = slacks(release / "timing" / mode / corner / "sta.tsv", side)
                after = slacks(eco / "timing" / mode / corner / "sta.tsv", side)
                for endpoint, (value, _) in sorted(before.items(), key=lambda item: item[1][0])[:count]:
                    if endpoint not in after:
                        raise SystemExit(f"eco_path_table: {endpoint} has no {check} row in the ECO")
                    lines += [f"   * - {mode} {corner} {check}", f"     - ``{endpoint}``",
                              f"     - {value * 1000:+.1f}", f"     - {after[endpoint][0] * 1000:+.1f}"]
                endpoint, (value, _) = min(after.items(), key=lambda item: item[1][0])
                lines += [f"   * - {mode} {corner} {check}", f"     - ECO's worst: ``{endpoint}``",
                          f"     - {before[endpoint][0] * 1000:+.1f}" if endpoint in before else "     - (new)",
                          f"     - {value * 1000:+.1f}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
