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

![Placed bank partition, run place-1](runs/images/cfc_bank_place.png)

The design is **not signed off**. This revision holds the full-size trial
netlist of every level, placed. Clock trees, routing, GDS and a whole
sign-off run come next, and the top misses placed timing (see Status).

## Targets and results

The table gives each target of the specification against the figure last
measured and the run that made it. The bench figures come from the sign-off
bench check on commit 96db164, and the layout figures from run place-1
(`runs/first_placement.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base, placed WNS at SS with OCV | 0.909 ns | bank +18.7 ps, codec -4.2 ps, top -210 ps | place-1 |
| Tag path at 869.6 ps (placed, ideal clocks) | 490 ps of logic | slack +334 ps | place-1, `make bank-paths` |
| Stream-pointer paths at 869.6 ps | 650 ps each | slack +338 ps and +411 ps | place-1, `make codec-paths` |
| Hit throughput per port | 100% | 100% | bench test=workload |
| Hit latency | 10 cycles | 7 cycles | bench test=workload |
| Fill latency, staged frame to first bank write | 11 cycles | 9 cycles | bench test=workload |
| Fill cycles per frame | 16/LANES, LANES 4 to 8 | 2 (LANES = 8) | bench test=workload |
| Utilization, bank / codec | 52% / 54% | 51.3% / 53.8% at the floorplan | place-1 |
| Cells, bank / codec / top (planned) | 19,000 / 22,000 / 12,000 | 14,828 / 22,935 / 34,675 | place-1 synthesis |
| SLVT share per level | 25% | 13.3% / 10.1% / 18.9% of synthesized cells | place-1 synthesis |
| Mutants caught | 26 of 30, 14 of 20 in control | passed, 8 survivors | sign-off mutants |
| APB clock, modes, skew, idle power, IR drop, Vt mix after layout, ECO to 1.15 GHz | specification | not measured yet | none |

## Status

Closed in this revision:

- Specification, interface, integration notes and design review (`doc/`).
- Protocol models of the miss messages and of the bank pipeline, each with a
  failing variant for every rule it showed to be needed (`make model`).
- RTL of every unit, the reference model and the self-checking testbench,
  with ten runs that pass on the RTL and on the RTL as synthesis reads it.
- Constraints by mode for each level, and the flow through placement with a
  floorplan check that is seen to fail on a bad input.

Open, with figures in `signoff/pending`:

- The top misses placed timing by 210 ps. Host ready follows the raw core
  reset, the host response ready and the crossbar grant in the same cycle, and
  the channel registers sample the raw reset. A registered ready with a ninth
  response slot is the planned fix.
- The top has 34,675 cells against its planned 12,000, mostly the response
  slots. The planned size is to be corrected.
- Frame-store slots are never freed (a stated capacity limit with SLOT_WAIT).
- No level has a clock tree, routing, GDS or whole sign-off run yet.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command
of this machine, which judges every level), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, and `rumur`
for the protocol models (Debian package, installed by hand for `make model`).

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design and testbench checks at every level |
| `make ci` | what CI runs: the tests and mutants, the bank flow through placement with the floorplan check, codec and top synthesis, and early sign-off at every level |
| `make model` | model-checks both protocol models (outside CI) |
| `make bank-place`, `codec-place`, `top-place` | one level's flow up to placement; each stage has its own target |
| `make bank-paths`, `codec-paths` | the budgeted paths at 869.6 ps on the placed database |

`build/` holds every result and may be a link to a cache folder.
