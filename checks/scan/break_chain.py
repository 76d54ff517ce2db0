#!/usr/bin/env python3
# Bad netlists for the scan shift self-test, each with one fault in chain 3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_shift import Design  # noqa: E402

CHAIN = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["skip", "reset", "clock"], required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    design = Design(args.netlist, netlist.read_liberty(args.liberty))
    flops, _, trouble = design.trace(CHAIN)
    if trouble or len(flops) < 8:
        print(f"break_chain: chain {CHAIN} does not trace in {args.netlist}: {'; '.join(trouble)}")
        return 1
    middle = len(flops) // 2
    target = flops[middle]
    with open(args.netlist) as handle:
        text = handle.read()

    # skip: the flop takes the scan data of its predecessor, so the predecessor drops out of the chain.
    # reset: the flop is held in reset, so the chain keeps its shape but shifts zeros from there on.
    # clock: the flop moves to clk_apb, so the chain mixes clocks.
    if args.fault == "skip":
        _, previous_data = netlist.edit_pin(text, design.cell(flops[middle - 1]), flops[middle - 1], "SCD", "")
        text, old = netlist.edit_pin(text, design.cell(target), target, "SCD", previous_data)
        print(f"break_chain: {target} SCD moved from {old} to {previous_data} (chain {CHAIN}, position {middle})")
    elif args.fault == "reset":
        text, old = netlist.edit_pin(text, design.cell(target), target, "RESET_B", "1'b0")
        print(f"break_chain: {target} RESET_B moved from {old} to 1'b0 (chain {CHAIN}, position {middle})")
    else:
        text, old = netlist.edit_pin(text, design.cell(target), target, "CLK", "clk_apb")
        print(f"break_chain: {target} CLK moved from {old} to clk_apb (chain {CHAIN}, position {middle})")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
