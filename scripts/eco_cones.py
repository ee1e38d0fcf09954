#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones copied onto a routed netlist
# ============================================================================
"""Usage: eco_cones.py ROUTED.v NEW.v PATCH --lef LEF.. --liberty LIB..
                    [--donor OLD.v] [--ignore PORT..] [--late NET..]

ROUTED.v is the netlist of the routed database of the old revision and NEW.v
the synthesized netlist of the new one. Register names match between them,
gate and net names do not. Both are simulated on the same random values of
every register, clock gate and macro output and every input port, and each
register, clock gate and macro input and output port of NEW.v whose fan-in
cone computes another function than in ROUTED.v has changed. The gates of
those cones whose output has no equal among the routed nets are written to
PATCH, with the routed nets that feed them and the routed pins to rewire.
A register that the cones read and ROUTED.v lacks is added, with its input
cone from OLD.v (the old synthesized netlist) where that computes the same
function. Ports named after --ignore (scan outputs) are not compared, and
each patch net named after --late is split off the gates behind it.
"""

import fnmatch
import gzip
import os
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
# A net that is almost constant on random values is never matched by value:
# its gate is copied instead.
RARE = PATTERNS // 256
SEQUENTIAL_PINS = {"CLK"}
BUFFER = re.compile(r"^(BUF|HB\d)x")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# ============================================================================
# Cell views and functions
# ============================================================================

def read_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"pins": {}, "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"dir": None, "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin]["dir"] = words[1]
                elif name and pin and words[0] == "USE":
                    cells[name]["pins"][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not cells:
        fail("no cells in the LEF files")
    return cells


def read_functions(paths):
    """Output pin functions of every cell, as Python expressions."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s~&|^()]+", text):
                        fail(f"{path}: unread function of {cell}/{pin}: {match.group(1)}")
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    if not functions:
        fail("no cell functions in the Liberty files")
    return functions


# ============================================================================
# Netlists
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens, index):
    """One bit reference at tokens[index]: the name and the next index."""
    name = tokens[index]
    if name.startswith("\\"):
        name = name[1:]
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return name, index


def expression(tokens):
    """The bits of a pin's connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        index = 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            bit, index = net_name(tokens, index)
            bits.append(bit)
        return bits
    bit, index = net_name(tokens, 0)
    if index != len(tokens):
        fail(f"unread connection {' '.join(tokens)}")
    return [bit]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.alias = {}
        try:
            with open(path) as handle:
                text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "endmodule", "wire"):
                continue
            if tokens[0] in ("input", "output"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                target, index = net_name(tokens, 1)
                source, _ = net_name(tokens, index + 1)
                self.alias[target] = source
            else:
                self.instance(tokens)
        if not self.insts:
            fail(f"no instances in {path}")
        self.connect()

    def declare(self, tokens):
        ports = self.inputs if tokens[0] == "input" else self.outputs
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            step = 1 if high >= low else -1
            for name in tokens[6:]:
                if name != ",":
                    ports.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
        else:
            ports.extend(name for name in tokens[1:] if name != ",")

    def instance(self, tokens):
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        if master not in self.cells:
            fail(f"{self.path}: no view of {master} ({name})")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            end = index + 3
            while tokens[end] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            bits = expression(tokens[index + 3:end])
            if len(bits) == 1 and pin in self.cells[master]["pins"]:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        self.insts[name] = (master, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_view(self, name, pin):
        master = self.insts[name][0]
        if pin not in self.cells[master]["pins"]:
            fail(f"{self.path}: {master} has no pin {pin} ({name})")
        return self.cells[master]["pins"][pin]

    def signal_inputs(self, name):
        return sorted((pin, self.resolve(net)) for pin, net in self.insts[name][1].items()
                      if self.pin_view(name, pin)["dir"] != "OUTPUT"
                      and self.pin_view(name, pin)["use"] not in ("POWER", "GROUND"))

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("port", port))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                view = self.pin_view(name, pin)
                net = self.resolve(net)
                if view["dir"] == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif view["use"] not in ("POWER", "GROUND"):
                    self.loads[net].append((name, pin))

    def boundary(self, name):
        view = self.cells[self.insts[name][0]]
        return view["block"] or bool(SEQUENTIAL_PINS & set(view["pins"]))

    def endpoints(self, ignore):
        """Register, clock gate and macro inputs, and output ports, with their nets."""
        ends = {}
        for name, (master, pins) in self.insts.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                view = self.pin_view(name, pin)
                if view["dir"] == "INPUT" and view["use"] not in ("POWER", "GROUND"):
                    ends[(name, pin)] = self.resolve(net)
        for port in self.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore):
                ends[("port", port)] = self.resolve(port)
        return ends


