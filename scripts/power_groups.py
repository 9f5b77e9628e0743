#!/usr/bin/env python3
# ============================================================================
# power_groups.py          sign-off power of one level by group
# ============================================================================

import argparse
import csv
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SRAM = "fakeram7_*"
TOLERANCE = 0.02

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
CLOCK_TREE = [
    ("clock trunk", ["clk_trunk*", "aclk_trunk*"]),
    ("clock taps", ["clk_tap*", "aclk_tap*"]),
    ("clock delay cells", ["clk_delay*"]),
    ("clock leaf buffers", ["clkbuf_*", "clkload*"]),
]

LOGIC = {
    "synthesis": "combinational logic",
    "repair buffers": "repair buffers",
    "repair logic": "repair logic",
    "hold buffers": "hold buffers",
    "scan and port drivers": "scan and port drivers",
    "ties": "ties",
    "other": "other",
    "taps and endcaps": "physical cells",
    "fill": "physical cells",
    "decap": "physical cells",
}

SECTIONS = [
    ("Macros", ["SRAM macros, Liberty model", "SRAM macros, fixed add", "partitions"]),
    ("Clock network", ["clock trunk", "clock taps", "clock delay cells",
                       "clock leaf buffers", "clock gates", "register clock pins"]),
    ("Registers", ["registers, data and output"]),
    ("Logic", ["combinational logic", "repair buffers", "repair logic", "hold buffers",
               "scan and port drivers", "ties", "other", "physical cells"]),
]

REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw"]


class InputError(Exception):
    pass


