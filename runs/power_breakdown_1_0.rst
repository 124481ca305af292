==============================================================================
Power breakdown of Release 1.0
==============================================================================

Sign-off of the release run (commit 01f9f3f, record "Release 1.0") gave
52.73 mW on the workload at TT. Its power check writes the internal,
switching and leakage power of every instance, on the workload's activity
and the extracted TT parasitics. This record splits that figure by group and
by unit, counts the SRAM accesses of the workload, sorts the hold cells by
the pin that they delay, and predicts the power with each SRAM clock gated
by its chip enable, as Release 1.1 does. All inputs are the release build
tree under /var/cache/scamander/rel10-build, which was only read.

The two commands below were run from the checkout, and the second wrote
``runs/power_breakdown_1_0.txt``, the full report. The simulation took 19 s
(17 s of Verilator build on two jobs, 1.7 s of run) and the breakdown 14 s,
about half of it in OpenROAD::

    python3 scripts/power/sram_accesses.py --root /var/cache/scamander/rel10 \
        --work /var/cache/scamander/h11_power/sram_rel10 \
        --out /var/cache/scamander/h11_power/sram_accesses_1_0.tsv
    python3 scripts/power/breakdown.py \
        --signoff /var/cache/scamander/rel10-build/signoff/scamander \
        --odb /var/cache/scamander/rel10-build/flow/results/asap7/scamander/base/6_final.odb \
        --config /var/cache/scamander/rel10/signoff/scamander.toml \
        --accesses /var/cache/scamander/h11_power/sram_accesses_1_0.tsv \
        --work /var/cache/scamander/h11_power/release_1_0 --out runs/power_breakdown_1_0.txt

1 Inputs
==============================================================================

The table below gives what each part of the breakdown was read from.

=================================  =================================================================
Input                              Source
=================================  =================================================================
Power of each instance             ``power/instances.tsv`` of sign-off's output, 156,538 instances
Activity of each pin               ``activity/activity.tcl``, toggles per second and time high
Figures                            ``report.json``: power_mw, macro_power_mw, workload_ns, clock_slew_ps
Liberty                            the files that ``power/power.tcl`` lists, TT
SRAM estimate                      ``power.macro_mw`` of the limits, 1.5 mW per ``fakeram_256x64``
Connectivity, hold-cell chains     ``6_final.odb``, walked by ``scripts/power/trace_netlist.tcl``
SRAM reads and writes              RTL of the 1.0 checkout with the locked testbench, case ``workload``
=================================  =================================================================

2 Power by group
==============================================================================

Every instance falls in one group by its master name, by whether its input
is a clock net, or for hold cells by the name that the hold repair gave it.
A clock net is one that leads back from the clock pin of a register, clock
gate or SRAM through buffers, inverters and clock gates to a port. The rules
are given in the table below.

=================================  =================================================================
Group                              Cells
=================================  =================================================================
SRAM                               block masters, split into the clock pin and the rest
Registers                          ``DFF*``, ``SDF*``, ``DHL*``, ``DLL*`` masters
Clock tree and gates               ``ICG*`` masters, and buffers and inverters fed by a clock net
Hold cells                         cells named ``hold<N>``, whatever their master
Combinational                      logic masters, and buffers and inverters on data nets
Tie, tap, fill and decap           ``TIEHI``, ``TIELO``, ``TAPCELL``, ``FILLER*``, ``DECAP*`` masters
=================================  =================================================================

The SRAM clock pins are the macro's Liberty energy (1.345 pJ on each edge,
with no condition) times the clock pin's toggle rate, 2.21237e9 per second,
which gives 2.976 mW per SRAM. The split below adds up to power_mw with
every instance assigned.

