#!/usr/bin/env python3
"""Count the cells of a mapped netlist by kind and threshold voltage."""
import argparse
import collections
import pathlib
import re

VOLTAGES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def kind(cell):
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "sequential"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    arguments = parser.parse_args()

    kinds = collections.Counter()
    voltages = collections.Counter()
    macros = collections.Counter()
    text = arguments.netlist.read_text()
    for cell in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M):
        found = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", cell)
        if cell == "module":
            continue
        if not found:
            macros[cell] += 1
            continue
        kinds[kind(cell)] += 1
        if kind(cell) != "physical":
            voltages[VOLTAGES[found.group(1)]] += 1

    cells = sum(voltages.values())
    print(f"cells {cells}")
    print(f"cells without buffers and ties {cells - kinds['buffer'] - kinds['tie']}")
    for name in ("sequential", "logic", "buffer", "tie", "physical"):
        print(f"{name} {kinds[name]}")
    for name in VOLTAGES.values():
        print(f"{name} {voltages[name]} {100 * voltages[name] / max(cells, 1):.1f}%")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")


if __name__ == "__main__":
    main()
