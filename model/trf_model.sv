// ============================================================================
// trf_model.sv             cycle-exact reference model of trf
// ============================================================================
`timescale 1ns/1ps

`include "trf_defines.vh"

module trf_model #(
  parameter int WQ_DEPTH = `TRF_WQ_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,

  // ==========================================================================
  // Tile operations
  // ==========================================================================
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [2:0]   tile_opcode,
  input  logic         tile_thread,
  input  logic [2:0]   tile_index,
  input  logic [4:0]   tile_rows,
  input  logic [6:0]   tile_bytes,
  input  logic [8:0]   tile_base,
  input  logic [8:0]   tile_stride,
  input  logic [3:0]   tile_tag,

  // ==========================================================================
  // Row streams
  // ==========================================================================
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  input  logic         ld_poison,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [511:0] st_data,
  output logic         st_poison,

  output logic         opnd_valid,
  input  logic         opnd_ready,
  output logic [511:0] opnd_data,
  output logic         opnd_poison,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [511:0] res_data,
  input  logic         res_poison,

  // ==========================================================================
  // Status
  // ==========================================================================
  output logic         sts_ld_done,
  output logic [3:0]   sts_ld_tag,
  output logic         sts_st_done,
  output logic [3:0]   sts_st_tag,
  output logic         sts_opnd_done,
  output logic [3:0]   sts_opnd_tag,
  output logic         sts_res_done,
  output logic [3:0]   sts_res_tag,
  output logic         sts_busy,
  output logic         sts_error,

  // ==========================================================================
  // Register access, one per cycle
  // ==========================================================================
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // ==========================================================================
  // Debug
  // ==========================================================================
  // Cycle numbers count from R (cycle R is 0)
  output logic [31:0]  dbg_cycle,
  output logic [31:0]  dbg_opnd_first_cycle,   // first row of the newest OPERAND op
  output logic [3:0]   dbg_opnd_first_tag,
  output logic [31:0]  dbg_st_first_cycle,     // first row of the newest STORE op
  output logic [3:0]   dbg_st_first_tag,
  output logic [31:0]  dbg_grants,             // bank rows granted
  output logic [31:0]  dbg_zero_rows,          // zero rows issued
  output logic [31:0]  dbg_drains,             // queue entries written to the SRAM
  output logic [15:0]  dbg_wq_occupancy,       // two bits a bank
  output logic [7:0]   dbg_credits             // free credits, OPERAND [7:4], STORE [3:0]
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int LOAD    = 0;
  localparam int STORE   = 1;
  localparam int OPERAND = 2;
  localparam int RESULT  = 3;

  localparam logic [2:0] OPCODE_CONFIG = 3'd0;
  localparam logic [2:0] OPCODE_RESULT = 3'd4;

  localparam int BANKS         = 8;
  localparam int ENTRIES       = 64;
  localparam int OP_SLOTS      = 32;
  localparam int LOAD_BEATS    = 3;
  localparam int RESULT_BEATS  = 2;
  localparam int SKID_BEATS    = 3;
  localparam int QUEUE_OPS     = 2;
  localparam int CREDITS       = 8;
  localparam int RETURN_CYCLES = 6;

  // A bank's error report for a read granted in cycle g reaches the registers
  // at the end of cycle g+5, so sts_error rises with the row at the port.
  localparam int REPORT_CYCLES = 5;
  localparam int OPEN_CYCLE    = 72;
  localparam int WORD_BITS     = 533;
  localparam int LOW_LAST      = 266;
  localparam int HIGH_LAST     = 265;

  localparam logic [31:0] ID_VALUE = 32'h5452_4601;

  // ==========================================================================
  // Types
  // ==========================================================================
  // Same field order as TILE_n
  typedef struct packed {
    logic [8:0] stride;
    logic [8:0] base;
    logic [6:0] bytes;
    logic [4:0] rows;
  } entry_t;

  typedef struct packed {
    logic [31:0] number;
    logic [1:0]  stream;
    logic [3:0]  tile;
    logic [4:0]  count;
    logic [3:0]  tag;
    entry_t      copy;
    logic [31:0] changes;
    logic [4:0]  issued;
  } op_t;

  typedef struct packed {
    logic       b_enable;
    logic [9:0] b_index;
    logic       a_enable;
    logic [9:0] a_index;
  } flips_t;

  typedef struct packed {
    logic [256:0] bits;
    logic [9:0]   syndrome;
    logic         corrected;
    logic         uncorrectable;
  } half_t;

  typedef struct packed {
    logic [511:0] data;
    logic         poison;
    logic         corrected;
    logic         uncorrectable;
    logic [19:0]  syndrome;
  } read_t;

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================
  function automatic int data_position(input int index);
    int position;
    int power;
    position = index + 3;
    power    = 4;
    while (position >= power) begin
      position = position + 1;
      power    = power * 2;
    end
    return position;
  endfunction

  function automatic int data_index(input int position);
    int powers;
    powers = 0;
    for (int power = 1; power <= position; power = power * 2)
      powers = powers + 1;
    return position - powers - 1;
  endfunction

  // Data bits covered by each Hamming bit
  function automatic logic [8:0][256:0] hamming_cover();
    logic [8:0][256:0] masks;
    int                position;
    masks = '0;
    for (int index = 0; index < 257; index++) begin
      position = data_position(index);
      for (int i = 0; i < 9; i++)
        if (position[i])
          masks[i][index] = 1'b1;
    end
    return masks;
  endfunction

  localparam logic [8:0][256:0] HAMMING_COVER = hamming_cover();

  // {parity, h[8:0]} of one half
  function automatic logic [9:0] half_code(input logic [256:0] bits);
    logic [8:0] hamming;
    for (int i = 0; i < 9; i++)
      hamming[i] = ^(bits & HAMMING_COVER[i]);
    return {^bits ^ ^hamming, hamming};
  endfunction

  function automatic logic [20:0] check_word(input logic [511:0] data, input logic poison);
    return {poison, half_code({1'b0, data[511:256]}), half_code({poison, data[255:0]})};
  endfunction

  function automatic half_t check_half(input logic [256:0] bits,
                                       input logic [9:0]   stored,
                                       input int           last);
    half_t      half;
    logic [9:0] expected;
    logic [8:0] position;
    logic       parity;
    int         s;

    expected = half_code(bits);
    position = stored[8:0] ^ expected[8:0];
    parity   = ^bits ^ ^stored;
    s        = int'(position);

    half.bits          = bits;
    half.syndrome      = {parity, position};
    half.corrected     = 1'b0;
    half.uncorrectable = 1'b0;

    // Position 0 and the powers of two are check bits, so the data stands
    if (parity && s <= last) begin
      half.corrected = 1'b1;
      if ((s & (s - 1)) != 0)
        half.bits[data_index(s)] = ~half.bits[data_index(s)];
    end else if (parity || position != 9'd0) begin
      half.uncorrectable = 1'b1;
    end
    return half;
  endfunction

  // ==========================================================================
  // Row and tile helpers
  // ==========================================================================
  function automatic logic [511:0] byte_mask(input logic [6:0] bytes);
    if (bytes >= 7'd64)
      return '1;
    return (512'b1 << (int'(bytes) * 8)) - 512'b1;
  endfunction

  function automatic logic [8:0] pool_row(input entry_t copy, input logic [4:0] row);
    logic [17:0] offset;
    offset = 18'(row) * 18'(copy.stride);
    return 9'(18'(copy.base) + offset);
  endfunction

  function automatic logic is_write(input int stream);
    return stream == LOAD || stream == RESULT;
  endfunction

  function automatic logic rows_repeat(input entry_t copy);
    return (copy.stride == 9'd0       && copy.rows >= 5'd2) ||
           (copy.stride[7:0] == 8'd0  && copy.rows >= 5'd3) ||
           (copy.stride[6:0] == 7'd0  && copy.rows >= 5'd5) ||
           (copy.stride[5:0] == 6'd0  && copy.rows >= 5'd9);
  endfunction

  // A later op follows an earlier one on its tile row by row when no CONFIG
  // between them changed the tile's base, stride or rows
  function automatic logic follows_row_by_row(input logic [31:0] earlier_changes, input entry_t later_copy,
                                              input logic [31:0] later_changes);
    return earlier_changes == later_changes && !rows_repeat(later_copy);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  // Reset and opening
  logic         rst_port;
  logic         unit_live;
  logic [31:0]  since_release;
  longint       cycle;

  // Op register
  logic         opreg_full;
  logic [2:0]   opreg_opcode;
  logic [3:0]   opreg_tile;
  logic [4:0]   opreg_rows;
  logic [6:0]   opreg_bytes;
  logic [8:0]   opreg_base;
  logic [8:0]   opreg_stride;
  logic [3:0]   opreg_tag;

  // Accepted ops, queues and generators
  logic         op_live     [OP_SLOTS];
  op_t          op_table    [OP_SLOTS];
  logic [31:0]  next_number;
  int           queue_slot  [4][QUEUE_OPS];
  int           queue_count [4];
  logic         gen_busy    [4];
  int           gen_slot    [4];

  // Write skids
  logic [511:0] skid_data   [4][SKID_BEATS];
  logic         skid_poison [4][SKID_BEATS];
  int           skid_count  [4];

  // Read return, in flight and waiting at the port
  logic [511:0] ret_data    [4][CREDITS];
  logic         ret_poison  [4][CREDITS];
  logic         ret_last    [4][CREDITS];
  int           ret_slot    [4][CREDITS];
  longint       ret_arrive  [4][CREDITS];
  int           ret_count   [4];

  // Banks
  logic [511:0] sram_data   [BANKS][ENTRIES];
  logic [20:0]  sram_check  [BANKS][ENTRIES];
  logic [5:0]   wq_entry    [BANKS][WQ_DEPTH];
  logic [511:0] wq_data     [BANKS][WQ_DEPTH];
  logic         wq_poison   [BANKS][WQ_DEPTH];
  flips_t       wq_flips    [BANKS][WQ_DEPTH];
  int           wq_count    [BANKS];

  // Bank reports on their way to the register block, by read stream
  logic         report_valid         [4][8];
  longint       report_due           [4][8];
  logic [2:0]   report_bank          [4][8];
  logic [5:0]   report_entry         [4][8];
  logic         report_corrected     [4][8];
  logic         report_poisoned      [4][8];
  logic         report_uncorrectable [4][8];
  logic [19:0]  report_syndrome      [4][8];

  // Completions and busy
  logic         done_pulse  [4];
  logic [3:0]   done_tag    [4];
  int           outstanding;

  // Registers, written at the end of a cycle
  entry_t       tile_table  [16];
  logic [31:0]  tile_changes [16];
  logic [2:0]   err_status;
  logic [31:0]  err_log;
  logic [31:0]  corrected_count;
  logic [31:0]  uncorrectable_count;
  flips_t       inject_flips;
  logic         inject_arm;
  logic [12:0]  stream_state;
  logic [31:0]  cycles_count;
  logic [31:0]  ld_rows;
  logic [31:0]  st_rows;
  logic [31:0]  opnd_rows;
  logic [31:0]  res_rows;
  logic [31:0]  bank_waits;
  logic         regs_live;

  // Debug counters
  logic [31:0]  first_cycle [4];
  logic [3:0]   first_tag   [4];
  logic [31:0]  grant_count;
  logic [31:0]  zero_count;
  logic [31:0]  drain_count;

  // ==========================================================================
  // Per-cycle working values
  // ==========================================================================
  logic         tile_taken;
  logic         beat_in     [4];
  logic         row_out     [4];

  logic         request     [4];
  logic         zero_row    [4];
  logic [2:0]   row_bank    [4];
  logic [5:0]   row_entry   [4];
  logic         granted     [4];
  logic         issue       [4];
  logic         last_row    [4];
  int           read_winner [BANKS];
  int           write_winner[BANKS];
  logic         drain       [BANKS];
  int           waits;

  logic         start       [4];
  logic         start_bypass[4];
  int           queue_start [4];
  logic         completed   [4];
  logic [3:0]   completed_tag[4];

  logic         pend_valid  [BANKS];
  logic [5:0]   pend_entry  [BANKS];
  logic [511:0] pend_data   [BANKS];
  logic         pend_poison [BANKS];
  flips_t       pend_flips  [BANKS];
`ifdef TRF_MODEL_FREE_BANKS
  logic         free_valid  [2];
  int           free_bank   [2];
  logic [5:0]   free_entry  [2];
  logic [511:0] free_data   [2];
  logic         free_poison [2];
