#!/usr/bin/env python3
# ============================================================================
# power_sources_check.py : sign-off feed points against the layout's bumps
# ============================================================================
"""Usage: power_sources_check.py CONFIG_TOML LAYOUT_TOML

Passes when the [power] sources of the sign-off configuration are exactly
the feed points that the floorplan wrote for its bumps."""

import sys
import tomllib


def sources(path, table):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"power sources FAIL: cannot read {path}: {error}")
        sys.exit(1)
    if table:
        data = data.get("power", {})
    found = data.get("sources")
    if not isinstance(found, dict) or not found:
        print(f"power sources FAIL: no sources in {path}")
        sys.exit(1)
    return {net: sorted(tuple(point) for point in points) for net, points in found.items()}


def main():
    if len(sys.argv) != 3:
        print("power sources FAIL: usage: power_sources_check.py CONFIG_TOML LAYOUT_TOML")
        sys.exit(1)
    config = sources(sys.argv[1], True)
    layout = sources(sys.argv[2], False)
    failed = False
    for net in sorted(set(config) | set(layout)):
        have = set(config.get(net, []))
        want = set(layout.get(net, []))
        if have != want:
            failed = True
            print(f"power sources FAIL: {net} has {len(have)} points in {sys.argv[1]}, "
                  f"{len(want)} at the layout's bumps, {len(want - have)} missing, "
                  f"{len(have - want)} extra")
        else:
            print(f"power sources: {net}, {len(have)} points as at the bumps")
    if failed:
        sys.exit(1)
    print("power sources PASS")


main()
