==============================================================================
Scamander-ULC verification plan
==============================================================================

The block is verified by a self-checking top-level testbench (``tb/``) that
drives the ports as the interface specification describes and compares the
cascade output and the registers with data that the bit-exact Python model
(``model/``) writes into ``tests/cases/``. The same bench and model serve the
four-lane derivative ``scamander_l4`` with its own cases (section 5), and a
chain of eight instances is simulated against the model's chain (section 6).
The model owns the values and the order of events in each case. The testbench
owns the cycle timing: the advance enable pattern, the sample and cascade
timing, the ring frames and the reset pulses.

1 Case files
==============================================================================

Each case is a folder ``tests/cases/CASE/`` (``tests/cases_l4/CASE/`` for
``scamander_l4``) with two files, read with ``$readmemh``. They are written
by ``model/gen_cases.py`` and committed with it, and each starts with one
``//`` comment line.

1.1 ``script.hex``
------------------------------------------------------------------------------

One command per line, 96 bits as 24 hexadecimal digits: the opcode in bits
95:88, argument A in bits 87:64 and argument B in bits 63:0. The testbench
runs the commands in order. After the strobe of a full symbol it goes on
with the next command while the samples are still sent, so that weight
loads and ring accesses overlap the preparation reads. The next SYMBOL, a
DRAIN, an EXPECT_COUNT and a core reset wait until the last sample has been
sent. The expected values do not depend on this overlap, because every
register read that depends on the progress of a symbol follows a DRAIN.
Frames that the testbench sends on its own, such as the refused frames of
the ``ring`` run or a frame cut by a ring reset, must not change a register.
The opcodes are given below.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Arguments and action
   * - 0x01
     - RING_WRITE
     - Write ``B[15:0]`` to register ``A[7:0]`` with a frame of hop count 0,
       and wait for it to return. The status beat must say done.
   * - 0x02
     - RING_READ
     - Read register ``A[7:0]``. The returned data ANDed with ``B[31:16]``
       must equal ``B[15:0]``, and the status must say done.
   * - 0x03
     - LOAD
     - Send the weight-load beat ``B`` and wait until it is transferred.
       While samples are sent, the beat is offered after a random gap of 0
       to 3 cycles and only in the first 64 enabled edges after the first
       sample of a subband, when weight preparation reads the SRAMs. A
       write held back by a read is then sometimes alone in the write
       buffer and sometimes behind another.
       ``A[0]`` = 1: offer the beat and go on with the next command at
       once. The beat must not be transferred before the strobe of the next
       SYMBOL command, and the next LOAD waits until it has been.
   * - 0x04
     - SYMBOL
     - Give a symbol strobe. ``A[0]`` = 1: the symbol carries all 3,276
       subcarriers, with samples from the generator below with seed
       ``B[31:0]``. ``A[0]`` = 0: an empty symbol, after which the testbench
       waits 2,100 enabled edges. ``A[1]`` = 1: the output beats of this
       symbol are checked against ``expected.hex``; 0: they are counted and
       ignored. ``A[2]`` = 1: the testbench drives upstream beats for this
       symbol (middle and tail roles), from the generator with seed
       ``B[63:32]``, at chain position ``A[7:4]``.
   * - 0x05
     - WAIT
     - Wait ``A`` enabled edges.
   * - 0x06
     - DRAIN
     - Wait until every output beat of the symbols so far has left the block
       (64 enabled edges after the last sample).
   * - 0x07
     - RESET_CORE
     - Pulse ``rst_n`` for its minimum length at a point that the testbench
       chooses, keeping the sequencer's port rule, then run on.
       ``A[0]`` = 1: in the middle of the next SYMBOL command. In a full
       symbol the reset lands 8 to 40 enabled edges after the first sample
       of a subband from 8 to 26, while the next bank is being prepared.
   * - 0x08
     - RESET_RING
     - Pulse ``ring_rst_n`` for its minimum length. ``A[0]`` = 1: in the
       middle of a ring frame.
   * - 0x09
     - EXPECT_COUNT
     - After a DRAIN, the number of checked output beats of the case so far
       must be ``B[31:0]``.
   * - 0x0A
     - SHORT_SYMBOL
     - Give a symbol strobe and the samples of the first ``A[11:0]``
       subcarriers only (1 to 3,275), from the generator with seed
       ``B[31:0]``, in a role with the head bit (no upstream beats), and
       wait until the last sample has been sent. The next command must be a
       SYMBOL, whose strobe cuts the symbol; without random enables it must
       come at the enabled edge after the last sample. That strobe is a
       framing error (interface specification, section 3), and the output
       is undefined from the short symbol's strobe until the strobe of the
       symbol that follows the next empty symbol after the error. Output
       beats in that window that belong to no earlier symbol are counted as
       undefined and not checked, no output group is opened for a symbol
       inside it, and a checked symbol inside it is an error of the script.
   * - 0xFF
     - END
     - All checks done. The testbench prints ``BENCH PASS`` if nothing
       failed.

