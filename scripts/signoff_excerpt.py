#!/usr/bin/env python3
"""Short excerpt of a sign-off run for a run record: the run's own lines, then chosen items."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="the printed output of signoff run")
parser.add_argument("report", help="report.json of the same run")
parser.add_argument("--title", required=True, help="first line: the command and the run")
parser.add_argument("--checks", default="slack,ir,placement,drc,mutants",
                    help="checks whose items follow the verdict")
parser.add_argument("--failed-only", action="store_true", help="only items that did not pass")
arguments = parser.parse_args()

# The build folder may be a link; the excerpt names it as the project does
build = str(pathlib.Path("build").resolve())
log_lines = pathlib.Path(arguments.log).read_text().replace(build, "build").splitlines()
report = json.loads(pathlib.Path(arguments.report).read_text())

verdicts = [line for line in log_lines if line.startswith("SIGNOFF ")]
if len(verdicts) != 1:
    sys.exit(f"signoff_excerpt: {len(verdicts)} verdict lines in {arguments.log}")
if report.get("verdict") is None:
    sys.exit(f"signoff_excerpt: no verdict in {arguments.report}")

# Run lines without notes
print(f"# Excerpt: {arguments.title}")
print("# Verdict and per-check lines as printed (notes left out), then items from report.json")
for line in log_lines:
    if line.startswith(" ") or line.startswith("\t"):
        if "error" in line or "fail" in line.split(":")[0]:
            print(line)
        continue
    print(line)

# Items of the chosen checks
for name in arguments.checks.split(","):
    check = report["checks"].get(name)
    if check is None:
        sys.exit(f"signoff_excerpt: no check {name} in {arguments.report}")
    items = check.get("items", [])
    if arguments.failed_only:
        items = [item for item in items if item.get("status") != "pass"]
    print()
    print(f"# {name}: {check.get('status')}, {len(items)} items shown")
    for item in items:
        text = item.get("text", "").replace(build, "build")
        print(f"{item.get('status', '?'):5} {item['name']:28} {text}")
