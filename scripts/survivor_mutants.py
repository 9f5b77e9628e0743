#!/usr/bin/env python3
# ============================================================================
# survivor_mutants.py      survivor mutants, their copies and proofs
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

CORRECT = "rtl/trf_bank_ecc_correct.v"
BANK = "rtl/trf_bank.v"
ARBITER = "rtl/trf_arbiter.v"
TOP = "rtl/trf.v"

IN_RANGE = "    wire       in_range     = position <= LAST_POSITION;"
RESET_CORRECTED = "            rd_corrected     <= 1'b0;\n"
INIT_WRITE = "    wire init_write = init_busy & bank_rst_n;"
OCCUPANCY = "                    occupancy <= 2'd0;"
BANK_6 = "    trf_bank u_bank_6 ("

MUTANTS = {
    "in_range": [(CORRECT, IN_RANGE,
                  "    wire       in_range     = (DATA_BITS == 257) ? 1'b1 : position <= LAST_POSITION;")],
    "rd_corrected": [(BANK, RESET_CORRECTED, "")],
    "init_write": [(BANK, INIT_WRITE, None),
                   (TOP, BANK_6, "    trf_bank_init_write u_bank_6 (")],
    "occupancy": [(ARBITER, OCCUPANCY,
                   "                    occupancy <= (b == 7) ? 2'd2 : 2'd0;")],
}


# Seen at a port: every single error of the low half reads as uncorrectable
BAD_MUTANTS = {
    "bad_in_range": [(CORRECT, IN_RANGE,
                      "    wire       in_range     = (DATA_BITS == 257) ? 1'b0 : position <= LAST_POSITION;")],
}


def replace_once(text, line, new, name, path):
    if text.count(line) != 1:
        raise LookupError(f"the line of {name} is not found once in {path}")
    return text.replace(line, new)


