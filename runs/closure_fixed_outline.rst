==============================================================================
Closure at the fixed outline
==============================================================================

Run 6 closes the block again at the outline fixed at RTL freeze, on the RTL
of commit 68d81c6 with ``LANES`` = 3, and takes up the weak spots that run 5
left: a routed block that missed setup by 6.0 ps before its in-place swaps,
hold of +1.5 ps at FF, and a rerouting round that stopped with DRT-1231.

1 Outline
==============================================================================

The die is 241.92 x 120.96 um and the core 237.60 x 116.64 um inside a
2.16 um margin, as flow/config.mk gives them (Scamander-ULC uplink
beamforming combiner, section 4, Floorplan). Against run 5 the core is
0.54 um wider and 2.16 um lower, one row pair less under the SRAM row. The
row still ends on the north core edge with its pins on the M4 tracks, and
leaves 7.9 um at each end. The flow no longer derives the outline from the
synthesized area. The utilization check now holds the final block to 52%
within one point and the floorplan check holds the die to its size and its
2:1 ratio, and both were seen failing on run 5's database (51.2% passes
the band, but its 241.38 x 123.12 um die fails the floorplan check) and on
a copy 10.8 um wider. The utilization check also failed on a copy with 8%
more cell area (53.6%).

The supply feed points under the assumed bumps are unchanged: every bump of
the lattice still covers two M9 straps of its rail, and the straps now end
at 118.809 um, above the highest feed point (118 um).

2 Why the setup misses came at routing
==============================================================================

On run 5's build tree, scripts/stage_slacks.tcl timed the block three
times with the functional SDC read again in each session: after the clock
tree on the placement estimate, after global routing on the global-route
estimate, and the routed block before its swaps on the extracted
parasitics. scripts/stage_deltas.py compares endpoints and
scripts/net_cap_ratio.py compares nets. runs/stage_deltas_run5.txt holds
their output.

The worst class was the decoder's syndrome register of SRAM 7 (east end of
the row) to ``u_wprep`` at the centre. The worst path lost 103 ps between
the clock tree stage and extraction::

    u_wprep.older_word[12]   placement +106.7   global route +34.3   extracted +3.8
    u_wprep.hold_word[12]    placement +126.8   global route +56.4   extracted +25.2

Its clock latencies fell by 43 to 48 ps at both ends on extraction, so the
loss is in the data path, which was 34.8 ps longer extracted than at global
route. The read-data mux that forms ``arriving_word`` is strung along the
row at y = 84 um: the XNOR in the channel of SRAMs 6 and 7, an AO32x1 in
the channel of SRAMs 4 and 5, an AO221x1 in the centre channel and an OA21
in the channel of SRAMs 2 and 3. Each drives a net of 26 to 51 um that
crosses over an SRAM::

    net       length   placement   global route   extracted (fF)
    _29447_   51.4 um    8.91        11.37           14.16
    _29448_   33.4 um    5.78         8.04            9.93
    _29449_   25.9 um    4.50         6.95            7.82

Across the block, the nets of 25 um and longer that cross over an SRAM of
the row came out 1.45 times the placement estimate at the 90th percentile,
and 22% of them over 1.3 times, against 1.18 and 2% for nets below the
row. On the global-route estimate these figures are 1.14 and 2.4%. The
repair after the clock tree ran on the placement estimate, where these
paths had 100 ps to spare, so it never buffered or sized them. The global
route stage then saw them, but its repair with a 10 ps margin did not reach
its margin (RSZ-0062, stuck at +3.4 ps on ``u_wprep.low_imag[18]``, which
extraction put at +32.8 ps).

The fix is in the clock tree stage: its repair of slew and setup now runs on
the parasitics of a global route. Hold repair there stays on the placement
estimate, because on global-route parasitics the resizer took about a second
an endpoint and had 8,459 of them (a first attempt was stopped after 1,740).

3 Margins
==============================================================================

Between the global-route estimate and extraction, on the same netlist, the
worst 1,000 setup endpoints at SS changed by -34.0 ps at worst, +2.7 ps at
the 10th percentile and +19.6 ps at the median. The estimate is pessimistic
for most paths and optimistic for the few that cross the row. The setup
margin of the repair at global routing is therefore 35 ps, so that an
endpoint that the repair leaves at its margin keeps its setup after
extraction even on the worst change seen. It was 10 ps.

The worst 1,000 hold endpoints at FF changed by -14.2 ps at worst and
-2.2 ps at the 10th percentile. The routed block must keep 5 ps of hold,
the margin that the in-place step guards, so the hold margin at global
routing is 20 ps (5 + 14.2, rounded up). The clock tree stage repairs hold
on the placement estimate to 22 ps: of the worst 1,000 hold endpoints, 90%
lost less than 0.8 ps from that stage to global routing, and none more than
5.0 ps, so 2 ps more keeps most of them above the next stage's margin.

