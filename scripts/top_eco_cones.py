#!/usr/bin/env python3
# ============================================================================
# top_eco_cones.py : changed register cones between two netlists
# ============================================================================
"""Usage: top_eco_cones.py [--ignore GLOB].. OLD_NETLIST NEW_NETLIST PATCH_FILE LIBERTY..

Simulates both gate-level netlists on the same random words, with every
register output, black-box output and port as a free input, and finds the
endpoints (register and black-box inputs, output ports) whose function
differs. A tie cell that the new netlist holds under the same name as the
old one, but of the other value, is swapped first, and the old netlist is
compared with that swap made. For each endpoint that still differs it
writes the smallest change found into PATCH_FILE:
a net of the old netlist that already carries the new function, one gate
over the old next-state nets, or else a copy of the new netlist's cone down
to nets that the old netlist has. Each old net is given with its twins of
the same function (a layout's buffer tree), so that the layout can take the
nearest. Register names must match, gate and net names need not, and the
old netlist may be a layout's, with scan, buffers and clock gates cloned
per column (NAME_columnN with the enable and test-enable functions of
NAME), which count as their gate. --ignore leaves out
endpoints that the layout changed on purpose (INSTANCE/PIN or port/NAME).
Exits 1 when an input cannot be read or parsed."""

import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 8192
MASK = (1 << WORDS) - 1
SEED = 20261223
MAX_TWINS = 16


def fail(text):
    print(f"eco cones FAIL: {text}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ============================================================================
# Cell functions
# ============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).split("\n"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"outputs": {}, "inputs": set(), "state": False})
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cells[cell]["state"] = True
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and pin:
                if match.group(1) == "output":
                    cells[cell]["outputs"].setdefault(pin, None)
                else:
                    cells[cell]["inputs"].add(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin in cells[cell]["outputs"]:
                cells[cell]["outputs"][pin] = match.group(1)
    if not cells:
        fail("no cell in the Liberty files")
    return cells


def read_abstract(path, cells):
    """Pin directions of each macro of a LEF file, as a cell without functions."""
    macro = None
    pin = None
    for line in read_text(path).split("\n"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"outputs": {}, "inputs": set(), "state": True}
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
            if words[1].startswith("OUTPUT"):
                cells[macro]["outputs"][pin] = None
            else:
                cells[macro]["inputs"].add(pin)


def compile_function(text):
    if not re.fullmatch(r"[\w\s()!*+^|&]*", text):
        fail(f"unparsed cell function {text}")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # a tie-high cell gives every bit of the word
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(expression, "<function>", "eval")


# ============================================================================
# Netlist
# ============================================================================

def plain(name):
    """An escaped identifier and its plain form name one object."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set()
        self.aliases = {}
        start = re.search(r"\bmodule\s[^;]*;", text)
        end = text.rfind("endmodule")
        if not start or end < start.end():
            fail(f"no whole module in {path}")
        for statement in text[start.end():end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                for name in self.declared(statement):
                    self.ports.add(name)
                continue
            if head == "wire":
                continue
            if head == "assign":
                match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
                if not match:
                    fail(f"unparsed assign in {path}: {statement[:60]}")
                target, source = plain(match.group(1)), plain(match.group(2))
                self.aliases[target] = source
                self.loads[source].append(("assign", target))
                continue
            match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
            if not match:
                fail(f"unparsed statement in {path}: {statement[:60]}")
            master, name, pins = match.groups()
            name = plain(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit.strip()) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.insts[name] = (master, connections)
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clone_of = self.gate_clones()
        self.clones_taken = set()

    def gate_clones(self):
        """Candidates for a clock gate that the layout cloned per column:
        NAME_columnN beside NAME, of one master. simulate() takes one as
        NAME only where both read the same enable and test-enable functions."""
        clones = {}
        for name, (master, _) in self.insts.items():
            match = re.fullmatch(r"(.+)_column\d+", name)
            if not match or match.group(1) not in self.insts:
                continue
            if self.insts[match.group(1)][0] == master and not self.combinational(name):
                clones[name] = match.group(1)
        return clones

    @staticmethod
    def declared(statement):
        rest = re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement)
        width = re.match(r"^\w+\s*\[(\d+):(\d+)\]", statement)
        names = [name.strip() for name in rest.split(",") if name.strip()]
        if not width:
            return names
        high, low = int(width.group(1)), int(width.group(2))
        return [f"{name}[{bit}]" for name in names
                for bit in range(min(high, low), max(high, low) + 1)]

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            fail(f"no Liberty or abstract for {master}")
        return pin in cell["outputs"] or re.sub(r"\[\d+\]$", "", pin) in cell["outputs"]

    def combinational(self, name):
        master = self.insts[name][0]
        cell = self.cells.get(master)
        return cell is not None and not cell["state"] and \
            all(function is not None for function in cell["outputs"].values())


def tie_value(cells, master):
    """0 or 1 for a tie cell, else None."""
    cell = cells.get(master)
    if cell is None or cell["inputs"] or cell["state"] or len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values()))
    return {"0": 0, "1": 1}.get((function or "").strip())


def swap_ties(old, new):
    """Tie cells of the new netlist whose namesake in the old one gives the
    other value. Each is swapped in the old netlist, which then drives the
    same net from the new master's output pin."""
    swaps = []
    for name, (master, connections) in sorted(new.insts.items()):
        value = tie_value(new.cells, master)
        if value is None or name not in old.insts:
            continue
        old_master, old_connections = old.insts[name]
        old_value = tie_value(old.cells, old_master)
        if old_value is None or old_value == value:
            continue
        if len(old_connections) != 1 or len(connections) != 1:
            fail(f"tie cell {name} has other than one connection")
        net = next(iter(old_connections.values()))
        new_pin = next(iter(connections))
        old.insts[name] = (master, {new_pin: net})
        old.driver[net] = (name, new_pin)
        swaps.append((name, old_master, master))
    return swaps


# The words are drawn in segments of unlike bias (AND or OR of several uniform
# words), because the selector's compares of narrow fields are rare events
# under uniform words alone, and a net that differs only there would pass.
BIASES = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3),
          ("and", 5), ("or", 5), ("and", 1)] * 2
