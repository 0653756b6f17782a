#!/usr/bin/env python3
# Logic difference for the ECO stage

import argparse
import hashlib
import itertools
import random
import re
import sys
import time

import eco_netlist

WIDTH = 65536
ONES = (1 << WIDTH) - 1
# Patterns come in eight blocks, each with its own chance of a one, so that
# conditions that need many inputs at one value are exercised too. The list
# gives each block as the number of random words combined and the operator.
BLOCKS = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (4, "and"), (4, "or"), (1, "and")]
# A net whose vector has fewer ones or zeros than this is never matched,
# because two rare functions could agree on every pattern by chance
RARE = 64
# Resubstitution needs this many patterns on each side of the target
BALANCE = 256
# A new register's input cone reuses no base net more than this many gates
# deeper than the ECO net that it stands for. In run R26 the thread-1
# issued flag was resubstituted from the issue count adder, about ten gates
# behind the grant where the ECO's synthesis read the grant. It agreed on
# every random pattern, but not in the equivalence check, and gate-level
# simulation issued a wrong micro-op.
DEPTH_SLACK = 2
CLOCK_PINS = {"CLK", "rclk", "wclk", "GCLK"}


def log(message):
    print("eco_diff: " + message, flush=True)


# Simulation on random patterns

class Simulator:
    def __init__(self, library, netlist, seed):
        self.library = library
        self.netlist = netlist
        self.seed = seed
        self.compiled = {}

    def anchor(self, key):
        # Give each register, port and macro output its own pattern, the same
        # in both netlists
        digest = hashlib.sha256((self.seed + "|" + key).encode()).digest()
        generator = random.Random(int.from_bytes(digest, "big"))
        block_width = WIDTH // len(BLOCKS)
        result = 0
        for count, operator in BLOCKS:
            block = generator.getrandbits(block_width)
            for _ in range(count - 1):
                word = generator.getrandbits(block_width)
                block = block & word if operator == "and" else block | word
            result = (result << block_width) | block
        return result

    def function(self, master, pin):
        # Compile a cell output's Liberty function for integer bit vectors
        key = (master, pin)
        if key not in self.compiled:
            text = self.library.functions[master][pin].strip()
            if text in ("0", "1"):
                constant = ONES if text == "1" else 0
                self.compiled[key] = ([], lambda: constant)
            else:
                inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                self.compiled[key] = (inputs, eval("lambda %s: (%s) & ONES" % (", ".join(inputs), expression),
                                                   {"ONES": ONES}))
        return self.compiled[key]

    def source_key(self, net):
        # Return the anchor key of a net that no gate computes, or None
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven"
        cell, pin = driver
        if cell == "":
            return "port|" + pin
        master = netlist.cells[cell][0]
        if self.library.is_combinational(master) and pin in self.library.functions[master]:
            return None
        return "cell|%s|%s" % (cell, pin)

    def source_value(self, key):
        if key in ("1'b0", "undriven"):
            return 0
        if key == "1'b1":
            return ONES
        return self.anchor(key)

    def run(self):
        # Order the nets so that every gate follows its inputs, then evaluate
        netlist = self.netlist
        values = {}
        order = []
        state = {}
        for start in list(netlist.driver):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                if self.source_key(net) is not None:
                    continue
                cell, pin = netlist.driver[net]
                master, pins = netlist.cells[cell]
                inputs, _ = self.function(master, pin)
                for name in inputs:
                    source = pins.get(name, "1'b0")
                    if state.get(source) == 1:
                        raise RuntimeError("combinational loop through %s" % source)
                    if not state.get(source):
                        stack.append((source, False))

        for net in order:
            key = self.source_key(net)
            if key is not None:
                values[net] = self.source_value(key)
                continue
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            inputs, evaluate = self.function(master, pin)
            arguments = []
            for name in inputs:
                source = pins.get(name, "1'b0")
                if source not in values:
                    values[source] = self.source_value(self.source_key(source) or "undriven")
                arguments.append(values[source])
            values[net] = evaluate(*arguments)
        return values


def matches(name, patterns):
    # Match a name against patterns whose only wildcard is *, with or
    # without the backslashes of an escaped name
    plain = name.replace("\\", "")
    for pattern in patterns:
        expression = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
        if re.match(expression, name) or re.match(expression, plain):
            return True
    return False


def minority(vector):
    ones = bin(vector).count("1")
    return min(ones, WIDTH - ones)


def rare(vector):
    return minority(vector) < RARE


def combinational_driver(library, netlist, net):
    driver = netlist.driver.get(net)
    if not driver or driver[0] == "":
        return None
    master = netlist.cells[driver[0]][0]
    if library.is_combinational(master):
        return driver
    return None


