.. ----------------------------------------------------------------------------
.. first_placement.rst
.. First synthesis and placement of every level
.. ----------------------------------------------------------------------------

===================================
Run place-1: first full-size netlist
===================================

1 What was run
==============

Every level was synthesized from the full RTL (LANES = 8) with ORFS and
taken through the project's floorplan, power-grid, scan-swap and placement
stages (``make bank-place codec-place top-place``). The partitions' abstract
LEF and Liberty views were written from their placed databases, one corner a
session, and the top read them. Placed timing is at SS with 5% OCV, 3% setup
uncertainty and ideal clocks. The RTL is that of commit b867640 (the bank with
its tag-row fix), the flow that of commit fd99dbd.

2 Cell counts
=============

The counts of the first synthesis are given below against the planned sizes
of the specification. Flops are all scan flops after the swap.

===========  ========  =============  =======  ===========================
Level        Planned   Synthesized    Flops    Placed instances (with taps
                                               and repair buffers)
===========  ========  =============  =======  ===========================
cfc_bank     19,000    14,828         3,722    20,254
cfc_codec    22,000    22,935         3,764    27,588
grumium_cfc  12,000    34,675         8,942    54,986
===========  ========  =============  =======  ===========================

The codec lies within 5% of its plan at LANES = 8, the larger of the two
accepted values, so LANES stays at 8. The bank is 22% under its plan because
the queue, tag path and data path need no more. The top is nearly three times
its plan: each port's eight response slots (8 x 265 bits) with a write select
from the four banks take about 10,000 cells a port. It stays under 1.5 times
the specification's ceiling of 24,000 cells that the size check allows for
the synthesized netlist, but the planned top size of 12,000 is wrong and is
listed as open. The design has 72,438 unique and 117,043 placed
synthesized cells against the specification's 53,000 and 110,000.

3 Outlines
==========

The outlines follow from the first synthesis at the specification's
utilizations, as the table shows.

===========  =====================  ====================  =============
Level        Die (um)               Core (um)             Utilization
===========  =====================  ====================  =============
cfc_bank     168.048 x 99.360       165.888 x 97.200      51.3% at the
                                                          floorplan
cfc_codec    89.424 x 210.720       87.264 x 208.440      53.8%
grumium_cfc  555.552 x 215.460      551.232 x 211.140     82.2% (macros
                                                          included)
===========  =====================  ====================  =============

3 Timing
========

The bank meets 0.909 ns at placement with 18.7 ps to spare, and the codec is
4.2 ps short on one writeback data output. At 869.6 ps the budgeted paths
measured by ``make bank-paths codec-paths`` are listed below.

=====================================================  ==========
Path at 869.6 ps (ideal clocks)                        Slack (ps)
=====================================================  ==========
Tag SRAM through the compare into the way register     +334.3
Stream-pointer add and decode into the 72 copies       +337.9
Pointer copies through the selects and the shifter     +410.6
=====================================================  ==========

Both stream-pointer paths therefore stay under their 650 ps budget with at
least 160 ps left, and the tag path under its 490 ps budget. The skew share
of 40 ps is not in these figures, since the clocks are ideal.

The top misses by 210 ps. Its worst paths are these:

::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: host1_req_ready (output port clocked by core_clk)
                                755.45   data arrival time
                                545.40   data required time
                               -210.05   slack (VIOLATED)

  Endpoint: host0_req_ready (output port clocked by core_clk)   -84.95 slack (VIOLATED)
  Endpoint: u_chan_bank3_req.ctrl_out[1]                        -99.71 slack (VIOLATED)
  Endpoint: u_port1.reserved[3]                                 -87.36 slack (VIOLATED)

The raw core reset enters on the south edge and reaches the host ports'
ready outputs on the west edge through logic, 300 um away, and the channel
registers and the ports' slot counters take it the same way. Host ready also
follows host response ready in the same cycle, which leaves 20% of the period
between two west-edge pins. Both are RTL paths: the next run closes the ports
from the synchronized reset with a registered ready and gives the ports a
ninth response slot, so that the same-cycle reuse is no longer needed at full
throughput.

4 Not run
=========

Clock trees, routing, parasitic extraction and every sign-off check beyond
the early run were not run at this stage. Hold was not repaired.
