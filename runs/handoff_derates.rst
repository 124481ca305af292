==============================================================================
Derated Liberty views
==============================================================================

This record covers the Liberty views of both levels. The views
were rebuilt in a scratch folder with the changed writer from the Release 1.1
database of ``scamander`` (commit 066afa2) and from the first-pass database of
``scamander_l4``, each with sign-off's extracted parasitics at SS, TT and FF.
The scripts were those of the working tree at commit d76f586 with the changes
of this record, which are not committed yet. The machine was shared with
place-and-route runs, and every job here used one thread, at most three at a
time.

1 Cause
==============================================================================

The SDCs derate cells and nets by 0.95 early and 1.05 late, and the SRAM by
0.90 and 1.10. ``write_timing_model`` in OpenROAD 26Q2 leaves all of them
out. The ``func`` SS model of Release 1.1 written from its SDC and from a
copy without the four ``set_timing_derate`` lines were identical, value for
value. The binary's symbols (``MakeTimingModel::saveSdc``,
``Sdc::swapDeratingFactors``, ``Sdc::swapPortExtCaps``) show that the tool
swaps the derating factors, with the port delays, port loads and clock
insertions, out of the session's SDC while it times the model. The tool's
source was not read.

On the same model, a timing update in the session ahead of
``write_timing_model`` changed only the clock-to-output arcs, by +10.0 to
+15.7 ps, which suggests that the tool took them from arrivals of that
update. The setup, hold and clock tree arcs stayed as they were. The
writer's comment had named this 16 ps effect without its cause.

The tool's clock-to-output tables also leave out the wire between the output
driver and the port. On ``scan_out[2]`` of Release 1.1 the wire adds 36.9 ps
at SS::

     151.6622   66.5564  414.8845 ^ scan_out_buffer_2/Y (BUFx2_ASAP7_75t_R)
     180.8972   36.9100  451.7945 ^ scan_out[2] (out)

2 Fix
==============================================================================

``scripts/handoff/write_liberty.tcl`` writes the model as before, as the
first timing of its session, and then replaces every value of it with flat
timing of the same session, in which the derates are back. With the input
delays and the clock uncertainty at 0, a setup arc is the period less the
port's setup slack (late data, early clock) and a hold arc is its negative
hold slack (early data, late clock). The clock tree arcs are the earliest and
latest arrival at the register clock pins. Clock-to-output and the output
transition are the late arrival and slew at the port, at each load of the
table. The arc structure, the related pins and the table loads stay those of
the tool.

Both the writer and the check leave the ``set_max_delay
-ignore_clock_latency`` of the reset ports out of their sessions
(``scripts/handoff/model_sdc.tcl``). A Liberty arc cannot carry it, and the
tool writes the same recovery arc, timed against the clock, with or without
it.

OpenSTA keeps a net's reduced parasitics, with the port load that they were
reduced for, when ``set_load`` changes the port's load. On Release 1.1 at SS
``csc_out_data[0]`` gave 468.25 ps at 1.44 fF, its value at the SDC's 4 fF,
and ``scan_out[2]`` gave 690.18 ps at 92.16 fF where a session that read the
parasitics again gave 794.01 ps. The sessions therefore read the output nets'
parasitics again after each load, from a SPEF of those nets alone
(``scripts/handoff/port_spef.py``, 101 nets, 0.2 s to read against 10 s for
the whole file).

With the ``set_timing_derate`` lines taken out of its SDC, the writer gives
the tool's own setup, hold and clock tree values to within 0.005 ps on both
databases (``func`` at SS). This shows that the flat arcs have the tool's
definition. The ``csc_out_valid`` arc at SS and 1.44 fF, which the
integration notes quote for Release 1.0, is 456.09 ps in the Release 1.1
view, 457.11 ps from the writer without derates and 479.97 ps with them.

3 Check
==============================================================================

``make handoff-check`` now times each mode and corner flat in a session of
its own (``scripts/handoff/flat_arcs.tcl``), from the routed database, the
view's SDC with its derates and that corner's SPEF. A path group for each
input and edge gives the worst setup and hold path, from which the arc is the
data arrival from the port less the clock latency at the register, plus the
setup or recovery time, or the reverse for hold. Clock-to-output and the
output slew come from the reports to each output at the SDC's 4 fF and at
the smallest and largest load of each kind of table, and the clock tree from
``report_clock_latency``. ``scripts/handoff/check_views.py`` holds every
value of each view to these within 2% or 3 ps, whichever is larger, fails on
any value out or missing, and writes the comparison to
``check/flat_arcs.txt`` in the views folder.

Four broken inputs were added to ``make handoff-bad-inputs``: a ``func`` SS
view written by the same writer from its SDC without the derates, a TT setup
arc moved by 3.5 ps, SS parasitics in which one output net has no output
port, and an SDC without the reset ports' bounds. All four were caught on
both levels::

    FAIL  scamander_func_SS.lib: 2026 values of 1218 tables agree with flat timing within 2% or 3 ps, worst -25.21 ps (seq_adv_en clk setup_rising rise_constraint): 1420 out, ...
    FAIL  scamander_func_TT.lib: 2026 values of 1218 tables agree with flat timing within 2% or 3 ps, worst +3.50 ps (csc_in_valid clk setup_rising rise_constraint): 1 out, first csc_in_valid clk setup_rising rise_constraint -71.67 ps against -75.17
    port_spef: 100 of 101 output ports have a net in .../bad/port_direction.spef
    write_liberty: no set_max_delay on the reset ports in .../bad/no_bounds.sdc

