# Grumium-CFC

Grumium-CFC is a four-bank compressed-frame page cache for one board DRAM
channel of an emulator compute chip. Two host ports of 256 bits reach four
banks of 128 frames through a crossbar. A frame missing from the cache is read
compressed from board DRAM, expanded by the codec at eight 64-bit lanes a
cycle and written into its bank in two cycles, and a dirty victim is
compressed on its way back. The block is built in ASAP7 as a top level
(`grumium_cfc`) with two hardened partitions, the bank (`cfc_bank`, placed
four times) and the codec (`cfc_codec`), at a core clock of 1.10 GHz, with
1.15 GHz planned by timing ECO.

![Top level after detailed routing, run layout-20 (route ended clean)](runs/images/grumium_cfc_final_20.png)

The design is **not signed off**. Every level of this revision was rebuilt
from synthesis as run layout-20 (`runs/fourteenth_layout.rst`). The bank
(flow of commit f1c4a64) is **SIGNOFF PASS** with 28 checks passed, setup
+9.0 ps and hold +1.2 ps: its ECO round puts a repeater on each net whose
load stands within 15% of the slew limit, which took the queue input net
that layout-17 had left at 322 ps of slew (limit 320 ps) under the limit.
The codec (same flow) is **SIGNOFF PASS** with 29 checks passed, setup
+5.9 ps and hold +3.0 ps, the figures of layout-11 again. The layout-20
top on these partitions (RTL of commit 5f17636) is routed with no marker
and its whole sign-off run is SIGNOFF FAIL with 26 checks passed, drc
and lvs among them (`runs/fifteenth_layout.rst`):
setup -66.5 ps at SS, hold -28.4 ps at FF and 405 pins over the slew limit
at SS, with its figures in `signoff/pending`. The layout-21 top, on the RTL
of commit cfafd1a whose board channel registers load only while empty,
reached global routing with setup -6.5 ps and no overflow, and has no
detailed route yet.

Since layout-19 the top's RTL has changed as follows, each change with the
top testbench's runs passing and, where it is cycle-equivalent, described in
the Grumium-CFC Design Review, section 4. The board channel's
dram_rd_req_valid, dram_wr_valid and dram_rd_data_ready take the
synchronized reset, so they are low when sampled at the fourth core_clk
edge of a core reset, as req_ready and rsp_valid are (before, the core_reset
run found dram_rd_data_ready high at that edge in 131 of 131 resets). The
ports' slot wait gates and the heads' next state reset on each port's own
reset copy and the crossbar's decision gate on a copy of its own, so that no
path runs from the distributed reset into a clock gate's enable. The
response fields follow a one-hot head register, and the request ready gate
is a module of its own that synthesis maps as one AO21. The top testbench
measures the fill figures at the SRAM models' write pins. The locked bank
die-area goal is now 17,060.24 um2, which the frozen outline meets. Since
layout-20 the board channel's read-request and write registers load only
while empty, so that no board ready pin reaches a wide load enable, and a
request or write beat follows the one before no earlier than the second
cycle after its handshake (Grumium-CFC Interface, section 3), which the
board model checks.

| Level | Die (W x H, um) | Core (W x H, um) |
|---|---|---|
| `cfc_bank` | 168.048 x 101.520 | 165.888 x 99.360 |
| `cfc_codec` | 87.696 x 215.040 | 85.536 x 212.760 |
| `grumium_cfc` | 552.096 x 219.780 | 547.776 x 215.460 |

## Targets and results

