#!/usr/bin/env python3
# ============================================================================
# b1_patch_picture.py      picture of a metal ECO's changed nets
# ============================================================================

import argparse
import glob
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

LAYER = re.compile(r"^(M\d)$")
VIA = re.compile(r"^VIA(\d)(\d)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path, errors="replace").read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, wanted_nets):
    """Units, placed components and the routing of the wanted nets."""
    units = None
    components = {}
    routes = {}
    section = None
    statement = []
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        name = unescape(statement[1])
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(statement))
            if match:
                components[name] = (statement[2], int(match.group(1)), int(match.group(2)))
        elif wanted_nets is None or name in wanted_nets:
            routes[name] = " ".join(statement)
        statement = []
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    return units, components, routes


def segments(tokens):
    """(layer, points) runs and (via, point) cuts of one routed net."""
    runs, cuts = [], []
    layer, points, last = None, [], None
    index = tokens.index("ROUTED") if "ROUTED" in tokens else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            index += 7
            continue
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            if layer and len(points) > 1:
                runs.append((layer, points))
            layer, points = None, []
        elif LAYER.match(token):
            layer = token
        elif token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
            index += 3
        elif VIA.match(token) and last:
            cuts.append((token, last))
        index += 1
    if layer and len(points) > 1:
        runs.append((layer, points))
    return runs, cuts


def main():
    parser = argparse.ArgumentParser(description="picture of a metal ECO's changed nets")
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--centre", required=True, help="instance at the picture's centre")
    parser.add_argument("--span", type=float, default=24.0, help="width of the picture in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, _, before = read_def(args.before, None)
    _, _, after = read_def(args.after, None)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if not changed:
        print("b1_patch_picture: FAIL, no net differs between the two DEFs")
        return 1
    units, components, _ = read_def(args.after, set())
    if args.centre not in components:
        print(f"b1_patch_picture: FAIL, no instance {args.centre}")
        return 1
    sizes = macro_sizes([path for pattern in args.lef for path in glob.glob(pattern)])

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("patch")
    cells_layer = layout.layer(db.LayerInfo(1, 0, "cells"))
    spare_layer = layout.layer(db.LayerInfo(2, 0, "spares"))
    old_layer = layout.layer(db.LayerInfo(3, 0, "wires before"))
    new_layer = layout.layer(db.LayerInfo(4, 0, "wires after"))
    _, cx, cy = components[args.centre]
    half = int(args.span / 2 * units)
    window = db.Box(cx - half, cy - half, cx + half, cy + half)
    for name, (master, x, y) in components.items():
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if box.overlaps(window):
            top.shapes(spare_layer if name.startswith("spare_i") else cells_layer).insert(box)
    width = int(0.03 * units)
    for routes, layer in ((before, old_layer), (after, new_layer)):
        for name in changed:
            if name not in routes:
                continue
            runs, cuts = segments(routes[name].split())
            for _, points in runs:
                path = db.Path([db.Point(x, y) for x, y in points], width)
                top.shapes(layer).insert(path)
            for _, (x, y) in cuts:
                top.shapes(layer).insert(db.Box(x - width, y - width, x + width, y + width))

    stream = os.path.join(tempfile.mkdtemp(), "patch.oas")
    layout.write(stream)
    view = lay.LayoutView()
    view.load_layout(stream)
    view.clear_layers()
    for source, colour, pattern in (("1/0", 0x606060, 1), ("2/0", 0xff9900, 0), ("3/0", 0x3060ff, 1),
                                    ("4/0", 0x00ff40, 0)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    view.save_image(args.out, 900, 900)
    print(f"b1_patch_picture: {len(changed)} nets changed, picture {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
