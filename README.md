# Scamander-ULC

Scamander-ULC is the uplink beamforming combiner of a 64T64R radio-unit ASIC.
One instance takes the frequency-domain samples of eight antennas, weights
them for three uplink layers (`LANES` = 3) with weights that are
extrapolated from the two latest sounding epochs and rotated by a
Doppler phase from a per-layer recursive least-squares predictor, and adds
the result into a cascade of eight instances. It holds its weights in eight
256x64 SRAMs with an extended Hamming code, and is configured over a
register ring on its own clock. The block is implemented flat on ASAP7 for
1105.92 MHz at the slow corner.

![Layout](runs/scamander_route.png)

*Final layout of the release run (`runs/release_1_0.rst`), made by one
`make signoff` in a fresh clone of commit 01f9f3f (Release 1.0), drawn by
`scripts/layout_image.tcl`.*

Release 1.1 lowers the power at the function, ports, outline and targets of
Release 1.0: each SRAM's clock is gated by its own chip enable, and the
clock tree's leaf buffers are BUFx6f (Scamander-ULC uplink beamforming
combiner, sections 2.1, 6 and 7). A development run of its flow gave
28.2 mW at TT on the workload, against 52.7 mW in Release 1.0, and passed
every sign-off check but the record of figures, which then still held
Release 1.0's. The release run, one `make signoff` in a fresh clone of the
commit whose message starts "Release 1.1", is recorded in a later commit.
Until then the figures below are Release 1.0's.

Release 1.0 is commit 01f9f3f: the block at the outline fixed at RTL freeze
(die 241.92 x 120.96 um, core 237.60 x 116.64 um), on the RTL of commit
68d81c6 with `LANES` = 3. The block is **signed off**: one `make signoff`
in a fresh clone of that commit ended
`SIGNOFF PASS scamander: 28 passed`, with both goals of the fixed outline
met and an empty `signoff/pending`, then passed all eight own checks and
built and checked the hand-off views, in 6,897 s (`runs/release_1_0.rst`,
`runs/signoff_release.txt`).

## Targets and results

The table below gives each target of the specification with the measured
figure of the release run (commit 01f9f3f, `runs/release_1_0.rst`).
Paths through the SRAMs rest on the macro's typical-only timing view, so
they are estimates.

| Target | Limit | Release run | Status |
|---|---|---|---|
| Die area | 29,200 to 29,300 um2 | 29,262.6 um2 (241.92 x 120.96 um) | met |
| Core clock, setup at SS | 904.22 ps, slack >= 0 | +25.5 ps, with no repair on the routed block | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +12.4 ps at FF (+37.9 at SS, +23.7 at TT) | met |
| Scan shift | 10 ns | +4,586 ps at SS | met |
| Port registers' clock skew | 45.2 ps of the mean (`clk`) | 28.7 ps (`ring_clk`: 31.1 ps of 250) | met |
| Clock pin slew | 60 ps at TT | 41.6 ps | met |
| Slew | 320 ps | 284.7 ps | met |
| Advance enable, from the port to every endpoint | positive setup at SS and hold at FF | +85.3 ps and +20.5 ps over 9 input paths and 303 endpoints | met (`runs/advance_enable_release.rpt`) |
| Random enable, whole symbol on the routed netlist | bit-identical to the uninterrupted run and the model | 9,828 beats equal, seed 1, enable low 39.7% of 55,917 cycles, longest low run 152 | met (`make own-checks`) |
| Netlist structure and equivalence | no driver conflict, equal to synthesis and RTL | pass | met |
| Throughput | 8 cycles per subcarrier | 8.000 | met (testbench `workload`) |
| Cascade latency | at most 4 enabled cycles | 4 in the testbench; 4 in the middle and tail roles on the routed netlist | met |
| Scan chains | 16 on `clk`, 1 on `ring_clk` | 17 chains of 193 to 532 flops shift correctly | met (`make own-checks`) |
| Cells | about 50,000 | 53,139 at synthesis, 65,397 placed with tree, hold cells and repair | `runs/lane_count.rst` |
| Utilization | 52% within one point | 52.4% | met (`make own-checks`) |
| SLVT share | at most 35% of cells | 7.7% | met (`make own-checks`) |
| Static IR drop | 2% per rail | 0.96% VDD, 0.98% VSS | met |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | met |
| Power on the workload | (figure only) | 52.7 mW at TT | estimate |

## Status