SEGMENT = WORDS // len(BIASES)


def leaf_word(key):
    draw = random.Random(f"{SEED}:{key}")
    word = 0
    for index, (mode, depth) in enumerate(BIASES):
        # a leaf keeps the segment's bias most of the time, else a random one
        if draw.random() < 0.3:
            mode, depth = draw.choice(BIASES)
        part = draw.getrandbits(SEGMENT)
        for _ in range(depth - 1):
            other = draw.getrandbits(SEGMENT)
            part = part & other if mode == "and" else part | other
        word |= part << (index * SEGMENT)
    return word


LEAVES = {}


def simulate(netlist):
    """Word and support of every net. Free inputs are keyed by port or pin
    name, and a support is the set of free inputs as a bit mask."""
    functions = {}
    values = {}
    supports = {}
    for constant, word in (("1'b0", 0), ("1'b1", MASK), ("1'h0", 0), ("1'h1", MASK)):
        values[constant] = word
        supports[constant] = 0
    sys.setrecursionlimit(200000)

    def value(net):
        if net in values:
            return values[net]
        if net in netlist.aliases:
            values[net] = value(netlist.aliases[net])
            supports[net] = supports[netlist.aliases[net]]
            return values[net]
        source = netlist.driver.get(net)
        if source is None or not netlist.combinational(source[0]):
            key = net if source is None else f"{source[0]}/{source[1]}"
            if source is not None and source[0] in netlist.clone_of:
                base = netlist.clone_of[source[0]]
                pins = [(netlist.insts[source[0]][1].get(pin), netlist.insts[base][1].get(pin))
                        for pin in ("ENA", "SE")]
                if all(mine and theirs and value(mine) == value(theirs)
                       and supports[mine] == supports[theirs] for mine, theirs in pins):
                    key = f"{base}/{source[1]}"
                    netlist.clones_taken.add(source[0])
            values[net] = leaf_word(key)
            supports[net] = 1 << LEAVES.setdefault(key, len(LEAVES))
            return values[net]
        name, pin = source
        master, connections = netlist.insts[name]
        if (master, pin) not in functions:
            functions[(master, pin)] = compile_function(netlist.cells[master]["outputs"][pin])
        inputs, code = functions[(master, pin)]
        scope = {}
        support = 0
        for input_pin in inputs:
            if input_pin not in connections:
                fail(f"{name} has no connection on {input_pin}")
            scope[input_pin] = value(connections[input_pin])
            support |= supports[connections[input_pin]]
        values[net] = eval(code, {"MASK": MASK}, scope) & MASK
        supports[net] = support
        return values[net]

    for net in list(netlist.driver) + list(netlist.loads) + list(netlist.aliases):
        value(net)
    return {net: (values[net], supports[net]) for net in values}


