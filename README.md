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

![Layout of the block](runs/scamander_route.png)

*Final layout of `scamander` in Release 2.2, from `make signoff` at commit
55fefb2 (`runs/release_2_2.rst`), drawn by `scripts/layout_image.tcl`.*

![Layout of the derivative](runs/scamander_l4_route.png)

*Final layout of `scamander_l4` in Release 2.2, from its release run at
commit 55fefb2 (`runs/release_2_2.rst`, section 5), drawn by
`scripts/layout_image.tcl`.*

Release 2.2 puts the registers behind `wld_ready`, `csc_out_valid`,
`ring_out_valid` and `ring_out_sof` on the scan chains. Each has a
synchronous reset, and its port is the register ANDed with the inverted
synchronized reset, so the ports are still 0 from the assertion of their
reset. Scan is full: only the four flops of the two reset synchronizers
are off the chains, and the flow stops at floorplan if any other register
is left unscanned. The flow also repairs the ring inputs' hold against an
input 30 ps early, which the derivative's Release 2.1 layout had needed
an ECO for.

Sign-off status at this commit: **the block is signed off with the
current testbench; the derivative was signed off in Release 2.2 with the
testbench before its `framing` case, and its sign-off with that case has
not been run.** Release 2.2 was signed off as follows.

- **`scamander`**: one `make signoff` from a fresh clone of commit 55fefb2
  with `build/` empty built it from the RTL to GDS with no ECO, and gave
  `SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`;
  the nine own checks and `make handoff-check` then passed in the same run
  (`runs/release_2_2.rst`, sections 3 and 4).
- **`scamander_l4`**: a fresh clone of the same commit with `build/` empty
  was built by `make grt LEVEL=scamander_l4` through global route, and
  `make signoff LEVEL=scamander_l4` in that clone and build folder then
  continued from detailed route to GDS with no ECO, and gave
  `SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`;
  the nine own checks and `make handoff-check` then passed in the same run
  (`runs/release_2_2.rst`, section 5). Make reran no stage up to global
  route, since their inputs' content had not changed, so the two commands
  ran the stages that one `make signoff` from empty runs, on the same
  inputs and at the same thread count; they ran in two sessions, 5 hours
  apart.

