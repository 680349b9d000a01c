.. ----------------------------------------------------------------------------
.. integration.rst
.. Chip integration of each cache and its hand-off views
.. ----------------------------------------------------------------------------

==============================
Grumium-CFC Integration Notes
==============================

The chip carries eight instances of Grumium-CFC, one per board DRAM channel.
Each is a hard macro, grumium_cfc, of 552.096 x 219.780 um, which holds its
hardened partitions (four of cfc_bank and one of cfc_codec). The host ports
face west, the board DRAM channel east, and the clocks, resets, APB and scan
ports south. Signals are routed on M1 to M7 and the supply mesh on M8 and
M9. Two revisions are delivered, at 1.10 GHz and at 1.15 GHz, with the same
outline and pins.

1 Clocks and resets
===================

1.1 Clocks
----------

Each cache needs the clocks and resets below. Both resets may be asserted
and released at any time, because each is synchronized inside.

============  ===============================================================
Port          Requirement
============  ===============================================================
core_clk      1.10 GHz, timed at 909.0 ps, or 1.15 GHz (869.6 ps) in the ECO
              revision
apb_clk       100 MHz, asynchronous to core_clk
core_rst_n    low for at least 8 apb_clk periods (80 ns), both clocks running
apb_rst_n     low for at least 4 apb_clk periods (40 ns), both clocks running
============  ===============================================================

In scan shift both clocks run at 100 MHz (section 4).

1.2 Insertion delay
-------------------

core_clk enters on the south edge and runs up to a root at the centre
channel, from which the top's tree reaches its own registers and the five
partition clock pins (Grumium-CFC Specification, section 6). The table below
gives the clock arrival from the core_clk pin as the flow's final timing
reports it on extracted parasitics with the 5% derate. The figures are those
of run layout-12, the most recent top that was routed to the end, on the
partitions of run layout-11. The top of
run layout-15 has not finished its detailed route and has no final timing.
A partition's registers are counted as its pin arrival plus the clock tree
path of its timing view.

========  ================  ===================  ===================  ===========  ================
Corner    Partition pins    Top registers        All registers        Spread       apb_clk
          (ps)              (first, mean, last)  (first to last, ps)  (ps)         registers (ps)
========  ================  ===================  ===================  ===========  ================
SS        350.3 to 414.6    680.5, 717.4, 771.1  619.8 to 772.0       152.3        57.2 to 146.9
TT        260.6 to 320.8    513.1, 539.9, 587.8  462.5 to 590.5       127.9        42.4 to 108.5
FF        209.9 to 269.3    416.4, 438.4, 481.4  372.9 to 489.2       116.3        33.9 to 86.8
========  ================  ===================  ===================  ===========  ================

The spread exceeds the specification's 100 ps at every corner, and the
layout-12 top is not signed off. The insertion delay of the 1.15 GHz
revision is not yet measured.

The port budgets of section 3 are measured from the top register nearest the
mean clock arrival of each clock. The chip must therefore balance its own
registers on these ports against that mean (about 717 ps at SS for core_clk),
not against the core_clk pin. The clock tree path attributes of the top's
Liberty view read far lower (core_clk 310.9 to 376.8 ps rising at SS) and
must not be used as the insertion delay. The setup and hold arcs of the view
do include the delay to the registers.

1.3 Resets
----------

The minimum reset lengths and the outcome of each reset alone are derived in
the Grumium-CFC Interface, section 6. Each raw reset enters a two-stage
synchronizer in its own domain at every level, and the constraints bound its
delay from the pin to every synchronizer to one period of its clock, so the
chip's reset net ends at the pin. A core reset drops every request taken
before it, so the host fabric must reset its ports to the cache with
core_rst_n or drop their outstanding requests.

2 Board DRAM controller
=======================

The controller on the dram ports must meet these rules:

- It returns the beats of read requests in request order, len + 1 beats each,
  with dram_rd_data_last on the final beat.
- It completes a read after every write that it accepted earlier. A write is
  accepted in the cycle in which dram_wr_valid and dram_wr_ready are both high
  at the cache's port. A read taken in the same cycle as a write may be served
  in either order, and the cache never depends on it.
