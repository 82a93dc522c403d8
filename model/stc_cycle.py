import argparse
import multiprocessing
import sys
import time

import numpy as np

from stc_model import bank_map

# LANE GEOMETRY
ROWS = 16
COLS = 32
BLOCKS = 8                      # 8-value blocks per chunk
CHUNKS_PER_TILE = 4             # K = 256
OUTPUTS_PER_PASS = 64           # two rows per DPG, 32 columns
DPGS = 4
WINDOW = 4                      # block pairs in the match window

# PIPELINE AND INTERFACE LATENCIES
READ_TO_MULT = 6                # RAM address register to multiplier operands
BEAT_LATENCY = 5                # decoder register, three spine stages, lane pin register
CREDIT_LATENCY = 5              # credit register, three spine stages, top counter
SPN_BUF = 4
PS_TO_READ = 2                  # partial sum issue to bank read (stage R)
TILE_DONE_LATENCY = 6           # last pair issued to ps_last leaving stage W
DRN_CREDITS = 8
DRN_LATENCY = 3                 # drain read to word in the top FIFO
DRN_CREDIT_LATENCY = 3
LANES = 8

# STREAM COUNTS
ACT_BEATS = 32                  # per lane and chunk
WGT_GROUPS = 8
ACT_LINES = 32
WGT_LINES = 64
READS_PER_CHUNK = 2 * (DPGS * 4) + 2 * COLS * 2

LOSS_KINDS = ("underfill", "queue", "read", "fill", "drain")


def popcount8(values):
    table = np.array([bin(i).count("1") for i in range(256)], dtype=np.int16)
    return table[values]


def random_chunks(rng, chunks):
    # Independent zeros per element, so rows differ in density (DPG drift case).
    act_bits = rng.random((chunks, ROWS, BLOCKS, 8)) < 0.5
    wgt_bits = rng.random((chunks, COLS, BLOCKS, 8)) < 0.5
    weights = 1 << np.arange(8)
    act = (act_bits * weights).sum(axis=3).astype(np.uint8)
    wgt = (wgt_bits * weights).sum(axis=3).astype(np.uint8)
    return act, wgt


def dense_chunks(chunks):
    act = np.full((chunks, ROWS, BLOCKS), 0xFF, dtype=np.uint8)
    wgt = np.full((chunks, COLS, BLOCKS), 0xFF, dtype=np.uint8)
    return act, wgt


def dpg_streams(act, wgt):
    # counts[d][((q * 64) + j) * 8 + blk], q = 2 * chunk + pass, j = 2 * n + row select
    chunks = act.shape[0]
    counts = np.zeros((DPGS, chunks * 2, OUTPUTS_PER_PASS, BLOCKS), dtype=np.int16)
    for d in range(DPGS):
        for pass_index in range(2):
            row_a = d + 8 * pass_index
            row_b = row_a + 4
            for select, row in ((0, row_a), (1, row_b)):
                matched = act[:, row, None, :] & wgt
                counts[d, pass_index::2, select::2, :] = popcount8(matched)
    return counts.reshape(DPGS, -1)


