==============================================================================
Scamander-ULC uplink beamforming combiner
==============================================================================

1 Design
==============================================================================

Scamander-ULC is one instance of the uplink beamforming combiner of a
64T64R radio unit. It takes the frequency-domain samples of eight antennas,
weights them for ``LANES`` uplink layers, and adds the result into a cascade
of eight instances. The weights are loaded once per sounding epoch,
extrapolated linearly from the two latest epochs and rotated by a Doppler
phase that a per-layer recursive least-squares predictor gives for every
symbol. ``LANES`` is 3, so the radio unit carries 48 instances in six chains
of eight, five chains serving three of the 16 layers each and the sixth the
last layer, each over all 64 antennas. The lane count was set from the first
synthesis, at which ``LANES`` = 4 gave 62,148 cells and ``LANES`` = 3 gave
53,011, the nearer to the planned 50,000 (section 4).

The four-lane derivative, level ``scamander_l4``, is the same RTL at
``LANES`` = 4, the lane count that the requirements first planned. The
radio unit then carries 32 instances in four chains of eight. The
derivative is described in section 8. Sections 1 to 7 give the block,
level ``scamander``.

The block is implemented flat as one level, ``scamander``, on ASAP7 with
eight ``fakeram_256x64`` SRAMs, and closed at 904.22 ps (1105.92 MHz) at the
slow corner (SS, 0.63 V, 100 C). The ports, formats and arithmetic are given
in the interface specification, and the module partition in the
microarchitecture document.

Release 1.1 keeps the function, ports, outline and timing targets of
Release 1.0 and lowers the power. Release 1.0 took 52.7 mW at TT on the
workload, and 23.8 mW of it was drawn by the clock pins of the eight SRAMs
(run record "Power breakdown of Release 1.0"). Every SRAM saw every edge of
the core clock, although the workload accesses each of them in about 1% of
the cycles. In Release 1.1 each SRAM clock is gated by the SRAM's own chip
enable (section 2.1), and every leaf buffer of the clock tree is a smaller
cell (section 6). The power target and its derivation are given in
section 7.

Release 2.0 releases the block and the derivative together. The block
keeps the RTL, function, ports, outline and timing targets of Release 1.1.
The clock stage and the repair stage of the flow were changed to close the
derivative (section 6), and both levels are built with them, so the block
is built and signed off again (section 8.5).

Release 2.2 keeps the function of Release 2.1 and puts the registers
behind ``wld_ready``, ``csc_out_valid``, ``ring_out_valid`` and
``ring_out_sof`` back on the scan chains (section 2). Its flow repairs the
ring inputs' hold against an input 30 ps early (section 6). Both levels
are built again from one commit and signed off (section 8.6).

1.1 Throughput
------------------------------------------------------------------------------

A subcarrier takes eight core cycles, one per antenna, so the block passes
138.24 M subcarriers/s. A 100 MHz carrier at 30 kHz spacing has 3,276
subcarriers in 28,000 symbols/s, which is 91.7 M/s, so the sequencer's
advance enable is high about two cycles in three at full load.

2 Clocks, resets and modes
==============================================================================

The block has two clocks and two modes, as given in the table below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (setup / hold)
   * - ``clk``
     - 904.22 ps
     - 10 ns
     - 27 ps / 8 ps
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - 27 ps / 8 ps

The only crossings are the ring handshake (request, acknowledge and the
held address, data and read data), the two resets and the core's reset state
taken into the ring domain. Each is a two-flop synchronizer or is held
stable while a synchronized flag is open, and each is bounded in the
constraints by a maximum delay of one ``clk`` period.

Every datapath register group sits behind a clock gate whose enable is the
registered advance enable ANDed with the group's own enable and ORed with
the synchronized reset. The weight-load port, the SRAM clocks and the ring
are never gated by the advance enable. Each SRAM clock has a gate of its
own, whose enable is the SRAM's chip enable and nothing else (section 2.1).

