.. ----------------------------------------------------------------------------
.. tenth_layout.rst
.. The top's detailed route converged again, without the global-route
.. stage's slew repair
.. ----------------------------------------------------------------------------

=====================================================================
Run layout-12: the top routed on the signed-off partitions
=====================================================================

1 What was run
==============

Run layout-12 rebuilt the top from its tree on the views of the two
signed-off layout-11 partitions (flow of commit 6da315c), with the flow of
commit 0ef9ca2 (commit 00ee384 with a corrected comment). Its placement and stitching are layout-10's, unchanged.
Timing is at SS with 5% OCV and 3% setup uncertainty on propagated clocks,
on placement estimates at the tree, on global-route parasitics at global
routing and on parasitics extracted after detailed routing.

- The tree ran on 8 threads in the build folder; the global route too, and
  the global-route stage's hold and setup repair ran twice from that same
  global route: once with the stage's slew repair (the flow of commit
  e1924b3, 8 threads, in the build folder) and once without it (4 threads,
  in a scratch folder, with the script that commit 00ee384 then committed).
- The global route without the slew repair was detail-routed on 8 threads
  in the scratch folder, with the router's marker report after each pass,
  and copied into the build folder with the stamps of the committed files;
  the flow went on from there with ``make top-layout`` (8 threads).
- Two more scratch variants of the global-route stage were run and not
  routed (section 2).
- The top's ECO stage was first started with one repair round (8 threads)
  and stopped in the round's route, then run without a round (section 3);
  the final database, timing, GDS and sign-off (12 cores) followed, then
  the partitions' whole runs again in the build folder (section 4).

2 The global-route stage's slew repair
======================================

The layout-11 route had left 66,730 markers after its first pass and
32,035 after its second, where layout-8's had left 40,301 and 12,140, and
the cells and nets in the crowded places matched layout-8's: the bins where
the row channel meets the west region (x 40 to 60 um, y 100 to 120 um) held
as many cells of each kind, about 2,990 nets with 4,130 pins in both, and
the partitions' abstracts were identical. What layout-9 had added there was
the slew and load repair with a 20% margin in the global-route stage, whose
cells and resized gates are then routed incrementally.

From the same tree and global route, the stage ran with that repair (it
inserted 269 buffers and resized 121 cells) and without it:

============================================  ===============  ===============
Global-route stage                            With the repair  Without it
============================================  ===============  ===============
setup WNS / TNS at SS (ps)                    -10.7 / -147     -10.7 / -158
hold WNS at FF (ps)                           +4.9             +4.5
hold cells                                    3,756            3,750
instances                                     54,476           54,201
pins over the slew limit, global route, SS    35               435
drivers over the load limit                   0                4
============================================  ===============  ===============

Detailed routing the stage without the repair left these markers after its
passes, against layout-11's route (with the repair, on the layout-10 codec's
views) and layout-8's:

======  ==========  ==========  ========
Pass    layout-12   layout-11   layout-8
======  ==========  ==========  ========
1       44,763      66,730      40,301
2       13,831      32,035      12,140
3       12,373      28,739      11,349
4       1,411       14,126      1,141
5       369                     354
8       178                     46
12      37
17      2
25      1
64      1
======  ==========  ==========  ========

By the router's report after the second pass (layout-12 against
layout-11's scratch route): the row channel between the bank rows held
1,672 markers against 8,598, the west region 8,471 against 13,058 and the
column channel beside the codec 1,795 against 4,900; the bin at x 50 um,
y 110 um, where the row channel opens into the west region, held 206
against 1,765. The slew repair was therefore taken out of the stage (commit
00ee384). The route took 136 minutes on 8 threads and peaked at 22.9 GB.
Its last marker is an M2 spacing between net breq_wdata[787] and u_bank3's
obstruction at x 233.7 um, y 83.7 um, where the net reaches the bank's west
pins.

Without the repair nothing in the top repairs slew and load after the
tree. Two other places for it were tried in scratch runs and not routed:

