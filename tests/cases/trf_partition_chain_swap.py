#!/usr/bin/env python3
# ============================================================================
# trf_partition_chain_swap.py   two partition chains leave by crossed ports
# ============================================================================
"""Writes a copy of the top's DEF with two scan output ports swapped.

    trf_partition_chain_swap.py SOURCE.def CASE.def

scan_out[5] ends chain 5 of u_bank_0 and scan_out[42] ends chain 2 of
u_bank_5. Each port is moved to the other's net, in PINS and in NETS, so
both partition chains leave through their own top flop to the wrong port.
Exit 2 when the source does not hold both ports exactly once.
"""

import re
import sys

FIRST, SECOND = "scan_out[5]", "scan_out[42]"


def main():
    if len(sys.argv) != 3:
        print("usage: trf_partition_chain_swap.py SOURCE.def CASE.def")
        return 2
    source, case = sys.argv[1:]
    other = {FIRST: SECOND, SECOND: FIRST}
    names = "|".join(re.escape(name) for name in other)
    pin_net = re.compile(rf"^(\s*- (?:{names}) \+ NET )({names})( )")
    net_term = re.compile(rf"\( PIN ({names}) \)")
    found = {"pins": 0, "nets": 0}
    section = None
    try:
        with open(source) as reader, open(case, "w") as writer:
            for line in reader:
                if re.match(r"^(PINS|NETS) \d+ ;", line):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                elif section == "PINS" and pin_net.match(line):
                    line = pin_net.sub(lambda m: m.group(1) + other[m.group(2)] + m.group(3), line)
                    found["pins"] += 1
                elif section == "NETS" and net_term.search(line):
                    line = net_term.sub(lambda m: f"( PIN {other[m.group(1)]} )", line)
                    found["nets"] += 1
                writer.write(line)
    except OSError as error:
        print(f"trf_partition_chain_swap: cannot run: {error}")
        return 2
    if found != {"pins": 2, "nets": 2}:
        print(f"trf_partition_chain_swap: cannot run: {source} holds {found['pins']} port and "
              f"{found['nets']} net lines of {FIRST} and {SECOND}, not 2 and 2")
        return 2
    print(f"trf_partition_chain_swap: {FIRST} and {SECOND} swapped in {case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