`endif
  logic         inject_take;

  logic         op_error;
  logic         stream_op;

  // ==========================================================================
  // Op table and interlock
  // ==========================================================================
  function automatic logic waits_for_earlier(input logic [3:0]  tile,
                                             input int          stream,
                                             input entry_t      copy,
                                             input logic [31:0] changes,
                                             input logic [31:0] number);
    for (int x = 0; x < OP_SLOTS; x++) begin
      if (op_live[x] && op_table[x].number < number && op_table[x].tile == tile &&
          (is_write(int'(op_table[x].stream)) || is_write(stream)) &&
          !follows_row_by_row(op_table[x].changes, copy, changes))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Row r of an op waits for every earlier op on its tile that it follows
  // row by row
  function automatic logic rows_ahead_issued(input int slot, input logic [4:0] row);
    for (int x = 0; x < OP_SLOTS; x++) begin
      if (op_live[x] && op_table[x].number < op_table[slot].number &&
          op_table[x].tile == op_table[slot].tile &&
          (is_write(int'(op_table[x].stream)) || is_write(int'(op_table[slot].stream))) &&
          follows_row_by_row(op_table[x].changes, op_table[slot].copy, op_table[slot].changes) &&
          !(op_table[x].issued > row || op_table[x].issued == op_table[x].count))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int new_op(input int stream);
    int slot;
    slot = -1;
    for (int x = OP_SLOTS - 1; x >= 0; x--)
      if (!op_live[x])
        slot = x;
    if (slot < 0) begin
      $error("trf_model: op table full");
      return 0;
    end
    op_live[slot]         = 1'b1;
    op_table[slot].number = next_number;
    op_table[slot].stream = 2'(stream);
    op_table[slot].tile   = opreg_tile;
    op_table[slot].count  = opreg_rows;
    op_table[slot].tag    = opreg_tag;
    op_table[slot].copy   = tile_table[opreg_tile];
    op_table[slot].changes = tile_changes[opreg_tile];
    op_table[slot].issued = 5'd0;
    next_number           = next_number + 1;
    return slot;
  endfunction

  function automatic logic opreg_dropped();
    return opreg_opcode > OPCODE_RESULT ||
           (opreg_opcode != OPCODE_CONFIG && (opreg_rows == 5'd0 || opreg_rows > 5'd16));
  endfunction

  function automatic int opreg_stream();
    return int'(opreg_opcode) - 1;
  endfunction

  // ==========================================================================
  // Banks
  // ==========================================================================
  function automatic read_t bank_read(input int bank, input logic [5:0] entry,
                                      input logic [6:0] bytes);
    read_t      result;
    half_t      low;
    half_t      high;
    logic [20:0] check;
    int         hit;

    hit = -1;
    for (int k = 0; k < WQ_DEPTH; k++)
      if (k < wq_count[bank] && wq_entry[bank][k] == entry)
        hit = k;

    // Queue hits skip the code, so a poisoned row logs zero syndromes
    if (hit >= 0) begin
      result.data          = wq_data[bank][hit];
      result.poison        = wq_poison[bank][hit];
      result.corrected     = 1'b0;
      result.uncorrectable = 1'b0;
      result.syndrome      = 20'd0;
    end else begin
      check = sram_check[bank][entry];
      low   = check_half({check[20], sram_data[bank][entry][255:0]}, check[9:0], LOW_LAST);
      high  = check_half({1'b0, sram_data[bank][entry][511:256]}, check[19:10], HIGH_LAST);
      result.data          = {high.bits[255:0], low.bits[255:0]};
      result.uncorrectable = low.uncorrectable || high.uncorrectable;
      result.corrected     = (low.corrected || high.corrected) && !result.uncorrectable;
      result.poison        = result.uncorrectable || low.bits[256];
      result.syndrome      = {high.syndrome, low.syndrome};
    end
    result.data = result.data & byte_mask(bytes);
    return result;
  endfunction

  task automatic drain_oldest(input int bank);
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] flip_mask;
    flips_t               flips;
    logic [5:0]           entry;

    // A and B naming one bit flip it once
    entry     = wq_entry[bank][0];
    flips     = wq_flips[bank][0];
    flip_mask = '0;
    if (flips.a_enable && int'(flips.a_index) < WORD_BITS)
      flip_mask[flips.a_index] = 1'b1;
    if (flips.b_enable && int'(flips.b_index) < WORD_BITS)
      flip_mask[flips.b_index] = 1'b1;
    word = {check_word(wq_data[bank][0], wq_poison[bank][0]), wq_data[bank][0]} ^ flip_mask;
    sram_data[bank][entry]  = word[511:0];
    sram_check[bank][entry] = word[532:512];

    for (int k = 1; k < WQ_DEPTH; k++) begin
      wq_entry[bank][k-1]  = wq_entry[bank][k];
      wq_data[bank][k-1]   = wq_data[bank][k];
      wq_poison[bank][k-1] = wq_poison[bank][k];
      wq_flips[bank][k-1]  = wq_flips[bank][k];
    end
    wq_count[bank] = wq_count[bank] - 1;
  endtask

  // ==========================================================================
  // Reset of the working state
  // ==========================================================================
  task automatic clear_state();
    cycle         = 0;
    opreg_full    = 1'b0;
    opreg_opcode  = 3'd0;
    opreg_tile    = 4'd0;
    opreg_rows    = 5'd0;
    opreg_bytes   = 7'd0;
    opreg_base    = 9'd0;
    opreg_stride  = 9'd0;
    opreg_tag     = 4'd0;
    next_number   = 32'd0;
    outstanding   = 0;
    grant_count   = 32'd0;
    zero_count    = 32'd0;
    drain_count   = 32'd0;

    for (int x = 0; x < OP_SLOTS; x++) begin
      op_live[x]  = 1'b0;
      op_table[x] = '0;
    end

    for (int s = 0; s < 4; s++) begin
      queue_count[s] = 0;
      gen_busy[s]    = 1'b0;
      gen_slot[s]    = 0;
      skid_count[s]  = 0;
      ret_count[s]   = 0;
      done_pulse[s]  = 1'b0;
      done_tag[s]    = 4'd0;
      first_cycle[s] = 32'd0;
      first_tag[s]   = 4'd0;
      for (int k = 0; k < QUEUE_OPS; k++)
        queue_slot[s][k] = 0;
      for (int k = 0; k < SKID_BEATS; k++) begin
        skid_data[s][k]   = '0;
        skid_poison[s][k] = 1'b0;
      end
      for (int k = 0; k < CREDITS; k++) begin
        ret_data[s][k]   = '0;
        ret_poison[s][k] = 1'b0;
        ret_last[s][k]   = 1'b0;
        ret_slot[s][k]   = 0;
        ret_arrive[s][k] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        report_valid[s][k] = 1'b0;
        report_due[s][k]   = 0;
      end
    end

    // Initialization writes zero rows with their (all-zero) check words
    for (int b = 0; b < BANKS; b++) begin
      wq_count[b] = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        sram_data[b][e]  = '0;
        sram_check[b][e] = check_word('0, 1'b0);
      end
      for (int k = 0; k < WQ_DEPTH; k++) begin
        wq_entry[b][k]  = 6'd0;
        wq_data[b][k]   = '0;
        wq_poison[b][k] = 1'b0;
        wq_flips[b][k]  = '0;
      end
    end
  endtask

  // ==========================================================================
  // Clock step
  // ==========================================================================
  always @(posedge clk) begin : step
    logic          port_open;
    logic          st_waiting;
    logic          opnd_waiting;
    logic          reg_write_now;
    logic [11:0]   reg_word;
    logic [2:0]    clear_status;
    logic          clear_corrected;
    logic          clear_uncorrectable;
    logic          clear_perf;
    logic [2:0]    next_status;
    logic [31:0]   next_log;
    logic [31:0]   next_corrected;
    logic [31:0]   next_uncorrectable;
    logic          next_arm;
    flips_t        next_flips;
    int            slot;
    int            stream;
    int            bank;
    int            first;
    int            second;
    int            report_index;
    int            report_stream [2];
    int            reports;
    logic [4:0]    row;
    logic [8:0]    pool;
    logic          has_resource;
    logic          candidate;
    read_t         result;
    logic [511:0]  beat_data;
    logic          beat_poison;
    logic [31:0]   pulses;
    logic [31:0]   n_corrected;
    logic [31:0]   n_uncorrectable;

    if (!rst_n) begin
      // ======================================================================
      // Reset
      // ======================================================================
      clear_state();
      rst_port      = 1'b0;
      unit_live     = 1'b0;
      since_release = 32'd0;

      for (int t = 0; t < 16; t++) begin
        tile_table[t]   <= '0;
        tile_changes[t] <= 32'd0;
      end
      err_status          <= 3'd0;
      err_log             <= 32'd0;
      corrected_count     <= 32'd0;
      uncorrectable_count <= 32'd0;
      inject_flips        <= '0;
      inject_arm          <= 1'b0;
      cycles_count        <= 32'd0;
      ld_rows             <= 32'd0;
      st_rows             <= 32'd0;
      opnd_rows           <= 32'd0;
      res_rows            <= 32'd0;
      bank_waits          <= 32'd0;
      next_status          = 3'd0;

    end else if (!rst_port) begin
      // First edge that samples rst_n high (R)
      rst_port      = 1'b1;
      since_release = 32'd0;
      next_status   = err_status;

    end else if (!unit_live) begin
      // Cycle R, the units are still held in reset
      unit_live     = 1'b1;
      since_release = since_release + 1;
      cycle         = cycle + 1;
      next_status   = err_status;

    end else begin
      // ======================================================================
      // Handshakes seen in this cycle
      // ======================================================================
      tile_taken       = tile_ready && tile_valid;
      beat_in[LOAD]    = ld_ready && ld_valid;
      beat_in[RESULT]  = res_ready && res_valid;
      beat_in[STORE]   = 1'b0;
      beat_in[OPERAND] = 1'b0;
      row_out[STORE]   = st_valid && st_ready;
      row_out[OPERAND] = opnd_valid && opnd_ready;
      row_out[LOAD]    = 1'b0;
      row_out[RESULT]  = 1'b0;

      reg_write_now       = reg_req === 1'b1 && reg_write === 1'b1;
      reg_word            = {reg_addr[11:2], 2'b00};
      clear_status        = (reg_write_now && reg_word == 12'h010) ? reg_wdata[2:0] : 3'd0;
      clear_corrected     = reg_write_now && reg_word == 12'h018;
      clear_uncorrectable = reg_write_now && reg_word == 12'h01C;
      clear_perf          = reg_write_now && reg_word == 12'h0DC;

      // ======================================================================
      // Row requests
      // ======================================================================
      for (int s = 0; s < 4; s++) begin
        request[s]   = 1'b0;
        zero_row[s]  = 1'b0;
        row_bank[s]  = 3'd0;
        row_entry[s] = 6'd0;
        granted[s]   = 1'b0;
        if (gen_busy[s]) begin
          slot = gen_slot[s];
          row  = op_table[slot].issued;
          if (is_write(s))
            has_resource = skid_count[s] != 0;
          else
            has_resource = ret_count[s] < CREDITS;
          has_resource = has_resource && rows_ahead_issued(slot, row);
          if (has_resource) begin
            pool         = pool_row(op_table[slot].copy, row);
            request[s]   = 1'b1;
            zero_row[s]  = row >= op_table[slot].copy.rows;
            row_bank[s]  = pool[2:0];
            row_entry[s] = pool[8:3];
          end
        end
      end

      // ======================================================================
      // Bank arbitration
      // ======================================================================
      for (int b = 0; b < BANKS; b++) begin
        read_winner[b]  = -1;
        write_winner[b] = -1;
        if (wq_count[b] != WQ_DEPTH) begin
          if (request[OPERAND] && !zero_row[OPERAND] && row_bank[OPERAND] == 3'(b))
            read_winner[b] = OPERAND;
          else if (request[STORE] && !zero_row[STORE] && row_bank[STORE] == 3'(b))
            read_winner[b] = STORE;
          if (request[RESULT] && !zero_row[RESULT] && row_bank[RESULT] == 3'(b))
            write_winner[b] = RESULT;
          else if (request[LOAD] && !zero_row[LOAD] && row_bank[LOAD] == 3'(b))
            write_winner[b] = LOAD;
        end
        drain[b] = read_winner[b] < 0 && wq_count[b] != 0;
        if (read_winner[b] >= 0)
          granted[read_winner[b]] = 1'b1;
        if (write_winner[b] >= 0)
          granted[write_winner[b]] = 1'b1;
      end

      waits = 0;
      for (int s = 0; s < 4; s++) begin
        issue[s]    = request[s] && (zero_row[s] || granted[s]);
`ifdef TRF_MODEL_FREE_BANKS
        // Bound of the workload: every bank row is granted at once, and
        // the writes reach the array at the end of the cycle, so no queue
        // fills or drains.
        granted[s]  = request[s] && !zero_row[s];
        issue[s]    = request[s];
