#!/usr/bin/env python3
"""Fails when a GDS draws anything on TopMetal2 or TopVia2, which belong to the chip."""

import argparse
import os
import sys

import klayout.db as db

TOP_LAYERS = ["Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def kit_layer_numbers(map_path):
    numbers = {}
    with open(map_path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit():
                continue
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            if name in TOP_LAYERS:
                numbers.setdefault(name, set()).add(int(fields[2]))
    missing = [name for name in TOP_LAYERS if name not in numbers]
    if missing:
        sys.exit(f"FAIL: {map_path} has no GDS layer for {', '.join(missing)}")
    for name, found in numbers.items():
        if len(found) != 1:
            sys.exit(f"FAIL: {map_path} gives {name} more than one GDS layer: {sorted(found)}")
    return {name: found.pop() for name, found in numbers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    args = parser.parse_args()

    numbers = kit_layer_numbers(args.layer_map)
    names = {number: name for name, number in numbers.items()}

    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL: {args.gds} does not exist")
    layout = db.Layout()
    layout.read(args.gds)
    tops = list(layout.top_cells())
    if not tops:
        sys.exit(f"FAIL: {args.gds} has no top cell")

    # Every datatype counts (drawing, pin, text, fill, ...). The recursive
    # iterator sees each shape once for every placement, as a flat copy would.
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in names:
            continue
        total = 0
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
        counts[(info.layer, info.datatype)] = total

    print(f"{args.gds}: top cell {', '.join(cell.name for cell in tops)}")
    print(f"{'layer':<10} {'gds':>7} {'shapes':>9}")
    for name in TOP_LAYERS:
        number = numbers[name]
        found = sorted(key for key in counts if key[0] == number)
        if not found:
            print(f"{name:<10} {number:>5}/* {0:>9}")
        for layer, datatype in found:
            print(f"{name:<10} {f'{layer}/{datatype}':>7} {counts[(layer, datatype)]:>9}")

    drawn = {key: count for key, count in counts.items() if names[key[0]] in CHIP_LAYERS and count}
    if drawn:
        listed = ", ".join(f"{names[layer]} {layer}/{datatype} ({count})"
                           for (layer, datatype), count in sorted(drawn.items()))
        print(f"FAIL: shapes on the chip's layers: {listed}")
        return 1
    print("PASS: nothing on TopVia2 or TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
