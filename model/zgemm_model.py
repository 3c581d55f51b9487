"""ZGEMM tile reference model"""

import struct
from dataclasses import dataclass, replace

# Schedule sizes
VECTOR_VALUES = 64
K_LANES = 8
CHUNKS = VECTOR_VALUES // K_LANES
DIGITS = 7
ENGINES = 4
STEPS = 7
PASS_CYCLES = CHUNKS * STEPS
BEATS_PER_VECTOR = 32
STAGING_SLOTS = 4

# Arithmetic widths and values
SUM_BITS = 120
PASS_SUM_LIMIT = 1 << 115
PASS_ZERO_BITS = 48
INTEGER_LIMIT = 1 << 54
DIGIT_BIAS = 0x80808080808080
ZERO_VECTOR_EXPONENT = -1074
TERM_BITS = (19, 19, 21)
FRACTION_MASK = (1 << 52) - 1
INFINITY = 0x7FF0000000000000
DEFAULT_NAN = 0x7FF8000000000000

# Revision A wraps a merged sum modulo 2^120, revision B returns NaN for that part
REVISIONS = ("A", "B")

# Pair table, pair n on engine n mod 4 in step n div 4
PAIRS = tuple((i, weight - i) for weight in range(DIGITS) for i in range(weight + 1))


# FP64 parts