`endif
        last_row[s] = issue[s] &&
                      op_table[gen_slot[s]].issued + 5'd1 == op_table[gen_slot[s]].count;
        if (request[s] && !zero_row[s] && !granted[s])
          waits = waits + 1;
      end

      // ======================================================================
      // Op start, decided on the state at the start of the cycle
      // ======================================================================
      stream_op = opreg_full && opreg_opcode != OPCODE_CONFIG && !opreg_dropped();
      for (int s = 0; s < 4; s++) begin
        queue_start[s]  = queue_count[s];
        start[s]        = 1'b0;
        start_bypass[s] = 1'b0;
        candidate       = 1'b0;
        if (queue_count[s] != 0) begin
          slot      = queue_slot[s][0];
          candidate = !waits_for_earlier(op_table[slot].tile, s, op_table[slot].copy,
                                         op_table[slot].changes, op_table[slot].number);
        end else if (stream_op && opreg_stream() == s) begin
          candidate       = !waits_for_earlier(opreg_tile, s, tile_table[opreg_tile],
                                               tile_changes[opreg_tile], next_number);
          start_bypass[s] = 1'b1;
        end
        start[s] = candidate && (!gen_busy[s] || last_row[s]);
      end

      // ======================================================================
      // Write rows, RESULT first so that it takes armed flips
      // ======================================================================
      inject_take = 1'b0;
      for (int b = 0; b < BANKS; b++)
        pend_valid[b] = 1'b0;
`ifdef TRF_MODEL_FREE_BANKS
      for (int k = 0; k < 2; k++)
        free_valid[k] = 1'b0;
