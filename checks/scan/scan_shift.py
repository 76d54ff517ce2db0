#!/usr/bin/env python3
# Scan shift check: traces the nine chains in a netlist, then shifts a random stream through them in Icarus

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 9
CORE_CHAINS = 8


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro Verilog models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--trace-only", action="store_true", help="stop after the structural trace")
    return parser.parse_args()


class Design:
    def __init__(self, path, library):
        self.library = library
        self.netlist = netlist.Netlist(path)
        self.unknown = self.netlist.connect(library)
        self.kinds = {cell: netlist.buffer_kind(entry) for cell, entry in library.items()}
        self.scan_cells = {cell for cell, entry in library.items() if {"SCD", "SCE"} <= set(entry["pins"])}
        self.clock_roots = {}

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def output_pins(self, instance):
        pins = self.library[self.cell(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "output"]

    def input_pin(self, instance):
        pins = self.library[self.cell(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "input"][0]

    def scan_flops(self):
        return [name for name in self.netlist.order if self.cell(name) in self.scan_cells]

    # Clock of a flop, back through buffers, inverters and clock gates to a port
    def clock_root(self, net):
        path = []
        while net not in self.clock_roots:
            path.append(net)
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                root = f"({len(drivers)} drivers on {net})"
                break
            instance, pin = drivers[0]
            if instance == "port":
                root = pin
                break
            cell = self.cell(instance)
            if self.kinds.get(cell):
                net = self.netlist.net_of(instance, self.input_pin(instance))
            elif self.library[cell]["clock_gate"]:
                net = self.netlist.net_of(instance, "CLK")
            else:
                root = f"({cell} {instance})"
                break
            if net is None or len(path) > 1000:
                root = f"(open clock input on {instance})"
                break
        else:
            root = self.clock_roots[net]
        for step in path:
            self.clock_roots[step] = root
        return root

    # Scan data pins and scan_out bits that a net reaches through buffers and inverters
    def successors(self, net, parity):
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append((instance, pin, parity))
                    continue
                cell = self.cell(instance)
                if cell in self.scan_cells and pin == "SCD":
                    found.append((instance, pin, parity))
                elif self.kinds.get(cell):
                    output = self.netlist.net_of(instance, self.output_pins(instance)[0])
                    if output is not None:
                        pending.append((output, parity ^ (self.kinds[cell] == "inverter")))
        return found

    def trace(self, index):
        """Flops of chain index in shift order, the chain's inversion, and a list of problems."""
        flops = []
        members = set()
        parity = 0
        starts = [(self.netlist.canonical(f"scan_in[{index}]"), parity)]
        while True:
            found = [step for net, parity in starts for step in self.successors(net, parity)]
            where = flops[-1] if flops else f"scan_in[{index}]"
            if not found:
                return flops, parity, [f"chain {index} is broken after {where}: it reaches no scan data pin or scan_out"]
            if len(found) > 1:
                targets = ", ".join(f"{instance}.{pin}" if instance != "port" else pin for instance, pin, _ in found[:4])
                return flops, parity, [f"chain {index} forks after {where} to {targets}"]
            instance, pin, parity = found[0]
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    return flops, parity, [f"chain {index} ends on {pin}"]
                return flops, parity, []
            if instance in members:
                return flops, parity, [f"chain {index} loops back to {instance}"]
            flops.append(instance)
            members.add(instance)
            starts = []
            for output in self.output_pins(instance):
                net = self.netlist.net_of(instance, output)
                if net is not None:
                    starts.append((net, parity ^ (output == "Q_N")))


def simulate(args, lengths, inverted, traced):
    work = os.path.abspath(args.work)
    cycles = 2 * max(lengths) + 16
    with open(os.path.join(work, "chains.svh"), "w") as handle:
        handle.write("// Written by checks/scan/scan_shift.py from " + args.netlist + "\n")
        packed = ", ".join(f"16'd{length}" for length in reversed(lengths))
        handle.write(f"localparam [{16 * CHAINS - 1}:0] LENGTHS = {{{packed}}};\n")
        mask = sum(bit << index for index, bit in enumerate(inverted))
        handle.write(f"localparam [{CHAINS - 1}:0] INVERTED = {CHAINS}'d{mask};\n")
        mask = sum(bit << index for index, bit in enumerate(traced))
        handle.write(f"localparam [{CHAINS - 1}:0] TRACED = {CHAINS}'d{mask};\n")
        handle.write(f"localparam integer CYCLES = {cycles};\n")

    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    image = os.path.join(work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-I", work, "-s", "scan_shift_tb",
                       "-o", image, testbench, args.netlist] + args.models
    run_command = ["vvp", "-n", image]
    results = {}
    for label, command in (("compile", compile_command), ("run", run_command)):
        log = os.path.join(work, f"{label}.log")
        with open(log + ".cmd", "w") as handle:
            handle.write(" ".join(command) + "\n")
        start = time.time()
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"{label} timed out after {args.timeout} s")
            return None
        with open(log, "w") as handle:
            handle.write(done.stdout)
        print(f"{label}: {time.time() - start:.0f} s, log {os.path.relpath(log)}")
        # Icarus reports the kit's ifnone paths even with specify blocks off
        errors = [line for line in done.stdout.splitlines()
                  if re.search(r"error|syntax|unable|sorry", line, re.I) and "ifnone with an edge" not in line]
        if done.returncode != 0 or (label == "compile" and errors):
            print(f"{label} failed (exit {done.returncode})")
            for line in (errors or done.stdout.splitlines())[-10:]:
                print("  " + line)
            return None
        output = done.stdout
    if f"shift done after {cycles} cycles" not in output:
        print("simulation ended early")
        return None
    for match in re.finditer(r"^chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", output, re.M):
        results[int(match.group(1))] = tuple(int(match.group(group)) for group in (2, 3, 4))
    return cycles, results


def main():
    args = arguments()
    os.makedirs(args.work, exist_ok=True)
    problems = []

    # Structure
    start = time.time()
    if not os.path.isfile(args.netlist):
        print(f"netlist {args.netlist} not found")
        print("SCAN SHIFT FAIL")
        return 1
    library = netlist.read_liberty(args.liberty)
    try:
        design = Design(args.netlist, library)
    except (ValueError, IndexError) as error:
        print(f"netlist {args.netlist} not read: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    print(f"netlist {args.netlist}: {len(design.netlist.instances)} instances, read in {time.time() - start:.0f} s")
    if design.unknown:
        print("cells without Liberty, left out of the trace: " + ", ".join(sorted(design.unknown)))
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in design.netlist.ports:
            problems.append(f"port {port} is missing")

    flops = design.scan_flops()
    print(f"scan flops: {len(flops)}")
    if not flops:
        problems.append("the netlist has no scan flops")

    chains = []
    for index in range(CHAINS):
        members, parity, trouble = design.trace(index)
        problems += trouble
        clocks = sorted({design.clock_root(design.netlist.net_of(flop, "CLK")) for flop in members})
        traced = not trouble and len(members) > 0
        chains.append((members, parity, clocks, traced))
        if not trouble and not members:
            problems.append(f"chain {index} holds no flops")
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks: {', '.join(clocks)}")
        wanted = "clk_core" if index < CORE_CHAINS else "clk_apb"
        if clocks and clocks != [wanted]:
            problems.append(f"chain {index} is on {', '.join(clocks)}, not {wanted}")

    in_chains = {flop for members, _, _, _ in chains for flop in members}
    missing = [flop for flop in flops if flop not in in_chains]
    if missing:
        examples = []
        for flop in missing[:3]:
            scan_data = design.netlist.net_of(flop, "SCD")
            examples.append(f"{flop} ({design.cell(flop)}, SCD {'open' if scan_data is None else 'on ' + scan_data})")
        problems.append(f"{len(missing)} scan flops are in no chain, for example {', '.join(examples)}")

    with open(os.path.join(args.work, "chains.tsv"), "w") as handle:
        handle.write("chain\tposition\tinstance\tclock\n")
        for index, (members, _, _, _) in enumerate(chains):
            for position, flop in enumerate(members):
                handle.write(f"{index}\t{position}\t{flop}\t{design.clock_root(design.netlist.net_of(flop, 'CLK'))}\n")

    for index, (members, parity, clocks, traced) in enumerate(chains):
        state = ", inverting" if parity else ""
        state += "" if traced else ", incomplete"
        print(f"chain {index}: {len(members)} flops on {', '.join(clocks) or 'no clock'}{state}")
    print(f"trace: {time.time() - start:.0f} s")
    for problem in problems:
        print("error: " + problem)

    if args.trace_only:
        print("SCAN SHIFT FAIL" if problems else "SCAN TRACE PASS, shift not simulated")
        return 1 if problems else 0

    # Shift simulation of every chain that traced from scan_in to scan_out
    if not any(traced for _, _, _, traced in chains):
        print("SCAN SHIFT FAIL")
        return 1
    lengths = [len(members) for members, _, _, _ in chains]
    outcome = simulate(args, lengths, [parity for _, parity, _, _ in chains], [traced for _, _, _, traced in chains])
    if outcome is None:
        print("SCAN SHIFT FAIL")
        return 1
    cycles, results = outcome

    print(f"{'chain':>5} {'clock':>9} {'length':>6} {'compared':>8} {'mismatches':>10}")
    failed = bool(problems)
    for index, (members, parity, clocks, traced) in enumerate(chains):
        if not traced:
            print(f"{index:>5} {'':>9} {lengths[index]:>6}  not simulated")
            continue
        if index not in results:
            print(f"{index:>5} no result")
            failed = True
            continue
        compared, mismatches, first = results[index]
        note = f"  first at cycle {first}" if mismatches else ""
        print(f"{index:>5} {clocks[0]:>9} {lengths[index]:>6} {compared:>8} {mismatches:>10}{note}")
        if mismatches or compared != cycles - lengths[index]:
            failed = True
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
