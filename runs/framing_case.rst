==============================================================================
Framing case
==============================================================================

No run of the testbench cut a symbol short, so a fault in the sequencer's
short-symbol term was not seen at the ports. The term in
``rtl/seq_ctrl.sv`` sets ``STATUS.framing`` when a symbol starts before the
3,276th subcarrier of the one before (interface specification, section 3)::

    assign symbol_short = (symbol_start | empty_start) & in_symbol;

With the OR made an AND, the term is constant 0, and every run still
passed at both levels. A SYMBOL command of the script waits for the last
sample of the symbol before it, and the model never set the framing bit,
so no case could ask for it. Commit 0b274f4 adds a script command that
cuts a symbol, the rule to the model, and the ``framing`` case at both lane
counts. The RTL is unchanged.

1 Changes
==============================================================================

SHORT_SYMBOL (0x0A) sends the samples of the first N subcarriers and waits
for the last of them. The next command must be a SYMBOL, and without random
enables its strobe must come at the enabled edge after the last sample,
which the bench asserts. From the short symbol's strobe to the strobe of
the symbol that follows the next empty symbol after the cut, output beats
that belong to no earlier symbol are counted as undefined. The model sets
the framing bit at the cutting strobe and refuses a checked symbol inside
that window.

The ``framing`` case starts with both resets and runs in the head role with
one epoch. The table below gives its symbols.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Symbol
     - Samples
     - ``STATUS`` read after it, masked to bits 6:0
   * - 1, 2
     - Empty, then complete (not checked); bit 5 written 1
     - 0x0000
   * - 3, 4
     - 150 subcarriers, cut by the empty strobe of symbol 4 with no sample
       after it
     - 0x0020, and 0x0000 after a write of bit 5
   * - 5, 6
     - 2,000 subcarriers, cut by the strobe of the complete symbol 6
     - 0x0020, then bit 5 written 1
   * - 7, 8
     - Empty, then complete and checked beat for beat
     - 0x0000

The sign-off tool allows twelve bench runs, which the bench has, so the
``port_rule`` run goes on with the ``framing`` case after its own ``END``.
``+test=framing`` runs the case alone.

2 Runs on the RTL
==============================================================================

With Verilator 5.046, ``+test=framing`` and ``+test=port_rule`` pass at
both levels. With the AND in place of the OR, both fail at both levels, at
the read after the empty strobe and at the read after the cutting
complete strobe::

    ERROR at 29497.284 ns: frame 0002: status 0001, data 0000 (mask 007f, expected 0020)
    ERROR at 67962.284 ns: frame 0002: status 0001, data 0000 (mask 007f, expected 0020)
    BENCH FAIL

``make short-symbol-bad`` runs ``+test=framing`` on the RTL and on four
broken copies of the line, and the table below gives the first failing read
of each. The results are the same at both levels.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Line
     - ``+test=framing``
   * - ``(symbol_start & empty_start) & in_symbol``
     - fails at 29,497 ns (after symbol 4) and 67,962 ns (after symbol 6)
   * - ``symbol_start & in_symbol``
     - fails at 29,497 ns (after symbol 4)
   * - ``empty_start & in_symbol``
     - fails at 67,962 ns (after symbol 6)
   * - ``symbol_start | empty_start``
     - fails at 93,732 ns (after symbol 8, reads 0x0020)
   * - As committed
     - passes, 2 short symbols, 16,278 undefined beats at 3 lanes and 21,704
       at 4

All twelve runs passed at both levels on seeds 1 and 2. Two scripts edited
by hand made the bench fail with its new messages: a WAIT between
SHORT_SYMBOL and SYMBOL ("a short symbol needs a SYMBOL command next", and
the cut 6 enabled edges after the last sample), and the complete symbol 6
marked as checked ("a checked symbol in the undefined output window").

Sign-off's function group (``--only lock,design,bench,coverage,mutants``)
gave ``SIGNOFF PARTIAL`` with its 5 checks passed at both levels. The
figures are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scamander``
     - ``scamander_l4``
   * - Lines covered
     - 99.7%
     - 99.7%
   * - Branches covered
     - 99.2%
     - 99.0%
   * - Mutants caught, all
     - 28 of 30
     - 30 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20

The lines that stay uncovered include the clear of the sequencer's
``locked`` flag on a sample without ``smp_sc`` where one was due, one of
the framing rules that no run reaches.

3 Sign-off of the block
==============================================================================

The release runs of commit 55fefb2 ran the bench without the ``framing``
case. The block was built again in a fresh clone of commit eb01fd7, whose
RTL, constraints and flow are those of 55fefb2, with ``build/`` a link to
an empty folder under /var/cache, by ``make final FLOW_THREADS=10`` (88
minutes, detailed route 52 minutes). The clone was then moved to commit
0b274f4, and ``make signoff FLOW_THREADS=6`` in the same build folder
reran no stage, since their inputs' content had not changed, and ran the
sign-off, the own checks and the hand-off views beside the derivative's
detailed route (``runs/signoff_framing_scamander.txt``)::

    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scamander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures line of the run is the same as that of the Release 2.2 run,
whose flow ran at 12 threads (setup +14.302 ps at SS, hold +13.053 ps at FF, cell area 8,666.6 um2,
wire length 303,260 um, power 28.054 mW), and ``record`` compared them
with ``runs/signoff.csv``. The two databases themselves were not
compared. In ``gatesim`` the ``port_rule`` run printed
``test port_rule, case port_rule then framing`` and passed on the
synthesized and the final netlist from each of the four starts, with 2
short symbols and 16,278 undefined beats in each. The nine own checks
passed (``own-checks: 9 passed, 0 failed``), and so did ``make
handoff-check`` (worst Liberty difference -0.42 ps).

CI passed all 21 steps from a fresh clone of commit 0b274f4 with an empty
HOME in 2,098 s, with ``CI_THREADS=4`` beside the derivative's detailed
route and the block's own checks.