The table gives each target of the specification against the figure last
measured and the run that made it. The bench figures come from the sign-off
bench check on this revision (commit 5f17636), the placed figures from run
place-5 (`runs/second_placement.rst`), the partitions' layout figures from
run layout-20 (`runs/fourteenth_layout.rst`, flow of commit f1c4a64), the
top's final figures from runs layout-20 (`runs/fifteenth_layout.rst`, RTL
of commit 5f17636), layout-19 (`runs/thirteenth_layout.rst`, RTL of commit
fc7e960) and layout-12 (`runs/tenth_layout.rst`), and its global-route
figures from run layout-21 (RTL of commit cfafd1a).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base, placed WNS at SS with OCV | 0.909 ns | bank +23.1 ps, codec +76.6 ps, top +21.5 ps | place-5 |
| Core clock, WNS at SS | 0.909 ns | final, sign-off: bank +9.0 ps (hold +1.2 ps), codec +5.9 ps (hold +3.0 ps); top of layout-20 -66.5 ps (hold -28.4 ps FF; -31.7 ps at global routing; layout-21 top at global routing -6.5 ps); top of layout-19 -73.1 ps (hold -14.3 ps FF; layout-12: -117.0 ps, hold -22.5 ps FF); flat across the levels on layout-19 -73.1 ps (hold -7.5 ps TT, -20.7 ps FF; layout-12: -125.8 ps) | layout-21, layout-20, layout-19, layout-12 |
| Clock skew across the hierarchy | 100 ps | 172.6 ps at SS, 140.2 ps at TT, 126.9 ps at FF, flat on the final netlists (own check); layout-12: 145.9, 124.6 and 114.1 ps | layout-19, layout-12 |
| Top channel width | 12 um | 11.664 um between columns, 11.976 um between bank rows (own layout check on the final top) | layout-19 |
| Tag path at 869.6 ps (placed, ideal clocks) | 490 ps of logic | slack +337 ps | place-5, `make bank-paths` |
| Stream-pointer paths at 869.6 ps | 650 ps each | slack +331 ps and +412 ps | place-5, `make codec-paths` |
| Hit throughput per port | 100% | 100% | bench test=workload |
| Hit latency | 10 cycles | 7 cycles | bench test=workload |
| Fill latency, staged frame to first bank write | 11 cycles | 9 cycles, counted from the write of the last board beat into fill staging to the first data SRAM write, at the SRAM pins | bench test=workload |
| Fill cycles per frame | 16/LANES, LANES 4 to 8 | 2 (LANES = 8), counted from a fill's first data SRAM write to its last | bench test=workload |
| Utilization, bank / codec | 52% / 54% | 53.00% / 54.65% final (own layout check) | layout-20 |
| SLVT share | 25% | bank 4.21%, codec 3.94% (layout-20), top 11.01% (layout-19) final (own layout check) | layout-20, layout-19 |
| Clock pin slew at TT | 60 ps | bank and codec met (sign-off clocks, layout-20; the bank's long leaves split, layout-16: 98.4 ps); top 117.3 ps on 27 of 9,798 pins, on a leaf cut off by the tree builder's wire repeater (layout-12: 77.2 ps on 28) | layout-20, layout-19 |
| Cells, bank / codec / top | planned 19,000 / 22,000 / 35,000 (size check at 1.5 times) | 15,802 / 22,826 / 35,973 synthesized (the top after the changes of commits 7dd7f4a and 68970b0); bank 21,911 (layout-17), codec 26,701 (layout-11), top 45,946 (layout-12) final | layout-17, layout-11, layout-12 |
| Slew and load, top | Liberty and SDC limits | 106 pins over the slew limit at SS at sign-off, none over the load limit (layout-19, slew repaired after the tree with a 30% margin); 1,055 and 11 at layout-12 | layout-19, layout-12 |
| Line and branch coverage | 90% each | top 98.8% / 98.8%, bank 99.2% / 99.2%, codec 100% / 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 at the top; passed at each partition | sign-off mutants |
| Idle power, summed IR drop | 14%, 2.5% | 7.32% (5.075 against 69.299 mW, own check on the final netlists of the layout-19 top with the layout-16 bank; 14.16% with the layout-11 bank at layout-12); summed drop 1.504% on VDD and 1.328% on VSS (own check, over the top's whole run in place) | layout-19, layout-12 |
| APB clock, ECO to 1.15 GHz | specification | not measured yet | none |

## Margin at 1.15 GHz

`make bank-margin`, `codec-margin` and `top-margin` time each level's final database in func mode at 869.6 ps, with the port budgets scaled (run record "Margin at 869.6 ps on the final databases"; partitions of run layout-11, top of run layout-12). The ECO may touch at most 5% of a level's standard cells, and the top's failing paths hold four times that.

| Level | Setup WNS / TNS at SS (ps) | Failing endpoints | Cells on failing paths | Hold WNS at FF (ps) |
|---|---|---|---|---|
| `cfc_bank` | -23.6 / -129.0 | 18 | 96 (0.44%) | +5.1 |
| `cfc_codec` | -25.6 / -140.3 | 26 | 129 (0.48%) | +3.0 |
| `grumium_cfc` | -155.2 / -144,202.6 | 3,202 | 9,312 (20.27%) | -22.5 (102 endpoints) |

## Status

Closed in earlier revisions:

- Specification, interface, integration notes and design review (`doc/`),
  with the planned cell counts and outlines replaced by those of synthesis.
- Protocol models of the miss messages and of the bank pipeline, each with a
  failing variant for every rule it showed to be needed (`make model`).
- RTL of every unit, the reference model, the self-checking top testbench
  (ten runs) and a unit bench of the codec, passing on the RTL and on the RTL
  as synthesis reads it, with line and branch coverage in CI.
- Constraints by mode for each level, and the flow through placement with a
  floorplan check that is seen to fail on a bad input. A stage is rebuilt when
  the content of its inputs changes.
- Placed timing at SS at every level (run place-5).
- The project's own checks (scan shift through every chain, four-state reset
  simulation, flat timing, layout figures, idle power, summed IR drop), each
  with a damaged input that must fail. The reset simulation runs in CI.
- Scan stitching by location, the clock tree with two-corner repair, global
  routing with no overflow at both partitions, and the bank detailed-routed
  with no marker left (eleven passes, 67 minutes on 8 threads; run layout-4,
  `runs/second_layout.rst`). The bank got one output register for
  each edge and a fill register loaded under an enable from registers alone.
- The top's grid no longer cuts M6 over the partitions (overflow before the
  tree 108, was 4,768), its channels are at most 12 um, its unit root gates
  stand at the channel crossing, and its hold cells fell from 11,297 to 6,344.

