==============================================================================
Release 2.0
==============================================================================

Release 2.0 releases both levels: the block ``scamander`` and the four-lane
derivative ``scamander_l4``. Each was built and signed off by one
``make signoff`` in a fresh clone of commit 8dfdff7, with ``build/`` a link
to an empty folder under /var/cache, the two side by side on one machine::

    make signoff LEVEL=scamander    FLOW_THREADS=10 FLOW_ROUTE_LOCK=<lock> SIGNOFF_FLAGS=--record
    make signoff LEVEL=scamander_l4 FLOW_THREADS=10 FLOW_ROUTE_LOCK=<lock> SIGNOFF_FLAGS=--record

The block's run started at 19:40:07 UTC and the derivative's one minute
later. Both named the same lock file, so that their detailed routes and
repair stages, about 25 GB each, took turns. No stage was run by hand.
Commit 8dfdff7 holds the derivative's closure (run record "Four-lane
closure"). The release commit keeps its RTL, constraints and flow, so the
stage inputs of both levels are those of the runs, and it adds the Liberty
views' derates, the chain-of-eight checks, the records and the documents.
The hand-off views of section 6 were therefore built again from the
release databases with the release commit's writer.

1 Times
==============================================================================

The table below gives each part of the two runs from their own log lines.
The machine was shared between them, with CI of commit 391d04f and the
checks of section 5 running beside them, so the times are not those of an
idle machine.

.. list-table::
   :header-rows: 1

   * - Part
     - ``scamander``
     - ``scamander_l4``
   * - Synthesis
     - 116 s
     - 138 s
   * - Floorplan
     - 74 s
     - 80 s
   * - Placement
     - 409 s
     - 450 s
   * - Clock tree and its repair
     - 503 s
     - 1,223 s
   * - Global route and its repair
     - 353 s
     - 1,234 s
   * - Detailed route and fill cells
     - 2,867 s
     - 4,895 s, of which 1,137 s waiting for the block's route
   * - Repair stage
     - 3,804 s, of which 3,730 s waiting for the derivative's route; nothing to repair
     - 1,354 s (extraction, in-place swaps and one rerouting round)
   * - Final stage (metal fill, netlist, GDS)
     - 211 s
     - 273 s
   * - Sign-off
     - 877 s
     - 843 s
   * - Own checks, ``make handoff`` and ``make handoff-check``
     - 2,559 s
     - 3,912 s
   * - Whole run
     - 11,773 s (3 h 16 min), exit status 0
     - 14,402 s (4 h 0 min), exit status 0

Detailed routing ended clean after seven passes at both levels (block
15,769, 1,834, 1,058, 6, 1, 1 and 0 violations; derivative 19,554, 2,404,
1,460, 29, 11, 11 and 0).

2 Closure of the derivative
==============================================================================

The clock stage took 23 of the tree builder's 35 delay buffers off in the
derivative and 18 of 26 in the block. Ahead of the derivative's ungated
tree the chain went from six buffers to four::

    [INFO FLW-0953] clock_balance: chain from delaybuf_29_clk from 6 to 4 buffers, latest register 403.7 ps before, gated mean 372.4 ps
    [INFO FLW-0954] clock_balance: 23 of 35 delay buffers taken off
    [INFO FLW-0956] clock_leaves: 10 leaf buffers back to BUFx12

The table below follows the derivative's worst setup and hold through the
stages, against its first pass. Global route is timed on its own
parasitics, the routed database on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass setup / hold (ps)
     - Release 2.0 setup / hold (ps)
   * - Clock tree and its repair
     - -36.4 / -28.2
     - -0.9 / -18.1
   * - Global route and its repair
     - -24.6 (25 endpoints, -333.2 in all) / +12.4
     - -5.1 (1 endpoint) / +15.7
   * - Routed, before the repair stage
     - -8.5 / +9.7
     - +16.1 / +7.5
   * - Sign-off at SS / FF
     - -16.6 / +7.4
     - +16.1 / +7.7

At global route the head role path had +5.7 ps and the worst endpoint was
a lane 3 accumulator at -5.1 ps. The routed block met setup and hold but
had 33 pins over the 320 ps slew limit on the flow's extraction (up to
347.8 ps). The in-place swaps mended one, and the rerouting round the rest,
changing 10 cells and rerouting 22 nets with the clock wires left as they
were. It routed clean in six passes in 14 minutes and kept setup and hold::

    [INFO FLW-0989] eco: 556 clock nets routed as they are, without their rule; wires of 53 nets split in a pin dropped
    [INFO FLW-0992] eco: the round took setup from 16.1 to 16.1 ps and hold from 7.5 to 7.5 ps

