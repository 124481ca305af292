==============================================================================
Scamander-ULC interface specification
==============================================================================

Scamander-ULC combines the frequency-domain samples of eight antennas into
``LANES`` uplink layers and adds the result to the partial sums of its
upstream neighbour in a cascade of eight instances. This document specifies
everything that can be seen at the ports and in the registers. It is the
reference for the testbench and for the Python model
(``model/scamander.py``). It serves two levels of one RTL. ``LANES`` is 3
in the block ``scamander`` and 4 in the four-lane derivative
``scamander_l4``, whose ports and formats are the same. Where a formula depends on the lane count, ``P`` is ``ceil(LANES / 2)``,
the number of SRAM words per subband, antenna and epoch, which is 2 at both
levels. The items that differ between the levels are collected in section 11.

All arithmetic is two's complement. ``floor(x / 2**n)`` is an arithmetic
right shift. ``sat(x, n)`` clamps ``x`` to the range of an ``n``-bit signed
number, and ``usat(x, n)`` to ``[0, 2**n - 1]``.

1 Ports
==============================================================================

The ports are grouped by interface below. Every output is driven from a
register, except ``scan_out`` and the four outputs that a reset forces to
0: ``wld_ready``, ``csc_out_valid``, ``ring_out_valid`` and
``ring_out_sof`` are each a register ANDed with the inverted output of
their clock's reset synchronizer, a register as well (section 2.1).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1105.92 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - Register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - 17
     - 
     - Scan chain inputs (16 on ``clk``, bit 16 on ``ring_clk``)
   * - ``scan_out[16:0]``
     - out
     - 17
     - 
     - Scan chain outputs
   * - ``smp_data[31:0]``
     - in
     - 32
     - ``clk``
     - Antenna sample, I in 31:16, Q in 15:0
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - Sample valid
   * - ``smp_sym``
     - in
     - 1
     - ``clk``
     - First sample of a symbol
   * - ``smp_sc``
     - in
     - 1
     - ``clk``
     - First sample (antenna 0) of a subcarrier
   * - ``seq_adv_en``
     - in
     - 1
     - ``clk``
     - Advance enable
   * - ``seq_sym``
     - in
     - 1
     - ``clk``
     - Symbol strobe
   * - ``wld_data[63:0]``
     - in
     - 64
     - ``clk``
     - Weight-load beat
   * - ``wld_valid``
     - in
     - 1
     - ``clk``
     - Weight-load beat valid
   * - ``wld_ready``
     - out
     - 1
     - ``clk``
     - Weight-load ready
   * - ``csc_in_data[63:0]``
     - in
     - 64
     - ``clk``
     - Upstream partial sum, I in 63:32, Q in 31:0
   * - ``csc_in_valid``
     - in
     - 1
     - ``clk``
     - Upstream partial sum valid
   * - ``csc_out_data[63:0]``
     - out
     - 64
     - ``clk``
     - Partial sum to downstream, same format
   * - ``csc_out_valid``
     - out
     - 1
     - ``clk``
     - Partial sum valid
   * - ``ring_in_data[15:0]``
     - in
     - 16
     - ``ring_clk``
     - Ring beat from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring beat valid
   * - ``ring_in_sof``
     - in
     - 1
     - ``ring_clk``
     - First beat of a ring frame
   * - ``ring_out_data[15:0]``
     - out
     - 16
     - ``ring_clk``
     - Ring beat to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring beat valid
   * - ``ring_out_sof``
     - out
     - 1
     - ``ring_clk``
     - First beat of a ring frame

Every input is sampled on the rising edge of its clock. The cascade and ring
outputs have the bit order of their inputs, so that instances abut.

2 Clocks, resets and the advance enable
==============================================================================

2.1 Resets
------------------------------------------------------------------------------

