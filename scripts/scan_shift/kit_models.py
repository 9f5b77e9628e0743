#!/usr/bin/env python3
# ============================================================================
# kit_models.py            ASAP7 cell models for every threshold flavour
# ============================================================================

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")

# Flop outputs switch this long after the clock edge (ns). The kit's models
# switch in zero time, and a flop behind a deeper clock tree could then take
# its neighbour's new value in the same time step, by event order alone.
CLOCK_TO_OUTPUT = "0.02"

MODULE_PATTERN    = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE_PATTERN = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)
OUTPUT_GATE       = re.compile(r"^(\s*)(buf|not)(\s*\((?:Q|QN)\s*,\s*int_fwire_IQN?\s*\))", re.M)


def build(model_dir, output):
    primitives = {}
    modules = {}
    for path in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in PRIMITIVE_PATTERN.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE_PATTERN.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        raise SystemExit(f"kit_models: no cell models in {model_dir}")

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    delayed = 0
    for base, body in sorted(modules.items()):
        if "altos_dff" in body:
            body, count = OUTPUT_GATE.subn(rf"\1\2 #{CLOCK_TO_OUTPUT}\3", body)
            if count == 0:
                raise SystemExit(f"kit_models: no flop output found in {base}")
            delayed += 1
        for flavour in FLAVOURS:
            lines.append("`celldefine")
            lines.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
            lines.append("`endcelldefine")
    output = pathlib.Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"kit_models: {len(modules)} cells, {delayed} of them flops, in {len(FLAVOURS)} flavours, {output}")


def main():
    parser = argparse.ArgumentParser(description="ASAP7 cell models for every threshold flavour")
    parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True, help="model file to write")
    args = parser.parse_args()
    build(args.models, args.out)


if __name__ == "__main__":
    sys.exit(main())
