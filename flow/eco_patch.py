#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional change mapped onto spare cells
# ============================================================================
"""Usage: eco_patch.py --released R.v --patched P.v --layout L.v --def L.def
                    --liberty "LIB ..." --out PATCH.tcl --report REPORT.rpt

R.v and P.v are the synthesis netlists of the released and the changed RTL,
L.v and L.def the released routed netlist and layout."""

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

WORD_BITS = 1024
MASK = (1 << WORD_BITS) - 1
EXHAUSTIVE_LIMIT = 22


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            return inner
        if re.match(r"[A-Za-z_]", token):
            return f"v[{token!r}]"
        if token in ("0", "1"):
            return "M" if token == "1" else "0"
        raise ValueError(text)

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() is not None and (peek() in "(!" or re.match(r"[A-Za-z_]", peek()))):
            if peek() == "*":
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    code = disjunction()
    if peek() is not None:
        raise ValueError(text)
    return code


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


def is_register(cell_name):
    return cell_name.startswith(("DFF", "SDF"))


def is_clock_gate(cell_name):
    return cell_name.startswith("ICG")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
        self.top = module.group(1)
        body = module.group(3)
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_pins = defaultdict(list)
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for cell_name, instance, connections in pattern.findall(body):
            if cell_name in ("input", "output", "wire", "assign", "module"):
                continue
            instance = plain(instance)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)(?=\s*[,)]|\s*$)", connections, re.S):
                value = value.strip()
                if value.startswith("{"):
                    parts = [part.strip() for part in value[1:-1].split(",")]
                    width = len(parts)
                    for position, part in enumerate(parts):
                        pins[f"{pin}[{width - 1 - position}]"] = plain(part)
                elif value:
                    pins[pin] = plain(value)
            self.instances[instance] = (cell_name, pins)
            library_cell = cells.get(cell_name)
            for pin, net in pins.items():
                if library_cell is None:
                    self.macro_pins[net].append((instance, pin))
                elif pin in library_cell["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.cells = cells

    def registers(self):
        found = {}
        for instance, (cell_name, pins) in self.instances.items():
            if is_register(cell_name):
                found[register_name(instance)] = instance
        return found


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulator:
    """Values of nets as words of random vectors. Registers, ports and block
    outputs are the leaves, each with the same vector in every netlist."""

    def __init__(self, netlist, constants, seed):
        self.netlist = netlist
        self.constants = constants
        self.seed = seed
        self.values = {}
        self.leaves = {}
        self.compiled = {}
        self._registers = netlist.registers()

    def leaf_key(self, net):
        """A block output goes by its block pin, any other undriven net by name."""
        pins = self.netlist.macro_pins.get(net)
        if pins:
            instance, pin = sorted(pins)[0]
            return f"macro:{instance}.{pin}"
        return f"net:{net}"

    def leaf(self, key):
        if key not in self.leaves:
            generator = random.Random(f"{self.seed}:{key}")
            self.leaves[key] = generator.getrandbits(WORD_BITS)
        return self.leaves[key]

    def gate(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            function = self.netlist.cells[cell_name]["outputs"][pin]
            if function is None:
                raise ValueError(f"{cell_name}/{pin} has no function")
            self.compiled[key] = eval("lambda v, M: " + liberty_expression(function))
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net == "1'b0":
            return 0, []
        if net == "1'b1":
            return MASK, []
        if net in self.constants:
            return (MASK if self.constants[net] else 0), []
        if net in self.netlist.inputs:
            return self.leaf(f"port:{net}"), []
        source = self.netlist.driver.get(net)
        if source is None:
            return self.leaf(self.leaf_key(net)), []
        instance, pin = source
        cell_name, pins = self.netlist.instances[instance]
        if is_register(cell_name):
            state = self.leaf(f"reg:{register_name(instance)}")
            return (MASK ^ state if pin.startswith("QN") else state), []
        if is_clock_gate(cell_name):
            return self.leaf(f"gate:{instance}"), []
        library_cell = self.netlist.cells[cell_name]
        inputs = {}
        missing = []
        for input_pin in library_cell["inputs"]:
            input_net = pins.get(input_pin)
            if input_net is None:
                raise ValueError(f"{instance}/{input_pin} is open")
            if input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        return self.gate(cell_name, pin)(inputs, MASK), []

    def next_state(self, register):
        instance = self._registers[register]
        cell_name, pins = self.netlist.instances[instance]
        return self.value(pins["D"])

    def support(self, net):
        """Leaf keys of the cone of a net."""
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("1'b") or current in self.constants:
                continue
            if current in self.netlist.inputs:
                keys.add(f"port:{current}")
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                keys.add(self.leaf_key(current))
                continue
            instance, pin = source
            cell_name, pins = self.netlist.instances[instance]
            if is_register(cell_name):
                keys.add(f"reg:{register_name(instance)}")
                continue
            if is_clock_gate(cell_name):
                keys.add(f"gate:{instance}")
                continue
            for input_pin in self.netlist.cells[cell_name]["inputs"]:
                stack.append(pins[input_pin])
        return keys


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_placement(path):
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if where:
            name = match.group(1).replace("\\", "")
            places[name] = (int(where.group(1)), int(where.group(2)), where.group(3), match.group(2))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


# ----------------------------------------------------------------------------
# Patch search
# ----------------------------------------------------------------------------
# Spare cell kinds, their inputs in order and their function. A patch is a
# list of steps (kind, {pin: source}), where a source is a net or the index
# of an earlier step, and the last step drives the register.
SPARE_GATES = {
    "invx2":   (["A"], lambda a: MASK ^ a),
    "nand2x1": (["A", "B"], lambda a, b: MASK ^ (a & b)),
    "nor2x1":  (["A", "B"], lambda a, b: MASK ^ (a | b)),
    "aoi21x1": (["A1", "A2", "B"], lambda a1, a2, b: MASK ^ ((a1 & a2) | b)),
    "oai21x1": (["A1", "A2", "B"], lambda a1, a2, b: MASK ^ ((a1 | a2) & b)),
}


def run_patch(patch, words, mask=MASK):
    outputs = []
    for kind, connections in patch:
        pins, function = SPARE_GATES[kind]
        arguments = [outputs[source] if isinstance(source, int) else words[source]
                     for source in (connections[pin] for pin in pins)]
        outputs.append(function(*arguments) & mask)
    return outputs[-1]


def candidate_patches(target, cone, others):
    """Patches of one gate, or of an inverter and one gate, whose output
    equals target. Inputs come from the cone, and at most one from others."""
    found = []
    cone_list = list(cone)
    everything = dict(others)
    everything.update(cone)

    for kind, (pins, function) in SPARE_GATES.items():
        for fixed in itertools.permutations(cone_list, len(pins) - 1):
            fixed_words = [cone[net] for net in fixed]
            for position in range(len(pins)):
                for net, word in everything.items():
                    if net in fixed:
                        continue
                    arguments = fixed_words[:position] + [word] + fixed_words[position:]
                    if function(*arguments) == target:
                        nets = list(fixed[:position]) + [net] + list(fixed[position:])
                        found.append([(kind, dict(zip(pins, nets)))])

    for kind, (pins, function) in SPARE_GATES.items():
        if len(pins) != 2:
            continue
        for flipped in cone_list:
            flipped_word = MASK ^ cone[flipped]
            for net, word in everything.items():
                if net == flipped:
                    continue
                if function(flipped_word, word) == target:
                    found.append([("invx2", {"A": flipped}), (kind, {pins[0]: 0, pins[1]: net})])
    return found


def cone_nets(netlist, net, depth):
    """Nets of the fan-in cone of net, down to depth gates, registers and ports
    included as leaves."""
    found = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        next_frontier = []
        for current in frontier:
            source = netlist.driver.get(current)
            if source is None:
                continue
            instance, pin = source
            cell_name, pins = netlist.instances[instance]
            if cell_name not in netlist.cells or is_register(cell_name) or is_clock_gate(cell_name):
                continue
            for input_pin in netlist.cells[cell_name]["inputs"]:
                input_net = pins[input_pin]
                if input_net not in found and not input_net.startswith("1'b"):
                    found[input_net] = level
                    next_frontier.append(input_net)
        frontier = next_frontier
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco1_")
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty.split())
    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[name] = int(value)

    report = []

    def say(line=""):
        print(line)
        report.append(line)

    released = Netlist(arguments.released, cells)
    patched = Netlist(arguments.patched, cells)
    layout = Netlist(arguments.layout, cells)
    for name, netlist in (("released synthesis", released), ("patched synthesis", patched), ("released layout", layout)):
        say(f"{name:24s} {len(netlist.instances):7d} cells {len(netlist.registers()):6d} registers")

    # ------------------------------------------------------------------------
    # Changed registers
    # ------------------------------------------------------------------------
    seed = 1
    simulators = {name: Simulator(netlist, constants, seed) for name, netlist in
                  (("released", released), ("patched", patched), ("layout", layout))}
    released_registers = released.registers()
    patched_registers = patched.registers()
    layout_registers = layout.registers()
    for simulator, registers in ((simulators["released"], released_registers),
                                 (simulators["patched"], patched_registers),
                                 (simulators["layout"], layout_registers)):
        simulator._registers = registers

    only_released = sorted(set(released_registers) - set(patched_registers))
    only_patched = sorted(set(patched_registers) - set(released_registers))
    if only_released or only_patched:
        say(f"registers only in the released netlist: {only_released[:10]}")
        say(f"registers only in the patched netlist: {only_patched[:10]}")
        sys.exit("the netlists do not hold the same registers")

    changed = []
    for register in sorted(patched_registers):
        if simulators["released"].next_state(register) != simulators["patched"].next_state(register):
            changed.append(register)
    outputs_changed = [port for port in sorted(patched.outputs)
                       if port in released.outputs and port in patched.driver
                       and simulators["released"].value(port) != simulators["patched"].value(port)]
    say(f"registers compared       {len(patched_registers):7d}")
    say(f"registers changed        {len(changed):7d}  {' '.join(changed)}")
    say(f"outputs changed          {len(outputs_changed):7d}  {' '.join(outputs_changed)}")
    if outputs_changed:
        sys.exit("a changed output is not handled")
    if not changed:
        sys.exit("no register changed")

    # The layout's cones must equal the released synthesis.
    for register in layout_registers:
        if register in released_registers and \
                simulators["layout"].next_state(register) != simulators["released"].next_state(register):
            sys.exit(f"the layout's next state of {register} differs from the released synthesis")
    say("layout next states equal the released synthesis for every register")

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------
    places, units = read_placement(arguments.def_file)
    spares = defaultdict(list)
    for instance, (cell_name, pins) in layout.instances.items():
        if not instance.startswith(arguments.spare_prefix) or instance.endswith("_tie"):
            continue
        output = [pin for pin in pins if pin in cells[cell_name]["outputs"]]
        if output:
            continue
        kind = re.match(r"spare_\d+_\d+_(\w+?)_\d+$", instance).group(1)
        spares[kind].append(instance)

    # ------------------------------------------------------------------------
    # Patches
    # ------------------------------------------------------------------------
    commands = []
    register_nets = []
    used = set()
    rerouted = set()
    new_index = 0
    for register in changed:
        instance = layout_registers[register]
        cell_name, pins = layout.instances[instance]
        old_net = pins["D"]
        target = simulators["patched"].next_state(register)
        flop_x, flop_y = places[instance][:2]

        cone = cone_nets(layout, old_net, 2)
        cone_words = {net: simulators["layout"].value(net) for net in cone}

        # Other nets, whose drivers lie within reach of the flop
        reach = arguments.reach * units
        others = {}
        for net, (driver_instance, driver_pin) in layout.driver.items():
            if net in cone_words or driver_instance not in places:
                continue
            x, y = places[driver_instance][:2]
            if abs(x - flop_x) + abs(y - flop_y) > reach:
                continue
            if is_clock_gate(layout.instances[driver_instance][0]):
                continue
            others[net] = simulators["layout"].value(net)

        patches = candidate_patches(target, cone_words, others)
        if not patches:
            sys.exit(f"no patch of one or two spare gates found for {register}")

        def distance(net):
            source = layout.driver.get(net)
            if not source or source[0] not in places:
                return 0
            x, y = places[source[0]][:2]
            return abs(x - flop_x) + abs(y - flop_y)

        def cost(patch):
            nets = {source for kind, connections in patch for source in connections.values()
                    if not isinstance(source, int)}
            outside = [net for net in nets if net not in cone_words]
            fanout = sum(len(layout.loads.get(net, [])) for net in nets)
            return (len(patch), len(nets), fanout, sum(distance(net) for net in outside))

        patches.sort(key=cost)
        say(f"{register}: {len(patches)} patches found, {len(others)} nets within {arguments.reach:.0f} um")
        best = patches[0]

        # Exhaustive check of the chosen patch over the leaves of both cones
        inputs = {source for kind, connections in best for source in connections.values()
                  if not isinstance(source, int)}
        leaves = set(simulators["patched"].support(patched.instances[patched_registers[register]][1]["D"]))
        for net in inputs:
            leaves |= simulators["layout"].support(net)
        leaves = sorted(leaves)
        if len(leaves) > EXHAUSTIVE_LIMIT:
            sys.exit(f"{register}: {len(leaves)} leaves, too many for the exhaustive check")
        rows = 1 << len(leaves)
        row_mask = (1 << rows) - 1
        exhaustive = {}
        for index, key in enumerate(leaves):
            exhaustive[key] = sum(1 << row for row in range(rows) if (row >> index) & 1)
        layout_rows = Simulator(layout, constants, seed)
        patched_rows = Simulator(patched, constants, seed)
        layout_rows.leaves.update(exhaustive)
        patched_rows.leaves.update(exhaustive)
        words = {net: layout_rows.value(net) & row_mask for net in inputs}
        if run_patch(best, words, row_mask) != patched_rows.next_state(register) & row_mask:
            sys.exit(f"{register}: the patch differs from the patched netlist in the exhaustive check")
        say(f"{register}: the patch equals the patched next state on all {rows} rows of {len(leaves)} leaves")

        # Spare cells of the nearest cluster that holds every kind
        needed = defaultdict(int)
        for kind, connections in best:
            needed[kind] += 1
        clusters = defaultdict(lambda: defaultdict(list))
        for kind, names in spares.items():
            for name in names:
                if name not in used:
                    clusters[re.match(r"(spare_\d+_\d+)_", name).group(1)][kind].append(name)

        def cluster_distance(cluster):
            x, y = places[next(iter(clusters[cluster].values()))[0]][:2]
            return abs(x - flop_x) + abs(y - flop_y)

        fitting = [cluster for cluster in clusters
                   if all(len(clusters[cluster][kind]) >= count for kind, count in needed.items())]
        if not fitting:
            sys.exit(f"{register}: no spare cluster holds {dict(needed)}")
        cluster = min(fitting, key=cluster_distance)

        # Edits: outputs on new nets, inputs off the tie net, the flop last
        chosen = []
        output_nets = []
        for step, (kind, connections) in enumerate(best):
            name = sorted(clusters[cluster][kind]).pop(0)
            clusters[cluster][kind].remove(name)
            used.add(name)
            chosen.append(name)
            if step == len(best) - 1:
                net = arguments.net_prefix + re.sub(r"\W+", "_", register).strip("_")
            else:
                new_index += 1
                net = f"{arguments.net_prefix}n{new_index}"
            output_nets.append(net)
            output_pin = next(iter(cells[layout.instances[name][0]]["outputs"]))
            commands.append(("create_net", net))
            commands.append(("connect", name, output_pin, net))
            rerouted.add(net)
            rerouted.update(layout.instances[name][1].values())
        for step, (kind, connections) in enumerate(best):
            for pin, source in connections.items():
                net = output_nets[source] if isinstance(source, int) else source
                commands.append(("connect", chosen[step], pin, net))
                rerouted.add(net)
        commands.append(("connect", instance, "D", output_nets[-1]))
        rerouted.add(old_net)
        register_nets.append((old_net, output_nets[-1]))

        say(f"{register}: flop {instance} at ({flop_x / units:.3f}, {flop_y / units:.3f}) um, "
            f"input net {old_net} becomes {output_nets[-1]}")
        for step, (kind, connections) in enumerate(best):
            x, y, orient, master = places[chosen[step]]
            inputs_text = " ".join(f"{pin}={output_nets[source] if isinstance(source, int) else source}"
                                   for pin, source in connections.items())
            say(f"  spare {chosen[step]} {master} at ({x / units:.3f}, {y / units:.3f}) um {orient}: "
                f"{inputs_text} -> {output_nets[step]}")

    # ------------------------------------------------------------------------
    # Patch file
    # ------------------------------------------------------------------------
    with open(arguments.out, "w") as file:
        file.write("# Generated by flow/eco_patch.py: connections of the spare cells\n")
        for command in commands:
            if command[0] == "create_net":
                file.write(f"eco_create_net {{{command[1]}}}\n")
            else:
                file.write(f"eco_connect {{{command[1]}}} {command[2]} {{{command[3]}}}\n")
        file.write("set eco_rerouted_nets {" + " ".join("{" + net + "}" for net in sorted(rerouted)) + "}\n")
        file.write("set eco_register_nets {" + " ".join("{" + old + " " + new + "}" for old, new in register_nets) + "}\n")

    say(f"spare cells used         {len(used):7d}")
    say(f"nets whose pins change   {len(rerouted):7d}  {' '.join(sorted(rerouted))}")
    left = sum(len(names) for names in spares.values()) - len(used)
    say(f"spare cells left         {left:7d}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
