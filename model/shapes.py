"""Binary test images for the labeler, as sets of (line, beam) cells."""

import random

from labeling import Labeler, Run, close_ping, label_lines


def runs_of(cells, intensity=lambda line, beam: 100):
    """Runs of a cell set in raster order."""
    runs = []
    by_line = {}
    for line, beam in cells:
        by_line.setdefault(line, set()).add(beam)
    for line in sorted(by_line):
        beams = sorted(by_line[line])
        start = previous = beams[0]
        for beam in beams[1:] + [None]:
            if beam is not None and beam == previous + 1:
                previous = beam
                continue
            total = sum(intensity(line, b) for b in range(start, previous + 1))
            runs.append(Run(line, start, previous, total))
            if beam is not None:
                start = previous = beam
    return runs


def shift(cells, lines=0, beams=0):
    return {(line + lines, beam + beams) for line, beam in cells}


def box(first_line, last_line, first_beam, last_beam):
    return {(line, beam) for line in range(first_line, last_line + 1)
            for beam in range(first_beam, last_beam + 1)}


def comb(lines, first_odd=False, first_line=0):
    """One-beam runs at alternating even and odd beams, 128 runs a line."""
    cells = set()
    for line in range(lines):
        odd = (line % 2 == 1) != first_odd
        cells |= {(first_line + line, beam) for beam in range(1 if odd else 0, 256, 2)}
    return cells


def u_shape(top=0, left=10, width=40, height=16, stroke=3):
    """Two legs from the top that join at the bottom."""
    cells = box(top, top + height, left, left + stroke - 1)
    cells |= box(top, top + height, left + width - stroke, left + width - 1)
    cells |= box(top + height, top + height + stroke - 1, left, left + width - 1)
    return cells


def w_shape(top=0, left=0, height=12, stroke=3):
    """Four diagonal strokes: three tips at the top, two valleys."""
    cells = set()
    for stroke_index in range(4):
        going_down = stroke_index % 2 == 0
        origin = left + stroke_index * height
        for step in range(height + 1):
            line = top + (step if going_down else height - step)
            beam = origin + step
            cells |= {(line, beam + k) for k in range(stroke)}
    return cells


def spiral(top=0, left=0, size=15, scale=2):
    """A square spiral walked inward on a grid of scale x scale squares,
    one empty square between its turns."""
    path = set()
    line, beam = 0, 0
    low, high = 0, size - 1
    path.add((line, beam))
    while low <= high:
        for target_beam in range(beam + 1, high + 1):
            path.add((line, target_beam))
        beam = high
        for target_line in range(line + 1, high + 1):
            path.add((target_line, beam))
        line = high
        for target_beam in range(beam - 1, low - 1, -1):
            path.add((line, target_beam))
        beam = low
        low += 2
        if low > high - 2:
            break
        for target_line in range(line - 1, low - 1, -1):
            path.add((target_line, beam))
        line = low
        high -= 2
    cells = set()
    for line, beam in path:
        cells |= box(top + scale * line, top + scale * line + scale - 1,
                     left + scale * beam, left + scale * beam + scale - 1)
    return cells


def comb_teeth(top=0, left=0, teeth=3, spacing=20, height=10, stroke=2):
    """A bar, teeth hanging from it and a bottom bar: the region meets
    itself twice in the bottom bar's line."""
    right = left + (teeth - 1) * spacing + stroke - 1
    cells = box(top, top + stroke - 1, left, right)
    for tooth in range(teeth):
        beam = left + tooth * spacing
        cells |= box(top, top + height, beam, beam + stroke - 1)
    cells |= box(top + height, top + height + stroke - 1, left, right)
    return cells


def plume_pair(top=0):
    """The review's line pair, as far as raster order allows.

    Above the pair: a column on the left, a plume whose two legs hang from a
    bar, a column between the legs and one on the right. The pair's second
    line has one run over the left column, the left leg and the middle
    column, and one over the right leg and the right column, so the two
    legs' label is read twice, the second time after it has been merged.
    The column between the legs always starts after the bar, so its label
    is larger than the plume's, and the review's order 3, 4, 1, 4, 2 itself
    cannot come from a stream.
    """
    bottom = top + 12
    cells = box(top + 2, bottom, 0, 3)
    cells |= box(top + 1, top + 2, 10, 60)
    cells |= box(top + 1, bottom, 10, 13) | box(top + 1, bottom, 57, 60)
    cells |= box(top + 5, bottom, 30, 33)
    cells |= box(top, bottom, 80, 83)
    cells |= box(bottom + 1, bottom + 1, 0, 33) | box(bottom + 1, bottom + 1, 57, 83)
    return cells


