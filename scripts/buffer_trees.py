#!/usr/bin/env python3
# ============================================================================
# buffer_trees.py          repair and hold buffers by net group
# ============================================================================

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import classify  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROUTED = ["M2", "M3", "M4", "M5", "M6", "M7"]

KINDS = [("rebuffer", "rebuffer[0-9]*"), ("load_slew", "load_slew[0-9]*"),
         ("max_length", "max_length[0-9]*"), ("split", "split[0-9]*"),
         ("wire", "wire[0-9]*"), ("place", "place[0-9]*"),
         ("input", "input[0-9]*"), ("output", "output[0-9]*"),
         ("hold", "hold[0-9]*")]

INTERFACES = ["s_axi_", "ld_", "st_", "opnd_", "res_", "tile_", "sts_"]
CONTROL_WORDS = re.compile(r"rst|reset|valid|enable|_en\b|_en\[|ready|busy|open|credit")
SCAN_PINS = {"SI", "SE"}


class TraceError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def kind_of(name):
    for kind, pattern in KINDS:
        if fnmatch.fnmatchcase(name, pattern):
            return kind
    return None


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# ----------------------------------------------------------------------------
# DEF components, pins and nets
# ----------------------------------------------------------------------------
def statements(handle, end):
    words = []
    for line in handle:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def wire_lengths(words, scale):
    lengths = Counter()
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            index += 2
            points = []
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                if words[index] == "(":
                    close = words.index(")", index)
                    points.append(words[index + 1:close])
                    index = close + 1
                elif words[index] == "RECT":
                    index = words.index(")", index) + 1
                else:
                    index += 1
            x = y = None
            for point in points:
                px = x if point[0] == "*" else int(point[0])
                py = y if point[1] == "*" else int(point[1])
                if x is not None:
                    lengths[layer] += (abs(px - x) + abs(py - y)) / scale
                x, y = px, py
        else:
            index += 1
    return lengths


def read_def(path):
    if not os.path.isfile(path):
        raise TraceError(f"no file {path}")
    scale = 1000.0
    insts = {}
    ports = {}
    nets = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, "END COMPONENTS"):
                    location = None
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in statement:
                            at = statement.index(keyword)
                            location = (int(statement[at + 2]) / scale, int(statement[at + 3]) / scale)
                    insts[statement[1]] = {"master": statement[2], "at": location, "pins": {}}
            elif words[0] == "PINS":
                for statement in statements(handle, "END PINS"):
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                    ports[statement[1]] = direction
            elif words[0] == "NETS":
                for statement in statements(handle, "END NETS"):
                    name = statement[1]
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    first = statement.index("+") if "+" in statement else len(statement)
                    connections = []
                    index = 2
                    while index < first:
                        if statement[index] == "(":
                            connections.append((statement[index + 1], statement[index + 2]))
                            index += 4
                        else:
                            index += 1
                    nets[name] = {"name": name, "use": use, "pins": connections,
                                  "wire": wire_lengths(statement[first:], scale)}
    if not insts or not nets:
        raise TraceError(f"{path}: no COMPONENTS or NETS read")
    return insts, ports, nets


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path, directions):
        self.insts, self.ports, self.nets = read_def(path)
        self.directions = directions
        missing = set()
        for net_name, net in self.nets.items():
            net["driver"] = None
            net["sinks"] = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    if self.ports.get(pin, "INPUT") == "INPUT":
                        net["driver"] = ("PIN", pin)
                    else:
                        net["sinks"].append(("PIN", pin))
                    continue
                master = self.insts[inst]["master"]
                self.insts[inst]["pins"][pin] = net_name
                direction = directions.get((master, pin))
                if direction is None:
                    missing.add(master)
                    direction = "INPUT"
                if direction == "OUTPUT":
                    net["driver"] = (inst, pin)
                else:
                    net["sinks"].append((inst, pin))
        if missing:
            raise TraceError(f"no LEF pins for {len(missing)} masters, e.g. {sorted(missing)[:3]}")
        for name, inst in self.insts.items():
            inst["kind"] = kind_of(unescape(name))
            inst["class"] = classify(unescape(name), inst["master"])

    def is_buffer(self, inst):
        return inst != "PIN" and self.insts[inst]["kind"] is not None

    def is_register(self, inst):
        if inst == "PIN":
            return False
        master = self.insts[inst]["master"]
        return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC", "ICG"))

    def is_macro(self, inst):
        return inst != "PIN" and "_ASAP7_75t_" not in self.insts[inst]["master"]

    def output_net(self, inst):
        for pin, net in self.insts[inst]["pins"].items():
            if self.directions.get((self.insts[inst]["master"], pin)) == "OUTPUT":
                return net
        return None

    def input_nets(self, inst):
        master = self.insts[inst]["master"]
        return [net for pin, net in self.insts[inst]["pins"].items()
                if self.directions.get((master, pin)) == "INPUT"]

    # A named point is a port, a macro pin or a register; synthesized gates
    # and inserted buffers are walked through.
    def named(self, inst, pin):
        if inst == "PIN":
            return unescape(pin)
        if self.is_macro(inst) or self.is_register(inst):
            return f"{unescape(inst)}/{pin}"
        return None

    def cone_back(self, net, depth=4):
        found = set()
        frontier = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for name in frontier:
                if name in seen or name not in self.nets:
                    continue
                seen.add(name)
                driver = self.nets[name]["driver"]
                if driver is None:
                    continue
                point = self.named(*driver)
                if point:
                    found.add(point)
                elif self.is_buffer(driver[0]):
                    frontier.extend(self.input_nets(driver[0]))
                else:
                    following.extend(self.input_nets(driver[0]))
            frontier = following
            if not frontier:
                break
        return found

    def cone_forward(self, sinks, depth=3, pins=False):
        found = set()
        frontier = sorted(sinks)
        for _ in range(depth):
            following = []
            for inst, pin in frontier:
                point = self.named(inst, pin)
                if point:
                    found.add((inst, pin) if pins else point)
                    continue
                net = self.output_net(inst)
                if net:
                    following.extend(self.nets[net]["sinks"])
            frontier = following[:200]
            if not frontier:
                break
        return found


# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
def build_trees(design):
    root_of = {}
    for net_name in design.nets:
        if net_name in root_of:
            continue
        driver = design.nets[net_name]["driver"]
        if driver and design.is_buffer(driver[0]):
            continue
        stack = [net_name]
        while stack:
            name = stack.pop()
            root_of[name] = net_name
            for inst, pin in design.nets[name]["sinks"]:
                if design.is_buffer(inst):
                    out = design.output_net(inst)
                    if out and out not in root_of:
                        stack.append(out)
    return root_of


def sinks_below(design, net_name, memo):
    if net_name in memo:
        return memo[net_name]
    memo[net_name] = set()
    found = set()
    for inst, pin in design.nets[net_name]["sinks"]:
        if design.is_buffer(inst):
            out = design.output_net(inst)
            if out:
                found |= sinks_below(design, out, memo)
        else:
            found.add((inst, pin))
    memo[net_name] = found
    return found


# ----------------------------------------------------------------------------
# Net groups
# ----------------------------------------------------------------------------
def interface_of(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix.rstrip("_")
    return None


def module_of(point):
    base = point.split("/")[0]
    base = base.split(".")[0] if "." in base else re.sub(r"\[.*", "", base)
    return base.split("$")[0]


def group_top(design, root_net, sinks):
    root = design.nets[root_net]["driver"]
    root_point = design.named(*root) if root else None
    sink_points = {design.named(inst, pin) or "" for inst, pin in sinks}
    sink_pins = {pin for inst, pin in sinks}

    if root and root[0] == "PIN" and unescape(root[1]).startswith("scan_"):
        return "scan"
    if sinks and all(pin in SCAN_PINS or (inst == "PIN" and pin.startswith("scan_out"))
                     or (design.is_macro(inst) and pin.startswith("scan_")) for inst, pin in sinks):
        return "scan"

    if root and design.is_macro(root[0]) and root[0].startswith("u_bank_") and root[1].startswith("rd_"):
        return f"read bus {root[0][len('u_bank_'):]}"

    forward = {point for point in sink_points if point} | design.cone_forward(
        [(inst, pin) for inst, pin in sinks if not design.named(inst, pin)])
    to_write = any(re.match(r"u_bank_\d+/req_wr_", point) for point in forward)
    to_read = any(re.match(r"u_bank_\d+/req_rd_", point) for point in forward)
    back = {root_point} if root_point else design.cone_back(root_net)
    if to_write and not to_read:
        sources = {module_of(point) for point in back}
        ld = any(point.startswith("u_ld_port.") for point in back)
        res = any(point.startswith("u_res_port.") for point in back)
        if ld and not res:
            return "write bus ld"
        if res and not ld:
            return "write bus res"
        if ld and res:
            return "write bus select"
        if sources <= {"u_steer"}:
            return "write bus steer"

    if root and root[0] == "PIN":
        interface = interface_of(unescape(root[1]))
        if interface:
            return f"port {interface}"
    for inst, pin in sinks:
        if inst == "PIN" and interface_of(unescape(pin)):
            return f"port {interface_of(unescape(pin))}"

    if to_read:
        return "control"
    masters = {design.insts[inst]["master"] for inst, pin in sinks if inst != "PIN"}
    if any(master.startswith("ICG") for master in masters) and "ENA" in sink_pins:
        return "control"
    names = " ".join(sorted(back)) + " " + (unescape(root_net))
    if CONTROL_WORDS.search(names) or any(point.endswith("/rst_n") for point in forward):
        return "control"
    modules = Counter(module_of(point) for point in sorted(back | forward))
    return f"other {modules.most_common(1)[0][0]}" if modules else "other"


def group_partition(design, root_net, sinks):
    root = design.nets[root_net]["driver"]
    root_point = design.named(*root) if root else None
    if root and root[0] == "PIN" and unescape(root[1]).startswith("scan_"):
        return "scan"
    if sinks and all(pin in SCAN_PINS or (inst == "PIN" and pin.startswith("scan_out"))
                     for inst, pin in sinks):
        return "scan"
    if root and root[0] == "PIN":
        port = unescape(root[1])
        if port.startswith("req_wr_data"):
            return "port req_wr_data"
        if port.startswith("req_"):
            return "port req_other"
        return "control"
    if any(inst == "PIN" and pin.startswith("rd_") for inst, pin in sinks):
        return "port rd_*"
    back = {root_point} if root_point else design.cone_back(root_net)
    forward = design.cone_forward(sinks)
    points = back | forward
    if any(point.startswith("u_sram") for point in forward):
        return "to SRAM"
    if any(point.startswith("u_sram") for point in back):
        return "from SRAM"
    names = " ".join(sorted(back)) + " " + unescape(root_net)
    if CONTROL_WORDS.search(names):
        return "control"
    modules = Counter(module_of(point) for point in sorted(points))
    return f"other {modules.most_common(1)[0][0]}" if modules else "other"


# ----------------------------------------------------------------------------
# Hold endpoint groups
# ----------------------------------------------------------------------------
def input_registers(design):
    """Registers whose D cone reaches a request port within four levels."""
    found = set()
    for name, inst in design.insts.items():
        if not design.is_register(name) or "D" not in inst["pins"]:
            continue
        if unescape(name).startswith("in_") or any(
                point.startswith(("req_", "rst_n")) for point in design.cone_back(inst["pins"]["D"])):
            found.add(name)
    return found


def registers_reached(design, nets, depth):
    """Registers whose D pin the given nets reach through logic and buffers."""
    found = set()
    seen = set()
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in seen or net not in design.nets:
                continue
            seen.add(net)
            for inst, pin in design.nets[net]["sinks"]:
                if inst == "PIN" or design.is_macro(inst):
                    continue
                if design.is_register(inst):
                    if pin == "D":
                        found.add(inst)
                    continue
                out = design.output_net(inst)
                if out:
                    following.append(out)
        frontier = following
    return found


def from_partitions(design):
    return registers_reached(design, [net for name, inst in design.insts.items() if name.startswith("u_bank_")
                                      for pin, net in inst["pins"].items() if pin.startswith("rd_")], 10)


def from_ports(design):
    return registers_reached(design, [net["name"] for net in design.nets.values()
                                      if net["driver"] and net["driver"][0] == "PIN"
                                      and not unescape(net["driver"][1]).startswith(("clk", "aclk", "scan_"))], 6)


def hold_endpoint_group(design, level, inst, pin, inputs, returns, ports=frozenset()):
    if inst == "PIN":
        return "output port"
    if design.is_macro(inst):
        if level == "top" and inst.startswith("u_bank_"):
            return "partition pins" if not pin.startswith("scan_") else "partition scan pins"
        return "macro pins"
    if pin == "SI":
        return "scan SI"
    if pin == "SE":
        return "scan SE"
    if design.is_register(inst):
        if level == "partition" and inst in inputs:
            return "partition inputs D"
        if level == "top" and inst in returns:
            return "top from partitions D"
        if level == "top" and inst in ports:
            return "top port inputs D"
        return "register D" if level == "partition" else "top register to register D"
    return "other"


# ----------------------------------------------------------------------------
# Clock gating of a register
# ----------------------------------------------------------------------------
def clock_gate_of(design, inst):
    net = design.insts[inst]["pins"].get("CLK")
    for _ in range(12):
        if net is None:
            return None
        driver = design.nets[net]["driver"]
        if driver is None or driver[0] == "PIN":
            return None
        master = design.insts[driver[0]]["master"]
        if master.startswith("ICG"):
            return unescape(driver[0])
        inputs = design.input_nets(driver[0])
        net = inputs[0] if len(inputs) == 1 else design.insts[driver[0]]["pins"].get("A")
    return None


# ----------------------------------------------------------------------------
# Hold buffers present at an earlier stage
# ----------------------------------------------------------------------------
def hold_names(path):
    if not os.path.isfile(path):
        raise TraceError(f"no file {path}")
    names = set()
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- hold"):
                names.add(unescape(line.split()[1]))
    raise TraceError(f"{path}: no END COMPONENTS")


def print_hold_steps(results, stages):
    for result in results:
        if result["stage"] != "6_final" or not stages.get(result["level"]):
            continue
        steps = stages[result["level"]]
        print(f"\n{result['level']} hold buffers by endpoint group and the step that inserted them")
        print(f"{'endpoint group':<30}" + "".join(f"{stage:>12}" for stage, _ in steps) + f"{'6_final':>12}")
        table = defaultdict(Counter)
        for name, group in result["hold_group"].items():
            step = next((stage for stage, names in steps if name in names), "6_final")
            table[group][step] += 1
        for group in sorted(table, key=lambda g: -sum(table[g].values())):
            print(f"{group:<30}" + "".join(f"{table[group][stage]:>12,}" for stage, _ in steps)
                  + f"{table[group]['6_final']:>12,}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def analyse(path, level, directions, out, stage):
    design = Design(path, directions)
    root_of = build_trees(design)
    memo = {}
    grouper = group_top if level == "top" else group_partition

    group_of_net = {}
    for net_name, net in design.nets.items():
        if net["use"] != "SIGNAL" or net_name not in root_of:
            continue
        root = root_of[net_name]
        key = (root, frozenset(sinks_below(design, net_name, memo)))
        group_of_net[net_name] = grouper(design, root, key[1])

    buffers = Counter()
    buffer_rows = []
    for name, inst in design.insts.items():
        if inst["kind"] is None:
            continue
        out_net = design.output_net(name)
        group = group_of_net.get(out_net, "unconnected")
        buffers[(group, inst["kind"])] += 1
        buffer_rows.append((unescape(name), inst["master"], inst["kind"], group,
                            root_of.get(out_net, "")))

    wires = defaultdict(Counter)
    for net_name, group in group_of_net.items():
        wires[group].update(design.nets[net_name]["wire"])
        wires[group]["nets"] += 1

    masters = Counter((inst["kind"], inst["master"]) for inst in design.insts.values() if inst["kind"])

    trees = defaultdict(lambda: {"wire": Counter(), "repair": 0, "hold": 0})
    for net_name, root in root_of.items():
        if net_name in group_of_net:
            trees[root]["wire"].update(design.nets[net_name]["wire"])
            driver = design.nets[net_name]["driver"]
            if driver and design.is_buffer(driver[0]):
                trees[root]["hold" if design.insts[driver[0]]["kind"] == "hold" else "repair"] += 1
    with open(os.path.join(out, f"{level}_{stage}_trees.tsv"), "w") as handle:
        handle.write("root_net\tgroup\trepair\thold\t" + "\t".join(ROUTED) + "\n")
        for root, tree in sorted(trees.items()):
            if root not in group_of_net:
                continue
            handle.write(f"{unescape(root)}\t{group_of_net[root]}\t{tree['repair']}\t{tree['hold']}\t"
                         + "\t".join(f"{tree['wire'].get(layer, 0):.1f}" for layer in ROUTED) + "\n")

    result = {"stage": stage, "level": level,
              "buffers": {f"{group}|{kind}": count for (group, kind), count in buffers.items()},
              "wires": {group: dict(counter) for group, counter in wires.items()},
              "masters": {f"{kind}|{master}": count for (kind, master), count in masters.items()}}

    tag = f"{level}_{stage}"
    with open(os.path.join(out, f"{tag}_buffers.tsv"), "w") as handle:
        handle.write("buffer\tmaster\tkind\tgroup\troot_net\n")
        for row in sorted(buffer_rows):
            handle.write("\t".join(row) + "\n")

    if stage == "6_final":
        inputs = input_registers(design) if level == "partition" else set()
        returns = from_partitions(design) if level == "top" else set()
        ports = from_ports(design) if level == "top" else set()
        hold = Counter()
        hold_group = {}
        endpoints = {}
        for name, inst in design.insts.items():
            if inst["kind"] != "hold":
                continue
            sinks = set()
            for sink in sorted(sinks_below(design, design.output_net(name), memo)):
                sinks |= {sink} if design.named(*sink) else design.cone_forward([sink], depth=4, pins=True)
            for sink_inst, sink_pin in sorted(sinks):
                group = hold_endpoint_group(design, level, sink_inst, sink_pin, inputs, returns, ports)
                endpoints[(sink_inst, sink_pin)] = group
            groups = Counter(hold_endpoint_group(design, level, i, p, inputs, returns, ports) for i, p in sorted(sinks))
            if not groups:
                endpoints[(name, "Y")] = "no register reached"
            hold_group[unescape(name)] = groups.most_common(1)[0][0] if groups else "no register reached"
            hold[hold_group[unescape(name)]] += 1
        result["hold"] = dict(hold)
        result["hold_group"] = hold_group

        # Scan chain pairs by clock gate
        pairs = defaultdict(Counter)
        for name, inst in design.insts.items():
            net = inst["pins"].get("SI")
            if net is None or not design.is_register(name):
                continue
            held = False
            driver = design.nets[net]["driver"]
            while driver and design.is_buffer(driver[0]):
                held |= design.insts[driver[0]]["kind"] == "hold"
                inputs = design.input_nets(driver[0])
                driver = design.nets[inputs[0]]["driver"] if inputs else None
            if not driver or driver[0] == "PIN" or not design.is_register(driver[0]):
                continue
            capture_gate = clock_gate_of(design, name)
            launch_gate = clock_gate_of(design, driver[0])
            if capture_gate is None and launch_gate is None:
                kind = "neither gated"
            elif capture_gate == launch_gate:
                kind = "same gate"
            elif launch_gate is None:
                kind = "capture gated only"
            elif capture_gate is None:
                kind = "launch gated only"
            else:
                kind = "different gates"
            pairs[kind]["pairs"] += 1
            pairs[kind]["held"] += held
        result["chain_pairs"] = {kind: dict(counter) for kind, counter in pairs.items()}
        with open(os.path.join(out, f"{tag}_hold_endpoints.tsv"), "w") as handle:
            handle.write("pin\tgroup\tlaunch\tcapture_gate\tlaunch_gate\n")
            for (inst, pin), group in sorted(endpoints.items()):
                launch = ""
                capture_gate = launch_gate = ""
                if inst != "PIN" and pin == "SI":
                    driver = design.nets[root_of[design.insts[inst]["pins"]["SI"]]]["driver"]
                    if driver:
                        launch = f"{unescape(driver[0])}/{driver[1]}" if driver[0] != "PIN" else unescape(driver[1])
                        if driver[0] != "PIN" and design.is_register(driver[0]):
                            launch_gate = clock_gate_of(design, driver[0]) or "-"
                    capture_gate = clock_gate_of(design, inst) or "-"
                pin_name = unescape(pin) if inst == "PIN" else f"{unescape(inst)}/{pin}"
                handle.write(f"{pin_name}\t{group}\t{launch or '-'}\t{capture_gate or '-'}\t{launch_gate or '-'}\n")
    return result


def print_tables(results):
    for result in results:
        print(f"\n{result['level']} {result['stage']}: buffers by net group and repair")
        kinds = [kind for kind, _ in KINDS]
        table = defaultdict(Counter)
        for key, count in result["buffers"].items():
            group, kind = key.split("|")
            table[group][kind] = count
        used = [kind for kind in kinds if any(table[group][kind] for group in table)]
        print(f"{'group':<24}" + "".join(f"{kind:>11}" for kind in used) + f"{'repair':>9}")
        for group in sorted(table, key=lambda g: -sum(table[g][k] for k in used if k != "hold")):
            repair = sum(table[group][kind] for kind in used if kind != "hold")
            print(f"{group:<24}" + "".join(f"{table[group][kind]:>11,}" for kind in used) + f"{repair:>9,}")
        print(f"{'all':<24}" + "".join(f"{sum(table[g][kind] for g in table):>11,}" for kind in used))

        if result["stage"] == "6_final":
            print(f"\n{result['level']} 6_final: signal wire by group (um) and repair buffers per mm")
            print(f"{'group':<24}{'nets':>8}" + "".join(f"{layer:>10}" for layer in ROUTED) + f"{'total':>10}{'buf/mm':>8}")
            for group in sorted(result["wires"], key=lambda g: -sum(result["wires"][g].get(l, 0) for l in ROUTED)):
                wire = result["wires"][group]
                total = sum(wire.get(layer, 0) for layer in ROUTED)
                repair = sum(table[group][kind] for kind in used if kind != "hold")
                print(f"{group:<24}{wire.get('nets', 0):>8,}" + "".join(f"{wire.get(layer, 0):>10,.0f}" for layer in ROUTED)
                      + f"{total:>10,.0f}{(1000 * repair / total if total else 0):>8.2f}")
            print(f"\n{result['level']} scan chain pairs by clock gate")
            for kind, counter in sorted(result["chain_pairs"].items(), key=lambda item: -item[1]["pairs"]):
                print(f"  {kind:<30}{counter['pairs']:>7,} pairs{counter.get('held', 0):>7,} with hold buffers")
            print(f"\n{result['level']} hold buffers by endpoint group")
            for group, count in sorted(result["hold"].items(), key=lambda item: -item[1]):
                print(f"  {group:<30}{count:>7,}")


def main():
    parser = argparse.ArgumentParser(description="repair and hold buffers by net group")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="level:stage:path of a DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob")
    parser.add_argument("--hold-stage", action="append", default=[],
                        help="level:stage:path of an earlier DEF, for the step of each hold buffer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lefs = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lefs:
        print("buffer_trees: FAIL, cannot run: no LEF files")
        return 2
    directions = read_lef(lefs)
    results = []
    try:
        for entry in args.defs:
            level, stage, path = entry.split(":", 2)
            results.append(analyse(path, level, directions, args.out, stage))
        stages = defaultdict(list)
        for entry in args.hold_stage:
            level, stage, path = entry.split(":", 2)
            stages[level].append((stage, hold_names(path)))
    except TraceError as error:
        print(f"buffer_trees: FAIL, cannot run: {error}")
        return 2
    print_tables(results)
    print_hold_steps(results, stages)
    for result in results:
        result.pop("hold_group", None)
    with open(os.path.join(args.out, "buffer_trees.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
