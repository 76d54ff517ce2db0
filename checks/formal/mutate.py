"""Copy of axi_read with one bit of split_block_mask held at 1 while no burst is loaded."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--module", required=True)
parser.add_argument("source")
parser.add_argument("output")
arguments = parser.parse_args()

if not 0 <= arguments.bit <= 6:
    sys.exit(f"mutate: bit {arguments.bit} is outside split_block_mask[6:0]")

with open(arguments.source) as source:
    text = source.read()

# Module name
text, count = re.subn(r"^module axi_read \(", f"module {arguments.module} (", text, flags=re.M)
if count != 1:
    sys.exit("mutate: module axi_read header not found")

# Hold path of the load mux
# The constant goes in front of the load so that a load still wins, which gives the mux of the
# load its constant on pin A and leaves the reset branch as it is.
anchor = "    end else begin\n      if (split_load) begin\n"
if text.count(anchor) != 1:
    sys.exit("mutate: the split_load branch was not found exactly once")
stuck = f"    end else begin\n      split_block_mask[{arguments.bit}] <= 1'b1;\n      if (split_load) begin\n"
text = text.replace(anchor, stuck)

with open(arguments.output, "w") as output:
    output.write(text)
