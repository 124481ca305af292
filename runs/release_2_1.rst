==============================================================================
Release 2.1
==============================================================================

Release 2.1 repairs three faults at the ports of the shared RTL, found in
Release 2.0 at both levels, and lays out and signs off both levels again.
None of them changed a weight or a cascade sum, and each broke a rule of the
interface specification:

- ``wld_ready`` and ``csc_out_valid`` stayed 1 after the assertion of
  ``rst_n`` until the next ``clk`` edge, and ``ring_out_valid`` after the
  assertion of ``ring_rst_n`` until the next ``ring_clk`` edge, because the
  registers behind them took the synchronized reset only at a clock edge.
  The loader could therefore transfer a beat into a core in reset.
- The pending epoch became current, and ``EXTRAP`` and ``ROT_l`` turned to
  the new parameter set, at the enabled edge after the edge that took the
  strobe. With ``seq_adv_en`` low after the strobe, ``EPOCH``, the free
  slot, ``wld_ready``, ``EXTRAP`` and ``ROT_l`` waited for the whole stall
  while ``SYMBOL`` had already counted.
- A core reset that the ring node saw after a read's data beat had left
  with the read data, while the node waited for the acknowledge to fall,
  made the status beat report refused. The data beat was then not the one
  sent.

1 Repairs
==============================================================================

The registers behind the four outputs are also cleared asynchronously by
their synchronized reset, the second stage of each reset synchronizer, and
stay off the scan chains, as the synchronizers do. Timing analysis does not
propagate through an asynchronous clear to the ports, so the drop after the
reset's assertion is not a timed path.