Closed in run layout-5 (`runs/third_layout.rst`):

- The bank routed clean in 12 passes and the codec in 28, and both reached
  their final database, GDS and views, with scan chains that shift and
  layout figures within their targets. Hold cells move to their loads after
  each hold repair, and the codec's SRAM clock leaves are balanced again on
  global-route parasitics.
- The top's global route ends with no overflow after a correction of the
  router's M6 capacity over the partitions. The ECO stage extracts in a
  session of its own; its repair rounds are off by default (`ECO_ROUNDS`).

Closed in run layout-6 (`runs/fourth_layout.rst`):

- RTL freeze. Each bank's victim beats pass a channel register ahead of the
  merge (the worst endpoint after the tree), and the bank's fill assertion
  waits for reset (the codec's gate-level runs now pass). A response channel
  register was tried and withdrawn, because the hit throughput fell to
  88.9%. The outlines are those given above.
- Whole sign-off runs on the frozen RTL: the bank SIGNOFF OPEN (24 passed;
  slack, clocks, electrical), the codec SIGNOFF OPEN (22 passed; routing,
  drc, lvs, slack, electrical), each open item in `signoff/pending`.
- The top from synthesis to its final database, GDS and a whole sign-off run
  (SIGNOFF FAIL, 19 passed, among them gate-level simulation, bench,
  coverage, mutants, crossings, structure, power and the constraint checks;
  its failures are rows of `signoff/pending`).
- Top flow fixes: the tree's partition leaves take core_clk nets only (one
  had hung on apb_clk's tree) and avoid long branches, the global route
  holds back M2 and M3 (first-pass markers 104,516 to 56,047), the top has an
  ECO stage for its routed figures, and its GDS carries the partitions' and
  SLVT cells' LEFs (two wrong streams before).
- The project's scan check reads the top's chain report (9 of 9 chains
  shift), and the flat timing check counts clock pins that have no arrival.
- Partition flow changes for the next rebuild, proven through placement:
  shift-mode minimum input delay in the flow's constraints, a buffer at every
  input port, pins clear of the M5 straps (a pin-clearance check finds the
  codec's 7 shorts on its old database and none on the new placements), bank
  pins spread over 55.8 um of each side and the codec's fill pins over its
  height, and split hold cells' nets named apart.

Closed in run layout-7 (`runs/fifth_layout.rst`):

- Both partitions rebuilt from synthesis with the partition flow changes of
  commit c50aa30, to GDS, views and whole sign-off runs. Routing, drc, lvs
  and clocks pass at both; the bank's own scan and layout checks pass.
- Placement holds the partitions' input buffers 4, 6 and 8 um in from their
  pins (the bank's east edge had 946 global-route overflows), and its first
  legalization lets cells leave the partitions (the top stopped there).
- The bank's side pins start at the core's foot (a pin below it stopped the
  detailed route), and the codec's fill pins are placed by connectivity (in
  bit order the codec did not route globally).
- The ECO stage runs one repair round at the bank and routes the block
  again in it (the bank's route left three shorts at a data SRAM's pins,
  which an incremental reroute could not reach).
- The top's scan chains link the partitions in the RTL, so that no partition
  pin changes after synthesis (sign-off's equiv found 40 of them).
- The top's grid reaches the row channels' outer rails, with half-pitch
  straps in narrow columns and wider top straps: 8.79% to 0.92% worst drop
  on a proxy analysis (not yet routed or signed off).

Closed in run layout-8 (`runs/sixth_layout.rst`):

- The top rebuilt on the layout-7 partitions' routed views, with this
  revision's grid, to its final database, GDS and a whole sign-off run
  (SIGNOFF OPEN, 22 passed). Equiv, rtl, ir, gatesim, mutants and the constraint checks
  pass; the static drop is within its limit, where layout-6 read 12.08%, and
  so are the own idle-power (13.92%) and summed-drop (1.503%) checks. The
  idle-power check failed on its damaged input, the final netlists with
  the root gates held open (27.76%).
- The top's scan chains are walked leaf by leaf once the tree is built:
  hold cells after the tree fell from 6,881 to 3,261, and the codec channel
  held 127 of them where layout-7's trial had 1,393. The detailed route
  ends after eleven passes with 20 markers, one of them in that channel
  (layout-6: 17,763 after four).
- The bank's fill check arms only once reset has read high at two edges
  running, so the codec's gate-level runs no longer depend on the random
  start (the finding of layout-7: 126 of 2,000 RTL starts had fired it).

Closed in run layout-9 (`runs/seventh_layout.rst`):

- Both partitions rebuilt with the scan order by leaf and this revision's
  flow, to GDS, views and whole sign-off runs; both route clean (the bank in
  eight passes, the codec in nine), and their own scan and layout checks
  pass. Bank setup -25.4 to -18.1 ps, FF hold -8.8 ps to met, slew 375 ps on
  46 pins to 322 ps on one; codec setup -23.8 to -13.4 ps.
- Scan flops are sized and change Vt in the repairs after the tree (every
  one had stayed SDFHx1 in LVT), and the partitions' flow holds signal nets
  to a fanout of 32 (one buffer had driven 95 pins).
- Endpoints that repair_timing leaves short of hold with setup slack to
  spare get hold cells of their own (the bank's tree stage went from -9.4
  to +4.1 ps of hold).
- The codec's SRAM clock feeds keep off nets that clock a clock gate
  (register clock spread 108 to 86.3 ps at SS).
- At the top, the host ready feedthroughs' gates stand at their pins
  (-90.7 ps in layout-8; -1.1 and +17.9 ps at global routing now), the
  delay stage next to a leaf's registers is the tree's buffer, and SRAM
  branches over 40 um keep off delay-stage nets. The top's global route
  reads -27.3 ps (layout-8: -82.8 ps) with hold +4.9 ps at FF and no
  overflow.

Closed in run layout-10 (`runs/eighth_layout.rst`):

- The bank is signed off: SIGNOFF PASS, 27 passed, on its rebuild with
  the flow of commit 91637c0 (setup +6.1 ps, hold +2.8 ps over all modes and
  corners; layout-9 was OPEN at -18.1 ps). Its own scan (8 of 8 chains) and
  layout checks pass.
- The partitions' global-route repair keeps a 20% slew and load margin and
  30 ps of setup margin: the bank read +2.9 ps there (layout-9: -6.1 ps) and
  -1.1 ps after its detailed route (layout-9: -13.1 ps).
- An ECO round routes again only the nets on new or resized cells, and
  reroutes a net on whose pin the router finds no access point: the bank's
  round took setup from -1.1 to +1.9 ps and hold from -3.8 to +4.0 ps on
  its extraction, clean, in 31 minutes (layout-9's full reroute cost 11 ps
  of setup). Both partitions run one round.
- The codec's ECO round first puts into SLVT the clock cells of port
  registers that stand more than 40 ps (the flow's measure) after the port
  registers' mean clock arrival. u_decomp.decode_bank[1], 46.3 ps late at sign-off in layout-9 (limit 45.45 ps), got three SLVT clock cells and now reads 34.0 ps, and the codec's clocks check passes.
- The codec's slew passes (layout-9: 374 ps on 69 pins), and its own scan
  (8 of 8 chains) and layout checks pass.

Closed in run layout-11 (`runs/ninth_layout.rst`):

- Both partitions are signed off with the flow of commit 6da315c: the bank
  SIGNOFF PASS (27 passed; setup +5.3 ps, hold +0.25 ps) and the codec
  SIGNOFF PASS (27 passed; setup +5.9 ps, hold +3.0 ps), each with its own
  scan (8 of 8 chains) and layout checks passing.
- The ECO stage reads the SDC once the first extraction is read, so that
  the port budgets' reference register is picked on extracted parasitics as
  sign-off's is. Read before, the codec's budgets used another register and
  the flow read scan_out[0] +4.9 ps where sign-off read it 0.122 ps short;
  now the round saw -7.2 ps and repaired it. A level can give its round a
  setup margin (`ECO_SETUP_MARGIN_PS`, 5 ps at the codec).
- The top's hold repair takes HB4xp67 delay cells: at global routing 4,095
  hold cells in place of 5,729, setup -16.8 ps in place of -19.6 ps, and one
  10 um bin of 2,500 cell pins or more in place of six.

Closed in run layout-12 (`runs/tenth_layout.rst`):

- The top's detailed route converges again, on the signed-off partitions:
  44,763, 13,831, 12,373 and 1,411 markers after its first four passes
  (layout-11: 66,730, 32,035, 28,739 and 14,126), and one after 64 passes,
  in 136 minutes on 8 threads. The cause was the global-route stage's slew
  and load repair (added in layout-9), whose buffers and resized cells are
  routed incrementally: from the same tree and global route, the route
  without it left 1,672 markers in the row channel after its second pass,
  where layout-11's left 8,598. The repair is out of that stage.
- The top's whole sign-off run on its final database (SIGNOFF FAIL on
  levels, since the partitions' runs had been made in a second build
  folder): drc and lvs now pass (layout-8: 2 drc markers, 6 shorts), and so
  does port-register skew (layout-8: 68.4 ps on 5 registers). The top's own
  scan (every chain) and layout checks pass.

Closed in runs layout-13 and layout-14
(`runs/eleventh_layout.rst`):

- The top's whole sign-off run, repeated with `--record` on the layout-12
  database with the partitions' passing runs in the same build folder:
  SIGNOFF OPEN, 25 passed; levels, power (115.39 mW with the partitions)
  and ir (1.25% on VDD, 1.075% on VSS) pass in a whole run, and the own
  summed-drop check over it passes at 1.504% and 1.328%.
- The top has a repair round on its routed database (`TOP_REPAIR=1`,
  `flow/scripts/top_repair.tcl`), off by default since its route did not
  converge: it splits clock leaf nets with a sink over 62 ps at SS (29
  nets), takes the wires off the nets that the route left a marker on,
  repairs slew and load where `TOP_SLEW_REPAIR=1` asks for it, then setup
  and hold as the partitions' round does. With slew repair (layout-13: 577
  buffers, 1,512 cells new or resized) the route stood at 23,105 markers
  after five passes and was stopped; without it (layout-14: +5.1 ps setup
  and +0.05 ps hold on the estimate, 785 cells) it ended its 64 passes at
  6,979 markers, 77% of them in the west region, with nets left open.

Closed in run layout-15 (`runs/twelfth_layout.rst`):

- The crossbar registers each bank's send and winner one edge ahead, and
  each response slot holds the bank of its request, so neither decision
  shares a cycle with the wires to the far banks. The two failing path
  classes of layout-12 (-117.0 and -102.0 ps at sign-off) are gone from the
  worst paths at global routing. Hit latency stays 7 cycles and throughput
  100%. Reviewed before its RTL, with the bench covering its cases.
- The west region is 46 um wide and the east region 31 um, placement runs
  at a density of 0.45, and the host pins span the whole west edge, so the
  west region's cells fill its full height. Every output has a buffer.
- Slew and load are repaired after the tree with 30% and 20% margins: 10
  pins over the slew limit at global routing, where layout-12 had 435.
- The partition clock pins are balanced again on global-route parasitics,
  where layout-12's 60 ps error had already shown (the codec took one delay
  stage; all five within 7.7 ps at SS).
- The own flat check times every register in shift mode (none left without
  an arrival, was 28,974), and shift mode now shows the func mode's misses.
- The codec's 173 ECO route markers are the router's in-session list, not
  the layout: none breaks a LEF or deck rule, in the databases or the GDS.
- The cause of the idle power is found: the bank queue's free entry took
  the request pins in every cycle, 40.5% of the idle power (run layout-16
  tried the fix; see the open items).
- Each level's final database is timed at 869.6 ps (`make bank-margin`,
  `codec-margin`, `top-margin`), with the figures above.

