#!/usr/bin/env python3
# ============================================================================
# bank_insertion.py        partition view insertion against its sign-off
# ============================================================================

import argparse
import json
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
ARCS = ("min_clock_tree_path", "max_clock_tree_path")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def group_body(text, start):
    """The text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Unreadable("unbalanced braces")


def numbers(field):
    return [float(value) for value in re.sub(r'[\s"\\]', "", field).split(",") if value]


def read_view(path):
    """{arc: (slews, values)} of the clk pin's rising clock tree arcs, in ps."""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
    if not unit:
        raise Unreadable(f"{path}: no time_unit")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0

    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.end())
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[match.group(1)] = [value * scale for value in numbers(index.group(1))]

    pin = re.search(r'pin\s*\(\s*"?clk"?\s*\)', text)
    if not pin:
        raise Unreadable(f"{path}: no pin clk")
    body = group_body(text, pin.end())
    found = {}
    for timing in re.finditer(r"timing\s*\(\s*\)", body):
        arc = group_body(body, timing.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        if not kind or kind.group(1) not in ARCS:
            continue
        rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)", arc)
        if not rise:
            raise Unreadable(f"{path}: {kind.group(1)} of clk has no cell_rise table")
        values = [value * scale for value in numbers(rise.group(2))]
        if rise.group(1) == "scalar" or len(values) == 1:
            slews = [0.0]
        elif rise.group(1) in templates:
            slews = templates[rise.group(1)]
        else:
            raise Unreadable(f"{path}: no template {rise.group(1)}")
        if len(slews) != len(values):
            raise Unreadable(f"{path}: {kind.group(1)} holds {len(values)} values on {len(slews)} slews")
        found[kind.group(1)] = (slews, values)
    missing = [arc for arc in ARCS if arc not in found]
    if missing:
        raise Unreadable(f"{path}: no {' or '.join(missing)} on clk")
    return found


def at_slew(table, slew):
    slews, values = table
    if len(slews) == 1:
        return values[0]
    for (s0, v0), (s1, v1) in zip(zip(slews, values), zip(slews[1:], values[1:])):
        if slew <= s1 or s1 == slews[-1]:
            return v0 + (v1 - v0) * (slew - s0) / (s1 - s0)
    return values[-1]


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    found = {}
    for corner in CORNERS:
        name = f"clock_arrival_clk_func_{corner}_ns"
        if name not in figures:
            raise Unreadable(f"{path}: no figure {name}")
        found[corner] = float(figures[name]) * 1000.0
    return found


def read_sinks(path):
    """Count, mean, least and greatest register arrival in ps, or None."""
    if not os.path.exists(path):
        return None
    arrivals = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4 and fields[1] == "clk":
                arrivals.append(float(fields[3]) * 1000.0)
    if not arrivals:
        raise Unreadable(f"{path}: no register arrivals of clk")
    return len(arrivals), sum(arrivals) / len(arrivals), min(arrivals), max(arrivals)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/trf_bank/views")
    parser.add_argument("--signoff", default="build/signoff/trf_bank")
    parser.add_argument("--slews", default="25,50", help="input slews in ps besides the first index")
    args = parser.parse_args()

    try:
        extra = [float(value) for value in args.slews.split(",") if value]
        figures = read_figures(os.path.join(args.signoff, "report.json"))
        tables = []
        for corner in CORNERS:
            view = read_view(os.path.join(args.views, f"trf_bank_{corner}.lib"))
            sinks = read_sinks(os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"))
            tables.append((corner, view, sinks))
    except (OSError, ValueError, Unreadable) as error:
        print(f"bank_insertion: cannot run: {error}")
        return 2

    for corner, view, sinks in tables:
        slews = [view[ARCS[0]][0][0]] + extra
        low = [at_slew(view["min_clock_tree_path"], slew) for slew in slews]
        high = [at_slew(view["max_clock_tree_path"], slew) for slew in slews]
        middle = [(a + b) / 2 for a, b in zip(low, high)]
        mean = figures[corner]
        rows = [("input slew", slews), ("view min insertion", low), ("view max insertion", high),
                ("view midpoint", middle), ("sign-off mean arrival", [mean] * len(slews)),
                ("sign-off less midpoint", [mean - value for value in middle])]

        print(f"\nbank_insertion: {corner}, clk rising, ps")
        for label, values in rows:
            print(f"  {label:<24}" + "".join(f"{value:>10.2f}" for value in values))
        if sinks:
            count, average, first, last = sinks
            print(f"  sign-off registers      {count} clock pins, {first:.2f} to {last:.2f}, "
                  f"mean {average:.2f}")
        else:
            print("  sign-off registers      no timing/func/%s/sta.tsv" % corner)
    return 0


if __name__ == "__main__":
    sys.exit(main())