4 Results
==============================================================================

The table below gives, for each view, the largest deviation from flat timing
of the views of Release 1.1 and of the derivative's first pass (before) and of
the rebuilt views (after). Deviations are view less flat, in ps, and
clock-to-output is taken at the SDC's 4 fF. The ``func`` and ``shift`` views
of a corner have the same values. Each ``scamander`` view has 2,026 values
compared and each ``scamander_l4`` view 2,426.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup before
     - Hold before
     - Clock tree before
     - Clock-to-output before
     - Values out before
     - Worst after
     - Values out after
   * - ``scamander``
     - ``func``, ``shift``
     - SS
     - -25.2
     - -22.8
     - -15.6
     - -68.5
     - 1,733
     - +0.58
     - 0
   * - ``scamander``
     - ``func``, ``shift``
     - TT
     - -18.0
     - -16.2
     - -11.1
     - -45.9
     - 1,721
     - +0.39
     - 0
   * - ``scamander``
     - ``func``, ``shift``
     - FF
     - -14.0
     - -12.7
     - -8.8
     - -34.8
     - 1,713
     - +0.30
     - 0
   * - ``scamander_l4``
     - ``func``, ``shift``
     - SS
     - -27.3
     - -24.8
     - -17.4
     - -84.6
     - 2,195
     - +0.45
     - 0
   * - ``scamander_l4``
     - ``func``, ``shift``
     - TT
     - -19.6
     - -18.0
     - -12.5
     - -57.6
     - 2,179
     - +0.44
     - 0
   * - ``scamander_l4``
     - ``func``, ``shift``
     - FF
     - -15.3
     - -14.1
     - -9.9
     - -43.2
     - 2,102
     - +0.26
     - 0

The worst deviation after the fix is an output slew at 4 fF, which the check
interpolates between the table's 2.88 and 5.76 fF. At the table loads the
views equal flat timing to within 0.001 ps. The views before the fix were
optimistic in every kind of arc, by the derates and, at the outputs, by the
port wires as well. Their clock-to-output at the largest table loads was off
by up to 159 ps on ``scamander`` (``scan_out[0]`` at 92.16 fF and FF) and
1,074 ps on ``scamander_l4`` (``scan_out[15]`` at 737.28 fF and FF).

The rebuilt ``scamander`` views equal those of Release 1.1 but for the six
Liberty views (``compare_views.py``, 13 of 19 identical). ``make
handoff-both`` read the rebuilt views of both levels in one session and
passed, and ``make handoff-both-bad`` caught 4 of 4 broken pairs. ``make
handoff-compare-bad`` on the rebuilt ``scamander`` views caught 5 of 5 with 3
of 3 controls passed.

5 Run times
==============================================================================

The times below come from the last runs, with three jobs at a time on the
shared machine.

.. list-table::
   :header-rows: 1

   * - Step
     - ``scamander``
     - ``scamander_l4``
   * - One Liberty view, with the flat values
     - 70 to 76 s (Release 1.1: 30 to 36 s)
     - 99 to 113 s
   * - One flat session of the check
     - 39 to 41 s
     - 63 to 66 s
   * - ``make -j3 handoff-check``
     - 2 min 1 s
     - 2 min 55 s
   * - ``make handoff-bad-inputs``, 23 broken inputs
     - 13 min 38 s, 23 caught
     - 14 min 48 s, 23 caught

Of ``make -j3 handoff-check``, about 40 s is ``check_views.py`` after the
flat sessions. Without ``-j3`` the six flat sessions run one after the
other, about 4 min for ``scamander`` and 6.5 min for ``scamander_l4`` by the
times above.

6 Not checked
==============================================================================

- The views hold late clock-to-output only. At 4 fF the early flat arrival
  lies up to 74.8 ps (``scamander``) and 75.8 ps (``scamander_l4``) below
  the view at SS, so hold checks at the chip top on the block's outputs are
  optimistic by up to that much.
- The check compares clock-to-output tables at 4 fF and at the ends of each
  table. The inner loads were not compared. The 4 fF point of the
  ``scan_out[15]`` tables of ``scamander_l4``, which start at 11.52 fF, was
  not compared either.
- Setup and hold arcs remain single values at the SDC's driving cell
  (``BUFx2_ASAP7_75t_L``), as before.
- The derivative's database was read from its frozen first-pass copy, which
  was byte for byte the database that sign-off's layout export names. The
  parasitics guard (``same_layout.sh``) compares paths and was skipped with
  ``make -o`` for that level, because the export names the build tree.
- The views were read by OpenSTA only, not by a chip-level flow.
- ``make handoff-compare`` against the Release 1.1 views now reports the six
  Liberty views as different, as their values changed.
- On ``scamander_l4`` at SS the port wire of ``scan_out[1]`` adds 57.1 ps
  and its slew at the port is 240 ps at 4 fF. This was seen in the reports
  and was not analysed.
