==============================================================================
Release 1.0
==============================================================================

Release 1.0 is commit 01f9f3f. Its release run is one
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
that commit, with build/ a link to an empty folder under /var/cache, started
at 00:42:56 UTC. No stage was run by hand. The run builds the block from the
RTL to GDS, runs sign-off, the project's own checks (which include the two
items beyond sign-off, the enable report and the random-enable symbol run)
and ``make handoff`` with ``make handoff-check``.

1 Times
==============================================================================

The table below gives the time of each part of the run, from its own log
lines.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Synthesis
     - 129 s
   * - Floorplan
     - 82 s
   * - Placement
     - 359 s
   * - Clock tree and its repair
     - 424 s
   * - Global route and its repair
     - 316 s
   * - Detailed route and fill cells
     - 3,517 s
   * - Repair stage (nothing to repair)
     - 71 s
   * - Final stage (metal fill, netlist, GDS)
     - 236 s
   * - Sign-off
     - 773 s
   * - Own checks
     - 718 s (``random_enable`` 365 s of Verilator build and two runs of 77 and 107 s in parallel)
   * - ``make handoff`` and ``make handoff-check``
     - 271 s
   * - Whole run
     - 6,897 s (1 h 55 min), exit status 0

The flow's clock tree and global route databases are byte for byte those of
the development tree at commit bfd8662 (same checksums in the flow logs).
Detailed routing ended clean in seven passes (16,306 after the first and 1,910 after the second,
then 0 after the last), and the routed block needed no repair::

    eco: before repair
    worst slack max 25.5
    worst slack min 12.4
    [INFO FLW-0973] eco: misses before repair: setup 0 hold 0 slew 0 capacitance 0 fanout 0
    [INFO FLW-0974] eco: nothing to repair, the routed database is kept

2 Sign-off
==============================================================================

``runs/signoff_release.txt`` holds the run's check lines; the last is::

    SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both new goals passed (die area 29,262.6 um2, cascade latency 4), and
``signoff/pending`` is empty. The table below gives the release figures
against run 5 and run 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 5
     - Run 6
     - Release
   * - Die
     - 29,200 to 29,300 um2
     - 29,718.7 um2
     - 29,262.6 um2
     - 29,262.6 um2
   * - Setup at SS, routed before repair
     - >= 0
     - -6.0 ps
     - +20.4 ps
     - +25.5 ps
   * - Setup at SS, signed off
     - >= 0
     - +12.6 ps
     - +20.4 ps
     - +25.5 ps
   * - Hold at FF (SS, TT)
     - >= 0
     - +1.5 ps
     - +8.5 ps
     - +12.4 ps (+37.9, +23.7)
   * - Worst slew
     - 320 ps
     - 288 ps
     - 254.5 ps
     - 284.7 ps
   * - Port skew, ``clk`` at SS
     - 45.2 ps
     - 30.7 ps
     - 28.9 ps
     - 28.7 ps
   * - Port skew, ``ring_clk`` at SS
     - 250 ps
     - 6.3 ps
     - 19.8 ps
     - 31.1 ps
   * - Clock pin slew at TT
     - 60 ps
     - 48.9 ps
     - 61.2 ps
     - 41.6 ps
   * - Static drop, VDD and VSS
     - 2%
     - 1.07%, 1.07%
     - 0.96%, 0.98%
     - 0.96%, 0.98%
   * - Power at TT
     - figure only
     - 53.0 mW
     - 52.7 mW
     - 52.7 mW
   * - Utilization (own check)
     - 52% +/- 1
     - 51.2%
     - 52.4%
     - 52.4%
   * - SLVT share (own check)
     - 35%
     - 8.7%
     - 7.8%
     - 7.7%
   * - Placed cells
     - (figure only)
     - 59,311
     - 65,390
     - 65,397

The leaf split cut the worst clock pin slew at TT to 41.6 ps. It also moved
the worst ``ring_clk`` port register (``u_ring_node.line_data[0][1]``) to
31.1 ps from the mean, against that clock's 250 ps limit, where run 5 had
6.3 ps; the ``clk`` port skew, the one with a tight limit, kept its run 5
margin. Setup and hold on the routed block are above the margins that the
run record "Closure at the fixed outline" derives (about +1 ps of setup and
+5.8 ps of hold at worst).

3 Own checks and the items beyond sign-off
==============================================================================

