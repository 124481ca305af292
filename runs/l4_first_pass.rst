==============================================================================
Four-lane first full pass
==============================================================================

The derivative ``scamander_l4`` is the block at ``LANES`` = 4, with its top
generated from the three-lane top by ``scripts/gen_l4_top.py``. Its first
full pass is ``make synth``, ``make place``, ``make grt`` and ``make final``
with ``LEVEL=scamander_l4 FLOW_THREADS=8`` on commit 30133cc (flow and
configuration) in the development tree, each stage run once, followed by
``signoff run signoff/scamander_l4.toml`` in both modes with every check,
the project's own checks and the hand-off views. It is a first pass and not
a release: it was not run from a fresh clone, and nothing was changed
between its stages.

1 Synthesis and size
==============================================================================

The flow's flat synthesis gave 62,130 cells in the yosys count (62,122
standard cells and the eight SRAMs, sign-off's ``synth_cells`` being the
first) and 13,934.4 um2, of which 8,316.5 um2 are standard cells. The trial
synthesis of run record "Lane count from the first synthesis" gave 62,148
cells and 8,312 um2 in the same count, on the RTL of commit 7b3bbd4,
before the Release 1.0 and 1.1 changes. The three-lane block gives 53,795
cells (7,135.8 um2 of standard cells) at the head, and its netlist is
Release 1.1's (equal SHA-256 of ``1_2_yosys.v``), so the fourth lane costs
8,335 cells and 1,181 um2.

``make unit-area`` synthesizes each level again with its module
boundaries kept and prints cells and area by unit. The table below gives
both levels. Without optimization across the boundaries the totals are
14% (cells) and 8% (area) above the flat synthesis, so the table gives
shares, not the flow's figures. ``u_wstore`` holds the SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``scamander`` cells
     - um2
     - ``scamander_l4`` cells
     - um2
   * - ``u_wstore``
     - 5,206
     - 6,301.3
     - 5,203
     - 6,295.9
   * - ``u_lane[k]`` (all lanes)
     - 17,763
     - 2,232.9
     - 23,684
     - 2,977.2
   * - ``u_epoch_ctrl.u_dpred[k]`` (all predictors)
     - 9,988
     - 1,349.3
     - 13,214
     - 1,797.2
   * - ``u_wprep``
     - 13,502
     - 1,698.0
     - 13,351
     - 1,677.4
   * - ``u_cascade``
     - 7,822
     - 1,022.3
     - 8,007
     - 1,124.3
   * - ``u_wbank``
     - 2,423
     - 405.5
     - 3,217
     - 539.3
   * - ``u_epoch_ctrl`` (without predictors)
     - 1,554
     - 195.1
     - 1,795
     - 224.0
   * - ``u_wload``
     - 1,039
     - 159.9
     - 1,065
     - 164.2
   * - ``u_ring_node``, ``u_csr``, ``u_seq_ctrl``, ``u_cdc_handshake``, resets and top
     - 1,468
     - 193.6
     - 1,490
     - 196.1
   * - Total
     - 60,765
     - 13,557.9
     - 71,026
     - 14,996.7

A lane costs 744 um2 and a predictor 449 um2, and the weight banks grow by
a third. The cascade's local-sum FIFO grows by 102 um2.

2 Floorplan
==============================================================================

The first die comes from the synthesized area. The three-lane block's
final standard cells were 1.227 times its synthesized area (8,753.2 um2
against 7,135.8 um2). Scaled so, the derivative needs about 10,200 um2 of
standard cells, about 130 um2 of taps and 5,618 um2 of SRAM, which at 52%
is a core of about 30,700 um2. A 2:1 die with a 2.16 um margin and its core
height on the 2.16 um step of the block gives 254.88 x 127.44 um (core
250.56 x 123.12 um, 30,849 um2), which is the estimate of the plan.