- In the tree stage, ahead of the full global route, with a 30% slew and
  20% load margin on placement estimates: the repair inserted 1,284
  buffers in 877 nets (73 without the margin), the tree stage read -79.8
  ps (against -50.6 ps) and the global-route stage -6.4 ps with 4,052 hold
  cells and 55,704 instances; on global-route parasitics 55 pins stayed
  over the slew limit, the worst at 356 ps against 320 ps.
- In the global-route stage, with the repair kept and the whole design
  routed again from scratch after it, in place of the incremental route:
  setup fell to -111.7 ps and hold to -84.1 ps, because the new route of
  the clock nets no longer matched the one that the tree and hold repair
  had been balanced on.

3 The top
=========

==================  =================  ============  ========  ==========  ========
Stage               WNS / TNS (ps)     Hold (ps)     Overflow  Hold cells  Markers
==================  =================  ============  ========  ==========  ========
clock tree, repair  -50.6 / -75        +7.6 FF       none      2,709       none
global route, hold  -10.7 / -158       +4.5 FF       0         3,750       none
detailed route      -117.0 / -54,199   -22.5 FF      0         3,750       1
==================  =================  ============  ========  ==========  ========

The tree stage gave layout-11's figures again on the signed-off codec's
views. The global-route stage's first hold round started from -30.3 ps
(TNS -2,371 ps) and inserted 831 hold cells and 39 mended ones; the second
started from -9.4 ps. Stage times: tree 11.7 minutes and global route 11.4
on 8 threads, hold and setup repair 4.5 on 4, detailed route 136 on 8.

.. image:: images/grumium_cfc_grt_12.png
   :width: 100%

The final database holds 45,946 cells (11.3% SLVT) at 83.30% utilization
with the partitions counted as macros, 9,723 flops, 80 clock gates, 1,299
clock buffers and 3,750 hold cells. The flow's figures on its extraction,
one corner a session:

========  =================  ===============  ==================  ===========
Corner    Setup (ps)         Hold (ps)        Register clock      Clock spread
========  =================  ===============  ==================  ===========
SS        -117.0 / -54,199   -1.9 / -3        66.4 to 771.1 ps    152.3 ps
TT        +48.2              -7.4 / -38       49.0 to 587.8 ps    127.9 ps
FF        +70.2              -22.5 / -449     39.0 to 481.4 ps    116.3 ps
========  =================  ===============  ==================  ===========

.. image:: images/grumium_cfc_final_12.png
   :width: 100%

The global route read -10.7 ps; extracted, the top reads -117.0 ps at SS
over 1,832 endpoints. The worst paths run from u_port0.head_valid, which
selects the west port's write data onto every bank's request, into
u_chan_bank3_req.data_out (the far bank, -117.0 ps), and from u_bank1's
response into u_port0.slot_data (-102.0 ps), as in layout-8. With no slew
repair after the tree, the x1 port registers and placement buffers on the
host data drive their long wires slowly, which the extraction shows and
the global route's estimate did not. Hold misses at FF are the index SRAM's
write data from u_miss (-22.5 ps; layout-8: -30.0 ps).

The top's ECO stage can run repair rounds, which the top does not ask for
by default. One round was started on this database and stopped: on its
estimate it took setup from -117.0 to -11.7 ps by resizing 278 cells and
swapping pins on 29, and hold to +2.1 ps with 104 hold cells and 35 mended
ones (390 cells new or resized, 808 nets routed again). Its route stopped
on DRT-1231 (no access point on the SE pins of u_port0.slot_data[506] and
u_chan_bank0_vict.data_out[170]) 60% into its first pass, with 5,062
markers, and its retry had 9,898 markers halfway through its first pass
after 14 minutes; it was stopped so that the database could be signed off
within this run, and its outcome is not known.

4 Sign-off run
==============

The top was run whole with ``signoff run --record`` on its final database
(12 cores); the partitions' records are layout-11's SIGNOFF PASS runs.

