.. ----------------------------------------------------------------------------
.. margin_869.rst
.. Func-mode margin of the final databases at 869.6 ps
.. ----------------------------------------------------------------------------

=====================================================================
Margin at 869.6 ps on the final databases
=====================================================================

1 What was run
==============

The final databases of every level were timed in func mode at the ECO
revision's core period of 869.6 ps (1.15 GHz), to size the timing ECO
against its limit of 5% of each level's standard-cell instances (Grumium-CFC
Specification, section 2). The partitions are those of run layout-11 (flow of
commit 6da315c), the top that of run layout-12 (flow of commit 0ef9ca2, on
the layout-11 partitions' routed views). Nothing was rebuilt. Each level's
database is read with the SPEF that its timing stage extracted.

The targets are ``make bank-margin``, ``codec-margin`` and ``top-margin``
(``flow/scripts/margin.tcl``), one OpenROAD session a corner on 4 threads,
SS and FF. The session reads the database and the corner's SPEF, then the
level's func SDC with ``core_period`` at 869.6, propagated clocks and
scan_en held low. The SDC is read after the SPEF, as sign-off reads it, so
that the port budgets take their reference register on extracted
parasitics. ``TOP_FINAL_DIR`` names the top's final folder (the top's
build folder by default). The top was run on a copy of the layout-12 final
folder, which also received the top's reports and logs.

Each report (``reports/6_final_margin_869_<corner>.txt`` beside the
database) gives WNS and TNS, the failing endpoints with their slack and
startpoint, and the standard cells on the worst path of each failing
endpoint. The launch clock's tree, the SRAMs and the partition instances
are not counted. The endpoints' slacks must add up to the session's TNS,
or the session stops.

The script was checked at 909.0 ps in a scratch copy, with only the
period changed. It read bank setup +5.3 ps and codec +5.9 ps at SS, and
codec hold +3.0 ps at FF, as sign-off read them in run layout-11. It read
the top at -117.0 ps at SS on 1,828 endpoints, which are sign-off's
1,735 register and partition-pin endpoints of run layout-12 plus its 93
output ports.

2 Port budgets
==============

In every level's func SDC each core_clk port budget is a share of
``core_period``. The check wrote the session's constraints back and
tabulated every port delay by clock and value at 909.0 and 869.6 ps. The
shares are given below.

===========  ====================================  ======  ========  ========
Level        Ports                                 Share   909.0 ps  869.6 ps
===========  ====================================  ======  ========  ========
cfc_bank     inputs and outputs, max               70%     636.30    608.72
cfc_bank     inputs, min                           3%      27.27     26.09
cfc_codec    inputs and outputs, max               70%     636.30    608.72
cfc_codec    inputs, min                           3%      27.27     26.09
grumium_cfc  host ports, max                       40%     363.60    347.84
grumium_cfc  dram and scan of chains 0 to 7, max   50%     454.50    434.80
===========  ====================================  ======  ========  ========

Output minimum delays are 0 at every level, as are the top's input minimum
delays. The partitions' core_rst_n takes 70% of the period as well, and
every level bounds core_rst_n to one core period with a max delay. The
setup uncertainty follows the period too (27.3 ps to 26.1 ps). The APB
ports keep 4 ns and scan chain 8 keeps 5 ns, both on apb_clk, which the ECO
leaves at 100 MHz. So the port budgets scale with the period at every
level. Note that the top's func SDC gives scan ports of chains 0 to 7 50%
of the core period. The Specification's section 8.2 lists the scan ports at
40% of 10 ns, the shift-mode figure.

3 Results
=========

The table gives each level's setup at SS and hold at FF at 869.6 ps. Path
cells are the distinct standard cells on the worst path of every failing
endpoint, and their share is taken of the level's standard cells (fill,
decap and taps left out).

===========  =========  ==========  =========  ==========  ======  ========  =========
Level        Setup WNS  Setup TNS   Failing    Path        Share   Hold WNS  Hold
             SS (ps)    SS (ps)     endpoints  cells               FF (ps)   failing
===========  =========  ==========  =========  ==========  ======  ========  =========
cfc_bank     -23.6      -129.0      18         96          0.44%   +5.1      0
cfc_codec    -25.6      -140.3      26         129         0.48%   +3.0      0
grumium_cfc  -155.2     -144,202.6  3,202      9,312       20.27%  -22.5     102
===========  =========  ==========  =========  ==========  ======  ========  =========

The level counts are 22,026 cells at the bank, 26,701 at the codec and
45,946 at the top. The same databases read as follows at SS at both
periods (setup WNS and failing endpoints).

===========  ==================  ==================
Level        909.0 ps            869.6 ps
===========  ==================  ==================
cfc_bank     +5.3 ps, 0          -23.6 ps, 18
cfc_codec    +5.9 ps, 0          -25.6 ps, 26
grumium_cfc  -117.0 ps, 1,828    -155.2 ps, 3,202
===========  ==================  ==================

The other checks at each corner are brief. Setup at FF passes at every
level (bank +65.8 ps, codec +75.4 ps, top +63.6 ps). Hold at SS passes at
both partitions (+21.5 ps, +25.6 ps). The top reads -1.9 ps at SS on 2
endpoints (-3.4 ps TNS, 6 path cells), as at 909.0 ps. The top's hold at FF
is layout-12's sign-off figure unchanged (-22.5 ps on 102 endpoints, worst
on the index SRAM's write data from u_miss), with 235 path cells (0.51%).

Taking up to 20 failing paths an endpoint in place of the worst adds few
cells. The bank goes to 107 and the codec to 140, the top's setup to 9,690
(21.09%) and its FF hold to 246.

4 Failing paths
===============

The bank fails on the data SRAMs' write data (wd_in, 10 endpoints, worst
-23.6 ps), launched by two unnamed flops (_26006_ and _26007_), and on the
queue's write data and byte enables from breq_wdata and breq_be (8
endpoints, worst -5.3 ps).

The codec fails on u_decomp.u_align.shifted[474] and [473] from
u_decomp.decode_delta_select[47] (-25.6 ps and -24.3 ps), on the fill
SRAMs' write data from u_decomp.request_buf (18 endpoints, all but one on
the odd SRAM, worst -9.4 ps), on fill staging beat_data from stage_data (5
endpoints, worst -4.7 ps) and on one scan input (scan_in[5] into
u_decomp.decode_bank[1], -0.3 ps).

At the top, 2,904 registers and partition pins and 298 outputs fail.
The worst path stays layout-12's, u_port0.head_valid into
u_chan_bank3_req.data_out[311] (-155.2 ps). Most failing endpoints are
the ports' response slots, u_port1 (1,266) and u_port0 (1,095), reached
from the banks' responses (u_bank1/brsp_valid starts 1,207 of them,
u_bank3/brsp_tag 775), and 196 endpoints start at dram_wr_ready. The
failing outputs are host0_rsp_rdata (105) and host1_rsp_rdata (181),
host1_rsp_id (8), host1_rsp_write, host1_rsp_valid and both req_ready
ports (worst host0_req_ready, -61.6 ps).

5 Open
======

- The top's setup at 869.6 ps needs 9,312 cells on its failing paths,
  about four times the 2,297 (5%) that the ECO may touch. Sizing alone on
  the layout-12 top cannot close 1.15 GHz. Both partitions fit the limit
  (under 0.5% each).
- Only the worst path of each failing endpoint is counted. The cells that
  an ECO would really change are not known until it is run.
- The typical corner, shift mode, slew and load, and the flat timing
  across levels were not measured at 869.6 ps. The top reads the
  partitions' views as written at 909.0 ps.
