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

Measured figures in this document come from the release run of Release 1.1
(commit 066afa2, RTL c912160, run record "Release 1.1") at the fixed
outline of section 2, unless a section names another run. Release 1.1 has
the function, ports, outline and timing targets of Release 1.0, with gated
SRAM clocks and smaller leaf clock buffers for lower power.

The four-lane derivative, level ``scamander_l4``, is the same block at
``LANES`` = 4. It has the ports, pin order, clocks, supply and modes of
``scamander``, and its cell is named ``scamander_l4`` in every view, so both
blocks can stand in one chip library. Figures of ``scamander_l4`` come from
its first full pass (run record "Four-lane first full pass"), which is not a
release and is not signed off. A figure that names no level is a figure of
``scamander``.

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
     - 285.0 ps / 162.4 ps
     - 312.3 ps / 179.4 ps
   * - Mean ``ring_clk`` arrival at the port registers, SS / FF
     - 157.7 ps / 92.3 ps
     - 153.9 ps / 91.3 ps
   * - Scan chain lengths, chains 0 to 15 and chain 16
     - 531 or 532, and 193 flops
     - 637 or 638, and 193 flops
   * - Power at TT on the workload
     - 28.2 mW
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
synthesis"). The release run has 53,787 cells at synthesis and 65,755
placed, of which 11,058 are hold cells inserted by the hold repair.

A radio unit of 16 layers then needs six chains of eight instances, 48 in
all, which take 1.40 mm2 of die at the fixed outline. Five chains carry three
layers each, one per lane, and the sixth carries the last layer on lane 0.
Lanes 1 and 2 of the sixth chain still produce beats 1 and 2 of each
subcarrier, and the chip discards them.

With ``scamander_l4`` the radio unit needs four chains of eight instances,
32 in all, and each chain carries four layers, one per lane, with no lane
left unused. The radio unit is given for each level in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``, Release 1.1
     - ``scamander_l4``, first full pass
   * - Instances and chains of eight
     - 48 in 6 chains
     - 32 in 4 chains
   * - Cells of one instance at synthesis and placed
     - 53,787 and 65,755
     - 62,122 and 77,756
   * - Die of one instance
     - 29,262.6 um2
     - 32,481.9 um2
   * - Die of all instances
     - 1.40 mm2
     - 1.039 mm2
   * - Power of all instances at TT on the workload
     - 1.36 W
     - 1.045 W
   * - Ring cycles for a frame through all instances on one ring
     - 384 (1.92 us)
     - 256 (1.28 us)

The architecture plan (Scamander-ULC architecture, section 10) estimated
about 1.03 mm2 and about 1.0 W for the 32 instances, against 1.40 mm2 and
1.36 W for the 48 of ``scamander``.

3.2 Abutment and roles
------------------------------------------------------------------------------

The eight instances of a chain stand in one row in R0 orientation, each
abutting the next at a pitch of 241.92 um. A chain is 1,935.36 x 120.96 um
with the head at the west end. A chain of ``scamander_l4`` abuts at a
pitch of 254.88 um and is 2,039.0 um. The role is set by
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
then passes in 384 ring cycles (1.92 us). How the six chains are joined into
rings, and where the ring controller sits, is left to the chip.

4 Clocks, resets and the advance enable
==============================================================================

4.1 Clocks
------------------------------------------------------------------------------

The clocks are given in the table below with the mean clock arrival at the
port registers in the release run, which is the insertion delay that the
port budgets see.

============  ============================  ============  =====================
Clock         Mode ``func``                 Mode          Mean arrival, SS / FF
                                            ``shift``     (release)
============  ============================  ============  =====================
``clk``       904.22 ps (1105.92 MHz)       10 ns         285.0 ps / 162.4 ps
``ring_clk``  5.0 ns (200 MHz),             10 ns         157.7 ps / 92.3 ps
              asynchronous to ``clk``
