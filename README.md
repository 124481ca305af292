# Scamander-ULC

Scamander-ULC is the uplink beamforming combiner of a 64T64R radio-unit ASIC.
One instance takes the frequency-domain samples of eight antennas, weights
them for its uplink layers with weights that are extrapolated from the two
latest sounding epochs and rotated by a Doppler phase from a per-layer
recursive least-squares predictor, and adds the result into a cascade of
eight instances. It holds its weights in eight 256x64 SRAMs with an
extended Hamming code, and is configured over a register ring on its own
clock. It is implemented flat on ASAP7 for 1105.92 MHz at the slow corner,
at two levels built from one RTL: the block `scamander` with three layers
(`LANES` = 3), and the derivative `scamander_l4` with four, for a radio
unit of 32 instances in four chains of eight in place of 48 in six.

![Layout of the derivative](runs/scamander_l4_route.png)

*Final layout of `scamander_l4` in the Release 2.0 run
(`runs/release_2_0.rst`), made by one `make signoff LEVEL=scamander_l4` in
a fresh clone of commit 8dfdff7, drawn by `scripts/layout_image.tcl`. The
block's layout of the same release is `runs/scamander_route.png`.*

Release 2.0 releases both levels, and both are **signed off**. Each was
built and signed off by one `make signoff` in a fresh clone of commit
8dfdff7, the two side by side on one machine with 10 threads each, and
each ended `SIGNOFF PASS` with its goals met and no row in
`signoff/pending`, then passed its nine own checks and built and checked
its hand-off views (`runs/release_2_0.rst`,
`runs/signoff_release_2_0_scamander.txt`,
`runs/signoff_release_2_0_scamander_l4.txt`):

