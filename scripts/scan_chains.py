#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : traces scan chains and writes the flush wrapper
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 600

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Structural Verilog as the layout tools write it: ports, wires, cell and
# module instances with named connections, and assigns.

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind), match.start()
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.pin_text = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def net_name(value):
    return value[1:] if value.startswith("\\") else value


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = list(tokens(text))
        self.index = 0
        self.modules = {}

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"expected {value!r} at offset {item[2]}, found {item[1]!r}")
        self.index += 1
        return item

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped"):
            raise ValueError(f"expected a name, found {value!r}")
        return net_name(value)

    def parse(self):
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                self.module()
            else:
                raise ValueError(f"unexpected {self.peek()[1]!r} at offset {self.peek()[2]}")
        return self.modules

    def range_of(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.modules[module.name] = module
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range_of()
                while True:
                    name = self.identifier()
                    if bits:
                        module.ranges[name] = bits
                    if word != "wire":
                        module.direction[name] = word
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        self.take("endmodule")

    def instance(self, module):
        cell = self.identifier()
        name = self.identifier()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            begin = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.peek()[2]
            self.take(")")
            instance.pins[pin] = bits
            instance.pin_text[pin] = (begin, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """The bits of an expression, most significant first."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(value):
    if "'" not in value:
        return ["1'b" + bit for bit in format(int(value), "032b")]
    width, digits = value.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
    digits = digits[1:].replace("_", "")
    if any(character in "xXzZ" for character in digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return ["1'b" + bit for bit in format(number, f"0{int(width)}b")[-int(width):]]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


class Level:
    """One module with its loads by net, and the modules below it."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_is_output(instance, pin):
                    continue
                for offset, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((instance, pin, offset))
        self.aliases = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.aliases.setdefault(source, []).append(target)
        self.outputs = set(port_bits(module, "scan_out")) if "scan_out" in module.direction else set()

    def pin_is_output(self, instance, pin):
        if instance.cell in self.modules:
            port = split_bit(self.modules[instance.cell], pin)[0]
            return self.modules[instance.cell].direction.get(port) == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.endswith("_out")

    def successors(self, net):
        """Scan elements reached from a net through buffers and inverters,
        with the number of inverters on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append(("port", current, inverted))
            for target in self.aliases.get(current, []):
                stack.append((target, inverted))
            for instance, pin, offset in self.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell):
                    if pin == "SI":
                        found.append(("flop", instance, inverted))
                elif instance.cell in self.modules:
                    found.append(("block", (instance, pin, offset), inverted))
                elif BUFFER.match(instance.cell) and pin == "A":
                    stack.append((instance.pins["Y"][0], inverted))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.append((instance.pins["Y"][0], inverted ^ 1))
        return found


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.levels = {}
        self.paths = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    def trace(self, module_name, start):
        """Follow one chain from an input bit to an output port bit. Gives
        the flops in order, the inversion from input to output and the
        output bit."""
        key = (module_name, start)
        if key in self.paths:
            return self.paths[key]
        level = self.level(module_name)
        flops = []
        visited = set()
        inverted = 0
        net = start
        while True:
            found = [item for item in level.successors(net) if item[0] != "block" or
                     item[1][1].startswith("scan_in")]
            if len(found) != 1:
                where = f"{module_name}: after {len(flops)} flops from {start}, net {net}"
                if not found:
                    raise ValueError(f"{where} reaches no scan flop or scan output")
                names = ", ".join(describe(item) for item in found[:4])
                raise ValueError(f"{where} reaches {len(found)} scan elements: {names}")
            kind, target, inversion = found[0]
            inverted ^= inversion
            if kind == "port":
                self.paths[key] = (flops, inverted, target)
                return self.paths[key]
            if kind == "flop":
                if target.name in visited:
                    raise ValueError(f"{module_name}: the chain from {start} comes back to {target.name}")
                visited.add(target.name)
                flops.append(target.name)
                inverted ^= 1
                net = target.pins["QN"][0]
                continue
            instance, pin, offset = target
            below = self.modules[instance.cell]
            port_bit = port_bits(below, pin)[offset] if pin in below.direction else pin
            inner_flops, inner_inverted, inner_output = self.trace(instance.cell, port_bit)
            flops.extend(f"{instance.name}/{flop}" for flop in inner_flops)
            inverted ^= inner_inverted
            net = pin_net(instance, below, inner_output)


def pin_net(instance, module, bit):
    """The net at the pin of an instance that a port bit of its module
    meets, for bus pins and for pins named by bit alike."""
    if bit in instance.pins:
        return instance.pins[bit][0]
    port, offset = split_bit(module, bit)
    return instance.pins[port][offset]


def split_bit(module, bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        name = match.group(1)
        return name, port_bits(module, name).index(bit)
    return bit, 0


def describe(item):
    kind, target, _ = item
    if kind == "flop":
        return f"flop {target.name}"
    if kind == "block":
        return f"{target[0].name}.{target[1]}"
    return f"port {target}"


def scan_flops(tracer, module_name, prefix=""):
    names = []
    for instance in tracer.modules[module_name].instances:
        if SCAN_FLOP.match(instance.cell):
            names.append(prefix + instance.name)
        elif instance.cell in tracer.modules:
            names.extend(scan_flops(tracer, instance.cell, prefix + instance.name + "/"))
    return names


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_wrapper(path, module, chains):
    """A package with the traced chains and a wrapper that ties every other
    input of the level low."""
    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    lines = [
        "// Generated by scripts/scan_chains.py from the level's netlist. Do not edit.",
        "",
        "package scan_flush_chains;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};",
        "endpackage",
        "",
        "module scan_flush_dut (",
        "  input  logic                                     clk,",
        "  input  logic                                     scan_en,",
        "  input  logic [scan_flush_chains::CHAINS-1:0] scan_in,",
        "  output logic [scan_flush_chains::CHAINS-1:0] scan_out",
        ");",
        "",
        f"  {module.name} level (",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_broken(path, text, module, tracer, chain_flops):
    """A copy of the netlist in which one scan input skips the flop before
    it: the SI pin of a flop in the middle of the level's own longest chain
    is moved to the net that feeds the previous flop's SI."""
    own = [[name for name in flops if "/" not in name] for flops in chain_flops]
    chain = max(range(len(own)), key=lambda index: len(own[index]))
    flops = own[chain]
    if len(flops) < 3:
        raise ValueError("no chain of the level itself is long enough to break")
    by_name = {instance.name: instance for instance in module.instances}
    victim = by_name[flops[len(flops) // 2]]
    previous = by_name[flops[len(flops) // 2 - 1]]
    begin, end = victim.pin_text["SI"]
    source_begin, source_end = previous.pin_text["SI"]
    source = text[source_begin:source_end]
    path.write_text(text[:begin] + source + text[end:])
    return chain, victim.name, source.strip()


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--out", type=Path, required=True, help="folder for the wrapper")
    parser.add_argument("--broken", type=Path, help="also write a netlist copy with one SI moved")
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    modules = {}
    texts = {}
    for netlist in arguments.netlists:
        text = netlist.read_text()
        found = Parser(text).parse()
        modules.update(found)
        for name in found:
            texts[name] = text
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {', '.join(map(str, arguments.netlists))}")
    top = modules[arguments.top]
    tracer = Tracer(modules)

    # chains from each scan input to the scan output of the same index
    failures = []
    chains = []
    chain_flops = []
    inputs = port_bits(top, "scan_in")
    for index, bit in enumerate(reversed(inputs)):
        try:
            flops, inverted, output = tracer.trace(top.name, bit)
        except ValueError as error:
            failures.append(f"chain {index}: {error}")
            chains.append((0, 0))
            chain_flops.append([])
            continue
        if output != f"scan_out[{index}]":
            failures.append(f"chain {index}: starts at {bit} and ends at {output}")
        if len(flops) > CHAIN_LIMIT:
            failures.append(f"chain {index}: {len(flops)} flops, more than {CHAIN_LIMIT}")
        chains.append((len(flops), inverted))
        chain_flops.append(flops)
        print(f"chain {index:3d}: {len(flops):5d} flops, {'inverted' if inverted else 'not inverted'}")

    # every scan flop on exactly one chain
    every = scan_flops(tracer, top.name)
    on_chains = [name for flops in chain_flops for name in flops]
    if len(set(on_chains)) != len(on_chains):
        failures.append("a flop stands on two chains")
    missing = sorted(set(every) - set(on_chains))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    print(f"{len(chains)} chains, {len(on_chains)} of {len(every)} scan flops on them")

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_wrapper(arguments.out / "scan_flush_dut.sv", top, chains)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    if arguments.broken:
        chain, victim, source = write_broken(arguments.broken, texts[top.name], top, tracer, chain_flops)
        print(f"broken copy: SI of {victim} on chain {chain} moved to {source}")


if __name__ == "__main__":
    main()
