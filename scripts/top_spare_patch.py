#!/usr/bin/env python3
# ============================================================================
# top_spare_patch.py : changed register cones made from spare gate kinds
# ============================================================================
"""Usage: top_spare_patch.py [--ignore GLOB].. --kinds 'MASTER..' OLD_NETLIST NEW_NETLIST PATCH_FILE LIBERTY..

Finds the endpoints whose function differs between two gate-level netlists
as top_eco_cones.py does (random words, registers, black boxes and ports as
free inputs), and makes each new function from the spare gate masters of
--kinds over nets that the old netlist already has, for a change in metal
alone. For each endpoint it takes, in this order:
  - an old net that already carries the new function (the endpoint moves);
  - one spare gate over old nets;
  - two spare gates: one gate over old nets and their complements, with one
    inverter for a complement, or one gate followed by an inverter.
Only old nets whose free inputs all lie within the endpoint's serve, so that
a rare event that the random words miss cannot pass an unrelated net. A net
that a spare reads gains wire and load, which moves the timing of every path
through it, so nets whose paths all end at registers of the endpoint's own
clock are taken first, and other nets only when no patch of two gates can do
without them. Patches of
one and two gates are found for each endpoint, and the whole patch that one
gate of each kind can hold is taken first, so that every spare group, the
nearest too, can serve it; then the one of fewest gates. The patch
file has the format of top_eco_cones.py (cell, pin and sink lines); each old
net is given with its twins of the same function. A tie cell that changes
value, or an endpoint that needs more than two gates, cannot be made in
metal with spare gates: the script then exits 1 and says why. It also exits
1 when an input cannot be read or parsed, and when a gate that it chose
does not give the new function under the Liberty's own cell function."""

import fnmatch
import itertools
import os
import sys
from collections import Counter

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import top_eco_cones as cones  # noqa: E402

MAX_TWINS = cones.MAX_TWINS
# Several smallest patches of each endpoint are kept, so that the choice
# across endpoints can spread the kinds.
MAX_FOUND = 24


def fail(text):
    print(f"spare patch FAIL: {text}")
    sys.exit(1)


# ============================================================================
# One gate of a spare kind
# ============================================================================
# Each search returns pin assignments {pin: word} of one master that give the
# target word. The words come from the pool of old nets.

def covers(words, target, mask):
    return [word for word in words if target & ~word & mask == 0]


def inside(words, target, mask):
    return [word for word in words if word & ~target & mask == 0]


def gate_searches(target, words, word_set, mask):
    """Yields (kind, {pin: word}) of every way that one gate gives target,
    up to MAX_FOUND of each kind."""
    low = ~target & mask

    # INVx1: the complement is an old net
    if low in word_set:
        yield "INVx1", {"A": low}

    # XOR2x1: a ^ b
    found = 0
    for word in words:
        other = word ^ target
        if other in word_set and word < other:
            yield "XOR2x1", {"A": word, "B": other}
            found += 1
            if found >= MAX_FOUND:
                break

    # NAND2x1 and NAND3x1: the AND of the inputs is the complement
    wide = covers(words, low, mask)
    found = 0
    for first, second in itertools.combinations(wide, 2):
        if first & second == low:
            yield "NAND2x1", {"A": first, "B": second}
            found += 1
            if found >= MAX_FOUND:
                break
    found = 0
    for first, second in itertools.combinations(wide, 2):
        both = first & second
        if both == low:
            continue
        for third in wide:
            if third in (first, second) or both & third != low:
                continue
            yield "NAND3x1", {"A": first, "B": second, "C": third}
            found += 1
            break
        if found >= MAX_FOUND:
            break

    # NOR2x1: the OR of the inputs is the complement
    narrow = inside(words, low, mask)
    found = 0
    for first, second in itertools.combinations(narrow, 2):
        if first | second == low:
            yield "NOR2x1", {"A": first, "B": second}
            found += 1
            if found >= MAX_FOUND:
                break

    # OAI21x1: (A1 | A2) & B is the complement
    found = 0
    for last in wide:
        parts = [word for word in words if word & last & target == 0 and word & last]
        for first, second in itertools.combinations(parts, 2):
            if (first | second) & last == low:
                yield "OAI21x1", {"A1": first, "A2": second, "B": last}
                found += 1
                break
        if found >= MAX_FOUND:
            break

    # AOI22x1: (A1 & A2) | (B1 & B2) is the complement
    products = {}
    for first, second in itertools.combinations(words, 2):
        both = first & second
        if both and both & target == 0 and both not in products:
            products[both] = (first, second)
    found = 0
    keys = sorted(products)
    for index, first in enumerate(keys):
        rest = low & ~first
        for second in keys[index + 1:]:
            if second & rest == rest and first | second == low:
                (a1, a2), (b1, b2) = products[first], products[second]
                yield "AOI22x1", {"A1": a1, "A2": a2, "B1": b1, "B2": b2}
                found += 1
                break
        if found >= MAX_FOUND:
            break


