#!/usr/bin/env python3
# ============================================================================
# cell_classes.py          placed cells of both levels by class
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, OrderedDict

STANDARD_CELL = "_ASAP7_75t_"
ESTIMATE = 169000
LISTED = 10

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Spare cells and revision ties go by their names first, since both hold
# tie cells and ordinary gates. They are counted apart from the logic.
SPARE_RULES = [
    ("spares", ["spare_i*"]),
    ("revision ties", ["u_regs.u_revision.*"]),
]

# Rules on the master come next, so a tie cell or a clock gate counts as
# such whatever the step that placed it named it.
MASTER_RULES = [
    ("fill", ["FILLER*"]),
    ("decap", ["DECAP*"]),
    ("taps and endcaps", ["TAPCELL*"]),
    ("ties", ["TIEHI*", "TIELO*"]),
    ("clock gates", ["ICG*"]),
]

# Synthesis names its gates _N_ and keeps the RTL name of a register with
# the cell type after a dollar sign. This is tried before the names below,
# so that a register such as output_valid is not taken for a port buffer.
SYNTHESIS = re.compile(r"^_\d+_$|\$")

NAME_RULES = [
    ("taps and endcaps", ["TAP_*", "PHY_*"]),
    ("ties", ["tie*"]),
    ("clock tree", ["clkbuf_*", "clkload*", "clk_trunk*", "clk_tap*", "clk_delay*",
                    "aclk_trunk*", "aclk_tap*"]),
    ("hold buffers", ["hold[0-9]*"]),
    ("repair buffers", ["rebuffer[0-9]*", "load_slew[0-9]*", "max_length[0-9]*",
                        "split[0-9]*", "place[0-9]*", "wire[0-9]*",
                        "input[0-9]*", "output[0-9]*"]),
    ("repair logic", ["remap[0-9]*", "clone[0-9]*"]),
    ("scan and port drivers", ["scan_out_buffer_*", "port_driver_*"]),
]

ROWS = ["synthesis", "clock tree", "clock gates", "repair buffers",
        "repair logic", "scan and port drivers", "hold buffers",
        "taps and endcaps", "ties", "other", "spares", "revision ties",
        "fill", "decap", "macros"]
LOGIC = ["synthesis", "clock tree", "clock gates", "repair buffers",
         "repair logic", "scan and port drivers", "hold buffers", "ties",
         "other"]
PHYSICAL = ["taps and endcaps"]
SPARE = ["spares", "revision ties"]
FILL = ["fill", "decap"]


class DefError(Exception):
    pass