The floorplan is the block's, scaled: the SRAM row along the north edge
with its four pairs face to face, 16 um pair channels, the 12 um centre
channel and 2 um halos (``flow/floorplan.tcl`` and ``flow/setup.tcl``,
unchanged). The row is 221.76 um wide, so the extra width of 12.96 um
goes to its ends, which are 14.40 um each (7.92 um in the block). The
first placement's congestion did not ask for wider channels: global
routing ended with no overflow, at most 31.6% use on M2. Pins keep the
block's rules (``flow/pins.tcl``, unchanged): samples, clocks, resets and
scan at the south centre, weight load and sequencer in the centre channel
of the north edge, cascade and ring on the west and east edges with every
east pin at its west partner's y.

The lanes and banks were left to the timing-driven placer, as in the
block. Fences were tried on a scratch copy of the floorplan: one
exclusive ``dbRegion`` a quarter of the core wide for each lane, holding
the lane's and its bank's registers and the logic in their fan-in only
(about 6,100 cells and 876 um2 each, 25.65 um tall at 55%). Global
placement initialized only its top-level region, detailed placement found
no cell in a wrong region, and the placement came out identical to the
unfenced one, so the fences had no effect in this OpenROAD and were
dropped. The placer put the units as below (centre of each unit's
registers, um).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - x
     - y
   * - ``u_lane[0]``, ``[1]``, ``[2]``, ``[3]``
     - 496, 492, 492, 492
     - 26.7, 140.6, 77.4, 76.7
     - 24.6, 19.8, 24.1, 61.6
   * - ``u_wbank.g_layer[0]`` to ``[3]``
     - 400 each
     - 99.2, 169.1, 112.2, 104.0
     - 14.4, 12.3, 14.5, 34.0
   * - ``u_epoch_ctrl.u_dpred[0]`` to ``[3]``
     - 557 each
     - 186.6, 209.8, 121.6, 179.6
     - 42.5, 67.1, 63.5, 69.9
   * - ``u_cascade``
     - 1,301
     - 63.5
     - 36.4
   * - ``u_wprep``
     - 1,331
     - 186.6
     - 40.6
   * - ``u_wstore`` SRAM wrappers 0 to 7
     - 134 each
     - 39.5 to 213.7
     - 103.0 to 106.8

So the lanes are not side by side under their own banks, which the plan
asks for: lane 3 lies above lane 2, and the banks sit together south of
the centre. The three-lane block's placement (Release 1.1) has the same
pattern. ``runs/scamander_l4_place.png`` is the placed layout.

3 Timing before routing
==============================================================================

The table below gives the worst slack after each stage, at SS for setup and
FF for hold, with scan flops, clock gates, the SDC's derates and
uncertainty in. Placement is timed with ideal clocks (``make
report-place``), the later stages with the built tree
(``scripts/stage_slacks.tcl`` on each stage's database with the functional
SDC read again).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``scamander_l4`` setup
     - hold
     - ``scamander`` (Release 1.1) setup
     - hold
   * - Placement, ideal clocks
     - -61.5 ps (6.8% of the period)
     - -12.6 ps
     - -15.6 ps
     - -12.6 ps
   * - Clock tree and its repair
     - -36.4 ps (4.0%)
     - -28.2 ps
     - +25.3 ps
     - -8.5 ps
   * - Global route and its repair
     - -24.6 ps (2.7%)
     - +12.4 ps
     - +29.5 ps
     - +9.8 ps

The block's figures come from the same scripts on the Release 1.1
databases. Placed timing is within about 5% of the period before routing,
but the derivative arrives at global routing 54 ps worse in setup than the
block. The worst paths at the tree stage are of two kinds:

- ``u_csr.head`` to ``u_cascade.add_data`` (the head role bit into the
  cascade adder, -36.4 ps). The role register lies at the centre
  (x = 140 um) and the cascade at x = 63 um, and the register is clocked
  from the ungated register tree at 402 ps while ``add_data`` hangs below
  the cascade's add gate at 329 ps. The block has the same path at 342 and
  283 ps. Both trees start with a chain of delay buffers that the tree
  builder adds to balance the register tree against the gates' tree: six
  in the derivative (150 ps), five in the block.
