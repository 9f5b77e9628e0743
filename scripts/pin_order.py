#!/usr/bin/env python3
# ============================================================================
# pin_order.py             pin order file of the top, written and checked
# ============================================================================

import argparse
import os
import re
import sys

EDGES = ("west", "east", "south", "north")
COLUMNS = ("port", "direction", "edge", "layer", "order", "offset_um")
SHOWN = 12


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout pins
# ----------------------------------------------------------------------------
def read_layout(path):
    """{port: (direction, edge, layer, offset)} of the signal pins."""
    scale = die = None
    entries = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif re.match(r"^PINS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            if line.lstrip().startswith("- "):
                entries.append(line)
            elif entries:
                entries[-1] += line
    if scale is None or die is None or len(die) != 4:
        raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if not entries:
        raise Unreadable(f"{path}: no PINS section")
    x0, y0, x1, y1 = die

    pins = {}
    for entry in entries:
        head = re.match(r"\s*- (\S+) \+ NET \S+", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not head:
            raise Unreadable(f"{path}: pin entry not understood: {entry.splitlines()[0].strip()}")
        name = head.group(1)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise Unreadable(f"{path}: {name} is not placed")
        if place.group(3) != "N" or len(shapes) != 1 or entry.count("+ PORT") > 1:
            raise Unreadable(f"{path}: {name} is not a single shape in orientation N")
        px, py = int(place.group(1)), int(place.group(2))
        layer, left, bottom, right, top = shapes[0][0], *(int(value) for value in shapes[0][1:])
        box = (px + left, py + bottom, px + right, py + top)
        if box[0] <= x0:
            edge, along = "west", py - y0
        elif box[2] >= x1:
            edge, along = "east", py - y0
        elif box[1] <= y0:
            edge, along = "south", px - x0
        elif box[3] >= y1:
            edge, along = "north", px - x0
        else:
            raise Unreadable(f"{path}: {name} touches no die edge")
        pins[name] = ((direction.group(1).lower() if direction else "none"), edge, layer, along / scale)
    return pins


def ordered(pins):
    """{port: order} along each edge."""
    orders = {}
    for edge in EDGES:
        names = sorted((name for name, pin in pins.items() if pin[1] == edge),
                       key=lambda name: (pins[name][3], name))
        for index, name in enumerate(names):
            orders[name] = index
    return orders


# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------
def read_pins(path):
    """{port: (direction, edge, layer, order, offset)} of the file."""
    pins = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(",")]
            if not header:
                if tuple(fields) != COLUMNS:
                    raise Unreadable(f"{path}:{number}: column line is not {','.join(COLUMNS)}")
                header = True
                continue
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            port, direction, edge, layer, order, offset = fields
            if edge not in EDGES or not re.fullmatch(r"M\d+", layer) or not order.isdigit():
                raise Unreadable(f"{path}:{number}: line not understood: {text}")
            if port in pins:
                raise Unreadable(f"{path}:{number}: {port} is listed twice")
            try:
                pins[port] = (direction, edge, layer, int(order), float(offset))
            except ValueError:
                raise Unreadable(f"{path}:{number}: offset {offset} is not a number")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def write_pins(path, pins, source):
    orders = ordered(pins)
    edge_rank = {edge: index for index, edge in enumerate(EDGES)}
    names = sorted(pins, key=lambda name: (edge_rank[pins[name][1]], orders[name]))
    with open(path, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# {os.path.basename(path):<24} pin edges, layers and order of trf\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# Generated by scripts/pin_order.py from {source}.\n")
        handle.write("# Regenerate it with make pin-order rather than edit it, and hold a\n")
        handle.write("# layout to it with make pin-order-check.\n")
        handle.write("# Order counts from the south end of the west and east edges and from\n")
        handle.write("# the west end of the north and south edges. Offsets are the pin\n")
        handle.write("# centres in um from the same end.\n")
        handle.write(",".join(COLUMNS) + "\n")
        for name in names:
            direction, edge, layer, offset = pins[name]
            handle.write(f"{name},{direction},{edge},{layer},{orders[name]},{offset:.3f}\n")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def compare(wanted, layout):
    orders = ordered(layout)
    problems = []
    shift = (0.0, "")
    for name in sorted(set(wanted) - set(layout)):
        problems.append(f"{name} is in the pin order but not in the layout")
    for name in sorted(set(layout) - set(wanted)):
        problems.append(f"{name} is in the layout but not in the pin order")
    for name in sorted(set(wanted) & set(layout)):
        direction, edge, layer, order, offset = wanted[name]
        found = layout[name]
        if found[0] != direction:
            problems.append(f"{name} is an {found[0]} in the layout, not an {direction}")
        if found[1] != edge:
            problems.append(f"{name} is on the {found[1]} edge, not the {edge}")
        elif orders[name] != order:
            problems.append(f"{name} is at order {orders[name]} of the {edge} edge, not {order}")
        if found[2] != layer:
            problems.append(f"{name} is on {found[2]}, not {layer}")
        if abs(found[3] - offset) > shift[0]:
            shift = (abs(found[3] - offset), name)
    return problems, shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--source", help="what the layout is, for the file's header")
    args = parser.parse_args()

    try:
        layout = read_layout(args.layout)
        if args.action == "write":
            write_pins(args.pins, layout, args.source or args.layout)
            counts = {edge: sum(1 for pin in layout.values() if pin[1] == edge) for edge in EDGES}
            print(f"pin_order: {len(layout)} pins written to {args.pins} ("
                  + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES) + ")")
            return 0
        wanted = read_pins(args.pins)
    except (OSError, Unreadable) as error:
        print(f"pin_order: FAIL, cannot run: {error}")
        return 2

    problems, (shift, shifted) = compare(wanted, layout)
    for problem in problems[:SHOWN]:
        print(f"pin_order:   {problem}")
    if len(problems) > SHOWN:
        print(f"pin_order:   and {len(problems) - SHOWN} more")
    moved = f"largest offset shift {shift:.3f} um" + (f" at {shifted}" if shifted else "")
    if problems:
        print(f"pin_order: FAIL, {len(problems)} differences from {args.pins} ({moved})")
        return 1
    print(f"pin_order: PASS, {len(layout)} pins on their edges, layers and order of {args.pins} ({moved})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
