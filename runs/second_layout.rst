.. ----------------------------------------------------------------------------
.. second_layout.rst
.. Partition layouts after the RTL fixes, and detailed routing
.. ----------------------------------------------------------------------------

=================================================================
Runs layout-2 to layout-4 and the top: partitions to routing
=================================================================

1 What was run
==============

Run layout-2 took both partitions from synthesis through the clock tree and
global routing to detailed routing, on commit f759c78. It carries the RTL and
flow fixes that run layout-1 called for: one bank output register for each
edge, the bank's fill register loaded under an enable from registers alone,
and hold delay cells moved to the end of their chain (flow/scripts/hold.tcl).
Timing is at SS with 5% OCV and 3% setup uncertainty, on propagated clocks
after the tree, and on global-route parasitics at global routing. Both runs
used the make targets of commit f759c78 (``make bank-grt``, ``make
codec-grt``, then ``make bank-route`` and ``make codec-route``).

Run layout-3 repeated the bank's placement, tree and global route in separate
builds with the settings that layout-2's detailed routing called for, each
from the same synthesized netlist and floorplan.

2 Bank
======

The bank's figures at each stage of layout-2 are given below.

=====================  ========  ========  =========  =========  ===========
Stage                  WNS (ps)  TNS (ps)  Hold (ps)  Instances  Overflow
=====================  ========  ========  =========  =========  ===========
placement              +14.1     0         +19.3      21,079     none
clock tree, repair     -4.6      -6.1      +1.1       22,889     none
global route, repair   -4.2      -6.8      +8.0       23,329     0 (30.3%)
=====================  ========  ========  =========  =========  ===========

Against layout-1 (-234.8 ps after global routing) the two fixes took the
bank to within 5 ps of timing. The worst paths left are miss_frame outputs on
the east edge (an output buffer on a 60 um wire) and two request-queue data
bits.

A first tree of this netlist, before the fill register's change, missed by
19.3 ps on one path:

::

  fill_valid (in) -> _25840_/ENA (ICGx2)          -19.30
  clock at the gate 171 ps, registers' mean 338 ps, gate setup 56 ps

The fill register's clock gate took its enable from fill_valid, so the pin's
70% outside share met a gate clocked 167 ps ahead of the registers. The
register now loads on the wake, on the part just taken, or while a frame is
short of its last part, and an assertion in cfc_bank_fill stops the bench when
a part comes in any other cycle. The assertion was seen to fail with the
enable cut down to the wake alone (the second part of every frame then came
without a load, in every bench run).

3 Codec
=======

The codec's figures at each stage of layout-2 are given below.

=====================  ========  ========  =========  =========  ===========
Stage                  WNS (ps)  TNS (ps)  Hold (ps)  Instances  Overflow
=====================  ========  ========  =========  =========  ===========
placement              +70.4     0         +19.3      22,826     none
clock tree, repair     +20.7     0         +8.0       27,490     none
global route, repair   -41.0     -168.6    +7.6       30,077     0
=====================  ========  ========  =========  =========  ===========

The worst paths after global routing enter at the staging data pins
(stage_data) and pass three HB1 delay cells, the first of which drives the
wire from the pin (150 ps):

::

  stage_data[100] (in) -> hold12516 (HB1, 149.7 ps) -> hold10093 (83.4 ps)
    -> hold9086 (27.9 ps) -> u_fill_stage.beat_data[100]        -40.98

The delay cells were moved to the flop after the first hold repair, but the
second repair, on global-route parasitics, put its new cells back at the pin.
Its hold repair also spent most of the stage on the staging SRAMs' data pins
(wd_in), whose worst hold slack stayed at -16 ps while the others were
mended.

4 Detailed routing
==================

Neither partition's detailed route converged. The bank's first pass left
36,327 markers after 21 minutes on 8 threads, and the second left 25,068;
the third stood at 24,679 after four fifths of its area. The codec's first
pass stood at 40,364 markers after four fifths of its area and 44 minutes on 4
threads. Both runs were stopped. The bank's markers after the first pass were
these:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    667      0    378      0
  EOL                  0   1863      0    811      0    609      0     24
  Metal Spacing        0   1193      0   1673      0   1327      0     35
  Recheck              9   1797      0   1049      0    217      0     19
  Short                0   6430    361   1810     47   2569     12     47
  eolKeepOut           0   7272      0   2739      0   3257      0    111

Most markers are M2 shorts and end-of-line keep-outs at cell pins. The global
route had no overflow with every track of M2 to M5 counted (usage M2 37.5%,
M3 28.2%, M4 46.2%, M5 8.9%), and the estimated congestion map showed the
cells packed into the band below the SRAM row, with the lowest third of the
core empty, at a placement density of 0.62.

Run layout-3 tried three changes on the bank, one at a time, each judged by
the markers left after the first detailed-route pass (4 threads):

===================================================  ========  =======  =========
Bank settings                                        WNS at    Markers  Markers
                                                     groute    at 60%   after
                                                     (ps)      of pass  pass 1
===================================================  ========  =======  =========
density 0.62, no reserve (layout-2)                  -4.2      19,652   36,327
density 0.45                                         +4.5      13,533   22,908
density 0.45, one site of padding on each side       -6.3      10,950   18,250
density 0.45, M2 and M3 reserves of 0.40 and 0.25    -26.2     7,440    not ended
===================================================  ========  =======  =========