Scan is full, with 16 chains in the ``clk`` domain and one in the
``ring_clk`` domain. Only the four flops of the two reset synchronizers,
which keep an asynchronous set, are not scan flops, and the flow stops if
any other register is left unscanned. The four outputs that are 0 from the
assertion of a reset are a scan flop with a synchronous reset ANDed with
the inverted synchronized reset. The kit's scan flop (SDFH) has only an
inverted output, so a chain inverts at every flop, and the scan shift check
accounts for it.

2.1 SRAM clocks
------------------------------------------------------------------------------

The SRAM's Liberty view charges 1.345 pJ on every edge of its clock pin,
with no condition on the chip enable, so an SRAM that sees every edge of
the core clock draws 2.98 mW whether or not it is accessed. Each SRAM
wrapper therefore has a clock gate (``u_macro_gate``) in front of the
SRAM's clock pin, mapped to the kit's ICG cell like the block's other
gates. Its enable is ``enable_q``, the SRAM's chip enable, which the
wrapper's input register loads at the edge that issues an access. The
gate's latch takes it in the low phase that follows, so the gate passes
exactly the next edge, at which the SRAM samples its inputs, and no edge in
a cycle without an access. The SRAM clock in each case is given in the
table below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Cycle
     - Edge at the SRAM clock pin
   * - ``func``
     - ``enable_q`` high, an access issued at the edge before
     - Passed
   * - ``func``
     - ``enable_q`` low
     - None
   * - ``shift``
     - Every cycle (``scan_en`` opens the gate)
     - Passed

The advance enable takes part in issuing a read, which happens only at an
enabled edge, but never in the gate. Once an access is in the input
register its edge is passed whatever the enable. A write from the
weight-load port, which is never frozen, can be granted just before the
enable falls, and a read issued at the last enabled edge is taken by the
SRAM at the next edge. A gate that followed the advance enable would drop
both edges.

Between accesses the SRAM sees no edge and holds its last read data. The
wrapper's output register loads the read data only in the cycle after a
read, whatever the enable, so a held word is never taken as a new read.
``enable_q`` resets to 0, which closes the gate after reset.

3 Timing budgets
==============================================================================

3.1 Stage budget
------------------------------------------------------------------------------

Of the 904.22 ps period, the setup uncertainty takes 27 ps, the scan flop's
clock-to-output and setup about 90 ps at SS, and the 5% derates on clock and
data about 45 ps. About 700 ps of library delay is left for logic and wire
in each stage, and that is the RTL's target.

3.2 Port budgets
------------------------------------------------------------------------------

The outside of each port takes the share of the period given in the table
below, counted from the mean clock arrival at the port registers. The inside
is what is left for the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - ``smp_*``
     - 45% (407 ps)
     - 497 ps
   * - ``wld_*``, ``seq_*``
     - 50% (452 ps)
     - 452 ps
   * - ``csc_*`` in and out
     - 65% (588 ps)
     - 316 ps
   * - ``ring_*`` in and out
     - 40% of 5 ns (2.0 ns)
     - 3.0 ns
   * - ``scan_*`` (shift)
     - 50% of 10 ns
     - 5 ns

The cascade registers therefore sit at the west and east pins with only wire
between. Their hold budgets are 0, so an instance's output may not change
before the mean clock edge, and hold cells are expected on ``csc_in_*`` and
``ring_in_*``.

3.3 Cascade latency
------------------------------------------------------------------------------

The cascade path is the input register, the add with saturation, the round
or pass stage and the output register, so a value at ``csc_in`` reaches
``csc_out`` in 4 enabled cycles, the most that the chain's latency budget
allows.

4 Floorplan
==============================================================================

The outline is a 2:1 rectangle, long east-west, so that the cascade runs
along its length. The eight SRAMs stand in a row along the north edge, four
in the west half and four in the east half. In each half they are paired
face to face (MY then R0), so that each pair shares one pin channel of at
least 16 um that holds both wrappers, their input and output registers and
decoders. The row needs eight macros of 16.72 um, four pair channels, a
12 um centre channel for the 68 weight-load and sequencer pins, and 2 um
halos, which is about 214 to 222 um.

Below the row lie the weight load control, the predictors and the weight
preparation in the centre, then the banks and the lanes, with the sample
pins at the south centre. No fence holds the units, and the timing-driven
placer puts the three lanes west of the centre and the banks together
south of it, rather than each lane under its own bank. The cascade runs as a horizontal band from its west
pins through the local-sum FIFO at the centre to its east pins, and the ring
node sits beside the registers at the centre. Every east pin has the y of its
west counterpart, so that instances abut.

