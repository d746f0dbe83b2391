#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

import gen_cases
import xcorr_model as model

SEED = 67
FOLDER = Path(__file__).resolve().parent.parent / "tests" / "template_len"

INTEG_LENGTHS = (2, 3)
OFFSETS = range(-4, 5)
THRESHOLD = 0x18
LONG_LENGTH = 64
BOUNDARY_SEGMENT = 1
LAG_STEP = 8

# the boundary of template segment 1, and the mark on the sample after it
BOUNDARY_SAMPLE = BOUNDARY_SEGMENT * model.CHIPS * model.SLOT_SAMPLES
REJOIN_SLOT = BOUNDARY_SEGMENT * model.CHIPS + 1


def configuration(integ_len, steps, frequencies, templates):
    writes = [(0x0008, LONG_LENGTH), (0x000C, integ_len), (0x0010, THRESHOLD)]
    writes += [(0x0020 + 4 * h, step) for h, step in enumerate(steps)]
    writes += [(0x0040 + 0x10 * c, frequency) for c, frequency in enumerate(frequencies)]
    for c, words in enumerate(templates):
        for w, word in enumerate(words):
            writes.append((0x4000 + 0x800 * c + 4 * w, int(word)))
    writes.append((0x0004, 1))
    return writes


def stream(rng, integ_len):
    # Where the write lands before the boundary, the rejoin is the second
    # segment of the first integration, and the dump that the run checks
    # comes 2 * INTEG_LEN - 1 segments after it. The stream ends a few slots
    # after that segment has all its samples, away from any decision of the
    # time base.
    dump_slot = REJOIN_SLOT + model.CHIPS * (2 * integ_len - 1)
    slots = dump_slot + model.SEGMENT_SPAN + 8
    count = BOUNDARY_SAMPLE + 1 + model.SLOT_SAMPLES * (slots - REJOIN_SLOT)
    marks = np.zeros(count, dtype=np.int64)
    marks[0] = 1
    marks[BOUNDARY_SAMPLE + 1::model.CHIPS * model.SLOT_SAMPLES] = 1
    i = rng.integers(-32768, 32768, size=count)
    q = rng.integers(-32768, 32768, size=count)
    return np.stack([i, q, marks], axis=1)


def build(integ_len):
    rng = np.random.default_rng([SEED, integ_len])
    templates = [rng.integers(0, 1 << 16, size=8 * (BOUNDARY_SEGMENT + 1)) for _ in range(model.CARRIERS)]
    writes = configuration(integ_len, gen_cases.distinct_words(rng, 4), gen_cases.distinct_words(rng, 4),
                           templates)
    samples = stream(rng, integ_len)
    timed = (BOUNDARY_SAMPLE, 0x0008, BOUNDARY_SEGMENT)
    results = {}
    for offset in OFFSETS:
        results[offset] = model.run(writes, samples, [(BOUNDARY_SAMPLE + offset, timed[1], timed[2])])
    return writes, samples, timed, results


def checked_window(result):
    window = result.window()
    return [word if index % LAG_STEP == 0 else None for index, word in enumerate(window)]


def write_files(directory, name, writes, samples, timed, results):
    directory.mkdir(parents=True, exist_ok=True)
    files = {
        f"{name}.cfg": [model.encode_write(address, data) for address, data in writes],
        f"{name}.smp": [model.encode_sample(int(i), int(q), int(mark)) for i, q, mark in samples],
        f"{name}.timed": [f"{timed[0]:04x}{timed[1]:04x}{timed[2]:08x}"],
    }
    for offset, result in results.items():
        files[f"{name}_offset{offset}.exp"] = [model.encode_report(word) for word in result.reports]
        files[f"{name}_offset{offset}.mag"] = [model.encode_magnitude(word) for word in checked_window(result)]
    for file_name, lines in files.items():
        (directory / file_name).write_text("".join(line + "\n" for line in lines))


def describe(result):
    taken = [dump for dump in result.dumps if dump.taken]
    integrations = sorted({dump.integration for dump in taken})
    correlated = sum(segment.outcome == "done" for segment in result.timing.segments)
    return taken, integrations, correlated


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the TEMPLATE_LEN write run.")
    parser.add_argument("--out", type=Path, default=FOLDER)
    arguments = parser.parse_args()

    failed = False
    for integ_len in INTEG_LENGTHS:
        name = f"integ{integ_len}"
        writes, samples, timed, results = build(integ_len)
        write_files(arguments.out, name, writes, samples, timed, results)
        print(f"{name}: {len(samples)} ingress samples, write at sample {timed[0]} plus the offset")
        for offset, result in results.items():
            taken, integrations, correlated = describe(result)
            print(f"  offset {offset:+d}: {len(result.reports)} report words, dumped integration "
                  f"{integrations}, realignments at slots {result.timing.realignments}, "
                  f"{correlated} segments correlated")
            if len(taken) != model.CARRIERS or len(result.reports) == 0:
                print(f"  {name} offset {offset}: expected one dump on every carrier")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
