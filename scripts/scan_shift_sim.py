#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist through every chain."""
import argparse
import gzip
import itertools
import os
import pathlib
import random
import re
import subprocess
import sys
import time

VT_BY_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PERIOD_NS = 10


class CheckError(Exception):
    pass


# Liberty cells

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


def liberty_tree(text):
    """One Liberty group as (kind, arguments, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, values):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                inner = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, inner))
                    position += 1
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
        return kind, values, attributes, children

    position = 1
    values = arguments()
    position += 1
    return group(tokens[0], values)


LOGIC_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def logic_parse(function):
    """A Liberty function as a tree of ("var", name), ("const", bit), ("not", a) and (operator, a, b)."""
    tokens = []
    rest = function.strip()
    while rest:
        match = LOGIC_TOKEN.match(rest)
        if not match:
            raise CheckError(f"unreadable Liberty function {function!r}")
        tokens.append(match.group(1))
        rest = rest[match.end():].strip()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    # Juxtaposed terms are a product too
    def conjunction():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {function!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"unreadable Liberty function {function!r}")
    return tree


def logic_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{logic_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({logic_verilog(node[1])} {operator} {logic_verilog(node[2])})"


def logic_value(node, values):
    """Value of a function over 0, 1 and "x"."""
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        value = logic_value(node[1], values)
        return "x" if value == "x" else 1 - value
    left = logic_value(node[1], values)
    right = logic_value(node[2], values)
    if kind == "and":
        return 0 if 0 in (left, right) else "x" if "x" in (left, right) else 1
    if kind == "or":
        return 1 if 1 in (left, right) else "x" if "x" in (left, right) else 0
    return "x" if "x" in (left, right) else left ^ right


class Cell:
    """A library cell: its pins and logic, and its part in a chain."""

    def __init__(self, name, tree):
        self.name = name
        _, _, attributes, children = tree
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.latch = None
        self.clock_gate = "clock_gating_integrated_cell" in attributes
        for kind, values, group_attributes, _ in children:
            if kind == "pin":
                direction = group_attributes.get("direction")
                function = group_attributes.get("function") or group_attributes.get("state_function")
                if direction == "input":
                    self.inputs.append(values[0])
                elif direction == "output":
                    self.outputs[values[0]] = logic_parse(function) if function else None
            elif kind == "ff":
                self.flop = (values, group_attributes["clocked_on"], logic_parse(group_attributes["next_state"]))
            elif kind == "latch":
                self.latch = (values, logic_parse(group_attributes["enable"]),
                              logic_parse(group_attributes["data_in"]))
        self.follower = self._follower()
        self.scan_outputs = self._scan_outputs()
        self.data_pins = self._data_pins()

    def _follower(self):
        """(input, output, inverting) of a buffer or an inverter."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.latch:
            return None
        (output, function), = self.outputs.items()
        if function == ("var", self.inputs[0]):
            return self.inputs[0], output, False
        if function == ("not", ("var", self.inputs[0])):
            return self.inputs[0], output, True
        return None

    def _shift(self, scan_in, data):
        """Outputs of a scan flop after one shift edge."""
        (state, complement), _, next_state = self.flop
        values = dict.fromkeys(self.inputs, data) | {"SE": 1, "SI": scan_in}
        stored = logic_value(next_state, values)
        values |= {state: stored, complement: 1 - stored}
        return {output: logic_value(function, values) for output, function in self.outputs.items()}

    def _scan_outputs(self):
        """Outputs of a scan flop that follow SI whatever D is, each with whether it inverts."""
        if not self.flop or "SI" not in self.inputs or "SE" not in self.inputs:
            return []
        result = []
        for output in self.outputs:
            seen = {(scan_in, self._shift(scan_in, data)[output]) for scan_in in (0, 1) for data in (0, 1)}
            if seen == {(0, 0), (1, 1)}:
                result.append((output, False))
            elif seen == {(0, 1), (1, 0)}:
                result.append((output, True))
        return result

    def _data_pins(self):
        """Inputs of a scan flop that a shift edge ignores."""
        if not self.scan_outputs:
            return []
        (state, _), clock, next_state = self.flop
        ignored = []
        for pin in self.inputs:
            if pin in ("SE", "SI", clock):
                continue
            results = {scan_in: {logic_value(next_state, dict.fromkeys(self.inputs, 0) |
                                             {"SE": 1, "SI": scan_in, pin: level})
                                 for level in (0, 1)}
                       for scan_in in (0, 1)}
            if all(len(values) == 1 for values in results.values()):
                ignored.append(pin)
        return ignored

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(self.inputs + list(self.outputs))});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        assigned = dict(self.outputs)
        primitive = []
        if self.clock_gate:
            # The latch is open while the clock is low. It is written with a blocking
            # assignment, so that the gated edge comes in the same time step as the clock.
            enables = [pin for pin in self.inputs if pin != "CLK"]
            output = next(iter(self.outputs))
            lines += ["  reg enabled;",
                      f"  always @(CLK or {' or '.join(enables)}) if (!CLK) enabled = {' | '.join(enables)};",
                      f"  assign {output} = CLK & enabled;"]
            del assigned[output]
        elif self.flop:
            # A sequential UDP holds the state, several times faster in Icarus than an
            # always block. Its picosecond from clock to state keeps every flop's data
            # steady until the gated clocks, some zero-delay gates behind, have risen.
            (state, complement), clock, next_state = self.flop
            if clock not in self.inputs:
                raise CheckError(f"{self.name}: flop clocked on {clock!r}")
            data = [pin for pin in self.inputs if pin != clock]
            direct = next((output for output, function in self.outputs.items() if function == ("var", state)), None)
            if direct:
                del assigned[direct]
            if direct is None:
                lines.append(f"  wire {state};")
            elif assigned:
                lines.append(f"  wire {state} = {direct};")
            if assigned:
                lines.append(f"  wire {complement} = ~{state};")
            lines.append(f"  {self.name}_state #0.001 u_state ({direct or state}, {clock}, {', '.join(data)});")
            anything = " ".join("?" for _ in data)
            primitive = [f"primitive {self.name}_state (state, clock, {', '.join(data)});",
                         "  output state;",
                         "  reg state;",
                         f"  input clock, {', '.join(data)};",
                         "  table"]
            for levels in itertools.product((0, 1, "x"), repeat=len(data)):
                value = logic_value(next_state, dict(zip(data, levels)))
                primitive.append(f"    (01) {' '.join(str(level) for level in levels)} : ? : {value};")
            primitive += [f"    (0x) {anything} : ? : x;",
                          f"    (x1) {anything} : ? : x;",
                          f"    (?0) {anything} : ? : -;",
                          f"    (1x) {anything} : ? : -;"]
            for position in range(len(data)):
                edge = ["?"] * len(data)
                edge[position] = "(??)"
                primitive.append(f"    ? {' '.join(edge)} : ? : -;")
            primitive += ["  endtable", "endprimitive", ""]
        elif self.latch:
            (state, complement), enable, data = self.latch
            lines += [f"  reg {state};",
                      f"  wire {complement} = ~{state};",
                      f"  always @* if ({logic_verilog(enable)}) {state} = {logic_verilog(data)};"]
        for output, function in assigned.items():
            if function is None:
                raise CheckError(f"{self.name}: output {output} has no function")
            lines.append(f"  assign {output} = {logic_verilog(function)};")
        lines.append("endmodule")
        return "\n".join(primitive + lines)


