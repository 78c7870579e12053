#!/usr/bin/env python3
# ============================================================================
# hold_buffer_loads.py  Loads of the hold buffers in a flat netlist
# ============================================================================

import argparse
import collections
import os
import pathlib
import re
import sys

# The timing repair names every hold buffer that it inserts hold<N>, in the
# tree, route and ECO stages and in the shift-path repair alike. No other
# stage of the flow adds buffers under that name.
HOLD_NAME = re.compile(r"hold\d+$")
FLOP = re.compile(r"(DFF|SDF)")
LATCH = re.compile(r"(DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
SRAM = re.compile(r"fakeram")
# Buffers: the kit's plain buffers (BUFx2 and up) and its hold cells (HB1xp67
# to HB4xp67), each with one input A and one output Y. Release 1.4's hold
# repair uses HB1xp67 only.
BUFFER = re.compile(r"(BUF|HB\d)")

# Load classes, in the order of the tables
CLASSES = [
    ("si",     "scan input (SI), all units"),
    ("d",      "data input (D) of a flop"),
    ("sram",   "SRAM input pins"),
    ("se",     "scan enable (SE)"),
    ("gate",   "gate inputs"),
    ("chain",  "further hold buffers (chain)"),
    ("port",   "output port"),
    ("reset",  "set or reset of a flop"),
    ("latch",  "data input (D) of a latch"),
    ("enable", "enable (ENA) of a clock gate"),
]


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_lef_pins(folder):
    pins = {}
    paths = sorted(pathlib.Path(folder).glob("*.lef"))
    if not paths:
        raise NetlistError(f"no LEF files in {folder}")
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
    return pins


def pin_bits(lef_pins, master, pin):
    """Bit names of a master's pin, MSB first, with their directions."""
    if master not in lef_pins:
        raise NetlistError(f"master {master} is in no LEF file")
    pins = lef_pins[master]
    if pin in pins:
        return [(pin, pins[pin])]
    bus = []
    for name, direction in pins.items():
        match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
        if match:
            bus.append((int(match.group(1)), name, direction))
    if not bus:
        raise NetlistError(f"master {master} has no pin {pin}")
    return [(name, direction) for _, name, direction in sorted(bus, reverse=True)]


# ----------------------------------------------------------------------------
# Verilog tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=])
""", re.S | re.X)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.position = 0
        self.ahead = None

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message, position=None):
        where = self.position if position is None else position
        raise NetlistError(f"{self.path}:{self.line(where)}: {message}")

    def scan(self):
        while self.position < len(self.text):
            match = TOKEN.match(self.text, self.position)
            if not match:
                self.fail(f"unreadable text {self.text[self.position:self.position + 20]!r}")
            start = self.position
            self.position = match.end()
            kind = match.lastgroup
            if kind != "space":
                return kind, match.group(kind), start
        return "end", "", self.position

    def peek(self):
        if self.ahead is None:
            self.ahead = self.scan()
        return self.ahead

    def take(self, value=None, kind=None):
        token = self.peek()
        self.ahead = None
        found = "the end of the file" if token[0] == "end" else f"'{token[1]}'"
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found {found}", token[2])
        if kind is not None and token[0] not in kind:
            self.fail(f"expected a {' or '.join(kind)}, found {found}", token[2])
        return token


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

IDENTIFIER = ("name", "escaped")


def parse_select(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    high = int(tokens.take(kind=("number",))[1])
    low = high
    if tokens.peek()[1] == ":":
        tokens.take(":")
        low = int(tokens.take(kind=("number",))[1])
    tokens.take("]")
    return high, low


def parse_expression(tokens):
    """Items of a connection, MSB first: (name, select, position) or a
    constant's width."""
    kind, value, position = tokens.peek()
    if value == ")":
        return []
    if value == "{":
        tokens.take("{")
        items = parse_expression(tokens)
        while tokens.peek()[1] == ",":
            tokens.take(",")
            items += parse_expression(tokens)
        tokens.take("}")
        return items
    if kind == "constant":
        tokens.take()
        width = value.split("'")[0]
        return [int(width) if width else 32]
    if kind in IDENTIFIER:
        tokens.take()
        return [(value, parse_select(tokens), position)]
    tokens.fail(f"unexpected '{value}' in a connection", position)


def parse_netlist(path):
    tokens = Tokens(path)
    tokens.take("module")
    module = tokens.take(kind=IDENTIFIER)[1]
    tokens.take("(")
    while tokens.peek()[1] != ")":
        tokens.take(kind=IDENTIFIER)
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")

    nets = {}
    ports = {}
    instances = []
    while True:
        kind, value, position = tokens.take()
        if value == "endmodule":
            break
        if kind == "end":
            tokens.fail(f"module {module} has no endmodule", position)
        if value in ("input", "output", "inout", "wire"):
            span = parse_select(tokens)
            while True:
                name = tokens.take(kind=IDENTIFIER)[1]
                nets[name] = span
                if value != "wire":
                    ports[name] = value
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue
        if kind != "name" or value in ("assign", "reg", "module", "supply0", "supply1", "tri", "parameter"):
            tokens.fail(f"unsupported statement '{value}'", position)

        master = value
        name = tokens.take(kind=IDENTIFIER)[1]
        connections = []
        tokens.take("(")
        while tokens.peek()[1] != ")":
            pin_position = tokens.take(".")[2]
            pin = tokens.take(kind=IDENTIFIER)[1]
            tokens.take("(")
            connections.append((pin, parse_expression(tokens), pin_position))
            tokens.take(")")
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        instances.append((master, name, connections, position))

    if tokens.peek()[0] != "end":
        tokens.fail("text after endmodule: not a flat netlist of one module", tokens.peek()[2])
    return tokens, module, nets, ports, instances


def net_bits(tokens, nets, item):
    """Bit nets of one connection item, MSB first; None for a constant bit."""
    if isinstance(item, int):
        return [None] * item
    name, select, position = item
    if name not in nets:
        tokens.fail(f"net {name} is not declared", position)
    span = nets[name]
    if select is None:
        if span is None:
            return [name]
        high, low = span
    elif span is None:
        tokens.fail(f"net {name} is a scalar and takes no bit select", position)
    else:
        high, low = select
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def connect(tokens, nets, ports, instances, lef_pins):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    pins_of = {}
    masters = {}
    for name, direction in ports.items():
        for bit in net_bits(tokens, nets, (name, None, 0)):
            if direction == "input":
                drivers[bit].append(("port", bit))
            elif direction == "output":
                loads[bit].append(("port", bit))
            else:
                tokens.fail(f"inout port {name} is not supported", 0)

    for master, name, connections, position in instances:
        if name in masters:
            tokens.fail(f"instance {name} appears twice", position)
        masters[name] = master
        pins_of[name] = {}
        if master not in lef_pins:
            tokens.fail(f"master {master} of {name} is in no LEF file", position)
        for pin, items, pin_position in connections:
            try:
                bits = pin_bits(lef_pins, master, pin)
            except NetlistError as error:
                tokens.fail(f"{name}: {error}", pin_position)
            connected = [bit for item in items for bit in net_bits(tokens, nets, item)]
            if connected and len(connected) != len(bits):
                tokens.fail(f"{name}/{pin} takes {len(bits)} bits, {len(connected)} connected", pin_position)
            for (bit_pin, direction), net in zip(bits, connected):
                if net is None:
                    continue
                pins_of[name][bit_pin] = net
                if direction == "INPUT":
                    loads[net].append((name, bit_pin))
                elif direction == "OUTPUT":
                    drivers[net].append((name, bit_pin))
                else:
                    tokens.fail(f"{name}/{bit_pin} is {direction}", pin_position)
    return masters, pins_of, drivers, loads


# ----------------------------------------------------------------------------
# Load classes
# ----------------------------------------------------------------------------

def unit_of(instance):
    if "." not in instance:
        return "top level"
    unit = instance.split(".")[0]
    return unit[2:] if unit.startswith("u_") else unit


def classify(load, masters, holds):
    """Class and detail of a load pin, or None where no class fits."""
    instance, pin = load
    if instance == "port":
        return "port", None
    if instance in holds:
        return "chain", None
    master = masters[instance]
    base = pin.split("[")[0]
    if SRAM.match(master):
        return ("sram", (master, unit_of(instance), base)) if base != "clk" else None
    if FLOP.match(master):
        table = {"SI": "si", "D": "d", "SE": "se", "RESETN": "reset", "SETN": "reset"}
        return (table[pin], unit_of(instance)) if pin in table else None
    if LATCH.match(master):
        return ("latch", unit_of(instance)) if pin == "D" else None
    if CLOCK_GATE.match(master):
        table = {"ENA": "enable", "SE": "se"}
        return (table[pin], unit_of(instance)) if pin in table else None
    return "gate", None


def end_key(load_class):
    """Short name of a load class, as the chain tables give it."""
    kind, detail = load_class
    if kind in ("si", "d"):
        return f"{kind.upper()}, {detail}"
    if kind == "sram":
        return f"SRAM {detail[2]}, {detail[1]}"
    return {"se": "SE", "gate": "gate inputs", "port": "output port", "reset": "flop set or reset",
            "latch": "latch D", "enable": "clock gate ENA"}[kind]


def is_logic(instance, masters):
    if instance == "port":
        return False
    master = masters[instance]
    return not (SRAM.match(master) or FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master))


