import argparse
import os

import numpy as np

# CLUSTER GEOMETRY
LANES = 8
ROWS = 16
COLS = 32
CHUNK_K = 64
BLOCKS = CHUNK_K // 8
KC_DEFAULT = 4
DPGS = 4
BANKS = 8
BANK_WORDS = 64

# HEADER FIELDS
SYNC = 0xA55A
HDR_ACT = 0
HDR_WGT = 1
HDR_CFG = 2
GROUP_BEATS = 9

# SPINE KINDS
KIND_ACT = 0
KIND_WVAL = 1
KIND_WMAP = 2
KIND_CFG = 3

MASK32 = (1 << 32) - 1


# HEADERS
def header(kind, lanes, count, kc_minus_1=0):
    return kind | (lanes << 8) | (count << 16) | (kc_minus_1 << 32) | (SYNC << 240)


def parse_header(beat):
    kind = beat & 3
    lanes = (beat >> 8) & 0xFF
    count = (beat >> 16) & 0xFFFF
    kc_minus_1 = (beat >> 32) & 3
    good = (beat >> 240) == SYNC and kind != 3 and lanes != 0
    if kind == HDR_CFG:
        good = good and count == 0
    else:
        good = good and count >= 1
    return good, kind, lanes, count, kc_minus_1


def lane_list(mask):
    return [lane for lane in range(LANES) if mask >> lane & 1]


# BLOCK ENCODING
def encode_block(values):
    bitmap = 0
    slot = 0
    packed = 0
    for element, value in enumerate(values):
        byte = int(value) & 0xFF
        if byte:
            bitmap |= 1 << element
            slot |= byte << (8 * packed)
            packed += 1
    return bitmap, slot


def expand_block(bitmap, slot):
    values = []
    packed = 0
    for element in range(8):
        if bitmap >> element & 1:
            byte = slot >> (8 * packed) & 0xFF
            values.append(byte - 256 if byte > 127 else byte)
            packed += 1
        else:
            values.append(0)
    return values


def encode_line(values):
    # One 256-bit beat of 32 values becomes four slots and a 32-bit bitmap word.
    data = 0
    bitmaps = 0
    for s in range(4):
        bitmap, slot = encode_block(values[8 * s:8 * s + 8])
        data |= slot << (64 * s)
        bitmaps |= bitmap << (8 * s)
    return data, bitmaps


def beat_bytes(values):
    beat = 0
    for j, value in enumerate(values):
        beat |= (int(value) & 0xFF) << (8 * j)
    return beat


def beat_values(beat):
    values = []
    for j in range(32):
        byte = beat >> (8 * j) & 0xFF
        values.append(byte - 256 if byte > 127 else byte)
    return values


# PACKETS
def act_packet(rows_by_lane, chunk):
    # rows_by_lane: lane -> ROWS x K int8 array. Beat i goes to the i-th named lane.
    lanes = sorted(rows_by_lane)
    shares = []
    for lane in lanes:
        rows = rows_by_lane[lane]
        share = []
        for row in range(ROWS):
            for half in range(2):
                start = chunk * CHUNK_K + 32 * half
                share.append(beat_bytes(rows[row, start:start + 32]))
        shares.append(share)
    mask = sum(1 << lane for lane in lanes)
    beats = [header(HDR_ACT, mask, 32 * len(lanes))]
    for index in range(32):
        for share in shares:
            beats.append(share[index])
    return beats


