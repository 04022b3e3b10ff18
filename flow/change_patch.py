#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_[a-z0-9]+_[0-9]+_[a-z0-9_]+$")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PATTERNS = 32768
RESUB_LIMIT = 8
ATTEMPTS = 12

# spare gates, and the generic gates of the second mapping with the spare that serves each: pins in the spare's
# order, given by the generic gate's pins, so that AND2 is an AO22 with both pairs joined
SPARE_GATES = ("NAND2x1", "NOR2x1", "INVx1", "AOI22x1", "OAI22x1", "XOR2x1", "AO22x1", "BUFx2")
GENERIC = {
    "$_NOT_": ("INVx1", {"A": "A", "Y": "Y"}),
    "$_NAND_": ("NAND2x1", {"A": "A", "B": "B", "Y": "Y"}),
    "$_NOR_": ("NOR2x1", {"A": "A", "B": "B", "Y": "Y"}),
    "$_XOR_": ("XOR2x1", {"A": "A", "B": "B", "Y": "Y"}),
    "$_AND_": ("AO22x1", {"A1": "A", "A2": "B", "B1": "A", "B2": "B", "Y": "Y"}),
    "$_OR_": ("AO22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "Y": "Y"}),
    "$_AOI3_": ("AOI22x1", {"A1": "A", "A2": "B", "B1": "C", "B2": "C", "Y": "Y"}),
    "$_OAI3_": ("OAI22x1", {"A1": "A", "A2": "B", "B1": "C", "B2": "C", "Y": "Y"}),
    "$_AOI4_": ("AOI22x1", {"A1": "A", "A2": "B", "B1": "C", "B2": "D", "Y": "Y"}),
    "$_OAI4_": ("OAI22x1", {"A1": "A", "A2": "B", "B1": "C", "B2": "D", "Y": "Y"}),
}


def fail(message):
    print(f"FAIL change: {message}")
    sys.exit(1)


def base_name(master):
    return FLAVOUR.sub("", master)


def liberty_files(platform, flavour):
    files = []
    for group in GROUPS:
        found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
        if not found:
            fail(f"no {group} {flavour} Liberty at the slow corner in {platform}")
        files.append(found[0])
    return files


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    for match in re.finditer(rf"^\s*{keyword}\s*\(\s*\"?([\w,\s]*?)\"?\s*\)\s*\{{", text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.start():index + 1]
                    break


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


# liberty functions: ! and ' for not, * & and adjacency for and, + | for or, ^ for xor
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return node


def expression(node, name, style):
    kind = node[0]
    if kind == "pin":
        return name(node[1])
    if kind == "const":
        if style == "verilog":
            return f"1'b{node[1]}"
        return "mask" if node[1] else "0"
    if kind == "not":
        inner = expression(node[1], name, style)
        return f"~{inner}" if style == "verilog" else f"({inner} ^ mask)"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(node[1], name, style)} {symbol} {expression(node[2], name, style)})"


class Cell:
    def __init__(self, body):
        self.inputs = []
        self.outputs = {}
        for pin, pin_body in groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            function = attribute(pin_body, "function")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs[pin] = parse_function(function) if function else None
        self.sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)) or \
            "clock_gating_integrated_cell" in body

        # a flop's output is its captured data or the inverse, as the state variable it reads
        self.inverted = {}
        for variables, flop in groups(body, "ff"):
            first, second = [name.strip() for name in variables.split(",")]
            state = parse_function(attribute(flop, "next_state"))
            captured = eval(expression(state, lambda pin: "1" if pin == "D" else "0", "python"), {"mask": 1})
            for pin, function in self.outputs.items():
                if function and function[0] == "pin" and function[1] in (first, second):
                    self.inverted[pin] = (function[1] == first) != bool(captured)
        self.evaluate = {}
        if not self.sequential:
            arguments = "".join(f", {pin}" for pin in self.inputs)
            for pin, function in self.outputs.items():
                self.evaluate[pin] = eval(f"lambda mask{arguments}: {expression(function, str, 'python')}")


