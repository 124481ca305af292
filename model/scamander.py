# =============================================================================
# scamander.py
# Bit-exact model of the Scamander-ULC block
# =============================================================================

import os


# -----------------------------------------------------------------------------
# Lane count
# -----------------------------------------------------------------------------

# The lane count is taken from the environment once, at import, so that every
# script that imports the model in one process works at the same count.
LANES_VARIABLE = "SCAMANDER_LANES"
LANE_CHOICES   = ("1", "2", "3", "4")


def lanes_from_environment():
    text = os.environ.get(LANES_VARIABLE, "3")
    if text not in LANE_CHOICES:
        raise ValueError(f"{LANES_VARIABLE} is {text!r}, but must be one of {', '.join(LANE_CHOICES)}")
    return int(text)


LANES       = lanes_from_environment()
PAIRS       = (LANES + 1) // 2
ANTENNAS    = 8
SUBCARRIERS = 3276
SUBBANDS    = 35
SLOTS       = 3

SUBBAND_WIDTH = 96
ID_VALUE      = 0x5C10 + LANES

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def subband_of(subcarrier):
    return subcarrier // SUBBAND_WIDTH


# -----------------------------------------------------------------------------
# Error code
# -----------------------------------------------------------------------------

CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS  = tuple(position for position in range(1, 55) if position & (position - 1))
DATA_INDEX      = {position: index for index, position in enumerate(DATA_POSITIONS)}

CLEAN         = "clean"
CORRECTED     = "corrected"
UNCORRECTABLE = "uncorrectable"


def ecc_check_bits(data):
    check = 0
    for bit in range(6):
        parity = 0
        for index, position in enumerate(DATA_POSITIONS):
            if position >> bit & 1:
                parity ^= data >> index & 1
        check |= parity << bit
    overall = (data.bit_count() + check.bit_count()) & 1
    return check | overall << 6


def ecc_encode(data):
    data &= MASK48
    return ecc_check_bits(data) << 48 | data


def ecc_decode(word):
    """Return the data and the outcome of a read. Uncorrectable data reads as 0."""
    data = word & MASK48
    check = word >> 48 & 0x7F

    syndrome = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            syndrome ^= position
    for bit, position in enumerate(CHECK_POSITIONS):
        if check >> bit & 1:
            syndrome ^= position
    overall = (data.bit_count() + check.bit_count()) & 1

    if overall == 0 and syndrome == 0:
        return data, CLEAN
    if overall == 1 and syndrome == 0:
        return data, CORRECTED
    if overall == 1 and syndrome <= 54:
        if syndrome in DATA_INDEX:
            data ^= 1 << DATA_INDEX[syndrome]
        return data, CORRECTED
    return 0, UNCORRECTABLE


# -----------------------------------------------------------------------------
# Weight words and load beats
# -----------------------------------------------------------------------------

def pack_weight(weight):
    weight_i, weight_q = weight
    return (weight_i & 0xFFF) << 12 | weight_q & 0xFFF


def unpack_weight(field):
    return signed(field >> 12, 12), signed(field, 12)


def pack_word(low, high):
    return pack_weight(high) << 24 | pack_weight(low)


def unpack_word(data):
    return unpack_weight(data & 0xFFFFFF), unpack_weight(data >> 24 & 0xFFFFFF)


def sram_address(slot, subband, word):
    return slot * SUBBANDS * PAIRS + subband * PAIRS + word


def weight_beat(antenna, subband, word, low, high):
    return 1 << 60 | antenna << 56 | subband << 50 | word << 48 | pack_word(low, high)


def phase_beat(pair, phase_low, phase_high):
    return 2 << 60 | pair << 48 | (phase_high & MASK16) << 16 | phase_low & MASK16


def commit_beat(time, symbol):
    return 3 << 60 | (time & MASK16) << 32 | symbol & MASK16


# -----------------------------------------------------------------------------
# Doppler predictor
# -----------------------------------------------------------------------------

