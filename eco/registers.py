#!/usr/bin/env python3
"""Compare the registers of the base and ECO netlists by name."""

import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
BUFFER = re.compile(r"^sg13g2_buf_")
ANONYMOUS = re.compile(r"^_\d+_$")


def register_name(instance, pins):
    # Yosys names a flop after its RTL register and the cell kind (name$_DFF_PN0_); ABC leaves some
    # flops unnamed, and those go by the net on Q, which then carries the register's name.
    instance = instance.lstrip("\\").split("$")[0]
    if not ANONYMOUS.match(instance):
        return instance
    output = pins.get("Q") or pins.get("Q_N")
    if output is None or ANONYMOUS.match(output):
        return None
    return output


def read_netlist(path):
    cells = 0
    buffers = 0
    registers = set()
    with open(path) as netlist:
        lines = iter(netlist)
        for line in lines:
            match = CELL.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            kind = match.group(1)
            cells += 1
            if BUFFER.match(kind):
                buffers += 1
            if not REGISTER.match(kind):
                continue
            pins = {}
            for line in lines:
                for pin, net in PIN.findall(line):
                    pins[pin] = net.lstrip("\\")
                if line.strip().startswith(");"):
                    break
            name = register_name(match.group(2), pins)
            if name is None:
                sys.exit(f"registers: {path}: {kind} {match.group(2)} has no name")
            registers.add(name)
    if not registers:
        sys.exit(f"registers: {path}: no flip-flop found")
    return cells, buffers, registers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: registers.py BASE_NETLIST ECO_NETLIST")
    base_path, eco_path = sys.argv[1:]
    base_cells, base_buffers, base = read_netlist(base_path)
    eco_cells, eco_buffers, eco = read_netlist(eco_path)

    print(f"{'netlist':40} {'cells':>8} {'buffers':>8} {'others':>8} {'registers':>10}")
    for path, cells, buffers, registers in ((base_path, base_cells, base_buffers, base),
                                            (eco_path, eco_cells, eco_buffers, eco)):
        print(f"{path:40} {cells:8d} {buffers:8d} {cells - buffers:8d} {len(registers):10d}")

    missing = sorted(base - eco)
    added = sorted(eco - base)
    print(f"base registers missing from the ECO netlist: {len(missing)}")
    for name in missing:
        print(f"  {name}")
    print(f"new registers: {len(added)}")
    for name in added:
        print(f"  {name}")
    if missing:
        print("FAIL: the ECO netlist lost base registers")
        return 1
    print("PASS: every base register is in the ECO netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
