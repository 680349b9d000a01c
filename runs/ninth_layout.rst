.. ----------------------------------------------------------------------------
.. ninth_layout.rst
.. The codec signed off; the top's tree and global route on the layout-10
.. partitions with larger hold cells, and a study of its detailed route
.. ----------------------------------------------------------------------------

=====================================================================
Run layout-11: the codec signed off, the top's route studied
=====================================================================

1 What was run
==============

Run layout-11 ran each partition again from its ECO stage and the top from
its tree to its detailed route. Timing is at SS with 5% OCV and 3% setup
uncertainty on propagated clocks, on global-route parasitics up to global
routing and on extracted parasitics after detailed routing.

- The bank's ECO stage ran first with the flow of commit 873a414 (5
  threads), whose ECO changes do not act on the bank: its views came out
  byte for byte as layout-10's. It ran again with the flow of commit
  6da315c (4 threads, in a second build folder), whose ECO stage reads the
  SDC on the extracted parasitics (section 2); section 3 gives that run.
- The codec's ECO stage ran with the flow of commit 873a414 (6 threads),
  then with that of commit 6da315c (4 threads, in the second build folder);
  section 4 gives both.
- The top's tree and global route ran with the flow of commit 873a414 (8
  threads) on the views of the bank and the codec of commit 873a414, and
  its detailed route started on 11 threads (section 5). Two scratch runs of
  the same stages, on 4 threads each, compared the hold cells of the flow of
  commit 8996993 with those of commit 873a414; a third run detail-routed the
  global route of commit 873a414 for four passes with a marker report.

2 Flow changes
==============

Setup margin of an ECO round (commit 873a414)
  A level can ask its ECO round to repair setup to a margin
  (``ECO_SETUP_MARGIN_PS``); the codec asks for 5 ps. In layout-10 the
  flow's extraction had read the codec +1.1 ps after its round, where
  sign-off read scan_out[0] 0.067 ps short. The margin alone did not close
  that path (section 4).