- Lane accumulators and the preparation unit's difference registers
  (``u_lane[1].u_lane.accumulator_q[30]``, ``u_wprep.delta_imag[12]``),
  which are logic-deep paths inside their units, at -5 ps or so.

Hold at the tree stage left one endpoint at -31.1 ps
(``u_seq_ctrl.g_advance[7].advance_copy`` scan input), with 10,964 hold
buffers, as many as the block's 10,924. Global routing then found 1,800
endpoints under the 20 ps hold margin (the block: 32) and added 2,143
buffers.

The fix belongs to closure, in the tree and the floorplan first: the
delay chain ahead of the register tree, and a role register beside the
cascade (an RTL change that the three-lane netlist would see, so it needs
the block signed off again).

4 Routing and the repair stage
==============================================================================

Detailed routing took 5,018 s and ended clean after seven passes (19,267
violations after the first, 2,322, 1,552, 36, 1, 1 and 0; the block's
Release 1.1 run started from 15,609). On the extracted parasitics the
routed block had 5 setup misses, worst -8.5 ps, and hold at +9.7 ps. The
repair stage's in-place step found nothing that helped, changed 6 cells
and rerouted 79 nets with the wires of the 558 nets under the clock's
non-default rule. That round ran 3,058 s, about a full detailed route,
and left setup at -16.6 ps and hold at +9.4 ps, so it cost 8 ps where it
should have gained. The block's repair stage had nothing to do in Release
1.1 (76 s). The final stage took 265 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan, placement
     - 141 s, 86 s, 462 s
   * - Clock tree and its repair
     - 1,295 s
   * - Global route and its repair
     - 1,324 s
   * - Detailed route and fill cells
     - 5,018 s
   * - Repair stage and its rerouting round
     - 3,058 s
   * - Final stage (metal fill, netlist, GDS)
     - 265 s
   * - Sign-off, both modes, every check
     - 926 s

5 Sign-off
==============================================================================

``signoff run signoff/scamander_l4.toml -j 8 --record`` ended::

    SIGNOFF FAIL scamander_l4 (not signed off): 26 passed; failed: slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.016586 ns (at least 0), u_csr.head$_SDFFE_PP0P_/QN to
         u_cascade.add_data[62]$_DFF_P_/D; 6 of 21650 endpoints miss, by 0.04841 ns in all
    fail slew/func/TT: 61.899 ps (at most 60), u_ring_node.line_data[4][10]$_DFF_P_/CLK;
         11 of 10393 pins over

The function group passed on the derivative with its own bench defines
and cases: bench (10 runs), gate simulation on the synthesized and the
final netlist (20 of 20), coverage and mutants. So did the logic group,
layout, DRC, LVS and the static drop. ``runs/signoff_l4_first_pass.txt``
holds the check lines, and ``runs/signoff.csv`` the derivative's figures
beside the block's, which stay those of Release 1.1.

The two misses are the first jobs of closure, and stand in
``signoff/pending`` with their figures (rows ``scamander_l4:slack:setup/func/SS``,
``scamander_l4:clocks:slew/func/TT`` and ``scamander_l4:clocks:slew/shift/TT``).
With those rows, ``signoff run signoff/scamander_l4.toml --only
slack,clocks`` on the same database printed both checks as ``OPEN`` with
the same figures; the whole run above was made before the rows were added.
``runs/scamander_l4_route.png`` is the final layout. The setup miss is the path
of section 3, 6 endpoints in ``u_cascade.add_data``. The clock pin slew
is on 11 registers of the ring node behind one ``ring_clk`` leaf, which
the leaf stage had moved (``flow/clock_leaves.tcl``) and which drives them
at 61.9 ps at TT.

