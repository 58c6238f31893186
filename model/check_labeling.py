#!/usr/bin/env python3
"""Compare the labeler's walk and close with an 8-connected flood fill.

    python3 model/check_labeling.py [--no-alias] [--images N]

--no-alias looks labels up one level in the equivalence table instead of
the alias table, and must fail.
"""

import argparse
import random
import sys

import shapes
from labeling import close_ping, flood_fill, kept_runs, label_lines, record_of_runs


def cells_of(runs):
    return sorted((run.line, beam) for run in runs for beam in range(run.start, run.end + 1))


def compare(name, cells, translate, samples=None):
    """Label one image both ways. Returns a list of differences."""
    if samples is None:
        samples = lambda line, beam: 60 + (line * 31 + beam * 17) % 190
    runs = shapes.runs_of(cells, samples)
    labeler = label_lines(shapes.runs_of(cells, samples), translate)
    walked = close_ping(labeler)
    kept = kept_runs(runs)
    filled = flood_fill(kept)

    problems = []
    if len(walked) != len(filled):
        problems.append("%d regions from the walk, %d from the flood fill" % (len(walked), len(filled)))
    for number, ((label, record, members), reference) in enumerate(zip(walked, filled)):
        if cells_of(members) != cells_of(reference):
            problems.append("region %d (label %d) holds other cells" % (number, label))
        elif record != record_of_runs(reference):
            problems.append("region %d (label %d) record %s, expected %s"
                            % (number, label, record, record_of_runs(reference)))
    if len(labeler.labeled) != len(kept):
        problems.append("%d labeled runs, expected %d" % (len(labeler.labeled), len(kept)))
    if labeler.full_drops != len(runs) - len(kept):
        problems.append("%d runs without a label, expected %d" % (labeler.full_drops, len(runs) - len(kept)))
    return ["%s: %s" % (name, problem) for problem in problems]


def review_pair(translate):
    labeler, roots = shapes.run_review_pair(translate)
    if len({roots[label] for label in (1, 2, 3, 4)}) != 1:
        return ["review pair: labels 1 to 4 end under roots %s" % roots]
    return []


def label_full_images():
    """258 lone runs, then runs that touch only a dropped run, and a run
    that touches a dropped and a labeled run."""
    cells = set()
    count = 0
    line = 0
    while count < 258:
        for beam in range(0, 256, 3):
            if count < 258:
                cells.add((line, beam))
                count += 1
        line += 2
    last = line - 2
    cells |= {(last + 1, beam) for beam in range(0, 256, 3) if (last, beam) in cells}
    cells |= shapes.box(last + 1, last + 1, 200, 252)
    yield "label full", cells
    yield "label full, two pings' worth", cells | shapes.shift(cells, lines=last + 3)


def adversarial():
    yield "comb", shapes.comb(8)
    yield "comb, odd first", shapes.comb(9, first_odd=True)
    yield "U", shapes.u_shape()
    yield "W", shapes.w_shape()
    yield "spiral", shapes.spiral()
    yield "large spiral", shapes.spiral(size=61, scale=4)
    yield "region meets itself twice", shapes.comb_teeth()
    yield "plume pair", shapes.plume_pair()
    yield "stale root", shapes.stale_root()
    yield "all shapes", (shapes.u_shape() | shapes.shift(shapes.w_shape(), beams=60)
                         | shapes.shift(shapes.spiral(), beams=120) | shapes.shift(shapes.stale_root(), lines=35)
                         | shapes.shift(shapes.comb_teeth(), lines=20, beams=190))
    yield from label_full_images()


def random_images(count, seed):
    rng = random.Random(seed)
    for index in range(count):
        lines = rng.randint(1, 40)
        width = rng.choice((16, 64, 256))
        density = rng.choice((0.05, 0.2, 0.4, 0.5, 0.6, 0.8))
        cells = shapes.random_image(rng, lines, width, density)
        if index % 3 == 0:
            # blobs of random size instead of salt
            cells = set()
            for _ in range(rng.randint(1, 60)):
                top = rng.randint(0, lines - 1)
                left = rng.randint(0, width - 1)
                cells |= shapes.box(top, min(lines - 1, top + rng.randint(0, 8)),
                                    left, min(width - 1, left + rng.randint(0, 20)))
        yield "random %d (%d lines, %d beams, %.2f)" % (index, lines, width, density), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-alias", action="store_true")
    parser.add_argument("--images", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    translate = not options.no_alias

    problems = review_pair(translate)
    images = 1
    for name, cells in list(adversarial()) + list(random_images(options.images, options.seed)):
        problems += compare(name, cells, translate)
        images += 1

    for problem in problems[:20]:
        print("MISMATCH " + problem)
    if len(problems) > 20:
        print("... %d more" % (len(problems) - 20))
    print("%d images, %d mismatches (%s)" % (images, len(problems),
                                              "alias table" if translate else "one-level lookup"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