The clock arrivals by branch at SS, TT and FF of both release databases
are in ``runs/clock_branches_2_0_scamander.txt`` and
``runs/clock_branches_2_0_scamander_l4.txt`` (``make clock-branches``), and
those of the derivative's first pass in
``runs/clock_branches_l4_first_pass.txt``. The lines below give the
derivative's branches at SS and the two registers of the head role path.
The role register is now clocked 36 ps after the adder's early capture,
against 80 ps in the first pass, and the ungated registers' mean lies
18 ps before the gated registers' instead of 13 ps after it::

    branch      sinks   SS mean    min    max
    ungated       144     301.7  288.7  323.2     (first pass 349.0  337.6  363.3)
    gated       10054     319.6  298.7  348.5     (first pass 336.3  301.3  358.5)
    gate          270     226.4  212.5  259.3
    sram_gate       8     239.9  232.9  247.4
    sram            8     280.2  272.9  289.4
    ring          195     164.8  151.8  181.9
    role register  SS late 320.8 early 282.2   (first pass late 363.3)
    cascade adder  SS late 330.8 early 284.5   (first pass early 283.0)

The stage comparison of this run against the repair margins is
``runs/stage_deltas_l4_release.txt``. Of the worst 1,000 endpoints, setup
at SS lost at most 10.5 ps from global route to the routed database
(margin 35 ps, median gain +21.0 ps) and hold at FF at most 12.8 ps
(margin 20 ps). The margins are kept. At global route the stage found
1,744 hold endpoints under its margin and added 1,942 hold buffers, where
the first pass found 1,800 and added 2,143 (run record "Four-lane
closure", section 3).

3 Sign-off
==============================================================================

``runs/signoff_release_2_0_scamander.txt`` and
``runs/signoff_release_2_0_scamander_l4.txt`` hold the runs' check lines;
the last of each is::

    SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All goals passed (die area and cascade latency at both levels), and
``signoff/pending`` held no row. The table below gives the figures of both
levels with the block's Release 1.1 beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``scamander`` 1.1
     - ``scamander`` 2.0
     - ``scamander_l4`` 2.0
   * - Setup at SS
     - >= 0
     - +34.1 ps
     - +31.2 ps
     - +16.1 ps
   * - Hold at FF (SS, TT)
     - >= 0
     - +8.3 ps (+22.8, +17.5)
     - +10.5 ps (+23.8, +15.3)
     - +7.7 ps (+18.5, +13.4)
   * - Scan shift setup at SS
     - 10 ns
     - +4,594 ps
     - +4,587.9 ps
     - +4,585.1 ps
   * - Worst slew at SS
     - 320 ps
     - 311.3 ps
     - 318.2 ps
     - 250.6 ps
   * - Clock pin slew at TT
     - 60 ps
     - 40.3 ps
     - 34.3 ps
     - 53.2 ps
   * - ``clk`` port skew at SS (mean arrival)
     - 45.2 ps
     - 23.6 ps (285.0 ps)
     - 33.5 ps (274.8 ps)
     - 23.9 ps (296.1 ps)
   * - ``ring_clk`` port skew at SS
     - 250 ps
     - 14.3 ps
     - 15.1 ps
     - 15.9 ps
   * - Static drop, VDD and VSS
     - 2%
     - 0.83%, 0.66%
     - 0.97%, 0.69%
     - 1.24%, 0.58%
   * - Utilization
     - 52% +/- 1
     - 52.3%
     - 52.3%
     - 52.3%
   * - SLVT share
     - 35%
     - 8.1%
     - 7.9%
     - 8.2%
   * - Cells at synthesis and placed
     - 
     - 53,787 and 65,755
     - 53,787 and 65,921
     - 62,122 and 77,812
   * - Hold cells
     - 
     - 11,058
     - 11,301
     - 13,126
   * - Power on the workload at TT
     - 30.0 mW, 33.0 mW
     - 28.245 mW
     - 28.162 mW
     - 32.513 mW

The block's worst slew at SS is 1.8 ps under its limit, on a pin that the
flow's repair does not see over its 20% slew margin. The derivative's
worst clock pin is the same ring register as in its first pass, now
behind a BUFx12 leaf. The block's synthesized netlist has Release 1.1's
SHA-256.

4 Power
==============================================================================

``make power-breakdown`` split each run's power by group; the full
outputs are ``runs/power_breakdown_2_0_scamander.txt`` and
``runs/power_breakdown_2_0_scamander_l4.txt``. The table below gives the
groups in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - ``scamander`` 1.1
     - ``scamander`` 2.0
     - ``scamander_l4`` first pass
     - ``scamander_l4`` 2.0
   * - SRAM clock pins
     - 0.250
     - 0.250
     - 0.250
     - 0.250
   * - SRAM leakage and other pins
     - 1.033
     - 1.033
     - 1.033
     - 1.033
   * - SRAM estimate of the limits
     - 12.000
     - 12.000
     - 12.000
     - 12.000
   * - Combinational cells
     - 6.978
     - 6.974
     - 9.283
     - 9.267
   * - Registers
     - 4.300
     - 4.300
     - 5.384
     - 5.370
   * - Clock tree and gates
     - 3.364
     - 3.274
     - 4.231
     - 4.119
   * - Hold cells
     - 0.320
     - 0.332
     - 0.485
     - 0.474
   * - ``power_mw``
     - 28.245
     - 28.162
     - 32.667
     - 32.513

The clock group fell by about 0.1 mW at both levels, with 18 and 23 fewer
delay buffers and 6 and 10 leaves back at BUFx12. It was not split further. The derivative's 32.513 mW is under its
33.0 mW target and the block's 28.162 mW under its 30.0 mW.

For the radio unit's 16 layers, 48 instances of the block take
1.352 W and 1.405 mm2 of die, and 32 instances of the derivative
1.040 W and 1.039 mm2, 23% less power and 26%
less area. 12.0 mW of each instance's figure is the limits' estimate of
1.5 mW for each SRAM.

5 Own checks and broken inputs
==============================================================================

All nine own checks passed at both levels in the release runs, one line
each in the check-line files of section 3. The broken inputs were run on
the release databases, from a clone of the release commit whose ``build/``
was the release run's, beside the runs' own checks. The table below gives
the results.

.. list-table::
   :header-rows: 1

   * - Target
     - ``scamander``
     - ``scamander_l4``
   * - ``own-bad-inputs`` (19 broken inputs of the nine checks, 4 of them of the level itself)
     - 19 caught, 0 missed
     - 19 caught, 0 missed
   * - ``own-advance-bad``
     - 7 caught, 0 missed
     - 7 caught, 0 missed
   * - ``handoff-bad-inputs`` (23, among them a view written without derates)
     - 23 caught, 0 missed
     - 23 caught, 0 missed
   * - ``chain-eight-bad``
     - 5 caught, 0 missed
     - 5 caught, 0 missed
   * - ``handoff-both-bad`` (both levels)
     - 4 caught, 0 missed
     - (the same run)

The broken inputs of ``sram_clock`` and ``random_enable``
(``make own-sram-clock-bad``, ``make own-random-enable-bad``) were not run
on these databases. They ran on Release 1.1 and on the derivative's first
pass.

6 Hand-off views and the chain of eight
==============================================================================

The release runs built their views with the writer of commit 8dfdff7,
which leaves the SDC's derates out, and ``make handoff-check`` passed on
both. The views were built again from the same databases with the release
commit's writer (run record "Derated Liberty views"), and ``make
handoff-check`` compared every Liberty arc with flat timing of the
database with the derates: the worst value was 0.80 ps away
on the block and 0.40 ps on the derivative, against the
larger of 2% and 3 ps. ``make handoff-both`` read both levels' views in one
session, and ``make handoff-both-bad`` caught 4 of 4 broken pairs.

``make chain-eight`` timed eight instances of each level from these views
at the chain pitch, with every second instance's ``clk`` 83 ps and
``ring_clk`` 80 ps late and the SDC's derates on the arcs. The table below
gives the worst joint slacks.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, cascade / ring (ps)
     - Hold at FF, cascade / ring (ps)
   * - ``scamander``
     - +350.2 / +4,476.9
     - +24.1 / +34.3
   * - ``scamander_l4``
     - +314.0 / +4,461.0
     - +42.3 / +37.8

``make chain-eight-bad`` caught 5 of 5 broken inputs at each level (a late ``clk``, a late ``ring_clk``, a missing view, the other level's pitch and a moved pin). ``make chain-sim`` on the
release commit is part of CI (section 7).

7 CI
==============================================================================

``.ci/run`` in a fresh clone of commit 391d04f, which holds the flow of
commit 8dfdff7 and every check of the release commit, with an empty HOME
passed all 19 steps in 1,171 s (``ci: 19 passed, 0 failed``), while the
derivative's release run was detail-routing on the same machine. The
chain-of-eight simulation is a step of each level. On the release commit
78d9ac7 it passed all 19 steps again in 1,328 s, with the sign-off runs of
section 8 on the same machine. The commit after it adds only this record.

8 Sign-off at the release commit
==============================================================================

``signoff run`` of each level was run again on the release databases from a
clone of the release commit 78d9ac7 whose ``build/`` was the release
run's, with ``-j 3`` and an output folder of its own. Both passed, and the
``record`` check compared the figures that the release runs had written
to ``runs/signoff.csv``::

    SIGNOFF PASS scamander: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scamander_l4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``lock`` check found no locked copy beside that clone and compared
nothing there; it passed in both release runs.

9 Not done
==============================================================================

- The broken inputs of ``sram_clock`` and ``random_enable`` were not run on
  the release databases (section 5).
- The repair stage judges its round by setup and hold. The derivative's
  round repaired slew and kept setup exactly, so it was kept; a round that
  repaired slew and lost setup would have been dropped with its slew
  misses.
- The views in the release runs' own folders are the old writer's; the
  derated views were built beside them and are not committed.
- No chip-level flow read either level's views.
