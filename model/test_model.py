#!/usr/bin/env python3
# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import budget  # noqa: E402
import kmte_model as km  # noqa: E402

# Every check takes a fault flag. With --fault each one is fed the wrong input
# named in its comment, and must then fail.
FAULT = "--fault" in sys.argv


def theta(gr, gc, r0, c0, sr, sc, df=1, bank=0):
    return {"gr": gr, "gc": gc, "r0": r0, "c0": c0, "sr": sr, "sc": sc, "df": df, "bank": bank}


def stream_fields(m0, sm, t, df=1, bank=0, half=0):
    return {"m0": m0, "sm": sm, "t": t, "df": df, "bank": bank, "half": half}


# ----------------------------------------------------------------------------
# Case studies of "MINISA: A Minimal Instruction Set Architecture for
# Next-Generation Reconfigurable Inference Accelerators", section IV
# ----------------------------------------------------------------------------

def check_streaming_table(fault):
    # Section IV-E case study: (r0, Gr, Gc) = (0, 2, 1) with
    # (m0, sm, T) = (0, 3, 3). Wrong input: Gc = 2.
    expected = [[(0, 0), (1, 0), (0, 1), (1, 1)],
                [(3, 0), (4, 0), (3, 1), (4, 1)],
                [(6, 0), (7, 0), (6, 1), (7, 1)]]
    mapping = theta(2, 2 if fault else 1, 0, 0, 1, 0)
    es = stream_fields(0, 3, 3)
    for t in range(3):
        got = [km.streaming_vn(mapping, es, aw, t) for aw in range(4)]
        assert got == expected[t], f"step {t}: {got}"


def check_figure6_layout(fault):
    # Section IV-F, figure 6: order n_L0, k_L1, n_L1 (code 2) with
    # N_L0 = 4, K_L1 = 2, N_L1 = 2. Wrong input: order code 0.
    sizes = km.Sizes(4)
    layout = km.Layout("W", 0 if fault else 2, 4, 2, 2)
    image = km.buffer_image(sizes, layout, lambda r, c: [16 * r + c] * 4)
    for n_l0 in range(4):
        row = image[n_l0 * sizes.rows]
        lanes = [(row >> (8 * lane)) & 0xFF for lane in range(4)]
        expected = [(0, n_l0), (0, 4 + n_l0), (1, n_l0), (1, 4 + n_l0)]
        assert lanes == [16 * r + c for r, c in expected], f"VN row {n_l0}: {lanes}"


def check_mapping_collision(fault):
    # Section IV-D, case study 2: (1, 3, 4, 2, 2, 1) streamed with
    # (0, 2, 4). PE row 1 finishes O(2t,5), O(2t,6), O(2t+1,5), O(2t+1,6),
    # and each pair of one output row lies in one output VN and so one bank.
    # Every O(p, q) comes from exactly one PE. Wrong input: Gc = 1.
    rows = 4
    sizes = km.Sizes(rows)
    mapping = theta(4, 1 if fault else 2, 1, 3, 2, 1)
    es = stream_fields(0, 2, 4)
    o_layout = km.Layout("O", 0, 1, 8, 3)
    for t in range(4):
        outputs = set()
        for aw in range(4):
            outputs.add(km.output_index(1, km.stationary_vn(mapping, 1, aw), km.streaming_vn(mapping, es, aw, t)))
        assert outputs == {(2 * t, 5), (2 * t, 6), (2 * t + 1, 5), (2 * t + 1, 6)}, outputs
        for p in (2 * t, 2 * t + 1):
            assert km.output_slot(sizes, o_layout, p, 5)[1] == km.output_slot(sizes, o_layout, p, 6)[1]
    w_layout = km.Layout("W", 1, 4, 3, 2)
    i_layout = km.Layout("I", 1, 4, 2, 2)
    _, collision = km.stream_holds(sizes, mapping, es, w_layout, i_layout, o_layout)
    assert collision >= 2 * 4, collision

    rng = random.Random(5)
    weights = [[rng.randint(-128, 127) for _ in range(12)] for _ in range(2 * rows)]
    inputs = [[rng.randint(-128, 127) for _ in range(2 * rows)] for _ in range(8)]
    tile = km.Tile(sizes)
    for row, word in km.buffer_image(sizes, w_layout,
                                      lambda r, c: [weights[r * rows + e][c] for e in range(rows)]).items():
        tile.load(km.TARGET_STAT, 0, row, [word])
    for row, word in km.buffer_image(sizes, i_layout,
                                      lambda j, m: [inputs[m][j * rows + e] for e in range(rows)]).items():
        tile.load(km.TARGET_STREAM, 0, row, [word])
    tile.clear(0, o_layout.count)
    tile.fill(mapping, w_layout, i_layout)
    tile.execute_stream(dict(es, vn_size=rows), w_layout, i_layout, o_layout)
    for p in range(8):
        for q in range(3, 11):
            expected = sum(weights[rows + e][q] * inputs[p][rows + e] for e in range(rows))
            _, bank, address = km.output_slot(sizes, o_layout, p, q)
            value = tile.read_sum(bank, address)
            value = value - (1 << 32) if value >> 31 else value
            assert value == expected, (p, q, value, expected)


