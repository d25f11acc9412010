# ============================================================================
# kmte_model.py : functional reference model of the cluster
# ============================================================================

import re
from pathlib import Path

COLS         = 4
TILES        = 8
BUF_DEPTH    = 256
OB_SUMS      = 256
OB_HALF_SUMS = 128
IN_DEPTH     = 8

# ----------------------------------------------------------------------------
# Opcodes, packet types, status codes
# ----------------------------------------------------------------------------

OP_SET_W  = 0
OP_SET_I  = 1
OP_SET_O  = 2
OP_STREAM = 3
OP_WRITE  = 4
OP_LOAD   = 5
OP_ACT    = 6
OP_MAP    = 7

PKT_CONFIG = 0x01
PKT_LOAD   = 0x02
PKT_RESULT = 0x03

ERR_NONE     = 0
ERR_TYPE     = 1
ERR_LENGTH   = 2
ERR_OPCODE   = 3
ERR_FIELD    = 4
ERR_CAPACITY = 5
ERR_LOAD     = 6
ERR_REFUSED  = 7

TARGET_STAT   = 0
TARGET_STREAM = 1

MASK32 = 0xFFFFFFFF


def rows_from_package(path):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+ROWS\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"no ROWS in {path}")
    return int(match.group(1))


class Sizes:
    def __init__(self, rows):
        if rows < 3 or rows > 5:
            raise ValueError("ROWS must be 3 to 5")
        self.rows = rows
        self.vn_rows = BUF_DEPTH // rows
        self.vn_slots = self.vn_rows * COLS
        self.ovn_rows_half = OB_HALF_SUMS // rows
        self.ovn_slots_half = self.ovn_rows_half * COLS
        self.drain_beats_per_vn = (rows + 1) // 2


# ----------------------------------------------------------------------------
# Descriptor words
# ----------------------------------------------------------------------------

# (name, high bit, low bit, stored as value-1)
FIELDS = {
    OP_SET_W: [("order", 60, 58, False), ("f0", 57, 56, True), ("f1", 55, 48, True), ("fr", 47, 40, True)],
    OP_SET_I: [("order", 60, 58, False), ("f0", 57, 56, True), ("f1", 55, 48, True), ("fr", 47, 40, True)],
    OP_SET_O: [("order", 60, 58, False), ("f0", 57, 56, True), ("f1", 55, 48, True), ("fr", 47, 40, True),
               ("half", 39, 39, False)],
    OP_STREAM: [("df", 60, 60, False), ("m0", 59, 52, False), ("sm", 51, 44, False), ("t", 43, 36, True),
                ("vn_size", 35, 33, True), ("bank", 32, 32, False), ("half", 31, 31, False)],
    OP_WRITE: [("half", 60, 60, False), ("first", 59, 52, False), ("count", 51, 44, True)],
    OP_MAP: [("gr", 60, 59, True), ("gc", 58, 57, True), ("r0", 56, 49, False), ("c0", 48, 41, False),
             ("sr", 40, 33, False), ("sc", 32, 25, False), ("df", 24, 24, False), ("bank", 23, 23, False)],
    OP_LOAD: [],
    OP_ACT: [],
}

OP_NAMES = {OP_SET_W: "SetWVNLayout", OP_SET_I: "SetIVNLayout", OP_SET_O: "SetOVNLayout",
            OP_STREAM: "ExecuteStreaming", OP_WRITE: "Write", OP_LOAD: "Load", OP_ACT: "Activation",
            OP_MAP: "ExecuteMapping"}


def encode(op, **values):
    word = op << 61
    for name, high, low, minus_one in FIELDS[op]:
        value = values.pop(name, 0)
        if minus_one:
            value -= 1
        width = high - low + 1
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{OP_NAMES[op]} field {name} out of range")
        word |= value << low
    if values:
        raise ValueError(f"unknown fields {sorted(values)} for {OP_NAMES[op]}")
    return word


def decode(word):
    op = (word >> 61) & 7
    fields = {"op": op}
    for name, high, low, minus_one in FIELDS[op]:
        value = (word >> low) & ((1 << (high - low + 1)) - 1)
        fields[name] = value + 1 if minus_one else value
    return fields


def set_w(order, n_l0, n_l1, k_l1):
    return encode(OP_SET_W, order=order, f0=n_l0, f1=n_l1, fr=k_l1)


