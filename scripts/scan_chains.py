#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
REPORT_LINE = re.compile(r"scan chain (\d+): (\d+) flops")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        self.text = Path(path).read_text()
        body = re.search(rf"^module\s+{re.escape(top)}\b[^;]*;(.*?)^endmodule", self.text, re.S | re.M)
        if not body:
            fail(f"no module {top} in {path}")
        self.body_start = body.start(1)
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(set)
        position = self.body_start
        for statement in body.group(1).split(";"):
            self.parse(statement, position)
            position += len(statement) + 1

    def parse(self, statement, position):
        head = statement.split(None, 1)
        if not head or head[0] in KEYWORDS:
            return
        alias = ASSIGN.match(statement)
        if alias:
            left, right = net_name(alias.group(1)), net_name(alias.group(2))
            self.aliases[right].add(left)
            return
        found = INSTANCE.match(statement)
        if not found:
            fail(f"unparsed statement: {statement.strip()[:120]}")
        master, name, connections = found.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        self.instances[name] = (master, pins, position, position + len(statement))
        for pin, net in pins.items():
            self.loads[net].append((name, pin))

    # scan inputs and nets that a net reaches through buffers, inverters and assigns
    def reach(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(("net", current, inversions))
            for other in self.aliases.get(current, ()):
                pending.append((other, inversions))
            for name, pin in self.loads.get(current, ()):
                master = self.instances[name][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inversions))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((self.instances[name][1].get("Y"), inversions))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((self.instances[name][1].get("Y"), inversions + 1))
        return found


def trace(netlist):
    flops = {name for name, (master, *_rest) in netlist.instances.items() if SCAN_FLOP.match(master)}
    if not flops:
        fail("the netlist has no scan flop")
    chains = []
    used = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        members = []
        inversions = 0
        net = start
        while True:
            reached = netlist.reach(net)
            next_flops = [(name, count) for kind, name, count in reached if kind == "flop"]
            at_port = [count for kind, name, count in reached if kind == "net" and name == end]
            if len(next_flops) > 1:
                fail(f"chain {chain}: {net} feeds {len(next_flops)} scan inputs")
            if next_flops and at_port:
                fail(f"chain {chain}: {net} feeds both a scan input and {end}")
            if at_port:
                inversions += at_port[0]
                break
            if not next_flops:
                fail(f"chain {chain}: {net} reaches neither a scan input nor {end}, "
                     f"after {len(members)} flops")
            name, count = next_flops[0]
            if name in used:
                fail(f"chain {chain}: {name} is reached twice")
            used.add(name)
            members.append(name)
            inversions += count + 1
            net = netlist.instances[name][1].get("QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN connection")
        if not members:
            fail(f"chain {chain} is empty")
        chains.append((members, inversions % 2))
    unchained = flops - used
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, e.g. {sorted(unchained)[0]}")
    return chains


def flow_report(logs):
    lengths = {}
    for path in sorted(Path(logs).glob("*.log")):
        for line in path.read_text(errors="replace").splitlines():
            found = REPORT_LINE.search(line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    return lengths


# the middle flop of the chain takes its scan input from the chain's port, which shortens the chain
def cut(netlist, chains, chain, output):
    members = chains[chain][0]
    if len(members) < 3:
        fail(f"chain {chain} is too short to cut")
    name = members[len(members) // 2]
    master, pins, begin, finish = netlist.instances[name]
    statement = netlist.text[begin:finish]
    patched, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", f".SI(scan_in[{chain}])", statement)
    if count != 1:
        fail(f"{name}: scan input not found")
    Path(output).write_text(netlist.text[:begin] + patched + netlist.text[finish:])
    print(f"scan chains: chain {chain} cut at {name}, flop {len(members) // 2 + 1} "
          f"of {len(members)}, written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="levanzo_tkf")
    parser.add_argument("--logs", help="flow logs that hold the chain report")
    parser.add_argument("--plusargs", help="file for the bench's chain lengths and inversions")
    parser.add_argument("--cut", type=int, metavar="CHAIN")
    parser.add_argument("--cut-output")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    chains = trace(netlist)
    total = 0
    for chain, (members, invert) in enumerate(chains):
        total += len(members)
        print(f"scan chain {chain}: {len(members)} flops, first {members[0]}, last {members[-1]}, "
              f"{'inverted' if invert else 'not inverted'} at scan_out[{chain}]")
    print(f"scan chains: {total} scan flops in {CHAINS} chains")

    if arguments.logs:
        reported = flow_report(arguments.logs)
        if sorted(reported) != list(range(CHAINS)):
            fail(f"the flow's chain report in {arguments.logs} lists chains {sorted(reported)}")
        for chain, (members, _invert) in enumerate(chains):
            if reported[chain] != len(members):
                fail(f"chain {chain}: the flow reports {reported[chain]} flops, the netlist has {len(members)}")
        print("scan chains: lengths agree with the flow's chain report")

    if arguments.plusargs:
        words = []
        for chain, (members, invert) in enumerate(chains):
            words += [f"+length{chain}={len(members)}", f"+invert{chain}={invert}"]
        Path(arguments.plusargs).write_text(" ".join(words) + "\n")

    if arguments.cut is not None:
        if not arguments.cut_output:
            fail("--cut needs --cut-output")
        cut(netlist, chains, arguments.cut, arguments.cut_output)


if __name__ == "__main__":
    main()
