#!/usr/bin/env python3
"""Functional ECO: plans the patch from the routed base netlist to the ECO synthesis, or checks a patched netlist."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import netlists
from netlists import plain

sys.setrecursionlimit(100000)

SCAN_FLOP = "sg13g2_sdfrbpq_1"
SELECT = "sg13g2_mux2_1"
INVERTER = "sg13g2_inv_1"
TREE_BUFFER = "sg13g2_buf_2"
PORT_BUFFER = "sg13g2_buf_2"
TAP_BUFFER = "sg13g2_buf_2"
TAP_DISTANCE = 50.0
# Drive strength of a new inverter or buffer by the length of the wire it drives, in um
STRENGTHS = ((250.0, 4), (120.0, 2))


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["plan", "check"])
    parser.add_argument("--base", required=True, help="dump of the base (plan) or patched (check) database")
    parser.add_argument("--eco", required=True, help="netlist of the ECO synthesis")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the flow adds or rewires (scan)")
    parser.add_argument("--reserve", nargs=4, type=int, help="ECO reserve, x0 y0 x1 y1 in database units")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--plan", help="patch to write")
    parser.add_argument("--words", type=int, default=32, help="64-bit words of stimulus per source")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def fanout_limit(paths):
    for path in paths:
        with open(path) as liberty:
            match = re.search(r"default_max_fanout\s*:\s*([\d.]+)", liberty.read(50000))
            if match:
                return int(float(match.group(1)))
    sys.exit("patch_plan: no default_max_fanout in the Liberty")


def database_name(name):
    """The database escapes the brackets of generate blocks and buses in instance and net names."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Design:
    """A netlist with its signatures, registers and clock network."""

    def __init__(self, netlist, library, stimulus, index):
        self.netlist = netlist
        self.library = library
        self.registers = netlists.registers(netlist, library)
        self.register_of = {instance: name for name, instance in self.registers.items()}
        if len(self.register_of) != len(self.registers):
            raise ValueError("two flops have the same register name")
        self.values = netlists.simulate(netlist, library, stimulus, self.register_of)
        self.supports = netlists.Supports(netlist, library, self.register_of, index)
        self.gates = {plain(name): name for name, entry in netlist.instances.items()
                      if library.get(entry[0], {}).get("state") == "gate"}
        self.macros = {plain(name): name for name, entry in netlist.instances.items()
                       if entry[0] not in library}

    def cell(self, instance):
        return self.library.get(self.netlist.instances[instance][0])

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def place(self, instance):
        entry = self.netlist.instances[instance]
        return (entry[2], entry[3])

    def is_repeater(self, instance):
        """A buffer or an inverter, the cells a clock tree is built from."""
        cell = self.cell(instance)
        if cell is None or cell["state"] or len(cell["functions"]) != 1:
            return False
        text = next(iter(cell["functions"].values())).text.replace(" ", "")
        return text in ("A", "(A)", "!A", "!(A)")

    def output_net(self, instance):
        cell = self.cell(instance)
        for pin, net in self.pins(instance).items():
            if cell["pins"].get(pin) == "output":
                return net
        return None

    def clock_source(self, net):
        """The clock gate or port above a clock net, through buffers and inverters."""
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("port", driver[1])
            instance = driver[0]
            cell = self.cell(instance)
            if cell is not None and cell["state"] == "gate":
                return ("gate", plain(instance))
            if not self.is_repeater(instance):
                return ("cell", plain(instance))
            net = self.pins(instance)["A"]

    def clock_leaves(self, net):
        """Nets below a clock net, through buffers and inverters, that reach a register's clock pin."""
        leaves = []
        stack = [net]
        while stack:
            net = stack.pop()
            registers = 0
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "port":
                    continue
                cell = self.cell(instance)
                if cell is not None and cell["state"] == "flop" and pin == "CLK":
                    registers += 1
                elif self.is_repeater(instance):
                    stack.append(self.output_net(instance))
            if registers:
                leaves.append(net)
        return leaves

    def source_flop(self, net):
        """The flop whose Q reaches a net through buffers, or None."""
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            cell = self.cell(driver[0])
            if cell is not None and cell["state"] == "flop":
                return driver[0]
            if cell is None or not netlists.is_buffer(cell):
                return None
            net = self.pins(driver[0])["A"]


