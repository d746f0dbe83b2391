#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

import gen_cases
import gen_queue_depth
import xcorr_model as model

SEED = 79
FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
NAME = "ring_wrap"

TEMPLATE_LEN = 4
INTEG_LEN = 2
THRESHOLD = 0x20
CTRL = 0x3
NEW_LENGTH = 1
VARIANTS = 2
TAIL_SLOTS = 8

# The write lands just after the boundary of template segment 3 is announced,
# where T + 16 has long passed for the lower lengths. The template then wraps
# at the next slot with its start 16 slots back, so the wrap's segment starts
# before the boundary's and waits behind it in the descriptor queue.
BOUNDARY = 3 * model.CHIPS
WRAP_START = BOUNDARY + 1 - model.WINDOW

# The wrap opens integration 2, the first after the write. It and integration
# 3 are dumped, and the stream ends a few slots after the segment that dumps
# integration 3 has all its samples. No mark comes after the first, so every
# later template wraps.
CHECKED_INTEGRATIONS = (2, 3)
LAST_DUMP = WRAP_START + model.CHIPS * INTEG_LEN * len(CHECKED_INTEGRATIONS)


def variant_name(variant):
    return f"{NAME}{variant}"


def stream(rng):
    count = model.SLOT_SAMPLES * (LAST_DUMP + model.SEGMENT_SPAN + TAIL_SLOTS)
    marks = np.zeros(count, dtype=np.int64)
    marks[0] = 1
    i = rng.integers(-32768, 32768, size=count)
    q = rng.integers(-32768, 32768, size=count)
    return np.stack([i, q, marks], axis=1)


def build(variant):
    rng = np.random.default_rng([SEED, variant])
    templates = gen_cases.random_templates(rng, TEMPLATE_LEN)
    writes = gen_cases.configuration(TEMPLATE_LEN, INTEG_LEN, THRESHOLD, gen_cases.distinct_words(rng, 4),
                                     gen_cases.distinct_words(rng, 4), templates)
    writes[-1] = (0x0004, CTRL)
    samples = stream(rng)
    timed = [(BOUNDARY * model.SLOT_SAMPLES + 1, 0x0008, NEW_LENGTH)]
    result = model.run(writes, samples, timed, discard_unstarted=True)
    return writes, samples, timed, result


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the ring wrap run.")
    parser.add_argument("--out", type=Path, default=FOLDER)
    arguments = parser.parse_args()

    failed = False
    for variant in range(VARIANTS):
        name = variant_name(variant)
        writes, samples, timed, result = build(variant)
        gen_queue_depth.write_files(arguments.out, writes, samples, timed, result, name)
        segments = result.timing.segments
        wraps = [segment for segment in segments if segment.announced > segment.start]
        dumped = [group[0].integration for group in gen_queue_depth.taken_dumps(result)]
        print(f"{name}: {len(samples)} ingress samples, {len(result.reports)} report words, "
              f"{result.timing.missed_marks} missed marks, integrations dumped {dumped}")
        for segment in wraps:
            print(f"  wrap announced at slot {segment.announced} with start {segment.start}, "
                  f"integration {segment.integration}")

        # the wrap must open the first integration after the write, and that
        # one and the next must be reported
        first_wrap = wraps[0] if wraps else None
        if first_wrap is None or (first_wrap.start, first_wrap.announced) != (WRAP_START, BOUNDARY + 1) \
                or not first_wrap.first:
            print(f"  {name}: no wrap at slot {BOUNDARY + 1} with start {WRAP_START} opening an integration")
            failed = True
        if tuple(dumped) != CHECKED_INTEGRATIONS:
            print(f"  {name}: integrations {list(CHECKED_INTEGRATIONS)} should be dumped")
            failed = True
        for integration in dumped:
            if not any(model.report_fields(word)["integration"] == integration for word in result.reports):
                print(f"  {name}: integration {integration} reports nothing")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