class Predictor:

    def __init__(self):
        self.r00 = 0
        self.r01 = 0
        self.r11 = 0
        self.a = 0
        self.b = 0
        self.t1 = 0
        self.count = 0

    def update(self, time, phase, k):
        """RLS step. Returns True when the spacing d was out of range."""
        time &= MASK16
        phase &= MASK16

        if self.count == 0:
            self.r00 = 4096
            self.r01 = 0
            self.r11 = 0
            self.a = phase << 16
            self.b = 0
            self.t1 = time
            self.count = 1
            return False

        # Time step
        d = (time - self.t1) & MASK16
        spacing_error = d == 0 or d > 1023
        d = min(max(d, 1), 1023)

        # Move the fit to the new time stamp
        r01s = self.r01 - d * self.r00
        r11s = self.r11 - 2 * d * self.r01 + d * d * self.r00
        a_shifted = (self.a + self.b * d) & MASK32

        # Forgetting and new measurement
        r00n = self.r00 - (self.r00 >> k) + 4096
        r01n = r01s - (r01s >> k)
        r11n = r11s - (r11s >> k)

        # Gains
        det = r00n * r11n - r01n * r01n
        if det <= 0:
            gain_a = 65536
            gain_b = 0
        else:
            gain_a = min(r11n * 2**28 // det, 65536)
            gain_b = min(max(-r01n, 0) * 2**36 // det, 2**26 - 1)

        # Correction
        error = signed((phase << 16) - a_shifted, 32)
        self.a = (a_shifted + (gain_a * error >> 16)) & MASK32
        self.b = sat(self.b + (gain_b * error >> 24), 33)
        self.r00 = usat(r00n, 17)
        self.r01 = sat(r01n, 34)
        self.r11 = usat(r11n, 48)
        self.t1 = time
        self.count = min(self.count + 1, 2)
        return spacing_error

    def rotation(self, symbol):
        tau = (symbol - self.t1) & MASK16
        return ((self.b * tau) & MASK32) >> 16


# -----------------------------------------------------------------------------
# Weight preparation
# -----------------------------------------------------------------------------

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81)
CORDIC_GAIN   = 39797


def extrapolation_factor(symbol, newest_time, older_time):
    tau = (symbol - newest_time) & MASK16
    spacing = (newest_time - older_time) & MASK16 or 1
    return min(tau * 4096 // spacing, 16383)


def extrapolate(newest, older, factor, valid):
    if valid == 0:
        return 0
    if valid == 1:
        return newest
    return sat(newest + (factor * (newest - older) >> 12), 14)


def cordic_rotate(weight_i, weight_q, rotation):
    """Rotate a 14-bit weight by a 16-bit fraction of a turn, with gain correction."""
    rotation &= MASK16
    quadrant = ((rotation + 8192) & MASK16) // 16384
    angle = signed(rotation - 16384 * quadrant, 16) * 16

    x = 16 * weight_i
    y = 16 * weight_q
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x

    for step, step_angle in enumerate(CORDIC_ANGLES):
        if angle >= 0:
            x, y, angle = x - (y >> step), y + (x >> step), angle - step_angle
        else:
            x, y, angle = x + (y >> step), y - (x >> step), angle + step_angle

    return sat((x * CORDIC_GAIN + 2**19) >> 20, 12), sat((y * CORDIC_GAIN + 2**19) >> 20, 12)


def prepare_weight(newest, older, factor, valid, rotation):
    extrapolated_i = extrapolate(newest[0], older[0], factor, valid)
    extrapolated_q = extrapolate(newest[1], older[1], factor, valid)
    return cordic_rotate(extrapolated_i, extrapolated_q, rotation)


# -----------------------------------------------------------------------------
# Combiner and cascade
# -----------------------------------------------------------------------------

ROLE_MIDDLE = 0
ROLE_HEAD   = 1
ROLE_TAIL   = 2


def lane_sum(samples, weights):
    """Local sum of one layer over the eight antennas of a subcarrier."""
    total_i = 0
    total_q = 0
    for (sample_i, sample_q), (weight_i, weight_q) in zip(samples, weights):
        total_i += sample_i * weight_i - sample_q * weight_q
        total_q += sample_i * weight_q + sample_q * weight_i
    return sat(total_i >> 11, 32), sat(total_q >> 11, 32)


def cascade_add(upstream, local):
    return sat(upstream + local, 32)


def tail_round(value, shift):
    if shift:
        magnitude = (abs(value) + (1 << (shift - 1))) >> shift
        value = magnitude if value >= 0 else -magnitude
    return sat(value, 16)


def cascade_output(role, shift, upstream, local):
    if role == ROLE_HEAD:
        return local
    if role == ROLE_MIDDLE:
        return cascade_add(upstream, local)
    if role == ROLE_TAIL:
        return tail_round(cascade_add(upstream, local), shift)

    # Single instance
    return tail_round(local, shift)


def pack_beat(value_i, value_q):
    return (value_i & MASK32) << 32 | value_q & MASK32


def unpack_beat(beat):
    return signed(beat >> 32, 32), signed(beat, 32)


# -----------------------------------------------------------------------------
# Sample and upstream generators
# -----------------------------------------------------------------------------

def hash32(value):
    value &= MASK32
    value ^= value >> 16
    value = value * 0x7FEB352D & MASK32
    value ^= value >> 15
    value = value * 0x846CA68B & MASK32
    value ^= value >> 16
    return value


def sample(seed, symbol, subcarrier, antenna):
    word = hash32(seed + 0x9E3779B9 * symbol + 8 * subcarrier + antenna)
    return signed(word >> 16, 16), signed(word, 16)


def upstream_beat(seed, symbol, subcarrier, layer):
    base = seed + 0x85EBCA6B * symbol + 8 * subcarrier + 2 * layer
    return signed(hash32(base), 32) >> 4, signed(hash32(base + 1), 32) >> 4


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

OP_RING_WRITE   = 0x01
OP_RING_READ    = 0x02
OP_LOAD         = 0x03
OP_SYMBOL       = 0x04
OP_WAIT         = 0x05
OP_DRAIN        = 0x06
OP_RESET_CORE   = 0x07
OP_RESET_RING   = 0x08
OP_EXPECT_COUNT = 0x09
OP_SHORT_SYMBOL = 0x0A
OP_END          = 0xFF

REG_ID         = 0x00
REG_CTRL       = 0x01
REG_STATUS     = 0x02
REG_ECC_CORR   = 0x03
REG_ECC_UNCORR = 0x04
REG_ECC_LAST   = 0x05
REG_ECC_INJECT = 0x06
REG_SYMBOL     = 0x07
REG_EPOCH      = 0x08
REG_EXTRAP     = 0x09
REG_ROT        = 0x10

CTRL_RESET  = 0x0100
CTRL_MASK   = 0x03F3
INJECT_MASK = 0x7F7F

STATUS_LATE     = 1 << 0
STATUS_SPACING  = 1 << 1
STATUS_FRAMING  = 1 << 5
STATUS_BAD_BEAT = 1 << 6

# Output window after a short symbol: its strobe opens it, the strobe that
# cuts it is the framing error, and the window closes at the strobe of the
# symbol that follows the next empty symbol after that error
WINDOW_SHORT = "short"
WINDOW_ERROR = "error"
WINDOW_EMPTY = "empty"


class ScriptError(Exception):
    """A script asks for something that the testbench cannot do or check."""


class Epoch:

    def __init__(self, slot, time, phases):
        self.slot = slot
        self.time = time
        self.phases = list(phases)
        self.current_at = None


class ParameterSet:

    def __init__(self, valid=0, newest=1, older=2, factor=0, rotations=None):
        self.valid = valid
        self.newest = newest
        self.older = older
        self.factor = factor
        self.rotations = rotations or [0] * LANES


class Block:

    def __init__(self):
        # SRAM words are None until written, as the macro powers up unknown
        self.sram = [[None] * 256 for _ in range(ANTENNAS)]
        self.reset_core()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def reset_core(self):
        self.ctrl = CTRL_RESET

        # bank_late, overflow and underflow stay 0 here, because the
        # testbench keeps the timing rules that would set them. Framing is
        # set only by the strobe that cuts a short symbol.
        self.status = 0
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.ecc_last = 0
        self.inject = 0
        self.symbol_number = 0

        self.staged_phases = [0] * LANES
        self.predictors = [Predictor() for _ in range(LANES)]

        self.current_epochs = 0
        self.newest_slot = 1
        self.older_slot = 2
        self.free_slot = 0
        self.newest_time = 0
        self.older_time = 0
        self.pending = None
        self.held_beats = []

        self.current_set = ParameterSet()
        self.next_set = ParameterSet()

        # Both banks hold zero weights, and the shadow bank counts as bank (1, 0)
        self.shadow_symbol = 1
        self.shadow_bank = self.zero_bank()

        self.reset_in_next_symbol = False
        self.output_window = None

    def reset_ring(self):
        pass

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def epoch_register(self):
        return (self.older_slot << 12 | self.newest_slot << 8 | self.free_slot << 4
                | (self.pending is not None) << 2 | self.current_epochs)

    def read(self, address):
        address &= 0xFF
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return self.status
        if address == REG_ECC_CORR:
            return self.ecc_corrected
        if address == REG_ECC_UNCORR:
            return self.ecc_uncorrectable
        if address == REG_ECC_LAST:
            return self.ecc_last
        if address == REG_ECC_INJECT:
            return self.inject
        if address == REG_SYMBOL:
            return self.symbol_number & MASK16
        if address == REG_EPOCH:
            return self.epoch_register()
        if address == REG_EXTRAP:
            return self.current_set.factor
        if REG_ROT <= address < REG_ROT + LANES:
            return self.current_set.rotations[address - REG_ROT]
        return 0

    def write(self, address, data):
        address &= 0xFF
        data &= MASK16
        if address == REG_CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == REG_STATUS:
            self.status &= ~data
        elif address == REG_ECC_CORR:
            self.ecc_corrected = 0
        elif address == REG_ECC_UNCORR:
            self.ecc_uncorrectable = 0
        elif address == REG_ECC_LAST:
            self.ecc_last = 0
        elif address == REG_ECC_INJECT:
            self.inject = data & INJECT_MASK

    @property
    def role(self):
        return self.ctrl & 0x3

    @property
    def shift(self):
        return self.ctrl >> 4 & 0xF

    @property
    def forgetting(self):
        return (self.ctrl >> 8 & 0x3) + 1

    # -------------------------------------------------------------------------
    # Weight load
    # -------------------------------------------------------------------------

    def load(self, beat, held=False):
        if held:
            if self.pending is None:
                raise ScriptError("a held beat needs a pending epoch")
            self.held_beats.append(beat)
            return
        if self.held_beats or self.pending is not None:
            raise ScriptError("load beat while wld_ready is held low")
        self.accept(beat)

    def accept(self, beat):
        beat_type = beat >> 60 & 0xF
        if beat_type == 1:
            self.accept_weight(beat)
        elif beat_type == 2:
            self.accept_phase(beat)
        elif beat_type == 3:
            self.accept_commit(beat)
        else:
            self.status |= STATUS_BAD_BEAT

    def accept_weight(self, beat):
        antenna = beat >> 56 & 0x7
        subband = beat >> 50 & 0x3F
        word = beat >> 48 & 0x3
        if subband >= SUBBANDS or word >= PAIRS:
            self.status |= STATUS_BAD_BEAT
            return

        stored = ecc_encode(beat & MASK48)
        if self.inject & 1 << 6:
            stored ^= 1 << (self.inject & 0x3F)
        if self.inject & 1 << 14:
            stored ^= 1 << (self.inject >> 8 & 0x3F)
        self.inject &= ~(1 << 6 | 1 << 14)

        self.sram[antenna][sram_address(self.free_slot, subband, word)] = stored

    def accept_phase(self, beat):
        pair = beat >> 48 & 0x3
        if pair >= PAIRS:
            self.status |= STATUS_BAD_BEAT
            return
        self.staged_phases[2 * pair] = beat & MASK16
        if 2 * pair + 1 < LANES:
            self.staged_phases[2 * pair + 1] = beat >> 16 & MASK16

    def accept_commit(self, beat):
        epoch = Epoch(self.free_slot, beat >> 32 & MASK16, self.staged_phases)
        activation = beat & MASK16
        if self.symbol_number < activation - 1:
            epoch.current_at = activation
        else:
            # Late commit
            epoch.current_at = self.symbol_number + 2
            self.status |= STATUS_LATE
        self.pending = epoch

    # -------------------------------------------------------------------------
    # Weight store reads
    # -------------------------------------------------------------------------

    def read_word(self, antenna, address):
        word = self.sram[antenna][address]
        if word is None:
            raise ScriptError(f"read of unwritten SRAM {antenna} address {address}")
        data, outcome = ecc_decode(word)
        if outcome == CORRECTED:
            self.ecc_corrected = min(self.ecc_corrected + 1, MASK16)
        elif outcome == UNCORRECTABLE:
            self.ecc_uncorrectable = min(self.ecc_uncorrectable + 1, MASK16)
        if outcome != CLEAN:
            self.ecc_last = (1 << 15 | (outcome == UNCORRECTABLE) << 14
                             | antenna << 8 | address)
        return unpack_word(data)

    def zero_bank(self):
        return [[(0, 0)] * LANES for _ in range(ANTENNAS)]

    def prepare_bank(self, parameters, subband):
        """Prepared weights of one subband, indexed [antenna][layer]."""
        if parameters.valid == 0:
            return self.zero_bank()

        bank = []
        for antenna in range(ANTENNAS):
            newest = []
            older = []
            for word in range(PAIRS):
                newest += self.read_word(antenna, sram_address(parameters.newest, subband, word))
                if parameters.valid == 2:
                    older += self.read_word(antenna, sram_address(parameters.older, subband, word))
                else:
                    older += [(0, 0), (0, 0)]
            bank.append([prepare_weight(newest[layer], older[layer], parameters.factor,
                                        parameters.valid, parameters.rotations[layer])
                         for layer in range(LANES)])
        return bank

    # -------------------------------------------------------------------------
    # Symbol strobe and parameter sets
    # -------------------------------------------------------------------------

    def parameter_set(self, symbol):
        valid = self.current_epochs
        newest = self.newest_slot
        older = self.older_slot
        newest_time = self.newest_time
        older_time = self.older_time
        if self.pending is not None and self.pending.current_at == symbol:
            valid = min(valid + 1, 2)
            older = newest
            newest = self.pending.slot
            older_time = newest_time
            newest_time = self.pending.time

        factor = extrapolation_factor(symbol, newest_time, older_time) if valid == 2 else 0
        rotations = [predictor.rotation(symbol) for predictor in self.predictors]
        return ParameterSet(valid, newest, older, factor, rotations)

    def strobe(self, full=True):
        self.symbol_number += 1
        symbol = self.symbol_number

        # A strobe before the 3,276th subcarrier of a short symbol is a
        # framing error (interface specification, section 3)
        if self.output_window == WINDOW_SHORT:
            self.status |= STATUS_FRAMING
            self.output_window = WINDOW_ERROR
        elif self.output_window == WINDOW_ERROR and not full:
            self.output_window = WINDOW_EMPTY
        elif self.output_window == WINDOW_EMPTY:
            self.output_window = None

        # Pending epoch becomes current
        if self.pending is not None and self.pending.current_at == symbol:
            self.free_slot = self.older_slot
            self.older_slot = self.newest_slot
            self.newest_slot = self.pending.slot
            self.older_time = self.newest_time
            self.newest_time = self.pending.time
            self.current_epochs = min(self.current_epochs + 1, 2)
            self.pending = None

            held = self.held_beats
            self.held_beats = []
            for beat in held:
                self.load(beat, held=self.pending is not None)

        self.current_set = self.next_set

        # Predictor update for the epoch due at the next strobe
        if self.pending is not None and self.pending.current_at == symbol + 1:
            for layer, predictor in enumerate(self.predictors):
                if predictor.update(self.pending.time, self.pending.phases[layer], self.forgetting):
                    self.status |= STATUS_SPACING

        self.next_set = self.parameter_set(symbol + 1)

    def prepare_next_first_bank(self):
        self.shadow_symbol = self.symbol_number + 1
        self.shadow_bank = self.prepare_bank(self.next_set, 0)

    # -------------------------------------------------------------------------
    # Symbols
    # -------------------------------------------------------------------------

    def symbol(self, full, seed=0, upstream_seed=None):
        """Run one symbol and return its output beats (empty for an empty symbol)."""
        self.strobe(full)
        symbol = self.symbol_number

        if not full:
            self.prepare_next_first_bank()
            return []

        role = self.role
        if role in (ROLE_MIDDLE, ROLE_TAIL) and upstream_seed is None:
            raise ScriptError("middle or tail symbol without upstream beats")
        if self.shadow_symbol != symbol:
            raise ScriptError("first bank was not prepared for this symbol")

        banks = [self.shadow_bank]
        for subband in range(1, SUBBANDS):
            banks.append(self.prepare_bank(self.current_set, subband))
        self.prepare_next_first_bank()

        shift = self.shift
        beats = []
        for subcarrier in range(SUBCARRIERS):
            bank = banks[subband_of(subcarrier)]
            samples = [sample(seed, symbol, subcarrier, antenna) for antenna in range(ANTENNAS)]
            for layer in range(LANES):
                local = lane_sum(samples, [bank[antenna][layer] for antenna in range(ANTENNAS)])
                if upstream_seed is None:
                    upstream = (0, 0)
                else:
                    upstream = upstream_beat(upstream_seed, symbol, subcarrier, layer)
                beats.append(pack_beat(cascade_output(role, shift, upstream[0], local[0]),
                                       cascade_output(role, shift, upstream[1], local[1])))
        return beats

    def short_symbol(self, subcarriers):
        """Start a symbol that carries only its first subcarriers. Its output,
        and that of every symbol up to the one after the next empty symbol
        after the strobe that cuts it, is undefined, so none is returned."""
        if not 0 < subcarriers < SUBCARRIERS:
            raise ScriptError(f"a short symbol of {subcarriers} subcarriers")
        if not self.role & ROLE_HEAD:
            raise ScriptError("a short symbol needs a role with the head bit, as it has no upstream beats")
        self.strobe()
        self.output_window = WINDOW_SHORT
        self.prepare_next_first_bank()

    # -------------------------------------------------------------------------
    # Script commands
    # -------------------------------------------------------------------------

    def execute(self, opcode, argument_a, argument_b):
        """Run one script command. Returns (checked beats, read value)."""
        if self.reset_in_next_symbol and opcode not in (OP_SYMBOL, OP_WAIT):
            raise ScriptError("a reset in the next symbol needs a SYMBOL command next")
        if self.output_window == WINDOW_SHORT and opcode != OP_SYMBOL:
            raise ScriptError("a short symbol needs a SYMBOL command next, to cut it")

        if opcode == OP_RING_WRITE:
            self.write(argument_a, argument_b)
        elif opcode == OP_RING_READ:
            return [], self.read(argument_a)
        elif opcode == OP_LOAD:
            self.load(argument_b, held=bool(argument_a & 1))
        elif opcode == OP_SYMBOL:
            return self.execute_symbol(argument_a, argument_b), None
        elif opcode == OP_SHORT_SYMBOL:
            if self.reset_in_next_symbol:
                raise ScriptError("a reset in a short symbol is not supported")
            self.short_symbol(argument_a & 0xFFF)
        elif opcode == OP_RESET_CORE:
            if argument_a & 1:
                self.reset_in_next_symbol = True
            else:
                self.execute_reset()
        elif opcode not in (OP_WAIT, OP_DRAIN, OP_RESET_RING, OP_EXPECT_COUNT, OP_END):
            raise ScriptError(f"unknown opcode {opcode:#04x}")
        return [], None

    def execute_symbol(self, argument_a, argument_b):
        full = bool(argument_a & 1)
        checked = bool(argument_a & 2)
        upstream = bool(argument_a & 4)
        seed = argument_b & MASK32
        upstream_seed = argument_b >> 32 & MASK32 if upstream else None

        if self.reset_in_next_symbol:
            if checked:
                raise ScriptError("a symbol cut by a reset cannot be checked")
            self.execute_reset()
            return []

        beats = self.symbol(full, seed, upstream_seed)
        if checked and self.output_window is not None:
            raise ScriptError(f"symbol {self.symbol_number} is checked in the undefined output window of a short symbol")
        return beats if checked else []

    def execute_reset(self):
        if self.held_beats:
            raise ScriptError("reset with a held load beat")
        self.reset_core()


def read_hex(path):
    with open(path) as stream:
        return [int(line.split("//")[0], 16) for line in stream if line.split("//")[0].strip()]


def run_script(script_path):
    """Run a script file. Returns the expected beats and a list of read mismatches."""
    block = Block()
    expected = []
    mismatches = []
    for line, command in enumerate(read_hex(script_path)):
        opcode = command >> 88 & 0xFF
        argument_a = command >> 64 & 0xFFFFFF
        argument_b = command & (1 << 64) - 1
        beats, value = block.execute(opcode, argument_a, argument_b)
        expected += beats
        if opcode == OP_RING_READ:
            mask = argument_b >> 16 & MASK16
            if value & mask != argument_b & MASK16:
                mismatches.append((line, argument_a, value, argument_b & MASK16))
        elif opcode == OP_EXPECT_COUNT and len(expected) != argument_b & MASK32:
            mismatches.append((line, "count", len(expected), argument_b & MASK32))
        elif opcode == OP_END:
            break
    return expected, mismatches


# -----------------------------------------------------------------------------
# Chain of instances
# -----------------------------------------------------------------------------

def chain_symbol(blocks, seeds, subcarriers=SUBCARRIERS):
    """Strobe every block of a chain, head first, and run the first
    subcarriers of a symbol through it, each block on its own samples.
    Returns the output beats of every position."""
    if not blocks[0].role & ROLE_HEAD:
        raise ScriptError("the first block of a chain must have the head bit set")
    if not 0 < subcarriers <= SUBCARRIERS:
        raise ScriptError(f"{subcarriers} subcarriers asked of a symbol of {SUBCARRIERS}")

    outputs = []
    upstream = None
    for block, seed in zip(blocks, seeds):
        block.strobe()
        symbol = block.symbol_number
        if block.shadow_symbol != symbol:
            raise ScriptError("first bank was not prepared for this symbol")

        banks = [block.shadow_bank]
        for subband in range(1, SUBBANDS):
            banks.append(block.prepare_bank(block.current_set, subband))
        block.prepare_next_first_bank()

        role = block.role
        shift = block.shift
        beats = []
        for subcarrier in range(subcarriers):
            bank = banks[subband_of(subcarrier)]
            samples = [sample(seed, symbol, subcarrier, antenna) for antenna in range(ANTENNAS)]
            for layer in range(LANES):
                local = lane_sum(samples, [bank[antenna][layer] for antenna in range(ANTENNAS)])
                before = unpack_beat(upstream[len(beats)]) if upstream is not None else (0, 0)
                beats.append(pack_beat(cascade_output(role, shift, before[0], local[0]),
                                       cascade_output(role, shift, before[1], local[1])))
        outputs.append(beats)
        upstream = beats
    return outputs