The table below compares the figures with the block's release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander`` Release 1.1
     - ``scamander_l4`` first pass
   * - Cells at synthesis and placed
     - 53,787 and 65,755
     - 62,122 and 77,756
   * - Standard-cell area
     - 8,753.2 um2
     - 10,379.5 um2
   * - Utilization (own check)
     - 52.3%
     - 52.3%
   * - Setup at SS
     - +34.1 ps
     - -16.6 ps (6 endpoints)
   * - Hold at FF, SS and TT
     - +8.3, +22.8, +17.5 ps
     - +7.4, +21.4, +12.0 ps
   * - Shift setup at SS
     - +4,594 ps
     - +4,599 ps
   * - ``clk`` port registers' skew at SS, and their mean arrival at SS, TT, FF
     - 23.6 ps; 285.0, (not recorded), 162.4 ps
     - 29.2 ps; 312.3, 227.6, 179.4 ps
   * - ``ring_clk`` port registers' skew at SS, and their mean arrival at SS, TT, FF
     - 14.3 ps; 157.7, (not recorded), 92.3 ps
     - 15.8 ps; 153.9, 114.0, 91.3 ps
   * - Clock pin slew at TT
     - 40.3 ps
     - 61.9 ps (limit 60)
   * - Worst slew at SS
     - 311.3 ps
     - 254.2 ps
   * - Static drop, VDD and VSS
     - 0.83%, 0.66%
     - 1.05%, 0.59%
   * - SLVT share (own check)
     - 8.1%
     - 9.2%
   * - Hold cells
     - 11,058
     - 13,107
   * - Wire length
     - 310,755 um
     - 360,457 um

6 Stage comparison against the repair margins
==============================================================================

The margins of the block's flow (35 ps setup, 20 ps hold, 22 ps hold at
the tree) were derived from run 5 of the block. ``scripts/stage_slacks.tcl``
timed the derivative's global-route database on its estimate and the routed
database before the repair stage on its extraction
(``5_4_eco_before.spef``), and ``scripts/stage_deltas.py`` compared the
1,000 worst endpoints of each side at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Global route to routed
     - Worst loss
     - 10th percentile
     - Median
     - Margin
   * - Setup at SS, 1,000 worst routed endpoints
     - 16.1 ps
     - +11.0 ps
     - +20.7 ps
     - 35 ps
   * - Hold at FF, 1,000 worst routed endpoints
     - 12.7 ps
     - -3.0 ps
     - -1.3 ps
     - 20 ps

Both losses lie inside their margins, and hold keeps 7.3 ps above the loss
where the block's derivation asked for 5, so the margins are kept for the
derivative. The setup miss did not come from routing: the block was
already 24.6 ps short at global route, where repair stopped.

7 Own checks
==============================================================================

The project's own checks ran on the routed database with ``LEVEL=scamander_l4``.

All nine passed. They were run as single targets (``make own-<check>
LEVEL=scamander_l4``), the two simulations beside the sign-off run, so no
single ``make own-checks`` line exists for the derivative. The table below
gives each check's result line, shortened.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization``
     - 52.3% of the core (cells 10,379, taps 127, SRAMs 5,618 over 30,849 um2)
   * - ``slvt_share``
     - 9.2% (7,178 of 77,756 cells)
   * - ``scan_shift``
     - 17 chains of 193 to 638 flops (16 of 637 or 638 on ``clk``) shift 1,693 cycles
   * - ``reset_x``
     - outputs known in all 408 core and 74 ring cycles after reset
   * - ``advance_enable``
     - 10 registers, 353 endpoints, setup +119.5 ps at SS, hold +27.5 ps at FF;
       10,401 registers and 278 gates, none unclassified
   * - ``cascade_latency``
     - 4 enabled edges in the middle and tail roles, head beats ``l`` = 0 to 3, ``ID`` 0x5C14
   * - ``floorplan``
     - die 254.88 x 127.44 um, SRAM row, halos, pins, supplies and 17 chains as specified
   * - ``random_enable``
     - 13,104 beats bit-identical to the uninterrupted run and the model, seed 1 (build 444 s, runs 96 and 128 s)
   * - ``sram_clock``
     - 2,864 of 2,864 accesses clocked, 0 idle edges, seed 1 (Icarus 1,612 s)

