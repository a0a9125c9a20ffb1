# ----------------------------------------------------------------------------
# power_ratio.py
# Idle power against full-load power from two sign-off runs
# ----------------------------------------------------------------------------

import json
import sys

LIMIT = 0.15


def power_mw(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"FAIL idle_power_ratio: no power_mw figure in {path}")
    return float(figures["power_mw"])


full = power_mw(sys.argv[1])
idle = power_mw(sys.argv[2])
if full <= 0:
    sys.exit(f"FAIL idle_power_ratio: full-load power of {full} mW")

ratio   = idle / full
verdict = "pass" if ratio <= LIMIT else "FAIL"
print(f"{verdict} idle_power_ratio {ratio:.3f} (at most {LIMIT}): idle {idle:.3f} mW, full load {full:.3f} mW")
sys.exit(0 if ratio <= LIMIT else 1)
