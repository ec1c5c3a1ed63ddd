#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# source_json.py  design file of a patched source copy
# ------------------------------------------------------------------------------

import json
import sys

design_file, source_dir = sys.argv[1:3]
copied = ("rtl/", "tb/", "sim/")


def moved(path):
    return f"{source_dir}/{path}" if path.startswith(copied) else path


with open(design_file) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