============  ============================  ============  =====================

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty. Port budgets
are counted from the mean arrival at the port registers. The chip must
therefore give the ``clk`` pins of a chain equal arrival, and any skew between
two neighbours comes out of the margins in section 5.2. In the release run
the ``clk`` port registers lie within 23.6 ps of the mean at SS, against a
limit of 45.2 ps (5% of the period), and the ``ring_clk`` ones within
14.3 ps, against 250 ps. The mean arrivals of ``scamander_l4`` are given in
section 1.1, and its ``clk`` port registers lie within
29.2 ps of the mean at SS.

Each SRAM is clocked from ``clk`` through a clock gate of its own, which is
enabled by the SRAM's registered chip enable. The SRAM's clock pin therefore
sees an edge only in the cycles in which the SRAM is accessed, and the power
of section 7 depends on the access rate. In shift mode ``scan_en`` opens
these gates along with all other clock gates. ``seq_adv_en`` never gates the
SRAM clocks, because the weight-load port is never frozen and a read issued
at the last enabled edge must still reach the SRAM at the next edge. The
gates lie inside the block and need nothing from the chip. In the release
run the own check ``sram_clock`` saw an SRAM clock edge in each of the
2,864 accesses of the eight SRAMs and in none of their 444,608 idle cycles,
with ``seq_adv_en`` low in 39.7% of the cycles, and found the gates open in
shift mode.

4.2 Resets
------------------------------------------------------------------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is asserted
asynchronously and released through a two-flop synchronizer in the block, and
either pin may be driven from any domain. Both must be held low for at least
20 ns (4 ``ring_clk`` cycles), because the ring node must also see a core
reset. While the core is in reset ``wld_ready`` and ``csc_out_valid`` are 0,
and the ring node refuses all frames addressed to the instance.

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
endpoints. In the release run the paths from the pin to the nine registers
and from them to every endpoint have at worst +135.2 ps of setup at SS and
+27.1 ps of hold at FF, both on input paths, against the pin's 50% budget
(own check ``advance_enable``). In ``scamander_l4`` the pin feeds ten
registers, one more for the fourth lane, which reach
353 endpoints with at worst +119.5 ps of
setup at SS and +27.5 ps of hold at FF.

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

All hold budgets are 0 from the mean clock edge. In the release run the
worst setup slack is +34.1 ps at SS, on a path inside the block, and the
worst hold slack is +8.3 ps at FF, from the port ``ring_in_data[13]`` into
the ring node. In the first full pass of ``scamander_l4`` they are
-16.6 ps (6 endpoints miss) at SS and +7.4 ps at FF.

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

Timed on the release database with sign-off's SS and FF parasitics and the
``func`` constraints (``scripts/joint_slack.tcl``), the worst slacks of the
joint ports are given in the table below.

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

6 Scan
==============================================================================

Scan is full. All flops are scan flops except the four of the two reset
synchronizers. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and
the chains of the release run are given in the table below.

=========  ============  =====================
Chains     Clock         Flops in each
=========  ============  =====================
0 to 15    ``clk``       531 or 532
16         ``ring_clk``  193
=========  ============  =====================

The derivative has the same 17 chains and ports. Its chains 0 to 15 hold
637 or 638 flops and chain 16 holds 193.

In shift mode ``scan_en`` is 1, which also opens all clock gates, and both
clocks run at 10 ns from separate tester pins. The kit's scan flop has only
an inverted output, so a chain inverts at each flop. A chain of odd length
(531 or 193 flops) returns its pattern inverted, and one of even length
returns it true. The chains are stitched by location after placement
(``flow/scan_stitch.tcl``), and their order is given only by the final
netlist.

The transitions of ``scan_en`` are not timed at sign-off, because it is held
by case analysis in both modes. The flow bounds its paths at 5 ns, and the
test program must let it settle for half a shift period before the next edge.

In the release run all 17 chains shift a pattern through and back (own
check ``scan_shift``), with +4,594 ps of setup at SS in shift mode. Hold
at FF is at least +8.3 ps in shift mode, which is what the tester's
drivers of the scan inputs may use after the block's mean clock edge.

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
each pad on both M9 straps of its rail. The results of the release run are
given in the table below.

