#!/usr/bin/env python3
"""Point a copy's design files at that copy's sources in place of another copy's."""
import argparse
import json
import os
import sys


def moved(path, source, copy):
    if path == source or path.startswith(source + "/"):
        return copy + path[len(source):]
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="source", required=True, help="folder of the copy that the files name")
    parser.add_argument("--to", required=True, help="folder of the new copy")
    parser.add_argument("designs", nargs="+", help="design files, as named in the project")
    args = parser.parse_args()

    for name in args.designs:
        path = os.path.join(args.to, name)
        with open(path) as stream:
            design = json.load(stream)
        for key in ("files", "inc"):
            design[key] = [moved(entry, args.source, args.to) for entry in design.get(key) or []]
            design["bench"][key] = [moved(entry, args.source, args.to) for entry in design["bench"].get(key) or []]
        for macro in design.get("macros") or []:
            if macro.get("model"):
                macro["model"] = moved(macro["model"], args.source, args.to)
        for entry in design["files"] + design["bench"]["files"]:
            if not os.path.isfile(entry):
                sys.exit("design copy %s names a missing file: %s" % (path, entry))
            if entry.startswith(args.source + "/"):
                sys.exit("design copy %s still names the old copy: %s" % (path, entry))
        with open(path, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print("low power: %s names the sources in %s" % (path, args.to))


if __name__ == "__main__":
    main()
