#!/usr/bin/env python3
# ============================================================================
# handoff_summary.py       files, times and clock figures of the views
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bank_insertion import Unreadable, at_slew, group_body, numbers  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "aclk")
ARCS = ("min_clock_tree_path", "max_clock_tree_path")
FILES = (["trf.gds", "trf.lef", "trf.v", "trf_bank.v", "trf_pins.csv"]
         + [f"trf_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
         + [f"trf_{mode}.sdc" for mode in MODES])
SUPPLIES = ("VDD", "VSS")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_view(path):
    """Signal pin count, {clock: {arc: table}} and {clock: minimum period} in ps."""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
    if not unit:
        raise Unreadable(f"{path}: no time_unit")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', group_body(text, match.end()))
        if index:
            templates[match.group(1)] = [value * scale for value in numbers(index.group(1))]

    signals = [name for name in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text) if name not in SUPPLIES]
    trees, periods = {}, {}
    for clock in CLOCKS:
        pin = re.search(rf'\bpin\s*\(\s*"?{clock}"?\s*\)', text)
        if not pin:
            raise Unreadable(f"{path}: no pin {clock}")
        body = group_body(text, pin.end())
        for timing in re.finditer(r"timing\s*\(\s*\)", body):
            arc = group_body(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind:
                continue
            if kind.group(1) == "minimum_period":
                value = re.search(r"rise_constraint\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^)]*)\)", arc)
                if value:
                    periods[clock] = max(numbers(value.group(1))) * scale
            if kind.group(1) not in ARCS:
                continue
            rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)", arc)
            if not rise:
                raise Unreadable(f"{path}: {kind.group(1)} of {clock} has no cell_rise table")
            values = [value * scale for value in numbers(rise.group(2))]
            slews = [0.0] if len(values) == 1 else templates.get(rise.group(1))
            if not slews or len(slews) != len(values):
                raise Unreadable(f"{path}: {kind.group(1)} of {clock} does not fit template {rise.group(1)}")
            trees.setdefault(clock, {})[kind.group(1)] = (slews, values)
        missing = [arc for arc in ARCS if arc not in trees.get(clock, {})]
        if missing:
            raise Unreadable(f"{path}: no {' or '.join(missing)} on {clock}")
    return len(signals), trees, periods


def read_log(path, corner):
    """{step: seconds} and {clock: mean arrival} from a corner's session log."""
    steps, arrivals = {}, {}
    with open(path) as handle:
        for line in handle:
            step = re.match(rf"^handoff: {corner} (\w+)\s+(\d+) s$", line)
            arrival = re.match(rf"^handoff: {corner} mean arrival (\w+) (-?[\d.]+) ps$", line)
            if step:
                steps[step.group(1)] = int(step.group(2))
            elif arrival:
                arrivals[arrival.group(1)] = float(arrival.group(2))
    if not steps or set(arrivals) != set(CLOCKS):
        raise Unreadable(f"{path}: no step times or mean arrivals")
    return steps, arrivals


def read_references(path):
    """{clock: reference pins} of the port budgets in a written SDC."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\]"
                              r".*-reference_pin \[get_pins \{([^}]+)\}\]", line)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
    if set(found) != set(CLOCKS):
        raise Unreadable(f"{path}: port budgets of {', '.join(CLOCKS)} name no reference register")
    return found


def size(path):
    count = os.path.getsize(path)
    for unit, step in (("GB", 1 << 30), ("MB", 1 << 20), ("kB", 1 << 10)):
        if count >= step:
            return f"{count / step:.1f} {unit}"
    return f"{count} B"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--revision", default="")
    parser.add_argument("--layout", default="")
    parser.add_argument("--slews", default="0,25,50")
    args = parser.parse_args()

    try:
        slews = [float(value) for value in args.slews.split(",") if value]
        missing = [name for name in FILES if not os.path.isfile(os.path.join(args.dir, name))]
        if missing:
            raise Unreadable(f"missing {', '.join(missing)}")
        views = {corner: read_view(os.path.join(args.dir, f"trf_{corner}.lib")) for corner in CORNERS}
        logs = {corner: read_log(os.path.join(args.dir, "logs", f"corner_{corner}.log"), corner)
                for corner in CORNERS}
        references = {mode: read_references(os.path.join(args.dir, f"trf_{mode}.sdc")) for mode in MODES}
        with open(os.path.join(args.dir, "trf_pins.csv")) as handle:
            pins = sum(1 for line in handle if line.strip() and not line.startswith(("#", "port,")))
    except (OSError, ValueError, Unreadable) as error:
        print(f"handoff_summary: FAIL, cannot run: {error}")
        return 2

    print(f"handoff_summary: revision {args.revision or '?'}, layout {args.layout or '?'}, in {args.dir}")
    print("\nFiles")
    for name in FILES:
        print(f"  {name:<18} {size(os.path.join(args.dir, name)):>10}")

    print("\nSessions, s")
    steps = list(logs[CORNERS[0]][0])
    print("  corner " + "".join(f"{step:>12}" for step in steps) + f"{'total':>12}")
    for corner in CORNERS:
        times = logs[corner][0]
        print(f"  {corner:<6} " + "".join(f"{times.get(step, 0):>12}" for step in steps)
              + f"{sum(times.values()):>12}")

    print("\nClocks, ps (rising edge; insertion at input slews " + ", ".join(f"{s:g}" for s in slews) + ")")
    for corner in CORNERS:
        count, trees, periods = views[corner]
        arrivals = logs[corner][1]
        for clock in CLOCKS:
            low = [at_slew(trees[clock]["min_clock_tree_path"], slew) for slew in slews]
            high = [at_slew(trees[clock]["max_clock_tree_path"], slew) for slew in slews]
            period = f"{periods[clock]:.1f}" if clock in periods else "none"
            print(f"  {corner} {clock:<5} insertion min " + " / ".join(f"{v:.1f}" for v in low)
                  + ", max " + " / ".join(f"{v:.1f}" for v in high)
                  + f"; mean register arrival {arrivals[clock]:.1f}; minimum period {period}")

    print("\nPorts")
    for corner in CORNERS:
        print(f"  trf_{corner}.lib  {views[corner][0]} signal pins")
    print(f"  trf_pins.csv  {pins} signal pins")
    for mode in MODES:
        for clock in CLOCKS:
            print(f"  trf_{mode}.sdc  budgets of {clock} count from " + ", ".join(sorted(references[mode][clock])))

    counts = {views[corner][0] for corner in CORNERS} | {pins}
    if len(counts) != 1:
        print("handoff_summary: FAIL, the views and the pin order hold different numbers of pins")
        return 1
    print("handoff_summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
