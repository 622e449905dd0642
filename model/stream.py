import os
from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

from .sgm_model import (DESCRIPTOR_BITS, DISPARITIES, DISPARITIES_PER_TILE, P1_RESET, P2_RESET, RELEASED,
                        ROWS_PER_BAND, THRESHOLD_RESET, TILES, WIDTH_MAX, WIDTH_MIN, WIDTH_RESET, ZERO_RESET,
                        compute_frame)

SLOTS = ROWS_PER_BAND
SETTINGS_MARGIN_CYCLES = 400
RESET_SETTINGS = {"p1": P1_RESET, "p2": P2_RESET, "threshold": THRESHOLD_RESET, "width": WIDTH_RESET,
                  "zero": ZERO_RESET}

PENALTY = 0x004
THRESHOLD = 0x008
WIDTH = 0x00C

SCENE_REGION_COLUMNS = 16
SCENE_REGION_ROWS = 8
SCENE_FLIPS = 3


def random_descriptors(rng, shape):
    return rng.integers(0, 1 << DESCRIPTOR_BITS, size=shape, dtype=np.uint64)


def scene(width, height, seed):
    """Left, right and true disparity of a scene of rectangular regions.

    Within a region of true disparity d, left(x, y) is right(x - d, y) with up to
    SCENE_FLIPS random bits flipped. A region never takes a disparity above its
    first column. Regions that can take any disparity visit the tiles in shuffled
    rounds, so that wide frames reach every tile.
    """
    rng = np.random.default_rng(seed)
    right = random_descriptors(rng, (height, width))

    truth = np.zeros((height, width), dtype=np.int16)
    tiles = []
    for y0 in range(0, height, SCENE_REGION_ROWS):
        for x0 in range(0, width, SCENE_REGION_COLUMNS):
            if x0 < DISPARITIES - 1:
                disparity = rng.integers(0, x0 + 1)
            else:
                if not tiles:
                    tiles = list(rng.permutation(TILES))
                disparity = DISPARITIES_PER_TILE * tiles.pop() + rng.integers(0, DISPARITIES_PER_TILE)
            truth[y0:y0 + SCENE_REGION_ROWS, x0:x0 + SCENE_REGION_COLUMNS] = disparity

    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    left = right[rows, columns - truth]

    # a flip drawn twice on one bit cancels, so some pixels keep fewer flips
    positions = rng.integers(0, DESCRIPTOR_BITS, size=(height, width, SCENE_FLIPS), dtype=np.uint64)
    applied = rng.integers(0, 2, size=(height, width, SCENE_FLIPS), dtype=np.uint64)
    for k in range(SCENE_FLIPS):
        left ^= applied[..., k] << positions[..., k]
    return left, right, truth


@dataclass
class Frame:
    width: int
    bands: int
    p1: int = RESET_SETTINGS["p1"]
    p2: int = RESET_SETTINGS["p2"]
    threshold: int = RESET_SETTINGS["threshold"]
    kind: str = "random"
    seed: int = 0
    left: np.ndarray | None = None
    right: np.ndarray | None = None
    idle: int | list[int] = 0
    truth: np.ndarray | None = field(default=None, repr=False)
    zero: int = RESET_SETTINGS["zero"]

    def __post_init__(self):
        height = self.bands * ROWS_PER_BAND
        if self.left is None or self.right is None:
            if self.kind == "random":
                rng = np.random.default_rng(self.seed)
                self.left = random_descriptors(rng, (height, self.width))
                self.right = random_descriptors(rng, (height, self.width))
            elif self.kind == "scene":
                self.left, self.right, self.truth = scene(self.width, height, self.seed)
            else:
                raise ValueError(f"unknown frame kind {self.kind!r}")
        self.left = np.asarray(self.left, dtype=np.uint64)
        self.right = np.asarray(self.right, dtype=np.uint64)
        if self.left.shape != (height, self.width) or self.right.shape != (height, self.width):
            raise ValueError(f"descriptor arrays must have shape ({height}, {self.width})")
        if len(self.idle_groups) != self.bands - 1 or min(self.idle_groups, default=0) < 0:
            raise ValueError("idle needs one non-negative group count per band after the first")

    @property
    def height(self):
        return self.bands * ROWS_PER_BAND

    @property
    def settings(self):
        return {"p1": self.p1, "p2": self.p2, "threshold": self.threshold, "width": self.width,
                "zero": self.zero}

    @property
    def idle_groups(self):
        if isinstance(self.idle, int):
            return [self.idle] * (self.bands - 1)
        return list(self.idle)


