.. ----------------------------------------------------------------------------
.. eleventh_layout.rst
.. The top's repair round on its routed database, with and without slew
.. repair, and the top's whole sign-off run again in place
.. ----------------------------------------------------------------------------

=====================================================================
Runs layout-13 and layout-14: the top's repair round
=====================================================================

1 What was run
==============

Both runs start from the routed top of run layout-12 (its detailed route
unchanged, on the layout-11 partitions' views) and run the top's ECO stage
as this revision has it: the ECO stage without a round, which extracts the
routed database and reads its figures, then the top's repair round
(``flow/scripts/top_repair.tcl``), one session of its own, which

- splits each clock leaf net whose slowest register clock pin reads over
  62 ps at SS (29 nets, each 24 sinks or fewer): a copy of the leaf buffer,
  fed from the same net, drives the half of the sinks away from the
  original and stands at their centre;
- takes the wires off the nets that the route left a marker on (the one
  M2 spacing marker of layout-12, on breq_wdata[787]), so that the round's
  route takes them afresh;
- with ``TOP_SLEW_REPAIR=1`` only, repairs slew and load with 15% margins
  on the routed parasitics;
- repairs setup by sizing, Vt swap and pin swap to a 5 ps margin, then
  hold, as the partitions' ECO round does, legalizes the new and resized
  cells, and routes again the nets on them.

Timing is at SS with 5% OCV and 3% setup uncertainty on propagated clocks,
on the extracted parasitics for every net that the round leaves alone and
on placement estimates for the nets it changes.

- Run layout-13 (``TOP_SLEW_REPAIR=1``) ran through make in the build
  folder on 12 threads and was stopped in its route (section 2). It ran
  an earlier version of the script, in which a split leaf net kept its
  old wires to the sinks that it gave away, and in which the marker net
  was not found, because the database holds its name with the brackets
  escaped, so its wires stayed.
- Run layout-14 (``TOP_SLEW_REPAIR=0``) ran the script of commit d9540a2,
  with both corrected, on 8 threads in a scratch folder, from the same
  extracted database (section 3), with the call of the round wrapped so
  that a Tcl error would print its trace: a first start had stopped on a
  Tcl error because the script was edited while the session read it.
- Neither route converged, so the make rules run the round only where
  ``TOP_REPAIR=1`` asks; the top's ECO stage by default is layout-12's.
- Alongside, the top's whole sign-off run was repeated with ``--record``
  on the unchanged final database of layout-12, now that the partitions'
  passing runs sit in the same build folder (section 4).

2 Run layout-13: slew and load repaired in the round
====================================================

==========================================  ==========================================
Step                                        Result
==========================================  ==========================================
extracted database, SS                      setup -117.0 ps, hold -22.5 ps at FF;
                                            1,058 pins over the slew limit, 12
                                            drivers over the load limit
clock leaf nets split                       29
slew and load repair (15% margins)          686 slew and 31 load violations found;
                                            577 buffers in 606 nets, 180 cells
                                            resized; none left on the estimate
setup repair                                -100.7 ps to -5.1 ps on the estimate
                                            (2,008 endpoints; 233 cells resized,
                                            133 of them by Vt alone, 11 pin swaps)
hold repair                                 523 endpoints; 98 hold cells and 40
                                            mended, 12 endpoints left short
legalization                                1,512 cells new or resized, largest
                                            move 67.9 um, wire length +2%
nets routed again                           2,981; the global route ended with
                                            congestion (GRT-0115)
==========================================  ==========================================

The route stopped on DRT-1231 60% into its first pass (no access point on
the SE pins of u_port0.slot_data[506] and u_chan_bank0_vict.data_out[170],
as in the round tried on layout-12), took the wires off those two nets and
ran again in the same session, from where the first try had stopped:

======  ==========  =================
Pass    Markers     layout-12's route
======  ==========  =================
1       59,436      44,763
2       28,861      13,831
3       27,015      12,373
4       24,977      1,411
5       23,105      369
======  ==========  =================

Each pass took 7 to 13 minutes (the first 24) on 12 threads, at up to
27.8 GB. It was stopped after the fifth pass: at about 2,000 markers a
pass it would not have converged within the 64 passes. The shorts and
end-of-line keep-outs spread over M2 to M7, as in layout-11's stalled route
(with the global-route stage's slew repair). The cells that the slew repair
adds, most of them on the host write data where the west region and the
row channel are already the most crowded, again stall the route; the
repair is therefore off by default (``TOP_SLEW_REPAIR``).

3 Run layout-14: the round without slew repair
==============================================

The same round without the slew and load repair, from the same extracted
database:

==========================================  ==========================================
Step                                        Result
==========================================  ==========================================
clock leaf nets split                       29 (the same nets as in layout-13)
setup repair                                -117.0 ps to +5.1 ps on the estimate
                                            (2,230 endpoints; 270 cells resized,
                                            158 of them by Vt alone, 16 pin swaps)
hold repair                                 519 endpoints from -22.5 ps (the index
                                            SRAM's wd_in); 56 hold cells and 40
                                            mended, 11 endpoints left short;
                                            +0.05 ps on the estimate
legalization                                785 cells new or resized, largest
                                            move 14.7 um
nets routed again                           1,541, plus breq_wdata[787], which
                                            carried layout-12's marker; no
                                            overflow
==========================================  ==========================================

The route stopped on DRT-1231 on the same two SE pins 60% into its first
pass, with 6,979 markers, and its retry in the same session started from
that count:

======  ==========  ==========  =================
Pass    layout-14   layout-13   layout-12's route
======  ==========  ==========  =================
1       19,142      59,436      44,763
2       8,148       28,861      13,831
3       7,716       27,015      12,373
4       7,064       24,977      1,411
5       7,027       23,105      369
8       6,994                   178
64      6,979                   1
======  ==========  ==========  =================

From the eighth pass on, each pass took under a minute and cleared
nothing; the route ended after its 64 passes (86 minutes on 8 threads for
both tries, 25.6 GB at the most) with 6,979 markers, 3,145 of them
shorts and 2,547 end-of-line keep-outs, and 5,364 of them (77%) in the west region (x under
42.2 um), where the port registers and the crossbar stand and where
layout-12's own route had most of its markers after the second pass
(8,471 of 13,831). The rails VDD and VSS are named 449 times among the
markers' sources. The round's check
then found unrouted nets, and the stage stopped without a database. Its
extraction read setup -189.4 ps at SS and hold -2.6 ps (SS and FF), on
the detoured and open nets.

The retry after DRT-1231 ran in the same session and started from the
stopped pass's 6,979 markers, not from the database: the router keeps its
state between calls. Whether a retry in a session of its own, or the two
nets' wires taken off before the route, would converge is not known; but
77% of the markers in the west region suggest that the region has no
room left for a round of this size.

4 Sign-off run
==============

The top was run whole again with ``signoff run --record`` (7 cores) on the
final database of layout-12, unchanged, with both partitions' whole runs
(SIGNOFF PASS, layout-11's databases) in the same build folder:

==========  ======  =========================================================
Check       Result  Figures
==========  ======  =========================================================
slack       open    setup -117.0 ps at SS on 1,735 of 23,505 endpoints
                    (u_port0.head_valid into u_chan_bank3_req.data_out[311]);
                    output setup -39.1 ps (u_port0.head_bank[0] to
                    host0_req_ready, 93 endpoints); hold -1.9 ps at SS (2
                    endpoints), -7.4 ps at TT (7), -22.5 ps at FF (102, the
                    index SRAM's wd_in from u_miss)
electrical  open    slew over 320 ps on 1,055 pins at SS (worst place30103/A,
                    576 ps), 388 at TT, 321 at FF; load over 23.04 fF on 11
                    drivers at SS (worst 37.0 fF); one output port,
                    host0_rsp_valid, meets logic with no buffer between
clocks      open    clock pin slew 77.2 ps at TT on 28 of 9,723 pins
                    (u_port0.slot_data[1217]); port-register skew passes
routing     open    1 marker: M2 spacing, breq_wdata[787] and u_bank3 at
                    (233.706, 83.655) um
levels      pass    both partitions' runs say PASS
power       pass    115.4 mW on the workload at TT, partitions included
ir          pass    1.25% on VDD, 1.075% on VSS (limit 1.75%)
drc         pass    3 of 3 items, 258 rules
lvs         pass    7 of 7 items
others      pass    lock, placement, size, grid, structure, crossings, design,
                    parasitics, corners, macros, equiv, bench, coverage,
                    gatesim, exceptions, constrained, sdc, rtl, mutants, goals
==========  ======  =========================================================

The verdict is **SIGNOFF OPEN** (25 passed; open: routing, slack, clocks,
electrical, each a row of ``signoff/pending``), where layout-12's first
run had failed on levels. The run took 74 minutes on 7 cores (drc 68
of them), beside the route of run layout-14. Its figures replace
layout-12's in ``runs/signoff.csv`` (power now 115.39 mW with the partitions, in place of
10.84 mW).

5 Open
======

- The west region. Both rounds' markers sat where the port registers and
  the crossbar stand (77% of layout-14's), as layout-12's own route did
  after its second pass. On the layout-12 final database the region (x 2.2
  to 42.2 um over the core's height) holds 19,524 of the top's 45,946
  cells, 3,476 um2 of cell area in its 8,618 um2 (40.3%, fill and taps
  left out), where the row channel's first 18 um east of it hold 5,052
  cells at 21.5%. A repair of slack, slew or hold on the routed top
  needs room there: a wider west region or a lower placement density in
  it, which means the top from its floorplan again.
- Slew and load at the top: no stage after the tree repairs them (1,055
  pins over at SS). Every place tried so far stalled the route: the
  global-route stage (layout-11) and the routed top (layout-13).
- Setup -117.0 ps at SS and hold -22.5 ps at FF at the top. The round
  without slew repair reached +5.1 ps and +0.05 ps on its estimate
  (layout-14), but could not be routed.
- DRT-1231 on the SE pins of u_port0.slot_data[506] and
  u_chan_bank0_vict.data_out[170] in every round's route so far, and the
  retry in the same session resuming from the stopped pass.
- Clock pin slew at TT, 77.2 ps on 28 pins: the leaf splits were not
  routed.
- The route's last marker, against u_bank3's abstract at x 233.7 um.
- Skew across the hierarchy: routed, u_bank2's clock pin arrives about
  60 ps before the other banks' at SS, where the tree had balanced them on
  estimates (section 4 of ``runs/tenth_layout.rst`` gives the flat figures).
