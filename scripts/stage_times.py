#!/usr/bin/env python3
"""Wall-clock time and peak memory of each stage of a build, from the .time files."""

import argparse
import datetime
import pathlib
import re
import sys

LINE = re.compile(r"^(\S+) ([0-9.]+) s ([0-9]+) kB$")


def read_times(folder):
    rows = []
    for path in sorted(folder.glob("*.time"), key=lambda p: p.stat().st_mtime):
        text = path.read_text().strip().splitlines()
        if not text:
            sys.exit(f"FAIL empty time file {path}")
        match = LINE.match(text[-1])
        if not match:
            sys.exit(f"FAIL unparsed line in {path}: {text[-1]}")
        rows.append((path.stat().st_mtime, folder.name, match.group(1), float(match.group(2)), int(match.group(3))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    for folder in args.folders:
        if not folder.is_dir():
            sys.exit(f"FAIL missing folder {folder}")
        found = read_times(folder)
        if not found:
            sys.exit(f"FAIL no .time files in {folder}")
        rows += found
    rows.sort()

    print(f"{'Folder':<12} {'Stage':<20} {'Ended (UTC)':<12} {'Wall (min)':>10} {'Peak (GB)':>10}")
    for ended, folder, stage, seconds, kilobytes in rows:
        clock = datetime.datetime.fromtimestamp(ended, datetime.timezone.utc).strftime("%H:%M")
        print(f"{folder:<12} {stage:<20} {clock:<12} {seconds / 60:>10.1f} {kilobytes / 1048576:>10.1f}")


if __name__ == "__main__":
    main()
