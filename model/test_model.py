import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import stc_cycle
import stc_model as m


# BANK MAP
def test_bank_map_bijection():
    assert m.check_bijection()


def test_dpgs_never_share_a_bank():
    assert m.check_no_conflict()
    assert m.check_row_pairs()
    assert [sorted(m.dpg_banks(d)) for d in range(4)] == [[0, 1], [2, 3], [4, 5], [6, 7]]


def test_random_cycles_have_four_banks():
    rng = np.random.default_rng(7)
    for _ in range(2000):
        banks = set()
        for d in range(4):
            row = d + 4 * int(rng.integers(0, 4))
            banks.add(m.bank_map(int(rng.integers(0, 2)), row, int(rng.integers(0, 32)))[0])
        assert len(banks) == 4


def test_checks_reject_bad_maps():
    def no_xor(tile, row, col):
        return ((row >> 1) & 7), (tile << 5) | ((row & 1) << 4) | (col >> 1 & 15), col & 1

    def collapsed(tile, row, col):
        bank, word, half = m.bank_map(tile, row, col)
        return bank, word & 31, half

    assert not m.check_no_conflict(no_xor)
    assert not m.check_bijection(collapsed)


def test_drain_order_is_row_major():
    order = m.drain_order(1)
    assert len(order) == 256
    assert len({(bank, word) for _, _, bank, word in order}) == 256
    assert [(row, col) for row, col, _, _ in order[:3]] == [(0, 0), (0, 2), (0, 4)]
    assert all(word >> 5 == 1 for _, _, _, word in order)


# ENCODER
def test_encoder_hand_cases():
    assert m.encode_block([0, 5, 0, 0, -1, 0, 0, 7]) == (0b10010010, 0x07FF05)
    assert m.encode_block([0] * 8) == (0, 0)
    assert m.encode_block([1] * 8) == (0xFF, 0x0101010101010101)
    assert m.expand_block(0b10010010, 0x07FF05) == [0, 5, 0, 0, -1, 0, 0, 7]


def test_encoder_round_trip():
    rng = np.random.default_rng(3)
    for _ in range(500):
        values = [int(v) for v in rng.integers(-128, 128, 8)]
        for e in rng.choice(8, int(rng.integers(0, 9)), replace=False):
            values[e] = 0
        bitmap, slot = m.encode_block(values)
        assert bin(bitmap).count("1") == sum(v != 0 for v in values)
        assert slot >> (8 * bin(bitmap).count("1")) == 0
        assert m.expand_block(bitmap, slot) == values


# PACKETS AND DECODER
def test_act_rotation_over_named_lanes():
    acts = {lane: np.full((16, 64), lane + 1, dtype=np.int64) for lane in (1, 3, 6)}
    beats = m.act_packet(acts, 0)
    good, kind, mask, count, _ = m.parse_header(beats[0])
    assert good and kind == m.HDR_ACT and mask == 0b01001010 and count == 96
    spine = m.Decoder().run(beats)
    for lane in (1, 3, 6):
        assert len(spine[lane]) == 32
        assert all(data & 0xFF == lane + 1 for _, _, data in spine[lane])
        assert [last for _, last, _ in spine[lane]] == [False] * 31 + [True]
    assert not spine[0] and not spine[7]


def test_weight_groups():
    weights = np.zeros((32, 64), dtype=np.int64)
    weights[0, 9] = 3                       # column 0, block 1, element 1
    beats = m.wgt_packet(weights, 0, 1)
    assert len(beats) == 1 + 8 * 9
    assert beats[1] == 0x02 << 8            # bitmap of value beat 0, slot 1
    assert beats[2] == 3 << 64
    spine = m.Decoder().run(beats)[0]
    assert [kind for kind, _, _ in spine[:10]] == [m.KIND_WMAP] + [m.KIND_WVAL] * 8 + [m.KIND_WMAP]
    assert spine[-1][1] and not any(last for _, last, _ in spine[:-1])


def test_malformed_headers_are_dropped():
    bad = [m.header(0, 1, 1) ^ (1 << 240), m.header(3, 1, 1), m.header(0, 0, 1),
           m.header(m.HDR_CFG, 1, 1), m.header(m.HDR_WGT, 1, 0)]
    for beat in bad:
        decoder = m.Decoder()
        spine = decoder.run([beat] + m.cfg_packet(1, 2))
        assert decoder.error
        assert spine[0] == [(m.KIND_CFG, True, 1)]
    decoder = m.Decoder()
    decoder.run(m.cfg_packet(0xFF, 4))
    assert not decoder.error


# FUNCTIONAL RESULTS
def test_hand_case_single_chunk():
    acts = np.zeros((16, 64), dtype=np.int64)
    weights = np.zeros((32, 64), dtype=np.int64)
    acts[0, 0:8] = 1
    acts[5, 63] = -128
    weights[0, 4:12] = 2
    weights[31, 63] = -128
    weights[30, 63] = 127
    results, error = m.run_stream(m.tile_stream({0: acts}, weights, 1))
    assert not error and list(results) == [0]
    beats = results[0]
    assert len(beats) == 64 and beats[63][1] and not beats[62][1]
    word = lambda j, i: beats[j][0] >> (32 * i) & m.MASK32
    assert word(0, 0) == 8                  # four matched positions times 2
    assert word(5 * 4 + 3, 7) == 16384      # (-128) x (-128), row 5 column 31
    assert word(5 * 4 + 3, 6) == (-128 * 127) & m.MASK32
    assert sum(word(j, i) for j in range(64) for i in range(8)) == 8 + 16384 + ((-128 * 127) & m.MASK32)