Each reset is asserted asynchronously and released synchronously to its own
clock through a two-flop synchronizer. The table below gives the minimum
length of each reset. Both are set by the ring clock, because the ring domain
must see a core reset to end an access in flight.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 20 ns (4 ``ring_clk`` cycles)
     - Two-flop synchronizer plus two core cycles, and seen by the ring node
   * - ``ring_rst_n``
     - 20 ns (4 ``ring_clk`` cycles)
     - Two-flop synchronizer plus two ring cycles

A core reset (``rst_n`` alone) returns every core register to its reset
value: the banks hold zero weights, no epoch is current or pending, the
predictor state is zero, the symbol number is 0, the cascade FIFO is empty,
the counters, status bits and staged phases are zero and ``CTRL`` returns to
its reset value. SRAM contents are kept but are no longer read, because no epoch is
valid. ``wld_ready`` and ``csc_out_valid`` are 0 from the assertion of
``rst_n``, before any further ``clk`` edge, until the core leaves reset.
While the core is in reset, samples, strobes and cascade beats are ignored,
and the ring node refuses every frame addressed to this instance. A ring
access that is in the handshake when the ring node sees the core in reset
ends refused, unless it is a read whose data beat has already left (section
9.2 gives when the node sees a core reset). ``wld_ready`` rises
at the latest at the fourth ``clk`` edge after the release of ``rst_n``.

A ring reset (``ring_rst_n`` alone) clears the ring node: frames inside the
node are lost, ``ring_out_valid`` and ``ring_out_sof`` are 0 from the
assertion of ``ring_rst_n``, before any further ``ring_clk`` edge, and a
pending access request is withdrawn. A register access that the core had already performed stays
performed. The core datapath is not affected.

The sequencer holds ``seq_adv_en`` and ``seq_sym`` low from the assertion of
``rst_n`` until at least 4 core cycles after its release. Every instance then
leaves reset before the first strobe, and all symbol numbers agree. If the
rule is broken, an instance that is still in reset ignores the strobe and
its symbol number stays one lower than its neighbours'.

2.2 Advance enable
------------------------------------------------------------------------------

``seq_adv_en`` is registered at the port. A rising edge of ``clk`` is an
*enabled edge* when ``seq_adv_en`` was 1 at the previous edge. At an enabled
edge every datapath register may change, and the sample ports (``smp_*``),
``seq_sym`` and the cascade input (``csc_in_*``) are taken. At any other
edge no datapath register, SRAM read, counter or FIFO changes, and the inputs
of those ports are ignored. Latencies in this document are counted in enabled
edges. A run with the enable deasserted at random therefore gives the same
cascade output beats, in the same order and with the same bits, as an
uninterrupted run.

The weight-load port, the SRAM writes, the ECC counters and the register
ring are not frozen.

3 Sample interface and symbol time
==============================================================================

A subcarrier is eight samples, antenna 0 to 7 in order, at consecutive or
non-consecutive enabled edges with ``smp_valid`` = 1. ``smp_sc`` marks
antenna 0. A symbol is 3,276 subcarriers (273 PRB of 12), and ``smp_sym``
marks antenna 0 of its subcarrier 0. ``seq_sym`` is the symbol strobe and is
given at the same edge as ``smp_sym``. Samples taken before the first
``smp_sym`` after reset are ignored.

The subcarriers of a symbol fall into 35 subbands. Subband ``j`` is
subcarriers ``96 j`` to ``96 j + 95`` for ``j`` < 34, and subband 34 is the
last 12 subcarriers.

The symbol number ``n`` is 16 bits. It is 0 after reset and increments at
every ``seq_sym``, so the first symbol after reset is symbol 1.

A symbol may also carry no samples. ``seq_sym`` alone, with ``smp_valid``
low at that edge, starts an empty symbol, which advances the symbol number
like any other. Bank ``(m, 0)`` of the symbol after an empty one is
prepared once that symbol's parameter set is ready, so the strobe that ends
an empty symbol must come at least 2,100 enabled edges after the strobe that
started it. A symbol with samples carries all 3,276 subcarriers, and the
next strobe may follow its last sample at the next enabled edge.

