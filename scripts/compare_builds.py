#!/usr/bin/env python3
"""Compare two build folders of one commit, stage by stage.

Usage: scripts/compare_builds.py BUILD_A BUILD_B [--level pcflow|topflow ...]

Each stage's database is compared by content, and its log's timing lines are shown side by side.
Synthesised Verilog is compared with its source-path attributes removed, since they name the
checkout. GDS files hold their write date and are left out, and a SPEF's date line is. Prints REPEAT PASS when every stage
present in A is present and equal in B, else REPEAT FAIL with the first stage that differs.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

FIGURES = re.compile(r"^(worst slack (max|min)|tns (max|min)|tns) ")


def digest(path):
    data = path.read_bytes()
    if path.suffix == ".v":
        data = re.sub(rb'\(\* src = "[^"]*" \*\)', b"", data)
    if path.suffix == ".spef":
        data = re.sub(rb'\*DATE "[^"]*"', b"", data)
    return hashlib.sha256(data).hexdigest()


def stages(level):
    """Stage names in the order the flow ran them, from the run-time list"""
    times = level / "logs" / "run_times.txt"
    if not times.is_file():
        return []
    names = []
    for line in times.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] not in names:
            names.append(fields[0])
    return names


def figures(level, stage):
    log = level / "logs" / f"{stage}.log"
    if not log.is_file():
        return []
    return [line.strip() for line in log.read_text(errors="replace").splitlines() if FIGURES.match(line.strip())]


def compare(level_a, level_b):
    order = stages(level_a)
    if not order:
        print(f"  no stages found in {level_a}")
        return None, 0
    first = None
    equal = 0
    for stage in order:
        files_a = sorted(p.name for p in level_a.glob(f"{stage}.*") if p.suffix in (".odb", ".v", ".def", ".spef"))
        if stage == "1_synth":
            files_a = sorted(p.name for p in level_a.glob("1_synth.*") if p.suffix in (".odb", ".v"))
        if not files_a:
            print(f"  {stage:22s} no database in A")
            first = first or stage
            continue
        verdicts = []
        for name in files_a:
            file_b = level_b / name
            if not file_b.is_file():
                verdicts.append(f"{name} missing in B")
            elif digest(level_a / name) != digest(file_b):
                verdicts.append(f"{name} differs")
        if verdicts:
            first = first or stage
            print(f"  {stage:22s} DIFFERENT: {', '.join(verdicts)}")
            for line_a, line_b in zip(figures(level_a, stage), figures(level_b, stage)):
                marker = "" if line_a == line_b else "   <"
                print(f"      A: {line_a:40s} B: {line_b}{marker}")
        else:
            equal += 1
            print(f"  {stage:22s} equal ({', '.join(files_a)})")
    return first, equal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_a", type=Path)
    parser.add_argument("build_b", type=Path)
    parser.add_argument("--level", action="append", default=None)
    args = parser.parse_args()
    levels = args.level or ["pcflow", "topflow"]
    failed = False
    for level in levels:
        level_a = args.build_a / level
        level_b = args.build_b / level
        print(f"{level}: {level_a} against {level_b}")
        if not level_a.is_dir() or not level_b.is_dir():
            print("  missing build folder")
            failed = True
            continue
        first, equal = compare(level_a, level_b)
        if first or not equal:
            failed = True
            print(f"  first difference: {first or 'no stage compared'}")
    print("REPEAT FAIL" if failed else "REPEAT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
