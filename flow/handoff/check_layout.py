"""Read a level's hand-off GDS and LEF back in KLayout and check that they describe the same block."""

# Run as: klayout -b -r check_layout.py -rd gds=G -rd lef=L -rd cell=C -rd tech=T.lyt -rd layers=T.lyp
#         [-rd allow_empty=GLOB,GLOB]

import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOLERANCE_UM = 0.001


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"FAIL input: -rd {name}=... is not given")
        sys.exit(1)
    return value


def lefdef_layer_map(tech_path):
    """Layer names of the platform's LEF/DEF map, such as M5.PIN, by (layer, datatype)."""
    text = open(tech_path).read()
    names = {}
    for block in re.findall(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", block):
            names[(int(layer), int(datatype))] = name
    return names


def known_layers(properties_path):
    """Every (layer, datatype) that the platform's layer table names, with its name there."""
    known = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            known[(int(source.group(1)), int(source.group(2)))] = name.strip()
    return known


def used_layers(layout, top):
    """Layers with a shape anywhere under the top cell, with the first cell that carries each."""
    cells = [top.cell_index()] + list(top.called_cells())
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell_index in cells:
            if not layout.cell(cell_index).shapes(index).is_empty():
                used[(info.layer, info.datatype)] = layout.cell(cell_index).name
                break
    return used


def top_texts(layout, top, names):
    """Texts of the top cell on the label layers, as {(text, metal)}."""
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if not name.endswith(".LABEL"):
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                found.add((shape.text_string, name.split(".")[0]))
    return found


def own_box(cell, index, dbu):
    """Bounding box of the cell's own shapes on one layer, without its children's."""
    box = db.Box()
    for shape in cell.shapes(index).each():
        box += shape.bbox()
    return box.to_dtype(dbu)


def read_lef(path, cell_name):
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(cell_name)
    if cell is None:
        return None
    metals = set()
    pins = set()
    outline = None
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        if name == "OUTLINE":
            outline = own_box(cell, index, layout.dbu)
            continue
        layer, _, kind = name.partition(".")
        if re.fullmatch(r"M\d+", layer) and kind in ("PIN", "OBS"):
            metals.add(layer)
        if kind == "LABEL":
            pins.update((shape.text_string, layer) for shape in shapes.each() if shape.is_text())
    return {"outline": outline, "metals": metals, "pins": pins}


def main():
    gds_path = setting("gds")
    lef_path = setting("lef")
    cell_name = setting("cell")
    tech_path = setting("tech")
    properties_path = setting("layers")
    allow_empty = [glob for glob in setting("allow_empty", "").split(",") if glob]

    for path in (gds_path, lef_path, tech_path, properties_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL input: no file at {path}")
            sys.exit(1)
    names = lefdef_layer_map(tech_path)
    known = known_layers(properties_path)
    if not names or not known:
        print(f"FAIL input: no layer names in {tech_path} or {properties_path}")
        sys.exit(1)

    failures = 0

    def report(passed, what, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {what}: {text}")
        if not passed:
            failures += 1

    # LEF
    try:
        lef = read_lef(lef_path, cell_name)
    except RuntimeError as error:
        print(f"FAIL lef: {os.path.basename(lef_path)} unreadable: {str(error).splitlines()[0]}")
        sys.exit(1)
    if lef is None or lef["outline"] is None:
        print(f"FAIL lef: no macro {cell_name} with a SIZE in {os.path.basename(lef_path)}")
        sys.exit(1)
    width, height = lef["outline"].width(), lef["outline"].height()
    report(True, "lef", f"{os.path.basename(lef_path)}, macro {cell_name}, SIZE {width:.3f} BY {height:.3f}, "
           f"{len(lef['pins'])} pins, metals {' '.join(sorted(lef['metals']))}")

    # GDS top cell
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"FAIL gds: {os.path.basename(gds_path)} unreadable: {str(error).splitlines()[0]}")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [cell_name]:
        print(f"FAIL gds top cell: {os.path.basename(gds_path)} has top cells {tops}, expected [{cell_name}]")
        sys.exit(1)
    top = layout.top_cell()
    report(True, "gds top cell", f"{os.path.basename(gds_path)}, top cell {cell_name}, "
           f"{len(list(top.called_cells()))} cells below it")

    # size against the LEF
    die_layer = layout.find_layer(235, 0)
    die = None
    if die_layer is not None and not top.shapes(die_layer).is_empty():
        die = own_box(top, die_layer, layout.dbu)
    extent = top.dbbox()
    if die is None:
        report(False, "gds size", "no die area (DIEAREA 235/0) in the top cell")
    else:
        same = (abs(die.left - lef["outline"].left) <= TOLERANCE_UM and abs(die.bottom - lef["outline"].bottom) <= TOLERANCE_UM
                and abs(die.width() - width) <= TOLERANCE_UM and abs(die.height() - height) <= TOLERANCE_UM)
        inside = (extent.left >= die.left - TOLERANCE_UM and extent.bottom >= die.bottom - TOLERANCE_UM
                  and extent.right <= die.right + TOLERANCE_UM and extent.top <= die.top + TOLERANCE_UM)
        report(same and inside, "gds size",
               f"die {die.width():.3f} x {die.height():.3f} at ({die.left:.3f}, {die.bottom:.3f}), "
               f"LEF {width:.3f} x {height:.3f}, shapes within {extent}")

    # layers
    used = used_layers(layout, top)
    unknown = sorted(key for key in used if key not in known)
    listed = ", ".join(f"{key[0]}/{key[1]} {names.get(key) or known.get(key, 'unnamed')}" for key in sorted(used))
    report(not unknown, "gds layers", f"{len(used)} present ({listed})" + (
        "; not in the platform's layer table: " + ", ".join(f"{layer}/{datatype} (in {used[(layer, datatype)]})"
                                                            for layer, datatype in unknown) if unknown else ""))
    metals = {names[key] for key in used if key in names and re.fullmatch(r"M\d+", names[key])}
    report(metals == lef["metals"], "gds metals",
           f"GDS {' '.join(sorted(metals))}, LEF {' '.join(sorted(lef['metals']))}")

    # pins
    texts = top_texts(layout, top, names)
    missing = sorted(lef["pins"] - texts)
    extra = sorted(texts - lef["pins"])
    report(not missing and not extra, "gds pins",
           f"{len(texts)} labels, {len(lef['pins'])} LEF pins" +
           (f"; {len(missing)} LEF pins without a label, such as {missing[0][0]} on {missing[0][1]}" if missing else "") +
           (f"; {len(extra)} labels without a LEF pin, such as {extra[0][0]} on {extra[0][1]}" if extra else ""))

    # cells without layout
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, glob) for glob in allow_empty)]
    report(not unexpected, "gds cells",
           f"{len(empty)} without layout" + (f" ({', '.join(empty)}, allowed by name)" if empty and not unexpected else "") +
           (f", such as {unexpected[0]}" if unexpected else ""))

    sys.exit(1 if failures else 0)


main()
