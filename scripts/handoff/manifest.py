"""Manifest of a hand-off folder, from the row that each rule of flow/handoff.mk leaves
under .rows/ for the file it writes. A file without a row, or a row without its file, fails.
Each file carries the release of its level's views, and a file made from several levels
that of the latest of them.
"""
import argparse
import hashlib
import subprocess
import sys
from collections import Counter
from pathlib import Path

COLUMNS = ["file", "release", "level", "corner_or_mode", "made_by", "sha256", "commit", "note"]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # Untracked files count, because a script that made a view may be one of them
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return f"{head}-dirty" if status.strip() else head


def release_of(level, releases):
    levels = [word for word in level.split() if word != "and"]
    missing = [name for name in levels if name not in releases]
    if missing:
        raise KeyError(f"no release given for {', '.join(missing)}")
    return max((releases[name] for name in levels), key=lambda text: tuple(int(part) for part in text.split(".")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--out", default="manifest.tsv")
    parser.add_argument("--release", action="append", required=True, metavar="LEVEL=RELEASE",
                        help="release of a level's views, for example rfc_top=1.2")
    parser.add_argument("--exclude", action="append", default=[], type=Path,
                        help="a hand-off folder inside this one, with a manifest of its own")
    args = parser.parse_args()
    releases = dict(pair.split("=", 1) for pair in args.release)

    rows_folder = args.folder / ".rows"
    manifest = args.folder / args.out
    skipped = [rows_folder, *args.exclude]
    files = sorted(path.relative_to(args.folder) for path in args.folder.rglob("*")
                   if path.is_file() and path != manifest and not any(folder in path.parents for folder in skipped))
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
        try:
            release = release_of(fields[0], releases)
        except KeyError as error:
            problems.append(f"{name}: {error.args[0]}")
            continue
        entries.append((name, [release, *fields]))
    if problems:
        for problem in problems:
            print(f"FAIL manifest: {problem}")
        return 1

    revision = commit()
    with open(manifest, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for name, (release, level, corner, made_by, note) in entries:
            with open(args.folder / name, "rb") as data:
                digest = hashlib.file_digest(data, "sha256").hexdigest()
            out.write("\t".join([str(name), release, level, corner, made_by, digest, revision, note]) + "\n")
    counts = ", ".join(f"{count} of release {release}" for release, count in
                       sorted(Counter(fields[0] for _, fields in entries).items()))
    print(f"Manifest {manifest}: {len(entries)} files at {revision} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
