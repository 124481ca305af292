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

*Routed design of run 4 before its repair stage (`runs/route_second.rst`),
flow of commit 1811289 with the RTL of commit 68d81c6, drawn by
`scripts/layout_image.tcl`.*

The block is **not signed off**. The latest sign-off run, on run 4's routed
block before its repair stage (`runs/route_second.rst`, output in
`runs/signoff_run4.txt`), ended SIGNOFF FAIL with 27 checks passed and two
failed by small margins: setup at SS, -6.0 ps on 2 of 18,203 endpoints, and
slew, 322 ps against 320 ps on one scan pin. The repair stage that was to
close them stopped in its detailed route (DRT-1231); both items stand in
`signoff/pending`.

## Targets and results

The table below gives each target of the specification with the measured
figure and the run that made it. Unless stated, the figures are from the
sign-off run on run 4 before its repair stage (flow of commit 1811289, RTL
68d81c6). Paths through the SRAMs rest on the macro's typical-only timing
view and its assumed 1.5 mW, so they are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, slack >= 0 | -6.0 ps on 2 of 18,203 endpoints (TNS -7.1 ps); +4.3 ps in run 3 | open |
| Setup at placement | within about 5% of the period | -32.1 ps (3.5%) | met (run 2, `runs/index.rst`) |
| Advance enable, every endpoint | positive setup at SS and hold at FF | +155.9 ps and +48.1 ps over 303 endpoints | met (`runs/advance_enable_run4.rpt`) |
| Hold at SS and FF, both modes | slack >= 0 | +1.5 ps (FF) | met |
| Scan shift | 10 ns | met in the slack check | met |
| Port registers' clock skew | 45.2 ps of the mean | 30.7 ps | met |
| Clock pin slew | 60 ps at TT | 48.9 ps | met |
| Slew | 320 ps | 322 ps on 1 pin | open |
| Capacitance, port buffers | Liberty's and the SDC's limits, a buffer at every port | no miss | met |
| Netlist structure and equivalence | no driver conflict, equal to synthesis and RTL | pass | met |
| Throughput | 8 cycles per subcarrier | 8.000 | met (testbench `workload`, `runs/verification_first.rst`) |
| Cascade latency | at most 4 enabled cycles | 4 | met (testbench, and the routed netlist in `make own-checks`) |
| Scan chains | 16 on `clk`, 1 on `ring_clk` | 17 chains of 193 to 532 flops shift correctly | met (`make own-checks`) |
| Cells | about 50,000 | 53,139 at synthesis, 59,311 placed with tree and repair | `runs/lane_count.rst` |
| Utilization | 52% | 51.2% | met |
| SLVT share | at most 35% of cells | 8.6% | met (`make own-checks`) |
| Static IR drop | 2% per rail | 1.07% VDD, 1.07% VSS | met |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | met |
| Power on the workload | (figure only) | 53.0 mW at TT | estimate |

## Status

Closed: the specification and review table, the bit-exact model and its
tests, the RTL at full size (`LANES` = 3), the testbench (ten runs, every
earlier reachable mutant caught, coverage above the bars, seeds 2 to 4 in
CI), gate-level simulation, equivalence with the synthesized netlist and
with the RTL, structure, crossings, routing, DRC and LVS, hold, clock tree,
port skew, port buffers, power and static drop.

`make signoff` rebuilds the block from a clean checkout. Run 3 was built by
it in a fresh clone, in two invocations because the first stopped in the
clock tree stage on a fault of the scan-end step that was then fixed. Its
sign-off run found two further faults (two drivers on `scan_out[1]` in the
written netlist, and one clock pin at 63.6 ps), both fixed in the flow. Run
4 was built in a second clone from run 3's synthesis, floorplan and
placement, whose inputs were unchanged, and reran from the clock tree. Its
routed block missed setup by 6.0 ps and slew by 2 ps on extracted
parasitics, so its repair stage added 23 cells and rerouted the block. That
detailed route stopped in its third pass with DRT-1231 (a pin of an
untouched net without an access point), so run 4 has no repaired database.
Its routed database before repair was taken to GDS and signed off by hand
(ORFS `do-finish` and `do-gds`, then `signoff run`), which gave the figures
above. The repair stage now drops such a net's wires and routes again,
which has not been run yet.

Open, as listed in `signoff/pending`: the setup slack of two endpoints and
the slew of one pin, which the repair stage is to close. The next work is to
rerun `make signoff` in run 4's tree, which reruns from the repair stage
since only `flow/eco.tcl` changed, and to sign off on its result. The
project's own checks (`make own-checks`, described in `runs/own_checks.rst`)
passed 7 of 7 on run 4's final database before repair (`runs/signoff_run4.txt`).

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what
it needs). It runs the model's tests, checks that the committed test cases
are what the model generates and that the supply feed points are what
`scripts/bump_sources.py` writes, runs the sign-off tool on the lock, design
rules, testbench, coverage and mutants, runs the testbench again on seeds 2
to 4, takes the flow through placement with its checks, and runs the
sign-off tool's early check on the placed database and the floorplan rules.
On commits 019658c and c8da999 it passed all nine steps in about 16 and 17
minutes from a fresh clone with an empty HOME; the commits after c8da999
change only the README and run records.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. With 8 threads the flow takes
about two hours, most of it in detailed routing, and the repair stage on the
routed block adds about an hour when it has misses to repair.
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
