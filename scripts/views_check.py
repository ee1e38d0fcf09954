#!/usr/bin/env python3
# ============================================================================
# views_check.py : timing view arcs against the layout's timing
# ============================================================================
"""Usage: views_check.py LABEL VIEW.lib LAYOUT.tsv --slew PS --optimistic PS [--pessimistic PS]
                      --late K --early K

LAYOUT.tsv is written by views_timing.tcl from the routed layout at the
view's corner, where an input without paths is marked unread. Each setup
and hold arc of an input and each clock to output
arc (late and early) is read from the view at the slew the layout was timed
with, on both the clock and the data pin, and at the output pin's own
capacitance plus the load outside it. The view's clock to output arcs are
underated, and the integrating level derates them as cell delays (--late and
--early), while its setup and hold arcs already hold the level's own
derates. An arc is optimistic where it asks less of the integrating level
than the layout needs (a smaller setup or hold requirement, an earlier late
or a later early output), and pessimistic the other way. Fails when an arc
is more optimistic or more pessimistic than its bound, when an arc stands in
one and not the other, or when either file cannot be read in full. Without
--pessimistic, pessimism is reported and not bounded.
"""

import argparse
import bisect
import re
import sys

TEMPLATE = re.compile(r'lu_table_template\(\s*"?(\w+)"?\s*\)\s*\{')
GROUP    = re.compile(r'(pin|bus|timing|cell_rise|cell_fall|rise_constraint|fall_constraint)\(\s*"?([^")]*)"?\s*\)\s*\{')
VALUES   = re.compile(r'values\s*\(\s*(.*?)\s*\)\s*;', re.S)
INDEX    = re.compile(r'(index_[12]|variable_[12])\s*[:(]\s*"?([^";)]*)"?\s*\)?\s*;')
ATTRIBUTE = re.compile(r'\b(related_pin|timing_type|sdf_cond|capacitance)\s*:\s*"?([^";]*)"?\s*;')

# Arcs of views_timing.tcl for each Liberty timing type and table
INPUT_ARCS  = {("setup_rising", "rise_constraint"): "setup_rise", ("setup_rising", "fall_constraint"): "setup_fall",
               ("hold_rising", "rise_constraint"): "hold_rise", ("hold_rising", "fall_constraint"): "hold_fall"}
OUTPUT_ARCS = {"cell_rise": "rise", "cell_fall": "fall"}


def fail(label, message):
    sys.exit(f"views check {label} FAIL: {message}")


# ============================================================================
# Liberty
# ============================================================================

def numbers(text):
    return [float(item) for item in re.split(r'[,\s"\\]+', text) if item]


def read_liberty(label, path):
    """{pin: {'capacitance': fF, arc: (index_1, index_2, rows, variables)}}"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(label, f"{path}: {error.strerror}")

    templates = {}
    pins = {}
    stack = [("library", "", {})]
    position = 0
    while True:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            break
        event = opening if 0 <= opening < closing else closing
        segment = text[position:event]
        if event == opening:
            # The group's head closes the parent's text before it.
            cut = max(segment.rfind(";"), segment.rfind("}"))
            head, segment = segment[cut + 1 :].strip(), segment[: cut + 1]
        data = stack[-1][2]
        for key, value in ATTRIBUTE.findall(segment):
            data.setdefault(key, value.strip())
        for key, value in INDEX.findall(segment):
            data.setdefault(key, value.strip())
        found = VALUES.search(segment)
        if found:
            data["values"] = found.group(1)
        position = event + 1

        if event == opening:
            template = TEMPLATE.search(head + "{")
            group = GROUP.search(head + "{")
            if template:
                stack.append(("template", template.group(1), {}))
            elif group:
                stack.append((group.group(1), group.group(2), {}))
            else:
                stack.append(("other", head, {}))
            continue

        if len(stack) == 1:
            fail(label, f"{path}: unmatched closing brace")
        kind, name, data = stack.pop()
        if kind == "template":
            templates[name] = data
        elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            stack[-1][2].setdefault("tables", {})[kind] = (name, data)
        elif kind == "timing":
            stack[-1][2].setdefault("timings", []).append(data)
        elif kind == "pin":
            pins[name] = data

    stack.pop()
    if stack:
        fail(label, f"{path}: {len(stack)} groups left open")
    if not pins:
        fail(label, f"{path}: no pins")

    view = {}
    for pin, data in pins.items():
        entry = {"capacitance": float(data.get("capacitance", "nan"))}
        for timing in data.get("timings", []):
            kind = timing.get("timing_type", "combinational")
            for table, (template_name, table_data) in timing.get("tables", {}).items():
                template = dict(templates.get(template_name, {}))
                template.update({key: value for key, value in table_data.items() if key.startswith("index")})
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table_data.get("values", ""))]
                if not rows:
                    fail(label, f"{path}: pin {pin} has a {table} table without values")
                table_entry = (numbers(template.get("index_1", "0")), numbers(template.get("index_2", "0")),
                               rows, (template.get("variable_1"), template.get("variable_2")))
                if kind == "rising_edge" and table in OUTPUT_ARCS:
                    # The early times stand in the group with an sdf_cond.
                    corner = "early" if "sdf_cond" in timing else "late"
                    entry[f"{corner}_{OUTPUT_ARCS[table]}"] = table_entry
                elif (kind, table) in INPUT_ARCS:
                    entry[INPUT_ARCS[(kind, table)]] = table_entry
        view[pin] = entry
    return view


def interpolate(axis, value):
    """Lower index and weight of value on axis, extrapolated at the ends"""
    if len(axis) == 1:
        return 0, 0.0
    low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(label, table, point):
    """Table value at point, a value for each of the table's variables"""
    index_1, index_2, rows, variables = table
    values = []
    for variable in variables:
        if variable is None:
            values.append(0.0)
        elif variable in point:
            values.append(point[variable])
        else:
            fail(label, f"table variable {variable} has no value here")
    row, row_weight = interpolate(index_1, values[0]) if len(rows) > 1 else (0, 0.0)
    column, column_weight = interpolate(index_2, values[1]) if len(rows[0]) > 1 else (0, 0.0)
    if len(rows) == 1 and len(rows[0]) > 1 and variables[1] is None:
        column, column_weight = interpolate(index_1, values[0])

    def along(line):
        if len(line) == 1:
            return line[0]
        return line[column] + column_weight * (line[column + 1] - line[column])

    lower = along(rows[row])
    if len(rows) == 1:
        return lower
    return lower + row_weight * (along(rows[row + 1]) - lower)


