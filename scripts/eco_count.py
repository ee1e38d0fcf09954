#!/usr/bin/env python3
# ============================================================================
# eco_count.py : cells added, removed and moved by an ECO
# ============================================================================
"""Usage: eco_count.py START.def FINAL.def --max-changed N --max-gates N [--fill PATTERN..]

Compares the placed components of two DEF files of one block. Fill and decap
cells (--fill, by master) are placed anew after every ECO and are counted
apart. Fails when the cells added and moved exceed --max-changed, or the
cells added exceed --max-gates, or when either file cannot be read in full.
"""

import fnmatch
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    sys.exit(f"eco count: FAIL, {message}")


def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.match(statement.strip())
        if not match:
            fail(f"{path}: unread component: {statement.strip()[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            fail(f"{path}: {name} is not placed")
        status, x, y, orient = place.groups()
        cells[name] = (master, int(x), int(y), orient)
    if len(cells) != int(section.group(1)):
        fail(f"{path}: {len(cells)} components read, the section declares {section.group(1)}")
    return cells


def arguments(argv):
    files = []
    options = {"--max-changed": None, "--max-gates": None, "--fill": ["DECAP*", "FILLER*"]}
    index = 0
    while index < len(argv):
        word = argv[index]
        if word in ("--max-changed", "--max-gates"):
            options[word] = int(argv[index + 1])
            index += 2
        elif word == "--fill":
            options["--fill"] = []
            index += 1
            while index < len(argv) and not argv[index].startswith("--"):
                options["--fill"].append(argv[index])
                index += 1
        else:
            files.append(word)
            index += 1
    if len(files) != 2 or options["--max-changed"] is None or options["--max-gates"] is None:
        fail("usage: eco_count.py START.def FINAL.def --max-changed N --max-gates N [--fill PATTERN..]")
    return files, options


def main():
    (start_path, final_path), options = arguments(sys.argv[1:])
    start = components(start_path)
    final = components(final_path)

    def fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in options["--fill"])

    start_cells = {name for name, cell in start.items() if not fill(cell[0])}
    final_cells = {name for name, cell in final.items() if not fill(cell[0])}
    added = sorted(final_cells - start_cells)
    removed = sorted(start_cells - final_cells)
    kept = start_cells & final_cells
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    fill_start = len(start) - len(start_cells)
    fill_final = len(final) - len(final_cells)

    print(f"eco count: {start_path} to {final_path}")
    print(f"eco count: {len(added)} cells added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(resized)} resized")
    print(f"eco count: fill and decap cells {fill_start} before, {fill_final} after")
    for label, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
        for name in names:
            master = (final.get(name) or start.get(name))[0]
            print(f"eco count: {label} {name} {master}")

    changed = len(added) + len(moved)
    verdicts = [
        (changed <= options["--max-changed"],
         f"{changed} cells added or moved, at most {options['--max-changed']}"),
        (len(added) <= options["--max-gates"],
         f"{len(added)} cells added, at most {options['--max-gates']}"),
    ]
    for passed, text in verdicts:
        print(f"eco count: {'pass' if passed else 'FAIL'}, {text}")
    if not all(passed for passed, _ in verdicts):
        sys.exit(1)


if __name__ == "__main__":
    main()
