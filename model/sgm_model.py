from typing import NamedTuple

import numpy as np

DISPARITIES_PER_TILE = 6
TILES = 16
DISPARITIES = TILES * DISPARITIES_PER_TILE
DESCRIPTOR_BITS = 48
BORDER_COST = 48
ROWS_PER_BAND = 4

P1_RESET = 10
P2_RESET = 40
THRESHOLD_RESET = 511
ZERO_RESET = 0
WIDTH_MIN = 128


class Product(NamedTuple):
    top: str
    width_max: int
    identification: int


# both tops take one source tree and the same tiles, and differ in row width and ID
PRODUCTS = {product.top: product for product in (
    Product("sgm_top", 1024, 0x5347_4D02),
    Product("sgm_top_2k", 2048, 0x5347_4B02),
)}
RELEASED = PRODUCTS["sgm_top"]

# the row width resets to the product's maximum
WIDTH_MAX = RELEASED.width_max
WIDTH_RESET = RELEASED.width_max

# path name and predecessor column offset, all cross-row paths look one row up
PATHS = ("left", "up_left", "up", "up_right")
CROSS_PATHS = {"up_left": -1, "up": 0, "up_right": 1}

# rows computed together, bounds the memory of tall frames
CHUNK_ROWS = 32

_BYTE_COUNTS = np.array([bin(value).count("1") for value in range(256)], np.uint8)


class FrameResult(NamedTuple):
    disparity: np.ndarray
    cost: np.ndarray
    invalid: np.ndarray


def popcount(words):
    words = np.asarray(words, np.uint64)
    counts = np.zeros(words.shape, np.uint8)
    for shift in range(0, DESCRIPTOR_BITS, 8):
        counts += _BYTE_COUNTS[(words >> np.uint64(shift)) & np.uint64(0xFF)]
    return counts


def matching_costs(left, right, disparities=DISPARITIES):
    left = np.asarray(left, np.uint64)
    right = np.asarray(right, np.uint64)
    width = left.shape[1]
    source = np.arange(width)[:, None] - np.arange(disparities)[None, :]
    costs = popcount(left[:, :, None] ^ right[:, np.maximum(source, 0)])
    costs[:, source < 0] = BORDER_COST
    return costs.astype(np.int16)


def path_step(previous, costs, p1, p2):
    minimum = previous.min(axis=-1, keepdims=True)
    m3 = previous.copy()
    np.minimum(m3[..., 1:], previous[..., :-1] + p1, out=m3[..., 1:])
    np.minimum(m3[..., :-1], previous[..., 1:] + p1, out=m3[..., :-1])
    return costs + np.minimum(m3 - minimum, p2)


def aggregate(costs, p1, p2, above=None):
    """Path costs of rows (rows, columns, disparities). above holds the cross-row
    paths of the row before the first one, None for the first row of a frame."""
    costs = np.asarray(costs, np.int16)
    rows, width, _ = costs.shape
    paths = {name: np.empty_like(costs) for name in PATHS}

    left = paths["left"]
    left[:, 0] = costs[:, 0]
    for x in range(1, width):
        left[:, x] = path_step(left[:, x - 1], costs[:, x], p1, p2)

    for name, dx in CROSS_PATHS.items():
        path = paths[name]
        first, end = max(0, -dx), width - max(0, dx)
        previous = None if above is None else above[name]
        for y in range(rows):
            path[y] = costs[y]
            if previous is not None:
                path[y, first:end] = path_step(
                    previous[first + dx:end + dx], costs[y, first:end], p1, p2)
            previous = path[y]
    return paths


def select_winner(sums, threshold, zero=ZERO_RESET):
    """Winner, its sum and the invalid flag. With zero set, an invalid pixel
    reports disparity 0 and cost 0."""
    sums = np.asarray(sums)
    width, disparities = sums.shape[-2:]
    border = np.arange(disparities)[None, :] > np.arange(width)[:, None]
    candidates = np.where(border, np.iinfo(np.int32).max, sums.astype(np.int32))
    disparity = candidates.argmin(axis=-1)
    cost = np.take_along_axis(candidates, disparity[..., None], axis=-1)[..., 0]
    invalid = cost > threshold
    if zero:
        disparity = np.where(invalid, 0, disparity)
        cost = np.where(invalid, 0, cost)
    return FrameResult(disparity, cost, invalid)


def check_frame(left, right, settings, width_max=WIDTH_MAX):
    left = np.asarray(left)
    right = np.asarray(right)
    if left.shape != right.shape or left.ndim != 2:
        raise ValueError(f"left {left.shape} and right {right.shape} differ")
    height, width = left.shape
    if height == 0 or height % ROWS_PER_BAND:
        raise ValueError(f"height {height} is not a positive multiple of 4")
    if not WIDTH_MIN <= width <= width_max or settings["width"] != width:
        raise ValueError(f"width {width} against setting {settings['width']}")
    if not 0 <= settings["p1"] < settings["p2"] <= 63:
        raise ValueError(f"penalties P1 {settings['p1']} P2 {settings['p2']}")
    if not 0 <= settings["threshold"] <= 511:
        raise ValueError(f"threshold {settings['threshold']}")
    if settings.get("zero", ZERO_RESET) not in (0, 1):
        raise ValueError(f"zero {settings['zero']}")
    for name, image in (("left", left), ("right", right)):
        if image.min() < 0 or int(image.max()) >> DESCRIPTOR_BITS:
            raise ValueError(f"{name} descriptor wider than 48 bits")


def path_costs(left, right, settings, width_max=WIDTH_MAX):
    check_frame(left, right, settings, width_max)
    return aggregate(matching_costs(left, right), settings["p1"], settings["p2"])


def compute_frame(left, right, settings, width_max=WIDTH_MAX):
    check_frame(left, right, settings, width_max)
    left = np.asarray(left, np.uint64)
    right = np.asarray(right, np.uint64)
    results = []
    above = None
    for top in range(0, left.shape[0], CHUNK_ROWS):
        rows = slice(top, top + CHUNK_ROWS)
        paths = aggregate(matching_costs(left[rows], right[rows]),
                          settings["p1"], settings["p2"], above)
        above = {name: paths[name][-1] for name in CROSS_PATHS}
        sums = sum(paths[name] for name in PATHS)
        results.append(select_winner(sums, settings["threshold"], settings.get("zero", ZERO_RESET)))
    return FrameResult(*(np.concatenate(part) for part in zip(*results)))