class Cycle(NamedTuple):
    valid: int
    frame_start: int
    line_start: int
    left: int
    right: int


class Expected(NamedTuple):
    frame_start: int
    line_start: int
    invalid: int
    cost: int
    disparity: int
    cycle: int


class ApbAccess(NamedTuple):
    cycle: int
    write: bool
    address: int
    data: int
    pslverr: bool = False
    wait_busy: bool = False


@dataclass
class Stream:
    frames: list
    frame_starts: list
    valid: np.ndarray
    frame_start: np.ndarray
    line_start: np.ndarray
    left: np.ndarray
    right: np.ndarray
    invalid: np.ndarray
    cost: np.ndarray
    disparity: np.ndarray

    def __len__(self):
        return len(self.valid)

    @property
    def cycles(self):
        return [Cycle(int(v), int(f), int(s), int(l), int(r)) for v, f, s, l, r in
                zip(self.valid, self.frame_start, self.line_start, self.left, self.right)]

    @property
    def expected(self):
        return [Expected(int(self.frame_start[n]), int(self.line_start[n]), int(self.invalid[n]),
                         int(self.cost[n]), int(self.disparity[n]), int(n))
                for n in np.flatnonzero(self.valid)]


def per_boundary(value, count):
    values = [value] * count if isinstance(value, int) else list(value)
    if len(values) != count or min(values, default=0) < 0:
        raise ValueError(f"expected {count} non-negative group counts")
    return values


def band_starts(frames, gap_groups_between_frames=0, offset_groups=0):
    """First group g0 of every band, one list per frame."""
    gaps = per_boundary(gap_groups_between_frames, max(len(frames) - 1, 0))
    starts = []
    group = offset_groups
    for index, frame in enumerate(frames):
        bands = [group]
        for idle in frame.idle_groups:
            bands.append(bands[-1] + frame.width + idle)
        starts.append(bands)
        if index < len(gaps):
            group = bands[-1] + frame.width + gaps[index]
    return starts


def build(frames, gap_groups_between_frames=0, offset_groups=0, pad_cycles=0, width_max=WIDTH_MAX):
    starts = band_starts(frames, gap_groups_between_frames, offset_groups)
    last = frames[-1]
    length = SLOTS * (starts[-1][-1] + last.width - 1 + 2 * (SLOTS - 1)) + SLOTS + pad_cycles

    valid = np.zeros(length, dtype=np.uint8)
    frame_start = np.zeros(length, dtype=np.uint8)
    line_start = np.zeros(length, dtype=np.uint8)
    left = np.zeros(length, dtype=np.uint64)
    right = np.zeros(length, dtype=np.uint64)
    invalid = np.zeros(length, dtype=np.uint8)
    cost = np.zeros(length, dtype=np.int16)
    disparity = np.zeros(length, dtype=np.int16)

    slot = np.arange(SLOTS)[:, None]
    column = np.arange(max(frame.width for frame in frames))[None, :]
    for frame, bands in zip(frames, starts):
        result = compute_frame(frame.left, frame.right, frame.settings, width_max)
        x = column[:, :frame.width]
        for band, g0 in enumerate(bands):
            cycle = SLOTS * (g0 + x + 2 * slot) + slot
            rows = slice(band * SLOTS, (band + 1) * SLOTS)
            if valid[cycle].any():
                raise ValueError(f"band {band} of a frame overlaps another band in the stream")
            valid[cycle] = 1
            line_start[cycle[:, 0]] = 1
            left[cycle] = frame.left[rows]
            right[cycle] = frame.right[rows]
            invalid[cycle] = result.invalid[rows]
            cost[cycle] = result.cost[rows]
            disparity[cycle] = result.disparity[rows]
        frame_start[SLOTS * bands[0]] = 1

    frame_starts = [SLOTS * bands[0] for bands in starts]
    return Stream(list(frames), frame_starts, valid, frame_start, line_start, left, right,
                  invalid, cost, disparity)