==========  ======  =========================================================
Check       Result  Figures
==========  ======  =========================================================
slack       open    setup -117.0 ps at SS on 1,735 of 23,505 endpoints
                    (u_port0.head_valid into u_chan_bank3_req.data_out[311]);
                    output setup -39.1 ps (u_port0.head_bank[0] to
                    host0_req_ready); hold -1.9 ps at SS (2 endpoints, scan
                    inputs), -7.4 ps at TT (7), -22.5 ps at FF (102, the index
                    SRAM's wd_in from u_miss)
electrical  open    slew over 320 ps on 1,055 pins at SS (worst place30103/A,
                    576 ps), 388 at TT, 321 at FF; load over 23.04 fF on 11
                    drivers at SS (worst 37.0 fF)
clocks      open    clock pin slew 77.2 ps at TT on 28 of 9,723 pins
                    (u_port0.slot_data[1217]); port-register skew passes
                    (layout-8: 68.4 ps on 5 registers)
routing     open    1 marker: M2 spacing, breq_wdata[787] and u_bank3 at
                    (233.706, 83.655) um
levels      fail    "no run of its own has judged this GDS" for cfc_bank and
                    cfc_codec (below)
drc         pass    3 of 3 items on 247 of the die's 1,232 windows, which
                    sign-off draws (layout-8: M4.S.2, 2 markers)
lvs         pass    7 of 7 items, metal and vias traced to the cells' pins
                    (layout-8: 6 shorts)
others      pass    lock, placement, size, grid, bench, structure, crossings,
                    equiv, design, macros, coverage, parasitics, corners,
                    gatesim, power, ir, mutants, exceptions, constrained, sdc,
                    rtl, goals
==========  ======  =========================================================

The verdict is **SIGNOFF FAIL** (24 passed; failed: levels; open: routing,
slack, clocks, electrical). The levels check failed because the layout-11
partitions' whole runs, which both said PASS, had been made in a second
build folder and copied into this one: they judged GDS files of the same
content (equal checksums) at another path, and the check did not take them
as runs of the GDS that the top uses. For the same reason the top's power
(10.84 mW) and drop took the partitions' power only from their Liberty
views, so those two figures leave the partitions out (layout-8: 115.2 mW).

The partitions were then run whole again in the build folder, on the same
databases: both SIGNOFF PASS, 27 passed, with the same figures as in
layout-11. A run of the top's levels, power and ir checks alone (``--only``,
so no sign-off) then passed all three: levels on both partitions, power
115.39 mW with each bank at the 24.1 mW and the codec at the 8.152 mW of
its own run, and drop 1.25% on VDD and 1.075% on VSS (limit 1.75%). The
top's whole run was not repeated in this record.

The own checks on the final top: scan shift through every chain passes,
and the layout figures pass (11.30% SLVT, channels of at most 11.976 um).
Flat timing over all three levels' final netlists and parasitics fails at
every corner:

========  ===============  =============  ==========
Corner    Setup (ps)       Hold (ps)      Skew (ps)
========  ===============  =============  ==========
SS        -125.8           -1.9           145.9
TT        +48.2            -7.5           124.6
FF        +70.2            -22.5          114.1
========  ===============  =============  ==========

Flat, the paths that start inside u_bank0 miss by up to 49.9 ps (its
response valid into u_port1.slot_data), which the top's own run times
through the bank's view. In shift mode OpenSTA gives the 28,974 clock pins
behind clock gates no arrival, as before.

The idle-power check fails: idle standard-cell power is 7.868 mW against
55.549 mW in the workload, 14.16% (at most 14%; layout-8: 13.92%). The
summed drop check, read over the partitions' runs and the top's levels,
power and ir run above, passes at 1.504% on VDD and 1.328% on VSS (limit
2.5%; layout-8: 1.503% and 1.327%). Read over the whole run's drop, which
left the partitions' power out, it gave 0.678% and 0.613%, which is no
measure of the design.

5 Open
======

- Slew and load at the top: no stage after the tree repairs them. The two
  places tried in scratch runs each had a cost (section 2); a repair on the
  routed database belongs in the ECO stage, which the partitions share, so
  changing it rebuilds them.
- Setup at the top, -117.0 ps at SS, mostly where slow drivers on long
  host-data wires meet the far bank, and hold -22.5 ps at FF on the index
  SRAM's write data. The ECO round was not carried through (section 3).
- The route's last marker, against u_bank3's abstract at x 233.7 um.
- Clock pin slew at TT, 77.2 ps on 28 pins.