The reserves on M2 and M3 moved wiring to M4 and M5 (usage M4 58.9%, M5
16.9%) and halved the markers at the same point of the pass, at a cost of
22 ps of setup slack from the longer routes. The three changes are combined
for the next run: density 0.45 (0.52 in the codec), one site of padding, and
the reserves on M2 and M3, with M4 and M5 left whole for the pins.

5 Run layout-4: the combined settings
=====================================

Run layout-4 built both partitions again from synthesis with the settings of
commit 1328d92 (``make bank-route``, ``make codec-route``). The bank's
figures are given below.

=====================  ========  ========  =========  =========  ===========
Stage                  WNS (ps)  TNS (ps)  Hold (ps)  Instances  Overflow
=====================  ========  ========  =========  =========  ===========
placement              +12.3     0         +19.4      21,465     none
clock tree, repair     +10.8     0         -7.6       22,683     none
global route, repair   -76.7     -766.0    +6.7       24,797     0 (39.1%)
=====================  ========  ========  =========  =========  ===========

The detailed route converged on 8 threads in 67 minutes, with no marker left.
The markers after each pass were 10,464, 2,843, 2,118, 92, 19, 19, 3, 3, 3, 3
and 0, the first pass taking 22 minutes. On parasitics extracted from the
routed bank (OpenRCX, the platform's rules) the bank misses setup by 93.8 ps
(TNS -1,595 ps) and hold by 22.5 ps (TNS -88 ps) at the flow's two corners.

.. image:: images/cfc_bank_route.png
   :width: 100%

The setup miss after global routing is again a hold cell at a pin:

::

  breq_be[29] (in) -> hold13130 (HB1, 156.3 ps) -> u_queue.entry_be[4][29]   -76.73
  library setup time 51.8 ps (the HB1's slow edge at the flop)

The cell feeds the same bit of all eight queue entries, so moving it to the
end of its chain still leaves it driving the wire between them. The ECO stage
(flow/scripts/eco.tcl) now copies such a cell to each further pin before its
repair. On placement parasitics this took the bank from -3.7 ps to +14.8 ps
before hold repair and +1.1 ps after it, with 1,647 copies.

The first ECO on the routed bank made the same 1,647 copies, moved 8,551 hold
cells by 4,431 um in all, and repaired 552 hold endpoints on global-route
parasitics, on which it found no setup miss. It then destroyed the wires of
the 6,575 nets on new, resized or moved cells. The incremental global route
of those nets ended with congestion (GRT-0116), and with the congestion
allowed the detailed router stood at 439,919 markers at 30% of its first pass.
It was stopped. Moving every hold cell, and so routing a quarter of the nets
again, is more than an ECO's router can take in place; the next ECO must move
only the copies and the cells whose pins changed.

The codec's placement met +47.8 ps and its tree +15.2 ps, but hold repair on
global-route parasitics began at -53.7 ps (TNS -19.8 ns), all on the staging
SRAMs' data pins (wd_in), and had not ended when this record was written.
The SRAMs' clock pins were hung on the tree on placement estimates, which put
them at the registers' median, and on global-route parasitics their clock
comes late.

6 Top
=====

The top ran in a separate build against timing views written from the
partitions' layout-2 clock trees (the routed views were not there in time),
with the grid and floorplan fixes of this revision. Every M5-to-M8 via stack
is now two cuts tall, so the M6 shape under each M8 strap is 0.132 um tall
instead of 1.536 um, and the channels measure 11.664 um between columns and
11.976 um between bank rows.

=====================  ========  =========  =============  ========  ==========
Stage                  WNS (ps)  TNS (ps)   Hold SS / FF   Overflow  Hold cells
=====================  ========  =========  =============  ========  ==========
placement              -50.8     -675       ideal          none      0
clock tree, repair     -51.6     -372       +17.2 / +7.7   none      6,344
global route           -315.9    -22,784    -24.5 / -35.1  1,014     6,344
=====================  ========  =========  =============  ========  ==========

The unit root clock gates now stand at the crossing of the channels, and the
tree spread the registers over 644 to 740 ps at the top and 629 to 704 ps
inside the partitions (pin arrival and view latency), 111.7 ps across the
hierarchy against the limit of 100 ps. Hold cells fell from 11,297 to 6,344.

Before the tree, a global route of the placed top left 108 overflow (84 on
M6 over the banks), against 4,768 with the old grid. After the tree the
overflow fell to 1,077 after six congestion iterations and rose again to
1,660 after eight. What remains lies where the banks' buses meet the codec's
west pins (x 380 to 410 um, y 40 to 100 um) and over bank 0 and bank 2 near
y 100 um. On global-route parasitics the worst path is one buffer driving a
fill bit from u_chan_codec_fill to u_bank0 over 821 ps of detoured wire, with
the victim mux from u_bank0 and input pins into clock-gate enables behind it.
The stage's hold repair was skipped in this measurement because it mended
about one endpoint every 3 seconds. A detailed route of this congested
database was started as a measurement only and stopped at 30% of its first
pass (22,566 markers). The top stage now fails when overflow remains.

7 Not checked here
==================

No level has a final database, GDS, final views or a whole sign-off run from
these runs. The ECO stage failed on its first run as above. The final stage
with its marker count, the per-corner timing, GDS and views, and the top's
rules from detailed routing on have not run yet.