def endpoints(design, inserted):
    """Compared points: each register's D and reset, each clock gate's enables, each
    output port and each macro input, by names that both netlists share."""
    points = {}
    netlist = design.netlist
    for register, instance in design.registers.items():
        pins = design.pins(instance)
        for pin in ("D", "RESET_B"):
            if pin in pins:
                points[("register", register, pin)] = pins[pin]
    for gate, instance in design.gates.items():
        for pin, net in design.pins(instance).items():
            if design.cell(instance)["pins"].get(pin) == "input" and pin != "CLK":
                points[("gate", gate, pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "output" and net is not None and not any(fnmatch.fnmatch(port, p) for p in inserted):
            points[("port", port, "")] = net
    for macro, instance in design.macros.items():
        for pin, net in design.pins(instance).items():
            if netlist.drivers.get(net) != (instance, pin):
                points[("macro", macro, pin)] = net
    return points


def compare(base, eco, inserted):
    """Points whose function differs or that only the ECO netlist has, and points it lost."""
    base_points = endpoints(base, inserted)
    eco_points = endpoints(eco, inserted)
    differ = []
    for key, net in sorted(eco_points.items()):
        if key not in base_points:
            differ.append((key, "new"))
        elif eco.values.get(net, 0) != base.values.get(base_points[key], 0):
            differ.append((key, "function"))
    gone = sorted(key for key in base_points if key not in eco_points)
    return differ, gone


class Forced(netlists.Stimulus):
    """The same stimulus with the named registers held at one value."""

    def __init__(self, stimulus, registers, value):
        super().__init__(stimulus.words, stimulus.seed)
        self.registers = set(registers)
        self.forced = value

    def value(self, key):
        if key.startswith("register:") and key[len("register:"):] in self.registers:
            return self.forced
        return super().value(key)


class Plan:
    """New cells, nets and connections, with the base's nets by signature."""

    def __init__(self, base, eco, library, limit, mask):
        self.base = base
        self.eco = eco
        self.library = library
        self.limit = limit
        self.mask = mask
        self.cells = {}          # name: {"master", "pins": {pin: net or ("pick", candidates)}, "group", "place"}
        self.nets = set()
        self.connects = []       # (base instance, pin, net or ("pick", candidates))
        self.removes = []
        self.realized = {}
        self.inverted = {}
        self.counter = 0
        self.report = []
        self.base_nets = set(base.netlist.drivers) | set(base.netlist.loads)
        self.by_value = defaultdict(list)
        # An input port's net feeds only its port buffer, so new loads take the
        # buffer's output, which carries the same function.
        for net, value in base.values.items():
            if net in base.netlist.drivers and base.netlist.drivers[net][0] != "port":
                self.by_value[value].append(net)
        self.loads = {net: len(loads) for net, loads in base.netlist.loads.items()}

    def new_name(self, kind):
        self.counter += 1
        return f"eco_{kind}_{self.counter}"

    def new_net(self, eco_net=None):
        name = None
        if eco_net is not None and not netlists.ANONYMOUS.match(plain(eco_net)):
            name = database_name(plain(eco_net))
            if name in self.base_nets or name in self.nets:
                name = None
        name = name or self.new_name("net")
        self.nets.add(name)
        return name

    def add_cell(self, name, master, group):
        self.cells[name] = {"master": master, "pins": {}, "group": group, "place": None}
        return self.cells[name]

    def candidates(self, value, limit):
        """Base nets with this signature whose cones read no source outside 'limit'. The
        support test keeps out nets that differ only under conditions that random words
        rarely meet, such as a register's next state behind a wide enable."""
        if value in (0, self.mask) or value not in self.by_value:
            return ()
        return tuple(net for net in self.by_value[value] if not self.base.supports(net) & ~limit)

    # Cone copy
    def realize(self, eco_net):
        """The net that carries an ECO net's function in the patched database: a base net with
        the same signature where there is one, else a copy of the ECO's gates."""
        if eco_net in self.realized:
            return self.realized[eco_net]
        value = 0 if eco_net == "1'b0" else self.mask if eco_net == "1'b1" else self.eco.values.get(eco_net)
        candidates = self.candidates(value, self.eco.supports(eco_net)) if value is not None else ()
        if candidates:
            self.realized[eco_net] = ("pick", candidates)
            return self.realized[eco_net]
        if value in (0, self.mask):
            high = value == self.mask
            cell = self.add_cell(self.new_name("tie"), "sg13g2_tiehi" if high else "sg13g2_tielo", "logic")
            net = self.new_net()
            cell["pins"]["L_HI" if high else "L_LO"] = net
            self.realized[eco_net] = net
            return net
        driver = self.eco.netlist.drivers.get(eco_net)
        if driver is None or driver[0] == "port":
            raise ValueError(f"ECO net {eco_net} has no driver and no match in the base")
        instance, pin = driver
        cell = self.eco.cell(instance)
        if cell is None or cell["state"] not in (None, "flop"):
            raise ValueError(f"ECO net {eco_net} comes from {instance}, which the patch cannot copy")
        if cell["state"] == "flop":
            register = self.eco.register_of[instance]
            if register in self.base.registers:
                raise ValueError(f"register {register} exists in the base but its output differs")
            net = self.new_flop(register)
            self.realized[eco_net] = net
            return net
        pins = self.eco.pins(instance)
        if netlists.is_buffer(cell):
            net = self.realize(pins[next(iter(cell["functions"].values())).inputs[0]])
            self.realized[eco_net] = net
            return net
        copy = self.add_cell(self.new_name("cell"), self.eco.netlist.instances[instance][0], "logic")
        net = self.new_net(eco_net)
        self.realized[eco_net] = net
        for cell_pin, cell_net in pins.items():
            if cell["pins"].get(cell_pin) == "output":
                if cell_net == eco_net:
                    copy["pins"][cell_pin] = net
            else:
                copy["pins"][cell_pin] = self.realize(cell_net)
        return net

    def cone_size(self, eco_net):
        """Cells that realize() would copy for a net, without copying them."""
        seen = set()
        stack = [eco_net]
        count = 0
        while stack:
            net = stack.pop()
            if net in seen or net in self.realized:
                continue
            seen.add(net)
            value = self.eco.values.get(net)
            if value is None or value in (0, self.mask) or self.candidates(value, self.eco.supports(net)):
                continue
            driver = self.eco.netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            cell = self.eco.cell(driver[0])
            if cell is None or cell["state"]:
                continue
            if not netlists.is_buffer(cell):
                count += 1
            for pin, input_net in self.eco.pins(driver[0]).items():
                if cell["pins"].get(pin) == "input":
                    stack.append(input_net)
        return count

    def matched(self, value, limit):
        """A base net with this function, or an inverter on one with its complement."""
        candidates = self.candidates(value, limit)
        if candidates:
            return ("pick", candidates)
        inverse = ~value & self.mask
        candidates = self.candidates(inverse, limit)
        if not candidates:
            return None
        if candidates not in self.inverted:
            inverter = self.add_cell(self.new_name("inverter"), INVERTER, "logic")
            inverter["source"] = True
            inverter["pins"]["A"] = ("pick", candidates)
            inverter["pins"]["Y"] = self.new_net()
            self.inverted[candidates] = inverter["pins"]["Y"]
        return self.inverted[candidates]

    def new_flop(self, register):
        instance = self.eco.registers[register]
        name = database_name(plain(instance))
        if name in self.cells:
            return self.cells[name]["pins"]["Q"]
        cell = self.add_cell(name, SCAN_FLOP, "flop")
        cell["register"] = register
        cell["clock"] = self.eco.clock_source(self.eco.pins(instance)["CLK"])
        q_net = database_name(register)
        if q_net in self.base_nets or q_net in self.nets:
            q_net = self.new_name("net")
        self.nets.add(q_net)
        cell["pins"]["Q"] = q_net
        return q_net


def split_on_new_registers(plan, register, cofactors, new_bits):
    """Next state as a select between two base nets, F = S ? F1 : F0, where F0 and F1 are the
    next state with every new flop at 0 and at 1, and S is an ECO net driven by the new flops."""
    eco = plan.eco
    eco_net = eco.pins(eco.registers[register])["D"]
    value = eco.values[eco_net]
    low = cofactors[0][eco_net]
    high = cofactors[1][eco_net]
    limit = eco.supports(eco_net) & ~new_bits
    low_net = plan.matched(low, limit) if low != high else None
    if low_net is None:
        return None
    high_net = plan.matched(high, limit)
    if high_net is None:
        return None
    mask = plan.mask
    best = None
    for net in plan.select_candidates:
        select = eco.values[net]
        for inverted in (False, True):
            level = ~select & mask if inverted else select
            if (value ^ high) & level or (value ^ low) & ~level & mask:
                continue
            size = plan.cone_size(net)
            if best is None or size < best[0]:
                best = (size, net, inverted)
    if best is None:
        return None
    size, net, inverted = best
    cell = plan.add_cell(plan.new_name("select"), SELECT, "logic")
    cell["beside"] = plan.base.registers[register]
    cell["pins"]["S"] = plan.realize(net)
    cell["pins"]["A0"] = high_net if inverted else low_net
    cell["pins"]["A1"] = low_net if inverted else high_net
    cell["pins"]["X"] = plan.new_net()
    return cell["pins"]["X"]


def build(plan, inserted, library, stimulus):
    base, eco = plan.base, plan.eco
    differ, gone = compare(base, eco, inserted)
    if gone:
        raise ValueError(f"the ECO netlist lost {len(gone)} base points, for example {gone[:5]}")
    for key, why in differ:
        if key[0] in ("gate", "macro"):
            raise ValueError(f"the ECO changes {key[0]} {key[1]}/{key[2]}, which the patch does not handle")
    new_registers = sorted(register for register in eco.registers if register not in base.registers)
    changed = sorted({key[1] for key, why in differ if key[0] == "register" and key[1] in base.registers})
    plan.report.append(f"Registers: {len(eco.registers)} in the ECO netlist, {len(new_registers)} new, "
                       f"{len(changed)} existing with a new next state")

    # Existing registers
    # Where ABC merged the new select into the old logic, the ECO netlist has no net with the old
    # next state, and its cone reaches far back. Such a register gets a select between two base
    # nets instead, its cofactors on the new flops, with the select copied from the ECO netlist.
    cofactors = [netlists.simulate(eco.netlist, library, Forced(stimulus, new_registers, level),
                                   eco.register_of) for level in (0, plan.mask)]
    new_bits = 0
    for register in new_registers:
        new_bits |= eco.supports.bit("register:" + register)
    plan.select_candidates = sorted(
        net for net, value in eco.values.items()
        if net in eco.netlist.drivers and value not in (0, plan.mask)
        and (cofactors[0].get(net) != value or cofactors[1].get(net) != value))
    eco_values = set(eco.values.values())
    old_present = 0
    direct = 0
    split = 0
    for register in changed:
        instance = base.registers[register]
        eco_net = eco.pins(eco.registers[register])["D"]
        if base.values[base.pins(instance)["D"]] in eco_values:
            old_present += 1
        if plan.cone_size(eco_net) <= 1:
            net = plan.realize(eco_net)
            direct += 1
        else:
            net = split_on_new_registers(plan, register, cofactors, new_bits)
            if net is None:
                raise ValueError(f"{register}: the ECO cone is large and no select between base nets matches it")
            split += 1
        plan.connects.append((instance, "D", net))
    plan.report.append(f"Existing registers: {old_present} of {len(changed)} old next states are an ECO net; "
                       f"{direct} copied from the ECO netlist, {split} split on the new flops")

    # New flops
    for register in new_registers:
        plan.new_flop(register)
    done = set()
    while True:
        flops = [name for name, cell in plan.cells.items() if cell["group"] == "flop" and name not in done]
        if not flops:
            break
        for name in flops:
            done.add(name)
            cell = plan.cells[name]
            eco_pins = eco.pins(eco.registers[cell["register"]])
            cell["pins"]["D"] = plan.realize(eco_pins["D"])
            cell["pins"]["RESET_B"] = plan.realize(eco_pins["RESET_B"])

    # Output ports
    # A port that was tied keeps its net. The tie cell goes, and a port buffer drives the net.
    for key, why in differ:
        kind, port, pin = key
        if kind != "port":
            continue
        net = plan.realize(eco.netlist.ports[port][1])
        port_net = base.netlist.ports[port][1]
        driver = base.netlist.drivers.get(port_net)
        if driver is not None and driver[0] != "port":
            if len(base.netlist.loads.get(port_net, [])) != 1 or not base.cell(driver[0])["functions"] or \
                    base.cell(driver[0])["functions"][driver[1]].inputs:
                raise ValueError(f"port {port} is driven by {driver[0]}, which is not a tie cell")
            plan.removes.append(driver[0])
        buffer = plan.add_cell(database_name(f"eco_output_{port}"), PORT_BUFFER, "port")
        buffer["pins"]["A"] = net
        buffer["pins"]["X"] = port_net
        buffer["port"] = port
    return changed, new_registers


# Placement

class Places:
    """Positions of base pins and nets, for the choice of nets and the new cells' places."""

    def __init__(self, plan):
        self.plan = plan
        base = plan.base
        self.net_points = defaultdict(list)
        for net, driver in base.netlist.drivers.items():
            self.net_points[net].append(self.point(driver))
        for net, loads in base.netlist.loads.items():
            for load in loads:
                self.net_points[net].append(self.point(load))

    def point(self, pin):
        base = self.plan.base
        if pin[0] == "port":
            return base.netlist.port_places[pin[1]]
        return base.place(pin[0])

    def driver_point(self, net):
        return self.point(self.plan.base.netlist.drivers[net])

    def nearest(self, candidates, point, capacity=True):
        """The candidate net nearest to a point, among those with a free load."""
        best = None
        for net in candidates:
            if capacity and self.plan.loads.get(net, 0) >= self.plan.limit:
                continue
            gap = min(distance(point, other) for other in self.net_points[net])
            if best is None or gap < best[0]:
                best = (gap, net)
        return best[1] if best else None


def net_pins(plan):
    """Pins of the new cells and rewired base pins on each planned net."""
    pins = defaultdict(list)
    for name, cell in plan.cells.items():
        for pin, net in cell["pins"].items():
            pins[net if isinstance(net, str) else net].append((name, pin))
    for instance, pin, net in plan.connects:
        pins[net].append((("base", instance), pin))
    return pins


def anchor_of(plan, places, start, depth=3):
    """Mean place of the base pins within a few new cells of a cell, flops excluded."""
    points = []
    pins = net_pins(plan)
    seen = {start}
    frontier = [start]
    for _ in range(depth):
        following = []
        for name in frontier:
            for pin, net in plan.cells[name]["pins"].items():
                if isinstance(net, tuple):
                    candidates = net[1]
                    if len(candidates) <= 4:
                        points.extend(places.driver_point(candidate) for candidate in candidates)
                    continue
                if net in plan.base_nets:
                    points.extend(places.net_points[net])
                for other, other_pin in pins.get(net, []):
                    if isinstance(other, tuple):
                        points.append(plan.base.place(other[1]))
                    elif other not in seen and plan.cells[other]["group"] != "flop":
                        seen.add(other)
                        following.append(other)
        frontier = following
    for cell in plan.cells.values():
        if cell.get("port") and start in [other for other, _ in pins.get(cell["pins"]["A"], [])]:
            points.append(plan.base.netlist.port_places[cell["port"]])
    return mean(points) if points else None


def place_flops(plan, places):
    """Each new flop joins the nearest clock leaf with a free load under its own gate or port."""
    base = plan.base
    leaf_loads = {}
    for name, cell in sorted(plan.cells.items()):
        if cell["group"] != "flop":
            continue
        kind, source = cell["clock"]
        if kind == "gate":
            if source not in base.gates:
                raise ValueError(f"{name}: clock gate {source} is not in the base")
            root = base.output_net(base.gates[source])
        elif kind == "port":
            root = base.netlist.ports[source][1]
        else:
            raise ValueError(f"{name}: clocked from {source}, neither a gate nor a port")
        leaves = base.clock_leaves(root)
        if kind == "port":
            leaves = [leaf for leaf in leaves if base.clock_source(leaf) == ("port", source)]
        anchor = anchor_of(plan, places, name)
        best = None
        for leaf in leaves:
            loads = leaf_loads.get(leaf, len(base.netlist.loads[leaf]))
            if loads >= plan.limit:
                continue
            sinks = [base.place(instance) for instance, pin in base.netlist.loads[leaf] if pin == "CLK"]
            centre = mean(sinks)
            gap = distance(anchor, centre) if anchor else 0
            if best is None or gap < best[0]:
                best = (gap, leaf, sinks)
        if best is None:
            raise ValueError(f"{name}: no clock leaf under {source} has a free load")
        gap, leaf, sinks = best
        leaf_loads[leaf] = leaf_loads.get(leaf, len(base.netlist.loads[leaf])) + 1
        cell["pins"]["CLK"] = leaf
        plan.loads[leaf] = leaf_loads[leaf]
        low = (min(p[0] for p in sinks), min(p[1] for p in sinks))
        high = (max(p[0] for p in sinks), max(p[1] for p in sinks))
        target = anchor or mean(sinks)
        cell["place"] = (min(max(target[0], low[0]), high[0]), min(max(target[1], low[1]), high[1]))
        plan.report.append(f"Clock: {plain(name)} on {leaf} under {source}, "
                           f"{leaf_loads[leaf]} loads, {gap / plan.dbu:.0f} um from its logic")


def reserve_cells(plan):
    """Cells that feed several of the rewired registers, such as the shared select and its
    buffers, which go in the ECO reserve. A cell that serves one register stays beside it."""
    drivers = {}
    for name, cell in plan.cells.items():
        for pin, net in cell["pins"].items():
            if isinstance(net, str) and plan.library[cell["master"]]["pins"].get(pin) == "output":
                drivers[net] = name
    reached = defaultdict(set)
    for instance, pin, net in plan.connects:
        if pin != "D" or not isinstance(net, str) or net not in drivers:
            continue
        stack = [drivers[net]]
        while stack:
            name = stack.pop()
            if instance in reached[name] or plan.cells[name]["group"] == "flop":
                continue
            reached[name].add(instance)
            for cell_pin, cell_net in plan.cells[name]["pins"].items():
                if isinstance(cell_net, str) and cell_net in drivers and drivers[cell_net] != name:
                    stack.append(drivers[cell_net])
    return {name for name, registers in reached.items() if len(registers) > 1}


def clamp(point, box, margin):
    if box is None:
        return point
    return (min(max(point[0], box[0] + margin), box[2] - margin),
            min(max(point[1], box[1] + margin), box[3] - margin))


def place_logic(plan, places, reserve):
    """Every other new cell at the mean place of its pins' nets, the reserve's cells kept inside it."""
    in_reserve = reserve_cells(plan)
    margin = 2 * plan.dbu
    movable = [name for name, cell in plan.cells.items() if cell["group"] != "flop"]
    centre = ((reserve[0] + reserve[2]) / 2, (reserve[1] + reserve[3]) / 2) if reserve else None
    # A register's own select sits beside it, so the old next state keeps a short wire and
    # the new input, buffered at its source, drives the long one.
    beside = [name for name in movable if plan.cells[name].get("beside")]
    for name in beside:
        plan.cells[name]["place"] = plan.base.place(plan.cells[name]["beside"])
    movable = [name for name in movable if name not in beside]
    for name in movable:
        plan.cells[name]["place"] = anchor_of(plan, places, name) or centre
        if name in in_reserve:
            plan.cells[name]["place"] = clamp(plan.cells[name]["place"], reserve, margin)
    for _ in range(40):
        pins = net_pins(plan)
        for name in movable:
            cell = plan.cells[name]
            points = []
            for pin, net in cell["pins"].items():
                if isinstance(net, tuple):
                    chosen = places.nearest(net[1], cell["place"]) or places.nearest(net[1], cell["place"], False)
                    points.append(places.driver_point(chosen))
                    continue
                if net in plan.base_nets:
                    points.append(mean(places.net_points[net]))
                # A load of a wide net, such as the shared select, ignores it. The net gets a
                # buffer tree later, and its pull would drag every load to one place.
                others = [other for other, other_pin in pins.get(net, []) if other != name]
                driven = plan.library[cell["master"]]["pins"].get(pin) == "output"
                if len(others) > plan.limit and not driven:
                    continue
                for other in others:
                    points.append(plan.base.place(other[1]) if isinstance(other, tuple) else plan.cells[other]["place"])
            if cell.get("port"):
                points.append(plan.base.netlist.port_places[cell["port"]])
            if points:
                cell["place"] = mean(points)
            # An inverter on a base net sits at that net's driver, so that it drives the new
            # wire and the base net gains only a short stub.
            if cell.get("source"):
                candidates = cell["pins"]["A"][1]
                chosen = places.nearest(candidates, cell["place"]) or places.nearest(candidates, cell["place"], False)
                cell["place"] = places.driver_point(chosen)
            if name in in_reserve:
                cell["place"] = clamp(cell["place"], reserve, margin)
    return in_reserve


def choose_nets(plan, places):
    """Each pin that wants a base function takes the nearest base net with it that has a free
    load. Where every such net is full, a buffer takes over one of its scan data loads, which
    puts the delay on a shift path only, or else its load nearest the pin."""
    requests = []
    for name, cell in plan.cells.items():
        for pin, net in cell["pins"].items():
            if isinstance(net, tuple):
                requests.append((name, pin, net[1], cell["place"]))
    for index, (instance, pin, net) in enumerate(plan.connects):
        if isinstance(net, tuple):
            requests.append((("base", index), pin, net[1], plan.base.place(instance)))
    rewired = {(instance, pin) for instance, pin, net in plan.connects}
    for name, pin, value, point in requests:
        chosen = places.nearest(value, point)
        if chosen is None:
            full = places.nearest(value, point, False)
            scan = [load for load in plan.base.netlist.loads[full] if load[1] == "SCD" and load not in rewired]
            driver = plan.base.netlist.drivers[full]
            port_net = plan.base.pins(driver[0]).get("A") if driver[0] != "port" else None
            if port_net is not None and plan.base.netlist.drivers.get(port_net, ("",))[0] != "port":
                port_net = None
            buffer_name = plan.new_name("buffer")
            buffer = plan.add_cell(buffer_name, TREE_BUFFER, "logic")
            chosen = plan.new_net()
            buffer["pins"]["X"] = chosen
            if scan:
                instance, scan_pin = min(scan, key=lambda load: distance(plan.base.place(load[0]), point))
                buffer["pins"]["A"] = full
                buffer["place"] = mean([plan.base.place(instance), point])
                plan.connects.append((instance, scan_pin, chosen))
                rewired.add((instance, scan_pin))
                plan.report.append(f"Fanout: {full} is full, so {buffer_name} takes over {plain(instance)}/{scan_pin}")
            elif port_net is not None:
                # A full port buffer gets a second buffer on the port beside it
                buffer["pins"]["A"] = port_net
                buffer["place"] = plan.base.place(driver[0])
                plan.loads[port_net] = plan.loads.get(port_net, 0) + 1
                plan.report.append(f"Fanout: {full} is full, so {buffer_name} is a second buffer on {port_net}")
            else:
                # A full net inside the block gets a buffer that takes over the load nearest the new
                # pin, so one base path gains the buffer's delay, which the repair stage times
                movable = [load for load in plan.base.netlist.loads[full] if load not in rewired]
                if not movable:
                    raise ValueError(f"net {full} has no free load and no load to move")
                instance, load_pin = min(movable, key=lambda load: distance(plan.base.place(load[0]), point))
                buffer["pins"]["A"] = full
                buffer["place"] = mean([plan.base.place(instance), point])
                plan.connects.append((instance, load_pin, chosen))
                rewired.add((instance, load_pin))
                plan.report.append(f"Fanout: {full} is full, so {buffer_name} takes over {plain(instance)}/{load_pin}")
        else:
            plan.loads[chosen] = plan.loads.get(chosen, 0) + 1
        if isinstance(name, tuple):
            instance, _, _ = plan.connects[name[1]]
            plan.connects[name[1]] = (instance, pin, chosen)
        else:
            plan.cells[name]["pins"][pin] = chosen


def buffer_trees(plan):
    """New nets with more loads than the fanout limit get a tree of buffers, by halving the loads
    along the longer side until each group fits. Each buffer sits amid its loads."""
    pins = net_pins(plan)
    added = 0
    for net in sorted(set(pins)):
        if not isinstance(net, str) or net in plan.base_nets:
            continue
        loads = []
        for name, pin in pins[net]:
            if isinstance(name, tuple):
                loads.append((plan.base.place(name[1]), name, pin))
            elif plan.library[plan.cells[name]["master"]]["pins"].get(pin) == "input":
                loads.append((plan.cells[name]["place"], name, pin))
        while len(loads) > plan.limit:
            groups = [loads]
            while any(len(group) > plan.limit for group in groups):
                group = max(groups, key=len)
                groups.remove(group)
                xs = [point[0] for point, _, _ in group]
                ys = [point[1] for point, _, _ in group]
                axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
                group = sorted(group, key=lambda load: load[0][axis])
                half = len(group) // 2
                groups.extend([group[:half], group[half:]])
            following = []
            for group in groups:
                name = plan.new_name("buffer")
                buffer = plan.add_cell(name, TREE_BUFFER, "logic")
                output = plan.new_net()
                buffer["pins"]["X"] = output
                buffer["pins"]["A"] = net
                point = mean(load[0] for load in group)
                buffer["place"] = point
                for _, load, pin in group:
                    if isinstance(load, tuple):
                        for index, (instance, connect_pin, connect_net) in enumerate(plan.connects):
                            if instance == load[1] and connect_pin == pin:
                                plan.connects[index] = (instance, pin, output)
                    else:
                        plan.cells[load]["pins"][pin] = output
                following.append((point, name, "A"))
                added += 1
            loads = following
    if added:
        plan.report.append(f"Buffer trees: {added} buffers")


def tap_far_loads(plan, places):
    """A base net whose new loads lie far from its own pins gets a buffer at its nearest pin,
    which drives the new wire, so that the base net gains a short stub and one input."""
    rewired = {(instance, pin) for instance, pin, net in plan.connects}
    far = defaultdict(list)
    for name, cell in plan.cells.items():
        if cell.get("source"):
            continue
        directions = plan.library[cell["master"]]["pins"]
        for pin, net in cell["pins"].items():
            if not isinstance(net, str) or net not in plan.base_nets or directions.get(pin) != "input":
                continue
            if pin in ("CLK", "SCD", "SCE", "RESET_B"):
                continue
            # A net that keeps no base load of its own, such as an old next state whose flop
            # now reads the select, has no base path to protect.
            kept = [load for load in plan.base.netlist.loads.get(net, []) if load not in rewired
                    and load[0] != "port" and plan.base.cell(load[0])["functions"]]
            if not kept:
                continue
            gap = min(distance(cell["place"], point) for point in places.net_points[net])
            if gap > TAP_DISTANCE * plan.dbu:
                far[net].append((name, pin))
    for net, loads in sorted(far.items()):
        centre = mean(plan.cells[name]["place"] for name, pin in loads)
        name = plan.new_name("tap")
        buffer = plan.add_cell(name, TAP_BUFFER, "logic")
        buffer["pins"]["A"] = net
        buffer["pins"]["X"] = plan.new_net()
        buffer["place"] = min(places.net_points[net], key=lambda point: distance(point, centre))
        for load, pin in loads:
            plan.cells[load]["pins"][pin] = buffer["pins"]["X"]
        plan.loads[net] = plan.loads.get(net, 0) - len(loads) + 1
    if far:
        plan.report.append(f"Taps: {len(far)} base nets with distant new loads get a buffer at their nearest pin")


def drive_for_distance(plan, places):
    """Inverters and buffers that drive a long new wire get a stronger cell, and an inverter
    on a base net moves to the driver of the net that it was given."""
    pins = net_pins(plan)
    for name, cell in plan.cells.items():
        master = cell["master"]
        if cell.get("source"):
            cell["place"] = places.driver_point(cell["pins"]["A"])
        family = re.match(r"^(sg13g2_(?:inv|buf))_\d+$", master)
        if not family or cell["group"] == "port":
            continue
        output = cell["pins"]["Y" if "Y" in cell["pins"] else "X"]
        points = [plan.base.place(load[1]) if isinstance(load, tuple) else plan.cells[load]["place"]
                  for load, pin in pins.get(output, []) if load != name]
        reach = max((distance(cell["place"], point) for point in points), default=0) / plan.dbu
        for limit, size in STRENGTHS:
            if reach >= limit:
                cell["master"] = f"{family.group(1)}_{max(size, int(master.rsplit('_', 1)[1]))}"
                break


# Scan

def join_scan(plan):
    """Each new flop goes into a chain of its own clock, ahead of the nearest scan flop on its
    leaf (or else of its clock), never between the stages of a synchronizer."""
    base = plan.base
    scan_data = {}
    scan_flops = []
    for instance, entry in base.netlist.instances.items():
        pins = entry[1]
        if "SCD" in pins and "SCE" in pins and base.cell(instance)["state"] == "flop":
            scan_flops.append(instance)
            scan_data[instance] = pins["SCD"]
    clocks = {}
    for instance in scan_flops:
        clocks[instance] = base.clock_source(base.pins(instance)["CLK"])
    port_of = {}
    for instance in scan_flops:
        source = clocks[instance]
        while source and source[0] == "gate":
            source = base.clock_source(base.pins(base.gates[source[1]])["CLK"])
        port_of[instance] = source
    for instance, pin, net in plan.connects:
        if pin == "SCD":
            scan_data[instance] = net
    enable_net = base.netlist.ports["scan_en"][1]
    enable = plan.candidates(base.values[enable_net], base.supports(enable_net))
    for name, cell in sorted(plan.cells.items()):
        if cell["group"] != "flop":
            continue
        kind, source = cell["clock"]
        root = ("port", source)
        if kind == "gate":
            root = base.clock_source(base.pins(base.gates[source])["CLK"])
            while root and root[0] == "gate":
                root = base.clock_source(base.pins(base.gates[root[1]])["CLK"])
        best = None
        for instance in scan_flops:
            if port_of[instance] != root:
                continue
            previous = base.source_flop(scan_data[instance])
            if previous is not None and base.values.get(base.pins(previous)["Q"]) == base.values.get(base.pins(instance)["D"]):
                continue
            same_leaf = base.pins(instance)["CLK"] == cell["pins"]["CLK"]
            key = (not same_leaf, distance(base.place(instance), cell["place"]))
            if best is None or key < best[0]:
                best = (key, instance)
        if best is None:
            raise ValueError(f"{name}: no scan flop on the same clock to join")
        following = best[1]
        cell["pins"]["SCD"] = scan_data[following]
        scan_data[following] = cell["pins"]["Q"]
        plan.connects.append((following, "SCD", cell["pins"]["Q"]))
        cell["pins"]["SCE"] = ("pick", enable)
        plan.report.append(f"Scan: {plain(name)} ahead of {plain(following)}")


def write_plan(plan, path):
    dbu = plan.dbu
    with open(path, "w") as out:
        for instance in plan.removes:
            out.write(f"remove\t{instance}\n")
        for net in sorted(plan.nets):
            out.write(f"net\t{net}\n")
        for name, cell in plan.cells.items():
            x, y = cell["place"]
            out.write(f"cell\t{name}\t{cell['master']}\t{round(x)}\t{round(y)}\t{cell['group']}\n")
        for name, cell in plan.cells.items():
            for pin, net in sorted(cell["pins"].items()):
                out.write(f"connect\t{name}\t{pin}\t{net}\n")
        for instance, pin, net in plan.connects:
            out.write(f"connect\t{instance}\t{pin}\t{net}\n")


def check(base, eco, inserted):
    """The patched netlist against the ECO synthesis at every compared point and register clock."""
    differ, gone = compare(base, eco, inserted)
    failures = 0
    for key, why in differ + [(key, "missing from the ECO netlist") for key in gone]:
        failures += 1
        if failures <= 20:
            print(f"FAIL: {key[0]} {key[1]} {key[2]}: {why}")
    for register, instance in eco.registers.items():
        if register not in base.registers:
            continue
        eco_clock = eco.clock_source(eco.pins(instance)["CLK"])
        base_clock = base.clock_source(base.pins(base.registers[register])["CLK"])
        if eco_clock != base_clock:
            failures += 1
            if failures <= 40:
                print(f"FAIL: register {register} is clocked from {base_clock}, the ECO netlist from {eco_clock}")
    compared = len(endpoints(eco, inserted))
    print(f"Compared {compared} points and {len(eco.registers)} register clocks: {failures} differ")
    print("ECO CHECK PASS" if failures == 0 else "ECO CHECK FAIL")
    return 1 if failures else 0


def main():
    args = arguments()
    library = netlists.read_liberty(args.liberty)
    limit = fanout_limit(args.liberty)
    stimulus = netlists.Stimulus(args.words, args.seed)

    base_netlist, directions = netlists.read_dump(args.base)
    base_netlist.connect(library, directions)
    eco_netlist = netlists.read_verilog(args.eco)
    eco_netlist.connect(library, directions)
    index = {}
    base = Design(base_netlist, library, stimulus, index)
    eco = Design(eco_netlist, library, stimulus, index)
    if args.mode == "check":
        sys.exit(check(base, eco, args.inserted))

    plan = Plan(base, eco, library, limit, stimulus.mask)
    plan.dbu = args.dbu
    changed, new_registers = build(plan, args.inserted, library, stimulus)
    places = Places(plan)
    place_flops(plan, places)
    join_scan(plan)
    in_reserve = place_logic(plan, places, args.reserve)
    choose_nets(plan, places)
    buffer_trees(plan)
    tap_far_loads(plan, places)
    drive_for_distance(plan, places)

    counts = defaultdict(int)
    for cell in plan.cells.values():
        counts[cell["master"]] += 1
    plan.report.append(f"New cells: {len(plan.cells)} ({len(in_reserve)} in the reserve), "
                       f"removed {len(plan.removes)}, new nets {len(plan.nets)}")
    for master, count in sorted(counts.items()):
        plan.report.append(f"  {master} {count}")
    print("\n".join(plan.report))
    if args.plan:
        write_plan(plan, args.plan)


if __name__ == "__main__":
    main()