1.2 ``expected.hex``
------------------------------------------------------------------------------

The output beats of the checked symbols, one 64-bit beat (16 hexadecimal
digits) per line, in the order in which they leave ``csc_out_data``.

1.3 Generators
------------------------------------------------------------------------------

Samples and upstream beats come from a hash of 32-bit unsigned integers, in
which every product and sum is taken modulo ``2**32``::

    hash(x) = x ^= x >> 16;  x *= 0x7feb352d;  x ^= x >> 15;
              x *= 0x846ca68b;  x ^= x >> 16;  return x

The sample of symbol ``m``, subcarrier ``c`` and antenna ``a`` with seed
``S`` is ``hash(S + 0x9e3779b9 * m + 8 * c + a)``, with I in bits 31:16 and Q
in bits 15:0. Here ``m`` is the symbol number that the strobe gives, which
counts from 1 again after every core reset. The upstream beat of symbol
``m``, subcarrier ``c`` and layer ``l`` with seed ``U`` has I =
``hash(U + 0x85ebca6b * m + 8 * c + 2 * l)`` and Q =
``hash(U + 0x85ebca6b * m + 8 * c + 2 * l + 1)``, each taken as a signed
32-bit number and shifted right arithmetically by 4.

2 Runs
==============================================================================

The testbench has the runs below, each selected by ``+test=NAME`` and
reading ``CASE`` from the case folder of its level. Every run checks every
output beat of its checked symbols, every register read of its script, and
that ``csc_out_valid`` and ``wld_ready`` are never unknown after reset.
The sign-off tool allows a bench twelve runs, so the ``port_rule`` run
goes on with the ``framing`` case after the ``END`` of its own: the
checks of ``END`` are made, the next case is read, and its script starts
from its first line, with the checked beats counted from 0 again.
``+test=framing`` runs the ``framing`` case alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows
   * - ``workload``
     - ``workload``
     - A symbol at full rate with two current epochs, middle role, and
       weight beats into the free slot while it runs. Prints
       ``FIGURE cycles_per_subcarrier`` and gives the power activity. ECC
       counters stay 0.
   * - ``stall``
     - ``workload``
     - The same case with the enable deasserted at random and load traffic
       during the stalls, including the cycle right after a read; the
       output is the same bits.
   * - ``epochs``
     - ``epochs``
     - An epoch becoming current at a full-rate symbol (bank ``(N, 0)``
       checked), a second epoch while one is pending (ready held low), and a
       late commit whose weights are loaded during a full symbol and used by
       a checked one. Then ten epochs of phases alone at ``k`` = 1 and 4,
       whose measurements jump backwards and forwards against the
       prediction by up to almost half a turn, with ``EXTRAP`` and ``ROT_l``
       read after each and a checked symbol at the end.
   * - ``ecc``
     - ``ecc``
     - Single and double errors injected into data and check bits, both
       counters, the last failing address, and zero weights from an
       uncorrectable word.
   * - ``reset_core``
     - ``reset_core``
     - Core reset in mid-traffic with the enable low, at minimum length,
       and a load beat, a sample and a ring frame in the first cycle after
       it ends. The reset cuts the preparation of a bank, and the next
       symbol is checked with zero weights (middle role, so the output
       equals the upstream beats).
   * - ``reset_ring``
     - ``reset_ring``
     - Ring reset in mid-frame at minimum length, then a ring access in the
       first cycle after it ends, with core traffic running on.
   * - ``reset_both``
     - ``reset_both``
     - Both resets together from a random state. The last access before
       them writes ``ECC_INJECT``, and the first one after them must read
       its reset value.
   * - ``ring``
     - ``ring``
     - Frames to other instances back to back, frames to this instance
       under the minimum spacing (refused), a frame during core reset
       (refused), and a core reset during a handshake. The last script
       access before that reset writes ``CTRL``, and the first one after it
       must read its reset value.
   * - ``roles``
     - ``roles``
     - Head, tail with rounding and saturation, and single instance, and the
       cascade latency of 4 enabled edges.
   * - ``port_rule``
     - ``port_rule``, then ``framing``
     - The first strobe in the first cycle that the sequencer's port rule
       allows. Then, after both resets, the ``framing`` case in the head
       role with one epoch: ``STATUS.framing`` cleared after an empty and
       a complete symbol; symbol 3 of 150 subcarriers cut at a subcarrier
       boundary by the empty strobe of symbol 4, with no sample after it,
       must set it; symbol 5 of 2,000 subcarriers cut by the strobe of the
       complete symbol 6 must set it again; after each write of 1 to bit 5
       it must read 0, and the ends of the complete symbol 6 and the empty
       symbol 7 must leave it 0. Symbol 8, which follows the empty symbol
       7, is checked beat for beat.
   * - ``reset_assert``
     - ``reset_assert``
     - Head role in a running symbol with frames passing. ``rst_n`` is
       asserted 50 ps after a ``clk`` edge after which ``wld_ready``,
       ``csc_out_valid`` and ``ring_out_valid`` are 1, and ``ring_rst_n``
       20 ps later, with a load beat offered. Each output must be 0 from
       the assertion of its reset, and no beat may be taken at the next
       edge. Then a read of ``ID`` is cut by a core reset after each ring
       edge from ``h`` - 1 to ``h`` + 10 (``h`` takes the header). A
       refused read must carry its data beat unchanged and a done read the
       ``ID`` value, cuts before ``h`` + 3 must be refused and cuts after
       ``h`` + 8 done.
   * - ``strobe_stall``
     - ``strobe_stall``
     - Epochs made current at strobes that are followed by stalls of 30 and
       3,000 cycles. ``wld_ready`` must be 1 in the cycle after each such
       strobe, and ``SYMBOL``, ``EPOCH``, ``EXTRAP`` and every ``ROT_l``
       are read inside the stalls. The full symbol of the first strobe is
       checked for output timing only.

