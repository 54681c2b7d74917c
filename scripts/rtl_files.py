#!/usr/bin/env python3
"""Print the RTL files that a level elaborates, packages first, one file per line."""
import argparse
import pathlib
import re


def source_text(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--stop", action="append", default=[],
                        help="module left out with everything below it (a hardened block)")
    arguments = parser.parse_args()

    # One module or package per file, named after it
    files = {path.stem: path for folder in arguments.folders for path in sorted(folder.glob("*.sv"))}
    words = {name: set(re.findall(r"\b\w+\b", source_text(path))) for name, path in files.items()}
    packages = {name for name, path in files.items()
                if re.search(rf"\bpackage\s+{name}\b", source_text(path))}

    order = []

    def visit(name):
        if name in order or name in arguments.stop or name not in files:
            return
        order.append(name)
        for other in sorted(words[name] & files.keys() - {name}):
            visit(other)

    visit(arguments.top)
    if arguments.top not in order:
        parser.error(f"no file defines {arguments.top}")

    # Packages ahead of the modules that import them
    ranked = sorted(order, key=lambda name: name not in packages)
    for name in ranked:
        print(files[name])


if __name__ == "__main__":
    main()
