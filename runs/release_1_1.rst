==============================================================================
Release 1.1
==============================================================================

Release 1.1 is commit 066afa2. It lowers the power of Release 1.0 at the
same function, ports, outline and targets: each SRAM's clock is gated by
the SRAM's own chip enable (commit c912160), and every leaf buffer of the
clock tree is a BUFx6f (commit a1ed708). Its release run is one
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
that commit, with build/ a link to an empty folder under /var/cache,
started at 08:49:21 UTC. No stage was run by hand. The run builds the block
from the RTL to GDS, runs sign-off, the project's nine own checks and
``make handoff`` with ``make handoff-check``.

A development run of the same flow (commits c912160 to a1ed708, 8 threads)
had been taken to the routed database and signed off before, and its
results decided the release. Its clock tree and global route databases
have the same checksums as the release run's, and its final database (``6_final.odb``) is the
release run's byte for byte. The two GDS files differ only in the date
fields of the library and cell headers (record types BGNLIB and BGNSTR).
The broken inputs of section 5 were therefore run on the development run's
database.

1 Times
==============================================================================

The table below gives the time of each part of the run, from its own log
lines.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Synthesis
     - 142 s
   * - Floorplan
     - 94 s
   * - Placement
     - 405 s
   * - Clock tree and its repair
     - 606 s
   * - Global route and its repair
     - 417 s
   * - Detailed route and fill cells
     - 3,751 s
   * - Repair stage (nothing to repair)
     - 76 s
   * - Final stage (metal fill, netlist, GDS)
     - 249 s
   * - Sign-off
     - 846 s
   * - Own checks
     - 2,047 s (``random_enable`` 429 s of Verilator build and two runs of 83 and 114 s in parallel, ``sram_clock`` 1,214 s in Icarus)
   * - ``make handoff`` and ``make handoff-check``
     - 449 s
   * - Whole run
     - 9,083 s (2 h 31 min), exit status 0

Detailed routing ended clean in seven passes (15,609 violations after the
first, 1,848 after the second, then 1,123, 15, 2, 2 and 0), and the routed
block needed no repair::

    eco: before repair
    worst slack max 34.1
    worst slack min 9.6
    [INFO FLW-0973] eco: misses before repair: setup 0 hold 0 slew 0 capacitance 0 fanout 0
    [INFO FLW-0974] eco: nothing to repair, the routed database is kept

The clock stage took the eight SRAM clock gates off the tree and sized 897
leaf buffers::

    [INFO FLW-0942] clock_prepare: 8 SRAM clock gates taken off the tree
    [INFO FLW-0950] clock_leaves: 897 leaf buffers sized to BUFx6f

2 Power
==============================================================================

2.1 Prediction and measurement
------------------------------------------------------------------------------

Before the change, the run record "Power breakdown of Release 1.0"
predicted 29.05 mW with the SRAM clocks gated, and the second lever, the
leaf buffers, was estimated at about 0.7 mW more (specification, section
7.2). The release run measured 28.245 mW. The table below gives the
groups of ``scripts/power/breakdown.py`` on both release runs, in mW, with
the prediction for the gate alone.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Predicted, gate only
     - Release 1.1
   * - SRAM clock pins
     - 23.805
     - 0.250
     - 0.250
   * - SRAM leakage and other pins
     - 1.035
     - 1.035
     - 1.033
   * - SRAM estimate of the limits
     - 12.000
     - 12.000
     - 12.000
   * - Combinational cells
     - 7.036
     - 7.036
     - 6.978
   * - Registers (8,699 flops)
     - 4.286
     - 4.286
     - 4.300
   * - Clock tree buffers, inverters and gates
     - 4.231
     - 4.102
     - 3.364
   * - Hold cells
     - 0.339
     - 0.339
     - 0.320
   * - ``power_mw``
     - 52.732
     - 29.047
     - 28.245

The SRAM clock pins came out as predicted: each SRAM is accessed in 358 of
the workload's 34,156 cycles (148 reads and 210 writes), and each access
costs two edges of 1.345 pJ. The clock group fell by 0.867 mW. The SRAM
gates account for 0.149 mW of that, the eight ICGx8DC (0.011 mW) having
taken the place of the eight BUFx12 of Release 1.0 (0.160 mW), and the
leaf buffers for the other 0.72 mW, against the 0.7 mW estimated. The
tree's 880 BUFx6f drew 0.712 mW of internal power, where the 898 register
leaves of Release 1.0 drew 1.505 mW as BUFx12. Combinational and hold
cells moved by less than 0.06 mW with the new placement and hold repair.

