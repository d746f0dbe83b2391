import bisect
import itertools
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

CARRIERS = 4
HYPOTHESES = 4
LAGS = 256
CHIPS = 128
SLOT_SAMPLES = 8
SEGMENT_SPAN = CHIPS + LAGS - 1
WINDOW = 16
TEMPLATE_WORDS = 512
PEAKS = 8
QUEUE_DEPTH = 8
MAGNITUDE_MAX = 2**30 - 1

# A segment whose last sample closed 121 or more slots before a realigning
# mark has finished even with 12 lanes, and one within 40 slots is still
# running with 24 lanes. Between the two the outcome depends on LANES, so the
# model refuses such a stream.
DONE_MARGIN = 121
CUT_MARGIN = 40
MAX_LANES = 24
CYCLES_PER_SAMPLE = 235 / 64
RESTART_LATENCY = 4

# A timed write takes effect in the cycle in which the time base takes its
# sample, before the decision on that sample. The 32 cycles for which a
# realignment holds its first segment are counted as 32 samples, so a stream
# with such a write must offer a sample in every cycle around it.
REALIGN_QUIET = 32
RING_SLOTS = 512
TEMPLATE_LEN_ADDRESS = 0x0008


class TimingDependent(ValueError):
    pass


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, limit):
    return np.clip(x, -limit, limit)


def wrap(x, bits):
    half = 1 << (bits - 1)
    return ((x + half) & ((1 << bits) - 1)) - half


# sine and cosine tables
QUARTER = [math.floor(32767 * math.sin(2 * math.pi * j / 256) + 0.5) for j in range(65)]


def _sine(p):
    if p <= 64:
        return QUARTER[p]
    if p <= 128:
        return QUARTER[128 - p]
    if p <= 192:
        return -QUARTER[p - 128]
    return -QUARTER[256 - p]


SIN = np.array([_sine(p) for p in range(256)], dtype=np.int64)
COS = np.roll(SIN, -64)


def rotate(i, q, p, k):
    cosine = COS[p]
    sine = SIN[p]
    return rnd(i * cosine + q * sine, k), rnd(q * cosine - i * sine, k)


def phase_index(phase):
    return (phase & 0xFFFFFFFF) >> 24


@dataclass
class Registers:
    ctrl: int = 0
    template_len: int = 64
    integ_len: int = 2
    threshold: int = 0x40
    doppler_step: list = field(default_factory=lambda: [0] * HYPOTHESES)
    nco_freq: list = field(default_factory=lambda: [0] * CARRIERS)
    template: np.ndarray = field(
        default_factory=lambda: np.full((CARRIERS, TEMPLATE_WORDS), -1, dtype=np.int64))

    @property
    def enabled(self):
        return bool(self.ctrl & 1)

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == 0x0004:
            self.ctrl = data & 0x3
        elif address == 0x0008:
            self.template_len = min(max(data & 0x7F, 1), 64)
        elif address == 0x000C:
            self.integ_len = min(max(data & 0x7FFF, 2), 31250)
        elif address == 0x0010:
            self.threshold = data & 0xFF
        elif 0x0020 <= address < 0x0030:
            self.doppler_step[(address - 0x0020) >> 2] = data
        elif 0x0040 <= address < 0x0080 and address & 0xF == 0:
            self.nco_freq[(address - 0x0040) >> 4] = data
        elif 0x4000 <= address < 0x6000:
            self.template[(address - 0x4000) >> 11, (address >> 2) & 0x1FF] = data & 0xFFFF


def slot_plan(marks):
    closes = []
    mark_slots = []
    fill = 0
    for index, mark in enumerate(marks):
        if mark:
            if fill:
                closes.append(index - 1)
                fill = 0
            mark_slots.append(len(closes))
        fill += 1
        if fill == SLOT_SAMPLES:
            closes.append(index)
            fill = 0
    return np.array(closes, dtype=np.int64), mark_slots


def mix(i, q, frequency):
    count = np.arange(len(i), dtype=np.uint64)
    theta = (count * np.uint64(frequency)) & np.uint64(0xFFFFFFFF)
    p = (theta >> np.uint64(24)).astype(np.int64)
    return rotate(np.asarray(i, dtype=np.int64), np.asarray(q, dtype=np.int64), p, 15)


