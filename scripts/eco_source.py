#!/usr/bin/env python3
"""Sources of an ECO: a copy of the released RTL, bench and model with the ECO's patches applied.

Usage: scripts/eco_source.py ECO OUT   (for example: eco1 build/eco1/src)

Every file that design.json names for the RTL and the bench is copied under OUT with its path
kept, and the model with it, then each eco/ECO_*.patch is applied with patch -p1. OUT/design.json
names the copies, so that signoff and the flow read the patched design. A file is rewritten only
when its content changes, so that content stamps downstream stay valid.
"""

import json
import pathlib
import shutil
import subprocess
import sys
import tempfile


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    eco, out = sys.argv[1], pathlib.Path(sys.argv[2])
    root = pathlib.Path(__file__).resolve().parent.parent
    design = json.loads((root / "design.json").read_text())
    patches = sorted((root / "eco").glob(f"{eco}_*.patch"))
    if not patches:
        sys.exit(f"eco_source: no patch eco/{eco}_*.patch")

    files = list(design["files"]) + list(design["bench"]["files"])
    files += [str(path.relative_to(root)) for path in (root / "model").rglob("*.py")]

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        for name in files:
            target = scratch / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(root / name, target)
        for path in patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(scratch),
                                     "-i", str(path)], capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"eco_source: {path.name} does not apply\n{result.stdout}{result.stderr}")
            for line in result.stdout.splitlines():
                if line.startswith("patching file "):
                    name = line[len("patching file "):].strip()
                    if name not in files:
                        files.append(name)

        # The copy's design.json names the copied sources; bench data stay where they are
        prefix = out.as_posix().rstrip("/") + "/"
        copied = dict(design)
        copied["files"] = [prefix + name for name in design["files"]]
        copied["bench"] = dict(design["bench"])
        copied["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        copied["model"] = prefix + design["model"]
        (scratch / "design.json").write_text(json.dumps(copied, indent=2) + "\n")
        files.append("design.json")

        changed = 0
        for name in files:
            source = scratch / name
            target = out / name
            if target.exists() and target.read_bytes() == source.read_bytes():
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
            changed += 1
    print(f"eco_source: {eco}: {len(patches)} patches, {len(files)} files under {out}, {changed} rewritten")


if __name__ == "__main__":
    main()