def register_values(settings):
    return {
        PENALTY: settings["p1"] | settings["p2"] << 8,
        THRESHOLD: settings["threshold"] | settings.get("zero", ZERO_RESET) << 16,
        WIDTH: settings["width"],
    }


def reset_settings(product=RELEASED):
    return dict(RESET_SETTINGS, width=product.width_max)


def width_field(product, data):
    """W as the product's WIDTH register takes it from write data: the bits
    that hold its maximum, with every bit above them ignored."""
    return data & ((1 << product.width_max.bit_length()) - 1)


def width_refused(product, data):
    return not WIDTH_MIN <= width_field(product, data) <= product.width_max


def schedule_settings(frames, frame_starts, first_cycle=0, margin_cycles=SETTINGS_MARGIN_CYCLES,
                      product=RELEASED):
    """APB writes that give every frame its own settings.

    A batch is written only for a frame whose registers differ from those of the
    frame before it (the reset values for the first frame). It may start one cycle
    after the previous frame's start, or at first_cycle for the first frame, and
    must start at least margin_cycles before the frame's own start.
    """
    accesses = []
    previous = register_values(reset_settings(product))
    for index, frame in enumerate(frames):
        current = register_values(frame.settings)
        changes = [(address, data) for address, data in current.items() if previous[address] != data]
        previous = current
        if not changes:
            continue

        earliest = first_cycle if index == 0 else frame_starts[index - 1] + 1
        if frame_starts[index] - earliest < margin_cycles:
            raise ValueError(f"frame {index} starts at cycle {frame_starts[index]}, less than "
                             f"{margin_cycles} cycles after cycle {earliest}, too soon for its settings")
        for position, (address, data) in enumerate(changes):
            accesses.append(ApbAccess(earliest, True, address, data, wait_busy=position == 0))
    return accesses


def settings_offset_groups(margin_cycles=SETTINGS_MARGIN_CYCLES):
    """Idle groups before the first frame that leave room for its settings writes."""
    return -(-margin_cycles // SLOTS)


def stim_word(valid, frame_start, line_start, left, right):
    return valid << 98 | frame_start << 97 | line_start << 96 | left << 48 | right


def expect_word(entry):
    return (entry.frame_start << 19 | entry.line_start << 18 | entry.invalid << 17
            | entry.cost << 8 | entry.disparity)


def apb_word(access):
    return (access.cycle << 64 | int(access.wait_busy) << 50 | int(access.pslverr) << 49
            | int(access.write) << 48 | access.address << 32 | access.data)


def write_lines(path, words, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{word:0{digits}x}\n" for word in words)


def write_files(directory, stream, accesses=()):
    """Writes stim.hex, expect.hex, apb.hex and count.hex into directory."""
    os.makedirs(directory, exist_ok=True)
    stim = [stim_word(*cycle) for cycle in stream.cycles]
    expected = [expect_word(entry) for entry in stream.expected]
    apb = [apb_word(access) for access in accesses]

    write_lines(os.path.join(directory, "stim.hex"), stim, 25)
    write_lines(os.path.join(directory, "expect.hex"), expected, 5)
    write_lines(os.path.join(directory, "apb.hex"), apb, 24)
    write_lines(os.path.join(directory, "count.hex"), [len(stim), len(apb), len(expected)], 8)