``STATUS.framing`` is set when ``smp_sym`` comes without ``seq_sym``, when
``seq_sym`` comes with a sample that lacks ``smp_sym``, when ``smp_sc``
comes with an antenna other than 0 or is missing at antenna 0, or when a
symbol starts before 3,276 subcarriers. The accumulation of the subcarrier
then restarts at the new ``smp_sc``. After a framing error the cascade
output is undefined until the symbol that follows the next empty symbol.
Samples that follow a complete symbol or an empty strobe without a new
``smp_sym`` are dropped and also set ``STATUS.framing``. Samples that follow
an empty strobe before the first ``smp_sym`` after reset are ignored and
set no status bit.

4 Weight load
==============================================================================

4.1 Handshake and beats
------------------------------------------------------------------------------

A beat is transferred at a rising edge of ``clk`` where ``wld_valid`` and
``wld_ready`` are both 1. The sender keeps ``wld_data`` and ``wld_valid``
until the transfer. The beat type is ``wld_data[63:60]``, as given in the
table below. Beats of any other type are dropped and set
``STATUS.bad_beat``.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 1
     - WEIGHT
     - ``[58:56]`` antenna, ``[55:50]`` subband (0 to 34), ``[49:48]`` word
       ``p`` (0 to ``P`` - 1), ``[47:0]`` two weights
   * - 2
     - PHASE
     - ``[49:48]`` pair ``p``, ``[15:0]`` phase of layer ``2p``,
       ``[31:16]`` phase of layer ``2p + 1``
   * - 3
     - COMMIT
     - ``[47:32]`` sounding time stamp ``t``, ``[15:0]`` activation symbol ``N``

A weight is 12-bit I and 12-bit Q (``Q1.11``, value = integer / 2048). In a
WEIGHT beat, layer ``2p`` is in bits 23:0 (I in 23:12, Q in 11:0) and layer
``2p + 1`` in bits 47:24 (I in 47:36, Q in 35:24). A WEIGHT beat with a
subband above 34 or a word index of ``P`` or more, and a PHASE beat with a
pair index of ``P`` or more, is dropped and sets ``STATUS.bad_beat``. A phase is an unsigned 16-bit fraction of a turn. Unused
fields should be 0 and are ignored.

The fields of layer 3 (bits 47:24 of a WEIGHT beat with ``p`` = 1, and
bits 31:16 of a PHASE beat with ``p`` = 1) are unused at three lanes and
carry the weight and phase of layer 3 at four lanes. A loader that serves
both levels must therefore fill them, because layer 3 of ``scamander_l4``
is zero wherever they are left at 0.

4.2 Epochs and slots
------------------------------------------------------------------------------

An epoch is one sounding: a weight for every antenna, subband and layer, a
phase for every layer, a time stamp and an activation symbol. The SRAMs hold
three epoch slots. Two are *current* (the newest and the older), and the
third is *free*. WEIGHT beats write the free slot and PHASE beats write a
staging register of the predictor. Both keep what earlier epochs left in
words and layers that an epoch does not load.

The COMMIT beat ends the epoch. The epoch is then *pending*, and
``wld_ready`` stays 0 from the edge after the commit until the epoch becomes
current, so at most one epoch is pending. The commit must be accepted before
strobe ``N`` - 1, that is while the symbol number is below ``N`` - 1. A
commit accepted at the edge that takes strobe ``N`` - 1 is late. The
predictor update then runs after strobe ``N`` - 1 and prepares symbol ``N``
with the new epoch, and the epoch becomes current at strobe ``N``. A commit
that comes later (symbol number at least ``N`` - 1 when it is accepted,
compared as plain integers) is applied at the next strobe instead, becomes
current one strobe after that, and sets ``STATUS.late`` when it is accepted.
The predictor state after a late epoch equals the state after the same
epoch on time.