- It honours the byte strobes of every write beat.
- It resets its channel with core_rst_n and returns no data for a read issued
  before the reset, because the cache keeps no record of such reads.

The cache keeps dram_rd_data_ready high outside reset and holds every valid
with its fields until taken. The controller may hold dram_rd_req_ready and
dram_wr_ready low for any time.

3 Port budgets
==============

Each group of ports gives the time below to the logic outside the cache,
counted from the clock at the top register nearest the mean arrival of its
clock (section 1.2). The budgets scale with the period in the 1.15 GHz
revision, and their derivation is given in the Grumium-CFC Specification,
section 8.2. Every port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF
load, and every minimum delay is 0.

=====================================  ======  ========  ===================  ===================
Ports                                  Edge    Clock     Outside at 909.0 ps  Outside at 869.6 ps
=====================================  ======  ========  ===================  ===================
host0\_, host1\_                       west    core_clk  40%, 363.6 ps        40%, 347.8 ps
dram\_                                 east    core_clk  50%, 454.5 ps        50%, 434.8 ps
apb\_                                  south   apb_clk   4 ns                 4 ns
scan_en, scan_in[7:0], scan_out[7:0]   south   core_clk  50%, 454.5 ps        50%, 434.8 ps
scan_in[8], scan_out[8]                south   apb_clk   50%, 5 ns            50%, 5 ns
=====================================  ======  ========  ===================  ===================

In shift mode every port has 4 ns outside, 40% of the 10 ns shift period,
in both revisions. core_clk, apb_clk, core_rst_n and apb_rst_n are on the
south edge.

Three host paths pass logic at the cache's pins. hostN_rsp_ready
reaches hostN_req_ready within the cycle, so that a slot freed by a response
is taken again at the same edge. The host budgets give both pins 40% of the
period outside, so this path has 20% inside the cache. The response outputs
(rsp_valid, rsp_write, rsp_rdata and rsp_id) come from the head response slot
through an 8:1 select. Besides rsp_ready, req_ready reads only registers of
the port and the crossbar's grant, which is decoded from registers. The core
reset reaches the host pins through the port's own reset register, so a host
must treat a request taken in the first three core_clk cycles of a reset as
dropped.

4 Scan
======

The cache has two modes. In functional mode scan_en is 0. In shift mode
scan_en is 1 and both clocks run at 100 MHz. Chains 0 to 7 are clocked by
core_clk and chain 8 by apb_clk, from scan_in[k] to scan_out[k]. Every clock
gate passes the clock while scan_en is 1. Chain lengths follow from the
stitched layout.

5 Software start-up
===================

A core reset discards the frame store and clears the register file, so the
sequence below is run after every core reset and before any host traffic.

1. Wait until STATUS.INIT_BUSY is 0. The walks take 2048 core_clk cycles
   (1.9 us at 1.10 GHz, 1.8 us at 1.15 GHz).
2. Write INDEX_BASE and STORE_BASE. The index table takes one beat for every
   8 frames, and the frame store four beats for every slot up to SLOT_LIMIT.
   The two regions must not overlap.
3. Write CLEAR_BEATS so that beats 0 to CLEAR_BEATS - 1 from INDEX_BASE hold
   every frame that the hosts can address (frame F is in beat F/8). The reset
   value covers the whole table of 2^25 beats.
4. Write CTRL with CLEAR = 1 and ENABLE = 0 (0x2).
5. Wait until STATUS.CLEAR_BUSY is 0. The clear writes at most one beat every
   two cycles, so the whole table takes at least 2^26 cycles (61.0 ms at
   1.10 GHz, 58.4 ms at 1.15 GHz). It also walks the index cache again
   (2048 cycles), and CLEAR_BUSY covers both.
6. Write SLOT_LIMIT if the frame store is smaller than its reset value allows.
7. Write CTRL with ENABLE = 1 (0x1). STATUS.READY then reads 1 and the host
   ports open.

CLEAR is written only in the start-up sequence after a core reset. The bases
must not change while ENABLE is 1 or traffic is in flight. A reset of the APB
domain alone leaves the registers and the cache as they are.

