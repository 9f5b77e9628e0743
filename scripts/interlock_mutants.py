#!/usr/bin/env python3
# ============================================================================
# interlock_mutants.py     copies of the RTL with one interlock mutant each
# ============================================================================

import shutil
import sys
from pathlib import Path

FILE = "rtl/trf_interlock.v"
CURRENT = "                        current_valid <= (current_left & ~change) | enter;"
STALE = "                    if (current_left & change) begin"

MUTANTS = {
    "m98": (STALE,
            "                    if ((((stream == 1) && (tile == 10)) ? 1'b0 : current_left) & change) begin"),
    "m106": (CURRENT,
             "                        current_valid <= (current_left & (((stream == 2) && (tile == 2)) ? change : ~change)) | enter;"),
    "m110": (CURRENT,
             "                        current_valid <= (current_left & (((stream == 1) && (tile == 8)) ? 1'b1 : ~change)) | enter;"),
}


def main():
    if len(sys.argv) != 2:
        print("interlock_mutants: usage: interlock_mutants.py OUT")
        return 2
    out = Path(sys.argv[1])
    source = Path(FILE).read_text()
    for name, (line, mutant) in MUTANTS.items():
        if source.count(line) != 1:
            print(f"interlock_mutants: FAIL, the line of {name} is not found once in {FILE}")
            return 1
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        for tree in ("rtl", "model", "tb"):
            shutil.copytree(tree, folder / tree)
        (folder / FILE).write_text(source.replace(line, mutant))
        print(f"interlock_mutants: {name} in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
