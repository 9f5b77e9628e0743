#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py   floorplan, M7 and scan targets of the top
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as base  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
BANKS = [f"u_bank_{b}" for b in range(8)]
WEST_COLUMN = BANKS[:4]            # north to south
EAST_COLUMN = BANKS[4:]
ORIENT = {"west": "N", "east": "FN"}   # R0 and MY in DEF terms
CHANNEL_MAX_UM = 12.0
SPINE_UM = (160.0, 170.0)
ASPECT = (1.3, 1.5)
ROUTING = ("M2", "M7")
SIDES = [("left", ("ld_", "st_")), ("right", ("opnd_", "res_")),
         ("top", ("tile_", "sts_", "s_axi_")),
         ("bottom", ("clk", "aclk", "rst_n", "aresetn", "scan_"))]
SIDE_LAYERS = {"left": {"M4", "M6"}, "right": {"M4", "M6"}, "top": {"M5"}, "bottom": {"M5"}}
SUPPLY_PIN_LAYER = "M7"
M7_WIDTH_UM = 0.032
CLK_CHAINS = range(64, 80)
ACLK_CHAIN = 80
CHAIN_LIMIT = 1000
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
RULES = ("partitions", "pins", "layers", "m7", "chains")


# ----------------------------------------------------------------------------
# Readers beyond the partition's check
# ----------------------------------------------------------------------------
def read_wires(path, scale):
    """Every wire segment as (net, special, layer, width, x0, y0, x1, y1)."""
    with open(path) as handle:
        text = handle.read()
    segments = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not match:
            if special:
                raise base.Unreadable(f"{path}: no SPECIALNETS section")
            continue
        for entry in match.group(1).split(";"):
            name = re.match(r"\s*- (\S+)", entry)
            if not name:
                continue
            width_rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
            for wire in re.finditer(r"(?:ROUTED|NEW) (M\d+|Pad)( \d+)?( \+ SHAPE \w+)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)",
                                    entry):
                layer, width = wire.group(1), wire.group(2)
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", wire.group(4))
                x, y = None, None
                coords = []
                for px, py in points:
                    x = x if px == "*" else int(px) / scale
                    y = y if py == "*" else int(py) / scale
                    coords.append((x, y))
                width_um = int(width) / scale if special and width else None
                for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                    segments.append((name.group(1), special, layer, width_um, x0, y0, x1, y1,
                                     width_rule.group(1) if width_rule else None))
    return segments


