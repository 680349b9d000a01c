.. ----------------------------------------------------------------------------
.. fourteenth_layout.rst
.. Every level rebuilt; the bank signed off, the top to global routing
.. ----------------------------------------------------------------------------

=====================================================================
Run layout-20: the bank signed off, the top rebuilt on new RTL
=====================================================================

1 What was run
==============

Run layout-20 built every level from synthesis in the main build folder, on
a machine where no earlier result was kept. Timing is at SS with 5% OCV and
3% setup uncertainty, on propagated clocks from the tree on.

=========  ===========  ======================================================  =======
Level      Stage        Inputs                                                  Threads
=========  ===========  ======================================================  =======
cfc_bank   sign-off     RTL of commit 804e8fb, flow of commit f1c4a64 (leaf     6
                        split of commit c9c1738, ECO slew repeaters)
cfc_codec  sign-off     RTL and flow as for the bank (one ECO round)            8
top        see 4        RTL of commit 5f17636 (board channel reset, reset       12
                        copies, one-hot response head, ready gate), flow of
                        commit 7c29c3e (input hold margin, leaf split)
=========  ===========  ======================================================  =======

The bank's and the codec's RTL did not change, and neither did their flow
ahead of the ECO stage except the leaf split, which splits the same bank
leaves as before (10 nets into 26, no driver moved).

2 Run layout-20: the bank
=========================

The bank's placement, tree and route repeat those of layout-17: the route
ended with no marker, and the ECO stage's first extraction read the same
-9.5 ps of setup and -3.6 ps of hold.

Sign-off of layout-17 had found the queue input breq_wdata[146] at 322 ps of
slew (limit 320 ps) on eight D pins, where the flow's own extraction of the
same net reads 282 ps. The ECO round now first adds a repeater on every net
with a load within ECO_SLEW_MARGIN_PCT of the slew limit on the flow's
extraction, halfway between the driver and the loads over half the farthest
load's distance away. A first attempt at 5% found no net and was stopped in
its first round. At 15% (over 272 ps: 30 loads on 13 nets) the round placed
13 repeaters, two of them on queue input nets with eight loads each:

.. code-block:: text

   Repeater eco_slew_3 at (73.1, 27.8) um for 8 of 8 loads of net8050
   Repeater eco_slew_8 at (61.1, 30.7) um for 8 of 8 loads of net8037
   ECO round 1: 90 cells new or resized, 173 nets on them routed again

===========  =============  ============
Step         Setup WNS      Hold WNS
             (ps)           (ps)
===========  =============  ============
routed       -9.5           -3.6
round 1      +9.0           +1.0
===========  =============  ============

No second round ran. The first sign-off run failed only on two checks that
compare with files: goals found nothing under the die-area row of
``signoff/pending`` (the locked goal is now 17,060.24 um2, which the frozen
outline of 17,060.233 um2 meets), and record compared with layout-17's
figures. With the row removed, the run with ``--record`` reads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS cfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  ================
Figure                                 layout-17         layout-20
=====================================  ================  ================
setup WNS at SS (sign-off)             -9.3 ps           +9.0 ps
hold WNS (sign-off)                    +4.2 ps           +1.2 ps
worst data slew at SS (320 ps)         322.0 ps          within limit
own scan check                         8 of 8 chains     8 of 8 chains
SLVT share (own check)                 4.22%             4.21%
utilization (own check)                52.99%            53.00%
=====================================  ================  ================

.. image:: images/cfc_bank_final_20.png
   :width: 100%

The flow's final corner timing reads +0.9 ps at SS where the ECO stage and
sign-off read +9.0 ps; the corner script's port budgets are taken from
another reference register.

3 Run layout-20: the codec
==========================

The codec's route ended with no marker. Its ECO round took setup from
-7.2 to +5.8 ps and hold from -0.8 to +3.0 ps on the flow's extraction
(20 cells new or resized).

Sign-off (``signoff run signoff/cfc_codec.toml``) is SIGNOFF PASS with 29
checks passed, setup +5.9 ps and hold +3.0 ps, the figures recorded for
layout-11, so the record check passes too. The flow's own corner timing
reads -14.7 ps at SS on the same database, for the reason given for the
bank. The own scan check shifts all 8 chains, and the own layout check reads
54.65% utilization and 3.94% SLVT. Its global-route stage took 84 minutes on
8 threads.

4 Run layout-20: the top
========================

