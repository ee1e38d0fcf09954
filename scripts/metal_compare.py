#!/usr/bin/env python3
# ============================================================================
# metal_compare.py : what a metal-only ECO changed between two routed DEFs
# ============================================================================
"""Usage: metal_compare.py START_DEF FINAL_DEF TOUCHED_LIST

Compares the final layout of a metal-only ECO with its start. Passes only
when every section but NETS (components, pins, special nets, blockages,
rows, tracks, vias, regions) is the same text, when every net that
TOUCHED_LIST does not name has the same pins and the same wiring, and when
each touched net is present. Prints the touched nets, their wire lengths and
the metal and via layers on which their wiring changed, and the layers that
no change reached. Exits 1 on any other difference, and when a file cannot
be read or has no NETS section."""

import re
import sys


def fail(text):
    print(f"metal compare FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def sections(text, path):
    """The NETS entries by name, and the rest of the file with the NETS
    section taken out."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail(f"no NETS section in {path}")
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", match.group(1).strip("\n")):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split(None, 2)[1]
        if name in nets:
            fail(f"net {name} twice in {path}")
        nets[name] = " ".join(entry.split())
    rest = text[:match.start()] + text[match.end():]
    # The header's date and the net count follow the writer.
    rest = re.sub(r"^(#.*|DESIGN .*)\n", "", rest, flags=re.M)
    return nets, rest


def wiring_layers(entry, vias):
    """Metal layers of a net's wiring, and the cut layers of its vias."""
    routed = entry.split("+ ROUTED", 1)
    if len(routed) < 2:
        return set(), 0
    layers = set()
    length = 0
    for segment in re.split(r"\bNEW\b", routed[1]):
        words = segment.replace(";", " ").split()
        if not words:
            continue
        layers.add(words[0])
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        for word in words[1:]:
            if word in vias:
                layers.add(vias[word])
    return layers, length


def main():
    if len(sys.argv) != 4:
        fail("usage: metal_compare.py START_DEF FINAL_DEF TOUCHED_LIST")
    start_path, final_path, touched_path = sys.argv[1:]
    start, start_rest = sections(read(start_path), start_path)
    final, final_rest = sections(read(final_path), final_path)
    touched = {line.strip() for line in read(touched_path).split("\n") if line.strip()}
    if not touched:
        fail(f"no touched net in {touched_path}")

    if start_rest != final_rest:
        first = next(index for index, (a, b) in
                     enumerate(zip(start_rest.split("\n"), final_rest.split("\n"))) if a != b)
        fail(f"the DEFs differ outside NETS, first at line {first + 1} of the rest: "
             f"{start_rest.split(chr(10))[first][:80]!r}")

    missing = sorted(touched - set(final))
    if missing:
        fail(f"{len(missing)} touched nets are not in the final DEF, such as {missing[0]}")
    removed = sorted(set(start) - set(final))
    if removed:
        fail(f"{len(removed)} nets of the start are gone, such as {removed[0]}")
    added = sorted(set(final) - set(start) - touched)
    if added:
        fail(f"{len(added)} nets are new and not touched, such as {added[0]}")
    changed = sorted(name for name in start if name not in touched and start[name] != final[name])
    if changed:
        fail(f"{len(changed)} nets that the ECO does not touch have other pins or wires, such as {changed[0]}")

    # Cut layers of the technology vias, from their names (VIA12 is V1)
    vias = {}
    for name in re.findall(r"\bVIA(\d)(\d)\b", start_rest + " ".join(final.values())):
        vias[f"VIA{name[0]}{name[1]}"] = f"V{name[0]}"

    layers = set()
    for name in sorted(touched):
        old_layers, old_length = wiring_layers(start.get(name, ""), vias)
        new_layers, new_length = wiring_layers(final[name], vias)
        state = "new" if name not in start else ("same" if start[name] == final[name] else "changed")
        if state != "same":
            layers |= old_layers | new_layers
        print(f"metal compare: {name}: {state}, wire {old_length / 1000:.1f} -> {new_length / 1000:.1f} um, "
              f"layers {' '.join(sorted(new_layers)) or 'none'}")
    unchanged = len(start) - len(touched & set(start))
    print(f"metal compare: {len(touched)} nets touched, {unchanged} other nets with the same pins and wires, "
          f"all other sections the same")
    print(f"metal compare: layers changed: {' '.join(sorted(layers)) or 'none'}")


if __name__ == "__main__":
    main()
