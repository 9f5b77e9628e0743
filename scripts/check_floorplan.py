#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py       floorplan and scan targets of a placed level
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = (49.0, 55.0)     # 52% planned, once routed
ROUTED_GROWTH = 1.12               # routed over placed cell area, measured
ASPECT = (1.8, 2.2)                # width over height
HALO_UM = 2.0
COLUMN_UM = (38.0, 42.0)           # between the data SRAMs' pin edges
PIN_LAYERS = {"M4", "M6"}
SUPPLY_PIN_LAYER = "M6"
ROUTING = {"trf_bank": ("M2", "M6"), "trf": ("M2", "M7")}
CHAINS = {"trf_bank": 8}
CHAIN_LIMIT = 1000
SCAN_FLOP = re.compile(r"^SDF")
SYNCHRONIZER = re.compile(r"sync", re.IGNORECASE)
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
FILL = re.compile(r"^(FILLER|DECAP)")
DATA_SRAM = "fakeram7_64x256"
CHECK_SRAM = "fakeram7_64x21"


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size, class and pin rectangles of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size:
                continue
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(3)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "scale": scale}
    parts = sections(text)
    for needed in ("COMPONENTS", "PINS"):
        if needed not in parts:
            raise Unreadable(f"{path}: no {needed} section")

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    design["rows"] = rows

    components = []
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components.append({"name": match.group(1), "master": match.group(2),
                           "status": place.group(1) if place else "UNPLACED",
                           "x": int(place.group(2)) / scale if place else None,
                           "y": int(place.group(3)) / scale if place else None,
                           "orient": place.group(4) if place else None})
    design["components"] = components

    pins = []
    for entry in parts["PINS"].split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(3)
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        shapes = [(layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)
                  for layer, x0, y0, x1, y1 in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
        pins.append({"name": match.group(1), "use": use.group(1) if use else "SIGNAL",
                     "x": int(place.group(2)) / scale if place else None,
                     "y": int(place.group(3)) / scale if place else None, "shapes": shapes})
    design["pins"] = pins

    nets = {}
    for entry in parts.get("NETS", "").split(";"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets

    wires = defaultdict(int)
    for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", parts.get("NETS", "")):
        wires[layer] += 1
    design["wire_layers"] = wires

    blockages = []
    for match in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             parts.get("BLOCKAGES", ""), re.S):
        blockages.append((match.group(1),) + tuple(int(value) / scale for value in match.groups()[1:]))
    design["blockages"] = blockages

    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)",
                                                    text, re.M):
        tracks[layer].append((axis, int(start) / scale, int(count), int(step) / scale))
    design["tracks"] = tracks
    return design


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge_x(component, masters):
    """The x of the macro's signal pin edge in the layout."""
    master = masters[component["master"]]
    xs = [rect[0] for rect in master["pins"]] + [rect[2] for rect in master["pins"]]
    local = 0.0 if min(xs) < master["width"] / 2 else master["width"]
    if component["orient"] in ("FN", "S"):
        local = master["width"] - local
    return component["x"] + local


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check(design, masters, config, level, legal, failures, notes):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]

    unknown = sorted({component["master"] for component in components} - set(masters))
    if unknown:
        raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [component["name"] for component in components if component["status"] == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} cells are unplaced, such as {unplaced[0]}")
        return

    macros = [component for component in components if masters[component["master"]]["class"] == "BLOCK"]
    # Fill and decap cells stand in free room; taps count as cells.
    cells = [component for component in components
             if masters[component["master"]]["class"] != "BLOCK" and not FILL.match(component["master"])]

    # Core and utilization
    if not design["rows"]:
        raise Unreadable("no rows")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    macro_boxes = [box(macro, masters) for macro in macros]
    core = (min([core[0]] + [b[0] for b in macro_boxes]), min([core[1]] + [b[1] for b in macro_boxes]),
            max([core[2]] + [b[2] for b in macro_boxes]), max([core[3]] + [b[3] for b in macro_boxes]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    notes.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cell_area:.0f} um2, "
                 f"macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
    if not legal:
        utilization = 100.0 * (cell_area * ROUTED_GROWTH + macro_area) / core_area
        notes.append(f"utilization once routed, at {ROUTED_GROWTH} times the cell area: {utilization:.1f}%")
    if level == "trf_bank":
        if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
            failures.append(f"utilization {utilization:.1f}% is outside {UTILIZATION_PCT[0]}-{UTILIZATION_PCT[1]}%")
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        if not ASPECT[0] <= aspect <= ASPECT[1]:
            failures.append(f"core aspect {aspect:.2f} is outside {ASPECT[0]}-{ASPECT[1]}")

    # Keep-outs
    for macro, macro_box in zip(macros, macro_boxes):
        if macro_box[0] < core[0] - 1e-6 or macro_box[2] > core[2] + 1e-6 or \
           macro_box[1] < core[1] - 1e-6 or macro_box[3] > core[3] + 1e-6:
            failures.append(f"macro {macro['name']} lies outside the core")
        halo = (macro_box[0] - HALO_UM, macro_box[1] - HALO_UM, macro_box[2] + HALO_UM, macro_box[3] + HALO_UM)
        rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 0.27), halo)]
        if rows:
            failures.append(f"{len(rows)} rows reach into the {HALO_UM} um keep-out of {macro['name']}")
        inside = [cell["name"] for cell in cells if legal and overlaps(box(cell, masters), halo)]
        if inside:
            failures.append(f"{len(inside)} cells inside the {HALO_UM} um keep-out of {macro['name']}, "
                            f"such as {inside[0]}")
    for i, first in enumerate(macro_boxes):
        for j in range(i + 1, len(macro_boxes)):
            if overlaps(first, macro_boxes[j]):
                failures.append(f"macros {macros[i]['name']} and {macros[j]['name']} overlap")

    # Pin sides and layers
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    if level == "trf_bank":
        off_edge = [pin["name"] for pin in signal_pins
                    if pin["x"] is None or abs(pin["x"] + max(s[3] for s in pin["shapes"]) - die[2]) > 0.05]
        if off_edge:
            failures.append(f"{len(off_edge)} signal pins are off the east edge, such as {off_edge[0]}")
        off_layer = [pin["name"] for pin in signal_pins if {s[0] for s in pin["shapes"]} - PIN_LAYERS]
        if off_layer:
            failures.append(f"{len(off_layer)} signal pins are off {'/'.join(sorted(PIN_LAYERS))}, "
                            f"such as {off_layer[0]}")
        for pin in supply_pins:
            if {s[0] for s in pin["shapes"]} != {SUPPLY_PIN_LAYER}:
                failures.append(f"supply pin {pin['name']} is not on {SUPPLY_PIN_LAYER} straps alone")
        if len(supply_pins) < 2:
            failures.append("the supply pins are missing")

    # Macro orientation
    if level == "trf_bank":
        data = sorted([m for m in macros if m["master"] == DATA_SRAM], key=lambda m: m["x"])
        checks = [m for m in macros if m["master"] == CHECK_SRAM]
        if len(data) != 2 or len(checks) != 1:
            failures.append(f"expected two {DATA_SRAM} and one {CHECK_SRAM}")
        else:
            west, east = data
            west_edge, east_edge = pin_edge_x(west, masters), pin_edge_x(east, masters)
            west_box, east_box = box(west, masters), box(east, masters)
            if not (abs(west_edge - west_box[2]) < 1e-3 and abs(east_edge - east_box[0]) < 1e-3):
                failures.append("the data SRAMs' pin edges do not face each other")
            column = east_edge - west_edge
            if not COLUMN_UM[0] <= column <= COLUMN_UM[1]:
                failures.append(f"the ECC column is {column:.1f} um, not {COLUMN_UM[0]}-{COLUMN_UM[1]}")
            if east_box[2] > core[0] + 0.75 * (core[2] - core[0]):
                failures.append("the data SRAMs reach into the spine quarter of the core")
            check_box = box(checks[0], masters)
            if not (check_box[0] >= west_box[2] and check_box[2] <= east_box[0]):
                failures.append("the check SRAM is not in the ECC column")
            if min(check_box[1] - core[1], core[3] - check_box[3]) > 0.5:
                failures.append("the check SRAM is not at an end of the ECC column")

    # Routing layers
    low, high = ROUTING[level]
    if config.get("MIN_ROUTING_LAYER") != low or config.get("MAX_ROUTING_LAYER") != high:
        failures.append(f"routing layers are {config.get('MIN_ROUTING_LAYER')} to "
                        f"{config.get('MAX_ROUTING_LAYER')}, not {low} to {high}")
    top_level = int(high[1:])
    above = {layer: count for layer, count in design["wire_layers"].items() if int(layer[1:]) > top_level}
    if above:
        failures.append(f"signal wires above {high}: {above}")
    pins_above = [pin["name"] for pin in design["pins"] if any(int(s[0][1:]) > top_level for s in pin["shapes"])]
    if pins_above:
        failures.append(f"pins above {high}, such as {pins_above[0]}")

    # Scan chains
    if level in CHAINS:
        check_chains(design, masters, CHAINS[level], failures, notes)

    # M7 reservation of the top
    if level == "trf":
        check_reservation(design, failures, notes)


