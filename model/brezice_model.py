"""Bit-accurate reference model of Brezice-GDR, from seed, current and fetch streams to result and filter beats."""

from collections import namedtuple

import numpy as np

PICTURE, ROW, COLLOC, SEED, MERGE = range(5)

PASS_DY = (0, -4, 2, -1, 3, -2, 1, 0)
PASS_STEP = (2, 2, 2, 1, 1, 1, 1, 1)
NO_LEGAL_COST = 16383
MAX_MERGES = 5
MAP_WORDS = 255

Config = namedtuple("Config", "width height step filter_enable")
DEFAULT_CONFIG = Config(30, 17, 1, 7)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def later(a, b):
    """Strip count a is later than b (signed 8-bit difference)."""
    return 1 <= ((a - b) & 0xFF) <= 127


def lane_samples(beat, lanes):
    """Stored 8-bit samples (bits [9:2] of each 16-bit lane) of one beat."""
    return [(beat >> (16 * i + 2)) & 0xFF for i in range(lanes)]


def strip_from_beats(beats):
    """128 x 32 sample array of one fetched strip (256 beats)."""
    assert len(beats) == 256
    strip = np.zeros((128, 32), dtype=np.int32)
    for index, beat in enumerate(beats):
        row, half = divmod(index, 2)
        strip[row, 16 * half:16 * half + 16] = lane_samples(beat, 16)
    return strip


def map_address(x, y):
    return 15 * (y >> 7) + (x >> 8), 64 * ((x >> 7) & 1) + 8 * ((y >> 4) & 7) + ((x >> 4) & 7)


def map_word(address, boundary):
    """One clean-flag word: a flag is 1 when its 16x16 unit lies left of 128 * boundary."""
    row, pair = divmod(address, 15)
    word = 0
    for bit in range(128):
        x = 256 * pair + 128 * (bit >> 6) + 16 * (bit & 7)
        if x + 16 <= 128 * boundary:
            word |= 1 << bit
    return word


class Block:
    def __init__(self, beat):
        self.bx = field(beat, 0, 12)
        self.by = field(beat, 12, 12)
        self.seed_x = signed12(field(beat, 24, 12))
        self.seed_y = signed12(field(beat, 36, 12))
        self.tag = field(beat, 48, 8)
        self.merges_due = min(field(beat, 56, 3), MAX_MERGES)
        self.merges = []


