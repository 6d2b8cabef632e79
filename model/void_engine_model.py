# ---------------------------------------------------------------------------
# void_engine_model.py : reference model of the mask and record streams
# ---------------------------------------------------------------------------

from bisect import bisect_left

import numpy as np

# ---------------------------------------------------------------------------
# Limits and encodings
# ---------------------------------------------------------------------------

BEAT_VOXELS    = 8
LINE_BEATS_MIN = 2
LINE_BEATS_MAX = 32
LINES_MIN      = 3
LINES_MAX      = 128
SLICES_MAX     = 4095
LABELS         = 255
RECORDS        = 255
WORD_MAX       = 0xFFFF_FFFF
LANE_COUNTS    = (4, 8)

MARK_SOV = 8
MARK_EOL = 4
MARK_EOS = 2
MARK_EOV = 1

MASK_EOL = 1 << 9
MASK_EOS = 1 << 8

FLAG_LABEL_OVERFLOW  = 1 << 24
FLAG_RECORD_OVERFLOW = 1 << 25
FLAG_SATURATED       = 1 << 26

CASE_LOOSE          = 1
CASE_LABEL_OVERFLOW = 2


# ---------------------------------------------------------------------------
# Frame repair
# ---------------------------------------------------------------------------

class VolumeFrame:

    def __init__(self):
        self.width = None
        self.height = None
        self.slices = []
        self.lines = []
        self.beats = []

    def take(self, bits, markers):
        eol = bool(markers & MARK_EOL)
        eos = bool(markers & MARK_EOS)
        eov = bool(markers & MARK_EOV)
        beat = len(self.beats)
        line = len(self.lines)

        # position errors, found on the beat after a full line, slice or volume
        if beat == (self.width or LINE_BEATS_MAX):
            return "error"
        if beat == 0 and line == (self.height or LINES_MAX):
            return "error"
        if beat == 0 and line == 0 and len(self.slices) == SLICES_MAX:
            return "error"

        # marker errors
        if eos and not eol:
            return "error"
        if eov and not eos:
            return "error"
        if eol:
            length = beat + 1
            if self.width is None and length < LINE_BEATS_MIN:
                return "error"
            if self.width is not None and length != self.width:
                return "error"
        if eos:
            count = line + 1
            if self.height is None and count < LINES_MIN:
                return "error"
            if self.height is not None and count != self.height:
                return "error"

        self.beats.append(bits)
        if eol:
            self.close_line()
        if eos:
            self.close_slice()
        return "end" if eov else "more"

    def close_line(self):
        if self.width is None:
            self.width = len(self.beats)
        self.lines.append(np.concatenate(self.beats))
        self.beats = []

    def close_slice(self):
        if self.height is None:
            self.height = len(self.lines)
        self.slices.append(np.stack(self.lines))
        self.lines = []

    def repair(self):
        if self.beats:
            width = self.width or max(len(self.beats), LINE_BEATS_MIN)
            while len(self.beats) < width:
                self.beats.append(np.zeros(BEAT_VOXELS, bool))
            self.close_line()
        if self.lines:
            height = self.height or max(len(self.lines), LINES_MIN)
            while len(self.lines) < height:
                self.lines.append(np.zeros(self.width * BEAT_VOXELS, bool))
            self.close_slice()

        # A volume whose first beat was the error still exists, at the smallest size.
        if not self.slices:
            width = self.width or LINE_BEATS_MIN
            height = self.height or LINES_MIN
            self.slices.append(np.zeros((height, width * BEAT_VOXELS), bool))
        return self.volume()

    def volume(self):
        return np.stack(self.slices)


def frame_volumes(markers, data, low, high):
    void = (data >= low) & (data <= high)
    volumes = []
    errors = 0
    frame = None

    for index in range(len(markers)):
        mark = int(markers[index])
        if mark & MARK_SOV:
            if frame is not None:
                errors += 1
                volumes.append(frame.repair())
            frame = VolumeFrame()
        elif frame is None:
            errors += 1
            continue

        outcome = frame.take(void[index], mark)
        if outcome == "error":
            errors += 1
            volumes.append(frame.repair())
            frame = None
        elif outcome == "end":
            volumes.append(frame.volume())
            frame = None

    if frame is not None:
        raise ValueError("beats end inside a volume")
    return volumes, errors


# ---------------------------------------------------------------------------
# Opening
# ---------------------------------------------------------------------------

def box_filter(mask, combine):
    result = mask
    for axis in range(3):
        padding = [(1, 1) if a == axis else (0, 0) for a in range(3)]
        padded = np.pad(result, padding, constant_values=False)
        length = result.shape[axis]
        shifted = []
        for offset in range(3):
            index = [slice(None)] * 3
            index[axis] = slice(offset, offset + length)
            shifted.append(padded[tuple(index)])
        result = combine(combine(shifted[0], shifted[1]), shifted[2])
    return result