``make short-symbol-bad`` builds the bench on the level's RTL, where
``+test=framing`` must pass, and on four copies of the RTL whose
sequencer has its short-symbol term broken, where it must fail at a
``STATUS`` read: the symbol-start and empty-strobe terms ANDed in place
of ORed, each term alone, and both terms without the in-symbol
condition. CI runs it at both levels.

The other framing rules of the interface specification, section 3, have
no run: ``smp_sym`` without ``seq_sym``, a strobe with a sample that lacks
``smp_sym``, ``smp_sc`` at an antenna other than 0 or missing at antenna
0, samples after a complete symbol or an empty strobe without a new
``smp_sym``, and samples after an empty strobe before the first
``smp_sym`` after reset. Apart from the cut symbols of the ``framing``
case, the bench drives the sample ports only as the specification asks,
or at random on edges with the enable low. The cut symbols run in the head
role only and without random enables.

The random gaps, enables and traffic come from ``+seed=N`` (1 when not
given). The sign-off run uses seed 1, and CI runs every run again on seeds 2
to 4 with the bench that sign-off built. Seeds 2 to 6 of the first ten runs were
also run once by hand on the RTL of commit 68d81c6, and all 50 passed.

3 Coverage and mutants
==============================================================================

The twelve runs reach the sign-off tool's bars for line and branch coverage
(90%) and for mutants (26 of 30 over all modules, 14 of 20 in control
logic). The mutants that survived a draw are given in the
table below with the reason that no port-level test reaches them. The tests
were improved for every earlier survivor that a legal stimulus could reach
(a weight load during preparation reads, a core reset inside a bank
preparation followed by a zero-weight symbol, the replay of the last ring
write after a reset, and large predictor innovations).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports shows it
   * - ``wload``: a bit of the zero fill of the unused upper weight of the
       last word (``LANES`` odd) inverted
     - The encoder codes the filled word, so the stored codeword stays
       consistent, and preparation never reads layer ``LANES``. An injected
       error on that bit is corrected and counted in the same way.
   * - ``dpred``: the step-kind term of the end of an iteration stuck
     - It changes how many cycles a move takes, not the state it leaves,
       and the predictor finishes far inside the 2,000 enabled edges that
       the parameter set is given.
   * - ``cordic``: the clear of the stage valid bits on reset or flush
       stuck at 0
     - A reset of the minimum length lasts longer than the 16-stage
       pipeline, which then empties by itself, and a flush happens only on
       a late bank swap, which legal traffic never causes.
   * - ``epoch_ctrl``: the stage-0 strobe inverted in the strobe that
       clears the mark of a commit taken in a stall right after a strobe
     - The mark is read only at the enabled edge that follows such a
       strobe, where both forms still hold it. The mutant clears it at the
       next enabled edge without a strobe instead of at that one, and the
       next strobe must come at least 2,100 enabled edges later.