# ============================================================================
# Simulation
# ============================================================================

MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(PATTERNS)


def simulate(netlist, functions):
    """Bit-parallel values of every net, on random values of the leaves."""
    value = {"1'b0": 0, "1'b1": MASK}
    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                fail(f"{netlist.path}: net {net} has no driver")
            name, pin = source
            if name == "port":
                value[net] = leaf_value(("port", pin))
                stack.pop()
                continue
            if netlist.boundary(name):
                value[net] = leaf_value((name, pin))
                stack.pop()
                continue
            inputs = netlist.signal_inputs(name)
            missing = [input_net for _, input_net in inputs if input_net not in value]
            if missing:
                if len(stack) > len(netlist.insts) + 10:
                    fail(f"{netlist.path}: combinational loop through {name}")
                stack.extend(missing)
                continue
            master, pins = netlist.insts[name]
            function = functions.get(master, {}).get(pin)
            if function is None:
                fail(f"{netlist.path}: no function of {master}/{pin}")
            scope = {input_pin: value[input_net] for input_pin, input_net in inputs}
            value[net] = eval(function, {"__builtins__": {}}, scope) & MASK
            stack.pop()
    return value


def rare(vector):
    ones = bin(vector).count("1")
    return ones < RARE or ones > PATTERNS - RARE


# ============================================================================
# Routed nets
# ============================================================================

def routed_leaf(routed, name, pin):
    """The routed net of a register, clock gate or macro output, or of an
    input port after its buffer."""
    if name == "port":
        net = routed.resolve(pin)
        loads = routed.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port" and BUFFER.match(routed.insts[loads[0][0]][0]):
            net = routed.resolve(routed.insts[loads[0][0]][1]["Y"])
        return net
    if name not in routed.insts or pin not in routed.insts[name][1]:
        fail(f"{name}/{pin} is not in the routed netlist")
    return routed.resolve(routed.insts[name][1][pin])


def routed_endpoint(routed, name, pin):
    """The routed pin to rewire: the endpoint, or the head of a buffer chain
    that serves it alone, so that hold buffers stay on the path."""
    if name == "port":
        net = routed.resolve(pin)
    else:
        if name not in routed.insts or pin not in routed.insts[name][1]:
            fail(f"endpoint {name}/{pin} is not in the routed netlist")
        net = routed.resolve(routed.insts[name][1][pin])
    while True:
        source = routed.driver.get(net)
        if source is None or source[0] == "port":
            break
        buffer = source[0]
        if not BUFFER.match(routed.insts[buffer][0]) or len(routed.loads[net]) != 1:
            break
        name, pin = buffer, "A"
        net = routed.resolve(routed.insts[buffer][1]["A"])
    return name, pin, net


def routed_index(routed, value):
    """Routed nets by value, a gate's own output ahead of a buffered copy."""
    index = {}
    for net in sorted(routed.driver):
        vector = value[net]
        if rare(vector):
            continue
        name = routed.driver[net][0]
        buffered = name != "port" and BUFFER.match(routed.insts[name][0])
        if vector not in index or (index[vector][1] and not buffered):
            index[vector] = (net, bool(buffered))
    return {vector: entry[0] for vector, entry in index.items()}


def scan_next(routed, net):
    """The scan input that a flop's output net reaches through buffers."""
    for name, pin in routed.loads.get(net, []):
        if name == "port":
            continue
        if pin == "SI":
            return name
        if BUFFER.match(routed.insts[name][0]):
            found = scan_next(routed, routed.resolve(routed.insts[name][1]["Y"]))
            if found:
                return found
    return None


# ============================================================================
# Late signals
# ============================================================================
# A late signal L is split off the cone of patch gates that it feeds: the
# cone is copied once with L low and once with L high, each copy simplified
# where its constant settles a gate, and every output of the cone is then
# selected by L alone. The copies see only the cone's early inputs.

