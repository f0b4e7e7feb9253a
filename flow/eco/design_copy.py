#!/usr/bin/env python3
"""Point the copied design files at the copied sources of release 1.1."""
import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/")


def moved(path, source):
    if path.startswith(COPIED) or path in ("rtl", "tb"):
        return os.path.join(source, path)
    return path


def rewrite(design, source):
    for key in ("files", "inc"):
        design[key] = [moved(path, source) for path in design.get(key) or []]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc"):
            bench[key] = [moved(path, source) for path in bench.get(key) or []]
    for macro in design.get("macros") or []:
        if macro.get("model"):
            macro["model"] = moved(macro["model"], source)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("designs", nargs="+", help="design files, as named in the project")
    args = parser.parse_args()
    for name in args.designs:
        path = os.path.join(args.source, name)
        with open(path) as stream:
            design = json.load(stream)
        rewrite(design, args.source)
        for entry in design["files"] + design["bench"]["files"]:
            if not os.path.isfile(entry):
                sys.exit("design copy %s names a missing file: %s" % (path, entry))
        with open(path, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print("eco: %s names the sources in %s" % (path, args.source))


if __name__ == "__main__":
    main()
