"""Bit-exact reference model of the Greenshank-EQ list equalizer."""

from dataclasses import dataclass, field

LEVELS = (-5, -3, -1, 1, 3, 5)
LEVELS_PER_BURST = 144
LEVELS_PER_BLOCK = 8
BLOCKS_PER_BURST = 18
HISTORY = 4
CHILDREN = 4
BITS_PER_LABEL = 5

METRIC_MAX = (1 << 18) - 1
MAGNITUDE_MAX = (1 << 10) - 1
LLR_ABSENT = 31
SCALE_MAX = 15
CLIP_MAX = 31
DEFAULT_SCALE = 6
DEFAULT_CLIP = 31
DEFAULT_LIST_SIZE = 6
LIST_SIZES = range(6, 11)

NO_SYMBOL = (0, 0)

# labels by row b = 5 .. -5 and column a = -5 .. 5
LABEL_ROWS = {
    5: (None, 2, 0, 16, 18, None),
    3: (30, 10, 8, 24, 26, 31),
    1: (28, 12, 13, 9, 25, 29),
    -1: (20, 4, 5, 1, 17, 21),
    -3: (22, 6, 7, 3, 19, 23),
    -5: (None, 14, 15, 11, 27, None),
}

LABEL_OF = {
    (a, b): label
    for b, row in LABEL_ROWS.items()
    for a, label in zip(LEVELS, row)
    if label is not None
}
POINT_OF = {label: point for point, label in LABEL_OF.items()}
POINTS = tuple(sorted(LABEL_OF))


# level word fields: name, low bit, width, signed
LEVEL_FIELDS = (
    ("y_re", 0, 14, True),
    ("y_im", 14, 14, True),
    ("d", 28, 12, False),
    ("r1_re", 40, 12, True),
    ("r1_im", 52, 12, True),
    ("r2_re", 64, 12, True),
    ("r2_im", 76, 12, True),
    ("r3_re", 88, 12, True),
    ("r3_im", 100, 12, True),
    ("r4_re", 112, 12, True),
    ("r4_im", 124, 12, True),
    ("first", 136, 1, False),
    ("last", 137, 1, False),
    ("tag", 138, 6, False),
)
LEVEL_WORD_BITS = 144


@dataclass(frozen=True)
class Level:
    y_re: int = 0
    y_im: int = 0
    d: int = 0
    r: tuple = ((0, 0),) * HISTORY
    first: bool = False
    last: bool = False
    tag: int = 0

    def row(self):
        return Level(self.y_re, self.y_im, self.d, self.r)


PADDING_ROW = Level()


def field_range(width, signed):
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def pack_level(level):
    values = {
        "y_re": level.y_re,
        "y_im": level.y_im,
        "d": level.d,
        "first": int(level.first),
        "last": int(level.last),
        "tag": level.tag,
    }
    for j, (re, im) in enumerate(level.r, start=1):
        values[f"r{j}_re"] = re
        values[f"r{j}_im"] = im
    word = 0
    for name, low, width, signed in LEVEL_FIELDS:
        value = values[name]
        lowest, highest = field_range(width, signed)
        if not lowest <= value <= highest:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_level(word):
    if not 0 <= word < (1 << LEVEL_WORD_BITS):
        raise ValueError("level word is not 144 bits")
    values = {}
    for name, low, width, signed in LEVEL_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    r = tuple((values[f"r{j}_re"], values[f"r{j}_im"]) for j in range(1, HISTORY + 1))
    return Level(values["y_re"], values["y_im"], values["d"], r,
                 bool(values["first"]), bool(values["last"]), values["tag"])


# E1: cancellation of the last four symbols
def cancel(level, history):
    """history[j - 1] is the symbol decided j levels earlier."""
    e_re = level.y_re
    e_im = level.y_im
    for (r_re, r_im), (x_re, x_im) in zip(level.r, history):
        e_re -= r_re * x_re - r_im * x_im
        e_im -= r_re * x_im + r_im * x_re
    return e_re, e_im


# E2: per-axis ranks and magnitudes
def axis_ranks(e, d):
    """Rank of each level on one axis, in the comparator form.

    For levels a < a' with midpoint k, a' comes first iff g_k = (d != 0 and e > k*d). The d != 0
    term keeps ties to the lower level when the diagonal is zero, as the distance rule demands.
    """
    greater = {k: d != 0 and e > k * d for k in range(-4, 5)}
    ranks = {}
    for a in LEVELS:
        before = 0
        for other in LEVELS:
            if other == a:
                continue
            midpoint = (a + other) // 2
            if (other > a) == greater[midpoint]:
                before += 1
        ranks[a] = before
    return ranks


