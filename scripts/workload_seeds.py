#!/usr/bin/env python3
# ============================================================================
# workload_seeds.py        dot-product workload figure over many seeds
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE row_moves_per_cycle (\d+\.\d+)$", re.M)
SEED = re.compile(r"_(\d+)\.log$")


COPIED = ("rtl/", "model/", "tb/")
B0_COPY = "build/b0/src/"


def relocate(path, sources):
    if not sources:
        return path
    if path.startswith(B0_COPY):
        path = path[len(B0_COPY):]
    if path.startswith(COPIED) or path in ("rtl", "model", "tb"):
        return f"{sources}/{path}"
    return path


def files(design, sources=None):
    data = json.loads(Path(design).read_text())
    bench = data["bench"]
    words = []
    for folder in list(data.get("inc", [])) + list(bench.get("inc", [])):
        words.append(f"+incdir+{relocate(folder, sources)}")
    for define in bench.get("defines", []):
        words.append(f"+define+{define}")
    words += [relocate(path, sources) for path in data["files"] + bench["files"]]
    return " ".join(dict.fromkeys(words))


def plusargs(design):
    data = json.loads(Path(design).read_text())
    return "\n".join(data["bench"]["plusargs"])


def verdict(name, target, logs):
    figures = {}
    for log in logs:
        seed = SEED.search(log)
        if not seed:
            print(f"workload_seeds {name}: FAIL, cannot run: {log} names no seed")
            return 2
        path = Path(log)
        text = path.read_text() if path.is_file() else ""
        found = FIGURE.findall(text)
        if not found or "BENCH PASS" not in text:
            print(f"workload_seeds {name}: FAIL, cannot run: seed {seed.group(1)} gave "
                  f"{'no figure' if not found else 'no BENCH PASS'} ({log})")
            return 2
        figures[int(seed.group(1))] = float(found[-1])
    if not figures:
        print(f"workload_seeds {name}: FAIL, cannot run: no log")
        return 2
    values = [figures[seed] for seed in sorted(figures)]
    for seed in sorted(figures):
        print(f"workload_seeds {name}: seed {seed:3d}  {figures[seed]:.3f}")
    mean = sum(values) / len(values)
    reached = sum(1 for value in values if value >= target)
    summary = (f"{len(values)} seeds, lowest {min(values):.3f}, highest {max(values):.3f}, "
               f"mean {mean:.3f}, {reached} at {target} or more")
    if round(mean, 3) >= target:
        print(f"workload_seeds {name}: PASS, {summary}")
        return 0
    print(f"workload_seeds {name}: FAIL, mean {mean:.3f} below {target}: {summary}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("files")
    one.add_argument("design")
    one.add_argument("--sources")
    runs = sub.add_parser("plusargs")
    runs.add_argument("design")
    two = sub.add_parser("verdict")
    two.add_argument("--name", required=True)
    two.add_argument("--target", type=float, required=True)
    two.add_argument("logs", nargs="*")
    args = parser.parse_args()
    if args.command == "files":
        print(files(args.design, args.sources))
        return 0
    if args.command == "plusargs":
        print(plusargs(args.design))
        return 0
    return verdict(args.name, args.target, args.logs)


if __name__ == "__main__":
    sys.exit(main())