- `SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- `SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`

The release commit keeps commit 8dfdff7's RTL, constraints and flow, so
both levels' stage inputs are those of the runs. It adds the hand-off
Liberty views with the SDC's derates, which were built again from the
release databases, the chain-of-eight checks, the records and the
documents. The shared RTL is unchanged since Release 1.1 and the block's netlist
is Release 1.1's (equal SHA-256). Release 1.1 (commit 066afa2) and Release
1.0 (commit 01f9f3f) are the block's earlier releases
(`runs/release_1_1.rst`, `runs/release_1_0.rst`).

## Targets and results

The table below gives each target of the specification with the figure of
each level's Release 2.0 run and, for the block, of Release 1.1. Paths
through the SRAMs rest on the macro's typical-only timing view, so they
are estimates.

| Target | Limit | `scamander`, Release 1.1 | `scamander`, Release 2.0 | `scamander_l4`, Release 2.0 | Status |
|---|---|---|---|---|---|
| Power on the workload at TT | 30.0 mW (block), 33.0 mW (derivative) | 28.2 mW | 28.2 mW | 32.5 mW | met |
| Die area | 29,200 to 29,300 um2 (block), 32,430 to 32,530 um2 (derivative) | 29,262.6 um2 | 29,262.6 um2 (241.92 x 120.96 um) | 32,481.9 um2 (254.88 x 127.44 um) | met |
| Core clock, setup at SS | 904.22 ps, slack >= 0 | +34.1 ps | +31.2 ps | +16.1 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +8.3 ps at FF | +10.5 ps at FF | +7.7 ps at FF | met |
| Scan shift | 10 ns | +4,594 ps at SS | +4,587.9 ps at SS | +4,585.1 ps at SS | met |
| Port registers' clock skew | 45.2 ps of the mean (`clk`) | 23.6 ps | 33.5 ps | 23.9 ps | met |
| Clock pin slew | 60 ps at TT | 40.3 ps | 34.3 ps | 53.2 ps | met |
| Advance enable, from the port to every endpoint | positive setup at SS and hold at FF | +135.2 and +27.1 ps | +140.5 and +37.4 ps | +131.1 and +29.7 ps | met |
| Random enable and SRAM clock edges on the routed netlist | bit-identical beats, an edge in exactly the accessed cycles | pass | pass (9,828 beats, 2,864 accesses) | pass (13,104 beats, 2,864 accesses) | met (`make own-checks`) |
| Netlist structure and equivalence | no driver conflict, equal to synthesis and RTL | pass | pass | pass | met |
| Cascade latency | at most 4 enabled cycles | 4 | 4 | 4 | met |
| Cells | about 50,000 (block), at most 124,000 (derivative) | 53,787 at synthesis, 65,755 placed | 53,787 and 65,921 | 62,122 and 77,812 | met |
| Utilization | 52% within one point | 52.3% | 52.3% | 52.3% | met (`make own-checks`) |
| SLVT share | at most 35% of cells | 8.1% | 7.9% | 8.2% | met (`make own-checks`) |
| Static IR drop | 2% per rail | 0.83% VDD, 0.66% VSS | 0.97% VDD, 0.69% VSS | 1.24% VDD, 0.58% VSS | met |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | the same | the same | met |

The power targets are not bars of the sign-off tool, whose limits give
power as a figure only, and are held by reading `power_mw` of each release
run. Each figure includes the limits' estimate of 1.5 mW for each SRAM
(12.0 mW). For the radio unit's 16 layers, 48 instances of the block take
1.352 W and 1.405 mm2 of die, and 32 of the derivative
1.040 W and 1.039 mm2 (integration notes, section 3).

## Status

Closed in Release 2.0 (run records "Four-lane closure" and "Release 2.0"):

- The derivative's setup miss. The tree builder's delay chains, which
  balance the gated and ungated branches by their means, launched the head
  role register 77 ps after the cascade adder that it feeds, and each
  lane's `stage4_first` 51 ps after its accumulators. The clock stage now
  takes buffers off each chain until the latest register behind it is
  clocked no later than the gated registers' mean at SS
  (23 of 35 in the derivative,
  18 of 26 in the block). The derivative
  reached global route at -5.1 ps on one endpoint, against -24.6 ps on 25 in
  its first pass, and was routed to +16.1 ps. No multicycle or false
  path was added and the RTL is unchanged.
- The clock pin slew of one `ring_clk` leaf: a leaf whose clock pins see
  more than 50 ps at SS on the placement estimate keeps its BUFx12
  (10 leaves in the derivative, 6 in the block).
- The repair stage: its rerouting round keeps the clock wires and takes
  only their rule off for the round, and keeps the database before the
  round if the round ends with less setup. The derivative's release run
  repaired 33 slew misses in it and took 1,354 s for the stage, against
  3,058 s and 8 ps of setup lost in the first pass.
- Lanes under their banks: a fence that this OpenROAD's placer honours was
  tried and measured at global route (run record "Lanes under their
  banks"). The placer's own arrangement is kept, for the reasons in the
  microarchitecture's floorplan section.
- Hand-off Liberty views with the SDC's derates, compared arc by arc with
  flat timing of the same database by `make handoff-check` (worst
  0.80 ps and 0.40 ps), and chain-of-eight
  checks: `make chain-eight` times eight instances from the views at the
  chain pitch, and `make chain-sim` simulates eight derivative instances on
  RTL against the model's chain output (run record "Chain of eight").

Open and weaknesses:

- The repair stage judges its round by setup and hold only, so a round
  that repaired slew and lost setup would be dropped with its slew misses.
  The derivative's round kept setup at +16.1 ps and was kept.
- The delay chains are trimmed on the placement estimate at SS only, and
  the trials that chose the rule ran once each outside `make`.
- Why the derivative finds about 1,750 hold endpoints under the margin at
  global route, against tens in the block, was not analysed. The hold
  margin costs about 11,000 delay cells in the block and 13,000 in the
  derivative, nine in ten of the block's on scan-in hops.
- The Liberty views hold late clock-to-output only, up to 76 ps above the
  early arrival at SS, so hold at the block's outputs timed from them is
  optimistic; the chain-of-eight timing check applies the SDC's derates on
  top of them (integration notes, sections 10 and 11). No chip-level flow
  has read either level's views.
- SRAM paths rest on a typical-only timing view; the bump lattice of the
  static drop check is an assumption (Scamander-ULC uplink beamforming
  combiner, section 5); two surviving mutants are argued unreachable
  (Scamander-ULC verification plan, section 3); the random-enable and SRAM
  clock checks run one seed, the first in a two-state simulator, and every
  SRAM sees the same access pattern at both lane counts.
- The broken inputs of `sram_clock` (`make own-sram-clock-bad`, about 45
  minutes) and of `random_enable` were run on Release 1.1 and on the
  derivative's first pass, not on the Release 2.0 databases.
- Keeping the placer's arrangement departs from the architecture plan's
  floorplan, and no review of that change was held.

## Building and testing

Every make target takes the level: `LEVEL=scamander` (the default, the
three-lane block) or `LEVEL=scamander_l4` (the four-lane derivative). Each
level has its own flow configuration (`flow/config.mk`, and
`flow/config_l4.mk` on top of it), design description (`design.json`,
`designs/scamander_l4.json`), sign-off configuration
(`signoff/scamander.toml`, `signoff/scamander_l4.toml`) and build folder
(`build/`, `build/scamander_l4/`), so the two never share stage results.
The derivative's top `rtl/l4/scamander_l4.sv` is written by
`scripts/gen_l4_top.py` from `rtl/scamander.sv`; edit the block's top and
run the script.

The test command is `make ci` (what `.ci/run` calls after installing what
it needs). It runs the model's tests, checks that both sets of test cases
are what the model generates, that the derivative's top is what the
generator writes and that the supply feed points are what
`scripts/bump_sources.py` writes, and checks that the four-lane testbench
fails at the ID read of a three-lane top. Then, for both levels side by
side, it runs the sign-off tool on the lock, design rules, testbench,
coverage and mutants, the testbench again on seeds 2 to 4, the chain of
eight on RTL with its broken inputs, the flow through placement with its
checks, and the sign-off tool's early check on the placed database and the
floorplan rules. CI passed all 19 steps from a fresh clone with an
empty HOME on the Release 2.0 commit 78d9ac7 in 1,328 s, with two
sign-off runs on the same machine, before it on commit 391d04f in
1,171 s (`runs/release_2_0.rst`, section 7), and on commit a9c59c7, which
adds only the release records, in 1,098 s on an otherwise idle machine.

`make signoff` rebuilds the level from a clean checkout to GDS and runs the
whole sign-off, then the project's own checks (`runs/own_checks.rst`) and
the hand-off views, whatever the sign-off verdict, and fails if any of them
fails. In the Release 2.0 runs, with 10 threads and both levels on one
machine, the block's flow took 8,337 s, 3,730 s of it waiting for the derivative's
detailed route, and the derivative's 9,647 s, 1,137 s of it waiting for
the block's
(`runs/release_2_0.rst`, section 1). Two levels built side by side should
be given one lock file, `FLOW_ROUTE_LOCK=<file>`, so that their detailed
routes and repair stages, about 25 GB each, take turns.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, which the sign-off tool's record check then compares.
`make power-breakdown` splits the power of a sign-off run by group, unit,
clock and SRAM access, `make clock-branches` gives the clock arrival by
branch at SS, TT and FF, and `make unit-area` synthesizes the level again
with its module boundaries kept and prints cells and area by unit.

Release 1.0 and Release 1.1 stay buildable from their commits, for example
`git clone <repository> scamander-1.1 && cd scamander-1.1 && git checkout 066afa2 && make signoff FLOW_THREADS=8`,
with `build/` empty; each commit's `runs/signoff.csv` holds its own figures.

`make handoff` builds the integration views from the signed-off database
into `build/handoff/` (`build/scamander_l4/handoff/` for the derivative)
without running the flow again: GDS, the netlist with and without physical
cells, a LEF abstract with `clk` and `ring_clk` as clock pins, Liberty for
each mode at SS, TT and FF, each written in its own session with one corner
loaded and carrying the SDC's derates, sign-off's SPEF at each corner and a
stand-alone SDC for each mode and corner. Each view is named after its
level, down to the Liberty library and cell, the LEF macro and the GDS top
cell. `make handoff-check` holds the views to each other and every Liberty
arc to flat timing of the database with the SDC's derates, within 2% or
3 ps. `make handoff-both` reads both levels' views in one OpenROAD session
with a netlist of one instance of each, `make chain-eight` times a chain of
eight instances from the views, and `make handoff-compare
HANDOFF_REFERENCE=<folder>` compares a level's views with a released set,
dates aside. None of the views are committed. The chip team's datasheet is
`doc/integration.rst`.

The project needs these tools, all installed on the build machine:

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off. Only its `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | Synthesis, floorplan, placement, clock tree, routing, GDS |
| yosys (with `read_slang`), OpenROAD, KLayout | Run by the flow and the sign-off tool |
| Verilator 5.046 or later, Icarus Verilog | Testbench and the project's own simulations (the random-enable check refuses an older Verilator) |
| Python 3 with pytest | Reference model and its tests |
| `flock` (util-linux) | Turns of two levels' detailed routes, when `FLOW_ROUTE_LOCK` is given |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The specification (`scamander.rst`), interface specification, microarchitecture, verification plan, design review and integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `scamander`; `rtl/l4/` holds the derivative's generated top |
| `designs/` | The derivative's design description (the block's is `design.json`) |
| `tb/` | Self-checking top-level testbench, the SRAM simulation model and the chain-of-eight bench (`tb/chain/`) |
| `model/` | Bit-exact Python reference model and the case generator |
| `tests/` | Model tests, the generated test cases of both levels (`tests/cases`, `tests/cases_l4`) and the broken-input scripts of the project's checks |
| `sdc/` | Constraints of the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl scripts by stage, driven by `make` |
| `scripts/` | Flow checks, the project's own checks, the hand-off views and their checks, the chain of eight, the power breakdown and the probes of run records |
| `signoff/` | Sign-off configuration of both levels, the settings they share, the locked limits and the open items |
| `runs/` | Run records, report excerpts and layout pictures |
