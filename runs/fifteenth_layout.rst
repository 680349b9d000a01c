.. ----------------------------------------------------------------------------
.. fifteenth_layout.rst
.. The layout-20 top routed and signed off, the layout-21 top placed
.. ----------------------------------------------------------------------------

=====================================================================
Runs layout-20 and layout-21: the routed top and the board channel
=====================================================================

1 What was run
==============

The layout-20 top of ``runs/fourteenth_layout.rst`` (RTL of commit 5f17636,
flow of commit 7c29c3e) was taken from its global route through detailed
routing, the final stage, timing and GDS in the main build folder, and then
through the whole sign-off run. Run layout-21 built a second top from
synthesis on the RTL of commit cfafd1a, whose board channel registers load
only while empty, in a second build folder that holds copies of the layout-20
partitions, and stopped at global routing. Timing is at SS with 5% OCV and 3%
setup uncertainty, on propagated clocks from the tree on.

=========  ===============  ==================================================  =======
Run        Stages           Inputs                                              Threads
=========  ===============  ==================================================  =======
layout-20  route to GDS,    RTL of commit 5f17636, flow of commit 7c29c3e,       12
           sign-off         layout-20 bank and codec
layout-21  synthesis to     RTL of commit cfafd1a, flow as layout-20,            4
           global routing   layout-20 bank and codec
=========  ===============  ==================================================  =======

2 The layout-20 top
===================

The detailed route took 127 minutes on 12 threads and ended with no marker
(42,590 after its first pass, 1,368 after its fourth). The flow's own
timing on the final database reads:

=======================  ========  ========  ========
Figure                   SS        TT        FF
=======================  ========  ========  ========
setup WNS (ps)           -54.2     +56.7     +59.7
setup TNS (ps)           -5,102.7  0         0
hold WNS (ps)            +8.8      -13.8     -28.4
clock spread (ps)        150.7     114.7     100.5
worst clock slew (ps)    209.8     200.5     197.5
=======================  ========  ========  ========

At SS the partitions' clock pins arrive in two groups, as in layout-12:
u_bank0 and u_bank2 at 442 ps, u_bank1, u_bank3 and u_codec at 500 to
502 ps. The tree had set them within 13 ps of each other on its estimates,
so the detailed route adds about 59 ps to the branch of the east partitions.
The worst clock slew stands at the input of the tree builder's wire
repeater wire35473 on that branch.

The sign-off run (``signoff/grumium_cfc.toml``, on commit 95fc974) took
about 45 minutes on 10 cores and ends SIGNOFF FAIL with 26 checks passed,
drc, lvs, routing, ir, gatesim and equiv among them. It is open on slack,
clocks and electrical, and record fails because the recorded top figures
are layout-12's (cell area 8,229.5 against 7,588 um2, setup -66.5 against
-117.0 ps, wire length 1.545 against 1.371 m); the run was not repeated
with ``--record``. The open checks read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 405 pins over; worst _31728_/A 0.5398 ns (at most 0.32)
           fail slew/func/FF: 288 pins over; worst _31728_/A 0.5763 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.066543 ns (at least 0), dram_rd_data[203] to
                u_dram.idx_rsp_entry[11]$_DFFE_PP_/D; 393 of 23680 endpoints miss, by 10.37 ns in all
           fail hold/func/TT: -0.013833 ns (at least 0), u_index.rsp_slot[4]$_DFFE_PP_/QN to
                u_miss.old_slot[4]$_DFFE_PP_/D; 4 of 23633 endpoints miss
           fail hold/func/FF: -0.028377 ns (at least 0), same path; 76 of 23633 endpoints miss

   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.054776 ns (at most 0.04545),
                u_chan_bank3_req.ctrl_out[1]$_SDFF_PP0_/CLK; 2 of 5690 port registers over
           fail slew/func/TT: 72.708 ps (at most 60), u_port0.slot_write[6]$_DFFE_PP_/CLK;
                5 of 9809 pins over

The shift mode reads the same slew and hold figures. The leaf split that
now takes leaves behind wire repeaters took the clock pins over the limit
from layout-19's 27 (117.3 ps) to 5 (72.7 ps), and the port-register skew
from 104.3 ps to 54.8 ps. Gatesim passed on the netlist with the request
ready gate as its own module. The checks that had
ended when this record was written are listed in section 4.

Against layout-19's top (setup -73.1 ps, hold -14.3 ps at FF, 106 pins
over the slew limit at SS), setup is 6.6 ps better, and hold and slew are
worse. The worst slew is at the inputs of the synthesized cells _31728_ and
_31729_, and the worst hold path runs between two top registers,
u_index.rsp_slot into u_miss.old_slot. Neither cause was traced further in
this run.

.. image:: images/grumium_cfc_final_20.png
   :width: 100%

3 The layout-21 top
===================

The board channel's request and write registers now load only while their
valid is low, so dram_wr_ready and dram_rd_req_ready reach only the valid
flags and the writeback job's acceptance. From synthesis to global routing
the top took 26 minutes on 4 threads.

=====================  =================  =================
Figure                 layout-20          layout-21
=====================  =================  =================
placed setup WNS       -3.9 ps            -70.6 ps
tree setup WNS         -36.6 ps           +9.2 ps
tree spread at SS      120.9 ps           134.5 ps
global route setup     -31.7 ps           -6.5 ps
global route TNS       -94.7 ps           -12.8 ps
global route hold FF   +3.4 ps            -5.3 ps
hold cells             5,485              4,198
instances              59,675             58,526
overflow               0                  0
=====================  =================  =================

The hold figure includes the project's 20 ps of extra input hold margin on
the registers behind the board inputs, so the one endpoint under zero,
dram_rd_data[103] into u_chan_codec_stage, has about 15 ps of slack at the
sign-off margin. The worst setup paths at global routing are host1_req_addr[7]
into u_port1.slot_from (-6.5 ps), board read data into u_dram's index
response entry (-3.2 ps) and host0_rsp_ready into a response clock gate
(-2.3 ps). No board ready pin is among them.

.. image:: images/grumium_cfc_grt_21.png
   :width: 100%

The layout-21 top has no detailed route, no sign-off run and no own checks.
Its tree spread (134.5 ps, limit 100 ps) is wider than layout-20's, with the
partitions' clock pins between 364.7 ps (u_bank3) and 414.3 ps (u_bank2).

4 Open
======

- The east partitions' clock pins arrive about 59 ps later after detailed
  routing than the tree's estimate, in layout-12, layout-19 and layout-20
  alike. The pins must be balanced on routed delays, or the branch to them
  routed on the layer that the tree builder assumes.
- Slew at the top is over the limit on 405 pins at SS. Repair on the routed
  top stalled the route in layout-13; the repair must move ahead of the
  detailed route.
- The project's own checks (scan, layout, flat timing, idle power, IR) were
  not run on the layout-20 top, so their figures in the README stay those
  of layout-19.
- The layout-21 top must be routed and signed off.
