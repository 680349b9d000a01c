.. ----------------------------------------------------------------------------
.. twelfth_layout.rst
.. The top with registered crossbar decisions and a wider west region
.. ----------------------------------------------------------------------------

=====================================================================
Run layout-15: the top with registered crossbar decisions
=====================================================================

1 What was run
==============

Run layout-15 rebuilds the top from synthesis on the layout-11 partitions'
views, with the RTL of commit 7dd7f4a and the flow of commit 128ced4, on 8
threads. It takes up the causes that run layout-12 left open.

- RTL. The two failing path classes of layout-12 each put a decision and a
  200 um wire in one cycle. The crossbar now registers each bank's send and
  winner one edge ahead from the heads' next state, and each response slot
  holds the bank of its request and loads that bank's response bus until
  its response arrives (Grumium-CFC Specification, section 4; Grumium-CFC
  Design Review, section 4). Hit latency stays 7 cycles and throughput
  100%.
- Floorplan. The west region takes 6 um from the east region (46 and
  31 um), the placement density falls from 0.55 to 0.45, and the host pins
  are spread over the whole west edge in the order of the logic that they
  meet, port 0 over the north half and port 1 over the south half. Every
  output gets a buffer.
- Tree stage. The repair after the tree keeps a 30% slew and a 20% load
  margin, and the leaves hold 20 registers within 30 um (24 within 40 um
  before).
- Global-route stage. The partition clock pins are measured on global-route
  parasitics and the early ones get delay stages ahead of their branch
  buffers. The index SRAM's inputs get 30 ps more hold margin than the
  registers.

2 Placement, tree and global route
==================================

The placement picture (not kept) shows the west region's cells over its
full height, where layout-12 had left its top and bottom quarters empty.
The figures below are at SS with OCV, on the placement estimate for the
tree stage and on global-route parasitics for the last row.

=============================  ==================  ==================
Figure                         layout-12           layout-15
=============================  ==================  ==================
placed WNS, ideal clocks       -84.8 ps            -123.4 ps
tree stage WNS / TNS           -50.6 / -75.0 ps    -66.1 / -718.2 ps
global route WNS / TNS         -10.7 / -158.3 ps   -53.0 / -329.4 ps
global route hold (FF)         +4.5 ps             +6.8 ps
pins over the slew limit (GR)  435                 10
global route overflow          0                   0
hold cells                     3,750               3,963
instances                      54,201              58,207
=============================  ==================  ==================

At placement the worst paths are the host response outputs behind the head
slot select and, new among them, the output buffers (BUFx2) that the flow
now puts at every output. The tree stage's repair found 937 slew
violations and inserted 1,338 buffers. At global routing none of the worst
paths crosses to a far bank any more. They are:

- the distributed reset into the unit root gates at the clock root
  (-53.0 ps into u_miss.u_gate, -22.8 ps into u_dram.u_gate): the reset
  register is clocked with the registers, about 690 ps, and the root gates
  near the root at about 300 ps, so the enable has about 500 ps for a net
  that spans the die. Sign-off of layout-12 had read the same class at
  -26.5 ps (u_port0.u_gate);
- scan_out[7] from u_dram in func mode (-38.0 ps);
- the crossbar's grant into host0_req_ready (-28.8 ps), through five gates
  after the send and winner registers;
- the board write channel's ready into u_dram's clock gates (-25.3 ps);
- host0_req_valid through the take into bank 3's request channel wake
  (-19.9 ps), a pin-to-far-register path.

The partition clock pins read as follows at SS (ps). The tree's placement
estimate had them within 32 ps of its targets; on global-route parasitics
the codec came 25 ps early and took one delay stage.

===========  ===========  ==================  ==================
Pin          tree stage   global route        after the stage
===========  ===========  ==================  ==================
u_bank0      333.2        353.9               353.9
u_bank1      346.3        351.0               351.0
u_bank2      332.9        347.3               347.3
u_bank3      346.1        347.3               347.3
u_codec      314.4        328.8               355.0
===========  ===========  ==================  ==================

In layout-12 the same measure on its global route read 385.4, 370.2,
331.7, 369.9 and 359.4 ps, and the routed top 414.6, 410.2, 350.3, 410.0
and 377.4 ps: the error that made the 145.9 ps skew was already there at
global routing.

3 Idle power: the bank queue
============================

