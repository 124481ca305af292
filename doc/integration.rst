==============================================================================
Scamander-ULC integration notes
==============================================================================

1 Design
==============================================================================

Scamander-ULC is the uplink beamforming combiner of a 64T64R radio unit. One
instance weights the samples of eight antennas for three uplink layers
(``LANES`` = 3) and adds the result into a cascade of eight instances, which
together cover the 64 antennas. The block is a flat hard macro on ASAP7 with
eight ``fakeram_256x64`` SRAMs, one supply and two clocks, closed at
1105.92 MHz at SS (0.63 V, 100 C). Its ports, formats and registers are given
in the Scamander-ULC interface specification, and its floorplan, clocking and
budgets in the Scamander-ULC uplink beamforming combiner specification.

The four-lane derivative, level ``scamander_l4``, is the same block at
``LANES`` = 4. It has the ports, pin order, clocks, supply and modes of
``scamander``, and its cell is named ``scamander_l4`` in every view, so both
blocks can stand in one chip library.

This document describes Release 2.2, commit 55fefb2 (run record "Release
2.2"). Its RTL is that of Release 2.1 but for the four registers behind
``wld_ready``, ``csc_out_valid``, ``ring_out_valid`` and ``ring_out_sof``,
which are now scan flops (section 6), and its flow repairs the ring inputs'
hold against an input 30 ps early. Both levels were built from that commit
and signed off by their release runs.

Measured figures in this document come from the release runs of Release
2.2 at the fixed outlines of section 2. Where a figure comes from
another run, the section that gives it names the run. A figure that names no
level is a figure of ``scamander``.

1.1 Lane-dependent items
------------------------------------------------------------------------------

The items that differ between the two levels are given in the table below.
Every other item of these notes holds for both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``scamander``, ``LANES`` = 3
     - ``scamander_l4``, ``LANES`` = 4
   * - Cell name in every view
     - ``scamander``
     - ``scamander_l4``
   * - ``ID``
     - 0x5C13
     - 0x5C14
   * - Cascade beats per subcarrier, in 8 enabled edges
     - 3 (layers 0 to 2)
     - 4 (layers 0 to 3)
   * - Head output register, beat ``l`` at ``e + 9 + l``
     - ``l`` = 0 to 2
     - ``l`` = 0 to 3
   * - WEIGHT beat ``p`` = 1, bits 47:24
     - Unused, stored as zero
     - Weight of layer 3
   * - PHASE beat ``p`` = 1, bits 31:16
     - Ignored
     - Phase of layer 3
   * - ``ROT_3`` (0x13)
     - Unlisted, reads 0
     - ``rot_3`` of the current symbol
   * - Die
     - 241.92 x 120.96 um
     - 254.88 x 127.44 um
   * - Pitch of abutted instances in a chain
     - 241.92 um
     - 254.88 um
   * - Mean ``clk`` arrival at the port registers, SS / FF
     - 278.5 ps / 159.1 ps
     - 296.6 ps / 170.6 ps
   * - Mean ``ring_clk`` arrival at the port registers, SS / FF
     - 124.2 ps / 74.1 ps
     - 153.9 ps / 92.5 ps
   * - Scan chains
     - Section 6
     - Section 6
   * - Power at TT on the workload
     - 28.1 mW
     - 32.7 mW

A chain end that counts three beats per subcarrier behind a four-lane tail
takes beat 3 of subcarrier ``s`` as beat 0 of ``s + 1``. The chip must
therefore take the beat count from the low digit of ``ID``, and every
instance of a chain must be of one level. A loader that leaves the layer-3
fields at 0, as three lanes allow, gives layer 3 of ``scamander_l4`` zero
output.

2 Outline and pins
==============================================================================

2.1 Outline
------------------------------------------------------------------------------

The outline was fixed at RTL freeze and is given in the table below. The
origin is the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 241.92 x 120.96 um (2:1, 29,262.6 um2)
   * - Core
     - 237.60 x 116.64 um, inside a 2.16 um margin on all four sides
   * - SRAM row
     - Eight macros of 16.72 x 42.0 um against the north core edge, from
       x = 12.08 to 229.84 um and y = 76.80 to 118.80 um
   * - Supply pins
     - ``VDD`` and ``VSS`` straps on M8 (horizontal) and M9 (vertical),
       1.6 um wide, in pairs at a 10 um pitch

The outline of ``scamander_l4`` follows the same rules on its own die
(specification, section 8.2). Its SRAM row keeps the pairs and channels of
``scamander`` and lies at x = 18.56 to 236.32 um, y = 83.28 to 125.28 um.

Signals route on M1 to M7. No chip routing across the block was planned, and
the LEF abstract gives its blockages. The M8 and M9 straps end at the core
edge, 2.16 um inside the die. The straps of abutted instances therefore do
not touch, and each instance is fed through its M9 straps.

2.2 Pins
------------------------------------------------------------------------------

Each signal pin is 0.024 x 0.240 um and lies on a routing track, on M5 at
the north and south edges and on M4 at the west and east edges. The table
below gives the order, pitch and span of the pin centres that
``flow/pins.tcl`` places on the fixed outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pitch (um)
     - Span (um)
   * - South
     - ``scan_in`` bits 0 to 16, ``scan_en``, ``ring_rst_n``, ``ring_clk``,
       ``rst_n``, ``smp_data`` bits 31 to 0, ``smp_valid``, ``clk``,
       ``smp_sym``, ``smp_sc``, ``scan_out`` bits 0 to 16 (74 pins, west
       to east)
     - 0.288
     - x = 110.46 to 131.48
   * - North
     - ``wld_data`` bits 0 to 31, ``wld_valid``, ``seq_adv_en``,
       ``seq_sym``, ``wld_ready``, ``wld_data`` bits 32 to 63 (68 pins, west
       to east)
     - 0.144
     - x = 116.12 to 125.77
   * - West
     - ``csc_in_valid``, ``csc_in_data`` bits 63 to 0, ``ring_in_sof``,
       ``ring_in_valid``, ``ring_in_data`` bits 15 to 0 (83 pins, north to
       south)
     - 0.432
     - y = 55.21 to 19.79
   * - East
     - ``csc_out_*`` and ``ring_out_*`` in the order of the west edge
     - 0.432
     - y = 55.21 to 19.79

Each east pin has the y of its west counterpart, so two instances placed side
by side connect by abutment with no wire between.

The pins of ``scamander_l4`` have the same order, layers and pitch. The
south and north rows are centred on the core, and the west and east band on
the core below the SRAM row, so on the derivative's die the pin centres
span x = 116.94 to 137.96 um (south), x = 122.60 to 132.25 um (north) and
y = 23.00 to 58.43 um (west and east).

3 Chains
==============================================================================

3.1 Instance count
------------------------------------------------------------------------------

``LANES`` was set to 3 at the first synthesis, which gave 53,011 cells
against 62,148 at ``LANES`` = 4 (run record "Lane count from the first
synthesis"). The release run of Release 2.0 has 53,787 cells at
synthesis and 65,921 placed, of which 11,301 are hold
cells inserted by the hold repair.

A radio unit of 16 layers then needs six chains of eight instances, 48 in
all, which take 1.405 mm2 of die at the fixed outline. Five chains carry three
layers each, one per lane, and the sixth carries the last layer on lane 0.
Lanes 1 and 2 of the sixth chain still produce beats 1 and 2 of each
subcarrier, and the chip discards them.

With ``scamander_l4`` the radio unit needs four chains of eight instances,
32 in all, and each chain carries four layers, one per lane, with no lane
left unused. The radio unit is given for each level in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``, Release 2.0
     - ``scamander_l4``, Release 2.0
   * - Instances and chains of eight
     - 48 in 6 chains
     - 32 in 4 chains
   * - Cells of one instance at synthesis and placed
     - 53,787 and 65,921
     - 62,122 and 77,812
   * - Standard-cell area of one instance
     - 8,761.1 um2
     - 10,379.5 um2
   * - Die of one instance
     - 29,262.6 um2
     - 32,481.9 um2
   * - Die of all instances
     - 1.405 mm2
     - 1.039 mm2
   * - Power of one instance at TT on the workload
     - 28.2 mW
     - 32.5 mW
   * - Power of all instances at TT on the workload
     - 1.352 W
     - 1.040 W
   * - Ring cycles for a frame through all instances on one ring
     - 384 (1.92 us)
     - 256 (1.28 us)

The dies follow from the fixed outlines, so the derivative takes 26% less
die area than the block for the same 16 layers, and 23%
less power. The architecture plan (Scamander-ULC architecture, section 10)
estimated about 1.03 mm2 and about 1.0 W for the 32 instances, against
1.40 mm2 and 1.36 W for the 48 instances of Release 1.1. Each instance's
power includes 12.0 mW of the limits' SRAM estimate (section 9).

3.2 Abutment and roles
------------------------------------------------------------------------------

The eight instances of a chain stand in one row in R0 orientation, each
abutting the next at a pitch of 241.92 um. A chain is 1,935.36 x 120.96 um
with the head at the west end. A chain of ``scamander_l4`` abuts at a
pitch of 254.88 um and is 2,039.04 x 127.44 um. The role is set by
``CTRL.head`` and ``CTRL.tail`` over the register ring, and each role needs
what the table below gives.

.. list-table::
   :header-rows: 1

   * - Role
     - Position
     - ``CTRL``
     - ``csc_in_*``
     - ``csc_out_*``
   * - Head
     - 0 (west end)
     - ``head`` = 1, ``tail`` = 0
     - Ignored. Tie low at the chip level
     - To position 1
   * - Middle
     - 1 to 6
     - ``head`` = 0, ``tail`` = 0
     - From the western neighbour
     - To the eastern neighbour
   * - Tail
     - 7 (east end)
     - ``head`` = 0, ``tail`` = 1, ``shift`` as the layer needs
     - From position 6
     - Rounded 16-bit I and Q, sign-extended in each 32-bit half, to the
       chip's layer output

A core reset returns ``CTRL`` to 0x0100, which is the middle role with a shift
of 0. Software must therefore write ``CTRL`` of the head and the tail after
each release of ``rst_n`` and before cascade traffic starts, because the role
and shift may change only while no cascade traffic or predictor update is in
flight. In functional mode ``scan_en`` is held low.

The ring ports abut in the same way. A node passes each beat on after
8 ``ring_clk`` cycles and is addressed by a 6-bit hop count, so one ring can
address up to 64 nodes and all 48 instances fit on one ring, which a frame
then passes in 384 ring cycles (1.92 us). The 32 instances of
``scamander_l4`` take 256 ring cycles (1.28 us). How the chains are joined
into rings, and where the ring controller sits, is left to the chip.

4 Clocks, resets and the advance enable
==============================================================================

4.1 Clocks
------------------------------------------------------------------------------

The clocks are given in the table below. The insertion delay that the
port budgets see is the mean clock arrival at the port registers, which
section 1.1 gives for each level.

============  ============================  ============
Clock         Mode ``func``                 Mode
                                            ``shift``
============  ============================  ============
``clk``       904.22 ps (1105.92 MHz)       10 ns
``ring_clk``  5.0 ns (200 MHz),             10 ns
              asynchronous to ``clk``
============  ============================  ============

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty. Port budgets
are counted from the mean arrival at the port registers. The chip must
therefore give the ``clk`` pins of a chain equal arrival, and any skew between
two neighbours comes out of the margins in section 5.2. How far the port
registers lie from their mean at SS in the sign-off runs is given in the
table below.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``scamander``, Release 2.2
     - ``scamander_l4``, Release 2.2
     - Limit (5% of the period)
   * - ``clk``
     - 23.9 ps
     - 44.8 ps
     - 45.2 ps
   * - ``ring_clk``
     - 17.3 ps
     - 31.5 ps
     - 250 ps

Each SRAM is clocked from ``clk`` through a clock gate of its own, which is
enabled by the SRAM's registered chip enable. The SRAM's clock pin therefore
sees an edge only in the cycles in which the SRAM is accessed, and the power
of section 7 depends on the access rate. In shift mode ``scan_en`` opens
these gates along with all other clock gates. ``seq_adv_en`` never gates the
SRAM clocks, because the weight-load port is never frozen and a read issued
at the last enabled edge must still reach the SRAM at the next edge. The
gates lie inside the block and need nothing from the chip. In the release
run of Release 1.1 the own check ``sram_clock`` saw an SRAM clock edge in
each of the 2,864 accesses of the eight SRAMs and in none of their 444,608
idle cycles, with ``seq_adv_en`` low in 39.7% of the cycles, and found the
gates open in shift mode.

4.2 Resets
------------------------------------------------------------------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is asserted
asynchronously and released through a two-flop synchronizer in the block, and
either pin may be driven from any domain. Both must be held low for at least
20 ns (4 ``ring_clk`` cycles), because the ring node must also see a core
reset. The port values in reset are given in the interface specification,
section 2.1.

4.3 Advance enable
------------------------------------------------------------------------------

``seq_adv_en`` is registered at the north edge, and when it is low all
datapath registers hold at the next edge. The sequencer holds ``seq_adv_en``
and ``seq_sym`` low from the assertion of ``rst_n`` until at least 4 ``clk``
cycles after its release. An instance that leaves reset a cycle late would
otherwise miss the first strobe and keep a symbol number one lower than its
neighbours.

The cascade schedule is counted from the enabled edge at which the instances
of a chain take antenna 7 of a subcarrier (interface specification,
section 8.2). The samples, strobes and ``seq_adv_en`` must therefore reach
the eight instances of a chain in the same ``clk`` cycle, and any pipeline
registers that the chip adds on the way must be equal in number for each.

Inside the block the pin feeds nine parallel registers, which reach 303
endpoints. In ``scamander_l4`` it feeds ten, one more for the fourth lane,
which reach 353 endpoints. The worst slacks of the paths from the pin to
these registers and from them to every endpoint, against the pin's 50%
budget, are given in the table below (own check ``advance_enable``).

.. list-table::
   :header-rows: 1

   * - Slack
     - ``scamander``, Release 2.2
     - ``scamander_l4``, Release 2.2
   * - Setup at SS
     - +90.9 ps
     - +110.5 ps
   * - Hold at FF
     - +41.6 ps
     - +42.0 ps

5 Port timing
==============================================================================

5.1 Budgets
------------------------------------------------------------------------------

The share of the period that each interface leaves outside the block is given
in the table below. Inputs are modelled as driven by ``BUFx2_ASAP7_75t_L`` and
outputs as loading 4 fF, and each port is buffered inside the block.

==========================  ======================  ========
Ports                       Outside                 Inside
==========================  ======================  ========
``smp_*``                   45% (407 ps)            497 ps
``wld_*``, ``seq_*``        50% (452 ps)            452 ps
``csc_*``, in and out       65% (588 ps)            316 ps
``ring_*``, in and out      40% of 5 ns (2.0 ns)    3.0 ns
``scan_*``, shift mode      50% of 10 ns            5 ns
==========================  ======================  ========

All hold budgets are 0 from the mean clock edge. The worst slacks of the
sign-off runs, over all paths, are given in the table below.

.. list-table::
   :header-rows: 1

   * - Slack
     - ``scamander``, Release 2.2
     - ``scamander_l4``, Release 2.2
   * - Setup at SS
     - +14.3 ps
     - +19.1 ps
   * - Hold at FF
     - +13.1 ps
     - +11.3 ps

5.2 Cascade joint
------------------------------------------------------------------------------

The cascade registers sit next to the west and east pins. With hold budgets
of 0, an output does not change before the mean edge of its block, and an
input accepts data that changes right at the mean edge of its block. When
both neighbours meet their port checks and see the same mean edge, the joint
holds, and any hold repair that it needs is made inside the block on
``csc_in_*`` and ``ring_in_*`` (design review, DR-9). The two insides of a
``csc_*`` joint add up to 632 ps, so the joint keeps 272 ps of the period
for setup beyond the slacks below.

Timed on the release database of Release 1.1 with sign-off's SS and FF
parasitics and the ``func`` constraints (``scripts/joint_slack.tcl``), the
worst slacks of the joint ports are given in the table below.

==============  ==================  =================
Ports           Setup at SS (ps)    Hold at FF (ps)
==============  ==================  =================
``csc_in_*``    +54.7               +16.2
``csc_out_*``   +73.0               +67.2
``ring_in_*``   +2,773              +8.3
``ring_out_*``  +2,742              +71.5
==============  ==================  =================

An upstream neighbour whose ``clk`` arrives up to about 83 ps (67.2 + 16.2)
before that of its downstream neighbour at FF therefore still meets hold at
the cascade joint. At the ring joint the margin is about 80 ps of
``ring_clk`` (71.5 + 8.3).

A chain of eight of each level was also timed from its hand-off views,
with the instances placed in R0 at the chain pitch and every joint pin on
its neighbour's (run record "Chain of eight"). Every second instance had
its ``clk`` 83 ps and its ``ring_clk`` 80 ps late, so that four joints saw
this skew against hold and three against setup. The views were the
derated views of the Release 2.0 databases, and the SDC's derates were put
on their arcs once more. The worst joint slacks are given in the table
below (run record "Release 2.0", section 6).

================  =========================  =========================
Level             Setup at SS, csc / ring    Hold at FF, csc / ring
                  (ps)                       (ps)
================  =========================  =========================
``scamander``     +350.2 / +4,476.9          +24.1 / +34.3
``scamander_l4``  +314.0 / +4,461.0          +42.3 / +37.8
================  =========================  =========================

On the views of Release 1.1 and of the derivative's first full pass, which
held no derates, the same check gave hold slacks of +33.5 / +21.2 ps and
+18.4 / +38.1 ps (run record "Chain of eight"). The hold slacks from the views rest on
their late clock-to-output (section 10), so the flat joint slacks above
remain the reference for hold.

6 Scan
==============================================================================

Scan is full. All flops are scan flops except the four of the two reset
synchronizers (``u_core_reset`` and ``u_ring_reset``, two each), and the
flow stops at floorplan if any other register is left unscanned. Chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The chains of Release
2.2 (commit 55fefb2), as its release runs stitched them at placement, are
given in the table below (run record "Release 2.2").

=========  ============  ======================  ======================
Chains     Clock         ``scamander``           ``scamander_l4``
=========  ============  ======================  ======================
0 to 15    ``clk``       531 or 532 flops        637 or 638 flops
16         ``ring_clk``  193 flops               193 flops
=========  ============  ======================  ======================

In shift mode ``scan_en`` is 1, which also opens all clock gates, and both
clocks run at 10 ns from separate tester pins. The kit's scan flop has only
an inverted output, so a chain inverts at each flop. A chain of odd length
(531, 637 or 193 flops) returns its pattern inverted, and one of even length
returns it true. The chains are stitched by location after placement
(``flow/scan_stitch.tcl``), and their order is given only by the final
netlist.

The transitions of ``scan_en`` are not timed at sign-off, because it is held
by case analysis in both modes. The flow bounds its paths at 5 ns, and the
test program must let it settle for half a shift period before the next edge.

The own check ``scan_shift`` shifts a pattern through all 17 chains and
back. The worst slacks in shift mode in the sign-off runs are given in the
table below. The hold slack at FF is what the tester's drivers of the scan
inputs may use after the block's mean clock edge.

.. list-table::
   :header-rows: 1

   * - Slack in shift mode
     - ``scamander``, Release 2.2
     - ``scamander_l4``, Release 2.2
   * - Setup at SS
     - +4,562.2 ps
     - +4,582.0 ps
   * - Hold at FF
     - +13.1 ps
     - +11.3 ps

7 Supply and power
==============================================================================

The block has one supply, 0.70 V nominal (0.63 V at SS and 0.77 V at FF). The
static drop is judged at TT with the workload's power and the chip's bumps as
feed points. Until the chip's bump map is known, flip-chip bumps of 16 um on a
50 um pitch are assumed for each rail, VDD and VSS in a checkerboard, at the
centres given below.

=======  ==============  ============
Rail     x (um)          y (um)
=======  ==============  ============
``VDD``  14.96 + 50 i    35, 85
``VSS``  39.96 + 50 i    10, 60, 110
=======  ==============  ============

This puts 10 VDD and 12 VSS bumps over ``scamander`` and 10 VDD and 15 VSS
bumps over the wider die of ``scamander_l4``. ``scripts/bump_sources.py``
writes their feed points into the sign-off configuration, 4 um apart under
each pad on both M9 straps of its rail. The results of the sign-off runs
are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``, Release 2.2
     - ``scamander_l4``, Release 2.2
     - Limit
   * - Static drop, ``VDD``
     - 0.79%
     - 0.78%
     - 2%
   * - Static drop, ``VSS``
     - 0.61%
     - 0.57%
     - 2%
   * - Power on the workload at TT
     - 28.1 mW
     - 32.7 mW
     - 30.0 mW target for ``scamander``

The 2% limit is shared with the chip level above, because the drops add.
Each level's figure holds only for the assumed lattice, and the chip's bump
map must be checked against it.

The power is that of one instance on the activity of its level's workload.
It counts each SRAM at its Liberty view plus an estimate of 1.5 mW that the
sign-off limits add on top, and these estimates make up 12.0 mW of each
level's figure. At the same workload the 48 instances of ``scamander`` take
1.347 W and the 32 of ``scamander_l4`` take 1.047 W; section 3.1 gives
Release 2.0. Release 1.0 took 52.7 mW for one instance and about 2.5 W for
48, with the same 12.0 mW of estimate in each.

The power of one instance was split by group on Release 1.0, Release 1.1
and the derivative's first full pass, as given in the table below
(``scripts/power/breakdown.py``, run records "Power breakdown of
Release 1.0", "Release 1.1" and "Four-lane first full pass", section 9).
Release 2.0 keeps the RTL and the workloads of these runs, so its SRAM
groups are the same, and the other groups change with the layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - ``scamander_l4``, first full pass (mW)
   * - SRAM clock pins
     - 23.805
     - 0.250
     - 0.250
   * - SRAM leakage and other pins
     - 1.035
     - 1.033
     - 1.033
   * - SRAM estimate of the limits, 1.5 mW each
     - 12.000
     - 12.000
     - 12.000
   * - Combinational cells
     - 7.036
     - 6.978
     - 9.283
   * - Registers
     - 4.286
     - 4.300
     - 5.384
   * - Clock tree buffers, inverters and gates
     - 4.231
     - 3.364
     - 4.231
   * - Hold cells
     - 0.339
     - 0.320
     - 0.485
   * - Total
     - 52.732
     - 28.245
     - 32.667

Of the 24.5 mW that Release 1.1 saved against Release 1.0, 23.6 mW is on
the SRAM clock pins, which see an edge only in accessed cycles
(section 4.1), and 0.87 mW is on the clock tree, whose leaf buffers are
BUFx6f.

8 Cascade latency
==============================================================================

A beat at ``csc_in`` reaches ``csc_out`` in 4 enabled ``clk`` edges, which is
the limit of the chain's latency budget. The measurements are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Level
     - View and run
     - Result
   * - Testbench, all beats of the chained symbols, middle and tail roles
     - ``scamander``
     - RTL, in the sign-off of the release run
     - 4
   * - Testbench, all beats of the chained symbols, middle and tail roles
     - ``scamander_l4``
     - RTL, in the sign-off of the release run
     - 4
   * - Own check ``cascade_latency``, 8 beats each under a random enable,
       ``CTRL`` written over the ring, middle and tail roles and head timing
     - ``scamander``
     - Final netlist of the release run
     - 4 enabled edges from csc_in to csc_out, and the head loads beat l at e + 9 + l (l = 0 to 2)
   * - Own check ``cascade_latency``, as above with four beats per
       subcarrier
     - ``scamander_l4``
     - Final netlist of the release run
     - 4 enabled edges from csc_in to csc_out, and the head loads beat l at e + 9 + l (l = 0 to 3)
   * - ``make chain-sim``, a chain of eight over one symbol of 3,276
       subcarriers
     - ``scamander_l4``
     - RTL (run record "Chain of eight")
     - Every position on the schedule below, 13,104 tail beats equal to
       the model
   * - ``make chain-sim``, as above
     - ``scamander``
     - RTL (run record "Chain of eight")
     - Every position on the schedule below, 9,828 tail beats equal to
       the model

A head loads beat ``l`` of a subcarrier into its output register at enabled
edge ``e + 9 + l``, where ``e`` is the edge that took antenna 7, and each
later position adds 4, so the tail loads it at ``e + 37 + l``, which is
``e + 40`` for beat 3 of ``scamander_l4``. The chain simulations found
every position of both levels on this schedule.

9 Estimates
==============================================================================

The following figures rest on estimates:

* Paths into and out of the SRAMs use the macro's typical-only timing view at
  all corners, derated by 10% where the cells are derated by 5%, and so do
  the Liberty views of section 10.
* Of each level's power, 13.28 mW is the power of the SRAMs, as measured
  on Release 1.1 and on the derivative's first full pass. Their Liberty view
  gives 1.28 mW for the eight, of which 0.25 mW is on the clock pins and
  1.03 mW is leakage and other pins. A clock pin takes 1.345 pJ an edge and
  sees two edges per access, and each SRAM was accessed in 358 of the
  workload's 34,156 cycles (1.05%, 148 reads and 210 writes). A chip whose
  traffic accesses the SRAMs more often will see more power on these pins.
* The other 12.0 mW of the SRAMs is the estimate of 1.5 mW each that the
  limits add to the view. The static drop took each SRAM at 1.66 mW, its
  share of the 13.28 mW, which is slightly above the 1.5 mW that the
  specification assumes.
* Glitch power is left out, because the activity comes from a simulation
  without cell delays.
* The static drop assumes the bump lattice of section 7.
* The die area and power of the 32 instances in section 3.1 that the
  architecture plan gives (about 1.03 mm2 and 1.0 W) are estimates.

10 Hand-off views
==============================================================================

``make handoff`` builds the views below into ``build/handoff/`` from the
final database, its netlist and sign-off's parasitics, without running the
flow again. ``make handoff LEVEL=scamander_l4`` builds those of the
derivative into ``build/scamander_l4/handoff/``, and ``make handoff-check``
takes the same level. The views are build products and are not committed.
The enable report of each release run (own check ``advance_enable``) and the
cascade latency of section 8 go with them.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The final layout
   * - Netlist with physical cells
     - All instances, including taps, decaps and fillers
   * - Netlist without physical cells
     - Logic only, for simulation and timing
   * - LEF abstract
     - Size, pins and blockages of the block, with ``clk`` and ``ring_clk``
       marked as clock pins
   * - Liberty, ``func`` and ``shift``, each at SS, TT and FF
     - Timing model of the routed block in that mode at 0.63 V and 100 C,
       0.70 V and 25 C, and 0.77 V and 0 C, with that corner's parasitics
       and the SDC's derates
   * - SPEF at SS, TT and FF
     - Sign-off's extracted parasitics
   * - SDC, ``func`` and ``shift``, each at SS, TT and FF
     - Constraints of each mode with port delays as numbers that include
       that corner's mean clock arrival, readable without the sign-off tool

The Liberty views and the SDCs are named after their mode and corner, so
``scamander_shift_FF.lib`` holds the library ``scamander_shift_FF``, and every
Liberty view holds the one cell ``scamander``. The views of ``scamander_l4``
carry its level in the same way (``scamander_l4.gds``, ``scamander_l4.lef``,
``scamander_l4_func_SS.lib`` with the library ``scamander_l4_func_SS`` and
the cell ``scamander_l4``), so the two levels' views can be read into one
chip library without a collision. Each Liberty view is written in
a separate session with only its corner's libraries loaded, from the SDC of
its mode and corner. Its constraints leave out the driving cell of the clock
ports, because the chip's clock tree drives them and the model would otherwise
carry a buffer delay in each arc.

The tool's model writer leaves out the SDC's derates (0.95 early and 1.05
late on cells and nets, 0.90 and 1.10 on the SRAM), and its clock-to-output
tables leave out the wire from the output driver to the port. From
Release 2.0 on, every value of a Liberty view is therefore taken from flat
timing of the routed block in the same session, with the view's SDC and
parasitics and the derates in place. Setup arcs come from late data and
early clock, hold arcs from early data and late clock, and clock-to-output
from the late arrival at the port, wire included. A chip-level run must
not derate the block's arcs again, so the chip's SDC must set the derate
of the ``scamander`` and ``scamander_l4`` cells to 1.0. The
``set_max_delay -ignore_clock_latency`` of ``rst_n`` and ``ring_rst_n``
cannot be carried by a Liberty arc and is left out of the views. Their
recovery arcs are timed against the clock, and the bound must be applied
at the chip level. The views of Release 1.1 and of the
derivative's first full pass were optimistic in every kind of arc. At SS
their setup arcs lay up to 25.2 ps (``scamander``) and 27.3 ps
(``scamander_l4``) below flat timing with the derates, and their
clock-to-output at 4 fF up to 68.5 ps and 84.6 ps below it (run record
"Derated Liberty views").

A view carries one clock-to-output per arc, the late one. At 4 fF and SS
the early arrival at the outputs lay up to 74.8 ps (``scamander``) and
75.8 ps (``scamander_l4``) below the view's value on the views rebuilt from
the Release 1.1 and first-pass databases. A hold check at the chip level on
the block's outputs that uses the views is therefore optimistic by up to
that much, and the hold margin of a joint must be taken from flat timing
of the block, as in section 5.2.

In shift mode ``scan_en`` holds the SE pin of every clock gate at 1, and
OpenSTA passes no rising edge through an ICG in that state. The sessions that
write the views therefore hold the SE pins of the gates at 0, which lets the
gates pass both edges as the open gates do. The stand-alone SDCs do not contain
this setting, and a flat shift-mode timing run in OpenSTA must add it. Without
it, only 58 of the 308 signal ports of the Release 1.0 database have arcs in
the shift model, and chains 0 to 15 have none. With it, flat timing on the
shift SDCs of that database gives sign-off's worst shift slacks at SS and FF.

Because ``scan_en`` reaches only the SE pins of the scan flops and the clock
gates, the ``shift`` and ``func`` models of Release 1.1 have the same arcs
with the same values to within 0.001 ps, as in Release 1.0. The modes
differ in their clock periods and port budgets, which only the SDCs carry,
so each Liberty view must be used with the SDC of its mode.

``make handoff-check`` holds the views to each other. It checks the LEF
size and pin sides against the die and section 2.2, that the LEF marks exactly
the clock ports of the SDCs as clock pins, and the pins of the LEF and the
Liberty views against the ports of both netlists. It also checks that each
Liberty view has the timing arcs that the ports and the SDC of its mode call
for, that the shift views time every scan port at the clock of its chain, that
the clock-to-output is shorter at FF than at SS, and that all SDCs read back.
It then times each mode and corner flat from the routed database and holds
every value of each Liberty view to that timing within 2% or 3 ps,
whichever is larger. Clock-to-output and the output transition are
compared at the SDC's 4 fF and at the smallest and largest load of each
table, and the comparison is written to ``check/flat_arcs.txt`` in the
views folder. On the views of Release 2.2, built in the release runs,
the worst deviation was 0.42 ps on ``scamander`` and 0.46 ps on
``scamander_l4``; on the views built again from the
Release 2.0 databases it was 0.80 ps on ``scamander`` and 0.40 ps on
``scamander_l4``. A missing view or section, or a value out or missing,
fails it.

Both levels' Liberty and LEF views are also read in one session with a
netlist that instantiates one ``scamander`` and one ``scamander_l4``, which
must link each instance to its own LEF macro and Liberty cell and time a
path through each (``make handoff-both``). On the views of Release 1.1 and
of the derivative's first full pass it did, and it caught 4 of 4 broken
pairs (run record "Four-lane first full pass", section 7).

11 Not checked
==============================================================================

The following was not checked:

* A chain of eight was timed only from the Liberty and LEF views, in
  ``func`` mode for setup at SS and hold at FF, on Release 1.1 and the
  derivative's first full pass and again on the derated views of
  Release 2.0. It was simulated only on RTL with a steady advance enable. On
  ``scamander`` the joints' hold margins from the views exceed the flat
  sums of section 5.2 by about 25 ps on the cascade and 13 ps on the ring.
  The views hold the late clock-to-output only (section 10), which may
  account for part of this, but it was not traced.
* The flat joint slacks of section 5.2 were measured on ``scamander`` of
  Release 1.1 only.
* The hand-off views have not been read by a chip-level flow. The LEF
  abstracts were placed in abutment only by the chain check of section 5.2,
  which checks the joint pins but runs no DRC, and the Liberty views were
  compared with flat timing of their own database only.
* The bump lattice is an assumption. Dynamic drop and electromigration were
  not analysed.
* Antennas were not checked, because the kit has no antenna rules.
* Only the shift of the chains was simulated. No test patterns, fault
  coverage or scan description were produced.
* The SRAM has no slow or fast view.
* Flat shift-mode timing with the clock gates' SE pins at 0 was compared
  with sign-off only on the Release 1.0 database, at SS and FF.
* The Liberty views hold late clock-to-output only, so hold at the
  block's outputs cannot be timed from them (section 10). Setup and hold
  arcs are single values at the SDC's driving cell (``BUFx2_ASAP7_75t_L``).
  ``make handoff-check`` compares the clock-to-output tables at 4 fF and at
  the ends of each table only, and skips the 4 fF point of the
  ``scan_out[15]`` tables of ``scamander_l4``, which start at 11.52 fF.
* The shift-mode SDCs of Release 1.0 were written while the clock gates
  passed no rising edge in OpenSTA, so their mean clock arrival on the
  ``clk`` side was wrong. Their minimum port delays were 9.2 to 9.4 ps and
  their maximum delays 1.9 to 7.0 ps too high. From Release 1.1 they equal
  the ``func`` values.