def test_zero_outputs_never_return_old_values():
    rng = np.random.default_rng(11)
    full = {0: m.random_matrix(rng, 16, 64, 0.0)}
    weights = m.random_matrix(rng, 32, 64, 0.0)
    empty = {0: np.zeros((16, 64), dtype=np.int64)}
    stream = m.tile_stream(full, weights, 1)
    stream += m.tile_stream(full, weights, 1, send_cfg=False)
    stream += m.tile_stream(empty, weights, 1, send_cfg=False)
    results, _ = m.run_stream(stream)
    assert len(results[0]) == 3 * 64
    assert results[0][:64] == results[0][64:128]
    assert all(data == 0 for data, _ in results[0][128:])


def test_random_streams_match_direct_product():
    rng = np.random.default_rng(5)
    stream = []
    expected = {}
    kc_now = m.KC_DEFAULT
    for lanes, kc, zeros in (((0, 1, 2, 3, 4, 5, 6, 7), 4, 0.5), ((2, 5), 1, 0.75), ((0, 7), 2, 0.0)):
        acts = {lane: m.random_matrix(rng, 16, 64 * kc, zeros) for lane in lanes}
        weights = m.random_matrix(rng, 32, 64 * kc, zeros)
        stream += m.tile_stream(acts, weights, kc, send_cfg=kc != kc_now)
        kc_now = kc
        for lane in lanes:
            expected.setdefault(lane, []).extend(m.reference_beats(acts[lane], weights))
    results, error = m.run_stream(stream)
    assert not error
    assert results == expected


def test_configuration_waits_for_tile_start():
    rng = np.random.default_rng(9)
    acts = {0: m.random_matrix(rng, 16, 128, 0.5)}
    weights = m.random_matrix(rng, 32, 128, 0.5)
    # K = 128 from a header sent between the two chunks of one tile must wait for the next tile.
    first = m.cfg_packet(1, 2)
    first += m.act_packet(acts, 0) + m.wgt_packet(weights, 0, 1)
    first += m.cfg_packet(1, 1)
    first += m.act_packet(acts, 1) + m.wgt_packet(weights, 1, 1)
    first += m.tile_stream(acts, weights, 1, send_cfg=False)
    results, _ = m.run_stream(first)
    assert results[0][:64] == m.reference_beats(acts[0], weights)
    assert results[0][64:] == m.reference_beats(acts[0][:, :64], weights[:, :64])



def test_configuration_inside_tile_then_before_next_tile():
    rng = np.random.default_rng(11)
    acts = {0: m.random_matrix(rng, 16, 256, 0.5)}
    weights = m.random_matrix(rng, 32, 256, 0.5)
    # K = 128 tile, K = 64 between its chunks, K = 256 after it: the tile keeps 128 and the next runs at 256.
    stream = m.cfg_packet(1, 2)
    stream += m.act_packet(acts, 0) + m.wgt_packet(weights, 0, 1)
    stream += m.cfg_packet(1, 1)
    stream += m.act_packet(acts, 1) + m.wgt_packet(weights, 1, 1)
    stream += m.cfg_packet(1, 4)
    stream += m.tile_stream(acts, weights, 4, send_cfg=False)
    results, _ = m.run_stream(stream)
    assert len(results[0]) == 128
    assert results[0][:64] == m.reference_beats(acts[0][:, :128], weights[:, :128])
    assert results[0][64:] == m.reference_beats(acts[0], weights)


def test_configuration_inside_first_chunk_of_its_tile():
    rng = np.random.default_rng(13)
    acts = {0: m.random_matrix(rng, 16, 128, 0.5)}
    weights = m.random_matrix(rng, 32, 128, 0.5)
    # K = 64 is due at the next tile. K = 128 arrives inside that tile's first chunk, so it waits one tile.
    stream = m.cfg_packet(1, 1)
    stream += m.act_packet(acts, 0) + m.cfg_packet(1, 2) + m.wgt_packet(weights, 0, 1)
    stream += m.tile_stream(acts, weights, 2, send_cfg=False)
    results, _ = m.run_stream(stream)
    assert len(results[0]) == 128
    assert results[0][:64] == m.reference_beats(acts[0][:, :64], weights[:, :64])
    assert results[0][64:] == m.reference_beats(acts[0], weights)

# CYCLE MODEL
def test_dense_tile_reaches_the_bound():
    result = stc_cycle.simulate(16, 8, "dense", 3, 0)
    assert result["tile_cycles"] == 8192
    assert result["use"] == 1.0


def test_random_tile_within_slot_bound():
    result = stc_cycle.simulate(16, 8, "random", 3, 1)
    assert 0.9 < result["use"] <= 1.0
    assert abs(result["use"] + sum(result["loss"].values()) - 1.0) < 0.01
    assert result["drain"] >= 256


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