def check_chains(design, masters, count, failures, notes):
    master_of = {c["name"]: c["master"] for c in design["components"]}
    loads = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            loads[net].append((inst, pin))
    flops = {name for name, master in master_of.items() if SCAN_FLOP.match(master)}
    if not design["nets"]:
        raise Unreadable("no NETS section for the chains")
    si_net = {}
    qn_net = {}
    pass_in = {}
    pass_out = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst in flops and pin == "SI":
                si_net[inst] = net
            elif inst in flops and pin == "QN":
                qn_net[inst] = net
            elif inst != "PIN" and PASS_THROUGH.match(master_of.get(inst, "")):
                if pin == "A":
                    pass_in.setdefault(net, []).append(inst)
                elif pin == "Y":
                    pass_out[inst] = net
    next_flop = defaultdict(list)
    for flop, net in si_net.items():
        next_flop[net].append(flop)

    def reach(net, seen):
        """Scan inputs fed by the net, through buffers and inverters."""
        found = list(next_flop.get(net, []))
        for inst in pass_in.get(net, []):
            if inst in pass_out and pass_out[inst] not in seen:
                seen.add(pass_out[inst])
                found += reach(pass_out[inst], seen)
        return found

    def ports_on(net, seen):
        found = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
        for inst in pass_in.get(net, []):
            if inst in pass_out and pass_out[inst] not in seen:
                seen.add(pass_out[inst])
                found += ports_on(pass_out[inst], seen)
        return found

    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
    chained = set()
    lengths = []
    for k in range(count):
        start = port_net.get(f"scan_in[{k}]")
        if start is None:
            failures.append(f"scan_in[{k}] drives nothing")
            continue
        net, length, last = start, 0, None
        while True:
            following = [flop for flop in reach(net, {net}) if flop not in chained]
            if len(following) > 1:
                failures.append(f"chain {k} forks after {last or f'scan_in[{k}]'}")
                break
            if not following:
                break
            last = following[0]
            chained.add(last)
            length += 1
            net = qn_net.get(last)
            if net is None:
                failures.append(f"chain {k}: {last} drives nothing")
                break
        lengths.append(length)
        if last is None:
            failures.append(f"chain {k} holds no flop")
            continue
        if f"scan_out[{k}]" not in ports_on(net, {net}):
            failures.append(f"chain {k} does not end at scan_out[{k}]")
        if length > CHAIN_LIMIT:
            failures.append(f"chain {k} holds {length} flops, over {CHAIN_LIMIT}")
        if SYNCHRONIZER.search(last):
            failures.append(f"chain {k} ends on the synchronizer {last}")
    left = flops - chained
    if left:
        failures.append(f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")
    notes.append(f"{len(chained)} flops in {len(lengths)} chains of {min(lengths, default=0)} to "
                 f"{max(lengths, default=0)}")


def check_reservation(design, failures, notes):
    """Every third M7 track is held free by a routing blockage along the die."""
    tracks = [t for t in design["tracks"].get("M7", []) if t[0] == "X"]
    if not tracks:
        failures.append("no vertical M7 tracks")
        return
    axis, start, count, step = tracks[0]
    blocks = [b for b in design["blockages"] if b[0] == "M7"]
    die = design["die"]
    free = 0
    for index in range(0, count, 3):
        x = start + index * step
        spans = sorted((b[2], b[4]) for b in blocks if b[1] <= x <= b[3])
        reach = die[1]
        for low, high in spans:
            if low <= reach + 1e-6:
                reach = max(reach, high)
        if reach < die[3] - 1e-6:
            free += 1
    if free:
        failures.append(f"{free} reserved M7 tracks are not blocked along the whole die")
    notes.append(f"{len(range(0, count, 3))} reserved M7 tracks checked")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(ROUTING), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="the cells are globally placed only")
    args = parser.parse_args()

    failures, notes = [], []
    try:
        lefs = [os.path.join(args.lef_dir, name) for name in sorted(os.listdir(args.lef_dir))
                if name.endswith(".lef") and not name.startswith("asap7_tech")]
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        config = read_config(args.config)
        check(design, masters, config, args.level, not args.global_placement, failures, notes)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'pass' if not failures else f'{len(failures)} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
