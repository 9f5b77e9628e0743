#!/usr/bin/env python3
# ============================================================================
# buffer_hold_summary.py   hold endpoints and partition pin arrivals
# ============================================================================

import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict

UNCERTAINTY = 8.0
MARGIN = {"partition": 15.0, "top": 10.0}


class SummaryError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise SummaryError(f"no file {path}")
    means = {}
    clocks = {}
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "mean":
                means[words[1]] = float(words[2])
            elif words[0] == "clock":
                clocks[words[1]] = (float(words[2]), float(words[3]))
            elif header is None:
                header = words
            else:
                rows.append(dict(zip(header, words)))
    return means, clocks, rows


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(int(share * len(ordered)), len(ordered) - 1)]


def median(values):
    return statistics.median(values) if values else float("nan")


# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------
def endpoint_terms(row):
    slack = number(row["slack"])
    if slack is None:
        return None
    arrival = number(row["arrival"])
    capture = number(row["capture"])
    crpr = number(row["crpr"])
    hold_cells = number(row["hold_cells"])
    launch = number(row["launch_early"])
    if launch is None:
        launch = number(row["first_arrival"])
    return {"slack": slack, "hold_cells": hold_cells, "hold_time": number(row["hold_time"]),
            "clock": capture + crpr - launch, "crpr": crpr,
            "path": arrival - hold_cells - launch,
            "capture_late": number(row["capture_late"]), "launch_late": number(row["launch_late"])}


def hold_tables(folder, level, trees):
    means, _, rows = read_table(os.path.join(folder, f"{level}_hold_paths.tsv"))
    gates = {}
    with open(os.path.join(folder, f"{level}_6_final_hold_endpoints.tsv")) as handle:
        handle.readline()
        for line in handle:
            pin, group, launch, capture_gate, launch_gate = line.rstrip("\n").split("\t")
            gates[pin] = (capture_gate, launch_gate)

    margin = MARGIN[level]
    groups = defaultdict(list)
    for row in rows:
        terms = endpoint_terms(row)
        if terms is None:
            continue
        terms["pin"] = row["pin"]
        terms["port"] = "/" not in row["start"]
        groups[row["group"]].append(terms)

    buffers = next(result["hold"] for result in trees if result["level"] == level and result["stage"] == "6_final")
    print(f"\n{level}: hold endpoints at FF, margin {margin:.0f} ps, mean register clock arrival "
          + ", ".join(f"{clock} {mean:.1f} ps" for clock, mean in means.items()))
    print("Medians in ps. clock = capture late + CRPR - launch early (port: its reference arrival);"
          " path = launch to endpoint less the hold cells; need = clock + hold + 8 + margin - path;"
          " no margin counts the ends that need buffers with a margin of 0.")
    print(f"{'endpoint group':<28}{'buffers':>8}{'ends':>7}{'slack':>7}{'hold cells':>11}{'clock':>7}"
          f"{'CRPR':>7}{'hold':>6}{'path':>7}{'need':>7}{'need>0':>8}{'no margin':>10}{'port start':>11}")
    for group, items in sorted(groups.items(), key=lambda item: -len(item[1])):
        needs = [margin - (item["slack"] - item["hold_cells"]) for item in items]
        print(f"{group:<28}{buffers.get(group, 0):>8,}{len(items):>7,}"
              f"{median([i['slack'] for i in items]):>7.1f}{median([i['hold_cells'] for i in items]):>11.1f}"
              f"{median([i['clock'] for i in items]):>7.1f}{median([i['crpr'] for i in items]):>7.1f}"
              f"{median([i['hold_time'] for i in items]):>6.1f}{median([i['path'] for i in items]):>7.1f}"
              f"{median(needs):>7.1f}{sum(1 for n in needs if n > 0):>8,}{sum(1 for n in needs if n > margin):>10,}"
              f"{sum(1 for i in items if i['port']):>11,}")
    others = {group: count for group, count in buffers.items() if group not in groups}
    if others:
        print("  hold buffers with no timed endpoint: " + ", ".join(f"{g} {c}" for g, c in others.items()))

    # Scan chain neighbours by clock gate
    chain = defaultdict(list)
    for item in groups.get("scan SI", []):
        capture_gate, launch_gate = gates.get(item["pin"], ("-", "-"))
        if capture_gate == "-" and launch_gate == "-":
            kind = "neither gated"
        elif capture_gate == launch_gate:
            kind = "same gate"
        elif launch_gate == "-":
            kind = "capture gated only"
        elif capture_gate == "-":
            kind = "launch gated only"
        else:
            kind = "different gates"
        chain[kind].append(item)
    print(f"\n{level}: scan SI endpoints by the clock gates of the chain pair (medians, ps)")
    print(f"{'pair':<22}{'ends':>7}{'capture-launch late':>21}{'clock':>7}{'CRPR':>7}{'hold cells':>11}")
    for kind, items in sorted(chain.items(), key=lambda item: -len(item[1])):
        difference = [i["capture_late"] - i["launch_late"] for i in items if i["launch_late"] is not None]
        print(f"{kind:<22}{len(items):>7,}{median(difference):>21.1f}{median([i['clock'] for i in items]):>7.1f}"
              f"{median([i['crpr'] for i in items]):>7.1f}{median([i['hold_cells'] for i in items]):>11.1f}")
    return means