# ============================================================================
# Layout timing
# ============================================================================

def read_layout(label, path):
    layout = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split("\t")
                if len(fields) != 4:
                    fail(label, f"{path}:{number}: unparsed line '{line.strip()}'")
                port, clock, arc, value = fields
                layout.setdefault(port, {"clock": clock})[arc] = float(value)
    except OSError as error:
        fail(label, f"{path}: {error.strerror}")
    except ValueError:
        fail(label, f"{path}:{number}: unparsed value in '{line.strip()}'")
    if not layout:
        fail(label, f"{path}: no ports")
    return layout


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("liberty")
    parser.add_argument("layout")
    parser.add_argument("--slew", type=float, required=True)
    parser.add_argument("--optimistic", type=float, required=True)
    parser.add_argument("--pessimistic", type=float)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    options = parser.parse_args()
    label = options.label

    bound = "unbounded" if options.pessimistic is None else f"{options.pessimistic:g} ps"
    pessimistic = float("inf") if options.pessimistic is None else options.pessimistic

    view = read_liberty(label, options.liberty)
    layout = read_layout(label, options.layout)

    # Worst optimism and pessimism of each kind of arc, in ps
    worst = {}
    misses = []
    compared = 0
    for port in sorted(layout):
        timing = layout[port]
        model = view.get(port)
        if model is None:
            misses.append((float("inf"), f"{port}: not in the view"))
            continue
        is_output = "load" in timing
        arcs = [f"{corner}_{edge}" for corner in ("late", "early") for edge in ("rise", "fall")] if is_output \
            else [f"{check}_{edge}" for check in ("setup", "hold") for edge in ("rise", "fall")]
        for arc in arcs:
            if (arc in timing) != (arc in model):
                where = "the layout" if arc in timing else "the view"
                misses.append((float("inf"), f"{port} {arc}: only in {where}"))
                continue
            if arc not in timing:
                continue
            kind = arc.split("_")[0]
            point = {"input_net_transition": options.slew, "related_pin_transition": options.slew,
                     "constrained_pin_transition": options.slew,
                     "total_output_net_capacitance": model["capacitance"] + timing.get("load", 0.0)}
            expected = lookup(label, model[arc], point)
            if is_output:
                expected *= options.late if kind == "late" else options.early
            difference = expected - timing[arc]
            pessimism = -difference if kind == "early" else difference
            compared += 1

            low, high = worst.get(kind, ((0.0, ""), (0.0, "")))
            worst[kind] = (min(low, (pessimism, port)), max(high, (pessimism, port)))
            if pessimism > pessimistic or -pessimism > options.optimistic:
                side = "pessimistic" if pessimism > 0 else "optimistic"
                misses.append((abs(pessimism), f"{port} {arc}: view {expected:.1f} ps, layout "
                                                f"{timing[arc]:.1f} ps, {abs(pessimism):.1f} ps {side}"))

    if not compared:
        fail(label, "no arc compared")
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            (low, low_port), (high, high_port) = worst[kind]
            print(f"views check {label} {kind}: optimistic {max(-low, 0.0) + 0.0:.2f} ps at {low_port or '-'}, "
                  f"pessimistic {max(high, 0.0) + 0.0:.2f} ps at {high_port or '-'}")
    if misses:
        misses.sort(key=lambda item: -item[0])
        for _, text in misses[:10]:
            print(f"views check {label} miss: {text}")
        sys.stdout.flush()
        fail(label, f"{len(misses)} of {compared} arcs beyond {options.optimistic:g} ps optimistic or "
                    f"{bound} pessimistic, or on one side only")
    print(f"views check {label} PASS: {compared} arcs of {len(layout)} ports within {options.optimistic:g} ps "
          f"optimistic and {bound} pessimistic")


if __name__ == "__main__":
    main()