The outline is fixed at RTL freeze from the first full pass (run 5), which
ended with 8,672 um2 of standard cells including the clock tree and repair
buffers, 119 um2 of taps and 5,618 um2 of SRAMs. At the 52% target these
need a core of 27,711 um2, which as a 2:1 rectangle is 235.4 x 117.7 um.
With its height a whole number of 2.16 um row pairs, so that the SRAM row
ends exactly on the north core edge with its pins on the M4 tracks, the
core is 237.60 x 116.64 um. A 2.16 um margin gives a die of
241.92 x 120.96 um (29,263 um2). The SRAM row with its channels and halos
is 221.76 um wide and leaves 7.9 um at each end of the core. The row takes
the top 42 um, so 74.64 um of rows lie below it for the logic, the cascade
band and the pin channels. The own utilization check holds the final block
to 52% within one point, and the floorplan check holds the die to this size.

5 Power grid
==============================================================================

The grid has M1 and M2 rails, straps on M5, M6 and M7, and M8 and M9 straps
that carry the block's supply pins. Signals route on M1 to M7 only. Each SRAM
joins the grid through M5 straps over its M4 supply pins. The straps are
given in the table below, as VSS and VDD pairs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - horizontal, on the cell rails
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.120
     - 5.40 (2.16 over the SRAMs)
   * - M6
     - horizontal
     - 0.288
     - 5.40
   * - M7
     - vertical
     - 0.544
     - 10.80
   * - M8
     - horizontal
     - 1.600
     - 10.00
   * - M9
     - vertical
     - 1.600
     - 10.00

The static drop is judged with the chip's bump sites as feed points, and
each SRAM taken as 1.5 mW. Until the chip's bump map is known, flip-chip
bumps of 16 um on a 50 um pitch are assumed for each rail, VDD and VSS in a
checkerboard with the VSS lattice offset by 25 um in x and y. VDD bumps are
centred at x = 14.96 + 50i um and y = 35 and 85 um, VSS bumps at
x = 39.96 + 50i um and y = 10, 60 and 110 um, so that the east edge lies
47 um from the nearest VSS bump. Every pad covers two M9 straps of its rail,
and each is fed at points 4 um apart within the pad. The limit is 2% of the
supply on each rail, shared with the chip level above.

With M8 and M9 at a 20 um pitch the VSS drop was 2.23% at the east SRAM.
Halving the pitch of both layers gave 1.12% on VDD and 1.06% on VSS on the
same routed database (run record "Supply mesh pitch"), so the denser mesh is
the design. The drop depends on where the bumps fall over the block, and the
chip's bump map must be checked against this assumption.

6 Implementation flow
==============================================================================

The flow is OpenROAD-flow-scripts driven by ``make``, one stage at a time,
and each stage reruns when the content of its inputs changes. The stages and
the project's own steps in them are given in the table below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Project steps
   * - Synthesis
     - Clock gates mapped to the ICG cell, no FSM recoding, LVT, RVT and
       SLVT cells
   * - Floorplan
     - Fixed outline, pins, SRAM row, flop swap to SDFH, power grid
   * - Placement
     - Scan chains stitched by location after global placement
   * - Clock tree
     - SRAM clock gates fed beside each SRAM, leaf buffers moved to the
       middle of distant registers and changed to BUFx6f, delay chains
       shortened to the gated registers' mean, BUFx12 back on leaves with
       slow clock pins, SDC read again after the tree, scan chain ends and
       port buffers, repair of slew and setup on global-route parasitics
       and of hold on the placement estimate
   * - Global and detailed routing
     - Repair at global routing, filler cells
   * - Repair on the routed block
     - Repair from extracted parasitics, only when the extracted timing
       shows a miss: first by threshold-voltage flavor swaps that keep every
       cell and wire in place, then, if misses remain, by a repair with new
       cells and a new detailed route, which is kept only when it gains
       setup slack
   * - Final
     - Metal fill, netlist, SPEF and GDS

