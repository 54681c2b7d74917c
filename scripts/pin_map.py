#!/usr/bin/env python3
"""Pin map of a placed DEF by edge, port group and layer, as a reStructuredText table."""
import argparse
import collections
import re
import sys
from pathlib import Path

GROUPS = [
    (r"^(north|south)\d_", lambda found: found.group(0) + "*"),
    (r"_clk$", lambda found: "*_clk"),
    (r"_rst_n$", lambda found: "*_rst_n"),
    (r"^csr_", lambda found: "csr_*"),
]
EDGES = ["north", "south", "west", "east"]


class Unreadable(Exception):
    pass


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    box = [int(value) / dbu for value in die.groups()]

    entries = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        raise Unreadable(f"{path}: PINS says {pins.group(1)}, found {len(entries)}")
    ports = []
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (use and shapes and place):
            raise Unreadable(f"{path}: pin {name} has no use, shape or placement")
        if place.group(3) != "N":
            raise Unreadable(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        origin = [int(place.group(1)), int(place.group(2))]
        centres = [((origin[0] + (int(x0) + int(x1)) / 2) / dbu, (origin[1] + (int(y0) + int(y1)) / 2) / dbu)
                   for _, x0, y0, x1, y1 in shapes]
        ports.append({"name": name, "use": use.group(1), "layers": [shape[0] for shape in shapes],
                      "centres": centres})
    return box, ports


def edge_of(centre, box):
    x, y = centre
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise Unreadable(f"pin at ({x:.3f}, {y:.3f}) lies {distances[edge]:.3f} um from the nearest edge")
    return edge


def group_of(name):
    bus = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in GROUPS:
        found = re.search(pattern, bus)
        if found:
            return label(found)
    return bus


def table(box, ports):
    rows = collections.OrderedDict()
    supplies = []
    for port in ports:
        if port["use"] in ("POWER", "GROUND"):
            supplies.append(port)
            continue
        if len(port["centres"]) != 1:
            raise Unreadable(f"signal pin {port['name']} has {len(port['centres'])} shapes")
        centre = port["centres"][0]
        edge = edge_of(centre, box)
        along = centre[0] if edge in ("north", "south") else centre[1]
        row = rows.setdefault((edge, group_of(port["name"])), {"layers": collections.Counter(), "along": []})
        row["layers"][port["layers"][0]] += 1
        row["along"].append(along)

    header = ["Edge", "Ports", "Layers", "Count", "Span (um)"]
    rows_out = []
    ordered = sorted(rows.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["along"])))
    totals = collections.Counter()
    for (edge, group), row in ordered:
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(row["layers"].items()))
        low, high = min(row["along"]), max(row["along"])
        span = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
        rows_out.append([edge, f"``{group}``", layers, str(len(row["along"])), span])
        totals[edge] += len(row["along"])
    for port in sorted(supplies, key=lambda port: port["name"]):
        xs = [x for x, _ in port["centres"]]
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(collections.Counter(port["layers"]).items()))
        rows_out.append(["top", f"``{port['name']}`` straps", layers, str(len(xs)),
                         f"x {min(xs):.3f} to {max(xs):.3f}"])

    # Simple table, one line a row
    widths = [max(len(line[column]) for line in [header] + rows_out) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    lines = [rule, line(header), rule] + [line(cells) for cells in rows_out] + [rule]
    summary = ", ".join(f"{edge} {totals[edge]}" for edge in EDGES if totals[edge])
    return "\n".join(lines), summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()
    try:
        box, ports = read_def(args.def_file)
        text, summary = table(box, ports)
    except (OSError, Unreadable) as error:
        print(f"FAIL pin map: {error}", file=sys.stderr)
        return 1
    print(f"Die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, {len(ports)} pins ({summary})")
    print()
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
