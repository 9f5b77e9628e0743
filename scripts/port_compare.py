#!/usr/bin/env python3
# ============================================================================
# port_compare.py          port-input setup paths of two timing views
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
def columns(header):
    ends = [header.index(word) + len(word) for word in ("Cap", "Slew", "Delay", "Time")]
    return ends


def number(text):
    text = text.strip()
    return float(text) if text else None


def parse_paths(report):
    paths = []
    text = Path(report).read_text()
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = None
        for line in lines:
            if line.startswith("Endpoint: "):
                end = line.split()[1]
                break
        header = next(line for line in lines if "Description" in line and "Delay" in line)
        ends = columns(header)
        rows = []
        for line in lines[lines.index(header) + 2:]:
            if line.startswith("---"):
                continue
            if "slack" in line:
                slack = float(line.split()[0])
                break
            cap = number(line[:ends[0]])
            slew = number(line[ends[0]:ends[1]])
            delay = number(line[ends[1]:ends[2]])
            time = number(line[ends[2]:ends[3]])
            description = line[ends[3]:].strip()
            rows.append((cap, slew, delay, time, description))
        paths.append(split_path(start, end, slack, rows))
    return paths


def split_path(start, end, slack, rows):
    path = {"start": start, "end": end, "slack": slack, "stages": [],
            "wires": 0.0, "cells": 0.0, "reference": 0.0}
    phase = "launch"
    previous_time = 0.0
    for cap, slew, delay, time, description in rows:
        words = description.lstrip("^v ").strip()
        if phase == "launch":
            if "input external delay" in description:
                path["reference"] = previous_time
                path["external"] = delay
                phase = "data"
            elif time is not None:
                previous_time = time
            continue
        if phase == "data":
            if "data arrival time" in description:
                path["arrival"] = time
                phase = "capture"
                continue
            if description.endswith("(net)"):
                path["stages"].append(("net", words.split()[0], cap, slew, delay))
                continue
            if "(in)" in description:
                path["port"] = delay
                path["port_slew"] = slew
                path["port_cap"] = cap
                path["stages"].append(("port", words.split()[0], cap, slew, delay))
                continue
            kind = "cell" if cap is not None else "wire"
            path[kind + "s"] += delay
            master = re.search(r"\((\S+)\)$", words)
            path["stages"].append((kind, words.split()[0], cap, slew, delay, master.group(1) if master else ""))
            continue
        if phase == "capture":
            if "clock clk (rise edge)" in description or "clock aclk (rise edge)" in description:
                path["period"] = time
            elif "clock uncertainty" in description:
                path["uncertainty"] = delay
            elif "clock reconvergence pessimism" in description:
                path["crpr"] = delay
            elif "library setup time" in description:
                path["setup"] = delay
            elif "data required time" in description:
                path["required"] = time
                phase = "done"
            elif time is not None and description.endswith(")") and "/" in words:
                path["capture"] = time - path.get("period", 0.0)
    return path


def worst(paths, count, start=None):
    chosen = [path for path in paths if start is None or path["start"] == start]
    return sorted(chosen, key=lambda path: path["slack"])[:count]