The in-place step of the repair stage now undoes any swap that would take
the hold slack through its cell below 5 ps, and the rerouting round is
limited to 30 detailed-route passes and three hours, and fails unless its
route ends with no violation.

4 Run 6
==============================================================================

Run 6 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 51272b2, with build/ a link to an empty folder under
/var/cache. It reproduced the development tree's clock tree and global
route databases byte for byte (the flow logs give the same checksums). The
stages took 116, 70, 325, 407 and 319 s from synthesis to global route,
3,542 s for detailed routing, 77 s for the repair stage and 229 s for the
final stage.

At global routing only 42 setup endpoints were under the 35 ps margin and
36 hold endpoints under 20 ps, and the repair closed all of them in 47 s::

    final |  0 |  69 | 11 | 3 | 28 | +0.0% |  35.060 | ... |  0 | u_epoch_ctrl.u_dpred\[2\].u_dpred.accumulator_low\[33\]$_DFF_P_/D
    final |  0 |  38 |  0 | +0.0% |  20.001 |   0.000 | u_epoch_ctrl.u_dpred[0].u_dpred.predict_pending$_SDFFE_PP0P_/SI

The global route had no overflow (14.7% of the resources used, 29.8% on
M2), and detailed routing ended clean in seven passes (16,274, 1,892,
1,062, 14, 6, 6 and 0 violations). The routed block needed no repair::

    eco: before repair
    worst slack max 20.4
    worst slack min 8.3
    [INFO FLW-0973] eco: misses before repair: setup 0 hold 0 slew 0 capacitance 0 fanout 0
    [INFO FLW-0974] eco: nothing to repair, the routed database is kept