On the routed database the enable check's broken inputs were caught
(``make own-advance-bad LEVEL=scamander_l4``: 7 of 7), as were
the broken inputs of every own check (``make own-bad-inputs
LEVEL=scamander_l4``: 19 of 19 caught, four of them cases of the level
itself) and of the hand-off views (``make handoff-bad-inputs
LEVEL=scamander_l4``: 19 of 19). ``make handoff LEVEL=scamander_l4`` wrote the 19 views
named after the level, ``make handoff-check`` passed them (88 checks), and
``make handoff-both`` read both levels' views in one session, linked each
instance to its own LEF macro and Liberty cell and timed a path through
each; ``make handoff-both-bad`` caught 4 of 4 broken pairs.

8 The block at the head
==============================================================================

The three-lane level keeps Release 1.1. Its stage inputs are unchanged
(the synthesis hash of the head equals the one of the Release 1.1 build),
so ``make`` takes the Release 1.1 build as current, and the synthesized
netlist has the SHA-256 of the release run's (``03ac8727...``). At the head:

- ``signoff run signoff/scamander.toml``, on commit d701165 whose sign-off
  inputs are the head's (``runs/signoff_head_scamander.txt``), ended ``SIGNOFF PASS scamander:
  29 passed`` with the figures of Release 1.1 (power 28.245 mW, setup
  +34.1 ps, hold +8.3 ps). It counts one check more than the release
  run, the record check, which compared the figures with
  ``runs/signoff.csv`` and passed, where the release run wrote them.
- ``make handoff`` rebuilt the 19 views and ``make handoff-compare`` found
  them equal to Release 1.1's: 17 byte for byte, the GDS and the three SPEF
  files equal but for their dates.
- The nine own checks passed on the Release 1.1 database with the
  level-aware scripts, with Release 1.1's result lines.

CI (``.ci/run``, both levels side by side) passed all 17 steps from a
fresh clone of commit 0344630 with an empty HOME in 1,077 s, while the
derivative's sign-off and own checks ran on the same machine. Each level's
flow to placement took 666 s (block) and 766 s (derivative) of that. It
passed again on commit 9f87ddd, which adds this record, in 1,023 s with
nothing else running, and on 9d59039, which adds the derivative's rows to
``signoff/pending``, in 946 s.

9 Power and the radio unit
==============================================================================

Power at TT on the four-lane workload is 32.667 mW, inside the plan's 31
to 33 mW. ``make power-breakdown LEVEL=scamander_l4`` split it by group
(``runs/power_breakdown_l4_first_pass.txt``), and the table below sets it
beside Release 1.1 (``runs/power_breakdown_1_1.txt``). Each SRAM is
accessed as often as in the block's workload (148 reads and 210 writes),
so the SRAM groups are equal.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``scamander`` Release 1.1
     - ``scamander_l4`` first pass
     - Ratio
   * - SRAM clock pins
     - 0.250
     - 0.250
     - 1.00
   * - SRAM leakage and other pins
     - 1.033
     - 1.033
     - 1.00
   * - SRAM estimate of the limits
     - 12.000
     - 12.000
     - 1.00
   * - Combinational cells
     - 6.978
     - 9.283
     - 1.33
   * - Registers
     - 4.300
     - 5.384
     - 1.25
   * - Clock tree buffers, inverters and gates
     - 3.364
     - 4.231
     - 1.26
   * - Hold cells
     - 0.320
     - 0.485
     - 1.52
   * - Total (``power_mw``)
     - 28.245
     - 32.667
     - 1.16

The logic outside the SRAMs takes 19.383 mW against 14.962 mW, 1.30
times, inside the plan's 1.2 to 1.33. Each lane takes 3.36 to 3.42 mW.