The ECO stage reads the SDC on the extraction (commit 6da315c)
  The port budgets are measured from the register nearest the mean clock
  arrival, which the SDC picks as it is read (sign-off's at_mean_arrival).
  The ECO stage read the SDC before its first extraction, so the codec's
  budgets were measured from a register picked on the routed database
  without parasitics, and the flow read scan_out[0] 4.9 ps better than
  sign-off on the same path. The stage now reads the SDC once, after the
  first extraction has been read: it picks u_decomp.delta_base[22], where
  sign-off picks delta_base[18] at SS and delta_base[5] at FF. OpenSTA
  cannot replace an input delay that has a reference pin, so the SDC is
  read once and not again after each round.

Larger hold cells at the top (commit 873a414)
  The top's hold repair is offered HB3xp67 and HB4xp67 besides HB1xp67
  and HB2xp67, and took HB4xp67 (about twice HB2xp67's delay for 1.4 times
  its area) for all but 57 of its cells (section 5).

3 The bank
==========

==========================  =================  ============  ==========  ========
ECO stage                   WNS / TNS (ps)     Hold (ps)     Hold cells  Markers
==========================  =================  ============  ==========  ========
routed, commit 873a414      -1.1 / -2          -3.8                      0
round, commit 873a414       +1.9 / 0           +4.0          4,171       0
routed, SDC on extraction   -0.6 / -1          -7.5                      0
round, commit 6da315c       +5.5 / 0           -0.3          4,185       0
==========================  =================  ============  ==========  ========

With the flow of commit 873a414 the bank's ECO stage gave layout-10's
figures and views again. Read on the extraction, the SDC picks
u_queue.entry_wdata[1][157] as the port budgets' reference register, and
the routed bank then read -0.6 ps of setup and -7.5 ps of hold (eight
endpoints, the worst u_queue.entry_wdata[3][127], which repair_timing
left alone, RSZ-0064). The round changed one cell's Vt for setup, put 27 mended hold
cells in front of those endpoints, routed the 47 nets on the 29 changed
cells again and ended clean after six passes (398, 180, 184, 9, 9 and 0
markers; 46 minutes for the stage on 4 threads). The flow then read hold
-0.3 ps.

The final bank holds 22,026 cells, 6.67% of them SLVT, at 52.91%
utilization, with 4,185 hold cells. The own scan check shifts all 8 chains
and the own layout check passes.

.. image:: images/cfc_bank_final_11.png
   :width: 100%

The sign-off run gives **SIGNOFF PASS**, 27 passed: setup +5.3 ps and hold
+0.25 ps over all modes and corners (layout-10: +6.1 and +2.8 ps); where
the flow read -0.3 ps of hold, sign-off reads every endpoint met.

4 The codec
===========

==========================  =================  ============  ==========  ========
ECO stage                   WNS / TNS (ps)     Hold (ps)     Hold cells  Markers
==========================  =================  ============  ==========  ========
routed (before the stage)   -2.6 / -3          -0.8                      0
round, commit 873a414       +4.9 / 0           +3.0          3,222       215
routed, SDC on extraction   -7.2 / -7          -0.8                      0
round, commit 6da315c       +5.8 / 0           +3.0          3,222       173
==========================  =================  ============  ==========  ========

Figures are the flow's own, on its extraction, as the ECO stage reads
them. With the flow of commit 873a414 the round repaired setup to the 5 ps
margin and resized 9 cells, but none on the scan_out[0] path, which the
flow then read +4.7 ps. Sign-off read the same path, through the same
cells, 0.122 ps short (SIGNOFF FAIL, since the pending row had been taken
out ahead of the run): u_decomp.u_align.window_bytes[434] (QN), a 30 fF
wire through scan_out_driver_0 (BUFx4) to the port buffer (BUFx3). The
flow and sign-off measured the output budget from different reference
registers (below).

With the SDC read on the extraction the flow read that path -7.2 ps before
the round; the round put the same six clock cells into SLVT as in
layout-10, resized five cells for setup, inserted six hold buffers and five
mended hold cells, and routed the 50 nets on them again. The route stopped
once on DRT-1231 (u_decomp.u_align.pointer[56]'s SE pin, as in layout-10)
and went on after that net lost its wires. It then left 173 markers after
its fifth pass and kept them through all 64 passes, M1 and M2 spacing on
the codec's west half as in layout-10; the stage took 70 minutes, most of
it in those passes. The bank's round, which swaps no clock cells, ends
clean; whether the swapped clock cells' nets cause the markers was not
traced.

The final codec holds 26,701 cells, 3.94% of them SLVT, at 54.65%
utilization, with 3,222 hold cells. The own scan check shifts all 8 chains
and the own layout check passes.

.. image:: images/cfc_codec_final_11.png
   :width: 50%

The sign-off run on it gives **SIGNOFF PASS**, 27 passed: setup +5.9 ps
and hold +3.0 ps over all modes and corners; scan_out[0] is met. The codec
is the second level signed off.

5 The top
=========

The top's tree and global route ran on the bank's and codec's views of
commit 873a414 (the bank's are layout-10's). Its placement and stitching
are layout-10's, unchanged.

==================  =================  ============  ========  ==========  ========
Stage               WNS / TNS (ps)     Hold (ps)     Overflow  Hold cells  Markers
==================  =================  ============  ========  ==========  ========
clock tree, repair  -50.6 / -75        +7.6 FF       none      2,708       none
global route, hold  -16.8 / -113       +4.4 FF       0         4,095       none
==================  =================  ============  ========  ==========  ========

The global-route stage's first hold round started from -45.3 ps (TNS
-7,942 ps) and inserted 1,304 hold cells; the slew repair inserted 259
buffers and resized 127 cells. The stage holds 54,804 instances at 83.35%
utilization (the partitions and SRAM included). Stage times on 8 threads:
tree 10.7 minutes, global route 9.1, hold and repair 3.8.

.. image:: images/grumium_cfc_grt_11.png
   :width: 100%

The row channel between the bank rows is full of cells west of the column
crossing (x 54 to 222 um) and nearly empty east of it.

Hold cells by path, at the global-route stage, as the scratch run with the
flow of commit 8996993 (HB2xp67) and this run (HB4xp67) placed them:

=============================================  ========  ========
From, to                                       8996993   873a414
=============================================  ========  ========
host0_req_wdata to u_port0.head_wdata          1,026     768
host1_req_wdata to u_port1.head_wdata          765       512
u_bank2 vict_data to u_chan_bank2_vict         691       480
u_bank1 vict_data to u_chan_bank1_vict         413       223
dram_rd_data to u_chan_codec_stage             241       317
u_bank0 vict_data to u_chan_bank0_vict         183       122
u_codec fill_data to u_chan_codec_fill         245       111
all                                            5,711     4,095
=============================================  ========  ========

The host write data and the banks' victim data take most of them: the
port registers' clocks reach them up to the port-skew limit after the
mean that the input budget is measured from, and the channel registers
stand next to the banks' pins. In a scratch timing of layout-9's global
route, u_bank1's vict_data[0] arrived at its channel register 219 ps after
the clock reached u_bank1, against a capture clock 454 ps from the root
through six BUFx4 balance stages, so that the path needed a hold cell.

Cell pins per 10 by 10 um bin outside the partitions:

======================================  ========  ===========  ==============
Database                                Pins      Hold cells   Bins of 2,500
                                                               pins or more
======================================  ========  ===========  ==============
layout-8, routed (converged, 20 left)   264,494   3,720        5
layout-9, global route                  269,249   4,587        6
flow of commit 8996993, global route    273,969   5,770        6
this run (873a414), global route        267,393   4,135        1
======================================  ========  ===========  ==============

The larger hold cells take 1,600 cells and 6,600 pins out of the top. The
densest bins, the west region's first 10 um column at y 90 to 140 um, keep
their cell area (73 to 75 um2 in 100 um2) but hold about 400 fewer pins
each (2,170 to 2,310).

The detailed route started on 11 threads left 66,730 markers after its
first pass and 32,035 after its second (layout-8: 40,301 and 12,140;
layout-9: 60,943 and 26,376; the scratch run of the flow of commit 8996993:
63,656 after its first). The larger hold cells did not bring the first
passes down, so the cause of the slow route lies elsewhere. The route was
stopped after its second pass, and the same global route was routed again
in a scratch folder for four passes (its first two passes gave the same
counts) with the router's marker report at the end:

======  ==========  ========  ========
Pass    layout-11   layout-9  layout-8
======  ==========  ========  ========
1       66,730      60,943    40,301
2       32,035      26,376    12,140
3       28,739      23,341    11,349
4       14,126      9,945     1,141
======  ==========  ========  ========

The router writes a marker report after each pass from the second on; the
report of the fourth pass lists 14,126 markers (those of the second and
third list 28,507 and 26,120, fewer than the log's counts). By where they
stand after the fourth pass:

============================================  =======
Region                                        Markers
============================================  =======
row channel between the bank rows, y 104-116  6,474
west region (x under 54 um)                   4,567
column channel between banks and codec        2,561
column channel between the bank columns       401
east region, over the partitions, elsewhere   123
============================================  =======

They crowd where the row channel meets the west region: the 10 um bins at
x 40 to 60 um and y 100 to 120 um hold 4,725 of them, and the bins of the
row channel at x 60 to 100 um most of the rest, with the row channel's
crossing of the codec column (x 400 to 410 um, y 80 to 110 um) next. By
layer M2 4,538, M3 3,593, M4 3,330 and M5 1,017; by type end-of-line
keep-out 5,350, shorts 5,067 and metal spacing 1,434. The nets most often
named are the banks' fill data (bank_fill_data, 1,323), the host write data
to the banks (send_wdata, 748), the bus repeaters' nets (685) and the
banks' response data (brsp_rdata, 206). Layout-8's 20 last markers stood in
the same places (the column crossing at x 233 um and x 45 to 48 um).

The cells in those bins are as many as in layout-8's routed top (x 40 to
70 um, y 98 to 122 um: 443 AND2x2 and 442 AOI21x1 against 450 and 440,
173 port registers against 176), so placement density does not explain the
difference. What the mouth has more of is the global-route stage's slew
repair (added in layout-9): 40 long-wire buffers and 14 slew buffers there,
against 11 and 3, on nets that the stage then routes again incrementally.
Whether those buffers and their incremental routes, or the buses' routes
through the 12 um channel themselves, hold the router back was not tested:
the next run routes the top's global route without the stage's slew repair
for a few passes and compares this report.

6 Sign-off runs
===============

The whole sign-off runs of this record, each on the final database of the
flow of commit 6da315c (built in the second build folder, from committed
files), with the limits compared against the locked ones:

===========  ==============================================  ======================
Level        Verdict                                         Figures
===========  ==============================================  ======================
cfc_bank     SIGNOFF PASS, 27 passed                         setup +5.3, hold +0.25
cfc_codec    SIGNOFF PASS, 27 passed                         setup +5.9, hold +3.0
grumium_cfc  not run: its route did not end (section 5)      layout-8's record
===========  ==============================================  ======================

The codec's run on the database of commit 873a414 failed on slack alone
(output setup -0.122 ps on scan_out[0]); its pending row had been taken
out ahead of that run. Not applicable at both partitions, as before:
frozen, antenna, rebuilt, levels, goals, faults and record.

7 Open
======

- The top's detailed route does not converge (section 5): 14,126 markers
  after four passes, in the row channel and where it meets the west region
  and the codec column. The cause is not established; the global-route
  stage's slew repair is the first suspect to test.
- The top's final database, GDS and sign-off on the signed-off partitions;
  until then the top's record is layout-8's. The top here ran on the
  partitions' views of commit 873a414, whose codec is not the signed-off
  one, so it is rebuilt from its tree on in any case.
- The codec's ECO route ends with 173 router markers, M1 and M2 spacing on
  its west half, which sign-off's drc and lvs do not find; the route keeps
  them through all 64 passes, which costs about 40 minutes.
- The codec's global-route stage takes 109 minutes for 689 hold endpoints.
- The bank's final hold slack is +0.25 ps at sign-off, where the flow read
  -0.3 ps after its round; a second round was not run.