def copy_tree(root, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for tree in ("rtl", "model", "tb"):
        shutil.copytree(root / tree, folder / tree)


def write_copy(root, out, name, changes):
    folder = out / name
    copy_tree(root, folder)
    for path, line, new in changes:
        text = (folder / path).read_text()
        if new is None:
            # The bank 6 instance alone takes the mutant, so a renamed copy
            # of the module is added to the bank's file.
            mutant = replace_once(text, line, "    wire init_write = init_busy;", name, path)
            mutant = mutant.replace("module trf_bank #(", "module trf_bank_init_write #(", 1)
            mutant = re.sub(r"\A(//[^\n]*\n)+", "", mutant)
            text = text + "\n" + mutant
        else:
            text = replace_once(text, line, new, name, path)
        (folder / path).write_text(text)
    return folder


# ----------------------------------------------------------------------------
# Properties
# ----------------------------------------------------------------------------

# The mutant's rd_corrected, which holds through a reset, beside the
# original's. The top reads the flag only under rd_valid.
CORRECTED_FLAG = """
    reg reset_seen = 1'b0;
    reg mutant_rd_corrected;

    always @(posedge clk) begin
        if (!bank_rst_n)
            reset_seen <= 1'b1;
        if (@HOLD@)
            mutant_rd_corrected <= check_valid & corrected;
    end

    always @* begin
        if (reset_seen && rd_valid)
            assert (mutant_rd_corrected == rd_corrected);
    end
"""

# The mutant's occupancy shadow of one bank, fed by the original's grants.
# Where its full flag always equals the original's, the mutant's top runs
# exactly as the original.
OCCUPANCY_SHADOW = """
            reg       reset_seen = 1'b0;
            reg [1:0] mutant_occupancy;
            reg       mutant_full;

            wire mutant_drain = (mutant_occupancy != 2'd0) & ~read_grant[b];

            always @(posedge clk) begin
                if (!rst_n)
                    reset_seen <= 1'b1;
                if (!rst_n) begin
                    mutant_occupancy <= (b == 7) ? @RESET@ : 2'd0;
                    mutant_full      <= (b == 7) ? @FULL@ : 1'b0;
                end else if (write_grant[b] & ~mutant_drain) begin
                    mutant_occupancy <= mutant_occupancy + 2'd1;
                    mutant_full      <= (mutant_occupancy == WQ_DEPTH - 1);
                end else if (mutant_drain & ~write_grant[b]) begin
                    mutant_occupancy <= mutant_occupancy - 2'd1;
                    mutant_full      <= 1'b0;
                end
            end

            always @* begin
                if (reset_seen)
                    assert (mutant_full == is_full);
            end
"""

# Armed once a reset has acted: the bank's rst_n low after the first edge,
# so that the top's units are in reset too, and then bank_rst_n low, which
# clears the read pipeline.
ARMING = """
    reg started     = 1'b0;
    reg reset_taken = 1'b0;
    reg armed       = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (started && !rst_n)
            reset_taken <= 1'b1;
        if (reset_taken && !bank_rst_n)
            armed <= 1'b1;
    end
"""

# The top sends bank 6 no read or write while it initializes
INIT_QUIET = """
    always @* begin
        if (armed)
            assert (!(@QUIET@));
    end
"""

# The mutant's SRAM pins beside the original's. An entry is marked where
# one of the two writes it and the other does not, and the read register
# where the two read apart or read a marked entry. Where the read register
# is never marked when the check stage takes it, the mutant's ports equal
# the original's.
INIT_TRACK = """
    reg [63:0] mutant_dirty      = 64'd0;
    reg        mutant_read_dirty = 1'b0;

    wire       mutant_init    = @INIT@;
    wire       mutant_enable  = mutant_init | in_rd_valid | head_valid;
    wire       mutant_write   = mutant_init | drain;
    wire [5:0] mutant_address = mutant_init ? init_entry : in_rd_valid ? in_rd_entry : head_entry;
    wire       original_read  = sram_enable & ~sram_write;
    wire       mutant_read    = mutant_enable & ~mutant_write;

    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 64; entry = entry + 1) begin
            if ((sram_enable & sram_write & (sram_address == entry))
                    != (mutant_enable & mutant_write & (mutant_address == entry)))
                mutant_dirty[entry] <= 1'b1;
            else if (sram_enable & sram_write & (sram_address == entry))
                mutant_dirty[entry] <= 1'b0;
        end
        if (original_read != mutant_read)
            mutant_read_dirty <= 1'b1;
        else if (original_read)
            mutant_read_dirty <= (sram_address != mutant_address) | mutant_dirty[sram_address];
    end

    always @* begin
        if (armed)
            assume (!(init_write && (in_rd_valid || head_valid)));
        if (armed && fetch_valid && !forward_hit)
            assert (!mutant_read_dirty);
    end
"""

SBY = """[options]
mode prove
timeout @SECONDS@
@DEPTH@

[engines]
@ENGINE@

[script]
read_slang -I . @FILES@ @BOXES@ --top @TOP@
prep -top @TOP@
flatten
select -set gated t:ICGx1_ASAP7_75t_R %co:+[GCLK] w:* %i %co:+[CLK] t:$*dff* %i
select -list @gated
cutpoint @gated
cutpoint -blackbox
setundef -undriven -anyseq
opt_clean

[files]
@COPIES@
"""

BOXES = """module TIEHIx1_ASAP7_75t_R (output H);
    assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
    assign L = 1'b0;
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in,
                        input [255:0] wd_in, output [255:0] rd_out);
endmodule

(* blackbox *)
module fakeram7_64x21 (input clk, input ce_in, input we_in, input [5:0] addr_in,
                       input [20:0] wd_in, output [20:0] rd_out);
endmodule
"""

BANK_FILES = ["trf_bank.v", "trf_bank_ecc_check.v", "trf_bank_ecc_correct.v",
              "trf_bank_ecc_encode.v", "trf_bank_queue.v", "trf_sram_64x256.v",
              "trf_sram_64x21.v", "trf_clock_gate.v"]
# The AXI slave runs on aclk, which the proofs leave out, so it stands as a
# box whose outputs to the clk domain are free. So do the partitions.
TOP_FILES = ["trf_arbiter.v", "trf_bank_steer.v", "trf_control.v",
             "trf_interlock.v", "trf_op_queue.v", "trf_read_return.v", "trf_regs.v",
             "trf_revision.v", "trf_reset.v", "trf_row_gen.v", "trf_status.v", "trf_tile_input.v",
             "trf_tile_table.v", "trf_write_port.v", "trf.v", "trf_sram_64x256.v",
             "trf_sram_64x21.v", "trf_clock_gate.v"]


def box(folder, path, name):
    """The header of a module of the copy, as a black box."""
    text = (folder / path).read_text()
    match = re.search(r"^module " + name + r"\b.*?^\);", text, re.S | re.M)
    if not match:
        raise LookupError(f"no header of {name} in {path}")
    return "(* blackbox *)\n" + match.group(0) + "\nendmodule\n"


def insert_before_end(text, block, path):
    end = text.rfind("endmodule")
    if end < 0:
        raise LookupError(f"no endmodule in {path}")
    return text[:end] + block.lstrip("\n") + "\n" + text[end:]


def proof_rd_corrected(folder, bad):
    bank = (folder / BANK).read_text()
    replace_once(bank, RESET_CORRECTED, "", "rd_corrected", BANK)
    # The bad case loads the flag in reset alone
    hold = "!bank_rst_n" if bad else "bank_rst_n"
    block = CORRECTED_FLAG.replace("@HOLD@", hold)
    (folder / BANK).write_text(insert_before_end(bank, block, BANK))
    return "trf_bank", BANK_FILES, "", "depth 12" if bad else "depth 2", "smtbmc yices"


def proof_occupancy(folder, bad):
    arbiter = (folder / ARBITER).read_text()
    anchor = "            assign full[b] = is_full;\n"
    replace_once(arbiter, OCCUPANCY, "", "occupancy", ARBITER)
    # The bad case also sets the full flag of bank 7, which then blocks it
    block = OCCUPANCY_SHADOW.replace("@RESET@", "2'd2").replace("@FULL@", "1'b1" if bad else "1'b0")
    arbiter = replace_once(arbiter, anchor, anchor + block, "occupancy", ARBITER)
    (folder / ARBITER).write_text(arbiter)
    boxes = box(folder, "rtl/trf_axi_slave.v", "trf_axi_slave") + box(folder, BANK, "trf_bank")
    return "trf", TOP_FILES, boxes, "", "abc pdr"


def proof_init_quiet(folder, bad):
    bank = (folder / BANK).read_text()
    replace_once(bank, INIT_WRITE, INIT_WRITE, "init_write", BANK)
    # The bad case claims that bank 6 is never read at all
    quiet = "in_rd_valid" if bad else "init_write && (in_rd_valid || head_valid)"
    tracked = insert_before_end(bank, ARMING + INIT_QUIET.replace("@QUIET@", quiet), BANK)
    tracked = tracked.replace("module trf_bank #(", "module trf_bank_tracked #(", 1)
    (folder / "rtl/trf_bank_tracked.v").write_text(tracked)
    top = (folder / TOP).read_text()
    (folder / TOP).write_text(replace_once(top, BANK_6, "    trf_bank_tracked u_bank_6 (", "init_write", TOP))
    files = TOP_FILES + ["trf_bank_tracked.v"] + [f for f in BANK_FILES[1:] if f not in TOP_FILES]
    boxes = box(folder, "rtl/trf_axi_slave.v", "trf_axi_slave") + box(folder, BANK, "trf_bank")
    return "trf", files, boxes, "", "abc pdr"


def proof_init_write(folder, bad):
    bank = (folder / BANK).read_text()
    replace_once(bank, INIT_WRITE, INIT_WRITE, "init_write", BANK)
    # The bad case leaves entry 5 out of the initialization
    init = "init_busy & bank_rst_n & (init_entry != 6'd5)" if bad else "init_busy"
    block = ARMING + INIT_TRACK.replace("@INIT@", init)
    (folder / BANK).write_text(insert_before_end(bank, block, BANK))
    return "trf_bank", BANK_FILES, "", "", "abc pdr"


PROOFS = {
    "rd_corrected": proof_rd_corrected,
    "occupancy": proof_occupancy,
    "init_quiet": proof_init_quiet,
    "init_write": proof_init_write,
}
DEFAULT_PROOFS = ["rd_corrected", "occupancy", "init_quiet", "init_write"]



# ----------------------------------------------------------------------------
# Two tops side by side
# ----------------------------------------------------------------------------

GATE = re.compile(r"\n\s*trf_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),"
                  r"\s*\.test_enable\s*\((\w+)\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)


def gates_as_enables(text):
    """Each clock gate of a file as the enable of the registers it clocks."""
    for enable, test, gated in GATE.findall(text):
        text = text.replace(f"always @(posedge {gated}) begin",
                            f"always @(posedge clk) if (({enable}) || {test}) begin")
    return GATE.sub("", text)


INTERLOCK = "rtl/trf_interlock.v"
CONTROL = "rtl/trf_control.v"
CURRENT = "                        current_valid <= (current_left & ~change) | enter;"

MITER = """[options]
mode prove
timeout @SECONDS@

[engines]
abc pdr

[script]
read_slang -I . @FILES@ --top trf --top trf_m110
proc
flatten trf trf_m110
expose -evert t:trf_bank t:trf_axi_slave
miter -equiv -flatten -make_assert trf trf_m110 miter
hierarchy -top miter
memory_map
techmap
opt -fast
setundef -undriven -anyseq
setundef -zero
setundef -zero -init
opt_clean

[files]
@COPIES@
"""


def proof_m110(root, out, bad, seconds):
    folder = out / ("bad_m110" if bad else "m110")
    copy_tree(root, folder)
    rtl = folder / "rtl"
    for name in ("trf_read_return.v", "trf_write_port.v"):
        (rtl / name).write_text(gates_as_enables((rtl / name).read_text()))
    # The bad case inverts the CONFIG term of the OPERAND stream on tile 2,
    # which the readers run catches
    if bad:
        mutant = "(((stream == 2) && (tile == 2)) ? change : ~change)"
    else:
        mutant = "(((stream == 1) && (tile == 8)) ? 1'b1 : ~change)"
    interlock = replace_once((folder / INTERLOCK).read_text(), CURRENT,
                             f"                        current_valid <= (current_left & {mutant}) | enter;",
                             "m110", INTERLOCK)
    (rtl / "trf_interlock_m110.v").write_text(
        interlock.replace("module trf_interlock (", "module trf_interlock_m110 (", 1))
    control = (folder / CONTROL).read_text()
    control = replace_once(control, "module trf_control (", "module trf_control_m110 (", "m110", CONTROL)
    control = replace_once(control, "    trf_interlock u_interlock (", "    trf_interlock_m110 u_interlock (", "m110", CONTROL)
    (rtl / "trf_control_m110.v").write_text(control)
    top = (folder / TOP).read_text()
    top = replace_once(top, "module trf (", "module trf_m110 (", "m110", TOP)
    top = replace_once(top, "    trf_control u_control (", "    trf_control_m110 u_control (", "m110", TOP)
    (rtl / "trf_m110.v").write_text(top)
    boxes = box(folder, "rtl/trf_axi_slave.v", "trf_axi_slave") + box(folder, BANK, "trf_bank")
    (folder / "boxes.v").write_text('`include "trf_defines.vh"\n\n' + boxes)
    files = [f for f in TOP_FILES if f not in ("trf_sram_64x256.v", "trf_sram_64x21.v", "trf_clock_gate.v")]
    files += ["trf_interlock_m110.v", "trf_control_m110.v", "trf_m110.v"]
    copies = "\n".join(str((rtl / f).resolve()) for f in files + ["trf_defines.vh"])
    copies += "\n" + str((folder / "boxes.v").resolve())
    job = folder / "m110.sby"
    job.write_text(MITER.replace("@FILES@", " ".join(files + ["boxes.v"])).replace("@COPIES@", copies)
                   .replace("@SECONDS@", str(seconds)))
    return run_job(folder, job, seconds)


def run_proof(root, out, name, bad, seconds):
    folder = out / ("bad_" + name if bad else name)
    copy_tree(root, folder)
    top, files, more_boxes, depth, engine = PROOFS[name](folder, bad)
    (folder / "boxes.v").write_text('`include "trf_defines.vh"\n\n' + BOXES + "\n" + more_boxes)
    copies = "\n".join(str((folder / "rtl" / f).resolve()) for f in files)
    copies += "\n" + str((folder / "rtl" / "trf_defines.vh").resolve())
    copies += "\n" + str((folder / "rtl" / "trf_bank_ecc.vh").resolve())
    copies += "\n" + str((folder / "boxes.v").resolve())
    sby = (SBY.replace("@DEPTH@", depth).replace("@ENGINE@", engine)
           .replace("@FILES@", " ".join(files))
           .replace("@BOXES@", "boxes.v").replace("@TOP@", top).replace("@COPIES@", copies))
    job = folder / f"{name}.sby"
    job.write_text(sby.replace("@SECONDS@", str(seconds)))
    return run_job(folder, job, seconds)


def run_job(folder, job, seconds):
    # sby stops its own engines at its timeout; the outer one is a backstop
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True,
                                text=True, timeout=seconds + 120)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = "timeout"
    (folder / "sby.log").write_text(log)
    verdict = "UNKNOWN"
    for status in ("PASS", "FAIL", "ERROR", "TIMEOUT"):
        if f"DONE ({status}" in log:
            verdict = status
    lines = [l for l in log.splitlines() if "summary:" in l or "DONE" in l]
    return verdict, lines, folder


def main():
    parser = argparse.ArgumentParser(description="survivor mutants, their copies and proofs")
    parser.add_argument("action", choices=["copies", "prove"])
    parser.add_argument("out")
    parser.add_argument("--sources", default=".")
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()
    root = Path(args.sources)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if args.action == "copies":
        for name, changes in {**MUTANTS, **BAD_MUTANTS}.items():
            try:
                folder = write_copy(root, out, name, changes)
            except LookupError as error:
                print(f"survivor_mutants: FAIL, {error}")
                return 1
            print(f"survivor_mutants: {name} in {folder}")
        return 0

    status = 0
    for name in args.only or DEFAULT_PROOFS:
        try:
            if name == "m110":
                verdict, lines, folder = proof_m110(root, out, args.bad, args.seconds)
            else:
                verdict, lines, folder = run_proof(root, out, name, args.bad, args.seconds)
        except LookupError as error:
            print(f"survivor_mutants: FAIL, {error}")
            return 1
        for line in lines[-4:]:
            print(f"  {line.strip()}")
        expected = "FAIL" if args.bad else "PASS"
        case = "bad case" if args.bad else "proof"
        if verdict == expected:
            print(f"survivor_mutants: {name} {case}: PASS, sby {verdict} ({folder}/sby.log)")
        else:
            print(f"survivor_mutants: {name} {case}: FAIL, sby {verdict} ({folder}/sby.log)")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