def pin_directions(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    found = {}
    for entry in match.group(1).split(";") if match else []:
        pin = re.search(r"- (\S+) .*?\+ DIRECTION (\w+)", entry, re.S)
        if pin:
            found[pin.group(1)] = pin.group(2)
    return found


def pin_edge_local(lef_path, width):
    """The x of the partition's signal pin edge as drawn, 0 or its width."""
    with open(lef_path) as handle:
        text = handle.read()
    xs = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", pin.group(2)):
            xs += [float(rect.group(1)), float(rect.group(2))]
    if not xs:
        raise base.Unreadable(f"{lef_path}: no signal pin shapes")
    return 0.0 if min(xs) < width / 2 else width


def read_int(config, name, default):
    value = config.get(name, default)
    try:
        return int(value)
    except ValueError:
        raise base.Unreadable(f"{name} = {value} is not a number")


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check_partitions(design, masters, bank_lef, failures, notes):
    die = design["die"]
    by_name = {c["name"]: c for c in design["components"]}
    missing = [name for name in BANKS if name not in by_name]
    if missing:
        failures.append(f"partitions missing: {', '.join(missing)}")
        return
    wrong = [name for name in BANKS if by_name[name]["master"] != "trf_bank"]
    if wrong:
        failures.append(f"not trf_bank: {', '.join(wrong)}")
        return
    loose = [name for name in BANKS if by_name[name]["status"] not in ("FIXED", "PLACED")]
    if loose:
        failures.append(f"partitions not placed: {', '.join(loose)}")
        return
    boxes = {name: base.box(by_name[name], masters) for name in BANKS}
    width = masters["trf_bank"]["width"]
    local = pin_edge_local(bank_lef, width)

    for side, column in (("west", WEST_COLUMN), ("east", EAST_COLUMN)):
        for name in column:
            if by_name[name]["orient"] != ORIENT[side]:
                failures.append(f"{name} is {by_name[name]['orient']}, not {ORIENT[side]} in the {side} column")
            mirrored = by_name[name]["orient"] in ("FN", "S")
            edge = boxes[name][0] + (width - local if mirrored else local)
            if abs(edge - (boxes[name][2] if side == "west" else boxes[name][0])) > 1e-3:
                failures.append(f"the pin edge of {name} does not face the spine")
        if len({round(boxes[name][0], 3) for name in column}) != 1:
            failures.append(f"the {side} column is not aligned")
        for upper, lower in zip(column, column[1:]):
            channel = boxes[upper][1] - boxes[lower][3]
            if channel < 0:
                failures.append(f"{upper} is not north of {lower}")
            elif channel > CHANNEL_MAX_UM + 1e-6:
                failures.append(f"the channel between {upper} and {lower} is {channel:.3f} um")
    for name, bank in boxes.items():
        if bank[0] < die[0] or bank[1] < die[1] or bank[2] > die[2] or bank[3] > die[3]:
            failures.append(f"{name} lies outside the die")
    for i, first in enumerate(BANKS):
        for second in BANKS[i + 1:]:
            if base.overlaps(boxes[first], boxes[second]):
                failures.append(f"{first} and {second} overlap")

    spine = min(boxes[name][0] for name in EAST_COLUMN) - max(boxes[name][2] for name in WEST_COLUMN)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if not SPINE_UM[0] <= spine <= SPINE_UM[1]:
        failures.append(f"the spine is {spine:.3f} um, not {SPINE_UM[0]} to {SPINE_UM[1]}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f"the die aspect is {aspect:.2f}, not {ASPECT[0]} to {ASPECT[1]}")
    notes.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({aspect:.2f}:1), spine {spine:.3f} um")


def side_of(pin, die):
    shapes = pin["shapes"]
    if pin["x"] is None or not shapes:
        return None
    x0 = min(pin["x"] + s[1] for s in shapes)
    x1 = max(pin["x"] + s[3] for s in shapes)
    y0 = min(pin["y"] + s[2] for s in shapes)
    y1 = max(pin["y"] + s[4] for s in shapes)
    for side, touches in (("left", x0 <= die[0] + 1e-3), ("right", x1 >= die[2] - 1e-3),
                          ("bottom", y0 <= die[1] + 1e-3), ("top", y1 >= die[3] - 1e-3)):
        if touches:
            return side
    return "inside"


def check_pins(design, failures, notes):
    die = design["die"]
    signal = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    wrong_side, wrong_layer, unplaced, unknown = [], [], [], []
    for pin in signal:
        wanted = [side for side, prefixes in SIDES if pin["name"].startswith(prefixes)]
        if not wanted:
            unknown.append(pin["name"])
            continue
        side = side_of(pin, die)
        if side is None:
            unplaced.append(pin["name"])
        elif side != wanted[0]:
            wrong_side.append(f"{pin['name']} on {side}")
        elif {s[0] for s in pin["shapes"]} - SIDE_LAYERS[side]:
            wrong_layer.append(pin["name"])
    for label, found in (("unplaced", unplaced), ("of no interface", unknown),
                         ("on the wrong edge", wrong_side), ("on the wrong layer", wrong_layer)):
        if found:
            failures.append(f"{len(found)} signal pins {label}, such as {found[0]}")
    for pin in supply:
        if {s[0] for s in pin["shapes"]} - {SUPPLY_PIN_LAYER}:
            failures.append(f"supply pin {pin['name']} is off {SUPPLY_PIN_LAYER}")
    if {pin["name"] for pin in supply} != {"VDD", "VSS"}:
        failures.append("the supply pins VDD and VSS are missing")
    notes.append(f"{len(signal)} signal pins on their edges")


def check_layers(design, wires, config, failures, notes):
    low, high = ROUTING
    if config.get("MIN_ROUTING_LAYER") != low or config.get("MAX_ROUTING_LAYER") != high:
        failures.append(f"routing layers are {config.get('MIN_ROUTING_LAYER')} to "
                        f"{config.get('MAX_ROUTING_LAYER')}, not {low} to {high}")
    ceiling = int(high[1:])
    above = defaultdict(int)
    for net, special, layer, *rest in wires:
        if layer == "Pad" or int(layer[1:]) > ceiling:
            above[(layer, "supply" if special else "signal")] += 1
    for (layer, kind), count in sorted(above.items()):
        failures.append(f"{count} {kind} wires on {layer}, above {high}")
    pins_above = [pin["name"] for pin in design["pins"]
                  if any(s[0] == "Pad" or int(s[0][1:]) > ceiling for s in pin["shapes"])]
    if pins_above:
        failures.append(f"{len(pins_above)} pins above {high}, such as {pins_above[0]}")
    notes.append(f"{len(wires)} wire segments, none above {high}" if not above else
                 f"{len(wires)} wire segments")


def check_m7(design, wires, phase, failures, notes, routed=False):
    tracks = [t for t in design["tracks"].get("M7", []) if t[0] == "X"]
    if not tracks:
        failures.append("no vertical M7 tracks")
        return
    _, start, count, step = tracks[0]
    die = design["die"]

    # Blockages on the reserved tracks
    blocks = [b for b in design["blockages"] if b[0] == "M7"]
    open_tracks = 0
    reserved = range(phase, count, 3)
    for index in reserved:
        x = start + index * step
        reach = die[1]
        for low, high in sorted((b[2], b[4]) for b in blocks if b[1] <= x <= b[3]):
            if low <= reach + 1e-6:
                reach = max(reach, high)
        if reach < die[3] - 1e-6:
            open_tracks += 1
    if open_tracks and not routed:
        failures.append(f"{open_tracks} of {len(reserved)} reserved M7 tracks are not blocked along the die")
    elif open_tracks:
        notes.append(f"{open_tracks} reserved M7 tracks without a blockage, which the final stage drops; "
                     "the routed wires alone are judged")

    # Wires: minimum width, vertical, on a free track
    wide, across, off_track, on_reserved = [], [], [], []
    m7 = [w for w in wires if w[2] == "M7"]
    for net, special, layer, width, x0, y0, x1, y1, rule in m7:
        if (width is not None and abs(width - M7_WIDTH_UM) > 1e-6) or (rule is not None):
            wide.append(net)
        if abs(x0 - x1) > 1e-6:
            across.append(net)
            continue
        index = (x0 - start) / step
        if abs(index - round(index)) > 1e-3:
            off_track.append(net)
        elif round(index) % 3 == phase:
            on_reserved.append(net)
    for label, found in (("wider than the minimum", wide), ("running across M7", across),
                         ("off the M7 tracks", off_track), ("on reserved M7 tracks", on_reserved)):
        if found:
            failures.append(f"{len(found)} M7 wires {label}, such as {found[0]}")
    notes.append(f"{len(reserved)} reserved M7 tracks and {len(m7)} M7 wires checked")


def check_chains(design, clk_chains, aclk_chain, failures, notes):
    master_of = {c["name"]: c["master"] for c in design["components"]}
    nets = design["nets"]
    if not nets:
        raise base.Unreadable("no NETS section for the chains")
    net_of = defaultdict(dict)
    terms_on = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[inst][pin] = net
            terms_on[net].append((inst, pin))
    flops = {name for name, master in master_of.items() if SCAN_FLOP.match(master)}

    def driver(net):
        for inst, pin in terms_on.get(net, []):
            if inst == "PIN":
                continue
            master = master_of.get(inst, "")
            if (inst in flops and pin == "QN") or (pin == "Y" and PASS_THROUGH.match(master)) or \
               (pin == "GCLK" and CLOCK_GATE.match(master)):
                return inst, pin
        return None, None

    clock_cache = {}

    def clock_of(flop):
        # The aclk path holds a repeater run and the balance's delay cells
        # ahead of its tree, so 16 levels were too few.
        net = net_of[flop].get("CLK")
        for _ in range(256):
            if net is None:
                return None
            if net in clock_cache:
                return clock_cache[net]
            ports = [pin for inst, pin in terms_on[net] if inst == "PIN"]
            if ports:
                return ports[0]
            inst, pin = driver(net)
            if inst is None:
                return None
            net = net_of[inst].get("CLK" if pin == "GCLK" else "A")
        return None

    def pass_loads(net, seen):
        loads = []
        for inst, pin in terms_on.get(net, []):
            if inst in flops and pin == "SI":
                loads.append(("flop", inst))
            elif inst == "PIN":
                loads.append(("port", pin))
            elif pin == "A" and PASS_THROUGH.match(master_of.get(inst, "")):
                out = net_of[inst].get("Y")
                if out and out not in seen:
                    seen.add(out)
                    loads += pass_loads(out, seen)
        return loads

    def first_stage(flop, clock):
        net = net_of[flop].get("D")
        for _ in range(4):
            inst, pin = driver(net)
            if inst is None:
                return False
            if inst in flops:
                return clock_of(inst) != clock
            net = net_of[inst].get("A")
        return False

    port_net = {pin: net for net, terms in nets.items() for inst, pin in terms if inst == "PIN"}
    wanted = [(k, "clk") for k in clk_chains] + [(aclk_chain, "aclk")]
    chained = set()
    lengths = []
    for k, clock in wanted:
        net = port_net.get(f"scan_in[{k}]")
        if net is None:
            failures.append(f"scan_in[{k}] drives nothing")
            continue
        length, last, ports = 0, None, []
        while True:
            loads = pass_loads(net, {net})
            following = [name for kind, name in loads if kind == "flop" and name not in chained]
            ports = [name for kind, name in loads if kind == "port"]
            if len(following) > 1:
                failures.append(f"chain {k} forks after {last or f'scan_in[{k}]'}")
                break
            if not following:
                break
            last = following[0]
            chained.add(last)
            length += 1
            if clock_of(last) != clock:
                failures.append(f"chain {k} holds {last} on {clock_of(last)}, not {clock}")
            net = net_of[last].get("QN")
            if net is None:
                failures.append(f"chain {k}: {last} drives nothing")
                break
        lengths.append(length)
        if last is None:
            failures.append(f"chain {k} holds no flop")
            continue
        if f"scan_out[{k}]" not in ports:
            failures.append(f"chain {k} does not end at scan_out[{k}]")
        if length > CHAIN_LIMIT:
            failures.append(f"chain {k} holds {length} flops, over {CHAIN_LIMIT}")
        if first_stage(last, clock):
            failures.append(f"chain {k} ends on {last}, the first stage of a crossing")
    # A partition chain may leave through one top flop on its way to its
    # scan_out port.
    for inst, master in master_of.items():
        if master != "trf_bank":
            continue
        number = int(re.search(r"(\d+)$", inst).group(1))
        for index in range(8):
            k = 8 * number + index
            net = net_of[inst].get(f"scan_out[{index}]")
            if net is None:
                failures.append(f"{inst}/scan_out[{index}] drives nothing")
                continue
            loads = pass_loads(net, {net})
            stages = [name for kind, name in loads if kind == "flop"]
            ports = [name for kind, name in loads if kind == "port"]
            if len(stages) == 1 and not ports:
                chained.add(stages[0])
                out = net_of[stages[0]].get("QN")
                ports = [name for kind, name in pass_loads(out, {out}) if kind == "port"] if out else []
            if ports != [f"scan_out[{k}]"] or len(stages) > 1:
                failures.append(f"{inst} chain {index} does not reach scan_out[{k}] alone")
    left = flops - chained
    if left:
        failures.append(f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")
    notes.append(f"{len(chained)} flops in {len(lengths)} chains of {min(lengths, default=0)} to "
                 f"{max(lengths, default=0)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bank-lef", help="the partition's abstract, needed by the partitions rule")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--only", default=",".join(RULES))
    parser.add_argument("--routed", action="store_true",
                        help="a final layout: the M7 rule judges the wires, since the final stage drops the blockages")
    args = parser.parse_args()
    rules = args.only.split(",")
    if set(rules) - set(RULES):
        print(f"check_top_floorplan: cannot run: unknown rules {sorted(set(rules) - set(RULES))}")
        return 2

    failures, notes = [], []
    try:
        design = base.read_def(args.def_file)
        config = base.read_config(args.config)
        phase = read_int(config, "TRF_M7_RESERVED_PHASE", "0")
        if "partitions" in rules:
            if not args.bank_lef:
                raise base.Unreadable("the partitions rule needs --bank-lef")
            lefs = [os.path.join(args.lef_dir, name) for name in sorted(os.listdir(args.lef_dir))
                    if name.endswith(".lef") and not name.startswith("asap7_tech")]
            masters = base.read_lef(lefs + [args.bank_lef])
            if "trf_bank" not in masters:
                raise base.Unreadable(f"{args.bank_lef} has no trf_bank")
            check_partitions(design, masters, args.bank_lef, failures, notes)
        if "pins" in rules:
            check_pins(design, failures, notes)
        if "layers" in rules or "m7" in rules:
            wires = read_wires(args.def_file, design["scale"])
            if "layers" in rules:
                check_layers(design, wires, config, failures, notes)
            if "m7" in rules:
                check_m7(design, wires, phase, failures, notes, args.routed)
        if "chains" in rules:
            check_chains(design, CLK_CHAINS, ACLK_CHAIN, failures, notes)
    except (OSError, base.Unreadable, KeyError, ValueError) as error:
        print(f"check_top_floorplan: cannot run: {error}")
        return 2

    for note in notes:
        print(f"check_top_floorplan: {note}")
    for failure in failures:
        print(f"check_top_floorplan: FAIL {failure}")
    print(f"check_top_floorplan: {'pass' if not failures else f'{len(failures)} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