# ============================================================================
# Endpoints
# ============================================================================

def endpoints(netlist):
    """Every sink that is not a combinational gate's input, keyed by name."""
    ends = {}
    for name, (master, connections) in netlist.insts.items():
        if netlist.combinational(name):
            continue
        for pin, net in connections.items():
            if not netlist.is_output(master, pin):
                ends[f"{name}/{pin}"] = net
    for port in netlist.ports:
        if port in netlist.driver or port in netlist.aliases:
            ends[f"port/{port}"] = port
    return ends


# ============================================================================
# Patch search
# ============================================================================
# One gate over nets of the old netlist. The pool holds the next state of
# every old endpoint and its complement.


def one_gate(target, pool):
    """(master, {pin: signature}) of one gate giving target, or None. Only
    nets with most of their support inside the target's may serve, so that
    a rare event that the random words miss cannot pass an unrelated net. A
    net may reach a little further, where the gate masks it off."""
    word, support = target
    pool = [entry for entry in pool
            if 2 * (entry[1] & support).bit_count() >= entry[1].bit_count() > 0]
    covers = [entry for entry in pool if word & ~entry[0] == 0]
    inside = [entry for entry in pool if entry[0] & ~word == 0]
    # AND of two covers, OR of two insides
    for index, first in enumerate(covers):
        for second in covers[index:]:
            if first[0] & second[0] == word:
                return ("AND2x2_ASAP7_75t_R", {"A": first, "B": second})
    for index, first in enumerate(inside):
        for second in inside[index:]:
            if first[0] | second[0] == word:
                return ("OR2x2_ASAP7_75t_R", {"A": first, "B": second})
    # (x | y) & z
    for last in covers:
        under = [entry for entry in pool if entry[0] & last[0] & ~word == 0]
        for index, first in enumerate(under):
            if first[0] & word == 0:
                continue
            for second in under[index:]:
                if (first[0] | second[0]) & last[0] == word:
                    return ("OA21x2_ASAP7_75t_R", {"A1": first, "A2": second, "B": last})
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    arguments = sys.argv[1:]
    ignored = []
    while arguments and arguments[0] == "--ignore":
        if len(arguments) < 2:
            fail("--ignore needs a pattern")
        ignored.append(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 4:
        fail("usage: top_eco_cones.py [--ignore GLOB].. OLD_NETLIST NEW_NETLIST PATCH_FILE LIBERTY..")
    old_path, new_path, patch_path = arguments[:3]
    cells = read_liberty([path for path in arguments[3:] if not path.endswith(".lef")])
    for path in arguments[3:]:
        if path.endswith(".lef"):
            read_abstract(path, cells)
    old = Netlist(old_path, cells)
    new = Netlist(new_path, cells)
    if not old.insts or not new.insts:
        fail("a netlist holds no instance")

    swaps = swap_ties(old, new)
    print(f"eco cones: {len(swaps)} tie cells swapped")
    for name, old_master, master in swaps:
        print(f"eco cones: tie {name} from {old_master} to {master}")

    old_values = simulate(old)
    new_values = simulate(new)
    print(f"eco cones: {len(old.clones_taken)} of {len(old.clone_of)} per-column clock gate "
          f"clones of the old netlist taken as their gates")
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    # The old netlist may be a layout's, whose scan pins are endpoints too.
    missing = sorted(set(new_ends) - set(old_ends))
    if missing:
        fail(f"{len(missing)} endpoints of the new netlist are not in the old one, "
             f"such as {missing[0]}")

    changed = sorted(end for end in new_ends
                     if new_values[new_ends[end]] != old_values[old_ends[end]]
                     and not any(fnmatch.fnmatchcase(end, glob) for glob in ignored))
    print(f"eco cones: {len(new_ends)} endpoints, {len(changed)} with a changed function")

    # Old nets by word and support: a layout's buffer trees give several for
    # one. A twin must read the same free inputs as the new net, so that a
    # rare event that the random words miss cannot pass a wrong net.
    by_word = {}
    inputs = [port for port in old.ports if port not in old.driver and port in old.loads]
    for net in inputs + list(old.driver) + list(old.aliases):
        by_word.setdefault(old_values[net], []).append(net)

    def twins(signature):
        return by_word.get(signature, [])

    # Pool of the patch search: every old endpoint net and its complement. An
    # inverted word that no old net carries costs an inverter.
    pool = set()
    for end in old_ends:
        word, support = old_values[old_ends[end]]
        pool.add((word, support))
        pool.add((word ^ MASK, support))
    pool = sorted(pool, key=lambda entry: (not twins(entry), entry))
    inverters = {}

    # Each new function that no old net carries needs a gate of its own.
    distinct = {new_values[new_ends[end]] for end in changed}
    absent = [signature for signature in distinct if not twins(signature)]
    print(f"eco cones: {len(distinct)} distinct new functions, {len(absent)} on no old net, "
          f"so at least {len(absent)} gates")

    lines = [f"swap\t{name}\t{master}" for name, _, master in swaps]
    new_cells = {}
    added = 0

    def old_reference(signature):
        nonlocal added
        nets = twins(signature)
        if nets:
            return "old " + " ".join(nets[:MAX_TWINS])
        complement = (signature[0] ^ MASK, signature[1])
        if not twins(complement):
            fail("a net of the patch search has no old twin")
        if signature not in inverters:
            cell_name = f"eco_revb_inv_{len(inverters)}"
            inverters[signature] = cell_name
            lines.append(f"cell\t{cell_name}\tINVx1_ASAP7_75t_R")
            lines.append(f"pin\t{cell_name}\tA\t{old_reference(complement)}")
            lines.append(f"pin\t{cell_name}\tY\tnew {cell_name}_Y")
            added += 1
        return f"new {inverters[signature]}_Y"

    def copy_cone(net):
        """Reference to a net of the new netlist, copying its gates as needed."""
        nonlocal added
        if twins(new_values[net]):
            return old_reference(new_values[net])
        source = new.driver.get(net)
        if source is None or not new.combinational(source[0]):
            fail(f"new net {net} has no old twin and no gate to copy")
        name, pin = source
        master, connections = new.insts[name]
        if name not in new_cells:
            new_cells[name] = None
            references = {}
            for input_pin, input_net in connections.items():
                if not new.is_output(master, input_pin):
                    references[input_pin] = copy_cone(input_net)
            cell_name = f"eco_revb_{added}"
            new_cells[name] = cell_name
            lines.append(f"cell\t{cell_name}\t{master}")
            for input_pin, reference in references.items():
                lines.append(f"pin\t{cell_name}\t{input_pin}\t{reference}")
            for output_pin, output_net in connections.items():
                if new.is_output(master, output_pin):
                    lines.append(f"pin\t{cell_name}\t{output_pin}\tnew {cell_name}_{output_pin}")
            added += 1
        return f"new {new_cells[name]}_{pin}"

    rewired = 0
    gates = 0
    copied = 0
    for end in changed:
        target = new_values[new_ends[end]]
        if twins(target):
            lines.append(f"sink\t{end}\t{old_reference(target)}")
            rewired += 1
            continue
        found = one_gate(target, pool)
        if found:
            master, inputs = found
            cell_name = f"eco_revb_gate_{gates}"
            lines.append(f"cell\t{cell_name}\t{master}")
            for pin, signature in inputs.items():
                lines.append(f"pin\t{cell_name}\t{pin}\t{old_reference(signature)}")
            lines.append(f"pin\t{cell_name}\tY\tnew {cell_name}_Y")
            lines.append(f"sink\t{end}\tnew {cell_name}_Y")
            gates += 1
            added += 1
            continue
        lines.append(f"sink\t{end}\t{copy_cone(new_ends[end])}")
        copied += 1

    with open(patch_path, "w") as handle:
        handle.write("# generated by scripts/top_eco_cones.py\n")
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {rewired} endpoints rewired, {gates} by one gate, {copied} by cone copy")
    print(f"eco cones: {added} cells to add")


if __name__ == "__main__":
    main()
