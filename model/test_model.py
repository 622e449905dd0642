import numpy as np
import pytest

from model import stream
from model.sgm_model import (BORDER_COST, DISPARITIES, PATHS, PRODUCTS, aggregate, compute_frame,
                             matching_costs, path_costs, select_winner)

SETTINGS = {"p1": 10, "p2": 40, "threshold": 511, "width": 128}
OFFSETS = {"left": (-1, 0), "up_left": (-1, -1), "up": (0, -1), "up_right": (1, -1)}


def random_frame(height, width, seed):
    rng = np.random.default_rng(seed)
    return (rng.integers(0, 1 << 48, (height, width), dtype=np.uint64),
            rng.integers(0, 1 << 48, (height, width), dtype=np.uint64))


def scalar_paths(left, right, p1, p2):
    """The function section's formulas, one pixel and one disparity at a time."""
    height, width = left.shape
    cost = {}
    for y in range(height):
        for x in range(width):
            for d in range(DISPARITIES):
                cost[x, y, d] = (bin(int(left[y, x]) ^ int(right[y, x - d])).count("1")
                                 if d <= x else BORDER_COST)

    paths = {}
    for name, (dx, dy) in OFFSETS.items():
        result = {}
        for y in range(height):
            for x in range(width):
                px, py = x + dx, y + dy
                if not (0 <= px < width and py >= 0):
                    for d in range(DISPARITIES):
                        result[x, y, d] = cost[x, y, d]
                    continue
                previous = [result[px, py, d] for d in range(DISPARITIES)]
                minimum = min(previous)
                for d in range(DISPARITIES):
                    terms = [previous[d]]
                    terms += [previous[n] + p1 for n in (d - 1, d + 1) if 0 <= n < DISPARITIES]
                    result[x, y, d] = cost[x, y, d] + min(min(terms) - minimum, p2)
        paths[name] = np.array([[[result[x, y, d] for d in range(DISPARITIES)]
                                 for x in range(width)] for y in range(height)])
    return paths


# matching costs

def test_border_costs():
    left = np.array([[0x0, 0xF, 0x3]], dtype=np.uint64)
    right = np.array([[0x1, 0x0, 0x7]], dtype=np.uint64)
    expected = [[1, 48, 48, 48], [4, 3, 48, 48], [1, 2, 1, 48]]
    assert matching_costs(left, right, disparities=4)[0].tolist() == expected


def test_full_distance_equals_border_cost():
    left = np.full((1, 2), (1 << 48) - 1, dtype=np.uint64)
    right = np.zeros((1, 2), dtype=np.uint64)
    assert matching_costs(left, right, disparities=3)[0].tolist() == [[48, 48, 48], [48, 48, 48]]


# recursion and path starts

ROW_0 = [[0, 1, 20, 30, 40], [5, 0, 9, 9, 9]]
ROW_1 = [[1, 1, 1, 1, 1], [2, 2, 2, 2, 2]]


def tiny_paths():
    costs = np.array([ROW_0, ROW_1], dtype=np.int16)
    return aggregate(costs, 2, 6)


def test_recursion_by_hand():
    # from Lp = [0, 1, 20, 30, 40] with P1 2, P2 6: M3 - m = [0, 1, 3, 22, 32], clipped to P2
    paths = tiny_paths()
    assert paths["left"][0, 1].tolist() == [5, 1, 12, 15, 15]
    assert paths["up"][1, 0].tolist() == [1, 2, 4, 7, 7]
    assert paths["up_left"][1, 1].tolist() == [2, 3, 5, 8, 8]
    assert paths["up_right"][1, 0].tolist() == [3, 1, 3, 7, 7]


def test_path_starts():
    paths = tiny_paths()
    for name in PATHS:
        assert paths[name][0, 0].tolist() == ROW_0[0]
    for name in ("up_left", "up", "up_right"):
        assert paths[name][0].tolist() == ROW_0
    assert paths["left"][1, 0].tolist() == ROW_1[0]
    assert paths["up_left"][1, 0].tolist() == ROW_1[0]
    assert paths["up_right"][1, 1].tolist() == ROW_1[1]


