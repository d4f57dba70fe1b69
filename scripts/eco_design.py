#!/usr/bin/env python3
# Design description of a patched copy

import json
import sys

if len(sys.argv) < 3:
    raise SystemExit("usage: eco_design.py DESIGN.json COPY_DIR [PLUSARGS...]")
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

# Point the RTL, the bench and the model at the copy
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"

# Add the patch's own bench runs
for plusargs in sys.argv[3:]:
    if plusargs in design["bench"]["plusargs"]:
        raise SystemExit(f"eco-design: {plusargs} is already a bench run")
    design["bench"]["plusargs"].append(plusargs)

json.dump(design, sys.stdout, indent=2)
print()