def read_cells(names, platform):
    """Cells of the given names from the platform's typical Liberty files."""
    wanted = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in VT_BY_SUFFIX:
            wanted.setdefault(VT_BY_SUFFIX[match.group(1)], set()).add(name)
    cells = {}
    for vt, group in wanted.items():
        for path in sorted(platform.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")):
            if "FAKE" in path.name:
                continue
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for name in group - cells.keys():
                start = text.find(f"cell ({name})")
                if start < 0:
                    continue
                depth = 0
                end = text.index("{", start)
                while True:
                    if text[end] == "{":
                        depth += 1
                    elif text[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                cells[name] = Cell(name, liberty_tree(text[start:end + 1]))
    return cells


# Structural netlists. A net bit is (name, index), index None for a scalar, or
# ("const", "0") for a constant.

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.wires = []
        self.instances = []
        self.aliases = []

    def bits(self, name, select=None):
        first, last = select or self.ranges.get(name, (None, None))
        if first is None:
            return [(name, None)]
        step = -1 if first >= last else 1
        return [(name, index) for index in range(first, last + step, step)]

    def outputs(self):
        return {port for port, kind in self.ports.items() if kind == "output"}


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    tokens = []
    for escaped_name, word, number, mark in NETLIST_TOKEN.findall(text):
        if escaped_name or word:
            tokens.append(("id", escaped_name or word))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))
    tokens.append(("end", ""))
    position = 0

    def peek():
        return tokens[position][1]

    def take(expected=None):
        nonlocal position
        kind, value = tokens[position]
        if expected is not None and value != expected:
            raise CheckError(f"{path}: {expected!r} expected, {value!r} found")
        position += 1
        return kind, value

    def constant(number):
        width, _, digits = number.partition("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "").lower()
        if base == "b":
            bits = digits
        elif base == "h":
            bits = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
        else:
            bits = f"{int(digits):b}"
        width = int(width) if width else len(bits)
        return [("const", bit) for bit in bits.rjust(width, "0")[-width:]]

    def expression(module):
        if peek() == "{":
            take("{")
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        kind, value = take()
        if kind == "number":
            return constant(value if "'" in value else f"32'd{value}")
        select = None
        if peek() == "[":
            take("[")
            first = last = int(take()[1])
            if peek() == ":":
                take(":")
                last = int(take()[1])
            take("]")
            select = (first, last)
        return module.bits(value, select)

    modules = {}
    while peek() == "module":
        take("module")
        module = Module(take()[1])
        while take()[1] != ";":
            pass
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                span = None
                if peek() == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    span = (msb, int(take()[1]))
                    take("]")
                while True:
                    name = take()[1]
                    if span:
                        module.ranges[name] = span
                    if keyword == "wire":
                        module.wires.append(name)
                    else:
                        module.ports[name] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.aliases += list(zip(right, left))
            else:
                cell = take()[1]
                name = take()[1]
                take("(")
                connections = {}
                while peek() == ".":
                    take(".")
                    pin = take()[1]
                    take("(")
                    connections[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")
        modules[module.name] = module
    if tokens[position][0] != "end":
        raise CheckError(f"{path}: {peek()!r} where a module should start")
    return modules


def net_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def bits_verilog(bits):
    def one(bit):
        if bit[0] == "const":
            return f"1'b{bit[1]}"
        return escaped(bit[0]) if bit[1] is None else f"{escaped(bit[0])}[{bit[1]}]"
    return one(bits[0]) if len(bits) == 1 else "{" + ", ".join(one(bit) for bit in bits) + "}"


# Chains, traced from each scan_in bit through buffers, inverters and the chains of
# hardened blocks to a scan_out bit

class Chains:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traced = {}
        self.unchained = {}

    def trace(self, name):
        """For each scan_in bit: (scan_out bit, flops, inversions, faults)."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        loads = {}
        for index, (_, _, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((index, pin, position))
        for source, target in module.aliases:
            loads.setdefault(source, []).append((None, target, None))

        def step(net):
            """Chain members on a net behind buffers and inverters, each with the inverters passed."""
            found = []
            pending = [(net, 0)]
            visited = set()
            while pending:
                current, inverters = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current[0] == "scan_out" and module.ports.get("scan_out") == "output":
                    found.append(("port", current, inverters))
                for index, pin, position in loads.get(current, []):
                    if index is None:
                        pending.append((pin, inverters))
                        continue
                    cell, _, connections = module.instances[index]
                    if cell in self.cells:
                        follower = self.cells[cell].follower
                        if follower and pin == follower[0] and follower[1] in connections:
                            pending.append((connections[follower[1]][0], inverters + follower[2]))
                        elif pin == "SI" and self.cells[cell].scan_outputs:
                            found.append(("flop", index, inverters))
                    elif cell in self.modules and pin == "scan_in":
                        found.append(("block", (index, self.modules[cell].bits("scan_in")[position]), inverters))
            return found

        chained = set()
        result = {}
        for start in module.bits("scan_in") if "scan_in" in module.ports else []:
            faults = []
            members = 0
            inversions = 0
            net = start
            end = None
            while end is None:
                found = step(net)
                if len(found) != 1:
                    faults.append(f"{'ends' if not found else 'forks'} on net {net_name(net)} after {members} flops")
                    break
                kind, item, inverters = found[0]
                inversions += inverters
                if kind == "port":
                    end = item
                elif kind == "flop":
                    cell, instance, connections = module.instances[item]
                    if item in chained:
                        faults.append(f"reaches {instance} a second time")
                        break
                    chained.add(item)
                    used = [entry for entry in self.cells[cell].scan_outputs if connections.get(entry[0])]
                    if not used:
                        faults.append(f"ends on {instance}, which drives nothing")
                        break
                    output, inverting = used[0]
                    members += 1
                    inversions += inverting
                    net = connections[output][0]
                else:
                    index, inner = item
                    cell, instance, connections = module.instances[index]
                    inner_end, inner_members, inner_inversions, inner_faults = self.trace(cell)[inner]
                    if inner_faults:
                        faults.append(f"{instance} chain {inner[1]} is broken")
                        break
                    members += inner_members
                    inversions += inner_inversions
                    net = connections["scan_out"][self.modules[cell].bits("scan_out").index(inner_end)]
            if end is not None and end[1] != start[1]:
                faults.append(f"ends on scan_out[{end[1]}]")
            result[start] = (end, members, inversions, faults)

        flops = {index for index, (cell, _, _) in enumerate(module.instances)
                 if cell in self.cells and self.cells[cell].scan_outputs}
        self.unchained[name] = sorted(module.instances[index][1] for index in flops - chained)
        self.traced[name] = result
        return result


# The shift cone. Only the fan-in of the scan flops' SI, SE and clock pins, of the
# hardened blocks and of scan_out is simulated. The D pins are left open, so a flop
# that does not take SI in shift captures X and fails the compare, and the functional
# logic, which would take most of the run time, drops out.

def model_outputs(text):
    """Output ports of each module in model files with ANSI headers."""
    outputs = {}
    for name, header in re.findall(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, flags=re.M | re.S):
        direction = None
        outputs[name] = set()
        for part in re.sub(r"//[^\n]*", "", header).split(","):
            words = re.findall(r"\w+", part)
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            if words and direction == "output":
                outputs[name].add(words[-1])
    return outputs


def shift_cone(modules, cells, macro_outputs):
    """The netlists cut down to the shift cone, as Verilog, and the count of instances kept."""
    def output_pins(cell):
        if cell in cells:
            return set(cells[cell].outputs)
        if cell in modules:
            return modules[cell].outputs()
        return macro_outputs.get(cell, set())

    text = []
    kept_count = 0
    for module in modules.values():
        drivers = {}
        for index, (cell, _, connections) in enumerate(module.instances):
            for pin in output_pins(cell):
                for bit in connections.get(pin, []):
                    drivers[bit] = index
        alias_of = {target: source for source, target in module.aliases}

        open_pins = {}
        pending = []
        for index, (cell, _, _) in enumerate(module.instances):
            if cell in cells and cells[cell].scan_outputs:
                open_pins[index] = set(cells[cell].data_pins)
                pending.append(index)
            elif cell in modules:
                pending.append(index)
        pending += [drivers[bit] for bit in module.bits("scan_out") if bit in drivers]
        kept = set()
        while pending:
            index = pending.pop()
            if index in kept:
                continue
            kept.add(index)
            cell, _, connections = module.instances[index]
            for pin, bits in connections.items():
                if pin in output_pins(cell) or pin in open_pins.get(index, ()):
                    continue
                for bit in bits:
                    while bit in alias_of:
                        bit = alias_of[bit]
                    if bit in drivers:
                        pending.append(drivers[bit])
        kept_count += len(kept)

        text.append(f"module {escaped(module.name)} ({', '.join(escaped(port) for port in module.ports)});")
        for name in list(module.ports) + module.wires:
            span = f" [{module.ranges[name][0]}:{module.ranges[name][1]}]" if name in module.ranges else ""
            text.append(f"  {module.ports.get(name, 'wire')}{span} {escaped(name)};")
        for source, target in module.aliases:
            text.append(f"  assign {bits_verilog([target])} = {bits_verilog([source])};")
        for index in sorted(kept):
            cell, name, connections = module.instances[index]
            pins = ", ".join(f".{pin}({bits_verilog(bits) if bits and pin not in open_pins.get(index, ()) else ''})"
                             for pin, bits in connections.items())
            text.append(f"  {cell} {escaped(name)} ({pins});")
        text.append("endmodule\n")
    return "\n".join(text), kept_count


# Bench and tool runs

def write_bench(path, module, clocks, width, cycles):
    # Active-low resets are held off, since every clock gate's enable includes its
    # reset: only SE then opens the gates.
    connections = []
    for port, kind in module.ports.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("test_mode", "scan_en"):
            connections.append(f".{port}(1'b1)")
        elif kind == "input":
            level = 1 if port.endswith("rst_n") else 0
            connections.append(f".{port}({{{len(module.bits(port))}{{1'b{level}}}}})")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer response;

  {escaped(module.name)} dut (
    {joined}
  );

  // Each cycle: new scan_in bits, scan_out sampled just before the rising edge
  initial begin
    $readmemb("pattern.txt", pattern);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS // 2 - 1} $fdisplay(response, "%b", scan_out);
      #1 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
""")


def run(command, log, timeout, folder=None):
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=folder).returncode
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran over {timeout} s, see {log}")
    if status != 0:
        print("\n".join(pathlib.Path(log).read_text().splitlines()[-15:]))
        raise CheckError(f"{command[0]} failed with status {status}, see {log}")
    return time.monotonic() - started


