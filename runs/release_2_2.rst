==============================================================================
Release 2.2
==============================================================================

Release 2.2 puts the registers behind ``wld_ready``, ``csc_out_valid``,
``ring_out_valid`` and ``ring_out_sof`` back on the scan chains, and
builds each level by one ``make signoff`` from a fresh clone of one commit,
with no ECO. In Release 2.1 those registers had an asynchronous clear,
which the kit's scan flop does not have, so scan insertion had left them
off the chains; and the Release 2.1 databases had been laid out from an
earlier RTL and brought to it by ECO scripts run by hand outside make.

The block ``scamander`` was signed off by ``make signoff`` at commit
55fefb2 (sections 3 and 4). The derivative ``scamander_l4`` was taken
through global route at the same commit by ``make grt`` from an empty
``build/``, and ``make signoff`` in the same clone and build folder, in
the next session, continued it from detailed route and signed it off
(section 5).

1 Changes
==============================================================================

Commit e76b68a gives each of the four registers a synchronous reset, so
that it maps to the scan flop, and makes each port the register ANDed with
the inverted synchronized reset of its clock: the second stage of the core
or ring reset synchronizer, which the synchronizer sets asynchronously at
the assertion of ``rst_n`` or ``ring_rst_n``. The ports are therefore 0
from the assertion, before the register takes its reset at the next edge.
The path from the synchronizer's second stage to each port is a clocked
path, timed against the port's output budget; the drop at the assertion
itself runs through the synchronizer's asynchronous set, which timing
analysis does not propagate through. The synchronizer keeps two flops, and
its first stage feeds only its second, as the sign-off's crossings check
asks.

The same commit makes ``flow/scan_swap.tcl`` stop the flow (FLW-0924) when
a register outside the two reset synchronizers is left unscanned. On the
RTL of Release 2.1 (commit f5d8a9d with the new script) the floorplan stage
stopped on the four registers (``runs/scan_swap_before_2_2.txt``)::

    [ERROR FLW-0924] scan_swap: 4 registers outside the reset synchronizers are not scan flops: u_cascade.csc_out_valid$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L), u_ring_node.ring_out_sof$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L), u_ring_node.ring_out_valid$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L), u_wload.wld_ready$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L)

In the release runs of commit 55fefb2 it passed at both levels, with only
the four synchronizer flops unscanned::

    scamander     [INFO FLW-0923] scan_swap: 8695 flops swapped to SDFH, 4 left unscanned
    scamander_l4  [INFO FLW-0923] scan_swap: 10389 flops swapped to SDFH, 4 left unscanned

Commit 55fefb2 makes the flow repair the ring inputs' hold against a
minimum input delay of -30 ps, in every stage, while sign-off keeps 0 ps.
On the derivative's Release 2.1 layout the flow's repair stage had seen no
hold slack under +7.4 ps, and sign-off at FF then found -8.2 ps on four
ring inputs into the first line register, whose clock leaf arrives about
37 ps after the register that the SDC times the ring inputs from (run
record "Release 2.1", section 6). That layout needed the hand-run hold ECO.

2 Tests
==============================================================================

On the RTL of commit e76b68a the sign-off tool's function checks gave, at
each level, ``lock`` 3 of 3, ``design`` 14 of 14, ``bench`` 16 of 16 and
``coverage`` 3 of 3, and ``mutants`` 2 of 2 items (run separately, 361 s and
385 s). The bench run ``reset_assert`` checks that the four ports are 0
from the assertion of their reset. With each of the three ANDs removed by
hand (in copies of the tree, block only), the bench failed 15 of 16 at
``reset_assert``::

    fail run/test=reset_assert: BENCH FAIL, after: case reset_assert: 0 expected beats, 1 commits

3 Runs
==============================================================================

Each level was built in a fresh clone of commit 55fefb2, with ``build/`` a
link to an empty folder under /var/cache, side by side on one machine with
12 threads each and one lock file for their detailed routes. Both started
at 00:47 UTC on 2026-12-28 (a first start at 00:44 from commit e76b68a was
stopped during synthesis to add the flow's ring-input hold guard, commit
55fefb2)::

    make signoff LEVEL=scamander   FLOW_THREADS=12 FLOW_ROUTE_LOCK=<lock> SIGNOFF_FLAGS=--record
    make grt     LEVEL=scamander_l4 FLOW_THREADS=12 FLOW_ROUTE_LOCK=<lock>

The derivative was run only to global route, because this machine cannot
hold two detailed routes at once (24 GB for the block at 8 threads and
28.5 GB for the derivative at 12 in Release 2.1, on 47 GB), and the two
routes one after the other (about 2 and 2.5 hours), with the stages after
them, would not have ended within the session.