For the radio unit's 16 layers the derivative needs 32 instances in four
chains of eight, the block 48 in six chains. The figures below are the
instance figures times the count, with 12.0 mW of each instance's power
being the limits' estimate of 1.5 mW per SRAM.

.. list-table::
   :header-rows: 1

   * - Radio unit
     - 48 x ``scamander`` (Release 1.1)
     - 32 x ``scamander_l4`` (first pass)
   * - Die area
     - 48 x 29,262.6 um2 = 1.405 mm2
     - 32 x 32,481.9 um2 = 1.039 mm2
   * - Power at TT on the workload
     - 48 x 28.245 mW = 1.356 W
     - 32 x 32.667 mW = 1.045 W
   * - Chain length
     - 8 x 241.92 um = 1,935.4 um
     - 8 x 254.88 um = 2,039.0 um

So the derivative takes 26% less area and 23% less power for the same
layers. Its power figure is from a design that misses setup by 16.6 ps,
and closure can add some repair cells.

10 RTL freeze
==============================================================================

The derivative's RTL is frozen at this pass: the shared RTL of the block
(unchanged since Release 1.1) with ``rtl/l4/scamander_l4.sv`` as
``scripts/gen_l4_top.py`` writes it. The pass ended with 10,379.5 um2 of
standard cells (clock tree and repair included), 126.6 um2 of taps and
5,617.9 um2 of SRAM, 16,124.0 um2 in all, which at 52% needs a core of
31,008 um2. The table below gives the 2:1 dies around it, with the core
height on the 2.16 um step and a 2.16 um margin.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Core (um)
     - Core area
     - Utilization
   * - 250.56 x 125.28
     - 246.24 x 120.96
     - 29,785.2 um2
     - 54.1%
   * - 254.88 x 127.44
     - 250.56 x 123.12
     - 30,848.9 um2
     - 52.3%
   * - 259.20 x 129.60
     - 254.88 x 125.28
     - 31,931.4 um2
     - 50.5%

The nearest to 52% is the first die, so the derivative's outline is fixed
at 254.88 x 127.44 um, a die area of 32,481.9 um2 (core 250.56 x 123.12
um). The three-lane block was fixed the same way at 52.3%. This is the
outline that the derivative's limits are to hold as a goal on
``die_area_um2``; ``flow/config_l4.mk`` already builds it.

11 Not done and weaknesses
==============================================================================

- The derivative is not signed off: setup at SS misses by 16.6 ps on 6
  endpoints and the clock pin slew at TT by 1.9 ps on 11 pins. Its
  figures come from a design that misses, so closure can move them.
- The pass was run stage by stage in the development tree and not as one
  ``make signoff`` from a fresh clone. Its own checks and hand-off views
  were run as separate targets beside each other to save time.
- The plan's lanes side by side under their own banks were not reached:
  the placer put them otherwise, and fences on regions had no effect on
  this OpenROAD's global and detailed placers. Their timing cost was not
  measured, since the unfenced placement was all there was to compare.
  The cascade's registers lie in the west half (centre at x = 63.5 um),
  not as a band through a FIFO at the centre.
- The repair stage's rerouting round on the routed block made setup 8 ps
  worse and took 3,058 s. Why the clock-rule nets' new wires cost the
  cascade paths was not analysed.
- The advance copies and the scan path into ``u_seq_ctrl.g_advance[7]``
  needed hold buffers that the tree-stage repair could not place in full
  (-31.1 ps left after the tree, closed at global route). 13,107 hold cells
  (the block: 11,058).
- Each SRAM sees the same access pattern at both lane counts, so the power
  breakdown's cross-check of SRAM accesses cannot tell the levels apart.
- The unit areas come from a synthesis that keeps module boundaries and
  is 8% larger than the flow's flat one.
- The hand-off views of the derivative were built and checked, but no
  chip flow has read them, and they carry a design that misses setup.
- ``flow/config_l4.mk`` named this record by file name in a comment during
  the pass. The comment was corrected after the pass, which changes the
  file's content, so the next build of the derivative runs again from
  synthesis on the same settings.