def comb(x, closes):
    mask = (1 << 26) - 1
    first = np.cumsum(np.asarray(x, dtype=np.int64)) & mask
    second = np.cumsum(first) & mask
    third = np.cumsum(second) & mask
    value = third[np.asarray(closes, dtype=np.int64)]
    for _ in range(3):
        value = np.diff(value, prepend=0) & mask
    return wrap(value, 26)


def decimate(x, closes):
    return sat(rnd(comb(x, closes), 9), 32767)


def chips(words, segment):
    block = words[8 * segment:8 * segment + 8]
    if (block < 0).any():
        raise ValueError(f"template segment {segment} read before it was written")
    bits = (block[:, None] >> np.arange(16)) & 1
    return 2 * bits.reshape(-1) - 1


def correlate(i, q, start, chip):
    index = start + np.arange(LAGS)[:, None] + np.arange(CHIPS)[None, :]
    return i[index] @ chip, q[index] @ chip


def magnitude(i, q):
    size_i = np.abs(np.asarray(i, dtype=np.int64))
    size_q = np.abs(np.asarray(q, dtype=np.int64))
    larger = np.maximum(size_i, size_q)
    smaller = np.minimum(size_i, size_q)
    return np.minimum(MAGNITUDE_MAX, larger + (smaller >> 1))


def strongest(words):
    values = magnitude(words[..., 0], words[..., 1])
    return values.max(axis=1), values.argmax(axis=1)


def find_peaks(best, threshold):
    best = [int(value) for value in best]
    limit = (sum(best) * threshold) >> 12
    peaks = []
    for lag, value in enumerate(best):
        if value <= limit:
            continue
        if lag > 0 and value <= best[lag - 1]:
            continue
        if lag < LAGS - 1 and value < best[lag + 1]:
            continue
        peaks.append(lag)
    peaks.sort(key=lambda lag: (-best[lag], lag))
    return peaks[:PEAKS]


def report_word(carrier, lag, bin, strength, integration, rank, last):
    return ((carrier << 62) | (lag << 54) | (bin << 52) | (strength << 22)
            | ((integration & 0xFFFF) << 6) | (rank << 3) | (int(last) << 2))


def report_fields(word):
    return {
        "carrier": word >> 62,
        "lag": (word >> 54) & 0xFF,
        "bin": (word >> 52) & 0x3,
        "strength": (word >> 22) & MAGNITUDE_MAX,
        "integration": (word >> 6) & 0xFFFF,
        "rank": (word >> 3) & 0x7,
        "last": (word >> 2) & 0x1,
    }


# time base
@dataclass
class Segment:
    start: int
    announced: int
    template_segment: int
    alignment: int
    integration: int
    index: int
    dump: bool
    outcome: str = "pending"
    gap: int = 0

    @property
    def first(self):
        return self.index == 0

    @property
    def last_sample(self):
        return self.start + SEGMENT_SPAN - 1

    def phasors(self, steps):
        return [phase_index(self.index * step) for step in steps]


@dataclass
class Timing:
    segments: list
    realignments: list
    missed_marks: int


