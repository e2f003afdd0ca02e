#!/usr/bin/env python3
# GDS layer check

import argparse
import sys

import klayout.db as kdb

FORBIDDEN = ("M8", "M9", "V7", "V8", "V9")


def fail(message):
    print(f"check_gds_layers: FAIL: {message}")
    sys.exit(1)


def read_layer_map(path):
    by_pair = {}
    by_number = {}
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        fail(f"cannot read the layer map {path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"cannot parse this line of the layer map {path}: {line.strip()}")
        name, purpose = fields[0], fields[1]
        number, datatype = int(fields[2]), int(fields[3])
        by_pair[(number, datatype)] = f"{name} {purpose}"
        by_number.setdefault(number, set()).add(name)
    if not by_pair:
        fail(f"the layer map {path} holds no layers")
    return by_pair, by_number


def numbers_of(name, by_number):
    return sorted(number for number, names in by_number.items() if name in names)


def layer_name(number, datatype, by_pair, by_number):
    if (number, datatype) in by_pair:
        return by_pair[(number, datatype)]
    names = by_number.get(number, set())
    if len(names) == 1:
        return f"{next(iter(names))} datatype {datatype}"
    return "not in the layer map"


def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def count_shapes(layout):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if total:
            pair = (info.layer, info.datatype)
            counts[pair] = counts.get(pair, 0) + total
    return counts


def add_shape(layout, number, path):
    top = layout.top_cell()
    box = top.bbox()
    index = layout.layer(number, 0)
    top.shapes(index).insert(kdb.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))
    layout.write(path)
    print(f"check_gds_layers: wrote {path} with one shape on layer {number}/0 in {top.name}")


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape above M7 or on its vias.")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", required=True, help="the kit's stream layer map")
    parser.add_argument("--add-shape", nargs=2, metavar=("LAYER", "OUTPUT"),
                        help="write a copy of the GDS with one shape on LAYER and stop")
    args = parser.parse_args()

    # Read the kit's stream numbers
    print(f"check_gds_layers: layer map {args.layer_map}")
    by_pair, by_number = read_layer_map(args.layer_map)
    forbidden = {}
    for name in FORBIDDEN:
        numbers = numbers_of(name, by_number)
        if not numbers:
            fail(f"{name} is missing from the layer map {args.layer_map}")
        for number in numbers:
            forbidden[number] = name
    print("check_gds_layers: forbidden layers "
          + ", ".join(f"{name} ({'/'.join(map(str, numbers_of(name, by_number)))})" for name in FORBIDDEN))

    # Read the layout
    print(f"check_gds_layers: reading {args.gds}")
    layout = read_gds(args.gds)

    # Write the test copy
    if args.add_shape:
        name, output = args.add_shape
        numbers = numbers_of(name, by_number)
        if not numbers:
            fail(f"{name} is missing from the layer map {args.layer_map}")
        add_shape(layout, numbers[0], output)
        return

    # Count shapes by layer
    counts = count_shapes(layout)
    if not counts:
        fail(f"no shapes in {args.gds}")
    print(f"check_gds_layers: {layout.cells()} cells, shapes counted in every cell once")
    print(f"{'layer':>9}  {'shapes':>9}  name")
    for number, datatype in sorted(counts):
        name = layer_name(number, datatype, by_pair, by_number)
        print(f"{number:>5}/{datatype:<3}  {counts[(number, datatype)]:>9}  {name}")

    # Judge
    found = [(pair, total) for pair, total in sorted(counts.items()) if pair[0] in forbidden]
    for (number, datatype), total in found:
        print(f"check_gds_layers: FAIL: {forbidden[number]} holds {total} shape{'s' * (total != 1)} on {number}/{datatype}")
    if found:
        sys.exit(1)
    print(f"check_gds_layers: PASS: no shape on {', '.join(FORBIDDEN)} in {args.gds}")


if __name__ == "__main__":
    main()