Repair of slew and setup after the tree runs on the parasitics of a global
route, not on the placement estimate. Nets that cross over an SRAM of the
north row detour once routed, and the placement estimate missed 103 ps of
one such path in runs 4 and 5, where the global-route estimate caught 72 ps
of it. Hold after the tree is repaired on the placement estimate, which is
much faster for its thousands of endpoints, to 22 ps. Repair at global
routing keeps 35 ps of setup margin and 20 ps of hold margin, and both
stages keep 20% of slew and capacitance margin. Between the
global-route estimate and extraction, the worst 1,000 setup endpoints at SS
lost up to 34.0 ps and the worst 1,000 hold endpoints at FF up to 14.2 ps
in runs 4 and 5, and the hold margin leaves 5 ps on the routed block above
that loss (run record "Closure at the fixed outline").

The ring inputs are timed at sign-off from the register nearest the mean
``ring_clk`` arrival, and the first line register of the ring node can be
clocked up to about 37 ps after it. On the derivative's Release 2.1 layout
the flow saw no hold slack under +7.4 ps, and sign-off at FF found -8.2 ps
on four ring inputs (run record "Release 2.1", section 6). The flow
therefore repairs the ring inputs' hold against a minimum input delay of
-30 ps, in every stage; sign-off keeps the budget of 0 ps.

The repair on the routed block works to 5 ps of setup margin. Its first
step gives every RVT or LVT cell on a data path under that margin its SLVT
flavor, and the driver of each net over the slew or capacitance limit
likewise. ASAP7 draws the three flavors of a cell with the same footprint
and pin shapes, so no cell moves and no wire changes, and the step checks
both. A swap that would take the hold slack through its cell below 5 ps is
undone. Only misses that remain after this step lead to the second step,
which repairs with new and resized cells (5 ps of hold margin), legalizes
them and routes the block in detail again. That route is limited to 30
passes and the stage to three hours, and the stage fails unless the route
ends with no violation.

In that route the clock nets keep their wires and lose their non-default
rule for the round only, and the rule is restored after it. The
derivative's first full pass dropped the wires of all 558 clock nets, and
its round rerouted them over the whole die in 3,058 s at 8 threads. On the
same database, a round that kept the clock wires took 2,030 s at 4 threads
and ended clean after 4 passes (run record "Four-lane closure", section 5). In the first full pass the
round took setup at SS from -8.5 to -16.6 ps, and in the test to -17.3 ps,
although the test's clock arrivals were the same before and after it. The
loss came from the round's own repair, which judges new and moved nets on
estimates. The database before the round is therefore written, and it is
kept unless the round ends with more setup slack than it started with and
with hold at or above the lower of its starting hold slack and 5 ps.

A leaf buffer of the tree whose registers lie more than 50 um away is moved
to the middle of their bounding box before the tree is timed, to keep the
clock pin slew within 60 ps at TT. Where a register still lies more than
50 um from the middle, the leaf is split in two along its longer side, and
each half gets its own buffer at its middle.

The tree builder uses BUFx12 throughout. In the release run of Release 1.0
its leaf buffers (about 900, each driving about ten registers and 10 fF)
drew 1.5 mW of internal power on the workload. At that load BUFx6f is
faster than BUFx12 (19.1 and 22.1 ps, the mean of rise and fall, at
11.5 fF and 10 ps of input slew, TT), has the same input capacitance
(1.25 fF) and takes about 52% of its internal energy. Every leaf buffer is
therefore changed to a BUFx6f once the tree is built. The leaf delay
changes alike in every leaf, so the balance of the tree is not expected to
change.
In the release run of Release 1.1, 897 leaf buffers were changed, the
clock pin slew at TT was at most 40.3 ps, and the port registers of
``clk`` lay within 23.6 ps of the mean at SS (run record "Release 1.1").