Closed in runs layout-17 to layout-19 (`runs/thirteenth_layout.rst`):

- The bank's queue loads its free entry only in a cycle after the
  registered wake, with a simulation check that every request follows a
  wake (seen to fail on a top that drops a port's wakes). Built as run
  layout-17, the bank's own scan and layout checks pass.
- Clock leaves over 60 um of half-perimeter are split after the tree, at
  the bank (10 leaves into 26) and the top (95 leaves, 116 buffers). The
  bank's clock pin slew at TT fell from 98.4 to 53.8 ps and its clocks
  check passes; its route ended with no marker (the layout-16 M4 short is
  gone).
- Each core scan chain of the top ends at the flop nearest its scan_out
  pin (47 to 51 um away): scan_out[7] had missed by 78.1 ps at the tree
  stage from a tail 351 um away.
- The ports' slot wait gates open for reset on the root gates' reset copy
  (-45.4 ps at global routing of layout-18).
- The top's tree stage legalizes its repair with a wider search where the
  default fails (DPL-0036 on a wire buffer over a partition).
- `make handoff` writes the hand-off views of both revisions with a
  manifest, and fails on a missing input (`make handoff-fails`). The
  interface, specification and integration notes are complete against the
  RTL and the flow as built.

Closed in this revision, run layout-20 (`runs/fourteenth_layout.rst`):

- The bank and the codec are signed off on this revision's flow (SIGNOFF
  PASS, 28 and 29 checks), each with its own scan and layout checks
  passing. The bank's ECO round puts a repeater on each net with a load
  within 15% of the slew limit, and each partition's ECO settings are among
  the stage's inputs.