def logic_depth(library, netlist):
    # Count the gates from the nearest register, port or macro to each net.
    # Buffers and inverters are not counted, since repair adds them to the
    # base and not to the ECO's synthesis.
    depth = {}
    for start in netlist.driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            driver = combinational_driver(library, netlist, net)
            if driver is None:
                depth[net] = 0
                stack.pop()
                continue
            master, pins = netlist.cells[driver[0]]
            inputs = [source for pin, source in pins.items() if not library.is_output(master, pin)]
            waiting = [source for source in inputs if source not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            level = max((depth[source] for source in inputs), default=0)
            depth[net] = level + (0 if re.match(r"^(BUF|HB|INV|CKINV)", master) else 1)
            stack.pop()
    return depth


# The patch

class Patch:
    def __init__(self, library, base, eco, prefix):
        self.library = library
        self.base = base
        self.eco = eco
        self.prefix = prefix
        self.nets = []
        self.cells = []
        self.flops = []
        self.moves = []
        self.removed = []
        self.swaps = []
        self.number = 0

    def new_net(self):
        self.number += 1
        name = "%s.eco_net%d" % (self.prefix, self.number)
        self.nets.append(name)
        return name

    def new_cell(self, master, pins):
        self.number += 1
        name = "%s.eco_cell%d" % (self.prefix, self.number)
        self.base.add_cell(name, master, pins)
        self.cells.append(name)
        return name

    def move(self, cell, pin, net):
        self.base.connect(cell, pin, net)
        self.moves.append((cell, pin, net))


def forward_cone(library, netlist, nets):
    # Return every net that a combinational path reaches from the given nets
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if not library.is_combinational(master):
                continue
            for out_pin, out_net in pins.items():
                if library.is_output(master, out_pin) and out_net not in reached:
                    reached.add(out_net)
                    stack.append(out_net)
    return reached


def backward_cone(library, netlist, net):
    # Return the nets that a change net's gates compute, with their anchors
    internal = []
    anchors = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = combinational_driver(library, netlist, current)
        if driver is None:
            anchors.add(current)
            continue
        internal.append(current)
        master, pins = netlist.cells[driver[0]]
        for pin, source in pins.items():
            if not library.is_output(master, pin):
                stack.append(source)
    return internal, anchors


def register_terms(library, netlist, net):
    # Return the nets that gates compute from two or more of the registers
    # behind a change net and from nothing else
    _, anchors = backward_cone(library, netlist, net)
    support = {anchor: {anchor} for anchor in anchors}
    terms = []
    stack = list(anchors)
    while stack:
        current = stack.pop()
        for cell, _ in netlist.loads.get(current, []):
            master, pins = netlist.cells[cell]
            if not library.is_combinational(master):
                continue
            inputs = [source for pin, source in pins.items() if not library.is_output(master, pin)]
            if any(source not in support and not source.startswith("1'b") for source in inputs):
                continue
            combined = set().union(*(support.get(source, set()) for source in inputs))
            for pin, output in pins.items():
                if library.is_output(master, pin) and output not in support:
                    support[output] = combined
                    stack.append(output)
                    if len(combined) >= 2:
                        terms.append(output)
    return terms


# Gates that resubstitution may use, by function and input count
RESUBSTITUTION_CELLS = {
    ("or", 2): "OR2x2_ASAP7_75t_L", ("or", 3): "OR3x1_ASAP7_75t_L", ("or", 4): "OR4x1_ASAP7_75t_L",
    ("and", 2): "AND2x2_ASAP7_75t_L", ("and", 3): "AND3x1_ASAP7_75t_L", ("and", 4): "AND4x1_ASAP7_75t_L",
    ("nand", 2): "NAND2x1_ASAP7_75t_L", ("nand", 3): "NAND3x1_ASAP7_75t_L",
    ("nor", 2): "NOR2x1_ASAP7_75t_L", ("nor", 3): "NOR3x1_ASAP7_75t_L",
}
STRONG_CELLS = {
    ("or", 2): "OR2x4_ASAP7_75t_L", ("or", 3): "OR3x2_ASAP7_75t_L", ("or", 4): "OR4x2_ASAP7_75t_L",
    ("and", 2): "AND2x4_ASAP7_75t_L", ("and", 3): "AND3x2_ASAP7_75t_L", ("and", 4): "AND4x2_ASAP7_75t_L",
    ("nand", 2): "NAND2x2_ASAP7_75t_L", ("nand", 3): "NAND3x2_ASAP7_75t_L",
    ("nor", 2): "NOR2x2_ASAP7_75t_L", ("nor", 3): "NOR3x2_ASAP7_75t_L",
}
PIN_NAMES = "ABCDE"
# Cells that a small truth table may map to: LVT, without the platform's
# congestion sizes
TABLE_CELL = re.compile(r"^(?!.*x1p)(?!.*xp)[A-Z0-9]+x\d+f?_ASAP7_75t_L$")


class ConeCopier:
    def __init__(self, patch, eco_simulator, eco_values, base_values, excluded, flops):
        self.patch = patch
        self.eco_simulator = eco_simulator
        self.eco_values = eco_values
        self.flops = flops
        self.mapped = {}
        self.reused = 0
        self.resubstituted = 0
        self.base_depth = None
        self.eco_depth = None
        self.resubstitution = True
        self.index(base_values, excluded)

    def index(self, base_values, excluded):
        # Any base net may serve by an equal vector, but only the changed
        # unit's own nets may serve resubstitution, whose cover of a few
        # patterns is a weaker test
        self.base_index = {}
        self.pool = []
        base = self.patch.base
        unit = self.patch.prefix + "."
        for net, vector in base_values.items():
            if net in excluded or net.startswith("1'b") or ".eco_dead" in net or rare(vector):
                continue
            if vector in self.base_index:
                continue
            self.base_index[vector] = net
            driver = base.driver.get(net)
            if driver and driver[0].startswith(unit) and minority(vector) >= RARE:
                self.pool.append((vector, net))

    def drive(self, net):
        # Rank a divisor's driver: stronger and faster cells first, since
        # a divisor may lie in the wakeup-select loop. The ECO's own cells
        # are sized for their loads and never limit.
        driver = self.patch.base.driver.get(net)
        if not driver or not driver[0]:
            return 0.0
        if driver[0] in self.patch.cells:
            return 100.0
        master = self.patch.base.cells[driver[0]][0]
        size = re.search(r"x(p?)(\d+)(?:p(\d+))?", master)
        if not size:
            return 0.0
        strength = float(size.group(2)) / (10.0 if size.group(1) else 1.0)
        return strength + (0.5 if master.endswith("_SL") else 0.0)

    def add_net(self, net, vector):
        if not rare(vector) and vector not in self.base_index:
            self.base_index[vector] = net
            self.pool.append((vector, net))

    def deep(self, base_net, eco_net, levels):
        # Tell whether a base net lies more than the given levels deeper than
        # the ECO net that it would serve, when depths are being compared
        if self.base_depth is None or eco_net is None:
            return False
        return self.base_depth.get(base_net, 0) > self.eco_depth.get(eco_net, 0) + levels

    def cover(self, target, kind, eco_net=None):
        # Cover a vector with at most four base nets under one gate: an OR
        # (or NAND) of nets inside it, or an AND (or NOR) of nets around it
        inverted = kind in ("nand", "nor")
        union = kind in ("or", "nand")
        candidates = []
        for vector, net in self.pool:
            if self.deep(net, eco_net, DEPTH_SLACK - 1):
                continue
            value = vector ^ ONES if inverted else vector
            if (union and value & ~target & ONES == 0) or (not union and target & ~value & ONES == 0):
                candidates.append((value, net))
        chosen = []
        remaining = target if union else target ^ ONES
        limit = 3 if inverted else 4
        while remaining and len(chosen) < limit and candidates:
            if union:
                value, net = max(candidates, key=lambda item: (bin(item[0] & remaining).count("1"),
                                                               self.drive(item[1])))
                gained = value & remaining
            else:
                value, net = max(candidates, key=lambda item: (bin(~item[0] & remaining).count("1"),
                                                               self.drive(item[1])))
                gained = ~value & remaining & ONES
            if not gained:
                break
            chosen.append(net)
            remaining &= ~gained
        if remaining or len(chosen) < 2:
            return None
        return chosen

    def resubstitute(self, net, vector=None, kinds=("or", "and", "nand", "nor"), output=None, strong=False,
                     preferred=()):
        # Build a net from base nets with one gate, where that is possible.
        # Of several covers, take the one with the fewest inputs, then the
        # one that reads most of the preferred nets, then the strongest.
        if vector is None:
            vector = self.eco_values[net]
        covers = []
        for kind in kinds:
            chosen = self.cover(vector, kind, eco_net=net if output is None else None)
            if chosen is not None:
                covers.append((len(chosen), -sum(1 for source in chosen if source in preferred),
                               -min(self.drive(source) for source in chosen), kind, chosen))
        for _, _, _, kind, chosen in sorted(covers)[:1]:
            if output is None:
                output = self.patch.new_net()
            pins = {PIN_NAMES[index]: source for index, source in enumerate(chosen)}
            pins["Y"] = output
            cells = STRONG_CELLS if strong else RESUBSTITUTION_CELLS
            self.patch.new_cell(cells[(kind, len(chosen))], pins)
            self.add_net(output, vector)
            self.resubstituted += 1
            return output
        return None

    def base_net(self, eco_net):
        # Return the base net that carries an ECO net, copying gates as needed
        patch = self.patch
        library = patch.library
        stack = [(eco_net, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.mapped:
                continue
            key = self.eco_simulator.source_key(net)
            if key is not None:
                self.mapped[net] = self.anchor_net(net, key)
                continue
            vector = self.eco_values[net]
            cell, _ = patch.eco.driver[net]
            master, pins = patch.eco.cells[cell]
            inputs = [source for pin, source in pins.items() if not library.is_output(master, pin)]
            if not expanded:
                if not rare(vector) and vector in self.base_index and \
                        not self.deep(self.base_index[vector], net, DEPTH_SLACK):
                    self.mapped[net] = self.base_index[vector]
                    self.reused += 1
                    continue
                if self.resubstitution and minority(vector) >= BALANCE and not is_buffer(master):
                    built = self.resubstitute(net)
                    if built:
                        self.mapped[net] = built
                        continue
                stack.append((net, True))
                stack.extend((source, False) for source in inputs if source not in self.mapped)
                continue

            # Skip the ECO's own buffers, which placement and repair replace
            if is_buffer(master):
                self.mapped[net] = self.mapped[inputs[0]]
                continue
            copied = {}
            for pin, source in pins.items():
                if library.is_output(master, pin):
                    copied[pin] = patch.new_net()
                    self.mapped[source] = copied[pin]
                    self.add_net(copied[pin], self.eco_values.get(source, 0))
                else:
                    copied[pin] = self.mapped[source]
            patch.new_cell(master, copied)
        return self.mapped[eco_net]

    def anchor_net(self, net, key):
        patch = self.patch
        if key.startswith("port|"):
            port = key.split("|", 1)[1]
            if port not in patch.base.inputs:
                raise RuntimeError("input port %s is not in the base" % port)
            return patch.base.resolve(port)
        if key.startswith("cell|"):
            _, cell, pin = key.split("|")
            if cell in self.flops:
                return self.flops[cell]
            if cell not in patch.base.cells:
                raise RuntimeError("%s, which the ECO reads, is not in the base" % cell)
            base_pins = patch.base.cells[cell][1]
            if pin not in base_pins:
                raise RuntimeError("%s/%s is not connected in the base" % (cell, pin))
            return base_pins[pin]
        raise RuntimeError("the ECO reads %s (%s), which the base cannot give" % (net, key))


def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


def compare(library, base, eco, skip_ports, seed):
    base_values = Simulator(library, base, seed).run()
    eco_values = Simulator(library, eco, seed).run()
    base_sinks = sinks(library, base, skip_ports)
    eco_sinks = sinks(library, eco, skip_ports)
    common = [key for key in eco_sinks if key in base_sinks]
    differ = [key for key in common
              if base_values.get(base_sinks[key], 0) != eco_values.get(eco_sinks[key], 0)]
    missing = [key for key in eco_sinks if key not in base_sinks]
    return common, differ, missing


def sinks(library, netlist, skip_ports):
    # Return each compared input pin and output port with its net
    result = {}
    for cell, (master, pins) in netlist.cells.items():
        if library.is_combinational(master) or master not in library.directions:
            continue
        for pin, net in pins.items():
            if library.is_output(master, pin) or pin in CLOCK_PINS:
                continue
            result["pin|%s|%s" % (cell, pin)] = net
    for port in netlist.outputs:
        if matches(port, skip_ports):
            continue
        result["port|" + port] = netlist.output_nets[port]
    return result


def scan_master(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        raise RuntimeError("no scan twin for %s" % master)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()


def tcl(name):
    return "{%s}" % name


def evaluate_cone(simulator, netlist, net, leaves):
    # Evaluate a net from given leaf vectors, with the simulator's own
    # patterns on every other register, port and macro output
    values = dict(leaves)
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in values:
            continue
        key = simulator.source_key(current)
        if key is not None:
            values[current] = simulator.source_value(key)
            continue
        cell, pin = netlist.driver[current]
        master, pins = netlist.cells[cell]
        inputs, function = simulator.function(master, pin)
        sources = [pins.get(name, "1'b0") for name in inputs]
        if not expanded:
            stack.append((current, True))
            stack.extend((source, False) for source in sources if source not in values)
            continue
        for source in sources:
            if source not in values:
                values[source] = simulator.source_value(simulator.source_key(source) or "undriven")
        values[current] = function(*[values[source] for source in sources])
    return values[net]


class TableMapper:
    # Find one library cell, with its inputs in some order, for a small truth table
    def __init__(self, library, simulator):
        self.library = library
        self.simulator = simulator
        self.tables = {}

    def build(self, size):
        bits = 1 << size
        variables = []
        for index in range(size):
            value = 0
            for row in range(bits):
                if (row >> index) & 1:
                    value |= 1 << row
            variables.append(value)
        found = {}
        for master in sorted(self.library.functions):
            if not TABLE_CELL.match(master) or not self.library.is_combinational(master):
                continue
            outputs = self.library.functions[master]
            if len(outputs) != 1:
                continue
            pin = next(iter(outputs))
            inputs, function = self.simulator.function(master, pin)
            if len(inputs) != size:
                continue
            for order in itertools.permutations(range(size)):
                table = function(*[variables[index] for index in order]) & ((1 << bits) - 1)
                found.setdefault(table, (master, pin, [inputs[order.index(position)] for position in range(size)]))
        self.tables[size] = found

    def find(self, size, table):
        if size not in self.tables:
            self.build(size)
        return self.tables[size].get(table)


def mask_decomposition(library, base, eco, base_simulator, eco_simulator, base_values, eco_values,
                       copier, mapper, net, polarities=(0, 1)):
    # Split a change net into its old function and a mask on the other
    # signals, e' = e & m, and build the mask as one cell. Return the mask's
    # net and vector, or None where the change has another form.
    internal, anchors = backward_cone(library, base, net)
    anchors = sorted(anchors)
    if not 1 <= len(anchors) <= 4:
        return None
    keys = {anchor: base_simulator.source_key(anchor) for anchor in anchors}
    if any(key is None or not key.startswith("cell|") for key in keys.values()):
        return None

    # Find the register values that make the old function true
    enabling = []
    for row in range(1 << len(anchors)):
        leaves = {anchor: ONES if (row >> index) & 1 else 0 for index, anchor in enumerate(anchors)}
        if evaluate_cone(base_simulator, base, net, leaves) == ONES:
            enabling.append(leaves)
    if len(enabling) != 1:
        return None

    # The mask is the new function with those registers held
    eco_leaves = {}
    for anchor, value in enabling[0].items():
        _, cell, pin = keys[anchor].split("|")
        if cell not in eco.cells:
            return None
        eco_leaves[eco.cells[cell][1][pin]] = value
    mask = evaluate_cone(eco_simulator, eco, net, eco_leaves)
    if eco_values[net] != base_values[net] & mask:
        return None

    # Cut the mask's cone at nets that the base carries and that do not
    # depend on the held registers
    held = set(eco_leaves)
    depends = {}

    def dependent(current):
        if current in depends:
            return depends[current]
        internal_nets, leaves = backward_cone(library, eco, current)
        depends[current] = bool(leaves & held)
        return depends[current]

    cut = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in held:
            continue
        seen.add(current)
        if not dependent(current):
            if eco_simulator.source_key(current) is not None or eco_values[current] in copier.base_index:
                cut.append(current)
                continue
        driver = combinational_driver(library, eco, current)
        if driver is None:
            return None
        master, pins = eco.cells[driver[0]]
        stack.extend(source for pin, source in pins.items() if not library.is_output(master, pin))
    # Keep one net of each pair that carries the same signal. A signal and
    # its complement both stay, since a cell may want both.
    unique = []
    for source in sorted(set(cut) - held):
        if not any(eco_values[other] == eco_values[source] for other in unique):
            unique.append(source)
    cut = unique
    if not 1 <= len(cut) <= 4:
        return None
    pairs = [(first, second) for first in range(len(cut)) for second in range(first + 1, len(cut))
             if eco_values[cut[first]] == eco_values[cut[second]] ^ ONES]

    # Read the mask's truth table over the cut from the patterns. Rows where
    # a signal equals its complement cannot occur and are free; at most two
    # other rows may be missing from the patterns.
    table = 0
    unseen = []
    for row in range(1 << len(cut)):
        if any(((row >> first) & 1) == ((row >> second) & 1) for first, second in pairs):
            unseen.append(row)
            continue
        selected = ONES
        for index, source in enumerate(cut):
            selected &= eco_values[source] if (row >> index) & 1 else eco_values[source] ^ ONES
        if selected == 0:
            unseen.append(row)
        elif mask & selected == selected:
            table |= 1 << row
        elif mask & selected:
            return None
    impossible = sum(1 for row in unseen if any(((row >> first) & 1) == ((row >> second) & 1) for first, second in pairs))
    if len(unseen) - impossible > 2:
        return None

    # Map the mask, or its complement, to one cell, with any unseen rows free
    match = None
    for polarity in polarities:
        for free in range(1 << len(unseen)):
            wanted = table
            for index, row in enumerate(unseen):
                if (free >> index) & 1:
                    wanted |= 1 << row
            if polarity:
                wanted ^= (1 << (1 << len(cut))) - 1
            match = mapper.find(len(cut), wanted)
            if match:
                break
        if match:
            break
    if match:
        master, pin, inputs = match
        sources = {name: copier.base_net(cut[index]) for index, name in enumerate(inputs)}
        output = copier.patch.new_net()
        copier.patch.new_cell(master, dict(sources, **{pin: output}))
        vector = mask ^ ONES if polarity else mask
        copier.add_net(output, vector)
        return output, vector
    return None


GATE_FAMILY = re.compile(r"^(AND|OR|NAND|NOR)(\d)(x\w+?)_ASAP7_75t_(L|SL)$")
ALLOWED_CELL = re.compile(r"^(?!.*x1p)(?!.*xp)\w+_ASAP7_75t_(L|SL)$")


def extended_master(library, master):
    # Return the same gate with one more input, in the same size where the
    # library has it, else in the nearest allowed size
    match = GATE_FAMILY.match(master)
    if not match:
        return None
    family, count, size, flavour = match.groups()
    prefix = "%s%d" % (family, int(count) + 1)
    wanted = "%s%s_ASAP7_75t_%s" % (prefix, size, flavour)
    if wanted in library.functions and ALLOWED_CELL.match(wanted):
        return wanted
    others = sorted(name for name in library.functions
                    if name.startswith(prefix + "x") and name.endswith("_" + flavour) and ALLOWED_CELL.match(name))
    return others[0] if others else None


def term_extension(library, base, net, moved, masks):
    # Give each gate that first combines the change net's registers one more
    # input: OR and NOR gates take the hold-off h, AND and NAND gates its
    # complement, the mask m, so that a true term t becomes t & m and an
    # inverted one t | h. Every term above them then carries the new
    # function. Return the swaps, or None where some gate has no such form.
    _, anchors = backward_cone(library, base, net)
    single = {}

    def one_anchor(source):
        if source in anchors:
            return True
        if source not in single:
            _, leaves = backward_cone(library, base, source)
            single[source] = len(leaves) == 1 and leaves <= anchors
        return single[source]

    terms = [term for term, (owner, _) in moved.items() if owner == net] + [net]
    swaps = []
    for term in terms:
        driver = combinational_driver(library, base, term)
        if driver is None:
            return None
        cell, pin = driver
        master, pins = base.cells[cell]
        inputs = [source for name, source in pins.items() if not library.is_output(master, name)]
        if not all(one_anchor(source) for source in inputs):
            continue
        if len(set(inputs)) < 2:
            continue
        family = GATE_FAMILY.match(master)
        extended = extended_master(library, master)
        polarity = moved.get(term, (net, 1))[1]
        if family is None or extended is None:
            return None
        kind = family.group(1)
        if (kind, polarity) not in (("OR", 0), ("NOR", 1), ("AND", 1), ("NAND", 0)):
            return None
        source = masks[1] if kind in ("OR", "NOR") else masks[0]
        if source is None:
            return None
        new_pin = PIN_NAMES[len(inputs)] if len(inputs) < len(PIN_NAMES) else None
        if new_pin is None or new_pin in pins:
            return None
        swaps.append((cell, extended, new_pin, source[0]))
    return swaps or None


def build_patch(library, base, eco, change_patterns, skip_ports, prefix, new_registers=("*",), prebuild=()):
    # Simulate both on the first pattern set
    eco_simulator = Simulator(library, eco, "match")
    eco_values = eco_simulator.run()
    base_values = Simulator(library, base, "match").run()
    common, differ, missing = compare(library, base, eco, skip_ports, "match")
    log("%d of %d compared inputs differ before the patch, %d are new" % (len(differ), len(common), len(missing)))

    # Find the change nets, named alike in both netlists
    change_nets = sorted(net for net in eco.driver
                         if matches(net, change_patterns))
    if not change_nets:
        raise RuntimeError("no change net matches %s" % " ".join(change_patterns))
    for net in change_nets:
        if net not in base.driver:
            raise RuntimeError("change net %s is not in the base" % net)

    # Find the base nets that carry each change net or one of its factors.
    # Synthesis reads these terms straight from the registers, beside the
    # kept net, so each of their loads moves to the new net of its polarity.
    moved = {}
    for net in change_nets:
        old = base_values[net]
        for term in register_terms(library, base, net):
            vector = base_values[term]
            if old & ~vector & ONES == 0:
                moved[term] = (net, 1)
            elif old & vector == 0:
                moved[term] = (net, 0)
            else:
                raise RuntimeError("%s is no factor of %s, so its loads cannot move" % (term, net))
    for net in change_nets:
        moved.pop(net, None)
    tainted = forward_cone(library, base, list(moved) + change_nets) | set(change_nets)
    log("%d base nets carry the %d change nets' terms" % (len(moved), len(change_nets)))

    # Copy each change net's cone, reusing base nets that no change reaches
    patch = Patch(library, base, eco, prefix)
    new_flops = {}
    for cell, (master, pins) in eco.cells.items():
        if cell not in base.cells and not library.is_combinational(master) and master in library.sequential:
            new_flops[cell] = pins
    unexpected = sorted(cell for cell in new_flops if not matches(cell, new_registers))
    if unexpected:
        raise RuntimeError("%d registers of the ECO netlist are neither in the base nor the change's own, "
                           "so the base comes from other RTL: %s" % (len(unexpected), " ".join(unexpected[:5])))
    flop_nets = {}
    for cell, pins in new_flops.items():
        flop_nets[cell] = patch.new_net()
    copier = ConeCopier(patch, eco_simulator, eco_values, base_values, tainted, flop_nets)

    # Copy the shared nets of the mask first, so that every change net's
    # mask can read them. In run R26 the first head's mask found the favour
    # unbuilt, its cut had five nets, and its eligibility was copied as a
    # new cone instead of extending its first gate.
    for pattern in prebuild:
        nets = sorted(net for net in eco.driver if matches(net, [pattern]))
        if not nets:
            raise RuntimeError("no ECO net matches %s to build first" % pattern)
        for net in nets:
            copier.base_net(net)
    if prebuild:
        log("built %d cells for the shared nets first" % len(patch.cells))
    base_simulator = Simulator(library, base, "match")
    mapper = TableMapper(library, eco_simulator)
    positive = {}
    negative = {}
    old_drivers = []
    decomposed = 0
    extended = set()
    for net in change_nets:
        # Prefer the old terms and a mask of one cell, so that the loop
        # gains one gate: e' = e & m, in each polarity. The mask is built
        # both ways, and the one that no gate takes is dropped at the end.
        masks = [mask_decomposition(library, base, eco, base_simulator, eco_simulator, base_values, eco_values,
                                    copier, mapper, net, (polarity,)) for polarity in (0, 1)]

        # Best of all, the gates that first combine the head's registers take
        # the mask as one more input, and no load moves
        swaps = term_extension(library, base, net, moved, masks)
        if swaps:
            for cell, master, pin, source in swaps:
                base.cells[cell][0] = master
                base.connect(cell, pin, source)
                patch.swaps.append(cell)
            extended.add(net)
            continue

        old_driver, old_pin = base.driver[net]
        old_drivers.append(old_driver)
        base.connect(old_driver, old_pin, "%s.eco_dead%d" % (prefix, len(old_drivers)))
        # Each polarity prefers the old terms of its own polarity, whose
        # drivers synthesis and repair sized for the loads that now move
        built = None
        same = [term for term, (owner, polarity) in moved.items() if owner == net and polarity == 1]
        opposite = [term for term, (owner, polarity) in moved.items() if owner == net and polarity == 0]
        if any(masks):
            built = copier.resubstitute(net, kinds=("and", "nor"), output=net, strong=True, preferred=same)
        if built:
            inverse = copier.resubstitute(net, vector=eco_values[net] ^ ONES, kinds=("or", "nand"), strong=True,
                                          preferred=opposite)
            if inverse is None:
                inverse = patch.new_net()
                patch.new_cell("INVx2_ASAP7_75t_L", {"A": net, "Y": inverse})
            negative[net] = inverse
            positive[net] = net
            copier.mapped[net] = net
            decomposed += 1
            continue

        # Otherwise copy the new function's cone
        eco_driver, eco_pin = eco.driver[net]
        master, pins = eco.cells[eco_driver]
        inputs = {pin: copier.base_net(source) for pin, source in pins.items()
                  if not library.is_output(master, pin)}
        patch.new_cell(master, dict(inputs, **{eco_pin: net}))
        positive[net] = net
        copier.mapped[net] = net
        inverse = eco_values[net] ^ ONES
        for eco_net, base_net in copier.mapped.items():
            if eco_values.get(eco_net) == inverse:
                negative[net] = base_net
    log("%d of %d change nets built by extending their first gates with a mask, %d as the old terms and a mask"
        % (len(extended), len(change_nets), decomposed))

    # Move the loads of the old terms
    for term, (net, polarity) in sorted(moved.items()):
        if net in extended:
            continue
        target = positive[net]
        if polarity == 0:
            if net not in negative:
                inverse = patch.new_net()
                patch.new_cell("INVx1_ASAP7_75t_L", {"A": net, "Y": inverse})
                negative[net] = inverse
            target = negative[net]
        for cell, pin in list(base.loads.get(term, [])):
            if cell in patch.cells:
                continue
            patch.move(cell, pin, target)

    log("added %d cells for the change nets, %d of them by resubstitution, reused %d base nets, moved %d loads"
        % (len(patch.cells), copier.resubstituted, copier.reused, len(patch.moves)))

    # Add the new registers as scan flops, then copy their next-state cones
    for cell, pins in sorted(new_flops.items()):
        master = eco.cells[cell][0]
        base.add_cell(cell, scan_master(master), {"QN": flop_nets[cell]})
        patch.flops.append(cell)

    cells_before = len(patch.cells)
    copier.index(Simulator(library, base, "match").run(), set())
    copier.base_depth = logic_depth(library, base)
    copier.eco_depth = logic_depth(library, eco)
    copier.mapped = {}
    copier.reused = 0
    copier.resubstituted = 0

    # Copy the registers' cones gate by gate, with no resubstitution. With
    # the issued flags taken from the per-port issue flags, the thread-0 flag
    # was resubstituted as an OR of three issue count adder nets. It agreed
    # on every random pattern but not in a SAT check of its next state, and
    # the depth limit let it through, since the flag lies behind the crossbar.
    copier.resubstitution = False
    for cell, pins in sorted(new_flops.items()):
        for pin, source in pins.items():
            if pin in CLOCK_PINS or library.is_output(eco.cells[cell][0], pin):
                continue
            base.connect(cell, pin, copier.base_net(source))

    log("added %d flops and %d cells for their inputs, %d of them by resubstitution, reusing %d base nets"
        % (len(new_flops), len(patch.cells) - cells_before, copier.resubstituted, copier.reused))

    # Sweep the gates that drive nothing now
    candidates = set(old_drivers)
    for term, (net, _) in moved.items():
        if net in extended:
            continue
        driver = combinational_driver(library, base, term)
        if driver:
            candidates.add(driver[0])
    output_nets = set(base.output_nets.values())
    swept = []
    while candidates:
        cell = candidates.pop()
        if cell not in base.cells or cell in patch.cells:
            continue
        master, pins = base.cells[cell]
        outputs = [net for pin, net in pins.items() if library.is_output(master, pin)]
        if any(base.loads.get(net) or net in output_nets for net in outputs if net not in change_nets):
            continue
        for pin, net in pins.items():
            if not library.is_output(master, pin):
                driver = combinational_driver(library, base, net)
                if driver:
                    candidates.add(driver[0])
        base.remove_cell(cell)
        swept.append(cell)
    patch.removed = sorted(swept)

    # Drop new cells that nothing reads
    dropped = True
    while dropped:
        dropped = False
        for cell in list(patch.cells):
            master, pins = base.cells[cell]
            outputs = [net for pin, net in pins.items() if library.is_output(master, pin)]
            if any(base.loads.get(net) or net in change_nets or net in output_nets for net in outputs):
                continue
            base.remove_cell(cell)
            patch.cells.remove(cell)
            dropped = True
    for cell in old_drivers:
        if cell not in swept:
            raise RuntimeError("%s, the old driver of a change net, still drives a load" % cell)
    log("swept %d dead cells" % len(patch.removed))

    patch.change_nets = change_nets
    patch.moved_terms = moved
    return patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change-nets", nargs="+", required=True)
    parser.add_argument("--skip-ports", nargs="*", default=[])
    parser.add_argument("--new-registers", nargs="+", default=["*"])
    parser.add_argument("--prebuild-nets", nargs="*", default=[])
    parser.add_argument("--prefix", default="u_issue")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    start = time.time()

    # Read the cells and both netlists
    library = eco_netlist.load_library(arguments.lef, arguments.liberty)
    base = eco_netlist.Netlist(library)
    base.read(arguments.base)
    eco = eco_netlist.Netlist(library)
    eco.read(arguments.eco)
    log("read %d base cells and %d ECO cells in %.0f s" % (len(base.cells), len(eco.cells), time.time() - start))

    try:
        patch = build_patch(library, base, eco, arguments.change_nets, arguments.skip_ports, arguments.prefix,
                            arguments.new_registers, arguments.prebuild_nets)
    except RuntimeError as error:
        log("FAIL: %s" % error)
        sys.exit(1)

    # Check the patched base against the ECO netlist on fresh patterns
    common, differ, missing = compare(library, base, eco, arguments.skip_ports, "check")
    log("%d of %d compared inputs differ after the patch, %d are missing" % (len(differ), len(common), len(missing)))
    for key in differ[:20]:
        log("  differs: " + key)
    for key in missing[:20]:
        log("  missing: " + key)

    # Write the patch for OpenROAD
    with open(arguments.patch, "w") as file:
        for net in patch.nets:
            file.write("eco_net %s\n" % tcl(net))
        for cell in patch.cells:
            master, pins = base.cells[cell]
            file.write("eco_cell %s %s {%s}\n" % (tcl(cell), master,
                       " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(pins.items()))))
        for cell in patch.flops:
            master, pins = base.cells[cell]
            file.write("eco_flop %s %s {%s}\n" % (tcl(cell), master,
                       " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(pins.items()))))
        for cell in patch.swaps:
            master, pins = base.cells[cell]
            file.write("eco_swap %s %s {%s}\n" % (tcl(cell), master,
                       " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(pins.items()))))
        for cell, pin, net in patch.moves:
            if cell in base.cells:
                file.write("eco_move %s %s %s\n" % (tcl(cell), pin, tcl(net)))
        for cell in patch.removed:
            file.write("eco_remove %s\n" % tcl(cell))
    with open(arguments.report, "w") as file:
        file.write("change_nets %d\n" % len(patch.change_nets))
        file.write("moved_terms %d\n" % len(patch.moved_terms))
        file.write("cells_added %d\n" % len(patch.cells))
        file.write("flops_added %d\n" % len(patch.flops))
        file.write("cells_extended %d\n" % len(patch.swaps))
        file.write("loads_moved %d\n" % len(patch.moves))
        file.write("cells_removed %d\n" % len(patch.removed))
        file.write("inputs_compared %d\n" % len(common))
        file.write("inputs_differing %d\n" % len(differ))
        file.write("inputs_missing %d\n" % len(missing))
        for cell in patch.removed:
            file.write("removed %s\n" % cell.replace("\\", ""))
    log("wrote %s in %.0f s" % (arguments.patch, time.time() - start))
    if differ or missing:
        log("FAIL: the patched base does not match the ECO netlist")
        sys.exit(1)


if __name__ == "__main__":
    main()