An epoch becomes current at the edge that takes its strobe, the edge at
which ``SYMBOL`` counts. ``EPOCH`` and the free slot change at that edge,
and ``wld_ready`` is 1 in the next cycle unless the write buffer is full,
whatever ``seq_adv_en`` does after the strobe.

When an epoch becomes current its slot becomes the newest, the newest becomes
the older, and the previous older slot becomes free. After reset no epoch is
current, the free slot is 0, and slots 1 and 2 are unused. The number of
current epochs (0, 1 or 2) is given in ``EPOCH``.

``wld_ready`` is 0 while the core is in reset, from the commit until the
epoch is current, and while the loader's two-entry write buffer is full. The
buffer is emptied by SRAM writes, and a write waits while weight preparation
reads the same SRAM in that cycle (the read wins). ``wld_ready`` is 1 in
every other cycle.

5 Weight store
==============================================================================

5.1 SRAM word map
------------------------------------------------------------------------------

Antenna ``a`` is stored in SRAM ``a``. The word of slot ``s``, subband ``j``
and word index ``p`` has the address ``s * 35 * P + j * P + p`` (0 to 209
at ``LANES`` = 3 or 4). The table below gives the word's layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 23:0
     - Weight of layer ``2p`` (I in 23:12, Q in 11:0)
   * - 47:24
     - Weight of layer ``2p + 1`` (I in 47:36, Q in 35:24), zero where
       ``2p + 1`` is ``LANES`` or more
   * - 54:48
     - Check bits ``c[6:0]``
   * - 63:55
     - Zero, ignored on read

5.2 Error code
------------------------------------------------------------------------------

The check bits are an extended Hamming code (single-error correcting,
double-error detecting) over the 48 data bits. The 54-bit Hamming codeword
has positions 1 to 54. The check bits ``c[0]`` to ``c[5]`` stand at
positions 1, 2, 4, 8, 16 and 32, and the data bits ``d[0]`` to ``d[47]``
fill the other positions in increasing order (``d[0]`` at 3, ``d[1]`` at 5,
``d[2]`` at 6, ``d[3]`` at 7, ``d[4]`` at 9 and so on). ``c[i]`` is the XOR
of the data bits whose position has bit ``i`` set. ``c[6]`` is the XOR of all
48 data bits and ``c[0]`` to ``c[5]``.

On a read the syndrome ``S`` is the XOR of the positions of all set bits of
the stored 54-bit codeword, and ``E`` is the XOR of all 55 stored bits. The
outcome of a read is given in the table below.

.. list-table::
   :header-rows: 1

   * - ``E``
     - ``S``
     - Outcome
   * - 0
     - 0
     - Clean. Counted in neither counter
   * - 1
     - 0
     - ``c[6]`` in error. Data used as read, counted as corrected
   * - 1
     - 1 to 54
     - Bit at position ``S`` inverted, counted as corrected
   * - 1
     - 55 to 63
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable (double error)

The two weights of an uncorrectable word are taken as zero. ``ECC_CORR`` and
``ECC_UNCORR`` are 16-bit counters that saturate at 65,535. ``ECC_LAST``
keeps the SRAM index, address and kind (corrected or uncorrectable) of the
latest read with an error. Weight
preparation reads at most one SRAM in a cycle. Where several reads fail in
one cycle in a later design, the lowest SRAM index is kept.

``ECC_INJECT`` inverts up to two bits of the next SRAM write of a WEIGHT beat
and then clears its enables. Both enables on one bit invert it once. A ring
write of ``ECC_INJECT`` in the same cycle as that clear wins. Bit positions 0 to 47 are the data bits, 48 to
54 the check bits ``c[0]`` to ``c[6]``, and 55 to 63 the zero bits.

5.3 Reads under the advance enable
------------------------------------------------------------------------------

A read is issued only at an enabled edge. The SRAM's read data is taken as
valid for the cycle after the read only, so the wrapper's output register
loads in the cycle after every read whatever the enable, and a three-word queue behind it holds the words
until the frozen decode stage takes them at enabled edges. The decode stage
therefore sees the same words at the same enabled edges as in an
uninterrupted run.

