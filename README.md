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

![Top level after its clock tree, run layout-2](runs/images/grumium_cfc_cts.png)

The design is **not signed off**. This revision holds the full-size netlist
of every level, with the bank detailed-routed (run layout-4) and the codec and
the top taken through the clock tree and global routing. No level has a GDS
or a whole sign-off run yet (see Status).

## Targets and results

The table gives each target of the specification against the figure last
measured and the run that made it. The bench figures come from the sign-off
bench check on commit f759c78, the placed figures from run place-5
(`runs/second_placement.rst`) and the layout figures from runs layout-2 and
layout-4 (`runs/second_layout.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base, placed WNS at SS with OCV | 0.909 ns | bank +23.1 ps, codec +76.6 ps, top +21.5 ps | place-5 |
| Core clock, WNS at SS | 0.909 ns | bank -93.8 ps routed and extracted (layout-4); after global routing codec -41.0 ps, top -315.9 ps with overflow (layout-2) | layout-2, layout-4 |
| Clock skew across the hierarchy | 100 ps | 111.7 ps at the top's tree, on the partitions' tree-stage views | layout-2 |
| Top channel width | 12 um | 11.664 um between columns, 11.976 um between bank rows | layout-2 |
| Tag path at 869.6 ps (placed, ideal clocks) | 490 ps of logic | slack +337 ps | place-5, `make bank-paths` |
| Stream-pointer paths at 869.6 ps | 650 ps each | slack +331 ps and +412 ps | place-5, `make codec-paths` |
| Hit throughput per port | 100% | 100% | bench test=workload |
| Hit latency | 10 cycles | 7 cycles | bench test=workload |
| Fill latency, staged frame to first bank write | 11 cycles | 9 cycles | bench test=workload |
| Fill cycles per frame | 16/LANES, LANES 4 to 8 | 2 (LANES = 8) | bench test=workload |
| Utilization, bank / codec | 52% / 54% | 50.9% / 53.7% at the floorplan | layout-4 |
| Cells, bank / codec / top | top at most 36,000 (size check) | 15,584 / 22,826 / 34,785 | layout-4 synthesis |
| Line and branch coverage | 90% each | top 98.8% / 98.8%, bank 99.2% / 99.2%, codec 100% / 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | passed at the top and at each partition | sign-off mutants |
| APB clock, modes, idle power, IR drop, Vt mix after layout, ECO to 1.15 GHz | specification | not measured yet | none |

## Status

Closed in this revision:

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

Open, with figures in `signoff/pending`:

- No level has a final database, GDS, views or whole sign-off run. The routed
  bank misses setup by 93.8 ps and hold by 22.5 ps on extracted parasitics,
  mostly where one hold cell feeds several input flops. The ECO stage
  (`flow/scripts/eco.tcl`) failed on its first run: it moved every hold cell
  and rerouted 6,575 nets, and its detailed route was stopped at 439,919
  markers.
- The codec's global-route hold repair on its staging SRAMs' data pins
  (-53.7 ps) had not ended, and its detailed route has not run with the new
  settings.
- The top still overflows after the tree (1,014 after eight iterations), where
  the banks' buses meet the codec's west pins, misses setup by 316 ps on
  global-route parasitics, and spreads its clock 111.7 ps across the
  hierarchy against 100 ps. The RTL is not frozen, because the top's long
  fill and victim paths may need another register.
- The idle-power check has not yet failed on its bad input.
- Frame-store slots are never freed (a stated capacity limit with SLOT_WAIT).
- Mutants that no test catches, each because it changes no output that the
  specification defines: at the top the APB settle count after an APB reset,
  bank 3's fill-last enable (fill parts always come back to back), the codec's
  root clock enable held on (power only), the decompressor's staging hazard
  and the compressor's chunk flag after reset (both caught by the codec's own
  bench); at the codec two busy terms held on (power only), a pointer step
  applied after the last part, a flag that only a gap inside a victim shows,
  extra staging reads that no output uses, the class output between its valid
  pulses, and pointer copies reloaded in every cycle.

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
| `make bank-layout`, `codec-layout` | a partition from placement to GDS and views: `-stitch`, `-cts`, `-grt`, `-route`, `-eco`, `-final`, `-timing`, `-gds`, `-abstract` |
| `make top-layout` | the top from placement to GDS: `top-stitch`, `-cts`, `-grt`, `-route`, `-final`, `-timing`, `-gds` (the routed partitions' views by default) |
| `make signoff` | every level to GDS, then the sign-off command at each level and the own checks |
| `make own-checks`, `own-checks-fail` | the project's own checks on the final databases (`OWN_STAGE=placed` for placed ones), and each on its damaged input |

`build/` holds every result and may be a link to a cache folder.
