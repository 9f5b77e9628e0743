.. ==========================================================================
.. plan.rst             specification, floorplan and clocking of trf
.. ==========================================================================

============================
Majorca-TRF design plan
============================

1 Design
========

Majorca-TRF is the tile register file of the matrix extension, one per
core, on ASAP7 at 1.0 GHz. Its ports, registers and cycle behaviour are
defined in the interface definition, which this plan implements. The
block has two levels. The bank partition ``trf_bank`` is hardened once and
placed eight times as ``u_bank_0`` to ``u_bank_7``, where ``u_bank_b``
holds bank b. The top level ``trf`` holds the control and steering logic.

2 Microarchitecture
===================

2.1 Units
---------

The top contains the units below, placed along the spine in data-flow
order. Each is one module in one file under ``rtl/``.

====================  ===================================================
Module                Content
====================  ===================================================
trf                   top level, unit instances, port gating
trf_reset             reset boundary registers, cross-domain copies,
                      reset tree, initialization counter
trf_control           op input, tile table, interlock, four row
                      generators, bank arbiter, status
trf_write_port        input skid and write bus register of one write
                      stream (two instances)
trf_bank_steer        per-bank request registers and write select
trf_read_return       return pipeline, 8:1 select, credit FIFO and port
                      register of one read stream (two instances)
trf_regs              clk side of the register block
trf_axi_slave         AXI4-Lite slave, aclk side of the register block
trf_clock_gate        wrapper of the ICG cell
====================  ===================================================

``trf_control`` may hold submodules of its own (``trf_tile_table``,
``trf_row_gen``, ``trf_arbiter`` and so on). The partition contains the
units below.

====================  ===================================================
Module                Content
====================  ===================================================
trf_bank              partition top, input and output registers,
                      initialization, read pipeline
trf_bank_queue        write-holding queue with forwarding
trf_bank_ecc_encode   SEC-DED encoder of one half
trf_bank_ecc_check    syndrome of one half
trf_bank_ecc_correct  correction of one half
trf_sram_64x256       wrapper of fakeram7_64x256
trf_sram_64x21        wrapper of fakeram7_64x21
====================  ===================================================

2.2 Pipeline
------------

The operand read pipeline is given below, counting from the cycle of the
OPERAND op handshake. The grant cycle is called g (cycle 2 here).

=====  ========================================================  ==========
Cycle  Step                                                      Place
=====  ========================================================  ==========
0      op sampled into the op register                           spine north
1      queue bypass, tile table read, generator loaded           spine centre
2 (g)  request, grant, pointer advance                           spine centre
3      request registers drive the partition inputs              spine edge
4      input register; SRAM address set up and clocked;          partition
       forwarding compare and capture of the matched entry
5      SRAM data, syndromes, forwarded row held beside it        partition
6      correction, poison, mask, forward select, output register partition
7      read bus, 8:1 select, FIFO bypass into the port register  spine east
8      row valid at the east edge                                port
=====  ========================================================  ==========

This is eight cycles against the limit of nine. Store reads follow the same
pipeline to the west edge. A write issued in cycle g leaves the skid at edge
g+1 for the write bus register, is selected onto its partition's inputs in
cycle g+1, is captured at edge g+2, and is queued at edge g+3.

2.3 Unit interfaces
-------------------

Signals between top units are named below. Every "issue" signal is
combinational in the grant cycle g, from the arbiter loop, and is
registered by its receiver at edge g+1.

For each stream x in ``ld``, ``st``, ``opnd`` and ``res``,
``trf_control`` drives the following.

=====================  =====  =============================================
Signal                 Width  Meaning in cycle g
=====================  =====  =============================================
x_issue                1      a row of stream x is issued
x_issue_bank_row       1      it is a bank row (else a zero row)
x_issue_bank           3      its bank
x_issue_entry          6      its entry
x_issue_bytes          7      the op's copied bytes
x_issue_last           1      it is the op's last row (st, opnd only)
x_issue_tag            4      the op's tag (st, opnd only)
=====================  =====  =============================================

