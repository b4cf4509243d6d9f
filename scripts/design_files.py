#!/usr/bin/env python3
"""Prints the RTL file list of design.json, one path a line."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
key = sys.argv[1] if len(sys.argv) > 1 else "files"
if key == "bench":
    print("\n".join(design["bench"]["files"]))
else:
    print("\n".join(design[key]))
