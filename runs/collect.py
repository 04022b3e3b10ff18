#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

FLOW = Path("build/flow")
PLATFORM_DESIGN = Path("asap7/levanzo_tkf/base")

# stage, the steps whose metrics files it writes, the metrics of its last step, which are written when
# that step ends, and the metrics that the stage reports with their prefix
STAGES = [
    ("synth", ["1_"], "1_synth.json", None, None),
    ("floorplan", ["2_"], "2_4_floorplan_pdn.json", "2_1_floorplan.json", "floorplan"),
    ("place", ["3_"], "3_5_place_dp.json", "3_5_place_dp.json", "detailedplace"),
    ("cts", ["4_"], "4_1_cts.json", "4_1_cts.json", "cts"),
    ("grt", ["5_1_"], "5_1_grt.json", "5_1_grt.json", "globalroute"),
    ("route", ["5_2_", "5_3_"], "5_3_fillcell.json", "5_2_route.json", "detailedroute"),
    ("final", ["6_"], "6_report.json", "6_report.json", "finish"),
]

COLUMNS = ["run", "stage", "WNS (ps)", "TNS (ps)", "worst hold (ps)", "GR overflow", "DRC", "cell area (um2)",
           "cells", "utilization (%)"]

NOT_REACHED = "not reached"


def fail(message):
    print(f"FAIL collect: {message}", file=sys.stderr)
    sys.exit(1)


def read_metrics(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"can't read {path}: {error}")


# a stage counts when its last step ended without an error, after the stage ahead of it and after its own
# earlier steps, so that the files left over from an earlier run past a restarted step are not taken for
# this run's
def stages_reached(logs):
    reached = []
    previous = 0.0
    for name, steps, marker, metrics, prefix in STAGES:
        path = logs / marker
        if not path.exists() or path.stat().st_mtime < previous:
            break
        files = [step for pattern in steps for step in logs.glob(f"{pattern}*.json")]
        if any(step.stat().st_mtime > path.stat().st_mtime for step in files):
            break
        errors = [value for key, value in read_metrics(path).items() if key.endswith("flow__errors__count")]
        if any(errors):
            break
        previous = path.stat().st_mtime
        reached.append((name, metrics, prefix))
    return reached


def time_scale(logs):
    path = logs / "2_1_floorplan.json"
    if not path.exists():
        return 1.0
    unit = read_metrics(path).get("run__flow__platform__time_units", "1ps")
    scales = {"1ps": 1.0, "1ns": 1000.0}
    if unit not in scales:
        fail(f"time unit {unit} in {path}")
    return scales[unit]


def latest(stage_metrics, key):
    for prefix, metrics in reversed(stage_metrics):
        value = metrics.get(f"{prefix}__{key}")
        if value is not None:
            return value
    return None


# the last final congestion report of global routing, whose Total row ends with the total overflow
def global_route_overflow(log):
    total = None
    in_report = False
    with open(log, errors="replace") as lines:
        for line in lines:
            if "GRT-0096" in line:
                in_report = True
            elif in_report and line.startswith("Total") and "/" in line:
                total = int(line.rsplit("/", 1)[1])
                in_report = False
    if total is None:
        fail(f"no congestion report in {log}")
    return total


def synth_figures(reports):
    path = reports / "synth_stat.txt"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    area = re.findall(r"Chip area for top module '\\?levanzo_tkf': ([0-9.]+)", text)
    cells = re.findall(r"^\s+(\d+)\s+\S+\s+levanzo_tkf$", text, re.MULTILINE)
    if not area or not cells:
        fail(f"no area or cell count of levanzo_tkf in {path}")
    return float(area[-1]), int(cells[-1])


# cell figures with taps and endcaps, without fill and macros. the final report counts cells by class,
# which is the only place where fill is told apart.
def cell_figures(stage_metrics):
    prefix, metrics = stage_metrics[-1]
    classes = {key.split(":", 1)[1]: value for key, value in metrics.items()
               if key.startswith(f"{prefix}__design__instance__area__class:")}
    if classes:
        kept = [name for name in classes if "fill" not in name and name not in ("macro", "pad", "cover")]
        area = sum(classes[name] for name in kept)
        count = sum(metrics.get(f"{prefix}__design__instance__count__class:{name}", 0) for name in kept)
    else:
        area = latest(stage_metrics, "design__instance__area__stdcell")
        count = latest(stage_metrics, "design__instance__count__stdcell")
    macros = latest(stage_metrics, "design__instance__area__macros")
    core = latest(stage_metrics, "design__core__area")
    if None in (area, count, macros, core) or core <= 0:
        fail(f"no cell, macro or core area in the {prefix} metrics")
    return area, count, 100.0 * (area + macros) / core


def collect(logs, reports, run):
    reached = stages_reached(logs)
    if not reached:
        fail(f"no stage of the flow has run in {logs}")
    row = dict.fromkeys(COLUMNS, NOT_REACHED)
    row["run"] = run
    row["stage"] = reached[-1][0]

    stage_metrics = [(prefix, read_metrics(logs / metrics)) for _, metrics, prefix in reached if metrics]
    if not stage_metrics:
        area, cells = synth_figures(reports)
        row.update({"cell area (um2)": f"{area:.0f} with macros", "cells": str(cells)})
        return row

    scale = time_scale(logs)
    for column, key in (("WNS (ps)", "timing__setup__ws"), ("TNS (ps)", "timing__setup__tns"),
                        ("worst hold (ps)", "timing__hold__ws")):
        value = latest(stage_metrics, key)
        if value is None:
            fail(f"no {key} in the metrics up to {row['stage']}")
        row[column] = f"{value * scale:.1f}"

    names = [name for name, _, _ in reached]
    if "grt" in names:
        row["GR overflow"] = str(global_route_overflow(logs / "5_1_grt.log"))
    if "route" in names:
        drc = dict(stage_metrics).get("detailedroute", {}).get("detailedroute__route__drc_errors")
        if drc is None:
            fail("no detailedroute__route__drc_errors in 5_2_route.json")
        row["DRC"] = str(drc)

    area, cells, utilization = cell_figures(stage_metrics)
    row.update({"cell area (um2)": f"{area:.0f}", "cells": str(cells), "utilization (%)": f"{utilization:.1f}"})
    return row


def print_rst(row, header):
    if header:
        print(".. list-table::\n   :header-rows: 1\n")
        print("\n".join(f"   {'*' if index == 0 else ' '} - {name}" for index, name in enumerate(COLUMNS)))
    print("\n".join(f"   {'*' if index == 0 else ' '} - {row[name]}" for index, name in enumerate(COLUMNS)))


def main():
    parser = argparse.ArgumentParser(description="Prints the row of the runs table for one run of the flow.")
    parser.add_argument("--run", default="", help="name of the run, for the first column")
    parser.add_argument("--work", type=Path, default=FLOW, help="the flow's WORK_HOME (default: %(default)s)")
    parser.add_argument("--header", action="store_true", help="print the table's head first")
    parser.add_argument("--csv", action="store_true", help="comma-separated instead of a list-table row")
    arguments = parser.parse_args()

    logs = arguments.work / "logs" / PLATFORM_DESIGN
    reports = arguments.work / "reports" / PLATFORM_DESIGN
    if not logs.is_dir():
        fail(f"no logs at {logs}")
    row = collect(logs, reports, arguments.run)
    if arguments.csv:
        writer = csv.writer(sys.stdout, lineterminator="\n")
        if arguments.header:
            writer.writerow(COLUMNS)
        writer.writerow(row[name] for name in COLUMNS)
    else:
        print_rst(row, arguments.header)


if __name__ == "__main__":
    main()
