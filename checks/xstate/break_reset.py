#!/usr/bin/env python3
# Bad netlist for the four-state self-test: the flop behind one output port takes X on RESET_B

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    library = netlist.read_liberty(args.liberty)
    design = netlist.Netlist(args.netlist)
    design.connect(library)

    # Back from the port through buffers and inverters to the driving flop
    net = design.canonical(args.port)
    flop = None
    for _ in range(20):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            break
        instance = drivers[0][0]
        cell = design.instances[instance][0]
        if "RESET_B" in library[cell]["pins"]:
            flop = instance
            break
        if not netlist.buffer_kind(library[cell]):
            break
        source = [pin for pin, direction in library[cell]["pins"].items() if direction == "input"][0]
        net = design.net_of(instance, source)
    if flop is None:
        print(f"break_reset: no flop drives {args.port} through buffers")
        return 1

    with open(args.netlist) as handle:
        text = handle.read()
    text, old = netlist.edit_pin(text, design.instances[flop][0], flop, "RESET_B", "1'bx")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"break_reset: {flop} RESET_B moved from {old} to 1'bx")
    return 0


if __name__ == "__main__":
    sys.exit(main())
