==============================================================================
First placement of the RTL
==============================================================================

This run took the complete RTL (every ``rtl/*.sv``, top ``scamander``,
``LANES`` = 4) through synthesis, floorplan, scan insertion and detailed
placement with ``make place``, and then ran the floorplan check, the timing
report and the early sign-off check on ``3_place.odb``. Timing is from
placement parasitics with ideal clocks, in functional mode with ``scan_en``
held low, before any setup or hold repair.

1 Synthesis and outline
==============================================================================

Synthesis gave 62,148 cells (8,426 um2 of standard cells) and the eight
SRAMs, with 10,365 flops and 270 clock gates. The ten registers of
``seq_adv_en`` (``local_advance`` and the nine ``advance_copy``) kept their
names and were not merged. The core follows from the outline formula::

    core_area: 62140 cells, 8425.8 um2, core 249.264 x 125.280 um

that is (8,426 x 1.25 + 8 x 702) / 0.52 = 31,058 um2 as a 2:1 rectangle, with
the height rounded to a 2.16 um step. The die adds 2.16 um on each side
(253.584 x 129.600 um).

2 Placement
==============================================================================

The floorplan check passed on the placed database::

    ok    utilization 48.0% (cells and taps 9361 um2, SRAMs 5618 um2, core 31228 um2)
    ok    SRAM row: MY and R0 pairs, flush north, channels of 16.0 and 12.0 um
    ok    17 chains hold all 10365 scan flops, one clock each

The 16 core chains hold 635 or 636 flops each and the ring chain 193. Global
placement filled the pair channels with the SRAM wrappers and decoders. Its
congestion estimate met the target (0.37% of tiles over), and a trial global
route of the placed database gave no overflow on M2 to M7, so the channel
mouths got no soft blockage. The Vt mix after placement is 29.4% LVT, 64.4%
RVT and 6.2% SLVT, under the SLVT limit of 35%.

The table below gives the slack at placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - Setup WNS
     - -68.7 ps
     - 136.0 ps
   * - Hold WNS
     - -7.7 ps
     - -12.6 ps
   * - Setup TNS (63 endpoints)
     - -899.6 ps
     -
   * - Hold TNS (597 endpoints)
     -
     - -6,187 ps

The worst setup paths end in the extrapolation of ``wprep`` and in the lane
accumulators::

    u_wprep.high_imag[19]$_DFF_P_/D                       839.61  908.35  -68.74 (VIOLATED)
    u_wprep.high_real[18]$_DFF_P_/D                       835.61  894.21  -58.60 (VIOLATED)
    u_wstore.uncorrectable_count[9]$_SDFFE_PP0P_/D        848.98  890.33  -41.35 (VIOLATED)
    u_lane[1].u_lane.accumulator_q[30]$_DFF_P_/D          849.21  889.94  -40.73 (VIOLATED)

The worst path starts at ``u_wprep.job_factor[11]``, spends 165 ps in four
BUFx6f that share out its fanout, and then 680 ps in 24 levels of the
factor product and sum. It is about 10% over the stage budget, which is
about what repair after the clock tree recovers, but the stage would be
safer with the factor's copies registered in the RTL. Hold is not repaired
before the clock tree. Of the 597 hold misses, 591 are SRAM inputs against
their 50 ps hold and six are scan hops.

3 Advance enable
==============================================================================

The table below gives each register of ``seq_adv_en``, the register, clock
gate and SRAM pins that its output reaches, and its worst setup slack (slow)
and hold slack (fast) at placement.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Ends
     - Clock gates
     - Setup (ps)
     - Hold (ps)
   * - ``local_advance``
     - ``seq_ctrl``
     - 4
     - 2
     - 684.0
     - 21.1
   * - ``g_advance[0]``
     - ``wstore``
     - 108
     - 13
     - 278.9
     - 27.6
   * - ``g_advance[1]``
     - ``epoch_ctrl``
     - 74
     - 71
     - 423.3
     - 38.8
   * - ``g_advance[2]``
     - ``wprep``
     - 27
     - 25
     - 538.5
     - 18.4
   * - ``g_advance[3]``
     - ``wbank``
     - 65
     - 64
     - 500.2
     - 34.8
   * - ``g_advance[4]``
     - ``cascade``
     - 33
     - 30
     - 502.9
     - 28.7
   * - ``g_advance[5]`` to ``[8]``
     - ``lane`` 0 to 3
     - 13 each
     - 12 each
     - 580.8 to 662.8
     - 28.7 to 39.8

The worst is the ``wstore`` copy, whose worst path reaches the address
register of an SRAM wrapper through eight gates and buffers (559 ps). Paths
that end at a clock gate will lose the gate's early clock arrival once the
tree is built.

4 Checks and run time
==============================================================================

``signoff run signoff/scamander.toml --early`` on ``3_place.odb`` passed
lock, placement (taps), constrained and exceptions, and failed sdc with 13 of
21 items, because the configuration gives no budget to the scan ports in
functional mode or to the other ports in shift mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4521] ns as written at SS)

With the four ``[[timing.port]]`` entries described in the run record Flow
bring-up through placement, section 4, a trial configuration passed all 21
items (``SIGNOFF PARTIAL``).

The floorplan check was also run on a copy of the placed database with
``g_sram[1]`` turned to MY and ``csc_out_data[5]`` moved up by 0.48 um. It
failed as it should (exit status 1)::

    FAIL  u_wstore.g_sram\[1\].u_sram.u_macro is MY, expected R0 at position 1 from the west
    FAIL  gap of -0.72 um west of u_wstore.g_sram\[1\].u_sram.u_macro, expected at least 16.0 um
    FAIL  _058967_ lies within the 2.0 um halo of u_wstore.g_sram\[1\].u_sram.u_macro
    FAIL  pin csc_out_data[5] is not level with its west counterpart
    check_floorplan: 8 failures in bad_place.odb

The table below gives the time of each step on 6 threads, from a clean
build folder. The flow part took 10.5 minutes in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 131 s
   * - Floorplan, scan swap, taps and grid
     - 83 s
   * - Placement and scan stitching
     - 416 s
   * - Early sign-off check
     - 49 s
   * - Floorplan check
     - 4 s

Clock tree synthesis, routing and the post-CTS hook were not run, so every
figure above rests on ideal clocks, placement parasitics and the SRAM's
typical-only view, and is an estimate.