- The board channel drops its request valid, write valid and read-data
  ready at the same edge as the host ports in a core reset, and the
  core_reset run samples every port pin at the fourth edge of each reset
  with board transfers held back (the check fails on the RTL before the
  change).
- The top testbench measures the fill latency and the fill cycles per frame
  at the SRAM models' write pins and fails over 11 cycles or 16/LANES;
  `make bench-fill-fails` (in CI) shows the workload run failing when each
  later fill part is held one cycle.
- No path runs from the distributed reset into a clock gate's enable, the
  response data select starts at a one-hot head register, and the request
  ready gate is one AO21: at global routing of the layout-20 top the worst
  paths are the board inputs (dram_wr_ready into u_dram's write-register
  gate at -31.7 ps), and none of layout-19's reset, root gate or response
  classes remains among them.
- The leaf split takes leaves behind the tree builder's wire repeaters too,
  and the top's hold repair gives the 554 registers behind the board inputs
  20 ps more margin.
- The documents state the tag-row wait behind a write to a clean frame, the
  slot wait's hold on later writebacks and misses, the replacement order,
  the APB bound of a core reset, CLEAR at start-up only, the miss
  round-robin pointer and a host's withdrawn request as the RTL does them.

Open, with figures in `signoff/pending`:

- No top of this revision is signed off. The layout-20 top (RTL of commit
  5f17636), routed with no marker, is SIGNOFF FAIL: setup -66.5 ps at SS on
  393 endpoints (board read data into u_dram's index response entry), hold
  -13.8 ps at TT and -28.4 ps at FF (u_index.rsp_slot into u_miss.old_slot),
  405 pins over the slew limit at SS (worst 539.8 ps), clock pin slew
  72.7 ps at TT on 5 pins (layout-19: 117.3 ps on 27) and port-register
  skew 54.8 ps on 2 registers (layout-19: 104.3 ps). Once routed, the
  east partitions' clock pins arrive 59 ps after the west banks' at SS,
  where the tree had set them within 13 ps. The layout-21 top (RTL of
  commit cfafd1a) reached global routing with setup -6.5 ps, hold -5.3 ps at
  FF with the 20 ps input margin included, and a tree spread of 134.5 ps,
  and has no detailed route, sign-off run or own checks. The own checks
  were not run on the layout-20 top either, so their figures stay those of
  layout-19.
- Clock skew across the hierarchy: 172.6 ps flat at SS (layout-19; 145.9 ps
  at layout-12). Global-route parasitics balanced the partition clock pins
  within 19.8 ps, and once routed banks 1 and 3 arrive 38 ps after banks 0
  and 2. Each partition's view spans about 80 to 88 ps and the top
  registers about 90 ps, so the pins must land within about 10 ps of each
  other and of the top registers' window.
- Own flat timing on the final databases of layout-19 fails at every
  corner in both modes: setup -73.1 ps and skew 172.6 ps at SS, hold
  -7.5 ps and skew 140.2 ps at TT, hold -20.7 ps and skew 126.9 ps at FF.
- At 869.6 ps the layout-12 top's failing paths hold 20.27% of its cells,
  four times the ECO's 5%, so netlist freeze is not declared. The 1.15 GHz
  ECO is written (`flow/rev1150.mk`, `make rev1150-layout`,
  `rev1150-signoff`, with its own sign-off configuration per level) and its
  first round was run on copies of the partitions up to its estimate
  before routing: bank -37.0 to +5.7 ps with 21 cells touched, codec -25.6
  to +5.2 ps with 67 (5% is about 1,080 and 1,335). On the layout-20 bank
  `make rev1150-bank` routed its first round to the end: 42 cells (0.19%),
  setup -28.4 to +5.5 ps at 869.6 ps on its extraction, and its sign-off run
  failed on one port register's skew (44.8 ps, limit 43.5 ps), on the
  revision's old die-area goal (since corrected) and on its missing record.
  The codec's and the top's rounds have not run. `make signoff` builds and
  judges the revision too.
- The codec's global-route stage takes 84 minutes on 8 threads (layout-20); its hold repair finds
  689 endpoints and routes again after each move.
- Testbench limits: the fill figures are taken from write records in the
  SRAM models, whose shared package is written out in both models and must
  stay identical, and they assume one miss at a time (each fill is checked
  for its staging and data write counts). The fill damaged case acts on the
  fill channel register only. The fourth-edge pin check runs in the
  core_reset run, not in the resets of the apb_reset run.
- Frame-store slots are never freed (a stated capacity limit with SLOT_WAIT).
- Mutants that no test catches, each because it changes no output that the
  specification defines: at the top the APB settle count after an APB reset,
  bank 3's fill-last enable (fill parts always come back to back), the codec's
  root clock enable held on (power only), the decompressor's staging hazard
  and the compressor's chunk flag after reset (both caught by the codec's own
  bench); at the codec two busy terms held on (power only), a pointer step
  applied after the last part, a flag that only a gap inside a victim shows,
  extra staging reads that no output uses, the class output between its
  valid pulses, and pointer copies reloaded in every cycle.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command
