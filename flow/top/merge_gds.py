"""Stream the routed top DEF to GDS over the cells' layouts and the hardened blocks' GDS, then reopen and check it."""

import argparse
import fnmatch
import os
import sys
import tempfile

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block whose GDS has the top cell NAME")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="cells without layout that may stay empty, such as a memory with no GDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths count from the DEF's folder, so we give our own, in full.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Fence regions are placement data, and the kit has no layer for them.
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def cell_names(path):
    scratch = db.Layout()
    scratch.read(path)
    return {cell.name for cell in scratch.each_cell()}


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def macro_file(merged, name, path, library, scratch_dir):
    """Writes a copy of the block's GDS that adds nothing to the standard cells
    and renames its other cells, such as vias, after the block."""
    block = db.Layout()
    block.read(path)
    tops = [cell.name for cell in block.top_cells()]
    if tops != [name]:
        raise SystemExit(f"merge_gds: {path} has the top cells {tops}, expected [{name}]")
    if block.dbu != merged.dbu:
        raise SystemExit(f"merge_gds: {path} has a database unit of {block.dbu}, the top {merged.dbu}")
    for cell in list(block.each_cell()):
        if cell.name == name:
            continue
        if cell.name in library:
            cell.clear()
        else:
            cell.name = f"{name}__{cell.name}"
    copy = os.path.join(scratch_dir, f"{name}.gds")
    block.write(copy)
    return copy


def merge(def_layout, args):
    top = def_layout.top_cell()
    merged = db.Layout()
    merged.dbu = def_layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    library = set()
    for path in args.cells:
        library |= cell_names(path)
    macros = dict(item.split("=", 1) for item in args.macro)

    # LEF abstracts out. The vias that the DEF reader made are cells too, and
    # stay. A LEF macro with no layout given is a fault unless it may stay empty.
    placed = [merged.cell(index) for index in merged_top.called_cells()]
    abstracts = lef_macros(args.lef)
    faults = []
    outlines = {}
    for cell in placed:
        if (cell.name in abstracts and cell.name not in library and cell.name not in macros
                and not allowed(cell.name, args.allow_empty)):
            faults.append(f"no layout for {cell.name}, which has only its LEF abstract")
        if cell.name in macros:
            outlines[cell.name] = cell.dbbox()
        if cell.name in library or cell.name in macros or allowed(cell.name, args.allow_empty):
            cell.clear()

    for path in args.cells:
        merged.read(path)
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as scratch_dir:
        for name, path in macros.items():
            if name not in outlines:
                raise SystemExit(f"merge_gds: the DEF places no {name}")
            merged.read(macro_file(merged, name, path, library, scratch_dir))

    for index in list(merged.top_cells()):
        if index.name != top.name:
            index.prune_cell()

    # The abstract that the DEF reader made has an outline only where the
    # technology maps the LEF's shapes, so an empty one is not checked.
    for name, outline in outlines.items():
        box = merged.cell(merged.cell_by_name(name)).dbbox()
        if box.empty():
            faults.append(f"{name}: no layout in its GDS")
        elif not outline.empty() and not (box.contains(outline.p1) and box.contains(outline.p2)):
            faults.append(f"{name}: GDS extent {box} does not cover its LEF outline {outline}")
    return merged, faults


def allowed(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check(path, def_layout, patterns):
    layout = db.Layout()
    layout.read(path)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    top_name = def_layout.top_cell().name
    if tops != [top_name]:
        faults.append(f"top cells {tops}, expected [{top_name}]")
        return faults, None
    top = layout.top_cell()
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    unexpected = [name for name in empty if not allowed(name, patterns)]
    if unexpected:
        faults.append(f"{len(unexpected)} cells without layout, such as {unexpected[0]}")
    instances = sum(1 for _ in top.each_inst())
    expected = sum(1 for _ in def_layout.top_cell().each_inst())
    if instances != expected:
        faults.append(f"{instances} instances in the GDS, {expected} in the DEF")
    box = top.dbbox()
    def_box = def_layout.top_cell().dbbox()
    if not (box.left <= def_box.left + 1e-3 and box.bottom <= def_box.bottom + 1e-3
            and box.right >= def_box.right - 1e-3 and box.top >= def_box.top - 1e-3):
        faults.append(f"GDS extent {box} does not cover the DEF's {def_box}")
    summary = (f"{instances} instances of {len(list(top.called_cells()))} cells, "
               f"extent {box.width():.3f} x {box.height():.3f} um, empty by choice: {' '.join(empty) or 'none'}")
    return faults, summary


def main():
    args = parse_args()
    def_layout = read_def(args)
    merged, faults = merge(def_layout, args)
    for fault in faults:
        print(f"merge_gds: {fault}")
    if faults:
        return 1
    merged.write(args.out)

    faults, summary = check(args.out, def_layout, args.allow_empty)
    for fault in faults:
        print(f"merge_gds: {fault}")
    if faults:
        return 1
    print(f"merge_gds: {args.out}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
