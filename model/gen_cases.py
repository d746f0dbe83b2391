#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

import xcorr_model as model

SEED = 61
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
RATE_MHZ = 32.0

TAG_LAGS = [17, 100, 201, 250]
TAG_BINS = [1, 3, 0, 2]
TAG_STEPS = [0x00000000, 0x2AAAAAAB, 0x80000000, 0xD5555555]
TAG_CARRIERS_MHZ = [-9.3, -3.1, 2.7, 8.9]
TAG_AMPLITUDE = 7680
TAG_NOISE = 1024

LONGINT_LAGS = [33, 77, 150, 222]
LONGINT_BINS = [2, 0, 3, 1]
LONGINT_STEPS = [0x0137A2C1, 0x4402F00D, 0x7F7D1234, 0xC0C0FFEE]
LONGINT_AMPLITUDE = 2000
LONGINT_NOISE = 24000

# mark slot and the number of samples in the slot that it closes
MARKS_PLAN = [
    ("first", 0, 8),
    ("early by 1", 127, 5),
    ("late by 1", 256, 8),
    ("early by 8", 376, 2),
    ("late by 8", 512, 8),
    ("on time after a wrap", 768, 7),
    ("on time", 896, 8),
    ("on time", 1024, 8),
    ("on time", 1152, 8),
    ("on time", 1280, 8),
    ("on time", 1408, 8),
    ("outside the window", 1430, 3),
]
MARKS_SLOTS = 1440

# steered C3 on I and Q, None for noise
RANGE_LOW = 2**25 - 256
RANGE_HIGH = 2**25 - 1
RANGE_TARGETS = [
    (RANGE_LOW, None),
    (None, RANGE_HIGH),
    (2**25 - 128, 2**25 - 128),
    (RANGE_HIGH, None),
    (None, RANGE_LOW),
    (2**25 - 37, 2**25 - 200),
    (RANGE_LOW + 1, None),
    (None, RANGE_HIGH - 1),
    (2**25 - 64, 2**25 - 192),
]
RANGE_SPACINGS = [spacing for spacing in range(960, 1089) if spacing % model.SLOT_SAMPLES]
RANGE_TAIL_MARKS = 4
RANGE_TAIL_SAMPLES = 320

# weights of a full slot's samples in its own C3
SLOT_WEIGHTS = [math.comb(model.SLOT_SAMPLES + 1 - n, 2) for n in range(model.SLOT_SAMPLES)]

# mixer output at NCO_FREQ 0, rising with the input
MIXER_IN = np.arange(-32768, 32768, dtype=np.int64)
MIXER_OUT = model.mix(MIXER_IN, np.zeros_like(MIXER_IN), 0)[0]


def frequency_word(megahertz):
    return round(megahertz / RATE_MHZ * 2**32) % 2**32


def configuration(template_len, integ_len, threshold, steps, frequencies, templates):
    writes = [(0x0008, template_len), (0x000C, integ_len), (0x0010, threshold)]
    writes += [(0x0020 + 4 * h, step) for h, step in enumerate(steps)]
    writes += [(0x0040 + 0x10 * c, frequency) for c, frequency in enumerate(frequencies)]
    for c, words in enumerate(templates):
        for w in range(8 * template_len):
            writes.append((0x4000 + 0x800 * c + 4 * w, int(words[w])))
    writes.append((0x0004, 1))
    return writes


def random_templates(rng, template_len):
    return [rng.integers(0, 1 << 16, size=8 * template_len) for _ in range(model.CARRIERS)]


def distinct_words(rng, count):
    while True:
        words = [int(word) for word in rng.integers(0, 1 << 32, size=count, dtype=np.uint64)]
        if len(set(words)) == count:
            return words


def regular_marks(count, period):
    marks = np.zeros(count, dtype=np.int64)
    marks[::period] = 1
    return marks


def uniform_noise(rng, count, scale):
    return rng.integers(-scale, scale + 1, size=count) + 1j * rng.integers(-scale, scale + 1, size=count)


def carrier_tone(count, frequency):
    theta = (np.arange(count, dtype=np.uint64) * np.uint64(frequency)) & np.uint64(0xFFFFFFFF)
    return np.exp(2j * np.pi * theta.astype(np.float64) / 2**32)


