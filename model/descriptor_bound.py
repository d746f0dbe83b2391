#!/usr/bin/env python3
import argparse
import functools
import sys

SEGMENT = 128
WINDOW = 16


def next_templates(start, boundaries):
    """Announcement and start slot of every way the template that starts at
    start can end after the given number of boundaries (design plan, Time
    base)."""
    last = start + SEGMENT * boundaries
    expected = last + SEGMENT
    ends = [(mark, mark) for mark in range(expected - WINDOW, expected + WINDOW + 1)]
    ends.append((expected + WINDOW, expected))

    # lowered to the boundary just announced: rejoin, or wrap at T + 16
    if boundaries >= 1:
        ends += [(mark, mark) for mark in range(last + 1, last + WINDOW + 1)]
        ends.append((last + WINDOW, last))

    # lowered so far that T + 16 has passed: wrap at the next slot
    for slot in range(max(last, start + SEGMENT + WINDOW + 1), expected):
        ends.append((slot + 1, slot + 1 - WINDOW))
    return ends


def densest(oldest, first_start, window):
    """Most announcements after the correlated one at slot 0, with every start
    at or after oldest and every announcement within window slots of it."""
    limit = oldest + window

    @functools.lru_cache(None)
    def after(start, last):
        best = 0
        for boundaries in range(0, 5):
            slots = [start + SEGMENT * k for k in range(1, boundaries + 1)]
            slots = [slot for slot in slots if slot > last]
            if any(slot > limit for slot in slots):
                break
            best = max(best, len(slots))
            previous = slots[-1] if slots else last
            for announced, begins in next_templates(start, boundaries):
                if announced <= previous or announced > limit or begins < oldest:
                    continue
                best = max(best, len(slots) + 1 + after(begins, announced))
        return best

    return after(first_start, 0)


def bound(window):
    """The correlated segment is announced at slot 0. It is the first segment
    of its template (start 0, or a wrap with start -16), or a boundary of a
    template that started one to three segments earlier."""
    best = 0
    for oldest in range(-WINDOW, 1):
        for first_start in (0, -WINDOW, -SEGMENT, -2 * SEGMENT, -3 * SEGMENT):
            correlated_start = first_start if first_start >= -WINDOW else 0
            if correlated_start < oldest:
                continue
            best = max(best, densest(oldest, first_start, window))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=int, default=511,
                        help="slots from the oldest start still needed to the last announcement")
    parser.add_argument("--depth", type=int, default=8, help="descriptor queue entries")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    waiting = bound(args.window)
    verdict = "PASS" if waiting <= args.depth else "FAIL"
    print(f"{verdict} at most {waiting} descriptors waiting within {args.window} slots, queue of {args.depth}")
    return 0 if waiting <= args.depth else 1


if __name__ == "__main__":
    sys.exit(main())
