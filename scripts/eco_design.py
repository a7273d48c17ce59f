#!/usr/bin/env python3
"""Generates build/eco/design.json, the design file of the late change.

It is design.json with every RTL, bench and model path moved to the patched copies under the given folder, which
`make eco-rtl` fills from rtl/ and tb/ and the patches in eco/. Usage: eco_design.py design.json build/eco
"""

import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{folder}/{path}"
    return path


design = json.load(open(source))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
