import math
from dataclasses import dataclass

import numpy as np

LANE_POSITIONS = 2
LANES = 4

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_STEP = 0x00C
ADDR_DECISION_LEVEL = 0x010
ADDR_TAP_XX = 0x020
ADDR_TAP_XY = 0x024
ADDR_TAP_YX = 0x028
ADDR_TAP_YY = 0x02C
ADDR_PHASE_X = 0x030
ADDR_PHASE_Y = 0x034
ADDR_TAKEN_COUNT = 0x040
ADDR_DROP_COUNT = 0x044
ADDR_TABLES = 0x1000
TABLE_WORDS = 256
BLOCK_ID = 0x53430001

TAP_NAMES = ("xx", "xy", "yx", "yy")
TAP_ADDRESSES = dict(zip(TAP_NAMES, (ADDR_TAP_XX, ADDR_TAP_XY, ADDR_TAP_YX, ADDR_TAP_YY)))
RESET_TAPS = {"xx": (1024, 0), "xy": (0, 0), "yx": (0, 0), "yy": (1024, 0)}
RESET_STEP = 6
RESET_DECISION_LEVEL = 90

OKAY = 0
SLVERR = 2
DECERR = 3

# Update loop timing in clock edges. The accumulator update of the symbol
# taken at edge s is registered at s + 34, and the matrix of the symbol taken
# at edge t reads the accumulators of edge t - 1.
ACCUMULATE_EDGE = 34
FIRST_USE_DELAY = ACCUMULATE_EDGE + 1

GRAY_BITS = (0b00, 0b01, 0b11, 0b10)


# ARITHMETIC
def saturate(value, limit):
    return max(-limit, min(limit, value))


def saturate24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{value} does not fit {bits} bits")
    return value


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# TABLES
def atan_entry(k):
    return round_half_away(math.atan((k + 0.5) / 256) * 4096 / (2 * math.pi))


def rotation_entry(k, extra_degrees=0.0):
    angle = (4 * k + 1.5) * 2 * math.pi / 4096 + math.radians(extra_degrees)
    cosine = round_half_away(2047 * math.cos(angle))
    sine = round_half_away(2047 * math.sin(angle))
    return (cosine & 0xFFF) | ((sine & 0xFFF) << 16)


def atan_table():
    return [atan_entry(k) & 0x3FF for k in range(TABLE_WORDS)]


def rotation_table(extra_degrees=0.0):
    return [rotation_entry(k, extra_degrees) for k in range(TABLE_WORDS)]


def table_image(extra_degrees=0.0):
    """ATAN_X, ATAN_Y, ROT_X, ROT_Y as 1024 words in address order."""
    atan = atan_table()
    rotation = rotation_table(extra_degrees)
    return atan + atan + rotation + rotation


# DATAPATH STEPS
def matrix_output(tap_first, tap_second, first, second):
    """One polarization of the 2x2 matrix. Taps and inputs are (re, im)."""
    real = (tap_first[0] * first[0] - tap_first[1] * first[1]
            + tap_second[0] * second[0] - tap_second[1] * second[1])
    imag = (tap_first[0] * first[1] + tap_first[1] * first[0]
            + tap_second[0] * second[1] + tap_second[1] * second[0])
    return saturate((real + 256) >> 9, 127), saturate((imag + 256) >> 9, 127)


def fourth_power(z):
    zi, zq = z
    a = check_width(zi * zi - zq * zq, 16)
    b = check_width(2 * zi * zq, 16)
    u = check_width(a >> 6, 10)
    v = check_width(b >> 6, 10)
    c = check_width(u * u - v * v, 20)
    d = check_width(2 * u * v, 20)
    return check_width(c >> 8, 12), check_width(d >> 8, 12)


