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

*Final layout of the Release 1.1 run (`runs/release_1_1.rst`), made by one
`make signoff` in a fresh clone of commit 066afa2, drawn by
`scripts/layout_image.tcl`.*

Release 1.1 is commit 066afa2. It keeps the function, ports, outline and
targets of Release 1.0 and lowers the power on the workload at TT from
52.7 mW to 28.2 mW, against a target of 30.0 mW. Each SRAM's clock is
gated by its own chip enable, so that the macro's clock pin, which the
macro's view charges on every edge, sees an edge only in the 1.05% of
cycles in which the SRAM is accessed. Every leaf buffer of the clock tree
is a BUFx6f, which is as fast as the tree builder's BUFx12 at the leaves'
loads for about half the internal energy (Scamander-ULC uplink beamforming
combiner, sections 2.1, 6 and 7; run record "Power breakdown of Release
1.0"). The RTL change is the SRAM wrapper's clock gate only.

Both releases are **signed off**. One `make signoff` in a fresh clone of
each release commit ended `SIGNOFF PASS`, with the goals of the fixed
outline met and an empty `signoff/pending`, and then passed every own
check and built and checked the hand-off views (`runs/release_1_1.rst`,
`runs/release_1_0.rst`). The Release 1.1 run took 9,083 s and ended
`SIGNOFF PASS scamander: 28 passed` with nine own checks passed
(`runs/signoff_release_1_1.txt`). At the head, the three-lane level still
builds the netlist and database of Release 1.1 (equal checksums of the
synthesized netlist and unchanged stage inputs), its sign-off on commit
d701165, whose sign-off inputs are the head's, ended `SIGNOFF PASS
scamander: 29 passed` with the Release 1.1 figures, and its hand-off views
equal Release 1.1's but for dates (`runs/signoff_head_scamander.txt`,
`runs/l4_first_pass.rst`, section 8).

The four-lane derivative `scamander_l4` is the same RTL at `LANES` = 4,
for a radio unit of 32 instances in four chains of eight. It is **not
signed off**. It has been through its first full pass and its RTL freeze, and its
closure, hand-off and release follow. The first pass ended `SIGNOFF FAIL
scamander_l4: 26 passed; failed: slack, clocks`, with setup at SS 16.6 ps
short on 6 endpoints and the clock pin slew at TT 1.9 ps over its limit on
11 ring-node registers, and fixed its outline at 254.88 x 127.44 um
(`runs/l4_first_pass.rst`, `runs/signoff_l4_first_pass.txt`; Scamander-ULC
uplink beamforming combiner, section 8). Its figures come from the flow and
configuration of commit 30133cc and are recorded in `runs/signoff.csv`
beside the block's.

## Targets and results

The table below gives each target of the specification with the measured
figure of each release run. Paths through the SRAMs rest on the macro's
typical-only timing view, so they are estimates.

| Target | Limit | Release 1.0 (commit 01f9f3f, `runs/release_1_0.rst`) | Release 1.1 (commit 066afa2, `runs/release_1_1.rst`) | Status |
|---|---|---|---|---|
| Power on the workload at TT | 30.0 mW for Release 1.1 | 52.7 mW | 28.2 mW | met |
| Die area | 29,200 to 29,300 um2 | 29,262.6 um2 (241.92 x 120.96 um) | 29,262.6 um2 | met |
| Core clock, setup at SS | 904.22 ps, slack >= 0 | +25.5 ps | +34.1 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +12.4 ps at FF (+37.9 at SS, +23.7 at TT) | +8.3 ps at FF (+22.8 at SS, +17.5 at TT) | met |
| Scan shift | 10 ns | +4,586 ps at SS | +4,594 ps at SS | met |
| Port registers' clock skew | 45.2 ps of the mean (`clk`) | 28.7 ps (`ring_clk`: 31.1 ps of 250) | 23.6 ps (`ring_clk`: 14.3 ps of 250) | met |
| Clock pin slew | 60 ps at TT | 41.6 ps | 40.3 ps | met |
| Slew | 320 ps | 284.7 ps | 311.3 ps | met |
| Advance enable, from the port to every endpoint | positive setup at SS and hold at FF | +85.3 ps and +20.5 ps | +135.2 ps and +27.1 ps | met (`runs/advance_enable_release_1_1.rpt`) |
| Random enable, whole symbol on the routed netlist | bit-identical to the uninterrupted run and the model | 9,828 beats equal, seed 1 | 9,828 beats equal, seed 1 | met (`make own-checks`) |
| SRAM clock edges on the routed netlist | an edge in exactly the accessed cycles | (no gate) | 2,864 of 2,864 accesses clocked, 0 idle edges, seed 1 | met (`make own-checks`) |
| Netlist structure and equivalence | no driver conflict, equal to synthesis and RTL | pass | pass | met |
| Throughput | 8 cycles per subcarrier | 8.000 | 8.000 | met (testbench `workload`) |
| Cascade latency | at most 4 enabled cycles | 4 | 4 | met |
| Scan chains | 16 on `clk`, 1 on `ring_clk` | 17 chains shift correctly | 17 chains shift correctly | met (`make own-checks`) |
| Cells | about 50,000 | 53,139 at synthesis, 65,397 placed | 53,787 at synthesis, 65,755 placed | `runs/lane_count.rst` |
| Utilization | 52% within one point | 52.4% | 52.3% | met (`make own-checks`) |
| SLVT share | at most 35% of cells | 7.7% | 8.1% | met (`make own-checks`) |
| Static IR drop | 2% per rail | 0.96% VDD, 0.98% VSS | 0.83% VDD, 0.66% VSS | met |
| Routing | M1-M7 signals, M8-M9 supply | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | met |

The derivative's first pass is compared with the same targets below. It is
not signed off, and its limits hold no outline goal yet. Its two misses
stand in `signoff/pending` with their figures, so that its sign-off runs
print them as open items.

![Layout of the derivative](runs/scamander_l4_route.png)

*Final layout of the derivative's first full pass (`runs/l4_first_pass.rst`,
flow and configuration of commit 30133cc), drawn by
`scripts/layout_image.tcl`.*

| Target | Limit | `scamander_l4` first pass (`runs/l4_first_pass.rst`) | Status |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, slack >= 0 | -16.6 ps, 6 of 21,650 endpoints (`u_csr.head` to `u_cascade.add_data`) | **missed** |
| Hold at SS, TT and FF, both modes | slack >= 0 | +7.4 ps at FF (+21.4 at SS, +12.0 at TT) | met |
| Clock pin slew | 60 ps at TT | 61.9 ps on 11 `ring_clk` pins of the ring node | **missed** |
| Port registers' clock skew | 45.2 ps of the mean (`clk`) | 29.2 ps (`ring_clk`: 15.8 ps) | met |
| Slew | 320 ps | 254.2 ps | met |
| Throughput and cascade latency | 8 cycles, 4 enabled cycles | 8.000, 4 (four beats per subcarrier) | met |
| Cells | at most 124,000 | 62,122 at synthesis, 77,756 placed | met |
| Die and utilization | 2:1, 52% within one point | 254.88 x 127.44 um, 52.3% | met, outline fixed |
| SLVT share | at most 35% of cells | 9.2% | met |
| Static IR drop | 2% per rail | 1.05% VDD, 0.59% VSS | met |
| Power on the workload at TT | none set (plan: 31 to 33 mW) | 32.7 mW | figure only |
| Routing, DRC, LVS | as the block | 0 router markers, DRC and LVS pass | met |

The power target is not a bar of the sign-off tool, whose limits give power
as a figure only. It is held here by reading `power_mw` of the release run.
That figure includes the 1.5 mW estimate for each SRAM that the limits add
on top of the macro's Liberty power (12.0 mW of the 28.2 mW).

## Status

Closed in Release 1.1:

- The power breakdown of Release 1.0 by group, unit, clock and SRAM access
  (`runs/power_breakdown_1_0.rst`, `make power-breakdown`), and its
  prediction of about 28.3 mW with both changes, against 28.2 mW
  measured.
- The SRAM clock gate (review findings R3-1 to R3-3 in the design review).
  Its enable is the macro's own chip enable and never the advance enable.
  The clock stage feeds it beside the macro's pin from the input-register
  gate's net, in the place of Release 1.0's buffer, so the macro stays
  clocked ahead of its input registers: hold at FF into the SRAM inputs
  went from +12.4 to +18.9 ps, and setup at SS from the SRAMs to the
  decoder registers from +241.2 to +225.5 ps.
- The own check `sram_clock`, the enable report's class of SRAM clock
  gates, and their broken inputs, among them a gate whose enable includes
  the advance enable, which `sram_clock`, `random_enable` and
  `advance_enable` each fail.
- The leaf buffers of the clock tree, the second lever: estimated at about
  0.7 mW before the change, measured at 0.72 mW (clock tree and gates
  4.23 mW in Release 1.0, 3.36 mW in Release 1.1, of which the SRAM
  gates replace 0.16 mW of buffers with 0.01 mW). It was chosen from the
  Release 1.0 breakdown and built in the same run as the gate, so no
  database with the gate alone exists.
- The hand-off views: `clk` and `ring_clk` carry `USE CLOCK` in the LEF
  abstract, and Liberty views of the shift mode join the functional ones.

Open and weaknesses: SRAM paths rest on a typical-only timing view; the
bump lattice of the static drop check is an assumption (Scamander-ULC
uplink beamforming combiner, section 5, Power grid); two surviving mutants
are argued unreachable (Scamander-ULC verification plan, section 3); the
hold margin costs about 11,000 delay cells, nine in ten of them on scan-in
hops; the random-enable and SRAM clock checks run one seed, and the
random-enable check in a two-state simulator; the hand-off views have not
been read by a chip-level flow, and their Liberty views appear to leave
out the SDC's derates (integration notes, section 11); the 30.0 mW power
target is checked by reading the figure, not by the sign-off tool; the
worst hold at FF (+8.3 ps) is now on the port `ring_in_data[13]`, which
leaves the ring joint about 80 ps of neighbour skew where Release 1.0 left
96; the worst slew at SS is 8.7 ps under its limit; the
`sram_clock` check takes 20 to 26 minutes in Icarus (27 at four lanes)
and its broken inputs about 43 (54 on the derivative's placed netlist).

Closed for the derivative in its first pass (issue "Four-lane derivative"):
the level variable and the generated top, one testbench for both levels
with two case sets, the first full pass to GDS with sign-off in both modes,
the nine own checks and their broken inputs, the hand-off views of both
levels read in one session, CI of both levels side by side, the stage
comparison that keeps the repair margins, the power by group and the RTL
freeze with its outline (review findings R4-1 to R4-5 in the design
review).

Open for the derivative, from its first pass (rows in `signoff/pending`):
the setup miss on the head
role bit into the cascade adder, whose register is clocked 73 ps after
the adder's, and the delay chain that the tree builder puts ahead of the
register tree; the clock pin slew of one `ring_clk` leaf; the repair
stage's rerouting round, which took 3,058 s and lost 8 ps of setup; the
lanes and banks, which the placer did not put side by side under their
banks as the plan asks (fences on regions had no effect on this
OpenROAD's placers); and everything the block's list above gives.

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
coverage and mutants, the testbench again on seeds 2 to 4, the flow
through placement with its checks, and the sign-off tool's early check on
the placed database and the floorplan rules. CI passed all 17 steps from a
fresh clone with an empty HOME on commit 0344630 in 1,077 s, while the
derivative's sign-off and own checks ran on the same machine, and again on
9f87ddd, with the first pass's records, in 1,023 s on an otherwise idle
machine, and on 9d59039, with the derivative's rows in `signoff/pending`,
in 946 s (`runs/l4_first_pass.rst`). Before the derivative, CI passed its nine
steps on Release 1.1's records (commit 5222f2f) in 895 s and on Release
1.0's commit 01f9f3f in 810 s.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off, then the project's own checks (`runs/own_checks.rst`) and
the hand-off views, whatever the sign-off verdict, and fails if any of them
fails. With 8 threads the flow takes 1 hour 35 minutes to 2 hours 10
minutes, 60 to 71 minutes of it in detailed routing, and sign-off, own
checks and views about an hour more. The repair stage on the routed block
takes about 80 s when it has nothing to do; its rerouting round is limited
to 30 detailed-route passes and three hours.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, which the sign-off tool's record check then compares.
`make power-breakdown` splits the power of a sign-off run by group, unit,
clock and SRAM access. `make unit-area` synthesizes the level again with
its module boundaries kept and prints cells and area by unit.
`make signoff LEVEL=scamander_l4` builds and signs off the derivative; its
first pass took 3 hours 14 minutes of flow with 8 threads, 84 minutes of it
in detailed routing and 51 in the repair stage's rerouting round.

Release 1.0 stays buildable from its commit:
`git clone <repository> scamander-1.0 && cd scamander-1.0 && git checkout 01f9f3f && make signoff FLOW_THREADS=8`,
with `build/` empty, rebuilds and signs it off as recorded in
`runs/release_1_0.rst`; its `runs/signoff.csv` holds its own figures.

`make handoff` builds the integration views from the signed-off database
into `build/handoff/` without running the flow again: GDS, the netlist with
and without physical cells, a LEF abstract with `clk` and `ring_clk` as
clock pins, Liberty for each mode at SS, TT and FF (each written in its own
session with one corner loaded), sign-off's SPEF at each corner and a
stand-alone SDC for each mode and corner. `make handoff-check` holds them to
each other. None of them are committed. The chip team's datasheet is
`doc/integration.rst`. `make handoff LEVEL=scamander_l4` builds the
derivative's views into `build/scamander_l4/handoff/`, each named after its
level, down to the Liberty library and cell, the LEF macro and the GDS top
cell. `make handoff-both` reads both levels' Liberty, LEF, netlist and GDS
in one OpenROAD session with a netlist of one instance of each, and
`make handoff-compare HANDOFF_REFERENCE=<folder>` compares a level's views
with a released set, dates aside.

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
| `rtl/` | SystemVerilog RTL, one module per file, top `scamander`; `rtl/l4/` holds the derivative's generated top |
| `designs/` | The derivative's design description (the block's is `design.json`) |
| `tb/` | Self-checking top-level testbench and the SRAM simulation model |
| `model/` | Bit-exact Python reference model and the case generator |
| `tests/` | Model tests and the generated test cases of both levels (`tests/cases`, `tests/cases_l4`) |
| `sdc/` | Constraints of the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl scripts by stage, driven by `make` |
| `scripts/` | Flow checks, the project's own checks and the power breakdown |
| `signoff/` | Sign-off configuration of both levels, the settings they share, the locked limits and the open items |
| `runs/` | Run records, report excerpts and layout pictures |
