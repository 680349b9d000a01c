# Grumium-CFC

Grumium-CFC is a four-bank compressed-frame page cache for one board DRAM
channel of an emulator compute chip. Two host ports of 256 bits reach four
banks of 128 frames through a crossbar, and frames missing from the cache are
read compressed from board DRAM, expanded by the codec and written into their
bank in two cycles. Dirty victims are compressed on their way back. The block
is built in ASAP7 as a top level (`grumium_cfc`) with two hardened partitions,
the bank (`cfc_bank`, placed four times) and the codec (`cfc_codec`), at a
core clock of 1.10 GHz, with 1.15 GHz planned by timing ECO.

![Placed bank partition](runs/images/cfc_bank_place.png)

The design is **not signed off**. This revision has the trial netlist of
every level at full size, placed; routing, clock trees and a whole sign-off
run come next (section "Status").

## Targets and results

The table gives each target of the specification against the figure last
measured, with the run that made it. Runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.10 GHz (0.909 ns) at SS | see placed timing below | place-1 |
| Hit throughput per port | 100% | 100% | bench test=workload |
| Hit latency | 10 cycles | 7 cycles | bench test=workload |
| Fill latency, staged frame to first bank write | 11 cycles | 9 cycles | bench test=workload |
| Fill cycles per frame | 16/LANES = 2 | 2 | bench test=workload |

## Status

Closed in this revision:

- Specification, interface, integration notes and design review (`doc/`).
- Protocol models of the miss messages and of the bank pipeline (`make model`).
- RTL of every unit, the reference model and the self-checking testbench.
- Constraints by mode for each level, and the flow through placement.

Open items are listed with their figures in `signoff/pending`.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, and `rumur` for the protocol models (Debian package).

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design and testbench checks at every level |
| `make ci` | what CI runs: the tests, the bank flow through placement, the floorplan check and early sign-off at every level |
| `make model` | model-checks both protocol models (outside CI) |
| `make bank-place`, `codec-place`, `top-place` | one level's flow up to placement; each stage has its own target |

`build/` holds every result and may be a link to a cache folder.
