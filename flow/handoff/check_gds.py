#!/usr/bin/env python3
"""Read-back of the hand-off GDS with KLayout: top cell, outline against the LEF, nothing of the chip's layers."""

import argparse
import os
import re
import sys

import klayout.db as db

CHIP_LAYERS = ("TopVia2", "TopMetal2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("layer_map")
    parser.add_argument("results")
    args = parser.parse_args()

    with open(args.results, "w") as results:
        def result(kind, text):
            results.write(f"{kind}: {text}\n")
            results.flush()

        with open(args.lef) as lef:
            text = lef.read()
        macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if not macro or not size:
            sys.exit(f"check_gds.py: {args.lef} has no MACRO or SIZE")
        name = macro.group(1)
        width, height = float(size.group(1)), float(size.group(2))

        # GDS layer numbers of the chip's layers, every datatype
        numbers = {}
        with open(args.layer_map) as layer_map:
            for line in layer_map:
                fields = line.split()
                if len(fields) == 4 and fields[0] in CHIP_LAYERS and fields[2].isdigit():
                    numbers[int(fields[2])] = fields[0]
        if set(numbers.values()) != set(CHIP_LAYERS):
            sys.exit(f"check_gds.py: {args.layer_map} lacks {', '.join(CHIP_LAYERS)}")

        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        result("read", f"{os.path.basename(args.gds)}: {layout.cells()} cells, top cells {', '.join(tops) or 'none'}, "
               f"database unit {layout.dbu} um")
        if tops != [name]:
            result("fail", f"top cell is not {name} alone")
            result("done", "gds")
            return
        top = layout.top_cell()

        box = top.dbbox()
        outline = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
        exact = (abs(box.left) < layout.dbu and abs(box.bottom) < layout.dbu
                 and abs(box.right - width) < layout.dbu and abs(box.top - height) < layout.dbu)
        result("pass" if exact else "fail", f"bounding box {outline}, LEF SIZE {width:.3f} x {height:.3f} um")

        # Each shape counts once for every placement, as in a flat copy
        counts = {layer: 0 for layer in CHIP_LAYERS}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    counts[numbers[info.layer]] += 1
                    shapes.next()
        for layer in CHIP_LAYERS:
            result("pass" if counts[layer] == 0 else "fail", f"{counts[layer]} shapes on {layer}")

        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        placed = {layout.cell(index).name for index in top.each_child_cell()}
        bare = [cell for cell in empty if cell in placed]
        result("pass" if not bare else "fail",
               f"{len(placed)} cells placed in {name}, {len(bare)} of them empty"
               + (f" ({', '.join(bare[:5])})" if bare else ""))
        if empty:
            result("note", f"{len(empty)} empty cells in the file: {', '.join(empty[:6])}"
                   + (" and more" if len(empty) > 6 else ""))
        result("done", "gds")


if __name__ == "__main__":
    main()