============================  ==============================  ==============
Figure                        Release run                     Limit
============================  ==============================  ==============
Static drop, ``VDD``          0.83% (5.78 mV), below SRAMs    2%
Static drop, ``VSS``          0.66% (4.61 mV), between SRAMs  2%
Power on the workload at TT   28.2 mW                         30.0 mW target
============================  ==============================  ==============

The 2% limit is shared with the chip level above, because the drops add. The
block's figure holds only for the assumed lattice, and the chip's bump map
must be checked against it.

The power is that of one instance on the activity of the workload. It
counts each SRAM at its Liberty view plus an estimate of 1.5 mW that the
sign-off limits add on top, and these estimates make up 12.0 mW of the
28.2 mW. At the same workload the 48 instances of the radio unit take
1.36 W (48 x 28.2 mW). Release 1.0 took 52.7 mW for one instance and about
2.5 W for 48, with the same 12.0 mW of estimate in each. The power of one
instance is split by group in the table below (``scripts/power/breakdown.py``
on the release run, and run record "Power breakdown of Release 1.0").

=========================================  ===========  ===========
Group                                      Release 1.0  Release 1.1
                                           (mW)         (mW)
=========================================  ===========  ===========
SRAM clock pins                            23.805       0.250
SRAM leakage and other pins                1.035        1.033
SRAM estimate of the limits, 1.5 mW each   12.000       12.000
Combinational cells                        7.036        6.978
Registers                                  4.286        4.300
Clock tree buffers, inverters and gates    4.231        3.364
Hold cells                                 0.339        0.320
Total                                      52.732       28.245
=========================================  ===========  ===========

Of the 24.5 mW saved, 23.6 mW is on the SRAM clock pins, which now see an
edge only in accessed cycles (section 4.1), and 0.87 mW is on the clock
tree, whose leaf buffers are now BUFx6f.

The power of one ``scamander_l4`` on its own four-lane workload is split in
the table below, from its first full pass. The SRAMs are counted as for
``scamander``, with the same 12.0 mW of estimate.

=========================================  =========================
Group                                      ``scamander_l4`` (mW)
=========================================  =========================
SRAM clock pins                            0.250
SRAM leakage and other pins                1.033
SRAM estimate of the limits, 1.5 mW each   12.000
Combinational cells                        9.283
Registers                                  5.384
Clock tree buffers, inverters and gates    4.231
Hold cells                                 0.485
Total                                      32.667
=========================================  =========================

The static drop of ``scamander_l4`` is 1.05% on ``VDD`` and
0.59% on ``VSS``, on its own bump lattice.

8 Cascade latency
==============================================================================

A beat at ``csc_in`` reaches ``csc_out`` in 4 enabled ``clk`` edges, which is
the limit of the chain's latency budget. The measurements are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Role
     - View and run
     - Result
   * - Testbench, all beats of the chained symbols
     - Middle and tail
     - RTL, in the sign-off of the release run
     - 4
   * - Own check ``cascade_latency``, 8 beats each under a random enable,
       ``CTRL`` written over the ring
     - Middle and tail, head timing
     - Final netlist of the release run
     - 4 in both roles; the head ignores ``csc_in`` and loads beat ``l``
       at ``e + 9 + l``
   * - Testbench on ``scamander_l4``, all beats of the chained symbols
     - Middle and tail
     - RTL, in the function group of the first full pass
     - 4
   * - Own check ``cascade_latency`` on ``scamander_l4``, four beats per
       subcarrier
     - Middle and tail, head timing
     - Final netlist of the first full pass of ``scamander_l4``
     - pass, 4 enabled edges in the middle and tail roles, head beats ``l`` = 0 to 3

A head loads beat ``l`` of a subcarrier into its output register at enabled
edge ``e + 9 + l``, where ``e`` is the edge that took antenna 7, and each
later position adds 4, so the tail loads it at ``e + 37 + l``, which is
``e + 40`` for beat 3 of ``scamander_l4``. This chain figure follows from
the specification and was not simulated on eight instances.

9 Estimates
==============================================================================

The following figures rest on estimates:

* Paths into and out of the SRAMs use the macro's typical-only timing view at
  all corners, derated by 10% where the cells are derated by 5%, and so do
  the Liberty views of section 10.
