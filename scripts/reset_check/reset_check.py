#!/usr/bin/env python3
# ============================================================================
# reset_check.py           reset bench generator and verdict
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scan_shift"))
from netlist import NetlistError, port_directions  # noqa: E402

CONTROL = re.compile(r"(valid|ready|done|busy|error|resp|corrected|uncorrectable)$|^rd_poison$")
DRIVEN  = {"clk": "clk", "aclk": "aclk", "rst_n": "rst_n", "aresetn": "aresetn"}

# First cycle in which the controls must be known. The partition registers
# rst_n once before its own registers see it, so it needs one edge more.
FIRST_CYCLE = {"trf": 1, "trf_bank": 2}


class CannotRun(Exception):
    pass


def bench(args):
    ports = None
    for path in args.source:
        text = pathlib.Path(path).read_text()
        modules = port_directions(text, path)
        if args.top in modules:
            ports = modules[args.top]
    if ports is None:
        raise CannotRun(f"no module {args.top} in {', '.join(args.source)}")
    if args.top not in FIRST_CYCLE:
        raise CannotRun(f"no reset window is defined for {args.top}")

    controls = []
    connections = []
    for port, (direction, msb, lsb) in ports.items():
        if direction == "input":
            connections.append(f"    .{port} ({DRIVEN.get(port, chr(39) + '0')})")
            continue
        connections.append(f"    .{port} ({port})")
        if CONTROL.search(port):
            width = 1 if msb is None else abs(msb - lsb) + 1
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            controls += [(bit, width) for bit in bits]
    if not controls:
        raise CannotRun(f"{args.top} has no control output")
    for required in ("clk", "rst_n"):
        if required not in ports:
            raise CannotRun(f"{args.top} has no port {required}")

    lines = [f"localparam int FIRST_CYCLE = {FIRST_CYCLE[args.top]};",
             f"localparam int CONTROLS    = {len(controls)};",
             "localparam string CONTROL_NAMES [CONTROLS] = '{"
             + ", ".join(f'"{name}"' for name, _ in controls) + "};", ""]
    for port, (direction, msb, lsb) in ports.items():
        if direction == "output":
            width = "" if msb is None else f"[{msb}:{lsb}] "
            lines.append(f"wire {width}{port};")
    lines.append("")
    lines.append(f"wire [CONTROLS-1:0] control = {{{', '.join(name for name, _ in reversed(controls))}}};")
    lines.append("")
    lines.append(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_dut.svh").write_text("\n".join(lines) + "\n")
    print(f"reset_check: {args.top}, {len(controls)} control bits from cycle {FIRST_CYCLE[args.top]}")


BENCH_LINE = re.compile(r"^reset_check: (unknown (\S+) value (\S+) in cycle (\d+)"
                        r"|end cycles (\d+) to (\d+) outputs (\d+) unknown (\d+))$")


def verdict(args):
    out = pathlib.Path(args.out)
    name = args.name
    log_path = out / "sim.log"
    status_path = out / "sim.status"
    if not log_path.exists() or not status_path.exists():
        print(f"reset_check {name}: FAIL, cannot run: the simulation did not run")
        return 2
    status = status_path.read_text().strip()

    unknown = []
    end = None
    for line in log_path.read_text(errors="replace").splitlines():
        line = line.strip()
        if not line.startswith("reset_check:"):
            continue
        match = BENCH_LINE.match(line)
        if not match:
            print(f"reset_check {name}: FAIL, cannot run: unparsed bench line: {line}")
            return 2
        if match.group(2) is not None:
            unknown.append(f"{match.group(2)} is {match.group(3)} in cycle {match.group(4)}")
        else:
            end = tuple(int(match.group(group)) for group in (5, 6, 7, 8))

    if end is None:
        print(f"reset_check {name}: FAIL, cannot run: the simulation ended without its closing line (exit {status})")
        return 2
    first, last, outputs, total = end
    facts = f"{outputs} control bits, cycles {first} to {last}"
    if total:
        for text in unknown:
            print(f"  [unknown] {text}")
        print(f"reset_check {name}: FAIL, {total} unknown {'sample' if total == 1 else 'samples'} ({facts})")
        return 1
    if status != "0":
        print(f"reset_check {name}: FAIL, cannot run: the simulator exited {status} with no unknown reported")
        return 2
    print(f"reset_check {name}: PASS ({facts})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of one level")
    commands = parser.add_subparsers(dest="command", required=True)

    bench_command = commands.add_parser("bench", help="write the level's part of the bench")
    bench_command.add_argument("--top", required=True)
    bench_command.add_argument("--source", action="append", required=True, help="file that holds the top module")
    bench_command.add_argument("--out", required=True)

    verdict_command = commands.add_parser("verdict", help="judge the simulation log")
    verdict_command.add_argument("--out", required=True)
    verdict_command.add_argument("--name", required=True)

    args = parser.parse_args()
    if args.command == "verdict":
        return verdict(args)
    try:
        bench(args)
    except (CannotRun, NetlistError, OSError) as error:
        print(f"reset_check {args.top}: FAIL, cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