The own idle-power check reads 14.16% on the layout-12 databases (idle
7.868 mW, sustained workload 55.549 mW, standard cells at TT with the
activity of the bench's workload and idle windows). Broken down by
structure from the same run's per-instance power, 94% of the idle power is
clock power, and 40.5% of it comes from one source:

=====================================================  ==========  =====
Structure                                              Idle (mW)   Share
=====================================================  ==========  =====
bank queue entry at the write pointer, gate open       3.185       40.5%
(4 banks x 321 registers and their leaf buffers)
top clock tree ahead of the gates                      2.145       27.3%
bank trees ahead of the root and queue gates           1.034       13.1%
codec board-beat register beat_data, ungated           0.360       4.6%
codec tree ahead of its root gate                      0.330       4.2%
bank and top registers on the free clock               0.272       3.5%
clock gates on the free clock                          0.042       0.5%
leakage of all standard cells                          0.417       5.3%
=====================================================  ==========  =====

Every unit root gate closes when idle. The bank's queue, however, loaded
the request pins into its free entry at the write pointer in every cycle in
which the queue was not full, so that entry's clock gate never closed. The
entry now loads only when the registered breq_wake is high. The top raises
breq_wake in the cycle before every request (the wake and the valid pass
the same channel register, from the take and from the waiting head), and a
simulation check in the queue fails any request that comes without it; the
Grumium-CFC Interface, section 8, now states that rule for breq_wake. A
broken top that drops port 1's wakes makes that check fail in every bench
run. Taking the entry's 3.19 mW out of the idle figure gives about 8.6%.
The bank rebuilt with the change is run layout-16 (section 6). The own
check on its final netlists, with the layout-12 top and the layout-11 codec
(the bank's pins are unchanged), reads 4.577 mW idle against 55.903 mW
under the workload, 8.19%, with 0.335 mW idle in each bank.

Left alone: beat_data in the codec (0.36 mW, with its tree 0.5 to 0.7 mW),
which would need a codec rebuild, and the balance chains ahead of the top's
gates (about 0.85 mW).

4 The codec's route markers
===========================

The codec's ECO stage (run layout-11) ends its route with 173 router
markers that sign-off's drc and lvs do not report: 117 M2 and 48 M1
spacing, 7 on M3 and V3, and one M2 short, all at x 2.9 to 45.9 um. They
were traced in the databases and the GDS, and none of them breaks a rule
of the technology LEF or the KLayout deck.

- 166 of them name a clock net that the tree builder gave a double-spacing
  rule (CTS_NDR_*, 0.036 um on M1 to M3, against 0.018 um in the LEF), and
  most pair it with a supply rail.
- At 105 of the 117 M2 markers, the clock shape that the marker names
  exists in the route stage's database but not in the final one: the
  round rerouted the pin access and kept the marker.
- Where both shapes remain, the gaps are 18 nm on M1 (a clock buffer's or
  gate's input pin against its own rail, the cell's own layout) and 27 nm
  on M2, both within the LEF's and the deck's minimums (18, 25, 27 and
  31 nm by edge length).
- The deck's M1, M2, M3, V1 and V2 rules, run on a cut of the final GDS
  around every marker, find nothing at any of the 173 boxes. The router's
  own checker, run again on both databases over a box that holds 16 of
  them, finds none either.
- No marker lies on or near the six clock cells that the round put into
  SLVT. The one short names a resized register and a neighbour net, and
  neither has M2 at its box in either database.

The markers are therefore the router's in-session list, not the layout.
The flow is left as it is; a fresh check of the saved database
(drt::check_drc) would give a report that matches it. The full check of
the codec's west half with the router's checker ran out of memory and was
not repeated.

5 Flat timing in shift mode
===========================

In shift mode every clock gate's SE is held at 1. OpenSTA then takes the
ASAP7 gate's conditional CLK to GCLK arc, which has a falling edge only,
and disables the plain arc, so 28,974 register clock pins behind the gates
had no arrival. The own flat check now sets the gate enables that are held
at 1 to don't care (181 in shift mode, none in func mode), which times the
gates as clock-gating cells and leaves scan_en constant at the registers.
On the layout-12 databases every clock pin then has an arrival, and the
shift mode reads the func mode's figures, because the gated registers were
only hidden before:

======  ==================  ==================  =============================
Corner  Hold WNS before     Hold WNS after      core_clk skew, sinks (after)
======  ==================  ==================  =============================
SS      +27.8 ps            -1.9 ps             145.9 ps, 29,401
TT      +14.6 ps            -7.5 ps             124.6 ps, 29,401
FF      +3.0 ps             -22.5 ps            114.1 ps, 29,401
======  ==================  ==================  =============================

The shift hold misses are scan links (u_miss into u_chan_bank3_miss, -1.9
to -10.2 ps), the bank-to-victim channel registers' D pins, whose plain
hold check the library applies in shift mode too, and at FF the index
SRAM's write data, as in func mode. The check's damaged input still fails.

6 Run layout-16: the bank with the queue loaded after a wake
=============================================================

Run layout-16 rebuilt the bank from synthesis with the queue change of
section 3 (entry enable qualified with the registered breq_wake, and a
simulation check that every request follows a wake), in a second build
folder on 5 threads, with the flow of commit 128ced4. The change is not in
this revision's tree: the bank it gives is not signed off yet, and the
layout-11 bank stays the one that make builds.

=========================  ===================  ===================
Figure                     layout-11 bank       layout-16 bank
=========================  ===================  ===================
synthesized cells          15,664               15,802
placed WNS, ideal clocks   +20.8 ps             +17.6 ps
ECO stage, routed          -0.6 / -7.5 ps       -2.1 / -13.1 ps
(setup / hold)
after round 1              +5.5 / -0.3 ps       -17.2 / +3.9 ps
after round 2                                   -5.0 / +3.9 ps
after round 3                                   +1.2 / +4.1 ps
=========================  ===================  ===================

The first round fixed hold and, with the 133 nets that it routed again,
took setup from -2.1 to -17.2 ps. The second and third rounds changed 6
and 2 cells. The third was run from the second's database in a session
of its own, with the same script, and the time did not allow the whole
stage to be repeated with three rounds in one session, so whether make
reproduces it exactly is not shown.

Its sign-off run (in the second build folder, with ``--record``) is
SIGNOFF FAIL with 24 passed. Setup +1.2 ps, hold +4.3 ps, electrical,
equiv, gatesim, bench, drc, lvs and ir pass. It fails on

- routing: one M4 short between the data SRAM u_data.g_ram[4] and net6765
  at 100.63, 70.62 um, which the ECO route kept through its passes;
- clocks: clock pin slew 98.4 ps at TT on 49 of 3,978 pins (limit 60 ps),
  on queue entry registers (u_queue.entry_wdata[6][147]), whose gates now
  take the wake;
- goals: the locked die-area goal (17,060.23 um2) lies below the area of
  the bank's own frozen outline (168.048 x 101.520 um = 17,060.233 um2).
  The layout-11 bank's outline is the same, so it fails this goal too.
  The limit is listed in ``signoff/pending``.

7 Detailed route of layout-15
=============================

The route ran on 8 threads from 12:27, beside run layout-16, at up to
25.2 GB. Its markers after each pass:

======  ==========  =================
Pass    layout-15   layout-12's route
======  ==========  =================
1       41,013      44,763
2       13,474      13,831
3       12,328      12,373
4       3,377       1,411
5       2,277       369
8       1,645       178
12      932         37
16      279
20      74
64                  1
======  ==========  =================

The first three passes come close to layout-12's, and from the fourth on this route
keeps about four times as many markers. After the fourth pass they were
shorts and end-of-line keep-outs on M3 and M5 (1,819 after pass 7: 319 M3
shorts, 198 M5 shorts, 154 and 204 M3 and M5 keep-outs). Where they lie is
not known, because the router writes its report only at its end. Slower
passes after the first ones point to the 4,006 cells that this top has
more than layout-12 at global routing (the tree stage's 1,338 slew
buffers, an output buffer at every output, smaller leaves) in the same
channels, but that is not shown.

The route had not ended when this revision was written, so its database,
its timing on extracted parasitics and its sign-off run are not part of
it. The next top run starts from the RTL of commit 68970b0, which the
layout-15 databases do not hold.

8 What was not run
==================

- Sign-off of the layout-15 top, its own checks and its figures at
  869.6 ps.
- The top's repair round on layout-15.
- A sign-off run of the layout-11 partitions under the limits now locked;
  the bank's die-area goal fails on the frozen outline (section 6), and
  the codec's outline meets its goals (87.696 x 215.040 um = 18,858.148
  um2, goal 18,858.15 um2).
