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

*Final layout of run 5 (`runs/repair_in_place.rst`), flow of commit
6e03931 with the RTL of commit 68d81c6, drawn by `scripts/layout_image.tcl`.
Its cells and wires are those of run 4's routed block; the repair changed
only threshold-voltage flavors, which the picture does not show.*

The block is **signed off**: `make signoff` on run 5 ended
`SIGNOFF PASS scamander: 28 passed` with an empty `signoff/pending`, and the
project's own checks passed 7 of 7 (`runs/signoff_run5.txt`; the repair
stage's log lines and the sign-off's slack, slew, clock and drop items are
in `runs/repair_stage_run5.txt`). Run 5 is run
4's routed block after the new first step of the repair stage, which swapped
17 cells to their SLVT flavor and moved no cell and no wire.

## Targets and results

The table below gives each target of the specification with the measured
figure and the run that made it. Unless stated, the figures are from the
sign-off run on run 5 (flow of commit 6e03931, RTL 68d81c6,
`runs/signoff_run5.txt`). Paths through the SRAMs rest on the macro's
typical-only timing view and its assumed 1.5 mW, so they are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, slack >= 0 | +12.6 ps (18,203 endpoints) | met |
| Setup at placement | within about 5% of the period | -32.1 ps (3.5%) | met (run 2, `runs/index.rst`) |
| Advance enable, every endpoint | positive setup at SS and hold at FF | +155.9 ps and +48.1 ps over 303 endpoints | met (`runs/advance_enable_run5.rpt`) |
| Hold at SS and FF, both modes | slack >= 0 | +1.5 ps (FF, `scan_in[0]` to its chain's first flop) | met |
| Scan shift | 10 ns | +4,567 ps at SS | met |
| Port registers' clock skew | 45.2 ps of the mean | 30.7 ps | met |
| Clock pin slew | 60 ps at TT | 48.9 ps | met |
| Slew | 320 ps | 288 ps | met |
| Capacitance, port buffers | Liberty's and the SDC's limits, a buffer at every port | no miss | met |
| Netlist structure and equivalence | no driver conflict, equal to synthesis and RTL | pass | met |
| Throughput | 8 cycles per subcarrier | 8.000 | met (testbench `workload`, `runs/verification_first.rst`) |
| Cascade latency | at most 4 enabled cycles | 4 | met (testbench, and the routed netlist in `make own-checks`) |
| Scan chains | 16 on `clk`, 1 on `ring_clk` | 17 chains of 193 to 532 flops shift correctly | met (`make own-checks`) |
| Cells | about 50,000 | 53,139 at synthesis, 59,311 placed with tree and repair | `runs/lane_count.rst` |
| Utilization | 52% | 51.2% | met |
| SLVT share | at most 35% of cells | 8.7% | met (`make own-checks`) |
| Static IR drop | 2% per rail | 1.07% VDD, 1.07% VSS | met |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | met |
| Power on the workload | (figure only) | 53.0 mW at TT | estimate |

## Status

Closed: the specification and review table, the bit-exact model and its
tests, the RTL at full size (`LANES` = 3), the testbench (ten runs, every
earlier reachable mutant caught, coverage above the bars, seeds 2 to 4 in
CI), gate-level simulation, equivalence with the synthesized netlist and
with the RTL, structure, crossings, routing, DRC and LVS, setup, hold, slew,
clock tree, port skew, port buffers, power and static drop.

`make signoff` rebuilds the block from a clean checkout. Runs 3 to 5 were
built in clones of the repository with 8 threads; the run records give how
each was invoked (`runs/route_second.rst`, `runs/repair_in_place.rst`).
Run 5 is run 4's build tree brought to the later commits, where
`make signoff` reran only the repair stage and what follows. The repair
round, which adds cells and reroutes the block, had stopped with DRT-1231 in
its detailed route in run 4 and twice more in run 5's retry, with the
violations growing; the repair stage
now first swaps cells to a faster threshold-voltage flavor with the same
footprint and pins, checks that no cell moved and no wire changed, and runs
the round only if misses remain. After the change that round ran once, in a
probe on a scratch copy with the clock cut to 860 ps and its detailed route
capped at two passes, which it completed; its fallback (a fresh detailed
route of the whole block after DRT-1231) has not run
(`runs/repair_in_place.rst`, section 6). In that probe, 1,549 flavor swaps
brought hold to +0.1 ps: the in-place step keeps no hold margin and relies
on the miss count to pass hold misses to the round.

A fresh clone of commit 9696034 reproduced run 4's routed database byte
for byte through detailed routing (`make grt`, then `make route`), and,
brought to commit 4f2055f, `make signoff` ran its repair stage, final stage,
sign-off and own checks: `SIGNOFF PASS` with 28 checks, 7 of 7 own checks,
the same netlist and the same recorded figures as run 5
(`runs/repair_in_place.rst`, section 5).

Open items and weaknesses: hold at FF has 1.5 ps of margin on one scan
input path, through a port buffer that is already of the slowest flavor, so
only a delay cell and a reroute could add to it; SRAM paths rest on a typical-only timing view; the bump lattice
of the static drop check is an assumption (Scamander-ULC uplink beamforming
combiner, section 5, Power grid); two surviving mutants are argued
unreachable (Scamander-ULC verification plan, section 3, Coverage and
mutants).

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what
it needs). It runs the model's tests, checks that the committed test cases
are what the model generates and that the supply feed points are what
`scripts/bump_sources.py` writes, runs the sign-off tool on the lock, design
rules, testbench, coverage and mutants, runs the testbench again on seeds 2
to 4, takes the flow through placement with its checks, and runs the
sign-off tool's early check on the placed database and the floorplan rules.
On commits 019658c, c8da999, 0115a7e and c06c7e3 it passed all nine steps
in about 16, 17, 14 and 14 minutes from a fresh clone with an empty HOME;
the commits after c06c7e3 change only the README and run records.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. With 8 threads the flow takes
about two hours, most of it in detailed routing. The repair stage on the
routed block takes about 90 s when flavor swaps close its misses, and adds
about an hour when it has to reroute.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`.

The project needs these tools, all installed on the build machine:

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off. Only its `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | Synthesis, floorplan, placement, clock tree, routing, GDS |
| yosys (with `read_slang`), OpenROAD, KLayout | Run by the flow and the sign-off tool |
| Verilator 5, Icarus Verilog | Testbench and the project's own simulations |
| Python 3 with pytest | Reference model and its tests |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The specification (`scamander.rst`), interface specification, microarchitecture, verification plan and design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `scamander` |
| `tb/` | Self-checking top-level testbench and the SRAM simulation model |
| `model/` | Bit-exact Python reference model and the case generator |
| `tests/` | Model tests and the generated test cases |
| `sdc/` | Constraints of the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl scripts by stage, driven by `make` |
| `scripts/` | Flow checks and the project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run records, report excerpts and layout pictures |