def test_frame_against_scalar_formulas():
    left, right = random_frame(4, 128, seed=11)
    right[:, 3:] = left[:, :-3] ^ np.uint64(0x11)
    settings = {"p1": 7, "p2": 19, "threshold": 511, "width": 128}
    expected = scalar_paths(left, right, 7, 19)
    paths = path_costs(left, right, settings)
    for name in PATHS:
        assert np.array_equal(paths[name], expected[name]), name


def test_tall_frame_matches_whole_frame_aggregation():
    left, right = random_frame(72, 128, seed=3)
    settings = {"p1": 4, "p2": 30, "threshold": 300, "width": 128}
    sums = sum(path_costs(left, right, settings).values())
    whole = select_winner(sums, 300)
    result = compute_frame(left, right, settings)
    for name in ("disparity", "cost", "invalid"):
        assert np.array_equal(getattr(result, name), getattr(whole, name)), name


# winner and threshold

def test_winner_skips_border_and_ties_to_lower():
    sums = np.array([[[10, 0, 0, 0], [9, 9, 1, 0], [7, 5, 5, 5]]])
    result = select_winner(sums, 511)
    assert result.disparity.tolist() == [[0, 0, 1]]
    assert result.cost.tolist() == [[10, 9, 5]]


def test_uniform_match_ties_to_zero():
    # with P1 0 every disparity up to the column aggregates to 0, a tie of all candidates
    left = np.full((4, 128), 0x123456789ABC, dtype=np.uint64)
    result = compute_frame(left, left.copy(), dict(SETTINGS, p1=0))
    assert not result.disparity.any()
    assert not result.cost.any()
    sums = sum(path_costs(left, left.copy(), dict(SETTINGS, p1=0)).values())
    assert not sums[:, 127, :96].any()


def test_threshold_equality_is_valid():
    sums = np.array([[[30, 40]]])
    assert not select_winner(sums, 30).invalid.any()
    assert select_winner(sums, 29).invalid.all()

    left, right = random_frame(4, 128, seed=5)
    cost = int(compute_frame(left, right, SETTINGS).cost[2, 100])
    assert not compute_frame(left, right, dict(SETTINGS, threshold=cost)).invalid[2, 100]
    assert compute_frame(left, right, dict(SETTINGS, threshold=cost - 1)).invalid[2, 100]


def test_zero_clears_invalid_results():
    sums = np.array([[[30, 40], [50, 20]]])
    result = select_winner(sums, 25, zero=1)
    assert result.invalid.tolist() == [[True, False]]
    assert result.disparity.tolist() == [[0, 1]] and result.cost.tolist() == [[0, 20]]

    left, right = random_frame(8, 128, seed=6)
    plain = compute_frame(left, right, dict(SETTINGS, threshold=100))
    zeroed = compute_frame(left, right, dict(SETTINGS, threshold=100, zero=1))
    assert plain.invalid.any() and not plain.invalid.all()
    assert np.array_equal(zeroed.invalid, plain.invalid)
    for name in ("disparity", "cost"):
        assert np.array_equal(getattr(zeroed, name), np.where(plain.invalid, 0, getattr(plain, name)))
    assert stream.register_values(dict(SETTINGS, threshold=100, zero=1))[stream.THRESHOLD] == 0x1_0064


@pytest.mark.parametrize("p1, p2", [(62, 63), (0, 1), (10, 40)])
def test_normalization_bounds(p1, p2):
    left, right = random_frame(8, 256, seed=p1)
    left[:, ::3] = (1 << 48) - 1
    right[:, ::2] = 0
    settings = {"p1": p1, "p2": p2, "threshold": 0, "width": 256}
    paths = path_costs(left, right, settings)
    assert all(0 <= path.min() and path.max() <= 48 + p2 for path in paths.values())
    assert sum(paths.values()).max() <= 4 * (48 + p2) <= 444
    result = compute_frame(left, right, settings)
    assert result.cost.max() <= 444 and result.disparity.max() < DISPARITIES


