#!/usr/bin/env python3
# ============================================================================
# drc_bank_pins.py : top DRC markers held to the banks' supply pins
# ============================================================================
"""Usage: drc_bank_pins.py RULE VIOLATIONS TOP_DEF SLICE_DEF BANK_LEF

Passes when every marker of RULE in the sign-off command's violations list
lies on an M4 supply pin of a bank inside one of the top's slices."""

import re
import sys

BANK = "fakeregfile_128x64"
SLICE = "vrf_slice"
SUPPLIES = ("VDD", "VSS")


def fail(text):
    print(f"drc bank pins FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ============================================================================
# Bank abstract
# ============================================================================

def bank_pins(path):
    text = read(path)
    macro = re.search(rf"^MACRO {BANK}$(.*?)^END {BANK}$", text, re.M | re.S)
    if not macro:
        fail(f"no macro {BANK} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        fail(f"no size of {BANK} in {path}")
    rects = []
    for name in SUPPLIES:
        pin = re.search(rf"^\s*PIN {name}$(.*?)^\s*END {name}$", macro.group(1), re.M | re.S)
        if not pin:
            fail(f"no pin {name} on {BANK}")
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                rects.append(tuple(float(value) for value in words[1:5]))
    if not rects:
        fail(f"no M4 supply rectangles on {BANK}")
    return float(size.group(1)), float(size.group(2)), rects


# ============================================================================
# Placements
# ============================================================================

def placements(path, master):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {path}")
    scale = float(units.group(1))
    found = []
    pattern = rf"^\s*- (\S+) {master} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text, re.M):
        found.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
                      match.group(4)))
    if not found:
        fail(f"no placed {master} in {path}")
    return found


def placed(rect, width, height, x, y, orient):
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# ============================================================================
# Markers
# ============================================================================

def markers(path, rule):
    found = []
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"{path} line {number} is not a rule and a box: {line}")
        if words[0] == rule:
            found.append(tuple(float(value) for value in words[1:]))
    return found


def main():
    if len(sys.argv) != 6:
        fail(__doc__.splitlines()[0])
    rule, violations, top_def, slice_def, bank_lef = sys.argv[1:]

    width, height, rects = bank_pins(bank_lef)
    slices = placements(top_def, SLICE)
    for name, _, _, orient in slices:
        if orient != "N":
            fail(f"{name} is placed {orient}, not N")
    banks = placements(slice_def, BANK)
    pins = []
    for _, slice_x, slice_y, _ in slices:
        for _, bank_x, bank_y, orient in banks:
            for rect in rects:
                pins.append(placed(rect, width, height, slice_x + bank_x, slice_y + bank_y, orient))

    found = markers(violations, rule)
    slack = 0.001
    outside = []
    for box in found:
        xs, ys = sorted(box[0::2]), sorted(box[1::2])
        if not any(pin[0] - slack <= xs[0] and xs[1] <= pin[2] + slack and
                   pin[1] - slack <= ys[0] and ys[1] <= pin[3] + slack for pin in pins):
            outside.append(box)

    print(f"drc bank pins: {len(found)} markers of {rule}, {len(banks)} banks in each of "
          f"{len(slices)} slices, {len(pins)} supply rectangles")
    if outside:
        places = ", ".join(f"({box[0]:.3f}, {box[1]:.3f})" for box in outside[:5])
        fail(f"{len(outside)} markers of {rule} off the banks' supply pins, at {places}")
    print(f"drc bank pins PASS: every marker of {rule} lies on a bank's M4 supply pin")


if __name__ == "__main__":
    main()