6 Doppler predictor
==============================================================================

There is one predictor per layer. Each fits the phase of its layer against
time (in symbols) by recursive least squares with two parameters and a
forgetting factor of ``1 - 2**-k``, where ``k`` = ``CTRL.k`` + 1 (1 to 4).
The fit is held at the time stamp of the newest epoch: ``a`` is the phase
there, ``b`` the slope, and ``R`` the 2 x 2 information matrix with entries
``r00``, ``r01`` and ``r11``. The state and its formats are given in the
table below.

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Format
   * - ``r00``
     - 17
     - unsigned, 12 fraction bits
   * - ``r01``
     - 34
     - signed, 12 fraction bits
   * - ``r11``
     - 48
     - unsigned, 12 fraction bits
   * - ``a``
     - 32
     - unsigned fraction of a turn, modulo 1
   * - ``b``
     - 33
     - signed, turns per symbol, 32 fraction bits
   * - ``t1``
     - 16
     - time stamp of the newest epoch
   * - ``count``
     - 2
     - number of updates, saturating at 2

All are 0 after reset. An update with time stamp ``t`` and measured phase
``y`` (16 bits) computes the following, with exact intermediate values and
integers throughout.

For the first update (``count`` = 0)::

    r00 = 4096;  r01 = 0;  r11 = 0;  a = y * 2**16;  b = 0;  t1 = t

For every later update::

    d    = (t - t1) mod 2**16          # 0 becomes 1, above 1023 becomes 1023
    r01s = r01 - d * r00
    r11s = r11 - 2 * d * r01 + d * d * r00
    as   = (a + b * d) mod 2**32
    r00n = r00 - floor(r00 / 2**k) + 4096
    r01n = r01s - floor(r01s / 2**k)
    r11n = r11s - floor(r11s / 2**k)
    det  = r00n * r11n - r01n * r01n
    if det <= 0:  ga = 65536;  gb = 0
    else:         ga = min(floor(r11n * 2**28 / det), 65536)
                  gb = min(floor(max(-r01n, 0) * 2**36 / det), 2**26 - 1)
    e    = ((y * 2**16 - as) mod 2**32), taken as signed 32-bit
    a    = (as + floor(ga * e / 2**16)) mod 2**32
    b    = sat(b + floor(gb * e / 2**24), 33)
    r00  = usat(r00n, 17);  r01 = sat(r01n, 34);  r11 = usat(r11n, 48)
    t1   = t

``d`` outside 1 to 1023 sets ``STATUS.spacing``. ``count`` then increments.
After two updates the fit is the line through the two measurements.

For symbol ``m`` the predicted phase advance of layer ``l`` is::

    tau   = (m - t1) mod 2**16
    rot_l = floor(((b * tau) mod 2**32) / 2**16)

which is 0 while ``count`` is 0.

7 Weight preparation
==============================================================================

7.1 Parameter sets
------------------------------------------------------------------------------

Preparation of the banks of symbol ``m`` uses the parameter set of symbol
``m``: the number of valid epochs ``v`` (0, 1 or 2), the newest and older
slots, the extrapolation factor ``f`` and the rotation angle ``rot_l`` of
each layer. Two sets are kept. After strobe ``m`` - 1 the set of symbol ``m``
is computed (after the predictor update, where an epoch is due), and
preparation switches to it when it starts bank ``(m, 0)``. The set of
symbol ``m`` is ready within 2,000 enabled edges of strobe ``m`` - 1.

With ``v`` = 2, ``t1`` and ``t0`` the time stamps of the newest and older
epoch::

    tau = (m - t1) mod 2**16
    dt  = (t1 - t0) mod 2**16              # 0 becomes 1
    f   = min(floor(tau * 2**12 / dt), 16383)   # unsigned, 12 fraction bits