4 Gated SRAM clocks
==============================================================================

The testbench sees the SRAM clock gates of Release 1.1 only through the
function. A gate that drops an access edge changes the weights or the ECC
counts, which the ``stall`` run shows on the RTL and, in sign-off
``gatesim``, on the synthesized and final netlists. A gate that passes
extra edges, or stays closed in shift mode, leaves the function as it is,
so no run can tell it apart. The own check ``sram_clock`` therefore watches
the clock pin of every SRAM in the netlist. It runs as
``make own-sram_clock`` and with the other own checks.

4.1 Own check ``sram_clock``
------------------------------------------------------------------------------

``scripts/own/sram_clock.py`` first traces the clock pin of each SRAM in the
netlist back through buffers and inverters, and fails unless it ends on an
ICG cell. It then simulates the netlist in Icarus, with the cell models of
the other own checks and the testbench's SRAM model, on the workload case
as the own check ``random_enable`` drives it, with ``seq_adv_en``
deasserted at random. While the core reset is held, ``scan_en`` is forced
to 1 for 12 cycles, and judging starts 4 cycles after it falls, before the
reset ends. A monitor on each SRAM judges every cycle at the falling edge
of ``clk`` by the rules in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Miss
   * - In ``func``, one edge at the SRAM clock pin in every cycle whose
       edge samples ``ce_in`` high
     - Access without an edge
   * - In ``func``, no edge while ``ce_in`` is low, and never two edges in
       one cycle
     - Idle edge, cycle with two edges
   * - ``ce_in`` known at every edge, and the write enable and address
       known at every access
     - Unknown chip enable, write enable or address
   * - No rise of the SRAM clock pin to X in a judged cycle
     - Clock at X
   * - In ``shift``, one edge in every cycle
     - Shift cycle without an edge
   * - The decoder's output register loads only in the cycle after a read,
       and in every such cycle
     - Load with no read before, read never loaded
   * - The word loaded is the word that the read returned, and a read of a
       written word returns that word
     - Word loaded or read wrong

The check fails on any miss. It also fails when an SRAM counts no access,
read, write, decoder load or shift cycle, when the workload reports an
error, and when the enable was never low. Its figure gives the access edges
(reads and writes), idle edges, gated idle cycles, decoder loads and shift
cycles summed over the eight SRAMs, with the seed, the share of cycles with
the enable low and the run time.

4.2 Broken inputs
------------------------------------------------------------------------------

