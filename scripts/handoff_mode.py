#!/usr/bin/env python3
"""Sign-off modes for the hand-off."""

import sys
import tomllib

from pathlib import Path

# Read the modes from the sign-off configuration
root = Path(__file__).resolve().parent.parent
config = tomllib.loads((root / sys.argv[1]).read_text())
modes = config.get("mode", [])
if not modes:
    sys.exit(f"handoff_mode: {sys.argv[1]} has no [[mode]]")

# List the names, or give one mode's variables as shell assignments
if len(sys.argv) == 2:
    print(" ".join(mode["name"] for mode in modes))
    sys.exit(0)
chosen = [mode for mode in modes if mode["name"] == sys.argv[2]]
if len(chosen) != 1:
    sys.exit(f"handoff_mode: {sys.argv[1]} has no mode {sys.argv[2]}")
settings = {"SIGNOFF_MODE": chosen[0]["name"]}
settings.update(chosen[0].get("vars", {}))
settings["VIEW_SDC_FILES"] = ",".join(str(root / name) for name in chosen[0]["sdc"])

# Make passes them on as words, so no value may hold a space
for name, value in settings.items():
    if any(character.isspace() for character in str(value)):
        sys.exit(f"handoff_mode: {name} of mode {sys.argv[2]} holds a space")
print(" ".join(f"{name}={value}" for name, value in settings.items()))