def set_i(order, m_l0, m_l1, j_l1):
    return encode(OP_SET_I, order=order, f0=m_l0, f1=m_l1, fr=j_l1)


def set_o(order, p_l0, p_l1, q_l1, half):
    return encode(OP_SET_O, order=order, f0=p_l0, f1=p_l1, fr=q_l1, half=half)


def stream(df, m0, sm, t, vn_size, bank, half):
    return encode(OP_STREAM, df=df, m0=m0, sm=sm, t=t, vn_size=vn_size, bank=bank, half=half)


def write(half, first, count):
    return encode(OP_WRITE, half=half, first=first, count=count)


def mapping(gr, gc, r0, c0, sr, sc, df, bank):
    return encode(OP_MAP, gr=gr, gc=gc, r0=r0, c0=c0, sr=sr, sc=sc, df=df, bank=bank)


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

# Order codes of table III in "MINISA: A Minimal Instruction Set Architecture
# for Next-Generation Reconfigurable Inference Accelerators", section IV-F.
# R is the reduction (or q) L1 rank, L0 and L1 the two other ranks.
ORDER_WI = {0: ("R", "L0", "L1"), 1: ("R", "L1", "L0"), 2: ("L0", "R", "L1"),
            3: ("L0", "L1", "R"), 4: ("L1", "R", "L0"), 5: ("L1", "L0", "R")}
ORDER_O = {0: ("L1", "L0", "R"), 1: ("L1", "R", "L0"), 2: ("L0", "L1", "R"),
           3: ("L0", "R", "L1"), 4: ("R", "L1", "L0"), 5: ("R", "L0", "L1")}


