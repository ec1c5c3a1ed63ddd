#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# grade_json.py  design file of a speed grade
# ------------------------------------------------------------------------------

import json
import sys

design_file, period_ps = sys.argv[1], float(sys.argv[2])

with open(design_file) as handle:
    design = json.load(handle)

# Only core_clk moves with the grade; the lane and scan clocks keep theirs.
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1:
    sys.exit(f"{design_file}: expected one core_clk entry, found {len(core)}")
core[0]["period_ns"] = round(period_ps / 1000, 4)
core[0]["target_ns"] = round(period_ps / 1000, 4)

json.dump(design, sys.stdout, indent=2)
print()
