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

*Final layout of `scamander` after the port clear ECO of Release 2.1
(`runs/release_2_1.rst`), drawn by `scripts/layout_image.tcl`. The
derivative's, after its two ECOs, is `runs/scamander_l4_route.png`.*

Release 2.1 repairs three faults at the ports of the shared RTL:

- `wld_ready`, `csc_out_valid`, `ring_out_valid` and `ring_out_sof` are 0
  from the assertion of their reset, before any further clock edge.
- A pending epoch becomes current at the edge that takes its strobe, with
  `EPOCH`, the free slot, `wld_ready`, `EXTRAP` and `ROT_l`, whatever
  `seq_adv_en` does after it.
- A read's outcome on the ring is decided when its data beat leaves, so a
  refused read always carries its data beat unchanged.

The bench runs `reset_assert` and `strobe_stall` test the three rules at
both levels and fail on the RTL of Release 2.0. The interface
specification also settles eight cases that it had left open.

Both levels are signed off at this commit. Each was laid out from the RTL
of commit 1eb3b6b and brought to the RTL of commit 5f1055f by the ECO
`scripts/eco/port_clear.sh`, which runs from commit 5f1055f or later on a
level's flow results of commit 6fd32a1 (`runs/release_2_1.rst`, sections 1,
4 and 6). On the derivative, `scripts/eco/ring_hold.sh` then adds hold
delay on four ring inputs, from commit a496a11 on the port clear ECO's
result (section 6). Both ECOs run through `scripts/eco/run_eco.sh` and are
not part of make or CI. Their sign-off runs ended:

- `SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (commit f308b55)
- `SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (commit a496a11)

The `rtl` check proves each final netlist equal to the RTL but for 201 of
28,290 compare points (block) and 162 of 33,823 (derivative), which rest
on 20,000 random cycles; the block's lie behind a micro-op bit that
synthesis merges with another and that `signoff/block.toml` lists under
`[[retimed]]` (`runs/release_2_1.rst`, section 5). All nine own checks
and `make handoff-check` passed on each level's signed-off database, each
run by its make target (sections 5 and 6). A fresh
`make signoff` at this commit builds each level from the repaired RTL
without the ECOs; neither was run.

Release 2.0 (commit 78d9ac7), Release 1.1 (commit 066afa2) and Release 1.0
(commit 01f9f3f) are the earlier releases (`runs/release_2_0.rst`,
`runs/release_1_1.rst`, `runs/release_1_0.rst`). The Release 2.0 figures
of both levels are of the RTL before the repairs.

## Targets and results

The table below gives each target of the specification with each level's
figures of Release 2.1, from the sign-off runs above and the own checks on
the same databases; `runs/release_2_0.rst` has those of Release 2.0. Paths
through the SRAMs rest on the macro's typical-only timing view, so they are
estimates.

| Target | Limit | `scamander` | `scamander_l4` | Status |
|---|---|---|---|---|
| Power on the workload at TT | 30.0 mW (block), 33.0 mW (derivative) | 28.175 mW | 32.422 mW | met |
| Die area | 29,200 to 29,300 um2 (block), 32,430 to 32,530 um2 (derivative) | 29,262.6 um2 (241.92 x 120.96 um) | 32,481.9 um2 (254.88 x 127.44 um) | met |
| Core clock, setup at SS | 904.22 ps, slack >= 0 | +21.9 ps | +25.4 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +14.3 ps at FF (+28.1 SS, +18.0 TT) | +0.8 ps at FF (+17.3 SS, +10.3 TT) | met |
| Scan shift | 10 ns | +4,596.4 ps at SS | +4,600.7 ps at SS | met |
| Port registers' clock skew at SS | 45.2 ps of the mean (`clk`), 250 ps (`ring_clk`) | 23.5 ps, 24.2 ps | 26.1 ps, 36.4 ps | met |
| Clock pin slew at TT | 60 ps | 51.5 ps | 43.4 ps | met |
| Netlist structure, crossings and equivalence | no driver conflict, listed schemes, equal to synthesis and RTL | pass; `rtl` with 201 of 28,290 points on random cycles | pass; `rtl` with 162 of 33,823 points on random cycles | met |
| Advance enable, from the port to every endpoint | positive setup at SS and hold at FF | +82.0 and +37.4 ps | +97.5 and +34.2 ps | met (`make own-advance_enable`) |
| Random enable and SRAM clock edges on the routed netlist | bit-identical beats, an edge in exactly the accessed cycles | pass (9,828 beats, 2,864 accesses) | pass (13,104 beats, 2,864 accesses) | met (`make own-random_enable`, `make own-sram_clock`) |
| Cascade latency | at most 4 enabled cycles | 4 | 4 | met |
| Cells, synthesis and placed | about 50,000 (block), at most 124,000 (derivative) | 52,512 and 65,461 | 62,600 and 76,447 | met |
| Utilization | 52% within one point | 52.1% | 52.0% | met (`make own-utilization`) |
| SLVT share | at most 35% of cells | 8.1% | 7.6% | met (`make own-slvt_share`) |
| Static IR drop | 2% per rail | 0.79% VDD, 0.54% VSS | 0.86% VDD, 0.73% VSS | met |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | the same | met |

