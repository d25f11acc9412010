#!/usr/bin/env python3
# ============================================================================
# budget.py : sustained workload program and cycle budget
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import kmte_model as km  # noqa: E402

K              = 36
N              = 72
ROWS_PER_CHUNK = 7
DEFAULT_CHUNKS = 12

# ----------------------------------------------------------------------------
# Costs measured on the RTL (cycles)
# ----------------------------------------------------------------------------
ISSUE_TO_START = 3
ISSUE_GUARD    = 6
HAND_OFF       = 5
STREAM_FRONT   = 6
FRONT_FEED     = 6
SWAP_PASS      = 15
FILL_FIXED     = 15
LAYOUT_BUSY    = 5
LOAD_LATENCY   = 6
EGRESS_LATENCY = 6
EGRESS_TAIL    = 8
DECODE_DELAY   = 2
DRAIN_SKEW     = 9

# Drain beats per cycle and tile. The egress carries one beat of a tile in
# eight cycles, and the drain reads a bank only in cycles without an
# accumulate there, so it slows while a stream sends two sums a row and
# stops while it sends four.
DRAIN_RATE = {0: 0.5, 1: 0.5, 2: 0.338, 3: 0.2, 4: 0.2}

# Last stream read to last bank write besides the array's ROWS cycles:
# buffer read 2, network 5, bank 3
ACC_PIPELINE = 10

# Load words held between the decoder and a tile's load engine: one station
# beat and the tile's four-entry skid. The decoder stalls beyond that.
STATION_WORDS = 16

# Loads go behind streams of at least LONG_STREAM steps, at most LOAD_BUDGET
# words per tile behind each, so that the mapping behind them is not delayed
LOAD_BUDGET = 200
LONG_STREAM = 16
TILE_PACKET = 16

# Both placements of the leftover pair are fixed for ROWS = 4. The main W
# image keeps the two reduction VNs of a column in one VN row, and the
# leftover inputs (j = 1) lie in buffer rows that the W image leaves free.
PAIR_W = ("W", 3, 2, 64, 2)
PAIR_I = ("I", 1, 1, 100, 2)

# Main streams of a pair (from 0) after which the leftover mappings go. A
# Write drains slower beside streams, and hardly at all beside leftover ones,
# so the leftover keeps clear of the first two and the last three main
# streams, where the two Writes of the pair drain.
LEFT_SLOTS = ((2, 2, 3, 3, 4), (3, 3, 3, 4, 4), (3, 3, 3, 3, 3))


