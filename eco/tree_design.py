#!/usr/bin/env python3
"""Writes the design file of a patched copy of the sources, with every path relative to the project's root."""

import json
import os
import sys


def main():
    source, tree = sys.argv[1], sys.argv[2]
    prefix = os.path.relpath(tree)
    design = json.load(open(source))
    bench = design["bench"]

    def moved(path):
        return os.path.join(prefix, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # the bench opens tests/cases/NAME from the root, so each run names its case by a path from there
    cases = os.path.relpath(os.path.join(tree, "tests", "cases"), os.path.join("tests", "cases"))
    runs = []
    for run in bench["plusargs"]:
        words = [f"+test={cases}/{word[len('+test='):]}" if word.startswith("+test=") else word for word in run.split()]
        runs.append(" ".join(words))
    bench["plusargs"] = runs

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not os.path.exists(path)]
    if missing:
        sys.exit("FAIL eco tree: the copy lacks " + ", ".join(missing))
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