SPLIT_CELLS = {
    "inv":  "INVx2_ASAP7_75t_SL",
    "and":  "AND2x2_ASAP7_75t_SL",
    "or":   "OR2x2_ASAP7_75t_SL",
    "mux":  "AO22x2_ASAP7_75t_SL",
    "tie1": "TIEHIx1_ASAP7_75t_SL",
    "tie0": "TIELOx1_ASAP7_75t_SL",
}


def split_late(late, patch, endpoints, views, functions, new_net):
    def pins_of(name, direction):
        view = views[patch[name]["master"]]["pins"]
        return [(pin, net) for pin, net in patch[name]["pins"].items()
                if (view[pin]["dir"] == "OUTPUT") == (direction == "out")
                and view[pin]["use"] not in ("POWER", "GROUND")]

    loads = defaultdict(list)
    for name in patch:
        for pin, net in pins_of(name, "in"):
            loads[net].append(name)

    cone = []
    queue = [late]
    while queue:
        net = queue.pop(0)
        for name in loads[net]:
            if name not in cone and not patch[name].get("flop"):
                cone.append(name)
                queue.extend(out for _, out in pins_of(name, "out"))
    if not cone:
        fail(f"late signal {late} feeds no patch gate")

    inside = {out for name in cone for _, out in pins_of(name, "out")}
    order = []
    while len(order) < len(cone):
        ready = [name for name in cone if name not in order
                 and all(net not in inside or any(net in dict(pins_of(done, "out")).values() for done in order)
                         for _, net in pins_of(name, "in"))]
        if not ready:
            fail(f"the cone of {late} is a loop")
        order.extend(ready)

    added = {}
    made = {}

    def add(kind, connections):
        key = (kind, tuple(sorted(connections.items())))
        if key not in made:
            name = f"eco_split_{len([n for n in patch if n.startswith('eco_split_')]) + len(added)}"
            output = new_net(("split", name))
            pin = {"tie1": "H", "tie0": "L"}.get(kind, "Y")
            added[name] = {"master": SPLIT_CELLS[kind], "origin": f"split:{late}",
                           "pins": dict(connections, **{pin: output})}
            made[key] = output
        return made[key]

    def net_of(value):
        kind, item = value
        return add(f"tie{item}", {}) if kind == "const" else item

    def invert(net):
        return add("inv", {"A": net})

    values = {}
    for level in (0, 1):
        value = {late: ("const", level)}
        for name in order:
            master = patch[name]["master"]
            resolved = {pin: value.get(net, ("net", net)) for pin, net in pins_of(name, "in")}
            free = sorted({item for kind, item in resolved.values() if kind == "net"})
            width = 1 << len(free)
            full = (1 << width) - 1
            pattern = {net: sum(1 << row for row in range(width) if (row >> index) & 1)
                       for index, net in enumerate(free)}
            scope = {pin: (full if item else 0) if kind == "const" else pattern[item]
                     for pin, (kind, item) in resolved.items()}
            copy = None
            for pin, out in pins_of(name, "out"):
                result = eval(functions[master][pin], {"__builtins__": {}}, scope) & full
                same = [net for net in free if pattern[net] == result]
                inverse = [net for net in free if pattern[net] ^ full == result]
                if result in (0, full):
                    value[out] = ("const", int(result == full))
                elif same:
                    value[out] = ("net", same[0])
                elif inverse:
                    value[out] = ("net", invert(inverse[0]))
                else:
                    if copy is None:
                        copy = f"eco_split_{len([n for n in patch if n.startswith('eco_split_')]) + len(added)}"
                        added[copy] = {"master": master, "origin": f"split:{late}:{level}",
                                       "pins": {input_pin: net_of(resolved[input_pin])
                                                for input_pin, _ in pins_of(name, "in")}}
                    added[copy]["pins"][pin] = new_net(("split", copy, pin))
                    value[out] = ("net", added[copy]["pins"][pin])
        values[level] = value

    # Outputs of the cone read outside it, selected by the late signal
    outside = set()
    for name, cell in patch.items():
        if name not in cone:
            outside.update(net for pin, net in cell["pins"].items() if net in inside)
    outside.update(endpoint[3] for endpoint in endpoints if endpoint[3] in inside)
    select = {}
    for net in sorted(outside):
        high, low = values[1][net], values[0][net]
        if high == low:
            select[net] = net_of(high)
        elif high == ("const", 1) and low == ("const", 0):
            select[net] = late
        elif high == ("const", 0) and low == ("const", 1):
            select[net] = invert(late)
        elif low == ("const", 0):
            select[net] = add("and", {"A": late, "B": net_of(high)})
        elif high == ("const", 1):
            select[net] = add("or", {"A": late, "B": net_of(low)})
        elif high == ("const", 0):
            select[net] = add("and", {"A": invert(late), "B": net_of(low)})
        elif low == ("const", 1):
            select[net] = add("or", {"A": invert(late), "B": net_of(high)})
        else:
            select[net] = add("mux", {"A1": late, "A2": net_of(high), "B1": invert(late), "B2": net_of(low)})

    for name in cone:
        del patch[name]
    for name, cell in patch.items():
        cell["pins"] = {pin: select.get(net, net) for pin, net in cell["pins"].items()}
    for endpoint in endpoints:
        endpoint[3] = select.get(endpoint[3], endpoint[3])
    patch.update(added)
    print(f"eco_cones: late signal {late} split off {len(cone)} gates, {len(added)} gates in their place")