The first layout (commit 1eb3b6b) cleared them from a kept copy of the
second stage, to keep the clear off the long reset tree. The sign-off's
crossings check refused it, because each first stage then fed two flops,
which could resolve a release near the clock edge in different cycles::

    FAIL  crossings    6 of 8 items passed, 212 s
        fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.port_reset, u_core_reset.re[set]
        fail reset/ring_rst_n: ring_rst_n to u_ring_reset.stage1: stage 1 of 2 (u_ring_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_ring_reset.port_reset, u_rin[g_reset.reset]

Commit 5f1055f removes the copy from the RTL, and the ECO
``scripts/eco/port_clear.sh`` (with ``scripts/eco/port_clear.tcl``) makes
the block's routed database match (section 4). It runs from commit 5f1055f
or later on the block's flow results of commit 6fd32a1, and is not part of
make or CI.

The pending epoch now becomes current at the edge that takes ``seq_sym``,
from the port, with ``wld_ready`` set in the next cycle. ``current_set``,
which weight preparation follows, still turns at the next enabled edge,
and ``EXTRAP`` and ``ROT_l`` show the other set while the stage-0 strobe
register holds a strobe that it has not yet followed.

The ring node decides a read's outcome when the data beat leaves: done with
the read data if the access completed and the node has not seen the core in
reset, refused with the beat unchanged otherwise. A write keeps its rule.

2 Tests
==============================================================================

Two bench runs were added at both levels (Scamander-ULC verification plan,
section 2). ``reset_assert`` asserts ``rst_n`` 50 ps after a ``clk`` edge
after which all three outputs are 1, and ``ring_rst_n`` 20 ps later, then
cuts a read of ``ID`` with a core reset after each ring edge from ``h`` - 1
to ``h`` + 10. ``strobe_stall`` makes epochs current at strobes followed by
stalls of 30 and 3,000 cycles and reads the registers inside them. The sign-off
tool allows 12 runs, so the three tests of the repair share two runs.

On the RTL before the repair (commit c230b91) both runs failed at both
levels. The block's lines, in the order printed::

    ERROR at 12286.767 ns: wld_ready 1 and csc_out_valid 1 1 ps after rst_n is asserted: both must be 0 from the assertion of rst_n
    ERROR at 12286.787 ns: ring_out_valid 1 and ring_out_sof 1 1 ps after ring_rst_n is asserted: both must be 0 from the assertion of ring_rst_n
    ERROR at 12287.610 ns: load beat 10008aea8022d2ff transferred at the first clk edge after rst_n is asserted: no port may accept a transfer while the core is in reset
    ERROR at 26762.284 ns: read of ID with rst_n asserted after ring edge h + 4: refused with data beat 5c13, sent as a5a1: a refused read passes its data beat unchanged
    ERROR at 26842.284 ns: read of ID with rst_n asserted after ring edge h + 5: refused with data beat 5c13, sent as a5a1: a refused read passes its data beat unchanged

    ERROR at 2516.736 ns: wld_ready is 0 in the cycle after strobe 2, which makes an epoch current: it must be 1 from the strobe edge while the write buffer is not full, whatever seq_adv_en does
    ERROR at 38612.284 ns: EXTRAP reads 3fff (status 0001) in the stall after strobe 7, expected 0000: it must change at the edge that takes the strobe
    ERROR at 43152.284 ns: EPOCH reads 2106 (status 0001) in the stall after strobe 8, expected 1022: it must change at the edge that takes the strobe

``reset_assert`` printed 7 errors and ``strobe_stall`` 14 at each level,
and the bench check ended 14 of 16 items. On the repaired RTL it passed 16
of 16 at both levels, and all twelve runs passed on seeds 2 to 4. No
existing expected value changed. The function group at the head of the
repair (commit 6fd32a1) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - ``scamander``
     - ``scamander_l4``
   * - Bench
     - 16 of 16
     - 16 of 16
   * - Lines, branches
     - 99.7%, 99.2%
     - 99.7%, 99.0%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

The new survivor is the stage-0 strobe inverted in the term that clears the
mark of a commit taken in a stall right after a strobe. The mark is read
only at the enabled edge after such a strobe, where both forms still hold
it, and the next strobe comes at least 2,100 enabled edges later, so no
legal stimulus shows the mutant (verification plan, section 3).

3 Runs
==============================================================================

Both levels were built in fresh clones of commit 1eb3b6b, with ``build/`` a
link to an empty folder under /var/cache, side by side on one machine with 8
threads each and one lock file for their detailed routes::

    make signoff LEVEL=scamander    FLOW_THREADS=8 FLOW_ROUTE_LOCK=<lock> SIGNOFF_FLAGS=--record
    make signoff LEVEL=scamander_l4 FLOW_THREADS=8 FLOW_ROUTE_LOCK=<lock> SIGNOFF_FLAGS=--record

Both started at 09:59 UTC. At 10:30, during placement, both clones were
brought forward to commit 6fd32a1, which adds the bench runs, the crossings'
names of the port clear copies and documents, and changes no stage input.
The first start, at 09:50 from commit 10f5efe, was stopped after synthesis
had merged the port clear copy (section 1).

The block reached detailed routing at 10:57 and the derivative at 11:14,
where it waited for the lock. This machine is slower than the one of
Release 2.0: the block's first routing pass took 56 minutes at 8 threads,
and its second 58, with CI running beside it, against 2,867 s at 10 threads
for the whole of the block's detailed route in Release 2.0. At 12:17 the
waiting derivative was restarted as ``make final`` with 10 threads, so that
its route would run faster once it had the lock (no stage input changed,
so make resumed at detailed routing). At 13:01, with the block still in its
third pass, it was clear that the derivative's detailed route (about 2.5
hours here), repair stage, sign-off and own checks could not end within the
session, and the derivative, still waiting, was stopped so that the block's
repair stage would not wait for its route. Section 6 gives its run in the
next session.

At 13:25 a dry run of ``make signoff`` in the block's clone, made to read
the sign-off command, executed that recipe's shell line, which starts
``signoff run``. It failed at once on the missing final database, during
the detailed route, and wrote ``runs/signoff.csv`` of the clone. Its output
folder was deleted and the file restored before the real sign-off.

4 Port clear ECO
==============================================================================