``trf_control`` takes from the datapath ``ld_beat_avail`` and
``res_beat_avail`` (the skid holds a beat in this cycle),
``st_credit_avail`` and ``opnd_credit_avail`` (a credit is free in this
cycle), and ``st_take_last``, ``st_take_tag``, ``opnd_take_last`` and
``opnd_take_tag`` (the row taken at the port in this cycle is the last of
its op, with that op's tag). It drives the tile and status ports itself.

For the register block, ``trf_control`` drives ``op_error`` (one-cycle
pulse), ``bank_waits_inc`` (3 bits, bank rows requested and not granted in
this cycle), ``stream_state`` (13 bits, as STREAM_STATE) and the tile
table's second read port, ``table_rd_index`` (4 bits, in) to
``table_rd_data`` (30 bits, out, combinational, as TILE_n).

``trf_write_port`` holds the two-beat skid and, from edge g+1, the write bus
register: ``bus_valid`` (a bank row is on the bus in cycle g+1),
``bus_bank``, ``bus_entry``, ``bus_bytes``, ``bus_data`` (512 bits) and
``bus_poison``. It drives ``beat_avail`` and the port's ready, and a
``beat_taken`` pulse for the performance counters.

``trf_bank_steer`` registers, for each bank, the read request from the
issue signals of ``st`` and ``opnd`` and the write select from those of
``ld`` and ``res``, and drives each partition's request inputs in cycle
g+1 with the selected write bus. It takes ``inject_armed``,
``inject_a``, ``inject_a_en``, ``inject_b`` and ``inject_b_en`` from the
register block, attaches the flips to the first bank-row write issued
while armed, RESULT first, and returns ``inject_take``, a pulse in that
grant cycle.

``trf_read_return`` carries each issued row's bank, zero flag, last flag
and tag for five cycles, selects the bank's read data in cycle g+5, and
writes the port register or its FIFO at edge g+6. It counts credits and
drives ``credit_avail``, ``take_last``, ``take_tag`` and ``beat_taken``.

``trf_regs`` takes from each bank ``rd_valid``, ``rd_poison``,
``rd_corrected``, ``rd_uncorrectable``, ``rd_entry`` and ``rd_syndrome``,
the four ``beat_taken`` pulses, ``op_error``, ``bank_waits_inc``,
``stream_state``, ``inject_take`` and the table read port, and drives
``err_any`` (ERR_STATUS is not zero) and the inject fields.

2.4 Partition interface
-----------------------

The partition's ports are listed below. Requests are driven by the top in
cycle g+1 and captured at edge g+2. The returned row and its error report
are driven from the output register in cycle g+5.

=======================  =====  =====  ======================================
Port                     Dir    Width  Function
=======================  =====  =====  ======================================
clk                      in     1      clock
rst_n                    in     1      reset from the top's tree, registered
                                       once inside
scan_en                  in     1      scan shift enable, test enable of
                                       every clock gate
scan_in                  in     8      scan chain inputs
scan_out                 out    8      scan chain outputs
req_rd_valid             in     1      read request
req_rd_entry             in     6      read entry
req_rd_bytes             in     7      bytes kept in the returned row
req_wr_valid             in     1      write request
req_wr_entry             in     6      write entry
req_wr_bytes             in     7      bytes kept in the written row
req_wr_data              in     512    write row
req_wr_poison            in     1      write poison
req_wr_flip_a            in     10     injected bit A index
req_wr_flip_a_en         in     1      flip bit A
req_wr_flip_b            in     10     injected bit B index
req_wr_flip_b_en         in     1      flip bit B
rd_valid                 out    1      a read row is returned
rd_data                  out    512    returned row
rd_poison                out    1      returned row is poisoned
rd_corrected             out    1      a half was corrected, none
                                       uncorrectable
rd_uncorrectable         out    1      a half was uncorrectable
rd_entry                 out    6      entry of the returned row
rd_syndrome              out    20     [9:0] low half, [19:10] high half,
                                       each {e, s[8:0]}
=======================  =====  =====  ======================================

Inside, the request input register captures the inputs at edge g+2. In
cycle g+2 a read sets up and clocks the SRAMs (edge g+3), and the queue is
searched for the newest entry of the read's entry number, whose row and
poison are captured at edge g+3. If no read is present and the queue is
not empty, the oldest entry drains to the SRAMs instead, encoded, with its
flips applied. A write in the input register is queued at edge g+3, after
the search and the drain. In cycle g+3 the SRAM words are checked and the
syndromes registered at edge g+4. In cycle g+4 the halves are corrected,
the forwarded row is selected on a hit, bytes past ``req_rd_bytes`` are
cleared, and the output register is loaded at edge g+5. ``rd_data`` holds
its value between reads. ``rd_valid`` and the error flags are high for one
cycle with each returned row.

After reset, the partition writes zero to its entries 0 to 63 in the 64
cycles after its own reset register releases, one entry a cycle. The top
sends no request before cycle R+72 (interface definition, section 6).

2.5 Reset distribution
----------------------

``rst_n`` is registered at the boundary. The boundary register's output
gates every ready and valid output of the clk-domain ports at once, and
feeds the tree. One further register stage (several copies at one depth)
resets the top's units, and each partition registers its copy once more.
For the first edge R that samples ``rst_n`` high, the boundary register is
high in cycle R, the top's units leave reset in cycle R+1, and the
partitions in cycle R+2. The initialization counter opens the ports in
cycle R+72.

``trf_reset`` drives ``rst_port_n`` (the boundary register), ``rst_unit_n``
(the top's units), ``rst_bank_n`` (8 bits, one for each partition),
``port_open`` (a register, high from cycle R+72 and low from the first edge
that samples ``rst_n`` low), and ``areset_clk_n`` (``aresetn`` registered
into the clk domain). In the aclk domain it drives ``arst_unit_n`` (the
boundary register of ``aresetn``) and ``rst_aclk_n`` (``rst_port_n``
registered into the aclk domain).

Because the clocks are synchronous, each copy into the other domain is a
single register, and its path is timed as an ordinary path between the
clocks.