def template_signs(words, template_len):
    bits = (np.asarray(words[:8 * template_len], dtype=np.int64)[:, None] >> np.arange(16)) & 1
    return 2 * bits.reshape(-1) - 1


def tag_signal(count, words, template_len, integ_len, lag, step, frequency, amplitude):
    # The decimator puts most of a chip into the slot after it, so the chips
    # start one slot early for the peak to land on the lag itself.
    slot = np.arange(count) // model.SLOT_SAMPLES
    period = model.CHIPS * template_len
    template_number, chip = np.divmod(slot - (lag - 1), period)
    segment = template_number * template_len + chip // model.CHIPS
    index = np.mod(segment, integ_len)
    doppler = ((index * step) & 0xFFFFFFFF) >> 24
    signs = template_signs(words, template_len)[chip]
    baseband = amplitude * signs * np.exp(2j * np.pi * doppler / 256)
    return baseband * carrier_tone(count, frequency)


def quantize(signal, marks):
    i = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)
    clipped = int(np.count_nonzero(i != np.rint(signal.real)) + np.count_nonzero(q != np.rint(signal.imag)))
    return np.stack([i, q, np.asarray(marks, dtype=np.int64)], axis=1), clipped


def unmix(value):
    return int(MIXER_IN[np.searchsorted(MIXER_OUT, value)])


def steer(values, change):
    # Spread a change of C3 over the slot, largest weight first, within the
    # mixer's output range. None where the slot cannot reach it.
    values = [int(value) for value in values]
    low, high = int(MIXER_OUT[0]), int(MIXER_OUT[-1])
    for n, weight in enumerate(SLOT_WEIGHTS):
        step = min(max(round(change / weight), low - values[n]), high - values[n])
        values[n] += step
        change -= weight * step
    return values if change == 0 else None


def steer_slot(components, marks, mark, targets):
    end = mark + model.SLOT_SAMPLES
    closes, _ = model.slot_plan(marks[:end])
    steered = []
    for component, target in zip(components, targets):
        if target is None:
            steered.append(None)
            continue
        base = int(model.comb(component[:end], closes)[-1])
        change = model.wrap(target - base, 26)
        values = steer(component[mark:end], change)
        if values is None:
            return None
        steered.append(values)
    return len(closes) - 1, steered


def mark_samples(plan):
    positions = []
    for number, (_, slot, fill) in enumerate(plan):
        if number == 0:
            positions.append(slot * model.SLOT_SAMPLES)
            continue
        previous_slot = plan[number - 1][1]
        positions.append(positions[-1] + model.SLOT_SAMPLES * (slot - 1 - previous_slot) + fill)
    return positions


# cases
def workload_case(rng):
    template_len, integ_len, count = 2, 2, 7200
    templates = random_templates(rng, template_len)
    writes = configuration(template_len, integ_len, 0x18, distinct_words(rng, 4),
                           distinct_words(rng, 4), templates)
    i = rng.integers(-32768, 32768, size=count)
    q = rng.integers(-32768, 32768, size=count)
    i[:4] = [-32768, 32767, -32768, 32767]
    q[:4] = [-32768, -32768, 32767, 32767]
    samples = np.stack([i, q, regular_marks(count, 8 * model.CHIPS * template_len)], axis=1)
    return writes, samples, {}


def tag_case(rng):
    template_len, integ_len, count = 2, 3, 9216
    templates = random_templates(rng, template_len)
    frequencies = [frequency_word(megahertz) for megahertz in TAG_CARRIERS_MHZ]
    writes = configuration(template_len, integ_len, 0x40, TAG_STEPS, frequencies, templates)
    signal = uniform_noise(rng, count, TAG_NOISE)
    for c in range(model.CARRIERS):
        signal = signal + tag_signal(count, templates[c], template_len, integ_len, TAG_LAGS[c],
                                     TAG_STEPS[TAG_BINS[c]], frequencies[c], TAG_AMPLITUDE)
    samples, clipped = quantize(signal, regular_marks(count, 8 * model.CHIPS * template_len))
    if clipped:
        raise ValueError(f"tag: {clipped} clipped components")
    return writes, samples, {"lags": TAG_LAGS, "bins": TAG_BINS}