6 Capacity and SLOT_WAIT
========================

Slots are allocated from 1 upward and never freed. A frame keeps its slot when
it returns to all zeros and reuses it later. The frame store therefore holds at
most 2^18 - 1 distinct frames that were written back nonzero since the last
core reset, which is 32 MB per channel.

When NEXT_SLOT passes SLOT_LIMIT, STATUS.SLOT_WAIT reads 1, and the next
writeback that needs a slot waits, and every writeback behind it. Once slot
0x3FFFF has been taken, NEXT_SLOT reads 0 and writebacks wait in the same way.
Hits go on, and misses wait once they need a writeback buffer. Software must
poll STATUS for SLOT_WAIT and then do one of the following:

- If SLOT_LIMIT is below 2^18 - 1 and more board memory can be given to the
  frame store, raise SLOT_LIMIT. The writeback then resumes.
- If SLOT_LIMIT is already 2^18 - 1, the capacity limit has been reached and
  the session must end. The frames still in the cache cannot be written back,
  and a core reset followed by the start-up sequence starts a new session.

7 Physical
==========

7.1 Outline and layers
----------------------

The die is 552.096 x 219.780 um and the core 547.776 x 215.460 um, both
fixed at RTL freeze. The abstract LEF obstructs M1 to M9 over the whole
outline, so the chip routes nothing over a cache, and every signal pin lies
on the die edge. The SRAMs have no layout in the kit and stay empty cells in
the GDS, which the chip's stream-out must allow.

7.2 Pins
--------

The pins are listed below by edge, with their layers and their span along
the edge (y from the south edge for west and east pins, x from the west edge
for south pins). The table is generated by scripts/pin_table.py from the
top's abstract LEF, written from the final database of run layout-12, and is
replaced by running the script with ``--into`` on this document. The top of
run layout-15 spreads the host pins over the whole west edge, so the table
changes with the next complete top, and pin positions are final only at
netlist freeze.

.. pin-table begin
.. Generated by scripts/pin_table.py from the LEF of run layout-12; do not edit

