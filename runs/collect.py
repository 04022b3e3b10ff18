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
    ("synthesis", ["1_"], "1_synth.json", None, None),
    ("floorplan", ["2_"], "2_4_floorplan_pdn.json", "2_1_floorplan.json", "floorplan"),
    ("placement", ["3_"], "3_5_place_dp.json", "3_5_place_dp.json", "detailedplace"),
    ("clock tree", ["4_"], "4_1_cts.json", "4_1_cts.json", "cts"),
    ("global route", ["5_1_"], "5_1_grt.json", "5_1_grt.json", "globalroute"),
    ("detailed route", ["5_2_", "5_3_"], "5_3_fillcell.json", "5_2_route.json", "detailedroute"),
    ("final", ["6_"], "6_report.json", "6_report.json", "finish"),
]

# the columns of runs/runs.rst, and the utilization of cells, taps and macros over the core
COLUMNS = ["Run", "Commit", "Stage reached", "WNS (ps)", "TNS (ns)", "Hold (ps)", "Overflow", "DRC", "Area (um2)",
           "Cells", "Utilization (%)"]

NOT_REACHED = ""
MACROS = 5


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
    failed = None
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
            failed = name
            break
        previous = path.stat().st_mtime
        reached.append((name, metrics, prefix))
    return reached, failed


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


def read_text(path):
    try:
        return path.read_text(errors="replace")
    except OSError as error:
        fail(f"can't read {path}: {error}")


# every SRAM stands alone in a wrapper module, whose area is the macro's
def synth_figures(reports):
    path = reports / "synth_stat.txt"
    text = read_text(path)
    area = re.findall(r"Chip area for top module '\\?levanzo_tkf': ([0-9.]+)", text)
    cells = re.findall(r"^\s+(\d+)\s+\S+\s+levanzo_tkf$", text, re.MULTILINE)
    macros = re.findall(r"Chip area for module '\\?tkf_sram_\w+\$[^']*': ([0-9.]+)", text)
    if not area or not cells or len(macros) != MACROS:
        fail(f"no area or cell count of levanzo_tkf, or not {MACROS} SRAM wrappers, in {path}")
    return float(area[-1]) - sum(float(macro) for macro in macros), int(cells[-1]) - MACROS


# count and area of the taps and endcaps, from the messages of the tap step and the design area around it
def tap_figures(logs):
    text = read_text(logs / "2_3_floorplan_tapcell.log")
    counts = re.findall(r"Inserted (\d+) (?:endcaps|tapcells)", text)
    before = re.findall(r"^Design area ([0-9.]+) um\^2", read_text(logs / "2_2_floorplan_macro.log"), re.MULTILINE)
    after = re.findall(r"^Design area ([0-9.]+) um\^2", text, re.MULTILINE)
    if not counts or not before or not after:
        fail(f"no tap count or design area in the floorplan logs of {logs}")
    return sum(int(count) for count in counts), float(after[-1]) - float(before[-1])


# standard cells without taps, endcaps, fill and macros. only the final report counts cells by class, so
# before it the taps are taken off the flow's standard-cell figures.
def cell_figures(logs, stage_metrics):
    prefix, metrics = stage_metrics[-1]
    classes = {key.split(":", 1)[1]: value for key, value in metrics.items()
               if key.startswith(f"{prefix}__design__instance__area__class:")}
    if classes:
        kept = [name for name in classes
                if not any(word in name for word in ("fill", "tap", "endcap", "macro", "pad", "cover"))]
        taps = [name for name in classes if "tap" in name or "endcap" in name]
        area = sum(classes[name] for name in kept)
        count = sum(metrics.get(f"{prefix}__design__instance__count__class:{name}", 0) for name in kept)
        tap_area = sum(classes[name] for name in taps)
    else:
        area = latest(stage_metrics, "design__instance__area__stdcell")
        count = latest(stage_metrics, "design__instance__count__stdcell")
        if prefix != "floorplan" and None not in (area, count):
            tap_count, tap_area = tap_figures(logs)
            area -= tap_area
            count -= tap_count
        else:
            tap_area = 0.0
    macros = latest(stage_metrics, "design__instance__area__macros")
    core = latest(stage_metrics, "design__core__area")
    if None in (area, count, macros, core) or core <= 0:
        fail(f"no cell, macro or core area in the {prefix} metrics")
    return area, count, 100.0 * (area + tap_area + macros) / core


def collect(logs, reports, run, commit):
    reached, failed = stages_reached(logs)
    if not reached:
        fail(f"no stage of the flow has run in {logs}")
    row = dict.fromkeys(COLUMNS, NOT_REACHED)
    row["Run"] = run
    row["Commit"] = commit
    row["Stage reached"] = reached[-1][0] + (f" ({failed} failed)" if failed else "")

    stage_metrics = [(prefix, read_metrics(logs / metrics)) for _, metrics, prefix in reached if metrics]
    if not stage_metrics:
        area, cells = synth_figures(reports)
        row.update({"Area (um2)": f"{area:,.0f}", "Cells": f"{cells:,}"})
        return row

    scale = time_scale(logs)
    for column, key, unit, digits in (("WNS (ps)", "timing__setup__ws", 1.0, 1),
                                      ("TNS (ns)", "timing__setup__tns", 1000.0, 2),
                                      ("Hold (ps)", "timing__hold__ws", 1.0, 1)):
        value = latest(stage_metrics, key)
        if value is None:
            fail(f"no {key} in the metrics up to {row['Stage reached']}")
        row[column] = f"{value * scale / unit:.{digits}f}"

    names = [name for name, _, _ in reached]
    if "global route" in names:
        row["Overflow"] = f"{global_route_overflow(logs / '5_1_grt.log'):,}"
    if "detailed route" in names:
        drc = dict(stage_metrics).get("detailedroute", {}).get("detailedroute__route__drc_errors")
        if drc is None:
            fail("no detailedroute__route__drc_errors in 5_2_route.json")
        row["DRC"] = f"{drc:,}"

    area, cells, utilization = cell_figures(logs, stage_metrics)
    row.update({"Area (um2)": f"{area:,.0f}", "Cells": f"{cells:,}", "Utilization (%)": f"{utilization:.1f}"})
    return row


def print_rst(row, header):
    def items(values):
        return "\n".join(f"   {'*' if index == 0 else ' '} - {value}".rstrip() for index, value in enumerate(values))

    if header:
        print(".. list-table::\n   :header-rows: 1\n")
        print(items(COLUMNS))
    print(items(row[name] for name in COLUMNS))


def main():
    parser = argparse.ArgumentParser(description="Prints the row of the runs table for one run of the flow.")
    parser.add_argument("--run", default="", help="name of the run, for the first column")
    parser.add_argument("--commit", default="", help="commit that the run was made from")
    parser.add_argument("--work", type=Path, default=FLOW, help="the flow's WORK_HOME (default: %(default)s)")
    parser.add_argument("--header", action="store_true", help="print the table's head first")
    parser.add_argument("--csv", action="store_true", help="comma-separated instead of a list-table row")
    arguments = parser.parse_args()

    logs = arguments.work / "logs" / PLATFORM_DESIGN
    reports = arguments.work / "reports" / PLATFORM_DESIGN
    if not logs.is_dir():
        fail(f"no logs at {logs}")
    row = collect(logs, reports, arguments.run, arguments.commit)
    if arguments.csv:
        writer = csv.writer(sys.stdout, lineterminator="\n")
        if arguments.header:
            writer.writerow(COLUMNS)
        writer.writerow(row[name] for name in COLUMNS)
    else:
        print_rst(row, arguments.header)


if __name__ == "__main__":
    main()
