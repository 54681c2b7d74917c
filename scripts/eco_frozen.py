#!/usr/bin/env python3
"""Write the [frozen] table of an ECO's sign-off configuration from its stages' lists of
removed cells: the logic that the patch left driving nothing, and the fillers under new
cells."""
import argparse
import pathlib


def names(path):
    return [line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--logic", required=True, help="dead logic removed by the patch")
    parser.add_argument("--fillers", required=True, action="append", help="fillers removed under new cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    logic = names(arguments.logic)
    fillers = sorted(name for path in arguments.fillers for name in names(path))
    lines = [
        "# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO's stages; do not edit",
        "[frozen]",
        f'start = "{arguments.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
        f"# {len(logic)} cells of the old cones, left driving nothing by the patch, then {len(fillers)} fillers",
        "except = [",
    ]
    lines += [f"  {quoted(name)}," for name in logic + fillers]
    lines += [
        "]",
        'reason = "the old fan-in cones of the changed registers and of the slices\' hold pins drive nothing once '
        'the patch is in and are removed; fillers give way to the new cells"',
    ]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(logic)} logic cells and {len(fillers)} fillers excepted")


if __name__ == "__main__":
    main()
