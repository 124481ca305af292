==============================================================================
Flow bring-up through placement
==============================================================================

The constraints and the flow through detailed placement were brought up
before the RTL was complete, on a stand-in top that was kept outside the
repository. It had the real port list, eight ``sram_256x64`` wrappers, four
multiply-accumulate lanes and the ring handshake, and synthesized to 42,316
cells. Four runs on it and one on the RTL stopped or failed on the way, and
each fix is now part of the flow.

1 Scan swap
==============================================================================

The first floorplan stopped in the scan swap::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L _79833_
    [ERROR FLW-0922] scan_swap: could not swap _79833_ (DFFHQNx1_ASAP7_75t_L)

``dbInst::swapMaster`` accepts only a master with the same pins, and SDFH has
SE and SI in addition to CLK, D and QN. ``flow/scan_swap.tcl`` now destroys
each DFFHQN and creates the SDFH under the same instance name, reconnects
CLK, D and QN, and ties SE to ``scan_en``. The swap of 4,497 flops then
took 0.6 s, and 10,365 flops on the real design.

2 SRAM row
==============================================================================

The macro step stopped after ``place_macro``::

    [INFO MPL-0035] Macro g_sram\[0\].u_sram.u_macro placed. Bounding box (10.163um, 77.088um), (26.883um, 119.088um). Orientation MY
    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance g_sram\[0\].u_sram.u_macro

``place_macro`` moves a macro so that its M4 pins lie on the M4 tracks
(offset 0.012 um, pitch 0.048 um). With a core edge at 119.070 um this lifted
every SRAM 18 nm past the edge, and the script then tried to move a locked
instance. The core height is now a whole number of 2.16 um steps (eight rows,
and also 45 M4 pitches), and the snapped row ends exactly on the north core
edge. The script stops with FLW-0902 if it does not.

3 Scan port delays
==============================================================================

The functional SDC selected the scan ports with ``get_ports -regexp``, which
OpenSTA matches against the bus name and not against the bits::

    [WARNING STA-0366] port 'scan_out\[([0-9]|1[0-5])\]' not found.
    Warning: There are 18 input ports missing set_input_delay.

The 16 core chains are now listed bit by bit in a loop, and the two resets
got an input delay of 0 on their own clock, so that ``check_setup`` is clean.

4 Port budgets in the early check
==============================================================================

``signoff run --early`` on the placed stand-in passed ``constrained`` and
``exceptions`` but failed ``sdc``::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4521] ns as written at SS)
    fail driver/func: clk, rst_n, scan_in[0] and 16 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver
    fail input_delay/shift: csc_in_data[0], csc_in_data[10], csc_in_data[11] and 181 more: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS)

The ``constrained`` check needs a delay on every port in every mode, while
the locked limits budget the scan ports in shift mode only and the
functional ports in functional mode only. The SDC keeps every port
constrained in both modes. The sign-off configuration must therefore add
budgets for the rest, as the SDC gives them: ``scan_*`` at 0 and 50% of its
clock in ``func``, every other port at 0 and 50% in ``shift``, and the driver
of ``clk`` and ``rst_n``. With these four ``[[timing.port]]`` entries in a
trial configuration the early check gave ``SIGNOFF PARTIAL`` with lock,
placement, constrained, exceptions and sdc passed (21 of 21 sdc items).

5 Supply pins of placement buffers
==============================================================================

``check_power_grid`` passed on the first placed database of the RTL, but
4,187 cells had neither supply pin connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    unconnected supply pins 8374

They were the buffers that timing-driven placement and ``repair_design``
add after the grid is built. ``flow/supplies.tcl`` now runs ``global_connect``
after detailed placement, which left no supply pin open, and the floorplan
check counts open supply pins.

6 Results
==============================================================================

The table below compares the first and the last run of each problem.

.. list-table::
   :header-rows: 1

   * - Step
     - First run
     - Last run
   * - Scan swap
     - FLW-0922, stopped
     - 4,497 flops swapped, 4 reset synchronizer flops left
   * - SRAM row
     - ODB-0359, stopped
     - Eight SRAMs flush north, channels of 16.0 and 12.0 um
   * - Inputs without delay
     - 18
     - 0
   * - Early check, ``sdc``
     - 13 of 21 items
     - 21 of 21 items (with the added budgets)
   * - Open supply pins after placement
     - 8,374
     - 0

Global placement left the channels between the SRAM pairs empty at a target
density of 0.55, so no soft blockage was put over their mouths. The stand-in
missed setup by 196 ps at placement, in a multiplier that it computed in one
stage, and its four advance copies were merged into one register because
they had no keep attribute. Neither says anything about the real RTL, whose
placement is recorded in the run record First placement of the RTL.