Sign-off passed every check but one::

    FAIL  clocks       14 of 16 items passed, 297 s
            fail slew/func/TT: 61.199 ps (at most 60), u_ring_node.line_data[1][5]$_DFF_P_/CLK; 5 of 8699 pins over
            fail slew/shift/TT: 61.199 ps (at most 60), u_ring_node.line_data[1][5]$_DFF_P_/CLK; 5 of 8699 pins over
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL scamander (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below compares run 6 with run 5 (sign-off figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Die
     - 241.38 x 123.12 um
     - 241.92 x 120.96 um
   * - Utilization
     - 51.2%
     - 52.4%
   * - Cell area
     - 8,672.4 um2
     - 8,792.1 um2
   * - Placed cells
     - 59,311
     - 65,390
   * - Setup at SS, routed before repair
     - -6.0 ps
     - +20.4 ps
   * - Setup at SS, signed off
     - +12.6 ps (after 17 swaps)
     - +20.4 ps (no repair)
   * - Hold at FF
     - +1.5 ps
     - +8.5 ps
   * - Worst slew
     - 288 ps
     - 254.5 ps
   * - Port skew
     - 30.7 ps
     - 28.9 ps
   * - Clock pin slew at TT
     - 48.9 ps
     - 61.2 ps (limit 60)
   * - Static drop, VDD and VSS
     - 1.07% and 1.07%
     - 0.96% and 0.98%
   * - Power at TT
     - 53.0 mW
     - 52.7 mW
   * - SLVT share
     - 8.7%
     - 7.8%

Setup and hold came out inside the derivation of section 3: at least 35 ps
minus 34.0 ps for setup and 20 ps minus 14.2 ps for hold were expected, and
extraction gave +20.4 ps and +8.5 ps. The hold cells are the main cost:
11,600 HB1xp67 cells after the clock tree, 0.7 points of utilization.

5 Clock pin slew
==============================================================================

The five pins over 60 ps all hang on one ring_clk leaf,
``clkbuf_4_3_0_ring_clk`` (BUFx12, LVT), whose 11 registers of the ring
node's line span 108 um in x (4.0 to 111.9 um) at y = 34 to 36 um. The
clock tree stage had already moved its buffer from 82.3 um off to the
middle, which left 54.6 um to the farthest register. Timed on run 6's
database with sign-off's TT parasitics in a scratch session, the SLVT
flavor of the buffer brought the worst pin only to 59.7 ps, too little to
rely on. The leaf is long, not weak.

The clock tree stage now splits such a leaf: where a moved leaf buffer
still has a register more than 50 um away, the registers beyond the median
of the longer side move to a twin of the buffer fed from the same net, and
each buffer is placed at the middle of its half. On run 6's placement this
splits three leaves::

    [INFO FLW-0948] clock_leaves: clkbuf_4_8__f_clk_regs split, farthest register 58.0 um from the middle
    [INFO FLW-0948] clock_leaves: clkbuf_4_3_0_ring_clk split, farthest register 54.6 um from the middle
    [INFO FLW-0948] clock_leaves: clkbuf_4_2_0_ring_clk split, farthest register 50.0 um from the middle

6 DRT-1231 in the rerouting round
==============================================================================

The rerouting round had stopped with DRT-1231 in the third pass of its
detailed route in run 4 and twice in run 5's retry. Its cause was found on
run 4's unrepaired routed block (``5_3_fillcell.odb``) in small windows cut
from it and routed alone with 2 threads, without any repair:

- Both failing pins (``D`` of ``u_wbank...active_weight_q[21]`` at about
  (160.7, 29.6) um and ``SI`` of ``u_lane[0]...product_value[7]`` at about
  (9.1, 14.7) um) are M2 pins of SDFHx1 flops whose wire the first route
  had left split exactly on a gcell edge that crosses the pin, with the
  pin's access point on the other side of the edge. Both edges lie on gcell
  columns 282 and 16, which the router's third pass appears to use as
  worker edges. A worker whose edge falls there holds the pin but no access
  point, and stops. Run 4's routed DEF has 21 such cut pins, and a scan of
  the database over both gcell directions and every layer finds 36 nets.
- The round rips up untouched nets at all because the 454 clock nets carry
  the tree's non-default rule (double spacing on M1 to M3). The first route
  joined them to their pins with tapered segments. Read back, the router
  holds them to the double spacing, so their via landings and M2 stubs next
  to the supply rails become violations: 538 on M1 and 784 on M2 through
  both passes of run 4's round, and 1,320 of the 1,612 left after two passes
  in the earlier probe. The passes that rework those windows reroute the
  untouched nets around them, the cut ones among them.

In a 24 x 8 um window around the first pin, the route as it was gave 61
violations, 61, and then DRT-1231 on the same pin in pass 3; with the clock
rule removed it was clean after one pass; with only the cut nets dropped it
passed pass 3 and was clean in pass 4. In a 40 x 44 um window of 6,912
cells, dropping the wires of the clock-rule nets and the cut nets first took
it from 132 to 7 to 0 violations through pass 3 (570 s), where the
unchanged window stopped with DRT-1231 on the same pin after 187 and 187.
That the router ignores the taper flag on read-back is inferred from which
shapes it flags, not read in its source.

The round now drops, ahead of every detailed route, the wires of every net
with a non-default rule and of every net that has a wire point on a gcell
edge inside one of its pins (FLW-0989), and routes them afresh. The
fallback after DRT-1231 (every signal wire dropped and the block routed
from its global route) stays as a last resort. ``ECO_IN_PLACE = 0`` skips
the in-place swaps, so that the round can be probed on a routed block whose
misses the swaps would close.

7 The release run
==============================================================================

The release run (run record "Release 1.0") is the first with the leaf
split, and the first full run of commit 01f9f3f. It split the same three
leaves, routed clean in seven passes with +25.5 ps of setup and +12.4 ps of
hold on extraction, needed no repair, and sign-off passed every check
(``SIGNOFF PASS scamander: 28 passed``), with the clock pin slew at 41.6 ps
at TT. The table below gives the figures that the issue tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Release
   * - Setup at SS on the routed block, before any repair
     - -6.0 ps
     - +25.5 ps
   * - Hold at FF
     - +1.5 ps
     - +12.4 ps
   * - Worst slew
     - 288 ps
     - 284.7 ps
   * - Port skew, ``clk``
     - 30.7 ps
     - 28.7 ps
   * - Clock pin slew at TT
     - 48.9 ps
     - 41.6 ps

The ``ring_clk`` port skew rose from 6.3 ps to 31.1 ps, against that
clock's 250 ps limit, because the split moved the registers of one half of a
ring leaf onto a buffer that arrives later.

8 The rerouting round on a real routed block
==============================================================================

After the release run's detailed route, the round was probed on run 4's
routed block, whose misses (setup -6.0 ps on two endpoints, slew on one
pin) the in-place swaps would otherwise close. ``flow/eco.tcl`` of commit
01f9f3f ran with ``ECO_IN_PLACE=0`` and 6 threads in a scratch tree. The
repair changed the same 23 cells as run 4's round, and the route dropped
the wires of the 454 clock-rule nets and 36 split nets first. The route
converged where run 4's had stopped, with no DRT-1231
(``runs/repair_round_probe.txt``)::

    [INFO FLW-0971] eco: 23 cells new, resized or moved; 53 nets touched, 36 wires removed
    [INFO FLW-0989] eco: wires of 454 clock-rule nets and 36 nets split in a pin dropped
    [INFO DRT-0199]   Number of violations = 1492.
    [INFO DRT-0199]   Number of violations = 147.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:12:39, elapsed time = 00:45:00, memory = 23486.98 (MB), peak = 24875.27 (MB)
    eco: after repair
    worst slack max 6.5
    worst slack min 3.6
    probe: exit 0 after 3057 s

Run 4's round had 1,719 and 1,351 violations after its first two passes
and stopped in the third. The whole stage took 51 minutes. Its result was
not signed off, and the extracted hold after the round (+3.6 ps) is below
the 5 ps that the round's own hold repair aimed for, because the reroute
changed the wires after that repair. An earlier attempt of the same probe,
started while the release run was in its early stages, was stopped in its
second pass (at 739 violations) so that two detailed routes would not run
at once. The fallback after DRT-1231 has still never run.