======================  ===  =====  ==================  =========  =======
Ports                   Dir  Edge   Layers (pins)       From (um)  To (um)
======================  ===  =====  ==================  =========  =======
host0_req_addr[34:0]    in   west   M4 (5), M6 (30)     110.10     218.99
host0_req_be[31:0]      in   west   M4 (14), M6 (18)    109.97     119.05
host0_req_id[7:0]       in   west   M4 (8)              110.99     117.61
host0_req_ready         out  west   M6 (1)              114.06     114.06
host0_req_valid         in   west   M4 (1)              119.72     119.72
host0_req_wdata[255:0]  in   west   M4 (130), M6 (126)  109.93     148.43
host0_req_write         in   west   M6 (1)              124.69     124.69
host0_rsp_id[7:0]       out  west   M6 (8)              116.50     122.90
host0_rsp_rdata[255:0]  out  west   M4 (164), M6 (92)   116.37     180.24
host0_rsp_ready         in   west   M6 (1)              113.94     113.94
host0_rsp_valid         out  west   M4 (1)              133.64     133.64
host0_rsp_write         out  west   M4 (1)              133.84     133.84
host1_req_addr[34:0]    in   west   M4 (35)             90.73      108.88
host1_req_be[31:0]      in   west   M4 (31), M6 (1)     91.50      108.78
host1_req_id[7:0]       in   west   M4 (8)              93.23      105.13
host1_req_ready         out  west   M6 (1)              105.74     105.74
host1_req_valid         in   west   M4 (1)              103.60     103.60
host1_req_wdata[255:0]  in   west   M4 (125), M6 (131)  84.37      109.84
host1_req_write         in   west   M6 (1)              98.06      98.06
host1_rsp_id[7:0]       out  west   M6 (8)              91.28      103.18
host1_rsp_rdata[255:0]  out  west   M4 (166), M6 (90)   33.61      104.98
host1_rsp_ready         in   west   M6 (1)              105.87     105.87
host1_rsp_valid         out  west   M4 (1)              89.39      89.39
host1_rsp_write         out  west   M4 (1)              80.08      80.08
dram_rd_data[255:0]     in   east   M4 (200), M6 (56)   109.93     129.04
dram_rd_data_last       in   east   M6 (1)              109.97     109.97
dram_rd_data_ready      out  east   M6 (1)              113.55     113.55
dram_rd_data_valid      in   east   M6 (1)              117.39     117.39
dram_rd_req_addr[28:0]  out  east   M4 (9), M6 (20)     119.82     150.29
dram_rd_req_len[1:0]    out  east   M6 (2)              115.09     116.24
dram_rd_req_ready       in   east   M6 (1)              114.70     114.70
dram_rd_req_valid       out  east   M6 (1)              113.81     113.81
dram_wr_addr[28:0]      out  east   M6 (29)             104.21     109.84
dram_wr_data[255:0]     out  east   M4 (137), M6 (119)  86.67      109.84
dram_wr_ready           in   east   M6 (1)              91.02      91.02
dram_wr_strb[31:0]      out  east   M6 (32)             86.93      90.90
dram_wr_valid           out  east   M6 (1)              86.80      86.80
apb_clk                 in   south  M5 (1)              546.64     546.64
apb_paddr[11:0]         in   south  M5 (12)             503.34     548.75
apb_penable             in   south  M5 (1)              551.24     551.24
apb_prdata[31:0]        out  south  M5 (32)             503.15     551.05
apb_pready              out  south  M5 (1)              546.92     546.92
apb_psel                in   south  M5 (1)              549.13     549.13
apb_pslverr             out  south  M5 (1)              549.61     549.61
apb_pwdata[31:0]        in   south  M5 (23), M7 (9)     503.53     551.15
apb_pwrite              in   south  M5 (1)              546.06     546.06
apb_rst_n               in   south  M5 (1)              545.96     545.96
core_clk                in   south  M5 (1)              222.83     222.83
core_rst_n              in   south  M5 (1)              222.92     222.92
scan_en                 in   south  M5 (1)              223.02     223.02
scan_in[8:0]            in   south  M5 (9)              222.06     223.12
scan_out[8:0]           out  south  M7 (9)              232.59     233.62
======================  ===  =====  ==================  =========  =======

.. pin-table end

7.3 Supply
----------

Both rails leave the cache as straps on M9 (vertical) and M8 (horizontal),
listed below from the same LEF with the centres of the first and last strap
(x for vertical, y for horizontal straps). The chip feeds them at bumps on a
40 um pitch, which spans four straps of each rail.

.. supply-table begin
.. Generated by scripts/pin_table.py from the LEF of run layout-12; do not edit

===  =====  ==========  =====  ==========  ==========  ==========  =========
Net  Layer  Straps      Count  Width (um)  Pitch (um)  First (um)  Last (um)
===  =====  ==========  =====  ==========  ==========  ==========  =========
VDD  M9     vertical    51     1.6         10.8        6.160       546.160
VDD  M8     horizontal  20     1.6         10.8        6.160       211.360
VSS  M9     vertical    51     1.6         10.8        4.160       544.160
VSS  M8     horizontal  20     1.6         10.8        4.160       209.360
===  =====  ==========  =====  ==========  ==========  ==========  =========

.. supply-table end

The specification's static IR-drop limit of 2.5% per rail (17.5 mV at
0.70 V) is shared between the cache's own grids, as below (Grumium-CFC
Specification, section 7). None of it is left to the chip. The chip must
hold each rail at the M9 straps at its nominal voltage, and any static drop
above the straps comes out of the chip's own budget. The measured drops are
those of the sign-off runs on the layout-12 top (recorded with runs layout-13
and layout-14) and on the layout-11 partitions, summed over the levels.

==================  ======  ===============  ===============
Level               Share   Drop, VDD        Drop, VSS
==================  ======  ===============  ===============
top grid            1.75%   1.250%           1.075%
worse partition     0.75%   0.254% (bank)    0.253% (bank)
total               2.5%    1.504%           1.328%
==================  ======  ===============  ===============

