.. ----------------------------------------------------------------------------
.. eighth_layout.rst
.. Partitions rebuilt with global-route margins and a touched-net ECO round;
.. the layout-9 top detail-routed
.. ----------------------------------------------------------------------------

=====================================================================
Run layout-10: the bank signed off, the layout-9 top routed
=====================================================================

1 What was run
==============

Run layout-10 rebuilt both partitions from floorplan to GDS and views and
ran the sign-off command whole on each. The bank ran with the flow of
commit 91637c0 on 4 threads; the codec ran up to its detailed route with
the same flow (4 threads to global routing, 7 after) and from its ECO stage
on with the flow of commit 204fa20, whose changes are the codec's port
clock step and the ECO route's retry (section 4). Synthesis gave the same netlists as layout-9, so the stages up
to the tree match layout-9's figures. Timing is at SS with 5% OCV and 3%
setup uncertainty on propagated clocks, on global-route parasitics up to
global routing and on extracted parasitics after detailed routing.

Side by side, the top of layout-9 (``seventh_layout.rst``), which had
stopped after global routing on the layout-9 partitions' views, was
detail-routed in a copy of its build folder on 7 threads and taken on to
its final database, GDS and a whole sign-off run, still on the layout-9
partitions. Its stages up to global routing are layout-9's (flow of commit
2edf3a9); the route, final and timing scripts that it ran are unchanged
since then, and its ECO stage runs no round.

2 Flow changes
==============

Margins at the partitions' global routing (commit b7d821d)
  The partitions' global-route stage repairs slew and load with a 20%
  margin and setup with 30 ps (``GRT_SETUP_MARGIN_PS``). In layout-9 the
  codec's worst routed pins (374 ps at SS) had read 300 ps there, under the
  320 ps limit, and the codec lost 25.6 ps of setup and the bank 7.0 ps to
  the detailed route.

ECO round on the touched nets alone (commit 91637c0)
  A repair round now destroys the wires of the nets on new, resized or
  moved cells only and leaves the router every other net's wires; where the
  router finds no access point on a pin (DRT-1231) that pin's net loses its
  wires too and the route runs again (this did not happen in this run). The
  round used to route every signal net again, which in layout-9 took the
  bank's setup from -13.1 to -24.3 ps for a round that mended hold. The
  codec now runs one round too.

Port clock step (commits 8fc99d3 and 579e253)
  In layout-9 one codec register, u_decomp.decode_bank[1], stood 46.3 ps
  after the port registers' mean clock arrival at SS (limit 45.45 ps): it
  sits behind a clock gate whose own two-stage tree hangs on a delay
  stage. The ECO round now first finds the port registers (those an input
  port reaches or that reach an output port) and, for each one more than
  ``PORT_SKEW_TARGET_PS`` after their mean on the flow's measure, puts up to
  three clock cells that drive it from LVT into SLVT, which keeps the
  footprint. The flow's measure read that register 56.8 ps late where
  sign-off read 46.3 ps, and the codec's target is 40 ps. On layout-9's
  final codec the step swapped six cells (two gates and four buffers, over
  two registers) and left no port register more than 40 ps late, with the
  worst setup and hold slack unchanged. The bank sets no target.

3 The bank
==========

==================  =================  ============  ========  ==========  ========
Stage               WNS / TNS (ps)     Hold (ps)     Overflow  Hold cells  Markers
==================  =================  ============  ========  ==========  ========
placement           +20.8 / 0          +12.6         none      0           none
clock tree, repair  +8.4 / 0           +4.1 FF       none      see below   none
global route, hold  +2.9 / 0           +3.6          0                     none
detailed route      -1.1 / -2          -3.8          0                     0
ECO round           +1.9 / 0           +4.0          0         4,171       0
==================  =================  ============  ========  ==========  ========

Global routing mended 15 slew misses with 23 buffers under the margin, and
its setup repair resized 530 cells (315 of them by Vt) and inserted 13
buffers. The detailed route ended clean after nine passes (7,397, 1,581,
1,215, 57, 14, 13, 11, 11 and 0 markers; 71 minutes on 4 threads). The ECO
round sized and inserted 16 cells (one hold buffer, 13 mended hold cells),
routed the 28 nets on them again and ended clean after seven passes (303
markers after the first; 31 minutes for the whole stage).

The final bank holds 22,012 cells, 6.68% of them SLVT, at 52.91%
utilization, with 4,171 hold cells. The own scan check shifts all 8 chains
and the own layout check passes.

.. image:: images/cfc_bank_final_10.png
   :width: 100%

The sign-off run gives **SIGNOFF PASS**, 27 passed: setup slack +6.1 ps and
hold slack +2.8 ps over all modes and corners, slew within its limit,
routing, drc and lvs clean. A first run, before the bank's two pending rows
were taken out, failed only on those rows having nothing left under them.

4 The codec
===========

