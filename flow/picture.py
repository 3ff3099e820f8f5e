#!/usr/bin/env python3
# ============================================================================
# picture.py    Layout picture with cells coloured by unit
# ============================================================================

import argparse
import collections
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_decoder":      "#e6194b",
    "u_filter":       "#3cb44b",
    "u_sector_tags":  "#4363d8",
    "u_meta_cache":   "#f58231",
    "u_addr_gen":     "#911eb4",
    "u_regfile":      "#42d4f4",
    "u_result_queue": "#f032e6",
    "u_l2_port":      "#bfef45",
    "u_pending_fifo": "#fabed4",
    "u_core_ctrl":    "#ffe119",
}
OTHER = "#808080"
MACRO = "#dcbeff"


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS else None


def read_cells(path):
    cells = []
    with open(path) as source:
        fields = source.readline().split()
        if fields[0] != "die" or len(fields) != 6:
            sys.exit(f"{path}: no die line")
        die = [int(value) for value in fields[1:5]]
        dbu = int(fields[5])
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) not in (6, 7) or fields[0] not in ("cell", "macro"):
                sys.exit(f"{path}:{number}: unparsed line")
            nets = fields[6].split(",") if len(fields) == 7 else []
            cells.append((fields[0], fields[1], [int(value) for value in fields[2:6]], nets))
    return die, dbu, cells


# Synthesis flattens the units, so logic cells lose their prefix: each takes
# the unit of the nearest named cell through the netlist
def assign_units(cells):
    units = [unit_of(name) if kind == "cell" else None for kind, name, _, _ in cells]
    by_net = collections.defaultdict(list)
    for index, (_, _, _, nets) in enumerate(cells):
        for net in nets:
            by_net[net].append(index)
    queue = collections.deque(index for index, unit in enumerate(units) if unit)
    while queue:
        index = queue.popleft()
        for net in cells[index][3]:
            for other in by_net[net]:
                if units[other] is None and cells[other][0] == "cell":
                    units[other] = units[index]
                    queue.append(other)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    die, dbu, cells = read_cells(args.cells)
    units = assign_units(cells)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    colours = dict(UNITS, other=OTHER, macro=MACRO)
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(*die))

    counts = collections.Counter()
    for (kind, _, box, _), unit in zip(cells, units):
        name = "macro" if kind == "macro" else unit or "other"
        top.shapes(layers[name]).insert(db.Box(*box))
        counts[name] += 1

    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for name, colour in [("macro", MACRO), ("other", OTHER)] + list(UNITS.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(colours).index(name) + 1}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = f"100/0@{index + 1}"
    frame.frame_color = 0xffffff
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)

    for name in ["macro", "other"] + list(UNITS):
        print(f"{name:16s} {colours[name]} {counts[name]:7d}")


if __name__ == "__main__":
    main()
