.. ----------------------------------------------------------------------------
.. sixth_layout.rst
.. Top rebuilt on the routed partitions
.. ----------------------------------------------------------------------------

==================================================
Run layout-8: the top on the routed partitions
==================================================

1 What was run
==============

Run layout-8 rebuilt the top from placement to GDS on the routed views of
the layout-7 partitions, with the grid of commit 783f04b and the flow of
commit 636fe6f, and ran the sign-off command whole on it. The partitions'
databases are those of layout-7; their whole runs were repeated on this
revision, because the bank's fill check changed (section 3), and gave the
same verdicts. The top used 12 threads up to global routing, 13 for detailed
routing and 8 after it. Timing is at SS with 5% OCV and 3% setup uncertainty
on propagated clocks, on global-route parasitics up to global routing and on
extracted parasitics after detailed routing.

2 Scan order by clock leaf
==========================

The stitch orders each top chain by location before the tree exists. After
the tree, every scan link that took hold cells in the layout-7 trial joined
two leaves (3,957 links), and no link within one leaf took any. The tree
stage now walks each chain's top flops leaf by leaf, nearest leaf first and
nearest flop first within a leaf, keeping each chain's members, its
partition segments and its synchronizer pairs
(``flow/scripts/scan_leaf_order.tcl``). It rewrites the chain report, and
the own scan check shifts all 9 chains through their reported lengths.

The table compares the tree stage on the same stitched database, without
and with the new order.

=====================  ===========  ===========
Tree stage, SS         Stitch order Leaf order
=====================  ===========  ===========
Leaf crossings         6,172        778
Hold cells             6,881        3,261
Instances              57,304       53,658
Setup WNS / TNS (ps)   -65.9 / -86  -65.9 / -92
Hold WNS FF (ps)       +6.7         +5.7
=====================  ===========  ===========

The channel between the east banks and the codec held 1,393 hold cells
after global routing in the layout-7 trial, and 127 after this tree stage.

3 Bank fill check
=================

The codec's gate-level runs after an ECO round had failed from the second
random start (the finding of layout-7). The check in the bank's fill unit
fired 1.363 ns in, at the second clock edge, while ``core_rst_n`` was still
low. The reset synchronizers have no reset of their own, so from random
values the synchronized reset read high at the first edge and low at the
second. The check had armed on that first high reading, while the top's
fill channel register, not yet in reset, passed the codec's random
``fill_valid`` to bank 0. The check now arms once reset has read high at two
edges running. Its synthesis branch is unchanged, and synthesis gives the
same bank and top netlists.

==============================================  ============  ===========
Random starts failing the check                 Before        After
==============================================  ============  ===========
RTL codec, first 20 ns, starts 1 to 2,000       126           0
Codec netlist with the ECO round, 300 starts    13            0 of 200
Codec netlist without the round, 300 starts     19            not run
Sign-off gatesim on the ECO round's netlist     10 of 20      20 of 20
==============================================  ============  ===========

The fixed check still fails every test when the fill load's wake term is
removed. Silicon can see the same stray part in the first two edges, which
the interface allows, but a fill writes only in the miss controller's
fill-wait state, which is held in reset.

4 Top results
=============

Each stage's figures are given below.

==================  =================  ============  ========  ==========  ========
Stage               WNS / TNS (ps)     Hold (ps)     Overflow  Hold cells  Markers
==================  =================  ============  ========  ==========  ========
placement           -107.8 / -5,341    +11.8         none      0           none
clock tree, repair  -65.9 / -92        +5.7 FF       none      3,261       none
global route, hold  -82.8 / -555       +0.9 FF       0         3,674       none
detailed route      -93.8 / -26,772    -30.0 FF      0         3,674       20
==================  =================  ============  ========  ==========  ========

.. image:: images/grumium_cfc_grt_8.png
   :width: 100%

The stages took 7.4, 8.3, 12.1 and 118.7 minutes. The detailed route's eleven
passes left 40,301, 12,140, 11,349, 1,141, 354, 147, 73, 46, 25, 25 and 20
markers, at 24.6 GB. Layout-6 had stopped after four passes at 17,763, 85%
of them in the codec channel; this route leaves one marker there. Of the 20,
13 lie at the crossing of the column and row channels at x 233 um and 6 in
the west region at x 45 to 48 um, and 7 are shorts.

The final database holds 45,824 cells (11.43% SLVT) at 83.20% utilization
with the partitions counted as macros, channels of at most 11.976 um. The
flow's figures on its extraction are given below for each corner.

========  ================  ===============  =======================  ==========
Corner    Setup (ps)        Hold (ps)        Register clock (ps)      Clock slew
========  ================  ===============  =======================  ==========
SS        -93.8 / -26,772   -8.1 / -9        641.6 to 763.0           152.5 ps
TT        -35.2             -11.2 / -44      490.7 to 578.3           131.7 ps
FF        -4.5              -30.0 / -683     399.4 to 470.7           130.5 ps
========  ================  ===============  =======================  ==========