def time_base(mark_slots, slot_count, template_len, integ_len, enabled=True, change=None, changes=()):
    segments = []
    realignments = []
    missed = 0
    if not enabled:
        return Timing(segments, realignments, missed)

    # each change (slot, length) holds for every decision from that slot on
    changes = sorted(list(changes) + ([change] if change is not None else []))

    def length(slot):
        value = template_len
        for first_slot, new_length in changes:
            if slot >= first_slot:
                value = new_length
        return value

    # first unmarked slot past the window, which may come at once where the
    # length is lowered below the position
    def wrap_slot(start):
        edges = [start] + [first_slot for first_slot, _ in changes if first_slot > start] + [None]
        for begin, end in zip(edges, edges[1:]):
            slot = max(begin, start + CHIPS * length(begin) + WINDOW)
            if end is None or slot < end:
                return slot

    position = 0
    start = None
    count = 0
    held = 0
    while True:
        if start is None:
            if position == len(mark_slots):
                break
            start = mark_slots[position]
            position += 1
            held = start
            realignments.append(start)
            count = 0
        if start >= slot_count:
            break

        wrap = wrap_slot(start)
        mark = mark_slots[position] if position < len(mark_slots) else None
        if mark is not None and mark > wrap:
            mark = None
        outside = mark is not None and abs(mark - start - CHIPS * length(mark)) > WINDOW
        for number in itertools.count():
            slot = start + CHIPS * number
            if slot >= slot_count or slot >= wrap or (mark is not None and slot >= mark):
                break
            if number > 0 and number >= length(slot):
                continue
            integration, index = divmod(count, integ_len)
            segments.append(Segment(
                start=slot,
                announced=held if number == 0 else slot,
                template_segment=number,
                alignment=len(realignments) - 1,
                integration=integration,
                index=index,
                dump=index == 0 and integration > 0,
            ))
            count += 1

        if mark is not None and outside:
            start = None
        elif mark is not None:
            position += 1
            start = mark
            held = mark
        elif wrap < slot_count:
            missed += 1
            start = wrap - WINDOW
            held = wrap
        else:
            break

    for number, segment in enumerate(segments):
        waiting = [earlier for earlier in segments[:number]
                   if earlier.alignment == segment.alignment
                   and earlier.last_sample >= segment.announced]
        if len(waiting) >= QUEUE_DEPTH:
            raise TimingDependent(f"descriptor queue full at slot {segment.announced}")

        last = segment.last_sample
        following = segment.alignment + 1
        if last >= slot_count:
            segment.outcome = "unfinished"
        elif following == len(realignments):
            segment.outcome = "done"
        else:
            gap = realignments[following] - last
            segment.gap = gap
            if gap >= DONE_MARGIN:
                segment.outcome = "done"
            elif gap > CUT_MARGIN:
                raise TimingDependent(
                    f"segment at slot {segment.start} ends {gap} slots before "
                    f"the realignment at slot {realignments[following]}")
            elif gap > 0:
                segment.outcome = "cut"
            else:
                segment.outcome = "dropped"
    return Timing(segments, realignments, missed)


def invalidate(timing, openings, slot, sample, discard_unstarted=False):
    firsts = {}
    for segment in timing.segments:
        firsts.setdefault(segment.alignment, segment)

    def announced_before(segment):
        if firsts[segment.alignment] is segment:
            return openings[segment.start] + REALIGN_QUIET < sample
        return segment.announced < slot

    # A segment cannot start before its last slot has closed, so a write that
    # takes effect by the opening of that slot comes before the first word of
    # the dump that the segment carries, and the magnitude unit discards it.
    earlier = [segment for segment in timing.segments if announced_before(segment)]
    for segment in earlier:
        if not segment.dump:
            continue
        if discard_unstarted and slot <= segment.last_sample:
            segment.dump = False
        elif slot < segment.start + RING_SLOTS:
            raise TimingDependent(
                f"write at slot {slot} may come before the dump announced at slot {segment.announced}")

    # An integration that an announcement opens in the cycle of the write
    # stays valid, since the write counts against the one that it ends.
    if earlier:
        last = earlier[-1]
        for segment in timing.segments:
            if segment.first and (segment.alignment, segment.integration) == (last.alignment, last.integration + 1):
                segment.dump = False


def cut_reach(gap):
    cycles = gap * SLOT_SAMPLES * CYCLES_PER_SAMPLE + RESTART_LATENCY + 1
    return min(LAGS, MAX_LANES * math.ceil(cycles / CHIPS))


# whole block
@dataclass
class Dump:
    carrier: int
    alignment: int
    integration: int
    words: np.ndarray
    taken: bool


@dataclass
class Result:
    registers: Registers
    slot_count: int
    mark_slots: list
    timing: Timing
    decimated: list
    dumps: list
    reports: list
    magnitude: list

    def window(self):
        return [word for row in self.magnitude for word in row]


