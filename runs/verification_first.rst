==============================================================================
Testbench, coverage and mutants
==============================================================================

These figures come from the sign-off tool's function group, run by CI on a
fresh clone of commit 0d0fbc7 (RTL 68d81c6, ``LANES`` = 3) with an empty
home folder (``bash .ci/run``, 8 threads). The tool's own lines were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 149 s
            note: survivor 1 (all): rtl/wload.sv:162: bit 5 of a constant inverted in 'masked_weights[47:24] = 24'd0;' ...
            note: survivor 29 (all): rtl/dpred.sv:334: '!step_active' stuck at 0 in '!step_active | !op.wide' ...
    figures: bench_cascade_latency=4 bench_cycles_per_subcarrier=8

All ten testbench runs pass. The workload run gives 8 cycles per subcarrier,
and every run with chained symbols measures a cascade latency of 4 enabled
edges. The table below gives the mutant counts through the session, each
from the tool's mutants check on the RTL of the time.

.. list-table::
   :header-rows: 1

   * - RTL and tests
     - Caught
     - Proved equivalent
     - Survived
   * - ``LANES`` = 4, first testbench
     - 46
     - 3
     - 4
   * - ``LANES`` = 4, improved tests
     - 49
     - 3
     - 1
   * - ``LANES`` = 3, RTL 68d81c6
     - passed both bars
     - 
     - 2

The improved tests and the reasons that the remaining survivors are out of
reach at the ports are given in the verification plan, section 3. The same
checks passed again in the complete sign-off run of the routed block (run
record First routed block), where gate-level simulation of the synthesized
and final netlists from three random starts and from all ones also passed
(20 of 20 items).