def load_cells(platform):
    cells = {}
    for path in liberty_files(platform, "RVT"):
        for name, body in groups(liberty_text(path), "cell"):
            cells[base_name(name)] = Cell(body)
    return cells


# random inputs, the same for a name in both netlists: a quarter of the patterns with each bit set at one
# half, one eighth, seven eighths and one half again, so that wide decodes are met in both polarities. the
# counterexamples of failed proofs are added after them.
class Patterns:
    def __init__(self, held):
        self.held = held
        self.extra = []
        self.cache = {}

    @property
    def width(self):
        return PATTERNS + len(self.extra)

    def value(self, key):
        if key in self.held:
            return 0
        if key not in self.cache:
            generator = random.Random(key)
            quarter = PATTERNS // 4
            value = 0
            for index, share in enumerate(("half", "low", "high", "half")):
                words = [generator.getrandbits(quarter) for _ in range(3)]
                part = words[0]
                if share == "low":
                    part = words[0] & words[1] & words[2]
                elif share == "high":
                    part = words[0] | words[1] | words[2]
                value |= part << (index * quarter)
            self.cache[key] = value
        value = self.cache[key]
        if self.extra:
            extra = random.Random(f"{key} {len(self.extra)}").getrandbits(len(self.extra))
            for index, pattern in enumerate(self.extra):
                if key in pattern:
                    extra = extra & ~(1 << index) | pattern[key] << index
            value |= extra << PATTERNS
        return value