7.2 Weight of antenna a and layer l
------------------------------------------------------------------------------

``w1`` is the weight in the newest slot and ``w0`` the one in the older slot,
each I or Q as a 12-bit integer, zero where the word was uncorrectable. The
extrapolated weight ``we`` is 14-bit, with 11 fraction bits::

    v = 0:  we = 0
    v = 1:  we = w1
    v = 2:  we = sat(w1 + floor(f * (w1 - w0) / 2**12), 14)

With ``v`` = 1 the older slot is not read, and with ``v`` = 0 no slot is read.

The weight is then rotated by ``rot_l`` (a 16-bit fraction of a turn,
counter-clockwise) with a 12-iteration CORDIC in 20-bit arithmetic::

    q  = floor((rot + 8192) mod 2**16 / 16384)     # quadrant, 0 to 3
    z  = (rot - 16384 * q) mod 2**16, taken as signed 16-bit, times 16
    x, y = 16 * we_i, 16 * we_q
    q = 1: x, y = -y, x;  q = 2: x, y = -x, -y;  q = 3: x, y = y, -x
    for i in 0 .. 11:
        if z >= 0:  x, y, z = x - floor(y / 2**i), y + floor(x / 2**i), z - A[i]
        else:       x, y, z = x + floor(y / 2**i), y - floor(x / 2**i), z + A[i]

with ``A[i] = round(atan(2**-i) / (2 pi) * 2**20)``, that is 131072, 77376,
40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81. Gain correction
and rounding give the prepared weight, 12-bit I and Q with 11 fraction bits::

    wi = sat(floor((x * 39797 + 2**19) / 2**20), 12)
    wq = sat(floor((y * 39797 + 2**19) / 2**20), 12)

7.3 Banks
------------------------------------------------------------------------------

A bank holds the prepared weight of every antenna and layer of one subband.
The active bank serves the lanes and the shadow bank is being prepared. They
swap at the first sample of each subband, so every sample of subband
``(m, j)`` is weighted from bank ``(m, j)``. Preparation of bank ``(m, j + 1)``
(or ``(m + 1, 0)`` after subband 34) starts at the swap and takes under 64
enabled edges. A swap into a bank that is not complete sets
``STATUS.bank_late``. After reset both banks hold zero weights, and the
shadow bank is taken as bank ``(1, 0)``.

8 Combiner and cascade
==============================================================================

8.1 Lanes
------------------------------------------------------------------------------

Lane ``l`` multiplies each sample by the prepared weight of its antenna and
layer ``l`` and sums the eight antennas of a subcarrier::

    pi = si * wi - sq * wq
    pq = si * wq + sq * wi
    acc = sum over the eight antennas
    local_i = sat(floor(acc_i / 2**11), 32);  likewise local_q

The sample ``(si, sq)`` is in units of 2**-15, so ``local`` is too.

8.2 Cascade
------------------------------------------------------------------------------

The local sums of a subcarrier enter a FIFO of six subcarriers at the sixth
enabled edge after the edge that took antenna 7 (edge ``e``). Each subcarrier
leaves as ``LANES`` beats, layer 0 first. ``CTRL.head`` and ``CTRL.tail``
set the role as given in the table below.

.. list-table::
   :header-rows: 1

   * - Head
     - Tail
     - Role
     - Output beat
   * - 1
     - 0
     - Head
     - Local sum, the upstream input ignored
   * - 0
     - 0
     - Middle
     - ``sat(upstream + local, 32)``, I and Q apart
   * - 0
     - 1
     - Tail
     - Rounded ``upstream + local``
   * - 1
     - 1
     - Single instance
     - Rounded local sum

The tail rounds each 32-bit sum ``x`` at ``CTRL.shift`` = ``r``: for ``r`` =
0 the result is ``x``, otherwise ``sign(x) * floor((abs(x) + 2**(r - 1)) /
2**r)`` (nearest, ties away from zero). The result is saturated to 16 bits
and sign-extended to 32 bits in each half of ``csc_out_data``.

