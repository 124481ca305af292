==============================================================================
First clock tree of the RTL
==============================================================================

The clock tree stage was brought up on the placed ``LANES`` = 3 database
(52,506 cells after synthesis, core 236.358 x 118.800 um). It builds the
``clk`` and ``ring_clk`` trees with BUFx12 and clock wires estimated on M5,
takes the eight SRAM clock pins off the net before the tree is built, reads
the SDC again with ``::clock_tree_built`` set, and then repairs setup and hold
with both corners loaded. Two runs stopped in the repair, and each fix is now
part of ``flow/clock.tcl`` or the functional SDC.

1 Scan enable in the flow
==============================================================================

The first run spent its setup repair on ``scan_en``::

    1800* | ... | -144.635 | -10072.5 | -74435.5 | 2039 | u_ring_node.ring_out_data\[4\]$_DFF_P_/SE

The flow leaves ``scan_en`` free so that the shift paths get hold repair, and
the functional SDC gave it an input delay of half the core period. Its net
reaches all 8,699 scan flops and every clock gate, so each of them was a
setup endpoint at 904 ps, and the ring flops were bounded at one core period
by the crossing constraint. None of these paths is timed by sign-off in
functional mode, where ``scan_en`` is held at 0. The functional SDC now gives
``scan_en`` a maximum delay of half the shift period (5,000 ps) when it is
read without ``SIGNOFF_MODE``, which is the budget that the shift SDC gives
it. The next run started its repair with 359 violating endpoints in place of
2,039, all of them in the datapath.

2 SRAM clocks
==============================================================================

The second run hung each SRAM on the leaf net of the ungated register tree
whose nearest sink was closest to the macro (8 to 15 um). Hold repair then
ran out of buffers::

    final |       0 |   11785 |            0 |    +6.2% | -144.858 | -31576.350 | u_wstore.g_sram[6].u_sram.u_macro/wd_in[45]
    [ERROR RSZ-0060] Max buffer count reached.

The register tree has only 143 ungated sinks and 16 leaves, so four SRAMs
(25 fF of clock pin each) landed on ``clknet_4_15__leaf_clk_regs``. A replay
of the tree showed 161.6 ps of wire delay from that leaf buffer to the clock
pin of ``g_sram[6]``. The macro was clocked at 376.4 ps at FF, while the
``write_data_q`` register that drives it was clocked at 179.4 ps behind its
clock gate.

Each SRAM now gets a BUFx12 of its own beside its clock pin (``clkbuf_sram_0``
to ``_7``), fed from the net that clocks the gate of the wrapper's input
register. The macro is then clocked about one gate delay ahead of its input
register, which gives the inputs their 50 ps of hold and the read path more
of the cycle. The table below compares the two hookups on the same tree,
with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Leaf net
     - Own buffer
   * - SRAM clock arrival, ``g_sram[6]``, FF
     - 376.4 ps
     - 189.4 ps
   * - Hold slack at ``g_sram[6]`` ``wd_in[45]``, FF
     - -206.3 ps
     - +4.7 ps
   * - Setup slack of its read path, SS
     - not read
     - +257.8 ps

With the SRAMs fixed, 1,443 endpoints still missed hold at FF before repair,
nearly all of them scan hops between flops on different gated branches,
with the worst at -49.4 ps. Hold repair may therefore use the kit's delay
cells (``HB1xp67`` to ``HB4xp67``), which the platform pattern ``*xp*`` bars
elsewhere.

3 Results
==============================================================================

The third run completed the tree and the repair in 316 s, and global routing
with its own repair took 445 s. Global routing left no overflow, with 15.7%
of the M2 to M7 resources used. The table below gives the slack after each
step. 
.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree, repaired
     - Global route, repaired
   * - Setup WNS, SS
     - -98.1 ps
     - -35.3 ps
     - -42.2 ps
   * - Setup TNS, SS
     - -3,628 ps
     - -592 ps
     - -439 ps (28 endpoints)
   * - Hold WNS, FF
     - -12.4 ps (ideal clocks)
     - -25.1 ps
     - +15.0 ps
   * - Utilization (cells, taps, SRAMs)
     - 48.3%
     - 50%
     - 51%
   * - SLVT share of cells
     - 5.5%
     -
     - 8.3%

After global routing the block held 60,060 cells (8,722 um2), of which
1,228 are clock buffers and 5,026 hold cells (4,912 of them HB delay cells).
The worst setup paths are long logic cones that repair had already moved to
SLVT::

    u_epoch_ctrl.u_dpred[1].u_dpred.op[26]  ->  gain_overflow    24 levels, 805 ps from the clock pin
    u_lane[2].u_lane.product_gen[3].partial_sum  ->  product_value[27]
    u_lane[1].u_lane.stage4_first  ->  accumulator_q[30]

An SLVT swap of every cell on the 37 failing paths, tried on the global
route database, moved 55 cells and left the worst slack at -45.8 ps. The
same flow on the next synthesis, which keeps the epoch controller's state
binary, came to -2.3 ps at global route (run record First routed block), so
these misses depend on placement as much as on the depth of the logic.

The ``ring_clk`` tree is built as its own tree from the ``ring_clk`` port.
Port skew against the mean arrival was not measured at this stage, and is
judged by the sign-off run on the routed block.