of this machine, which judges every level), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, and `rumur`
for the protocol models (Debian package, installed by hand for `make model`).

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, testbench and coverage checks at every level |
| `make ci` | what CI runs: the tests and mutants, the bank flow through placement with the floorplan check, codec and top synthesis, and early sign-off at every level |
| `make model` | model-checks both protocol models (outside CI) |
| `make bank-place`, `codec-place`, `top-place` | one level's flow up to placement; each stage has its own target |
| `make bank-paths`, `codec-paths` | the budgeted paths at 869.6 ps on the placed database |
| `make bank-layout`, `codec-layout` | a partition from placement to GDS and views: `-stitch`, `-cts`, `-grt`, `-route`, `-eco`, `-final`, `-timing`, `-gds`, `-abstract` (the ECO stage's settings per partition, among them its repair rounds, stand in `flow/Makefile.inc`; each round routes again the nets on new or resized cells) |
| `make check-gds-fails` | the GDS via check on the bank's GDS with its vias taken out, which must fail |
| `make top-layout` | the top from placement to GDS: `top-stitch`, `-cts`, `-grt`, `-route`, `-eco`, `-final`, `-timing`, `-gds` (the routed partitions' views by default; `TOP_ROUTE_ITERATIONS=N` caps the detailed route, 10 in run layout-8; `TOP_REPAIR=1` adds the repair round to `top-eco`, and `TOP_SLEW_REPAIR=1` slew and load repair to it) |
| `make signoff` | every level to GDS, then the sign-off command at each level and the own checks |
| `make rev1150-layout`, `rev1150-signoff` | the 1.15 GHz revision: ECO rounds on copies of the final databases (`REV1150_ROUNDS`, 3 by default), final databases, views and GDS under `build/rev1150`, then its sign-off runs and own checks |
| `make handoff`, `handoff-fails` | the hand-off views of both revisions (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) with a manifest, and the failing cases of a missing input |
| `make bench-fill-fails` | the top testbench's workload run on a fill register that holds every fill part after a frame's first for one cycle, which must fail on its fill cycles per frame |
| `make bench-board-gap-fails` | the top testbench on a board channel that reloads its request and write registers in the cycle of a handshake, which must fail on the board model's gap check (workload run for writes, random run for read requests) |
| `make own-checks`, `own-checks-fail` | the project's own checks on the final databases (`OWN_STAGE=placed` for placed ones), and each on its damaged input |

`build/` holds every result and may be a link to a cache folder.
`runs/signoff.csv` is written by `signoff run --record`.