A head loads beat ``l`` of subcarrier ``s`` into its output register at
enabled edge ``e + 9 + l``. A middle or tail takes upstream beats in order,
each matched with the oldest local sum not yet used. A beat taken into the
input register at enabled edge ``x`` is loaded into the output register at
``x + 3``, so a value at ``csc_in`` reaches ``csc_out`` in 4 enabled edges.
Every beat of subcarrier ``s`` must be taken between enabled edges ``e + 6``
and ``e + 52``. This window holds the chain of eight, in which position
``p`` (head 0) takes beat ``l`` at ``e + 6 + 4p + l`` and loads it into its
output register at ``e + 9 + 4p + l``, so the tail (position 7) loads beat
``l`` at ``e + 37 + l``. An upstream beat that
finds no local sum is passed with a local sum of zero and sets
``STATUS.underflow``. A subcarrier that finds the FIFO full is dropped and
sets ``STATUS.overflow``. ``csc_out_valid`` is 1 with each beat.

At full rate a subcarrier arrives every 8 enabled edges and leaves as
``LANES`` beats, three in ``scamander`` and four in ``scamander_l4``. Every
instance of a chain must have the same lane count. A chain end that counts
three beats per subcarrier behind a four-lane tail takes beat 3 of
subcarrier ``s`` as beat 0 of ``s + 1``, so the chip must take the beat
count from the low digit of ``ID`` (section 10).

9 Register ring
==============================================================================

9.1 Frames
------------------------------------------------------------------------------

A frame is three beats on consecutive ``ring_clk`` edges with
``ring_in_valid`` = 1, the first with ``ring_in_sof`` = 1. The beats are
given in the table below. A ``ring_in_sof`` inside a frame starts a new
frame, and the broken one is passed on unchanged, its hop count included.
Header bit 14 is passed on and otherwise ignored. A frame whose
``ring_in_valid`` drops before its third beat is passed on unchanged and
starts no access.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0, header
     - 15
     - 1 write, 0 read
   * - 
     - 13:8
     - Hop count
   * - 
     - 7:0
     - Register address
   * - 1, data
     - 15:0
     - Write data, or read data on the way out
   * - 2, status
     - 1
     - Refused
   * - 
     - 0
     - Done

Every node passes every beat to ``ring_out`` exactly 8 ``ring_clk`` cycles
after it arrived. A node decrements the hop count of each header, modulo 64,
and the node that receives a hop count of 0 is addressed. It performs the
access and sets ``done`` in the status beat, and for a read replaces the data
beat with the register's value. An addressed node that is busy with an
earlier access, or that sees its core in reset (section 9.2), sets
``refused`` instead and starts no access. Other nodes pass the data and
status beats unchanged. A frame addressed to one instance must follow the
previous frame to that instance by at least 12 ``ring_clk`` cycles (header
to header), or it is refused. Frames to other instances may follow back to
back.

9.2 Handshake into the core
------------------------------------------------------------------------------

The node raises a request after the data beat, with address and data held.
The core takes a request only after it has seen the request low since its
reset ended, performs the access in one core cycle, and raises an
acknowledge that holds the read data. The node drops the request when it sees
the acknowledge, and is free again when it sees the acknowledge low. When
the node sees the core in reset it drops the request. A write that the core
performed just before its reset can still be reported refused, so software
repeats a refused write after a core reset. The outcome of a read is decided
when its data beat leaves: refused with the beat unchanged if the node has
seen the core in reset by then, done with the value otherwise. The core
reset reaches the node through a two-flop synchronizer, so the node sees it
from the third ``ring_clk`` edge after the assertion of ``rst_n``, or the
fourth when the assertion falls close to an edge. A read whose data beat
leaves before then ends done, with the value read before the reset. At the
specified clocks the acknowledge arrives within 4 ring cycles, well before
the data beat leaves.

