#!/usr/bin/env python3
"""Write the 1,100 MHz grade's design files from release 1.1's copies.

The grade keeps release 1.1's bench and run list. Its design files name the grade's
copy of the sources, the grade's clock periods and the grade's own case folder.
"""
import argparse
import json
import os
import sys


def moved(path, source, copy):
    if path == source or path.startswith(source + "/"):
        return copy + path[len(source):]
    return path


def grade(design, source, copy, core_ns, adc_ns, case_root, sdc_map):
    flow = design.get("flow") or {}
    flow["sdc"] = [sdc_map.get(path, path) for path in flow.get("sdc") or []]
    for key in ("files", "inc"):
        design[key] = [moved(path, source, copy) for path in design.get(key) or []]
    for key in ("files", "inc"):
        design["bench"][key] = [moved(path, source, copy) for path in design["bench"].get(key) or []]
    for macro in design.get("macros") or []:
        if macro.get("model"):
            macro["model"] = moved(macro["model"], source, copy)
    for clock in design["clocks"]:
        period = core_ns if clock["port"] == "clk_core" else adc_ns
        if not (clock["port"] == "clk_core" or clock["port"].startswith("clk_adc")):
            sys.exit("design file names a clock that the grade does not know: %s" % clock["port"])
        clock["period_ns"] = period
        clock["target_ns"] = period
    bench = design["bench"]
    runs = bench["plusargs"]
    if any("+case_root=" in run for run in runs):
        sys.exit("design file already sends its runs to a case folder")
    bench["plusargs"] = ["%s +case_root=%s" % (run, case_root) for run in runs]
    bench["data"] = [case_root]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="source", required=True, help="folder of release 1.1's copy")
    parser.add_argument("--to", required=True, help="folder of the grade's copy")
    parser.add_argument("--core-ns", type=float, required=True)
    parser.add_argument("--adc-ns", type=float, required=True)
    parser.add_argument("--case-root", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="OLD=NEW",
                        help="a constraint file of release 1.1 and the grade's own in its place")
    parser.add_argument("designs", nargs="+", help="design files, as named in the project")
    args = parser.parse_args()

    sdc_map = dict(pair.split("=", 1) for pair in args.sdc)
    for path in sdc_map.values():
        if not os.path.isfile(path):
            sys.exit("no constraint file %s" % path)
    if not os.path.isdir(args.case_root):
        sys.exit("no case folder %s" % args.case_root)
    for name in args.designs:
        with open(os.path.join(args.source, name)) as stream:
            design = json.load(stream)
        grade(design, args.source, args.to, args.core_ns, args.adc_ns, args.case_root, sdc_map)
        for entry in design["files"] + design["bench"]["files"]:
            if not os.path.isfile(entry):
                sys.exit("grade design %s names a missing file: %s" % (name, entry))
        path = os.path.join(args.to, name)
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print("grade: %s runs at %.3f / %.3f ns on %s" % (path, args.core_ns, args.adc_ns, args.case_root))


if __name__ == "__main__":
    main()
