#!/usr/bin/env python3
# ============================================================================
# trf_pins_swapped.py      two west-edge handshake pins trade places
# ============================================================================
"""Writes the pins of the top's DEF with ld_valid and st_valid swapped.

    trf_pins_swapped.py SOURCE.def CASE.def

The case holds the DEF's header and PINS section only. Each of the two
ports takes the other's layer and place, so both move along the west edge
while the edge itself is unchanged. Exit 2 when the source does not hold
both ports exactly once.
"""

import re
import sys

FIRST, SECOND = "ld_valid", "st_valid"


def main():
    if len(sys.argv) != 3:
        print("usage: trf_pins_swapped.py SOURCE.def CASE.def")
        return 2
    source, case = sys.argv[1:]
    header, entries, inside = [], [], False
    try:
        with open(source) as reader:
            for line in reader:
                if not inside:
                    if re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ", line):
                        header.append(line)
                    elif re.match(r"^PINS \d+ ;", line):
                        inside = True
                    continue
                if line.startswith("END PINS"):
                    break
                if line.lstrip().startswith("- "):
                    entries.append([line])
                elif entries:
                    entries[-1].append(line)
    except OSError as error:
        print(f"trf_pins_swapped: cannot run: {error}")
        return 2

    found = {}
    for index, entry in enumerate(entries):
        name = entry[0].split()[1]
        if name in (FIRST, SECOND):
            found.setdefault(name, []).append(index)
    if sorted(found) != sorted((FIRST, SECOND)) or any(len(places) != 1 for places in found.values()):
        print(f"trf_pins_swapped: cannot run: {source} does not hold {FIRST} and {SECOND} once each")
        return 2
    first, second = found[FIRST][0], found[SECOND][0]
    entries[first], entries[second] = ([entries[first][0]] + entries[second][1:],
                                       [entries[second][0]] + entries[first][1:])

    with open(case, "w") as writer:
        writer.writelines(header)
        writer.write(f"PINS {len(entries)} ;\n")
        for entry in entries:
            writer.writelines(entry)
        writer.write("END PINS\nEND DESIGN\n")
    print(f"trf_pins_swapped: {FIRST} and {SECOND} swapped in {case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