The tree builder balances the branches of the tree against one another
with chains of delay buffers at their heads (CTS-0033), and it matches the
branches' mean arrivals. The late end of a delayed branch then launches
into the early end of another. In the derivative's first full pass at SS,
with the derates, the head role register (``u_csr.head``), behind the six
delay buffers ahead of the ungated register tree, was clocked 77 ps after
the cascade adder that it feeds. Each lane's ``stage4_first`` register,
behind the one buffer ahead of its control gate, was clocked 51 ps after
the lane's accumulators (run record "Four-lane closure", section 2). The first path missed setup at
sign-off (section 8.4), and the second set the worst slack of the lanes
(run record "Lanes under their banks", section 5).

Once the tree is built and the clocks are propagated, each delay chain
therefore loses its last buffer, one at a time, until the latest register
behind it is clocked no later than the mean arrival of the registers
behind clock gates on ``clk``, at SS on the placement estimate. On the
placement of the derivative's first full pass this took 23 of the 35
delay buffers off, among them 2 of the 6 ahead of the ungated tree. Before
repair, the total negative setup slack went from -14,406 to -8,642 ps and
the worst hold slack from -80.0 to -63.5 ps (run record "Four-lane
closure", section 2).

A BUFx6f can be too weak for a leaf with a long net. In the derivative's
first full pass one ``ring_clk`` leaf drove 16 registers, a reset
synchronizer 36 um away and a dummy load. Its clock pins saw 75.5 ps at SS
on the placement estimate and 61.9 ps at TT once routed, above the 60 ps
limit. After the delay chains are shortened, every leaf whose clock pins see
more than 50 ps at SS on the placement estimate therefore gets its BUFx12
back. In that pass the routed slew at TT was 0.48 to 1.04 times the slew at
SS on the placement estimate, so a leaf kept at BUFx6f is expected to stay
below about 52 ps at TT once routed.

The clock stage's figures in the release runs of Release 2.0 are given in
the table below (run record "Release 2.0").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``
     - ``scamander_l4``
   * - Delay buffers taken off, of those built
     - 18 of 26
     - 23 of 35
   * - Leaf buffers given BUFx12 back
     - 6
     - 10
   * - Clock pin slew at TT (limit 60 ps)
     - 34.3 ps
     - 53.2 ps
   * - ``clk`` port registers from their mean at SS (limit 45.2 ps)
     - 33.5 ps
     - 23.9 ps

``make clock-branches`` reports the clock arrival at every clock pin of a
level's final database, late and early, on sign-off's parasitics at SS, TT
and FF. It groups the pins by branch (ungated registers, gated registers,
clock gates, SRAM clock gates, SRAMs and ``ring_clk``). It also gives the
arrivals at the head role register and the cascade adder, and the number of
delay buffers ahead of the ungated registers.

Each SRAM clock gate drives only the SRAM's clock pin (25 fF), and it must
clock the SRAM ahead of the wrapper's input registers to give the SRAM's
inputs their 50 ps of hold at FF. With four SRAMs on one leaf net of the
register tree, hold at FF on the SRAM inputs was -206.3 ps (run record
"First clock tree of the RTL"). The gates' clock pins are therefore taken
off the clock net before the tree is built. Afterwards each gate is fed
from the net that clocks the gate of its wrapper's input register, placed
beside the SRAM's clock pin and sized to ICGx8DC, where Release 1.0 had a
buffer of its own (``clkbuf_sram_N``). The SRAM is then clocked about one
gate delay ahead of its input registers. ICGx8DC drives the clock pin with
about 30 ps of slew at TT, where the ICGx1 of synthesis gives over 100 ps.
In the release run of Release 1.1, hold at FF into the SRAM inputs was at
least +18.9 ps (+12.4 ps in Release 1.0), and setup at SS from the SRAMs to
the decoder registers at least +225.5 ps (+241.2 ps).

The first and last flops of each scan chain are port registers, and their
clock arrival must lie within 5% of the period of the mean. Chains are
stitched before the tree exists, so once the tree is built an end that lies
more than 15 ps from the mean is exchanged for a flop from the same end of
its chain that lies within 15 ps. Synchronizer stages are never moved. Every
scan port then gets a buffer of its own.

7 Power
==============================================================================

Power is measured by sign-off at TT, on the activity of the ``workload``
run and the extracted TT parasitics. Each SRAM is counted at its Liberty
view plus the 1.5 mW estimate that the limits add for it. The block's
target, set for Release 1.1, is at most 30.0 mW on this figure, and the
derivative's is at most 33.0 mW, the top of the plan's 31 to 33 mW.

7.1 Release 1.0
------------------------------------------------------------------------------

The 52.7 mW of Release 1.0 is split by group in the table below (run record
"Power breakdown of Release 1.0").

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - SRAM clock pins
     - 8
     - 23.805
   * - SRAM leakage and other pins
     - 8
     - 1.035
   * - SRAM estimate of the limits, 1.5 mW each
     - 8
     - 12.000
   * - Combinational cells
     - 43,439
     - 7.036
   * - Registers
     - 8,699
     - 4.286
   * - Clock tree buffers and clock gates
     - 1,956
     - 4.231
   * - Hold cells
     - 11,297
     - 0.339
   * - Total
     -
     - 52.732

Each SRAM was accessed in 358 of the workload's 34,156 cycles (148 reads
and 210 writes), which is 1.05%. With no SRAM clock edge at all, the other
groups would still take 28.9 mW, close to the target.