def run(writes, samples, timed=(), discard_unstarted=False):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)

    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 3)
    closes, mark_slots = slot_plan(samples[:, 2])
    if any(address & 0xFFFC != TEMPLATE_LEN_ADDRESS for _, address, _ in timed):
        raise ValueError("only writes to TEMPLATE_LEN can be timed")
    if list(timed) != sorted(timed):
        raise ValueError("timed writes must come in sample order")
    openings = [0] + [int(close) + 1 for close in closes]
    changes = []
    for sample, address, data in timed:
        written = Registers()
        written.write(address, data)
        changes.append((bisect.bisect_left(openings, sample), written.template_len))
    timing = time_base(mark_slots, len(closes), registers.template_len,
                       registers.integ_len, registers.enabled, changes=changes)
    for (sample, address, data), (slot, _) in zip(timed, changes):
        invalidate(timing, openings, slot, sample, discard_unstarted)
        registers.write(address, data)

    decimated = []
    for carrier in range(CARRIERS):
        mixed_i, mixed_q = mix(samples[:, 0], samples[:, 1], registers.nco_freq[carrier])
        decimated.append((decimate(mixed_i, closes), decimate(mixed_q, closes)))

    accumulators = [np.zeros((LAGS, HYPOTHESES, 2), dtype=np.int64) for _ in range(CARRIERS)]
    magnitude_words = [[None] * LAGS for _ in range(CARRIERS)]
    dumps = []
    reports = []
    for segment in timing.segments:
        if segment.outcome not in ("done", "cut"):
            continue
        phasors = np.array(segment.phasors(registers.doppler_step), dtype=np.int64)
        for carrier in range(CARRIERS):
            accumulator = accumulators[carrier]

            # dump of the previous integration
            if segment.dump:
                taken = segment.outcome == "done"
                dumps.append(Dump(carrier, segment.alignment, segment.integration - 1,
                                  accumulator.copy(), taken))
                if taken:
                    best, bins = strongest(accumulator)
                    magnitude_words[carrier] = [
                        (int(bin) << 30) | int(value) for value, bin in zip(best, bins)]
                    peaks = find_peaks(best, registers.threshold)
                    for rank, lag in enumerate(peaks):
                        reports.append(report_word(
                            carrier, lag, int(bins[lag]), int(best[lag]),
                            segment.integration - 1, rank, rank == len(peaks) - 1))
                else:
                    for lag in range(cut_reach(segment.gap)):
                        magnitude_words[carrier][lag] = None

            if segment.outcome != "done":
                continue

            # lanes, rotation and accumulation
            words = registers.template[carrier]
            sample_i, sample_q = decimated[carrier]
            sum_i, sum_q = correlate(sample_i, sample_q, segment.start,
                                     chips(words, segment.template_segment))
            rotated_i, rotated_q = rotate(sum_i[:, None], sum_q[:, None], phasors[None, :], 22)
            rotated = np.stack([rotated_i, rotated_q], axis=-1)
            if segment.first:
                accumulator[...] = rotated
            else:
                accumulator[...] = wrap(accumulator + rotated, 32)

    return Result(registers, len(closes), mark_slots, timing, decimated, dumps, reports,
                  magnitude_words)


# vector files
def encode_write(address, data):
    return f"{address & 0xFFFF:04x}{data & 0xFFFFFFFF:08x}"


def encode_sample(i, q, mark):
    return f"{int(bool(mark)):01x}{i & 0xFFFF:04x}{q & 0xFFFF:04x}"


def encode_report(word):
    return f"{word:016x}"


def encode_magnitude(word):
    return "ffffffff" if word is None else f"{word:08x}"


def read_words(path):
    return [int(token, 16) for token in Path(path).read_text().split()]


def read_case(stem):
    stem = Path(stem)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_words(stem.with_suffix(".cfg"))]
    samples = [(int(wrap((word >> 16) & 0xFFFF, 16)), int(wrap(word & 0xFFFF, 16)), word >> 32)
               for word in read_words(stem.with_suffix(".smp"))]
    reports = read_words(stem.with_suffix(".exp"))
    window = [None if word == 0xFFFFFFFF else word for word in read_words(stem.with_suffix(".mag"))]
    return writes, samples, reports, window


def check_case(stem):
    writes, samples, reports, window = read_case(stem)
    result = run(writes, samples)
    problems = []
    if result.reports != reports:
        problems.append(f"reports differ: model {len(result.reports)}, file {len(reports)}")
    if result.window() != window:
        problems.append("magnitude window differs")
    return result, problems


def main(arguments):
    failed = False
    for stem in arguments:
        try:
            result, problems = check_case(stem)
        except (OSError, ValueError) as error:
            print(f"{stem}: {error}")
            failed = True
            continue
        state = "; ".join(problems) if problems else "matches"
        print(f"{stem}: {len(result.reports)} report words, slot count {result.slot_count}, {state}")
        failed = failed or bool(problems)
    return 1 if failed or not arguments else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