class Lane:
    def __init__(self, act, wgt, pairs, colq, tiles):
        self.pairs = pairs
        self.mults = pairs // 4
        self.colq = colq
        self.chunks = tiles * CHUNKS_PER_TILE
        self.tiles = tiles
        self.passes = self.chunks * 2
        self.columns = self.passes * COLS

        counts = dpg_streams(act[:self.chunks], wgt[:self.chunks])
        self.counts = [list(map(int, c)) for c in counts]
        self.prefix = []
        for c in counts:
            prefix = np.zeros(len(c) + 1, dtype=np.int64)
            np.cumsum(c, out=prefix[1:])
            self.prefix.append(list(map(int, prefix)))
        self.total_blocks = len(self.counts[0])
        self.tile_blocks = CHUNKS_PER_TILE * 2 * OUTPUTS_PER_PASS * BLOCKS

        never = 1 << 60
        self.never = never

        # source and lane input buffer
        self.port_slots = self._port_slots()
        self.port_index = 0
        self.port_hold = 0
        self.credits = SPN_BUF
        self.credit_returns = []
        self.arrivals = []
        self.fifo = []

        # loader and chunk buffers
        self.fill_chunk = 0
        self.fill_writes = 0
        self.fill_first = [never] * self.chunks
        self.fill_done = [never] * self.chunks
        self.buf_free = [0, 0]
        self.loader_lost = False
        self.writes = 0

        # compute reads
        self.chunk_reads = [0] * self.chunks
        self.row_next = [[0, 0] for _ in range(DPGS)]     # q, line within the q
        self.row_ready = [[[never] * 4 for _ in range(self.passes)] for _ in range(DPGS)]
        self.col_next = [0, 0]                            # stream index, half
        self.col_ready = [[never, never] for _ in range(self.columns)]
        self.col_oldest = 0
        self.col_admit = [0] * colq + [never] * (self.columns - colq)
        self.reads = 0

        # DPG state
        self.block = [0] * DPGS                       # block pair holding the next match
        self.used = [0] * DPGS
        self.carry = [None] * DPGS
        self.issued = [0] * DPGS
        self.loss = {kind: 0 for kind in LOSS_KINDS}
        self.tile_end = [never] * tiles

        # accumulate and drain
        self.bank_busy = {}
        self.history = [[None, None, None] for _ in range(DPGS)]
        self.drain_tile = 0
        self.drain_word = 0
        self.drain_end = [never] * tiles
        self.drn_credits = DRN_CREDITS
        self.drn_returns = []
        self.top_fifo = 0
        self.top_arrivals = []

    # SOURCE
    def _port_slots(self):
        # One entry per port cycle: None for a beat to another lane or a header,
        # otherwise the kind of a beat to this lane (lane 0 of eight).
        slots = []
        for _ in range(self.chunks):
            slots.append(None)
            for beat in range(ACT_BEATS * LANES):
                slots.append("act" if beat % LANES == 0 else None)
            slots.append(None)
            for group in range(WGT_GROUPS):
                for beat in range(9):
                    slots.append("wmap" if beat == 0 else "wval")
        return slots

    def _source(self, now):
        while self.credit_returns and self.credit_returns[0] <= now:
            self.credit_returns.pop(0)
            self.credits += 1
        while self.arrivals and self.arrivals[0][0] <= now:
            self.fifo.append(self.arrivals.pop(0)[1])

        if self.port_index >= len(self.port_slots) or now < self.port_hold:
            return
        kind = self.port_slots[self.port_index]
        if kind is None:
            self.port_index += 1
            return
        if self.credits == 0:
            return
        self.credits -= 1
        self.arrivals.append((now + BEAT_LATENCY, kind))
        self.port_index += 1
        if kind != "act":
            self.port_hold = now + 2

    # LOADER
    def _loader_request(self, now):
        if not self.fifo or self.fill_chunk >= self.chunks:
            return False
        if self.buf_free[self.fill_chunk % 2] > now:
            return False
        if self.fifo[0] == "wmap":
            self.fifo.pop(0)
            self.credit_returns.append(now + CREDIT_LATENCY)
            return False
        return True

    def _loader_write(self, now):
        self.fifo.pop(0)
        self.credit_returns.append(now + CREDIT_LATENCY)
        self.writes += 1
        chunk = self.fill_chunk
        if self.fill_writes == 0:
            self.fill_first[chunk] = now
        self.fill_writes += 1
        if self.fill_writes == ACT_LINES + WGT_LINES:
            self.fill_done[chunk] = now + 1
            self.buf_free[chunk % 2] = self.never
            self.fill_chunk += 1
            self.fill_writes = 0

    # COMPUTE READS
    def _read_candidate(self, now):
        current_q = [min(self.block[d] // (OUTPUTS_PER_PASS * BLOCKS), self.passes - 1) for d in range(DPGS)]

        urgent = None
        prefetch = None
        for d in range(DPGS):
            q, line = self.row_next[d]
            if q >= self.passes or q > current_q[d] + 1:
                continue
            if self.fill_done[q // 2] > now:
                continue
            if q <= current_q[d] and urgent is None:
                urgent = ("row", d)
            elif prefetch is None:
                prefetch = ("row", d)
        if urgent:
            return urgent

        column, half = self.col_next
        if column < self.columns and column < self.col_oldest + self.colq:
            if self.fill_done[column // (2 * COLS)] <= now:
                return ("col", None)
        return prefetch

    def _read_grant(self, now, candidate):
        self.reads += 1
        ready = now + READ_TO_MULT
        kind, d = candidate
        if kind == "row":
            q, line = self.row_next[d]
            self.row_ready[d][q][line] = ready
            chunk = q // 2
            self.row_next[d] = [q + 1, 0] if line == 3 else [q, line + 1]
        else:
            column, half = self.col_next
            self.col_ready[column][half] = ready
            chunk = column // (2 * COLS)
            self.col_next = [column + 1, 0] if half == 1 else [column, 1]
        self.chunk_reads[chunk] += 1
        if self.chunk_reads[chunk] == READS_PER_CHUNK and chunk + 2 < self.chunks:
            self.buf_free[chunk % 2] = now + 1

    def _port(self, now):
        write = self._loader_request(now)
        read = self._read_candidate(now)
        if write and read:
            if self.loader_lost:
                self._loader_write(now)
                self.loader_lost = False
            else:
                self._read_grant(now, read)
                self.loader_lost = True
        elif write:
            self._loader_write(now)
            self.loader_lost = False
        elif read:
            self._read_grant(now, read)
            self.loader_lost = False

    # MATCH AND DPG ISSUE
    def _blocked(self, d, block, now):
        # Why this block pair cannot enter the window of DPG d yet, or None
        per_pass = OUTPUTS_PER_PASS * BLOCKS
        q = block // per_pass
        rest = block % per_pass
        j = rest // BLOCKS
        half = (rest % BLOCKS) // 4
        tile = block // self.tile_blocks
        if tile >= 2 and self.drain_end[tile - 2] > now:
            return "drain"
        filled = self.fill_done[q // 2]
        if filled > now:
            return "fill"
        if self.row_ready[d][q][(j % 2) * 2 + half] > now:
            return "fill" if now < filled + READ_TO_MULT + 4 else "read"
        column = q * COLS + j // 2
        if column >= self.col_oldest + self.colq:
            return "queue"
        if self.col_ready[column][half] > now:
            # A column that entered the queue too recently to be read yet waits on
            # the queue, not on the port. One cycle is allowed for a loader write.
            earliest = max(self.col_admit[column], filled) + READ_TO_MULT + 1 + half
            if now < earliest:
                return "fill" if filled >= self.col_admit[column] else "queue"
            return "read"
        return None

    def _issue(self, d, now, measuring):
        block = self.block[d]
        if block >= self.total_blocks:
            return None
        counts = self.counts[d]
        limit = min(block + WINDOW, self.total_blocks)
        reason = None
        end = block
        while end < limit:
            reason = self._blocked(d, end, now)
            if reason:
                break
            end += 1
        prefix = self.prefix[d]
        available = prefix[end] - prefix[block] - self.used[d]
        take = min(self.mults, available)

        if measuring and take < self.mults:
            self.loss[reason or "underfill"] += self.mults - take
        self.issued[d] += take

        # consume matches, track the output of each issued pair
        start_output = block // BLOCKS
        current_taken = 0
        next_taken = 0
        remaining = take
        used = self.used[d]
        while remaining:
            left = counts[block] - used
            step = min(left, remaining)
            if block // BLOCKS == start_output:
                current_taken += step
            else:
                next_taken += step
            remaining -= step
            used += step
            if used == counts[block]:
                block += 1
                used = 0
        if take == available:
            block = end
            used = 0
        else:
            while counts[block] - used == 0:
                block += 1
                used = 0
        self.block[d] = block
        self.used[d] = used

        # one partial sum a cycle, products of the next output go to the carry
        emitted = None
        left_output = block // BLOCKS != start_output
        if current_taken or (left_output and self.carry[d] == start_output):
            emitted = start_output
            self.carry[d] = None
        if next_taken:
            self.carry[d] = start_output + 1
        return emitted

    # ACCUMULATE AND DRAIN
    def _accumulate(self, d, output, now):
        per_pass = OUTPUTS_PER_PASS
        q = output // per_pass
        j = output % per_pass
        pass_index = q % 2
        row = d + 8 * pass_index + 4 * (j % 2)
        col = j // 2
        tile = q // (2 * CHUNKS_PER_TILE)
        key = (tile % 2, row, col)
        history = self.history[d]
        if key not in history:
            bank = bank_map(0, row, col)[0]
            self.bank_busy[(now + PS_TO_READ, bank)] = True
        history.pop()
        history.insert(0, key)

    def _no_sum(self, d):
        history = self.history[d]
        history.pop()
        history.insert(0, None)

    def _drain(self, now):
        while self.drn_returns and self.drn_returns[0] <= now:
            self.drn_returns.pop(0)
            self.drn_credits += 1
        while self.top_arrivals and self.top_arrivals[0] <= now:
            self.top_arrivals.pop(0)
            self.top_fifo += 1

        # Every lane drains in the same cycles, so this lane owns the result port one cycle in eight.
        if now % LANES == 0 and self.top_fifo >= 4:
            self.top_fifo -= 4
            for _ in range(4):
                self.drn_returns.append(now + DRN_CREDIT_LATENCY)

        tile = self.drain_tile
        if tile >= self.tiles or self.tile_end[tile] + TILE_DONE_LATENCY > now:
            return
        if self.drn_credits == 0:
            return
        row = self.drain_word // 16
        col = 2 * (self.drain_word % 16)
        if self.bank_busy.pop((now, bank_map(0, row, col)[0]), False):
            return
        self.drn_credits -= 1
        self.top_arrivals.append(now + DRN_LATENCY)
        self.drain_word += 1
        if self.drain_word == 256:
            self.drain_end[tile] = now + 1
            self.drain_tile += 1
            self.drain_word = 0

    # MAIN LOOP
    def run(self, cycle_limit=1000000):
        # Tile 0 warms up and the last tile only keeps every DPG busy to the end
        # of the measured span.
        first = 0
        last = self.tiles - 2
        now = 0
        start = None
        while self.drain_end[last] == self.never:
            if now >= cycle_limit:
                raise RuntimeError("cycle limit reached")
            self._source(now)
            self._port(now)

            measuring = start is not None and self.tile_end[last] == self.never
            for d in range(DPGS):
                emitted = self._issue(d, now, measuring)
                if emitted is None:
                    self._no_sum(d)
                else:
                    self._accumulate(d, emitted, now)

            while self.col_oldest < self.columns and all(
                    self.block[d] // (2 * BLOCKS) > self.col_oldest for d in range(DPGS)):
                if self.col_oldest + self.colq < self.columns:
                    self.col_admit[self.col_oldest + self.colq] = now + 1
                self.col_oldest += 1

            for tile in range(self.tiles):
                if self.tile_end[tile] == self.never and all(
                        self.block[d] >= (tile + 1) * self.tile_blocks for d in range(DPGS)):
                    self.tile_end[tile] = now + 1
                    if tile == first:
                        start = (sum(self.issued), self.reads + self.writes)
                    if tile == last:
                        stop = (sum(self.issued), self.reads + self.writes)

            self._drain(now)
            for key in [k for k in self.bank_busy if k[0] <= now]:
                del self.bank_busy[key]
            now += 1

        span = self.tile_end[last] - self.tile_end[first]
        tiles = last - first
        slots = span * self.pairs
        tile_cycles = span / tiles
        fills = [self.fill_done[c] - self.fill_first[c]
                 for c in range(CHUNKS_PER_TILE, (last + 1) * CHUNKS_PER_TILE)]
        drains = [self.drain_end[t] - (self.tile_end[t] + TILE_DONE_LATENCY)
                  for t in range(first + 1, last + 1)]
        return {
            "tile_cycles": tile_cycles,
            "use": (stop[0] - start[0]) / slots,
            "loss": {kind: self.loss[kind] / slots for kind in LOSS_KINDS},
            "fill": sum(fills) / len(fills),
            "compute": tile_cycles / CHUNKS_PER_TILE,
            "port_share": (stop[1] - start[1]) / span,
            "drain": sum(drains) / len(drains),
        }


def workload(kind, tiles, seed):
    chunks = tiles * CHUNKS_PER_TILE
    if kind == "dense":
        return dense_chunks(chunks)
    rng = np.random.default_rng(seed)
    act, wgt = random_chunks(rng, chunks)
    if kind == "lockstep":
        # Every DPG gets the same two rows in a pass, which removes drift.
        for pass_index in range(2):
            for offset in (0, 4):
                base = 8 * pass_index + offset
                act[:, base + 1:base + 4] = act[:, base, None]
    return act, wgt


def simulate(pairs, colq, kind, tiles, seed):
    act, wgt = workload(kind, tiles, seed)
    return Lane(act, wgt, pairs, colq, tiles).run()


# REPORT
PAIRS_VALUES = (12, 16, 20, 24)
COLQ_VALUES = (2, 4, 6, 8, 12)
SEEDS = (1, 2, 3)
RANDOM_TILES = 10
DENSE_TILES = 4
DRAIN_BUDGET = 0.6


def limit(pairs):
    return 2200 * 16 / pairs


def run_job(job):
    pairs, colq, kind, seed = job
    tiles = DENSE_TILES if kind == "dense" else RANDOM_TILES
    return job, simulate(pairs, colq, kind, tiles, seed)


def mean(results, key, sub=None):
    values = [r[key][sub] if sub else r[key] for r in results]
    return sum(values) / len(values)


def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(x).ljust(w) for x, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def report(colq, workers, built_pairs):
    jobs = [(p, colq, "random", s) for p in PAIRS_VALUES for s in SEEDS]
    jobs += [(p, colq, "dense", 0) for p in PAIRS_VALUES]
    jobs += [(16, q, kind, s) for q in COLQ_VALUES for kind in ("random", "lockstep") for s in SEEDS
             if (16, q, kind, s) not in jobs]
    with multiprocessing.Pool(workers) as pool:
        done = dict(pool.map(run_job, jobs))

    def runs(pairs, queue, kind):
        return [done[j] for j in done if j[:3] == (pairs, queue, kind)]

    print(f"PAIRS sweep: K = 256, 50% random zeros on both operands, COLQ = {colq}, "
          f"seeds {', '.join(map(str, SEEDS))}, {RANDOM_TILES - 2} tiles measured per seed")
    rows = []
    for pairs in PAIRS_VALUES:
        r = runs(pairs, colq, "random")
        tile = mean(r, "tile_cycles")
        rows.append([
            pairs, f"{tile:.0f}", f"{limit(pairs):.0f}", "pass" if tile <= limit(pairs) else "FAIL",
            f"{100 * mean(r, 'use'):.1f}", f"{100 * mean(r, 'loss', 'underfill'):.1f}",
            f"{100 * mean(r, 'loss', 'queue'):.1f}", f"{100 * mean(r, 'loss', 'read'):.1f}",
            f"{100 * mean(r, 'loss', 'fill'):.1f}", f"{mean(r, 'fill'):.0f}",
            f"{mean(r, 'compute'):.0f}", f"{100 * mean(r, 'port_share'):.0f}"])
    print(table(["PAIRS", "tile", "limit", "result", "use %", "underfill %", "queue %",
                 "read %", "fill %", "fill/chunk", "compute/chunk", "port %"], rows))

    print()
    print("Drain against tile time (budget 60%), random and dense (power-virus) operands")
    rows = []
    for pairs in PAIRS_VALUES:
        r = runs(pairs, colq, "random")
        v = runs(pairs, colq, "dense")
        tile, drain = mean(r, "tile_cycles"), mean(r, "drain")
        dense_tile, dense_drain = mean(v, "tile_cycles"), mean(v, "drain")
        share, dense_share = drain / tile, dense_drain / dense_tile
        rows.append([
            pairs, f"{tile:.0f}", f"{drain:.0f}", f"{100 * share:.0f}",
            f"{dense_tile:.0f}", f"{dense_drain:.0f}", f"{100 * dense_share:.0f}",
            "pass" if max(share, dense_share) <= DRAIN_BUDGET else "FAIL"])
    print(table(["PAIRS", "tile", "drain", "drain %", "dense tile", "dense drain",
                 "dense drain %", "result"], rows))
    built = [row for row in rows if row[0] == built_pairs][0][-1] == "pass"
    built = built and mean(runs(built_pairs, colq, "random"), "tile_cycles") <= limit(built_pairs)

    print()
    print("COLQ sweep at PAIRS = 16: independent rows (drift) against lockstep rows (no drift)")
    rows = []
    for queue in COLQ_VALUES:
        r = runs(16, queue, "random")
        s = runs(16, queue, "lockstep")
        tile = mean(r, "tile_cycles")
        use, same = mean(r, "use"), mean(s, "use")
        rows.append([
            queue, f"{tile:.0f}", f"{100 * use:.1f}",
            f"{100 * mean(r, 'loss', 'underfill'):.1f}", f"{100 * mean(r, 'loss', 'queue'):.1f}",
            f"{100 * mean(r, 'loss', 'read'):.1f}", f"{100 * same:.1f}",
            f"{100 * mean(s, 'loss', 'queue'):.1f}", f"{100 * (same - use):.1f}",
            "pass" if tile <= limit(16) else "FAIL"])
    print(table(["COLQ", "tile", "use %", "underfill %", "queue %", "read %", "lockstep use %",
                 "lockstep queue %", "drift cost %", "result"], rows))
    return built


def main():
    global SPN_BUF, BEAT_LATENCY, CREDIT_LATENCY
    parser = argparse.ArgumentParser(description="Cycle model of one Turaco-STC lane")
    parser.add_argument("--report", action="store_true", help="print the PAIRS and COLQ tables")
    parser.add_argument("--colq", type=int, default=8, help="column queue entries for the PAIRS sweep")
    parser.add_argument("--spn-buf", type=int, default=SPN_BUF, help="lane input buffer entries")
    parser.add_argument("--spine-stages", type=int, default=3, help="register stages on the spine each way")
    parser.add_argument("--pairs", type=int, default=16, choices=PAIRS_VALUES,
                        help="built PAIRS value, whose result sets the exit status")
    parser.add_argument("--workers", type=int, default=2)
    args = parser.parse_args()

    SPN_BUF = args.spn_buf
    BEAT_LATENCY = args.spine_stages + 2
    CREDIT_LATENCY = args.spine_stages + 2

    if not args.report:
        parser.print_help()
        return 0
    start = time.time()
    built = report(args.colq, args.workers, args.pairs)
    print()
    print(f"SPN_BUF = {SPN_BUF}, {args.spine_stages} spine stages, "
          f"run time {time.time() - start:.0f} s")
    print(f"PAIRS = {args.pairs} with COLQ = {args.colq}: {'pass' if built else 'FAIL'}")
    return 0 if built else 1


if __name__ == "__main__":
    sys.exit(main())
