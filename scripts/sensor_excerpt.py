#!/usr/bin/env python3
"""Excerpt of the top's sign-off timing at the thermal and droop sensor's pins."""

import argparse
import json
import re
import sys
from dataclasses import dataclass
from datetime import datetime, timezone
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SENSOR = "u_sensor"
CELL = "thermal_droop_sensor"
GATE = "u_sensor_clock_gate"
INTERFACE = "u_sensor_interface"
VIEWS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
HANDSHAKE = [
    ("request", f"{INTERFACE}.request_q", f"{INTERFACE}.u_request_sync.first_stage"),
    ("acknowledge", f"{INTERFACE}.ack_q", f"{INTERFACE}.u_ack_sync.first_stage"),
]
SHAPES = {"slack": 7, "width": 3, "register": 8, "clock": 5, "origin": 4, "sink": 4,
          "sdc": 2, "call": 3, "port": 6, "macro_pin": 2}
TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0}


class Unreadable(Exception):
    pass


@dataclass
class Slack:
    side: str
    value: float
    end: str
    start: str


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def short(pin):
    return pin.replace(f"{INTERFACE}.", "")


# Sign-off records

class Facts:
    def __init__(self, path):
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        self.path = path
        lines = path.read_text(errors="replace").splitlines()

        # sta.tcl writes 'end' last, after every report of the corner
        if not lines or lines[-1] != "end":
            raise Unreadable(f"{path} does not close with its 'end' record, so it was cut short")
        self.records = {kind: [] for kind in SHAPES}
        for line_number, line in enumerate(lines, 1):
            fields = line.split("\t")
            shape = SHAPES.get(fields[0])
            if shape is None:
                continue
            if len(fields) < shape:
                raise Unreadable(f"{path}:{line_number}: '{fields[0]}' record with {len(fields)} fields, {shape} expected")
            self.records[fields[0]].append((f"{path}:{line_number}", fields))

        self.slacks = [Slack(fields[1], number(fields[4], where), fields[5], fields[6])
                       for where, fields in self.records["slack"]]
        self.sinks = {}
        for where, fields in self.records["sink"]:
            self.sinks.setdefault(fields[2], []).append(fields[1])
        self.registers = {fields[1]: (where, fields) for where, fields in self.records["register"]}

    def of(self, kind):
        return [fields for _, fields in self.records[kind]]

    def paths(self, side, start=None, end=None):
        return [slack for slack in self.slacks if slack.side == side
                and (start is None or slack.start == start) and (end is None or slack.end == end)]

    def widths(self, pin):
        return [number(fields[1], where) for where, fields in self.records["width"] if fields[2] == pin]

    def clocked(self, pin):
        if pin not in self.registers:
            return None
        where, fields = self.registers[pin]
        return fields[4] == "1"

    def slews(self, pin):
        where, fields = self.registers[pin]
        return number(fields[6], where), number(fields[7], where)

    def exception(self, command, start_cell, end_cell, hold_only):
        start_clocks = self.sinks.get(f"{start_cell}/CLK", [])
        end_clocks = self.sinks.get(f"{end_cell}/CLK", [])
        for fields in self.of("sdc"):
            if fields[1] != command or (hold_only and "-hold" not in fields):
                continue
            sides = {}
            for key in ("-from", "-to"):
                if key in fields:
                    sides[key] = [item.strip("{}") for item in fields[fields.index(key) + 1].split()]
            if "-from" not in sides:
                continue
            start_match = [item for item in sides["-from"]
                           if item == f"cells:{start_cell}" or item in [f"clocks:{clock}" for clock in start_clocks]]
            end_match = [item for item in sides.get("-to", [])
                         if item == f"cells:{end_cell}" or item in [f"clocks:{clock}" for clock in end_clocks]]
            if start_match and (end_match or "-to" not in sides):
                return fields, sides, start_match[0], end_match[0] if end_match else None
        return None