class Netlist:
    def __init__(self, path, cells):
        design = json.load(open(path))
        module = design["modules"]["levanzo_tkf"]
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{offset + index}]"
                    self.names.setdefault(bit, []).append(label)
        self.ports = {}
        self.sources = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.sources[bit] = (f"port {label}", False)

        # every cell, and the outputs of registers, latches, clock gates and macros as free inputs
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.registers = {}
        logic = []
        for name, instance in module["cells"].items():
            master = base_name(instance["type"])
            connections = {}
            directions = {}
            for pin, bits in instance["connections"].items():
                for index, bit in enumerate(bits):
                    bus_pin = pin if len(bits) == 1 else f"{pin}[{index}]"
                    connections[bus_pin] = bit
                    directions[bus_pin] = instance.get("port_directions", {}).get(pin)
            cell = cells.get(master)
            if cell is None:
                inputs = [pin for pin, direction in directions.items() if direction == "input"]
                outputs = [pin for pin, direction in directions.items() if direction == "output"]
            else:
                inputs, outputs = cell.inputs, list(cell.outputs)
            self.instances[name] = (master, connections, inputs)
            for pin in inputs:
                if isinstance(connections.get(pin), int):
                    self.loads.setdefault(connections[pin], []).append(name)
            for pin in outputs:
                bit = connections.get(pin)
                if not isinstance(bit, int):
                    continue
                self.drivers[bit] = (name, pin)
                if cell is not None and pin in cell.inverted:
                    self.sources[bit] = (f"register {name}", cell.inverted[pin])
                    self.registers[name] = master
                elif cell is None or cell.sequential:
                    self.sources[bit] = (f"output {name}/{pin}", False)
            if cell is not None and not cell.sequential:
                logic.append((name, cell, connections))

        # logic in order of its drivers
        waiting = {}
        pending = {}
        ready = []
        for entry in logic:
            name, cell, connections = entry
            missing = {connections.get(pin) for pin in cell.inputs}
            missing = {bit for bit in missing if isinstance(bit, int) and bit not in self.sources and bit in self.drivers}
            for bit in missing:
                waiting.setdefault(bit, []).append(entry)
            pending[name] = len(missing)
            if not missing:
                ready.append(entry)
        self.order = []
        while ready:
            entry = ready.pop()
            self.order.append(entry)
            name, cell, connections = entry
            for pin in cell.evaluate:
                for waiter in waiting.pop(connections.get(pin), []):
                    pending[waiter[0]] -= 1
                    if pending[waiter[0]] == 0:
                        ready.append(waiter)
        if len(self.order) != len(logic):
            fail(f"{path}: {len(logic) - len(self.order)} cells in a combinational loop")

    def simulate(self, patterns):
        self.mask = (1 << patterns.width) - 1
        values = {}
        for bit, (key, inverted) in self.sources.items():
            value = patterns.value(key)
            values[bit] = value ^ self.mask if inverted else value
        for name, cell, connections in self.order:
            arguments = [self.value(values, connections.get(pin)) for pin in cell.inputs]
            for pin, function in cell.evaluate.items():
                bit = connections.get(pin)
                if isinstance(bit, int):
                    values[bit] = function(self.mask, *arguments)
        self.values = values

    # whether a register's output reaches a register, macro, clock gate or output port through logic
    def observed(self, register, cells):
        outputs = {bit for (name, pin), bit in ((driver, bit) for bit, driver in self.drivers.items())
                   if name == register}
        ports = {bit for direction, bit in self.ports.values() if direction == "output"}
        stack = list(outputs)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                return True
            for name in self.loads.get(bit, []):
                master, connections, inputs = self.instances[name]
                cell = cells.get(master)
                if cell is None or cell.sequential:
                    return True
                stack += [connections[pin] for pin in cell.outputs if isinstance(connections.get(pin), int)]
        return False

    def value(self, values, bit):
        if bit == "1":
            return self.mask
        if not isinstance(bit, int):
            return 0
        return values.get(bit, 0)

    def value_of(self, bit):
        return self.value(self.values, bit)

    def name_of(self, bit):
        names = self.names.get(bit, [])
        plain = [name for name in names if "$" not in name]
        return sorted(plain or names or [f"bit {bit}"], key=lambda name: (len(name), name))[0]

    # the logic from sources and constants up to bits, as Verilog assigns over wires named prefix_BIT and inputs
    # named by source key
    def cone_verilog(self, bits, prefix, source_wire, cells):
        seen = set()
        lines = []
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.sources:
                key, inverted = self.sources[bit]
                lines.append(f"  assign {prefix}_{bit} = {'~' if inverted else ''}{source_wire(key)};")
                continue
            if bit not in self.drivers:
                lines.append(f"  assign {prefix}_{bit} = 1'b0;")
                continue
            name, pin = self.drivers[bit]
            master, connections, inputs = self.instances[name]

            def wire(input_pin):
                connected = connections.get(input_pin)
                if connected == "1":
                    return "1'b1"
                if not isinstance(connected, int):
                    return "1'b0"
                stack.append(connected)
                return f"{prefix}_{connected}"

            lines.append(f"  assign {prefix}_{bit} = {expression(cells[master].outputs[pin], wire, 'verilog')};")
        return [f"  wire {prefix}_{bit};" for bit in sorted(seen)] + lines


def netlist_json(netlist, output, libraries):
    script = output.with_suffix(".ys")
    lines = [f"read_liberty -lib -ignore_miss_dir {path}" for path in libraries]
    lines += [f"read_verilog -defer {netlist}", "hierarchy -top levanzo_tkf", "setattr -mod -unset keep_hierarchy *",
              "flatten -noscopeinfo -separator /", f"write_json {output}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        fail(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")


def split(blocks, value, index, mask):
    parts = []
    for block, minterm in blocks:
        for part, bit in ((block & ~value & mask, 0), (block & value, 1)):
            if part:
                parts.append((part, minterm | bit << index))
    return parts


