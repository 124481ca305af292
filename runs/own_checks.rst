==============================================================================
Own checks beside sign-off
==============================================================================

The own checks measure the targets that ``signoff`` does not: utilization,
the SLVT share, scan shift through every chain, unknown control outputs
after reset, the advance enable paths, the cascade latency and the floorplan
rules. ``make own-checks`` runs all seven on the final database
(``6_final.odb`` in the flow's results, or the database given as
``OWN_ODB``) and on the netlist written from it, and ends with the line
``own-checks: N passed, N failed``. Each check writes its figure as one line
into ``build/own/NAME.txt`` and its log beside it. A check that cannot run,
because a file is missing, a tool stops or a report cannot be read, fails.

1 Checks
==============================================================================

The table below gives each check with its script and the rule that it
applies.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Check
     - Script
     - Rule
   * - ``utilization``
     - ``scripts/own/utilization.tcl``
     - Standard cells, taps and SRAMs within 1 point of 52% of the core
       (5 points before the outline was fixed, section 7)
   * - ``slvt_share``
     - ``scripts/own/slvt_share.tcl``
     - SLVT cells at most 35% of the standard cells, fill and taps excluded
   * - ``scan_shift``
     - ``scripts/own/scan_shift.py``
     - Each of the 17 chains returns its pattern after as many cycles as it
       holds flops, inverted when that count is odd
   * - ``reset_x``
     - ``scripts/own/reset_x.py``
     - ``csc_out_valid``, ``wld_ready``, ``ring_out_valid`` and
       ``ring_out_sof`` never X or Z after reset, in the RTL and the netlist
   * - ``advance_enable``
     - ``scripts/own/advance_enable.sh``
     - Positive setup slack at SS and hold slack at FF on the paths from
       ``seq_adv_en`` to its registers, against the port's 50% budget, and
       on every endpoint of those registers, and a register count that
       places every register and clock gate in a class and adds up
       (section 7)
   * - ``cascade_latency``
     - ``scripts/own/cascade_latency.py``
     - At most 4 enabled edges from ``csc_in`` to ``csc_out`` in the middle
       and tail roles, and head beat l at e + 9 + l, measured on the netlist
       (the tail and head since section 7)
   * - ``floorplan``
     - ``scripts/check_floorplan.tcl``
     - The floorplan and scan rules of that script, and since the outline
       was fixed, a die of 241.92 x 120.96 um (2:1) and a core of
       237.60 x 116.64 um in the database and the flow's settings

2 Method
==============================================================================

2.1 Utilization
------------------------------------------------------------------------------

Fill and decap cells (class ``CORE SPACER`` in the kit) are left out. The
outline is sized by (synthesized cell area x 1.25 + 8 SRAMs) / 0.52, so the
figure lands on 52% only if the cells grow by exactly 1.25 from synthesis
to the final database. The outline is fixed at RTL freeze, and from then on
only that growth moves the figure. A band of 5 points either way is the
effect of about 0.2 on the growth factor at the present sizes (1.05 to
1.45), and it is the band that the floorplan check already applies at placement,
so both checks judge with one tolerance. Where the SRAM row has widened the
core beyond 1.03 times the formula's area, the expected figure is scaled
down by the ratio of the two areas.

2.2 Scan shift
------------------------------------------------------------------------------

Each chain is first traced in the netlist, from ``scan_in[i]`` through SI
pins, buffers and inverters to ``scan_out[i]``, which gives its flop count,
its inverters and its clock. The netlist is then simulated in Icarus with
``scan_en`` at 1 and both clocks at 100 MHz in phase. The kit gives RVT
models only, so ``scripts/own/cell_models.sh`` writes L, R and SL copies
into ``build/own/models``, with a 20 ps delay on every flop and latch
output. The delay keeps the result independent of the order in which the
simulator handles events behind zero-delay clock buffers. On the
clock-tree netlist the shift also passed with the delay removed, so it
changes no result today.

The pattern is a flush of zeros (the longest chain plus 64 cycles), one
walking one in every chain, 32 zeros, 256 random bits that differ from
chain to chain, and a second flush. The cycle at which the walking one
appears gives the length, the flushed zeros give the inversion, and every
random bit is then compared. A chain fails when the netlist trace breaks,
when it is clocked from the wrong port, when the walking one or a later bit
is lost, or when its length or inversion differs from what its flop count
predicts. Scan flops on no chain also fail the check.