def open_mask(mask):
    eroded = box_filter(mask, np.logical_and)
    return box_filter(eroded, np.logical_or)


def mask_beats(opened):
    depth, height, width = opened.shape
    beats = width // BEAT_VOXELS
    bits = opened.reshape(depth, height, beats, BEAT_VOXELS).astype(np.int64)
    values = (bits << np.arange(BEAT_VOXELS)).sum(axis=3)
    values[:, :, -1] |= MASK_EOL
    values[:, -1, -1] |= MASK_EOS
    return values.ravel()


# ---------------------------------------------------------------------------
# Runs and components
# ---------------------------------------------------------------------------

class UnionFind:

    def __init__(self, size=0):
        self.parent = list(range(size))

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        parent = self.parent
        root = item
        while parent[root] != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return False
        if second < first:
            first, second = second, first
        self.parent[second] = first
        return True


class VolumeRuns:

    def __init__(self, opened):
        self.opened = opened
        depth, height, width = opened.shape
        self.shape = opened.shape
        rows = opened.reshape(depth * height, width)
        padded = np.zeros((depth * height, width + 2), np.int8)
        padded[:, 1:-1] = rows
        step = np.diff(padded, axis=1)
        self.row, self.first = np.nonzero(step == 1)
        _, end = np.nonzero(step == -1)
        self.last = end - 1
        self.row_start = np.searchsorted(self.row, np.arange(depth * height + 1))

        # prefix sums of every row for window tests
        self.prefix = np.zeros((depth * height, width + 1), np.int32)
        np.cumsum(rows, axis=1, out=self.prefix[:, 1:])

        self.first_list = self.first.tolist()
        self.last_list = self.last.tolist()
        self.row_list = self.row.tolist()
        self.start_list = self.row_start.tolist()
        self.components = self.connect()

    def row_runs(self, row):
        return self.start_list[row], self.start_list[row + 1]

    def touching(self, row, low, high):
        start, stop = self.row_runs(row)
        index = bisect_left(self.last_list, low, start, stop)
        while index < stop and self.first_list[index] <= high:
            yield index
            index += 1

    def connect(self):
        depth, height, width = self.shape
        links = UnionFind(len(self.first_list))
        for run in range(len(self.first_list)):
            z, y = divmod(self.row_list[run], height)
            low = self.first_list[run] - 1
            high = self.last_list[run] + 1
            neighbours = []
            if y > 0:
                neighbours.append((z, y - 1))
            if z > 0:
                for dy in (-1, 0, 1):
                    if 0 <= y + dy < height:
                        neighbours.append((z - 1, y + dy))
            for nz, ny in neighbours:
                for other in self.touching(nz * height + ny, low, high):
                    links.union(run, other)
        return links

    def label_requests(self, lanes):
        depth, height, width = self.shape
        first = self.first
        group_end = (first // lanes) * lanes + lanes - 1
        low = np.maximum(first - 1, 0)
        high = np.minimum(np.minimum(self.last, group_end) + 1, width - 1)
        above = self.row - 1
        has_above = (self.row % height) > 0
        above = np.where(has_above, above, 0)
        touched = (self.prefix[above, high + 1] - self.prefix[above, low]) > 0
        return ~(touched & has_above)

    def overflow_joins(self, lanes):
        depth, height, width = self.shape
        requests = self.label_requests(lanes)
        joins = []
        for z in range(depth):
            start = self.row_start[z * height]
            stop = self.row_start[(z + 1) * height]
            requesting = np.nonzero(requests[start:stop])[0] + start
            if len(requesting) > LABELS:
                holder = int(requesting[LABELS - 1])
                joins.append((holder, requesting[LABELS:].tolist()))
        return joins


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

def void_records(runs, lanes, slice_offset):
    depth, height, width = runs.shape
    links = UnionFind()
    links.parent = list(runs.components.parent)
    holders = []
    for holder, joined in runs.overflow_joins(lanes):
        for run in joined:
            links.union(holder, run)
        holders.append(holder)

    count = len(runs.first_list)
    if count == 0:
        return [], False
    roots = np.array([links.find(run) for run in range(count)])
    unique_roots, component = np.unique(roots, return_inverse=True)
    flagged = np.zeros(len(unique_roots), bool)
    for holder in holders:
        flagged[np.searchsorted(unique_roots, links.find(holder))] = True

    # voxels in raster order
    lengths = runs.last - runs.first + 1
    starts = runs.row * width + runs.first
    total = int(lengths.sum())
    run_base = np.cumsum(lengths) - lengths
    offsets = np.repeat(starts, lengths) + (np.arange(total) - np.repeat(run_base, lengths))
    voxel_component = np.repeat(component, lengths)
    z = offsets // (height * width)
    y = (offsets // width) % height
    x = offsets % width

    labels = np.full(depth * height * width, -1, np.int64)
    labels[offsets] = voxel_component
    labels = labels.reshape(depth, height, width)
    components = len(unique_roots)

    # face pairs
    pairs = np.zeros(components, np.int64)
    for axis in range(3):
        head = [slice(None)] * 3
        tail = [slice(None)] * 3
        head[axis] = slice(0, -1)
        tail[axis] = slice(1, None)
        a = labels[tuple(head)]
        b = labels[tuple(tail)]
        both = (a >= 0) & (b >= 0)
        pairs += np.bincount(a[both], minlength=components)

    # sums per component
    order = np.argsort(voxel_component, kind="stable")
    sizes = np.bincount(voxel_component, minlength=components)
    bounds = np.concatenate(([0], np.cumsum(sizes)[:-1]))
    zs = z[order]
    xs = x[order]
    ys = y[order]
    first_slice = zs[bounds]
    last_slice = np.maximum.reduceat(zs, bounds)
    first_voxel = offsets[order][bounds]
    zr = zs - np.repeat(first_slice, sizes)
    products = [xs, ys, zr, xs * xs, ys * ys, zr * zr, xs * ys, xs * zr, ys * zr]
    sums = [np.add.reduceat(values.astype(np.int64), bounds) for values in products]

    records = []
    label_overflow = bool(holders)
    for c in range(components):
        n = int(sizes[c])
        faces = 6 * n - 2 * int(pairs[c])
        words = [n, faces]
        saturated = False
        for values in sums:
            value = int(values[c])
            if value > WORD_MAX:
                value = WORD_MAX
                saturated = True
            words.append(value)
        flags = int(first_slice[c]) | (int(last_slice[c] - first_slice[c] + 1) << 12)
        if flagged[c]:
            flags |= FLAG_LABEL_OVERFLOW
        if saturated:
            flags |= FLAG_SATURATED
        words.append(flags)
        closing = min(int(last_slice[c]) + 1, depth - 1)
        key = (slice_offset + closing, int(first_slice[c]), int(first_voxel[c]))
        records.append((key, words))
    return records, label_overflow


# ---------------------------------------------------------------------------
# Slice activity of the labeler
# ---------------------------------------------------------------------------

def slice_activity(runs, lanes):
    """Per-slice figures of the label, union and record demand at one lane count."""
    depth, height, width = runs.shape
    first = runs.first_list
    last = runs.last_list
    request_array = runs.label_requests(lanes)
    requests = request_array.tolist()
    ordinal = request_ordinals(runs, request_array).tolist()
    identifiers = UnionFind()
    run_identifier = [None] * len(first)
    run_label = [None] * len(first)
    figures = []

    # run ends per group of LANES and of 8 voxels
    ends = np.bincount(runs.row * (width // lanes) + runs.last // lanes,
                       minlength=depth * height * (width // lanes)).reshape(depth, -1)
    ends8 = np.bincount(runs.row * (width // 8) + runs.last // 8,
                        minlength=depth * height * (width // 8)).reshape(depth, -1)

    for z in range(depth):
        start = runs.start_list[z * height]
        previous = set()
        if z > 0:
            p_start = runs.start_list[(z - 1) * height]
            previous = {identifiers.find(run_identifier[r]) for r in range(p_start, start)}
        label_count = 0
        holder_identifier = None
        allocations = 0
        merges = 0
        worst_loss = 0
        worst_labels = 0
        worst_window = 0
        loss_at = None
        window_at = None

        for y in range(height):
            row = z * height + y
            row_start, row_stop = runs.row_runs(row)
            if row_start == row_stop:
                continue

            # provisional labels
            for run in range(row_start, row_stop):
                if requests[run]:
                    label_count += 1
                    run_label[run] = min(label_count, LABELS)
                else:
                    group_end = (first[run] // lanes) * lanes + lanes - 1
                    low = first[run] - 1
                    high = min(last[run], group_end) + 1
                    above = next(runs.touching(row - 1, low, high))
                    run_label[run] = run_label[above]

            # unions group by group
            groups = {}
            for run in range(row_start, row_stop):
                for g in range(first[run] // lanes, last[run] // lanes + 1):
                    groups.setdefault(g, []).append(run)
            for g in sorted(groups):
                g_start = g * lanes
                g_end = g_start + lanes - 1
                involved = set()
                labels = set()
                for run in groups[g]:
                    low = max(first[run], g_start) - 1
                    high = min(last[run], g_end) + 1
                    found = []
                    if y > 0:
                        for other in runs.touching(row - 1, low, high):
                            found.append(run_identifier[other])
                            labels.add(("current", run_label[other]))
                    if z > 0:
                        for dy in (-1, 0, 1):
                            if 0 <= y + dy < height:
                                for other in runs.touching(row - height + dy, low, high):
                                    found.append(run_identifier[other])
                                    labels.add(("previous", run_label[other]))
                    continues = first[run] < g_start
                    if continues:
                        found.append(run_identifier[run])
                    elif requests[run] and ordinal[run] > LABELS:
                        found.append(holder_identifier)
                    roots = {identifiers.find(i) for i in found}
                    if not roots:
                        run_identifier[run] = identifiers.add()
                        allocations += 1
                    else:
                        involved |= roots
                        anchor = min(roots)
                        for root in roots:
                            identifiers.union(anchor, root)
                        run_identifier[run] = anchor
                    if requests[run] and ordinal[run] == LABELS:
                        holder_identifier = run_identifier[run]
                lost = len(involved) - len({identifiers.find(i) for i in involved})
                merges += lost
                if lost > worst_loss:
                    worst_loss = lost
                    loss_at = (y, g_start)
                worst_labels = max(worst_labels, len(labels))
                window = window_labels(runs, run_label, z, y, g_start - 1, g_end + 1)
                if window > worst_window:
                    worst_window = window
                    window_at = (y, g_start)

        figures.append({
            "requests": label_count,
            "allocations": allocations,
            "merges": merges,
            "union_loss": worst_loss,
            "find_labels": worst_labels,
            "window_labels": worst_window,
            "window_at": window_at,
            "loss_at": loss_at,
            "run_ends": int(ends[z].max()),
            "run_ends_8": int(ends8[z].max()),
            "records_held": len(previous) + allocations,
        })
    return figures


def window_labels(runs, run_label, z, y, low, high):
    depth, height, width = runs.shape
    rows = []
    if y > 0:
        rows.append(("current", z * height + y - 1))
    if z > 0:
        for dy in (-1, 0, 1):
            if 0 <= y + dy < height:
                rows.append(("previous", (z - 1) * height + y + dy))
    labels = set()
    for kind, row in rows:
        for other in runs.touching(row, low, high):
            labels.add((kind, run_label[other]))
    return len(labels)


def request_ordinals(runs, requests):
    depth, height, width = runs.shape
    if len(requests) == 0:
        return np.zeros(0, np.int64)
    counts = np.cumsum(requests)
    slice_start = runs.row_start[np.arange(depth) * height]
    base = np.where(slice_start > 0, counts[np.maximum(slice_start - 1, 0)], 0)
    return np.where(requests, counts - base[runs.row // height], 0)


# ---------------------------------------------------------------------------
# Whole case
# ---------------------------------------------------------------------------

class CaseOutcome:

    def __init__(self):
        self.volumes = []
        self.mask = None
        self.records = {}
        self.flags = {}
        self.activity = {}
        self.total_voxels = 0
        self.frame_errors = 0


def run_case(markers, data, low, high, lanes_list=LANE_COUNTS, activity=True):
    outcome = CaseOutcome()
    volumes, outcome.frame_errors = frame_volumes(markers, data, low, high)
    masks = []
    for lanes in lanes_list:
        outcome.records[lanes] = []
        outcome.flags[lanes] = 0
        outcome.activity[lanes] = []

    slice_offset = 0
    for volume in volumes:
        opened = open_mask(volume)
        outcome.volumes.append(volume.shape)
        masks.append(mask_beats(opened))
        outcome.total_voxels += int(opened.sum())
        runs = VolumeRuns(opened)
        for lanes in lanes_list:
            records, label_overflow = void_records(runs, lanes, slice_offset)
            outcome.records[lanes].extend(records)
            if label_overflow:
                outcome.flags[lanes] |= CASE_LABEL_OVERFLOW
            if activity:
                figures = slice_activity(runs, lanes)
                outcome.activity[lanes].extend(figures)
                if max(f["records_held"] for f in figures) > RECORDS:
                    outcome.flags[lanes] |= CASE_LOOSE
        slice_offset += volume.shape[0]

    outcome.mask = np.concatenate(masks) if masks else np.zeros(0, np.int64)
    for lanes in lanes_list:
        outcome.records[lanes].sort(key=lambda record: record[0])
        outcome.records[lanes] = [(key[0], words) for key, words in outcome.records[lanes]]
    outcome.slices = slice_offset
    return outcome
