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
DEFAULT_CHUNKS = {3: 6, 4: 6, 5: 6}

# Timing assumptions (cycles)
ISSUE_TO_START    = 3
READY_ROUND_TRIP  = 7
LAYOUT_BUSY       = 4
FILL_PIPELINE     = 4
LOAD_LATENCY      = 6
EGRESS_LATENCY    = 6
LOAD_PACKET_WORDS = 8

# Last stream read to last bank write besides the array's ROWS cycles:
# buffer read 2, network 5, bank 3
ACC_PIPELINE = 10

# Load words held between the decoder and a tile's load engine: one station
# beat and the tile's four-entry skid. The decoder stalls beyond that.
STATION_WORDS = 16


def ceil_div(a, b):
    return -(-a // b)


# ----------------------------------------------------------------------------
# Workload program
# ----------------------------------------------------------------------------

class Workload:
    """Program of the sustained workload for one mapping choice."""

    def __init__(self, sizes, group, leftover, chunks, seed=1):
        self.sizes = sizes
        r = sizes.rows
        self.group = group
        self.j_per_map = 4 // group
        self.kv = ceil_div(K, r)
        self.nq = ceil_div(N, r)
        self.m = ROWS_PER_CHUNK
        while self.m * self.nq > sizes.ovn_slots_half:
            self.m -= 1
        self.row_groups = ceil_div(self.m, group * r)
        self.slices = self.kv // self.j_per_map
        rest = self.kv % self.j_per_map
        self.leftover = None
        if rest:
            if leftover == "wos" and rest == 1:
                self.leftover = "wos"
            else:
                self.leftover = "ios"
                self.slices += 1
        self.chunks = chunks
        self.left_maps = ceil_div(N, 4 * r)
        rng = random.Random(seed)
        self.weights = [[rng.randint(-128, 127) for _ in range(N)] for _ in range(K)]
        self.inputs = [[[[rng.randint(-128, 127) for _ in range(K)] for _ in range(self.m)]
                        for _ in range(km.TILES)] for _ in range(chunks)]
        self.macs = km.TILES * self.m * chunks * K * N

    @property
    def feasible(self):
        return self.j_per_map * 72 <= self.sizes.vn_slots

    # Layouts
    def w_main(self):
        return km.Layout("W", 5, 4, 18, self.j_per_map)

    def w_left(self):
        return km.Layout("W", 1, 4, 18, 1)

    def i_layout(self):
        return km.Layout("I", 1, 1, self.m, self.j_per_map)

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
        program = km.Program(sizes)
        w_main = self.w_main()
        w_left = self.w_left()
        i_layout = self.i_layout()
        o_layout = self.o_layout()

        def layout_word(layout, half=0):
            if layout.kind == "W":
                return km.set_w(layout.order, layout.f0, layout.f1, layout.fr)
            if layout.kind == "I":
                return km.set_i(layout.order, layout.f0, layout.f1, layout.fr)
            return km.set_o(layout.order, layout.f0, layout.f1, layout.fr, half)

        # Images are loaded in order of use. Each target alternates banks, and
        # an image is released for loading once the first user of the image
        # before it has started, because that user proves the bank is free.
        images = []
        next_bank = {km.TARGET_STREAM: 0, km.TARGET_STAT: 0}

        def image(target, packets):
            bank = next_bank[target]
            next_bank[target] ^= 1
            entry = {"target": target, "bank": bank, "packets": packets, "index": len(images)}
            images.append(entry)
            return entry

        def multicast(layout, data):
            picture = km.buffer_image(sizes, layout, data)
            return [(0xFF, picture)]

        def per_tile(layout, data_of_tile):
            return [(1 << tile, km.buffer_image(sizes, layout, data_of_tile(tile))) for tile in range(km.TILES)]

        # Descriptor plan: ("desc", word, image read) and ("write", chunk).
        # Even chunks run the leftover first, odd chunks last, so that two
        # leftover phases meet and the W layout switches once per chunk.
        plan = []
        half_of_chunk = [chunk % 2 for chunk in range(self.chunks)]
        state = {"w": None}
        plan.append(("desc", layout_word(i_layout), None))

        def leftover_phase(inputs, half):
            if state["w"] is not w_left:
                plan.append(("desc", layout_word(w_left), None))
                state["w"] = w_left
            k_vn = self.kv - 1
            # Two leftover phases that meet share one stationary image
            stat = state.get("left")
            if stat is None or images[-1] is not stat and images[-2] is not stat:
                stat = image(km.TARGET_STAT, multicast(w_left, lambda red, n: self.w_bytes(k_vn + red, n)))
                state["left"] = stat
            strm = image(km.TARGET_STREAM, per_tile(
                i_layout, lambda tile: (lambda red, m: self.i_bytes(inputs[tile], k_vn + red, m)
                                        if red == 0 else [0] * r)))
            for index in range(self.left_maps):
                plan.append(("desc", km.mapping(4, 4, 0, 4 * r * index, 1, r, 1, stat["bank"]), stat))
                plan.append(("desc", km.stream(1, 0, 1, self.m, r, strm["bank"], half), strm))

        def main_phase(inputs, half):
            for piece in range(self.slices):
                k_base = piece * self.j_per_map

                def w_piece(red, n, k_base=k_base):
                    return self.w_bytes(k_base + red, n) if k_base + red < self.kv else [0] * r

                def i_piece(tile, k_base=k_base):
                    return lambda red, m: (self.i_bytes(inputs[tile], k_base + red, m)
                                           if k_base + red < self.kv else [0] * r)

                strm = image(km.TARGET_STREAM, multicast(w_main, w_piece))
                stat = image(km.TARGET_STAT, per_tile(i_layout, i_piece))
                g = self.group
                for row_group in range(self.row_groups):
                    plan.append(("desc", km.mapping(g, g, 0, row_group * g * r, g, 1, 0, stat["bank"]), stat))
                    # The first main fill reads the I layout only, so it runs
                    # ahead of the W layout switch.
                    if state["w"] is not w_main:
                        plan.append(("desc", layout_word(w_main), None))
                        state["w"] = w_main
                    plan.append(("desc", km.stream(0, 0, 1, N, r, strm["bank"], half), strm))

        for chunk in range(self.chunks):
            half = half_of_chunk[chunk]
            inputs = self.inputs[chunk]
            plan.append(("desc", layout_word(o_layout, half), None))
            chunk_start = len(plan)
            if self.leftover == "wos" and chunk % 2 == 0:
                leftover_phase(inputs, half)
                main_phase(inputs, half)
            elif self.leftover == "wos":
                main_phase(inputs, half)
                leftover_phase(inputs, half)
            else:
                main_phase(inputs, half)
            # The Write of the chunk before follows this chunk's first stream,
            # two stream engine descriptors after its own last stream, so
            # that its last accumulates have landed.
            if chunk:
                first_stream = next(position for position in range(chunk_start, len(plan))
                                    if plan[position][0] == "desc"
                                    and km.decode(plan[position][1])["op"] == km.OP_STREAM)
                plan.insert(first_stream + 1, ("write", chunk - 1))
        plan.append(("desc", layout_word(i_layout), None))
        plan.append(("desc", layout_word(i_layout), None))
        plan.append(("write", self.chunks - 1))

        # Emit descriptors with the loads interleaved
        first_user = {}
        for position, item in enumerate(plan):
            if item[0] == "desc" and item[2] is not None and item[2]["index"] not in first_user:
                first_user[item[2]["index"]] = position
        release = {}
        for entry in images:
            same = [other for other in images if other["target"] == entry["target"]
                    and other["index"] < entry["index"]]
            if not same:
                release.setdefault(-1, []).append(entry)
            else:
                release.setdefault(first_user[same[-1]["index"]], []).append(entry)

        pending = []

        def queue(entry):
            # Per-tile images go round robin over the tiles
            tables = []
            for mask, picture in entry["packets"]:
                top = max(picture) + 1
                tables.append((mask, [picture.get(row, 0) for row in range(top)]))
            longest = max(len(words) for _, words in tables)
            for first in range(0, longest, LOAD_PACKET_WORDS):
                for mask, words in tables:
                    if first < len(words):
                        pending.append((entry, mask, first, words[first:first + LOAD_PACKET_WORDS]))

        def emit_pending(budget_words=None, force=None):
            if force is not None:
                needed = [position for position, packet in enumerate(pending) if packet[0]["index"] in force]
                count = needed[-1] + 1 if needed else 0
                for entry, mask, first, words in pending[:count]:
                    program.load(mask, entry["target"], entry["bank"], first, words)
                del pending[:count]
                return
            # Within one stream's time, each tile's load engine takes one word
            # a cycle and the ingress one beat a cycle
            spent = {}
            beats = 0
            while pending:
                entry, mask, first, words = pending[0]
                tiles = [t for t in range(km.TILES) if mask >> t & 1]
                beats += 1 + ceil_div(len(words), 8)
                if beats > budget_words or any(spent.get(t, 0) + len(words) > budget_words for t in tiles):
                    break
                for t in tiles:
                    spent[t] = spent.get(t, 0) + len(words)
                pending.pop(0)
                program.load(mask, entry["target"], entry["bank"], first, words)

        # The first images go ahead of every descriptor, so that they are
        # dispatched at once.
        for entry in release.get(-1, []):
            queue(entry)
        emit_pending(force={entry["index"] for entry in release.get(-1, [])})
        armed = None
        for position, item in enumerate(plan):
            if item[0] == "write":
                program.desc(km.write(half_of_chunk[item[1]], 0, self.m * self.nq))
                op = km.OP_WRITE
            else:
                _, word, user = item
                if user is not None:
                    emit_pending(force={user["index"]})
                program.desc(word)
                for entry in release.get(position, []):
                    queue(entry)
                op = km.decode(word)["op"]

            # Loads go after the stream, or after the mapping or Write that
            # follows it, so that neither is queued behind them.
            following = plan[position + 1] if position + 1 < len(plan) else ("end",)
            next_waits = following[0] == "write" or (following[0] == "desc"
                                                      and km.decode(following[1])["op"] == km.OP_MAP)
            if op == km.OP_STREAM:
                armed = km.decode(word)["t"] * r + READY_ROUND_TRIP
                if not next_waits:
                    emit_pending(budget_words=armed)
                    armed = None
            elif armed is not None and op in (km.OP_MAP, km.OP_WRITE):
                if not next_waits:
                    emit_pending(budget_words=armed)
                    armed = None
        emit_pending(force={entry["index"] for entry in images})
        return program


# ----------------------------------------------------------------------------
# Event model of the top and one tile
# ----------------------------------------------------------------------------

def estimate(sizes, program):
    r = sizes.rows
    w_layout = km.Layout("W", 0, 1, 1, 1)
    i_layout = km.Layout("I", 0, 1, 1, 1)
    o_layout = [km.Layout("O", 0, 1, 1, 1), km.Layout("O", 0, 1, 1, 1)]
    theta = None
    shadow = None

    beat_arrival = []
    beat_leave = []

    def arrive(count):
        # Ingress of count beats at one per cycle into the eight-entry buffer
        times = []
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
            times.append(index)
        return times

    last_issue = -1
    last_start = -1
    stream_idle = -100
    fill_end = -100
    map_idle = -100
    swap_pending = False
    drain_idle = [-100, -100]
    drain_engine_idle = -100
    acc_end = [-100, -100]
    egress_free = 0
    load_done = {}
    tile_load_free = [0] * km.TILES
    decoder_free = 0
    events = []
    end = 0
    load_words = [0] * km.TILES

    # Group descriptors into the config packets that Program.beats() forms
    items = []
    run = []
    for item in program.items:
        if item[0] == "desc":
            run.append(item[1])
            continue
        if run:
            items.append(("config", run))
            run = []
        items.append(item)
    if run:
        items.append(("config", run))

    for item in items:
        if item[0] == "config":
            words = item[1]
            for first in range(0, len(words), 255):
                group = words[first:first + 255]
                beats = arrive(1 + ceil_div(len(group), 4))
                for position, word in enumerate(group):
                    beat = beats[1 + position // 4]
                    avail = max(beat_arrival[beat] + 2, decoder_free)
                    fields = km.decode(word)
                    op = fields["op"]
                    earliest = max(avail, last_issue + 1) + ISSUE_TO_START
                    busy = 0
                    if op in (km.OP_SET_W, km.OP_SET_I, km.OP_SET_O):
                        start = max(earliest, stream_idle + READY_ROUND_TRIP, fill_end + READY_ROUND_TRIP)
                        if op == km.OP_SET_O:
                            start = max(start, drain_idle[fields["half"]] + READY_ROUND_TRIP)
                        busy = LAYOUT_BUSY
                        stream_idle = start + busy
                        layout = km.layout_from_fields(fields)
                        if op == km.OP_SET_W:
                            w_layout = layout
                        elif op == km.OP_SET_I:
                            i_layout = layout
                        else:
                            o_layout[fields["half"]] = layout
                        kind = "layout"
                    elif op == km.OP_MAP:
                        start = max(earliest, map_idle + READY_ROUND_TRIP,
                                    load_done.get((km.TARGET_STAT, fields["bank"]), 0) + ISSUE_TO_START)
                        reads = km.fill_reads(sizes, fields, w_layout, i_layout)
                        busy = reads + FILL_PIPELINE
                        fill_end = start + busy
                        shadow = fields
                        swap_pending = True
                        map_idle = 10 ** 9
                        kind = "mapping"
                    elif op == km.OP_STREAM:
                        start = max(earliest, stream_idle + READY_ROUND_TRIP, fill_end + READY_ROUND_TRIP,
                                    drain_idle[fields["half"]] + READY_ROUND_TRIP,
                                    load_done.get((km.TARGET_STREAM, fields["bank"]), 0) + ISSUE_TO_START)
                        if swap_pending:
                            theta = shadow
                            swap_pending = False
                            map_idle = max(fill_end, start + 2)
                        holds = (0, 0)
                        if theta is not None:
                            holds = km.stream_holds(sizes, theta, fields, w_layout, i_layout,
                                                    o_layout[fields["half"]])
                        busy = fields["t"] * r + sum(holds)
                        stream_idle = start + busy
                        acc_end[fields["half"]] = max(acc_end[fields["half"]], start + busy + ACC_PIPELINE + r)
                        kind = "stream"
                    elif op == km.OP_WRITE:
                        start = max(earliest, drain_engine_idle + READY_ROUND_TRIP)
                        drain_start = max(start, acc_end[fields["half"]])
                        drain_beats = fields["count"] * sizes.drain_beats_per_vn
                        egress_beats = 1 + km.TILES * ceil_div(drain_beats, 4)
                        egress_start = max(drain_start + EGRESS_LATENCY, egress_free)
                        egress_free = egress_start + egress_beats
                        drain_engine_idle = egress_free - 2
                        drain_idle[fields["half"]] = drain_engine_idle
                        end = max(end, egress_free)
                        busy = egress_free - start
                        kind = "write"
                    else:
                        continue
                    last_issue = start - ISSUE_TO_START
                    last_start = max(last_start, start)
                    events.append({"kind": kind, "fields": fields, "start": start, "busy": busy})
                    if position % 4 == 3 or position == len(group) - 1:
                        beat_leave[beat] = last_issue
                for beat in beats:
                    if beat_leave[beat] is None:
                        beat_leave[beat] = max(beat_arrival[beat], last_issue)
        elif item[0] == "raw":
            for beat in arrive(len(item[1])):
                beat_leave[beat] = beat_arrival[beat]
        elif item[0] == "load":
            _, mask, target, bank, start_row, words = item
            beats = arrive(1 + ceil_div(len(words), 8))
            dispatch = max(beat_arrival[beats[0]] + 2, last_start, decoder_free)
            leave = dispatch
            done = 0
            for tile in range(km.TILES):
                if mask >> tile & 1:
                    begin = max(dispatch + 2, tile_load_free[tile])
                    tile_load_free[tile] = begin + len(words)
                    load_words[tile] += len(words)
                    done = max(done, begin + len(words) + LOAD_LATENCY)
                    leave = max(leave, begin + len(words) - STATION_WORDS)
            load_done[(target, bank)] = max(load_done.get((target, bank), 0), done)
            decoder_free = leave
            for beat in beats:
                beat_leave[beat] = leave
            events.append({"kind": "load", "start": dispatch, "busy": done - dispatch, "mask": mask,
                           "words": len(words)})
    return {"end": end, "events": events, "load_words": load_words}


# ----------------------------------------------------------------------------
# Budget table
# ----------------------------------------------------------------------------

def candidates(sizes, chunks):
    out = []
    for group in (1, 2, 4):
        for leftover in ("wos", "ios"):
            work = Workload(sizes, group, leftover, chunks)
            if not work.feasible:
                continue
            if leftover == "wos" and work.leftover != "wos":
                continue
            out.append(work)
    return out


def best_workload(rows, chunks=None):
    sizes = km.Sizes(rows)
    chunks = chunks or DEFAULT_CHUNKS[rows]
    best = None
    for work in candidates(sizes, chunks):
        result = estimate(sizes, work.build())
        if best is None or result["end"] < best[1]["end"]:
            best = (work, result)
    return best


def image_words(sizes, layout):
    return ceil_div(layout.count, km.COLS) * sizes.rows


def mapping_rows(work, result):
    sizes = work.sizes
    streams = [e for e in result["events"] if e["kind"] in ("stream", "layout")]
    fills = [e for e in result["events"] if e["kind"] == "mapping"]
    main_words = (image_words(sizes, work.w_main()) + image_words(sizes, work.i_layout())) / work.row_groups
    left_words = (image_words(sizes, work.w_left()) / 2 + image_words(sizes, work.i_layout())) / work.left_maps
    table = []
    for df, name, count, words in ((1, "WO-S leftover", work.left_maps, left_words),
                                   (0, "IO-S main", work.slices * work.row_groups, main_words)):
        compute = []
        period = []
        for index, event in enumerate(streams):
            if event["kind"] == "stream" and event["fields"]["df"] == df:
                following = streams[index + 1]["start"] if index + 1 < len(streams) else None
                compute.append(event["busy"])
                if following is not None:
                    period.append(following - event["start"])
        if not compute:
            continue
        fill = max(e["busy"] for e in fills if e["fields"]["df"] == df)
        mean_compute = sum(compute) / len(compute)
        hidden = "yes" if fill + READY_ROUND_TRIP + ISSUE_TO_START <= mean_compute else "no"
        t = work.m if df == 1 else N
        table.append((name, count, t, mean_compute, fill, hidden, words, sum(period) / len(period)))
    return table


def chunk_period(result):
    starts = [e["start"] for e in result["events"]
              if e["kind"] == "layout" and e["fields"]["op"] == km.OP_SET_O]
    if len(starts) < 3:
        return None
    return (starts[-1] - starts[1]) / (len(starts) - 2)


def report(rows_list, chunks_override=None, out=sys.stdout):
    found = [best_workload(rows, chunks_override) for rows in rows_list]
    print("1. Predicted sustained rate", file=out)
    print(f"  {'ROWS':>4} {'rows/chunk':>10} {'chunks':>6}  {'mapping':<18} {'cycles':>7} {'MACs':>8} "
          f"{'MACs/cycle':>10}", file=out)
    for work, result in found:
        plan = f"IO-S G={work.group}" + (" + WO-S" if work.leftover == "wos" else "")
        print(f"  {work.sizes.rows:>4} {work.m:>10} {work.chunks:>6}  {plan:<18} {result['end']:>7} "
              f"{work.macs:>8} {work.macs / result['end']:>10.1f}", file=out)
    for index, (work, result) in enumerate(found):
        sizes = work.sizes
        print(f"{index + 2}. ROWS {sizes.rows} budget per mapping (cycles, load in words per tile)", file=out)
        print(f"  {'mapping':<14} {'per chunk':>9} {'T':>3} {'compute':>7} {'fill':>4} {'hidden':>6} "
              f"{'load':>5} {'period':>6}", file=out)
        for name, count, t, compute, fill, hidden, words, period in mapping_rows(work, result):
            print(f"  {name:<14} {count:>9} {t:>3} {compute:>7.0f} {fill:>4} {hidden:>6} {words:>5.0f} "
                  f"{period:>6.1f}", file=out)
        drain = work.m * work.nq * sizes.drain_beats_per_vn
        egress = 1 + km.TILES * ceil_div(drain, 4)
        load_tile = max(result["load_words"]) / work.chunks
        stream_total = sum(e["busy"] for e in result["events"] if e["kind"] == "stream") / work.chunks
        period = chunk_period(result)
        period_text = f"{period:.0f}" if period else "-"
        print(f"  per chunk: compute {stream_total:.0f}, load {load_tile:.0f}, drain {drain} beats per tile, "
              f"egress {egress} beats, period {period_text}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Sustained workload cycle budget")
    parser.add_argument("--rows", type=int, nargs="*", default=[3, 4, 5])
    parser.add_argument("--chunks", type=int)
    args = parser.parse_args()
    report(args.rows, args.chunks)


if __name__ == "__main__":
    main()