def check_multirow_step(fault):
    # Section IV-E case study with the I layout of order 101,
    # M_L0 = 2, J_L1 = 2: step 1 needs VNs 6, 8, 7, 9 in two buffer rows,
    # one hold cycle per element of that step only. Wrong input: order 100.
    sizes = km.Sizes(4)
    i_layout = km.Layout("I", 4 if fault else 5, 2, 4, 2)
    mapping = theta(2, 1, 0, 0, 1, 0)
    es = stream_fields(0, 3, 3)
    indices = [i_layout.i_index(*km.streaming_vn(mapping, es, aw, 1)) for aw in range(4)]
    assert indices == [6, 8, 7, 9], indices
    multirow, _ = km.stream_holds(sizes, mapping, es, km.Layout("W", 1, 4, 1, 2), i_layout,
                                  km.Layout("O", 0, 1, 8, 1))
    assert multirow == sizes.rows, multirow


# ----------------------------------------------------------------------------
# Cluster behaviour
# ----------------------------------------------------------------------------

def decode_results(sizes, egress):
    results = []
    position = 0
    while position < len(egress):
        header = egress[position][1]
        count = (header >> 64) & 0xFFFF
        write = km.decode(header & ((1 << 64) - 1))
        data = egress[position + 1:position + 1 + 8 * count]
        assert data[-1][0] and not any(last for last, _ in data[:-1])
        position += 1 + 8 * count
        tiles = []
        for tile in range(km.TILES):
            sums = []
            for index in range(count):
                beat = data[index * km.TILES + tile][1]
                for slot in range(4):
                    drain = (beat >> (64 * slot)) & ((1 << 64) - 1)
                    sums.extend([drain & km.MASK32, drain >> 32])
            per_vn = 2 * sizes.drain_beats_per_vn
            tiles.append([[value - (1 << 32) if value >> 31 else value
                           for value in sums[vn * per_vn:vn * per_vn + sizes.rows]]
                          for vn in range(write["count"])])
        results.append((write, tiles))
    return results


def check_workload_matmul(fault):
    # One pair of chunks of the sustained program (both dataflows, both
    # output halves, at ROWS = 4) against a direct matrix product. Wrong
    # input: one weight changed in the reference product only.
    sizes = km.Sizes(4)
    work = budget.Workload(sizes, 2, "pair", 2, seed=3)
    cluster = km.Cluster(4)
    results = decode_results(sizes, cluster.run(work.build().beats()))
    weights = [row[:] for row in work.weights]
    if fault:
        weights[7][11] += 1
    o_layout = work.o_layout()
    assert len(results) == work.chunks
    for chunk, (write, tiles) in enumerate(results):
        for tile in range(km.TILES):
            inputs = work.inputs[chunk][tile]
            for index in range(write["count"]):
                q_vn, p = o_layout.coords(index)
                for element in range(sizes.rows):
                    q = q_vn * sizes.rows + element
                    if q < budget.N and p < work.m:
                        expected = sum(inputs[p][k] * weights[k][q] for k in range(budget.K))
                        assert tiles[tile][index][element] == expected, (chunk, tile, p, q)
    assert cluster.status_code == km.ERR_NONE
    assert not cluster.all_hazards()


