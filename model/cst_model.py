import dataclasses

NODES = 6
SWITCHES = 4
SOURCES = 3
ROWS = 2
COLUMNS = 8
TILES = ROWS * COLUMNS

STATE_BITS = 24
COEF_BITS = 18
SHIFT_LIMIT = 19
PIVOT_MIN = 16
RM_MAX = (1 << 17) - 1

COMMAND_STEP = 0
COMMAND_CLEAR = 1
COMMAND_HOLD = 2

FLAG_SATURATION = 0
FLAG_PIVOT = 1
FLAG_STROBE_OVERRUN = 2
FLAG_LINE_OVERRUN = 3
FLAG_HOLD = 4
FLAG_CLEAR = 5

GROUND = 15

CLAMP_KINDS = ("injection", "e", "v0", "factor", "update", "forward",
               "diagonal", "back", "voltage", "h_west", "h_east", "branch")


def word_count(nodes):
    return nodes * (nodes + 1) // 2 + 7 * nodes + 21


def rnd(x, k):
    if k == 0:
        return x
    half = 1 << (k - 1)
    if x >= 0:
        return (x + half) >> k
    return -((-x + half) >> k)


def clamp(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def to_signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        return word - (1 << bits)
    return word


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


SEED = [((1 << 27) + (513 + 2 * k)) // (2 * (513 + 2 * k)) for k in range(256)]


def recip(d):
    # returns (rm, p, fault) with 1/d = rm * 2^-17 * 2^-p
    if d < PIVOT_MIN:
        return RM_MAX, 4, True
    p = d.bit_length() - 1
    m = d << (22 - p)
    seed = SEED[(m >> 14) & 0xFF]
    t = m * seed
    f = ((1 << 40) - t) >> 17
    y1 = (seed * f + (1 << 21)) >> 22
    return min(y1, RM_MAX), p, False


# arithmetic

class FixedArithmetic:
    """Integer arithmetic of the tile, with the step's clamp and fault record."""

    exact = True

    def __init__(self):
        self.begin()

    def begin(self):
        self.saturated = False
        self.fault = False
        self.clamps = set()
        self.pivots = []

    def rnd(self, x, k):
        assert k >= 0
        return rnd(x, k)

    def shl(self, x, k):
        return x << k

    def _sat(self, x, bits, kind):
        y = clamp(x, bits)
        if y != x:
            self.saturated = True
            self.clamps.add(kind)
        return y

    def sat24(self, x, kind):
        return self._sat(x, STATE_BITS, kind)

    def sat18(self, x, kind):
        return self._sat(x, COEF_BITS, kind)

    def recip(self, d):
        self.pivots.append(d)
        rm, p, fault = recip(d)
        self.fault |= fault
        return rm, p


class FloatArithmetic:
    """The same step in real numbers: no rounding, no clamp, exact reciprocal."""

    exact = False

    def __init__(self):
        self.begin()

    def begin(self):
        self.saturated = False
        self.fault = False
        self.clamps = set()
        self.pivots = []

    def rnd(self, x, k):
        return x / 2.0 ** k

    def shl(self, x, k):
        return x * 2.0 ** k

    def sat24(self, x, kind):
        return x

    def sat18(self, x, kind):
        return x

    def recip(self, d):
        self.pivots.append(d / 1.0)
        if d <= 0:
            self.fault = True
            return float(RM_MAX), 4
        return 2.0 ** 17 / d, 0


# configuration

@dataclasses.dataclass
class Coefficients:
    nodes: int
    r: list
    t: list
    zth: list
    ron: list
    roff: list
    g: list
    y_west: object
    y_east: object
    branch_a: list
    branch_b: list
    branch_capacitive: list
    shift_field: int = 0
    select: tuple = (0, 0)
    control_reserved: int = 0

    @property
    def shift(self):
        return min(self.shift_field, SHIFT_LIMIT)

    @property
    def branches(self):
        return 2 * self.nodes

    def words(self):
        n = self.nodes
        words = []
        coefficient = []
        for row in range(n):
            for column in range(row, n):
                coefficient.append(self.r[row][column])
        for node in range(n):
            coefficient.extend(self.t[node][w] for w in range(SWITCHES))
        for p in range(SWITCHES):
            for q in range(p, SWITCHES):
                coefficient.append(self.zth[p][q])
        for w in range(SWITCHES):
            coefficient.extend((self.ron[w], self.roff[w]))
        coefficient.extend(self.g)
        coefficient.extend((self.y_west, self.y_east))
        for c in coefficient:
            if not isinstance(c, int) or clamp(c, COEF_BITS) != c:
                raise ValueError("coefficient %r does not fit 18 bits" % (c,))
            words.append(to_unsigned(c, COEF_BITS))
        for k in range(n):
            fields = []
            for b in (2 * k, 2 * k + 1):
                fields.append((self.branch_a[b] & 15)
                              | (self.branch_b[b] & 15) << 4
                              | (1 if self.branch_capacitive[b] else 0) << 8)
            words.append(fields[0] | fields[1] << 9)
        words.append((self.shift_field & 31)
                     | (self.select[0] & 15) << 5
                     | (self.select[1] & 15) << 9
                     | (self.control_reserved & 31) << 13)
        assert len(words) == word_count(n)
        return words

    @classmethod
    def from_words(cls, nodes, words):
        if not 6 <= nodes <= 10:
            raise ValueError("NODES must be 6 to 10")
        if len(words) != word_count(nodes):
            raise ValueError("expected %d words" % word_count(nodes))
        stream = iter(words)

        def coefficient():
            return to_signed(next(stream), COEF_BITS)

        r = [[0] * nodes for _ in range(nodes)]
        for row in range(nodes):
            for column in range(row, nodes):
                r[row][column] = r[column][row] = coefficient()
        t = [[coefficient() for _ in range(SWITCHES)] for _ in range(nodes)]
        zth = [[0] * SWITCHES for _ in range(SWITCHES)]
        for p in range(SWITCHES):
            for q in range(p, SWITCHES):
                zth[p][q] = zth[q][p] = coefficient()
        ron, roff = [], []
        for _ in range(SWITCHES):
            ron.append(coefficient())
            roff.append(coefficient())
        g = [coefficient() for _ in range(2 * nodes)]
        y_west = coefficient()
        y_east = coefficient()
        branch_a, branch_b, branch_capacitive = [], [], []
        for _ in range(nodes):
            word = next(stream)
            for field in (word & 0x1FF, word >> 9 & 0x1FF):
                branch_a.append(field & 15)
                branch_b.append(field >> 4 & 15)
                branch_capacitive.append(bool(field >> 8 & 1))
        control = next(stream)
        return cls(nodes, r, t, zth, ron, roff, g, y_west, y_east,
                   branch_a, branch_b, branch_capacitive,
                   shift_field=control & 31,
                   select=(control >> 5 & 15, control >> 9 & 15),
                   control_reserved=control >> 13 & 31)


# solver

def factor(a, z):
    """L D L' of the upper triangle z in Q20.4, in place; returns L and the reciprocals."""
    rm = [0] * SWITCHES
    pos = [0] * SWITCHES
    lower = [[0] * SWITCHES for _ in range(SWITCHES)]
    for j in range(SWITCHES):
        rm[j], pos[j] = a.recip(z[j][j])
        for q in range(j + 1, SWITCHES):
            lower[q][j] = a.sat18(a.rnd(z[j][q] * rm[j], pos[j] + 1), "factor")
        for q in range(j + 1, SWITCHES):
            for r in range(q, SWITCHES):
                z[q][r] = a.sat24(a.rnd(a.shl(z[q][r], 16) - lower[q][j] * z[j][r], 16),
                                  "update")
    return lower, rm, pos


def impedance(a, c, switches):
    z = [[0] * SWITCHES for _ in range(SWITCHES)]
    for p in range(SWITCHES):
        for q in range(p, SWITCHES):
            value = c.zth[p][q]
            if p == q:
                value += c.ron[p] if switches >> p & 1 else c.roff[p]
            z[p][q] = a.shl(value, 4)
    return z


# frames

@dataclasses.dataclass
class StepBeat:
    command: int = COMMAND_STEP
    switches: int = 0
    sources: tuple = (0, 0, 0)
    number: int = 0
    strobe: bool = True

    def pack(self):
        word = (1 if self.strobe else 0) << 95
        word |= (self.command & 3) << 93
        word |= (self.switches & 15) << 89
        for index, sample in enumerate(self.sources):
            word |= to_unsigned(sample, STATE_BITS) << (64 - 24 * index)
        return word | (self.number & 0xFFFF)

    @classmethod
    def unpack(cls, word):
        return cls(command=word >> 93 & 3,
                   switches=word >> 89 & 15,
                   sources=tuple(to_signed(word >> (64 - 24 * i), STATE_BITS)
                                 for i in range(SOURCES)),
                   number=word & 0xFFFF,
                   strobe=bool(word >> 95 & 1))


@dataclasses.dataclass
class StepResult:
    number: int
    flags: int
    values: tuple
    sent: bool
    h_west: object
    h_east: object
    v: list
    pivots: list
    clamps: set

    def beat(self):
        return ((self.number & 0xFF) << 56 | (self.flags & 0xFF) << 48
                | to_unsigned(self.values[0], STATE_BITS) << 24
                | to_unsigned(self.values[1], STATE_BITS))


# tile

class Tile:
    def __init__(self, coefficients, arithmetic=FixedArithmetic):
        self.c = coefficients
        self.arithmetic = arithmetic()
        self.reset()

    def reset(self):
        zero = 0 if self.arithmetic.exact else 0.0
        n = self.c.nodes
        self.j = [zero] * (2 * n)
        self.v = [zero] * n
        self.hw = zero
        self.he = zero
        self.west_pending = False
        self.east_pending = False
        self.strobe_overrun = False
        self.line_overrun = False

    def node_voltage(self, node):
        if 0 <= node < self.c.nodes:
            return self.v[node]
        return 0 if self.arithmetic.exact else 0.0

    # line words and strobes between steps

    def receive_west(self, word):
        if self.west_pending:
            self.line_overrun = True
        self.hw = word
        self.west_pending = True

    def receive_east(self, word):
        if self.east_pending:
            self.line_overrun = True
        self.he = word
        self.east_pending = True

    def drop_strobe(self):
        self.strobe_overrun = True

    def _sticky_flags(self):
        flags = 0
        if self.strobe_overrun:
            flags |= 1 << FLAG_STROBE_OVERRUN
        if self.line_overrun:
            flags |= 1 << FLAG_LINE_OVERRUN
        self.strobe_overrun = False
        self.line_overrun = False
        return flags

    def _result(self, beat, flags, sent, h_west, h_east):
        values = tuple(self.node_voltage(node) for node in self.c.select)
        return StepResult(beat.number, flags, values, sent, h_west, h_east,
                          list(self.v), list(self.arithmetic.pivots),
                          set(self.arithmetic.clamps))

    # step command

    def step(self, beat):
        a = self.arithmetic
        a.begin()

        if beat.command >= COMMAND_HOLD:
            flags = self._sticky_flags() | 1 << FLAG_HOLD
            return self._result(beat, flags, False, None, None)

        flags = 0
        if beat.command == COMMAND_CLEAR:
            zero = 0 if a.exact else 0.0
            self.j = [zero] * len(self.j)
            self.hw = zero
            self.he = zero
            flags |= 1 << FLAG_CLEAR
        self.west_pending = False
        self.east_pending = False

        c = self.c
        n = c.nodes
        s = c.shift
        hw, he = self.hw, self.he

        # injection
        total = [0] * n
        for k in range(2 * n):
            if c.branch_b[k] < n:
                total[c.branch_b[k]] += self.j[k]
            if c.branch_a[k] < n:
                total[c.branch_a[k]] -= self.j[k]
        for index in range(SOURCES):
            total[index + 1] += beat.sources[index]
        total[0] -= hw
        total[n - 1] -= he
        i = [a.sat24(x, "injection") for x in total]

        e = [a.sat24(a.rnd(sum(c.t[m][w] * i[m] for m in range(n)), s), "e")
             for w in range(SWITCHES)]
        v0 = [a.sat24(a.rnd(sum(c.r[row][m] * i[m] for m in range(n)), s), "v0")
              for row in range(n)]

        # impedance
        z = impedance(a, c, beat.switches)

        # factor
        lower, rm, pos = factor(a, z)

        # forward, diagonal and back substitution
        y = [e[0]] + [0] * (SWITCHES - 1)
        for q in range(1, SWITCHES):
            y[q] = a.sat24(a.rnd(a.shl(e[q], 16)
                                 - sum(lower[q][k] * y[k] for k in range(q)), 16),
                           "forward")
        x = [a.sat24(a.rnd(y[q] * rm[q] * 4, pos[q] + 15 - s), "diagonal")
             for q in range(SWITCHES)]
        ic = [0] * SWITCHES
        ic[3] = x[3]
        for q in (2, 1, 0):
            ic[q] = a.sat24(a.rnd(a.shl(x[q], 16)
                                  - sum(lower[k][q] * ic[k] for k in range(q + 1, SWITCHES)), 16),
                            "back")

        # node voltages
        self.v = [a.sat24(a.rnd(a.shl(v0[m], s)
                                - sum(c.t[m][w] * ic[w] for w in range(SWITCHES)), s),
                          "voltage")
                  for m in range(n)]

        # line histories, then branch histories
        h_west = a.sat24(a.rnd(-(c.y_west * self.v[0]) - a.shl(hw, s), s), "h_west")
        h_east = a.sat24(a.rnd(-(c.y_east * self.v[n - 1]) - a.shl(he, s), s), "h_east")
        updated = []
        for k in range(2 * n):
            g = c.g[k]
            total = (g * self.node_voltage(c.branch_a[k])
                     - g * self.node_voltage(c.branch_b[k])
                     + a.shl(self.j[k], s))
            if c.branch_capacitive[k]:
                total = -total
            updated.append(a.sat24(a.rnd(total, s), "branch"))
        self.j = updated

        if a.saturated:
            flags |= 1 << FLAG_SATURATION
        if a.fault:
            flags |= 1 << FLAG_PIVOT
        flags |= self._sticky_flags()
        return self._result(beat, flags, True, h_west, h_east)


# cluster

def tile_index(row, column):
    return COLUMNS * row + column


class Cluster:
    def __init__(self, coefficients, arithmetic=FixedArithmetic):
        assert len(coefficients) == TILES
        self.tiles = [Tile(c, arithmetic) for c in coefficients]
        self.number = 0

    def step(self, command, gate_state, sources):
        results = []
        for t, tile in enumerate(self.tiles):
            beat = StepBeat(command=command,
                            switches=gate_state >> (4 * t) & 15,
                            sources=tuple(sources[t]),
                            number=self.number)
            results.append(tile.step(beat))

        # line ring, used at the next step
        for row in range(ROWS):
            for column in range(COLUMNS):
                result = results[tile_index(row, column)]
                if not result.sent:
                    continue
                if column + 1 < COLUMNS:
                    self.tiles[tile_index(row, column + 1)].receive_west(result.h_east)
                else:
                    self.tiles[tile_index(1 - row, column)].receive_east(result.h_east)
                if column > 0:
                    self.tiles[tile_index(row, column - 1)].receive_east(result.h_west)
                else:
                    self.tiles[tile_index(1 - row, column)].receive_west(result.h_west)

        burst = [dac_header(self.number, results)]
        for t, result in enumerate(results):
            for channel in range(2):
                burst.append(dac_result(t, channel, result))
        self.number = (self.number + 1) & 0xFFFF
        return burst, results


def dac_header(number, results):
    flags = 0
    for result in results:
        flags |= result.flags
    return (number & 0xFFFF) << 16 | flags & 0xFF


def dac_result(tile, channel, result):
    flags = result.flags
    overrun = (flags >> FLAG_STROBE_OVERRUN | flags >> FLAG_LINE_OVERRUN) & 1
    return (tile << 28 | channel << 27 | overrun << 26
            | (flags >> FLAG_PIVOT & 1) << 25 | (flags >> FLAG_SATURATION & 1) << 24
            | to_unsigned(result.values[channel], STATE_BITS))


# self-test

assert rnd(-5, 1) == -3
assert rnd(-4, 1) == -2
assert rnd(5, 1) == 3
assert rnd(4, 1) == 2
assert rnd(-3, 2) == -1
assert SEED[0] == 130816
assert SEED[255] == 65600
assert word_count(8) == 113
assert word_count(6) == 84
assert word_count(10) == 146