def ceil_div(a, b):
    return -(-a // b)


def layout_word(layout, half=0):
    if layout.kind == "W":
        return km.set_w(layout.order, layout.f0, layout.f1, layout.fr)
    if layout.kind == "I":
        return km.set_i(layout.order, layout.f0, layout.f1, layout.fr)
    return km.set_o(layout.order, layout.f0, layout.f1, layout.fr, half)


def picture(sizes, layout, entries):
    # Buffer words of the given VNs only, so that other regions of the bank
    # keep their contents
    rows = {}
    for (reduction, other), data in entries:
        index = layout.flat(reduction, other)
        lane, base = km.vn_location(sizes, index)
        for element in range(sizes.rows):
            word = rows.get(base + element, 0)
            rows[base + element] = word | ((data[element] & 0xFF) << (8 * lane))
    return rows


def runs(rows):
    # Contiguous row ranges of a picture, at most one bank long
    out = []
    for row in sorted(rows):
        if out and out[-1][0] + len(out[-1][1]) == row:
            out[-1][1].append(rows[row])
        else:
            out.append((row, [rows[row]]))
    return out


# ----------------------------------------------------------------------------
# Workload program
# ----------------------------------------------------------------------------

class Workload:
    """Program of the sustained workload for one mapping choice. The main
    part is input stationary, with j_per_map reduction VNs per mapping and
    every weight image streamed to all tiles. A single reduction VN left over
    runs either as a padded main slice or as weight-stationary mappings that
    serve two chunks each (leftover "pair")."""

    def __init__(self, sizes, group, leftover, chunks, rows_per_chunk=ROWS_PER_CHUNK, left_slots=None, seed=1):
        r = sizes.rows
        self.sizes = sizes
        self.group = group
        self.j_per_map = 4 // group
        self.kv = ceil_div(K, r)
        self.nq = ceil_div(N, r)
        self.m = rows_per_chunk
        while self.m * self.nq > sizes.ovn_slots_half:
            self.m -= 1
        self.row_slots = group * r
        self.row_groups = ceil_div(self.m, self.row_slots)
        self.slices = self.kv // self.j_per_map
        rest = self.kv % self.j_per_map
        self.leftover = None
        if rest == 1 and leftover == "pair":
            self.leftover = "pair"
        elif rest:
            self.leftover = "padded"
            self.slices += 1
        self.chunks = chunks
        self.left_maps = ceil_div(N, 4 * r)
        self.left_slots = left_slots or LEFT_SLOTS[0]
        rng = random.Random(seed)
        self.weights = [[rng.randint(-128, 127) for _ in range(N)] for _ in range(K)]
        self.inputs = [[[[rng.randint(-128, 127) for _ in range(K)] for _ in range(self.m)]
                        for _ in range(km.TILES)] for _ in range(chunks)]
        self.macs = km.TILES * self.m * chunks * K * N

    @property
    def name(self):
        text = f"IO-S Gr={self.group}"
        if self.leftover == "pair":
            text += " + WO-S pair"
        elif self.leftover == "padded":
            text += " padded"
        return text

    @property
    def feasible(self):
        w_layout, i_layout = self.layouts()
        slots = self.sizes.vn_slots
        if w_layout.count > slots or i_layout.count > slots:
            return False
        if min(w_layout.fr, i_layout.fr) < self.j_per_map:
            return False
        if self.leftover != "pair":
            return True
        if self.m > i_layout.f0 * i_layout.f1 or self.row_slots * self.row_groups > i_layout.f0 * i_layout.f1:
            return False
        weights = picture(self.sizes, w_layout, [((k, n), [0] * self.sizes.rows)
                                                 for k in range(2) for n in range(N)])
        inputs = picture(self.sizes, i_layout, [((1, m), [0] * self.sizes.rows) for m in range(self.m)])
        return not set(weights) & set(inputs)

    # Layouts
    def layouts(self):
        if self.leftover == "pair":
            return km.Layout(*PAIR_W), km.Layout(*PAIR_I)
        return (km.Layout("W", 5, 4, 18, self.j_per_map),
                km.Layout("I", 1, 1, self.m, self.j_per_map))

    def o_layout(self):
        return km.Layout("O", 4, 1, self.m, self.nq)

    # VN contents
    def w_bytes(self, k_vn, n):
        r = self.sizes.rows
        return [self.weights[k_vn * r + e][n] if k_vn * r + e < K and n < N else 0 for e in range(r)]

    def i_bytes(self, rows, k_vn, m):
        r = self.sizes.rows
        return [rows[m][k_vn * r + e] if k_vn * r + e < K and m < self.m else 0 for e in range(r)]

    def build(self):
        sizes = self.sizes
        r = sizes.rows
        w_layout, i_layout = self.layouts()
        o_layout = self.o_layout()
        stationary_rows = self.row_groups * self.row_slots if self.leftover == "pair" else self.m
        plan = []
        images = []

        def desc(word, reads=None, chunk=None):
            plan.append({"kind": "desc", "word": word, "reads": reads, "chunk": chunk})
            return len(plan) - 1

        def image(reads, packets, consumer):
            images.append({"reads": reads, "packets": packets, "consumer": consumer})

        def multicast(rows):
            return [(0xFF, rows)]

        def per_tile(rows_of_tile):
            return [(1 << tile, rows_of_tile(tile)) for tile in range(km.TILES)]

        # Weight slices of one main image and input rows of one chunk
        def weight_image(piece):
            base = piece * self.j_per_map
            return multicast(picture(sizes, w_layout, [((k, n), self.w_bytes(base + k, n))
                                                       for k in range(self.j_per_map) for n in range(N)]))

        def input_image(chunk, piece):
            base = piece * self.j_per_map
            return per_tile(lambda tile: picture(
                sizes, i_layout, [((j, m), self.i_bytes(self.inputs[chunk][tile], base + j, m))
                                  for j in range(self.j_per_map) for m in range(stationary_rows)]))

        def leftover_inputs(chunk):
            return per_tile(lambda tile: picture(
                sizes, i_layout, [((1, m), self.i_bytes(self.inputs[chunk][tile], self.kv - 1, m))
                                  for m in range(self.m)]))

        desc(layout_word(w_layout))
        desc(layout_word(i_layout))

        # Order of work. In a pair, leftover mapping i follows main stream
        # left_slots[i] of the pair, so that its fill overlaps that stream.
        steps = []
        for chunk in range(self.chunks):
            pieces = range(self.slices) if chunk % 2 == 0 else range(self.slices - 1, -1, -1)
            for piece in pieces:
                for row_group in range(self.row_groups):
                    steps.append(("main", chunk, piece, row_group))
        if self.leftover == "pair":
            for first in range(0, self.chunks, 2):
                pair = tuple(range(first, min(first + 2, self.chunks)))
                base = next(index for index, step in enumerate(steps) if step[1] == first)
                count = len(pair) * self.slices * self.row_groups
                for index in reversed(range(self.left_maps)):
                    steps.insert(base + min(self.left_slots[index], count - 1) + 1, ("left", pair, index))

        # Streaming banks hold a main weight image each. Odd chunks run the
        # slices backwards, so the image at a chunk boundary is used twice.
        held = {0: None, 1: None}
        last_bank = 1
        opened = set()

        def open_chunk(chunk):
            if chunk not in opened:
                desc(layout_word(o_layout, chunk % 2))
                opened.add(chunk)

        for step in steps:
            if step[0] == "main":
                _, chunk, piece, row_group = step
                reuse = [bank for bank in (0, 1) if held[bank] == piece]
                bank = reuse[0] if reuse else 1 - last_bank
                last_bank = bank
                held[bank] = piece
                g = self.group
                mapping = desc(km.mapping(g, g, 0, row_group * self.row_slots, g, 1, 0, 0),
                               (km.TARGET_STAT, 0, "inputs"))
                if row_group == 0:
                    image((km.TARGET_STAT, 0, "inputs"), input_image(chunk, piece), mapping)

                # The first fill of a chunk runs ahead of its output layout,
                # so that it overlaps the stream before.
                open_chunk(chunk)
                stream = desc(km.stream(0, 0, 1, N, r, bank, chunk % 2), (km.TARGET_STREAM, bank, "weights"),
                              chunk)
                if not reuse and row_group == 0:
                    image((km.TARGET_STREAM, bank, "weights"), weight_image(piece), stream)
                continue

            # One mapping serves a stream for each chunk of the pair, each
            # chunk with its inputs in its own streaming bank
            _, pair, index = step
            mapping = desc(km.mapping(4, 4, 1, 4 * r * index, 1, r, 1, 1), (km.TARGET_STAT, 1, "weights"))
            if not any(entry["reads"][:2] == (km.TARGET_STAT, 1) for entry in images):
                stationary = picture(sizes, w_layout, [((1, n), self.w_bytes(self.kv - 1, n))
                                                       for n in range(4 * r * self.left_maps)])
                image((km.TARGET_STAT, 1, "weights"), multicast(stationary), mapping)
            for bank, chunk in enumerate(pair):
                open_chunk(chunk)
                stream = desc(km.stream(1, 0, 1, self.m, r, bank, chunk % 2), (km.TARGET_STREAM, bank, "inputs"),
                              chunk)
                if index == 0:
                    image((km.TARGET_STREAM, bank, "inputs"), leftover_inputs(chunk), stream)

        # A Write follows the second stream engine descriptor after the last
        # stream of its chunk, so that the stream's last accumulates have
        # reached the bank pipeline, which the drain waits for.
        stream_ops = (km.OP_SET_W, km.OP_SET_I, km.OP_SET_O, km.OP_STREAM)
        for chunk in range(self.chunks):
            last = max(position for position, item in enumerate(plan) if item.get("chunk") == chunk)
            seen = 0
            position = last + 1
            while position < len(plan) and seen < 2:
                if plan[position]["kind"] == "desc" and km.decode(plan[position]["word"])["op"] in stream_ops:
                    seen += 1
                position += 1
            while seen < 2:
                plan.append({"kind": "desc", "word": layout_word(i_layout), "reads": None, "chunk": None})
                seen += 1
                position = len(plan)
            plan.insert(position, {"kind": "write", "word": km.write(chunk % 2, 0, self.m * self.nq),
                                   "reads": None, "chunk": None})
            for entry in images:
                if entry["consumer"] >= position:
                    entry["consumer"] += 1

        placed = place_loads(plan, images)

        # Emit
        program = km.Program(sizes)

        def emit(entry):
            target, bank, _ = entry["reads"]
            packets = entry["packets"]
            if len(packets) == 1:
                mask, rows = packets[0]
                for start, words in runs(rows):
                    for first in range(0, len(words), 256):
                        program.load(mask, target, bank, start + first, words[first:first + 256])
                return
            # Per-tile images go round robin over the tiles in short packets
            tables = [(mask, [(start + first, words[first:first + TILE_PACKET])
                              for start, words in runs(rows)
                              for first in range(0, len(words), TILE_PACKET)])
                      for mask, rows in packets]
            longest = max(len(pieces) for _, pieces in tables)
            for index in range(longest):
                for mask, pieces in tables:
                    if index < len(pieces):
                        start, words = pieces[index]
                        program.load(mask, target, bank, start, words)

        # A Write right behind a load position goes first, so that its drain
        # is not held up behind the load
        waiting = list(placed.get(-1, []))
        for position, item in enumerate(plan):
            if item["kind"] != "write":
                for entry in waiting:
                    emit(entry)
                waiting = []
            program.desc(item["word"])
            waiting += placed.get(position, [])
        for entry in waiting:
            emit(entry)
        return program


def place_loads(plan, images):
    """Places every image load after plan position p (-1: ahead of all).
    A load must not meet a read of its bank, and it must follow the end of
    every earlier read of the rows it writes. A stream start marks the end of
    the stream and the fill before it. Among the allowed positions the first
    one behind a long stream with room left is taken. Failing that, a load
    goes behind the last mapping, whose fill then overlaps it, or as late as
    it can."""
    streams = [position for position, item in enumerate(plan) if item["kind"] == "desc"
               and km.decode(item["word"])["op"] == km.OP_STREAM]
    maps = [position for position, item in enumerate(plan) if item["kind"] == "desc"
            and km.decode(item["word"])["op"] == km.OP_MAP]
    long_streams = {position for position in streams
                    if km.decode(plan[position]["word"])["t"] >= LONG_STREAM}

    def free(position, target, bank):
        readers = streams if target == km.TARGET_STREAM else maps
        before = [p for p in readers if p <= position]
        if not before or plan[before[-1]]["reads"][:2] != (target, bank):
            return True
        return target == km.TARGET_STAT and any(before[-1] < p <= position for p in streams)

    placed = {}
    words = {}
    for entry in sorted(images, key=lambda item: item["consumer"]):
        target, bank, _ = entry["reads"]
        consumer = entry["consumer"]
        readers = [p for p in streams + maps if p < consumer and plan[p]["reads"] == entry["reads"]]
        lowest = -1
        if readers:
            lowest = next((p for p in streams if p > max(readers)), consumer)
        allowed = [p for p in range(lowest, consumer) if free(p, target, bank)]
        if not allowed:
            raise ValueError("no free position for a load")
        size = max(len(rows) for _, rows in entry["packets"])
        behind = [p for p in allowed if p in long_streams and words.get(p, 0) + size <= LOAD_BUDGET]
        mapped = [p for p in allowed if p in maps]
        if behind:
            choice = behind[0]
        elif mapped:
            choice = mapped[-1]
        else:
            choice = allowed[-1]
        words[choice] = words.get(choice, 0) + size
        placed.setdefault(choice, []).append(entry)
    return placed


# ----------------------------------------------------------------------------
# Event model of the top and one tile
# ----------------------------------------------------------------------------

def program_items(beats):
    """Descriptors and loads of an ingress beat list, in packet order"""
    items = []
    index = 0
    while index < len(beats):
        _, header = beats[index]
        kind = header >> 248
        if kind == km.PKT_CONFIG:
            count = header & 0xFF
            body = beats[index + 1:index + 1 + ceil_div(count, 4)]
            words = [(body[slot // 4][1] >> (64 * (slot % 4))) & ((1 << 64) - 1) for slot in range(count)]
            items.append(("config", words))
            index += 1 + len(body)
        elif kind == km.PKT_LOAD:
            count = (header >> 208) & 0x1FF
            body = beats[index + 1:index + 1 + ceil_div(count, 8)]
            items.append(("load", (header >> 240) & 0xFF, (header >> 239) & 1, (header >> 238) & 1,
                          (header >> 224) & 0xFF, count))
            index += 1 + len(body)
        else:
            raise ValueError("only configuration and load packets are modelled")
    return items


def row_outputs(sizes, theta, fields, w_layout, i_layout, o_layout):
    # Most output banks that one PE row reaches in one step
    most = 0
    streamed = [km.streaming_vn(theta, fields, aw, 0) for aw in range(km.COLS)]
    for ah in range(sizes.rows):
        banks = set()
        for aw in range(km.COLS):
            p, q = km.output_index(fields["df"], km.stationary_vn(theta, ah, aw), streamed[aw])
            slot = km.output_slot(sizes, o_layout, p, q)
            if slot is not None:
                banks.add(slot[1])
        most = max(most, len(banks))
    return most


def drain_end(start, beats, streams):
    # Walks the streams of the run from the drain's start
    time = start
    left = beats
    for first, last, outputs in streams:
        if last <= time:
            continue
        if first > time:
            if left <= (first - time) * DRAIN_RATE[0]:
                return time + left / DRAIN_RATE[0]
            left -= (first - time) * DRAIN_RATE[0]
            time = first
        rate = DRAIN_RATE[outputs]
        if rate and left <= (last - time) * rate:
            return time + left / rate
        left -= (last - time) * rate
        time = last
    return time + left / DRAIN_RATE[0]


def estimate(sizes, beats, every_load=False):
    # The drains depend on the streams that follow them, so the run is
    # timed again with the streams of the pass before until it settles.
    # With every_load an Execute waits for all earlier loads, as it did
    # before the fix of review finding S5.
    items = program_items(beats)
    streams = []
    result = None
    for _ in range(6):
        result = timed(sizes, items, streams, every_load)
        if result["streams"] == streams:
            break
        streams = result["streams"]
    return result


def timed(sizes, items, known_streams, every_load=False):
    r = sizes.rows
    w_layout = km.Layout("W", 0, 1, 1, 1)
    i_layout = km.Layout("I", 0, 1, 1, 1)
    o_layout = [km.Layout("O", 0, 1, 1, 1), km.Layout("O", 0, 1, 1, 1)]
    never = -10 ** 6

    # Ingress at one beat a cycle into the eight-entry packet buffer
    beat_arrival = []
    beat_leave = []

    def arrive(count):
        first = len(beat_arrival)
        for _ in range(count):
            index = len(beat_arrival)
            time = beat_arrival[-1] + 1 if beat_arrival else 0
            if index >= km.IN_DEPTH:
                prior = beat_leave[index - km.IN_DEPTH]
                if prior is None:
                    prior = beat_arrival[index - km.IN_DEPTH]
                time = max(time, prior + 1)
            beat_arrival.append(time)
            beat_leave.append(None)
        return list(range(first, len(beat_arrival)))

    last_issue = never
    last_start = never
    guard = {0: never, 1: never, 2: never}
    stream_flag = 0
    map_flag = 0
    drain_flag = [0, 0]
    front_feed_end = never
    layout_end = never
    fill_end = never
    swap_pending = False
    theta = None
    acc_end = [never, never]
    egress_free = 0
    load_done = {}
    tile_free = [0] * km.TILES
    decoder_free = 0
    end = 0
    events = []
    streams = []

    for item in items:
        if item[0] == "config":
            words = item[1]
            beats_of = arrive(1 + ceil_div(len(words), 4))
            for position, word in enumerate(words):
                beat = beats_of[1 + position // 4]
                avail = max(beat_arrival[beat] + DECODE_DELAY, decoder_free)
                fields = km.decode(word)
                op = fields["op"]
                issue = max(avail, last_issue + 1)
                if op in (km.OP_SET_W, km.OP_SET_I, km.OP_SET_O, km.OP_STREAM):
                    issue = max(issue, guard[0], stream_flag + HAND_OFF - ISSUE_TO_START)
                    if op in (km.OP_SET_O, km.OP_STREAM):
                        issue = max(issue, drain_flag[fields["half"]] + HAND_OFF - ISSUE_TO_START)
                    if op == km.OP_STREAM:
                        issue = max(issue, load_done.get((km.TARGET_STREAM, fields["bank"]), never))
                        if every_load:
                            issue = max([issue] + list(load_done.values()))
                elif op == km.OP_MAP:
                    issue = max(issue, guard[2], map_flag + HAND_OFF - ISSUE_TO_START,
                                load_done.get((km.TARGET_STAT, fields["bank"]), never))
                    if every_load:
                        issue = max([issue] + list(load_done.values()))
                elif op == km.OP_WRITE:
                    issue = max(issue, guard[1], drain_flag[0] + HAND_OFF - ISSUE_TO_START,
                                drain_flag[1] + HAND_OFF - ISSUE_TO_START)
                else:
                    continue
                start = issue + ISSUE_TO_START
                busy = 0
                if op in (km.OP_SET_W, km.OP_SET_I, km.OP_SET_O):
                    guard[0] = issue + ISSUE_GUARD
                    stream_flag = start + LAYOUT_BUSY
                    layout = km.layout_from_fields(fields)
                    if op == km.OP_SET_W:
                        w_layout = layout
                    elif op == km.OP_SET_I:
                        i_layout = layout
                    else:
                        o_layout[fields["half"]] = layout
                    if op != km.OP_SET_O:
                        layout_end = start + LAYOUT_BUSY
                    busy = LAYOUT_BUSY
                    kind = "layout"
                elif op == km.OP_MAP:
                    guard[0] = max(guard[0], issue + ISSUE_GUARD)
                    guard[2] = issue + ISSUE_GUARD
                    reads = km.fill_reads(sizes, fields, w_layout, i_layout)
                    begin = max(start, front_feed_end, layout_end)
                    fill_end = begin + FILL_FIXED + reads
                    stream_flag = max(stream_flag, fill_end)
                    map_flag = 10 ** 9
                    swap_pending = True
                    shadow = fields
                    busy = fill_end - start
                    kind = "mapping"
                elif op == km.OP_STREAM:
                    guard[0] = issue + ISSUE_GUARD
                    if swap_pending:
                        theta = shadow
                        swap_pending = False
                        map_flag = start + SWAP_PASS
                    holds = (0, 0)
                    if theta is not None:
                        holds = km.stream_holds(sizes, theta, fields, w_layout, i_layout, o_layout[fields["half"]])
                    busy = STREAM_FRONT + fields["t"] * r + sum(holds)
                    stream_flag = start + busy
                    if theta is not None:
                        outputs = row_outputs(sizes, theta, fields, w_layout, i_layout, o_layout[fields["half"]])
                        streams.append((start + STREAM_FRONT, stream_flag, outputs))
                    front_feed_end = start + FRONT_FEED
                    acc_end[fields["half"]] = max(acc_end[fields["half"]], stream_flag + ACC_PIPELINE + r)
                    kind = "stream"
                else:
                    guard[1] = issue + ISSUE_GUARD
                    drain_start = max(start, acc_end[fields["half"]])
                    drain_beats = fields["count"] * sizes.drain_beats_per_vn
                    egress_beats = 1 + km.TILES * ceil_div(drain_beats, 4)
                    egress_start = max(drain_start + EGRESS_LATENCY, egress_free)
                    finish = round(drain_end(drain_start, drain_beats, known_streams or streams))
                    egress_free = max(egress_start + egress_beats, finish + EGRESS_TAIL)
                    drain_flag[fields["half"]] = finish + DRAIN_SKEW
                    end = max(end, egress_free)
                    busy = finish - start
                    kind = "write"
                last_issue = issue
                last_start = max(last_start, start)
                events.append({"kind": kind, "fields": fields, "start": start, "busy": busy})
                if position % 4 == 3 or position == len(words) - 1:
                    beat_leave[beat] = issue
            for beat in beats_of:
                if beat_leave[beat] is None:
                    beat_leave[beat] = max(beat_arrival[beat], last_issue)
        else:
            _, mask, target, bank, start_row, count = item
            beats_of = arrive(1 + ceil_div(count, 8))
            dispatch = max(beat_arrival[beats_of[0]] + DECODE_DELAY, last_start, decoder_free)
            leave = dispatch
            done = 0
            for tile in range(km.TILES):
                if mask >> tile & 1:
                    begin = max(dispatch + 2, tile_free[tile])
                    tile_free[tile] = begin + count
                    done = max(done, begin + count + LOAD_LATENCY)
                    leave = max(leave, begin + count - STATION_WORDS)
            load_done[(target, bank)] = max(load_done.get((target, bank), never), done)
            decoder_free = leave
            for beat in beats_of:
                beat_leave[beat] = leave
            events.append({"kind": "load", "start": dispatch, "busy": done - dispatch, "mask": mask,
                           "words": count})
    return {"end": end - beat_arrival[0], "events": events, "streams": streams}


# ----------------------------------------------------------------------------
# Budget table
# ----------------------------------------------------------------------------

def candidates(sizes, chunks):
    out = {}
    for rows_per_chunk in (ROWS_PER_CHUNK, 2 * sizes.rows):
        for group in (1, 2, 4):
            for leftover in ("pair", "padded"):
                for slots in LEFT_SLOTS if leftover == "pair" else LEFT_SLOTS[:1]:
                    work = Workload(sizes, group, leftover, chunks, rows_per_chunk, slots)
                    if work.feasible:
                        out.setdefault((work.m, group, work.leftover, work.left_slots), work)
    return list(out.values())


def best_workload(rows, chunks=None):
    sizes = km.Sizes(rows)
    best = None
    for work in candidates(sizes, chunks or DEFAULT_CHUNKS):
        result = estimate(sizes, work.build().beats())
        if best is None or work.macs / result["end"] > best[0].macs / best[1]["end"]:
            best = (work, result)
    return best


def stream_rows(work, result):
    # Per kind of stream: count per chunk, T, engine cycles and the mean
    # distance to the next stream engine start
    starts = [event for event in result["events"] if event["kind"] in ("stream", "layout")]
    table = []
    for df, name in ((0, "IO-S main"), (1, "WO-S leftover")):
        busy = []
        period = []
        for index, event in enumerate(starts):
            if event["kind"] == "stream" and event["fields"]["df"] == df:
                busy.append(event["busy"])
                if index + 1 < len(starts):
                    period.append(starts[index + 1]["start"] - event["start"])
        if not busy:
            continue
        t = N if df == 0 else work.m
        table.append((name, len(busy) / work.chunks, t, sum(busy) / len(busy), sum(period) / len(period)))
    return table


def report(rows_list, chunks_override=None, out=sys.stdout):
    found = [best_workload(rows, chunks_override) for rows in rows_list]
    print("1. Predicted sustained rate", file=out)
    print(f"  {'ROWS':>4} {'rows/chunk':>10} {'chunks':>6}  {'mapping':<22} {'cycles':>7} {'MACs':>8} "
          f"{'MACs/cycle':>10}", file=out)
    for work, result in found:
        print(f"  {work.sizes.rows:>4} {work.m:>10} {work.chunks:>6}  {work.name:<22} {result['end']:>7} "
              f"{work.macs:>8} {work.macs / result['end']:>10.1f}", file=out)
    for index, (work, result) in enumerate(found):
        sizes = work.sizes
        print(f"{index + 2}. ROWS {sizes.rows} streams (cycles)", file=out)
        print(f"  {'stream':<14} {'per chunk':>9} {'T':>3} {'engine':>6} {'period':>6}", file=out)
        for name, count, t, busy, period in stream_rows(work, result):
            print(f"  {name:<14} {count:>9.1f} {t:>3} {busy:>6.0f} {period:>6.1f}", file=out)
        drain = work.m * work.nq * sizes.drain_beats_per_vn
        egress = 1 + km.TILES * ceil_div(drain, 4)
        loads = [event for event in result["events"] if event["kind"] == "load"]
        words = [sum(event["words"] for event in loads if event["mask"] >> tile & 1) for tile in range(km.TILES)]
        print(f"  per chunk: load {max(words) / work.chunks:.0f} words per tile, drain {drain} beats per tile, "
              f"egress {egress} beats", file=out)


def main():
    parser = argparse.ArgumentParser(description="Sustained workload cycle budget")
    parser.add_argument("--rows", type=int, nargs="*", default=[3, 4, 5])
    parser.add_argument("--chunks", type=int)
    parser.add_argument("--case", type=Path, help="ingress.hex of a case to time instead")
    args = parser.parse_args()
    if args.case:
        rows = args.rows[0] if len(args.rows) == 1 else km.rows_from_package(
            Path(__file__).resolve().parent.parent / "rtl" / "kmte_pkg.sv")
        result = estimate(km.Sizes(rows), km.parse_hex(args.case))
        print(f"{args.case}: {result['end']} cycles")
        return
    report(args.rows, args.chunks)


if __name__ == "__main__":
    main()