7.2 Prediction
------------------------------------------------------------------------------

An access still costs the SRAM two edges of its clock pin (2.69 pJ). The
eight ICGx8DC gates take the place of the eight ``clkbuf_sram_N`` buffers,
and their CLK pins run at the full clock rate. The leaf buffers are
changed as section 6 gives, which saves about 48% of their 1.5 mW. The
prediction is built up in the table below.

.. list-table::
   :header-rows: 1

   * - Step
     - mW
   * - Release 1.0, measured
     - 52.73
   * - SRAM clock pins at every edge, removed
     - -23.81
   * - SRAM clock pins at two edges per access
     - +0.25
   * - ``clkbuf_sram_N`` buffers removed
     - -0.16
   * - SRAM clock gates added
     - +0.03
   * - Predicted with the SRAM clock gates
     - 29.05
   * - Leaf buffers changed to BUFx6f
     - about -0.7
   * - Predicted for Release 1.1
     - about 28.3

The SRAM clock gates alone would leave about 1 mW under the target, and the
leaf buffers add about 0.7 mW to that margin. The prediction keeps the
placement, the rest of the tree and the hold cells of Release 1.0, and the
12.0 mW of the SRAM estimate is a fixed figure, 42% of the predicted total.

The release run of Release 1.1 took 28.2 mW at TT on the workload, against
the predicted 28.3 mW. Its groups are compared with the prediction in run
record "Release 1.1".

7.3 Release 2.0
------------------------------------------------------------------------------

The power of both levels in the release runs of Release 2.0 is given in
the table below, each at TT on its own workload (run record
"Release 2.0").

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Target (mW)
   * - ``scamander``
     - 28.2
     - 30.0
   * - ``scamander_l4``
     - 32.5
     - 33.0

Each SRAM is accessed as often at four lanes as at three, so the SRAMs
take about 13.3 mW at both levels, of which 12.0 mW is the limits'
estimate (run record "Four-lane first full pass", section 9). The block's
RTL and workload are those of Release 1.1, so a change against its
28.2 mW comes from the layout, that is the clock tree, the repair cells
and the hold cells.

8 Four-lane derivative
==============================================================================

8.1 Design
------------------------------------------------------------------------------

The derivative's top module ``scamander_l4`` (``rtl/l4/scamander_l4.sv``)
is generated from ``rtl/scamander.sv`` by ``scripts/gen_l4_top.py``, which
changes only the module name and the default of ``LANES``. All other
source files are shared, and the instance names inside the derivative are
the block's. The scripts, the sign-off crossings and the register classes that
are anchored at the top therefore serve both levels. The cell name differs
in every view (GDS, LEF, Liberty library and cell, netlists), because both
blocks may stand in one chip library.

The function, ports, modes, clocks and uncertainties are those of the
block, and so are the port budgets, the utilization target, the routing
layers, the drop limit, the Vt mix, the throughput of 8 cycles per
subcarrier and the cascade latency of 4 enabled cycles. Every unit is built
at four lanes: four predictors, four lanes, weight banks of 2 x 768 bits, a
local-sum FIFO for four layers, and an SRAM word map in which both words of
each subband, antenna and epoch are in use. The cascade carries four beats
per subcarrier in its 8 cycles, ``ROT_3`` is a live register, and ``ID``
reads 0x5C14. The sizes per level are given in the microarchitecture
document, section 5, and what the integrator sees per level in the
interface specification, section 11.

