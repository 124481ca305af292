==============================================================================
Four-lane closure
==============================================================================

The derivative's first full pass (run record "Four-lane first full pass")
missed setup at SS by 16.6 ps on the head role path and the clock pin slew
at TT by 1.9 ps on one ``ring_clk`` leaf, and its repair stage ran 51
minutes to lose 8 ps. This record gives the cause of each miss, the fix
that went into the flow (commit 8dfdff7) and how each fix was judged. The
figures of the closure run itself are in run record "Release 2.0".

Unless stated otherwise, the trials below start from the first pass's own
placement (``3_place.odb``, which the release run reproduced bit for bit)
and were run by hand in scratch folders, not by ``make``.

1 Clock tree by branch
==============================================================================

``make clock-branches`` (``scripts/clock_branches.tcl``) times every clock
pin of a final database on sign-off's parasitics, one corner a session, and
sorts the pins by branch: registers with no clock gate on their path
(ungated), registers behind a gate (gated), the gates' own clock pins, the
SRAM clock gates, the SRAMs and the ``ring_clk`` registers. The table below
gives the late (derated) arrival of the first pass at each corner.

.. code-block:: text

   branch      sinks   SS mean    min    max   TT mean    min    max   FF mean    min    max
   ungated       144     349.0  337.6  363.3     257.3  248.1  269.5     205.5  197.4  216.6
   gated       10054     336.3  301.3  358.5     244.4  220.5  261.6     192.1  172.8  207.0
   gate          270     246.4  207.7  278.9     181.0  152.7  204.3     143.7  121.6  161.7
   sram_gate       8     250.9  236.0  266.0     184.2  173.2  195.2     146.7  138.2  155.3
   sram            8     292.7  277.7  306.1     213.0  201.9  223.0     168.3  159.8  176.1
   ring          195     164.8  152.0  182.1     122.0  112.7  134.9      97.6   89.6  110.4

   role register  SS late 363.3 early 319.9, TT late 268.7 early 236.8, FF late 215.4 early 190.0
   cascade adder  SS late 328.7 early 283.0, TT late 240.9 early 208.5, FF late 191.2 early 166.1
   delay buffers ahead of the ungated registers: 6

Release 1.1 of the block gives the same pattern with five delay buffers
ahead of its 143 ungated registers (312.3 ps mean at SS, against 307.7 ps
for its gated registers).

2 Setup: delay chains of the tree builder
==============================================================================

