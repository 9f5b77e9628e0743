#!/usr/bin/env python3
# ============================================================================
# workload_trace.py        lost cycles of the workload run by cause
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STREAMS = ["load", "store", "operand", "result"]
WRITERS = {0, 3}

WINDOW = re.compile(r"^workload: \d+ rows, window cycles (\d+) to (\d+), (\d+) rows in it$", re.M)
BY_STREAM = re.compile(r"^workload: rows in the window by stream: load (\d+), store (\d+), "
                       r"operand (\d+), result (\d+)$", re.M)
FIGURE = re.compile(r"^FIGURE row_moves_per_cycle (\d+\.\d+)$", re.M)
SEED = re.compile(r"_(\d+)\.log$")

# Causes as reported, with the side of the design that they fall on.
CAUSES = [
    ("moved", "moved"),
    ("source or sink", "outside"),
    ("source or sink, row also waits", "outside"),
    ("row waits, read after write", "design"),
    ("row waits, write after read", "design"),
    ("row waits, write after write", "design"),
    ("op waits on an earlier op", "design"),
    ("op start", "design"),
    ("no op in queue", "design"),
    ("bank full", "design"),
    ("bank given to the other stream", "design"),
]
RESOURCE = ["load source not offering", "store sink not ready", "engine full", "no result from engine"]


def classify(stream, code):
    if code == "I":
        return "moved"
    if code == "S":
        return "op start"
    if code == "W":
        return "op waits on an earlier op"
    if code == "N":
        return "no op in queue"
    if code == "R":
        return "source or sink"
    if code == "R+":
        return "source or sink, row also waits"
    if code == "F":
        return "bank full"
    if code == "D":
        return "bank given to the other stream"
    if code.startswith("C") and len(code) >= 2:
        other = int(code[1])
        if stream in WRITERS and other in WRITERS:
            return "row waits, write after write"
        if stream in WRITERS:
            return "row waits, write after read"
        return "row waits, read after write"
    return None