``scripts/eco/port_clear.sh 10`` ran in a clone of commit 5f1055f (with the
fix of commit e40843f), on a copy of the block's flow results of commit
6fd32a1, from 14:10 UTC. It keeps the routed database as
``5_route_before_port_clear.odb`` and installs its own. Its log::

    [INFO FLW-1004] port_clear: u_core_reset.port_reset$_DFF_PN1_ and its tie cell removed, its loads moved to _08803_
    [INFO FLW-1004] port_clear: u_ring_reset.port_reset$_DFF_PN1_ and its tie cell removed, its loads moved to _08932_
    [INFO FLW-1005] port_clear: 2 loads moved, 6 nets to reroute
    [INFO DPL-0001] Placed 8 filler instances.
    [INFO FLW-0989] eco: 450 clock nets routed as they are, without their rule; wires of 58 nets split in a pin dropped

Each copy's output drove one buffer, which fed the two clear pins of its
level's port registers, so one buffer input moved to each second stage's
output. The six nets that lost or gained a load were rerouted, with the 58
nets whose wire was split inside a pin, as the flow's repair stage does.
The clock leaf nets that lost the copies' clock pins keep their wires.
Detailed routing ended clean in four passes (179, 16, 1 and 0
violations), and the final stage (metal fill, report, netlist and GDS) ran
again. The sign-off configuration has no ``[frozen]`` entry for the ECO,
so the sign-off did not compare the layout with the routed database before
it.

5 Sign-off and own checks of the block
==============================================================================