Four chains of eight instances carry the 16 layers, four layers each, and
no lane is left unused. Per layer of the radio unit the derivative is
expected to take about a quarter less area and power than the block. The
radio unit's figures at both levels are given in the integration notes,
section 3.1.

The make flow and sign-off select the level with ``LEVEL=scamander``
(default) or ``LEVEL=scamander_l4``. The level chooses the flow
configuration (``flow/config_l4.mk`` on top of ``flow/config.mk``), the
die, the supply sources, the build folder (``build/scamander_l4/``), the
hand-off folder and the sign-off configuration
(``signoff/scamander_l4.toml``), so the two levels never share stage
results. The derivative's first full pass failed sign-off (section 8.4).
It was closed by the changes to the clock and repair stages of section 6,
with no change of RTL, outline or limits, and is released with the block
as Release 2.0 (section 8.5).

8.2 Floorplan
------------------------------------------------------------------------------

The floorplan is that of section 4, scaled. The outline is 2:1 and long
east-west, and the SRAM row along the north edge keeps its pairs, pin
channels and centre channel. The architecture plan (Scamander-ULC
architecture, section 10) puts the four lanes side by side west to east
below the row, each under its own bank. The lanes and banks are left to
the timing-driven placer instead, as in the block, and the placer does not
put each lane under its own bank (run record "Four-lane first full pass",
section 2). A trial with a fence for each lane measured better at global
route but is not used, for the reasons given in the microarchitecture
document, section 6 (run record "Lanes under their banks"). Each west pin
keeps the y of its east counterpart, so derivative instances abut one
another. A derivative never abuts a block in one chain.

The first die was derived from the synthesized area. The block's final
standard cells were 1.227 times its synthesized area, so the derivative's
8,316 um2 at synthesis give about 10,200 um2. With about 130 um2 of taps
and the 5,618 um2 of SRAMs, a core at 52% is about 30,700 um2. With its
height on the 2.16 um step this is a core of 250.56 x 123.12 um and, with
the 2.16 um margin, a die of 254.88 x 127.44 um (32,482 um2). The SRAM row
of 221.76 um then leaves 14.4 um at each end of the core. The extra width
goes to the row's end margins, since the first placement's congestion did
not ask for wider pair or centre channels.

The die is fixed at the derivative's RTL freeze from its first full pass at
52%, which gives 254.88 x 127.44 um (32,481.9 um2) at 52.3%
utilization, the first die again.

8.3 Timing, scan and power
------------------------------------------------------------------------------

The timing risks of section 3 grow with the lane count. The advance enable
is expected to reach about a fifth more registers and gates, and its copies
follow the lanes, which gives it one more copy. The sample broadcast feeds
four lanes, the bank swap moves 768 bits, and the FIFO is a third larger.
The margins and repair settings of section 6 are kept as derived for the
block. A stage comparison on the derivative's first full pass confirmed
them: from global route to extraction the 1,000 worst endpoints lost at
most 16.1 ps of setup at SS against the 35 ps margin, and 12.7 ps of hold
at FF against 20 ps (run record "Four-lane first full pass", section 6).

Scan keeps 16 chains on ``clk`` and one on ``ring_clk`` with the same
ports. The chains on ``clk`` are expected to grow to about 650 flops.

No power target is set for the derivative. The architecture plan
(Scamander-ULC architecture, section 10) estimates its power at TT on the
workload by keeping the 13.3 mW of the SRAMs (12.0 mW of it the limits'
estimate) and scaling the other 15.0 mW of Release 1.1 by 1.2 to 1.33. This
gives about 31 to 33 mW for one instance and about 1.0 W for the 32 of the
radio unit, against 1.36 W for the 48 of Release 1.1.

8.4 First full pass
------------------------------------------------------------------------------

