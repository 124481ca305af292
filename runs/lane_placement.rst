==============================================================================
Lanes under their banks
==============================================================================

The architecture plan ("Scamander-ULC architecture", section 10) puts the
four lanes of ``scamander_l4`` side by side west to east below the SRAM row,
each under its own weight bank. In the derivative's first full pass the
timing-driven placer arranged them otherwise, and region fences had no
effect on this OpenROAD's placers (run record "Four-lane first full pass",
section 2). This record measures that arrangement at global route and
compares it with one run in which the global placer was held to lane fences
that it does honour.

1 Placer guides
==============================================================================

The global placer of OpenROAD 26Q2 builds a placement region of its own
only for a group that belongs to a power domain. The first pass put its
groups on plain ``dbRegion`` fences, which the placer did not see. With each
group set as a power domain's group, the fenced run's global placement log
shows one region per lane beside the top level, and every member ended
inside its fence::

    [INFO GPL-0033] ---- Initialize Nesterov Region: Top-level
    [INFO GPL-0033] ---- Initialize Nesterov Region: lane_fence_0
    ...
    [INFO GPL-1001] Global placement finished at iteration 406
    [INFO GPL-1016] Region 'lane_fence_3' placement finished at iteration 440

The placer's other guides, ``placement_cluster`` and seeding with
``place_inst``, were not tried.

2 Measurement
==============================================================================

``scripts/probe/lane_measure.tcl`` (``make -f Makefile -f
scripts/probe/lanes.mk probe-lanes``) reads a placed or globally routed
database and times it at SS in functional mode (``scan_en`` held low), with
the functional SDC read again as the flow's hooks read it after the tree.
A global-route database is
timed on global-route parasitics and its wires are the router's own lengths.
A placed one is timed with ideal clocks and its wires are half perimeters.
Each database took 37 to 78 s at 2 threads.

A lane's cells are its registers and the logic whose data sinks all lie in
the lane, so broadcast buffers that serve one lane count to it. The net
groups are the following:

- Sample broadcast, from the ``u_seq_ctrl.sample_data`` registers through
  their inverters and buffers to every lane's ``stage1_sample``.
- Bank to lane, from the active registers of ``u_wbank.g_layer[l]`` through
  the weight select to ``stage2_weight`` of lane ``l``.
- Shadow write, from the preparation unit to the shadow registers of every
  bank.
- SRAM read, from the macros through the wrappers' output registers, the
  decoders, the word select and the queue to the preparation unit.
- Lane to cascade, from each lane's accumulators to the local-sum FIFO.

Antenna ``a`` is stored in SRAM ``a``, and the weights of layers ``2p`` and
``2p + 1`` share word ``p``, so every lane is fed by all eight SRAMs through
one read path and the preparation unit. The lanes differ only from their
banks onward.

