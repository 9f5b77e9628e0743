#!/usr/bin/env python3
# ============================================================================
# spare_reach.py           distance from placed cells to spare islands
# ============================================================================

import argparse
import fnmatch
import re
import sys

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ISLAND = re.compile(r"^spare_i(\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReachError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Units per micron, islands {index: [(x, y)]} and logic cells [(name, x, y)]."""
    units = None
    islands = {}
    cells = []
    declared = None
    seen = 0
    inside = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ReachError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.lstrip().startswith("-"):
                continue
            seen += 1
            match = COMPONENT.match(line)
            if not match:
                raise ReachError(f"{path}: unplaced or unparsed component: {line.strip()[:100]}")
            name, master, x, y = unescape(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4))
            if "_ASAP7_75t_" not in master or PHYSICAL.match(master):
                continue
            island = ISLAND.match(name)
            if island:
                islands.setdefault(int(island.group(1)), []).append((x, y))
            elif not name.startswith("u_regs.u_revision."):
                cells.append((name, x, y))
    if units is None or declared is None:
        raise ReachError(f"{path}: no UNITS or COMPONENTS section")
    if seen != declared:
        raise ReachError(f"{path}: {seen} components read, {declared} declared")
    return units, islands, cells


def main():
    parser = argparse.ArgumentParser(description="distance from placed cells to spare islands")
    parser.add_argument("--limit", type=float, required=True, help="largest reach in um")
    parser.add_argument("--group", action="append", default=[],
                        help="instance pattern whose cells are reported on their own")
    parser.add_argument("--min-islands", type=int, default=1)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        units, islands, cells = read_def(args.def_file)
    except ReachError as error:
        print(f"spare_reach: FAIL, cannot run: {error}")
        return 2
    if len(islands) < args.min_islands or not cells:
        print(f"spare_reach: FAIL, {len(islands)} islands and {len(cells)} cells in {args.def_file}")
        return 1

    centres = numpy.array([numpy.mean(places, axis=0) for _, places in sorted(islands.items())]) / units
    places = numpy.array([(x, y) for _, x, y in cells], dtype=float) / units
    nearest = numpy.empty(len(places))
    for start in range(0, len(places), 4096):
        block = places[start:start + 4096]
        distance = numpy.abs(block[:, None, :] - centres[None, :, :]).sum(axis=2)
        nearest[start:start + 4096] = distance.min(axis=1)

    failed = False
    groups = [("all cells", None)] + [(pattern, pattern) for pattern in args.group]
    for label, pattern in groups:
        chosen = [index for index, (name, _, _) in enumerate(cells)
                  if pattern is None or fnmatch.fnmatchcase(name, pattern)]
        if not chosen:
            print(f"spare_reach: FAIL, no cell matches {pattern}")
            failed = True
            continue
        values = nearest[chosen]
        worst = chosen[int(values.argmax())]
        verdict = "PASS" if values.max() <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"spare_reach {label}: {verdict}, {len(chosen):,} cells, mean {values.mean():.1f} um, "
              f"95% within {numpy.percentile(values, 95):.1f} um, worst {values.max():.1f} um "
              f"({cells[worst][0]}), limit {args.limit:.1f} um")
    print(f"spare_reach: {len(islands)} islands, {sum(len(p) for p in islands.values()):,} spare cells "
          f"in {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