def stale_root(top=0, left=0):
    """A label read two merges after it was written: the R1 failure from a stream.

    Regions start in the order z, w, y, x. In the second to last line x's
    left leg retires with label x, then one run joins x to y and the next
    joins y to z. In the last line one run touches w and that left leg, so
    the leg's label x must be read as z. Looked up one level it reads y, and
    the union of w with y overwrites the link from y to z.
    """
    cells = box(top, top + 7, left + 60, left + 62)
    cells |= box(top + 1, top + 7, left + 0, left + 1)
    cells |= box(top + 2, top + 6, left + 40, left + 42)
    cells |= box(top + 3, top + 3, left + 4, left + 22)
    cells |= box(top + 3, top + 7, left + 4, left + 6) | box(top + 3, top + 6, left + 20, left + 22)
    cells |= box(top + 7, top + 7, left + 20, left + 41) | box(top + 7, top + 7, left + 43, left + 60)
    cells |= box(top + 8, top + 8, left + 0, left + 6)
    return cells


def columns(top=0, left=0, count=12, spacing=20, width=4, height=8, bridges=((2, 0), (4, 5))):
    """Separate columns with a bridge between two of them in some lines.

    With more than seven runs in a line, the labeler fetches the later runs
    of the line before from memory, and their labels go through the alias
    table after the bridge's union. Every column but the bridged ones must
    stay a region of its own.
    """
    cells = set()
    for column in range(count):
        beam = left + column * spacing
        cells |= box(top, top + height - 1, beam, beam + width - 1)
    for line, column in bridges:
        beam = left + column * spacing
        cells |= box(top + line, top + line, beam, beam + spacing + width - 1)
    return cells


def fetched_stale_root(top=0, left=0, count=8, spacing=12):
    """The stale-root shape behind a row of columns, so that every label it
    reads from the line before comes from memory through the alias table."""
    cells = set()
    for column in range(count):
        cells |= box(top, top + 8, left + column * spacing, left + column * spacing + 2)
    return cells | stale_root(top, left + count * spacing + 4)


def column_row(top, count, height, spacing=3):
    """One-beam columns, the first two joined in the second line."""
    cells = {(top + line, spacing * column) for column in range(count) for line in range(height)}
    return cells | box(top + 1, top + 1, 0, spacing)


def alias_sweep():
    """Labels up to 230, most of them read back from memory after a union.

    Each row of columns gets its labels in its first line and a union in its
    second, so in the third line every column past the seventh reads its
    label through the alias table after that union. Between the rows, the
    stale-root shape behind eight columns gets label 190 for its left leg,
    which is read after two unions.
    """
    cells = column_row(0, 85, 3) | column_row(4, 85, 3)
    cells |= {(8, 3 * column) for column in range(9)}
    cells |= shift(fetched_stale_root(), lines=10)
    cells |= column_row(20, 40, 3)
    return cells


def review_pair():
    """The review's state injected into the walk: labels 0 to 4 live, the
    previous line's runs labeled 3, 4, 1, 4, 2, and a line with one run over
    the first three and one over the last two. Returns the labeler."""
    return [(0, 3, 3), (6, 9, 4), (12, 15, 1), (18, 21, 4), (24, 27, 2)], \
        [Run(10, 0, 15, 1600), Run(10, 18, 27, 1000)]


def run_review_pair(translate=True):
    prev, current = review_pair()
    labeler = Labeler(translate)
    labeler.next_label = 5
    for label in range(5):
        labeler.alias[label] = label
        labeler.eq[label] = label
    labeler.walk_line = 9
    labeler.written = prev
    queue = list(current)
    while queue or labeler.current is not None:
        retired, loaded = labeler.cycle(queue[0] if queue else None)
        if loaded:
            queue.pop(0)
    roots = {}
    for label in range(5):
        root = label
        while labeler.eq[root] != root:
            root = labeler.eq[root]
        roots[label] = root
    return labeler, roots


def random_image(rng, lines, width, density):
    return {(line, beam) for line in range(lines) for beam in range(width) if rng.random() < density}


def split_by_one_level_lookup(seed=7, tries=20000):
    """A small image that the labeler without alias translation splits."""
    rng = random.Random(seed)
    for _ in range(tries):
        cells = random_image(rng, rng.randint(4, 10), rng.randint(8, 24), rng.choice((0.4, 0.5, 0.6)))
        if not cells:
            continue
        runs = runs_of(cells)
        good = len(close_ping(label_lines(runs, True)))
        bad = len(close_ping(label_lines(runs_of(cells), False)))
        if good != bad:
            return cells
    return None