# ----------------------------------------------------------------------------
# Clock facts, places and the cone
# ----------------------------------------------------------------------------
def clock_facts(folder):
    facts = {"references": {}}
    for line in (Path(folder) / "clock.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "mean":
            facts["mean"] = float(words[1])
        elif words[0] == "pick":
            facts["pick"] = (words[1], *words[2:5])
        elif words[0] == "reference":
            facts["references"][words[1]] = words[2:5]
    return facts


def places(folder, endpoint):
    found = []
    for line in (Path(folder) / "places.txt").read_text().splitlines():
        words = line.split()
        if words[0] == endpoint:
            found.append((words[1], float(words[2]), float(words[3])))
    return found


def cone(folder, port="st_ready"):
    cells = []
    registers = []
    for line in (Path(folder) / f"cone_{port}.txt").read_text().splitlines():
        kind, name, master, pin, x, y = line.replace("\\", "").split()
        (registers if kind == "register" else cells).append((name, master, pin, float(x), float(y)))
    return cells, registers


def is_buffer(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------
def spef_nets(path, wanted):
    names = {}
    found = {}
    target = None
    in_res = False
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                target = name if name in wanted else None
                if target:
                    found[target] = [float(words[2]), 0.0]
                in_res = False
                continue
            if target is None:
                if line.startswith("*") and line[1].isdigit():
                    key, _, name = line.strip().partition(" ")
                    name = name.replace("\\", "")
                    if name in wanted:
                        names[key] = name
                continue
            if line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                target = None
                in_res = False
            elif in_res and line.strip() and not line.startswith("*"):
                found[target][1] += float(line.split()[-1])
    return found


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
FIELDS = [("reference", -1), ("external", -1), ("port", -1), ("wires", -1), ("cells", -1),
          ("capture", 1), ("uncertainty", 1), ("crpr", 1), ("setup", 1)]


def component_table(left, right, names, count, by_rank=False):
    by_end = {path["end"]: path for path in right}
    if by_rank:
        by_end = {path["end"]: other for path, other in zip(left, right)}
    header = ("endpoint", "slack L", "slack R", "d slack", "ref", "port", "wires",
              "cells", "capture", "unc", "crpr", "setup", "rest", "same pins")
    print("  ".join(f"{word:>8}" if index else f"{word:<36}" for index, word in enumerate(header)))
    print("-" * 170)
    rows = 0
    for path in left:
        other = by_end.get(path["end"])
        if other is None:
            print(f"{path['end']:<36}  {path['slack']:8.2f}  not among the other view's paths")
            continue
        shares = {}
        for field, sign in FIELDS:
            shares[field] = sign * (path.get(field, 0.0) - other.get(field, 0.0))
        delta = path["slack"] - other["slack"]
        rest = delta - sum(shares.values())
        same = [stage[1] for stage in path["stages"]] == [stage[1] for stage in other["stages"]]
        label = path["end"] if not by_rank else f"{path['end']} / {other['end']}"
        print(f"{label:<36}  {path['slack']:8.2f}  {other['slack']:8.2f}  {delta:8.2f}  "
              + "  ".join(f"{shares[field]:8.2f}" for field in
                          ("reference", "port", "wires", "cells", "capture", "uncertainty", "crpr", "setup"))
              + f"  {rest:8.2f}  {'yes' if same else 'no':>8}")
        rows += 1
        if rows >= count:
            break
    print(f"\nColumns after d slack give each component's share of {names[0]} minus {names[1]}, in ps of slack.")


def stage_table(left, right, names):
    print(f"Stages of the worst common path, {names[0]} against {names[1]}, ps")
    right_stages = {(stage[0], stage[1]): stage for stage in right["stages"]}
    print(f"{'kind':<5} {'pin or net':<44} {'slew L':>8} {'slew R':>8} {'delay L':>8} {'delay R':>8} "
          f"{'d delay':>8} {'cap L':>8} {'cap R':>8}")
    for stage in left["stages"]:
        other = right_stages.get((stage[0], stage[1]))
        if stage[0] == "net":
            continue
        def show(value):
            return f"{value:8.2f}" if value is not None else "        "
        if other is None:
            print(f"{stage[0]:<5} {stage[1]:<44} {show(stage[3])} {'--':>8} {show(stage[4])}")
            continue
        print(f"{stage[0]:<5} {stage[1]:<44} {show(stage[3])} {show(other[3])} {show(stage[4])} "
              f"{show(other[4])} {show((stage[4] or 0) - (other[4] or 0))} {show(stage[2])} {show(other[2])}")


def stage_list(path, label):
    print(f"Stages of {path['start']} to {path['end']} in {label}, ps")
    total = 0.0
    for stage in path["stages"]:
        if stage[0] == "net":
            continue
        total += stage[4] or 0.0
        cap = f"{stage[2]:7.2f}" if stage[2] is not None else "       "
        master = stage[5] if len(stage) > 5 else ""
        print(f"  {stage[0]:<5} {stage[1]:<44} {master:<22} {cap} {stage[3]:7.2f} {stage[4]:7.2f} {total:8.2f}")


def place_table(folder, endpoint, label):
    points = places(folder, endpoint)
    if not points:
        print(f"  {label}: no places for {endpoint}")
        return
    print(f"Places along the worst path in {label}, um")
    origin = points[0]
    previous = origin
    seen = set()
    for name, x, y in points:
        instance = name.rsplit("/", 1)[0]
        if instance in seen:
            continue
        seen.add(instance)
        step = abs(x - previous[1]) + abs(y - previous[2])
        print(f"  {name:<46} {x:9.3f} {y:9.3f}  step {step:7.1f}  from pin {abs(x - origin[1]) + abs(y - origin[2]):7.1f}")
        previous = (name, x, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("left")
    parser.add_argument("right")
    parser.add_argument("--names", nargs=2, default=("left", "right"))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--start", default=None)
    parser.add_argument("--spef", nargs=2, default=None)
    parser.add_argument("--by-rank", action="store_true")
    parser.add_argument("--first-nets", type=int, default=6)
    options = parser.parse_args()

    for folder in (options.left, options.right):
        for name in ("paths.rpt", "paths_nets.rpt", "clock.txt", "places.txt"):
            if not (Path(folder) / name).is_file():
                print(f"port_compare: FAIL, no {Path(folder) / name}")
                return 1

    left_all = parse_paths(Path(options.left) / "paths.rpt")
    right_all = parse_paths(Path(options.right) / "paths.rpt")
    left = worst(left_all, options.count, options.start)
    right = worst(right_all, 10 * options.count, options.start)
    if not left or not right:
        print("port_compare: FAIL, no port-input paths to compare")
        return 1

    print(f"== Worst {options.count} port-input setup paths of {options.names[0]}, against {options.names[1]}\n")
    component_table(left, right, options.names, options.count, options.by_rank)

    print(f"\n== Worst {options.count} of {options.names[1]}\n")
    for path in worst(right_all, options.count, options.start):
        print(f"  {path['start']:<12} {path['end']:<40} {path['slack']:8.2f}")

    print("\n== Budget reference and mean clock arrival at SS, ps (early, late, mid)\n")
    for folder, name in zip((options.left, options.right), options.names):
        facts = clock_facts(folder)
        print(f"  {name}: mean {facts['mean']:.2f}, pick {facts['pick'][0]} {' '.join(facts['pick'][1:])}")
        for pin, times in facts["references"].items():
            print(f"  {name}: {pin} {' '.join(times)}")

    by_end = {path["end"]: path for path in right_all}
    common = next((path for path in left if path["end"] in by_end), None)
    if options.by_rank:
        by_end = {left[0]["end"]: right[0]}
        common = left[0]
    if common is not None:
        print()
        other = by_end[common["end"]]
        if [stage[1] for stage in common["stages"]] == [stage[1] for stage in other["stages"]]:
            stage_table(common, other, options.names)
        else:
            stage_list(common, options.names[0])
            print()
            stage_list(other, options.names[1])
        print()
        for folder, name, path in zip((options.left, options.right), options.names, (common, by_end[common["end"]])):
            place_table(folder, path["end"], name)

        if options.spef:
            nets_path = Path(options.left) / "paths_nets.rpt"
            nets = [stage[1] for stage in next(path for path in parse_paths(nets_path)
                                              if path["end"] == common["end"])["stages"] if stage[0] == "net"]
            nets = nets[:options.first_nets]
            print(f"\n== First nets of the path in the two parasitics files, total cap fF, resistance ohm\n")
            totals = [spef_nets(spef, set(nets)) for spef in options.spef]
            for net in nets:
                row = []
                for found in totals:
                    cap, resistance = found.get(net, (math.nan, math.nan))
                    row.append(f"{cap * 1000:9.3f} {resistance:9.1f}")
                print(f"  {net:<28} " + "   ".join(row))

    print("\n== st_ready cone\n")
    for folder, name in zip((options.left, options.right), options.names):
        cells, registers = cone(folder)
        buffers = sum(1 for cell in cells if is_buffer(cell[1]))
        print(f"  {name}: {len(cells)} cells ({buffers} buffers or inverters, {len(cells) - buffers} logic), "
              f"{len(registers)} register pins")
    left_regs = {(name, pin) for name, _, pin, _, _ in cone(options.left)[1]}
    right_regs = {(name, pin) for name, _, pin, _, _ in cone(options.right)[1]}
    print(f"  register pins in both {len(left_regs & right_regs)}, only {options.names[0]} "
          f"{len(left_regs - right_regs)}, only {options.names[1]} {len(right_regs - left_regs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