def double_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def bits_double(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def complex_bits(value):
    value = complex(value)
    return double_bits(value.real), double_bits(value.imag)


def part_special(bits):
    return (bits >> 52) & 0x7FF == 0x7FF


def part_exponent(bits):
    biased = (bits >> 52) & 0x7FF
    fraction = bits & FRACTION_MASK
    if biased == 0x7FF or bits & ~(1 << 63) == 0:
        return None
    if biased:
        return biased - 1023
    return fraction.bit_length() - 1075


def vector_parts(values):
    return [part for value in values for part in value]


# Shared exponent and integers

def shared_exponent(values):
    exponents = [part_exponent(part) for part in vector_parts(values)]
    return max((e for e in exponents if e is not None), default=ZERO_VECTOR_EXPONENT)


def part_integer(bits, emax):
    # Give NaN and infinity parts no value, because the element returns NaN whatever
    # they are. The slicer may produce anything there, so engine terms of a special
    # vector are not comparable.
    if part_special(bits):
        return 0
    biased = (bits >> 52) & 0x7FF
    significand = bits & FRACTION_MASK
    if biased:
        significand |= 1 << 52
    shift = max(biased, 1) - (emax + 1022)
    magnitude = significand << shift if shift >= 0 else significand >> -shift
    if magnitude >= INTEGER_LIMIT:
        raise ArithmeticError(f"part {bits:#018x} exceeds 2^54 at Emax {emax}")
    return -magnitude if bits >> 63 else magnitude


def recode(integer):
    biased = integer + DIGIT_BIAS
    digits = tuple(((biased >> (8 * (DIGITS - 1 - i))) & 0xFF) - 128 for i in range(DIGITS))

    # check that the digits rebuild the integer
    rebuilt = sum(digit << (8 * (DIGITS - 1 - i)) for i, digit in enumerate(digits))
    if rebuilt != integer:
        raise ArithmeticError(f"integer {integer:#x} does not recode into seven digits")
    return digits


@dataclass(frozen=True)
class SlicedVector:
    emax: int
    special: bool
    integers: tuple
    digits: tuple

    @property
    def exponent(self):
        return self.emax - 53


def slice_vector(values):
    if len(values) != VECTOR_VALUES:
        raise ValueError(f"a vector holds {VECTOR_VALUES} complex values, not {len(values)}")
    emax = shared_exponent(values)
    special = any(part_special(part) for part in vector_parts(values))
    integers = tuple((part_integer(real, emax), part_integer(imag, emax)) for real, imag in values)
    digits = tuple((recode(real), recode(imag)) for real, imag in integers)
    return SlicedVector(emax, special, integers, digits)


def plane_words(vector, chunk, plane):
    real = imag = 0
    for lane in range(K_LANES):
        digits_real, digits_imag = vector.digits[chunk * K_LANES + lane]
        real |= (digits_real[plane] & 0xFF) << (8 * lane)
        imag |= (digits_imag[plane] & 0xFF) << (8 * lane)
    return real, imag


# Engine terms

@dataclass(frozen=True)
class EngineTerm:
    pair: tuple
    weight: int
    s1: int
    s2: int
    s3: int


@dataclass(frozen=True)
class TermSet:
    cycle: int
    chunk: int
    step: int
    first: bool
    last: bool
    terms: tuple


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


def engine_term(row, column, chunk, pair):
    i, j = pair
    s1 = s2 = s3 = 0
    for lane in range(chunk * K_LANES, (chunk + 1) * K_LANES):
        a_real = row.digits[lane][0][i]
        a_imag = row.digits[lane][1][i]
        b_real = column.digits[lane][0][j]
        b_imag = column.digits[lane][1][j]
        s1 += a_real * b_real
        s2 += a_imag * b_imag
        s3 += (a_real + a_imag) * (b_real + b_imag)
    for value, bits in zip((s1, s2, s3), TERM_BITS):
        if not signed_fits(value, bits):
            raise ArithmeticError(f"engine term {value} exceeds {bits} bits")
    return EngineTerm(pair, i + j, s1, s2, s3)


def engine_term_sets(row, column):
    term_sets = []
    for chunk in range(CHUNKS):
        for step in range(STEPS):
            pairs = PAIRS[step * ENGINES:(step + 1) * ENGINES]
            terms = tuple(engine_term(row, column, chunk, pair) for pair in pairs)
            first = chunk == 0 and step == 0
            last = chunk == CHUNKS - 1 and step == STEPS - 1
            term_sets.append(TermSet(len(term_sets), chunk, step, first, last, terms))
    return term_sets


# Combiner

def wrap(value, bits=SUM_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def term_set_sums(term_set):
    real = imag = 0
    for term in term_set.terms:
        weight = 8 * (12 - term.weight)
        real += (term.s1 - term.s2) << weight
        imag += (term.s3 - term.s1 - term.s2) << weight
    return real, imag


def accumulate(term_sets):
    real = imag = 0
    for term_set in term_sets:
        real_term, imag_term = term_set_sums(term_set)

        # clear or hold, then add
        if term_set.first:
            real = imag = 0
        real = wrap(real + real_term)
        imag = wrap(imag + imag_term)
    return real, imag


@dataclass(frozen=True)
class PartialSum:
    real: int
    imag: int
    scale: int
    special: bool
    real_guard: bool = False
    imag_guard: bool = False
    status_overflow: bool = False

    @property
    def zero(self):
        return self.real == 0 and self.imag == 0

    @property
    def overflow(self):
        return self.real_guard or self.imag_guard


def pass_sum(row, column):
    real, imag = accumulate(engine_term_sets(row, column))
    for value in (real, imag):
        if abs(value) >= PASS_SUM_LIMIT or value % (1 << PASS_ZERO_BITS):
            raise ArithmeticError(f"pass sum {value:#x} breaks the pass sum bounds")
    return PartialSum(real, imag, row.exponent + column.exponent, row.special or column.special)


def align(value, shift):
    return value >> min(shift, SUM_BITS)


def merge(stored, incoming):
    if stored is None:
        return incoming
    special = stored.special or incoming.special
    if incoming.zero:
        return replace(stored, special=special)

    # take a pass over a zero sum unshifted, so that its scale never flushes the pass
    if stored.zero:
        return replace(incoming, special=special, real_guard=stored.real_guard,
                       imag_guard=stored.imag_guard, status_overflow=stored.status_overflow)

    # shift the smaller scale down and add modulo 2^120
    scale = max(stored.scale, incoming.scale)
    real = align(stored.real, scale - stored.scale) + align(incoming.real, scale - incoming.scale)
    imag = align(stored.imag, scale - stored.scale) + align(incoming.imag, scale - incoming.scale)

    # Keep a guard for each part that left the range. Both revisions store the
    # wrapped sums, and only revision B reads the guards. An element with a
    # special vector has unspecified sums, so its overflow is not reported.
    real_guard = stored.real_guard or wrap(real) != real
    imag_guard = stored.imag_guard or wrap(imag) != imag
    status_overflow = stored.status_overflow or ((real_guard or imag_guard) and not special)
    return PartialSum(wrap(real), wrap(imag), scale, special, real_guard, imag_guard, status_overflow)


# Rounding

def round_to_double(value, scale):
    if value == 0:
        return 0

    # A negative sum that rounds to zero keeps its sign and gives -0.0.
    sign = 1 << 63 if value < 0 else 0
    magnitude = abs(value)

    # pick the quantum of the result, 2^-1074 at least
    top = magnitude.bit_length() - 1 + scale
    quantum = max(top - 52, -1074)
    shift = quantum - scale

    # round to nearest even
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        rest = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
    if significand >> 53:
        significand >>= 1
        quantum += 1

    # encode subnormal, normal or infinity
    if significand >> 52 == 0:
        return sign | significand
    biased = quantum + 52 + 1023
    if biased >= 0x7FF:
        return sign | INFINITY
    return sign | (biased << 52) | (significand & FRACTION_MASK)


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")


def element_result(partial, revision="A"):
    check_revision(revision)
    if partial.special:
        return DEFAULT_NAN, DEFAULT_NAN
    parts = []
    for value, guard in ((partial.real, partial.real_guard), (partial.imag, partial.imag_guard)):
        if revision == "B" and guard:
            parts.append(DEFAULT_NAN)
        else:
            parts.append(round_to_double(value, partial.scale))
    return tuple(parts)


def status_overflow(stored):
    # STATUS.overflow of revision B once every merge of the job is done
    return any(partial.status_overflow for partial in stored if partial is not None)


def result_word(real_bits, imag_bits):
    return imag_bits << 64 | real_bits


def split_result_word(word):
    return word & ((1 << 64) - 1), word >> 64


# Jobs

@dataclass(frozen=True)
class Job:
    rows: int
    columns: int
    passes: int
    hold_columns: bool = False

    def __post_init__(self):
        for value in (self.rows, self.columns, self.passes):
            if not 1 <= value <= 256:
                raise ValueError(f"job size {value} is outside 1 to 256")

    @classmethod
    def from_word(cls, word):
        return cls((word & 0xFF) + 1, ((word >> 8) & 0xFF) + 1, ((word >> 16) & 0xFF) + 1,
                   bool((word >> 24) & 1))

    @property
    def word(self):
        return ((self.rows - 1) | (self.columns - 1) << 8 | (self.passes - 1) << 16
                | int(self.hold_columns) << 24)

    @property
    def refused(self):
        return self.passes > 1 and self.rows * self.columns > 128

    @property
    def held(self):
        return self.columns if self.hold_columns else self.rows

    @property
    def streamed(self):
        return self.rows if self.hold_columns else self.columns

    @property
    def beat_count(self):
        if self.refused:
            return 0
        return self.passes * self.held * BEATS_PER_VECTOR * (1 + self.streamed)

    @property
    def result_count(self):
        return 0 if self.refused else self.rows * self.columns

    def element_index(self, held, streamed):
        return held * self.streamed + streamed


def check_operands(job, a, b):
    if len(a) != job.rows or any(len(row) != job.passes for row in a):
        raise ValueError("a must hold R lists of P row vectors")
    if len(b) != job.passes or any(len(row) != job.columns for row in b):
        raise ValueError("b must hold P lists of C column vectors")


def stream_vectors(job, a, b):
    check_operands(job, a, b)
    if job.refused:
        return []
    vectors = []
    for p in range(job.passes):
        for held in range(job.held):
            if job.hold_columns:
                vectors.append(("column", b[p][held]))
                vectors.extend(("row", a[r][p]) for r in range(job.rows))
            else:
                vectors.append(("row", a[held][p]))
                vectors.extend(("column", b[p][c]) for c in range(job.columns))
    return vectors


def vector_beats(values):
    beats = []
    for n in range(BEATS_PER_VECTOR):
        low_real, low_imag = values[2 * n]
        high_real, high_imag = values[2 * n + 1]
        beats.append(low_real | low_imag << 64 | high_real << 128 | high_imag << 192)
    return beats


def beats_vector(beats):
    mask = (1 << 64) - 1
    values = []
    for beat in beats:
        values.append((beat & mask, (beat >> 64) & mask))
        values.append(((beat >> 128) & mask, (beat >> 192) & mask))
    return values


def job_beats(job, a, b):
    return [beat for _, values in stream_vectors(job, a, b) for beat in vector_beats(values)]


def run_stream(job, beats):
    if len(beats) != job.beat_count:
        raise ValueError(f"job takes {job.beat_count} beats, not {len(beats)}")
    if job.refused:
        return []
    vectors = [slice_vector(beats_vector(beats[n:n + BEATS_PER_VECTOR]))
               for n in range(0, len(beats), BEATS_PER_VECTOR)]

    # walk the stream, one held vector and its streamed vectors at a time
    stored = [None] * job.result_count
    position = 0
    for p in range(job.passes):
        for held in range(job.held):
            held_vector = vectors[position]
            position += 1
            for streamed in range(job.streamed):
                streamed_vector = vectors[position]
                position += 1
                if job.hold_columns:
                    row, column = streamed_vector, held_vector
                else:
                    row, column = held_vector, streamed_vector
                index = job.element_index(held, streamed)
                stored[index] = merge(stored[index], pass_sum(row, column))
    return stored


def run_job(job, a, b, revision="A"):
    stored = run_stream(job, job_beats(job, a, b))
    return [result_word(*element_result(partial, revision)) for partial in stored]


# Timing plan
#
# Cycles are clk_core cycles from the START acknowledge, with the stream at full rate
# and res_ready held at 1. The plan's figures are taken as they stand (32 beats a
# vector, 56 cycles to slice a vector or to compute an element, and an element latency
# of 16 cycles). The allowances below add 31 cycles to the first result and nothing per
# element, so a design that needs 58 cycles an element exceeds the bound on every job
# of 17 elements or more.
#
# The core takes the start before the acknowledge, so only the op_ready register and
# the source lie between the acknowledge and the first beat.
START_ALLOWANCE = 4

# port register, skid buffer and staging write
INPUT_ALLOWANCE = 3

# slicer frame alignment (up to 7 cycles), staging read, slicer and engine write
# registers, and the done flag
SLICE_ALLOWANCE = 15

# While both slicers read staging, each bank's free cycles let the stream write only
# 6 beats in every 7 cycles. The plan applies that rate to every beat when each element
# needs two new vectors, a bound of 76 cycles an element. The design runs such a job at
# 70, because its slicers start on 7-cycle frames and both read for 42 of the 70 cycles.
SHARED_BANK_BEATS = 6
SHARED_BANK_CYCLES = 7

# A slicer may rewrite a plane slot one chunk behind the element still reading it, and
# no closer, because the last step of every chunk still reads column plane 0.
SLOT_TRAIL = STEPS + 1

ELEMENT_LATENCY = 16

# clock crossing of the acknowledge and the result port transfer
END_ALLOWANCE = 16


def vector_stream_cycles(job):
    if job.streamed >= 2:
        return BEATS_PER_VECTOR
    return -(-BEATS_PER_VECTOR * SHARED_BANK_CYCLES // SHARED_BANK_BEATS)


def steady_cycles_per_element(job):
    return PASS_CYCLES if job.streamed >= 2 else 2 * vector_stream_cycles(job)


def stream_plan(job):
    roles = []
    elements = []
    for p in range(job.passes):
        for _ in range(job.held):
            held_role = "column" if job.hold_columns else "row"
            streamed_role = "row" if job.hold_columns else "column"
            held_vector = len(roles)
            roles.append(held_role)
            for _ in range(job.streamed):
                streamed_vector = len(roles)
                roles.append(streamed_role)
                row, column = ((streamed_vector, held_vector) if job.hold_columns
                               else (held_vector, streamed_vector))
                elements.append((row, column, p == job.passes - 1))
    return roles, elements


def planned_issue_cycles(job):
    roles, elements = stream_plan(job)
    last_user = {}
    for n, (row, column, _) in enumerate(elements):
        last_user[row] = n
        last_user[column] = n
    beat_end = []
    slice_start = []
    slice_done = []
    issue = []

    def issue_through(n):
        while len(issue) <= n:
            row, column, _ = elements[len(issue)]
            if max(row, column) >= len(slice_done):
                raise RuntimeError("timing plan issues an element before its vectors")
            start = max(slice_done[row], slice_done[column])
            if issue:
                start = max(start, issue[-1] + PASS_CYCLES)
            issue.append(start)

    by_role = {"row": [], "column": []}
    for v, role in enumerate(roles):
        # stream the vector once a staging slot is free
        first_beat = beat_end[-1] if beat_end else START_ALLOWANCE
        if v >= STAGING_SLOTS:
            first_beat = max(first_beat, slice_start[v - STAGING_SLOTS] + PASS_CYCLES)
        beat_end.append(first_beat + vector_stream_cycles(job))

        # slice in stream order on the free slicer into a free plane slot
        start = beat_end[v] + INPUT_ALLOWANCE
        if v:
            start = max(start, slice_start[v - 1] + 1)
        same_role = by_role[role]
        if same_role:
            start = max(start, slice_start[same_role[-1]] + PASS_CYCLES)
        if len(same_role) >= 2:
            user = last_user[same_role[-2]]
            issue_through(user)
            start = max(start, issue[user] + SLOT_TRAIL)
        same_role.append(v)
        slice_start.append(start)
        slice_done.append(start + PASS_CYCLES + SLICE_ALLOWANCE)

    issue_through(len(elements) - 1)
    return issue, elements


def planned_result_cycles(job):
    if job.refused:
        return []
    issue, elements = planned_issue_cycles(job)
    return [start + PASS_CYCLES - 1 + ELEMENT_LATENCY
            for start, (_, _, last_pass) in zip(issue, elements) if last_pass]


def cycle_bound(job):
    if job.refused:
        return 0
    return planned_result_cycles(job)[-1] + END_ALLOWANCE