def small_layer(sizes, rng, program, half, outputs, clear=True):
    # Every O(p, q) with p < 8, q < ROWS comes from exactly one PE
    rows = sizes.rows
    w_layout = km.Layout("W", 1, 1, rows, 1)
    i_layout = km.Layout("I", 5, 1, 8, 1)
    program.desc(km.set_w(1, 1, rows, 1), km.set_i(5, 1, 8, 1))
    if clear:
        program.desc(km.set_o(0, 1, outputs, 1, half))
    weights = [[rng.randint(-128, 127) for _ in range(rows)] for _ in range(rows)]
    inputs = [[rng.randint(-128, 127) for _ in range(rows)] for _ in range(8)]
    program.load_image(0xFF, km.TARGET_STAT, 0, km.buffer_image(sizes, w_layout, lambda r, c: weights[c]))
    program.load_image(0xFF, km.TARGET_STREAM, 0, km.buffer_image(sizes, i_layout, lambda j, m: inputs[m]))
    program.desc(km.mapping(4, 1, 0, 0, 1, 0, 1, 0), km.stream(1, 0, 4, 2, rows, 0, half))
    return {(p, q): sum(inputs[p][e] * weights[q][e] for e in range(rows)) for p in range(8) for q in range(rows)}


def check_output_clear(fault):
    # SetOVNLayout clears the sums it covers, and only those. The second
    # layer's output layout covers VNs 0..3 of the first layer's 0..7.
    # Wrong input: the second layer runs without its SetOVNLayout.
    rows = 4
    sizes = km.Sizes(rows)
    rng = random.Random(9)
    program = km.Program(sizes)
    first = small_layer(sizes, rng, program, 1, 8)
    program.desc(km.write(1, 0, 8))
    second = small_layer(sizes, rng, program, 1, 4, clear=not fault)
    program.desc(km.write(1, 0, 8))
    results = decode_results(sizes, km.Cluster(rows).run(program.beats()))
    before = results[0][1][0]
    after = results[1][1][0]
    for p in range(8):
        assert before[p] == [first[(p, q)] for q in range(rows)], p
    for p in range(4):
        assert after[p] == [second[(p, q)] for q in range(rows)], (p, after[p])
    for p in range(4, 8):
        assert after[p] == before[p], p