The measurement refuses a database of the other level, a placed database
given as globally routed, a missing database and an unknown parasitics
mode (``make ... probe-lanes-bad``, 5 of 5 caught on the first pass's and
Release 1.1's databases).

3 Fenced run
==============================================================================

``scripts/probe/lane_fences.tcl`` runs before global placement and gives
each lane a power domain whose group holds the lane's and its bank's
registers and the logic that only they use, about 6,050 cells and 875 um2
each at synthesis. The fences lie along the south edge, a quarter of the
core wide less a 12 um channel at the centre for the sample, clock and scan
pins. Each is 59.6 x 29.7 um, filled to 49 to 50%.
``scripts/probe/lane_fences_end.tcl`` runs after global placement, checks
that every member lies inside its fence and removes the fences before the
flow's scan stitching, so repair and detailed placement see no region. It
found every member inside its fence (5,595 to 5,655 cells each, after the
placer had removed the synthesis buffers). Both scripts refuse a placement
that left the fences, a block without fences and fences made twice (``make
... probe-lane-fences-bad``, 3 of 3 caught).

The run started from a copy of the first pass's ``2_floorplan.odb`` and ran
placement, clock tree and global route with the flow of commit d76f586,
whose settings for these stages are those of the first pass (commit
30133cc), at 4 threads on a shared machine. The table below gives the stage
times beside the first pass's at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass, 8 threads
     - Fenced run, 4 threads
   * - Placement
     - 462 s
     - 383 s (global placement 183 s)
   * - Clock tree and its repair
     - 1,295 s
     - 967 s
   * - Global route and its repair
     - 1,324 s
     - 1,073 s

4 Results
==============================================================================

The table below gives each lane's cell centroid, its standard deviation in
x and y, and the Manhattan distance from its centroid to its bank's, at
global route (um).

.. list-table::
   :header-rows: 1

   * - Lane
     - First pass centroid
     - Spread
     - To bank
     - Fenced centroid
     - Spread
     - To bank
   * - 0
     - 27.2, 22.1
     - 22.3, 10.7
     - 80.2
     - 30.0, 17.7
     - 14.8, 8.3
     - 28.1
   * - 1
     - 143.5, 18.8
     - 14.2, 9.0
     - 32.5
     - 95.6, 17.4
     - 14.8, 8.2
     - 29.8
   * - 2
     - 79.8, 21.7
     - 12.9, 11.6
     - 40.3
     - 158.5, 16.8
     - 14.8, 8.1
     - 28.4
   * - 3
     - 79.2, 62.1
     - 13.2, 12.0
     - 53.4
     - 225.2, 17.4
     - 14.5, 8.5
     - 27.4

In the fenced run the banks sit at the side of their lanes rather than above
them. Banks 0 and 1 lie at the shared edge of their two fences (x = 55 and
68 um), as do banks 2 and 3 (186 and 198 um), on the side of the shadow
write. The cascade moved from x = 67 to 107 um, towards the centre of the
block.

The table below gives the wire length of each group at global route (um).
Release 1.1 is the three-lane block.

.. list-table::
   :header-rows: 1

   * - Group
     - First pass
     - Fenced run
     - Change
     - Release 1.1
   * - Bank to lane, all lanes
     - 7,701
     - 5,645
     - -27%
     - 7,994
   * - Bank to lane, lanes 0 to 3
     - 2,806, 1,397, 1,620, 1,879
     - 1,499, 1,285, 1,520, 1,342
     -
     - 3,344, 2,625, 2,025
   * - Sample broadcast
     - 4,567
     - 5,533
     - +21%
     - 2,299
   * - Sample control (valid, antenna, last)
     - 4,214
     - 4,326
     - +3%
     - 2,656
   * - Shadow write
     - 6,464
     - 9,072
     - +40%
     - 2,867
   * - SRAM read
     - 39,284
     - 42,538
     - +8%
     - 40,693
   * - Lane to cascade
     - 9,891
     - 13,229
     - +34%
     - 6,132
   * - All signal nets, half perimeter
     - 284,090
     - 295,395
     - +4.0%
     - 248,462
   * - Router's total at the end of the stage (stage metrics)
     - 479,605
     - 490,352
     - +2.2%
     - (no log)

The mean distance from an active bank register to the lane's select
register fell from 72.0, 12.1, 21.8 and 27.5 um to 14.3, 8.8, 13.3 and
13.9 um. The mean distance from a sample register to its lane copy went
from 96.9, 10.4, 54.5 and 86.3 um to 84.8, 50.2, 38.8 and 78.5 um.

The table below gives the timing at global route (ps). Setup is measured at
SS on global-route parasitics, and the last three rows come from the
stage's own log and metrics.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Fenced run
     - Release 1.1
   * - Worst into lanes 0 to 3
     - -24.1, -22.9, +3.2, -5.4
     - +10.4, +33.9, +24.8, -25.7
     - +36.5, +35.0, +35.3
   * - Failing lane endpoints
     - 15 (lanes 0, 1, 3)
     - 3 (lane 3)
     - 0
   * - Bank to lane, worst of the lanes
     - +514.2
     - +552.5
     - +471.7
   * - Sample to lane, worst of the lanes
     - +537.6
     - +568.5
     - +639.5
   * - Lane to cascade, worst of the lanes
     - +338.7
     - +276.4
     - +333.1
   * - ``u_csr.head`` to ``u_cascade.add_data[62]``
     - -24.6
     - +36.0
     - not measured
   * - Block, worst
     - -24.6
     - -25.7
     - +29.5
   * - Block, failing endpoints and their total
     - 25, -333.2
     - 6, -109.8
     - 0
   * - Hold buffers added at global route (stage log)
     - 2,143
     - 1,420
     - not measured
   * - Hold, worst of both corners (stage metrics)
     - +17.2
     - +19.5
     - not measured
   * - Standard-cell area at global route (stage metrics)
     - 10,505.1 um2
     - 10,436.8 um2
     - not measured

At placement, with ideal clocks, the block's worst setup went from -61.5 ps
(111 failing endpoints, -2,895.7 ps in all) to -31.7 ps (19, -228.8 ps),
and Release 1.1's placement gives -15.6 ps (15, -98.7 ps). At the end of
the tree stage the flow's own report gave -42.8 ps (total -326.8 ps) in
the first pass and -4.4 ps (total -4.4 ps) in the fenced run, with hold at
-31.1 and -31.9 ps.

5 Why
==============================================================================

Each lane's worst path is its accumulate stage, from ``stage4_first``
through the base select and the three-operand add to ``accumulator_i`` or
``accumulator_q``. It is about 800 ps of logic (790 to 849 ps from clock to
data in both runs), launched from the lane's control clock gate at 371 to
388 ps and captured behind its accumulate clock gate at 305 to 346 ps, so
the tree's skew costs the path 40 to 81 ps. The bank-to-lane and sample
paths keep more than 500 ps, so their wires decide no slack in either
arrangement. The fences made every lane equally compact, and three lanes
came out with 10 to 34 ps to spare. Lane 3 at the east end misses by
25.7 ps with a data path of 848.6 ps, the longest of the eight lanes
measured.

The bank wires are shorter because each bank sits beside its own lane. The
broadcasts are longer because the lanes now span the whole width. The
sample registers at the south centre lie 85 and 79 um on average from the
copies in lanes 0 and 3, the shadow write reaches banks between x = 55 and
198 um, and lane 3's centroid lies about 120 um from the cascade's. None of
these paths has a failing endpoint, and the sample and lane-to-cascade paths
keep 276 ps or more.

The miss of the first pass's sign-off, from ``u_csr.head`` to the cascade
adder, did not appear in the fenced run. The cascade moved towards the
centre and the head register lies 15 um from ``add_data[62]`` (27 um in the
first pass). The path takes 776 ps where it took 811 ps, and the head
register is clocked at 380 ps instead of 405 ps. The tree is built anew in
each run, so the share of this gain that the fences caused cannot be told
from the tree's own variation.

6 Decision
==============================================================================

The fenced arrangement measures better. It reaches the plan's lanes side by
side, shortens the bank-to-lane wires by 27%, leaves 3 failing lane
endpoints where the first pass left 15, and at global route leaves 6
failing endpoints in the block with a total of -109.8 ps, against 25 and
-333.2 ps. Its worst slack is no better (-25.7 against -24.6 ps), and it
costs 2.2% more wire. Adopting it takes the three fence scripts into
``flow/`` and three settings in ``flow/config_l4.mk``, which point
``PRE_GLOBAL_PLACE_TCL`` at the fence script and ``POST_GLOBAL_PLACE_TCL``
at the removal script, and have the removal script source
``flow/scan_stitch.tcl``. The block's flow would not change.

7 Not done and weaknesses
==============================================================================

- Each arrangement was run once. The spread of slack between placements of
  the same arrangement was not measured, so neither the 1.1 ps in worst
  slack nor the fall in failing endpoints is known to exceed it.
- Neither detailed route, extraction nor sign-off was run on the fenced
  database, so its routed slack, hold, clock pin slew and drop are not known.
- This OpenROAD can neither destroy a power domain nor clear its group. The
  four domains ``lane_fence_0`` to ``_3`` stay in every later database,
  pointing at one empty group without a region (``lane_fences_spent``).
  Clock tree and global route ran on them without a message, but no
  sign-off check, hand-off view or DEF reader was run on such a database.
- The lanes' accumulate paths still miss on lane 3. Their skew between the
  control and accumulate clock gates is a job of the tree, which the fences
  do not touch. The clock stage of commit 8dfdff7, which takes delay
  buffers off late branches, was not run on the fenced placement.
- The global-route stage's own metric gives the fenced run's failing
  endpoints -70.4 ps in all, where a fresh session on its database gives
  -109.8 ps, with ``scan_en`` held low or left free. For the first pass
  both give -333.2 ps. The difference was not traced.
- The clock arrivals and path delays of section 5 come from
  ``report_checks`` in scratch sessions on the same two databases, set up
  as the measurement is. Those scripts are not in the repository.
- The three-lane block was measured but not fenced.
- The stage times come from a machine shared with other place-and-route
  runs, at a different thread count from the first pass's.
- Release 1.1's ``3_place.odb`` gives -15.6 ps of setup at placement with
  ``scripts/report_timing.tcl`` as well as with the measurement here. The
  first-pass record's stage table gives -68.7 ps for it, which is the
  figure of the first four-lane placement (commit 7b3bbd4) in the run
  index.
