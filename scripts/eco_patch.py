#!/usr/bin/env python3
"""Build a functional ECO patch: the changed fan-in cones of a resynthesized netlist, cut at
nets that the routed database already has, written as an OpenROAD Tcl script."""
import argparse
import gzip
import pathlib
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
WORD = 64


# Liberty functions
def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the dict v, on WIDTH-bit integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"(MASK ^ {operand()})"
        elif token == "(":
            result = expression()
            take()
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def product():
        result = operand()
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            result = f"({result} & {operand()})"
        return result

    def xor():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = xor()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor()})"
        return result

    code = expression()
    return eval(f"lambda v: {code}", {"MASK": MASK})


# Netlists from netlist_dump.tcl
class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.places = {}
        for line in open(path):
            fields = line.split()
            if fields[0] == "pin":
                _, inst, master, pin, direction, net = fields
                entry = self.insts.setdefault(inst, {"master": master, "in": {}, "out": {}})
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    entry["out"][pin] = net
                    self.drivers[net] = (inst, pin)
                else:
                    entry["in"][pin] = net
                    self.loads.setdefault(net, []).append((inst, pin))
            elif fields[0] == "place":
                self.places[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "port":
                _, name, direction, net = fields
                self.ports[name] = (direction, net)
                if direction == "INPUT":
                    self.drivers[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", name))
            else:
                raise SystemExit(f"unparsed line in {path}: {line.strip()}")
        self.cells = cells

    def kind(self, inst):
        cell = self.cells.get(self.insts[inst]["master"])
        if cell is None:
            return "macro"
        if cell["sequential"]:
            return "sequential"
        return "logic"


DENSITIES = 5


WALKING = {}


def source_value(key, values, densities={}):
    """Random words, each of a density drawn for it (1/2, 1/16, 15/16, 1/64 or 63/64). The
    bits of one bus share the density of a word, so that decoders see their patterns (an
    address of mostly zeros beside a reset held inactive), and every source shares it in
    one word of four, so that near-constant states such as all zeros are reached too."""
    if key not in values and "count" in WALKING:
        # One source high with all others low, and one low with all others high
        index = WALKING["count"]
        WALKING["count"] += 1
        if 2 * index + 2 > WIDTH:
            raise SystemExit("more sources than walking lanes")
        values[key] = (1 << index) | (MASK ^ (1 << (WIDTH // 2 + index))) & ~((1 << (WIDTH // 2)) - 1)
    if key not in values:
        group = re.sub(r"\\\[\d+\\\]", "", key)
        if "*" not in densities:
            densities["*"] = [random.randrange(DENSITIES) if random.randrange(4) == 0 else None
                              for _ in range(WIDTH // WORD)]
        if group not in densities:
            densities[group] = [random.randrange(DENSITIES) for _ in range(WIDTH // WORD)]
        value = 0
        for shared, own in zip(densities["*"], densities[group]):
            density = own if shared is None else shared
            word = random.getrandbits(WORD)
            rounds = {0: 0, 1: 3, 2: 3, 3: 5, 4: 5}[density]
            for _ in range(rounds):
                if density in (1, 3):
                    word &= random.getrandbits(WORD)
                else:
                    word |= random.getrandbits(WORD)
            value = (value << WORD) | word
        values[key] = value
    return values[key]


def simulate(netlist, values, compiled):
    """Every net's value: ports, sequential and macro outputs are sources by name."""
    net_value = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            net_value[net] = source_value("port:" + name, values)
    for inst, entry in netlist.insts.items():
        kind = netlist.kind(inst)
        if kind == "logic":
            continue
        for pin, net in entry["out"].items():
            net_value[net] = source_value(f"{kind}:{inst}/{pin}", values)
    pending = [inst for inst in netlist.insts if netlist.kind(inst) == "logic" and netlist.insts[inst]["out"]]
    waiting = {}
    ready = []
    for inst in pending:
        missing = [net for net in netlist.insts[inst]["in"].values() if net not in net_value]
        waiting[inst] = len(missing)
        if not missing:
            ready.append(inst)
    users = {}
    for inst in pending:
        for net in set(netlist.insts[inst]["in"].values()):
            users.setdefault(net, []).append(inst)
    counted = {inst: set() for inst in pending}
    for inst in pending:
        counted[inst] = {net for net in netlist.insts[inst]["in"].values() if net not in net_value}
    while ready:
        inst = ready.pop()
        entry = netlist.insts[inst]
        cell = netlist.cells[entry["master"]]
        inputs = {pin: net_value[net] for pin, net in entry["in"].items()}
        for pin, net in entry["out"].items():
            function = cell["pins"][pin][1]
            if function is None:
                raise SystemExit(f"no function for {entry['master']}/{pin}")
            value = compiled(entry["master"], pin, function)(inputs)
            net_value[net] = value
            for user in users.get(net, []):
                counted[user].discard(net)
                if not counted[user] and user not in ready and user != inst:
                    ready.append(user)
                    counted[user] = None
    unknown = [inst for inst in pending if counted[inst]]
    if unknown:
        raise SystemExit(f"{len(unknown)} cells not evaluated (a loop or an undriven input), e.g. {unknown[:3]}")
    return net_value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="dump of the released database")
    parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port added or rewired after synthesis (scan), * allowed")
    parser.add_argument("--tcl", help="patch script to write")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true",
                        help="only compare: every register input, macro input and output port alike")
    parser.add_argument("--walking", action="store_true",
                        help="with --check, one source high (or low) at a time in place of random words")
    arguments = parser.parse_args()
    random.seed(1)
    if arguments.walking:
        global WIDTH, MASK
        WIDTH = 1 << 15
        MASK = (1 << WIDTH) - 1
        WALKING["count"] = 0

    cells = read_liberty(arguments.liberty)
    functions = {}

    def compiled(master, pin, text):
        key = (master, pin)
        if key not in functions:
            functions[key] = compile_function(text)
        return functions[key]

    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    values = {}
    old_value = simulate(old, values, compiled)
    new_value = simulate(new, values, compiled)

    # Old nets by value. Of equal nets the patch takes the one whose driver lies nearest
    # to the target, counting 3 um for each load the net has, the patch's own included, so
    # that the loads spread over a buffered tree such as the reset's, and never a hold
    # buffer's output.
    def is_buffer(netlist, inst):
        master = netlist.insts[inst]["master"]
        return master.startswith("BUF") or master.startswith("HB")

    by_value = {}
    for net, value in old_value.items():
        driver = old.drivers.get(net)
        if driver and driver[0] != "port" and driver[0].startswith("hold"):
            continue
        by_value.setdefault(value, []).append(net)

    def place_of(net):
        driver = old.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        return old.places.get(driver[0])

    added_loads = {}

    # A cut needs the same support as well as the same words: the sources that reach the
    # net. Random words missed a rare case (a register-port decode) in which a cut of the
    # hold-off counter differed, which the sign-off's equivalence check then found.
    source_index = {}

    def support(netlist, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = 0
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic":
            key = net if driver is None else (driver[0] + "/" + driver[1] if driver[0] != "port" else "port:" + driver[1])
            bits = 1 << source_index.setdefault(key, len(source_index))
        else:
            bits = 0
            for input_net in netlist.insts[driver[0]]["in"].values():
                bits |= support(netlist, input_net, memo)
        memo[net] = bits
        return bits

    old_support = {}
    new_support = {}

    def nearest(value, near, net_new):
        wanted = support(new, net_new, new_support)
        best = None
        for net in by_value[value]:
            if support(old, net, old_support) != wanted:
                continue
            place = place_of(net)
            gap = 0.0 if place is None or near is None else abs(place[0] - near[0]) + abs(place[1] - near[1])
            score = gap + 3.0 * (len(old.loads.get(net, [])) + added_loads.get(net, 0))
            if best is None or score < best[0]:
                best = (score, net)
        if best is None:
            return None
        added_loads[best[1]] = added_loads.get(best[1], 0) + 1
        return best[1]

    # Nets of the new netlist that depend on a new register. They are never cut at an old net,
    # and a pin that they reach is a target, since random words can miss a rare decode.
    new_registers = [inst for inst in new.insts if new.kind(inst) == "sequential" and inst not in old.insts]
    if arguments.check:
        missing = [inst for inst in new.insts if new.kind(inst) != "logic" and inst not in old.insts]
        for inst in missing:
            print(f"missing {inst}")
        new_registers = []
    dependent = set()
    frontier = [net for inst in new_registers for net in new.insts[inst]["out"].values()]
    while frontier:
        net = frontier.pop()
        if net in dependent:
            continue
        dependent.add(net)
        for inst, pin in new.loads.get(net, []):
            if inst != "port" and new.kind(inst) == "logic":
                frontier.extend(new.insts[inst]["out"].values())

    # Targets: data pins of new and changed registers, macro inputs and output ports
    if arguments.check:
        dependent = set()
    targets = []
    for inst, entry in new.insts.items():
        kind = new.kind(inst)
        if kind == "logic":
            continue
        for pin, net in entry["in"].items():
            if kind == "sequential" and pin != "D":
                continue
            if inst in old.insts and net not in dependent:
                old_net = old.insts[inst]["in"].get(pin)
                if old_net is not None and old_value.get(old_net) == new_value[net]:
                    continue
            targets.append((inst, pin, net))
    inserted = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.inserted]
    for name, (direction, net) in new.ports.items():
        if any(pattern.match(name) for pattern in inserted):
            continue
        if direction == "OUTPUT":
            old_net = old.ports[name][1]
            if old_value.get(old_net) != new_value[net]:
                targets.append(("port", name, net))

    if arguments.check:
        for inst, pin, net in targets:
            print(f"differs {inst}/{pin}")
        print(f"compared: {len(targets)} differ, {len(missing)} missing")
        return 1 if targets or missing else 0

    # Copy each target's cone down to nets that the database has, new registers first
    created = {}
    new_nets = {}
    copies = []
    for inst in new_registers:
        outputs = {}
        for pin, net in new.insts[inst]["out"].items():
            new_nets[net] = f"{arguments.prefix}_net_{len(new_nets)}"
            outputs[pin] = new_nets[net]
        created[inst] = inst
        copies.append((inst, new.insts[inst]["master"], {}, outputs))

    def copy_net(net, near=None):
        value = new_value[net]
        driver = new.drivers.get(net)
        constant = value in (0, MASK) and not (driver and driver[0] != "port"
                                               and new.insts[driver[0]]["master"].startswith("TIE"))
        if value in by_value and net not in dependent and not constant:
            match = nearest(value, near, net)
            if match is not None:
                return match
        if net in new_nets:
            return new_nets[net]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} has no counterpart and no cell to copy")
        inst, pin = driver
        name = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets[net] = name
        if new.kind(inst) == "sequential":
            if inst not in created:
                created[inst] = inst
                copies.append((inst, new.insts[inst]["master"], {}, {pin: name}))
            return name
        if new.kind(inst) == "macro":
            raise SystemExit(f"macro output {inst}/{pin} has no counterpart")
        copy = f"{arguments.prefix}_cell_{len(copies)}"
        created[inst] = copy
        connections = {}
        copies.append((copy, new.insts[inst]["master"], connections, {pin: name}))
        for input_pin, input_net in new.insts[inst]["in"].items():
            connections[input_pin] = copy_net(input_net, near)
        return name

    # A target is placed where its old register or old driver is; new registers lie
    # among the registers of their unit
    def target_place(inst, pin):
        if inst in old.places and old.kind(inst) == "sequential":
            return old.places[inst]
        if inst in old.insts:
            return place_of(old.insts[inst]["in"].get(pin)) or old.places.get(inst)
        unit = inst.split(".")[0] + "."
        members = [place for name, place in old.places.items() if name.startswith(unit)]
        return (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))

    rewires = []
    for inst, pin, net in targets:
        root = copy_net(net, target_place(inst, pin))
        rewires.append((inst, pin, root))
    for inst in new_registers:
        entry = new.insts[inst]
        connections = next(copy[2] for copy in copies if copy[0] == inst)
        for pin, net in entry["in"].items():
            if pin != "D":
                continue
            connections[pin] = copy_net(net, target_place(inst, pin))

    # Where a target's old driver net feeds only targets through buffers, the new root
    # drives that net; otherwise the target pin moves to the new root
    def buffer_root(net):
        while True:
            driver = old.drivers.get(net)
            if driver is None or driver[0] == "port" or not is_buffer(old, driver[0]):
                return net
            net = next(iter(old.insts[driver[0]]["in"].values()))

    def leaf_loads(net):
        leaves = []
        for inst, pin in old.loads.get(net, []):
            if inst != "port" and is_buffer(old, inst):
                for out_net in old.insts[inst]["out"].values():
                    leaves.extend(leaf_loads(out_net))
            else:
                leaves.append((inst, pin))
        return leaves

    target_roots = {(inst, pin): root for inst, pin, root in rewires}
    drive = {}
    move = []
    for inst, pin, root in rewires:
        if inst in new_registers:
            continue
        if inst == "port":
            old_net = old.ports[pin][1]
        else:
            old_net = old.insts[inst]["in"][pin]
        old_root = buffer_root(old_net)
        leaves = leaf_loads(old_root)
        if all(target_roots.get(leaf) == root for leaf in leaves) and old.drivers.get(old_root, ("port",))[0] != "port":
            if old_root in drive and drive[old_root] != root:
                raise SystemExit(f"two roots for {old_root}")
            drive[old_root] = root
        else:
            # Move the highest buffer whose loads are all this root's targets
            while inst != "port":
                driver = old.drivers.get(old.insts[inst]["in"][pin])
                if driver is None or driver[0] == "port" or not is_buffer(old, driver[0]):
                    break
                buffer = driver[0]
                if not all(target_roots.get(leaf) == root
                           for out_net in old.insts[buffer]["out"].values() for leaf in leaf_loads(out_net)):
                    break
                inst, pin = buffer, next(iter(old.insts[buffer]["in"]))
            if (inst, pin, root) not in move:
                move.append((inst, pin, root))

    # The report
    with open(arguments.report, "w") as report:
        report.write(f"targets {len(targets)}\n")
        for inst, pin, net in targets:
            report.write(f"target {inst}/{pin}\n")
        report.write(f"new registers {len(new_registers)}\n")
        report.write(f"cells copied {len(copies)}\n")
        for name, master, _, _ in copies:
            report.write(f"cell {name} {master}\n")
        for old_root, root in drive.items():
            report.write(f"drive {old_root} from {root}\n")
        for inst, pin, root in move:
            report.write(f"move {inst}/{pin} to {root}\n")

    # The patch: nets, cells, connections, then the old drivers let go
    def tcl_name(name):
        return "{" + name + "}"

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Written by scripts/eco_patch.py from {arguments.new} against {arguments.old}\n")
        for old_root, root in drive.items():
            inst, pin = old.drivers[old_root]
            tcl.write(f"eco_release_driver {tcl_name(inst)} {pin}\n")
        for net in new_nets.values():
            if net not in drive.values():
                tcl.write(f"eco_net {net}\n")
        for name, master, connections, outputs in copies:
            tcl.write(f"eco_cell {tcl_name(name)} {master}\n")
        renamed = {root: old_root for old_root, root in drive.items()}
        for name, master, connections, outputs in copies:
            for pin, net in list(connections.items()) + list(outputs.items()):
                tcl.write(f"eco_connect {tcl_name(name)} {pin} {tcl_name(renamed.get(net, net))}\n")
        for inst, pin, root in move:
            if inst == "port":
                raise SystemExit(f"output port {pin} needs a new driver")
            tcl.write(f"eco_connect {tcl_name(inst)} {pin} {tcl_name(renamed.get(root, root))}\n")
    print(f"targets {len(targets)}, new registers {len(new_registers)}, cells copied {len(copies)}, "
          f"nets driven anew {len(drive)}, pins moved {len(move)}")


if __name__ == "__main__":
    sys.exit(main())