`endif

      for (int k = 0; k < 2; k++) begin
        stream = (k == 0) ? RESULT : LOAD;
        if (issue[stream]) begin
          slot        = gen_slot[stream];
          beat_data   = skid_data[stream][0];
          beat_poison = skid_poison[stream][0];
          for (int j = 1; j < SKID_BEATS; j++) begin
            skid_data[stream][j-1]   = skid_data[stream][j];
            skid_poison[stream][j-1] = skid_poison[stream][j];
          end
          skid_count[stream]     = skid_count[stream] - 1;

          if (!zero_row[stream]) begin
            bank               = int'(row_bank[stream]);
`ifdef TRF_MODEL_FREE_BANKS
            free_valid[k]      = 1'b1;
            free_bank[k]       = bank;
            free_entry[k]      = row_entry[stream];
            free_data[k]       = beat_data & byte_mask(op_table[slot].copy.bytes);
            free_poison[k]     = beat_poison;
`endif
            pend_valid[bank]   = 1'b1;
            pend_entry[bank]   = row_entry[stream];
            pend_data[bank]    = beat_data & byte_mask(op_table[slot].copy.bytes);
            pend_poison[bank]  = beat_poison;
            pend_flips[bank]   = '0;
            if (inject_arm && !inject_take) begin
              pend_flips[bank] = inject_flips;
              inject_take      = 1'b1;
            end
          end
        end
      end

      // ======================================================================
      // Read rows, answered from the writes issued before this cycle
      // ======================================================================
      for (int k = 0; k < 2; k++) begin
        stream = (k == 0) ? STORE : OPERAND;
        if (issue[stream]) begin
          slot = gen_slot[stream];
          if (zero_row[stream]) begin
            result = '0;
          end else begin
            bank         = int'(row_bank[stream]);
            result       = bank_read(bank, row_entry[stream], op_table[slot].copy.bytes);
            report_index = int'((cycle + longint'(REPORT_CYCLES)) % 8);
            report_valid[stream][report_index]         = 1'b1;
            report_due[stream][report_index]           = cycle + longint'(REPORT_CYCLES);
            report_bank[stream][report_index]          = row_bank[stream];
            report_entry[stream][report_index]         = row_entry[stream];
            report_corrected[stream][report_index]     = result.corrected;
            report_poisoned[stream][report_index]      = result.poison;
            report_uncorrectable[stream][report_index] = result.uncorrectable;
            report_syndrome[stream][report_index]      = result.syndrome;
          end
          ret_data[stream][ret_count[stream]]   = result.data;
          ret_poison[stream][ret_count[stream]] = result.poison;
          ret_last[stream][ret_count[stream]]   = last_row[stream];
          ret_slot[stream][ret_count[stream]]   = slot;
          ret_arrive[stream][ret_count[stream]] = cycle + longint'(RETURN_CYCLES);
          ret_count[stream]                     = ret_count[stream] + 1;
        end
      end

      // ======================================================================
      // Drains, then this cycle's writes join the queues
      // ======================================================================
`ifndef TRF_MODEL_FREE_BANKS
      for (int b = 0; b < BANKS; b++) begin
        if (drain[b]) begin
          drain_oldest(b);
          drain_count = drain_count + 1;
        end
        if (pend_valid[b]) begin
          wq_entry[b][wq_count[b]]  = pend_entry[b];
          wq_data[b][wq_count[b]]   = pend_data[b];
          wq_poison[b][wq_count[b]] = pend_poison[b];
          wq_flips[b][wq_count[b]]  = pend_flips[b];
          wq_count[b]               = wq_count[b] + 1;
        end
      end