def group_of(name, master, partition):
    if FLOP.match(master):
        return "register"
    if fnmatch.fnmatchcase(master, SRAM):
        return "SRAM macros, Liberty model"
    if master == partition:
        return "partitions"
    label = cell_classes.classify(name, master)
    if label == "macros":
        return None
    if label == "clock gates" or "_clone_" in name:
        return "clock gates"
    if label == "clock tree":
        for group, patterns in CLOCK_TREE:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                return group
        return None
    return LOGIC.get(label)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def need(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_table(path, columns):
    rows = {}
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise InputError(f"{path}: header is {header}, expected {columns}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise InputError(f"{path}:{line}: {len(row)} columns, expected {len(columns)}: {row}")
            where = f"{path}:{line}"
            if row[0] in rows:
                raise InputError(f"{where}: instance {row[0]} listed twice")
            rows[row[0]] = [row[1]] + [number(text, where) for text in row[2:]]
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_figures(path):
    with open(need(path)) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            raise InputError(f"{path}: unreadable figures ({error})") from None
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return figures


def read_macro_adds(path):
    with open(need(path), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    return limits.get("power", {}).get("macro_mw", {})


def read_activity(path, pins):
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match and match.group(1).replace("\\", "") in pins:
                name = match.group(1).replace("\\", "")
                found[name] = (number(match.group(2), path), number(match.group(3), path))
    return found


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
class Sum:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.added = 0.0

    def add(self, internal=0.0, switching=0.0, leakage=0.0, added=0.0, cells=1):
        self.cells += cells
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.added += added

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.added


def collect(instances, clock_pins, adds, partition_mw, partition):
    groups = {name: Sum() for _, names in SECTIONS for name in names}
    signoff_groups = {}
    flops = 0
    for name, (master, internal, switching, leakage, _) in instances.items():
        group = group_of(name, master, partition)
        if group is None:
            raise InputError(f"instance {name} ({master}) falls in no group")
        watts = (internal * 1e3, switching * 1e3, leakage * 1e3)
        if group == "register":
            if name not in clock_pins:
                raise InputError(f"register {name} ({master}) has no clock-pin figure")
            clock_internal = clock_pins[name][4] * 1e3
            flops += 1
            groups["register clock pins"].add(internal=clock_internal, cells=0)
            groups["registers, data and output"].add(watts[0] - clock_internal, watts[1], watts[2])
            continue
        groups[group].add(*watts)
        if group == "SRAM macros, Liberty model":
            if master not in adds:
                raise InputError(f"SRAM {name} ({master}) has no fixed power in the limits")
            groups["SRAM macros, fixed add"].add(added=adds[master], cells=0)
        elif group == "partitions":
            groups["partitions"].add(added=partition_mw, cells=0)
    extra = set(name for name, row in clock_pins.items() if FLOP.match(row[0])) - set(instances)
    if extra:
        raise InputError(f"{len(extra)} registers of the clock-pin table are not in the power table, "
                         f"such as {sorted(extra)[0]}")
    return groups, flops


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(groups, grand):
    lines = [f"{'group':<30}{'cells':>8}{'internal':>11}{'switching':>11}{'dynamic':>11}"
             f"{'leakage':>11}{'added':>11}{'total':>11}{'share':>8}",
             f"{'':<30}{'':>8}{'mW':>11}{'mW':>11}{'mW':>11}{'mW':>11}{'mW':>11}{'mW':>11}{'%':>8}"]
    for section, names in SECTIONS:
        part = Sum()
        lines.append(section)
        for name in names:
            one = groups[name]
            part.add(one.internal, one.switching, one.leakage, one.added, one.cells)
            lines.append(format_row(f"  {name}", one, grand))
        lines.append(format_row(f"  {section.lower()}, sum", part, grand))
    return lines


def format_row(label, one, grand):
    share = 100.0 * one.total / grand if grand else 0.0
    cells = str(one.cells) if one.cells else "-"
    return (f"{label:<30}{cells:>8}{one.internal:>11.3f}{one.switching:>11.3f}"
            f"{one.internal + one.switching:>11.3f}{one.leakage:>11.3f}{one.added:>11.3f}"
            f"{one.total:>11.3f}{share:>8.1f}")


def compare(label, ours, theirs):
    difference = ours - theirs
    relative = abs(difference) / abs(theirs) if theirs else (0.0 if ours == 0 else math.inf)
    verdict = "ok" if relative <= TOLERANCE else "OFF"
    return (f"  {label:<44}{ours:>11.3f}{theirs:>11.3f}{difference:>11.3f}"
            f"{100 * relative:>8.2f}  {verdict}"), relative <= TOLERANCE


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one level by group.")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--clock-pins", required=True, help="table of power_clock_pins.tcl")
    parser.add_argument("--partition", help="the partition's sign-off folder (top levels)")
    parser.add_argument("--partition-master", default="trf_bank")
    options = parser.parse_args()

    try:
        instances = read_table(os.path.join(options.signoff, "power", "instances.tsv"),
                               ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                "total_w"])
        clock_pins = read_table(options.clock_pins,
                                ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                 "clock_internal_w", "clock_switching_w", "clock_leakage_w"])
        figures = read_figures(os.path.join(options.signoff, "report.json"))
        adds = read_macro_adds(options.limits)
        partition_mw = 0.0
        if options.partition:
            partition_mw = read_figures(os.path.join(options.partition, "report.json"))["power_mw"]
        if any(row[0] == options.partition_master for row in instances.values()) and not options.partition:
            raise InputError(f"the level holds {options.partition_master} partitions and no --partition was given")
        groups, flops = collect(instances, clock_pins, adds, partition_mw, options.partition_master)
        srams = sorted(name for name, row in instances.items() if fnmatch.fnmatchcase(row[0], SRAM))
        activity = read_activity(os.path.join(options.signoff, "activity", "activity.tcl"),
                                 {f"{name}.{pin}" for name in srams for pin in ("ce_in", "clk")})
    except InputError as error:
        print(f"power_groups: FAIL, cannot run: {error}")
        return 2

    # Power run against the clock-pin session
    drift = 0.0
    for name, entry in clock_pins.items():
        if name not in instances:
            print(f"power_groups: FAIL, cannot run: {name} of the clock-pin table is not in the power table")
            return 2
        for index in range(1, 4):
            drift = max(drift, abs(entry[index] - instances[name][index]))

    grand = sum(one.total for one in groups.values())
    print(f"Power of {figures.get('name', os.path.basename(options.signoff))} at SS on the workload "
          f"({figures.get('workload_ns', 0):.1f} ns)")
    print()
    for line in table(groups, grand):
        print(line)
    print(format_row("all groups", summed(groups.values()), grand))

    # Register and SRAM clock pins
    register_internal = groups["register clock pins"].internal + groups["registers, data and output"].internal
    register_total = groups["register clock pins"].total + groups["registers, data and output"].total
    print()
    print(f"Clock pins ({flops} registers, {len(srams)} SRAMs)")
    print(f"  registers: clock pins {groups['register clock pins'].internal:.3f} mW, "
          f"{share(groups['register clock pins'].internal, register_internal):.1f}% of their internal power and "
          f"{share(groups['register clock pins'].internal, register_total):.1f}% of their total")
    for name in srams:
        master, internal, switching, leakage, _ = instances[name]
        clock = clock_pins[name][4] if name in clock_pins else math.nan
        ce_density, ce_duty = activity.get(f"{name}.ce_in", (math.nan, math.nan))
        clk_density, _ = activity.get(f"{name}.clk", (math.nan, math.nan))
        print(f"  {name:<24}{master:<18}clk pin {clock * 1e3:7.3f} of {internal * 1e3:7.3f} mW internal "
              f"({share(clock, internal):5.1f}%), clk {clk_density / 2e6:7.1f} MHz, "
              f"ce_in duty {ce_duty:.3f} ({ce_density / 2e6:.1f} M rises/s)")
    print(f"  session against the power run: worst difference {drift * 1e9:.3f} nW per figure")

    # Sign-off figures
    ok = True
    sram_lib = groups["SRAM macros, Liberty model"]
    clock_groups = summed(groups[name] for name in SECTIONS[1][1])
    checks = [
        ("power_mw: all groups", grand, figures["power_mw"]),
        ("internal_power_mw: internal", sum(one.internal for one in groups.values()), figures["internal_power_mw"]),
        ("switching_power_mw: switching", sum(one.switching for one in groups.values()), figures["switching_power_mw"]),
        ("leakage_power_mw: leakage", sum(one.leakage for one in groups.values()), figures["leakage_power_mw"]),
        ("macro_power_mw: macros", summed(groups[name] for name in SECTIONS[0][1]).total, figures["macro_power_mw"]),
    ]
    print()
    print(f"Sum check against report.json (limit {100 * TOLERANCE:.0f}%)")
    print(f"  {'figure: groups':<44}{'groups':>11}{'report':>11}{'diff':>11}{'%':>8}")
    for label, ours, theirs in checks:
        line, passed = compare(label, ours, theirs)
        ok = ok and passed
        print(line)
    print(f"  sign-off's own split, for reference: clock {figures['clock_power_mw']:.3f}, "
          f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
          f"macro {figures['macro_power_mw']:.3f} mW; here the clock network without register pins is "
          f"{clock_groups.total - groups['register clock pins'].total:.3f}, registers {register_total:.3f} "
          f"and the SRAMs' Liberty part {sram_lib.total:.3f} mW")
    print(f"power_groups: {'PASS' if ok else 'FAIL'}, {len(instances)} instances in "
          f"{sum(1 for one in groups.values() if one.cells)} groups")
    return 0 if ok else 1


def summed(parts):
    total = Sum()
    for one in parts:
        total.add(one.internal, one.switching, one.leakage, one.added, one.cells)
    return total


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


if __name__ == "__main__":
    sys.exit(main())