2.3 Unknown outputs after reset
------------------------------------------------------------------------------

Both resets are held low for 25 ns, which is above the 20 ns minimum. Every
input is then 0 except ``seq_adv_en``, which stays low for 8 core cycles
(the sequencer's port rule) and then runs two cycles in three, for 400 core
cycles. The four control outputs are read at every falling edge of their
clock from the release of reset on. The RTL is read from ``design.json``
and the netlist is simulated with the same cell models as the scan shift.

2.4 Advance enable
------------------------------------------------------------------------------

The registers of ``seq_adv_en`` are the flops whose D input the port
reaches. Their endpoints are the D pins of registers, the enables of clock
gates and the input pins of SRAMs that each register reaches through logic.
The scan input of a flop belongs to the shift path and is left out. The
slack of each endpoint is taken from the register's clock pin in
functional mode (``scan_en`` held at 0), setup at SS and hold at FF, each
corner in its own OpenROAD session, with propagated clocks from the clock
tree stage on. Sign-off's extracted SPEF is read when its last run
exported this database (as its layout export script names it) and the SPEF
is newer than the database. Otherwise the parasitics are estimated from a
global route, and the report says which. The full list is written to
``build/own/advance_enable/advance_enable.rpt``.

2.5 Cascade latency
------------------------------------------------------------------------------

``CTRL`` resets to the middle role, so no register is written. Eight random
beats are offered at ``csc_in``, each at exactly one enabled edge, while
``seq_adv_en`` is high in three cycles of four at random. With the local-sum
FIFO empty, each beat leaves unchanged. The latency counts the enabled
edges from the one that takes the beat to the one after which ``csc_out``
holds it, both included, which the interface specification puts at 4.

3 Bad inputs
==============================================================================

``make own-bad-inputs`` builds a broken copy of the input of each check
from the database and netlist given, runs the check on it, and passes only
when every check fails. The broken copies are made by the scripts and
patches in ``tests/own``. The table below gives each one and the first
message of its check, from the placed database at ``LANES`` = 3. All eight
were caught.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Check
     - Bad input
     - First message
   * - ``utilization``
     - Eight more SRAMs in the database
     - ``68.4% of the core ... expected 52.0% +/- 5.0``
   * - ``slvt_share``
     - Every RVT cell swapped to SLVT
     - ``75.2% SLVT (39714 of 52819 cells ...), limit 35%``
   * - ``scan_shift``
     - Chain 3 cut at flop 100, an inverter on a link of chain 7, two scan
       inputs of chain 11 swapped
     - ``chain 3 breaks after 100 flops``, ``442 of 8699 scan flops are on
       no chain``, ``chain 7 returns the pattern inverted, but 532 flops
       predict true``
   * - ``reset_x``
     - RTL copy of ``wload`` without the reset of ``buffer_count``
     - ``rtl: 404 unknown control outputs after reset``
   * - ``reset_x``
     - Netlist copy with the reset inputs of ``buffer_count`` tied off
     - ``netlist: 404 unknown control outputs after reset``
   * - ``advance_enable``
     - Functional SDC with 700 ps of setup uncertainty
     - ``... to u_csr.inject_enable_a$_SDFFE_PP0P_/D: setup -347.4 ps``
   * - ``cascade_latency``
     - RTL copy of ``cascade`` with a second input register
     - ``5 enabled edges from csc_in to csc_out ... limit 4``
   * - ``floorplan``
     - The database with eight more SRAMs
     - ``16 SRAMs placed, expected 8``

The same eight bad inputs, made from the final database and its netlist,
were also all caught. With the database missing, every check failed, with
``cannot run`` or ``did not run`` in its figure.

4 Results
==============================================================================

The checks were run on the placed and clock-tree databases of the
``LANES`` = 3 RTL while routing was still in progress, and then on the
final database, with sign-off's SPEF of that database for the advance
enable. The table below gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - Placed (``3_place``)
     - Clock tree (``4_cts``)
     - Final (``6_final``)
   * - ``utilization``
     - 48.3%
     - 51.4%
     - 51.1%
   * - ``slvt_share``
     - 5.9%
     - 7.4%
     - 8.4% (4,963 of 59,253 cells)
   * - ``scan_shift``
     - Pass, 16 chains of 531 or 532 flops and one of 193
     - Pass
     - Pass, 1,481 shift cycles
   * - ``reset_x``
     - Pass, 408 core and 74 ring cycles
     - Pass
     - Pass
   * - ``advance_enable`` setup at SS
     - 221.3 ps
     - 131.9 ps
     - 174.6 ps
   * - ``advance_enable`` hold at FF
     - 46.4 ps
     - 59.0 ps
     - 48.5 ps
   * - ``cascade_latency``
     - 4 enabled edges
     - 4 enabled edges
     - 4 enabled edges
   * - ``floorplan``
     - Pass
     - Fail, 10,316 supply pins of repair cells open
     - Fail, utilization 94.0% with fill counted
   * - Verdict
     - 7 passed, 0 failed
     - 6 passed, 1 failed
     - 6 passed, 1 failed

The advance figures before routing rest on parasitics estimated from a
global route. On the final database the 9 registers reach 303 endpoints
(100 register inputs and 203 clock gate enables, and no SRAM pin, because
every SRAM input comes from the wrapper's input register). The worst setup
endpoint is a clock gate enable of ``u_dpred[2]``, reached from the
``epoch_ctrl`` copy, and the worst hold endpoint is a status bit reached
from ``local_advance``::

    Register                                      Endpoint                                                          Kind      Setup SS   Hold FF
    u_seq_ctrl.g_advance[1].advance_copy$_DFF_P_  u_epoch_ctrl.u_dpred[2].u_dpred.accumulator_low_gate.u_icg/ENA   gate         174.6     260.6
    u_seq_ctrl.local_advance$_DFF_P_              u_csr.status[5]$_SDFF_PP0_/D                                      register     705.8      48.5

The SPEF leaves 627 drivers unannotated, all of them without a load: 554
dummy loads of the clock tree, the unused SRAM outputs ``rd_out[63:55]`` of
the eight macros, and the unused input ``wld_data[59]``. The floorplan check failed on
the clock-tree database because the cells that repair added after the last
``global_connect`` had no supply connection, which the final database no
longer shows. On the final database it failed on utilization alone::

    FAIL  utilization 94.0% (cells and taps 20857 um2, SRAMs 5618 um2, core 28163 um2), outside 47.0 to 57.0%

A full run on the final database took 5 minutes on 3 threads.

5 Open items
==============================================================================

``scripts/check_floorplan.tcl`` counts every core cell in its utilization,
fill and decaps included, so it fails on every database after the fill
stage. Leaving out ``CORE_SPACER`` cells there, as ``utilization`` does,
would give 51.1% on the final database. The simulations are zero-delay and
say nothing about timing. The latency was measured with the local-sum FIFO
empty, so the add stage took a zero local sum, and the head and tail roles
were not measured.

6 Final database, after the floorplan fix
==============================================================================

``scripts/check_floorplan.tcl`` now leaves fill and decap cells out of its
utilization. ``make own-checks`` on the final database of run 2, with the
sign-off run's parasitics, then ended::

    utilization: pass, 51.1% of the core (cells 8665, taps 119, SRAMs 5618 over 28163 um2), expected 52.0% +/- 5.0
    slvt_share: pass, 8.4% SLVT (4963 of 59253 cells, fill and taps excluded), limit 35%
    scan_shift: pass, 17 chains of 193 to 532 flops shift 1481 cycles and return every pattern with the inversion of their flop count
    reset_x: pass, csc_out_valid, wld_ready, ring_out_valid and ring_out_sof known in all 408 core and 74 ring cycles after reset, in the RTL and the netlist
    advance_enable: pass, 9 registers, 303 endpoints, worst setup 174.6 ps at SS, worst hold 48.5 ps at FF
    cascade_latency: pass, 4 enabled edges from csc_in to csc_out, middle role, 8 beats under a random enable in the netlist, limit 4
    floorplan: pass, check_floorplan: pass
    own-checks: 7 passed, 0 failed

The enable's report, with every endpoint, is ``advance_enable_run2.rpt`` in
this folder.

7 Fixed outline and release checks
==============================================================================

The outline was fixed at RTL freeze (run record "Closure at the fixed
outline"), so the flow no longer writes an outline file and the checks no
longer use the outline formula. ``utilization`` compares the final block
with 52% within one point, which is about 280 um2 of cells or 3% of their
area. ``floorplan`` holds the die to 241.92 x 120.96 um (2:1) and the core
to 237.60 x 116.64 um, in the database and in the flow's settings, and
reports utilization without judging it.

``advance_enable`` now starts at the ``seq_adv_en`` port. It times the
input paths to the nine registers against the port's budget (50% of the
period outside at SS, 0 at FF, from the register nearest the mean clock
arrival, as the SDC gives it), then every endpoint of the registers as
before, and counts every register and clock gate of the database into one
class: gated (behind a clock gate whose enable an advance register
reaches), data enable, the advance registers themselves, or a class of
registers that the interface specification leaves running (the ring_clk
domain, reset synchronizers, the SRAMs, the weight-load port, the SRAM
read return of section 5.3, the ECC counters and register access). A
register in no class, a count that does not add up, a missing section, an
input delay looser than the budget or a slack of zero or less fails the
check, and in ``make signoff`` so do estimated parasitics. Its short report
is committed as ``runs/advance_enable_release.rpt``.

``cascade_latency`` now also writes ``CTRL`` over the register ring, reads
it back, and measures the tail role (shift 4, expected beats from the
model), and for the head it checks that ``csc_in`` is ignored and that beat
``l`` is loaded at ``e + 9 + l``.

``random_enable`` runs the routed netlist in Verilator (5.046 or later) on
the workload case: its ring accesses, all 1,686 weight loads as timed in
the workload run, three empty symbols and one whole symbol at 8 enabled
edges per subcarrier. It runs twice, with ``seq_adv_en`` steady and with
the stall pattern of the RTL ``stall`` run (30% low at random plus stalls of
20 to 150 cycles) and random values on the frozen inputs while the enable
is low. Every ``csc_out`` beat of both runs must equal the other's and the
model's, in order, with none missing or extra. It states the seed, the low
fraction, the longest low run and the times. On run 5's netlist (seed 1)
it compared 9,828 beats, with the enable low in 39.7% of 55,917 cycles and
a longest low run of 152 cycles, in 8.5 minutes.

``make handoff-check`` (not one of the own checks, but run by ``make
signoff`` after them) holds the hand-off views to each other, and
``make handoff-bad-inputs`` runs it on nine broken copies.

The new broken inputs are a copy 10.8 um wider (``utilization`` and
``floorplan``), a copy with 8% more cell area (``utilization``), an SDC with
the enable's input delay at 95% of the period (``advance_enable``), an RTL
copy with a second round register in the tail path only
(``cascade_latency``), and a netlist copy whose cascade advance register
has its D input tied high (``random_enable``). Their results on the release
database are given in the run record "Release 1.0".

8 Release 1.1 checks
==============================================================================

Release 1.1 gates each SRAM's clock with the SRAM's chip enable, so a ninth
check, ``sram_clock``, joins the others. It traces the clock pin of every
SRAM in the netlist back to an ICG cell, then runs the workload case in
Icarus as ``random_enable`` drives it, with ``scan_en`` forced high for 12
cycles during reset. A monitor on each SRAM fails the check on a clock edge
in a cycle without an access, an access without an edge, two edges in one
cycle, a clock at X, an unknown chip enable, write enable or address, a
shift cycle without an edge, a decoder load without a read before it or a
read never loaded, and a word loaded or read wrong. Its rules are given in
the verification plan, section 4.1. It fails on the Release 1.0 netlist,
whose SRAMs see every edge, and takes about 26 minutes.

``advance_enable`` places the SRAM clock gates in a class of their own,
which is not frozen, and fails if the enable of such a gate is reached from
``seq_adv_en`` or is not its SRAM's chip enable. ``handoff-check`` also
requires ``USE CLOCK`` on ``clk`` and ``ring_clk`` and the shift-mode
Liberty views.

The new broken inputs are three netlist copies of the SRAM clock gate
(writes given no edge, the advance enable ANDed into the enable, the gate
tied open) for ``sram_clock`` (``make own-sram-clock-bad``), the second of
them also for ``random_enable`` in ``make own-bad-inputs``, two for
``advance_enable`` in ``make own-advance-bad`` (a database with the advance
enable ANDed into every SRAM gate enable, and a gate enabled from the
port), and four for ``handoff-check``. Their results on the release
database are given in the run record "Release 1.1".