* Of the 28.2 mW, 13.28 mW is the power of the SRAMs. Their Liberty view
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
* The chain latency of section 8 is derived, not measured.
* The die area and power of the 32 instances in section 3.1 that the
  architecture plan gives (about 1.03 mm2 and 1.0 W) are estimates. The
  measured figures of ``scamander_l4`` come from a first full pass, not from
  a release.

10 Hand-off views
==============================================================================

``make handoff`` builds the views below into ``build/handoff/`` from the
final database, its netlist and sign-off's parasitics, without running the
flow again. ``make handoff LEVEL=scamander_l4`` builds those of the
derivative into ``build/scamander_l4/handoff/``, and ``make handoff-check``
takes the same level. The views are build products and are not committed.
The enable report of the release run (own check ``advance_enable``) and the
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

In shift mode ``scan_en`` holds the SE pin of every clock gate at 1, and
OpenSTA passes no rising edge through an ICG in that state. The sessions that
write the views therefore hold the SE pins of the gates at 0, which lets the
gates pass both edges as the open gates do. The stand-alone SDCs do not contain
this setting, and a flat shift-mode timing run in OpenSTA must add it. Without
it, only 58 of the 308 signal ports of the Release 1.0 database have arcs in
the shift model, and chains 0 to 15 have none. With it, flat timing on the
shift SDCs of that database gives sign-off's worst shift slacks at SS and FF.

Because ``scan_en`` reaches only the SE pins of the scan flops and the clock
gates, the ``shift`` and ``func`` models of the release run have the same
arcs with the same values to within 0.001 ps, as in Release 1.0. The modes
differ in their clock periods and port budgets, which only the SDCs carry,
so each Liberty view must be used with the SDC of its mode.

``make handoff-check`` holds the views to each other. It checks the LEF
size and pin sides against the die and section 2.2, that the LEF marks exactly
the clock ports of the SDCs as clock pins, and the pins of the LEF and the
Liberty views against the ports of both netlists. It also checks that each
Liberty view has the timing arcs that the ports and the SDC of its mode call
for, that the shift views time every scan port at the clock of its chain, that
the clock-to-output is shorter at FF than at SS, and that all SDCs read back.
A missing view or section fails it.

Both levels' Liberty and LEF views are also read in one session with a
netlist that instantiates one ``scamander`` and one ``scamander_l4``, which
must link and time a path through each instance (pass, one session linked one instance of each level to its own LEF macro and Liberty cell and timed a path through each, and 4 of 4 broken pairs were caught).

11 Not checked
==============================================================================

The following was not checked:

* ``scamander_l4`` is not signed off. Its figures and hand-off views come
  from its first full pass.
* No chain of eight instances was simulated or timed at either level. The
  joint rests on each instance meeting its port checks (section 5.2).
* The joint slacks of section 5.2 were measured on ``scamander`` only.
* The hand-off views have not been read by a chip-level flow. The LEF
  abstract has not been placed in abutment, and the Liberty views have not
  been compared with flat timing beyond ``make handoff-check``.
* The bump lattice is an assumption. Dynamic drop and electromigration were
  not analysed.
* Antennas were not checked, because the kit has no antenna rules.
* Only the shift of the chains was simulated. No test patterns, fault
  coverage or scan description were produced.
* The SRAM has no slow or fast view.
* Flat shift-mode timing with the clock gates' SE pins at 0 was compared
  with sign-off only on the Release 1.0 database, at SS and FF.
* The Liberty views appear to leave out the SDC's derates. On the
  Release 1.0 database one arc (``csc_out_valid`` clock to output at SS and
  1.44 fF) is 450.8 ps in the model, where flat timing gives 474.2 ps with
  the derates and 451.6 ps without, so the late arcs may be about 5%
  optimistic. This was not repeated on Release 1.1.
* The shift-mode SDCs of Release 1.0 were written while the clock gates
  passed no rising edge in OpenSTA, so their mean clock arrival on the
  ``clk`` side was wrong. Their minimum port delays were 9.2 to 9.4 ps and
  their maximum delays 1.9 to 7.0 ps too high. From Release 1.1 they equal
  the ``func`` values.
