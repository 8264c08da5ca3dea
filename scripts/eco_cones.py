#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers whose next state changes, from the new netlist.

usage: eco_cones.py NEW_NETLIST ROUTED PATCH LIBERTY...

NEW_NETLIST and ROUTED are dumps of scripts/netlist_dump.tcl: the changed RTL's synthesised netlist and the
routed database. Both are simulated on the same random patterns, with every register output, port and macro
output given the same values by name, so each net gets a signature. A register changes when its D signature
differs between the two. Its new cone is copied down to the first nets whose signatures the routed database
already carries, which are then read there. Synthesis does not give unchanged modules the same structure twice,
so nets are matched by function and not by structure. The patch is simulated again on other patterns before it
is written, and the equivalence check of sign-off proves the result.
"""
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
PREFIX = "eco_minmax"
ISOLATION_BUFFER = "BUFx2_ASAP7_75t_L"
ISOLATE_ABOVE = 2
BLOCK = 512
# bias of each block of patterns: the probability of a 1 is 1 - 2^-n for n > 0 and 2^n for n < 0
BIASES = (1, 1, 2, 3, 5, -2, -3, -5)
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


def words(line):
    return [word[1:-1] if word.startswith("{") else word for word in line.split()]


def base_name(inst):
    return inst.split("$")[0]


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
                    code = compile(f"({python}) & {MASK}", f"{cell}/{pin}", "eval")
                    functions[(cell, pin)] = (names, code)
    if not functions:
        sys.exit("eco_cones: no cell function in the Liberty files")
    return functions


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.ports = {}
        self.kind = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = words(line)
                if fields[0] == "T" and len(fields) == 4:
                    _, port, net, direction = fields
                    self.ports[port] = net
                    if direction == "INPUT":
                        self.driver[net] = ("T", port)
                elif fields[0] == "I" and len(fields) == 6:
                    _, inst, master, pin, net, direction = fields
                    self.master[inst] = master
                    self.pins[inst][pin] = (net, direction)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            sys.exit(f"eco_cones: {path}:{number}: {net} has two drivers")
                        self.driver[net] = (inst, pin)
                else:
                    sys.exit(f"eco_cones: {path}:{number}: unparsed line")
        self.registers = {}
        for inst, master in self.master.items():
            if SEQUENTIAL.match(master):
                base = base_name(inst)
                if base in self.registers:
                    sys.exit(f"eco_cones: {path}: two registers named {base}")
                self.registers[base] = inst

    def simulate(self, functions, patterns):
        values = {}
        for net in list(self.driver):
            self.value(net, functions, patterns, values)
        return values

    def value(self, net, functions, patterns, values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                values[current] = patterns(("undriven", current))
            elif source[0] == "T":
                values[current] = patterns(("port", source[1]))
            elif SEQUENTIAL.match(self.master[source[0]]):
                values[current] = patterns(("register", base_name(source[0]), source[1]))
            elif TIE.match(self.master[source[0]]):
                values[current] = MASK if TIE.match(self.master[source[0]]).group(1) == "HI" else 0
            else:
                inst, pin = source
                key = (self.master[inst], pin)
                if key not in functions:
                    sys.exit(f"eco_cones: no function for {key[0]} pin {key[1]}")
                names, code = functions[key]
                inputs = {}
                missing = []
                for name in names:
                    input_net = self.pins[inst].get(name, (None,))[0]
                    if input_net is None:
                        sys.exit(f"eco_cones: {inst} pin {name} is not connected")
                    if input_net in values:
                        inputs[name] = values[input_net]
                    else:
                        missing.append(input_net)
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = eval(code, {}, inputs)
            stack.pop()
        return values[net]


def pattern_source(seed):
    cache = {}

    def patterns(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for block, bias in enumerate(BIASES):
                bits = generator.getrandbits(BLOCK)
                for _ in range(abs(bias) - 1):
                    extra = generator.getrandbits(BLOCK)
                    bits = bits | extra if bias > 0 else bits & extra
                value |= bits << (block * BLOCK)
            cache[key] = value
        return cache[key]

    return patterns


def changed_registers(new, routed, new_values, routed_values):
    # The flow removes registers that nothing reads, so only a cone that reads one fails.
    changed = []
    for base, inst in sorted(new.registers.items()):
        if "D" not in new.pins[inst] or base not in routed.registers:
            continue
        routed_data = routed.pins[routed.registers[base]].get("D", (None,))[0]
        if routed_data is None:
            sys.exit(f"eco_cones: {base} has no D pin in the routed database")
        if new_values[new.pins[inst]["D"][0]] != routed_values[routed_data]:
            changed.append(base)
    return changed


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip().splitlines()[2])
    functions = read_liberty(sys.argv[4:])
    new, routed = Netlist(sys.argv[1]), Netlist(sys.argv[2])
    patterns = pattern_source(1)
    new_values = new.simulate(functions, patterns)
    routed_values = routed.simulate(functions, patterns)
    changed = changed_registers(new, routed, new_values, routed_values)
    if not changed:
        sys.exit("eco_cones: no register changes")

    # routed nets by signature
    # The flow keeps critical loads next to a driver and moves the rest behind buffers, so a driver's own net is
    # the last choice. A net that the old cones read comes first, since their loads go with them, then the
    # deepest buffered branch with the fewest loads.
    old_reads = defaultdict(int)
    stack = [routed.pins[routed.registers[base]]["D"][0] for base in changed]
    seen = set()
    while stack:
        net = stack.pop()
        source = routed.driver.get(net)
        if source is None or source[0] == "T" or source[0] in seen:
            continue
        inst = source[0]
        if SEQUENTIAL.match(routed.master[inst]) or TIE.match(routed.master[inst]):
            continue
        seen.add(inst)
        for input_net, direction in routed.pins[inst].values():
            if direction == "INPUT":
                old_reads[input_net] += 1
                stack.append(input_net)
    loads = defaultdict(int)
    for inst, pins in routed.pins.items():
        for net, direction in pins.values():
            if direction == "INPUT":
                loads[net] += 1
    depth = {}

    def buffer_depth(net):
        chain = []
        while net not in depth:
            source = routed.driver.get(net)
            if source is None or source[0] == "T" or not BUFFER.match(routed.master[source[0]]):
                depth[net] = 0
                break
            chain.append(net)
            net = routed.pins[source[0]]["A"][0]
        for level, branch in enumerate(reversed(chain), depth[net] + 1):
            depth[branch] = level
        return depth[chain[0]] if chain else depth[net]

    # Random patterns set each bit apart, so they rarely reach a case such as an exponent of all ones with a
    # zero fraction, and two functions that differ only there look equal. Nets are therefore matched by
    # structure alone: a net that buffers and inverters join to a register output or an input port is read
    # where the routed database has one of the same source and polarity, and every other gate of a new cone is
    # copied. Ties are copied too.
    def chain(netlist, net):
        inverted = 0
        while True:
            source = netlist.driver.get(net)
            if source is None:
                return None
            if source[0] == "T":
                return ("port", source[1], inverted)
            master = netlist.master[source[0]]
            if SEQUENTIAL.match(master):
                return ("register", base_name(source[0]), source[1], inverted)
            if BUFFER.match(master):
                net = netlist.pins[source[0]]["A"][0]
            elif re.match(r"^INV", master):
                inverted ^= 1
                net = netlist.pins[source[0]]["A"][0]
            else:
                return None

    readable = {}
    for net in routed.driver:
        key = chain(routed, net)
        if key is None:
            continue
        rank = (0 if old_reads[net] else 1, -buffer_depth(net), loads[net], net)
        if key not in readable or rank < readable[key][1]:
            readable[key] = (net, rank)

    # new cones, down to readable nets
    cells = []
    connections = []
    made = {}

    def source(net):
        key = chain(new, net)
        if key in readable:
            return ("db", readable[key][0])
        if net in made:
            return ("new", made[net])
        driver = new.driver.get(net)
        if driver is None or driver[0] == "T" or SEQUENTIAL.match(new.master[driver[0]]):
            sys.exit(f"eco_cones: {net} of the new netlist has no counterpart in the routed database")
        inst, pin = driver
        name = f"{PREFIX}_{len(cells)}"
        net_name = f"{name}_{pin}"
        cells.append((name, new.master[inst]))
        made[net] = net_name
        connections.append((name, pin, "new", net_name))
        for input_pin, (input_net, direction) in sorted(new.pins[inst].items()):
            if direction == "INPUT":
                kind, target = source(input_net)
                connections.append((name, input_pin, kind, target))
        return ("new", net_name)

    sys.setrecursionlimit(100000)
    data_pins = []
    for base in changed:
        kind, target = source(new.pins[new.registers[base]]["D"][0])
        data_pins.append((routed.registers[base], kind, target))

    # isolation buffers
    # A routed net that the new cones read more than twice gets one buffer for all of them, so that its own
    # loads and timing change by one buffer input. The new net behind it is free for repair.
    reads = defaultdict(int)
    for _, _, kind, target in connections:
        reads[target] += kind == "db"
    isolated = {}
    for net in sorted(net for net, count in reads.items() if count > ISOLATE_ABOVE):
        name = f"{PREFIX}_{len(cells)}"
        cells.append((name, ISOLATION_BUFFER))
        isolated[net] = f"{name}_Y"
    connections = [(name, pin, "new", isolated[target]) if kind == "db" and target in isolated
                   else (name, pin, kind, target) for name, pin, kind, target in connections]
    data_pins = [(register, "new", isolated[target]) if kind == "db" and target in isolated
                 else (register, kind, target) for register, kind, target in data_pins]
    for net, buffered in isolated.items():
        name = buffered[:-2]
        connections.append((name, "Y", "new", buffered))
        connections.append((name, "A", "db", net))

    # the patched cones again, on patterns of another seed
    check = pattern_source(2)
    check_new = new.simulate(functions, check)
    check_routed = routed.simulate(functions, check)
    patched = {}
    cell_master = dict(cells)
    cell_pins = defaultdict(dict)
    for name, pin, kind, target in connections:
        cell_pins[name][pin] = (kind, target)

    def patched_value(kind, target):
        if kind == "db":
            return check_routed[target]
        if target in patched:
            return patched[target]
        name, pin = target.rsplit("_", 1)
        master = cell_master[name]
        if TIE.match(master):
            patched[target] = MASK if TIE.match(master).group(1) == "HI" else 0
            return patched[target]
        names, code = functions[(master, pin)]
        inputs = {input_pin: patched_value(*cell_pins[name][input_pin]) for input_pin in names}
        patched[target] = eval(code, {}, inputs)
        return patched[target]

    for (register, kind, target), base in zip(data_pins, changed):
        if patched_value(kind, target) != check_new[new.pins[new.registers[base]]["D"][0]]:
            sys.exit(f"eco_cones: the patched cone of {register} differs from the new netlist on the second patterns")
    again = changed_registers(new, routed, check_new, check_routed)
    if again != changed:
        sys.exit("eco_cones: the second patterns find other changed registers: "
                 f"{sorted(set(again) ^ set(changed))[:5]}")

    with open(sys.argv[3], "w") as patch:
        for name, master in cells:
            patch.write(f"cell {name} {master}\n")
        for name, pin, kind, target in connections:
            patch.write(f"connect {name} {pin} {kind} {{{target}}}\n")
        for register, kind, target in data_pins:
            patch.write(f"data {{{register}}} {kind} {{{target}}}\n")

    masters = defaultdict(int)
    for _, master in cells:
        masters[re.match(r"^(.*?)x(p?\d)", master).group(1)] += 1
    reads = sum(1 for _, _, kind, _ in connections if kind == "db") + sum(1 for _, kind, _ in data_pins if kind == "db")
    print(f"eco_cones: {len(changed)} registers change, {len(cells)} cells to add, {reads} reads of routed nets")
    print("eco_cones: cells by function " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    for register, _, _ in data_pins:
        print(f"eco_cones: changed {register}")


if __name__ == "__main__":
    main()
