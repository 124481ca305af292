==============================================================================
Second full pass
==============================================================================

This record covers the pass that took the block from the failures of run 2
(record First routed block) to its second and third complete sign-off runs.
The RTL is unchanged (commit 68d81c6, ``LANES`` = 3). Both runs were built by
``make signoff`` in fresh clones of the repository with 8 threads, so they
include the new repair stage on the routed block.

1 Changes after run 2
==============================================================================

Run 2 failed five groups of items. Each was traced to its cause, and the
fixes below went into one run.

.. list-table::
   :header-rows: 1

   * - Run 2 item
     - Cause
     - Fix
   * - Setup at SS, -4.9 ps on 3 endpoints
     - Repair ran with no setup margin, and routing cost a few ps
     - 10 ps of setup margin after the tree and at global routing, and a
       repair stage on the routed block
   * - Slew, 11 scan pins up to 423 ps
     - Long scan hops, repaired only to the limit on estimates
     - 20% slew and capacitance margin in repair
   * - Port buffers, 18 scan ports
     - The stitching wires ports straight to flops
     - A buffer at every scan port after the tree
   * - Port skew, 59.0 ps against 45.2 ps
     - Chain ends are stitched by location before the tree exists
     - Chain ends more than 15 ps from the mean arrival are exchanged for
       nearby flops of the same chain within 15 ps
   * - VSS drop, 2.23%
     - M8 straps on a 20 um pitch carry the east SRAM's current 30 um west
     - M8 and M9 on a 10 um pitch (record Supply mesh pitch)

The repair stage extracts the routed block, and repairs and reroutes it only
when the extracted timing shows a miss. On run 2's database it matched the
sign-off figures exactly (setup -4.9 ps, TNS -7.1 ps) and repaired the three
setup endpoints, 18 slew misses and five hold endpoints with 44 changed
cells. Its detailed route was not completed there, because the session
also held extracted wires (section 4).

2 Run 3
==============================================================================

Run 3 (flow of commit 06fabfc) met timing at every stage. Global routing had
no overflow and +1.7 ps of setup slack, detailed routing ended with no
violation after 72 minutes, and the repair stage found nothing to repair
(setup +4.3 ps, hold +1.9 ps on extracted parasitics), so it kept the
routed database. Its sign-off run ended SIGNOFF FAIL, with the four items of
run 2 that it was to fix passing and two new faults:

- The placement repair had named the net behind a wire buffer after
  ``scan_out[1]``. The chain's last flop was exchanged, the port moved away,
  and the net kept its loads and the port's name, so the written netlist
  joined it to the port. The structure check found two drivers on
  ``scan_out[1]``, the comparisons a changed next state of
  ``product_value[22]``, and every gate-level run failed, which also stopped
  the power and drop checks. Such a net is now renamed, and the step checks
  that no inner net carries a scan port's name.
- The clock pin of ``u_cascade.add_data[36]`` had 63.6 ps of slew at TT
  against 60 ps. Its leaf buffer stood at the east end of eight registers
  spread over 79 um. Leaf buffers whose registers lie more than 50 um away
  are now moved to the middle of them, which moved six of them.

The table below gives run 3's sign-off figures beside run 2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Setup WNS, SS
     - -4.9 ps
     - +4.3 ps
   * - Hold WNS, FF
     - +9.7 ps
     - +1.6 ps
   * - Port register skew
     - 59.0 ps
     - 30.8 ps
   * - Clock pin slew, TT
     - below 60 ps
     - 63.6 ps
   * - Slew and port buffers
     - 11 pins, 18 ports
     - none
   * - Placed cells
     - 59,253
     - 59,328
   * - Cell area
     - 8,665 um2
     - 8,674 um2
   * - Utilization
     - 51.1%
     - 51.2%

3 Run 4
==============================================================================