Each broken input in the table below is a copy of the netlist or database
under test, and each check named must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Broken input
     - Made by
     - Must fail
   * - Gate enable ``enable_q`` AND NOT ``write_q``, so that writes get no
       edge
     - ``tests/own/sram_gate_break.py writes``
     - ``sram_clock``
   * - Gate enable ``enable_q`` AND the registered advance enable of the
       weight store
     - ``tests/own/sram_gate_break.py advance``
     - ``sram_clock``, ``random_enable``
   * - Gate enable tied high
     - ``tests/own/sram_gate_break.py open``
     - ``sram_clock``
   * - Output of the enable check with its first SRAM clock gate enabled
       from the ``seq_adv_en`` port
     - ``tests/own/advance_bad.sh`` (``macro_gate_port``)
     - ``advance_enable``
   * - Database with the advance enable ANDed into every SRAM clock gate
       enable
     - ``tests/own/macro_gate_advance.tcl``
     - ``advance_enable``

4.3 Mutants of the gate
------------------------------------------------------------------------------

The mutants in the table below are applied by hand to the new lines of
``rtl/sram_256x64.sv``, and each was run with the ten runs that section 2
had at the time, before ``reset_assert`` and ``strobe_stall``.
Sign-off's mutant draw sets aside a mutant that changes only a RAM's pins
while it is idle, or that shows only when a clock gate's test pin rises,
so the mutants that keep the function are left to ``sram_clock``. The
results are given in the mutant record of the SRAM clock gate.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Mutant
     - Effect
     - Must be caught by
   * - Gate enable tied to 1
     - Every edge passed, the function of Release 1.0
     - ``sram_clock``
   * - Gate enable ``access`` in place of ``enable_q``
     - Edge one cycle early, so an access without a following one is lost
     - Testbench
   * - Gate enable ``enable_q & ~write_q``
     - Writes get no edge
     - Testbench
   * - Gate enable ``~enable_q``
     - Edges in idle cycles only
     - Testbench
   * - Test enable tied to 0
     - Gate closed in shift mode, function unchanged
     - ``sram_clock``
   * - Test enable tied to 1
     - Every edge passed
     - ``sram_clock``
   * - Macro clock from ``clk``
     - No gate, the wrapper of Release 1.0
     - ``sram_clock``
   * - ``read_pending`` loaded from ``enable_q``
     - The decoder also loads after writes, which no output uses
     - ``sram_clock``
   * - Macro ``ce_in`` tied to 1
     - Function unchanged behind the gate, but every shift cycle writes
     - ``sram_clock``

5 Both levels
==============================================================================

Both levels are verified with the one testbench source
(``tb/scamander_tb.sv``) and the one model. A bench may not override
parameters, so the lane count, the top that the bench instantiates and the
case folder come from the bench defines in each level's design description.
A bench built without them must fail to build or fail at once, and never
runs three lanes in silence. The settings of each level are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Item
     - ``scamander``
     - ``scamander_l4``
   * - Design description
     - ``design.json``
     - ``designs/scamander_l4.json``
   * - Top
     - ``rtl/scamander.sv``
     - ``rtl/l4/scamander_l4.sv``, generated
   * - Lane count of bench and model (``SCAMANDER_LANES``)
     - 3
     - 4
   * - Case folder
     - ``tests/cases``, locked as in Release 1.1 but for the ``framing``
       folder
     - ``tests/cases_l4``, locked but for the ``framing`` folder
   * - ``ID`` that the bench expects
     - 0x5C13
     - 0x5C14
   * - Checked beats of the ``workload`` run
     - 9,828
     - 13,104
   * - Sign-off configuration
     - ``signoff/scamander.toml``
     - ``signoff/scamander_l4.toml``

The model reads its lane count from ``SCAMANDER_LANES`` (3 when it is not
set) when it is imported, so every script that imports it judges the same
level. ``model/gen_cases.py`` writes the set of each lane count into its own
folder and applies the generator's 4 MiB limit to each set. The three-lane
set must stay byte for byte as it is, and a set written again into a scratch
folder must equal the committed one at both levels.