def driver_kind(driver, masters, holds, pins_of, drivers):
    instance, _ = driver
    if instance == "port":
        return "input port"
    if instance in holds:
        return "hold buffer"
    master = masters[instance]
    if SRAM.match(master):
        return "SRAM output"
    if FLOP.match(master):
        return "flop output"
    if LATCH.match(master):
        return "latch output"
    if CLOCK_GATE.match(master):
        return "clock gate output"
    if BUFFER.match(master) and "A" in pins_of[instance]:
        source = drivers[pins_of[instance]["A"]]
        if len(source) == 1 and source[0][0] == "port":
            return "input buffer of a port"
    return "gate output"


class Cones:
    """Endpoints of the logic behind a net: the first flop, latch, clock
    gate, SRAM or output port on each path, hold buffers passed through."""

    def __init__(self, masters, pins_of, loads, lef_pins):
        self.masters = masters
        self.loads = loads
        self.outputs = {}
        for instance, pins in pins_of.items():
            directions = lef_pins[masters[instance]]
            self.outputs[instance] = [net for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]
        self.ends = {}
        self.faults = []

    def net_ends(self, net):
        open_nets = set()
        stack = [(net, None)]
        while stack:
            current, pending = stack[-1]
            if current in self.ends:
                stack.pop()
                continue
            if pending is None:
                pending = iter([output for instance, _ in self.loads[current] if is_logic(instance, self.masters)
                                for output in self.outputs[instance]])
                stack[-1] = (current, pending)
                open_nets.add(current)
            following = next((output for output in pending if output not in self.ends), None)
            if following is not None:
                if following in open_nets:
                    raise NetlistError(f"combinational loop through net {following}")
                stack.append((following, None))
                continue
            ends = set()
            for load in self.loads[current]:
                instance, pin = load
                if is_logic(instance, self.masters):
                    for output in self.outputs[instance]:
                        ends |= self.ends[output]
                    continue
                load_class = classify(load, self.masters, ())
                if load_class is None:
                    self.faults.append(f"logic from a hold buffer reaches {instance}/{pin} "
                                       f"({self.masters[instance]}), which no class takes")
                    continue
                ends.add(end_key(load_class))
            self.ends[current] = frozenset(ends)
            open_nets.discard(current)
            stack.pop()
        return self.ends[net]

    def gate_ends(self, instance):
        ends = set()
        for output in self.outputs[instance]:
            ends |= self.net_ends(output)
        return ends


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def stop_on(faults, netlist):
    if not faults:
        return
    for fault in faults[:40]:
        print(f"hold_buffer_loads: {fault}", file=sys.stderr)
    if len(faults) > 40:
        print(f"hold_buffer_loads: ... {len(faults) - 40} more", file=sys.stderr)
    sys.exit(f"hold_buffer_loads: {len(faults)} faults in {netlist}, no count given")


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a flat netlist by their loads")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", help="LEF folder; the kit's under FLOW_HOME by default")
    args = parser.parse_args()

    lef_dir = args.lef_dir
    if lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("hold_buffer_loads: FLOW_HOME is not set and no --lef-dir was given")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    try:
        lef_pins = read_lef_pins(lef_dir)
        tokens, module, nets, ports, instances = parse_netlist(args.netlist)
        masters, pins_of, drivers, loads = connect(tokens, nets, ports, instances, lef_pins)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"hold_buffer_loads: {error}")

    # Hold buffers and their nets
    holds = sorted(name for name in masters if HOLD_NAME.match(name))
    if not holds:
        sys.exit(f"hold_buffer_loads: {args.netlist} holds no instance named hold<N>")
    faults = []
    output_net = {}
    input_net = {}
    for name in holds:
        master = masters[name]
        if not BUFFER.match(master):
            faults.append(f"{name} ({master}) is not a buffer")
            continue
        directions = lef_pins[master]
        outputs = [pin for pin in directions if directions[pin] == "OUTPUT"]
        inputs = [pin for pin in directions if directions[pin] == "INPUT"]
        if len(outputs) != 1 or len(inputs) != 1 or outputs[0] not in pins_of[name] or inputs[0] not in pins_of[name]:
            faults.append(f"{name} ({master}) is not wired as a buffer")
            continue
        output_net[name] = pins_of[name][outputs[0]]
        input_net[name] = pins_of[name][inputs[0]]
        if len(drivers[output_net[name]]) != 1:
            faults.append(f"net {output_net[name]} of {name} has {len(drivers[output_net[name]])} drivers")
        if not loads[output_net[name]]:
            faults.append(f"{name} drives no load")
        if len(drivers[input_net[name]]) != 1:
            faults.append(f"input net {input_net[name]} of {name} has {len(drivers[input_net[name]])} drivers")
    hold_set = set(holds)

    # Every load pin of every hold buffer
    counts = collections.Counter()
    details = collections.defaultdict(collections.Counter)
    for name in holds:
        if name not in output_net:
            continue
        for load in loads[output_net[name]]:
            load_class = classify(load, masters, hold_set)
            if load_class is None:
                instance, pin = load
                faults.append(f"{name} drives {instance}/{pin} ({masters[instance]}), which no class takes")
                continue
            kind, detail = load_class
            counts[kind] += 1
            if detail is not None:
                details[kind][detail] += 1
    stop_on(faults, args.netlist)

    # Ends of each buffer's chain, through the hold buffers behind it, and
    # the endpoints of the logic behind the gates that a chain ends on
    cones = Cones(masters, pins_of, loads, lef_pins)
    direct_ends = {}
    logic_ends = {}
    for first in holds:
        stack = [first]
        while stack:
            top = stack[-1]
            if top in direct_ends:
                stack.pop()
                continue
            pending = [load[0] for load in loads[output_net[top]]
                       if load[0] in hold_set and load[0] not in direct_ends]
            if pending:
                if len(stack) > len(holds):
                    sys.exit(f"hold_buffer_loads: hold buffers {top} and {pending[0]} form a loop")
                stack.extend(pending)
                continue
            direct = set()
            logic = set()
            for load in loads[output_net[top]]:
                instance = load[0]
                if instance in hold_set:
                    direct |= direct_ends[instance]
                    logic |= logic_ends[instance]
                    continue
                direct.add(end_key(classify(load, masters, hold_set)))
                if is_logic(instance, masters):
                    try:
                        logic |= cones.gate_ends(instance)
                    except NetlistError as error:
                        sys.exit(f"hold_buffer_loads: {error}")
            direct_ends[top] = frozenset(direct)
            logic_ends[top] = frozenset(logic)
            stack.pop()
    stop_on(cones.faults, args.netlist)

    roots = [name for name in holds if drivers[input_net[name]][0][0] not in hold_set]
    root_set = set(roots)
    by_end = collections.Counter()
    chains_by_end = collections.Counter()
    by_logic = collections.Counter()
    chains_by_logic = collections.Counter()
    by_endpoint = collections.Counter()
    chains_by_endpoint = collections.Counter()
    for name in holds:
        key = " + ".join(sorted(direct_ends[name]))
        by_end[key] += 1
        chains_by_end[key] += name in root_set
        if "gate inputs" in direct_ends[name]:
            key = " + ".join(sorted(logic_ends[name]))
            by_logic[key] += 1
            chains_by_logic[key] += name in root_set
        key = " + ".join(sorted((direct_ends[name] - {"gate inputs"}) | logic_ends[name]))
        by_endpoint[key] += 1
        chains_by_endpoint[key] += name in root_set
    root_drivers = collections.Counter(driver_kind(drivers[input_net[name]][0], masters, hold_set, pins_of, drivers)
                                       for name in roots)

    places = collections.Counter()
    for name in holds:
        walk = name
        place = 1
        while drivers[input_net[walk]][0][0] in hold_set:
            walk = drivers[input_net[walk]][0][0]
            place += 1
        places[place] += 1

    # Tables
    kinds = collections.Counter(masters[name].split("_")[0] for name in holds)
    print(f"netlist {args.netlist} (module {module})")
    print(f"hold buffers, named hold<N>: {len(holds)} "
          f"({', '.join(f'{master} {count}' for master, count in sorted(kinds.items()))})")
    print()
    print("Load pins of the hold buffers, by class")
    print(f"  {'class':34s} {'load pins':>9s}")
    for kind, label in CLASSES:
        if kind in ("port", "reset", "latch", "enable") and not counts[kind]:
            continue
        print(f"  {label:34s} {counts[kind]:>9d}")
        if kind in ("si", "d", "se", "latch", "enable"):
            for unit, count in sorted(details[kind].items(), key=lambda item: (-item[1], item[0])):
                print(f"    {'of which ' + unit:32s} {count:>9d}")
    print(f"  {'load pins in all':34s} {sum(counts.values()):>9d}")
    print(f"  {'hold buffers in all':34s} {len(holds):>9d}")

    print()
    print("SRAM input pins on a hold buffer, by macro and pin group")
    print(f"  {'macro':18s} {'unit':12s} {'pins':8s} {'load pins':>9s}")
    for (master, unit, base), count in sorted(details["sram"].items()):
        print(f"  {master:18s} {unit:12s} {base:8s} {count:>9d}")
    if not details["sram"]:
        print("  none")

    print()
    print("Hold buffers by the loads that their chain ends on")
    print(f"  {'chain ends on':52s} {'buffers':>8s} {'chains':>7s}")
    for key, count in sorted(by_end.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {key:52s} {count:>8d} {chains_by_end[key]:>7d}")
    print(f"  {'in all':52s} {len(holds):>8d} {len(roots):>7d}")

    print()
    print("Hold buffers whose chain ends on gate inputs, by what that logic reaches")
    print(f"  {'logic reaches':52s} {'buffers':>8s} {'chains':>7s}")
    for key, count in sorted(by_logic.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {key:52s} {count:>8d} {chains_by_logic[key]:>7d}")
    print(f"  {'in all':52s} {sum(by_logic.values()):>8d} {sum(chains_by_logic.values()):>7d}")

    print()
    print("Hold buffers by every endpoint behind them, through chain and logic")
    print(f"  {'endpoints':52s} {'buffers':>8s} {'chains':>7s}")
    for key, count in sorted(by_endpoint.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {key:52s} {count:>8d} {chains_by_endpoint[key]:>7d}")
    print(f"  {'in all':52s} {len(holds):>8d} {len(roots):>7d}")

    print()
    print("Chains by the driver of their first buffer")
    for kind, count in sorted(root_drivers.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {kind:52s} {count:>8d}")
    print("Hold buffers by their place in the chain")
    for place in sorted(places):
        print(f"  {place:<52d} {places[place]:>8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