The figures of the derivative's first full pass are given in the table
below with those of the Release 1.1 release run. The first full pass is
not a release.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``, Release 1.1
     - ``scamander_l4``, first full pass
   * - Cells at synthesis and placed
     - 53,787 and 65,755
     - 62,122 and 77,756
   * - Die
     - 241.92 x 120.96 um
     - 254.88 x 127.44 um
   * - Utilization (own check)
     - 52.3%
     - 52.3%
   * - Setup at SS, hold at FF
     - +34.1 ps, +8.3 ps
     - -16.6 ps (6 endpoints miss), +7.4 ps
   * - Mean ``clk`` arrival at the port registers, SS
     - 285.0 ps
     - 312.3 ps
   * - Scan chains on ``clk``
     - 531 or 532 flops
     - 637 or 638
   * - Static drop, VDD and VSS
     - 0.83%, 0.66%
     - 1.05%, 0.59%
   * - Power at TT on the workload
     - 28.2 mW
     - 32.7 mW

The pass missed setup at SS on 6 endpoints, from the head role register
into the cascade adder, and the clock pin slew at TT on 11 ``ring_clk``
pins behind one leaf (61.9 ps against 60 ps). Both causes lay in the clock
stage, whose fix section 6 gives. The repair stage's rerouting round took
3,058 s and lost 8 ps of setup in that pass (run record "Four-lane first
full pass", sections 4 and 5).

8.5 Release 2.0
------------------------------------------------------------------------------

Both levels were built with the flow of section 6, each with one
``make signoff`` from a fresh clone of commit 8dfdff7, and signed
off together as Release 2.0 (run record "Release 2.0"). The derivative's
outline stays at 254.88 x 127.44 um (32,481.9 um2), fixed at its RTL
freeze. The figures of both release runs are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``
     - ``scamander_l4``
   * - Sign-off
     - SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - Cells at synthesis and placed
     - 53,787 and 65,921
     - 62,122 and 77,812
   * - Die
     - 241.92 x 120.96 um (29,262.6 um2)
     - 254.88 x 127.44 um (32,481.9 um2)
   * - Standard-cell area
     - 8,761.1 um2
     - 10,379.5 um2
   * - Utilization (own check)
     - 52.3%
     - 52.3%
   * - Setup at SS, hold at FF
     - +31.2 ps, +10.5 ps
     - +16.1 ps, +7.7 ps
   * - Clock pin slew at TT
     - 34.3 ps
     - 53.2 ps
   * - Mean ``clk`` arrival at the port registers, SS
     - 274.8 ps
     - 296.1 ps
   * - Static drop, VDD and VSS
     - 0.97%, 0.69%
     - 1.24%, 0.58%
   * - Power at TT on the workload
     - 28.2 mW
     - 32.5 mW

8.6 Release 2.2
------------------------------------------------------------------------------

Both levels were built with the flow of section 6 from a fresh clone of
commit 55fefb2, with 12 threads and no ECO, and signed off (run record
"Release 2.2"). The block was built by one ``make signoff``. The
derivative was built by ``make grt`` from an empty ``build/`` and then by
``make signoff`` in the same clone and build folder, which reran no stage
up to global route and continued from detailed route. The figures of the
release runs are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``, Release 2.2
     - ``scamander_l4``, Release 2.2
   * - Sign-off
     - SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - Cells at synthesis and placed
     - 52,313 and 65,232
     - 62,876 and 77,798
   * - Standard-cell area
     - 8,666.6 um2
     - 10,404.0 um2
   * - Utilization (own check)
     - 52.0%
     - 52.3%
   * - Setup at SS, hold at FF
     - +14.3 ps, +13.1 ps
     - +19.1 ps, +11.3 ps
   * - Clock pin slew at TT
     - 40.0 ps
     - 48.6 ps
   * - Mean ``clk`` arrival at the port registers, SS
     - 278.5 ps
     - 296.6 ps
   * - Scan chains
     - 16 of 531 or 532 flops on ``clk`` and one of 193 on ``ring_clk``
     - 16 of 637 or 638 flops on ``clk`` and one of 193 on ``ring_clk``
   * - Static drop, VDD and VSS
     - 0.79%, 0.61%
     - 0.78%, 0.57%
   * - Power at TT on the workload
     - 28.1 mW
     - 32.7 mW