Of the 28.2 mW, 12.0 mW is the limits' estimate of 1.5 mW for each SRAM,
which no change of the design can lower. The 48 instances of the ASIC take
about 1.36 W at this workload, against about 2.5 W in Release 1.0. The full
breakdown of this run is ``runs/power_breakdown_1_1.txt``.

2.2 The second lever
------------------------------------------------------------------------------

The leaf buffers were chosen from the Release 1.0 breakdown, before a
Release 1.1 database existed, and were built in the same run as the gate,
so no breakdown of a database with the gate alone was made. In that
breakdown the
clock tree and gates were the largest group after the SRAM clocks and
the combinational cells, and the leaves drew 1.5 mW of internal power in
BUFx12, which a change of cell can halve without touching the RTL.
The registers that keep running (906 flops, 1.17 mW) were the other
candidate. Only 198 of them have an enable with a low toggle rate, which
would have saved at most about 0.5 mW, for RTL changes in five units, so they were
left as they are. The hold cells (0.34 mW) are no lever, and the margins of
the repair were not changed.

3 Sign-off
==============================================================================

``runs/signoff_release_1_1.txt`` holds the run's check lines; the last is::

    SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both goals passed (die area 29,262.6 um2, cascade latency 4), and
``signoff/pending`` is empty. The table below gives the release figures of
both releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Die
     - 29,200 to 29,300 um2
     - 29,262.6 um2
     - 29,262.6 um2
   * - Setup at SS, routed before repair and signed off
     - >= 0
     - +25.5 ps
     - +34.1 ps
   * - Hold at FF (SS, TT), both modes
     - >= 0
     - +12.4 ps (+37.9, +23.7)
     - +8.3 ps (+22.8, +17.5)
   * - Scan shift, setup at SS
     - 10 ns period
     - +4,586 ps
     - +4,594 ps
   * - Worst slew at SS
     - 320 ps
     - 284.7 ps
     - 311.3 ps
   * - Port skew, ``clk`` at SS
     - 45.2 ps
     - 28.7 ps
     - 23.6 ps
   * - Port skew, ``ring_clk`` at SS
     - 250 ps
     - 31.1 ps
     - 14.3 ps
   * - Clock pin slew at TT
     - 60 ps
     - 41.6 ps
     - 40.3 ps
   * - Static drop, VDD and VSS
     - 2%
     - 0.96%, 0.98%
     - 0.83%, 0.66%
   * - Power at TT on the workload
     - 30.0 mW (Release 1.1 target, not a sign-off bar)
     - 52.7 mW
     - 28.2 mW
   * - Utilization (own check)
     - 52% +/- 1
     - 52.4%
     - 52.3%
   * - SLVT share (own check)
     - 35%
     - 7.7%
     - 8.1%
   * - Cells at synthesis and placed
     - (figure only)
     - 53,139 and 65,397
     - 53,787 and 65,755
   * - Hold cells of the repair
     - (figure only)
     - 11,297
     - 11,058

The worst hold at FF is now on the port ``ring_in_data[13]`` into the ring
node (+8.3 ps), where Release 1.0's was a scan hop inside the block. It is
above the 5 ps that the repair aims for on the routed block, but it takes
16 ps from the skew that the ring joint allows between neighbours (about
80 ps of ``ring_clk``, integration notes, section 5.2). The worst slew at
SS rose to 311.3 ps, 8.7 ps under the limit, on a data net
(``_71524_/C``). Setup and hold otherwise moved within the spread of a new
placement and hold repair.

3.1 SRAM paths
------------------------------------------------------------------------------

The SRAM clock gate now clocks each SRAM where a buffer did in Release 1.0
(review finding R3-2). ``scripts/sram_slack.tcl`` reads the final database
with sign-off's parasitics and the functional SDC, one corner a session,
and gives the worst paths into and out of the SRAMs in the table below.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0
     - Release 1.1
   * - Hold at FF into the SRAM inputs
     - +12.4 ps (``write_data_q[2]`` of SRAM 2 to ``wd_in[2]``)
     - +18.9 ps (``write_data_q[0]`` of SRAM 0 to ``wd_in[0]``)
   * - Hold at SS into the SRAM inputs
     - +80.9 ps
     - +70.5 ps
   * - Setup at SS from the SRAMs to the decoder registers
     - +241.2 ps (SRAM 6, ``rd_out[45]`` to ``u_ecc_dec.parity``)
     - +225.5 ps (SRAM 1, ``rd_out[47]`` to ``u_ecc_dec.parity``)
   * - Setup at SS into the SRAM inputs
     - +526.1 ps
     - +525.6 ps

