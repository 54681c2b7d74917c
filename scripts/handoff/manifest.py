"""Manifest of a hand-off folder, from the row that each rule of flow/handoff.mk leaves
under .rows/ for the file it writes. A file without a row, or a row without its file, fails.
"""
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

COLUMNS = ["file", "level", "corner_or_mode", "made_by", "sha256", "commit", "note"]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # Untracked files count, because a script that made a view may be one of them
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return f"{head}-dirty" if status.strip() else head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--out", default="manifest.tsv")
    args = parser.parse_args()

    rows_folder = args.folder / ".rows"
    manifest = args.folder / args.out
    files = sorted(path.relative_to(args.folder) for path in args.folder.rglob("*")
                   if path.is_file() and rows_folder not in path.parents and path != manifest)
    rows = {path.relative_to(rows_folder): path for path in rows_folder.rglob("*") if path.is_file()}

    problems = [f"{name}: no row saying what made it" for name in files if name not in rows]
    problems += [f"{name}: row without its file" for name in sorted(rows) if name not in set(files)]
    entries = []
    for name in files:
        if name not in rows:
            continue
        fields = rows[name].read_text().rstrip("\n").split("\t")
        if len(fields) != 4 or not all(fields[:3]):
            problems.append(f"{name}: row {fields} is not level, corner or mode, made by, note")
            continue
        entries.append((name, fields))
    if problems:
        for problem in problems:
            print(f"FAIL manifest: {problem}")
        return 1

    revision = commit()
    with open(manifest, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for name, (level, corner, made_by, note) in entries:
            with open(args.folder / name, "rb") as data:
                digest = hashlib.file_digest(data, "sha256").hexdigest()
            out.write("\t".join([str(name), level, corner, made_by, digest, revision, note]) + "\n")
    print(f"Manifest {manifest}: {len(entries)} files at {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