def classify(name, master):
    if STANDARD_CELL not in master:
        return "macros"
    for label, patterns in SPARE_RULES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    for label, patterns in MASTER_RULES:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            return label
    if SYNTHESIS.search(name):
        return "synthesis"
    for label, patterns in NAME_RULES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "other"


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Return the design name, the declared count and (name, master, status)."""
    if not os.path.isfile(path):
        raise DefError(f"no file {path}")
    design = None
    declared = None
    components = []
    statement = []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise DefError(f"{path}: unreadable COMPONENTS line: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise DefError(f"{path}: unparsed component: {' '.join(statement)[:120]}")
            status = "UNPLACED"
            for keyword in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                if keyword in statement[3:]:
                    status = keyword
                    break
            components.append((unescape(statement[1]), statement[2], status))
            statement = []
        else:
            raise DefError(f"{path}: no END COMPONENTS")
    if design is None or declared is None:
        raise DefError(f"{path}: no DESIGN or COMPONENTS section")
    if declared != len(components):
        raise DefError(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


def count(path):
    design, components = read_def(path)
    counts = Counter()
    others = []
    unplaced = 0
    masters = Counter()
    for name, master, status in components:
        if status == "UNPLACED":
            unplaced += 1
            continue
        label = classify(name, master)
        counts[label] += 1
        if label == "other" and len(others) < LISTED:
            others.append(f"{name} ({master})")
        if label == "macros":
            masters[master] += 1
    if sum(counts.values()) + unplaced != len(components):
        raise DefError(f"{path}: classes do not add up to the components")
    return {"design": design, "counts": counts, "others": others,
            "unplaced": unplaced, "macro_masters": masters,
            "components": len(components)}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def total(counts, labels):
    return sum(counts[label] for label in labels)


def print_table(title, stages, columns):
    print(title)
    width = max(len(row) for row in ROWS + ["standard cells with fill"]) + 2
    rule = "-" * width + "  " + "  ".join("-" * 10 for _ in stages)
    print(rule)
    print(f"{'class':<{width}}  " + "  ".join(f"{stage:>10}" for stage in stages))
    print(rule)
    for row in ROWS:
        print(f"{row:<{width}}  " + "  ".join(f"{counts[row]:>10,}" for counts in columns))
    print(rule)
    summaries = [
        ("logic cells", LOGIC),
        ("spares and revision ties", SPARE),
        ("standard cells", LOGIC + PHYSICAL + SPARE),
        ("standard cells with fill", LOGIC + PHYSICAL + SPARE + FILL),
    ]
    for label, labels in summaries:
        print(f"{label:<{width}}  " + "  ".join(f"{total(counts, labels):>10,}" for counts in columns))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="placed cells by class")
    parser.add_argument("--top", required=True, help="results folder of the top")
    parser.add_argument("--partition", required=True, help="results folder of the partition")
    parser.add_argument("--stage", action="append", help="stage name, 6_final by default")
    args = parser.parse_args()
    stages = args.stage or ["6_final"]

    levels = OrderedDict()
    try:
        for folder in (args.partition, args.top):
            for stage in stages:
                result = count(os.path.join(folder, f"{stage}.def"))
                levels.setdefault(folder, OrderedDict())[stage] = result
    except DefError as error:
        print(f"cell_classes: FAIL, cannot run: {error}")
        return 2

    # table per level
    for folder, results in levels.items():
        design = next(iter(results.values()))["design"]
        print_table(f"{design} ({folder})", stages, [results[s]["counts"] for s in stages])
        for stage in stages:
            result = results[stage]
            macros = ", ".join(f"{number} {master}" for master, number in sorted(result["macro_masters"].items()))
            print(f"  {stage}: {result['components']:,} components, macros {macros or 'none'}")
            if result["unplaced"]:
                print(f"  {stage}: {result['unplaced']:,} unplaced components not counted")
            if result["others"]:
                print(f"  {stage}: other: " + ", ".join(result["others"]))
        print()

    # all levels
    partition = levels[args.partition]
    top = levels[args.top]
    columns = []
    for stage in stages:
        name = partition[stage]["design"]
        copies = top[stage]["macro_masters"].get(name, 0)
        if copies == 0:
            print(f"cell_classes: FAIL, cannot run: {stage} of the top holds no {name}")
            return 2
        combined = Counter()
        for label, value in top[stage]["counts"].items():
            combined[label] += value
        for label, value in partition[stage]["counts"].items():
            combined[label] += copies * value
        combined["macros"] -= copies
        columns.append(combined)
    print_table(f"All levels, {name} counted {copies} times, its instances "
                f"left out of the macros", stages, columns)
    for stage, combined in zip(stages, columns):
        logic = total(combined, LOGIC)
        spare = total(combined, SPARE)
        standard = total(combined, LOGIC + PHYSICAL + SPARE)
        filled = total(combined, LOGIC + PHYSICAL + SPARE + FILL)
        print(f"cell_classes {stage}: {standard:,} standard cells without fill and decap "
              f"({logic:,} logic cells without taps, endcaps, spares and revision ties; "
              f"{combined['spares']:,} spares, {combined['revision ties']:,} revision ties), "
              f"{filled:,} with fill and decap, "
              f"against the estimate of {ESTIMATE:,} "
              f"({100.0 * standard / ESTIMATE:.0f}%, {100.0 * logic / ESTIMATE:.0f}% for the logic cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