The SRAMs stay clocked ahead of their input registers: hold at FF into the
SRAM inputs rose by 6.5 ps and setup at SS on the read path fell by
15.7 ps, with a new placement and hold repair in between, so the change is
not the gate's alone.

4 Own checks
==============================================================================

All nine own checks passed, one line each (``runs/signoff_release_1_1.txt``),
and ``make handoff`` built all 19 views, which ``make handoff-check``
passed (``handoff-check: pass``)::

    utilization: pass, 52.3% of the core (cells 8753, taps 118, SRAMs 5618 over 27714 um2), expected 52.0% +/- 1.0
    slvt_share: pass, 8.1% SLVT (5317 of 65755 cells, fill and taps excluded), limit 35%
    scan_shift: pass, 17 chains of 193 to 532 flops shift 1481 cycles and return every pattern with the inversion of their flop count
    reset_x: pass, csc_out_valid, wld_ready, ring_out_valid and ring_out_sof known in all 408 core and 74 ring cycles after reset, in the RTL and the netlist
    advance_enable: pass, 9 registers, 9 input paths, 303 endpoints, worst setup 135.2 ps at SS, worst hold 27.1 ps at FF, 8707 registers = 7697 gated + 28 data enable + 9 advance + 973 running
    cascade_latency: pass, 4 enabled edges from csc_in to csc_out in the middle and tail roles, 8 beats each under a random enable, limit 4, the head ignores csc_in and loads beat l at e + 9 + l as specified (l = 0 to 2), CTRL written and read back over the ring, in the netlist
    floorplan: pass, check_floorplan: pass
    random_enable: pass, 9828 csc_out beats of the netlist bit-identical to the uninterrupted run and the model, seed 1, enable low in 39.7% of 55917 cycles, longest low run 152 cycles, Verilator, build 429 s, runs 83 s and 114 s in parallel
    sram_clock: pass, 2864 of 2864 accesses clocked (1184 reads, 1680 writes) and 0 idle edges at the 8 macros, 444608 idle cycles gated, 1184 decoder loads, 96 shift cycles, seed 1 with the enable low in 39.7% of 55917 cycles, Icarus 1214 s
    own-checks: 9 passed, 0 failed

The enable report's short form is ``runs/advance_enable_release_1_1.rpt``.
The eight SRAM clock gates form a class of their own, enabled by the SRAM's
chip enable and never by the advance enable, and the counts place all
8,707 registers and 227 clock gates.

5 Broken inputs
==============================================================================

The broken inputs were run on the development run's final database,
which is the release run's (section 1). The table below gives the results.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken inputs
     - Result
   * - ``own-bad-inputs``
     - 15, among them the netlist whose SRAM clock gates are enabled by
       the advance enable as well, on which ``random_enable`` fails
     - 15 caught, 0 missed (1,291 s)
   * - ``own-sram-clock-bad``
     - 3 (writes given no edge, the advance enable in the gate enable, the
       gate tied open)
     - 3 caught, 0 missed (2,598 s)
   * - ``own-advance-bad``
     - 7, among them a database with the advance enable ANDed into every
       SRAM clock gate enable and a gate enabled from the port
     - 7 caught, 0 missed
   * - ``handoff-bad-inputs``
     - 13, among them ``ring_clk`` marked ``USE SIGNAL`` in the LEF, the
       shift TT view in place of the functional one, scan arcs removed and
       a scan input timed at the wrong clock
     - 13 caught, 0 missed
   * - ``power-bad``
     - 2 (an instance dropped, ``power_mw`` off by 1 mW)
     - 2 caught, 0 missed (on the Release 1.0 output)

6 CI
==============================================================================

``.ci/run`` in a fresh clone of commit a583392 (the release commit with
the mutant record, the broken input of ``random_enable`` and the plan's
corrections after it) with an empty HOME passed all nine steps in 844 s
(``ci: 9 passed, 0 failed``). On commit 10a3e45, which adds the release
records to it, it passed again in 859 s, and on commit 5222f2f in 895 s. The commits after it add only run
records and documents.

7 Not done
==============================================================================

The hand-off views were built and checked against each other only; no
chip-level flow read them. The random-enable run and the SRAM clock check
used one seed. The 30.0 mW power target is not a bar of the sign-off tool
and is held here by reading ``power_mw``. The margins of the repair were
kept as derived for Release 1.0, and no new stage comparison was made on
this release. The README and the records at commit 066afa2 gave the
development run's figures, and the commit that adds this record brings
them to the release run's.