def check_bank_sequences(fault):
    # The r2_bank construction: with Gr = 1, Gc = k, sc = 1 and sr = 0 every
    # PE row ends with k distinct sums in one bank, the first two in one
    # output word. Wrong input: sc = ROWS, which spreads them over banks.
    rows = 4
    sizes = km.Sizes(rows)
    o_layout = km.Layout("O", 0, 2, 1, 2)
    for k in (2, 3, 4):
        mapping = theta(1, k, 0, 0, 0, rows if fault else 1)
        es = stream_fields(0, 0, 2)
        for ah in range(rows):
            slots = set()
            for aw in range(4):
                p, q = km.output_index(1, km.stationary_vn(mapping, ah, aw), km.streaming_vn(mapping, es, aw, 0))
                slots.add(km.output_slot(sizes, o_layout, p, q)[1:])
            assert len(slots) == k and len({bank for bank, _ in slots}) == 1, (k, slots)
            words = sorted(address // 2 for _, address in slots)
            assert words[0] == words[1], words


def check_descriptor_fields(fault):
    # Field positions of the descriptor word, against hand-placed bits.
    # Wrong input: T placed one bit too high.
    word = km.stream(1, 5, 3, 7, 4, 1, 1)
    expected = (3 << 61) | (1 << 60) | (5 << 52) | (3 << 44) | (6 << (37 if fault else 36)) | (3 << 33) \
        | (1 << 32) | (1 << 31)
    assert word == expected, f"{word:016x} {expected:016x}"
    assert km.mapping(4, 2, 9, 17, 2, 1, 0, 1) == (7 << 61) | (3 << 59) | (1 << 57) | (9 << 49) | (17 << 41) \
        | (2 << 33) | (1 << 25) | (1 << 23)
    assert km.write(1, 10, 20) == (4 << 61) | (1 << 60) | (10 << 52) | (19 << 44)
    assert km.set_o(3, 2, 5, 6, 1) == (2 << 61) | (3 << 58) | (1 << 56) | (4 << 48) | (5 << 40) | (1 << 39)
    for word in (km.stream(0, 1, 2, 3, 4, 0, 1), km.mapping(1, 3, 4, 5, 6, 7, 1, 0), km.set_w(5, 3, 9, 2)):
        fields = km.decode(word)
        op = fields.pop("op")
        assert km.encode(op, **fields) == word


def check_result_packet(fault):
    # Result beats interleave the tiles, beat k from tile k % 8. With odd
    # ROWS the last drain beat of a VN carries a zero upper sum. Wrong input:
    # tile 1 and tile 2 swapped in the expected order.
    sizes = km.Sizes(3)
    cluster = km.Cluster(3)
    for tile in range(km.TILES):
        for address in range(6):
            cluster.tiles[tile].sums[0][address] = 100 * tile + address
    cluster.descriptor(km.write(0, 0, 2))
    beats = cluster.egress
    assert (beats[0][1] >> 64) & 0xFFFF == 1 and beats[0][1] & ((1 << 64) - 1) == km.write(0, 0, 2)
    order = [0, 2, 1, 3, 4, 5, 6, 7] if fault else list(range(8))
    for index, tile in enumerate(order):
        beat = beats[1 + index][1]
        drains = [(beat >> (64 * slot)) & ((1 << 64) - 1) for slot in range(4)]
        # VN 0 lies in bank 0, VN 1 in bank 1, which is empty here
        assert drains[0] == (100 * tile) | ((100 * tile + 1) << 32), (tile, hex(drains[0]))
        assert drains[1] == 100 * tile + 2
        assert drains[2] == 0 and drains[3] == 0
    assert beats[-1][0] and sizes.drain_beats_per_vn == 2


def check_illegal_codes(fault):
    # Each illegal kind alone in a fresh cluster gives its status code.
    # Wrong input: a legal stream listed as an illegal VN size.
    rows = 4
    legal_size = rows if fault else rows + 1
    cases = [
        ([(True, (0x05 << 248) | 1)], km.ERR_TYPE),
        ([(False, (0x01 << 248) | 5), (True, 0)], km.ERR_LENGTH),
        (km.config_packet([km.OP_ACT << 61]), km.ERR_OPCODE),
        (km.config_packet([km.OP_LOAD << 61]), km.ERR_OPCODE),
        (km.config_packet([km.stream(1, 0, 1, 1, legal_size, 0, 0)]), km.ERR_FIELD),
        (km.config_packet([(km.OP_SET_I << 61) | (6 << 58)]), km.ERR_FIELD),
        (km.config_packet([km.write(0, 120, 9)]), km.ERR_FIELD),
        (km.config_packet([km.set_o(0, 4, 33, 1, 0)]), km.ERR_CAPACITY),
        (km.config_packet([km.set_w(0, 4, 65, 1)]), km.ERR_CAPACITY),
        (km.load_packet(0, 1, 0, 0, [0] * 8), km.ERR_LOAD),
        (km.load_packet(1, 1, 0, 250, [0] * 7), km.ERR_LOAD),
    ]
    for beats, code in cases:
        cluster = km.Cluster(rows)
        cluster.run(beats)
        assert cluster.status_code == code, (code, cluster.status_code)
        assert cluster.status_error == 1


def check_refused_load(fault):
    # A load into the streaming bank being read is refused with code 7, and
    # the stream after it still reads the old data. Wrong input: the load
    # goes to the other bank.
    rows = 4
    sizes = km.Sizes(rows)
    rng = random.Random(4)
    program = km.Program(sizes)
    expected = small_layer(sizes, rng, program, 0, 8)
    bank = 1 if fault else 0
    program.load(0xFF, km.TARGET_STREAM, bank, 0, [0x01010101] * 8)
    program.desc(km.stream(1, 0, 4, 2, rows, 0, 0), km.write(0, 0, 8))
    cluster = km.Cluster(rows)
    results = decode_results(sizes, cluster.run(program.beats()))
    assert cluster.status_code == km.ERR_REFUSED, cluster.status_code
    for p in range(8):
        assert results[0][1][3][p] == [2 * expected[(p, q)] for q in range(rows)], p


CHECKS = [check_streaming_table, check_figure6_layout, check_mapping_collision, check_multirow_step,
          check_workload_matmul, check_output_clear, check_bank_sequences, check_descriptor_fields,
          check_result_packet, check_illegal_codes, check_refused_load]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check(FAULT)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")
        else:
            passed += 1
            print(f"pass {check.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
