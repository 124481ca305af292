==============================================================================
Repair in place
==============================================================================

This record covers run 5, which closed the two misses of run 4 (record
Second full pass) and gave the block's first SIGNOFF PASS. The RTL is
unchanged (commit 68d81c6, ``LANES`` = 3). Run 5 is run 4's routed block
with a new repair stage: the build tree of run 4 was brought to each new
commit and ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` was run in
it, which reran only the repair stage and what follows, since the inputs of
the earlier stages were unchanged.

1 The retry of the repair round
==============================================================================

Run 4's repair round had stopped with DRT-1231 in the third pass of its
detailed route. Run 5 first reran that round with the retry of commit
0eaf648, which drops the wires of the pin's net and routes again. The round
repeated run 4 exactly up to the error (23 changed cells, 1,719 and 1,351
violations after the first two passes, the same pin), and the retry then
stopped in the same pass on another untouched pin, with more violations than
the first attempt::

    [INFO DRT-0199]   Number of violations = 1719.
    [INFO DRT-0199]   Number of violations = 1351.
    [ERROR DRT-1231] Pin u_wbank.g_layer\[1\].g_antenna\[4\].active_weight_q\[21\]$_DFF_P_/D does not have access point
    [WARNING FLW-0975] eco: wires of u_wbank.g_layer\[1\].g_antenna\[4\].shadow_weight_q\[21\] dropped after DRT-1231 on u_wbank.g_layer\[1\].g_antenna\[4\].active_weight_q\[21\]$_DFF_P_/D, routing again
    [INFO DRT-0199]   Number of violations = 3070.
    [INFO DRT-0199]   Number of violations = 2702.
    [ERROR DRT-1231] Pin u_lane\[0\].u_lane.product_gen\[3\].product_value\[7\]$_DFF_P_/SI does not have access point

The third attempt showed 3,407 violations at 30% of its first pass and was
stopped as not converging, after 1 hour 31 minutes in the stage.

2 Diagnosis
==============================================================================

The misses were small: 6.0 ps of setup on two endpoints and 2 ps of slew on
one scan pin. A round that reroutes the whole block for them costs an hour a
pass and, here, did not converge. ASAP7 draws the RVT, LVT and SLVT flavors
of a cell alike: the three cell libraries' abstracts differ only in the
name and the implant layers (``LVTN`` and ``SLVTN`` and their P twins), with
the same size and pin shapes. A cell can therefore take a faster flavor on
the routed block with no cell moved and no wire changed. On run 4's routed
block in a scratch session, the resizer's VT swap move alone took the
setup slack from -6.0 ps to +5.7 ps with three swaps, and the scan pin's slew
was set by its driver, a flop 82 um away driving 24.7 fF
(``u_ring_node.ring_out_data[2]``), whose SLVT flavor drives harder.

3 Three attempts at the in-place step
==============================================================================

The repair stage got a first step that only swaps flavors, ahead of the
round with new cells and rerouting, which now runs only if misses remain.

- First attempt (commit 820e984): the resizer's VT swap move for setup, the
  slew driver's swap by odb, then the incremental global route closed. The
  stage reported no miss (+5.7 ps), but sign-off found the 20 nets on the 4
  swapped cells open, which failed routing, LVS and parasitics, and a hold
  miss of 0.65 ps on the open scan net::

      fail opens: 20 of 59471 signal nets open: _02538_ (u_ring_node.line_data[6][8]$_DFF_P_/SI on V1 at 154.089 41.697 um does not reach _61589_/A), ...

  A scratch session showed the wires of the swapped flop's nets intact
  after ``swapMaster`` and gone after ``global_route -end_incremental``.
- Second attempt (commits 8c08e23 and 1d74c04): the incremental route is
  left open, and the stage now checks that no wire changed (by the count of
  each wire's path entries) and that no cell moved or changed size. That
  check stopped the stage: the resizer's own swaps had dropped the wires of
  the 15 nets on its three cells (``FLW-0985 eco: 15 wires changed in the
  in-place repair``). The check's first version had compared wire lengths,
  which the database returns as a new handle each time, and reported every
  wire changed; it compares the entry counts since.
- Third attempt (commit 6e03931): the stage swaps by odb itself. Each round
  it takes every path under the 5 ps setup margin and gives each RVT or LVT
  combinational cell before the path's startpoint its SLVT flavor. It
  swapped 16 cells on the data paths of 4 endpoints and the slew driver,
  and the wire and cell checks passed. On extracted parasitics the setup
  slack went from -6.0 ps to +12.6 ps, hold stayed +1.7 ps, and no slew,
  capacitance or fanout miss remained. The step took 90 s.

4 Sign-off
==============================================================================

The first sign-off run on the third attempt's database failed only on the
three rows of ``signoff/pending``, each of which no longer failed
("nothing fails under the pending row"). With the rows removed (commit
79d8847) the run ended::

    SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full output and the own checks' lines are in ``runs/signoff_run5.txt``;
the own checks passed 7 of 7. The figures, with run 4's before repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4, before repair
     - Run 5
   * - Setup WNS, SS
     - -6.0 ps
     - +12.6 ps
   * - Hold WNS, FF
     - +1.5 ps
     - +1.5 ps
   * - Worst slew, SS
     - 322 ps
     - 288 ps
   * - Port register skew
     - 30.7 ps
     - 30.7 ps
   * - Clock pin slew, TT
     - 48.9 ps
     - 48.9 ps
   * - Static drop, VDD / VSS
     - 1.07% / 1.07%
     - 1.07% / 1.07%
   * - Power, workload at TT
     - 53.0 mW
     - 53.0 mW
   * - SLVT cells
     - 5,129 (8.6%)
     - 5,146 (8.7%)
   * - Placed cells, cell area
     - 59,311, 8,672 um2
     - 59,311, 8,672 um2

The worst hold path at FF is the scan input ``scan_in[0]`` to the first
flop of its chain, in both modes. The advance enable's report
(``runs/advance_enable_run5.rpt``) equals run 4's line for line.

5 Reproduction from a fresh clone
==============================================================================

A fresh clone of commit 9696034 built the block through detailed routing
with ``make grt`` and ``make route`` (8 threads), split in two only so that
its detailed route would not run beside the repair stage's. Every stage hash
equalled run 4's, the global route guides were identical, and its routed
database ``5_2_route.odb`` was byte for byte the one of run 4. The clone was
then brought to commit 4f2055f, and ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` ran its repair stage, which made the same 17 swaps
with the same slack, the final stage, the sign-off and the own checks. It
ended ``SIGNOFF PASS scamander: 28 passed`` with 7 of 7 own checks. Its
final netlist is byte for byte run 5's, and the figures it wrote to
``runs/signoff.csv`` equal run 5's; the two GDS files differ in their bytes
and were not compared further.