# prime implicants of ones with free minterms as don't care, then a cover: essential primes first, then the
# prime that covers most of what is left. an implicant is (bits, care) over the variables' indices.
def minimize(ones, free, width):
    full = (1 << width) - 1
    terms = {(minterm, full) for minterm in ones | free}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for bits, care in terms:
            for index in range(width):
                bit = 1 << index
                if care & bit and not bits & bit and (bits | bit, care) in terms:
                    merged.add((bits, care & ~bit))
                    used.add((bits, care))
                    used.add((bits | bit, care))
        primes |= terms - used
        terms = merged
    left = set(ones)
    cover = []
    while left:
        owners = {minterm: [p for p in primes if minterm & p[1] == p[0]] for minterm in left}
        essential = sorted(found[0] for found in owners.values() if len(found) == 1)
        prime = essential[0] if essential else max(
            sorted(primes), key=lambda p: (len([m for m in left if m & p[1] == p[0]]), -bin(p[1]).count("1")))
        cover.append(prime)
        left = {minterm for minterm in left if minterm & prime[1] != prime[0]}
    return sorted(cover)


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed on {script}: {result.stderr.strip()[-400:]}")


# the patch mapped twice, onto the spare gates' Liberty and onto generic gates that a spare serves with pins
# joined, and the mapping with fewer cells taken. a gate is (master, {pin: endpoint}), an endpoint being a port
# of the patch, a constant or an internal net.
def map_patch(text, folder, platform, spare_library):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "patch.v").write_text(text)
    mappings = {}
    for style, command in (("liberty", f"abc -liberty {spare_library}"),
                           ("generic", "abc -g NAND,NOR,XOR,AND,OR,AOI3,OAI3,AOI4,OAI4")):
        script = folder / f"map_{style}.ys"
        script.write_text("\n".join([f"read_verilog {folder / 'patch.v'}", "hierarchy -top change_patch", "proc",
                                     "opt", "techmap", "opt -fast", command, "opt_clean -purge",
                                     f"write_json {folder / f'mapped_{style}.json'}"]) + "\n")
        run_yosys(script, folder / f"map_{style}.log")
        mapped = json.load(open(folder / f"mapped_{style}.json"))["modules"]["change_patch"]
        port_of_bit = {entry["bits"][0]: port for port, entry in mapped["ports"].items()}

        def endpoint(bit):
            if bit in port_of_bit:
                return port_of_bit[bit]
            if bit in ("0", "1"):
                return f"const_{bit}"
            return f"net_{bit}"

        gates = []
        for name, instance in sorted(mapped["cells"].items()):
            if style == "liberty":
                gates.append((base_name(instance["type"]),
                              {pin: endpoint(bits[0]) for pin, bits in sorted(instance["connections"].items())}))
            else:
                if instance["type"] not in GENERIC:
                    fail(f"generic mapping gave {instance['type']}, which no spare serves")
                master, pins = GENERIC[instance["type"]]
                gates.append((master, {pin: endpoint(instance["connections"][generic][0])
                                       for pin, generic in pins.items()}))
        outputs = {port: endpoint(entry["bits"][0]) for port, entry in mapped["ports"].items()
                   if entry["direction"] == "output"}
        mappings[style] = (gates, outputs)
    return min(mappings.values(), key=lambda mapping: len(mapping[0]))


def spare_liberty(platform, path):
    texts = [liberty_text(file) for file in liberty_files(platform, "RVT")]
    header = texts[0][:re.search(r"^\s*cell\s*\(", texts[0], re.M).start()]
    spare = {name: body for text in texts for name, body in groups(text, "cell")
             if base_name(name) in SPARE_GATES and name.endswith("_ASAP7_75t_R")}
    if len(spare) != len(SPARE_GATES):
        fail(f"spare gates missing from the kit's Liberty: {sorted(set(SPARE_GATES) - set(map(base_name, spare)))}")
    path.write_text(header + "\n".join(spare.values()) + "\n}\n")


def braced(names):
    return "{" + " ".join("{" + name + "}" for name in names) + "}"