def marks_case(rng):
    template_len, integ_len = 1, 2
    templates = random_templates(rng, template_len)
    writes = configuration(template_len, integ_len, 0x18, distinct_words(rng, 4),
                           distinct_words(rng, 4), templates)
    positions = mark_samples(MARKS_PLAN)
    count = positions[-1] + model.SLOT_SAMPLES * (MARKS_SLOTS - MARKS_PLAN[-1][1])
    marks = np.zeros(count, dtype=np.int64)
    marks[positions] = 1
    i = rng.integers(-32768, 32768, size=count)
    q = rng.integers(-32768, 32768, size=count)
    samples = np.stack([i, q, marks], axis=1)
    expected = {
        "mark_slots": [slot for _, slot, _ in MARKS_PLAN],
        "realignments": [0, 1430],
        "missed_marks": 1,
        "integrations": [0, 1, 2],
    }
    return writes, samples, expected


def longint_case(rng):
    template_len, integ_len, count = 1, 3, 9216
    templates = random_templates(rng, template_len)
    frequencies = distinct_words(rng, 4)
    writes = configuration(template_len, integ_len, 0x20, LONGINT_STEPS, frequencies, templates)
    signal = uniform_noise(rng, count, LONGINT_NOISE)
    for c in range(model.CARRIERS):
        signal = signal + tag_signal(count, templates[c], template_len, integ_len, LONGINT_LAGS[c],
                                     LONGINT_STEPS[LONGINT_BINS[c]], frequencies[c], LONGINT_AMPLITUDE)
    samples, clipped = quantize(signal, regular_marks(count, 8 * model.CHIPS * template_len))
    if clipped:
        raise ValueError(f"longint: {clipped} clipped components")
    return writes, samples, {"lags": LONGINT_LAGS, "bins": LONGINT_BINS}


def decimator_range_case(rng):
    template_len, integ_len = 1, 2
    templates = random_templates(rng, template_len)
    writes = configuration(template_len, integ_len, 0x10, distinct_words(rng, 4),
                           [0] * model.CARRIERS, templates)
    limit = (len(RANGE_TARGETS) + RANGE_TAIL_MARKS + 1) * max(RANGE_SPACINGS) + RANGE_TAIL_SAMPLES
    i = rng.integers(-32768, 32768, size=limit)
    q = rng.integers(-32768, 32768, size=limit)
    marks = np.zeros(limit, dtype=np.int64)
    marks[0] = 1

    # Each mark opens a slot whose eight samples are set from the integrator
    # state, so that its C3 lands on the target. Where no spacing reaches it,
    # the noise after the previous steered slot is drawn again.
    positions = [0]
    steered = []
    for targets in RANGE_TARGETS:
        found = None
        while found is None:
            mixed = model.mix(i, q, 0)
            for spacing in rng.permutation(RANGE_SPACINGS):
                mark = positions[-1] + int(spacing)
                marks[mark] = 1
                found = steer_slot(mixed, marks, mark, targets)
                if found is not None:
                    break
                marks[mark] = 0
            if found is None:
                free = positions[-1] + model.SLOT_SAMPLES
                i[free:] = rng.integers(-32768, 32768, size=limit - free)
                q[free:] = rng.integers(-32768, 32768, size=limit - free)
        slot, values = found
        for raw, new_values in zip((i, q), values):
            if new_values is not None:
                raw[mark:mark + model.SLOT_SAMPLES] = [unmix(value) for value in new_values]
        steered += [(slot, component, target) for component, target in enumerate(targets) if target is not None]
        positions.append(mark)

    for spacing in rng.choice(RANGE_SPACINGS, size=RANGE_TAIL_MARKS):
        positions.append(positions[-1] + int(spacing))
        marks[positions[-1]] = 1
    count = positions[-1] + RANGE_TAIL_SAMPLES
    samples = np.stack([i[:count], q[:count], marks[:count]], axis=1)

    # steered values in the final stream
    closes, _ = model.slot_plan(samples[:, 2])
    mixed = model.mix(samples[:, 0], samples[:, 1], 0)
    for slot, component, target in steered:
        value = int(model.comb(mixed[component], closes)[slot])
        if value != target or not RANGE_LOW <= value <= RANGE_HIGH:
            raise ValueError(f"decimator_range: slot {slot} component {component} has C3 {value}, "
                             f"steered to {target}")
    return writes, samples, {"steered": steered}