def test_settings_out_of_range_are_rejected():
    left, right = random_frame(4, 128, seed=1)
    for bad in ({"p1": 40, "p2": 40}, {"threshold": 512}, {"width": 256}, {"zero": 2}):
        with pytest.raises(ValueError):
            compute_frame(left, right, dict(SETTINGS, **bad))
    with pytest.raises(ValueError):
        compute_frame(left[:3], right[:3], SETTINGS)


# scenes

def test_scene_disparity_recovered_in_interior():
    frame = stream.Frame(512, 4, kind="scene", seed=2)
    result = compute_frame(frame.left, frame.right, frame.settings)

    # skip the columns next to a region edge, where the paths are still settling
    interior = np.ones(frame.truth.shape, dtype=bool)
    edges = np.flatnonzero(np.diff(frame.truth, axis=1).any(axis=0)) + 1
    for edge in edges:
        interior[:, max(edge - 2, 0):edge + 4] = False
    assert interior.sum() > frame.truth.size // 2
    assert np.mean(result.disparity[interior] == frame.truth[interior]) > 0.98


def test_scene_winners_reach_every_tile():
    frame = stream.Frame(1024, 2, kind="scene", seed=0)
    result = compute_frame(frame.left, frame.right, frame.settings)
    assert len(np.unique(result.disparity // 6)) == 16


# products

RELEASED = PRODUCTS["sgm_top"]
DERIVATIVE = PRODUCTS["sgm_top_2k"]


def test_product_reset_width_and_id():
    assert stream.reset_settings()["width"] == 1024 == stream.RESET_SETTINGS["width"]
    assert stream.reset_settings(RELEASED) == stream.RESET_SETTINGS
    assert stream.reset_settings(DERIVATIVE) == dict(stream.RESET_SETTINGS, width=2048)
    assert RELEASED.identification == 0x5347_4D02
    assert DERIVATIVE.identification == 0x5347_4B02


@pytest.mark.parametrize("product, data, refused, width", [
    (DERIVATIVE, 127, True, 127), (DERIVATIVE, 128, False, 128), (DERIVATIVE, 2047, False, 2047),
    (DERIVATIVE, 2048, False, 2048), (DERIVATIVE, 2049, True, 2049), (DERIVATIVE, 4095, True, 4095),
    (DERIVATIVE, 0xFFFF_F080, False, 128), (DERIVATIVE, 0xFFFF_F880, True, 2176),
    (RELEASED, 127, True, 127), (RELEASED, 1024, False, 1024), (RELEASED, 1025, True, 1025),
    (RELEASED, 2047, True, 2047), (RELEASED, 2048, True, 0), (RELEASED, 0xFFFF_F880, False, 128)])
def test_width_register_range(product, data, refused, width):
    assert stream.width_field(product, data) == width
    assert stream.width_refused(product, data) == refused


def test_row_of_2048_pixels():
    frame = stream.Frame(2048, 1, kind="scene", seed=5)
    with pytest.raises(ValueError):
        compute_frame(frame.left, frame.right, frame.settings)
    result = compute_frame(frame.left, frame.right, frame.settings, DERIVATIVE.width_max)
    assert result.disparity.shape == (4, 2048)

    # a column depends on the columns to its left and, through up-right, on
    # at most three to its right in a band, so a 1,024-pixel prefix agrees
    short = compute_frame(frame.left[:, :1024], frame.right[:, :1024], dict(frame.settings, width=1024))
    for name in ("disparity", "cost", "invalid"):
        assert np.array_equal(getattr(result, name)[:, :1020], getattr(short, name)[:, :1020]), name

    # the scene's disparities come back beyond column 1,023 as well
    interior = np.ones(frame.truth.shape, dtype=bool)
    edges = np.flatnonzero(np.diff(frame.truth, axis=1).any(axis=0)) + 1
    for edge in edges:
        interior[:, max(edge - 2, 0):edge + 4] = False
    interior[:, :1024] = False
    assert interior.sum() > 1024
    assert np.mean(result.disparity[interior] == frame.truth[interior]) > 0.98


def test_stream_of_2048_pixel_rows():
    frames = [stream.Frame(2048, 2, seed=7), stream.Frame(2047, 1, seed=8)]
    with pytest.raises(ValueError):
        stream.build(frames)
    built = stream.build(frames, width_max=DERIVATIVE.width_max)
    assert built.frame_starts == [0, 4 * 4096]
    assert len(built) == 4 * (4096 + 2046 + 6) + 4
    assert built.valid.sum() == 8 * 2048 + 4 * 2047
    assert built.line_start.sum() == 12
    cycle = 4 * (2048 + 2047 + 2 * 3) + 3
    assert built.valid[cycle] and built.left[cycle] == frames[0].left[7, 2047]
    accesses = stream.schedule_settings(frames, built.frame_starts, product=DERIVATIVE)
    assert [(access.address, access.data) for access in accesses] == [(stream.WIDTH, 2047)]


def test_derivative_apb_run():
    from model import make_cases

    case = make_cases.apb(DERIVATIVE)
    writes = [(access.data, access.pslverr) for access in case.accesses
              if access.write and access.address == stream.WIDTH]
    for width, refused in ((127, True), (2047, False), (2048, False), (2049, True)):
        assert (width, refused) in writes
    assert (0xFFFF_F080, False) in writes
    reads = [access.data for access in case.accesses if not access.write and access.address == make_cases.ID]
    assert reads and set(reads) == {0x5347_4B02}


@pytest.mark.parametrize("name, widths, bands", [("wide_2k", [2048, 2047], [2, 2]),
                                                  ("frames_2k", [2048, 128, 2047, 128], [2, 2, 2, 1])])
def test_derivative_wide_runs(name, widths, bands):
    from model import make_cases

    case = getattr(make_cases, name)(DERIVATIVE)
    valid, frame_start = (np.concatenate(case.parts, axis=1)[n].astype(bool) for n in (0, 1))

    # back to back, so each frame starts W x bands groups after the one before
    starts = np.flatnonzero(valid & frame_start)
    assert np.diff(starts).tolist() == [4 * width * count for width, count in zip(widths[:-1], bands[:-1])]
    assert valid.sum() == sum(4 * width * count for width, count in zip(widths, bands))


# stream order

def two_frames():
    return [stream.Frame(128, 3, seed=1, idle=[0, 5]),
            stream.Frame(160, 2, p1=3, p2=20, threshold=150, kind="scene", seed=4)]


def test_pixel_cycles_follow_wavefront():
    frames = two_frames()
    built = stream.build(frames, gap_groups_between_frames=2, offset_groups=7, pad_cycles=9)

    band_starts = [[7, 7 + 128, 7 + 256 + 5], [7 + 256 + 5 + 128 + 2, 7 + 256 + 5 + 128 + 2 + 160]]
    seen = np.zeros(len(built), dtype=bool)
    for frame, starts in zip(frames, band_starts):
        for band, g0 in enumerate(starts):
            for slot in range(4):
                for x in range(frame.width):
                    cycle = 4 * (g0 + x + 2 * slot) + slot
                    assert built.valid[cycle] == 1
                    assert built.left[cycle] == frame.left[4 * band + slot, x]
                    assert built.right[cycle] == frame.right[4 * band + slot, x]
                    assert built.line_start[cycle] == (x == 0)
                    assert built.frame_start[cycle] == (x == 0 and slot == 0 and band == 0)
                    seen[cycle] = True

    assert built.frame_starts == [4 * 7, 4 * band_starts[1][0]]
    assert len(built) == 4 * (band_starts[1][1] + 159 + 6) + 4 + 9
    idle = ~seen
    assert not (built.valid[idle].any() or built.frame_start[idle].any()
                or built.line_start[idle].any() or built.left[idle].any() or built.right[idle].any())


def test_next_frame_overlaps_last_band():
    frames = two_frames()
    built = stream.build(frames)
    last_band = 128 + 128 + 5
    start = last_band + 128
    assert built.frame_starts[1] == 4 * start

    # slot 0 opens the new frame while slots 1 to 3 finish the last band
    for group in range(start, start + 6):
        for slot in range(4):
            cycle = 4 * group + slot
            x = group - last_band - 2 * slot
            if x < 128:
                assert built.left[cycle] == frames[0].left[8 + slot, x]
            else:
                assert built.left[cycle] == frames[1].left[slot, group - start - 2 * slot]
    assert built.valid[4 * start:4 * (start + 6)].all()
    assert built.frame_start.sum() == 2
    assert built.line_start.sum() == sum(frame.height for frame in frames)


def test_expected_results_use_each_frame_settings():
    frames = two_frames()
    built = stream.build(frames, gap_groups_between_frames=1, offset_groups=3)
    expected = built.expected
    assert len(expected) == sum(frame.width * frame.height for frame in frames)
    assert [entry.cycle for entry in expected] == sorted(entry.cycle for entry in expected)

    by_cycle = {entry.cycle: entry for entry in expected}
    starts = stream.band_starts(frames, 1, 3)
    for frame, bands in zip(frames, starts):
        result = compute_frame(frame.left, frame.right, frame.settings)
        for band, g0 in enumerate(bands):
            for slot in range(4):
                for x in (0, 1, frame.width // 2, frame.width - 1):
                    entry = by_cycle[4 * (g0 + x + 2 * slot) + slot]
                    row = 4 * band + slot
                    assert entry.disparity == result.disparity[row, x]
                    assert entry.cost == result.cost[row, x]
                    assert entry.invalid == result.invalid[row, x]
                    assert entry.line_start == (x == 0)


def test_hex_files(tmp_path):
    frames = [stream.Frame(128, 1, threshold=200, seed=9)]
    built = stream.build(frames, offset_groups=stream.settings_offset_groups(), pad_cycles=3)
    accesses = stream.schedule_settings(frames, built.frame_starts)
    stream.write_files(tmp_path, built, accesses)

    lines = {name: (tmp_path / f"{name}.hex").read_text().split()
             for name in ("stim", "expect", "apb", "count")}
    assert {len(line) for line in lines["stim"]} == {25}
    assert {len(line) for line in lines["expect"]} == {5}
    assert {len(line) for line in lines["apb"]} == {24}
    assert [int(line, 16) for line in lines["count"]] == [len(built), 2, 512]

    first = built.frame_starts[0]
    stim = int(lines["stim"][first], 16)
    assert stim >> 96 == 0b111
    assert stim >> 48 & (1 << 48) - 1 == frames[0].left[0, 0]
    assert stim & (1 << 48) - 1 == frames[0].right[0, 0]

    entry = built.expected[0]
    word = int(lines["expect"][0], 16)
    assert word >> 18 == 0b11 and word >> 17 & 1 == entry.invalid
    assert word >> 8 & 0x1FF == entry.cost and word & 0xFF == entry.disparity

    assert int(lines["apb"][0], 16) == 0 << 64 | 0b101 << 48 | 0x008 << 32 | 200
    assert int(lines["apb"][1], 16) == 0 << 64 | 0b001 << 48 | 0x00C << 32 | 128


def test_settings_schedule():
    frames = [stream.Frame(1024, 1, seed=1),
              stream.Frame(1024, 1, p1=4, p2=8, seed=2),
              stream.Frame(256, 1, p1=4, p2=8, seed=3),
              stream.Frame(256, 1, p1=4, p2=8, seed=4)]
    built = stream.build(frames)
    accesses = stream.schedule_settings(frames, built.frame_starts)
    assert [(access.address, access.data, access.wait_busy) for access in accesses] == [
        (0x004, 4 | 8 << 8, True), (0x00C, 256, True)]
    assert accesses[0].cycle == built.frame_starts[0] + 1
    assert accesses[1].cycle == built.frame_starts[1] + 1
    assert all(access.write and not access.pslverr for access in accesses)

    with pytest.raises(ValueError):
        stream.schedule_settings([stream.Frame(1024, 1, threshold=5)], [399])
    short = [stream.Frame(128, 1, seed=1), stream.Frame(128, 1, threshold=5, seed=2)]
    assert stream.schedule_settings(short, [400, 912])
    with pytest.raises(ValueError):
        stream.schedule_settings(short, [1000, 1512], margin_cycles=600)
