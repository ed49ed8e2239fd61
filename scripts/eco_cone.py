"""Functional ECO on a routed layout, netlist side.

The base and the patched RTL are both synthesized. The registers whose next
state differs are the compare points that the equivalence proof between the
two netlists leaves open (--changed); random simulation of both netlists,
with every register, port and macro output set alike by name, cross-checks
that list. An open point whose fan-in cones keep out of every unit that the
patches change is synthesis's own choice (a state that the source never
reaches, say) and is left as it is. The changed registers' fan-in cones in
the patched netlist are then mapped onto the layout's netlist, with their
inputs joined to the layout's nets that carry the same register, port or
macro signal. With --spares every gate goes onto a free spare cell of the
layout, and the old cones' dead cells stay in place with their outputs cut;
without it the cones are copied as new cells and the dead cells removed. The
edits go to a plain file that the layout stage applies, and a report names
every step.
"""
import argparse
import gzip
import itertools
import os
import random
import re
import sys
from collections import defaultdict

SIM_BITS = 4096
MASK = (1 << SIM_BITS) - 1


# Liberty: each cell's output functions, and whether it holds state

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)) or \
                "clock_gating_integrated_cell" in body or "is_macro_cell : true" in body
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
                pin_body = pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            if not pins:
                # macros' pins sit in bus groups; their outputs are sources
                sequential = True
            outputs = {pin: function for pin, (direction, function) in pins.items() if direction == "output"}
            if any(function is None for function in outputs.values()):
                sequential = True
            cells[name] = {"outputs": outputs, "sequential": sequential,
                           "inputs": [pin for pin, (direction, _) in pins.items() if direction == "input"]}
    return cells


def liberty_expression(function):
    """A Liberty function as a Python expression over pin names."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile(text, function, "eval")


# Flat structural Verilog as the synthesis and the layout write it

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    body = text[text.find(";") + 1:]
    instances = []
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if net:
                pins[pin] = clean(net)
        instances.append((cell, clean(name), pins))
    return ports, instances


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return name.split("$", 1)[0]


def instance_key(netlist, name):
    """Registers match by their RTL name, which synthesis extends with the
    kind of flop after a dollar sign; other cells by their whole name."""
    return register_key(name) if is_register(netlist, name) else name


class Netlist:
    def __init__(self, path, cells):
        self.ports, instances = read_netlist(path)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, pins in instances:
            if cell not in cells and not pins:
                continue
            if cell not in cells:
                raise SystemExit(f"eco_cone: {path}: cell {cell} of {name} is in no library")
            self.instances[name] = (cell, pins)
            outputs = cells[cell]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def source_key(self, net):
        """The name-independent key of a signal that no cone copy creates."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", net[-1])
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.sequential(name):
            return ("seq", instance_key(self, name), pin)
        return None