class Change:
    def __init__(self, changed, start, cells, output, platform, held, inserted):
        self.held = held
        self.inserted = inserted
        self.changed = changed
        self.start = start
        self.cells = cells
        self.output = output
        self.platform = platform
        self.library = output / "spare_gates.lib"
        spare_liberty(platform, self.library)

    # registers whose next state differs; any other difference at a macro, clock gate, latch or output stops
    # the stage, since only register cones are copied
    def changed_registers(self):
        changed, start = self.changed, self.start
        registers = []
        problems = []
        for name, (master, connections, inputs) in changed.instances.items():
            cell = self.cells.get(master)
            if cell is not None and not cell.sequential:
                continue
            if name not in start.instances:
                if name in changed.registers and not changed.observed(name, self.cells):
                    print(f"change: register {name} is not in the start layout and drives nothing, left out")
                elif name in changed.registers:
                    registers.append((name, "new"))
                else:
                    problems.append(f"{name} ({master}) is not in the start layout")
                continue
            compared = ["D"] if name in changed.registers else [pin for pin in inputs if pin not in ("CLK", "clk")]
            for pin in compared:
                if changed.value_of(connections.get(pin)) != start.value_of(start.instances[name][1].get(pin)):
                    if name in changed.registers:
                        registers.append((name, "changed"))
                    else:
                        problems.append(f"input {pin} of {name} ({master}) changes")
        for name, (direction, bit) in changed.ports.items():
            if direction == "output" and name in start.ports and \
                not any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in self.inserted):
                if changed.value_of(bit) != start.value_of(start.ports[name][1]):
                    problems.append(f"output {name} changes")
        for name in start.registers:
            if name not in changed.instances and not SPARE.match(name):
                problems.append(f"register {name} of the start layout is not in the changed netlist")
        for problem in problems[:20]:
            print(f"change: {problem}")
        if problems:
            fail(f"{len(problems)} changes outside the registers' next states, which this stage does not copy")
        if not registers:
            fail("no register of the changed netlist differs from the start layout")
        return registers

    def build(self):
        changed, start, cells = self.changed, self.start, self.cells
        self.registers = self.changed_registers()
        kinds = dict(self.registers)
        nets_by_value = {}
        for bit, value in start.values.items():
            if value not in (0, start.mask):
                nets_by_value.setdefault(value, []).append(bit)
        new_registers = {}
        for bit, (key, inverted) in changed.sources.items():
            name = key.split(" ", 1)[1]
            if key.startswith("register ") and kinds.get(name) == "new":
                new_registers[changed.value_of(bit)] = (name, bit)
        inputs = {}

        def input_port(value):
            if value not in inputs:
                if value in new_registers:
                    inputs[value] = [f"cut_{len(inputs)}", "register", [new_registers[value][1]], set()]
                else:
                    bits = sorted(nets_by_value[value], key=lambda bit: (len(start.name_of(bit)), start.name_of(bit)))
                    inputs[value] = [f"cut_{len(inputs)}", "net", bits, set()]
            return inputs[value][0]

        # the cone of the changed netlist from a register's data back to the first nets that the start has
        def structural(register):
            cone = {}
            leaves = set()

            def walk(bit):
                if bit in cone or not isinstance(bit, int):
                    return
                value = changed.value_of(bit)
                if value in new_registers or value in nets_by_value or value in (0, changed.mask):
                    leaves.add(value)
                    return
                if bit in changed.sources or bit not in changed.drivers:
                    fail(f"net {changed.name_of(bit)} of the changed netlist has no equal in the start layout "
                         f"and is not driven by logic")
                name, pin = changed.drivers[bit]
                master, connections, pins = changed.instances[name]
                cone[bit] = (master, pin, connections)
                for input_pin in pins:
                    walk(connections.get(input_pin))

            data = changed.instances[register][1]["D"]
            walk(data)

            def wire(bit):
                if bit == "1":
                    return "1'b1"
                if not isinstance(bit, int):
                    return "1'b0"
                value = changed.value_of(bit)
                if value in (0, changed.mask):
                    return "1'b1" if value else "1'b0"
                if bit not in cone:
                    return input_port(value)
                return f"net_{bit}"

            lines = [f"  wire net_{bit};" for bit in cone]
            for bit, (master, pin, connections) in cone.items():
                logic = expression(cells[master].outputs[pin], lambda input_pin: wire(connections.get(input_pin)),
                                   "verilog")
                lines.append(f"  assign net_{bit} = {logic};")
            return wire(data), lines, [value for value in leaves if value not in (0, changed.mask)]

        # the same next state as a function of the fewest nets of the start, chosen one at a time from the
        # structural cut, the new registers and the nets of the register's module, the old data net first
        def resubstituted(register, kind, candidates):
            target = changed.value_of(changed.instances[register][1]["D"])
            mask = changed.mask
            chosen = []
            if kind == "changed":
                chosen.append(start.value_of(start.instances[register][1]["D"]))
            blocks = [(mask, 0)]
            for index, value in enumerate(chosen):
                blocks = split(blocks, value, index, mask)

            def clash(block):
                return (block & target).bit_count() * (block & ~target & mask).bit_count()

            while True:
                open_blocks = [block for block, minterm in blocks if clash(block)]
                if not open_blocks:
                    break
                if len(chosen) >= RESUB_LIMIT:
                    return None
                current = sum(clash(block) for block in open_blocks)
                best = None
                for value in candidates:
                    if value in chosen:
                        continue
                    score = sum(clash(block & value) + clash(block & ~value & mask) for block in open_blocks)
                    if best is None or score < best[0]:
                        best = (score, value)
                if best is None or best[0] >= current:
                    return None
                chosen.append(best[1])
                blocks = split(blocks, best[1], len(chosen) - 1, mask)
            ones = {minterm for block, minterm in blocks if block & target}
            free = set(range(1 << len(chosen))) - {minterm for block, minterm in blocks}
            names = [input_port(value) for value in chosen]
            terms = []
            for bits, care in minimize(ones, free, len(chosen)):
                literals = [names[i] if bits >> i & 1 else f"~{names[i]}" for i in range(len(chosen)) if care >> i & 1]
                terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
            return (" | ".join(terms) if terms else "1'b0"), [], chosen

        self.data_ports = {name: f"data_{index}" for index, (name, kind) in enumerate(self.registers)}

        def module(parts):
            used = {value for part in parts.values() for value in part[2]}
            ports = [f"  input {inputs[value][0]}" for value in inputs if value in used]
            ports += [f"  output {self.data_ports[register]}" for register in parts]
            lines = ["module change_patch (", ",\n".join(ports), ");"]
            for register, (logic, body, values) in parts.items():
                lines += body
                lines.append(f"  assign {self.data_ports[register]} = {logic};")
            lines.append("endmodule")
            return "\n".join(lines) + "\n"

        parts = {}
        for register, kind in self.registers:
            structure = structural(register)
            prefix = register.rsplit("/", 1)[0] + "/" if "/" in register else ""
            module_nets = [value for value, bits in sorted(nets_by_value.items(), key=lambda item: start.name_of(item[1][0]))
                           if any(start.name_of(bit).startswith(prefix) for bit in bits)]
            candidates = list(dict.fromkeys(structure[2] + list(new_registers) + module_nets))
            variants = {"cone": structure}
            resub = resubstituted(register, kind, candidates)
            if resub:
                variants["function"] = resub
            sizes = {}
            for variant, part in variants.items():
                gates, outputs = map_patch(module({register: part}), self.output / f"map_{variant}", self.platform,
                                           self.library)
                sizes[variant] = len(gates)
            best = min(sizes, key=lambda variant: (sizes[variant], variant != "cone"))
            parts[register] = variants[best]
            print(f"change: {register} ({kind}): {', '.join(f'{v} {n} gates' for v, n in sizes.items())}, "
                  f"{best} taken over {len(variants[best][2])} nets")
            for value in variants[best][2]:
                inputs[value][3].add(self.data_ports[register])
        self.text = module(parts)
        self.gates, self.outputs = map_patch(self.text, self.output / "map", self.platform, self.library)
        used = {endpoint for master, pins in self.gates for endpoint in pins.values()} | set(self.outputs.values())
        self.inputs = {port: (kind, bits, feeds) for port, kind, bits, feeds in inputs.values() if port in used}

    # the mapped patch on the start's nets against the changed netlist, for every value of the registers and
    # ports. the candidates of each cut net are proved equal too, since the stage takes the nearest.
    def prove(self, folder):
        changed, start = self.changed, self.start
        keys = {}

        def source_wire(key):
            if key in self.held:
                return "1'b0"
            if key not in keys:
                keys[key] = f"source_{len(keys)}"
            return keys[key]

        lines = []
        data_bits = [changed.instances[register][1]["D"] for register, kind in self.registers]
        start_bits = []
        changed_bits = list(data_bits)
        for port, (kind, bits, feeds) in self.inputs.items():
            if kind == "net":
                start_bits += bits
            else:
                changed_bits += bits
        body = changed.cone_verilog(changed_bits, "changed", source_wire, self.cells)
        body += start.cone_verilog(start_bits, "start", source_wire, self.cells)
        for port, (kind, bits, feeds) in self.inputs.items():
            body.append(f"  wire {port} = {'start' if kind == 'net' else 'changed'}_{bits[0]};")
        internal = sorted({endpoint for master, pins in self.gates for endpoint in pins.values()
                           if endpoint.startswith("net_")})
        body += [f"  wire patch_{endpoint};" for endpoint in internal]
        body += [f"  wire patch_{port};" for port in self.outputs]

        def patch_wire(endpoint):
            if endpoint.startswith("net_"):
                return f"patch_{endpoint}"
            if endpoint.startswith("const_"):
                return f"1'b{endpoint[-1]}"
            if endpoint.startswith("data_"):
                return f"patch_{endpoint}"
            return endpoint

        for master, pins in self.gates:
            cell = self.cells[master]
            for output_pin, function in cell.outputs.items():
                logic = expression(function, lambda pin: patch_wire(pins[pin]), "verilog")
                body.append(f"  assign {patch_wire(pins[output_pin])} = {logic};")
        for port, endpoint in self.outputs.items():
            if patch_wire(endpoint) != f"patch_{port}":
                body.append(f"  assign patch_{port} = {patch_wire(endpoint)};")
        checks = [f"(changed_{bit} == patch_{self.data_ports[register]})"
                  for bit, (register, kind) in zip(data_bits, self.registers)]
        for port, (kind, bits, feeds) in self.inputs.items():
            checks += [f"(start_{bit} == start_{bits[0]})" for bit in bits[1:] if kind == "net"]
        ports = [f"  input {wire}" for wire in keys.values()] + ["  output ok"]
        text = ["module change_proof (", ",\n".join(ports), ");"] + body
        text.append(f"  assign ok = {' & '.join(checks)};")
        text.append("endmodule")
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "proof.v").write_text("\n".join(text) + "\n")
        counterexample = folder / "counterexample.json"
        counterexample.unlink(missing_ok=True)
        script = folder / "proof.ys"
        script.write_text("\n".join([f"read_verilog {folder / 'proof.v'}", "hierarchy -top change_proof", "proc",
                                     "flatten", "opt_clean",
                                     f"sat -prove ok 1 -show-inputs -dump_json {counterexample} change_proof"]) + "\n")
        run_yosys(script, folder / "proof.log")
        log = (folder / "proof.log").read_text()
        if "SAT proof finished - no model found: SUCCESS!" in log:
            return None
        if "SAT proof finished - model found: FAIL!" not in log or not counterexample.exists():
            fail(f"the proof of the patch gave no verdict, see {folder / 'proof.log'}")
        waves = {signal["name"]: int(signal["wave"][0]) for signal in json.load(open(counterexample))["signal"]
                 if signal.get("wave", "x")[0] in "01"}
        names = {wire: key for key, wire in keys.items()}
        return {names[wire]: value for wire, value in waves.items() if wire in names}

    def write(self, path):
        changed, start = self.changed, self.start
        tcl = ["# written by flow/change_patch.py", "set change_registers {"]
        for name, kind in self.registers:
            siblings = []
            if kind == "new":
                # the other bits of its bus on the same clock, else the registers of its module on that clock
                bus = re.escape(re.sub(r"\[\d+\]", "[*]", name, count=1)).replace(r"\[\*\]", r"\[\d+\]")
                module = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
                clock = changed.instances[name][1].get("CLK")
                on_clock = [other for other in start.registers
                            if other in changed.instances and changed.instances[other][1].get("CLK") == clock]
                siblings = sorted(other for other in on_clock if re.fullmatch(bus, other)) or \
                    sorted(other for other in on_clock if other.startswith(module))
                if not siblings:
                    fail(f"new register {name} has no register of its module on its clock in the start layout")
            tcl.append(f"  {{{self.data_ports[name]} {kind} {{{name}}} {braced(siblings)}}}")
        tcl += ["}", "set change_cut {"]
        for port, (kind, bits, feeds) in self.inputs.items():
            if kind == "net":
                names = [start.name_of(bit) for bit in bits]
            else:
                names = [changed.sources[bits[0]][0].split(" ", 1)[1]]
            tcl.append(f"  {port} {{{kind} {braced(names)} {braced(sorted(feeds))}}}")
        tcl += ["}", "set change_gates {"]
        for master, pins in self.gates:
            tcl.append(f"  {{{master} {{{' '.join(f'{pin} {endpoint}' for pin, endpoint in pins.items())}}}}}")
        tcl += ["}", "set change_outputs {"]
        tcl += [f"  {port} {endpoint}" for port, endpoint in self.outputs.items()]
        tcl.append("}")
        path.write_text("\n".join(tcl) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty of the macros")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout rewired, not compared")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    platform = Path(arguments.platform)
    cells = load_cells(platform)
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        libraries += liberty_files(platform, flavour)
    libraries += [Path(path) for path in arguments.macros]

    netlist_json(arguments.changed, output / "changed.json", libraries)
    netlist_json(arguments.start, output / "start.json", libraries)
    changed = Netlist(output / "changed.json", cells)
    start = Netlist(output / "start.json", cells)
    held = {f"port {port}" for port in arguments.hold}
    patterns = Patterns(held)
    change = Change(changed, start, cells, output, platform, held, arguments.inserted)

    # patch, proof, and each counterexample with every one of its inputs flipped in turn added to the patterns
    for attempt in range(1, ATTEMPTS + 1):
        changed.simulate(patterns)
        start.simulate(patterns)
        change.build()
        counterexample = change.prove(output / "proof")
        print(f"change: attempt {attempt} with {patterns.width} patterns: {len(change.gates)} gates over "
              f"{len(change.inputs)} nets, proof {'passed' if counterexample is None else 'failed'}")
        if counterexample is None:
            break
        patterns.extra.append(dict(counterexample))
        for key in sorted(counterexample):
            flipped = dict(counterexample)
            flipped[key] ^= 1
            patterns.extra.append(flipped)
    else:
        fail(f"no patch proved in {ATTEMPTS} attempts")

    for name, kind in change.registers:
        print(f"change: register {name} is {kind}")
    change.write(output / "patch.tcl")
    print(f"change: {len(change.gates)} spare gates over {len(change.inputs)} nets of the start layout, proved equal "
          f"to the changed netlist, in {output / 'patch.tcl'}")


if __name__ == "__main__":
    main()
