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
Liberty view. The table below keeps each fault that was shown, its
severity, the fix that the specification now carries, and the testbench
run, script or sign-off check that covers it. Runs are named as in the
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
       sees the core in reset. The minimum ``rst_n`` length is 20 ns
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