def seeded(key):
    return random.Random(repr(key)).getrandbits(SIM_BITS)


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.code = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.netlist.source_key(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = MASK if key[1] == "1" else 0
                elif key[0] == "undriven":
                    self.values[current] = 0
                else:
                    self.values[current] = seeded(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs = [pins[input_pin] for input_pin in self.netlist.cells[cell]["inputs"] if input_pin in pins]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.cells[cell]["outputs"][pin]
            if (cell, pin) not in self.code:
                self.code[(cell, pin)] = liberty_expression(function)
            scope = {input_pin: self.values[pins[input_pin]] for input_pin in self.netlist.cells[cell]["inputs"]
                     if input_pin in pins}
            scope["MASK"] = MASK
            self.values[current] = eval(self.code[(cell, pin)], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def sinks(netlist):
    """Every input pin of a state-holding cell, and every output port, by key."""
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if not netlist.sequential(name):
            continue
        for pin, net in pins.items():
            if pin in netlist.cells[cell]["outputs"]:
                continue
            result[("seq", instance_key(netlist, name), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("out", port)] = port
    return result


def is_register(netlist, name):
    cell = netlist.instances[name][0]
    return cell.startswith(("DFF", "SDF"))


def changed_units(folders, netlist):
    """Top-level instances whose source files differ between the two RTL
    folders, by the file naming rule vox_UNIT*.sv; None when a changed file
    belongs to no one unit."""
    base_folder, patched_folder = folders
    names = sorted(set(os.listdir(base_folder)) | set(os.listdir(patched_folder)))
    instances = {name.split(".", 1)[0] for name in netlist.instances if "." in name}
    units = set()
    for name in names:
        paths = [os.path.join(folder, name) for folder in folders]
        contents = [open(path, "rb").read() if os.path.exists(path) else None for path in paths]
        if contents[0] == contents[1]:
            continue
        match = re.match(r"^vox_([a-z]+)", name)
        unit = f"u_{match.group(1)}" if match else None
        if unit not in instances:
            return None
        units.add(unit)
    return sorted(units)


def register_cone(netlist, register):
    """Cells of a register's combinational fan-in, by the register's RTL name."""
    names = [name for name in netlist.instances if is_register(netlist, name) and register_key(name) == register]
    if len(names) != 1:
        raise SystemExit(f"eco_cone: register {register} is not found once in {len(names)} places")
    sources = set()
    cells = set()
    cone(netlist, netlist.instances[names[0]][1]["D"], sources, cells, set())
    return cells


# Cone copy onto the layout

def polarity_cell(netlist, name):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    cell, _ = netlist.instances[name]
    outputs = netlist.cells[cell]["outputs"]
    inputs = netlist.cells[cell]["inputs"]
    if netlist.sequential(name) or len(outputs) != 1 or len(inputs) != 1:
        return None
    function = list(outputs.values())[0].replace(" ", "").strip("()")
    if function == inputs[0]:
        return 0
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
        return 1
    return None


def resolve(netlist, net):
    """The net behind buffers and inverters, and the number of inversions mod 2."""
    parity = 0
    while netlist.source_key(net) is None:
        name, _ = netlist.driver[net]
        kind = polarity_cell(netlist, name)
        if kind is None:
            break
        cell, pins = netlist.instances[name]
        net = pins[netlist.cells[cell]["inputs"][0]]
        parity ^= kind
    return net, parity


def cone(netlist, net, sources, cells, inverted):
    """Gates of the fan-in of net, buffers and inverters left out, and the
    (net, polarity) pairs that it reads: sources, and gate outputs that are
    read inverted."""
    stack = [resolve(netlist, net)]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        base, parity = current
        if netlist.source_key(base) is not None:
            sources.add(current)
            continue
        name, _ = netlist.driver[base]
        cells.add(name)
        if parity:
            inverted.add(base)
            stack.append((base, 0))
        cell, pins = netlist.instances[name]
        for pin in netlist.cells[cell]["inputs"]:
            if pin in pins:
                stack.append(resolve(netlist, pins[pin]))


def read_locations(def_path):
    locations = {}
    units = 1000
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match and not match.group(2).startswith("FILLER"):
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations, units


def signal_tree(layout, net):
    """Nets that carry net's signal through buffers and inverters, each with
    its polarity."""
    result = {net: 0}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in layout.loads.get(current, []):
            kind = polarity_cell(layout, name)
            if kind is None:
                continue
            cell, pins = layout.instances[name]
            output = pins.get(list(layout.cells[cell]["outputs"])[0])
            if output and output not in result:
                result[output] = result[current] ^ kind
                stack.append(output)
    return result


# Spare cells of the layout, and gates made of them

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+[0-9]*)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")


class Spares:
    """The layout's spare cells by function: where each lies, whether it is
    still free (output unconnected), and each cluster's tie net."""

    def __init__(self, layout, locations):
        self.free = defaultdict(list)
        self.masters = {}
        self.tie_nets = []
        self.count = 0
        for name, (cell, pins) in sorted(layout.instances.items()):
            tie = SPARE_TIE.match(name)
            if tie:
                net = pins.get("L") or pins.get("H")
                if net is None:
                    raise SystemExit(f"eco_cone: spare tie cell {name} drives no net")
                self.tie_nets.append((locations[name], net))
                continue
            match = SPARE_NAME.match(name)
            if not match:
                continue
            self.count += 1
            function = match.group(2)
            outputs = layout.cells[cell]["outputs"]
            if function == "flop" or any(pin in pins for pin in outputs):
                continue
            self.free[function].append((name, locations[name]))
            self.masters.setdefault(function, cell)
        if not self.count:
            raise SystemExit("eco_cone: the layout has no spare cells")

    def take(self, function, target, reach):
        """The nearest free spare of a function, or None beyond the reach."""
        candidates = self.free.get(function, [])
        if not candidates:
            return None, None
        best = min(candidates, key=lambda item: manhattan(item[1], target))
        distance = manhattan(best[1], target)
        if distance > reach:
            return None, distance
        candidates.remove(best)
        return best[0], distance

    def tie_net(self, target):
        return min(self.tie_nets, key=lambda item: manhattan(item[0], target))[1]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


COMPILED = {}


def truth_table(cells, cell, pin_values, mask):
    if cell not in COMPILED:
        COMPILED[cell] = liberty_expression(list(cells[cell]["outputs"].values())[0])
    scope = dict(pin_values)
    scope["MASK"] = mask
    return eval(COMPILED[cell], {}, scope) & mask


def decompose(cells, cell, masters):
    """One or two spare gates that make the single-output function of cell:
    a list of (function, {pin: signal}), where a signal is an input pin of
    cell or ("gate", index) of an earlier entry, and the last gate drives the
    output. None when no such pair exists."""
    inputs = cells[cell]["inputs"]
    if len(cells[cell]["outputs"]) != 1:
        return None
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    variables = {}
    for index, pin in enumerate(inputs):
        variables[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    target = truth_table(cells, cell, variables, mask)

    # Fewest inputs first, so that a gate of the mix's own functions is taken
    # as it is
    order = sorted(masters.items(), key=lambda item: (len(cells[item[1]]["inputs"]), item[0]))

    def gates(signals):
        for function, master in order:
            pins = cells[master]["inputs"]
            for choice in itertools.product(list(signals), repeat=len(pins)):
                values = {pin: signals[source] for pin, source in zip(pins, choice)}
                yield function, dict(zip(pins, choice)), truth_table(cells, master, values, mask)

    signals = {pin: variables[pin] for pin in inputs}
    first = {}
    for function, pins, table in gates(signals):
        if table == target:
            return [(function, pins)]
        first.setdefault(table, (function, pins))
    for table, (function, pins) in first.items():
        extended = dict(signals)
        extended[("gate", 0)] = table
        for second, second_pins, second_table in gates(extended):
            if second_table == target and ("gate", 0) in second_pins.values():
                return [(function, pins), (second, second_pins)]
    return None


def map_onto_spares(args, cells, patched, layout, locations, units, centre, report, new_cells,
                    sources, inverted, roots, served, layout_registers):
    """Metal-only edits: each new gate on the nearest free spare of its
    function, or on two spares that make it; the old cones' dead cells keep
    their places with their outputs cut and their inputs held."""
    spares = Spares(layout, locations)
    reach = args.reach * units
    edits = []
    net_map = {}
    touched = set()
    used = []
    report.write(f"spare cells in the layout: {spares.count}, free gates by function: "
                 + ", ".join(f"{function} {len(items)}" for function, items in sorted(spares.free.items())) + "\n")

    def new_net(name):
        edits.append(("net", name))
        touched.add(name)
        return name

    def connect(name, pin, net):
        edits.append(("connect", name, pin, net))
        touched.add(net)

    def use_spare(function, target, signals, output, label):
        """signals: the spare's input pins by net; output: the net it drives."""
        name, distance = spares.take(function, target, reach)
        if name is None:
            nearest = f", the nearest free one lies {distance / units:.1f} um away" if distance is not None else ""
            raise SystemExit(f"eco_cone: {label} needs a {function} spare within {args.reach:g} um of its "
                             f"readers and none is free{nearest}")
        cell, pins = layout.instances[name]
        for pin in layout.cells[cell]["inputs"]:
            if pin in pins:
                edits.append(("disconnect", name, pin))
                touched.add(pins[pin])
            if pin not in signals:
                raise SystemExit(f"eco_cone: {label}: input {pin} of spare {name} is left open")
            connect(name, pin, signals[pin])
        connect(name, list(layout.cells[cell]["outputs"])[0], output)
        used.append((name, cell, distance, label))

    inverter = spares.masters.get("inv")
    if inverter is None:
        raise SystemExit("eco_cone: the layout has no free inverter spare")
    inverter_in = layout.cells[inverter]["inputs"][0]

    # Outputs of the cones' gates
    names = {}
    for index, name in enumerate(sorted(new_cells)):
        names[name] = f"{args.prefix}{index}"
        cell, pins = patched.instances[name]
        for pin in patched.cells[cell]["outputs"]:
            if pin in pins:
                net_map[(pins[pin], 0)] = new_net(f"{names[name]}_{pin}")

    # Gate outputs that the cones read inverted
    for net in sorted(inverted):
        net_map[(net, 1)] = new_net(f"{args.prefix}{len(net_map)}_inv")
        use_spare("inv", centre(served[(net, 1)]), {inverter_in: net_map[(net, 0)]}, net_map[(net, 1)],
                  f"inverted copy of {net}")

    # Sources: the layout's net of the same register, port or macro pin and
    # polarity that lies nearest to the registers that read it
    for net, parity in sorted(sources):
        key = patched.source_key(net)
        target = centre(served[(net, parity)])
        if key[0] == "const":
            value = int(key[1]) ^ parity
            tie = spares.tie_net(target)
            if value:
                net_map[(net, parity)] = new_net(f"{args.prefix}{len(net_map)}_high")
                use_spare("inv", target, {inverter_in: tie}, net_map[(net, parity)], f"constant 1 for {net}")
            else:
                net_map[(net, parity)] = tie
                touched.add(tie)
            report.write(f"source {net} inverted {parity}: constant {value} from tie net {tie}\n")
            continue
        if key[0] == "port":
            root = key[1]
            if layout.ports.get(root) != "input":
                raise SystemExit(f"eco_cone: port {root} is not an input of the layout")
        elif key[0] == "seq":
            layout_name = layout_registers.get(key[1], key[1] if key[1] in layout.instances else None)
            if layout_name is None:
                raise SystemExit(f"eco_cone: {key[1]} is not in the layout")
            root = layout.instances[layout_name][1].get(key[2])
            if root is None:
                raise SystemExit(f"eco_cone: {layout_name} has no connected pin {key[2]}")
        else:
            raise SystemExit(f"eco_cone: the cone reads {net}, which nothing drives")
        tree = {candidate: polarity for candidate, polarity in signal_tree(layout, root).items()
                if candidate not in layout.ports}

        def distance(candidate):
            driver = layout.driver.get(candidate)
            point = locations.get(driver[0]) if driver else None
            return float("inf") if point is None else manhattan(point, target)

        same = [candidate for candidate, polarity in tree.items() if polarity == parity]
        other = [candidate for candidate, polarity in tree.items() if polarity != parity]
        if same:
            chosen = min(same, key=distance)
            net_map[(net, parity)] = chosen
            touched.add(chosen)
            report.write(f"source {net} ({' '.join(map(str, key))}) inverted {parity}: layout net {chosen}, "
                         f"{distance(chosen) / units:.1f} um from its readers\n")
        elif other:
            chosen = min(other, key=distance)
            touched.add(chosen)
            net_map[(net, parity)] = new_net(f"{args.prefix}{len(net_map)}_inv")
            use_spare("inv", target, {inverter_in: chosen}, net_map[(net, parity)], f"inverted copy of {chosen}")
            report.write(f"source {net} ({' '.join(map(str, key))}) inverted {parity}: spare inverter "
                         f"on layout net {chosen}, {distance(chosen) / units:.1f} um from its readers\n")
        else:
            raise SystemExit(f"eco_cone: {root} has no net beyond its port to join")

    # The cones' gates, each on one spare of its function or on two that
    # make it
    for name in sorted(new_cells):
        cell, pins = patched.instances[name]
        steps = decompose(cells, cell, spares.masters)
        if steps is None:
            raise SystemExit(f"eco_cone: no one or two spare gates make {cell} ({name})")
        output = net_map[(pins[list(patched.cells[cell]["outputs"])[0]], 0)]
        inner = None
        for index, (function, step_pins) in enumerate(steps):
            signals = {}
            for pin, signal in step_pins.items():
                if signal == ("gate", 0):
                    signals[pin] = inner
                elif signal in pins:
                    signals[pin] = net_map[resolve(patched, pins[signal])]
                else:
                    raise SystemExit(f"eco_cone: input {signal} of {name} is not connected")
            last = index == len(steps) - 1
            target = output if last else new_net(f"{names[name]}_part")
            use_spare(function, centre(served[name]), signals, target,
                      f"{name} ({cell})" + ("" if len(steps) == 1 else f", part {index + 1} of {len(steps)}"))
            inner = target

    report.write(f"spares used: {len(used)}\n")
    for name, cell, distance, label in used:
        report.write(f"  {name} {cell} for {label}, {distance / units:.1f} um from its readers\n")

    # Each changed register's data pin moves to its new cone
    old_nets = set()
    for register, d_net in roots.items():
        layout_name = layout_registers[register]
        old_net = layout.instances[layout_name][1]["D"]
        old_nets.add(old_net)
        edits.append(("disconnect", layout_name, "D"))
        touched.add(old_net)
        connect(layout_name, "D", net_map[d_net])
        report.write(f"data pin of {layout_name}: {old_net} -> {net_map[d_net]}\n")
        layout.loads[old_net] = [load for load in layout.loads[old_net] if load != (layout_name, "D")]

    # Cells of the old cones left without loads, found to a fixed point. They
    # stay in place: their outputs are cut, and an input that one of them
    # drove goes to the nearest tie net.
    dead = []
    stack = sorted(old_nets)
    while stack:
        net = stack.pop()
        if layout.loads.get(net) or net in layout.ports or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        cell, pins = layout.instances[name]
        if layout.sequential(name) or name in dead:
            continue
        outputs = [pins[pin] for pin in layout.cells[cell]["outputs"] if pin in pins]
        if any(layout.loads.get(output) or output in layout.ports for output in outputs):
            continue
        dead.append(name)
        for pin in layout.cells[cell]["inputs"]:
            if pin in pins:
                layout.loads[pins[pin]] = [load for load in layout.loads[pins[pin]] if load[0] != name]
                stack.append(pins[pin])
    dead_outputs = set()
    for name in dead:
        cell, pins = layout.instances[name]
        for pin in layout.cells[cell]["outputs"]:
            if pin in pins:
                edits.append(("disconnect", name, pin))
                touched.add(pins[pin])
                dead_outputs.add(pins[pin])
    held = 0
    for name in dead:
        cell, pins = layout.instances[name]
        for pin in layout.cells[cell]["inputs"]:
            if pins.get(pin) in dead_outputs:
                edits.append(("disconnect", name, pin))
                connect(name, pin, spares.tie_net(locations[name]))
                held += 1
    report.write(f"dead cells kept in place with their outputs cut: {len(dead)}, inputs moved to a tie net: {held}\n")
    for name in dead:
        report.write(f"  {name} {layout.instances[name][0]}\n")

    # Nets whose pins change: those that keep some pin are routed again, the
    # others lose their wires
    pins_of = defaultdict(set)
    for net, (name, pin) in layout.driver.items():
        pins_of[net].add((name, pin))
    for net, loads in layout.loads.items():
        pins_of[net].update(loads)
    for name in dead:
        for pin, net in layout.instances[name][1].items():
            pins_of[net].add((name, pin))
    for layout_name in (layout_registers[register] for register in roots):
        pins_of[layout.instances[layout_name][1]["D"]].add((layout_name, "D"))
    owner = {}
    for net, members in pins_of.items():
        for member in members:
            owner[member] = net
    for edit in edits:
        if edit[0] == "disconnect" and (edit[1], edit[2]) in owner:
            pins_of[owner.pop((edit[1], edit[2]))].discard((edit[1], edit[2]))
        elif edit[0] == "connect":
            pins_of[edit[3]].add((edit[1], edit[2]))
            owner[(edit[1], edit[2])] = edit[3]
    kept = sorted(net for net in touched if pins_of.get(net) or net in layout.ports)
    emptied = sorted(set(touched) - set(kept))
    report.write(f"nets whose wiring changes: {len(touched)}, {len(kept)} routed again and "
                 f"{len(emptied)} left with no pin and removed\n")
    for net in kept:
        report.write(f"  {net}\n")
    for net in emptied:
        report.write(f"  {net} (removed)\n")
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed base layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, every cell of the netlists")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changed", help="registers whose next state the patch changes, one a line, "
                        "as the equivalence proof leaves them open; random simulation then only cross-checks")
    parser.add_argument("--rtl", nargs=2, metavar=("BASE", "PATCHED"),
                        help="folders of the base and the patched RTL; with --changed, an open point whose "
                        "fan-in cones in both netlists keep out of every unit whose source the patches change "
                        "is taken for synthesis's own choice, not a change")
    parser.add_argument("--spares", action="store_true",
                        help="metal-only: every gate of the new cones goes onto a free spare cell of the layout")
    parser.add_argument("--reach", type=float, default=0.0,
                        help="with --spares, the farthest a spare may lie from its cone's readers, in um")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    cells = read_liberty(args.lib)
    base = Netlist(args.base, cells)
    patched = Netlist(args.patched, cells)
    layout = Netlist(args.layout, cells)
    report = open(args.report, "w")

    # Registers whose next state differs, by random simulation
    base_sinks = sinks(base)
    patched_sinks = sinks(patched)
    only_base = sorted(set(base_sinks) - set(patched_sinks))
    only_patched = sorted(set(patched_sinks) - set(base_sinks))
    if only_base or only_patched:
        for key in only_base:
            report.write(f"only in the base: {key}\n")
        for key in only_patched:
            report.write(f"only in the patched netlist: {key}\n")
        report.close()
        raise SystemExit("eco_cone: the patch adds or removes registers, macro pins or ports, "
                         f"which this stage does not place: see {args.report}")
    base_sim = Simulator(base)
    patched_sim = Simulator(patched)
    changed = []
    for key in sorted(base_sinks):
        if base_sim.value(base_sinks[key]) != patched_sim.value(patched_sinks[key]):
            changed.append(key)
    report.write(f"compared {len(base_sinks)} register, macro and output pins on {SIM_BITS} random states\n")
    if args.changed:
        with open(args.changed) as handle:
            proved = [("seq", line.strip(), "D") for line in handle if line.strip()]
        report.write(f"random simulation finds {len(changed)} changed pins, the proof leaves {len(proved)} open\n")
        missed = sorted(set(changed) - set(proved))
        if missed:
            report.close()
            raise SystemExit(f"eco_cone: random simulation finds changes that the proof does not list: {missed}")
        for key in sorted(set(proved) - set(changed)):
            report.write(f"  {key[1]}: open in the proof, not seen by random simulation\n")
        if args.rtl:
            units = changed_units(args.rtl, patched)
            report.write("units whose source the patches change: " + (" ".join(units) if units else "all") + "\n")
            kept = []
            for key in proved:
                inside = [cell for netlist in (base, patched) for cell in register_cone(netlist, key[1])
                          if units is None or cell.split(".", 1)[0] in units]
                if inside or units is None or key[1].split(".", 1)[0] in units:
                    kept.append(key)
            choices = sorted(set(proved) - set(kept))
            report.write(f"open points outside those units, synthesis's own choice where the source is the same: "
                         f"{len(choices)}\n")
            for key in choices[:8]:
                report.write(f"  {key[1]}\n")
            if len(choices) > 8:
                report.write(f"  and {len(choices) - 8} more\n")
            proved = kept
        changed = proved
    registers = {instance_key(patched, name) for name in patched.instances if is_register(patched, name)}
    unsupported = [key for key in changed if key[0] != "seq" or key[2] != "D" or key[1] not in registers]
    if unsupported:
        for key in unsupported:
            report.write(f"changed, not a register's data input: {key}\n")
        report.close()
        raise SystemExit(f"eco_cone: the patch changes pins other than register data inputs: see {args.report}")
    if not changed:
        report.close()
        raise SystemExit("eco_cone: the patched netlist's registers all match the base's; nothing to do")

    # The new cones in the patched netlist
    register_names = {}
    for name in patched.instances:
        if is_register(patched, name):
            register_names[register_key(name)] = name
    layout_registers = {}
    for name in layout.instances:
        if is_register(layout, name):
            layout_registers[register_key(name)] = name
    new_cells = set()
    sources = set()
    inverted = set()
    roots = {}
    served = defaultdict(set)
    for key in changed:
        register = key[1]
        if register not in layout_registers:
            raise SystemExit(f"eco_cone: register {register} is not in the layout")
        d_net = patched.instances[register_names[register]][1]["D"]
        roots[register] = resolve(patched, d_net)
        own_sources = set()
        own_cells = set()
        own_inverted = set()
        cone(patched, d_net, own_sources, own_cells, own_inverted)
        sources |= own_sources
        new_cells |= own_cells
        inverted |= own_inverted
        for item in own_sources | {(net, 1) for net in own_inverted}:
            served[item].add(register)
        for name in own_cells:
            served[name].add(register)
    report.write(f"changed registers: {len(changed)}\n")
    for key in changed:
        report.write(f"  {key[1]}  ({layout_registers[key[1]]} in the layout)\n")

    # Each new cell goes near the registers that it feeds
    locations, units = read_locations(args.def_path)

    def centre(registers):
        points = [locations[layout_registers[register]] for register in sorted(registers)]
        return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))

    if args.spares:
        edits = map_onto_spares(args, cells, patched, layout, locations, units, centre, report, new_cells,
                                sources, inverted, roots, served, layout_registers)
        with open(args.edits, "w") as handle:
            for edit in edits:
                handle.write("\t".join(str(field) for field in edit) + "\n")
        report.write(f"edits: {len(edits)}\n")
        report.close()
        print(open(args.report).read(), end="")
        return

    edits = []
    net_map = {}
    added = []

    def add_cell(name, cell, target, connections):
        edits.append(("inst", name, cell, target[0], target[1]))
        for pin, net in connections:
            edits.append(("connect", name, pin, net))
        added.append((name, cell, connections))

    def add_net(name):
        edits.append(("net", name))
        return name

    # Gates of the cones, copied under new names, in the patched netlist's order
    names = {}
    for index, name in enumerate(sorted(new_cells)):
        names[name] = f"{args.prefix}{index}"
        cell, pins = patched.instances[name]
        for pin in patched.cells[cell]["outputs"]:
            if pin in pins:
                net_map[(pins[pin], 0)] = add_net(f"{names[name]}_{pin}")

    # Gate outputs that the cones read inverted
    for net in sorted(inverted):
        inverter = f"{args.prefix}inv{len(added)}"
        net_map[(net, 1)] = add_net(f"{inverter}_Y")
        add_cell(inverter, "INVx1_ASAP7_75t_R", centre(served[(net, 1)]),
                 [("A", net_map[(net, 0)]), ("Y", net_map[(net, 1)])])

    # Sources: the layout's net of the same register, port or macro pin and
    # polarity that lies nearest to the registers that read it
    for net, parity in sorted(sources):
        key = patched.source_key(net)
        target = centre(served[(net, parity)])
        if key[0] == "const":
            value = int(key[1]) ^ parity
            tie = f"{args.prefix}tie{len(added)}"
            net_map[(net, parity)] = add_net(f"{tie}_out")
            add_cell(tie, "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R", target,
                     [("H" if value else "L", net_map[(net, parity)])])
            report.write(f"source {net} inverted {parity}: tie cell {tie}\n")
            continue
        if key[0] == "port":
            root = key[1]
            if layout.ports.get(root) != "input":
                raise SystemExit(f"eco_cone: port {root} is not an input of the layout")
        elif key[0] == "seq":
            layout_name = layout_registers.get(key[1], key[1] if key[1] in layout.instances else None)
            if layout_name is None:
                raise SystemExit(f"eco_cone: {key[1]} is not in the layout")
            root = layout.instances[layout_name][1].get(key[2])
            if root is None:
                raise SystemExit(f"eco_cone: {layout_name} has no connected pin {key[2]}")
        else:
            raise SystemExit(f"eco_cone: the cone reads {net}, which nothing drives")
        tree = {candidate: polarity for candidate, polarity in signal_tree(layout, root).items()
                if candidate not in layout.ports}

        def distance(candidate):
            driver = layout.driver.get(candidate)
            point = locations.get(driver[0]) if driver else None
            if point is None:
                return float("inf")
            return abs(point[0] - target[0]) + abs(point[1] - target[1])

        same = [candidate for candidate, polarity in tree.items() if polarity == parity]
        other = [candidate for candidate, polarity in tree.items() if polarity != parity]
        if same:
            chosen = min(same, key=distance)
            net_map[(net, parity)] = chosen
            report.write(f"source {net} ({' '.join(map(str, key))}) inverted {parity}: layout net {chosen}, "
                         f"{distance(chosen) / units:.1f} um from its readers\n")
        elif other:
            chosen = min(other, key=distance)
            inverter = f"{args.prefix}inv{len(added)}"
            net_map[(net, parity)] = add_net(f"{inverter}_Y")
            add_cell(inverter, "INVx1_ASAP7_75t_R", target, [("A", chosen), ("Y", net_map[(net, parity)])])
            report.write(f"source {net} ({' '.join(map(str, key))}) inverted {parity}: new inverter {inverter} "
                         f"on layout net {chosen}, {distance(chosen) / units:.1f} um from its readers\n")
        else:
            raise SystemExit(f"eco_cone: {root} has no net beyond its port to join")

    for name in sorted(new_cells):
        cell, pins = patched.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in patched.cells[cell]["outputs"]:
                connections.append((pin, net_map[(net, 0)]))
            else:
                connections.append((pin, net_map[resolve(patched, net)]))
        add_cell(names[name], cell, centre(served[name]), connections)

    report.write(f"cells added: {len(added)}\n")
    for name, cell, connections in added:
        report.write(f"  {name} {cell} " + " ".join(f"{pin}={net}" for pin, net in connections) + "\n")

    # Each changed register's data pin moves to its new cone
    old_nets = set()
    for register, d_net in roots.items():
        layout_name = layout_registers[register]
        old_net = layout.instances[layout_name][1]["D"]
        old_nets.add(old_net)
        edits.append(("disconnect", layout_name, "D"))
        edits.append(("connect", layout_name, "D", net_map[d_net]))
        report.write(f"data pin of {layout_name}: {old_net} -> {net_map[d_net]}\n")
        layout.loads[old_net] = [load for load in layout.loads[old_net] if load != (layout_name, "D")]

    # Cells of the old cones left without loads, swept to a fixed point
    dead = []
    stack = sorted(old_nets)
    while stack:
        net = stack.pop()
        if layout.loads.get(net) or net in layout.ports or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        cell, pins = layout.instances[name]
        if layout.sequential(name) or name in dead:
            continue
        outputs = [pins[pin] for pin in layout.cells[cell]["outputs"] if pin in pins]
        if any(layout.loads.get(output) or output in layout.ports for output in outputs):
            continue
        dead.append(name)
        for pin in layout.cells[cell]["inputs"]:
            if pin in pins:
                layout.loads[pins[pin]] = [load for load in layout.loads[pins[pin]] if load[0] != name]
                stack.append(pins[pin])
    report.write(f"dead cells removed: {len(dead)}\n")
    for name in dead:
        report.write(f"  {name} {layout.instances[name][0]}\n")
        edits.append(("delete", name))

    with open(args.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(str(field) for field in edit) + "\n")
    report.write(f"edits: {len(edits)}\n")
    report.close()
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