BUILDERS = {
    "workload": workload_case,
    "tag": tag_case,
    "marks": marks_case,
    "longint": longint_case,
    "decimator_range": decimator_range_case,
}


def build(name):
    rng = np.random.default_rng([SEED, list(BUILDERS).index(name)])
    writes, samples, expected = BUILDERS[name](rng)
    return writes, samples, expected, model.run(writes, samples)


def tag_ranks(result, lags, bins):
    ranks = []
    for word in result.reports:
        fields = model.report_fields(word)
        if fields["lag"] == lags[fields["carrier"]] and fields["bin"] == bins[fields["carrier"]]:
            ranks.append((fields["carrier"], fields["integration"], fields["rank"]))
    return ranks


def check(name, expected, result):
    problems = []
    if "mark_slots" in expected:
        if result.mark_slots != expected["mark_slots"]:
            problems.append(f"mark slots {result.mark_slots}")
        if result.timing.realignments != expected["realignments"]:
            problems.append(f"realignments {result.timing.realignments}")
        if result.timing.missed_marks != expected["missed_marks"]:
            problems.append(f"missed marks {result.timing.missed_marks}")
        reported = sorted({model.report_fields(word)["integration"] for word in result.reports})
        if reported != expected["integrations"]:
            problems.append(f"reported integrations {reported}")
    if "steered" in expected:
        dumped = {(dump.alignment, dump.integration) for dump in result.dumps if dump.taken}
        reported = {model.report_fields(word)["integration"] for word in result.reports}
        for slot, component, _ in expected["steered"]:
            outputs = {int(result.decimated[c][component][slot]) for c in range(model.CARRIERS)}
            if outputs != {32767}:
                problems.append(f"slot {slot} component {component} decimates to {sorted(outputs)}")
            windows = [(segment.alignment, segment.integration) for segment in result.timing.segments
                       if segment.outcome == "done" and segment.start <= slot <= segment.last_sample]
            if not any(window in dumped and window[1] in reported for window in windows):
                problems.append(f"slot {slot} is in no reported integration")
        if result.timing.realignments != [0] or result.timing.missed_marks:
            problems.append(f"realignments {result.timing.realignments}, "
                            f"missed marks {result.timing.missed_marks}")
    if not result.reports:
        problems.append("no reports")
    carriers = {model.report_fields(word)["carrier"] for word in result.reports}
    if carriers != set(range(model.CARRIERS)):
        problems.append(f"reports only for carriers {sorted(carriers)}")
    if name == "tag":
        for c in range(model.CARRIERS):
            for word in result.reports:
                fields = model.report_fields(word)
                if fields["carrier"] == c and fields["rank"] == 0:
                    if (fields["lag"], fields["bin"]) != (TAG_LAGS[c], TAG_BINS[c]):
                        problems.append(f"carrier {c} strongest peak at lag {fields['lag']} bin {fields['bin']}")
    return problems


def write_case(directory, name, writes, samples, result):
    directory.mkdir(parents=True, exist_ok=True)
    stem = directory / name
    files = {
        ".cfg": [model.encode_write(address, data) for address, data in writes],
        ".smp": [model.encode_sample(int(i), int(q), int(mark)) for i, q, mark in samples],
        ".exp": [model.encode_report(word) for word in result.reports],
        ".mag": [model.encode_magnitude(word) for word in result.window()],
    }
    for suffix, lines in files.items():
        stem.with_suffix(suffix).write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description="Write the model test vectors.")
    parser.add_argument("names", nargs="*", metavar="NAME", help=", ".join(BUILDERS))
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(BUILDERS)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    failed = False
    for name in arguments.names or list(BUILDERS):
        writes, samples, expected, result = build(name)
        problems = check(name, expected, result)
        write_case(arguments.out, name, writes, samples, result)
        checked = sum(word is not None for word in result.window())
        print(f"{name}: {len(result.reports)} report words, {len(samples)} ingress samples, "
              f"{checked} magnitude words checked, missed marks {result.timing.missed_marks}")
        if "lags" in expected:
            print(f"  tag found at (carrier, integration, rank): {tag_ranks(result, expected['lags'], expected['bins'])}")
        if "steered" in expected:
            print(f"  steered C3 at (slot, component, value): {expected['steered']}")
        for problem in problems:
            print(f"  {name}: {problem}")
        failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
