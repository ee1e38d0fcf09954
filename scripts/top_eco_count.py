#!/usr/bin/env python3
# ============================================================================
# top_eco_count.py : cells added, moved and gates used by an ECO
# ============================================================================
"""Usage: top_eco_count.py START_DEF FINAL_DEF MAX_CELLS MAX_GATES

Compares the components of two DEF files of one design. Fill, decap and tap
cells are left out. A cell that keeps its name but takes a master of another
function (a tie-low cell made tie-high) is swapped, and one that only takes
another size or Vt is resized. Cells added, moved and swapped together must
stay within MAX_CELLS, and the gates of the change (logic cells added and
swapped, and spare gates whose inputs left their tie net) within MAX_GATES."""

import re
import sys

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SPARE = re.compile(r"^spare_\d+_\d+$")
# function of a master: its name without drive strength and Vt
FUNCTION = re.compile(r"^(.+?)x(p?\d+)[a-z]*_ASAP7_75t_[A-Z]+$")


def fail(text):
    print(f"eco count FAIL: {text}")
    sys.exit(1)


def read_def(path):
    """Components as name -> (master, place), and spare pins on tie nets."""
    components = {}
    tied = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        section = None
        declared = None
        statement = ""
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "COMPONENTS":
                    section = "components"
                    declared = int(words[1])
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1].upper() == section.upper():
                section = None
                continue
            if section == "components":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
                if not match:
                    fail(f"unparsed component in {path}: {statement.strip()[:80]}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                components[name] = (master, place.groups()[1:] if place else None)
                statement = ""
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                if net and net.startswith("spare_tie_net_"):
                    for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line):
                        tied[inst] = tied.get(inst, 0) + 1
                if line.rstrip().endswith(";"):
                    net = None
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return components, tied


def main():
    if len(sys.argv) != 5:
        fail("usage: top_eco_count.py START_DEF FINAL_DEF MAX_CELLS MAX_GATES")
    start_path, final_path = sys.argv[1:3]
    try:
        max_cells, max_gates = int(sys.argv[3]), int(sys.argv[4])
    except ValueError:
        fail("the limits must be whole numbers")

    start, start_tied = read_def(start_path)
    final, final_tied = read_def(final_path)

    def logic(components):
        return {name: value for name, value in components.items()
                if not PHYSICAL.match(value[0])}

    start = logic(start)
    final = logic(final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    moved = sorted(name for name in common if start[name][1] != final[name][1])

    def function(master):
        match = FUNCTION.match(master)
        return match.group(1) if match else master

    changed = [name for name in common if start[name][0] != final[name][0]]
    swapped = sorted(name for name in changed
                     if function(start[name][0]) != function(final[name][0]))
    resized = sorted(set(changed) - set(swapped))
    spares = sorted(name for name in common if SPARE.match(name)
                    and final_tied.get(name, 0) < start_tied.get(name, 0))
    cells = len(added) + len(moved) + len(swapped)
    gates = len(added) + len(swapped) + len(spares)

    print(f"eco count: {len(added)} added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(resized)} resized, {len(swapped)} swapped, {len(spares)} spares used")
    print(f"eco count: {cells} cells added, moved or swapped (limit {max_cells}), "
          f"{gates} gates (limit {max_gates})")
    for name in swapped[:5]:
        print(f"eco count: swapped {name} from {start[name][0]} to {final[name][0]}")
    for name in added[:5] + moved[:5]:
        print(f"eco count: such as {name} {final[name][0]}")
    if cells > max_cells or gates > max_gates:
        fail("the ECO is over its budget")
    print("eco count PASS")


if __name__ == "__main__":
    main()