# ============================================================================
# Patch
# ============================================================================

def arguments(argv):
    groups = {"": [], "--lef": [], "--liberty": [], "--ignore": [], "--donor": [], "--late": []}
    current = ""
    for word in argv:
        if word in groups:
            current = word
        else:
            groups[current].append(word)
    if len(groups[""]) != 3 or not groups["--lef"] or not groups["--liberty"]:
        fail("usage: eco_cones.py ROUTED.v NEW.v PATCH --lef LEF.. --liberty LIB.. "
             "[--donor OLD.v] [--ignore PORT..] [--late NET..]")
    return groups


def main():
    groups = arguments(sys.argv[1:])
    routed_path, new_path, patch_path = groups[""]
    cells = read_lefs(groups["--lef"])
    functions = read_functions(groups["--liberty"])
    routed = Netlist(routed_path, cells)
    new = Netlist(new_path, cells)
    routed_value = simulate(routed, functions)
    designs = {"new": (new, simulate(new, functions))}
    for path in groups["--donor"]:
        donor = Netlist(path, cells)
        designs["donor"] = (donor, simulate(donor, functions))

    new_ends = new.endpoints(groups["--ignore"])
    routed_ends = routed.endpoints(groups["--ignore"])
    # Endpoints of registers that the routed database lacks are reached
    # below, through the cones that read them.
    missing = sorted(end for end in set(new_ends) - set(routed_ends)
                     if end[0] == "port" or end[0] in routed.insts)
    if missing:
        fail(f"{len(missing)} endpoints of the new netlist are not routed, such as {missing[0]}")
    new_value = designs["new"][1]
    changed = sorted(end for end, net in new_ends.items()
                     if end in routed_ends and new_value[net] != routed_value[routed_ends[end]])
    if not changed:
        fail("no cone differs between the two netlists")

    # A register that the routed database lacks takes its input cone from
    # the donor netlist where that computes the same function, because the
    # donor's structure is the one that the routed database was made from.
    def flop_source(name):
        if name not in new.insts:
            fail(f"{name} is missing from the routed and the new netlist")
        pins = new.insts[name][1]
        if "D" not in pins or "QN" not in pins:
            fail(f"{name} is missing from the routed netlist and is no flop")
        if "donor" in designs:
            donor, donor_value = designs["donor"]
            if name in donor.insts and "D" in donor.insts[name][1]:
                donor_net = donor.resolve(donor.insts[name][1]["D"])
                if donor_value[donor_net] == new_value[new.resolve(pins["D"])]:
                    return "donor", donor_net
        return "new", new.resolve(pins["D"])

    # Gates of the new cones without an equal among the routed nets, and
    # registers that the routed database lacks
    index = routed_index(routed, routed_value)
    gates = set()
    flops = {}
    sources = {}
    seen = set()
    stack = [("new", new_ends[end]) for end in changed]
    while stack:
        tag, net = stack.pop()
        if (tag, net) in seen:
            continue
        seen.add((tag, net))
        netlist, value = designs[tag]
        if net in ("1'b0", "1'b1"):
            fail(f"a new gate takes the constant {net}")
        name, pin = netlist.driver[net]
        if name != "port" and netlist.boundary(name) and name not in routed.insts:
            if name not in flops:
                flops[name] = flop_source(name)
                stack.append(flops[name])
            sources[(tag, net)] = ("flop", name)
            continue
        if name == "port" or netlist.boundary(name):
            sources[(tag, net)] = routed_leaf(routed, name, pin)
            continue
        if not rare(value[net]) and value[net] in index:
            sources[(tag, net)] = index[value[net]]
            continue
        gates.add((tag, name))
        stack.extend((tag, input_net) for _, input_net in netlist.signal_inputs(name))

    new_nets = {}

    def new_net(key):
        return new_nets.setdefault(key, f"eco_net_{len(new_nets)}")

    def target(key):
        source = sources.get(key)
        if isinstance(source, tuple):
            return new_net(source)
        return source or new_net(key)

    # Patch cells: name, master, origin, pins; flops carry their peer.
    patch = {}
    for number, (tag, gate) in enumerate(sorted(gates)):
        netlist = designs[tag][0]
        master, pins = netlist.insts[gate]
        connections = {}
        for pin, net in sorted(pins.items()):
            if netlist.pin_view(gate, pin)["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.resolve(net)
            if netlist.pin_view(gate, pin)["dir"] == "OUTPUT":
                connections[pin] = new_net((tag, net))
            else:
                connections[pin] = target((tag, net))
        patch[f"eco_cell_{number}"] = {"master": master, "origin": f"{tag}:{gate}", "pins": connections}

    # Each new flop takes the clock leaf, scan enable and scan chain place of
    # a routed flop on the same clock, the nearest by name.
    endpoints = []
    for flop in sorted(flops):
        clock = new.resolve(new.insts[flop][1]["CLK"])
        peers = [name for name, _ in new.loads[clock]
                 if name != "port" and name in routed.insts and "SI" in routed.insts[name][1]]
        if not peers:
            fail(f"no routed scan flop shares the clock of {flop}")
        # A peer that ends its chain has no scan input to take over, so the
        # next nearest is tried.
        peers.sort(key=lambda name: (len(os.path.commonprefix([name, flop])), name), reverse=True)
        after = None
        for peer in peers:
            peer_master, peer_pins = routed.insts[peer]
            after = scan_next(routed, routed.resolve(peer_pins["QN"]))
            if after is not None:
                break
        if after is None:
            fail(f"no scan flop follows any peer of {flop}")
        head = routed_endpoint(routed, after, "SI")
        output = new_net(("flop", flop))
        patch[flop] = {"master": peer_master, "origin": peer, "flop": True, "pins": {
            "CLK": routed.resolve(peer_pins["CLK"]), "SE": routed.resolve(peer_pins["SE"]),
            "SI": head[2], "D": target(flops[flop]), "QN": output}}
        endpoints.append([head[0], head[1], head[2], output, f"scan chain after {peer}"])

    for name, pin in changed:
        routed_name, routed_pin, routed_net = routed_endpoint(routed, name, pin)
        endpoints.append([routed_name, routed_pin, routed_net,
                          target(("new", new_ends[(name, pin)])), f"{name}/{pin}"])

    # Late signals named by a trial layout are split off their cones.
    for late in groups["--late"]:
        split_late(late, patch, endpoints, cells, functions, new_net)

    # Outputs that nothing in the patch reads stay open.
    used = defaultdict(int)
    for cell in patch.values():
        for pin, net in cell["pins"].items():
            used[net] += 1
    for endpoint in endpoints:
        used[endpoint[3]] += 1

    donor_gates = sum(1 for cell in patch.values() if cell["origin"].startswith("donor:"))
    lines = [f"# eco_cones.py {routed_path} {new_path} {' '.join(groups['--donor'])}",
             f"# {len(changed)} endpoints changed, {len(patch) - len(flops)} gates and {len(flops)} flops new "
             f"({donor_gates} gates from the donor, {len(groups['--late'])} late signals split), "
             f"{len(set(s for s in sources.values() if isinstance(s, str)))} routed nets feed them"]
    for name, cell in patch.items():
        lines.append(f"{'flop' if cell.get('flop') else 'cell'} {name} {cell['master']} {cell['origin']}")
        for pin, net in cell["pins"].items():
            if not (net.startswith("eco_net_") and used[net] == 1):
                lines.append(f"pin {name} {pin} {net}")
    for endpoint in endpoints:
        lines.append("endpoint " + " ".join(endpoint))

    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[1][2:])
    for name, pin in changed:
        print(f"changed {name}/{pin}")


if __name__ == "__main__":
    main()
