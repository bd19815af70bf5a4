#!/usr/bin/env python3
"""Writes the patched design description: every source and include folder moves under the patched copy."""
import json
import sys

design_path, source_root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))


def moved(path):
    return f"{source_root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
