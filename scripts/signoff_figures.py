"""Figures of one sign-off run for the integration notes, read from its report.json and timing tables.

python3 scripts/signoff_figures.py [SIGNOFF_DIR]    (default build/signoff/full)
"""
import json
import os
import sys
from fnmatch import fnmatch

GROUPS = [
    ("quad", ["quad_*"]),
    ("fill/evict", ["fill_*", "evict_*"]),
    ("axi", ["axi_*"]),
    ("scan", ["scan_in*", "scan_out*"]),
    ("scan_en/test_mode", ["scan_en", "test_mode"]),
    ("resets", ["core_rst_n", "cfg_rst_n"]),
]


def fail(message):
    sys.exit(f"signoff_figures: {message}")


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch(port, pattern) for pattern in patterns):
            return name
    return None


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows:
        fail(f"{path} is empty")
    return rows


folder = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full"
report_path = os.path.join(folder, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} is missing")
report = json.load(open(report_path))
checks = report["checks"]

# verdict and what failed
print(f"verdict: {report['verdict']}")
for name, check in checks.items():
    for item in check["items"]:
        if item["status"] == "fail":
            print(f"fail {name} {item['name']}: {item['text']}")

# checks whose items the notes quote
for name, wanted in [("slack", ("setup/", "hold/", "recovery/", "pulse_width/func/")), ("clocks", ("port_skew/func/", "slew/func/")),
                     ("electrical", ("slew/func/",)), ("ir", ("drop/",)), ("power", ("total",))]:
    items = [item for item in checks[name]["items"] if item["name"].startswith(wanted)]
    if not items:
        fail(f"the check {name} has no item {wanted}")
    for item in items:
        print(f"{name} {item['name']}: {item['status']}, {item['text']}")

figures = report["figures"]
for key in ["clock_latency_ns", "clock_skew_ns", "port_skew_ns", "power_mw", "macro_power_mw", "ir_drop_pct",
            "setup_slack_shift_SS_ns", "wire_length_um", "logic_cells", "cell_area_um2"]:
    if key not in figures:
        fail(f"report.json has no figure {key}")
    print(f"figure {key}: {figures[key]}")
for key in sorted(figures):
    if key.startswith("clock_arrival_") and "_func_" in key:
        print(f"figure {key}: {figures[key]}")

# port slacks by group, setup at SS and hold at FF, from the worst path to each endpoint
for corner, side, roles in [("SS", "max", ("setup", "output setup")), ("FF", "min", ("hold", "output hold"))]:
    rows = read_table(os.path.join(folder, "timing", "func", corner, "sta.tsv"))
    directions = {row[1]: row[2] for row in rows if row[0] == "port"}
    for row in rows:
        if row[0] == "reference":
            print(f"reference {corner} {row[1]}: {row[2]} at {float(row[3]) * 1e3:.1f} ps")
    worst = {}
    for row in rows:
        if row[0] != "slack" or row[1] != side or row[2] not in roles:
            continue
        slack, end, start = float(row[4]), row[5], row[6]
        if directions.get(start) == "input":
            key = (group_of(start), "in")
        elif directions.get(end) == "output":
            key = (group_of(end), "out")
        else:
            continue
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    if not worst:
        fail(f"no port path in timing/func/{corner}/sta.tsv")
    for name, _ in GROUPS:
        for direction in ("in", "out"):
            if (name, direction) in worst:
                slack, start, end = worst[(name, direction)]
                print(f"ports {corner} {roles[0]} {name} {direction}: {slack * 1e3:+.1f} ps, {start} to {end}")
            else:
                print(f"ports {corner} {roles[0]} {name} {direction}: no path")