def count_run(log, trace):
    text = Path(log).read_text()
    window = WINDOW.search(text)
    by_stream = BY_STREAM.search(text)
    figure = FIGURE.search(text)
    if not window or not by_stream or not figure or "BENCH PASS" not in text:
        raise ValueError(f"{log}: no window, figure or BENCH PASS")
    start, end, rows = (int(value) for value in window.groups())
    bench_rows = [int(value) for value in by_stream.groups()]
    counts = [Counter() for _ in STREAMS]
    waited_on = [Counter() for _ in STREAMS]
    moves = [0, 0, 0, 0]
    seen = set()
    for number, line in enumerate(Path(trace).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{trace}:{number}: unparsed line '{line}'")
        cycle = int(words[0])
        if cycle <= start or cycle > end:
            continue
        if cycle in seen:
            raise ValueError(f"{trace}:{number}: cycle {cycle} twice")
        seen.add(cycle)
        bits = words[1]
        for stream in range(4):
            moves[stream] += bits[3 - stream] == "1"
            code = words[2 + stream]
            cause = classify(stream, code)
            if cause is None:
                raise ValueError(f"{trace}:{number}: {STREAMS[stream]} cycle {cycle} has no cause ('{code}')")
            counts[stream][cause] += 1
            if code.startswith("C"):
                for other in code[1:]:
                    waited_on[stream][STREAMS[int(other)]] += 1
    cycles = end - start
    if len(seen) != cycles:
        raise ValueError(f"{trace}: {len(seen)} cycles traced in a window of {cycles}")
    if moves != bench_rows:
        raise ValueError(f"{trace}: port moves {moves} against the bench's {bench_rows}")
    for stream in range(4):
        issued = counts[stream]["moved"]
        if abs(issued - moves[stream]) > 8:
            raise ValueError(f"{trace}: {STREAMS[stream]} issued {issued} rows against {moves[stream]} moves")
        if sum(counts[stream].values()) != cycles:
            raise ValueError(f"{trace}: {STREAMS[stream]} causes do not add up to {cycles} cycles")
    return {
        "cycles": cycles,
        "rows": rows,
        "figure": float(figure.group(1)),
        "moves": moves,
        "counts": counts,
        "waited_on": waited_on,
    }


def share(value, cycles):
    return f"{value:5d} {100.0 * value / cycles:5.1f}%"


def report(runs):
    lines = []
    seeds = sorted(runs)
    ordered = sorted(seeds, key=lambda seed: runs[seed]["figure"])
    mean = sum(runs[seed]["figure"] for seed in seeds) / len(seeds)
    lines.append(f"seeds {seeds[0]} to {seeds[-1]}, mean figure {mean:.3f}")
    lines.append("lowest: " + ", ".join(f"{seed} {runs[seed]['figure']:.3f}" for seed in ordered[:5]))
    lines.append("highest: " + ", ".join(f"{seed} {runs[seed]['figure']:.3f}" for seed in ordered[-5:]))
    lines.append("")
    groups = [("lowest five", ordered[:5]), ("highest five", ordered[-5:]), ("all seeds", seeds)]
    for title, members in groups:
        cycles = sum(runs[seed]["cycles"] for seed in members)
        lines.append(f"{title}: {len(members)} runs, {cycles} window cycles, "
                     f"figure {sum(runs[seed]['figure'] for seed in members) / len(members):.3f}")
        header = f"  {'cause':34s}" + "".join(f"{name:>14s}" for name in STREAMS)
        lines.append(header)
        for cause, side in CAUSES:
            row = f"  {cause:34s}"
            for stream in range(4):
                value = sum(runs[seed]["counts"][stream][cause] for seed in members)
                row += f"  {share(value, cycles)}"
            lines.append(row)
        design = [sum(runs[seed]["counts"][stream][cause] for seed in members for cause, side in CAUSES
                      if side == "design") for stream in range(4)]
        outside = [sum(runs[seed]["counts"][stream][cause] for seed in members for cause, side in CAUSES
                       if side == "outside") for stream in range(4)]
        lines.append(f"  {'lost, design side':34s}" + "".join(f"  {share(value, cycles)}" for value in design))
        lines.append(f"  {'lost, source or sink':34s}" + "".join(f"  {share(value, cycles)}" for value in outside))
        lost = sum(design) + sum(outside)
        lines.append(f"  lost slots {lost} of {4 * cycles}, design side {sum(design)} "
                     f"({100.0 * sum(design) / lost:.1f}% of the loss)")
        waits = Counter()
        for seed in members:
            for stream in range(4):
                for other, value in runs[seed]["waited_on"][stream].items():
                    waits[f"{STREAMS[stream]} on {other}"] += value
        if waits:
            lines.append("  row waits by pair: " + ", ".join(f"{pair} {value}" for pair, value in
                                                           sorted(waits.items(), key=lambda item: -item[1])))
        lines.append("")
    lines.append("per seed: figure, then each stream's lost cycles as design side / source or sink")
    for seed in seeds:
        run = runs[seed]
        parts = []
        for stream in range(4):
            design = sum(run["counts"][stream][cause] for cause, side in CAUSES if side == "design")
            outside = sum(run["counts"][stream][cause] for cause, side in CAUSES if side == "outside")
            parts.append(f"{STREAMS[stream]} {design}/{outside}")
        lines.append(f"  seed {seed:3d}  {run['figure']:.3f}  {run['cycles']:5d} cycles  " + "  ".join(parts))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LOG:TRACE")
    parser.add_argument("--table")
    args = parser.parse_args()
    runs = {}
    for pair in args.runs:
        log, _, trace = pair.partition(":")
        seed = SEED.search(log)
        if not seed or not trace:
            print(f"workload_trace: FAIL, cannot run: '{pair}' is not LOG_SEED.log:TRACE")
            return 2
        try:
            runs[int(seed.group(1))] = count_run(log, trace)
        except (OSError, ValueError) as error:
            print(f"workload_trace: FAIL, cannot run: {error}")
            return 2
    text = report(runs)
    print(text)
    if args.table:
        Path(args.table).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