# ============================================================================
# Exact truth tables
# ============================================================================
# The random words of top_eco_cones.py rarely meet an event that needs a dozen
# inputs at once, such as one register address, so each changed endpoint is
# also judged on the whole truth table over its free inputs (at most
# MAX_INPUTS of them). The search runs on a sample of its rows that holds
# every kind of row, the rows where the function changes among them, and each
# patch found is then checked on the whole table.

MAX_INPUTS = 24
SAMPLE = 8192


def leaf_key(netlist, net, source):
    """The key of a free input, as top_eco_cones.simulate() gives it."""
    if source is None:
        return net
    if source[0] in netlist.clones_taken:
        return f"{netlist.clone_of[source[0]]}/{source[1]}"
    return f"{source[0]}/{source[1]}"


def evaluator(netlist, leaf_words, mask):
    """A function from a net to its word, with the free inputs' words given
    by key. A free input without a word is an error."""
    cache = {"1'b0": 0, "1'h0": 0, "1'b1": mask, "1'h1": mask}
    functions = {}
    sys.setrecursionlimit(200000)

    def value(net):
        if net in cache:
            return cache[net]
        if net in netlist.aliases:
            cache[net] = value(netlist.aliases[net])
            return cache[net]
        source = netlist.driver.get(net)
        if source is None or not netlist.combinational(source[0]):
            key = leaf_key(netlist, net, source)
            if key not in leaf_words:
                fail(f"net {net} reads free input {key}, outside the table")
            cache[net] = leaf_words[key]
            return cache[net]
        name, pin = source
        master, connections = netlist.insts[name]
        if (master, pin) not in functions:
            functions[(master, pin)] = cones.compile_function(netlist.cells[master]["outputs"][pin])
        inputs, code = functions[(master, pin)]
        scope = {input_pin: value(connections[input_pin]) for input_pin in inputs}
        cache[net] = eval(code, {"MASK": mask}, scope) & mask
        return cache[net]

    return value


