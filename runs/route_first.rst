==============================================================================
First routed block
==============================================================================

This record covers the first pass of the full-size block (``LANES`` = 3, RTL
commit 68d81c6) from synthesis to GDS and its first complete sign-off run.
The flow is the one described in the run record First clock tree of the
RTL, with detailed routing, filler cells, the final report and the GDS
stream added as make stages. Every tool ran with 8 threads.

1 State encoding in synthesis
==============================================================================

Run 1 was stopped in detailed routing, because its netlist could not pass
the comparison with the RTL::

    fail registers: 838 of 9242 registers' next states differ from the RTL: u_epoch_ctrl.u_dpred[0].u_dpred.a_double_low, ...
    note: 5 registers of the final netlist have no partner: u_epoch_ctrl.state[3], ... u_epoch_ctrl.state[7]

Yosys had recoded the 3-bit state register of ``epoch_ctrl`` to one-hot.
The comparison matched the one-hot bits ``state[0]`` to ``state[2]`` by name
to the binary bits of the RTL, so every register behind the epoch controller
differed, among them all three predictors. The equivalence of the final
netlist with the synthesized one passed, and so did the bench on both
netlists. Synthesis now runs with ``-nofsm``, which keeps the state binary.

The comparison then left 54 registers of the CORDIC, all fed through bit 0
of a residual angle. The quadrant stage loads four zero bits below the
residual, and every rotation adds or takes a fixed angle, so that bit is a
constant in each stage and synthesis keeps no register for it. The eight
registers are listed under ``[[retimed]]`` in the sign-off configuration,
and the comparison passed on the placed database of run 2 (7 of 7 items,
157 of 28,269 points resting on 20,000 random cycles).

Run 1 had reached iteration 3 of detailed routing with 1,243 markers left
(18,033 after iteration 0 and 2,192 after iteration 1) when it was stopped.

2 Run 2
==============================================================================

Synthesis without state recoding gave 7,191.8 um2 of cells, and the outline
formula a core of 237.060 x 118.800 um. The table below compares the two
runs at global routing, both with global route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup WNS, SS
     - -42.2 ps
     - -2.3 ps
   * - Setup TNS, SS
     - -439 ps
     - -13 ps
   * - Hold WNS, FF
     - +15.0 ps
     - +12.3 ps
   * - Overflow
     - 0
     - 0
   * - Cells (no taps or fill)
     - 60,060
     - 59,253
   * - Cell area
     - 8,722 um2
     - 8,665 um2
   * - SLVT share
     - 8.3%
     - 8.4%
   * - Utilization
     - 51%
     - 51%

The worst path of run 2 at global routing ends in the extrapolation of
``wprep`` (``delta_imag[5]`` to ``low_imag[18]``). The paths of the epoch
controller and the predictors, which were worst in run 1, met timing.

3 Routing and GDS
==============================================================================

Detailed routing of run 2 took 4,162 s on 8 threads and ended with no router
marker. The markers after each iteration were 18,507, 2,189, 1,370 and 15,
and then 2, 2 and 0. Most of those of the first iteration were end-of-line
keep-out and shorts on M2, where the cell pins are reached. The signal wire
is 332,353 um long, mostly on M2 to M4, with 599,521 vias. Filler, the final
report and the GDS stream took 262 s. The final report, with its single set
of extracted parasitics, gave -4.9 ps of setup slack and -7.1 ps of TNS at
SS.

4 Sign-off
==============================================================================

The complete sign-off run on the final database passed 24 checks and failed
four::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 11 pins over; worst u_ring_node.line_data[1][2]$_DFF_P_/SI 0.4226 ns (at most 0.32)
            fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_in[16], scan_out[0], ...
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.004939 ns (at least 0), u_wstore.g_sram[7].u_sram.u_ecc_dec.syndrome[0]$_DFF_P_/QN to u_wprep.hold_word[3]$_DFF_P_/D; 3 of 18203 endpoints miss
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.058983 ns (at most 0.045211), u_lane[0].u_lane.product_gen[0].partial_carry[20]$_DFF_P_/CLK at 0.2604, mean 0.3194
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.2341 % (at most 2), 15.6 mV at u_wstore.g_sram[7].u_sram.u_macro (221.21, 99.744)

The table below gives the main figures of that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional
     - Shift
   * - Setup slack, SS
     - -4.9 ps
     - +4,560 ps
   * - Setup slack, FF
     - +160.5 ps
     - +4,754 ps
   * - Hold slack, SS
     - +15.3 ps
     - +15.3 ps
   * - Hold slack, FF
     - +9.7 ps
     - +9.7 ps
   * - Mean clock latency, SS
     - 319 ps
     -
   * - Clock skew
     - 114 ps
     -
   * - Port skew, SS
     - 59.0 ps (limit 45.2 ps)
     -
   * - Clock slew, TT
     - 50.7 ps
     -
   * - Power, workload
     - 52.9 mW (leakage 1.1 mW)
     -
   * - Static drop
     - VDD within 2%, VSS 2.23%
     -
   * - Utilization
     - 51.1%
     -
   * - SLVT share of cells
     - 8.4%
     -

The bump sites are assumed, since the package is not designed yet. The VSS
grid of the assumption has no bump east of x = 190 um, so the east SRAM
(31 um from the nearest VSS bump) sets the drop. The failing items are listed
in ``signoff/pending`` with their causes. The complete run came before that
list and ended ``SIGNOFF FAIL``. A run of the four failing groups with the
list ended ``SIGNOFF PARTIAL``, with all four open. The next pass should buffer the
scan ports and keep chain ends on registers near the mean arrival in the scan
stitching, repair slew and setup after detailed routing, and move the
assumed bump grids so that the block's corners are covered.

The project's own checks (``make own-checks``) were not run on this
database, and the ``make signoff`` target itself was not run end to end.
The stages were run one by one and sign-off was then run on their result.

5 Area and outline
==============================================================================

The routed block holds 59,253 standard cells of 8,664.8 um2, 4,091 taps of
119.3 um2 and eight SRAMs of 702.2 um2 each, 14,402.0 um2 in all. The
standard cells grew 20.5% from the 7,191.8 um2 of synthesis, against the
25% that the outline formula allows. At 52% utilization this area needs a
core of 27,696 um2, which as a 2:1 rectangle is 235.4 x 117.7 um. The
current core of 237.060 x 118.800 um (28,163 um2) holds it at 51.1%.
