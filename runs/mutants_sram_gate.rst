==============================================================================
Mutants of the SRAM clock gate
==============================================================================

Release 1.1 clocks each ``fakeram_256x64`` macro through ``u_macro_gate`` in
``rtl/sram_256x64.sv``, enabled by ``enable_q`` and forced open by
``test_enable`` (commit c912160). Nine mutants of the new lines and of the
decoder's load were written by hand. Each was run with the locked testbench
through sign-off's ``design`` and ``bench`` checks, and each survivor was
synthesized and run through the own check ``sram_clock``. The design was
not changed to remove any mutant.

1 Method
==============================================================================

The testbench runs were made in a clone of commit 5aa8430 with the wrapper
of c912160 copied in, one mutant at a time::

    signoff run signoff/scamander.toml --only design,bench -j 2 --out <scratch>/<mutant>

The testbench and its cases are the same at 5aa8430 and c912160. The clone
has no reference copy of the locked files beside it, so ``signoff lock``
there reported N/A. Run with the reference copy named
(``signoff lock --shared``), it passed with 0 of 21 locked files changed.
The unchanged wrapper passed 14 of 14 bench items. The times given are
those of the whole call, 27 s for the unchanged wrapper.

A survivor's netlist is the synthesis stage of the flow alone
(``1_2_yosys.v``, one thread, 124 to 142 s), with the mutant wrapper in
place of the committed one. ``sram_clock`` ran on it with seed 1 in Icarus.

2 Results
==============================================================================

The table below gives each mutant with the result of the testbench and of
``sram_clock``. Three mutants fail 9 of the 10 testbench runs, with only
``ring`` passing. The other six keep the function and are caught by
``sram_clock`` alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 20 44

   * - No.
     - Mutant
     - Testbench
     - ``sram_clock`` on the synthesized netlist
   * - 1
     - Gate enable ``1'b1``
     - passes, 28 s
     - fails, 444,608 idle edges (839 s)
   * - 2
     - Gate enable ``access``
     - fails 9 of 10 runs, 29 s
     - not run
   * - 3
     - Gate enable ``enable_q & ~write_q``
     - fails 9 of 10 runs, 24 s
     - not run
   * - 4
     - Gate enable ``~enable_q``
     - fails 9 of 10 runs, 24 s
     - not run
   * - 5
     - Gate test enable ``1'b0``
     - passes, 25 s
     - fails, 96 shift cycles without an edge (624 s)
   * - 6
     - Gate test enable ``1'b1``
     - passes, 22 s
     - fails, 444,608 idle edges (842 s)
   * - 7
     - Macro clock ``clk``, the gate left unloaded
     - passes, 25 s
     - fails, no clock gate in front of 8 of 8 macros and 444,608 idle
       edges (644 s)
   * - 8
     - ``read_pending <= enable_q``, so the decoder also loads after writes
     - passes, 23 s
     - fails, 1,680 loads with no read before (641 s)
   * - 9
     - Macro ``ce_in`` tied to ``1'b1``
     - passes, 26 s
     - fails, 444,608 accesses without an edge and 290,404 reads never
       loaded (609 s)

Mutants 2 to 4 lose writes or reads, so preparation reads back wrong
weights and the output beats differ from the model's::

    ERROR at 6920.120 ns: symbol 4 subcarrier 0 layer 2 (beat 2): got 0562c09702884ff4, expected 0562b123028730ce
    ERROR at 4181.904 ns: symbol 2 subcarrier 0 layer 0 (beat 0): got 0000000000000000, expected ffffc8a5000019aa

The first line is mutant 2 in run ``workload``, the second mutant 3 in run
``ecc``.

3 Survivors of the testbench
==============================================================================

Mutants 1, 6 and 7 pass every edge to the macro, as in Release 1.0.
Synthesis removes the unloaded gate of mutant 7. The testbench cannot see
these three, because the SRAM model ignores an edge with ``ce_in`` low
except to turn ``rd_out`` unknown, and the decoder loads ``rd_out`` only in
the cycle after a read. They cost only power, which is the point of the
change.

Mutant 5 leaves the gate closed in shift mode. The testbench holds
``scan_en`` low, and the own check ``scan_shift`` follows the flops of the
chains only, so only the shift phase of ``sram_clock`` sees it.

Mutant 8 loads the decoder's output register after writes as well. The
weight store takes a decoded word only in the cycle that its read tag
names, so the extra loads change nothing at the outputs. ``sram_clock``
counts every decoder load against the read edges.

Mutant 9 ties the chip enable high. Behind the gate the macro sees edges
only when ``enable_q`` is high, so the function is unchanged, but the
macro would take an access at every shift edge. ``sram_clock`` finds
``ce_in`` high in every cycle and no edge in the idle ones.

4 The check on whole netlists
==============================================================================

The table below gives ``sram_clock`` with seed 1 on the netlist of Release
1.0, on two netlists of Release 1.1 and on the three broken copies that
``tests/own/sram_clock_bad.sh`` makes of the final one. The final netlist
of 1.1 was written by ``scripts/own/write_netlist.tcl`` from the
``6_final.odb`` of the development run of Release 1.1 (08:01 on 26
December). Every run covers the same 55,917 cycles of the workload case,
with the enable low in 39.7% of them, and counts are summed over the eight
SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 36 12

   * - Netlist
     - Accesses clocked
     - Idle edges
     - Result
     - Icarus
   * - Release 1.0, final
     - 2,864 of 2,864
     - 444,608
     - fails, no clock gate in front of 8 of 8 macros
     - 1,373 s
   * - Release 1.1, synthesized
     - 2,864 of 2,864
     - 0
     - passes
     - 666 s
   * - Release 1.1, final
     - 2,864 of 2,864
     - 0
     - passes
     - 1,564 s
   * - Final, ``writes``
     - 1,184 of 2,864
     - 0
     - fails, 1,680 accesses without an edge, 1,184 words wrong
     - 351 s
   * - Final, ``advance``
     - 1,839 of 2,864
     - 0
     - fails, 1,025 accesses without an edge, 682 words wrong
     - 1,121 s
   * - Final, ``open``
     - 2,864 of 2,864
     - 444,608
     - fails
     - 1,383 s

In both copies with lost edges the workload's own reads of the ECC
registers go wrong as well::

    ERROR at 50176.300 ns: register 03 read xxxx, expected 0000 under mask ffff

The ``advance`` copy of the synthesized netlist also fails
``random_enable`` (Verilator, build 392 s, runs 80 s and 120 s), because
the stalled run differs from the steady one::

    FAIL  netlist: 19656 csc_out beats differ, are missing or extra; 3 bench errors in the random run, first: ERROR at 50176.300 ns: register 03 read 00bf, expected 0000 under mask ffff (seed 1, ...)

5 Not run
==============================================================================

The three mutants that the testbench kills were not synthesized. Only seed
1 was run, and ``random_enable`` was run on the ``advance`` copy of the
synthesized netlist only. ``sram_clock`` has not run on the database of
the release run.
