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

*Routed design, run 2 of the run records (`runs/route_first.rst`), flow of
commit 0d0fbc7 with the RTL of commit 68d81c6.*

The block is **not signed off**. Its first complete sign-off run ended
SIGNOFF FAIL with 24 checks passed and four failed by small margins (setup
slack, port skew, slew and scan port buffers, VSS drop); those items stand
in `signoff/pending` with their figures and causes.

## Targets and results

The table below gives each target of the specification with the measured
figure and the run that made it. Unless stated, the figures are from the
sign-off run on run 2 (commit 0d0fbc7, RTL 68d81c6), recorded in
`runs/signoff.csv`. Paths through the SRAMs rest on the macro's
typical-only timing view and its assumed 1.5 mW, so they are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, slack >= 0 | -4.9 ps on 3 of 18,203 endpoints (TNS -7.1 ps) | open |
| Setup at placement | within about 5% of the period | -32.1 ps (3.5%) | met (run 2, `runs/index.rst`) |
| Advance enable, every endpoint | positive setup at SS and hold at FF | +174.6 ps and +48.5 ps over 303 endpoints | met (`runs/advance_enable_run2.rpt`) |
| Hold at SS and FF, both modes | slack >= 0 | +9.7 ps (FF) | met |
| Ring clock, setup and hold | 5.0 ns | met in the slack check | met |
| Scan shift | 10 ns | +4,560 ps setup at SS | met |
| Port registers' clock skew | 45.2 ps of the mean | 59.0 ps, 4 of 407 registers | open |
| Slew | Liberty's limits | 11 pins over 320 ps, worst 423 ps | open |
| Port buffers | every switching port | 18 scan ports unbuffered | open |
| Throughput | 8 cycles per subcarrier | 8.000 | met (testbench `workload`, `runs/verification_first.rst`) |
| Cascade latency | at most 4 enabled cycles | 4 | met (testbench, and the routed netlist in `make own-checks`) |
| Scan chains | 16 on `clk`, 1 on `ring_clk` | 17 chains of 193 to 532 flops shift correctly | met (`make own-checks`) |
| Cells | about 50,000 | 53,139 at synthesis, 59,253 placed with tree and repair | `runs/lane_count.rst` |
| Utilization | 52% | 51.1% | met |
| SLVT share | at most 35% of cells | 8.4% | met |
| Static IR drop | 2% per rail | VDD within 2%, VSS 2.23% | open |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | met |
| Power on the workload | (figure only) | 52.9 mW | estimate |

## Status

Closed: the specification and review table, the bit-exact model and its
tests, the RTL at full size (`LANES` = 3), the testbench (ten runs, every
earlier reachable mutant caught, coverage above the bars), gate-level
simulation, equivalence with the synthesized netlist and with the RTL,
crossings, routing, DRC and LVS.

Open, as listed in `signoff/pending`: the setup slack of three SRAM-decoder
paths, the port skew of four scan-chain head registers, slew on eleven pins
and the scan port buffers (no repair runs after detailed routing yet, which
an ECO stage on the routed database is to do), and the VSS drop at the east
SRAM with the assumed bump grid. The project's own checks (`make own-checks`:
scan shift, four-state simulation, advance-enable report, latency,
utilization, Vt share and floorplan rules) all pass on the routed database
(`runs/own_checks.rst`). `make signoff` has not yet been run end to
end from a clean checkout; the stages were run one by one into a scratch
build folder and the sign-off tool was then run on the result.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what
it needs). It runs the model's tests, checks that the committed test cases
are what the model generates, runs the sign-off tool on the lock, design
rules, testbench, coverage and mutants, takes the flow through placement
with its checks, and runs the sign-off tool's early check on the placed
database and the floorplan rules.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. It takes hours.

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