The margin under the limit (0.996% on VDD and 1.172% on VSS) is not a
share of the chip. In the same sign-off run the cache drew 115.4 mW on the
workload at TT, its partitions included, and the IR analysis takes 58.9 mW
for its 45 SRAMs. The drop of the 1.15 GHz revision is not yet measured.

8 Hand-off views
================

8.1 Files
---------

``make handoff`` writes the views of both revisions into build/handoff/rev1100
and build/handoff/rev1150, one folder per level, and ``make handoff-1150``
the 1.15 GHz revision alone. Each copies the files of the level's final
database as they stand and rebuilds no stage of the flow. The top's abstract
LEF and Liberty views are written from its final database and parasitics,
one session per corner (flow/scripts/top_abstract.tcl), where they are
missing or older than the database. A missing input stops the target with
the file's name before anything is copied, and ``make handoff-fails`` shows
it on a revision folder that is not there and on a build with files taken
out. Each revision folder holds a manifest of every file with its size in
bytes and its SHA-256.

Each level folder holds the files below (LEVEL is cfc_bank, cfc_codec or
grumium_cfc).

======================  ==========================================================
File                    Content
======================  ==========================================================
LEVEL.gds               layout, the top's with the partitions' streams merged
LEVEL.lef               abstract: outline, pins, supply straps, every layer blocked
LEVEL_slow.lib          timing model at SS (0.63 V, 100 C)
LEVEL_typical.lib       timing model at TT (0.70 V, 25 C)
LEVEL_fast.lib          timing model at FF (0.77 V, 0 C)
LEVEL.v                 final netlist, without taps, fill and decaps
LEVEL_CORNER.spef       extracted parasitics, CORNER being slow, typical or fast
LEVEL_func.sdc          functional mode at the revision's period
LEVEL_shift.sdc         scan shift at 10 ns
======================  ==========================================================

The three SPEF files of a level come from one extraction, because the kit's
rules hold one RC corner, and differ only in their date line.

Each SDC file is the level's constraint file behind a short header that sets
the period and propagated clocks, so it can be read on its own with the
netlist and SPEF. Its port budgets take their reference register from the
sign-off command's SDC procedures (at_mean_arrival), which must be present
where the file is read.

8.2 Use
-------

The chip uses the views as follows.

========================  =================================================================
Task                      Views
========================  =================================================================
floorplan and route       grumium_cfc.lef
chip timing               grumium_cfc Liberty at each corner, with the insertion delay of
                          section 1.2
flat timing of the cache  the three netlists, SPEF per corner and the top's SDC per mode
stream-out                grumium_cfc.gds, which holds the partitions
========================  =================================================================

The timing views leave out the port driver, because the chip times its own,
and carry no derate. The cache was closed with 5% on cells and wires and 10%
on SRAMs, which the chip applies on top of the views. The partitions' views
serve a chip that times the cache with the top's netlist and its partitions
as macros.

9 Revisions
===========

The 1.15 GHz revision is made by a timing ECO on the databases of the
1.10 GHz revision, which may resize, swap Vt, buffer and move cells in at
most 5% of each level's standard cells. Function, outlines, pins, macros and
the clock tree stay as they are (Grumium-CFC Specification, section 2). The
table below gives what differs.

=================================  ==================  ==================
Item                               1.10 GHz            1.15 GHz
=================================  ==================  ==================
core_clk period                    909.0 ps            869.6 ps
core_clk setup uncertainty         27.3 ps             26.1 ps
host ports outside                 363.6 ps            347.8 ps
dram ports and scan chains 0 to 7  454.5 ps            434.8 ps
core reset and crossing bound      909.0 ps            869.6 ps
GDS, netlists, SPEF, Liberty       1.10 GHz databases  ECO databases
insertion delay, IR drop           section 1.2, 7.3    not yet measured
=================================  ==================  ==================

apb_clk, the shift mode, the APB budgets and the reset lengths are the same
in both revisions, and so are the LEF views. A LEF whose SHA-256 differs
between the two manifests shows a moved pin or outline. The SDC files of the
two revisions differ only in their header.