6 Probe of the second step
==============================================================================

The second step had not run since the in-place step was added ahead of it.
It was probed once on a scratch copy of run 5's routed block (the fresh
clone's ``5_3_fillcell.odb``, its SPEF and SDC), with the ``clk`` period in
the copied SDC cut from 904.22 ps to 860 ps so that flavor swaps could not
close it, and the detailed route capped at two passes
(``DETAILED_ROUTE_END_ITERATION=1`` on the ORFS command line, with
``RUN_SCRIPT`` set to ``flow/eco.tcl``). Nothing of it went into a
committed database. On that tighter clock:

- The in-place step swapped 1,549 cells and took the setup slack from
  -50.3 ps (244 endpoints) to -31.5 ps (9 endpoints), with hold at +0.1 ps
  and no wire changed.
- The second step then ran to its end with the incremental route opened in
  the first: 42 cells new, resized or moved, 151 nets touched, two passes of
  detailed route (7,088 and 1,612 violations, as the cap left them), antenna
  check, filler cells, the database written and extracted. Closing the
  incremental route dropped the wires of the swapped cells' nets as well,
  so the router's first pass reworked far more nets than the 151.
- On its extracted parasitics the setup slack was -19.0 ps and hold +3.6 ps.

The probe did not meet DRT-1231 in its two passes, so the fallback to a
fresh detailed route was not exercised, and it says nothing of the
router's convergence on a full pass count.

7 Not checked
==============================================================================

The second step with an uncapped detailed route, and its fallback after
DRT-1231, were not run; no run since run 4 has needed them. The in-place
step raises setup only through flavor swaps, so a larger miss would fall to
that second step. The in-place step keeps no hold margin: a swap that
brings a hold path below zero only sends the stage to the second step, and
in the probe 1,549 swaps brought hold to +0.1 ps. Hold at FF has 1.5 ps of margin on the path from
``scan_in[0]`` through its port buffer, which is already RVT, the slowest
flavor; only a delay cell, and so the rerouting round, could widen it.