def check(arguments):
    started = time.monotonic()
    for path in arguments.netlist + arguments.model:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing {path}")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlists, macro models and library cells
    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    model_text = "\n".join(pathlib.Path(path).read_text() for path in arguments.model)
    macro_outputs = model_outputs(model_text)
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - modules.keys() - macro_outputs.keys()
    cells = read_cells(used, pathlib.Path(arguments.platform))

    # Cells with no pins in the netlist (taps) need no Liberty view
    missing = used - cells.keys()
    physical = {cell for cell in missing
                if all(not connections for module in modules.values()
                       for name, _, connections in module.instances if name == cell)}
    if missing - physical:
        raise CheckError(f"no model for {' '.join(sorted(missing - physical))}")
    models = [cells[name].verilog() for name in sorted(cells)]
    models += [f"module {name} ();\nendmodule" for name in sorted(physical)]
    (work / "cells.v").write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")

    # Chains in the netlist
    chains = Chains(modules, cells)
    traced = chains.trace(arguments.top)
    if not traced:
        raise CheckError(f"{arguments.top} has no scan_in port")
    faults = []
    for name, unchained in chains.unchained.items():
        if unchained:
            faults.append(f"{name}: {len(unchained)} scan flops on no chain, {' '.join(unchained[:3])} among them")
    for start, (_, members, _, chain_faults) in traced.items():
        faults += [f"chain {start[1]} {fault}" for fault in chain_faults]
        if members < 1 and not chain_faults:
            faults.append(f"chain {start[1]} has no flop")

    # Random pattern, at least 64 bits longer than the longest chain, then that chain's
    # length again to flush it out
    starts = list(traced)
    width = len(starts)
    longest = max(members for _, members, _, _ in traced.values())
    cycles = 2 * longest + 64
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in starts] for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join("".join(map(str, row)) + "\n" for row in pattern))
    top = modules[arguments.top]
    clocks = arguments.clock or [port for port, kind in top.ports.items() if kind == "input" and port.endswith("clk")]
    write_bench(work / "bench.v", top, clocks, width, cycles)

    # Simulation of the shift cone
    cone, kept = shift_cone(modules, cells, macro_outputs)
    (work / "shift_cone.v").write_text(cone)
    instances = sum(len(module.instances) for module in modules.values())
    print(f"Shift cone: {kept} of {instances} instances, clocks {' '.join(clocks)} at {PERIOD_NS} ns")
    sources = [str(work / "cells.v")] + [str(pathlib.Path(path).resolve()) for path in arguments.model]
    sources += [str(work / "shift_cone.v"), str(work / "bench.v")]
    compile_seconds = run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", "scan_shift_bench"] + sources,
                          work / "compile.log", arguments.timeout)
    simulation_seconds = run(["vvp", "-n", "bench.vvp"], work / "simulation.log", arguments.timeout, folder=work)
    response = (work / "response.txt").read_text().split()
    if len(response) != cycles or any(len(line) != width for line in response):
        raise CheckError(f"response.txt does not hold {cycles} lines of {width} bits")

    # Each chain output stays unknown until the pattern's first bit arrives, then
    # repeats the pattern, inverted when the chain inverts an odd number of times
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'filled':>6} {'compared':>8}  result")
    for position, start in enumerate(starts):
        _, members, inversions, _ = traced[start]
        seen = [line[position] for line in response]
        expected = ["x"] * min(members, cycles) + [str(row[position] ^ (inversions % 2)) for row in pattern[:cycles - members]]
        filled = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        mismatches = [cycle for cycle in range(cycles) if seen[cycle] != expected[cycle]]
        if filled is None:
            result = "never leaves X"
        elif filled != members:
            result = f"filled after {filled} cycles, {members} expected"
        elif mismatches:
            cycle = mismatches[0]
            result = f"{len(mismatches)} mismatches, the first at cycle {cycle} ({seen[cycle]} for {expected[cycle]})"
        else:
            result = "ok"
        if result != "ok":
            faults.append(f"chain {start[1]}: {result}")
        print(f"{start[1]:>5} {members:>6} {inversions:>10} {'-' if filled is None else filled:>6} "
              f"{cycles - members:>8}  {result}")

    print(f"{cycles} shift cycles; compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        raise CheckError(f"{len(faults)} faults in {width} chains")
    lengths = [members for _, members, _, _ in traced.values()]
    return f"{width} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level or of a hardened block inside it")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro, or its package")
    parser.add_argument("--clock", action="append", help="clock port (default: every input named *clk)")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lib/NLDM"),
                        help="folder of the ASAP7 Liberty files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each tool run")
    arguments = parser.parse_args()

    print(f"Scan shift simulation of {arguments.top} from {' '.join(arguments.netlist)}")
    try:
        summary = check(arguments)
    except CheckError as error:
        print(f"SCAN SIM FAIL {arguments.top}: {error}")
        return 1
    print(f"SCAN SIM PASS {arguments.top}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
