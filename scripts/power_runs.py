#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RUNS = ("workload", "quarter", "idle")


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


# the bench's plusargs for each power run, with the first clock's period last as sign-off runs it
def runs(design):
    try:
        config = json.loads(Path(design).read_text())
        plusargs = config["bench"]["plusargs"]
        period = config["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{design} can't be read: {error}")
    for run in RUNS:
        matches = [entry for entry in plusargs if f"+test={run}" in entry.split()]
        if len(matches) != 1:
            fail(f"design.json has {len(matches)} bench runs with +test={run}")
        print(f"{run} {matches[0]} +period_ns={period}")


# verilator arguments for the bench on a netlist: its includes, defines and files, after the RTL's packages
def bench(design):
    try:
        config = json.loads(Path(design).read_text())
        settings = config["bench"]
        rtl = config["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{design} can't be read: {error}")
    words = [f"-I{folder}" for folder in settings.get("inc") or []]
    defines = settings.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    words += [f"+define+{define}" for define in defines]
    if settings.get("timescale"):
        words.append(f"--timescale {settings['timescale']}")
    for file in rtl:
        if re.search(r"^\s*package\b", Path(file).read_text(), re.M):
            words.append(file)
    words += settings["files"]
    print(" ".join(words))


def window(log, from_figure, to_figure):
    text = Path(log).read_text(errors="replace")
    if "BENCH PASS" not in [line.strip() for line in text.splitlines()]:
        fail(f"{log} has no BENCH PASS")
    if "BENCH FAIL" in text:
        fail(f"{log} reports BENCH FAIL")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.M):
        if name in (from_figure, to_figure) and figures.get(name, value) != value:
            fail(f"{log} prints FIGURE {name} more than once")
        figures[name] = value
    ended = re.findall(r"^power trace: run ended at (\S+) ns", text, re.M)
    if not ended:
        fail(f"{log} has no end time")
    if from_figure in figures and to_figure in figures:
        start, end = float(figures[from_figure]), float(figures[to_figure])
        source = "window"
    elif from_figure in figures or to_figure in figures:
        fail(f"{log} prints only one of FIGURE {from_figure} and {to_figure}")
    else:
        start, end = 0.0, float(ended[-1])
        source = "whole"
    if not 0 <= start < end:
        fail(f"{log}: window {start} to {end} ns is empty")
    print(f"{start} {end} {source}")


# the trace stops at the last change before the window's end, so the end is written in as a time stamp
def close(trace, end_ns):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    with open(trace, "rb") as handle:
        head = handle.read(1 << 20).decode(errors="replace")
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
        if not scale:
            fail(f"{trace} has no time scale")
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(max(0, size - (1 << 16)))
        tail = handle.read().decode(errors="replace")
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not stamps:
        fail(f"{trace} has no time stamp near its end")
    step_ns = int(scale.group(1)) * units[scale.group(2)]
    end = round(float(end_ns) / step_ns)
    if end < int(stamps[-1]):
        fail(f"{trace} runs past the window's end")
    if end > int(stamps[-1]):
        with open(trace, "a") as handle:
            handle.write(f"#{end}\n")


def ratios(results, idle_limit, quarter_limit):
    power = {}
    for run in RUNS:
        path = Path(results) / f"{run}.power"
        try:
            name, cells, macro, total = path.read_text().split()
            power[run] = float(cells)
        except (OSError, ValueError) as error:
            fail(f"no power figure for {run} in {path}: {error}")
    full = power["workload"]
    if full <= 0:
        fail("full-rate standard-cell power is not positive")
    idle = 100.0 * power["idle"] / full
    quarter = 100.0 * power["quarter"] / full
    for run in RUNS:
        print(f"power: {run:8s} standard cells {power[run] * 1e3:9.4f} mW")
    print(f"power: idle / full    {idle:6.2f}% (limit {idle_limit:g}%)")
    print(f"power: quarter / full {quarter:6.2f}% (limit {quarter_limit:g}%)")
    missed = []
    if idle > idle_limit:
        missed.append(f"idle is {idle:.2f}% of full rate, over {idle_limit:g}%")
    if quarter > quarter_limit:
        missed.append(f"one beat in four is {quarter:.2f}% of full rate, over {quarter_limit:g}%")
    if missed:
        fail("; ".join(missed))
    print(f"PASS power: idle {idle:.2f}% and one beat in four {quarter:.2f}% of full rate")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("runs")
    command.add_argument("design")
    command = commands.add_parser("bench")
    command.add_argument("design")
    command = commands.add_parser("window")
    command.add_argument("log")
    command.add_argument("from_figure")
    command.add_argument("to_figure")
    command = commands.add_parser("close")
    command.add_argument("trace")
    command.add_argument("end_ns")
    command = commands.add_parser("ratios")
    command.add_argument("results")
    command.add_argument("--idle-limit", type=float, required=True)
    command.add_argument("--quarter-limit", type=float, required=True)
    arguments = parser.parse_args()
    if arguments.command == "runs":
        runs(arguments.design)
    elif arguments.command == "bench":
        bench(arguments.design)
    elif arguments.command == "window":
        window(arguments.log, arguments.from_figure, arguments.to_figure)
    elif arguments.command == "close":
        close(arguments.trace, arguments.end_ns)
    else:
        ratios(arguments.results, arguments.idle_limit, arguments.quarter_limit)


if __name__ == "__main__":
    main()