All eight own checks passed, one line each (``runs/signoff_release.txt``)::

    utilization: pass, 52.4% of the core (cells 8794, taps 118, SRAMs 5618 over 27714 um2), expected 52.0% +/- 1.0
    slvt_share: pass, 7.7% SLVT (5066 of 65397 cells, fill and taps excluded), limit 35%
    scan_shift: pass, 17 chains of 193 to 532 flops shift 1481 cycles and return every pattern with the inversion of their flop count
    advance_enable: pass, 9 registers, 9 input paths, 303 endpoints, worst setup 85.3 ps at SS, worst hold 20.5 ps at FF, 8707 registers = 7697 gated + 28 data enable + 9 advance + 973 running
    cascade_latency: pass, 4 enabled edges from csc_in to csc_out in the middle and tail roles, 8 beats each under a random enable, limit 4, the head ignores csc_in and loads beat l at e + 9 + l as specified (l = 0 to 2), CTRL written and read back over the ring, in the netlist
    random_enable: pass, 9828 csc_out beats of the netlist bit-identical to the uninterrupted run and the model, seed 1, enable low in 39.7% of 55917 cycles, longest low run 152 cycles, Verilator, build 365 s, runs 77 s and 107 s in parallel
    own-checks: 8 passed, 0 failed

The enable report from the ``seq_adv_en`` port is committed in its short
form as ``runs/advance_enable_release.rpt``. Setup at SS and hold at FF are
positive on all 9 input paths and 303 endpoints, and the count places all
8,707 registers (8,699 flops and 8 SRAMs) and 219 clock gates.

The random-enable symbol run compared the whole workload symbol (every
subband and subcarrier, with the workload's weight loads) on the final
routed netlist: 9,828 ``csc_out`` beats, bit-identical between the run with
``seq_adv_en`` deasserted at random and the uninterrupted run, and equal to
the model. The seed was 1, the enable was low in 39.7% of 55,917 cycles, the
longest low run was 152 cycles, and the simulation took 365 s to build and
77 and 107 s to run. Verilator is a two-state simulator, so unknown values
were not modelled, and one seed was run here (seed 2 gave the same result on
run 5's netlist).

The cascade latency on the final netlist is 4 enabled edges from
``csc_in`` to ``csc_out`` in the middle and in the tail role. A head ignores
``csc_in`` and loads beat ``l`` at ``e + 9 + l``, which the check confirmed.

``make handoff`` built every view and ``make handoff-check`` passed
(``handoff-check: pass``).

4 Broken inputs
==============================================================================

After the run, the project's own checks were run on their broken inputs
made from the release database (``make own-bad-inputs``, 872 s;
``make own-advance-bad``, 131 s; ``make handoff-bad-inputs`` on a copy of
its views, 231 s). They had been run on run 6's final database before,
with the same result. The table below gives the results.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken inputs
     - Result
   * - ``own-bad-inputs``
     - 14, among them a 10.8 um wider outline (utilization 50.1%, die
       252.72 um wide and not 2:1), 8% more cell area (55.0%), the enable's
       input delay at 95% of the period, a tail-only extra round register
       and a netlist with the cascade advance register tied high (23,904
       beats differ, are missing or extra)
     - 14 caught, 0 missed
   * - ``own-advance-bad``
     - 5 (a late input, a section removed, a register row dropped, a lane
       flop taken off its gate, a slack set to 0)
     - 5 caught, 0 missed
   * - ``handoff-bad-inputs``
     - 9 (a missing view, a LEF pin removed, an east pin moved, the SS
       Liberty as FF, a hold arc removed, an SDC with an unknown port, an
       SDC that sources the sign-off tool, a missing database, parasitics
       of another or an older database)
     - 9 caught, 0 missed

5 CI
==============================================================================

``.ci/run`` in a fresh clone of commit 01f9f3f with an empty HOME passed
all nine steps in 810 s (``ci: 9 passed, 0 failed``). On commit 3dc26f4,
which adds only run records and documents to it, it passed again in 816 s.

6 Not done
==============================================================================

The hand-off views were built and checked against each other only; no
chip-level flow read them. The random-enable run used one seed in the
release run. The release figures come from the run itself, so the README,
datasheet and run records of commit 01f9f3f gave run 6's figures; the
commit that adds this record brings them to the release run's.