The sign-off ran on the ECO database in the ECO clone from 14:55 UTC, with
the command of ``make signoff`` (``-j 8 --record``), and the own checks
beside it by their make targets, so that they would end within the
session. ``runs/signoff_release_2_1_scamander.txt`` holds the check lines;
the last is::

    SIGNOFF FAIL scamander (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before the ECO, on the database of commit 6fd32a1, had ended
``SIGNOFF FAIL scamander (not signed off): 26 passed; failed: rtl,
crossings``. In both, ``rtl`` left 94 registers unproved, all behind 43
unmatched multiplier registers of one predictor and unmatched CORDIC
residual bits. The predictor was ``u_dpred[2]`` before the ECO and
``u_dpred[1]`` after it, although the ECO changed no predictor cell.
``equiv`` (final netlist against synthesis) passed 6 of 6, and ``gatesim``
24 of 24 on both netlists. The item was first listed as a row of
``signoff/pending``.

In the next session the cause was found in the predictor's micro-program.
Entry 34 is the only entry that writes the error register, and it also
loads the multiplier from r01, so bits 8 (``error``) and 2
(``multiplier_r01``) of the micro-op are equal in every entry, and
synthesis keeps one register for both in each predictor (``op[2]`` is in
no predictor of the synthesized netlist). The check paired the merged bit
in two predictors and left ``op[2]`` of the third without a partner; with
it free, the next state of that predictor's multiplier, which loads r01
when the bit is set, and of the registers behind it could not be proved.
Commit 348b413 lists ``u_epoch_ctrl.u_dpred*.u_dpred.op[2]`` under
``[[retimed]]`` in ``signoff/block.toml``, so that what it feeds rests on
the check's random cycles, and commit f308b55 clears the pending row.
Runs of the check on the same ECO database, all with sign-off 1.6d:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Load beside it
     - ``rtl``
   * - whole sign-off, ``-j 8``, 14:55 UTC (above)
     - before the entry
     - own checks
     - FAIL, 1,402 s: 94 of 9,256 registers unproved (``u_dpred[1]``), 9
       RTL registers without a partner
   * - whole sign-off, ``-j 3``, from 16:47 UTC
     - with the entry, and the pending row
     - the derivative's detailed route at 12 threads
     - OPEN, 3,271 s: 279 of 9,202 registers unproved (all three
       multipliers, ``u_cascade.add_data``, CORDIC rounding and residual
       registers), 477 RTL registers without a partner, among them the
       merged sign bits of the cascade beat registers, which the other
       runs paired
   * - ``--only rtl -j 1``, from 18:02 UTC, commit 44d6e79 in a clone on
       the same build folder
     - before the entry
     - the derivative's detailed route
     - FAIL, 298 s: the same 94 registers as the first run
   * - ``--only rtl -j 1``, from 18:02 UTC
     - with the entry, and the pending row
     - the derivative's detailed route
     - every item of the check passed, and the row was reported as
       matching nothing, 658 s; 201 of 28,290 compare points on 20,000
       random cycles
   * - whole sign-off, ``-j 4 --record``, from 18:29 UTC, commit f308b55
     - with the entry, no pending row
     - the derivative's detailed route, run at nice 10
     - PASS, 2,425 s: 201 of 28,290 compare points on 20,000 random
       cycles (the multiplier of ``u_dpred[1]``)

The second run shows that the check can pair fewer registers when the
machine is loaded: the same configuration and netlist gave 279 unproved
registers there and none in the last two runs. Why was not found; the
check's workings were not examined.

The sign-off of commit f308b55 ended::

    SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff_release_2_1_scamander.txt`` holds its check lines. Its 15
figures equal those of the first run, so ``runs/signoff.csv`` did not
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``scamander`` 2.0
     - ``scamander`` 2.1, after the ECO
   * - Setup at SS
     - >= 0
     - +31.2 ps
     - +21.9 ps
   * - Hold at FF (SS, TT)
     - >= 0
     - +10.5 ps (+23.8, +15.3)
     - +14.3 ps (+28.1, +18.0)
   * - Scan shift setup at SS
     - 10 ns
     - +4,587.9 ps
     - +4,596.4 ps
   * - ``clk`` port skew at SS
     - 45.2 ps
     - 33.5 ps
     - 24.2 ps
   * - Static drop
     - 2%
     - 0.97%, 0.69%
     - 0.79% (``ir_drop_pct``)
   * - Utilization
     - 52% +/- 1
     - 52.3%
     - 52.1%
   * - Cells at synthesis and placed
     - 
     - 53,787 and 65,921
     - 52,512 and 65,461
   * - Power on the workload at TT
     - 30.0 mW
     - 28.162 mW
     - 28.175 mW

The own checks on the ECO database, each by its make target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization``
     - pass, 52.1% of the core
   * - ``slvt_share``
     - pass, 8.1% SLVT (5,302 of 65,461 cells)
   * - ``floorplan``
     - pass
   * - ``scan_shift``
     - pass, 17 chains of 191 to 532 flops
   * - ``reset_x``
     - pass, the four port registers known in all 408 core and 74 ring
       cycles after reset, in the RTL and the netlist
   * - ``cascade_latency``
     - pass, 4 enabled edges
   * - ``random_enable``
     - pass, 9,828 beats bit-identical, enable low in 39.7% of 55,917
       cycles
   * - ``advance_enable``
     - pass, worst setup +82.0 ps at SS and hold +37.4 ps at FF, 8,707
       registers classed (7,697 gated, 28 data enable, 9 advance, 973
       running)
   * - ``sram_clock``
     - pass, 2,864 of 2,864 accesses clocked (1,184 reads, 1,680 writes), 0
       idle edges at the 8 macros, 444,608 idle cycles gated, Icarus 2,727 s
   * - ``make handoff`` and ``make handoff-check``
     - pass, 19 views; every Liberty value within 2% or 3 ps of flat
       timing, worst -0.38 ps (``scan_out[7]`` at SS), in 3,651 s

All nine own checks and the hand-off check passed; the last ended at
15:56 UTC. They ran after the first sign-off run and were not run again
after the last one: the database is the same file, and the last run's
parasitics at SS, TT and FF equal those that the checks and views read,
line for line but the date in each header. No broken input of an own check
was run on this database.

6 The derivative
==============================================================================

In the next session the derivative's run of the clone of section 3
(commit 6fd32a1, whose RTL and flow are those of commit 1eb3b6b) went on
from its global route as ``make final LEVEL=scamander_l4 FLOW_THREADS=12``
from 16:55 UTC, with the block's sign-off runs beside it. Global route had
given +35.0 ps of setup at SS with no overflow. The detailed route took
9,050 s and ended clean after seven passes (12,193, 1,661, 982, 15, 1, 1
and 0 violations), with 360,836 um of wire and a peak of 28.5 GB. The
repair stage found no miss on its own extraction (setup +25.4 ps, hold
+7.4 ps before repair) and kept the routed database, and the final stage
took 523 s.

The clone was then brought to commit ba60030, and
``scripts/eco/port_clear.sh 12 scamander_l4`` removed the two port clear
copies and their tie cells as on the block (section 4). Its log::

    [INFO FLW-1004] port_clear: u_core_reset.port_reset$_DFF_PN1_ and its tie cell removed, its loads moved to _010523_
    [INFO FLW-1004] port_clear: u_ring_reset.port_reset$_DFF_PN1_ and its tie cell removed, its loads moved to _010688_
    [INFO FLW-1005] port_clear: 2 loads moved, 6 nets to reroute
    [INFO FLW-0989] eco: 554 clock nets routed as they are, without their rule; wires of 35 nets split in a pin dropped

The reroute ended clean in four passes (77, 1, 0 and 0 violations), and
the final stage ran again, by 20:12 UTC.

The sign-off of that database, from 20:13 UTC with ``-j 8 --record`` and
the own checks beside it, failed ``slack`` on hold at FF in both modes::

    FAIL  slack        46 of 48 items passed, 338 s
        fail hold/func/FF: -0.008219 ns (at least 0), ring_in_data[6] to u_ring_node.line_data[0][6]$_DFF_P_/D; 4 of 21646 endpoints miss, by 0.01883 ns in all
        fail hold/shift/FF: -0.008219 ns (at least 0), ring_in_data[6] to u_ring_node.line_data[0][6]$_DFF_P_/D; 4 of 21646 endpoints miss, by 0.01883 ns in all

The four endpoints are the ring node's first line register for
``ring_in_data[6]`` (-8.2 ps), ``ring_in_data[0]`` (-6.6 ps),
``ring_in_sof`` (-2.7 ps) and ``ring_in_data[4]`` (-1.3 ps). The SDC
times the ring inputs against the clock pin of
``u_ring_node.line_data[6][4]``, which sign-off's worst path gives at
86.0 ps; the capturing register's clock pin is at 122.8 ps, behind
``clkbuf_4_6_0_ring_clk_split`` (53.8 ps), and the data path, with two hold
buffers and the input buffer, takes 43.5 ps
(``runs/l4_ring_hold_before_2_1.txt``). The 15 checks reported before
``slack`` had passed. The run, and the own checks beside it, were stopped
at 20:27 to free the machine for a repair. Whether the four paths were
short before the port clear ECO was not checked: the repair stage's own
timing gave +7.4 ps of hold on the database before it.

``scripts/eco/ring_hold.sh 12`` (with ``scripts/eco/ring_hold.tcl``,
commits f90f804 and a496a11) puts two ``HB1xp67_ASAP7_75t_R`` in front of
each of the four D pins, legalizes the eight new cells with every other
cell held in place, and reroutes the twelve nets that changed. The ring
clock's period is 5 ns, of which the SDC gives the ring inputs 2 ns
outside, so the delay costs no setup that matters. Its log::

    [INFO FLW-1105] ring_hold: 8 buffers added, 0 cells moved, 12 nets to reroute
    [INFO FLW-0989] eco: 554 clock nets routed as they are, without their rule; wires of 6 nets split in a pin dropped

The reroute ended clean in two passes (8 and 0 violations) at 21:03 UTC,
and the final stage ran again.

The sign-off of the repaired database ran from 21:15 UTC in the clone at
commit a496a11, with ``-j 8 --record`` and the own checks that need no
parasitics beside it at nice 10::

    SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff_release_2_1_scamander_l4.txt`` holds its check lines, and
``runs/signoff.csv`` its figures. Hold at FF is now +0.8 ps, on
``ring_in_data[3]`` to ``u_ring_node.line_data[0][3]``, another input of
the same register, which the ECO left as it passed. ``rtl`` passed with
162 of 33,823 compare points on 20,000 random cycles, in 2,533 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``scamander_l4`` 2.0
     - ``scamander_l4`` 2.1, after both ECOs
   * - Setup at SS
     - >= 0
     - +16.1 ps
     - +25.4 ps
   * - Hold at FF (SS, TT)
     - >= 0
     - +7.7 ps
     - +0.8 ps (+17.3, +10.3)
   * - Scan shift setup at SS
     - 10 ns
     - +4,585.1 ps
     - +4,600.7 ps
   * - Port skew at SS, ``clk`` and ``ring_clk``
     - 45.2 ps and 250 ps
     - 23.9 ps (``clk``)
     - 26.1 ps and 36.4 ps
   * - Clock pin slew at TT
     - 60 ps
     - 53.2 ps
     - 43.4 ps
   * - Static drop (``ir_drop_pct``)
     - 2%
     - 1.24%, 0.58%
     - 0.86% VDD, 0.73% VSS
   * - Cells at synthesis and placed
     - 
     - 62,122 and 77,812
     - 62,600 and 76,447
   * - Power on the workload at TT
     - 33.0 mW
     - 32.513 mW
     - 32.422 mW

The own checks on the same database, each by its make target in the clone
at commit a496a11:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization``
     - pass, 52.0% of the core
   * - ``slvt_share``
     - pass, 7.6% SLVT (5,839 of 76,447 cells)
   * - ``floorplan``
     - pass
   * - ``scan_shift``
     - pass, 17 chains of 191 to 638 flops
   * - ``reset_x``
     - pass, the four port registers known in all 408 core and 74 ring
       cycles after reset, in the RTL and the netlist
   * - ``cascade_latency``
     - pass, 4 enabled edges
   * - ``random_enable``
     - pass, 13,104 beats bit-identical, enable low in 39.7% of 55,917
       cycles
   * - ``advance_enable``
     - pass, worst setup +97.5 ps at SS and hold +34.2 ps at FF, 10,401
       registers classed (9,374 gated, 28 data enable, 10 advance, 989
       running)
   * - ``sram_clock``
     - pass, 2,864 of 2,864 accesses clocked (1,184 reads, 1,680 writes), 0
       idle edges at the 8 macros, 444,608 idle cycles gated, Icarus 4,089 s
   * - ``make handoff`` and ``make handoff-check``
     - pass, 19 views; every Liberty value within 2% or 3 ps of flat
       timing, worst +0.49 ps (``csc_out_data[45]`` at SS)

All nine own checks and the hand-off check passed; the last ended at
22:24 UTC. No broken input of an own check was run on this database.

7 CI
==============================================================================

CI passed all 19 steps from a fresh clone with an empty HOME on commit
6fd32a1 in 2,853 s and on commit e40843f, which holds the repaired RTL,
the ECO scripts and the tests, in 2,624 s, each with ``CI_THREADS=3`` and
a layout run on the same machine, and on commit b612955, which adds the
records and the pending row, in 2,153 s at the default 6 threads. Mutants at commit e40843f: 28 of 30 and
19 of 20 at three lanes, 30 of 30 and 19 of 20 at four, with the survivors
of section 2.

In the next session it passed all 19 steps on commit f308b55, which
lists the merged micro-op bit and clears the pending row, in 2,717 s, and
on commit a496a11, which adds the hold ECO, in 2,984 s, each with
``CI_THREADS=3`` beside the derivative's runs. Later commits change only
the run records, the README and figures in the integration notes. CI
passed all 19 steps again on commit cdf87b3, which holds all of them but
this sentence and the README's CI sentence, in 1,916 s at the default
thread count with nothing else running.

8 Not done
==============================================================================

- Whether the derivative's four short ring input paths (section 6) were
  short before the port clear ECO was not checked.
- Why the ``rtl`` check paired fewer registers under load (section 5) was
  not found.
- No ECO's layout was compared with the database before it
  (``[frozen]``), and no fresh ``make signoff`` of the head's RTL was run
  for either level.
- The broken inputs of the own checks were not run on either level's ECO
  database.
- ``scripts/eco/reroute.tcl`` repeats the reroute procedures of the flow's
  repair stage (``flow/eco.tcl``), which was left as it is so that no stage
  input changed after the layouts.