def table_words(count):
    """Truth-table words of count inputs: input i is 1 in every row whose
    index has bit i set."""
    size = 1 << count
    mask = (1 << size) - 1
    words = []
    for index in range(count):
        period = 1 << (index + 1)
        word = ((1 << (period // 2)) - 1) << (period // 2)
        length = period
        while length < size:
            word |= word << length
            length *= 2
        words.append(word)
    return words, mask


def rows_of(word, size):
    """Indices of the set bits of a word of size bits."""
    data = numpy.frombuffer(word.to_bytes((size + 7) // 8, "little"), dtype=numpy.uint8)
    return numpy.flatnonzero(numpy.unpackbits(data, bitorder="little"))


def sample_words(rows, count):
    """Words of count inputs over the given rows, one bit a row."""
    words = []
    for index in range(count):
        bits = ((rows >> index) & 1).astype(numpy.uint8)
        words.append(int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little"))
    return words


# ============================================================================
# Clock domains
# ============================================================================

def register_clocks(netlist):
    """The clock port of each register, traced from its clock pin through
    the tree's buffers, inverters and clock gates; None where the trace ends
    elsewhere."""
    memo = {}

    def root(net, depth=0):
        if net in memo:
            return memo[net]
        result = None
        if depth < 200:
            if net in netlist.aliases:
                result = root(netlist.aliases[net], depth + 1)
            elif net in netlist.ports and net not in netlist.driver:
                result = net
            elif net in netlist.driver:
                name, _ = netlist.driver[net]
                master, connections = netlist.insts[name]
                if master.startswith("ICG") and "CLK" in connections:
                    result = root(connections["CLK"], depth + 1)
                elif netlist.combinational(name):
                    inputs = [net for pin, net in connections.items()
                              if not netlist.is_output(master, pin)]
                    if len(inputs) == 1:
                        result = root(inputs[0], depth + 1)
        memo[net] = result
        return result

    clocks = {}
    for name, (master, connections) in netlist.insts.items():
        if netlist.combinational(name) or master.startswith("ICG"):
            continue
        if "CLK" in connections:
            clocks[name] = root(connections["CLK"])
    return clocks


def capture_clocks(netlist, clocks):
    """For each net, the set of places where its paths end: a register's
    clock port, "block" for a black box, "port" for an output port, or
    "other" for a register whose clock was not traced."""
    memo = {}
    sys.setrecursionlimit(200000)

    def ends(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = set()
        if net in netlist.ports and net in netlist.driver or net in netlist.aliases.values():
            found.add("port")
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                found |= ends(pin)
                continue
            master, connections = netlist.insts[name]
            if netlist.combinational(name):
                for output_pin, output_net in connections.items():
                    if netlist.is_output(master, output_pin):
                        found |= ends(output_net)
            elif master.startswith("ICG"):
                found.add("clock gate")
            elif name in clocks:
                found.add(clocks[name] or "other")
            else:
                found.add("block")
        memo[net] = frozenset(found)
        return memo[net]

    return ends


# ============================================================================
# Main
# ============================================================================

def main():
    arguments = sys.argv[1:]
    ignored = []
    kinds = None
    while arguments and arguments[0] in ("--ignore", "--kinds"):
        if len(arguments) < 2:
            fail(f"{arguments[0]} needs a value")
        if arguments[0] == "--ignore":
            ignored.append(arguments[1])
        else:
            kinds = arguments[1].split()
        arguments = arguments[2:]
    if not kinds or len(arguments) < 4:
        fail("usage: top_spare_patch.py [--ignore GLOB].. --kinds 'MASTER..' "
             "OLD_NETLIST NEW_NETLIST PATCH_FILE LIBERTY..")
    old_path, new_path, patch_path = arguments[:3]
    cells = cones.read_liberty([path for path in arguments[3:] if not path.endswith(".lef")])
    for path in arguments[3:]:
        if path.endswith(".lef"):
            cones.read_abstract(path, cells)

    # Each kind by its short name (NOR2x1) and its master
    masters = {}
    for master in kinds:
        if master not in cells:
            fail(f"no Liberty for spare kind {master}")
        masters[master.split("_")[0]] = master
    functions = {short: cones.compile_function(cells[master]["outputs"]["Y"])
                 for short, master in masters.items()}

    old = cones.Netlist(old_path, cells)
    new = cones.Netlist(new_path, cells)
    if not old.insts or not new.insts:
        fail("a netlist holds no instance")
    swaps = cones.swap_ties(old, new)
    if swaps:
        fail(f"{len(swaps)} tie cells change value, such as {swaps[0][0]}: "
             "a tie cell cannot change in metal")

    old_values = cones.simulate(old)
    new_values = cones.simulate(new)
    leaf_names = {index: key for key, index in cones.LEAVES.items()}
    old_ends = cones.endpoints(old)
    new_ends = cones.endpoints(new)
    missing = sorted(set(new_ends) - set(old_ends))
    if missing:
        fail(f"{len(missing)} endpoints of the new netlist are not in the old one, "
             f"such as {missing[0]}")
    # Changed in word or in free inputs; the truth table decides below.
    suspects = sorted(end for end in new_ends
                      if new_values[new_ends[end]] != old_values[old_ends[end]]
                      and not any(fnmatch.fnmatchcase(end, glob) for glob in ignored))
    print(f"spare patch: {len(new_ends)} endpoints, {len(suspects)} with another word or other free inputs")

    # Old nets by free inputs, for the pool of each endpoint
    old_nets = [port for port in old.ports if port not in old.driver and port in old.loads]
    old_nets += list(old.driver) + list(old.aliases)
    old_nets = sorted(set(old_nets))

    clocks = register_clocks(old)
    ends_of = capture_clocks(old, clocks)

    choices = {}
    changed = []
    tables = {}
    for end in suspects:
        end_clock = clocks.get(end.rsplit("/", 1)[0])
        if end_clock is None:
            fail(f"the clock of {end} is not traced to a port")
        support = new_values[new_ends[end]][1] | old_values[old_ends[end]][1]
        inputs = [index for index in range(support.bit_length()) if support >> index & 1]
        if len(inputs) > MAX_INPUTS:
            fail(f"{end} reads {len(inputs)} free inputs, over the {MAX_INPUTS} of a whole truth table")
        keys = [leaf_names[index] for index in inputs]
        words, mask = table_words(len(inputs))
        size = 1 << len(inputs)
        new_table = evaluator(new, dict(zip(keys, words)), mask)
        old_table = evaluator(old, dict(zip(keys, words)), mask)
        target = new_table(new_ends[end])
        before = old_table(old_ends[end])
        if target == before:
            print(f"spare patch: {end} keeps its function over {len(inputs)} inputs")
            continue

        # The pool: old nets within these inputs, one per function, with the
        # twins that carry it. A net whose paths all end at registers of the
        # endpoint's clock is own; the others are foreign.
        own = {}
        foreign = {}
        for net in old_nets:
            word, net_support = old_values[net]
            if net_support == 0 or net_support & ~support:
                continue
            table = old_table(net)
            if table in (0, mask):
                continue
            side = own if ends_of(net) <= {end_clock} else foreign
            side.setdefault(table, []).append(net)
        print(f"spare patch: changed {end} ({end_clock}): {len(inputs)} inputs, "
              f"{bin(target ^ before).count('1')} of {size} rows differ, {len(own)} old functions "
              f"within them on nets of {end_clock} alone, {len(foreign | own)} on any net")
        for pool, kind in ((own, f"{end_clock} alone"), ({**foreign, **own}, "any net")):
            found = find_patches(end, target, before, mask, size, keys, pool, inputs, new, old,
                                 new_ends, masters, functions)
            if found:
                break
        if not found:
            fail(f"{end} needs more than two spare gates: it cannot be made in metal with spares")
        print(f"spare patch: {end}: patches over nets of {kind}")
        tables[end] = (target, mask, pool)
        choices[end] = found
        changed.append(end)
    if not changed:
        fail("no endpoint changes its function")
    choose_and_write(changed, choices, tables, masters, functions, patch_path)


def find_patches(end, target, before, mask, size, keys, pool, inputs, new, old, new_ends,
                 masters, functions):
    """The smallest patches of one endpoint over a pool of old nets."""
    if target in pool:
        return [[]]
    # Sample rows: those that change, and rows where the new function is
    # 1 and 0, and any rows, a quarter each where there are enough
    generator = numpy.random.default_rng(cones.SEED)
    parts = [rows_of(target ^ before, size), rows_of(target, size),
             rows_of(~target & mask, size), numpy.arange(size)]
    rows = numpy.concatenate([generator.choice(part, min(len(part), SAMPLE // 4), replace=False)
                              for part in parts if len(part)])
    sample = dict(zip(keys, sample_words(rows, len(inputs))))
    sample_mask = (1 << len(rows)) - 1
    sampled = evaluator(new, sample, sample_mask)(new_ends[end])
    old_sampled = evaluator(old, sample, sample_mask)
    by_word = {}
    for table, nets in pool.items():
        by_word.setdefault(old_sampled(nets[0]), table)
    words_sampled = sorted(by_word)
    word_set = set(words_sampled)

    def exact(patch):
        """The table that a patch gives, from the old nets' tables."""
        results = []
        for kind, pins in patch:
            scope = {pin: (results[value] if source == "gate" else value)
                     for pin, (source, value) in pins.items()}
            inputs_used, code = functions[kind]
            results.append(eval(code, {"MASK": mask}, scope) & mask)
        return results[-1]

    found = []

    def take(patch):
        if exact(patch) == target:
            found.append(patch)

    for kind, pins in gate_searches(sampled, words_sampled, word_set, sample_mask):
        if kind in masters:
            take([(kind, {pin: ("old", by_word[word]) for pin, word in pins.items()})])
    if "INVx1" in masters:
        # One inverter over an old net widens the pool by the complements.
        complements = {}
        for word in words_sampled:
            low = ~word & sample_mask
            if low not in word_set:
                complements[low] = by_word[word]
        wide_words = sorted(word_set | set(complements))
        for kind, pins in gate_searches(sampled, wide_words, set(wide_words), sample_mask):
            if kind not in masters:
                continue
            inverted = [pin for pin, word in pins.items() if word in complements]
            if len(inverted) != 1:
                continue
            patch = [("INVx1", {"A": ("old", complements[pins[inverted[0]]])})]
            patch.append((kind, {pin: ("gate", 0) if pin == inverted[0] else ("old", by_word[word])
                                 for pin, word in pins.items()}))
            take(patch)
        # A gate for the complement, and an inverter behind it
        for kind, pins in gate_searches(~sampled & sample_mask, words_sampled, word_set, sample_mask):
            if kind in masters:
                take([(kind, {pin: ("old", by_word[word]) for pin, word in pins.items()}),
                      ("INVx1", {"A": ("gate", 0)})])
    if not found:
        return []
    found = sorted(found, key=len)[:2 * MAX_FOUND]
    sizes = Counter(len(patch) for patch in found)
    print(f"spare patch: {end}: " + ", ".join(f"{sizes[size]} patches of {size} gates" for size in sorted(sizes)))
    return found


def choose_and_write(changed, choices, tables, masters, functions, patch_path):

    # ------------------------------------------------------------------------
    # The choice across endpoints: a patch that one set of the spare kinds
    # holds (one gate of each), so that any group, the nearest too, can serve;
    # then the fewest gates, then the fewest of any one kind, then the first
    # found
    # ------------------------------------------------------------------------
    best = None
    for combination in itertools.product(*(choices[end] for end in changed)):
        count = Counter(kind for patch in combination for kind, _ in patch)
        most = max(count.values(), default=0)
        score = (most > 1, sum(count.values()), most)
        if best is None or score < best[0]:
            best = (score, combination)
    score, combination = best
    print("spare patch: one gate of each kind holds the patch" if not score[0] else
          "spare patch: the patch needs more than one gate of a kind")

    # ------------------------------------------------------------------------
    # Check each gate against the Liberty function, and write the patch
    # ------------------------------------------------------------------------
    lines = []
    index = 0
    rewired = 0
    for end, patch in zip(changed, combination):
        target, mask, pool = tables[end]
        if not patch:
            lines.append(f"sink\t{end}\told {' '.join(pool[target][:MAX_TWINS])}")
            rewired += 1
            print(f"spare patch: {end} moves to an old net")
            continue
        names = []
        results = []
        for kind, pins in patch:
            name = f"eco_metal_{index}"
            index += 1
            names.append(name)
            lines.append(f"cell\t{name}\t{masters[kind]}")
            scope = {}
            for pin, (source, value) in sorted(pins.items()):
                if source == "old":
                    reference = "old " + " ".join(pool[value][:MAX_TWINS])
                    scope[pin] = value
                elif source == "gate":
                    reference = f"new {names[value]}_Y"
                    scope[pin] = results[value]
                else:
                    fail(f"unknown source {source}")
                lines.append(f"pin\t{name}\t{pin}\t{reference}")
            lines.append(f"pin\t{name}\tY\tnew {name}_Y")
            inputs_used, code = functions[kind]
            if set(inputs_used) != set(pins):
                fail(f"{kind} pins {sorted(pins)} do not match its function's {sorted(inputs_used)}")
            results.append(eval(code, {"MASK": mask}, scope) & mask)
        if results[-1] != target:
            fail(f"the gates chosen for {end} do not give its new function")
        lines.append(f"sink\t{end}\tnew {names[-1]}_Y")
        print(f"spare patch: {end} from " + ", ".join(kind for kind, _ in patch)
              + ", checked on its whole truth table")

    with open(patch_path, "w") as handle:
        handle.write("# generated by scripts/top_spare_patch.py\n")
        handle.write("\n".join(lines) + "\n")
    count = Counter(kind for patch in combination for kind, _ in patch)
    print(f"spare patch: {rewired} endpoints rewired, {sum(count.values())} spare gates: "
          + ", ".join(f"{count[kind]} {kind}" for kind in sorted(count)))


if __name__ == "__main__":
    main()