`else
      for (int k = 0; k < 2; k++) begin
        if (free_valid[k]) begin
          bank                 = free_bank[k];
          wq_entry[bank][0]    = free_entry[k];
          wq_data[bank][0]     = free_data[k];
          wq_poison[bank][0]   = free_poison[k];
          wq_flips[bank][0]    = '0;
          wq_count[bank]       = 1;
          drain_oldest(bank);
        end
      end
`endif

      // ======================================================================
      // Generators advance
      // ======================================================================
      for (int s = 0; s < 4; s++) begin
        completed[s]     = 1'b0;
        completed_tag[s] = 4'd0;
      end

      for (int s = 0; s < 4; s++) begin
        if (issue[s]) begin
          slot = gen_slot[s];
          if (op_table[slot].issued == 5'd0) begin
            first_cycle[s] = since_release;
            first_tag[s]   = op_table[slot].tag;
          end
          op_table[slot].issued = op_table[slot].issued + 5'd1;
          if (zero_row[s])
            zero_count = zero_count + 1;
          else
            grant_count = grant_count + 1;
          if (last_row[s]) begin
            gen_busy[s] = 1'b0;
            if (is_write(s)) begin
              completed[s]     = 1'b1;
              completed_tag[s] = op_table[slot].tag;
              op_live[slot]    = 1'b0;
            end
          end
        end
      end

      // ======================================================================
      // Read ports
      // ======================================================================
      for (int k = 0; k < 2; k++) begin
        stream = (k == 0) ? STORE : OPERAND;
        if (row_out[stream]) begin
          if (ret_last[stream][0]) begin
            slot                  = ret_slot[stream][0];
            completed[stream]     = 1'b1;
            completed_tag[stream] = op_table[slot].tag;
            op_live[slot]         = 1'b0;
          end
          for (int j = 1; j < CREDITS; j++) begin
            ret_data[stream][j-1]   = ret_data[stream][j];
            ret_poison[stream][j-1] = ret_poison[stream][j];
            ret_last[stream][j-1]   = ret_last[stream][j];
            ret_slot[stream][j-1]   = ret_slot[stream][j];
            ret_arrive[stream][j-1] = ret_arrive[stream][j];
          end
          ret_count[stream] = ret_count[stream] - 1;
        end
      end

      // ======================================================================
      // Write skids
      // ======================================================================
      if (beat_in[LOAD]) begin
        skid_data[LOAD][skid_count[LOAD]]   = ld_data;
        skid_poison[LOAD][skid_count[LOAD]] = ld_poison;
        skid_count[LOAD]                    = skid_count[LOAD] + 1;
      end
      if (beat_in[RESULT]) begin
        skid_data[RESULT][skid_count[RESULT]]   = res_data;
        skid_poison[RESULT][skid_count[RESULT]] = res_poison;
        skid_count[RESULT]                      = skid_count[RESULT] + 1;
      end

      // ======================================================================
      // Op start
      // ======================================================================
      for (int s = 0; s < 4; s++) begin
        if (start[s]) begin
          if (start_bypass[s]) begin
            gen_slot[s] = new_op(s);
            opreg_full  = 1'b0;
          end else begin
            gen_slot[s] = queue_slot[s][0];
            for (int k = 1; k < QUEUE_OPS; k++)
              queue_slot[s][k-1] = queue_slot[s][k];
            queue_count[s] = queue_count[s] - 1;
          end
          gen_busy[s] = 1'b1;
        end
      end

      // ======================================================================
      // Op register
      // ======================================================================
      op_error = 1'b0;
      if (opreg_full) begin
        if (opreg_opcode == OPCODE_CONFIG) begin
          if (tile_table[opreg_tile].stride != opreg_stride || tile_table[opreg_tile].base != opreg_base ||
              tile_table[opreg_tile].rows != ((opreg_rows > 5'd16) ? 5'd16 : opreg_rows))
            tile_changes[opreg_tile] <= tile_changes[opreg_tile] + 32'd1;
          tile_table[opreg_tile] <= '{stride: opreg_stride,
                                      base:   opreg_base,
                                      bytes:  (opreg_bytes > 7'd64) ? 7'd64 : opreg_bytes,
                                      rows:   (opreg_rows > 5'd16) ? 5'd16 : opreg_rows};
          opreg_full = 1'b0;
        end else if (opreg_dropped()) begin
          op_error   = 1'b1;
          opreg_full = 1'b0;
        end else if (queue_start[opreg_stream()] < QUEUE_OPS) begin
          stream                                    = opreg_stream();
          queue_slot[stream][queue_count[stream]]   = new_op(stream);
          queue_count[stream]                       = queue_count[stream] + 1;
          opreg_full                                = 1'b0;
        end
      end

      if (tile_taken) begin
        opreg_full   = 1'b1;
        opreg_opcode = tile_opcode;
        opreg_tile   = {tile_thread, tile_index};
        opreg_rows   = tile_rows;
        opreg_bytes  = tile_bytes;
        opreg_base   = tile_base;
        opreg_stride = tile_stride;
        opreg_tag    = tile_tag;
        if (!opreg_dropped() && opreg_opcode != OPCODE_CONFIG)
          outstanding = outstanding + 1;
      end

      // ======================================================================
      // Completions
      // ======================================================================
      pulses = 32'd0;
      for (int s = 0; s < 4; s++) begin
        done_pulse[s] = completed[s];
        done_tag[s]   = completed_tag[s];
        if (completed[s])
          pulses = pulses + 1;
      end
      outstanding = outstanding - int'(pulses);

      // ======================================================================
      // Bank reports due in this cycle, lowest bank first
      // ======================================================================
      report_index = int'(cycle % 8);
      reports      = 0;
      for (int k = 0; k < 2; k++) begin
        stream = (k == 0) ? STORE : OPERAND;
        if (report_valid[stream][report_index] && report_due[stream][report_index] == cycle) begin
          report_stream[reports] = stream;
          reports                = reports + 1;
        end
      end
      first  = report_stream[0];
      second = report_stream[1];
      if (reports == 2 && report_bank[second][report_index] < report_bank[first][report_index]) begin
        report_stream[0] = second;
        report_stream[1] = first;
      end

      // ======================================================================
      // Error status and counters, clears before events
      // ======================================================================
      next_status        = err_status & ~clear_status;
      next_log           = err_log;
      n_corrected        = 32'd0;
      n_uncorrectable    = 32'd0;
      if (op_error)
        next_status[2] = 1'b1;
      for (int k = 0; k < reports; k++) begin
        stream = report_stream[k];
        report_valid[stream][report_index] = 1'b0;
        if (report_corrected[stream][report_index])
          n_corrected = n_corrected + 1;
        if (report_poisoned[stream][report_index]) begin
          n_uncorrectable = n_uncorrectable + 1;
          if (!next_status[0]) begin
            next_status[0] = 1'b1;
            next_log = {1'b0,
                        report_uncorrectable[stream][report_index],
                        1'b0,
                        report_syndrome[stream][report_index][19:10],
                        report_syndrome[stream][report_index][9:0],
                        report_entry[stream][report_index],
                        report_bank[stream][report_index]};
          end else begin
            next_status[1] = 1'b1;
          end
        end
      end
      next_corrected     = (clear_corrected ? 32'd0 : corrected_count) + n_corrected;
      next_uncorrectable = (clear_uncorrectable ? 32'd0 : uncorrectable_count) + n_uncorrectable;

      // The write wins over a take in the same cycle
      next_arm   = inject_arm && !inject_take;
      next_flips = inject_flips;
      if (reg_write_now && reg_word == 12'h020) begin
        next_arm   = reg_wdata[31];
        next_flips = '{b_enable: reg_wdata[26], b_index: reg_wdata[25:16],
                       a_enable: reg_wdata[10], a_index: reg_wdata[9:0]};
      end

      err_status          <= next_status;
      err_log             <= next_log;
      corrected_count     <= next_corrected;
      uncorrectable_count <= next_uncorrectable;
      inject_arm          <= next_arm;
      inject_flips        <= next_flips;

      // Load and result beats count when a row takes them from the skid
      ld_rows      <= (clear_perf ? 32'd0 : ld_rows)    + 32'(issue[LOAD]);
      st_rows      <= (clear_perf ? 32'd0 : st_rows)    + 32'(row_out[STORE]);
      opnd_rows    <= (clear_perf ? 32'd0 : opnd_rows)  + 32'(row_out[OPERAND]);
      res_rows     <= (clear_perf ? 32'd0 : res_rows)   + 32'(issue[RESULT]);
      cycles_count <= (clear_perf ? 32'd0 : cycles_count) + 32'd1;
      bank_waits   <= (clear_perf ? 32'd0 : bank_waits) + 32'(waits);

      since_release = since_release + 1;
      cycle         = cycle + 1;
    end

    // ========================================================================
    // Outputs for the coming cycle
    // ========================================================================
    port_open = rst_port && since_release >= 32'(OPEN_CYCLE);

    tile_ready <= port_open && !opreg_full;
    ld_ready   <= port_open && skid_count[LOAD] < LOAD_BEATS;
    res_ready  <= port_open && skid_count[RESULT] < RESULT_BEATS;

    st_waiting   = rst_port && ret_count[STORE] != 0 && ret_arrive[STORE][0] <= cycle;
    opnd_waiting = rst_port && ret_count[OPERAND] != 0 && ret_arrive[OPERAND][0] <= cycle;

    st_valid    <= st_waiting;
    st_data     <= st_waiting ? ret_data[STORE][0] : '0;
    st_poison   <= st_waiting && ret_poison[STORE][0];
    opnd_valid  <= opnd_waiting;
    opnd_data   <= opnd_waiting ? ret_data[OPERAND][0] : '0;
    opnd_poison <= opnd_waiting && ret_poison[OPERAND][0];

    sts_ld_done   <= rst_port && done_pulse[LOAD];
    sts_ld_tag    <= (rst_port && done_pulse[LOAD]) ? done_tag[LOAD] : 4'd0;
    sts_st_done   <= rst_port && done_pulse[STORE];
    sts_st_tag    <= (rst_port && done_pulse[STORE]) ? done_tag[STORE] : 4'd0;
    sts_opnd_done <= rst_port && done_pulse[OPERAND];
    sts_opnd_tag  <= (rst_port && done_pulse[OPERAND]) ? done_tag[OPERAND] : 4'd0;
    sts_res_done  <= rst_port && done_pulse[RESULT];
    sts_res_tag   <= (rst_port && done_pulse[RESULT]) ? done_tag[RESULT] : 4'd0;
    sts_busy      <= rst_port && outstanding != 0;
    sts_error     <= rst_port && err_status != 3'd0;

    stream_state <= {opreg_full,
                     2'(queue_count[RESULT]), 2'(queue_count[OPERAND]),
                     2'(queue_count[STORE]),  2'(queue_count[LOAD]),
                     gen_busy[RESULT], gen_busy[OPERAND], gen_busy[STORE], gen_busy[LOAD]};
    regs_live    <= rst_port;

    dbg_cycle            <= since_release;
    dbg_opnd_first_cycle <= first_cycle[OPERAND];
    dbg_opnd_first_tag   <= first_tag[OPERAND];
    dbg_st_first_cycle   <= first_cycle[STORE];
    dbg_st_first_tag     <= first_tag[STORE];
    dbg_grants           <= grant_count;
    dbg_zero_rows        <= zero_count;
    dbg_drains           <= drain_count;
    for (int b = 0; b < BANKS; b++)
      dbg_wq_occupancy[2*b +: 2] <= 2'(wq_count[b]);
    dbg_credits <= {4'(CREDITS - ret_count[OPERAND]), 4'(CREDITS - ret_count[STORE])};
  end

  // ==========================================================================
  // Register read, combinational on the current state
  // ==========================================================================
  always_comb begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    if (reg_req) begin
      if (!regs_live) begin
        reg_error = 1'b1;
      end else if (reg_addr[11:6] == 6'b000001) begin
        if (!reg_write)
          reg_rdata = {2'b00, tile_table[reg_addr[5:2]]};
      end else begin
        case ({reg_addr[11:2], 2'b00})
          12'h000: reg_rdata = ID_VALUE;
          12'h004: reg_rdata = 32'(WQ_DEPTH);
          12'h010: reg_rdata = {29'd0, err_status};
          12'h014: reg_rdata = err_log;
          12'h018: reg_rdata = corrected_count;
          12'h01C: reg_rdata = uncorrectable_count;
          12'h020: reg_rdata = {inject_arm, 4'd0, inject_flips.b_enable, inject_flips.b_index,
                                5'd0, inject_flips.a_enable, inject_flips.a_index};
          12'h080: reg_rdata = {19'd0, stream_state};
          12'h0C0: reg_rdata = cycles_count;
          12'h0C4: reg_rdata = ld_rows;
          12'h0C8: reg_rdata = st_rows;
          12'h0CC: reg_rdata = opnd_rows;
          12'h0D0: reg_rdata = res_rows;
          12'h0D4: reg_rdata = bank_waits;
          12'h0DC: reg_rdata = 32'd0;
          default: reg_error = 1'b1;
        endcase
        if (reg_write)
          reg_rdata = 32'd0;
      end
    end
  end

endmodule
