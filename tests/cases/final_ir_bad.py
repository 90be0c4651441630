# Bad input for scripts/check_ir_budget.py: python3 tests/cases/final_ir_bad.py DIR writes the reports of four runs under DIR, in which the workload's VDD drops of the top and the lane add up to over the budget
import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])


def report(name, mode, milliwatts, window, drops, feeds, limit):
    return {
        "name": name,
        "verdict": "PARTIAL",
        "figures": {"power_mw": milliwatts, "ir_drop_pct": max(drops.values())},
        "checks": {
            "power": {
                "status": "pass",
                "items": [{"name": "total", "status": "pass",
                           "text": f"{milliwatts:.1f} mW on the run test={mode}, mode {'func' if mode != 'shift' else 'shift'}, corner typ_1p20V_25C"}],
                "notes": [f"activity is counted from {window[0]} to {window[1]} ns of the run's 1000000"],
            },
            "ir": {
                "status": "pass",
                "items": [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop} % (at most {limit}), {drop * 12:.3f} mV at _1_ (10, 10)"}
                          for rail, drop in drops.items()],
                "notes": [f"static, with ideal supplies: {feeds}"],
            },
        },
    }


taps = "VDD at the 5 points of power.sources; VSS at the 5 points of power.sources"
pins = "VDD over its 19 pin shapes on TopMetal1; VSS over its 20 pin shapes on TopMetal1"

# 1.25 x (0.98 + 0.65) is 2.04 % on VDD
runs = {
    "top": report("ascella_rmi_taps", "workload", 150.0, (41489, 50184), {"VDD": 0.98, "VSS": 0.3}, taps, 1.0),
    "lane": report("rmi_lane", "passes", 32.0, (9474, 53494), {"VDD": 0.65, "VSS": 0.05}, pins, 0.6),
    "top_shift": report("ascella_rmi_shift", "shift", 60.0, (40000, 80000), {"VDD": 0.08, "VSS": 0.07}, taps, 1.0),
    "lane_shift": report("rmi_lane_shift", "shift", 12.6, (32180, 72180), {"VDD": 0.0135, "VSS": 0.0097}, pins, 0.6),
}
for name, content in runs.items():
    (folder / name).mkdir(parents=True, exist_ok=True)
    (folder / name / "report.json").write_text(json.dumps(content, indent=1) + "\n")
print(f"wrote {', '.join(runs)} under {folder}")
