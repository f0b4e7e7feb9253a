#!/usr/bin/env python3
"""Write a bad copy of a level's hand-off folder: the SS Liberty view cut short and the GDS top cell renamed."""

import argparse
import os
import shutil

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the level's good hand-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    liberty = f"{args.level}_SS.lib"
    gds = f"{args.level}.gds"
    for name in os.listdir(args.views):
        if name not in (liberty, gds) and not name.startswith("README"):
            os.symlink(os.path.abspath(os.path.join(args.views, name)), os.path.join(args.out, name))

    # The Liberty view stops after 60% of its lines, inside a pin's group.
    lines = open(os.path.join(args.views, liberty)).read().splitlines(keepends=True)
    with open(os.path.join(args.out, liberty), "w") as out:
        out.writelines(lines[: len(lines) * 3 // 5])

    layout = db.Layout()
    layout.read(os.path.join(args.views, gds))
    layout.top_cell().name = f"{args.level}_final"
    layout.write(os.path.join(args.out, gds))
    print(f"bad views of {args.level} in {args.out}: {liberty} cut to {len(lines) * 3 // 5} of {len(lines)} lines, "
          f"top cell of {gds} named {args.level}_final")


if __name__ == "__main__":
    main()