def axis_magnitudes(e, d):
    return {a: min(abs(e - a * d) >> 3, MAGNITUDE_MAX) for a in LEVELS}


@dataclass(frozen=True, slots=True)
class Child:
    point: tuple
    bm: int
    m: int
    n: int

    @property
    def key(self):
        return (self.bm, self.m + self.n, self.n)


def check_level_ranges(e_re, e_im, d):
    lowest, highest = field_range(18, True)
    for e in (e_re, e_im):
        for a in LEVELS:
            if not lowest <= e - a * d <= highest:
                raise ValueError(f"error {e} - {a}*{d} does not fit 18 bits")
    if not 0 <= d < 4096:
        raise ValueError("diagonal does not fit 12 bits")


def all_children(e_re, e_im, d):
    check_level_ranges(e_re, e_im, d)
    rank_re = axis_ranks(e_re, d)
    rank_im = axis_ranks(e_im, d)
    mag_re = axis_magnitudes(e_re, d)
    mag_im = axis_magnitudes(e_im, d)
    children = []
    for a, b in POINTS:
        bm = min(METRIC_MAX, (mag_re[a] ** 2 + mag_im[b] ** 2) >> 2)
        children.append(Child((a, b), bm, rank_re[a], rank_im[b]))
    return children


# E3: the four children
def four_children(e_re, e_im, d):
    return sorted(all_children(e_re, e_im, d), key=lambda child: child.key)[:CHILDREN]


def merge(first, second):
    merged = []
    i = j = 0
    while i < len(first) and j < len(second):
        if first[i].key <= second[j].key:
            merged.append(first[i])
            i += 1
        else:
            merged.append(second[j])
            j += 1
    return merged + first[i:] + second[j:]


def four_children_structured(e_re, e_im, d):
    """The hardware rule: a merge of the row (m, 0), the column (0, n) and the point (1, 1)."""
    by_ranks = {(child.m, child.n): child for child in all_children(e_re, e_im, d)}
    row = [by_ranks[(m, 0)] for m in range(5) if (m, 0) in by_ranks]
    column = [by_ranks[(0, n)] for n in range(1, 5) if (0, n) in by_ranks]
    diagonal = [by_ranks[(1, 1)]] if (1, 1) in by_ranks else []
    return merge(merge(row, column), diagonal)[:CHILDREN]


# S1/S2: survivor selection
@dataclass(frozen=True)
class Survivor:
    valid: bool
    metric: int
    path: tuple


INVALID = Survivor(False, 0, ())


def select_survivors(candidates, list_size):
    """candidates: (valid, metric, lane, child, path); best list_size in the total order."""
    ordered = sorted(candidates, key=lambda c: (not c[0], c[1], c[2], c[3]))
    return [Survivor(c[0], c[1], c[4]) if c[0] else INVALID for c in ordered[:list_size]]


# blocks
def history_of(path, seed, position):
    history = []
    for j in range(1, HISTORY + 1):
        back = position - j
        history.append(path[back] if back >= 0 else seed[back + HISTORY])
    return history


def run_block(rows, seed, list_size):
    """rows: eight Levels; seed: symbols at the previous block's positions 4..7."""
    survivors = [Survivor(True, 0, ())] + [INVALID] * (list_size - 1)
    for position, row in enumerate(rows):
        candidates = []
        for lane, parent in enumerate(survivors):
            if not parent.valid:
                for child_index in range(CHILDREN):
                    candidates.append((False, 0, lane, child_index, ()))
                continue
            e_re, e_im = cancel(row, history_of(parent.path, seed, position))
            for child_index, child in enumerate(four_children(e_re, e_im, row.d)):
                metric = min(METRIC_MAX, parent.metric + child.bm)
                candidates.append((True, metric, lane, child_index, parent.path + (child.point,)))
        survivors = select_survivors(candidates, list_size)
    return survivors


def entry_word(survivor):
    """Candidate-list entry: labels p7..p0 above the 18-bit metric."""
    word = survivor.metric
    for position, point in enumerate(survivor.path):
        word |= LABEL_OF[point] << (18 + BITS_PER_LABEL * position)
    return word


# LLRs
def check_settings(scale, clip):
    if not 0 <= scale <= SCALE_MAX or not 0 <= clip <= CLIP_MAX:
        raise ValueError(f"settings out of range: scale {scale}, clip {clip}")


