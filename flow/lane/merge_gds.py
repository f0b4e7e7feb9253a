"""Stream a routed DEF out to GDS over the cells' own layouts, then reopen and check the result."""

import argparse
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The LEF paths in the technology file count from the DEF's folder, so we give our own.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # Fence regions are placement data, and the kit has no layer for them.
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def merge(def_layout, cell_files):
    top = def_layout.top_cell()
    merged = db.Layout()
    merged.dbu = def_layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # LEF abstracts out, cell layouts in by name. The vias that the DEF
    # reader made are cells too, and stay.
    library = set()
    for path in cell_files:
        scratch = db.Layout()
        scratch.read(path)
        library.update(cell.name for cell in scratch.each_cell())
    placed = [merged.cell(index) for index in merged_top.called_cells()]
    for cell in placed:
        if cell.name in library:
            cell.clear()
    for path in cell_files:
        merged.read(path)

    for index in list(merged.top_cells()):
        if index.name != top.name:
            index.prune_cell()
    empty = sorted(cell.name for cell in placed if cell.is_empty())
    return merged, empty


def check(path, def_layout):
    layout = db.Layout()
    layout.read(path)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    top_name = def_layout.top_cell().name
    if tops != [top_name]:
        faults.append(f"top cells {tops}, expected [{top_name}]")
        return faults, None
    top = layout.top_cell()
    empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    if empty:
        faults.append(f"{len(empty)} cells without layout, such as {empty[0]}")
    instances = sum(1 for _ in top.each_inst())
    expected = sum(1 for _ in def_layout.top_cell().each_inst())
    if instances != expected:
        faults.append(f"{instances} instances in the GDS, {expected} in the DEF")
    box = top.dbbox()
    def_box = def_layout.top_cell().dbbox()
    if not (box.left <= def_box.left + 1e-3 and box.bottom <= def_box.bottom + 1e-3
            and box.right >= def_box.right - 1e-3 and box.top >= def_box.top - 1e-3):
        faults.append(f"GDS extent {box} does not cover the DEF's {def_box}")
    summary = f"{instances} instances of {len(list(top.called_cells()))} cells, extent {box.width():.3f} x {box.height():.3f} um"
    return faults, summary


def main():
    args = parse_args()
    def_layout = read_def(args)
    merged, empty = merge(def_layout, args.cells)
    if empty:
        print(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")
        return 1
    merged.write(args.out)

    faults, summary = check(args.out, def_layout)
    for fault in faults:
        print(f"merge_gds: {fault}")
    if faults:
        return 1
    print(f"merge_gds: {args.out}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
