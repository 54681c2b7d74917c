"""Check that sign-off passed on exactly the files that the hand-off is made from: every
report (report.json) must say PASS, and every file named must be an input of one, with
the sha256 that it recorded.
"""
import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="a sign-off report.json")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    problems = []
    recorded = {}
    for report in args.report:
        with open(report) as text:
            found = json.load(text)
        verdict = found.get("verdict")
        print(f"{report}: {found.get('name', '?')} verdict {verdict}, release {found.get('release')}")
        if verdict != "PASS":
            problems.append(f"{report} says {verdict}")
        for name, digest in found.get("inputs", {}).items():
            recorded.setdefault(os.path.realpath(name), []).append((report, digest))

    for name in args.files:
        with open(name, "rb") as data:
            digest = hashlib.file_digest(data, "sha256").hexdigest()
        records = recorded.get(os.path.realpath(name), [])
        if not records:
            problems.append(f"{name} is no input of any sign-off report")
        for report, signed in records:
            state = "as signed" if signed == digest else "CHANGED since sign-off"
            print(f"  {name} {digest[:16]} {state} ({os.path.basename(os.path.dirname(report))})")
            if signed != digest:
                problems.append(f"{name} differs from the file {report} signed off")

    for problem in problems:
        print(f"FAIL signed inputs: {problem}")
    if not problems:
        print(f"PASS signed inputs: {len(args.files)} files as sign-off read them")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