The worst setup paths run from u_bank1, the far bank, into u_port0's slot
data, and from host0_rsp_ready to host0_req_ready. The second gate of that
feedthrough stands 86 um inside at u_port0's registers, so the path runs
172 um of wire against 154 ps. The worst hold endpoints are the index
SRAM's write data from u_miss at FF.

5 Sign-off run
==============

The top was run whole with ``signoff run --record`` on its final database,
and both partitions again on their layout-7 databases, because the bank's
RTL file had changed.

============  =====================================================================
Level         Verdict
============  =====================================================================
cfc_bank      SIGNOFF OPEN, 25 passed; open: slack, electrical (as layout-7)
cfc_codec     SIGNOFF OPEN, 25 passed; open: slack, electrical (as layout-7)
grumium_cfc   SIGNOFF OPEN, 22 passed; open: routing, drc, lvs, slack, clocks,
              electrical, levels
============  =====================================================================

Equiv, rtl and ir, which failed in layout-6, now pass, and so do gatesim,
mutants, power and the constraint checks. A first top run was stopped once
equiv, ir and rtl had reported, because their pending rows no longer applied
and failed as such; the rows were removed and the run repeated. The open
items, each a row of ``signoff/pending``:

=====================  ===========================================================
Check                  Figure and cause
=====================  ===========================================================
slack                  setup -93.8 ps at SS (928 endpoints), u_bank1 to u_port0's
                       slot data; output setup -90.7 ps, the host ready
                       feedthrough; hold -30.0 ps at FF on 289 endpoints, the
                       index SRAM's write data from u_miss
electrical             slew up to 577 ps at SS on 883 pins, capacitance up to
                       32.9 fF on 15 drivers: x1 port registers and gates on 85
                       to 100 um wires, with no slew repair after global routing
routing, lvs           the route's 20 markers, 7 shorts (6 traced in the GDS)
drc                    M4.S.2, 2 markers in the west region; 247 of 1,232
                       windows checked
clocks                 clock pin slew 123.8 ps at TT on 43 pins (limit 60 ps),
                       port-register skew 68.4 ps at SS on 5 registers
levels                 both partitions OPEN
=====================  ===========================================================

The project's own checks on the final databases give the figures below.

=====================  ==========================================  ==========
Check                  Figure                                      Verdict
=====================  ==========================================  ==========
scan shift, top        9 of 9 chains shift                         pass
layout figures, top    83.20% utilization, 11.43% SLVT, channels   pass
                       at most 11.976 um
flat timing, func SS   setup -110.1 ps, hold -8.1 ps, skew         fail
                       121.5 ps
flat timing, func TT   setup -35.2 ps, hold -11.2 ps, skew 97.2 ps  fail
flat timing, func FF   setup -4.5 ps, hold -30.0 ps, skew 81.5 ps  fail
flat timing, shift     28,974 clock pins behind clock gates have   fail
                       no arrival in OpenSTA
idle power             7.720 mW against 55.449 mW, 13.92%          pass
                       (layout-6: 14.10%)
static drop, summed    VDD 1.503%, VSS 1.327% (top 1.249%; limit   pass
                       2.5%; layout-6: 12.33%)
=====================  ==========================================  ==========

The idle-power check was run on its damaged input, the final netlists with
every unit's root gate held open, and failed as it must: 27.76% against the
14% limit (``make own-power-fails``). Until this run it had read only placed
netlists, where that input gave 7.1%. The own scan and layout checks on the
partitions pass again. On the same codec database the layout check now
counts 26,979 cells and 2.59% SLVT, where layout-7's record gives 26,993 and
2.70%; the difference was not traced.

.. image:: images/grumium_cfc_final_8.png
   :width: 100%

6 Open
======

- The route's 20 markers. A reroute of the marked nets alone, with their
  wires removed and the global router in incremental mode, restarted the
  detailed route of the whole top and was stopped.
- Slew repair after global routing at the top. The stage now runs it with a
  20% margin: in a scratch run on this route's global-route database it
  found 295 slew and 16 capacitance misses and cleared them with 346
  buffers and 48 resized cells, at -82.8 ps setup (TNS -511 ps, was -555 ps)
  and +0.3 ps hold. The top was not routed with it.
- Hold at the index SRAM's inputs and setup from the far banks into the
  ports.
- The host ready feedthrough, whose gate the placer keeps beside u_port0.
- The partitions with the scan order by leaf, which their tree stage now
  uses: in scratch runs the bank went from 3,124 to 436 leaf crossings and
  from 25,397 to 22,165 instances, and the codec from 2,272 to 327 and from
  28,362 to 27,632, at equal setup slack, and the own scan check shifted
  every chain of both. The partitions were not rebuilt.
