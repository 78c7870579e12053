#!/usr/bin/env python3
# ============================================================================
# change_netlist.py  Fan-in cones of changed registers, as a netlist patch
# ============================================================================

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of the frozen release, from synthesis")
parser.add_argument("--new", required=True, help="netlist of the changed RTL, from synthesis")
parser.add_argument("--registers", required=True, help="patterns of the changed registers, one a line")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--prefix", required=True, help="name prefix of the cells and nets added")
parser.add_argument("--layout", required=True, help="netlist of the frozen layout, whose gates may be reused")
parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the signatures")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"change_netlist: {message}")


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

outputs = {}
functions = {}
sequential = set()
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        cell = None
        pin = None
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) and cell:
                sequential.add(cell)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        fail(f"{path}: no module header")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+|[^()\s]+))\s*\)", body):
            pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    return ports, cells


def drivers_of(cells, ports):
    driver = {}
    for name, kind in ports.items():
        if kind == "input":
            driver[name] = ("port", name)
    for name, (master, pins) in cells.items():
        if master not in outputs:
            fail(f"cell {master} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = ("cell", name, pin)
    return driver


old_ports, old_cells = read_netlist(args.old)
new_ports, new_cells = read_netlist(args.new)
if old_ports != new_ports:
    fail("the two netlists have different ports")
new_driver = drivers_of(new_cells, new_ports)


def is_register(master):
    return master in sequential


def is_source(name):
    master = new_cells[name][0]
    return is_register(master) or master.startswith(("fakeram", "ICG"))


# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

patterns = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
registers = []
for pattern in patterns:
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    matched = sorted(name for name, (master, _) in new_cells.items() if is_register(master) and regex.match(name))
    if not matched:
        fail(f"register pattern {pattern} matches nothing in {args.new}")
    registers += matched
registers = sorted(set(registers))

# Every register of the changed netlist is either one of the frozen netlist's,
# with the same cell, or a listed new one.
for name, (master, _) in new_cells.items():
    if is_register(master) and name not in old_cells and name not in registers:
        fail(f"new register {name} is not listed as changed")
for name, (master, _) in old_cells.items():
    if is_register(master) and name not in new_cells:
        fail(f"register {name} of the frozen netlist is gone")

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

# Every net of both netlists is simulated on the same random patterns, drawn
# for each register output, macro output and input port by its name. Words
# of the patterns are biased towards 0 or 1 as well, so that wide AND and OR
# terms, which unbiased patterns never set, get both values. Equivalence of
# the finished layout with the changed netlist proves every match.
import hashlib
import random

WORD = 64
words = max(1, args.patterns // WORD)
width = words * WORD
mask = (1 << width) - 1
# Each word is the AND (towards 0) or the OR (towards 1) of k random words,
# so that a bit is set with probability 2^-k or 1 - 2^-k.
biases = [("and", 1), ("and", 1), ("or", 2), ("and", 2), ("or", 3), ("and", 3),
          ("or", 5), ("and", 5), ("or", 7), ("and", 7), ("or", 8), ("and", 8)]


def source_signature(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    draw = random.Random(seed)
    value = 0
    for word in range(words):
        kind, count = biases[word % len(biases)]
        bits = draw.getrandbits(WORD)
        for _ in range(count - 1):
            if kind == "and":
                bits &= draw.getrandbits(WORD)
            else:
                bits |= draw.getrandbits(WORD)
        value |= bits << (word * WORD)
    return value


def compile_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"\b1\b", "ONE", text)
    return compile(text, "function", "eval")


compiled = {}


def simulate(cells, ports, driver):
    def is_source_cell(master):
        return is_register(master) or master.startswith(("fakeram", "ICG"))

    values = {}
    for name, kind in ports.items():
        if kind == "input":
            values[name] = source_signature(f"port {name}")
    values["1'b0"] = 0
    values["1'b1"] = mask
    pending = []
    for name, (master, pins) in cells.items():
        if is_source_cell(master):
            for pin, net in pins.items():
                if pin in outputs[master]:
                    values[net] = source_signature(f"pin {name} {pin}")
        else:
            pending.append(name)

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in driver:
                values[top] = 0
                stack.pop()
                continue
            _, name, pin = driver[top]
            master, pins = cells[name]
            missing = [input_net for input_pin, input_net in pins.items()
                       if input_pin not in outputs[master] and input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"ZERO": 0, "ONE": mask}
            for input_pin, input_net in pins.items():
                if input_pin not in outputs[master]:
                    scope[input_pin] = values[input_net]
            for output_pin in outputs[master]:
                key = (master, output_pin)
                if key not in functions:
                    fail(f"cell {master} has no function for {output_pin}")
                if key not in compiled:
                    compiled[key] = compile_function(functions[key])
                output_net = pins.get(output_pin)
                if output_net is not None:
                    values[output_net] = eval(compiled[key], {}, scope) & mask
            stack.pop()

    for name in pending:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                evaluate(net)
    return values


# The layout's gates are matched on the layout's own netlist, since its
# repair resized, rebuffered and rebuilt gates of synthesis.
layout_ports, layout_cells = read_netlist(args.layout)
layout_driver = drivers_of(layout_cells, layout_ports)
layout_values = simulate(layout_cells, layout_ports, layout_driver)
new_values = simulate(new_cells, new_ports, new_driver)

# Gates of the frozen layout on the fan-in cones of the changed registers may
# serve the new cones. A net that reads constant on every pattern is never
# matched, and neither is the output of a buffer or inverter: those belong to
# the layout's own buffer trees, whose far ends are late.
candidates = {}
seen = set()
stack = [pins["D"] for name, (master, pins) in layout_cells.items() if name in registers and "D" in pins]
if not stack:
    fail(f"no changed register of {args.layout} has a D pin")
while stack:
    net = stack.pop()
    if net in seen or net not in layout_driver or layout_driver[net][0] != "cell":
        continue
    seen.add(net)
    _, name, pin = layout_driver[net]
    master, pins = layout_cells[name]
    if is_register(master) or master.startswith(("fakeram", "ICG")):
        continue
    value = layout_values[net]
    if value not in (0, mask) and not master.startswith(("BUF", "INV", "HB")):
        candidates.setdefault(value, (name, pin, net))
    stack.extend(input_net for input_pin, input_net in pins.items() if input_pin not in outputs[master])
reused = {}

# Random patterns rarely set a decode of one address, so a net of the new
# read path that differs from a layout net only at address 0x0D can match
# it. A match is taken only where both nets read the same registers, macros
# and ports.
new_support = {}
layout_support = {}


def support(cells, driver, net, memo):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        source = driver.get(top)
        if source is None:
            memo[top] = frozenset()
            stack.pop()
            continue
        if source[0] == "port":
            memo[top] = frozenset([f"port {source[1]}"])
            stack.pop()
            continue
        _, name, pin = source
        master, pins = cells[name]
        if is_register(master) or master.startswith(("fakeram", "ICG")):
            memo[top] = frozenset([f"pin {name} {pin}"])
            stack.pop()
            continue
        inputs = [input_net for input_pin, input_net in pins.items() if input_pin not in outputs[master]]
        missing = [input_net for input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[top] = frozenset().union(*(memo[input_net] for input_net in inputs))
        stack.pop()
    return memo[net]

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Each net is traced back to a register, macro, clock gate, port or constant.
# The gates on the way are copied under new names.
copied = {}
nets = {}


def net_key(net):
    if net in ("1'b0", "1'b1"):
        return f"const {net[-1]}"
    if net not in new_driver:
        fail(f"net {net} of the changed netlist has no driver")
    source = new_driver[net]
    if source[0] == "port":
        return f"port {source[1]}"
    _, name, pin = source
    if is_source(name):
        return f"pin {name} {pin}"
    candidate = candidates.get(new_values[net])
    if candidate and support(new_cells, new_driver, net, new_support) == \
            support(layout_cells, layout_driver, candidate[2], layout_support):
        reused[net] = candidate[:2]
        return "pin {} {}".format(*reused[net])
    if name not in copied:
        copied[name] = f"{args.prefix}{len(copied)}"
        master, pins = new_cells[name]
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                net_key(input_net)
    nets[net] = f"{copied[name]}_{pin}"
    return f"net {nets[net]}"


sys.setrecursionlimit(100000)
endpoints = []
for name in registers:
    master, pins = new_cells[name]
    for pin, net in sorted(pins.items()):
        if pin in outputs[master] or pin == "CLK":
            continue
        endpoints.append((name, pin, net_key(net)))

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

with open(args.out, "w") as out:
    out.write("# Netlist patch written by scripts/change_netlist.py\n")
    for name in registers:
        state = "changed" if name in old_cells else "new"
        out.write(f"register {state} {name} {new_cells[name][0]}\n")
    for name, copy in copied.items():
        master, pins = new_cells[name]
        out.write(f"cell {copy} {master} {name}\n")
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                out.write(f"drive {copy} {pin} {nets.get(net, '-')}\n")
            else:
                out.write(f"load {copy} {pin} {net_key(net)}\n")
    for name, pin, key in endpoints:
        out.write(f"endpoint {name} {pin} {key}\n")

with open(args.report, "w") as report:
    report.write(f"changed_registers  {sum(1 for name in registers if name in old_cells)}\n")
    report.write(f"new_registers      {sum(1 for name in registers if name not in old_cells)}\n")
    report.write(f"copied_cells       {len(copied)}\n")
    report.write(f"reused_nets        {len(reused)}\n")
    report.write(f"patterns           {width}\n")
    for name in registers:
        report.write(f"  {'changed' if name in old_cells else 'new    '} {name}\n")
print(f"change_netlist: {len(registers)} registers, {len(copied)} cells copied into the patch, "
      f"{len(set(reused.values()))} gates of the frozen netlist reused")