The tree builder reports ``CTS-0033 Balancing latency for clock clk`` and
inserts 35 delay buffers in the first pass. It balances the ungated
registers and the gates' branches against each other by the mean of its
own estimate, and on the first pass's placement estimate the means do
agree: 379.4 ps for the ungated registers and 376.9 ps for the gated ones
behind delayed gates. The 144 ungated registers (CSR, store counters,
advance copies) lie over the whole die, so their tree spans 5 levels after
the chain, and its late end is 38 ps after its mean. The head role register
sits 41 um from its leaf buffer at that late end, and the cascade adder
hangs on an early gate. With the SDC's 5% derates on the unshared clock
paths, the role register launched 77 ps after the adder's capture at SS
(363.3 ps late against 286.1 ps early in sign-off's report). The lane
accumulators miss for the same reason: ``stage4_first``, behind one delay
buffer ahead of its control gate, launched 51 ps after the accumulators'
capture at global route.

The builder's ``-delay_buffer_derate`` (0.5 and 0) changed nothing, and
``-no_insertion_delay`` drops the balancing altogether. The clock stage
therefore takes buffers off each chain, last first, until the latest
register behind it is clocked no later than the gated registers' mean at
SS (``flow/clock_balance.tcl``). The trials below time the tree before any
repair, on the placement estimate at SS and FF.

.. list-table::
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Worst setup (ps)
     - Setup TNS (ps)
     - Worst hold (ps)
   * - As built (first pass)
     - 35
     - -156.5
     - -14,406
     - -80.0
   * - ``-delay_buffer_derate 0.5`` or ``0``
     - 35
     - -156.5
     - -14,406
     - -80.0
   * - ``-no_insertion_delay``
     - 0
     - -115.7
     - -5,089
     - -116.5
   * - Ungated chain trimmed only
     - 33
     - -110.8
     - -10,653
     - -74.5
   * - Every chain trimmed (flow)
     - 12
     - -113.4
     - -8,642
     - -63.5

Without balancing, the gated registers are clocked 93 ps after the ungated
ones and hold falls to -116.5 ps, so the builder's balance is kept and only
its late ends are trimmed. The ungated-chain trial was taken through the
clock stage's repair and global route (8 threads): the head path went from
-24.6 to +3.2 ps at global route, and the worst path became the lane
accumulators at -23.8 ps, which led to trimming every chain.

3 Hold cells and endpoints under the hold margin
==============================================================================

The table below counts them at global route. "Found" is the global-route
stage's own count of endpoints under its 20 ps margin before its hold
repair, "under 20 ps" the count after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Found at global route
     - Hold buffers added there
     - Hold cells in all
     - Under 20 ps after
   * - First pass
     - 1,800
     - 2,143
     - 13,107
     - 56
   * - Ungated chain trimmed
     - 1,793
     - not read
     - 13,121
     - 27
   * - Closure run (every chain trimmed)
     - 1,744
     - 1,942
     - 13,126
     - 56

Trimming the chains left the hold cells where they were. In the block nine
hold cells in ten delay a scan-in hop (run record "Power breakdown of
Release 1.0"), and the derivative's were not sorted. Why the derivative finds
about 1,750 endpoints under the margin at global route, against 32 to 85 in
the block, was not analysed.

4 Clock pin slew on a ``ring_clk`` leaf
==============================================================================

The first pass's worst clock pins were the 16 ring-node registers of leaf
``clkbuf_4_14__f_ring_clk``. They lie at x = 140 to 146 um, y = 44 to 48 um,
with two more at y = 31 um, the ring reset synchronizer at (119.3, 2.4) um
and a dummy load (``CKINVDCx5p33``) that the builder added for balance. The
leaf stage moved the buffer to the middle of that box, (132.9, 25.1) um,
where the farthest register lay 36 um away, under the 50 um that splits a
leaf, and then gave it a ``BUFx6f`` like every other leaf. The net carried
21.8 to 24.7 fF (12.4 fF of wire), and its far pins reached 61.9 ps at TT
once routed, 75.5 ps at SS on the placement estimate.

Over the first pass's 353 plain register leaves, the routed slew at TT was
0.48 to 1.04 times the slew at SS on the placement estimate. The leaf stage
now gives ``BUFx12`` back to any leaf whose clock pins see more than 50 ps
there, after the tree has been balanced. On the first pass's tree that took
11 leaves, this one among them.

5 Repair stage
==============================================================================

The first pass's repair stage took 3,058 s at 8 threads. Its rerouting
round dropped the wires of all 558 clock nets with the clock rule, to keep
the rule's double spacing off their tapered pin connections, and of 57
nets split in a pin. The router then went over the whole die again: 1,169
violations after its first pass (16 minutes), 123 after its second (19
minutes). The round now keeps the clock wires as they are and takes their
rule off for the round only. On the first pass's routed database, at 4
threads, the stage took 2,030 s and routed clean in four passes (370, 25,
7, 0 violations).

In that test the clock arrivals after the round equalled those before it
to 0.1 ps, and setup still went from -8.5 to -17.3 ps. The loss comes from
the round's own changes (4 buffers, pin swaps on 30 cells and a removed
clone on the head path), which the repair judged on estimated wires. The
stage therefore writes the database before the round and keeps it when
the round ends with less setup, or with hold below the smaller of its
earlier value and 5 ps.

6 Lanes under their banks
==============================================================================

A fence trial that the placer does honour is measured in run record "Lanes
under their banks". The closure run keeps the placer's own arrangement, for
the reasons given in the microarchitecture's floorplan section.

7 Not done
==============================================================================

- The trials of sections 2 and 5 ran once each, outside ``make``, and the
  run-to-run spread was not measured.
- The rule of section 2 reads the placement estimate at SS only.
- The repair stage's new round was tested on the first pass's database, not
  on a database of the closure run, and its fallback to the earlier
  database has run only where the release record says so.