class Layout:
    def __init__(self, kind, order, f0, f1, fr):
        self.kind = kind
        self.order = order
        self.f0 = f0
        self.f1 = f1
        self.fr = fr
        table = ORDER_O if kind == "O" else ORDER_WI
        self.ranks = table[order]
        self.size = {"R": fr, "L0": f0, "L1": f1}

    @property
    def count(self):
        return self.f0 * self.f1 * self.fr

    def flat(self, reduction, other):
        if reduction < 0 or other < 0 or reduction >= self.fr or other >= self.f0 * self.f1:
            return None
        value = {"R": reduction, "L0": other % self.f0, "L1": other // self.f0}
        outer, middle, inner = self.ranks
        return (value[outer] * self.size[middle] * self.size[inner]
                + value[middle] * self.size[inner] + value[inner])

    def coords(self, index):
        outer, middle, inner = self.ranks
        value = {inner: index % self.size[inner]}
        value[middle] = (index // self.size[inner]) % self.size[middle]
        value[outer] = index // (self.size[inner] * self.size[middle])
        return value["R"], value["L1"] * self.f0 + value["L0"]

    def w_index(self, r, c):
        return self.flat(r, c)

    def i_index(self, m, j):
        return self.flat(j, m)


def layout_from_fields(fields):
    kind = {OP_SET_W: "W", OP_SET_I: "I", OP_SET_O: "O"}[fields["op"]]
    return Layout(kind, fields["order"], fields["f0"], fields["f1"], fields["fr"])


def buffer_image(sizes, layout, vn_bytes):
    # vn_bytes(reduction, other) returns the ROWS bytes of one VN
    rows = {}
    for index in range(layout.count):
        reduction, other = layout.coords(index)
        data = vn_bytes(reduction, other)
        lane = index % COLS
        base = (index // COLS) * sizes.rows
        for element in range(sizes.rows):
            word = rows.get(base + element, 0)
            rows[base + element] = word | ((data[element] & 0xFF) << (8 * lane))
    return rows


def vn_location(sizes, index):
    return index % COLS, (index // COLS) * sizes.rows


# ----------------------------------------------------------------------------
# Mapping and streaming equations
# ----------------------------------------------------------------------------

def stationary_vn(theta, ah, aw):
    r = theta["r0"] + aw // theta["gr"]
    c = theta["c0"] + theta["sr"] * ah + theta["sc"] * (aw % theta["gc"])
    return r, c


def streaming_vn(theta, es, aw, t):
    j = theta["r0"] + aw // theta["gr"]
    m = es["m0"] + es["sm"] * t + (aw % theta["gr"]) // theta["gc"]
    return m, j


def output_index(df, stationary, streamed):
    r, c = stationary
    m, j = streamed
    return (m, c) if df == 1 else (c, m)


def output_slot(sizes, layout, p, q):
    index = layout.flat(q // sizes.rows, p)
    if index is None:
        return None
    bank = index % COLS
    address = (index // COLS) * sizes.rows + q % sizes.rows
    return index, bank, address


def streaming_layout_index(df, w_layout, i_layout, m, j):
    if df == 1:
        return i_layout.i_index(m, j)
    return w_layout.w_index(j, m)


def stationary_layout_index(df, w_layout, i_layout, r, c):
    if df == 1:
        return w_layout.w_index(r, c)
    return i_layout.i_index(c, r)


def stream_holds(sizes, theta, es, w_layout, i_layout, o_layout):
    # Returns (multi-row hold cycles, bank collision hold cycles) of one
    # ExecuteStreaming against its mapping. Both depend on descriptors only.
    multirow = 0
    collision = 0
    for t in range(es["t"]):
        vn_rows = set()
        streamed = []
        for aw in range(COLS):
            m, j = streaming_vn(theta, es, aw, t)
            streamed.append((m, j))
            index = streaming_layout_index(es["df"], w_layout, i_layout, m, j)
            if index is not None:
                vn_rows.add(index // COLS)
        if len(vn_rows) > 1:
            multirow += (len(vn_rows) - 1) * sizes.rows
        for ah in range(sizes.rows):
            outputs = set()
            for aw in range(COLS):
                p, q = output_index(es["df"], stationary_vn(theta, ah, aw), streamed[aw])
                slot = output_slot(sizes, o_layout, p, q)
                if slot is not None:
                    outputs.add((slot[1], slot[2]))
            per_bank = {}
            for bank, _ in outputs:
                per_bank[bank] = per_bank.get(bank, 0) + 1
            collision += sum(n - 1 for n in per_bank.values())
    return multirow, collision


def fill_reads(sizes, theta, w_layout, i_layout):
    # ROWS stationary reads per distinct VN row of the fill
    vn_rows = set()
    for ah in range(sizes.rows):
        for aw in range(COLS):
            r, c = stationary_vn(theta, ah, aw)
            index = stationary_layout_index(theta["df"], w_layout, i_layout, r, c)
            if index is not None:
                vn_rows.add(index // COLS)
    return len(vn_rows) * sizes.rows


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Tile:
    def __init__(self, sizes):
        self.sizes = sizes
        self.buffers = {(target, bank): [0] * BUF_DEPTH for target in (TARGET_STAT, TARGET_STREAM)
                        for bank in (0, 1)}
        self.sums = [[0] * OB_SUMS for _ in range(COLS)]
        self.cleared = [[False] * OB_SUMS for _ in range(COLS)]
        self.active = None
        self.shadow = None

        # Macros come out of reset with no defined contents
        self.loaded = {key: [False] * BUF_DEPTH for key in self.buffers}
        self.defined = [[False] * OB_SUMS for _ in range(COLS)]
        self.hazards = []

    def read_vn(self, key, index):
        lane, base = vn_location(self.sizes, index)
        if not all(self.loaded[key][base:base + self.sizes.rows]):
            self.hazards.append(f"buffer rows {base}.. read before any load")
        buffer = self.buffers[key]
        return [to_signed8(buffer[base + e] >> (8 * lane)) for e in range(self.sizes.rows)]

    def load(self, target, bank, start, words):
        buffer = self.buffers[(target, bank)]
        for offset, word in enumerate(words):
            buffer[start + offset] = word & MASK32
            self.loaded[(target, bank)][start + offset] = True

    def clear(self, half, count):
        rows = self.sizes.rows
        for index in range(count):
            bank = index % COLS
            base = half * OB_HALF_SUMS + (index // COLS) * rows
            for element in range(rows):
                self.cleared[bank][base + element] = True
                self.defined[bank][base + element] = True

    def accumulate(self, bank, address, value):
        if self.cleared[bank][address]:
            self.sums[bank][address] = 0
            self.cleared[bank][address] = False
        self.sums[bank][address] = (self.sums[bank][address] + value) & MASK32
        self.defined[bank][address] = True

    def read_sum(self, bank, address):
        if not self.defined[bank][address]:
            self.hazards.append(f"sum {bank}/{address} drained before any clear or accumulate")
        return 0 if self.cleared[bank][address] else self.sums[bank][address]

    def fill(self, theta, w_layout, i_layout):
        zero = [0] * self.sizes.rows
        key = (TARGET_STAT, theta["bank"])
        pes = {}
        for ah in range(self.sizes.rows):
            for aw in range(COLS):
                r, c = stationary_vn(theta, ah, aw)
                index = stationary_layout_index(theta["df"], w_layout, i_layout, r, c)
                pes[(ah, aw)] = zero if index is None else self.read_vn(key, index)
        self.shadow = (theta, pes)

    def execute_stream(self, es, w_layout, i_layout, o_layout):
        if self.shadow is not None:
            self.active = self.shadow
            self.shadow = None
        rows = self.sizes.rows
        key = (TARGET_STREAM, es["bank"])
        half = es["half"]
        if self.active is None:
            theta = None
        else:
            theta, pes = self.active
        for t in range(es["t"]):
            if theta is None:
                continue
            heads = []
            for aw in range(COLS):
                m, j = streaming_vn(theta, es, aw, t)
                index = streaming_layout_index(es["df"], w_layout, i_layout, m, j)
                data = [0] * rows if index is None else self.read_vn(key, index)
                heads.append(((m, j), data))
            for ah in range(rows):
                for aw in range(COLS):
                    streamed, data = heads[aw]
                    stat = pes[(ah, aw)]
                    product = sum(stat[e] * data[e] for e in range(rows))
                    p, q = output_index(es["df"], stationary_vn(theta, ah, aw), streamed)
                    slot = output_slot(self.sizes, o_layout, p, q)
                    if slot is None:
                        continue
                    _, bank, address = slot
                    self.accumulate(bank, half * OB_HALF_SUMS + address, product)

    def drain(self, half, first, count):
        rows = self.sizes.rows
        beats = []
        for index in range(first, first + count):
            bank = index % COLS
            base = half * OB_HALF_SUMS + (index // COLS) * rows
            values = [self.read_sum(bank, base + e) for e in range(rows)]
            if rows % 2:
                values.append(0)
            for pair in range(0, len(values), 2):
                beats.append(values[pair] | (values[pair + 1] << 32))
        return beats


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def config_packet(words):
    if not 1 <= len(words) <= 255:
        raise ValueError("config packet holds 1 to 255 descriptors")
    beats = [(PKT_CONFIG << 248) | len(words)]
    for first in range(0, len(words), 4):
        beat = 0
        for slot, word in enumerate(words[first:first + 4]):
            beat |= (word & ((1 << 64) - 1)) << (64 * slot)
        beats.append(beat)
    return [(index == len(beats) - 1, beat) for index, beat in enumerate(beats)]


def load_header(mask, target, bank, start, count):
    return ((PKT_LOAD << 248) | ((mask & 0xFF) << 240) | ((target & 1) << 239) | ((bank & 1) << 238)
            | ((start & 0xFF) << 224) | ((count & 0x1FF) << 208))


def load_packet(mask, target, bank, start, words):
    beats = [load_header(mask, target, bank, start, len(words))]
    for first in range(0, len(words), 8):
        beat = 0
        for slot, word in enumerate(words[first:first + 8]):
            beat |= (word & MASK32) << (32 * slot)
        beats.append(beat)
    return [(index == len(beats) - 1, beat) for index, beat in enumerate(beats)]


def result_packet(write_word, tile_beats):
    per_tile = []
    for beats in tile_beats:
        packed = []
        for first in range(0, len(beats), 4):
            word = 0
            for slot, value in enumerate(beats[first:first + 4]):
                word |= value << (64 * slot)
            packed.append(word)
        per_tile.append(packed)
    count = len(per_tile[0])
    out = [(PKT_RESULT << 248) | (count << 64) | (write_word & ((1 << 64) - 1))]
    for index in range(count):
        for tile in range(TILES):
            out.append(per_tile[tile][index])
    return [(index == len(out) - 1, beat) for index, beat in enumerate(out)]


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

class Cluster:
    def __init__(self, rows):
        self.sizes = Sizes(rows)
        self.tiles = [Tile(self.sizes) for _ in range(TILES)]
        self.w_layout = Layout("W", 0, 1, 1, 1)
        self.i_layout = Layout("I", 0, 1, 1, 1)
        self.o_layout = [Layout("O", 0, 1, 1, 1), Layout("O", 0, 1, 1, 1)]
        self.status_code = ERR_NONE
        self.egress = []
        self.log = []
        # Bank read by the current stream front end or shadow fill. A stream
        # descriptor finishes the previous stream, and a stream descriptor or
        # a mapping finishes the previous fill.
        self.stream_reading = None
        self.fill_reading = None
        self.packet = None
        # Program hazards that the hardware does not report: a mapping whose
        # shadow is never swapped in stalls the top for good, and a Write less
        # than two stream engine descriptors after a stream of its half may
        # start before that stream's last accumulate.
        self.unswapped = False
        self.since_stream = [2, 2]
        self.hazards = []

    def all_hazards(self):
        found = list(self.hazards)
        for tile in self.tiles:
            found.extend(tile.hazards)
        return sorted(set(found))

    @property
    def status_error(self):
        return 1 if self.status_code != ERR_NONE else 0

    def error(self, code, note):
        self.log.append(("error", code, note))
        if self.status_code == ERR_NONE:
            self.status_code = code

    # Descriptor legality, returns an error code or None
    def check(self, word):
        fields = decode(word)
        op = fields["op"]
        if op in (OP_LOAD, OP_ACT):
            return ERR_OPCODE
        if op in (OP_SET_W, OP_SET_I, OP_SET_O):
            if fields["order"] > 5:
                return ERR_FIELD
            limit = self.sizes.ovn_slots_half if op == OP_SET_O else self.sizes.vn_slots
            if fields["f0"] * fields["f1"] * fields["fr"] > limit:
                return ERR_CAPACITY
        if op == OP_STREAM and fields["vn_size"] != self.sizes.rows:
            return ERR_FIELD
        if op == OP_WRITE and fields["first"] + fields["count"] > self.sizes.ovn_slots_half:
            return ERR_FIELD
        return None

    def descriptor(self, word):
        code = self.check(word)
        if code is not None:
            self.error(code, f"descriptor {word:016x}")
            return
        fields = decode(word)
        op = fields["op"]
        self.log.append(("desc", OP_NAMES[op], fields))
        if op == OP_SET_W:
            self.w_layout = layout_from_fields(fields)
        elif op == OP_SET_I:
            self.i_layout = layout_from_fields(fields)
        elif op == OP_SET_O:
            layout = layout_from_fields(fields)
            self.o_layout[fields["half"]] = layout
            for tile in self.tiles:
                tile.clear(fields["half"], layout.count)
        elif op == OP_MAP:
            if self.unswapped:
                self.hazards.append("mapping before the last one was streamed")
            self.unswapped = True
            for tile in self.tiles:
                tile.fill(fields, self.w_layout, self.i_layout)
            self.fill_reading = fields["bank"]
        elif op == OP_STREAM:
            self.unswapped = False
            for tile in self.tiles:
                tile.execute_stream(fields, self.w_layout, self.i_layout, self.o_layout[fields["half"]])
            self.stream_reading = fields["bank"]
            self.fill_reading = None
        elif op == OP_WRITE:
            if self.since_stream[fields["half"]] < 2:
                self.hazards.append("Write close behind a stream of its half")
            drains = [tile.drain(fields["half"], fields["first"], fields["count"]) for tile in self.tiles]
            self.egress.extend(result_packet(word, drains))
        if op in (OP_SET_W, OP_SET_I, OP_SET_O, OP_STREAM):
            self.since_stream = [count + 1 for count in self.since_stream]
        if op == OP_STREAM:
            self.since_stream[fields["half"]] = 0
        if op in (OP_SET_W, OP_SET_I, OP_SET_O):
            self.stream_reading = None
            self.fill_reading = None

    def load_refused(self, target, bank):
        if target == TARGET_STREAM:
            return self.stream_reading == bank
        return self.fill_reading == bank

    # Ingress beats, one at a time
    def beat(self, last, data):
        if self.packet is None:
            self.header(last, data)
            return
        packet = self.packet
        packet["index"] += 1
        if packet["kind"] == "drop":
            if last:
                self.packet = None
            return
        if packet["kind"] == "config":
            first = 4 * (packet["index"] - 1)
            for slot in range(4):
                if first + slot < packet["count"]:
                    self.descriptor((data >> (64 * slot)) & ((1 << 64) - 1))
        else:
            first = 8 * (packet["index"] - 1)
            words = [(data >> (32 * slot)) & MASK32 for slot in range(8)]
            words = words[:max(0, packet["count"] - first)]
            # A load cut short by an early last beat still gets every word
            # that its header promised the tiles, as zeros.
            expected_last = packet["index"] == packet["length"] - 1
            if last and not expected_last:
                words += [0] * (packet["count"] - first - len(words))
            self.load_words(packet, first, words)

        # The beat that shows a length error still counts, and the rest of
        # the packet is dropped.
        if bool(last) != (packet["index"] == packet["length"] - 1):
            self.error(ERR_LENGTH, "packet length")
            self.packet = None if last else {"kind": "drop", "index": 0, "length": 0}
            return
        if last:
            self.packet = None

    def load_words(self, packet, first, words):
        if packet["refused"]:
            return
        for tile in range(TILES):
            if packet["mask"] >> tile & 1:
                self.tiles[tile].load(packet["target"], packet["bank"], packet["start"] + first, words)

    def header(self, last, data):
        kind = (data >> 248) & 0xFF
        if kind == PKT_CONFIG:
            count = data & 0xFF
            length = 1 + (count + 3) // 4
            if count == 0:
                self.error(ERR_LENGTH, "empty config packet")
                self.packet = None if last else {"kind": "drop", "index": 0, "length": 0}
                return
            packet = {"kind": "config", "count": count}
        elif kind == PKT_LOAD:
            mask = (data >> 240) & 0xFF
            target = (data >> 239) & 1
            bank = (data >> 238) & 1
            start = (data >> 224) & 0xFF
            count = (data >> 208) & 0x1FF
            if mask == 0 or count == 0 or count > BUF_DEPTH or start + count > BUF_DEPTH:
                self.error(ERR_LOAD, "load range or mask")
                self.packet = None if last else {"kind": "drop", "index": 0, "length": 0}
                return
            length = 1 + (count + 7) // 8
            refused = self.load_refused(target, bank)
            if refused:
                self.error(ERR_REFUSED, "load refused")
            packet = {"kind": "load", "mask": mask, "target": target, "bank": bank, "start": start,
                      "count": count, "refused": refused}
            self.log.append(("load", packet))
        else:
            self.error(ERR_TYPE, f"packet type {kind:#x}")
            self.packet = None if last else {"kind": "drop", "index": 0, "length": 0}
            return
        packet["index"] = 0
        packet["length"] = length
        if last:
            self.error(ERR_LENGTH, "packet length")
            if packet["kind"] == "load":
                self.load_words(packet, 0, [0] * packet["count"])
            self.packet = None
            return
        self.packet = packet

    def run(self, beats):
        for last, data in beats:
            self.beat(last, data)
        return self.egress


# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

class Program:
    """In-order stream of descriptors and loads, as the top sees it."""

    def __init__(self, sizes):
        self.sizes = sizes
        self.items = []

    def desc(self, *words):
        for word in words:
            self.items.append(("desc", word))

    def load(self, mask, target, bank, start, words):
        self.items.append(("load", mask, target, bank, start, list(words)))

    def load_image(self, mask, target, bank, image, packet_words=256):
        if not image:
            return
        top = max(image) + 1
        words = [image.get(row, 0) for row in range(top)]
        for first in range(0, top, packet_words):
            self.load(mask, target, bank, first, words[first:first + packet_words])

    def load_tiles(self, target, bank, images, packet_words=16):
        # Per-tile images in small packets, round robin over the tiles, so
        # that every station keeps busy and no tile holds up the rest
        tables = []
        for image in images:
            top = max(image) + 1 if image else 0
            tables.append([image.get(row, 0) for row in range(top)])
        longest = max(len(words) for words in tables)
        for first in range(0, longest, packet_words):
            for tile, words in enumerate(tables):
                if first < len(words):
                    self.load(1 << tile, target, bank, first, words[first:first + packet_words])

    def raw(self, beats):
        self.items.append(("raw", list(beats)))

    def beats(self, group=255):
        out = []
        pending = []

        def flush():
            for first in range(0, len(pending), group):
                out.extend(config_packet(pending[first:first + group]))
            pending.clear()

        for item in self.items:
            if item[0] == "desc":
                pending.append(item[1])
                continue
            flush()
            if item[0] == "load":
                _, mask, target, bank, start, words = item
                out.extend(load_packet(mask, target, bank, start, words))
            else:
                out.extend(item[1])
        flush()
        return out


def format_beat(last, data):
    return f"{1 if last else 0}{data:064x}"


def parse_hex(path):
    beats = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        beats.append((line[0] == "1", int(line[1:], 16)))
    return beats
