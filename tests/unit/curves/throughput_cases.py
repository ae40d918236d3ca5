"""Row throughput cases and the row claim"""

import heapq
import math
import random
from bisect import bisect_left, bisect_right
from collections import Counter

from rasmodel.curves import axis_points
from rasmodel.decoder import (Decoder, widen, orient, is_horizontal, meets_contract,
                              halve_record, record_curves, BAND_ROWS, FRAME_ROWS, KIND_CURVE)
from rasmodel.words import TYPE_BEZIER, TYPE_BSPLINE, TYPE_MARKER, decode_record

PX = 16
ROW = 256
BAND_CYCLES = BAND_ROWS * 8
POOL_ENTRIES = 256
QUEUE_SLOTS = 9
IDLE = "idle"


# Records, points in 1/16 px

def bezier(points):
    return (TYPE_BEZIER, [(int(x), int(y)) for x, y in points])


def straight(x0, y0, x1, y1):
    """A line with its inner points at the thirds, rounded to 1/16 px."""
    return bezier([(x0 + (x1 - x0) * t // 3, y0 + (y1 - y0) * t // 3) for t in range(4)])


def shaped(x, row, shape, reach=24):
    """A curve from row's top edge with y moves (offset, first, second, third) in 1/16 px.

    The x moves of reach 1/16 px set k: 24 gives curves of 8 steps, 96
    records split into two curves of 16.
    """
    offset, first, second, third = shape
    y = PX * row + offset
    return bezier([(x, y), (x + reach, y + first), (x + 2 * reach, y + first + second),
                   (x + 3 * reach, y + first + second + third)])


def short_line(x, row, top, height, width):
    """A line inside one row, from top to top + height (1/16 px)."""
    return straight(x, PX * row + top, x + width, PX * row + top + height)


ONE_STEP = 8
TWO_STEPS = 18
FOUR_STEPS = 32


# Visits of every curve, from the decoder's beats

def visits(cy, k):
    """(row, steps, last visit) of one curve in absolute rows.

    A step that crosses a row edge is stepped in both rows, and one that ends
    on the edge only in the upper one, as the engines do.
    """
    ys = axis_points(*cy, k)
    n = 1 << k
    row = ys[0] >> 8
    first = 0
    result = []
    while True:
        edge = ROW * (row + 1)
        last = next((j for j in range(first, n) if ys[j + 1] >= edge), n - 1)
        ends = last == n - 1 and ys[n] <= edge
        result.append((row, last - first + 1, ends))
        if ends:
            return result
        first = last if ys[last + 1] > edge else last + 1
        row += 1


def record_cost(record_type, data, open_band):
    """Input cycles of a record: one, one more if split, 8n - 5 - 2d if halved."""
    control = widen(record_type, decode_record(data))
    if is_horizontal(control) or not meets_contract(control, open_band):
        return 1
    pieces = halve_record(control)
    if len(pieces) > 1:
        return 8 * len(pieces) - 5 - 2 * pieces[-1][1]
    points, _ = orient(pieces[0][0])
    return 1 + (len(record_curves(points)) - 1)


class Rows:
    """Row structure of a stream and the row claim of the paired engines.

    A row is inside the claim when it and the three rows before it have at
    most 16 steps, its new curves differ by at most one between the pools as
    the pool rule places them, and its band meets the band budgets.
    """

    def __init__(self, stream):
        self.steps = Counter()
        self.new = {}
        self.kept = {}
        self.reads = Counter()
        self.crowded = set()
        self.curves = []
        self.late = set()
        events = {0: [], 1: []}
        moves = []
        markers = []
        starts = []
        band_cost = Counter()
        decoder = Decoder()
        open_first = 0
        time = 0
        counts = {}
        last_pool = 1
        last_row = None
        held = []

        # Replay the insertion and the pool rule, one cycle for each decoder beat, and
        # count the items of each band at the decoder's rate
        for record_type, data in stream:
            if record_type == IDLE:
                time += data
                continue
            band = len(markers)
            if record_type == TYPE_MARKER:
                # Hold a marker until the raster fetches the first row seven bands back
                if band >= 7:
                    time = max(time, starts[band - 7])
                markers.append(time)
                begin = max(time + 16, starts[-1] + BAND_CYCLES if starts else 0)
                if starts and begin > starts[-1] + BAND_CYCLES:
                    self.late.add(band)
                starts.append(begin)
                decoder.push(record_type, data)
                band_cost[band] += 1
                time += 1
                open_first += BAND_ROWS
                continue
            if record_type not in (TYPE_BEZIER, TYPE_BSPLINE):
                decoder.push(record_type, data)
                band_cost[band] += 1
                time += 1
                continue
            cost = record_cost(record_type, data, decoder.open_band)
            beats, _ = decoder.push(record_type, data)
            band_cost[band] += cost
            for beat in beats:
                if beat.kind != KIND_CURVE:
                    continue
                row = beat.cy[0] >> 8
                start = open_first + (row - open_first) % FRAME_ROWS
                offset = (start - row) << 8
                cy = tuple(y + offset for y in beat.cy)
                count = counts.setdefault(start, [0, 0])
                pool = 1 if count[1] < count[0] or (count[1] == count[0] and last_pool == 0) else 0
                count[pool] += 1
                last_pool = pool
                events[pool].append(time)
                if start != last_row:
                    moves.append(time)
                last_row = start
                self.reads[(start // BAND_ROWS, pool)] += 1

                path = visits(cy, beat.k)
                held.append((time, pool, start, path[-1][0]))
                self.curves.append((start // BAND_ROWS, pool, path[-1][0]))

                for index, (visit_row, steps, ends) in enumerate(path):
                    self.steps[visit_row] += steps
                    if index == 0:
                        self.new.setdefault(visit_row, ([], []))[pool].append(steps)
                    else:
                        self.kept.setdefault(visit_row, []).append((steps, not ends))
                time += 1
        markers.append(time)
        self.bands = len(markers) - 1
        self._pool_entries(held, starts)
        self.budget = {}
        self._budgets(events, moves, markers, band_cost)

    def _pool_entries(self, held, starts):
        """Mark rows whose new curves may find their pool full, with rows at 8 cycles."""
        def row_end(row):
            band = min(row // BAND_ROWS, self.bands - 1)
            return starts[band] + 8 * (row - band * BAND_ROWS + 1) if starts else 0

        frees = {0: [], 1: []}
        for time, pool, start, end in held:
            while frees[pool] and frees[pool][0] <= time:
                heapq.heappop(frees[pool])
            if len(frees[pool]) >= POOL_ENTRIES - 16:
                self.crowded.add(start)
            heapq.heappush(frees[pool], row_end(end))

    def _budgets(self, events, moves, markers, band_cost):
        """Band budgets, with insertions at the times the unit takes them."""
        lengths = [8 * rows for rows in range(1, BAND_ROWS + 1)]
        window = {}
        for pool in (0, 1):
            for length in lengths:
                window[(pool, length)] = _window_counts(events[pool], length)
        move_window = _window_counts(moves, BAND_CYCLES)

        for band in range(self.bands):
            begin = markers[band]
            end = markers[min(band + 8, self.bands)]
            problems = []

            # Count pool accesses over the band and over every stretch
            for pool in (0, 1):
                times = events[pool]
                low = bisect_left(times, begin)
                high = bisect_left(times, end + 1)
                inserts = {length: max(window[(pool, length)][low:high], default=0) for length in lengths}
                total = [0]
                for row in range(band * BAND_ROWS, (band + 1) * BAND_ROWS + 1):
                    total.append(total[-1] + self.new_count(row, pool))
                if self.reads[(band, pool)] + inserts[BAND_CYCLES] > BAND_CYCLES:
                    problems.append(f"pool {pool} accesses")
                for rows in range(1, BAND_ROWS + 1):
                    most = max(total[first + rows + 1] - total[first]
                               for first in range(BAND_ROWS - rows + 1))
                    if most + inserts[8 * rows] > 8 * rows + QUEUE_SLOTS:
                        problems.append(f"pool {pool} write queue over {rows} rows")
                        break

            # Check the bucket table and the input
            low = bisect_left(moves, begin)
            high = bisect_left(moves, end + 1)
            if 2 * BAND_ROWS + max(move_window[low:high], default=0) > BAND_CYCLES:
                problems.append("bucket table")
            if band_cost[band] > BAND_CYCLES or band_cost[band + 1] > BAND_CYCLES:
                problems.append("input items")
            self.budget[band] = problems

    def new_count(self, row, pool):
        return len(self.new.get(row, ([], []))[pool])

    def inside(self, row):
        """Why a row is outside the claim, or None."""
        if any(self.steps[before] > 16 for before in range(row - 3, row + 1)):
            return "more than 16 steps in it or a row before"
        pools = [self.new_count(row, pool) for pool in (0, 1)]
        if abs(pools[0] - pools[1]) > 1 or row in self.crowded:
            return "new curves uneven over the pools"
        problems = self.budget.get(row // BAND_ROWS)
        if problems:
            return "band budget: " + ", ".join(problems)
        if row // BAND_ROWS in self.late:
            return "input behind the raster"
        return None

    def run_outside(self, rows, events):
        """Rows of one run that its input timing puts outside the claim.

        A row is outside when the raster reached its band before the band's
        marker, or when the band's curves and the entries still held at the
        marker before it come within 16 of a pool's 256, so that a new curve
        of the band may have gone to the other pool.
        """
        ends = [row["cycle"] for row in rows]
        markers = [cycle for kind, cycle, _ in events if kind == "marker"]
        outside = {}
        by_band = {}
        for band, pool, end in self.curves:
            by_band.setdefault(band, []).append((pool, end))
        for band, cycle in enumerate(markers[:self.bands]):
            first = band * BAND_ROWS
            if 0 < first <= len(ends) and ends[first - 1] < cycle + 16:
                for row in range(first, first + BAND_ROWS):
                    outside[row] = "band marker after the raster reached the band"
            done = bisect_right(ends, markers[band - 1] if band else 0) - 1
            held = Counter()
            for earlier in range(max(0, band - 8), band + 1):
                for pool, end in by_band.get(earlier, []):
                    if end > done:
                        held[pool] += 1
            if max(held.values(), default=0) >= POOL_ENTRIES - 16:
                for row in range(first, first + BAND_ROWS):
                    outside.setdefault(row, "pool nearly full at the band marker")
        return outside

    def describe(self, row):
        new = self.new.get(row, ([], []))
        kept = self.kept.get(row, [])
        going = [steps for steps, on in kept if on]
        ending = [steps for steps, on in kept if not on]
        last = sum(1 for steps in ending if steps == 1)
        text = (f"row {row}: {self.steps[row]} steps, new pool 0 {new[0]} pool 1 {new[1]}, "
                f"kept going on {going}, kept ending {[steps for steps in ending if steps > 1]}")
        return text + (f" and {last} last steps" if last else "")


def _window_counts(times, length):
    """For each event, the events in the window of length cycles that it opens."""
    counts = []
    high = 0
    for low, start in enumerate(times):
        while high < len(times) and times[high] < start + length:
            high += 1
        counts.append(high - low)
    return counts


# Cases, each as (records, bands, rows of its pattern)

def late_seven_records(bands=2):
    """A new 1-step curve beside 7 kept steps of a curve that reached the edge at the row end.

    In row p each pool holds new curves of 2, 4 and 2 steps, and the last one
    taken on one pool is a shallow line with 2 steps in row p, the second
    crossing the edge in the row-end cycle, and 7 steps in row p + 1. Row
    p + 1 starts a new 1-step curve on the line's pool. An engine that writes
    the line back because its new curve waits starts the 7 steps in the third
    cycle and ends the row at 9.
    """
    records = []
    pattern = set()
    for group, row in enumerate(range(2, bands * BAND_ROWS - 3, 4)):
        top = PX * row
        edge = PX * (row + 1)
        x = 8 * PX + (group % 3) * 5
        records.append(straight(x + 80 * PX, edge - 5, x + 86 * PX, edge + 16))
        records.append(straight(x + 120 * PX, top + 2, x + 122 * PX, top + 6))
        records.append(straight(x, top + 2, x + 2 * PX, top + 6))
        records.append(straight(x + 150 * PX, top + 3, x + 151 * PX, top + 7))
        records.append(straight(x + 40 * PX, top + 3, x + 41 * PX, top + 7))
        records.append(straight(x + 180 * PX, top + 3, x + 181 * PX, top + 7))
        records.append(straight(x + 60 * PX, edge + 4, x + 60 * PX, edge + 12))
        pattern.update((row, row + 1))
    return records, bands, pattern


def visits_556_records(bands=2):
    """Rows of kept visits of 5, 5 and 6 steps, the 6 placed first, middle and last.

    Three new lines start just above the row, each with one step across the
    edge in the row before, so all three are written back early in that row.
    The 6 comes first, second or third in the record order, and the pools turn
    from group to group, so that across the groups the 6 lies in the lowest,
    the middle and the highest of the three entries. Below the row the lines
    have 3, 4 and 4 steps left.
    """
    records = []
    pattern = set()
    orders = [(6, 5, 5), (5, 6, 5), (5, 5, 6)]
    for group, row in enumerate(range(3, bands * BAND_ROWS - 2, 4)):
        x = (10 + (group % 5) * 6) * PX
        for index, steps in enumerate(orders[group % 3]):
            height = 24 if steps == 6 else 30
            left = x + index * 70 * PX
            records.append(straight(left, PX * row - 1, left + 64, PX * row - 1 + height))
        pattern.add(row)
    return records, bands, pattern


def one_visit_records(bands=3):
    """Rows of one visit of 16 steps, from the store, going on from the row before, or new.

    Each record is split into two curves of 16 steps. Taken from the store, the
    first curve has one step across the edge in the row before, written back
    in the row's first cycles, and its 16 steps in the row end on the lower
    edge. Going on, the same curve's step across the edge is the last new
    curve of its pool in a row of 16 steps, so its engine sends it in the
    row-end cycle. In both the second curve starts on that edge and is a new
    curve of 16 steps in the row below. New, a straight record has its first
    curve's 16 steps in one row ending on the edge and the second's in the
    next. A 1-step line between groups turns the pools for three groups in
    every six.
    """
    records = []
    pattern = set()
    for group, row in enumerate(range(4, bands * BAND_ROWS - 3, 5)):
        x = (8 + (group % 4) * 10) * PX
        kind = group % 3
        if (group // 3) % 2:
            records.append(short_line(200 * PX, row - 2, 2, 4, ONE_STEP))
        if kind == 2:
            records.append(straight(x, PX * (row - 1) + 1, x + 16 * PX, PX * row + 15))
            pattern.update((row - 1, row))
            continue
        records.append(bezier([(x, PX * row - 1), (x + 5 * PX, PX * row + 12),
                               (x + 10 * PX, PX * row + 21), (x + 16 * PX, PX * row + 30)]))
        pattern.update((row, row + 1))
        if kind == 1:
            pools = [[(0, 4, FOUR_STEPS), (2, 4, TWO_STEPS), (4, 3, ONE_STEP)],
                     [(0, 4, FOUR_STEPS), (2, 4, TWO_STEPS), (4, 3, ONE_STEP), (8, 3, ONE_STEP)]]
            for index in (3, 2, 1, 0):
                for pool, lines in enumerate(pools):
                    if index < len(lines):
                        top, height, width = lines[index]
                        left = (120 + pool * 60 + index * 12) * PX
                        records.append(short_line(left, row - 1, top, height, width))
            pattern.add(row - 1)
    return records, bands, pattern


def pool_twelve_records(bands=2):
    """Rows of 16 steps on new curves, 12 of them on one pool.

    Either two lines of 6 steps share a pool beside two of 2 steps, inserted
    long first or short first, or one curve of 12 steps shares its row with
    two of 2 steps on the other pool. The 12 is the second curve of a split
    record whose first curve has 16 steps in the row above. The pools turn
    from group to group. Below the row the long curves have 3 steps left, and
    the 12 has 5.
    """
    records = []
    pattern = set()
    for group, row in enumerate(range(4, bands * BAND_ROWS - 3, 4)):
        top = PX * row
        x = (6 + (group % 5) * 3) * PX
        kind = group % 3
        if kind == 2:
            records.append(short_line(x + 150 * PX, row, 2, 4, TWO_STEPS))
            records.append(shaped(x, row, (-12, 3, 14, 19), reach=96))
            records.append(short_line(x + 200 * PX, row, 3, 4, TWO_STEPS))
            pattern.update((row - 1, row))
            continue
        lines = []
        for index in range(2):
            left = x + index * 100 * PX
            lines.append((straight(left + 40 * PX, top + 1, left + 40 * PX + 90, top + 22),
                          short_line(left, row, 2, 4, TWO_STEPS)))
        for long, short in lines:
            records.extend((long, short) if kind == 0 else (short, long))
        pattern.add(row)
    return records, bands, pattern


def continuing_ones_records(bands=3):
    """Rows of 16 new one-step curves that go on into a row of their 16 last steps.

    Every line has one step, which starts low in its row and crosses the
    edge, so it is stepped in both rows. Three such pairs of rows follow one
    another, so each row of 16 last steps is followed by a row of 16 new
    curves that ask for store entries while the last steps release theirs.
    In the rows of new curves each engine's last two curves end in the last
    two cycles, one written back in the cycle before the row end and one
    going on at the row end. The 432 curves fit the pools together, so that
    none waits for an entry however far the input runs ahead under a hold.
    """
    records = []
    pattern = set()
    for band in range(bands):
        for start in (2, 12, 22):
            for pair in range(3):
                row = band * BAND_ROWS + start + 2 * pair
                for index in range(16):
                    x = (6 + index * 15 + (row % 4)) * PX
                    records.append(straight(x, PX * row + 12, x + 3, PX * row + 19))
                pattern.update((row, row + 1))
    return records, bands, pattern


def late_writes_records(bands=2):
    """Rows whose kept curves were written back in the last cycles of the row before.

    In the row before, each pool's engine steps new curves of 4 and 1 steps
    and then three lines of one step across the edge, in cycles 6, 7 and 8.
    The first two are written back, one in time for the store and one into
    the staging register, and the third goes on at the row end. In the row
    the first four lines have 3 steps and the last two 2, 16 in all. In the
    second layout each pool ends the row before with new curves of 4 and 2
    steps, a line written back in cycle 7 that has 8 steps in the row, and a
    1-step curve that ends in cycle 8, so both engines take the lines from
    their staging registers. In the third only one pool's lines cross the
    edge, and its engine goes on with one of them while the other engine takes
    the other from the first engine's staging register. A 1-step line between
    groups turns the pools for three groups in every six.
    """
    records = []
    pattern = set()
    for group, row in enumerate(range(4, bands * BAND_ROWS - 2, 4)):
        edge = PX * row - 1
        x = (4 + (group % 3) * 4) * PX
        kind = group % 3
        if (group // 3) % 2:
            records.append(short_line(240 * PX, row - 2, 2, 3, ONE_STEP))
        if kind == 0:
            late = [straight(x + index * 24 * PX, edge, x + index * 24 * PX + 36, edge + 24)
                    for index in range(4)]
            last = [straight(x + (100 + index * 24) * PX, edge, x + (100 + index * 24) * PX + 18, edge + 12)
                    for index in range(2)]
            records += last + [late[2], late[3], late[0], late[1]]
            for pool in range(2):
                records.append(short_line(x + (150 + pool * 20) * PX, row - 1, 2, 3, ONE_STEP))
            for pool in range(2):
                records.append(short_line(x + (200 + pool * 20) * PX, row - 1, 2, 4, FOUR_STEPS))
            pattern.update((row, row + 1))
            continue
        long = [straight(x + index * 60 * PX, edge, x + index * 60 * PX + 96, edge + 15)
                for index in range(2)]
        ending = [short_line(x + (20 + index * 60) * PX, row - 1, 8, 4, ONE_STEP) for index in range(2)]
        if kind == 1:
            records += [ending[0], ending[1], long[0], long[1]]
        else:
            records += [long[0], ending[0], long[1], ending[1]]
        for pool in range(2):
            records.append(short_line(x + (130 + pool * 20) * PX, row - 1, 2, 4, TWO_STEPS))
        for pool in range(2):
            records.append(short_line(x + (180 + pool * 20) * PX, row - 1, 2, 4, FOUR_STEPS))
        pattern.add(row)
    return records, bands, pattern


# Y moves (offset from the row's top edge, then three control moves, 1/16 px) of curves
# that go on below the row, keyed by their steps in the row and how their last step
# there meets the lower edge
LONE_VISITS = {
    (5, "cross"): (-1, 3, 15, 17), (5, "on"): (-1, 3, 14, 19),
    (6, "cross"): (-1, 3, 8, 18), (6, "on"): (-1, 4, 6, 19),
    (7, "cross"): (-1, 3, 3, 17), (7, "on"): (-1, 4, 8, 8),
    (8, "cross"): (-1, 3, 3, 12),
}
ROW_END_VISITS = [
    (15, "cross", (-9, 5, 5, 17)), (15, "on", (3, 6, 12, 24)), (16, "cross", (-14, 12, 3, 16)),
    (15, "cross", (-1, 12, 14, 13)), (15, "on", (-1, 13, 7, 27)), (16, "cross", (-1, 17, 1, 17)),
]
JOINED_VISITS = {
    (8, "on"): (-32, 0, 39, 16),
    (10, "cross"): (-4, 4, 37, 2), (10, "on"): (-28, 20, 11, 23),
    (11, "cross"): (-30, 14, 26, 10), (11, "on"): (-6, 17, 18, 9),
    (12, "cross"): (-2, 2, 31, 14), (12, "on"): (-25, 3, 29, 10),
}
SHORT_VISITS = {4: (-3, 2, 2, 2), 5: (-3, 2, 3, 11), 6: (-2, 2, 5, 4), 7: (-1, 2, 8, 2)}


def pair_edges_records(bands=5):
    """Pairs and joins whose last step in a row crosses the lower edge or ends on it.

    Every long visit goes on into the row below, its last step in the row
    either crossing the edge or ending exactly on it. A lone kept visit of 5
    to 8 steps is stepped by a pair from the row start and written back in
    the row's middle, for an odd count by the engine in normal mode and for
    an even count by the lagged one. A lone visit of 15 or 16 steps, new or
    kept, has its last step at the row end, where the engine that sent it
    goes on. A kept visit of 8 beside one of 7, 6 or 5 leaves the short
    visit's engine free with two, three or four steps of the 8 left, where it
    must not join with two left. A kept visit of 10 to 12 beside one of 4 or 6
    is joined, and its last step falls in the row-end cycle, sent by either
    engine of the pair. The long curves of 10 steps and more are split
    records of two curves of 16 steps.
    """
    layouts = [("lone", key) for key in LONE_VISITS]
    layouts += [("row end", visit) for visit in ROW_END_VISITS]
    layouts += [("joined", (8, edge, short)) for edge in ("cross", "on") for short in (7, 6, 5)]
    layouts += [("joined", (long, edge, short)) for long, short in ((12, 4), (11, 4), (10, 6))
                for edge in ("cross", "on")]
    records = []
    pattern = set()
    for group, (kind, layout) in enumerate(layouts):
        row = 4 + 6 * group
        x = (6 + (group % 4) * 20) * PX
        pattern.add(row)
        if kind == "lone":
            records.append(shaped(x, row, LONE_VISITS[layout]))
        elif kind == "row end":
            records.append(shaped(x, row, layout[2], reach=96))
        else:
            long, edge, short = layout
            if (long, edge) == (8, "cross"):
                first = shaped(x, row, LONE_VISITS[(8, "cross")])
            else:
                first = shaped(x, row, JOINED_VISITS[(long, edge)], reach=96)
            second = shaped(x + 120 * PX, row, SHORT_VISITS[short])
            records.extend((first, second) if group % 2 else (second, first))
    assert 4 + 6 * len(layouts) <= bands * BAND_ROWS
    return records, bands, pattern


def record_visits(record):
    """Visits of each curve of a record, in frame rows."""
    control = widen(*record)
    if is_horizontal(control):
        return []
    paths = []
    for points, _, _ in halve_record(control):
        if is_horizontal(points):
            continue
        points, _ = orient(points)
        for curve, k in record_curves(points):
            paths.append(visits(tuple(y for _, y in curve), k))
    return paths


def random_record(rng, top, bottom, largest):
    """A line, Bezier or B-spline record starting between rows top and bottom (px).

    The record spans up to 2 ** largest px.
    """
    x = rng.uniform(4, 244) * PX
    y = rng.uniform(top, bottom) * PX
    kind = rng.random()
    if kind < 0.15:
        # Draw one step across a row edge
        y = (int(y / PX) + 1) * PX - rng.randint(1, 5)
        return straight(int(x), int(y), int(x) + rng.randint(-4, 4), int(y) + rng.randint(6, 12))
    size = PX * 2 ** rng.uniform(largest - 4, largest)
    if kind < 0.5:
        angle = rng.uniform(0.1, 3.04)
        if rng.random() < 0.5:
            angle = rng.choice((0, math.pi)) + rng.choice((1, -1)) * rng.uniform(0.05, 0.4)
        return straight(int(x), int(y), int(x + size * math.cos(angle)), int(y + size * math.sin(angle)))

    # Keep most curved records monotone in y, so that the decoder does not halve them
    rises = sorted(rng.uniform(0, size) for _ in range(3))
    if rng.random() < 0.05:
        rng.shuffle(rises)
    points = [(x, y)] + [(x + rng.uniform(-1, 1) * size, y + rise) for rise in rises]
    points = [(min(max(int(px), 0), 256 * PX), int(py)) for px, py in points]
    return (TYPE_BEZIER if kind < 0.8 else TYPE_BSPLINE, points)


def random_rows_records(seed, frames):
    """Random records for every band of the frames, per frame in frame rows.

    Records are drawn until a band holds its share of curves, keeping every
    row at 16 steps and 8 new curves or fewer. One band in eight has twice the
    share of smaller records. Nine bands never hold more than 460 curves, so
    the pools never fill while the input runs its seven bands ahead. In about
    one band in thirty a row also starts 20 one-step curves across its lower
    edge, so that row and the next have 20 steps and some of the curves spill.
    """
    rng = random.Random(seed)
    result = []
    for frame in range(frames):
        load = Counter()
        new = Counter()
        records = []
        for band in range(FRAME_ROWS // BAND_ROWS):
            first = band * BAND_ROWS
            top = first + (4 if frame == 0 and band == 0 else 0)
            bottom = first + BAND_ROWS - (8 if band == FRAME_ROWS // BAND_ROWS - 1 else 0)
            dense = band % 8 == 3
            share = rng.randint(70, 90) if dense else rng.randint(28, 46)
            curves = 0
            chosen = []

            # Start a row of curves that spill
            if rng.random() < 0.035:
                row = rng.randrange(top, bottom - 2)
                for index in range(20):
                    x = (4 + index * 12 + rng.randint(0, 3)) * PX
                    record = straight(x, PX * row + 12, x + rng.randint(-3, 3), PX * row + 19)
                    chosen.append((row, record))
                    for path in record_visits(record):
                        new[path[0][0]] += 1
                        for visit_row, steps, _ in path:
                            load[visit_row] += steps
                curves += 20

            for _ in range(20 * share):
                if curves >= share:
                    break
                record = random_record(rng, top, bottom, 2 if dense else 3.8)
                paths = record_visits(record)
                if not paths:
                    continue
                rows = Counter()
                starts = Counter()
                for path in paths:
                    starts[path[0][0]] += 1
                    for visit_row, steps, _ in path:
                        rows[visit_row] += steps
                if max(rows) >= FRAME_ROWS - 1:
                    continue
                if any(load[row] + steps > 16 for row, steps in rows.items()):
                    continue
                if any(new[row] + count > 8 for row, count in starts.items()):
                    continue
                chosen.append((min(starts), record))
                load.update(rows)
                new.update(starts)
                curves += len(paths)

            # Send the band in row order, as a sender of row-ordered contours does
            chosen.sort(key=lambda item: item[0])
            records += [record for _, record in chosen]
        result.append(records)
    return result


CASES = [
    ("late_seven", late_seven_records),
    ("visits_556", visits_556_records),
    ("one_visit", one_visit_records),
    ("pool_twelve", pool_twelve_records),
    ("continuing_ones", continuing_ones_records),
    ("late_writes", late_writes_records),
    ("pair_edges", pair_edges_records),
]
