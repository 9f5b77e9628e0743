#!/usr/bin/env python3
# ============================================================================
# buffer_spacing.py        repeater spacing by layer against placed buffers
# ============================================================================

import argparse
import bisect
import glob
import gzip
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

ROUTED = ["M2", "M3", "M4", "M5", "M6", "M7"]
INPUT_SLEW = 40.0
LOADS = (11.52, 46.08)
LN9 = math.log(9.0)


# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------
def read_rc(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in words:
                continue
            r = float(words[words.index("-resistance") + 1])
            c = float(words[words.index("-capacitance") + 1])
            if words[0] == "set_layer_rc":
                layers[words[words.index("-layer") + 1]] = (r, c)
            elif "-signal" in words:
                layers["estimate"] = (r, c)
    return layers


# ----------------------------------------------------------------------------
# Liberty buffers
# ----------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE]+", text)]


def read_buffers(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"cell \((\S+?)\) \{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pin_a = re.search(r"pin \(A\) \{.*?\bcapacitance : ([0-9.]+);", body, re.S)
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                                  r"\s*values \((.*?)\);", body, re.S)
                if table:
                    slews, loads = numbers(table.group(1)), numbers(table.group(2))
                    values = numbers(table.group(3))
                    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
                    tables[kind] = (slews, loads, rows)
            if pin_a and len(tables) == 4:
                cells[name] = {"cin": float(pin_a.group(1)), "tables": tables}
    return cells


def lookup(table, slew, load):
    slews, loads, rows = table

    def between(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = between(slews, slew)
    j, v = between(loads, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def drive(cell):
    tables = cell["tables"]

    def mean(kind_a, kind_b, load):
        return (lookup(tables[kind_a], INPUT_SLEW, load) + lookup(tables[kind_b], INPUT_SLEW, load)) / 2

    low, high = LOADS
    resistance = (mean("cell_rise", "cell_fall", high) - mean("cell_rise", "cell_fall", low)) / (high - low)
    intrinsic = mean("cell_rise", "cell_fall", low) - resistance * low
    return resistance, intrinsic


def slew_out(cell, load):
    tables = cell["tables"]
    return max(lookup(tables["rise_transition"], INPUT_SLEW, load),
               lookup(tables["fall_transition"], INPUT_SLEW, load))


# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Elmore with the 50% factors of a distributed line: a segment of length L
# costs t0 + Rd (cL + Cin) + 0.38 r c L^2 + 0.69 r L Cin.
def optimal_spacing(cell, r, c):
    resistance, intrinsic = drive(cell)
    return math.sqrt((intrinsic + resistance * cell["cin"]) / (0.38 * r * c))


def delay_per_mm(cell, r, c, length):
    resistance, intrinsic = drive(cell)
    cin = cell["cin"]
    stage = intrinsic + resistance * (c * length + cin) + 0.38 * r * c * length ** 2 + 0.69 * r * length * cin
    return 1000.0 * stage / length


def slew_spacing(cell, r, c, limit):
    def far_slew(length):
        near = slew_out(cell, c * length + cell["cin"])
        wire = LN9 * r * length * (c * length / 2 + cell["cin"])
        return math.hypot(near, wire)

    low, high = 1.0, 5000.0
    if far_slew(high) <= limit:
        return high
    for _ in range(60):
        middle = (low + high) / 2
        if far_slew(middle) <= limit:
            low = middle
        else:
            high = middle
    return low


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def read_trees(path):
    trees = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["wire"] = {layer: float(row[layer]) for layer in ROUTED}
            trees.append(row)
    return trees


def group_table(label, trees, layers, cell, limit):
    groups = defaultdict(lambda: {"wire": Counter(), "repair": 0, "slew": 0, "optimal": 0, "trees": 0})
    for tree in trees:
        length = sum(tree["wire"].values())
        if length <= 0:
            continue
        r = sum(tree["wire"][layer] * layers[layer][0] for layer in ROUTED) / length
        c = sum(tree["wire"][layer] * layers[layer][1] for layer in ROUTED) / length
        group = groups[tree["group"]]
        group["wire"].update(tree["wire"])
        group["repair"] += int(tree["repair"])
        group["slew"] += int(length // slew_spacing(cell, r, c, limit))
        group["optimal"] += int(length // optimal_spacing(cell, r, c))
        group["trees"] += 1

    print(f"\n{label}: repair buffers against the spacing of each tree's own layers ({cell['name']})")
    print(f"{'group':<24}{'wire mm':>9}{'M2-M3 %':>9}{'M6-M7 %':>9}{'placed':>8}{'um/buf':>8}"
          f"{'slew':>7}{'optimal':>9}{'placed/opt':>11}")
    rows = sorted(groups.items(), key=lambda item: -item[1]["repair"])
    totals = Counter()
    for name, group in rows:
        wire = sum(group["wire"].values())
        low = 100 * (group["wire"]["M2"] + group["wire"]["M3"]) / wire if wire else 0
        high = 100 * (group["wire"]["M6"] + group["wire"]["M7"]) / wire if wire else 0
        spacing = wire / group["repair"] if group["repair"] else float("inf")
        ratio = group["repair"] / group["optimal"] if group["optimal"] else float("inf")
        print(f"{name:<24}{wire / 1000:>9.1f}{low:>9.0f}{high:>9.0f}{group['repair']:>8,}"
              f"{spacing:>8.0f}{group['slew']:>7,}{group['optimal']:>9,}{ratio:>11.2f}")
        totals["wire"] += wire
        for key in ("repair", "slew", "optimal"):
            totals[key] += group[key]
    print(f"{'all':<24}{totals['wire'] / 1000:>9.1f}{'':>9}{'':>9}{totals['repair']:>8,}"
          f"{totals['wire'] / max(totals['repair'], 1):>8.0f}{totals['slew']:>7,}{totals['optimal']:>9,}"
          f"{totals['repair'] / max(totals['optimal'], 1):>11.2f}")


def main():
    parser = argparse.ArgumentParser(description="repeater spacing by layer")
    parser.add_argument("--trees", required=True, help="buffer_trees.json")
    parser.add_argument("--rc", required=True, help="platform setRC.tcl")
    parser.add_argument("--liberty", required=True, help="glob of the SS buffer libraries")
    parser.add_argument("--max-transition", type=float, default=320.0)
    args = parser.parse_args()

    if not os.path.isfile(args.trees) or not os.path.isfile(args.rc):
        print("buffer_spacing: FAIL, cannot run: no trees or RC file")
        return 2
    layers = read_rc(args.rc)
    if not all(layer in layers for layer in ROUTED + ["estimate"]):
        print(f"buffer_spacing: FAIL, cannot run: layers missing in {args.rc}")
        return 2
    with open(args.trees) as handle:
        results = json.load(handle)

    used = Counter()
    for result in results:
        if result["stage"] != "6_final":
            continue
        for key, count in result["masters"].items():
            kind, master = key.split("|")
            if kind != "hold" and master.startswith("BUF"):
                used[(result["level"], master)] += count
    masters = sorted({master for _, master in used})
    cells = read_buffers(sorted(glob.glob(args.liberty)), set(masters))
    missing = [master for master in masters if master not in cells]
    if missing:
        print(f"buffer_spacing: FAIL, cannot run: no Liberty for {missing}")
        return 2
    for name, cell in cells.items():
        cell["name"] = name

    # Buffers used
    print(f"Repair buffers at 6_final, SS Liberty at {INPUT_SLEW:.0f} ps input slew")
    print(f"{'master':<22}{'top':>8}{'part':>8}{'Cin fF':>8}{'Rd kohm':>9}{'t0 ps':>7}")
    for master in sorted(masters, key=lambda m: -(used[("top", m)] + used[("partition", m)])):
        resistance, intrinsic = drive(cells[master])
        print(f"{master:<22}{used[('top', master)]:>8,}{used[('partition', master)]:>8,}"
              f"{cells[master]['cin']:>8.3f}{resistance:>9.3f}{intrinsic:>7.1f}")

    # Spacing by layer
    shown = [m for m in ("BUFx2_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R",
                         "BUFx12f_ASAP7_75t_R") if m in cells] or masters[:4]
    print(f"\nDelay-optimal spacing and slew-limited spacing ({args.max_transition:.0f} ps) in um")
    print(f"{'layer':<10}{'ohm/um':>8}{'fF/um':>8}" + "".join(f"{m.split('_')[0] + ' opt':>13}{'slew':>7}" for m in shown)
          + f"{'ps/mm':>8}")
    for layer in ROUTED + ["estimate"]:
        r, c = layers[layer]
        row = f"{layer:<10}{1000 * r:>8.1f}{c:>8.3f}"
        for master in shown:
            row += f"{optimal_spacing(cells[master], r, c):>13.0f}{slew_spacing(cells[master], r, c, args.max_transition):>7.0f}"
        reference = cells[shown[min(1, len(shown) - 1)]]
        row += f"{delay_per_mm(reference, r, c, optimal_spacing(reference, r, c)):>8.0f}"
        print(row)

    # Groups
    folder = os.path.dirname(os.path.abspath(args.trees))
    for level in ("top", "partition"):
        path = os.path.join(folder, f"{level}_6_final_trees.tsv")
        if not os.path.isfile(path):
            print(f"buffer_spacing: FAIL, cannot run: no {path}")
            return 2
        common = max((m for m in masters if used[(level, m)]), key=lambda m: used[(level, m)])
        group_table(f"{level} 6_final", read_trees(path), layers, cells[common], args.max_transition)
    return 0


if __name__ == "__main__":
    sys.exit(main())
