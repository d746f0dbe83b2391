#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

import gen_cases
import xcorr_model as model

SEED = 71
FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
NAME = "queue_depth"

TEMPLATE_LEN = 4
INTEG_LEN = 3
THRESHOLD = 0x18
LAG_STEP = 8
TAIL_SLOTS = 8

# Each episode lowers TEMPLATE_LEN to the template segment index of the
# boundary at its first slot, just after that boundary is announced. The mark
# that follows the given number of slots later rejoins, and where there is none
# the template wraps with the boundary's own start slot. TEMPLATE_LEN 4 is
# restored just after the announcement at the last slot. Every boundary and
# restore slot is chosen so that the model can tell for each pending dump
# whether the write came before its first word.
EPISODES = [
    # boundary, rejoin offset, restore
    (256, 3, 1151),
    (1663, None, 2558),
    (2942, 1, 3965),
]

# The mark that ends the first shorter template comes one slot early, at the
# boundary plus 128 times the new length less one. The segment that it starts
# is then announced 383 slots after the oldest segment still waiting, as soon as
# that one's last slot has closed, and the partition takes the oldest from the
# queue only some cycles later, so five descriptors wait at once.
EARLY_SLOTS = 1


def plan():
    marks = [0]
    timed = []
    start = 0
    length = TEMPLATE_LEN
    for boundary, offset, restore in EPISODES:
        while start + model.CHIPS * length <= boundary:
            start += model.CHIPS * length
            marks.append(start)
        index, rest = divmod(boundary - start, model.CHIPS)
        assert rest == 0 and 0 < index < length, f"slot {boundary} is no boundary"
        timed.append((boundary * model.SLOT_SAMPLES + 1, 0x0008, index))

        if offset is not None:
            marks.append(boundary + offset)
        length = index
        start = boundary + model.CHIPS * length - EARLY_SLOTS
        marks.append(start)
        while start + model.CHIPS * length <= restore:
            start += model.CHIPS * length
            marks.append(start)
        assert (restore - start) % model.CHIPS == 0, f"slot {restore} announces no segment"
        timed.append((restore * model.SLOT_SAMPLES + 1, 0x0008, TEMPLATE_LEN))
        length = TEMPLATE_LEN
    return marks, timed


def stream(rng, mark_list):
    count = model.SLOT_SAMPLES * (EPISODES[-1][2] + TAIL_SLOTS)
    marks = np.zeros(count, dtype=np.int64)
    marks[[model.SLOT_SAMPLES * slot for slot in mark_list]] = 1
    i = rng.integers(-32768, 32768, size=count)
    q = rng.integers(-32768, 32768, size=count)
    return np.stack([i, q, marks], axis=1)


def build():
    rng = np.random.default_rng(SEED)
    templates = gen_cases.random_templates(rng, TEMPLATE_LEN)
    writes = gen_cases.configuration(TEMPLATE_LEN, INTEG_LEN, THRESHOLD, gen_cases.distinct_words(rng, 4),
                                     gen_cases.distinct_words(rng, 4), templates)
    mark_list, timed = plan()
    samples = stream(rng, mark_list)
    result = model.run(writes, samples, timed, discard_unstarted=True)
    return writes, samples, timed, result


def dump_window(dumps):
    window = []
    for dump in dumps:
        best, bins = model.strongest(dump.words)
        window += [(int(bin) << 30) | int(value) for value, bin in zip(best, bins)]
    return window


def checked(window):
    return [word if index % LAG_STEP == 0 else None for index, word in enumerate(window)]


def taken_dumps(result):
    # every carrier dumps the same integrations, in carrier order
    taken = [dump for dump in result.dumps if dump.taken]
    return [taken[index:index + model.CARRIERS] for index in range(0, len(taken), model.CARRIERS)]


def write_files(directory, writes, samples, timed, result, name=NAME):
    directory.mkdir(parents=True, exist_ok=True)
    groups = taken_dumps(result)
    ends = []
    for group in groups:
        words = [word for word in result.reports
                 if model.report_fields(word)["integration"] == group[0].integration]
        ends.append(len(words) + (ends[-1] if ends else 0))
    files = {
        f"{name}.cfg": [model.encode_write(address, data) for address, data in writes],
        f"{name}.smp": [model.encode_sample(int(i), int(q), int(mark)) for i, q, mark in samples],
        f"{name}.exp": [model.encode_report(word) for word in result.reports],
        f"{name}.mag": [model.encode_magnitude(word) for word in checked(result.window())],
        f"{name}.timed": [f"{sample:04x}{address:04x}{data:08x}" for sample, address, data in timed],
        f"{name}.dumps": [f"{end:04x}" for end in ends[:-1]],
    }
    for number, group in enumerate(groups[:-1]):
        files[f"{name}_dump{number}.mag"] = [model.encode_magnitude(word) for word in checked(dump_window(group))]
    for file_name, lines in files.items():
        (directory / file_name).write_text("".join(line + "\n" for line in lines))
    return list(files)


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the descriptor queue run.")
    parser.add_argument("--out", type=Path, default=FOLDER)
    arguments = parser.parse_args()

    writes, samples, timed, result = build()
    write_files(arguments.out, writes, samples, timed, result)
    segments = result.timing.segments
    print(f"{NAME}: {len(samples)} ingress samples, {len(result.reports)} report words, "
          f"{result.timing.missed_marks} missed marks")

    # the first integration opened after each lowering write must be dumped
    failed = False
    dumped = {group[0].integration for group in taken_dumps(result)}
    for (sample, _, data), (restore_sample, _, _) in zip(timed[::2], timed[1::2]):
        boundary = sample // model.SLOT_SAMPLES
        restore = restore_sample // model.SLOT_SAMPLES
        opened = [segment.integration for segment in segments
                  if segment.first and boundary < segment.announced <= restore]
        pair = [segment.start for segment in segments if boundary <= segment.start <= boundary + 4]
        print(f"  TEMPLATE_LEN {data} after slot {boundary}: segments start at {pair}, "
              f"integrations dumped {sorted(dumped & set(opened))}, TEMPLATE_LEN 4 after slot {restore}")
        if not opened or opened[0] not in dumped:
            print(f"  the first integration opened after slot {boundary} is not dumped")
            failed = True
    for group in taken_dumps(result):
        if not any(model.report_fields(word)["integration"] == group[0].integration for word in result.reports):
            print(f"  integration {group[0].integration} reports nothing")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