The twelve runs of section 2 run at both levels with the same checks. The
four-lane cases load the layer-3 fields of the WEIGHT and PHASE beats, and
the ``roles`` and ``workload`` runs of ``scamander_l4`` check four beats per
subcarrier, a nonzero layer-3 output and ``ROT_3`` read back over the ring.
The zero fill of the upper weight of word 1, and with it the first mutant of
section 3, exists only at three lanes.

Sign-off's function group (design, bench, gatesim, coverage and mutants)
runs on both levels, and its three-lane items must come out as in
Release 1.1. A bench built with the four-lane defines against a top named
``scamander_l4`` that keeps three lanes must fail at the ``ID`` read, which
shows that the bench cannot pass a three-lane RTL as the derivative. The
generated top must be current, and ``scripts/gen_l4_top.py --check`` fails
when it is not.

The own checks run on the derivative with ``LEVEL=scamander_l4`` and take
their expectations from the level: the enable report with no unclassified
register or gate, the cascade latency with four beats in each role, the
floorplan check on the derivative's die, the scan shift through its
chains, and ``random_enable`` and ``sram_clock`` on the four-lane workload.
Their broken inputs must be caught at either level. Four broken inputs
test the level itself: the level's top at the other lane count, which
``cascade_latency`` must fail at the ``ID`` read, a netlist checked as the
other level, a model that ignores ``SCAMANDER_LANES``, and the database
checked against the other level's flow configuration. CI runs both levels,
with their flow steps side by side in their own build folders.

A level is signed off by one ``make signoff`` from a fresh clone of one
commit with ``build/`` empty. The run builds the level from its RTL, runs
the whole sign-off with its function group, then the own checks and the
hand-off views with ``make handoff-check``, and the level is signed off
only if the sign-off gives ``SIGNOFF PASS`` and the rest pass. In Release
2.2 the block was signed off by such a run at commit 55fefb2. The
derivative was built at that commit by ``make grt`` from an empty
``build/`` and then by ``make signoff`` in the same build folder, which
reran no stage up to global route, and was signed off (run record
"Release 2.2").

6 Chain of eight
==============================================================================

``make chain-sim`` simulates eight instances of the level's RTL with the
SRAM model (``tb/chain/chain_eight_tb.sv``): a head, six middles and a
tail with a shift of 3, cascaded and on one ring. Each instance has its
own samples and two epochs of its own weights, and all have the same
phases, because every predictor of a chain sees the same input. The bench
writes ``CTRL`` of every position over the ring, reads back ``ID`` and
``CTRL``, runs three empty symbols and then symbol 4 with all 3,276
subcarriers. The model's chain (``chain_symbol`` in ``model/scamander.py``)
runs the same sequence. The rules are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Miss
   * - Every beat of every position equals the model's chain bit for bit
     - Beat wrong
   * - Position ``p`` loads beat ``l`` into its output register at enabled
       edge ``e + 9 + 4p + l``
     - Beat early or late
   * - Every ring frame returns after 64 ring cycles
     - Frame late or lost

``make chain-sim-bad`` runs the unbroken chain on the same build, which
must pass, and then two broken chains, which must fail at the tail. In one
position 5 is written as a head, and in the other the phase of layer 1 in
position 5's second epoch is changed. The model's tests
(``tests/own/test_chain_model.py``) hold ``chain_symbol`` to each
instance's own symbol. CI runs ``make chain-sim chain-sim-bad`` for both
levels with Verilator.

``make chain-eight`` times a chain of eight from a level's hand-off views,
at the chain pitch and with the neighbour skew of the integration notes
(section 5.2). It fails on a negative joint slack, a missing view, a LEF
that is not one pitch wide or a joint pin that does not touch its
neighbour's. The check puts the SDC's derates on the views' arcs
(``CHAIN_DERATE=sdc``, the default). The views of Release 2.0 carry the
derates already, so they count twice, which is pessimistic for setup and
makes up for part of the views' late-only clock-to-output in hold.
``CHAIN_DERATE=none`` times the views as they are. The check's hold slacks
can be optimistic at either setting (integration notes, section 10). ``make chain-eight-bad``
must catch a late ``clk``, a late ``ring_clk``, a missing view, the other
level's pitch and a moved pin.
