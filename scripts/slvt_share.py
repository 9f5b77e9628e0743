#!/usr/bin/env python3
# ============================================================================
# slvt_share.py            SLVT share of the cells of a level
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(text):
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*- \S+ (\S+)", body.group(1), re.M)


def masters_of_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    counts = Counter()
    for path in args.files:
        try:
            with open(path) as handle:
                text = handle.read()
            masters = masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text)
        except (OSError, ValueError) as error:
            print(f"slvt_share: cannot read {path}: {error}")
            return 2
        for master in masters:
            if PHYSICAL.match(master):
                continue
            match = FLAVOUR.search(master)
            if match:
                counts[NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print("slvt_share: no ASAP7 cell found")
        return 2
    share = 100.0 * counts["SLVT"] / total
    print("slvt_share: " + ", ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT"))
          + f", SLVT {share:.1f}% of {total} cells (limit {args.max:g}%)")
    if share > args.max:
        print("slvt_share: FAIL SLVT share over the limit")
        return 1
    print("slvt_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
