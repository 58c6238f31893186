#!/usr/bin/env python3
"""Labeler cycles per line, run queue peak and close time.

    python3 model/figures.py [--quick]
"""

import random
import sys

from labeling import Run, label_lines
from wcd_model import (KIND_CONFIG, KIND_FIRST, KIND_BEAT, KIND_HEADER, KIND_END, LABEL_FULL,
                       RUN_DROP, pack, run_model)

LINE_PERIOD = 128


def runs_of_bits(bits, line):
    runs = []
    beam = 0
    while beam < 256:
        if not bits[beam]:
            beam += 1
            continue
        start = beam
        while beam + 1 < 256 and bits[beam + 1]:
            beam += 1
        runs.append(Run(line, start, beam, 100 * (beam - start + 1)))
        beam += 1
    return runs


def walk_cost(previous, current):
    """Cycles of the walk of `current` against `previous`, and the run counts."""
    labeler = label_lines(runs_of_bits(previous, 0) + runs_of_bits(current, 1))
    return labeler.walk_cycles.get(1, 0), len(runs_of_bits(previous, 0)), len(runs_of_bits(current, 1))


def comb_bits(odd):
    return [1 if beam % 2 == odd else 0 for beam in range(256)]


def random_bits(rng, density):
    return [1 if rng.random() < density else 0 for _ in range(256)]


def climb(rng, pair_cost, iterations):
    """Hill climb over a pair of lines for the largest cost."""
    best_a = random_bits(rng, 0.5)
    best_b = random_bits(rng, 0.5)
    best = pair_cost(best_a, best_b)
    for _ in range(iterations):
        a, b = list(best_a), list(best_b)
        for _ in range(rng.randint(1, 6)):
            target = a if rng.random() < 0.5 else b
            beam = rng.randrange(256)
            target[beam] ^= 1
        cost = pair_cost(a, b)
        if cost >= best:
            best, best_a, best_b = cost, a, b
    return best, best_a, best_b


def queue_run(lines, period=LINE_PERIOD, pings=1, overlap_retire=True):
    """Run the model on binary lines, every set beam detected. Returns it."""
    events = [(0, KIND_CONFIG, 0x00FF)]
    cycle = 320
    per_ping = -(-len(lines) // pings)
    for index, bits in enumerate(lines):
        if index % per_ping == 0:
            events.append((cycle, KIND_HEADER, (index // per_ping) << 16 | 511))
            cycle += 64
        samples = [100 if bit else 0 for bit in bits]
        for beat in range(32):
            events.append((cycle + beat, KIND_FIRST if beat == 0 else KIND_BEAT, pack(samples[8 * beat:8 * beat + 8])))
        cycle += period
    events.append((cycle + 200, KIND_HEADER, 0xFFFF << 16 | 511))
    events.append((cycle + 20000, KIND_END, 0))
    return run_model(events, overlap_retire, walk_drops=True)


def close_time(labels, regions, previous_regions):
    return (2 * labels + 2 * (labels - regions) + regions
            + -(-regions // 8) * (8 + -(-previous_regions // 2) + 24) + 16)


def main(arguments):
    quick = "--quick" in arguments
    rng = random.Random(5)

    print("Labeler cycles per line")
    print("%-44s %5s %5s %6s %9s" % ("line pair", "m", "n", "walk", "max+1"))
    rows = [("comb, odd after even", comb_bits(0), comb_bits(1)),
            ("comb, even after odd", comb_bits(1), comb_bits(0))]
    wide = [0] * 256
    for beam in range(0, 127):
        wide[beam] = 1
    for beam in range(129, 256, 2):
        wide[beam] = 1
    left_comb = [1 if beam < 128 and beam % 2 == 0 else 0 for beam in range(256)]
    rows.append(("comb under a wide run, then a lone comb", left_comb, wide))
    for density in (0.3, 0.5, 0.7):
        rows.append(("random, density %.1f" % density, random_bits(rng, density), random_bits(rng, density)))
    for name, previous, current in rows:
        cost, m, n = walk_cost(previous, current)
        print("%-44s %5d %5d %6d %9d" % (name, m, n, cost, max(m, n) + 1))

    samples = []
    for _ in range(200 if quick else 1000):
        density = rng.choice((0.3, 0.4, 0.5, 0.6))
        samples.append(walk_cost(random_bits(rng, density), random_bits(rng, density))[0])
    print("random dense pairs: mean %.1f, largest %d cycles over %d pairs"
          % (sum(samples) / len(samples), max(samples), len(samples)))

    iterations = 1500 if quick else 6000
    single, single_a, single_b = climb(rng, lambda a, b: walk_cost(a, b)[0], iterations)
    _, m, n = walk_cost(single_a, single_b)
    print("largest single walk found by search: %d cycles (m %d, n %d, max+1 %d)" % (single, m, n, max(m, n) + 1))

    def stream_cost(a, b):
        return walk_cost(a, b)[0] + walk_cost(b, a)[0]

    pair, worst_a, worst_b = climb(rng, stream_cost, iterations)
    print("largest pair of walks in an alternating stream found by search: %d cycles, "
          "%d a line after the one-cycle overlap" % (pair, (pair - 2 + 1) // 2))

    print()
    print("Run queue at one line every %d cycles (entries, tokens included). The next walk"
          " starts in the cycle of the last retirement (retire) or the cycle after it (after)." % LINE_PERIOD)
    streams = [("comb, 511 lines", [comb_bits(line % 2) for line in range(511)], 1),
               ("random density 0.5, 200 lines", [random_bits(rng, 0.5) for _ in range(200)], 1),
               ("searched worst pair, 511 lines", [worst_a if line % 2 else worst_b for line in range(511)], 1)]
    for name, lines, pings in streams:
        for overlap_retire in (True, False):
            model = queue_run(lines, pings=pings, overlap_retire=overlap_retire)
            _, counts = model.counters()
            drops = [cycle for cycle, kind in model.counted if kind == RUN_DROP]
            first_line = (drops[0] - 320 - 64) // LINE_PERIOD if drops else "-"
            print("%-34s %-9s peak %3d, RUN_DROP %4d from line %3s, LABEL_FULL %d"
                  % (name, "retire" if overlap_retire else "after", model.queue_peak, counts[RUN_DROP],
                     first_line, counts[LABEL_FULL]))

    print()
    print("Close time of the specification's formula")
    print("%5s %5s %5s %7s %6s" % ("n", "R", "Rp", "cycles", "lines"))
    for labels, regions, previous_regions in ((256, 256, 256), (256, 1, 256), (256, 128, 0), (128, 128, 128),
                                              (64, 40, 40), (16, 16, 16), (1, 1, 0), (0, 0, 0)):
        cycles = close_time(labels, regions, previous_regions)
        print("%5d %5d %5d %7d %6.1f" % (labels, regions, previous_regions, cycles, cycles / LINE_PERIOD))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