=====================================  =======  ======  =====
Group                                    Cells      mW  Share
=====================================  =======  ======  =====
SRAM clock pins                              8  23.805  45.1%
SRAM leakage and other pins                  8   1.035   2.0%
SRAM estimate of the limits                  8  12.000  22.8%
Combinational cells                     43,439   7.036  13.3%
Registers (8,699 flops)                  8,699   4.286   8.1%
Clock tree and gates                     1,956   4.231   8.0%
Hold cells (11,250 HB1xp67, 47 BUFx2)   11,297   0.339   0.6%
Tie, tap, fill and decap                91,139   0.000   0.0%
Total                                  156,538  52.732
Sign-off power_mw                               52.732
=====================================  =======  ======  =====

The SRAMs with their estimate give 36.840 mW, which is sign-off's
macro_power_mw. The clock group equals sign-off's clock_power_mw
(4.231 mW) and the registers its sequential_power_mw (4.286 mW), and its
combinational_power_mw (7.375 mW) holds the combinational and hold cells
together. A further 342 HB1xp67 cells are named ``rebuffer<N>``. They were
not inserted by the hold repair and are counted as combinational.

3 Power by unit
==============================================================================

Registers, clock gates, SRAMs and the few cells that keep their RTL name
carry their unit in the instance name. Any other cell takes the unit of the
registers, clock gates and SRAMs that its output cone reaches through
combinational cells, buffers and hold cells. A cone that reaches output
ports only takes the unit of the registers in the cell's input cone, and a
cell with no load (the tree's dummy loads) takes the unit of the net that it
loads. A cell whose cone reaches more than one unit is listed under
"several units" and not split. Of the 65,405 cells with signal pins, 8,932
were placed by name, 55,643 by the output cone, 563 by the net loaded and
267 by the input cone.

The table below gives each unit's power in mW, with the SRAM estimate under
``u_wstore``.

===================  ======  =====  =====  =====  =====  ======
Unit                   SRAM   Regs  Clock   Comb   Hold   Total
===================  ======  =====  =====  =====  =====  ======
``u_cascade``         0.000  0.543  0.372  0.638  0.045   1.597
``u_cdc_handshake``   0.000  0.028  0.012  0.000  0.001   0.041
``u_core_reset``      0.000  0.003  0.000  0.000  0.000   0.003
``u_csr``             0.000  0.040  0.000  0.000  0.001   0.041
``u_epoch_ctrl``      0.000  0.253  0.463  0.031  0.001   0.748
``u_lane[0]``         0.000  0.956  0.552  1.962  0.077   3.546
``u_lane[1]``         0.000  0.938  0.572  1.956  0.070   3.536
``u_lane[2]``         0.000  0.924  0.555  1.939  0.069   3.487
``u_ring_node``       0.000  0.048  0.048  0.001  0.000   0.097
``u_ring_reset``      0.000  0.001  0.000  0.000  0.000   0.001
``u_seq_ctrl``        0.000  0.125  0.127  0.025  0.032   0.309
``u_wbank``           0.000  0.014  0.158  0.004  0.006   0.183
``u_wload``           0.000  0.029  0.022  0.017  0.005   0.073
``u_wprep``           0.000  0.256  0.270  0.173  0.010   0.710
``u_wstore``         36.840  0.128  0.279  0.025  0.004  37.276
Several units         0.000  0.000  0.800  0.266  0.017   1.084
Total                                                    52.732
===================  ======  =====  =====  =====  =====  ======

The 0.800 mW of clock under "several units" is the upper part of the clock
trees, whose buffers feed more than one unit.

4 Clocks
==============================================================================

4.1 Registers that keep running
------------------------------------------------------------------------------

A flop keeps running when its clock pin toggles at 99% or more of the rate
of the port that its clock comes from (``clk``, or ``ring_clk`` for the ring
side). The table below gives the flops of each unit and their power in mW.

===================  ======  =======  ======  ======  ======
Unit                  Flops  Running      mW   Gated      mW
===================  ======  =======  ======  ======  ======
``u_cascade``         1,031      119   0.215     912   0.328
``u_cdc_handshake``      24       24   0.028       0   0.000
``u_core_reset``          2        2   0.003       0   0.000
``u_csr``                29       29   0.040       0   0.000
``u_epoch_ctrl``      1,878      173   0.240   1,705   0.013
``u_lane[0]``           484       42   0.079     442   0.877
``u_lane[1]``           480       38   0.072     442   0.867
``u_lane[2]``           480       38   0.073     442   0.851
``u_ring_node``         189      189   0.048       0   0.000
``u_ring_reset``          2        2   0.001       0   0.000
``u_seq_ctrl``           86       70   0.125      16   0.000
``u_wbank``           1,152        0   0.000   1,152   0.014
``u_wload``             285        8   0.011     277   0.018
``u_wprep``           1,306      102   0.140   1,204   0.117
``u_wstore``          1,271       70   0.097   1,201   0.030
Total                 8,699      906   1.172   7,793   3.115
===================  ======  =======  ======  ======  ======

The 906 flops that keep running draw 1.17 mW. Most of the gated flops'
3.12 mW is in the three lanes' 1,326 gated flops, whose gates are open in
76.7% of the cycles.

4.2 Clock gates
------------------------------------------------------------------------------

The enable rate of a gate is the toggle rate of its GCLK over that of its
CLK. The 219 gates fall in 62 groups, one for each gate of the RTL, which
the table below gathers by their rate. The largest group of each band is
named.

===============  =====  ======  ======  ======================================================
Enable rate      Gates  Groups      mW  Largest group
===============  =====  ======  ======  ======================================================
99% and over        16      10   0.029  ``u_lane[*].u_lane.control_gate``
50% to 99%          30       4   0.049  ``u_lane[*].u_lane.product_gen[*].compress_gate``
10% to 50%           3       3   0.003  ``u_cascade.output_gate``
1% to 10%           55      19   0.024  ``u_cascade.entry_gen[*].beat_gen[*].beat_gate``
Below 1%           115      26   0.044  ``u_wbank.g_layer[*].g_antenna[*].u_shadow_gate``
===============  =====  ======  ======  ======================================================

5 SRAM accesses
==============================================================================

The workload lasted 30,877.284 ns, which is 34,148 cycles at the
signed-off period of 0.904224 ns. The bench rounds the half period to 1 ps,
so its clock ran at 0.904 ns, as sign-off's power check also states, and
the workload held 34,156 cycles. The macro's chip enable ``ce_in`` is
``enable_q``, a register, so its time high gives the accessed cycles. Writes
need ``we_in`` as well, so a monitor beside the testbench
(``scripts/power/sram_accesses.sv``) counted, at each edge of ``clk``, the
cycles with ``enable_q`` high and ``write_q`` high or low. It ran on the RTL
of the 1.0 checkout in Verilator 5.046, with the bench's seed and period as
sign-off runs them, and the bench passed.

The eight SRAMs gave the same counts, which the table below gives for each
of them.

================================  ==========  ==========  ======
Figure                            Per SRAM    Source      Share
================================  ==========  ==========  ======
Cycles                            34,156      simulation
``ce_in`` high                    1.0481%     activity
Accessed cycles                   358.0       activity    1.048%
Reads                             148         simulation  0.433%
Writes                            210         simulation  0.615%
Accesses counted                  358         simulation  1.048%
================================  ==========  ==========  ======

The counted accesses equal the activity's to within 0.01%.

6 Hold cells
==============================================================================

Each hold cell was followed in the database through further hold cells and
buffers to the first pins of other cells. A chain belongs to the class of
the register pin, SRAM pin or port that it ends on, while loads on logic
gates beside them are only counted in the last column. A chain that ends on
logic gates only, or on other register pins, is "other". The table below
gives the classes with their power in mW.

===============  ======  =======  ==========  ======
Class             Cells  HB1xp67  Also logic      mW
===============  ======  =======  ==========  ======
Flop SI          10,146   10,108       2,393   0.275
Flop D              516      510          71   0.036
Output port           0        0           0   0.000
SRAM input          367      367           0   0.002
Other               264      261         261   0.026
Several classes       4        4           1   0.000
===============  ======  =======  ==========  ======

Nine hold cells in ten delay a scan-in hop, a path that matters in shift
mode only. Of the 264 others, 261 end on logic gates only and three sit on the
``scan_en`` tree and end on the SE pins of flops and clock gates.

7 Prediction for Release 1.1
==============================================================================

The prediction takes the measured power and changes the SRAM clocks only.
Its assumptions are these:

- Each macro's clock pin sees two edges in each accessed cycle, 2.69 pJ for
  each of the 358 accesses of the workload.
- The eight ``clkbuf_sram_N`` buffers (BUFx12), which each drive one SRAM
  clock pin, are removed with their 0.160 mW.
- One ``ICGx8DC_ASAP7_75t_L`` per SRAM takes the buffer's place, with CLK at
  the full clock rate and GCLK at the access rate. Its power is taken from
  the TT Liberty at the worst clock pin slew of the run (41.6 ps), with ENA
  at the duty of ``ce_in`` and SE low. GCLK drives 25.3 fF, the capacitance
  of the removed buffer's net as its switching power gives it.
- The tree's leaf nets carry the gate's CLK pin (6.17 fF) in place of the
  buffer's input (1.25 fF).
- Placement, routing, the rest of the clock tree and the hold cells are as
  measured.

The table below gives the groups in mW.

=======================================  ========  =========  ========
Group                                    Measured  Predicted    Change
=======================================  ========  =========  ========
SRAM clock pins                            23.805      0.250   -23.556
SRAM leakage and other pins                 1.035      1.035     0.000
SRAM estimate of the limits                12.000     12.000     0.000
Combinational cells                         7.036      7.036     0.000
Registers                                   4.286      4.286     0.000
Clock tree and gates                        4.231      4.102    -0.129
Hold cells                                  0.339      0.339     0.000
power_mw                                   52.732     29.047   -23.685
=======================================  ========  =========  ========

The eight gates add 0.030 mW, of which 0.027 mW is the switching of their
CLK pins at the full rate. The same Liberty calculation, applied to the 219
ICGx1 gates of the release run with their own activity and loads, gives
0.1197 mW of internal power against sign-off's 0.1181 mW. The 12.0 mW
estimate of the limits is a fixed figure and is 41% of the predicted total.

8 Bad inputs
==============================================================================

``tests/power/breakdown_bad.sh`` runs the breakdown on two broken copies of
the release's sign-off output, and both failed as they must (29 s)::

    dropped_instance: clkbuf_2_3_0_clk removed from instances.tsv
    === bad input dropped_instance
    FAIL  clkbuf_2_3_0_clk is missing from instances.tsv
    FAIL  0 instances not in the database, 1 cells missing from the table
    FAIL  the groups add up to 52.695 mW, sign-off gives 52.732 mW
    === bad input total_off
    FAIL  the groups add up to 52.732 mW, sign-off gives 53.732 mW
    breakdown_bad: 2 caught, 0 missed

9 Not checked
==============================================================================

The breakdown has not run on a Release 1.1 sign-off output, since none
exists yet. The prediction does not include the clock tree that Release 1.1
builds around the new gates, nor any change of placement or hold repair.
Glitch power is left out, as in sign-off, whose activity comes from a
simulation without cell delays. The reads and writes were counted on the
RTL, not on the routed netlist, and only their sum could be compared with
sign-off's activity. The gate model was compared with sign-off on ICGx1
gates only, not on ICGx8DC. A run whose SRAM clocks are already gated was
tried only on a copy of the release's activity with the rates of the macro
clock pins edited, where the prediction came out equal to the measured
power. The list of the 62 gate groups stays in the work folder and is not
committed.