==================  =================  ============  ========  ==========  ========
Stage               WNS / TNS (ps)     Hold (ps)     Overflow  Hold cells  Markers
==================  =================  ============  ========  ==========  ========
placement           +45.3 / 0          +11.9         none      0           none
clock tree, repair  +11.1 / 0          +8.0 FF       none      see below   none
global route, hold  +9.1 / 0           -1.5          0                     none
detailed route      -2.6 / -3          -0.8          0                     0
ECO round           +1.1 / 0           +3.1          0         3,222       172
==================  =================  ============  ========  ==========  ========

The global-route stage mended 37 slew misses with 43 buffers under the
margin and resized 520 cells (395 of them by Vt) for setup; its hold repair
again found 689 endpoints short (188 hold buffers, then 61 endpoints and 69
more), and the stage took 109 minutes (layout-9: 94). The detailed route
ended clean after thirteen passes (12,519, 4,165, 3,548, 311, 140, 108, 102,
86, 36, 4, 1, 1 and 0 markers; 85 minutes on 7 threads). Global routing read
+9.1 ps and the route -2.6 ps, a loss of 11.7 ps (layout-9: 25.6 ps).

The ECO round (its first on the codec) found three port registers more
than 40 ps after the port registers' mean on the flow's measure,
u_decomp.decode_bank[1] at 58.5 ps and u_decomp.lane_word_valid[0] at
42.5 ps among them, and put six clock cells behind them into SLVT (two
clock gates and four buffers). Its repairs then sized or inserted 19 cells
in all, and 41 nets were routed again. The stage ran three times. The
first stopped in repair_timing on an inconsistent parasitics state
(EST-0104), since the swap came after the round had estimated parasitics;
it now comes before (commit 579e253). The second stopped in the router on
DRT-1231, no access point on u_decomp.u_align.pointer[56]'s SE pin, whose
net had kept its wires; the error that reaches Tcl names no pin, so the
stage now reads the pin from its log, destroys that net's wires and routes
again (commit 204fa20). The third run is the one recorded here.

The round's route ended after seven passes with 172 markers (342 after the
first), 167 of them M1 and M2 spacing between the VDD and VSS rails and
nets of clock gates (their gated clocks and enables) over the codec's west
half, x 10 to 40 um; sign-off's routing, drc and lvs checks all pass on the
final GDS, so the markers are the router's own. Why the router ended on
them, where the bank's round ended clean, was not traced. The stage took 44
minutes for its third run. The flow's own final timing of the codec reads
-14.5 ps at SS (its constraints leave the scan enable free), sign-off's
below reads every register path met.

The final codec holds 26,701 cells, 3.95% of them SLVT, at 54.65%
utilization, with 3,222 hold cells. The own scan check shifts all 8 chains
and the own layout check passes.

.. image:: images/cfc_codec_final_10.png
   :width: 50%

The sign-off run gives SIGNOFF OPEN, 26 passed; open: slack. Clocks now
pass: port-register skew 34.0 ps at SS, u_decomp.decode_bank[1] again the
latest (layout-9: 46.3 ps, over the 45.45 ps limit) and so does electrical
(worst slew 314.5 ps at SS against 320; layout-9: 374 ps on 69 pins). The one miss is output setup at SS, by
0.067 ps on 1 of 788 endpoints: u_decomp.u_align.window_bytes[434], the
last scan flop of a chain, to scan_out[0]. Every register-to-register and
input path and hold at every corner are met. A first run, before the
clocks and electrical rows were taken out of the pending list, failed only
on those rows having nothing left under them.

5 The layout-9 top's detailed route
===================================

The layout-9 top's detailed route on 7 threads left 54,236, 26,012,
23,063, 9,913, 7,822 and 6,986 markers after its first six passes, in
3 hours (20 GB), and was stopped in its seventh: at that pace it could not
end in this session, and its partitions are no longer current. Layout-8's
route of the top had left 40,301, 12,140, 11,349 and 1,141 after four
passes and 20 after eleven. The layout-9 top at global routing holds 47,013
cells outside the partitions (layout-8's final top: 45,824), with 4,500
HB2xp67 hold cells against 3,674, and 21 bins of 5 by 5 um with 700 cell
pins or more against 14. Layout-9 added the global-route stage's slew
repair at the top (271 buffers, 115 resized cells) and 1,000 hold cells at
that stage, and moved the feedthrough gates to the ports; which of these
slowed the route was not traced, since the router gives no marker report
before it ends.

6 Open
======

- The top on the layout-10 partitions, from its tree on: its placement is
  current (rebuilt in this run, -84.8 ps, as in layout-9, since the placed
  partitions did not change), but its tree, routes, final database, GDS and
  sign-off were not run.
- The top's detailed route as layout-9 builds the top does not converge
  (section 5); the cause was not traced.
- The codec's output setup, 0.067 ps on scan_out[0] from the last flop of a
  scan chain, the codec's only open sign-off item.
- The codec's ECO route ended with 172 router markers that sign-off's drc
  and lvs do not find; the bank's ended clean. The ECO route's retry after
  DRT-1231 has run once, on the codec, where one net was enough; the
  fallback to the nets within 2 um of the new and resized cells has not run.
- The codec's global-route stage took 109 minutes for 689 hold endpoints.
- The flow's own final timing of the codec (-14.5 ps at SS) and sign-off's
  (every register path met) differ; not traced.