def llr_value(m1, m0, scale, clip):
    """m1, m0: least metrics with the bit at 1 and at 0; None where no entry has that value."""
    if m1 is None:
        return LLR_ABSENT
    if m0 is None:
        return -LLR_ABSENT
    difference = m1 - m0
    if scale == 0:
        value = difference
    else:
        value = (abs(difference) + (1 << (scale - 1))) >> scale
        if difference < 0:
            value = -value
    return max(-clip, min(clip, value))


def llr_word(values):
    word = 0
    for bit, value in enumerate(values):
        word |= (value & 0x3F) << (6 * bit)
    return word


def position_llrs(entries, position, scale, clip):
    values = []
    for bit in range(BITS_PER_LABEL):
        least = {0: None, 1: None}
        for entry in entries:
            value = (LABEL_OF[entry.path[position]] >> bit) & 1
            if least[value] is None or entry.metric < least[value]:
                least[value] = entry.metric
        values.append(llr_value(least[1], least[0], scale, clip))
    return values


def header_word(tag, short, long):
    return (1 << 31) | (int(long) << 7) | (int(short) << 6) | (tag & 0x3F)


# one burst through the tree
def equalize_burst(rows, list_size, scale, clip):
    """Returns the 144 LLR words and the 18 final block lists."""
    if list_size not in LIST_SIZES:
        raise ValueError(f"list size {list_size} is outside 6..10")
    check_settings(scale, clip)
    if len(rows) != LEVELS_PER_BURST:
        raise ValueError("a burst has 144 levels")
    words = []
    lists = []
    seed = (NO_SYMBOL,) * HISTORY
    for block in range(BLOCKS_PER_BURST):
        block_rows = rows[LEVELS_PER_BLOCK * block:LEVELS_PER_BLOCK * (block + 1)]
        entries = run_block(block_rows, seed, list_size)
        lists.append(entries)
        for position in range(LEVELS_PER_BLOCK):
            words.append(llr_word(position_llrs(entries, position, scale, clip)))
        seed = entries[0].path[LEVELS_PER_BLOCK - HISTORY:]
    return words, lists


# framing of the level stream
@dataclass
class Burst:
    start: int
    tag: int
    rows: list = field(default_factory=list)
    short: bool = False
    long: bool = False
    padded: int = 0


@dataclass
class Framing:
    bursts: list
    discarded: list
    open_burst: Burst = None


def frame_levels(words):
    """Splits a raw level stream into bursts by the flags and the level counter."""
    bursts = []
    discarded = []
    current = None

    def close_short(burst):
        burst.padded = LEVELS_PER_BURST - len(burst.rows)
        burst.rows.extend([PADDING_ROW] * burst.padded)
        burst.short = True
        bursts.append(burst)

    for index, word in enumerate(words):
        level = unpack_level(word)

        if current is None and not level.first:
            discarded.append(index)
            continue

        if level.first:
            if current is not None:
                close_short(current)
            current = Burst(index, level.tag)

        current.rows.append(level.row())
        if len(current.rows) == LEVELS_PER_BURST:
            current.long = not level.last
            bursts.append(current)
            current = None
        elif level.last:
            close_short(current)
            current = None

    return Framing(bursts, discarded, current)


# whole block
@dataclass
class BurstResult:
    tag: int
    start: int
    short: bool
    long: bool
    padded: int
    scale: int
    clip: int
    lists: list
    words: list


@dataclass
class Result:
    words: list
    bursts: list
    discarded: list
    open_burst: Burst
    short_seen: bool
    long_seen: bool
    discard_seen: bool


def run(level_words, settings=None, list_size=DEFAULT_LIST_SIZE):
    """level_words: 144-bit words in send order; settings: (scale, clip) per burst that is framed.

    A burst still open at the end of the stream produces no output, as in the hardware, which
    waits for its remaining levels.
    """
    framing = frame_levels(level_words)
    if settings is None:
        settings = [(DEFAULT_SCALE, DEFAULT_CLIP)] * len(framing.bursts)
    if len(settings) < len(framing.bursts):
        raise ValueError(f"{len(framing.bursts)} bursts but settings for {len(settings)}")

    words = []
    results = []
    for burst, (scale, clip) in zip(framing.bursts, settings):
        llrs, lists = equalize_burst(burst.rows, list_size, scale, clip)
        burst_words = [header_word(burst.tag, burst.short, burst.long)] + llrs
        words.extend(burst_words)
        results.append(BurstResult(burst.tag, burst.start, burst.short, burst.long, burst.padded,
                                   scale, clip, lists, burst_words))

    return Result(words, results, framing.discarded, framing.open_burst,
                  any(b.short for b in framing.bursts), any(b.long for b in framing.bursts),
                  bool(framing.discarded))
