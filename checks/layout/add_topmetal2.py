#!/usr/bin/env python3
"""Copies a GDS and adds one TopMetal2 box or label to its top cell, for the check's self-test."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", type=int, default=134)
parser.add_argument("--datatype", type=int, default=0)
parser.add_argument("--text", help="add a label with this text instead of a box")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
layer = layout.layer(args.layer, args.datatype)
box = top.bbox()
if args.text:
    top.shapes(layer).insert(db.Text(args.text, db.Trans(box.center())))
else:
    top.shapes(layer).insert(db.Box(box.left, box.bottom, box.left + 10000, box.bottom + 10000))
layout.write(args.target)
