#!/usr/bin/env python3
"""Hand-off manifest."""

# Each step of make handoff leaves steps/NAME with its start and end time
# and the files it wrote. A file that a step names and that is missing
# fails the manifest.

import subprocess
import sys

from pathlib import Path

handoff = Path(sys.argv[1])
root = Path(__file__).resolve().parent.parent
steps = sorted((handoff / "steps").glob("*"))
if not steps:
    sys.exit(f"handoff_manifest: no steps in {handoff / 'steps'}")

# Collect each file with its step's time
rows = []
missing = []
for step in steps:
    fields = step.read_text().split()
    if len(fields) < 3:
        sys.exit(f"handoff_manifest: cannot read {step}")
    seconds = float(fields[1]) - float(fields[0])
    for name in fields[2:]:
        path = Path(name)
        if not path.exists():
            missing.append(name)
            continue
        files = sorted(item for item in path.rglob("*") if item.is_file()) if path.is_dir() else [path]
        for item in files:
            rows.append((str(item.relative_to(handoff)), item.stat().st_size, seconds, step.name))
if missing:
    sys.exit("handoff_manifest: missing " + " ".join(missing))

# Write the table, with the commit it was built from
commit = subprocess.run(["git", "-C", str(root), "describe", "--always", "--dirty"],
                        capture_output=True, text=True, check=True).stdout.strip()
lines = [f"Kantele-ACL hand-off, built at commit {commit}",
         "The time of a step that wrote several files is given for each of them.",
         "",
         f"{'file':44} {'bytes':>12} {'seconds':>8}  step"]
for name, size, seconds, step in sorted(rows):
    lines.append(f"{name:44} {size:12d} {seconds:8.1f}  {step}")
(handoff / "manifest.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"handoff_manifest: {len(rows)} files in {handoff / 'manifest.txt'}")