Run 4 (flow of commit 1811289) has both fixes of section 2. It was built in
a second clone from run 3's synthesis, floorplan and placement, whose inputs
were unchanged, and reran from the clock tree. The tree step moved six leaf
buffers and six scan chain ends and added 32 port buffers. Global routing
had no overflow and -0.3 ps of setup slack, and detailed routing ended with
no violation. On extracted parasitics the block missed setup by 6.0 ps on
two endpoints and slew by 2 ps on one scan pin
(``u_ring_node.line_data[6][8]`` SI, 322 ps), so the repair stage ran its
full round for the first time: 15 slew buffers, 2 resized and 1 cloned cell
for setup and 4 hold buffers, 23 cells and 53 nets in all. Its detailed
route had 714 violations at 30% of the first pass and 1,719 after it,
against 18,648 after the first pass of the original route, and 1,351 after
the second. Two minutes into the third pass it stopped::

    [ERROR DRT-1231] Pin u_wbank.g_layer\[1\].g_antenna\[4\].active_weight_q\[21\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 161 DRT-1231

The pin's net was not among the 53 touched nets. The round now reads such a
pin from its log, drops the wires of its net and routes again (commit
0eaf648), but that retry has not been run. The session's time did not allow
a rerun of the repair stage (about an hour) and a sign-off run.

Run 4's routed database before repair was therefore taken through metal
fill, the final report and GDS by hand (ORFS ``do-finish`` and ``do-gds``)
and signed off with an empty pending list. The run ended SIGNOFF FAIL with 27
checks passed and the two misses that the repair stage had found::

    fail setup/func/SS: -0.006044 ns (at least 0), u_csr.shift[2]$_SDFFE_PP0P_/QN to u_cascade.round_data[13]$_DFF_P_/D; 2 of 18203 endpoints miss, by 0.007133 ns in all
    fail slew/func/SS: 1 pins over; worst u_ring_node.line_data[6][8]$_DFF_P_/SI 0.322 ns (at most 0.32)

It confirms both fixes of section 2: structure, equivalence, the comparison
with the RTL and every gate-level run passed, and the worst clock pin slew
at TT was 48.9 ps. The table below compares the three sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Run 4, before repair
   * - Setup WNS, SS
     - -4.9 ps
     - +4.3 ps
     - -6.0 ps
   * - Hold WNS, FF
     - +9.7 ps
     - +1.6 ps
     - +1.5 ps
   * - Port register skew
     - 59.0 ps
     - 30.8 ps
     - 30.7 ps
   * - Clock pin slew, TT
     - below 60 ps
     - 63.6 ps
     - 48.9 ps
   * - Pins over the slew limit
     - 11
     - 0
     - 1
   * - Static drop, VDD / VSS
     - 1.79% / 2.23%
     - not measured
     - 1.07% / 1.07%
   * - Power, workload at TT
     - 52.9 mW
     - not measured
     - 53.0 mW
   * - Placed cells
     - 59,253
     - 59,328
     - 59,311

4 Repair stage
==============================================================================

The repair stage (``flow/extract.tcl``, ``flow/eco.tcl``) extracts the
routed block in a session of its own, reads the SPEF at both corners, and
counts setup, hold, slew, capacitance and fanout misses. With none it keeps
the routed database. Otherwise it removes the filler cells, opens an
incremental global route, repairs slew, setup (5 ps margin) and hold (10 ps
margin), legalizes the new and resized cells incrementally, drops the wires
of every net whose pins changed or moved, closes the incremental route, and
routes in detail, repairs antennas, places the filler cells again and joins
the supplies.

A detailed route on a routed database reworks the whole block. On run 2's
database it took 3 minutes of pin access and about 10 minutes for the first
30% of its first pass on 4 threads, with 20 GB of memory. An unchanged block
showed 504 violations at that point. The first version of the round, which
had extracted parasitics and locked every unchanged cell in the same
session, showed 617,774 and was stopped. Both were removed from the round,
and the part up to the detailed route was run again on run 2's database with
the same 44 changed cells and 30 legalized cells. Run 4 then ran the round up to its detailed route, which stopped in its
third pass (section 3).

5 Not checked
==============================================================================

The repair stage's full round has not completed on any database, and its
retry after DRT-1231 has not been run. Run 4's sign-off run judged the
routed database before repair, which ``make signoff`` would not produce on
its own. The project's own checks were not run on run 3. On run 4's final
database before repair they passed 7 of 7 (utilization 51.2%, SLVT 8.6%,
17 chains shifting, no unknown control output after reset, advance enable
+155.9 ps setup and +48.1 ps hold over 303 endpoints, cascade latency 4,
floorplan rules). Run 3's figures were not written to the run record
file, which still holds run 2's.