The commits after 55fefb2 change no RTL, constraint or flow file. Commit
0b274f4 adds the `framing` case to the testbench and the model
(Scamander-ULC verification plan, section 2), and the release runs above
ran the bench without it. The block was built again with it: `make final
FLOW_THREADS=10` from an empty `build/` at commit eb01fd7, whose flow
inputs are those of 55fefb2, then `make signoff FLOW_THREADS=6` at commit
0b274f4 in the same clone and build folder, which reran no stage. It gave
`SIGNOFF PASS scamander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
with the same figures as the release run, the `framing` case passing
in `gatesim` on both netlists, the nine own checks and `make
handoff-check` passing (run record "Framing case", section 3). The
derivative has not been run through sign-off with the new case; sign-off's
function group passed on it at commit 0b274f4. The other commits change
only documents, run records and one broken-input patch of the own checks,
which neither `make signoff` nor CI applies.

The ECO scripts of Release 2.1 (`scripts/eco/port_clear.sh`,
`scripts/eco/ring_hold.sh`, with `run_eco.sh`, `reroute.tcl` and their Tcl)
are not needed by the layouts of this commit. They stay in the tree,
outside make and CI, and run at commit a496a11 as that release's README
gives. Release 2.1 (commit f5d8a9d), Release 2.0 (commit 78d9ac7), Release
1.1 (commit 066afa2) and Release 1.0 (commit 01f9f3f) are the earlier
releases (`runs/release_2_1.rst`, `runs/release_2_0.rst`,
`runs/release_1_1.rst`, `runs/release_1_0.rst`).

## Targets and results

The table below gives each target of the specification with each level's
figures of Release 2.2, from the sign-off runs above and the own checks of
the same `make signoff`. Paths through the SRAMs rest on the macro's
typical-only timing view, so they are estimates.

| Target | Limit | `scamander` | `scamander_l4` | Status |
|---|---|---|---|---|
| Power on the workload at TT | 30.0 mW (block), 33.0 mW (derivative) | 28.054 mW | 32.716 mW | met at both levels |
| Die area | 29,200 to 29,300 um2 (block), 32,430 to 32,530 um2 (derivative) | 29,262.6 um2 (241.92 x 120.96 um) | 32,481.9 um2 (254.88 x 127.44 um) | met at both levels |
| Core clock, setup at SS | 904.22 ps, slack >= 0 | +14.3 ps | +19.1 ps | met at both levels |
| Hold at SS, TT and FF, both modes | slack >= 0 | +13.1 ps at FF (+38.7 SS, +25.7 TT) | +11.3 ps at FF (+31.4 SS, +21.6 TT) | met at both levels |
| Scan shift | 10 ns | +4,562.2 ps at SS | +4,582.0 ps at SS | met at both levels |
| Full scan | every flop but the reset synchronizers' on a chain | 8,695 scan flops in 17 chains of 531 or 532 and 193; 4 synchronizer flops off the chains | 10,389 scan flops in 17 chains of 637 or 638 and 193; 4 synchronizer flops off the chains | met at both levels |
| Port registers' clock skew at SS | 45.2 ps of the mean (`clk`), 250 ps (`ring_clk`) | 23.9 ps, 17.3 ps | 44.8 ps, 31.5 ps | met at both levels |
| Clock pin slew at TT | 60 ps | 40.0 ps | 48.6 ps | met at both levels |
| Netlist structure, crossings and equivalence | no driver conflict, listed schemes, equal to synthesis and RTL | pass; `rtl` with 151 of 28,293 compare points on random cycles | pass; `rtl` with 152 of 33,823 compare points on random cycles | met at both levels |
| Advance enable, from the port to every endpoint | positive setup at SS and hold at FF | +90.9 and +41.6 ps | +110.5 and +42.0 ps | met at both levels (`make own-advance_enable`) |
| Random enable and SRAM clock edges on the routed netlist | bit-identical beats, an edge in exactly the accessed cycles | pass (9,828 beats, 2,864 accesses) | pass (13,104 beats, 2,864 accesses) | met at both levels (`make own-random_enable`, `make own-sram_clock`) |
| Cascade latency | at most 4 enabled cycles | 4 | 4 | met at both levels |
| Cells, synthesis and placed | about 50,000 (block), at most 124,000 (derivative) | 52,313 and 65,232 | 62,876 and 77,798 | met at both levels |
| Utilization | 52% within one point | 52.0% | 52.3% | met at both levels (`make own-utilization`) |
| SLVT share | at most 35% of cells | 8.0% | 9.0% | met at both levels (`make own-slvt_share`) |
| Static IR drop | 2% per rail | 0.79% VDD, 0.61% VSS | 0.78% VDD, 0.57% VSS | met at both levels |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | met at both levels |

The power targets are not bars of the sign-off tool, whose limits give
power as a figure only, and are held by reading `power_mw` of each run.
Each figure includes the limits' estimate of 1.5 mW for each SRAM
(12.0 mW). For the radio unit's 16 layers, 48 instances of the block take
1.347 W and 1.405 mm2 of die, and 32 of the derivative 1.047 W and
1.039 mm2.

## Status

Open: nothing at this commit. `signoff/pending` is empty for both levels.
Closed at this commit: both levels' sign-off, own checks and hand-off
views, and full scan at both levels.

Weaknesses:

- The drop of the four ports at a reset's assertion runs through the
  reset synchronizer's asynchronous set, which timing analysis does not
  propagate through; it is shown in simulation only, on the RTL and, in
  sign-off `gatesim`, on the netlists without cell delays. The clocked path
  from the synchronizer to each port is timed.
- The flow's hold guard of 30 ps on the ring inputs was chosen from the
  one miss of the derivative's Release 2.1 layout, whose cause (why the
  flow's repair stage saw +7.4 ps where sign-off found -8.2 ps) was not
  found. With it the ring inputs have +50.8 ps (block) and
  +53.4 ps (derivative) of hold at FF in sign-off.
- The repair stage judges its round by setup and hold only, so a round
  that repaired slew and lost setup would be dropped with its slew misses.
- The delay chains are trimmed on the placement estimate at SS only, and
  the trials that chose the rule ran once each outside `make`.
- Why the derivative finds about 1,750 hold endpoints under the margin at
  global route in Release 2.0 (1,686 in the Release 2.1 run),
  against tens in the block, was not analysed. The hold margin costs about
  11,000 delay cells in the block and 13,000 in the derivative, nine in ten
  of the block's on scan-in hops.
- The Liberty views hold late clock-to-output only, up to 76 ps above the
  early arrival at SS, so hold at the block's outputs timed from them is
  optimistic; the chain-of-eight timing check applies the SDC's derates on
  top of them (integration notes, sections 10 and 11). No chip-level flow
  has read either level's views.
- SRAM paths rest on a typical-only timing view; the bump lattice of the
  static drop check is an assumption (Scamander-ULC uplink beamforming
  combiner, section 5); the surviving mutants are argued unreachable
  (Scamander-ULC verification plan, section 3); the random-enable and SRAM
  clock checks run one seed, the first in a two-state simulator, and every
  SRAM sees the same access pattern at both lane counts.
- The broken inputs of the own checks ran on both levels' Release 2.2
  databases (all caught), outside `make signoff` (`runs/release_2_2.rst`,
  sections 4 and 5.3).
- The derivative's `clk` port skew, 44.8 ps at SS, leaves 0.4 ps to its
  limit of 45.2 ps.
- In Release 2.1 a whole sign-off run beside a detailed route at 12
  threads left 279 registers unproved in `rtl`, where the same check and
  configuration on the same netlist proved all of them on a less loaded
  machine (`runs/release_2_1.rst`, section 5). Why was not found.
- Keeping the placer's arrangement departs from the architecture plan's
  floorplan, and no review of that change was held.
- Of the framing rules of the interface specification (section 3), only a
  symbol cut short at a subcarrier boundary, by an empty strobe or by the
  strobe of a complete symbol, has a run (the `framing` case, in the head
  role and without random enables). The rules on `smp_sym`, `smp_sc` and
  samples outside a symbol have none (Scamander-ULC verification plan,
  section 2).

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
coverage and mutants, the testbench again on seeds 2 to 4, the
testbench's `framing` case on the RTL and on four broken sequencers
(`make short-symbol-bad`), the chain of eight on RTL with its broken inputs, the flow through placement with its
checks, and the sign-off tool's early check on the placed database and the
floorplan rules. CI passed all 21 steps from a fresh clone with an empty
HOME on commit 0b274f4 in 2,098 s with `CI_THREADS=4`, beside a detailed
route and the own checks of a sign-off run; the commits after it change
only the README and run records. With 19 steps before the `framing` case
it passed on commit 33dfba7 in 2,254 s at the default thread count with
nothing else running, on commit c3f3e5b in 2,005 s, on commit 56aeb66 in
2,000 s, and on commit
be13bc6, which holds the RTL, flow, constraints and tests of commit
55fefb2, in 2,825 s with `CI_THREADS=4` beside the two release runs
(`runs/release_2_2.rst`, section 6).

`make signoff` rebuilds the level from a clean checkout to GDS and runs the
whole sign-off, then the project's own checks (`runs/own_checks.rst`) and
the hand-off views, whatever the sign-off verdict, and fails if any of them
fails. In Release 2.0, with 10 threads and both levels on one machine,
the block's flow took 8,337 s and the derivative's 9,647 s, of which they
waited 3,730 s and 1,137 s for each other's detailed route
(`runs/release_2_0.rst`, section 1). In Release 2.2, at 12 threads on a
machine of 15 cores and 47 GB, the block's flow took 10,604 s, of which
6,810 s in detailed routing, and its sign-off 32 minutes; the derivative's
flow took 15,781 s, of which 8,586 s in detailed routing, and its
sign-off 33 minutes (`runs/release_2_2.rst`, sections 3 and 5). Two levels built side by side should
be given one lock file, `FLOW_ROUTE_LOCK=<file>`, so that their detailed
routes and repair stages, about 25 GB each, take turns.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, which the sign-off tool's record check then compares.
`make power-breakdown` splits the power of a sign-off run by group, unit,
clock and SRAM access, `make clock-branches` gives the clock arrival by
branch at SS, TT and FF, and `make unit-area` synthesizes the level again
with its module boundaries kept and prints cells and area by unit.

Each level of Release 2.2 rebuilds by `make signoff FLOW_THREADS=12`
(with `LEVEL=scamander_l4` for the derivative) in a clone of commit
55fefb2 or later with `build/` empty, as its release run did; the router
repeats exactly only at one thread count.

The Release 2.1 databases rebuild in two steps, each level in a clone of
its own with `build/` empty and the thread counts of its runs: the flow of
commit 6fd32a1, then the ECOs of commit a496a11 in the same build folder.

    git checkout 6fd32a1 && make final FLOW_THREADS=8             # block
    git checkout a496a11 && scripts/eco/port_clear.sh 10
    git checkout 6fd32a1 && make grt LEVEL=scamander_l4 FLOW_THREADS=8 && make final LEVEL=scamander_l4 FLOW_THREADS=12
    git checkout a496a11 && scripts/eco/port_clear.sh 12 scamander_l4 && scripts/eco/ring_hold.sh 12

`make` must not run a flow stage after the second checkout, whose RTL is
not the database's: sign-off, own checks and hand-off are then run by
their commands, `signoff run signoff/LEVEL.toml -D flow=FLOW_BUILD` and
the `own-*` and `handoff` targets (`runs/release_2_1.rst`, sections 5
and 6).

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