# ----------------------------------------------------------------------------
# Partition pins at FF
# ----------------------------------------------------------------------------
PIN_GROUPS = [("req_wr_data", r"req_wr_data\["), ("other req_wr_*", r"req_wr_"),
              ("req_rd_*", r"req_rd_"), ("rst_n", r"rst_n$"), ("scan_in", r"scan_in\["),
              ("scan_en", r"scan_en$")]


def pin_tables(folder, bank_mean):
    _, clocks, rows = read_table(os.path.join(folder, "partition_pins_FF.tsv"))
    if not clocks:
        raise SummaryError("no partition clock arrivals in partition_pins_FF.tsv")
    print(f"\nPartition input pins in the top's sign-off timing at FF. Reference per partition: the"
          f" midpoint of the early and late clock arrival at its clk pin plus the partition's own mean"
          f" register clock arrival at FF ({bank_mean:.1f} ps).")
    for bank, (early, late) in sorted(clocks.items()):
        print(f"  {bank:<10} clk early {early:7.1f} late {late:7.1f} mean register {(early + late) / 2 + bank_mean:7.1f} ps")
    groups = defaultdict(list)
    for row in rows:
        arrival = number(row["arrival"])
        bank, pin = row["pin"].split("/", 1)
        label = next((name for name, pattern in PIN_GROUPS if re.match(pattern, pin)), None)
        if label is None or arrival is None:
            continue
        early, late = clocks[bank]
        groups[label].append((arrival - ((early + late) / 2 + bank_mean), row))
    print(f"\n{'pin group':<18}{'pins':>6}{'min':>8}{'1st pct':>9}{'median':>8}  earliest pin")
    for label, _ in PIN_GROUPS:
        items = groups.get(label, [])
        if not items:
            print(f"{label:<18}{0:>6}  no timed arrival")
            continue
        values = [value for value, _ in items]
        earliest = min(items, key=lambda item: item[0])
        print(f"{label:<18}{len(items):>6}{min(values):>8.1f}{percentile(values, 0.01):>9.1f}"
              f"{median(values):>8.1f}  {earliest[1]['pin']}")
    print("\nEarliest path of each group (pin, cell, arrival in ps):")
    for label, _ in PIN_GROUPS:
        items = groups.get(label, [])
        if not items:
            continue
        value, row = min(items, key=lambda item: item[0])
        print(f"  {label}: {row['pin']} at {float(row['arrival']):.1f} ps, {value:.1f} ps from the mean,"
              f" from {row['start']}")
        previous = None
        for step in row["points"].split(" "):
            if not step:
                continue
            pin, cell, arrival = step.rsplit("@", 2)
            arrival = float(arrival)
            delta = "" if previous is None else f"+{arrival - previous:.1f}"
            print(f"      {pin:<70}{cell:<24}{arrival:>8.1f}{delta:>8}")
            previous = arrival


def main():
    parser = argparse.ArgumentParser(description="hold endpoints and partition pin arrivals")
    parser.add_argument("--out", required=True, help="folder of the trace results")
    args = parser.parse_args()
    try:
        path = os.path.join(args.out, "buffer_trees.json")
        if not os.path.isfile(path):
            raise SummaryError(f"no file {path}")
        with open(path) as handle:
            trees = json.load(handle)
        bank = hold_tables(args.out, "partition", trees)
        hold_tables(args.out, "top", trees)
        if "clk" not in bank:
            raise SummaryError("no mean clock arrival of the partition")
        pin_tables(args.out, bank["clk"])
    except SummaryError as error:
        print(f"buffer_hold_summary: FAIL, cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