The top ran on the layout-20 partitions' views after five RTL changes
since layout-19, each with the top testbench's runs passing:

- cfc_dram's dram_rd_req_valid, dram_wr_valid and dram_rd_data_ready take
  the synchronizer's output beside the distributed reset, so they are low at
  the fourth core_clk edge of a core reset. Before the change the core_reset
  run's new check read dram_rd_data_ready high at that edge in 131 of 131
  resets, a held read request in 19 and a held write beat in 14.
- The ports' slot wait gates and the heads' next state reset on each port's
  own reset copy, and the crossbar's decision gate on a copy of its own. On
  the first placement the distributed reset still reached that gate through
  head_valid_next; on the last no path from it reaches a gate enable.
- The response id and data follow a one-hot head register alone (rsp_write
  keeps the done flag, since the four-state reset simulation found it
  unknown after reset without it).
- The request ready gate is a module of its own. With only its nets kept,
  synthesis had built AND3, OR3 and AND2 on the path from rsp_ready, which
  the placed top read at -80.8 ps; it is now one AO21.

Each change was placed before the next, and the placed WNS moved between
-119.5 and -3.9 ps with the placement. The last placement reads -3.9 ps
(dram_wr_ready into u_dram.clear_left).

The tree stage read -36.6 ps of setup and +8.0 ps of hold at FF, and split
77 leaves into 100 buffers, none of them behind a moved driver. Its spread
across the levels reads 120.9 ps (partition clock pins 391.4 to 396.1 ps).
At global routing the registers behind the board inputs (554) took 20 ps
more hold margin:

.. code-block:: text

   Hold, round 1, read back: WNS -56.7 ps, TNS -27536.2 ps, slow WNS -21.6 ps
   Hold, round 2, read back: WNS -38.9 ps, TNS -1129.7 ps, slow WNS -5.1 ps

===================================  ==============  ==============
Figure                               layout-19       layout-20
===================================  ==============  ==============
global routing, setup WNS (ps)       -23.3           -31.7
global routing, setup TNS (ps)       -205.7          -94.7
global routing, hold WNS at FF (ps)  +6.9            +3.4
overflow                             0               0
hold cells                           3,168           5,485
instances                            57,665          59,675
===================================  ==============  ==============

The worst paths at global routing are the board inputs and one host input:

.. code-block:: text

   -31.70 dram_wr_ready _52888_
   -11.40 host1_rsp_ready u_xbar.head_grant[0]$_SDFFCE_PP0P_
   -10.05 dram_wr_ready u_dram.job_state[1]$_SDFFE_PP0P_
    -8.71 dram_rd_req_ready u_dram.pend_tag[2]$_DFFE_PP_
    -3.89 u_chan_bank2_miss.ctrl_out$_SDFF_PP0_ u_miss.u_gate.u_icg

dram_wr_ready reaches the enable of u_dram's write-register clock gate,
whose clock arrives ahead of its registers; a skid entry in the write
register would take the pin off that enable, an RTL change not made.

.. image:: images/grumium_cfc_grt_20.png
   :width: 100%

The detailed route started on 12 threads. Its first pass left 42,590
markers (layout-19: 36,481), and the route had not ended when this
revision was recorded, so the top of this revision has no routed database,
no sign-off run and no own checks. The hold cells rose by 2,317 with the
input hold margin, which the route and the routed hold figures must still
judge.

5 The 1.15 GHz bank
===================

``make rev1150-bank`` ran on the layout-20 bank. Its first round resized 2
cells, swapped 38 to SLVT and added 2, 42 cells in all (0.19% of 21,916,
limit 5%), and took setup at 869.6 ps from -28.4 to +5.5 ps on its own
extraction, with hold +3.9 ps at FF; the second round found timing met and
changed nothing. Its sign-off run (``signoff/cfc_bank_1150.toml``) read 27
checks passed and failed three:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.044839 ns (at most 0.04348), u_queue.entry_wdata[6][151]$_DFFE_PP_/CLK at 0.3693, mean 0.3245; 1 of 3662 port registers over
   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 17060 (at most 17060)
   ERROR record       0 of 1 items passed

The revision's own limits file still held the old die-area goal, which now
follows the locked 17,060.24 um2. Port-register skew at 869.6 ps is limited
to 43.5 ps, and one queue register stands 44.8 ps after the mean; the round
has no step for it yet. The record has no row for this configuration. The
run was not repeated.
