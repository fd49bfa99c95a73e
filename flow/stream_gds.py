#!/usr/bin/env python3
# ------------------------------------------------------------------
# stream_gds.py : DEF and kit GDS merged into one stream
# ------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# The kit's LVS deck reads pin shapes on datatype 2 and their text on 25
PIN_DATATYPE  = 2
TEXT_DATATYPE = 25
VIA_PREFIX    = "VIA_"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF with the kit's cell layouts to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) for the reader options")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--vias", type=int, required=True, help="via count of the database")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def read_def(arguments):
    technology = db.Technology()
    technology.load(str(Path(arguments.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The reader takes relative LEF paths from the DEF's folder, and drops a
    # via whose LEF it cannot find with no more than a warning. Every path is
    # made absolute to avoid both.
    config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
    config.map_file = str(Path(arguments.map).resolve())
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def def_pins(path):
    text = Path(path).read_text()
    section = re.search(r"^PINS\b.*?^END PINS", text, re.M | re.S)
    if not section:
        return set()
    return {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\b", section.group(0), re.M)}


# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Each master cell that the DEF placed is filled with the tree of its own
# GDS file. The kit's SRAM files share inner cell names, and a plain merge
# would add every file's copy into one cell and double its shapes. A name
# that is already taken is renamed after its macro instead.
def merge_cells(layout, top, gds_files):
    libraries = []
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    masters = sorted({instance.cell.name for instance in top.each_inst()
                      if not instance.cell.name.startswith(VIA_PREFIX)})
    missing = []
    kit_empty = set()
    for name in masters:
        source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
        if source is None or source.is_empty():
            missing.append(name)
            continue

        library = source.layout()
        for index in source.called_cells():
            child = library.cell(index)
            if layout.has_cell(child.name):
                child.name = f"{child.name}__{name}"
            if child.is_empty():
                kit_empty.add(child.name)

        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
    return masters, missing, kit_empty


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def instance_count(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


def check(layout, top, arguments, masters, missing, kit_empty):
    errors = []

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance_count(instance)
    for name in missing:
        errors.append(f"no layout for {name} ({placed[name]} instances)")

    for cell in layout.each_cell():
        if cell.is_empty() and cell.name not in missing and cell.name not in kit_empty:
            errors.append(f"empty cell {cell.name}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        errors.append(f"top cells {tops}, expected only {arguments.top}")

    vias = sum(count for name, count in placed.items() if name.startswith(VIA_PREFIX))
    if vias != arguments.vias:
        errors.append(f"{vias} vias streamed, the database has {arguments.vias}")

    # Each DEF pin needs its name as text over a pin shape of the same metal
    labelled = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        pin_layer = layout.find_layer(info.layer, PIN_DATATYPE)
        if info.datatype != TEXT_DATATYPE or pin_layer is None:
            continue
        shapes = db.Region(top.shapes(pin_layer))
        labelled |= {text.string for text in db.Texts(top.shapes(layer)).interacting(shapes).each()}
    pins = def_pins(arguments.def_file)
    for name in sorted(pins - labelled):
        errors.append(f"pin {name} has no text on its pin shape")

    cells = sum(count for name, count in placed.items() if not name.startswith(VIA_PREFIX))
    print(f"{cells} cells of {len(masters)} masters, {vias} vias, {len(pins & labelled)} of {len(pins)} pins labelled")
    return errors


# ------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    start = time.time()
    output = Path(arguments.out)
    output.unlink(missing_ok=True)

    layout = read_def(arguments)
    if not layout.has_cell(arguments.top):
        sys.exit(f"stream_gds: {arguments.def_file} holds no design {arguments.top}")
    top = layout.cell(arguments.top)

    masters, missing, kit_empty = merge_cells(layout, top, arguments.gds)
    errors = check(layout, top, arguments, masters, missing, kit_empty)
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(f"stream_gds: {len(errors)} faults, no GDS written")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    partial = output.with_suffix(".part")
    layout.write(str(partial), options)
    partial.replace(output)
    print(f"{output}: {output.stat().st_size / 1e6:.1f} MB in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