def report_text(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text(errors="replace")


def check_rows(path, pin):
    pattern = re.compile(r"^(\S+)(?: \((high|low)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
    rows = []
    for line in report_text(path).splitlines():
        match = pattern.match(line)
        if match and match.group(1) == pin:
            rows.append((match.group(2), *(number(match.group(index), path) for index in (3, 4, 5)), match.group(6)))
    return rows


def violators(path):
    return report_text(path).count("(VIOLATED)")


def launch_clock(path):
    found = re.findall(rf"^Startpoint: {SENSOR} \(.*clocked by (\S+)\)", report_text(path), re.M)
    return sorted(set(found))


def liberty_path(script):
    text = report_text(script)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not libraries:
        raise Unreadable(f"{script} names no Liberty files")
    views = [Path(name) for name in re.findall(r'"([^"]+)"', libraries.group(1)) if CELL in Path(name).name]
    if len(views) != 1:
        raise Unreadable(f"{script} names {len(views)} views of {CELL}, one expected")
    return views[0]


# Liberty view

def parse_liberty(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = [token for token in re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text) if token != ","]
    root = {"name": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                stack.pop()
                position += 1
                continue
            if name == ";":
                position += 1
                continue
            if tokens[position + 1] == ":":
                stack[-1]["attributes"][name] = tokens[position + 2].strip('"')
                position += 3
                continue
            if tokens[position + 1] != "(":
                raise Unreadable(f"{path}: cannot read the Liberty near '{name}'")
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:close]]
            if tokens[close + 1] == "{":
                group = {"name": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attributes"].setdefault(name, args)
                position = close + 1
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: the Liberty ends inside a group") from None
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise Unreadable(f"{path}: unbalanced Liberty groups")
    return root["groups"][0]


def groups(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def table(group, name, path):
    for child in groups(group, name):
        values = child["attributes"].get("values")
        if values:
            return [number(item, path) for row in values for item in row.replace(",", " ").split()]
    raise Unreadable(f"{path}: no {name} table")


def sensor_view(path):
    library = parse_liberty(path)
    unit = TIME_UNITS.get(library["attributes"].get("time_unit", "1ns"))
    if unit is None:
        raise Unreadable(f"{path}: time_unit {library['attributes']['time_unit']}")
    cells = [cell for cell in groups(library, "cell") if cell["args"] == [CELL]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {CELL}")
    pins = {pin["args"][0]: pin for pin in groups(cells[0], "pin") + groups(cells[0], "bus")}
    types = {kind["args"][0]: kind["attributes"] for kind in groups(library, "type")}
    view = {"path": path, "pins": [], "bits": [], "code_width": 0}
    for name, pin in pins.items():
        if pin["name"] != "bus":
            view["pins"].append(name)
            view["bits"].append(name)
            continue
        kind = types.get(pin["attributes"].get("bus_type"))
        if kind is None or "bit_from" not in kind or "bit_to" not in kind:
            raise Unreadable(f"{path}: bus {name} has no bus_type with bit_from and bit_to")
        first, last = int(kind["bit_from"]), int(kind["bit_to"])
        view["pins"].append(f"{name}[{first}:{last}]")
        view["bits"] += [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
        if name == "temp_code":
            view["code_width"] = abs(first - last) + 1
    if not view["code_width"]:
        raise Unreadable(f"{path}: no temp_code bus")

    reference = pins.get("ref_clk")
    if reference is None:
        raise Unreadable(f"{path}: no ref_clk pin")
    period = reference["attributes"].get("min_period")
    view["min_period"] = number(period, path) * unit if period else None
    view["pulse"] = {}
    for timing in groups(reference, "timing"):
        if timing["attributes"].get("timing_type") == "min_pulse_width":
            view["pulse"]["high"] = max(table(timing, "rise_constraint", path)) * unit
            view["pulse"]["low"] = max(table(timing, "fall_constraint", path)) * unit
    for edge in ("high", "low"):
        attribute = reference["attributes"].get(f"min_pulse_width_{edge}")
        if attribute:
            view["pulse"][edge] = number(attribute, path) * unit
    limit = reference["attributes"].get("max_transition")
    view["max_transition"] = number(limit, path) * unit if limit else None
    default = library["attributes"].get("default_max_transition")
    view["default_max_transition"] = number(default, path) * unit if default else None

    view["arcs"] = {}
    for name in ("alarm", "temp_code"):
        for timing in groups(pins.get(name, {"groups": []}), "timing"):
            rise, fall = table(timing, "cell_rise", path), table(timing, "cell_fall", path)
            view["arcs"][name] = (timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"),
                                  min(rise[0], fall[0]) * unit, max(rise + fall) * unit)
    return view


def gate_connections():
    path = ROOT / "rtl" / "rfc_top.sv"
    if not path.is_file():
        return path, None
    instance = re.search(rf"\bclock_gate\s+{GATE}\s*\((.*?)\);", path.read_text(), re.S)
    if not instance:
        return path, None
    return path, {port: signal.strip() for port, signal in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(1))}


# Excerpt

class Excerpt:
    def __init__(self):
        self.lines = []
        self.gaps = []
        self.errors = []
        self.shown = 0
        self.section = ""

    def line(self, text=""):
        self.lines.append(text)

    def item(self, name, text):
        self.shown += 1
        self.lines.append(f"    {name:<13} {text}")

    def gap(self, label, name, text):
        self.gaps.append(f"{label} {self.section} {name}: {text}")
        self.lines.append(f"    {name:<13} NOT SHOWN: {text}")

    def error(self, label, text):
        self.errors.append(f"{label}: {text}")
        self.lines.append(f"  CANNOT READ: {text}")


def ns(value):
    return f"{value:.3f} ns"


def ps(value):
    return f"{value * 1000:.1f} ps"


def objects(items, matched):
    if len(items) <= 2:
        return " ".join(items)
    return f"{len(items)} objects incl. {short(matched)}"


def exception_text(found):
    fields, sides, start_match, end_match = found
    text = f"{fields[1]} -hold -from {objects(sides['-from'], start_match)}"
    if end_match:
        text += f" -to {objects(sides['-to'], end_match)}"
    return text


def reference_clock(out, label, facts, folder, view, gate_open):
    pin = f"{SENSOR}/ref_clk"
    out.line(f"  Reference clock {pin}")
    out.section = "ref_clk"
    clocked = facts.clocked(pin)
    if clocked is None:
        out.gap(label, "clock", f"no register record for {pin}")
        return None
    gated = [fields for fields in facts.of("clock") if any(source.startswith(GATE + ".") for source in fields[4:])]
    widths = facts.widths(pin)
    periods = check_rows(folder / "min_period.rpt", pin)
    pulses = check_rows(folder / "min_pulse_width.rpt", pin)
    rise, fall = facts.slews(pin)

    if not clocked:
        evidence = (f"register record clocked=0; {len(gated)} clocks defined at {GATE}; "
                    f"{len(widths)} width records; {len(periods)} min_period rows")
        if gate_open is False and not gated and not widths and not periods:
            out.item("clock", f"none, the gate is closed ({evidence})")
        else:
            out.gap(label, "clock", f"no clock reaches the pin although the gate should be open ({evidence})")
        out.item("slew", f"{ps(rise)} rise, {ps(fall)} fall, with no clock to carry")
        return False

    if gate_open is False:
        out.gap(label, "clock", "a clock reaches the pin although test_mode should close the gate")

    # sta.tsv names no clock at a macro pin; setup.rpt names the one launching temp_code
    names = launch_clock(folder / "setup.rpt")
    by_name = {fields[1]: fields for fields in facts.of("clock")}
    if len(names) == 1 and names[0] in by_name:
        fields = by_name[names[0]]
        origin = [row for row in facts.of("origin") if row[1] == names[0]]
        source = " ".join(fields[4:])
        text = f"{names[0]}, period {ns(number(fields[2], 'clock record'))}"
        if fields[3]:
            text += f", generated from {fields[3]} at {source}"
        if origin:
            text += f" (arrival there {ns(number(origin[0][3], 'origin record'))})"
        out.item("clock", text)
    else:
        out.gap(label, "clock", f"setup.rpt names {names or 'no'} clock launching from {SENSOR}; "
                                f"clocks defined at the gate: {[fields[1] for fields in gated] or 'none'}")

    if len(periods) == 1:
        _, period, minimum, slack, status = periods[0]
        text = f"{ns(period)}, minimum {ns(minimum)} (min_period.rpt), slack {ns(slack)} {status}"
        if view["min_period"] is None:
            out.gap(label, "period", text + "; the view sets no min_period")
        elif abs(minimum - view["min_period"]) > 5e-4:
            out.gap(label, "period", text + f"; the view asks {ns(view['min_period'])}")
        elif status != "MET":
            out.gap(label, "period", text)
        else:
            out.item("period", text)
    else:
        out.gap(label, "period", f"min_period.rpt has {len(periods)} rows for the pin")

    if not widths:
        out.gap(label, "pulse", "no width record for the pin in sta.tsv")
    for edge, required, actual, slack, status in pulses:
        text = (f"{edge} pulse {ns(actual)}, required {ns(required)}, slack {ns(slack)} {status} (min_pulse_width.rpt); "
                f"width records: worst slack {ns(min(widths)) if widths else 'none'} over {len(widths)}")
        # The timer has been seen to require 0 ps at ref_clk although the view asks 8 ns,
        # so the report's requirement is held against the view's before it counts as shown.
        asked = view["pulse"].get(edge)
        if asked is not None and abs(required - asked) > 5e-4:
            out.gap(label, "pulse", text + f"; the view asks {ns(asked)}, which no report checks")
        elif status != "MET":
            out.gap(label, "pulse", text)
        else:
            out.item("pulse", text)
    if not pulses:
        out.gap(label, "pulse", "min_pulse_width.rpt has no row for the pin, so its required width is not shown")

    rows = check_rows(folder / "max_slew.rpt", pin)
    text = f"{ps(rise)} rise, {ps(fall)} fall (register record)"
    if rows:
        _, limit, slew, slack, status = rows[0]
        out.item("slew", f"{text}; max_slew.rpt limit {ps(limit)}, slack {ps(slack)} {status}")
    elif view["max_transition"] is not None:
        out.gap(label, "slew", f"{text}; the view limits it to {ps(view['max_transition'])}, "
                               f"but max_slew.rpt lists the pin nowhere ({violators(folder / 'max_slew.rpt')} violators)")
    else:
        default = view["default_max_transition"]
        note = f"library default_max_transition {ps(default)}" if default is not None else "no library default"
        out.gap(label, "slew", f"{text}; the view sets no max_transition on ref_clk ({note}) "
                               f"and no report names a limit at the pin")
    return True


def alarm_path(out, label, facts):
    pin = f"{SENSOR}/alarm"
    out.line(f"  Alarm {pin}")
    out.section = "alarm"
    ends = sorted({slack.end for slack in facts.slacks if slack.start == pin})
    if not ends:
        out.gap(label, "alarm", "no slack record starts at the pin")
        return
    for end in ends:
        clocks = ", ".join(facts.sinks.get(cell_of(end) + "/CLK", [])) or "no clock"
        launch = {True: "clocked", False: "not clocked", None: "without a register record"}[facts.clocked(f"{SENSOR}/core_clk")]
        out.item("capture", f"{short(end)} on {clocks}; {SENSOR}/core_clk {launch}")
        for side, word in (("max", "setup"), ("min", "hold")):
            own = facts.paths(side, start=pin, end=end)
            if own:
                worst = min(own, key=lambda slack: slack.value)
                if worst.value < 0:
                    out.gap(label, word, ns(worst.value))
                else:
                    out.item(word, ns(worst.value))
                continue
            # Another startpoint's worst slack bounds the alarm's but is not its check
            others = facts.paths(side, end=end)
            if others:
                worst = min(others, key=lambda slack: slack.value)
                out.gap(label, word, f"no record from the pin; the endpoint's worst {word} is "
                                     f"{ns(worst.value)}, from {short(worst.start)}")
            else:
                out.gap(label, word, "no record at the endpoint")


def temperature_code(out, label, facts, width, clocked):
    out.line(f"  Temperature code {SENSOR}/temp_code[{width - 1}:0]")
    out.section = "temp_code"
    starts = [f"{SENSOR}/temp_code[{bit}]" for bit in range(width)]
    timed = [slack for slack in facts.slacks if slack.start in starts]
    if clocked is None:
        out.gap(label, "temp_code", "cannot tell whether ref_clk is clocked")
        return
    if not clocked:
        if timed:
            out.gap(label, "temp_code", f"{len(timed)} records start at the code although ref_clk has no clock")
        else:
            out.item("temp_code", "not timed: no slack record starts at the code, whose launch pin ref_clk has no clock")
        return
    bounds = []
    for bit, start in enumerate(starts):
        setups = facts.paths("max", start=start)
        if not setups:
            out.gap(label, f"bit {bit}", "no setup record from the pin")
            continue
        setup = min(setups, key=lambda slack: slack.value)
        end = setup.end
        holds = facts.paths("min", start=start, end=end)
        if holds:
            hold = f"hold {ns(min(slack.value for slack in holds))}"
        else:
            others = facts.paths("min", end=end)
            worst = min(others, key=lambda slack: slack.value) if others else None
            hold = f"hold not listed, endpoint worst {ns(worst.value)}" if worst else "hold not listed"
            bounds.append(worst)
        text = f"-> {short(end)}  setup {ns(setup.value)}  {hold}"
        if setup.value < 0 or (holds and min(slack.value for slack in holds) < 0):
            out.gap(label, f"bit {bit}", text)
        else:
            out.item(f"bit {bit}", text)
    if bounds:
        known = [slack for slack in bounds if slack]
        starts_seen = sorted({short(slack.start).split("$")[0].split("[")[0] for slack in known})
        spread = f"{ns(min(s.value for s in known))} to {ns(max(s.value for s in known))}" if known else "none"
        out.gap(label, "hold", f"no hold record starts at temp_code for {len(bounds)} bits; their endpoints' "
                                    f"worst hold ({spread}) comes from {', '.join(starts_seen) or 'nothing'}")


def handshake(out, label, facts, width):
    out.line(f"  Handshake inside {INTERFACE} (the view has no handshake pin)")
    out.section = "handshake"
    pairs = [(name, start, end) for name, start, end in HANDSHAKE]
    pairs += [(f"code bit {bit}", f"{INTERFACE}.sample_q[{bit}]", f"{INTERFACE}.temperature[{bit}]") for bit in range(width)]
    code_setups = []
    code_clean = True
    for name, start, end in pairs:
        def matches(slack):
            return (slack.start.startswith(start + "$") and slack.end.startswith(end + "$")
                    and slack.end.endswith("/D"))
        setups = [slack for slack in facts.slacks if slack.side == "max" and matches(slack)]
        holds = [slack for slack in facts.slacks if slack.side == "min" and matches(slack)]
        if not setups:
            out.gap(label, name, f"no setup record from {short(start)} to {short(end)}")
            code_clean = code_clean and not name.startswith("code bit")
            continue
        setup = min(setups, key=lambda slack: slack.value)
        start_cell, end_cell = cell_of(setup.start), cell_of(setup.end)
        bound = facts.exception("set_max_delay", start_cell, end_cell, hold_only=False)
        limit = f" (set_max_delay {ns(number(bound[0][-1], 'set_max_delay'))})" if bound else ""
        if holds:
            hold = f"hold {ns(min(slack.value for slack in holds))}"
        else:
            cut = facts.exception("set_false_path", start_cell, end_cell, hold_only=True)
            hold = f"hold cut by {exception_text(cut)}" if cut else None
        if name.startswith("code bit"):
            code_setups.append(setup.value)
            if hold is None or setup.value < 0:
                out.gap(label, name, f"setup {ns(setup.value)}{limit}; {hold or 'no hold record and no hold exception'}")
                code_clean = False
            elif len(code_setups) == width and code_clean:
                out.item("held code", f"sample_q[*] -> temperature[*]  setup {ns(min(code_setups))} worst of "
                                      f"{width} bits{limit}; {hold}")
            continue
        text = f"{short(start_cell)} -> {short(end_cell)}  setup {ns(setup.value)}{limit}; "
        if hold is None or setup.value < 0:
            out.gap(label, name, text + (hold or "no hold record and no hold exception"))
        else:
            out.item(name, text + hold)


def test_gate(out, label, facts, connections):
    out.line(f"  Test-mode gate {GATE}")
    out.section = "gate"
    cases = [fields for fields in facts.of("sdc") if fields[1] == "set_case_analysis" and fields[-1] == "ports:test_mode"]
    sites = [Path(fields[2].split("|")[0]).name for fields in facts.of("call") if fields[1] == "set_case_analysis"]
    if len(cases) != 1:
        out.gap(label, "case", f"{len(cases)} case analyses on test_mode")
        return None
    value = cases[0][2]
    constant = [fields[4] for fields in facts.of("port") if fields[1] == "test_mode"]
    text = f"set_case_analysis {value} test_mode (case analysis calls at {', '.join(sites) or 'no site'})"
    if constant != ["1"]:
        out.gap(label, "case", text + "; the port record does not show test_mode constant")
        return None
    out.item("case", text + "; port record: constant")
    enable = (connections or {}).get("enable", "").replace(" ", "")
    test_enable = (connections or {}).get("test_enable", "").replace(" ", "")
    if test_enable not in ("1'b0", "0") or enable not in ("~test_mode", "!test_mode", "test_mode"):
        out.gap(label, "enable", f"cannot tell the gate's state from enable '{enable}', test_enable '{test_enable}'")
        return None
    level = int(value) ^ (enable != "test_mode")
    out.item("enable", f"{enable} = {level} with test_enable {test_enable}, so the gate is {'open' if level else 'closed'}")
    return bool(level)


def view_section(out, signoff, mode, corner, view, facts, connections):
    label = f"{mode}/{corner}"
    folder = signoff / "timing" / mode / corner
    out.line()
    written = datetime.fromtimestamp(facts.path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    out.line(f"{label}  ({view['path'].name}, sta.tsv written {written})")
    out.line("  Pins")
    out.section = "pins"
    timed = {fields[1] for fields in facts.of("macro_pin")}
    expected = [f"{SENSOR}/{bit}" for bit in view["bits"]]
    missing = [pin for pin in expected if pin not in timed]
    if missing:
        out.gap(label, "pins", f"{len(missing)} pins of the view are not macro pins of the timed netlist: {', '.join(missing)}")
    else:
        out.item("pins", f"every pin of the view is a macro pin of the timed netlist ({len(expected)}, sta.tsv)")
    gate_open = test_gate(out, label, facts, connections)
    clocked = reference_clock(out, label, facts, folder, view, gate_open)
    alarm_path(out, label, facts)
    temperature_code(out, label, facts, view["code_width"], clocked)
    handshake(out, label, facts, view["code_width"])
    counts = {report: violators(folder / report) for report in ("max_slew.rpt", "max_capacitance.rpt")}
    if any(counts.values()):
        out.gap(label, "electrical", ", ".join(f"{report} {count} violators" for report, count in counts.items()))
    else:
        out.item("electrical", "max_slew.rpt and max_capacitance.rpt list no violator")


def liberty_section(out, views):
    out.line()
    out.line(f"Views of {CELL} named in sta.tcl, read from the repository now")
    for path, view in views.items():
        pulse = ", ".join(f"{edge} {ns(value)}" for edge, value in view["pulse"].items()) or "none"
        out.line(f"  {path}")
        out.line(f"    pins          {', '.join(view['pins'])}")
        out.line(f"    ref_clk       min_period {ns(view['min_period']) if view['min_period'] else 'none'}, "
                 f"min_pulse_width {pulse}, max_transition "
                 f"{ps(view['max_transition']) if view['max_transition'] else 'none'} "
                 f"(library default_max_transition {ps(view['default_max_transition']) if view['default_max_transition'] else 'none'})")
        for name, (related, kind, first, last) in view["arcs"].items():
            out.line(f"    {name:<13} {kind} on {related}: {ps(first)} at the smallest slew and load, up to {ps(last)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default=str(ROOT / "build" / "signoff" / "rfc_top"),
                        help="sign-off folder of the top (default build/signoff/rfc_top)")
    parser.add_argument("-o", "--output", help="write the excerpt here instead of stdout")
    arguments = parser.parse_args()
    signoff = Path(arguments.signoff).resolve()
    out = Excerpt()

    out.line(f"Sensor {SENSOR} ({CELL}) at the top's sign-off: {signoff}")
    verdict = "report.json missing"
    if (signoff / "report.json").is_file():
        try:
            verdict = f"verdict {json.loads((signoff / 'report.json').read_text()).get('verdict')}"
        except json.JSONDecodeError:
            verdict = "report.json unreadable"
    out.line(f"Run: {verdict}; views {', '.join(f'{mode}/{corner}' for mode, corner in VIEWS)}")

    rtl, connections = gate_connections()
    if connections:
        out.line(f"Gate in {rtl.relative_to(ROOT)}: " + ", ".join(f".{port}({signal})" for port, signal in connections.items()))
    else:
        out.gaps.append(f"rtl: no clock_gate {GATE} in {rtl}")
        out.line(f"Gate: NOT SHOWN: no clock_gate {GATE} in {rtl}")

    loaded = []
    views = {}
    for mode, corner in VIEWS:
        folder = signoff / "timing" / mode / corner
        try:
            facts = Facts(folder / "sta.tsv")
            path = liberty_path(folder / "sta.tcl")
            if path not in views:
                views[path] = sensor_view(path)
            loaded.append((mode, corner, views[path], facts))
        except Unreadable as error:
            out.line()
            out.line(f"{mode}/{corner}")
            out.error(f"{mode}/{corner}", str(error))

    if views:
        liberty_section(out, views)
    for mode, corner, view, facts in loaded:
        try:
            view_section(out, signoff, mode, corner, view, facts, connections)
        except Unreadable as error:
            out.error(f"{mode}/{corner}", str(error))

    out.line()
    out.line(f"Shown: {out.shown} items")
    for gap in out.gaps:
        out.line(f"Not shown: {gap}")
    for error in out.errors:
        out.line(f"Cannot read: {error}")
    if out.errors:
        status, verdict = 2, f"EXCERPT FAILED: {len(out.errors)} inputs unreadable, {len(out.gaps)} items not shown"
    elif out.gaps:
        status, verdict = 1, f"EXCERPT INCOMPLETE: {len(out.gaps)} items not shown by the reports"
    else:
        status, verdict = 0, "EXCERPT COMPLETE: every item is shown by the reports"
    out.line(verdict)

    text = "\n".join(out.lines) + "\n"
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(text)
        print(verdict, file=sys.stderr)
    else:
        sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
