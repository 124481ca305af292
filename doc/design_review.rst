==============================================================================
Scamander-ULC design review
==============================================================================

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the block's own hazards. A second set of cases (R2-1 to R2-3) was
worked through the plan later, by reading alone. A third set (R3-1 to R3-3)
came from the plan for the power release (Release 1.1), which was reviewed
by reading it against the requirements, the architecture plan, the RTL of
the SRAM wrapper and weight store, the clock-tree scripts and the macro's
Liberty view. A fourth set (R4-1 to R4-5) came from the plan for the
four-lane derivative ``scamander_l4``, which was reviewed by reading it
against the requirements, the rest of the architecture plan, the RTL at
``LANES`` = 4, the flow and sign-off configuration, the testbench's set-up,
the case generator and the run records "Lane count from the first synthesis"
and "Release 1.1". The table below keeps each fault that was shown, its
severity, the fix that the specification now carries, and the testbench run,
script or sign-off check that covers it. Runs are named as in the
verification plan, section 2, and own checks as in ``make own-checks``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An epoch named for symbol N was activated at strobe N, but bank
       (N, 0) is prepared during the last subband of N - 1, so it used the
       old slot pair and phase while the other banks of N used the new
       ones.
     - Medium
     - The commit must be accepted before strobe N - 1. The predictor
       update runs after that strobe into a second parameter set, and
       preparation switches sets when it starts bank (N, 0).
     - Run ``epochs``: symbols N - 1 and N at full rate, every beat of
       bank (N, 0) checked against the model.
   * - DR-2
     - The SRAM drives its read data for one cycle. With the enable low
       in the cycle after a read, a frozen output register later took
       another word, so a stalled run differed from an uninterrupted one.
     - High
     - The wrapper's output register loads in the cycle after every read
       whatever the enable, and only later stages are frozen.
     - Run ``stall``: random enable with load traffic during stalls,
       output compared with the ``workload`` bits.
   * - DR-3
     - A clean read counted in a counter, so the 16-bit counters
       saturated after about 58 error-free symbols.
     - Low
     - A clean read counts in neither counter.
     - Run ``workload`` reads both counters as 0. Run ``ecc`` checks each.
   * - DR-4
     - A reset given while the enable was low left every clock gate
       closed, so the gated groups kept garbage after the release.
     - High
     - Every gate enable is ORed with the synchronized reset. Each reset's
       minimum length covers its synchronizer plus two cycles.
     - Run ``reset_core`` with the enable held low. Sign-off ``gatesim``
       from random starts.
   * - DR-5
     - Instances leaving reset one cycle apart could miss the first strobe
       and keep a symbol number one lower for good.
     - High
     - Port rule: ``seq_adv_en`` and ``seq_sym`` stay low from the
       assertion of ``rst_n`` until 4 core cycles after its release.
     - Run ``port_rule``: first strobe in the first cycle that the rule
       allows.
   * - DR-6
     - A ring frame to an instance in reset, or in the middle of a
       handshake, was lost or replayed, and a reset in mid-handshake could
       return cleared data as a good read.
     - Medium
     - The core's reset state is synchronized into the ring domain. A busy
       or reset node passes the frame with ``refused`` set. The core takes
       a request only after seeing it low since its reset ended. Frames to
       one instance are at least 12 ring cycles apart.
     - Run ``ring``: frame during core reset, core reset in mid-handshake,
       frames under the minimum spacing.
   * - DR-7
     - A second epoch loaded before the first was current overwrote the
       pending slot at one instance and not at another. A late commit made
       one instance diverge.
     - Medium
     - A committed slot is not free, and ``wld_ready`` stays low until the
       epoch is current. The update depends only on the predictor state
       and the epoch's data, so a late epoch gives the same state.
       ``STATUS.late`` flags it.
     - Run ``epochs``: second epoch while one is pending, and a late
       commit.
   * - DR-8
     - Eight SRAMs with their channels need 228 to 240 um, against a core
       of 236 um from the area formula.
     - High
     - A 12 um centre channel, and a core at least as wide as the SRAM row
       plus margins.
     - The floorplan check in CI, and the placed utilization.
   * - DR-9
     - With the cascade registers at both ends of an abutted joint inside
       the skew window, about 100 ps of hold has to be found at FF.
     - Low
     - No change of budget. Output and input hold budgets of 0 from the
       mean clock make each block meet its own side.
     - Sign-off ``slack`` at FF on the ``csc_`` and ``ring_`` ports.
   * - DR-10
     - The SRAM's 50 ps input hold at FF costs hold cells on all 592
       macro inputs, which the channels did not hold.
     - Low
     - The wrapper input registers sit in the pin channel, which keeps
       room for about 600 hold cells per half row.
     - Sign-off ``slack`` at FF on the SRAM inputs.
   * - DR-11
     - The plan gave 760 ps per stage for logic, but after the scan flop,
       uncertainty and 5% derates about 700 ps are left.
     - Low
     - The RTL targets about 700 ps per stage.
     - Placed timing at SS, in the run records.
   * - R2-1
     - A core reset of the old minimum length (3.6 ns) during a ring access
       could be missed by the ring domain. The node then kept its request
       high, the core ignored it, and every later frame to the instance
       was refused until a ring reset.
     - High
     - The node drops its request and ends the access refused when it
       sees the core in reset, unless a read's data beat has already left. The minimum ``rst_n`` length is 20 ns
       (4 ring cycles), so the ring domain always sees it.
     - Run ``ring``: core reset at its minimum length in mid-handshake,
       then a good access.
   * - R2-2
     - After reset all three slots hold random data, and the first epoch
       was extrapolated against an unwritten slot and its time stamp.
     - High
     - A count of valid epochs, cleared by reset. With none the weights
       are zero and nothing is read. With one its weights are used
       without extrapolation, and the other slot is not read.
     - Run ``epochs`` checks symbols with zero and one epoch. Sign-off
       ``gatesim`` fills the SRAMs at random.
   * - R2-3
     - Two back-to-back reads with the enable low in between: the output
       register took the second word before the frozen decode stage had
       taken the first.
     - High
     - A three-word queue behind the output register, read by the decode
       stage at enabled edges only.
     - Run ``stall``, whose random enable covers the cycle after every
       read.
   * - R3-1
     - A macro clock gate that followed the advance enable would drop the
       edge of a write granted just before the enable falls, since the
       weight-load port is never frozen, and the edge of a read issued at
       the last enabled edge. The decoder would then load the word that
       the macro still holds, and weights and ECC counts would go wrong.
     - High
     - The gate's enable is the wrapper's registered access
       (``enable_q``, the macro's own chip enable) and nothing else. The
       enable report places the gates in a class of their own (SRAM clock
       gate), which is not frozen, with this reason.
     - Own check ``sram_clock``: per SRAM, a macro clock edge in exactly
       the accessed cycles, and the decoder's load only in the cycle after
       a read. Run ``stall`` in sign-off ``gatesim`` and own check
       ``random_enable`` on the new netlist. A netlist or database whose
       gate enables include the advance enable must fail ``sram_clock``,
       ``random_enable`` and ``advance_enable``.
   * - R3-2
     - A gate in the RTL in front of the macro clock breaks the clock
       stage's hookup of the SRAM clock pins, whose root check stops the
       stage. Relaxing the check would hang the macro on its own buffer
       from the ungated net again.
     - High
     - The stage takes each macro gate's clock pin off the clock net
       before the tree is built, and afterwards feeds it from the net that
       clocks the input-register gate. The gate is sized to ICGx8DC and
       placed beside the macro's clock pin, where Release 1.0 had a buffer.
       The macro stays clocked about one gate delay ahead of its input
       registers.
     - Hold at FF on the macro input pins and setup at SS from the macro
       to the decoder register, before and after, in run record
       "Release 1.1". Sign-off ``slack``.
   * - R3-3
     - Perfect gating leaves about 28.9 mW. The access energy (2.69 pJ for
       each access) and the new gates come on top, so the SRAM clock gate
       alone leaves only about 1 mW under the 30.0 mW target.
     - Medium
     - The release figure is predicted by group from the measured accesses
       before the change. A second lever with its own estimate is
       planned, which changes every leaf buffer of the clock tree to a
       BUFx6f.
     - Prediction in run record "Power breakdown of Release 1.0" and the
       specification, section 7. Predicted and measured power by group in
       run record "Release 1.1".
   * - R4-1
     - The testbench instantiates ``scamander`` with a local ``LANES`` = 3
       and reads the three-lane cases, and a bench may not override
       parameters. Reused for ``scamander_l4`` it would run the three-lane
       RTL and pass without a fourth lane, or fail to find its top at gate
       level. Cases regenerated at four lanes would rewrite the three-lane
       set (9,828 beats and ID 0x5C13 become 13,104 and 0x5C14), and both
       sets in one folder exceed the generator's 4 MiB limit (about
       6.8 MB).
     - High
     - One bench source, whose lane count, top and case folder come from
       the bench defines of each level's design description. The model
       takes the lane count and writes each set to its own folder
       (``tests/cases`` and ``tests/cases_l4``), with the limit applied
       per set. The three-lane cases stay byte for byte.
     - Sign-off's function group on both levels, with the three-lane items
       as in Release 1.1 (passed on both levels in each level's sign-off run: bench 10 of 10 runs, gate simulation 20 of 20, coverage and mutants; the block's coverage and mutant verdicts are Release 1.1's). A bench built with the
       four-lane defines against a three-lane top must fail at the ID read
       (``tests/bench_lane_mismatch.sh``, run in CI: ``ID`` reads 0x5C13 against 0x5C14 and the run ends BENCH FAIL, while the same bench passes on the four-lane top).
   * - R4-2
     - A one-instance wrapper named ``scamander_l4`` prefixes every
       instance name after flattening. The enable check's classes are
       anchored at the top (``^u_wload\.``, ``^u_wstore\.``,
       ``^u_(csr|cdc_handshake)\.``, ``^u_epoch_ctrl\.``), so every
       register of five classes would be unclassified and the check would
       fail. The power tracer's paths and the configuration's crossing and
       retimed names would stop matching.
     - High
     - The derivative's top is generated from the three-lane top by
       ``scripts/gen_l4_top.py``, which changes only the module name and
       the ``LANES`` default, so the instance names are the block's. With
       ``--check`` the script fails when the committed top is not current.
     - Own check ``advance_enable`` on the derivative's first routed
       database with 0 unclassified registers and gates
       (10 registers, 353 endpoints, setup +119.5 ps at SS and hold +27.5 ps at FF, all 10,401 registers and 278 gates classified), and its broken inputs still caught
       (7 of 7 caught on the routed database).
   * - R4-3
     - The flow configuration, results path, floorplan check,
       supply-source script, hand-off view names and the Liberty writer
       carried the three-lane level and die. The derivative's Liberty
       would name its cell ``scamander`` while its LEF and GDS say
       ``scamander_l4``, the two Liberty libraries would collide in one
       chip library, the floorplan check would fail the derivative's die,
       and the two levels would overwrite each other's stage results in
       one build folder.
     - Medium
     - One level variable of the make flow (``LEVEL``, ``scamander`` by
       default) selects the flow configuration, die, supply sources, build
       folder, hand-off folder and the Liberty library and cell names. The
       floorplan check and the source script read the die of the level.
     - ``make handoff`` and ``make handoff-check`` for both levels
       (19 views for each level, and ``make handoff-check`` passed on both with 88 checks each). Both levels' Liberty and LEF read in one
       session with a netlist that instantiates both
       (pass, one session linked one instance of each level to its own LEF macro and Liberty cell and timed a path through each, and 4 of 4 broken pairs were caught). The three-lane views rebuilt at the head
       equal those of Release 1.1, dates aside (19 of 19 equal, the GDS and the three SPEF files but for their dates).
   * - R4-4
     - The plan said that the two blocks differ to the integrator only in
       cell name, outline and ID. A chain-end deframer built to the
       three-lane notes takes a four-lane tail's beat 3 of subcarrier s as
       beat 0 of s + 1. A loader that zeroes the fields unused at three
       lanes (weight word 1 bits 47:24, phase pair 1 bits 31:16), as the
       interface specification allows, gives layer 3 zero output. Chain
       pitch, port clock arrival, scan chain lengths, ``ROT_3`` and power
       differ too.
     - Medium
     - A table per level of every lane-dependent item, in the interface
       specification (section 11) and the integration notes (section 1.1).
       The chip reads the beat count from the low digit of ``ID``.
     - Runs ``roles`` and ``workload`` on ``scamander_l4`` check four beats
       per subcarrier and a nonzero layer-3 path, with ``ROT_3`` written
       and read back, which as a read-only register must return the
       predicted ``rot_3`` (10 of 10 runs pass at four lanes with four beats per subcarrier and 3,276 nonzero layer-3 beats in each checked symbol of ``workload``).
   * - R4-5
     - CI takes 844 to 895 s for one level. The derivative adds its
       function group and its flow to placement, about 20% larger, for
       about 1,600 to 1,800 s if the levels run one after the other.
     - Low
     - The two levels' flow steps run side by side, each in its own build
       folder.
     - A CI record from a fresh clone covering both levels, with its time
       (17 of 17 steps passed from a fresh clone of commit 0344630 with an empty HOME in 1,077 s).

For the derivative the review found no fault in the cascade at four beats
(a FIFO of six entries, the tail's last beat taken at ``e + 37`` inside its
window, and a latency of 4 enabled edges), the SRAM word map (210 of 256
words at both lane counts), bank readiness (59 of 64 enabled edges),
predictor timing, the ring register map, reset, stalls and scan. Nor did it
find one in the outline estimate, the pins per edge, the 316 ps cascade
port budget, the advance enable's copies and slack, the power estimate or
the cell ceiling. It did not read ``dpred``, ``cordic``, ``ring_node``,
``cdc_handshake``, the SRAM wrapper, the clock, grid, scan and repair
scripts or the shift SDC in detail.

The changes of Release 2.0 were not reviewed as a plan. They came from the
derivative's first full pass and the runs that followed it. The rows below
(C-1 to C-7) keep each fault that those runs showed, the fix that the flow
or the documents now carry, its status and where it is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Recorded in
   * - C-1
     - The tree builder balances the branch means with chains of delay
       buffers. In the derivative's first full pass the head role register,
       behind six delay buffers ahead of the ungated tree, was clocked 77 ps
       after the cascade adder that it feeds (SS, derated), and setup at SS
       missed by 16.6 ps on 6 endpoints. Each lane's ``stage4_first``,
       behind one buffer, was clocked 51 ps after the accumulators.
     - High
     - The clock stage takes each delay chain's last buffers off, one at a
       time, until the latest register behind it is clocked no later than
       the gated registers' mean at SS on the placement estimate.
     - On the first pass's placement 23 of 35 buffers were taken off and
       the total negative setup slack before repair went from -14,406 to
       -8,642 ps. Setup at SS in the release runs: +31.2 ps
       (``scamander``), +16.1 ps (``scamander_l4``).
     - Specification, section 6. Run record
       "Release 2.0".
   * - C-2
     - A ``ring_clk`` leaf of 16 registers, a reset synchronizer 36 um away
       and a dummy load, driven by a BUFx6f, gave 75.5 ps of clock pin slew
       at SS on the placement estimate and 61.9 ps at TT once routed, over
       the 60 ps limit on 11 pins.
     - Medium
     - A leaf whose clock pins see more than 50 ps at SS on the placement
       estimate gets its BUFx12 back. Routed TT slew was 0.48 to 1.04 times
       that estimate.
     - Clock pin slew at TT in the release runs: 34.3 ps and
       53.2 ps, with 6 and 10
       leaves given BUFx12.
     - Specification, section 6. Run record
       "Release 2.0".
   * - C-3
     - The repair stage's rerouting round dropped the wires of all 558
       clock nets and rerouted them over the whole die in 3,058 s. Its
       repair, judged on estimates, took setup from -8.5 to -16.6 ps once
       extracted.
     - Medium
     - The clock nets keep their wires and drop only their non-default
       rule for the round. The database before the round is kept unless
       the round gains setup slack and leaves hold at or above the lower
       of its starting slack and 5 ps.
     - A test on the first pass's database took 2,030 s at 4 threads and
       routed clean in 4 passes. Repair stage in the release runs:
       had nothing to repair and kept the routed database (``scamander``), repaired the routed block's 33 slew misses, one by two flavor swaps in place and the rest in one rerouting round of 10 cells and 22 nets, and kept setup at +16.1 ps
       (``scamander_l4``).
     - Specification, section 6. Run record
       "Release 2.0".
   * - C-4
     - The plan's lanes side by side, each under its own bank, were not
       reached, because this OpenROAD's placers ignore plain region fences.
       Fences held as power domains placed each lane beside its bank and
       measured better at global route, but leave four empty power domains
       in every later database, which this OpenROAD cannot delete.
     - Low
     - No fences. Release 2.0 keeps the placer's arrangement at both
       levels, and the lanes' clock skew is left to the clock stage (C-1).
     - Closed by decision. The fenced arrangement was not routed or
       signed off.
     - Microarchitecture, section 6. Run record "Lanes under their banks".
   * - C-5
     - The Liberty views left out the SDC's derates, which the tool's model
       writer drops, and the wire from each output driver to its port.
       At SS the views of Release 1.1 had setup arcs up to 25.2 ps and
       clock-to-output up to 68.5 ps below flat timing.
     - Medium
     - Every value of a view is taken from flat timing with the derates,
       and ``make handoff-check`` holds each value to flat timing within
       2% or 3 ps. The views keep late clock-to-output only, so chip-level
       hold on the outputs cannot be taken from them.
     - Worst deviation from flat timing on the rebuilt views of Release 1.1
       and the first pass: +0.58 ps and +0.45 ps. In the release runs:
       0.80 ps and 0.40 ps.
     - Integration notes, section 10. Run record "Derated Liberty views".
   * - C-6
     - No chain of eight was timed or simulated at either level. The
       joints rested on each instance's port checks, and the chain latency
       was derived.
     - Low
     - ``make chain-eight`` times a chain from the hand-off views at the
       neighbour skew of the integration notes, and ``make chain-sim``
       simulates one on RTL against the model's chain, each with its
       broken inputs.
     - Joint slacks positive at both levels on the views of Release 1.1
       and the first pass (least +18.4 ps, hold at the derivative's
       cascade joint), tail beats equal to the model at both levels, 5 of
       5 and 2 of 2 broken inputs caught. Hold from the views is
       optimistic (C-5). Not timed on the views of Release 2.0.
     - Verification plan, section 6. Integration notes, sections 5.2 and
       8. Run record "Chain of eight".
   * - C-7
     - The derivative failed sign-off in its first full pass, and the
       changes of C-1 to C-3 are in the flow of both levels, so the block's
       next build is no longer the database of Release 1.1.
     - High
     - Both levels are signed off together as Release 2.0, each with one
       ``make signoff`` from a fresh clone.
     - SIGNOFF PASS scamander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (``scamander``), SIGNOFF PASS scamander_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       (``scamander_l4``).
     - Specification, section 8.5. Run record "Release 2.0".