The stage times of both levels are given in the table below; the
derivative's from detailed route on ran in the next session (section 5).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``scamander`` (s)
     - ``scamander_l4`` (s)
   * - Synthesis
     - 321
     - 343
   * - Floorplan
     - 112
     - 125
   * - Placement
     - 734
     - 881
   * - Clock tree
     - 1,270
     - 2,363
   * - Global route
     - 763
     - 2,869
   * - Detailed route
     - 6,810
     - 8,586
   * - Repair
     - 126
     - 138
   * - Final
     - 467
     - 476

The block's detailed route ran from 01:40 to 03:33 at 12 threads (1,052%
CPU, 25.6 GB peak) and ended clean after seven passes (15,885, 1,719,
1,131, 16, 7, 1 and 0 violations). The repair stage found nothing to
repair (setup +29.8 ps and hold +4.5 ps on the flow's own extraction) and
kept the routed database. The derivative's global route repaired hold on
1,722 endpoints with 1,902 hold buffers, and its global-route estimate
gave +15.9 ps of setup. CI ran beside both runs from 01:12 to 01:59
(section 6).

4 Sign-off and own checks of the block
==============================================================================

The sign-off ran from 03:44 to 04:16 within the same ``make signoff``
(``runs/signoff_release_2_2_scamander.txt``)::

    SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are given in the table below with those of the block's Release
2.1 sign-off, whose database was the ECO database of commit f308b55.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - Setup at SS (TT, FF)
     - +14.3 ps (+130.3, +163.0)
     - +21.9 ps
   * - Hold at FF (SS, TT)
     - +13.1 ps (+38.7, +25.7)
     - +14.3 ps (+28.1, +18.0)
   * - Setup in shift mode at SS
     - +4,562.2 ps
     - +4,596.4 ps
   * - Port registers from their mean at SS, ``clk`` / ``ring_clk``
     - 23.9 ps of 413 / 17.3 ps of 38
     - 23.5 ps of 407 / 24.2 ps of 37
   * - Mean arrival at the port registers, SS, ``clk`` / ``ring_clk``
     - 278.5 ps / 124.2 ps
     - 278.4 ps / 140.3 ps
   * - Clock pin slew at TT
     - 40.0 ps
     - 51.5 ps
   * - Worst data slew at SS (limit 320 ps)
     - 268.8 ps
     - not recorded here
   * - Static drop, VDD / VSS
     - 0.79% / 0.61%
     - 0.79% / 0.54%
   * - Power at TT on the workload
     - 28.054 mW
     - 28.175 mW
   * - Cells at synthesis / placed
     - 52,313 / 65,232
     - 52,512 / 65,461
   * - ``rtl``: compare points resting on random cycles
     - 151 of 28,293
     - 201 of 28,290

The ring inputs, which the flow now repairs against an input 30 ps early,
have +50.8 ps of hold at FF (``ring_in_sof`` into ``line_sof[0]``); the
worst hold at FF is +13.1 ps on a scan-in hop into the cascade input
register. The paths from the core reset synchronizer to the ports have
+90.2 ps (``csc_out_valid``) and +195.7 ps (``wld_ready``) of setup at SS,
and those from the ring reset synchronizer 2,690.9 ps and 2,706.4 ps. In
``rtl``, 84 of 84 outputs, 9,106 of 9,257 registers' next states, 9,176
of 9,176 registers' clocks and resets and 600 of 600 macro inputs were
proved, and the other 151 registers showed no difference in 64 random runs
of 20,000 cycles: 151 of 28,293 compare points rest on random cycles.
``mutants`` killed 93.3% of all and 95.0% of the control mutants, and
coverage was 99.7% of lines and 99.2% of branches.

The own checks and the hand-off views followed in the same run. Their
lines::

    utilization: pass, 52.0% of the core (cells 8667, taps 118, SRAMs 5618 over 27714 um2), expected 52.0% +/- 1.0
    slvt_share: pass, 8.0% SLVT (5222 of 65232 cells, fill and taps excluded), limit 35%
    scan_shift: pass, 17 chains of 193 to 532 flops shift 1481 cycles and return every pattern with the inversion of their flop count
    reset_x: pass, csc_out_valid, wld_ready, ring_out_valid and ring_out_sof known in all 408 core and 74 ring cycles after reset, in the RTL and the netlist
    advance_enable: pass, 9 registers, 9 input paths, 304 endpoints, worst setup 90.9 ps at SS, worst hold 41.6 ps at FF, 8707 registers = 7697 gated + 28 data enable + 9 advance + 973 running
    cascade_latency: pass, 4 enabled edges from csc_in to csc_out in the middle and tail roles, 8 beats each under a random enable, limit 4, the head ignores csc_in and loads beat l at e + 9 + l as specified (l = 0 to 2), CTRL written and read back over the ring, in the netlist
    floorplan: pass, check_floorplan: pass
    random_enable: pass, 9828 csc_out beats of the netlist bit-identical to the uninterrupted run and the model, seed 1, enable low in 39.7% of 55917 cycles, longest low run 152 cycles, Verilator, build 855 s, runs 168 s and 269 s in parallel
    sram_clock: pass, 2864 of 2864 accesses clocked (1184 reads, 1680 writes) and 0 idle edges at the 8 macros, 444608 idle cycles gated, 1184 decoder loads, 96 shift cycles, seed 1 with the enable low in 39.7% of 55917 cycles, Icarus 2563 s
    own-checks: 9 passed, 0 failed

``make handoff`` then wrote the block's views, and ``make handoff-check``
passed: every value of the six Liberty views agreed with flat timing of
the database within 2% or 3 ps (2,422 values of 1,218 tables in each),
the worst by 0.42 ps (``scan_out[7]``, fall transition at 4 fF, SS). The
``make signoff`` ended with exit status 0 at 05:41, 293 minutes after it
started.

The broken inputs of the own checks ran on the block's Release 2.2
database, outside ``make signoff``: ``own-bad-inputs`` caught 19 of 19
(after the patch of commit ed933bb), ``own-advance-bad`` 7 of 7,
``own-sram-clock-bad`` 3 of 3 (4,777 s) and ``own-random-enable-bad``
its one input (828 s). The first start of ``own-random-enable-bad`` was
given two simulation jobs more than the check takes and stopped at its
argument check; it was run again with two. None ran on the derivative.

5 The derivative
==============================================================================

5.1 Through global route
------------------------------------------------------------------------------

The derivative's ``make grt`` at commit 55fefb2 went through synthesis,
floorplan, placement, clock tree and global route from an empty
``build/``, and stopped there as planned (section 3), at 02:36. Its scan
report at floorplan::

    [INFO FLW-0923] scan_swap: 10389 flops swapped to SDFH, 4 left unscanned

Scan stitching at placement (FLW-0934) made chains 0 to 15 of 637 or 638
flops on ``clk`` and chain 16 of 193 flops on ``ring_clk``.

The global route had no overflow, and its estimate gave +15.9 ps of setup
after repair (``runs/l4_grt_2_2.txt``; the placement at global route is
drawn in ``runs/scamander_l4_grt_2_2.png``).

5.2 From detailed route to sign-off
------------------------------------------------------------------------------

In the next session, at 07:37 UTC on 2026-12-28, ``make signoff`` ran in
the same clone, still at commit 55fefb2 with no change in its tree, and
with the same build folder::

    make signoff LEVEL=scamander_l4 FLOW_THREADS=12 FLOW_ROUTE_LOCK=<lock> SIGNOFF_FLAGS=--record

Make reruns a stage only when its inputs' content changes, and it reran
none of the stages up to global route, so it started at detailed route.
The stages that the two commands ran are those of one ``make signoff``
from an empty ``build/``, on the same inputs and at the same thread
count; they ran 5 hours apart.

At 09:34, during the detailed route, a ``make -pn signoff`` in the same
clone, meant only to print make's variables, executed the ``signoff``
recipe, whose line holds ``$(MAKE)``: ``signoff run`` ran on the flow
folder without a final database beside the router at 12 jobs, ended at
09:40 with ``SIGNOFF FAIL`` (errors from every check that reads the
layout) and wrote no figure to ``runs/signoff.csv`` (``git status``
clean). The release run's sign-off emptied that output folder when it
started. The router's result does not depend on the load at a fixed
thread count. Nothing else ran beside the release run.

The derivative's stage times are given in the table of section 3. Its
detailed route ran from 07:37 to 09:52 at 12 threads (28.4 GB peak) and
ended clean after seven passes (19,439, 2,132, 1,324, 35, 2, 2 and 0
violations). The repair stage found nothing to repair (setup +19.1 ps and
hold +11.6 ps on the flow's own extraction) and kept the routed database.
The final layout is drawn in ``runs/scamander_l4_route.png``.

5.3 Sign-off and own checks
------------------------------------------------------------------------------

The sign-off ran from 10:09 to 10:42 within the same ``make signoff``
(``runs/signoff_release_2_2_scamander_l4.txt``)::

    SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +19.1 ps at SS (+130.7 TT, +164.6 FF); hold +11.3 ps
at FF (+31.4 SS, +21.6 TT), on ``csc_in_data[37]`` into the cascade input
register; shift-mode setup +4,582.0 ps at SS; port registers within
44.8 ps of their mean at SS on ``clk`` (427 registers, limit 45.2 ps; the
earliest is ``u_seq_ctrl.g_advance[2].advance_copy``) and 31.5 ps on
``ring_clk`` (38 registers); mean arrival 296.6 ps / 153.9 ps at SS;
clock pin slew 48.6 ps at TT; static drop 0.78% VDD and 0.57% VSS; power
32.716 mW at TT; cells 62,876 at synthesis and 77,798 placed; in ``rtl``
152 of 33,823 compare points rest on random cycles. The ring inputs have
+53.4 ps of hold at FF (``ring_in_data[13]`` into ``line_data[0][13]``),
where the Release 2.1 layout had -8.2 ps before its ECO. The ports'
worst setup at SS: ``csc_out_valid`` +79.3 ps (from its register),
``wld_ready`` +168.5 ps (from the core reset synchronizer), ``ring_out_valid``
and ``ring_out_sof`` +2,708.5 ps. The ``clk`` port skew leaves 0.4 ps to
its limit, the thinnest margin of this release.

The own checks and the hand-off views followed in the same run. Their
lines::

    utilization: pass, 52.3% of the core (cells 10404, taps 127, SRAMs 5618 over 30849 um2), expected 52.0% +/- 1.0
    slvt_share: pass, 9.0% SLVT (7014 of 77798 cells, fill and taps excluded), limit 35%
    scan_shift: pass, 17 chains of 193 to 638 flops shift 1693 cycles and return every pattern with the inversion of their flop count
    reset_x: pass, csc_out_valid, wld_ready, ring_out_valid and ring_out_sof known in all 408 core and 74 ring cycles after reset, in the RTL and the netlist
    advance_enable: pass, 10 registers, 10 input paths, 354 endpoints, worst setup 110.5 ps at SS, worst hold 42.0 ps at FF, 10401 registers = 9374 gated + 28 data enable + 10 advance + 989 running
    cascade_latency: pass, 4 enabled edges from csc_in to csc_out in the middle and tail roles, 8 beats each under a random enable, limit 4, the head ignores csc_in and loads beat l at e + 9 + l as specified (l = 0 to 3), CTRL written and read back over the ring, in the netlist
    floorplan: pass, check_floorplan: pass
    random_enable: pass, 13104 csc_out beats of the netlist bit-identical to the uninterrupted run and the model, seed 1, enable low in 39.7% of 55917 cycles, longest low run 152 cycles, Verilator, build 752 s, runs 159 s and 227 s in parallel
    sram_clock: pass, 2864 of 2864 accesses clocked (1184 reads, 1680 writes) and 0 idle edges at the 8 macros, 444608 idle cycles gated, 1184 decoder loads, 96 shift cycles, seed 1 with the enable low in 39.7% of 55917 cycles, Icarus 3063 s

``make handoff`` then wrote the derivative's views, and ``make
handoff-check`` passed: every value of the six Liberty views agreed with
flat timing within 2% or 3 ps (2,826 values of 1,218 tables in each), the
worst by 0.46 ps (``csc_out_data[48]``, fall transition at 4 fF, SS). The
``make signoff`` ended with exit status 0 at 12:23, 287 minutes after it
started.

The broken inputs of the own checks then ran on the derivative's database
from the checkout of the head (same RTL, scripts and tests as 55fefb2,
with the patch of commit ed933bb), outside ``make signoff`` and beside its
own checks: ``own-advance-bad`` caught 7 of 7 (346 s), ``own-bad-inputs``
19 of 19 (3,131 s), ``own-random-enable-bad`` its one input (1,003 s)
and ``own-sram-clock-bad`` 3 of 3 (6,206 s).

6 CI
==============================================================================

CI passed 19 of 19 steps from a fresh clone of commit be13bc6 with an
empty HOME in 2,825 s, with ``CI_THREADS=4`` beside both release runs.
Commit be13bc6 holds the RTL, flow, constraints and tests of commit
55fefb2; the commits after it change only documents, run records and the
broken-input patch of commit ed933bb, which CI does not apply. CI passed
19 of 19 again on commit 56aeb66, which records this release, in 2,000 s
at the default thread count, with only ``own-random-enable-bad`` running
beside it, and on commit c3f3e5b, which adds the row of
``signoff/pending`` that the sign-off tool reads in CI's partial runs, in
2,005 s with nothing else running.

CI passed 19 of 19 steps from a fresh clone of commit 33dfba7, which
records the derivative's sign-off and empties ``signoff/pending``, with an
empty HOME in 2,254 s at the default thread count, with nothing else
running.

7 Not done
==============================================================================

- The flow's hold guard on the ring inputs was chosen from the one miss of
  the derivative's Release 2.1 layout. Why the flow's repair stage saw
  +7.4 ps there where sign-off found -8.2 ps was not found. With the guard
  the ring inputs have +50.8 ps (block) and +53.4 ps (derivative) at FF.
- The derivative's ``clk`` port skew, 44.8 ps at SS, leaves 0.4 ps to its
  limit of 45.2 ps.
- The ECO scripts of Release 2.1 stay in the tree outside make and CI; no
  layout of this release uses them, and they were not run again.