The power targets are not bars of the sign-off tool, whose limits give
power as a figure only, and are held by reading `power_mw` of each run.
Each figure includes the limits' estimate of 1.5 mW for each SRAM
(12.0 mW). For the radio unit's 16 layers, 48 instances of the block take
1.352 W and 1.405 mm2 of die, and 32 of the derivative 1.038 W and
1.039 mm2.

## Status

Open: nothing in `signoff/pending`, which is empty.

Weaknesses:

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
- The drop of the four port registers after a reset's assertion is not a
  timed path, because timing analysis does not propagate through an
  asynchronous clear. It is shown in simulation only, on the RTL and, in
  sign-off `gatesim`, on the netlists without cell delays.
- SRAM paths rest on a typical-only timing view; the bump lattice of the
  static drop check is an assumption (Scamander-ULC uplink beamforming
  combiner, section 5); the surviving mutants are argued unreachable
  (Scamander-ULC verification plan, section 3); the random-enable and SRAM
  clock checks run one seed, the first in a two-state simulator, and every
  SRAM sees the same access pattern at both lane counts.
- The broken inputs of the own checks were not run on the Release 2.1
  databases; those of `sram_clock` and `random_enable` last ran on Release
  1.1 and on the derivative's first pass, the others on Release 2.0.
- The derivative's hold at FF is +0.8 ps, on `ring_in_data[3]` into the
  ring node's first line register, whose clock pins arrive about 37 ps
  after the register that the SDC times the ring inputs against. The hold
  ECO delayed only the four inputs that missed; whether they missed before
  the port clear ECO was not checked (`runs/release_2_1.rst`, section 6).
- Neither ECO's layout is compared with the database before it by the
  sign-off's `frozen` check, and the results rebuild only by the flow of
  commit 6fd32a1 and the ECO scripts, not by `make signoff` at this commit.
- A whole sign-off run beside a detailed route at 12 threads left 279
  registers unproved in `rtl`, where the same check and configuration on
  the same netlist proved all of them on a less loaded machine
  (`runs/release_2_1.rst`, section 5). Why was not found.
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
floorplan rules. CI passed all 19 steps from a fresh clone with an empty HOME on commit
cdf87b3 in 1,916 s at the default thread count with nothing else running;
the commit after it changes only the README and the run record. It passed
on commit a496a11 in 2,984 s, with `CI_THREADS=3` beside the derivative's ECO and
sign-off; that commit holds this commit's RTL, tests, flow, ECO scripts and
sign-off configuration, and the commits after it change only the README,
the run records and figures in the integration notes. It passed on commit f308b55 in 2,717 s the same way
(`runs/release_2_1.rst`, section 7).

`make signoff` rebuilds the level from a clean checkout to GDS and runs the
whole sign-off, then the project's own checks (`runs/own_checks.rst`) and
the hand-off views, whatever the sign-off verdict, and fails if any of them
fails. In Release 2.0, with 10 threads and both levels on one machine,
the block's flow took 8,337 s and the derivative's 9,647 s, of which they
waited 3,730 s and 1,137 s for each other's detailed route
(`runs/release_2_0.rst`, section 1). On the machine of Release 2.1 the
block's detailed route alone took 10,024 s at 8 threads
(`runs/release_2_1.rst`, section 3). Two levels built side by side should
be given one lock file, `FLOW_ROUTE_LOCK=<file>`, so that their detailed
routes and repair stages, about 25 GB each, take turns.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, which the sign-off tool's record check then compares.
`make power-breakdown` splits the power of a sign-off run by group, unit,
clock and SRAM access, `make clock-branches` gives the clock arrival by
branch at SS, TT and FF, and `make unit-area` synthesizes the level again
with its module boundaries kept and prints cells and area by unit.

The Release 2.1 databases rebuild in two steps, each level in a clone of
its own with `build/` empty and the thread counts of its runs, since the
router repeats exactly only at one count: the flow of commit 6fd32a1, then
the ECOs from this commit in the same build folder.

    git checkout 6fd32a1 && make final FLOW_THREADS=8             # block
    git checkout <this commit> && scripts/eco/port_clear.sh 10
    git checkout 6fd32a1 && make grt LEVEL=scamander_l4 FLOW_THREADS=8 && make final LEVEL=scamander_l4 FLOW_THREADS=12
    git checkout <this commit> && scripts/eco/port_clear.sh 12 scamander_l4 && scripts/eco/ring_hold.sh 12

The block's ECO ran with the scripts of commit e40843f, which this
commit's `port_clear.sh` runs the same way through the shared
`run_eco.sh` and `reroute.tcl`; only the names of its route report and
maze log differ. `make` must not run a flow stage after the second checkout, whose RTL is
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
