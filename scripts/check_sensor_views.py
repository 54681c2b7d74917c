#!/usr/bin/env python3
"""Hold the thermal and droop sensor's LEF, Liberty and model to its datasheet."""
import argparse
import re
import sys
from pathlib import Path

SIZE_UM = 25.0
SIGNAL_PINS = {"core_clk": "input", "ref_clk": "input", "alarm": "output"}
SIGNAL_PINS.update({f"temp_code[{bit}]": "output" for bit in range(10)})
SUPPLY_PINS = {"VDD_SENSOR": "POWER", "VSS": "GROUND"}
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6"]
SS_ARCS = {"alarm": ("core_clk", 150.0), "temp_code": ("ref_clk", 2000.0)}
REF_MIN_PERIOD_PS = 20000.0
SUPPLY_MA = 3.0


def parse_lef(text):
    macro = re.search(r"MACRO\s+thermal_droop_sensor\b(.*?)END\s+thermal_droop_sensor", text, re.S)
    if not macro:
        return None
    body = macro.group(1)
    view = {"class": None, "size": None, "pins": {}, "obstructed": set()}
    found = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    view["class"] = found.group(1) if found else None
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    view["size"] = (float(found.group(1)), float(found.group(2))) if found else None
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set(re.findall(r"LAYER\s+(\w+)", pin))
        view["pins"][name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
        }
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        view["obstructed"] = set(re.findall(r"LAYER\s+(\w+)", obs.group(1)))
    return view


def liberty_groups(text):
    """Nested (kind, argument, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, argument):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, argument, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values[0] if values else ""))
                else:
                    attributes[name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
        return (kind, argument, attributes, children)

    start = tokens.index("{")
    kind, argument = tokens[0], tokens[2].strip('"')
    position = start + 1
    return group(kind, argument)


def parse_lib(text):
    library = liberty_groups(text)
    cells = [c for c in library[3] if c[0] == "cell" and c[1] == "thermal_droop_sensor"]
    if not cells:
        return None
    cell = cells[0]
    view = {
        "time_unit": library[2].get("time_unit"),
        "voltage": float(library[2].get("nom_voltage", "0")),
        "pins": {},
        "arcs": {},
        "min_period": {},
        "leakage_pw": float(cell[2].get("cell_leakage_power", "0")),
        "pg_pins": {c[1] for c in cell[3] if c[0] == "pg_pin"},
    }
    for child in cell[3]:
        if child[0] not in ("pin", "bus"):
            continue
        name, attributes = child[1], child[2]
        direction = attributes.get("direction")
        if child[0] == "bus":
            for bit in range(10):
                view["pins"][f"{name}[{bit}]"] = direction
        else:
            view["pins"][name] = direction
        if "min_period" in attributes:
            view["min_period"][name] = float(attributes["min_period"])
        for timing in (c for c in child[3] if c[0] == "timing"):
            if timing[2].get("timing_type") != "rising_edge":
                continue
            for table in (c for c in timing[3] if c[0] in ("cell_rise", "cell_fall")):
                first = float(table[2]["values"][0].split(",")[0])
                view["arcs"].setdefault(name, []).append((timing[2].get("related_pin"), first))
    return view


def parse_model(text):
    header = re.search(r"module\s+thermal_droop_sensor\b.*?\((.*?)\)\s*;", text, re.S)
    if not header:
        return None
    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output)\s+(?:wire|logic|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+?)(?=,\s*(?:input|output)|$)",
            header.group(1), re.S):
        for name in (n.strip() for n in names.split(",") if n.strip()):
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check(lef_path, lib_paths, model_path):
    faults = []

    lef = parse_lef(lef_path.read_text()) if lef_path.exists() else None
    if lef is None:
        return [f"{lef_path}: no macro thermal_droop_sensor"]
    if lef["class"] != "BLOCK":
        faults.append(f"LEF class is {lef['class']}, not BLOCK")
    if lef["size"] != (SIZE_UM, SIZE_UM):
        faults.append(f"LEF size is {lef['size']}, not {SIZE_UM} x {SIZE_UM} um")
    for layer in OBSTRUCTED:
        if layer not in lef["obstructed"]:
            faults.append(f"LEF has no obstruction on {layer}")
    for name, direction in SIGNAL_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"LEF lacks pin {name}")
        elif pin["direction"] != direction:
            faults.append(f"LEF pin {name} is {pin['direction']}, not {direction}")
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use or pin["layers"] != {"M6"}:
            faults.append(f"LEF supply pin {name} must be {use} on M6 alone")
    extra = set(lef["pins"]) - set(SIGNAL_PINS) - set(SUPPLY_PINS)
    if extra:
        faults.append(f"LEF has pins the datasheet lacks: {sorted(extra)}")

    for corner, path in lib_paths.items():
        lib = parse_lib(path.read_text()) if path.exists() else None
        if lib is None:
            faults.append(f"{path}: no cell thermal_droop_sensor")
            continue
        if lib["time_unit"] != "1ps":
            faults.append(f"{path.name}: time unit {lib['time_unit']}, the kit's is 1ps")
        if lib["pins"] != SIGNAL_PINS:
            faults.append(f"{path.name}: pins {lib['pins']} differ from the LEF's")
        if lib["pg_pins"] != set(SUPPLY_PINS):
            faults.append(f"{path.name}: supply pins {sorted(lib['pg_pins'])}")
        if lib["min_period"].get("ref_clk") != REF_MIN_PERIOD_PS:
            faults.append(f"{path.name}: ref_clk min_period is not {REF_MIN_PERIOD_PS:.0f} ps")
        expected_pw = SUPPLY_MA * 1e-3 * lib["voltage"] * 1e12
        if abs(lib["leakage_pw"] - expected_pw) > 0.01 * expected_pw:
            faults.append(f"{path.name}: leakage {lib['leakage_pw']:.3g} pW is not 3 mA at {lib['voltage']} V")
        for pin, (related, delay) in SS_ARCS.items():
            arcs = lib["arcs"].get(pin, [])
            if not arcs or any(r != related for r, _ in arcs):
                faults.append(f"{path.name}: {pin} needs a rising_edge arc from {related}")
            elif corner == "ss" and any(abs(d - delay) > 0.5 for _, d in arcs):
                faults.append(f"{path.name}: {pin} launches at {[d for _, d in arcs]} ps, not {delay:.0f}")

    model = parse_model(model_path.read_text()) if model_path.exists() else None
    if model is None:
        faults.append(f"{model_path}: no module thermal_droop_sensor")
    elif model != SIGNAL_PINS:
        faults.append(f"model ports {model} differ from the LEF's")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, default=Path("views/thermal_droop_sensor.lef"))
    parser.add_argument("--lib-dir", type=Path, default=Path("views"))
    parser.add_argument("--model", type=Path, default=Path("views/thermal_droop_sensor.sv"))
    args = parser.parse_args()
    libs = {c: args.lib_dir / f"thermal_droop_sensor_{c}.lib" for c in ("ss", "tt", "ff")}
    faults = check(args.lef, libs, args.model)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"sensor views: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
