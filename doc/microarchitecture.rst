==============================================================================
Scamander-ULC microarchitecture
==============================================================================

This document gives the module partition, the pipeline timing and the
signals between the modules of the RTL in ``rtl/``. The ports and the
arithmetic are specified in the interface specification, which this
document does not repeat.

1 Conventions
==============================================================================

Every module has ``clk`` and ``reset`` (active high, synchronous, from the
core's ``reset_sync``). The registered advance enable is ``advance``, and
each unit gets its own copy from ``seq_ctrl``. A datapath register loads only
when ``advance`` is 1. Datapath register groups are clocked through a
``clock_gate`` whose enable is ``(advance & group_enable) | reset`` and whose
test enable is ``test_enable`` (the ``scan_en`` port), so that a reset given
while the enable is low still reaches them. The clock gate of each SRAM
(``u_macro_gate`` in ``sram_256x64``) is the exception. Its enable is the
SRAM's registered chip enable alone, with no ``advance`` term
(section 3.4). Registers have synchronous resets, because the kit's scan
flops have no reset pin. Only the two flops of each ``reset_sync`` keep
an asynchronous set, and they are the only flops off the scan chains. The
ports ``wld_ready``, ``csc_out_valid``, ``ring_out_valid`` and
``ring_out_sof`` are each their register ANDed with the inverted
synchronized reset of their clock, which the synchronizer sets at the
assertion of the reset, so the ports are 0 from the assertion although
their registers take the reset only at the next edge. The SRAMs, clock
gates and synchronizers are instantiated only through ``sram_256x64``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Stage numbers count enabled edges. Stage 0 is the enabled edge ``e`` at which
the port registers take a sample. "Loaded at stage ``k``" means loaded at
enabled edge ``e + k``.

2 Modules
==============================================================================

The modules are listed below with their function.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``scamander``
     - Top: instances, advance copies, reset synchronizers
   * - ``scamander_l4``
     - Top of the four-lane derivative, generated from ``scamander`` by
       ``scripts/gen_l4_top.py`` with the module name and the ``LANES``
       default changed
   * - ``seq_ctrl``
     - Advance-enable port register and its copies, sample and strobe port
       registers, framing, antenna, subcarrier and subband counters, bank
       swap, symbol number
   * - ``wload``
     - Beat decoding, two-entry write buffer, ECC encoder and error
       injection, phase staging, commit capture, ``wld_ready``
   * - ``ecc_enc``, ``ecc_dec``
     - Extended Hamming encoder, and the decoder that is split around the
       SRAM wrapper's output register
   * - ``wstore``
     - Eight ``sram_256x64`` wrappers with their decoders, read and write
       arbitration, read-word queue, error counters and last failing address
   * - ``sram_256x64``
     - Input register, clock gate of the macro, ``fakeram_256x64`` macro,
       and an output register that holds the data with its syndrome and
       parity, followed by the correction
   * - ``epoch_ctrl``
     - Slot rotation, pending epoch, late commits, update scheduling, the
       two parameter sets and the extrapolation factor divider
   * - ``dpred``
     - Per-layer RLS update and phase-advance prediction, sequential, with
       one shared adder and shift-add multiplier and divider
   * - ``wprep``
     - Read sequencing, extrapolation (4 stages: difference, product in two
       halves of ``f``, sum, saturation), shadow-bank write
   * - ``cordic``
     - Quadrant turn, 12 iterations of one stage each, and gain correction
       in three stages (16 stages)
   * - ``wbank``
     - Shadow and active banks, swap through clock gates
   * - ``lane``
     - Sample copy, weight select, complex multiply-accumulate
   * - ``cascade``
     - Local-sum FIFO, cascade input register, saturating add, tail
       rounding, output register
   * - ``ring_node``
     - Ring port registers, 8-cycle delay line, hop decoding, access
       request
   * - ``cdc_handshake``
     - Request, acknowledge and core-reset synchronizers and the core-side
       handshake
   * - ``csr``
     - Control and status registers

3 Pipeline
==============================================================================

3.1 Sample path
------------------------------------------------------------------------------

The table below gives the stage at which each register of the sample path
is loaded, for a sample taken at enabled edge ``e``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Module
   * - 0
     - Port registers of ``smp_*`` and ``seq_sym``
     - ``seq_ctrl``
   * - 1
     - Sample copy per lane; control (valid, antenna, last)
     - ``lane``, ``seq_ctrl``
   * - 1
     - Active bank takes the shadow bank at the first sample of a subband
     - ``wbank``
   * - 2
     - Weight select by antenna, sample delayed
     - ``lane``
   * - 3
     - Partial products and compression
     - ``lane``
   * - 4
     - Final add of the four real products
     - ``lane``
   * - 5
     - Complex combine and accumulate
     - ``lane``
   * - 6
     - Local-sum FIFO write (antenna 7 only)
     - ``cascade``
   * - 7 + l
     - Head: add stage takes beat l
     - ``cascade``
   * - 9 + l
     - Head: output register, beat l
     - ``cascade``

The combinational outputs of ``seq_ctrl`` that other units act on at stage 1
(``bank_swap``, ``symbol_strobe``) are decoded from the stage-0 port
registers and are meaningful only while ``advance`` is 1.

3.2 Cascade path
------------------------------------------------------------------------------

A beat taken into the cascade input register at enabled edge ``x`` is added
at ``x + 1``, rounded or passed at ``x + 2`` and loaded into the output
register at ``x + 3``.

3.3 Read path
------------------------------------------------------------------------------

A read issued by ``wprep`` at enabled edge ``r`` is loaded into the wrapper's
input register at ``r``, read by the macro at the next clock edge, which its
clock gate passes (section 3.4), and loaded into the output register at the
edge after that, whatever the enable. The syndrome and the overall parity
are formed between the macro and the output register, and the correction
after it, so that neither half exceeds a stage. The corrected word is at
the head of the queue by the cycle before enabled edge ``r + 3``, and
``wprep`` takes it at ``r + 3``.

A bank of 8 x ``LANES`` weights leaves the CORDIC 59 enabled edges after
preparation starts, inside the 64 that the interface specification allows.
Preparation runs 32 steps at both lane counts (8 antennas, 2 words and 2
weights in each) and writes only the weights of layers below ``LANES``,
so the bank is ready at the same edge in ``scamander`` and
``scamander_l4``. The predictors of all layers run in parallel, which
keeps the time to the next parameter set the same at both levels.
The parameter set of the next symbol is ready about 490 enabled edges after
the strobe, against 2,000 allowed.

3.4 SRAM clock gate
------------------------------------------------------------------------------

Each SRAM's clock pin draws its energy on every edge, accessed or not, and
in Release 1.0 the eight clock pins were the largest group of the block's
power on the workload (run record "Power breakdown of Release 1.0"). The
wrapper therefore clocks the macro through ``u_macro_gate``, a
``clock_gate`` whose enable is ``enable_q`` and whose test enable is
``test_enable``. The table below gives the wrapper's registers and the
macro edge for an access (read or write) whose request ``access`` is high
in the cycle before edge ``a``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Wrapper
     - Macro
   * - ``a``
     - ``enable_q`` loads 1, and ``write_q``, ``address_q`` and
       ``write_data_q`` load through ``u_input_gate``
     - No edge unless an access was in the input register before ``a``
   * - ``a + 1``
     - ``read_pending`` loads 1 for a read
     - Edge passed, the macro samples ``ce_in`` = 1 and reads or writes
   * - ``a + 2``
     - The output register loads ``rd_out`` for a read
     - No edge unless another access was issued at ``a + 1``

The gate's latch takes ``enable_q`` in the low phase after ``a``, so it
passes exactly the edge at which the macro samples the chip enable. Between
accesses the macro sees no edge and holds ``rd_out``. The output register
loads only in the cycle after a read (``read_pending``), so a held word is
never taken again.

Once ``enable_q`` is loaded, ``advance`` has no part in the macro edge that
follows. A write is granted whenever its SRAM is not read, because the
weight-load port is never frozen, and a read issued at the last enabled
edge is taken by the macro at the next edge whatever the enable. A gate
enable that included ``advance`` would drop both edges. ``enable_q`` resets
to 0, so the gate is closed after reset, and ``test_enable`` opens it in
shift mode. The enable report counts the eight gates in a class of their
own (SRAM clock gate), which is not frozen, and fails a gate whose enable
differs from its SRAM's chip enable or is reached from ``seq_adv_en``.

4 Signals between modules
==============================================================================

The main signals between the modules are given below. Widths follow the
interface specification, and ``LANES`` is a parameter of every module that
needs it.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``advance``
     - ``seq_ctrl``
     - all core units
     - Registered ``seq_adv_en``, one copy per unit
   * - ``sample_data``
     - ``seq_ctrl``
     - ``lane``
     - Stage-0 sample
   * - ``sample_valid``, ``sample_antenna``, ``sample_last``
     - ``seq_ctrl``
     - ``lane``
     - Stage-1 control of the sample
   * - ``bank_swap``
     - ``seq_ctrl``
     - ``wbank``, ``wprep``
     - First sample of a subband at stage 0
   * - ``symbol_empty``
     - ``seq_ctrl``
     - ``wprep``
     - The strobe came without a sample, so the next bank is prepared once
       the next parameter set is ready
   * - ``symbol_strobe``, ``symbol_number``
     - ``seq_ctrl``
     - ``epoch_ctrl``
     - Strobe at stage 0, and the symbol number after it. ``epoch_ctrl``
       also takes ``seq_sym`` from the port, so that a due epoch becomes
       current at the edge that takes the strobe, while the sequence for
       the next symbol and ``current_set`` follow ``symbol_strobe`` at the
       next enabled edge
   * - ``commit_valid``, ``commit_time``, ``commit_symbol``, ``commit_phase``
     - ``wload``
     - ``epoch_ctrl``
     - Accepted COMMIT beat with the staged phases (not frozen)
   * - ``epoch_pending``, ``epoch_activate``, ``free_slot``
     - ``epoch_ctrl``
     - ``wload``
     - Ready is low while pending and rises after the edge that makes the
       epoch current. WEIGHT beats write the free slot
   * - ``update_start``, ``update_time``, ``update_phase``, ``predict_start``,
       ``predict_symbol``, ``predictor_busy``, ``rotation``
     - ``epoch_ctrl``, ``dpred``
     - ``dpred``, ``epoch_ctrl``
     - Predictor commands and results
   * - ``read_valid``, ``read_sram``, ``read_address``
     - ``wprep``
     - ``wstore``
     - Read request, taken at an enabled edge
   * - ``word_valid``, ``word_data``, ``word_take``
     - ``wstore``, ``wprep``
     - ``wprep``, ``wstore``
     - Decoded read word at the queue head, and its removal
   * - ``write_valid``, ``write_sram``, ``write_address``, ``write_data``,
       ``write_grant``
     - ``wload``, ``wstore``
     - ``wstore``, ``wload``
     - Encoded write; the grant is low while a read takes that SRAM
   * - ``shadow_write``, ``shadow_antenna``, ``shadow_layer``,
       ``shadow_weight``
     - ``wprep``
     - ``wbank``
     - One prepared weight per enabled edge
   * - ``active_weights``
     - ``wbank``
     - ``lane``
     - The eight weights of the lane's layer
   * - ``local_sum``, ``local_valid``
     - ``lane``
     - ``cascade``
     - Accumulated sum after antenna 7
   * - ``access_*``
     - ``cdc_handshake``, ``csr``
     - ``csr``, ``cdc_handshake``
     - One-cycle register access in the core domain

5 Lane count
==============================================================================

``LANES`` is 3 in ``scamander`` and 4 in ``scamander_l4``. The top passes it
to the units that it sizes, which are given in the table below. All other
units, the SRAM wrappers and the ring are the same at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Module
     - Item
     - ``LANES`` = 3
     - ``LANES`` = 4
   * - ``seq_ctrl``
     - Parallel registers of ``seq_adv_en`` (its own, and a copy for each
       of five units and each lane)
     - 9
     - 10
   * - ``wload``
     - Staged phases of 16 bits
     - 3
     - 4
   * - ``wload``
     - Zero fill of the upper weight of word 1
     - Present
     - None
   * - ``epoch_ctrl``
     - ``dpred`` instances (``u_dpred[l]``)
     - 3
     - 4
   * - ``epoch_ctrl``
     - Rotation bits in the two parameter sets
     - 2 x 48
     - 2 x 64
   * - ``wprep``
     - Weights written per bank, of 32 steps
     - 24
     - 32
   * - ``wbank``
     - Shadow and active banks
     - 2 x 576 bits
     - 2 x 768 bits
   * - ``lane``
     - Instances (``u_lane[l]``)
     - 3
     - 4
   * - ``cascade``
     - Local-sum FIFO, 6 subcarriers of ``LANES`` beats of 64 bits, one
       clock gate per beat
     - 1,152 flops, 18 gates
     - 1,536 flops, 24 gates
   * - ``cascade``
     - Beats per subcarrier
     - 3
     - 4
   * - ``csr``
     - ``ROT_l`` registers, and the low digit of ``ID``
     - 3
     - 4

The SRAM word map has 2 words per subband, antenna and epoch at both lane
counts, so the addresses, the 210 words in use and the read schedule of
preparation are the same. The cascade's beat counter and FIFO index widths
(2 and 5 bits) also hold at both.

6 Floorplan
==============================================================================

The floorplan fixes the outline, the SRAM row along the north edge and the
pins (specification, sections 4 and 8.2). Below the row the units are left
to the timing-driven placer at both levels, with no fence or region. The
placer does not put each lane under its own bank of ``wbank``. In the
derivative's first full pass lane 3 lies above lane 2, and the four banks
sit together south of the centre, in the pattern of the block (run record
"Four-lane first full pass", section 2).

The architecture plan (Scamander-ULC architecture, section 10) puts the
four lanes of ``scamander_l4`` side by side west to east, each under its
own bank. A trial held each lane with its bank in a fence of its own
during global placement, and was measured at global route against the
unfenced first full pass (run record "Lanes under their banks"). The
results are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - First full pass, no fences
     - Lanes fenced
   * - Failing lane endpoints at SS
     - 15
     - 3
   * - Worst setup slack of the block at SS
     - -24.6 ps
     - -25.7 ps
   * - Total negative setup slack of the block at SS
     - -333.2 ps
     - -109.8 ps
   * - Bank-to-lane wire
     - 7,701 um
     - 5,645 um (-27%)
   * - Sample broadcast wire
     - 4,567 um
     - 5,533 um (+21%)
   * - Router's total wire
     - 479,605 um
     - 490,352 um (+2.2%)

The fences are not used, and Release 2.0 keeps the placer's arrangement at
both levels, for two reasons:

* The global placer of this OpenROAD honours a fence only as the group of
  a power domain, and it can neither delete a power domain nor clear its
  group. Four empty power domains would therefore stay in every later
  database of the derivative, and no sign-off check, hand-off view writer
  or DEF reader has been run on such a database.
* A lane's worst path is its accumulate stage, from ``stage4_first`` to
  the accumulators. The clock skew between the lane's control and
  accumulate clock gates costs it 40 to 81 ps at global route. The
  bank-to-lane and sample paths keep more than 500 ps in either
  arrangement, so their wires decide no slack. The skew is set by the
  clock tree, which now shortens the delay chains that add to it
  (specification, section 6).

Each arrangement was placed once, so the spread between placements of the
same arrangement is not known.
