# ----------------------------------------------------------------------------
# power_ratio.py
# Idle standard-cell power against full-load standard-cell power
# ----------------------------------------------------------------------------

import json
import sys

LIMIT = 0.15


# Standard-cell power is the total less the SRAM macros and the pad cells, whose figures
# sign-off gives apart. A report that lacks any of the three fails the check.
def power_mw(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    parts = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        if name not in figures:
            sys.exit(f"FAIL idle_power_ratio: no {name} figure in {path}")
        parts[name] = float(figures[name])
    cells = parts["power_mw"] - parts["macro_power_mw"] - parts["pad_power_mw"]
    return cells, parts


full, full_parts = power_mw(sys.argv[1])
idle, idle_parts = power_mw(sys.argv[2])
if full <= 0:
    sys.exit(f"FAIL idle_power_ratio: full-load standard-cell power of {full} mW")

for label, parts, cells in (("full load", full_parts, full), ("idle", idle_parts, idle)):
    print(f"{label:10} total {parts['power_mw']:8.3f} mW  macros {parts['macro_power_mw']:7.3f} mW  "
          f"pads {parts['pad_power_mw']:7.3f} mW  standard cells {cells:8.3f} mW")

ratio   = idle / full
verdict = "pass" if ratio <= LIMIT else "FAIL"
print(f"{verdict} idle_power_ratio {ratio:.3f} (at most {LIMIT}): standard cells idle {idle:.3f} mW, "
      f"full load {full:.3f} mW")
sys.exit(0 if ratio <= LIMIT else 1)