def wgt_packet(columns, chunk, mask):
    # columns: COLS x K int8 array, compressed here into block slots.
    value_beats = []
    bitmaps = []
    for col in range(COLS):
        for half in range(2):
            start = chunk * CHUNK_K + 32 * half
            data, bitmap_word = encode_line(list(columns[col, start:start + 32]))
            value_beats.append(data)
            bitmaps.append(bitmap_word)
    beats = [header(HDR_WGT, mask, len(value_beats) // 8)]
    for group in range(len(value_beats) // 8):
        map_beat = 0
        for j in range(8):
            map_beat |= bitmaps[8 * group + j] << (32 * j)
        beats.append(map_beat)
        beats.extend(value_beats[8 * group:8 * group + 8])
    return beats


def cfg_packet(mask, kc):
    return [header(HDR_CFG, mask, 0, kc - 1)]


def tile_stream(acts, weights, kc, send_cfg=True):
    # acts: lane -> ROWS x (64 * kc), weights: COLS x (64 * kc)
    mask = sum(1 << lane for lane in acts)
    beats = cfg_packet(mask, kc) if send_cfg else []
    for chunk in range(kc):
        beats += act_packet(acts, chunk)
        beats += wgt_packet(weights, chunk, mask)
    return beats


# DECODER
class Decoder:
    def __init__(self):
        self.error = False
        self.spine = {lane: [] for lane in range(LANES)}

    def run(self, beats):
        index = 0
        while index < len(beats):
            good, kind, mask, count, kc_minus_1 = parse_header(beats[index])
            index += 1
            if not good:
                self.error = True
                continue
            lanes = lane_list(mask)
            if kind == HDR_CFG:
                for lane in lanes:
                    self.spine[lane].append((KIND_CFG, True, kc_minus_1))
            elif kind == HDR_ACT:
                payload = beats[index:index + count]
                index += count
                for i, beat in enumerate(payload):
                    lane = lanes[i % len(lanes)]
                    last = i + len(lanes) >= len(payload)
                    self.spine[lane].append((KIND_ACT, last, beat))
            else:
                payload = beats[index:index + GROUP_BEATS * count]
                index += GROUP_BEATS * count
                for i, beat in enumerate(payload):
                    kind_on_spine = KIND_WMAP if i % GROUP_BEATS == 0 else KIND_WVAL
                    last = i == len(payload) - 1
                    for lane in lanes:
                        self.spine[lane].append((kind_on_spine, last, beat))
        return self.spine


# BANK MAP
def bank_map(tile, row, col):
    half = col & 1
    bank = ((row & 3) << 1) | (((col >> 1) & 1) ^ ((row >> 2) & 1))
    word = (tile << 5) | (((row >> 2) & 3) << 3) | ((col >> 2) & 7)
    return bank, word, half


def check_bijection(mapping=bank_map):
    seen = set()
    for tile in range(2):
        for row in range(ROWS):
            for col in range(COLS):
                place = mapping(tile, row, col)
                bank, word, half = place
                if not (0 <= bank < BANKS and 0 <= word < BANK_WORDS and half in (0, 1)):
                    return False
                seen.add(place)
    return len(seen) == 2 * ROWS * COLS


def dpg_banks(d, mapping=bank_map):
    # DPG d carries the rows with row[1:0] = d in both passes.
    return {mapping(tile, row, col)[0]
            for tile in range(2) for row in range(d, ROWS, 4) for col in range(COLS)}


def check_no_conflict(mapping=bank_map):
    used = set()
    for d in range(DPGS):
        banks = dpg_banks(d, mapping)
        if banks & used:
            return False
        used |= banks
    return True


def check_row_pairs(mapping=bank_map):
    # The two rows of a DPG in one pass must use different banks for the same column.
    for d in range(DPGS):
        for pass_index in range(2):
            row_a = d + 8 * pass_index
            for col in range(COLS):
                if mapping(0, row_a, col)[0] == mapping(0, row_a + 4, col)[0]:
                    return False
    return True


def drain_order(tile):
    order = []
    for row in range(ROWS):
        for col in range(0, COLS, 2):
            bank, word, _ = bank_map(tile, row, col)
            order.append((row, col, bank, word))
    return order


# LANE
class Lane:
    def __init__(self, mapping=bank_map):
        self.mapping = mapping
        self.lines = [(0, 0)] * 256
        self.banks = [[[0, 0] for _ in range(BANK_WORDS)] for _ in range(BANKS)]
        self.valid = [[[False, False] for _ in range(BANK_WORDS)] for _ in range(BANKS)]
        self.kc = KC_DEFAULT
        self.pending = []
        self.chunks_started = 0
        self.chunks_done = 0
        self.tile_bit = 0
        self.tile_chunk = 0
        self.act_line = 0
        self.wgt_line = 0
        self.act_closed = False
        self.wgt_closed = False
        self.map_word = 0
        self.map_index = 0
        self.words = []

    def _base(self):
        return 96 * (self.chunks_done % 2)

    def _start_beat(self):
        if self.act_line == 0 and self.wgt_line == 0 and not self.map_index:
            self.chunks_started += 1

    def beat(self, kind, last, data):
        if kind == KIND_CFG:
            self.pending.append(((data & 3) + 1, self.chunks_started))
            return
        self._start_beat()
        if kind == KIND_ACT:
            self.lines[self._base() + self.act_line] = encode_line(beat_values(data))
            self.act_line += 1
            self.act_closed = last
        elif kind == KIND_WMAP:
            self.map_word = data
            self.map_index = 1
        else:
            bitmap = self.map_word >> (32 * ((self.map_index - 1) % 8)) & MASK32
            self.lines[self._base() + 32 + self.wgt_line] = (data, bitmap)
            self.wgt_line += 1
            self.map_index += 1
            self.wgt_closed = last
        if self.act_closed and self.wgt_closed:
            self._compute()

    def _operands(self, first_line, count):
        values = np.zeros((count // 2, CHUNK_K), dtype=np.int64)
        bitmaps = np.zeros((count // 2, CHUNK_K), dtype=bool)
        for index in range(count):
            data, bitmap_word = self.lines[first_line + index]
            for s in range(4):
                bitmap = bitmap_word >> (8 * s) & 0xFF
                block = expand_block(bitmap, data >> (64 * s) & ((1 << 64) - 1))
                start = 32 * (index % 2) + 8 * s
                values[index // 2, start:start + 8] = block
                bitmaps[index // 2, start:start + 8] = [bool(bitmap >> e & 1) for e in range(8)]
        return values, bitmaps

    def _compute(self):
        # Of the configurations bound at or before a tile start, the last one wins.
        if self.tile_chunk == 0:
            due = [kc for kc, chunk in self.pending if chunk <= self.chunks_done]
            if due:
                self.kc = due[-1]
            self.pending = [(kc, chunk) for kc, chunk in self.pending if chunk > self.chunks_done]
        base = self._base()
        act, act_map = self._operands(base, 32)
        wgt, wgt_map = self._operands(base + 32, 64)

        # Match by ANDing the bitmaps, then multiply only the matched positions
        matched = act_map[:, None, :] & wgt_map[None, :, :]
        sums = (act[:, None, :] * wgt[None, :, :] * matched).sum(axis=2)
        counts = matched.sum(axis=2)
        for row in range(ROWS):
            for col in range(COLS):
                if counts[row, col] == 0:
                    continue
                bank, word, half = self.mapping(self.tile_bit, row, col)
                old = self.banks[bank][word][half] if self.valid[bank][word][half] else 0
                self.banks[bank][word][half] = (old + int(sums[row, col])) & MASK32
                self.valid[bank][word][half] = True

        self.chunks_done += 1
        self.act_line = self.wgt_line = self.map_index = 0
        self.act_closed = self.wgt_closed = False
        self.tile_chunk += 1
        if self.tile_chunk == self.kc:
            self._drain()
            self.tile_chunk = 0
            self.tile_bit ^= 1

    def _drain(self):
        for row in range(ROWS):
            for col in range(0, COLS, 2):
                bank, word, _ = self.mapping(self.tile_bit, row, col)
                halves = []
                for half in range(2):
                    halves.append(self.banks[bank][word][half] if self.valid[bank][word][half] else 0)
                    self.valid[bank][word][half] = False
                self.words.append(halves[0] | (halves[1] << 32))


# RESULT BEATS
def result_beats(words):
    beats = []
    for j in range(len(words) // 4):
        data = 0
        for i in range(4):
            data |= words[4 * j + i] << (64 * i)
        beats.append((data, j % 64 == 63))
    return beats


def run_stream(beats, mapping=bank_map):
    decoder = Decoder()
    spine = decoder.run(beats)
    results = {}
    for lane, lane_beats in spine.items():
        model = Lane(mapping)
        for kind, last, data in lane_beats:
            model.beat(kind, last, data)
        if model.words:
            results[lane] = result_beats(model.words)
    return results, decoder.error


def reference_beats(acts, weights):
    # Direct C[m][n] = sum_k a[m][k] w[n][k] mod 2^32, packed as the result stream.
    beats = []
    product = (acts.astype(np.int64) @ weights.astype(np.int64).T) & MASK32
    for j in range(64):
        row = j // 4
        data = 0
        for i in range(8):
            data |= int(product[row, 8 * (j % 4) + i]) << (32 * i)
        beats.append((data, j == 63))
    return beats


def random_matrix(rng, rows, k, zeros):
    values = rng.integers(-128, 128, size=(rows, k), dtype=np.int64)
    values[rng.random((rows, k)) < zeros] = 0
    return values


# STIMULUS FILES
def emit(directory, seed, tiles, zeros):
    rng = np.random.default_rng(seed)
    beats = []
    expected = {lane: [] for lane in range(LANES)}
    kc_now = KC_DEFAULT
    for _ in range(tiles):
        kc = int(rng.integers(1, KC_DEFAULT + 1))
        acts = {lane: random_matrix(rng, ROWS, CHUNK_K * kc, zeros) for lane in range(LANES)}
        weights = random_matrix(rng, COLS, CHUNK_K * kc, zeros)
        beats += tile_stream(acts, weights, kc, send_cfg=kc != kc_now)
        kc_now = kc
        for lane in range(LANES):
            expected[lane] += reference_beats(acts[lane], weights)

    results, error = run_stream(beats)
    if error or any(results[lane] != expected[lane] for lane in range(LANES)):
        raise SystemExit("model and direct product disagree")

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "operands.hex"), "w") as out:
        for beat in beats:
            out.write(f"{beat:064x}\n")
    with open(os.path.join(directory, "results.hex"), "w") as out:
        for lane in range(LANES):
            for data, last in results[lane]:
                out.write(f"{lane} {int(last)} {data:064x}\n")
    return len(beats), sum(len(r) for r in results.values())


def main():
    parser = argparse.ArgumentParser(description="Functional model of the Turaco-STC cluster")
    parser.add_argument("--check", action="store_true", help="check the bank map")
    parser.add_argument("--emit", metavar="DIR", help="write operands.hex and results.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=2)
    parser.add_argument("--zeros", type=float, default=0.5, help="zero fraction of both operands")
    args = parser.parse_args()

    if args.check:
        results = [("bijection", check_bijection()), ("no conflict", check_no_conflict()),
                   ("row pairs", check_row_pairs())]
        for name, good in results:
            print(f"{name}: {'pass' if good else 'FAIL'}")
        if not all(good for _, good in results):
            raise SystemExit(1)
    if args.emit:
        operands, results = emit(args.emit, args.seed, args.tiles, args.zeros)
        print(f"{operands} operand beats and {results} result beats written to {args.emit}")
    if not args.check and not args.emit:
        parser.print_help()


if __name__ == "__main__":
    main()
