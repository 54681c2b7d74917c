#!/usr/bin/env python3
"""Write the [frozen] table of an ECO's sign-off configuration from the patch stage's list
of removed cells, the logic that the patch left driving nothing. Fillers need no entry:
the final fill places fillers of the same names again, and sign-off fails an entry that
matches no change."""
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
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    logic = names(arguments.logic)
    lines = [
        "# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO's stages; do not edit",
        "[frozen]",
        f'start = "{arguments.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
        f"# {len(logic)} cells of the old cones, left driving nothing by the patch",
        "except = [",
    ]
    lines += [f"  {quoted(name)}," for name in logic]
    lines += [
        "]",
        'reason = "the old fan-in cones of the changed registers and of the slices\' hold pins drive nothing once '
        'the patch is in and are removed"',
    ]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(logic)} logic cells excepted")


if __name__ == "__main__":
    main()