Run 6 (commit 51272b2, `runs/closure_fixed_outline.rst`) was the first full
run at the fixed outline. It reached the routed stage clean, with no repair
needed, and sign-off passed every check except the clock pin slew at TT:
five ring-node registers on one 108 um `ring_clk` leaf reached 61.2 ps
against 60 ps. The clock tree stage now splits a leaf whose registers still
lie more than 50 um from its centred buffer (`flow/clock_leaves.tcl`), and
the release run, the first with the split, gave 41.6 ps.

Closed in this release:

- The fixed outline, held by the floorplan check (die size and 2:1 ratio)
  and the utilization check (52% within one point), each seen failing on a
  wider copy of the database.
- Setup at the routed stage: the repair after the clock tree now runs on
  global-route parasitics, because nets that cross over an SRAM of the row
  came out up to 1.45 times the placement estimate at the 90th percentile.
  The margins of 35 ps for setup and 20 ps for hold are derived from the
  change between the global-route estimate and extraction on runs 4 and 5
  (`runs/stage_deltas_run5.txt`). Run 6 and the release run routed with
  +20.4 and +25.5 ps of setup and +8.5 and +12.4 ps of hold, and their
  repair stages had nothing to do.
- DRT-1231 in the rerouting round: the router stopped on pins whose wires
  an earlier route had split on a gcell edge inside the pin, after it had
  ripped up untouched clock nets that it read back at their rule's double
  spacing. The round now drops both kinds of wire first. Probed on run 4's
  routed block with the in-place swaps skipped, its detailed route went from
  1,492 violations to 0 in six passes and 45 minutes, with no DRT-1231
  (`runs/closure_fixed_outline.rst`, section 8). It is limited to 30
  passes and three hours and fails unless it ends clean.
- The enable report from the `seq_adv_en` port, the random-enable symbol
  run on the routed netlist, the cascade latency in the middle and tail
  roles, the hand-off views (`make handoff`) and the integration notes
  (`doc/integration.rst`).

Open and weaknesses: SRAM paths rest on a typical-only timing view; the
bump lattice of the static drop check is an assumption (Scamander-ULC
uplink beamforming combiner, section 5, Power grid); two surviving mutants
are argued unreachable (Scamander-ULC verification plan, section 3,
Coverage and mutants); the hold margin costs about 11,600 delay cells;
the random-enable check runs one seed in a two-state simulator; the
hand-off views have not been read by a chip-level flow.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what
it needs). It runs the model's tests, checks that the committed test cases
are what the model generates and that the supply feed points are what
`scripts/bump_sources.py` writes, runs the sign-off tool on the lock, design
rules, testbench, coverage and mutants, runs the testbench again on seeds 2
to 4, takes the flow through placement with its checks, and runs the
sign-off tool's early check on the placed database and the floorplan rules.
On the release commit 01f9f3f it passed all nine steps in 810 s from a
fresh clone with an empty HOME (`runs/release_1_0.rst`), and again in
816 s on commit 3dc26f4, the last before this README change, as it had on
commits 019658c, c8da999, 0115a7e and c06c7e3 before.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off, then the project's own checks (`runs/own_checks.rst`) and
the hand-off views, whatever the sign-off verdict, and fails if any of them
fails. With 8 threads the flow takes about 1 hour 45 minutes, about an
hour of it in detailed routing, and sign-off, own checks and views about
35 minutes more. The repair stage on the routed block takes about 80 s when
it has nothing to do or flavor swaps close its misses; its rerouting round
is limited to 30 detailed-route passes and three hours.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`.

`make handoff` builds the integration views from the signed-off database
into `build/handoff/` without running the flow again: GDS, the netlist with
and without physical cells, a LEF abstract, Liberty at SS, TT and FF (each
written in its own session with one corner loaded), sign-off's SPEF at each
corner and a stand-alone SDC for each mode and corner. `make handoff-check`
holds them to each other. None of them are committed. The chip team's
datasheet is `doc/integration.rst`.

The project needs these tools, all installed on the build machine:

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off. Only its `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | Synthesis, floorplan, placement, clock tree, routing, GDS |
| yosys (with `read_slang`), OpenROAD, KLayout | Run by the flow and the sign-off tool |
| Verilator 5.046 or later, Icarus Verilog | Testbench and the project's own simulations (the random-enable check refuses an older Verilator) |
| Python 3 with pytest | Reference model and its tests |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The specification (`scamander.rst`), interface specification, microarchitecture, verification plan, design review and integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `scamander` |
| `tb/` | Self-checking top-level testbench and the SRAM simulation model |
| `model/` | Bit-exact Python reference model and the case generator |
| `tests/` | Model tests and the generated test cases |
| `sdc/` | Constraints of the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl scripts by stage, driven by `make` |
| `scripts/` | Flow checks and the project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run records, report excerpts and layout pictures |