class Core:
    """Core domain state from one core reset on."""

    def __init__(self, candidates=16):
        self.candidates = candidates
        self.passes = -(-64 // candidates)

        self.first_picture = True
        self.cur = 0
        self.ref = 0
        self.pictures = 0
        self.config = None

        # maps and store hold unknown contents (None) until written
        self.maps = [[None] * 256, [None] * 256]
        self.current_map = 0
        self.store = [None] * 256

        self.band_y = 0
        self.first = 0

        self.window = np.zeros((128, 128), dtype=np.int32)
        self.last_strip = 0xFF
        self.strips_filled = 0

        self.pending = None
        self.results = []
        self.filters = []

    # boundary tracker

    def picture(self, config):
        self.finish_pending()
        self.config = config
        width = config.width
        if self.first_picture or self.cur >= width:
            self.ref = 0
            self.cur = min(config.step, width)
        else:
            self.ref = self.cur
            self.cur = min(self.cur + config.step, width)

        self.current_map ^= 1
        words = self.maps[self.current_map]
        for address in range(MAP_WORDS):
            words[address] = map_word(address, self.cur)

        if self.first_picture:
            self.store = [(0, 0, 0)] * 256
        self.first_picture = False
        self.pictures += 1

    def map_flag(self, which, x, y):
        address, bit = map_address(x, y)
        word = self.maps[which][address & 0xFF]
        assert word is not None, "model read an unwritten flag-map word"
        return (word >> bit) & 1

    # window

    def fill_through(self, tag, strips):
        while later(tag, self.last_strip):
            number = (self.last_strip + 1) & 0xFF
            assert self.strips_filled < len(strips), "fetch stream ends before strip %d" % number
            slot = number & 3
            self.window[:, 32 * slot:32 * slot + 32] = strips[self.strips_filled]
            self.strips_filled += 1
            self.last_strip = number

    def reference(self, x, y):
        """8x8 reference footprint at picture position (x, y) through the window mapping."""
        rows = np.arange(8) + (y - self.band_y + 32)
        columns = (np.arange(8) + x + 32 * self.first) % 128
        assert rows.min() >= 0 and rows.max() < 128
        return self.window[np.ix_(rows, columns)]

    # constraint checker and search

    def search(self, block, current, clean):
        span = (block.tag - self.first) & 0xFF
        left = 32 * max(span - 2, 0)
        right = 32 * span + 31
        top = self.band_y - 32
        bottom = self.band_y + 95
        reference_limit = 128 * self.ref - 12

        def legal(x, y):
            if not (left <= x and x + 7 <= right and top <= y and y + 7 <= bottom):
                return False
            return not clean or x + 11 < 128 * self.ref

        seed_px = block.bx + block.seed_x
        seed_py = block.by + block.seed_y
        sx = min(max(seed_px, left), right - 7)
        sy = min(max(seed_py, top), bottom - 7)
        if clean:
            sx = min(sx, reference_limit)
        clamped = (sx, sy) != (seed_px, seed_py)

        if clean and reference_limit < left:
            return block.seed_x & 0xFFF, block.seed_y & 0xFFF, NO_LEGAL_COST, True, clamped

        half = self.candidates // 2
        cx, cy = sx, sy
        best = None
        for k in range(self.passes):
            y = cy + PASS_DY[k]
            pass_best = None
            for i in range(self.candidates):
                x = cx + PASS_STEP[k] * (i - half)
                if not legal(x, y):
                    continue
                cost = int(np.abs(self.reference(x, y) - current).sum())
                if pass_best is None or cost < pass_best[0]:
                    pass_best = (cost, x, y)
            if pass_best is not None and (best is None or pass_best[0] < best[0]):
                best = pass_best
            if best is not None:
                cx, cy = best[1], best[2]

        assert best is not None
        cost, x, y = best
        return (x - block.bx) & 0xFFF, (y - block.by) & 0xFFF, cost, False, clamped

    # seed stream

    def seed(self, beat, rows, strips):
        block = Block(beat)
        current = np.array([lane_samples(row, 8) for row in rows], dtype=np.int32)
        block.clean = block.bx + 8 <= 128 * self.cur

        block.temporal = self.store[16 * ((block.by & 127) >> 3) + ((block.bx & 127) >> 3)]
        self.fill_through(block.tag, strips)
        block.outcome = self.search(block, current, block.clean)
        block.cur = self.cur
        block.ref = self.ref
        block.config = self.config
        block.colloc_map = self.current_map ^ 1

        self.pending = block
        if block.merges_due == 0:
            self.finish_pending()

    def merge(self, beat):
        block = self.pending
        if block is None:
            return
        block.merges.append((field(beat, 0, 12), field(beat, 12, 12), signed12(field(beat, 24, 12)),
                             signed12(field(beat, 36, 12))))
        if len(block.merges) == block.merges_due:
            self.finish_pending()

    # merge and filter gate, result packer

    def finish_pending(self):
        block = self.pending
        if block is None:
            return
        self.pending = None
        config = block.config
        limit = 128 * block.ref

        kept = 0
        for j, (src_x, src_y, mv_x, _) in enumerate(block.merges):
            if block.clean:
                keep = (src_x < 128 * config.width and src_y < 128 * config.height
                        and self.map_flag(self.current_map, src_x, src_y) == 1
                        and block.ref > 0 and block.bx + mv_x + 11 < limit)
            else:
                keep = True
            kept |= int(keep) << j

        tmv_x, tmv_y, valid = block.temporal
        if block.clean:
            temporal_kept = (valid == 1 and block.ref > 0 and block.bx + signed12(tmv_x) + 11 < limit
                             and self.map_flag(block.colloc_map, block.bx, block.by) == 1)
        else:
            temporal_kept = valid == 1

        vector_x, vector_y, cost, no_legal, clamped = block.outcome
        result = (vector_x | vector_y << 12 | cost << 24 | kept << 38 | int(temporal_kept) << 43
                  | (tmv_x & 0xFFF) << 44 | (tmv_y & 0xFFF) << 56 | valid << 68 | int(no_legal) << 69
                  | int(clamped) << 70 | int(block.clean) << 71 | (block.bx >> 3) << 72 | (block.by >> 3) << 81)
        self.results.append(result)

        boundary = 128 * block.cur
        has_boundary = 0 < block.cur < config.width
        left_edge = has_boundary and block.bx == boundary
        right_edge = has_boundary and block.bx + 8 == boundary
        edge = int(left_edge or right_edge)
        enable = config.filter_enable
        flags = ((block.bx >> 3) | (block.by >> 3) << 9 | int(left_edge) << 18 | int(right_edge) << 19
                 | (edge & enable & 1) << 20 | (edge & (enable >> 1) & 1) << 21 | (edge & (enable >> 2) & 1) << 22
                 | int(block.clean) << 23)
        self.filters.append(flags)

    def status(self):
        return self.cur | self.ref << 5 | (self.pictures & 63) << 10


def run(seed_beats, cur_beats, strips, configs, candidates=16):
    """Results, filter beats and final STATUS of one stream from a core reset.

    strips: fetched strips in order, each a 128 x 32 array of stored samples.
    configs: the configuration set that each PICTURE beat applies, in order.
    """
    core = Core(candidates)
    cur_index = 0
    pictures = 0
    for beat in seed_beats:
        kind = field(beat, 93, 3)
        if kind != MERGE:
            core.finish_pending()
        if kind == PICTURE:
            core.picture(configs[pictures])
            pictures += 1
        elif kind == ROW:
            core.band_y = field(beat, 0, 12)
            core.first = field(beat, 12, 8)
        elif kind == COLLOC:
            core.store[field(beat, 0, 8)] = (field(beat, 8, 12), field(beat, 20, 12), field(beat, 32, 1))
        elif kind == SEED:
            rows = cur_beats[cur_index:cur_index + 8]
            assert len(rows) == 8, "current block stream ends early"
            cur_index += 8
            core.seed(beat, rows, strips)
        elif kind == MERGE:
            core.merge(beat)
    core.finish_pending()
    return core.results, core.filters, core.status(), core
