#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# the kit models only the RVT cells, and the other flavours share their functions
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLOP_DELAY_NS = "0.01"


def fail(message):
    print(f"FAIL cell models: {message}")
    sys.exit(1)


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        fail(f"no ASAP7 platform at {path}")
    return path


def kit_model_files():
    files = sorted((platform_dir() / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    found = {group for group in GROUPS for path in files if f"_{group}_" in path.name}
    if found != set(GROUPS):
        fail(f"kit models missing for {sorted(set(GROUPS) - found)}")
    return files


def icarus_models(output):
    block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
    primitives = {}
    modules = {}
    for path in kit_model_files():
        for match in block.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules[name] = match.group(0)
    if not modules:
        fail("no module in the kit's models")

    delayed = 0
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for name, text in sorted(modules.items()):
        if not name.endswith("_ASAP7_75t_R"):
            fail(f"unexpected model name {name}")
        # zero-delay flops race with the buffered clocks of their fan-out, so their outputs get 10 ps
        if "altos_dff" in text:
            text, count = re.subn(r"\bbuf\s*\(\s*(QN?\s*,\s*int_fwire_IQN?\s*)\)",
                                  rf"buf #({FLOP_DELAY_NS}) (\1)", text)
            if count != 1:
                fail(f"{name}: flop output not found")
            delayed += 1
        base = name[: -len("R")]
        for suffix in FLAVOURS:
            lines.append(text.replace(name, base + suffix, 1))
    Path(output).write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, "
          f"{delayed} flops delayed, {len(primitives)} primitives, to {output}")


# Liberty gives the integrated clock gates no function, and Verilator reads no primitive of the kit
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files(flavour):
    lib_dir = platform_dir() / "lib" / "NLDM"
    files = []
    for group in GROUPS:
        path = lib_dir / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{RELEASES[group]}.lib"
        if group != "SEQ":
            path = path.with_name(path.name + ".gz")
        if not path.exists():
            fail(f"no TT Liberty at {path}")
        files.append(path)
    return files


def verilator_models(output):
    gate_cell = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    gate_flag = re.compile(r"clock_gating_integrated_cell")
    texts = []
    gates = []
    with tempfile.TemporaryDirectory() as scratch:
        for flavour in FLAVOURS.values():
            for path in liberty_files(flavour):
                plain = Path(scratch) / path.name.replace(".gz", "")
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as source:
                    content = source.read()
                plain.write_text(content)
                cell = None
                for line in content.splitlines():
                    found = gate_cell.match(line)
                    if found:
                        cell = found.group(1)
                    elif cell and gate_flag.search(line):
                        gates.append(cell)
                        cell = None
                model = Path(scratch) / (plain.stem + ".v")
                result = subprocess.run(
                    ["yosys", "-q", "-p",
                     f"read_liberty -ignore_miss_func {plain}; write_verilog -noattr {model}"],
                    capture_output=True, text=True)
                if result.returncode != 0 or not model.exists():
                    fail(f"yosys could not read {path.name}: {result.stderr.strip()}")
                texts.append(model.read_text())

    text = "\n".join(texts)
    for gate in gates:
        empty = re.compile(rf"^module {gate}\(.*?^endmodule\n", re.S | re.M)
        text = empty.sub("", text)
        text += "\n" + ICG_MODEL.format(name=gate)
    if not gates:
        fail("no integrated clock gate found in the Liberty files")
    Path(output).write_text("/* verilator lint_off */\n" + text)
    count = len(re.findall(r"^module ", text, re.M))
    print(f"cell models: {count} cells from Liberty, {len(gates)} clock gates modelled here, to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("simulator", choices=("icarus", "verilator"))
    parser.add_argument("output")
    arguments = parser.parse_args()
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    if arguments.simulator == "icarus":
        icarus_models(arguments.output)
    else:
        verilator_models(arguments.output)


if __name__ == "__main__":
    main()