10 Registers
==============================================================================

Registers are 16 bits wide and live in the core domain. The table below gives
them. Unlisted addresses read 0 and ignore writes. Bits that the table does
not name read 0 and ignore writes. Write-to-clear registers
are cleared by any write, and an event in the same cycle is counted after
the clear. In ``STATUS`` a bit set in the same cycle as a write of 1 stays
set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5C10 + ``LANES``
     - Block identifier, 0x5C13 or 0x5C14. The low digit is the lane count
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0100
     - ``[0]`` head, ``[1]`` tail, ``[7:4]`` shift, ``[9:8]`` ``k`` - 1
   * - 0x02
     - ``STATUS``
     - W1C
     - 0
     - ``[0]`` late, ``[1]`` spacing, ``[2]`` bank_late, ``[3]`` overflow,
       ``[4]`` underflow, ``[5]`` framing, ``[6]`` bad_beat
   * - 0x03
     - ``ECC_CORR``
     - RO, write clears
     - 0
     - Corrected reads
   * - 0x04
     - ``ECC_UNCORR``
     - RO, write clears
     - 0
     - Uncorrectable reads
   * - 0x05
     - ``ECC_LAST``
     - RO, write clears
     - 0
     - ``[15]`` valid, ``[14]`` uncorrectable, ``[10:8]`` SRAM, ``[7:0]`` address
   * - 0x06
     - ``ECC_INJECT``
     - RW
     - 0
     - ``[5:0]`` bit A, ``[6]`` enable A, ``[13:8]`` bit B, ``[14]`` enable B
   * - 0x07
     - ``SYMBOL``
     - RO
     - 0
     - Symbol number ``n``
   * - 0x08
     - ``EPOCH``
     - RO
     - 0x2100
     - ``[1:0]`` current epochs, ``[2]`` pending, ``[5:4]`` free slot,
       ``[9:8]`` newest slot, ``[13:12]`` older slot
   * - 0x09
     - ``EXTRAP``
     - RO
     - 0
     - ``f`` of the current symbol, 0 with fewer than two epochs
   * - 0x10 + ``l``
     - ``ROT_l``
     - RO
     - 0
     - ``rot_l`` of the current symbol, for ``l`` from 0 to ``LANES`` - 1

``EXTRAP`` and ``ROT_l`` belong to the parameter set of the symbol in
``SYMBOL`` and change at the strobe. The role, shift and ``k`` must be
changed only while no cascade traffic or predictor update is in flight.

``ROT_3`` (0x13) exists in ``scamander_l4`` only. In ``scamander`` its
address is unlisted and reads 0.

11 Lane-dependent items
==============================================================================

The two levels differ only in the items of the table below. The figures
that a layout gives, the clock arrival at the port registers, the scan
chains and the power, are given with the release that they were measured on
in the Scamander-ULC integration notes (sections 1.1 and 6).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``scamander``, ``LANES`` = 3
     - ``scamander_l4``, ``LANES`` = 4
   * - Cell name in every view
     - ``scamander``
     - ``scamander_l4``
   * - ``ID``
     - 0x5C13
     - 0x5C14
   * - Cascade beats per subcarrier, in 8 enabled edges
     - 3 (layers 0 to 2)
     - 4 (layers 0 to 3)
   * - Head output register, beat ``l`` at ``e + 9 + l``
     - ``l`` = 0 to 2
     - ``l`` = 0 to 3
   * - WEIGHT beat ``p`` = 1, bits 47:24
     - Unused, stored as zero
     - Weight of layer 3
   * - PHASE beat ``p`` = 1, bits 31:16
     - Ignored
     - Phase of layer 3
   * - ``ROT_3`` (0x13)
     - Unlisted, reads 0
     - ``rot_3`` of the current symbol
   * - Die
     - 241.92 x 120.96 um
     - 254.88 x 127.44 um
   * - Pitch of abutted instances in a chain
     - 241.92 um
     - 254.88 um