def raw_estimate(window, atan_words):
    """Quarter of the angle of the negated window sum, 0 to 1023."""
    x = -window[0]
    y = -window[1]

    # folding
    ax = abs(x)
    ay = abs(y)
    swapped = ay > ax
    if swapped:
        ax, ay = ay, ax

    # normalization
    if ax == 0:
        nx = ny = 0
    else:
        shift = 20 - ax.bit_length()
        if shift < 0:
            raise OverflowError(f"window component {ax} exceeds 20 bits")
        nx = (ax << shift) >> 10
        ny = (ay << shift) >> 10

    # ratio and table
    ratio = min(255, (256 * ny) // nx) if nx else 0
    angle = atan_words[ratio] & 0x3FF

    # octant correction
    if swapped:
        angle = 1024 - angle
    if x < 0:
        angle = 2048 - angle
    if y < 0:
        angle = -angle
    return (angle % 4096) >> 2


def phase_jump(phase, estimate):
    step = (estimate - phase) % 1024
    if step >= 512:
        step -= 1024
    return (phase + step) % 4096


def rotation_factor(phase, rotation_words):
    word = rotation_words[(phase >> 2) & 0xFF]
    cosine = to_signed(word, 12)
    sine = to_signed(word >> 16, 12)
    quadrant = phase >> 10
    return ((cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine))[quadrant]


def derotate(z, factor):
    zi, zq = z
    rc, rs = factor
    yi = saturate((zi * rc + zq * rs + 1024) >> 11, 127)
    yq = saturate((zq * rc - zi * rs + 1024) >> 11, 127)
    return yi, yq


def decide(y, level):
    di = level if y[0] >= 0 else -level
    dq = level if y[1] >= 0 else -level
    return di - y[0], dq - y[1]


def quadrant(y):
    if y[0] >= 0:
        return 0 if y[1] >= 0 else 3
    return 1 if y[1] >= 0 else 2


def decode(current, previous):
    return GRAY_BITS[(current - previous) % 4]


def rotate_error_back(error, factor):
    ei, eq = error
    rc, rs = factor
    return (ei * rc - eq * rs) >> 11, (eq * rc + ei * rs) >> 11


def correlate(error, symbol):
    """error times the conjugate of the equalizer input, exact."""
    return (error[0] * symbol[0] + error[1] * symbol[1],
            error[1] * symbol[0] - error[0] * symbol[1])


# MODEL
@dataclass
class TakenCycle:
    cycle: int            # clock cycle within the segment
    soft: tuple           # soft[pol] = ((yi, yq) for each position), pol 0 = X
    bits: tuple           # bits[pol] = (b for each position)
    phase: tuple          # phi_new of X and Y
    taps: dict            # taps used by this cycle's matrix
    subsampled: int       # position used by the update


class CprModel:
    def __init__(self, lane_positions=LANE_POSITIONS):
        self.lane_positions = lane_positions
        self.positions = LANES * lane_positions
        self.tables = table_image()
        self.core_reset()

    def core_reset(self):
        self.accumulators = {name: [part << 12 for part in RESET_TAPS[name]] for name in TAP_NAMES}
        self.phase = [0, 0]
        self.previous_quadrant = [0, 0]
        self.turn = 0
        self.taken_count = 0
        self.drop_count = 0
        self.run = True
        self.adapt = True
        self.step = RESET_STEP
        self.decision_level = RESET_DECISION_LEVEL

    # REGISTERS
    @property
    def stopped(self):
        # run_segment always drains, so the block is stopped whenever RUN is clear
        return not self.run

    def taps(self):
        return {name: tuple(part >> 12 for part in self.accumulators[name]) for name in TAP_NAMES}

    def load_tables(self, words):
        if len(words) != 4 * TABLE_WORDS:
            raise ValueError("a table image holds 1024 words")
        self.tables = [word & 0xFFFFFFFF for word in words]

    def table(self, index):
        return self.tables[index * TABLE_WORDS:(index + 1) * TABLE_WORDS]

    def write(self, address, data):
        address &= 0x1FFC
        data &= 0xFFFFFFFF
        if ADDR_TABLES <= address < ADDR_TABLES + 4 * 4 * TABLE_WORDS:
            if not self.stopped:
                return SLVERR
            self.tables[(address - ADDR_TABLES) >> 2] = data
            return OKAY
        if address in TAP_ADDRESSES.values():
            if not self.stopped:
                return SLVERR
            name = TAP_NAMES[(address - ADDR_TAP_XX) >> 2]
            self.accumulators[name] = [to_signed(data, 12) << 12, to_signed(data >> 16, 12) << 12]
            return OKAY
        if address == ADDR_CONTROL:
            self.run = bool(data & 1)
            self.adapt = bool(data & 2)
            return OKAY
        if address == ADDR_STEP:
            self.step = data & 0xF
            return OKAY
        if address == ADDR_DECISION_LEVEL:
            self.decision_level = data & 0x7F
            return OKAY
        if address in (ADDR_ID, ADDR_STATUS, ADDR_PHASE_X, ADDR_PHASE_Y,
                       ADDR_TAKEN_COUNT, ADDR_DROP_COUNT):
            return OKAY
        return DECERR

    def read(self, address):
        address &= 0x1FFC
        if ADDR_TABLES <= address < ADDR_TABLES + 4 * 4 * TABLE_WORDS:
            if not self.stopped:
                return 0, SLVERR
            return self.tables[(address - ADDR_TABLES) >> 2], OKAY
        if address in TAP_ADDRESSES.values():
            if not self.stopped:
                return 0, SLVERR
            real, imag = self.taps()[TAP_NAMES[(address - ADDR_TAP_XX) >> 2]]
            return (real & 0xFFFF) | ((imag & 0xFFFF) << 16), OKAY
        values = {
            ADDR_ID: BLOCK_ID,
            ADDR_CONTROL: int(self.run) | int(self.adapt) << 1,
            ADDR_STATUS: int(self.stopped),
            ADDR_STEP: self.step,
            ADDR_DECISION_LEVEL: self.decision_level,
            ADDR_PHASE_X: self.phase[0],
            ADDR_PHASE_Y: self.phase[1],
            ADDR_TAKEN_COUNT: self.taken_count,
            ADDR_DROP_COUNT: self.drop_count,
        }
        if address not in values:
            return 0, DECERR
        return values[address], OKAY

    # UPDATE LOOP
    def accumulate(self, update):
        for name in TAP_NAMES:
            for part in range(2):
                self.accumulators[name][part] = saturate24(
                    self.accumulators[name][part] + ((update[name][part] << 8) >> self.step))

    def tap_update(self, errors, factors, symbol):
        """Correlations g of one subsampled symbol for the four taps."""
        rotated = [rotate_error_back(errors[pol], factors[pol]) for pol in range(2)]
        return {
            "xx": correlate(rotated[0], symbol[0]),
            "xy": correlate(rotated[0], symbol[1]),
            "yx": correlate(rotated[1], symbol[0]),
            "yy": correlate(rotated[1], symbol[1]),
        }

    def run_segment(self, valid, xi, xq, yi, yq):
        """Process one segment of clock cycles and drain it.

        valid has one entry per cycle and xi, xq, yi, yq have shape
        (cycles, 4P). Cycles after the last one are bubbles until every
        update has reached the taps, as when RUN is cleared and STOPPED rises.
        """
        valid = np.asarray(valid, dtype=bool)
        inputs = [np.asarray(array, dtype=np.int64) for array in (xi, xq, yi, yq)]
        cycles = len(valid)
        for array in inputs:
            if array.shape != (cycles, self.positions):
                raise ValueError(f"inputs must have shape ({cycles}, {self.positions})")
            if array.min(initial=0) < -64 or array.max(initial=0) > 63:
                raise ValueError("inputs are 7-bit two's complement")

        taken = valid & self.run
        self.drop_count = (self.drop_count + int(np.count_nonzero(valid & ~taken))) & 0xFFFFFFFF

        sums = {}
        matrix = {}
        symbols = {}
        taps_used = {}
        subsample = {}
        pending = {}
        results = []

        for edge in range(cycles + 2):
            # accumulator update due at this edge
            update = pending.pop(edge - FIRST_USE_DELAY, None)
            if update is not None:
                self.accumulate(update)

            # matrix and fourth power of the cycle taken now
            if edge < cycles and taken[edge]:
                taps = self.taps()
                outputs = [[], []]
                symbol_pairs = []
                for position in range(self.positions):
                    ex = (int(inputs[0][edge, position]), int(inputs[1][edge, position]))
                    ey = (int(inputs[2][edge, position]), int(inputs[3][edge, position]))
                    outputs[0].append(matrix_output(taps["xx"], taps["xy"], ex, ey))
                    outputs[1].append(matrix_output(taps["yx"], taps["yy"], ex, ey))
                    symbol_pairs.append((ex, ey))
                sums[edge] = [self.window_sum(outputs[pol]) for pol in range(2)]
                matrix[edge] = outputs
                symbols[edge] = symbol_pairs
                taps_used[edge] = taps
                subsample[edge] = self.turn
                self.turn = (self.turn + 1) % self.positions
                self.taken_count = (self.taken_count + 1) & 0xFFFFFFFF

            # estimate, derotation and update of the cycle whose window is complete
            cycle = edge - 2
            if cycle >= 0 and taken[cycle]:
                results.append(self.finish_cycle(cycle, sums, matrix[cycle], symbols[cycle],
                                                 taps_used[cycle], subsample[cycle], pending))
                del matrix[cycle], symbols[cycle], taps_used[cycle]

        for cycle in sorted(pending):
            self.accumulate(pending[cycle])
        return results

    def window_sum(self, outputs):
        total = [0, 0]
        for lane in range(LANES):
            partial = [0, 0]
            for position in range(lane * self.lane_positions, (lane + 1) * self.lane_positions):
                power = fourth_power(outputs[position])
                partial[0] += power[0]
                partial[1] += power[1]
            total[0] += check_width(partial[0], 14)
            total[1] += check_width(partial[1], 14)
        return total

    def finish_cycle(self, cycle, sums, outputs, symbol_pairs, taps, position_used, pending):
        soft = ([], [])
        bits = ([], [])
        factors = []
        errors = ([], [])
        for pol in range(2):
            window = [0, 0]
            for offset in range(-2, 3):
                term = sums[cycle + offset][pol] if cycle + offset in sums else (0, 0)
                window[0] += term[0]
                window[1] += term[1]
            check_width(window[0], 20)
            check_width(window[1], 20)

            estimate = raw_estimate(window, self.table(pol))
            self.phase[pol] = phase_jump(self.phase[pol], estimate)
            factor = rotation_factor(self.phase[pol], self.table(2 + pol))
            factors.append(factor)

            previous = self.previous_quadrant[pol]
            for position in range(self.positions):
                y = derotate(outputs[pol][position], factor)
                current = quadrant(y)
                soft[pol].append(y)
                bits[pol].append(decode(current, previous))
                error = decide(y, self.decision_level)
                check_width(error[0], 9)
                check_width(error[1], 9)
                errors[pol].append(error)
                previous = current
            self.previous_quadrant[pol] = previous

        if self.adapt:
            error_pair = (errors[0][position_used], errors[1][position_used])
            pending[cycle] = self.tap_update(error_pair, factors, symbol_pairs[position_used])

        return TakenCycle(cycle=cycle,
                          soft=(tuple(soft[0]), tuple(soft[1])),
                          bits=(tuple(bits[0]), tuple(bits[1])),
                          phase=tuple(self.phase),
                          taps=taps,
                          subsampled=position_used)
