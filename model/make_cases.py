#!/usr/bin/env python3
"""Writes every testbench case folder of a product from the reference model:
tests/cases/ and tests/illegal/ for sgm_top, tests/cases_2k/ for sgm_top_2k."""

import argparse
import os
import shutil
import sys
from dataclasses import dataclass

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import stream  # noqa: E402
from model.sgm_model import PRODUCTS, RELEASED, WIDTH_MAX, compute_frame, path_costs  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
ILLEGAL = os.path.join(ROOT, "tests", "illegal")
CASES_2K = os.path.join(ROOT, "tests", "cases_2k")

ID = 0x000
PENALTY = stream.PENALTY
THRESHOLD = stream.THRESHOLD
WIDTH = stream.WIDTH
STATUS = 0x010
UNMAPPED = 0x014

READY = 0x2
BUSY = 0x1
ZERO = 1 << 16

# apb.hex bits above the model's fields
EXPECT_WAIT = 1 << 51
IGNORE_BUSY = 1 << 52
IGNORE_READY = 1 << 53
MAY_ABORT = 1 << 54
HELD = 1 << 55
AFTER_RESET = 1 << 56

# reset.hex flags
CORE = 1
APB = 2
AT_LINE = 0 << 4
AFTER_ACCESS = 1 << 4
AFTER_SETUP = 2 << 4
APB_EDGES = 1 << 8

# frames of the race run: idle lines between the aligning read and the frame start
RACE_DELAYS = range(0, 44)

# frames of the zero run's race, the later half of the race run's delays
ZERO_RACE_DELAYS = range(24, 44)

# core reset offsets, in core cycles after a settings write completes
CORE_RESET_OFFSETS = (0, 1, 2, 3, 4, 5, 6, 8, 11, 14, 17, 21, 28, 35, 42, 56, 70, 98)

# APB reset offsets, in APB cycles after a settings write completes
APB_RESET_OFFSETS = (0, 1, 2, 3, 4, 5, 6, 7)


@dataclass
class Access:
    start: int
    write: bool
    address: int
    data: int
    pslverr: bool = False
    wait_busy: bool = False
    flags: int = 0

    def word(self):
        base = stream.ApbAccess(self.start, self.write, self.address, self.data & 0xFFFF_FFFF,
                                self.pslverr, self.wait_busy)
        return stream.apb_word(base) | self.flags


@dataclass
class Reset:
    anchor: int
    offset: int
    resume: int
    flags: int

    def word(self):
        return self.anchor << 96 | self.offset << 64 | self.resume << 32 | self.flags


class Case:
    def __init__(self, name, product):
        self.name = name
        self.product = product
        self.parts = []
        self.expect = []
        self.alternative = []
        self.length = 0
        self.accesses = []
        self.resets = []
        self.syncs = []
        self.window = None

    # stimulus
    def idle(self, count):
        self.parts.append(np.zeros((5, count), dtype=object))
        self.length += count
        return self.length - count

    def add(self, built, alternative=None):
        base = self.length
        columns = np.array([built.valid, built.frame_start, built.line_start,
                            built.left, built.right], dtype=object)
        self.parts.append(columns)
        self.length += len(built)
        expected = results(built)
        self.expect.append(expected)
        if alternative is None:
            self.alternative.append(expected)
        else:
            same = [np.array_equal(getattr(built, name), getattr(alternative, name))
                    for name in ("valid", "frame_start", "line_start", "left", "right")]
            if not all(same):
                raise ValueError(f"{self.name}: alternative stream differs in its input")
            self.alternative.append(results(alternative))
        return base

    def frames(self, frames, gap=0, alternative=None):
        width_max = self.product.width_max
        built = stream.build(frames, gap_groups_between_frames=gap, width_max=width_max)
        other = None if alternative is None else stream.build(alternative, gap_groups_between_frames=gap,
                                                               width_max=width_max)
        return self.add(built, other), built

    # APB
    def access(self, start, write, address, data, pslverr=False, wait_busy=False, flags=0):
        self.accesses.append(Access(start, write, address, data, pslverr, wait_busy, flags))
        return len(self.accesses) - 1

    def read(self, start, address, data, **options):
        return self.access(start, False, address, data, **options)

    def write(self, start, address, data, **options):
        return self.access(start, True, address, data, **options)

    def poll(self, start):
        return self.read(start, STATUS, READY, wait_busy=True)

    def settings(self, start, old, new, poll=True):
        before = stream.register_values(old)
        changes = [(address, data) for address, data in stream.register_values(new).items()
                   if before[address] != data]
        last = None
        for position, (address, data) in enumerate(changes):
            last = self.write(start, address, data, wait_busy=position == 0)
        return self.poll(start) if poll else last

    def reads_after_reset(self, start, first_flags=AFTER_RESET):
        self.read(start, PENALTY, 0x280A, flags=first_flags)
        self.read(start, THRESHOLD, 0x1FF)
        self.read(start, WIDTH, self.product.width_max)
        self.read(start, ID, self.product.identification)

    # bench control
    def barrier(self, line, access):
        self.syncs.append((line, access, 0))

    def deadline(self, line, access):
        self.syncs.append((line, access, 1))

    def reset(self, anchor, flags, offset=0, resume=0):
        self.resets.append(Reset(anchor, offset, resume, flags))

    # output
    def write_folder(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder)
        columns = np.concatenate(self.parts, axis=1) if self.parts else np.zeros((5, 0), dtype=object)
        valid, frame_start, line_start, left, right = (columns[n] for n in range(5))
        stim = [stream.stim_word(int(v), int(f), int(s), int(l), int(r))
                for v, f, s, l, r in zip(valid, frame_start, line_start, left, right)]
        expect = np.concatenate(self.expect) if self.expect else np.zeros((0, 5), dtype=np.int64)
        alternative = np.concatenate(self.alternative) if self.alternative else expect
        if len(expect) != int(np.sum(valid.astype(np.int64))):
            raise ValueError(f"{self.name}: expected results do not match the valid lines")
        has_alternative = not np.array_equal(expect, alternative)

        window_start, window_end = longest_run(valid.astype(np.int64)) if self.window else (0, 0)
        budget = len(stim) + 600 * (len(self.resets) + len(self.syncs)) + 4000
        control = [len(self.resets), len(self.syncs), int(has_alternative), budget,
                   window_start, window_end]

        put(folder, "stim.hex", stim, 25)
        put(folder, "expect.hex", [expect_word(row) for row in expect], 5)
        put(folder, "apb.hex", [access.word() for access in self.accesses], 24)
        put(folder, "count.hex", [len(stim), len(self.accesses), len(expect)], 8)
        put(folder, "control.hex", control, 8)
        put(folder, "reset.hex", [reset.word() for reset in self.resets], 32)
        put(folder, "sync.hex", [line << 64 | access << 32 | kind for line, access, kind in self.syncs], 24)
        if has_alternative:
            put(folder, "expect_alt.hex", [expect_word(row) for row in alternative], 5)
        return len(stim), len(self.accesses), len(expect)


def results(built):
    rows = np.flatnonzero(built.valid)
    return np.stack([built.frame_start[rows], built.line_start[rows], built.invalid[rows],
                     built.cost[rows], built.disparity[rows]], axis=1).astype(np.int64)


def expect_word(row):
    frame_start, line_start, invalid, cost, disparity = (int(value) for value in row)
    return stream.expect_word(stream.Expected(frame_start, line_start, invalid, cost, disparity, 0))


def put(folder, name, words, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(f"{word:0{digits}x}\n" for word in words)


def longest_run(valid):
    best = (0, 0)
    start = None
    for index, value in enumerate(list(valid) + [0]):
        if value and start is None:
            start = index
        elif not value and start is not None:
            if index - start > best[1] - best[0]:
                best = (start, index)
            start = None
    return best


def settings(p1, p2, threshold, width=128, zero=0):
    return {"p1": p1, "p2": p2, "threshold": threshold, "width": width, "zero": zero}


def frame(values, bands=1, kind="scene", seed=1, idle=0):
    return stream.Frame(values["width"], bands, values["p1"], values["p2"], values["threshold"],
                        kind=kind, seed=seed, idle=idle, zero=values.get("zero", 0))


def threshold_at(values, fraction, kind="scene", seed=1, bands=1, width_max=WIDTH_MAX):
    """Threshold that leaves about the given fraction of a frame's pixels invalid."""
    probe = frame(dict(values, threshold=511), bands, kind, seed)
    costs = compute_frame(probe.left, probe.right, probe.settings, width_max).cost
    return int(np.clip(np.quantile(costs, 1.0 - fraction), 0, 511))


def start_case(name, values, product):
    """A case whose first frame waits, after line 1, for its settings to reach the core."""
    case = Case(name, product)
    case.idle(2)
    poll = case.settings(0, stream.reset_settings(product), values)
    if poll is not None:
        case.barrier(1, poll)
    return case


# scenarios

def workload(product):
    values = settings(7, 35, 0)
    values["threshold"] = threshold_at(values, 0.1, seed=11, bands=4)
    case = start_case("workload", values, product)
    case.frames([frame(values, 4, seed=11), frame(values, 4, seed=12)])
    case.window = True
    return case


def penalties(product):
    # random descriptors make every disparity compete for the win, and small
    # penalties put most path costs on the P2 branch
    sets = [settings(0, 1, 0), settings(62, 63, 511), settings(10, 40, 0),
            settings(0, 63, 0), settings(1, 2, 511), settings(31, 32, 0),
            settings(0, 2, 511), settings(1, 3, 0), settings(1, 14, 0)]
    kinds = ["scene", "random", "scene", "random", "scene", "scene", "random", "random", "random"]
    for index, fraction in ((2, 0.5), (3, 0.3), (5, 0.2), (7, 0.4), (8, 0.3)):
        sets[index]["threshold"] = threshold_at(sets[index], fraction, kinds[index], seed=20 + index, bands=2)

    # last, a frame in which a candidate past the border has the lowest sum
    sets.append(settings(10, 40, 511))
    kinds.append("border")

    case = start_case("penalties", sets[0], product)
    for index, (values, kind) in enumerate(zip(sets, kinds)):
        if index:
            line = case.idle(4)
            case.barrier(line, poll)
        if kind == "border":
            start, _ = case.frames([border_frame(values, seed=20 + index)])
        else:
            start, _ = case.frames([frame(values, 2, kind, seed=20 + index)])
        if index + 1 < len(sets):
            poll = case.settings(start + 1, values, sets[index + 1])
    return case


def border_frame(values, seed):
    """Random descriptors, with columns 0 and 1 set so that at column 0 of every
    row but the first, disparity 1, past the border, has the lowest sum.

    Every cost of column 0 is 48, and column 1 matches only at disparity 1, so
    in the row below the up-right path charges disparity 0 at least P1 more than
    disparity 1. This needs P1 above 0 and P2 below 48.
    """
    built = frame(values, 2, "random", seed=seed)
    anchor = built.right[:, 0].copy()
    inverse = anchor ^ np.uint64((1 << stream.DESCRIPTOR_BITS) - 1)
    built.left[:, 0] = inverse
    built.left[:, 1] = anchor
    built.right[:, 1] = inverse
    sums = sum(path_costs(built.left, built.right, built.settings).values())
    if not np.all(sums[1:, 0, 1] < sums[1:, 0, 0]):
        raise ValueError("border frame: disparity 1 is not the lowest sum at column 0")
    return built


def wide(product):
    # the frame starts in the first cycle at which the core accepts after the initial reset
    case = Case("wide", product)
    case.frames([frame(stream.reset_settings(product), 2, seed=31)])
    return case


def wide_2k(product):
    # two frames of two bands back to back, at the full width and one pixel
    # short of it, whose rows cross every bank boundary and column 1,023/1,024.
    # The first starts at the reset settings in the first cycle at which the
    # core accepts after the initial reset.
    full = stream.reset_settings(product)
    short = dict(full, width=product.width_max - 1)
    case = Case("wide", product)
    base, built = case.frames([frame(full, 2, seed=31), frame(short, 2, seed=32)])
    starts = [base + start for start in built.frame_starts]
    poll = case.settings(starts[0] + 1, full, short)
    case.deadline(starts[1], poll)
    return case


def idle(product):
    # random descriptors, because on a scene the winner's path costs seldom
    # depend on the words that the register file holds over a gap
    values = settings(10, 40, 511)
    case = start_case("idle", values, product)
    first = [frame(values, 4, "random", seed=41, idle=[1, 5, 0]),
             frame(values, 2, "random", seed=42, idle=[5])]
    case.frames(first, gap=1)
    # a frame start in another slot phase, after every earlier pixel has entered
    case.idle(11)
    case.frames([frame(values, 3, "random", seed=43, idle=[0, 1])])
    return case


def frames(product, widths=(256, 128, 200, 128), bands=(2, 2, 1, 1)):
    # random descriptors, on which P1, P2 and T reach the results
    sets = [settings(p1, p2, 0, width) for (p1, p2), width in zip(((5, 60), (30, 31), (0, 10), (20, 63)), widths)]
    for index, values in enumerate(sets):
        values["threshold"] = threshold_at(values, 0.3, "random", seed=50 + index, bands=bands[index],
                                           width_max=product.width_max)
    case = start_case("frames", sets[0], product)
    base, built = case.frames([frame(values, count, "random", seed=50 + index)
                               for index, (values, count) in enumerate(zip(sets, bands))])
    starts = [base + start for start in built.frame_starts]
    for index in range(1, len(sets)):
        poll = case.settings(starts[index - 1] + 1, sets[index - 1], sets[index])
        case.deadline(starts[index], poll)
    return case


def frames_2k(product):
    # W moves between the full width, 128 and one short of the full width, and
    # each 128-pixel frame starts while the last band of a wider one still enters
    full = product.width_max
    return frames(product, widths=(full, 128, full - 1, 128), bands=(2, 2, 2, 1))


def apb(product):
    case = Case("apb", product)
    case.idle(2)

    # reset values and the first transfer
    case.read(0, ID, product.identification)
    case.read(0, PENALTY, 0x280A)
    case.read(0, THRESHOLD, 0x1FF)
    case.read(0, WIDTH, product.width_max)
    case.read(0, STATUS, READY, wait_busy=True)

    # legal writes, with bits outside the fields set
    field_bits = product.width_max.bit_length()
    case.write(0, PENALTY, 0xFFFF_C0C0 | 30 << 8 | 5)
    case.read(0, STATUS, READY | BUSY)
    case.read(0, PENALTY, 30 << 8 | 5)
    case.write(0, WIDTH, 0xFFFF_FFFF << field_bits & 0xFFFF_FFFF | 128, wait_busy=True)
    case.read(0, WIDTH, 128)

    # illegal values leave the registers alone
    for p1, p2 in ((30, 30), (40, 30), (0, 0), (63, 62)):
        case.write(0, PENALTY, p2 << 8 | p1, pslverr=True, wait_busy=True)
    case.read(0, PENALTY, 30 << 8 | 5)
    for width in (127, product.width_max + 1, 0, (1 << field_bits) - 1):
        case.write(0, WIDTH, width, pslverr=stream.width_refused(product, width))
    case.read(0, WIDTH, 128)

    # the top of the derivative's range, which the released field cannot hold
    if product.width_max > RELEASED.width_max:
        for width in (product.width_max, product.width_max - 1):
            case.write(0, WIDTH, width, pslverr=stream.width_refused(product, width), wait_busy=True)
            case.read(0, WIDTH, width)

    case.write(0, ID, 0x1234_5678, pslverr=True)
    case.write(0, STATUS, 0, pslverr=True)
    case.read(0, ID, product.identification)
    case.read(0, STATUS, READY, wait_busy=True)

    # unmapped addresses
    for address in (UNMAPPED, 0x018, 0x100, 0xFFC):
        case.read(0, address, 0, pslverr=True)
        case.write(0, address, 0xFFFF_FFFF, pslverr=True)

    # a second write waits for the first one's transfer
    case.write(0, THRESHOLD, 100, wait_busy=True)
    case.write(0, THRESHOLD, 200, flags=EXPECT_WAIT)
    case.read(0, THRESHOLD, 200)
    case.write(0, WIDTH, product.width_max, wait_busy=True)
    case.write(0, PENALTY, 62 << 8 | 61, flags=EXPECT_WAIT)
    case.write(0, WIDTH, 128, flags=EXPECT_WAIT)
    case.write(0, PENALTY, 62 << 8 | 62, pslverr=True)
    case.read(0, PENALTY, 62 << 8 | 61)
    poll = case.poll(0)

    values = settings(61, 62, 200)
    case.barrier(1, poll)
    case.frames([frame(values, 1, seed=61)])

    # an illegal write just before a frame changes nothing in the core
    line = case.idle(4)
    case.write(line, THRESHOLD, 0x0000_0000, wait_busy=True)
    case.write(line, PENALTY, 10 << 8 | 10, pslverr=True)
    poll = case.poll(line)
    case.barrier(line + 1, poll)
    case.frames([frame(dict(values, threshold=0), 1, seed=62)])
    return case


def race(product):
    values = [settings(10, 40, 0), settings(3, 24, 0), settings(20, 60, 0)]
    for item in values:
        item["threshold"] = threshold_at(values[0], 0.3, seed=71)
    case = start_case("race", values[0], product)

    poll = None
    for index, delay in enumerate(RACE_DELAYS):
        old = values[index % 3]
        new = values[(index + 1) % 3]
        line = case.idle(2 + delay)
        # an aligning read holds the stream at the line after it, so that the
        # settings write always starts two APB cycles before its transfer begins
        align = case.read(line, ID, product.identification)
        if poll is not None:
            case.barrier(line, poll)
        case.barrier(line + 1, align)
        case.write(line + 1, PENALTY, new["p2"] << 8 | new["p1"])
        poll = case.poll(line + 1)
        start, built = case.frames([frame(old, 1, seed=71)], alternative=[frame(new, 1, seed=71)])
        differ_in_every_row(case, built, old, new)
    return case


def differ_in_every_row(case, built, old, new):
    first = compute_frame(built.frames[0].left, built.frames[0].right, old)
    second = compute_frame(built.frames[0].left, built.frames[0].right, new)
    for row in range(stream.SLOTS):
        same = all(np.array_equal(a[row], b[row]) for a, b in zip(first, second))
        if same:
            raise ValueError(f"{case.name}: row {row} gives the same results under both settings")


def reset_core(product):
    values = settings(6, 28, 0)
    values["threshold"] = threshold_at(values, 0.2, seed=81, bands=2)
    late_threshold = threshold_at(values, 0.5, seed=83)
    case = start_case("reset_core", values, product)

    # a core reset in mid-frame, then a frame in the first accepted cycle
    start, built = case.frames([frame(values, 2, seed=81)])
    anchor = start + 500
    resume = start + len(built)
    case.reset(anchor, CORE | AT_LINE, resume=resume)
    case.read(anchor + 45, STATUS, 0, flags=IGNORE_BUSY)
    case.write(anchor + 46, THRESHOLD, late_threshold)
    first, built = case.frames([frame(stream.reset_settings(product), 1, seed=82)])
    assert first == resume

    # the APB side sends every register again after the core reset
    poll = case.poll(first + 10)
    case.read(first + 10, THRESHOLD, late_threshold)
    current = dict(values, threshold=late_threshold)
    line = case.idle(4)
    case.barrier(line, poll)
    case.frames([frame(current, 1, seed=83)])

    # core resets at every step of a settings transfer
    for index, offset in enumerate(CORE_RESET_OFFSETS):
        start, built = case.frames([frame(current, 1, seed=84 + index % 4)])
        p1 = 2 + index * 3 % 40
        following = dict(current, p1=p1, p2=p1 + 5 + index % 17)
        write = case.write(start + 20, PENALTY, following["p2"] << 8 | following["p1"], wait_busy=True)
        end = start + len(built)
        # every third reset resumes inside the frame, whose pixels must then be dropped
        resume = start + 420 if index % 3 == 1 else end
        case.reset(write, CORE | AFTER_ACCESS, offset=offset, resume=resume)
        line = case.idle(4)
        assert line == end
        poll = case.poll(resume)
        case.barrier(end + 1, poll)
        case.frames([frame(following, 1, seed=90 + index % 5)])
        current = following
    return case


def reset_apb(product):
    values = settings(9, 33, 0)
    values["threshold"] = threshold_at(values, 0.25, seed=101, bands=2)
    case = start_case("reset_apb", values, product)
    reset = stream.reset_settings(product)
    current = values

    points = [("after", offset) for offset in APB_RESET_OFFSETS] + [("waiting", 1), ("waiting", 5), ("last", 3)]
    for index, (kind, offset) in enumerate(points):
        if index == 4:
            current = frame_in_apb_reset(case, current)
        start, built = case.frames([frame(current, 2, seed=101 + index % 3)])
        issue = start + 30
        p1 = 4 + index * 5 % 30
        write = case.write(issue, PENALTY, (p1 + 9) << 8 | p1, wait_busy=True)
        if kind == "waiting":
            # the reset catches a second write that waits for the first transfer
            second = case.write(issue, THRESHOLD, 77, flags=EXPECT_WAIT | MAY_ABORT)
            case.reset(second, APB | AFTER_SETUP | APB_EDGES, offset=offset)
            case.read(issue, ID, product.identification, flags=HELD)
            case.reads_after_reset(issue, first_flags=0)
        else:
            case.reset(write, APB | AFTER_ACCESS | APB_EDGES, offset=offset)
            case.reads_after_reset(issue)
        case.read(issue, STATUS, READY, flags=IGNORE_BUSY)

        line = case.idle(4)
        if kind == "last":
            # the released top's reset width, written where the derivative resets wider
            last = dict(reset, width=RELEASED.width_max)
            poll = case.settings(issue, reset, last)
            case.barrier(line, poll)
            case.frames([frame(last, 1, seed=109)])
            break
        following = dict(current, p1=p1 + 1, p2=p1 + 20)
        poll = case.settings(issue, reset, following)
        case.barrier(line, poll)
        current = following
    return case


def frame_in_apb_reset(case, current):
    """A frame that starts in the middle of an APB reset keeps the core's settings.

    No transfer is under way when the reset falls, so the core holds the set of
    the last transfer, while the APB registers already hold their reset values.
    """
    line = case.idle(2)
    align = case.read(line, ID, case.product.identification)
    case.barrier(line + 1, align)
    case.reset(align, APB | AFTER_ACCESS | APB_EDGES, offset=0)
    # about 50 ns after the fall, well inside the 80 ns of the reset
    case.idle(70)
    case.reads_after_reset(line + 1)
    case.frames([frame(current, 1, seed=110)])
    following = dict(current, p1=current["p1"] + 2)
    poll = case.settings(line + 1, stream.reset_settings(case.product), following)
    barrier = case.idle(4)
    case.barrier(barrier, poll)
    return following


def reset_both(product):
    values = settings(12, 45, 0)
    values["threshold"] = threshold_at(values, 0.2, seed=121, bands=2)
    case = start_case("reset_both", values, product)

    start, built = case.frames([frame(values, 2, seed=121)])
    anchor = start + 400
    resume = start + len(built)
    case.reset(anchor, CORE | APB | AT_LINE, resume=resume)

    # the first APB access and the first frame both come in the first accepted cycle
    issue = anchor + 20
    case.read(issue, STATUS, BUSY, flags=AFTER_RESET | IGNORE_READY)
    case.reads_after_reset(issue, first_flags=0)
    reset = stream.reset_settings(product)
    first, built = case.frames([frame(reset, 1, seed=122)])
    assert first == resume

    following = settings(25, 50, 0)
    following["threshold"] = threshold_at(following, 0.4, seed=123)
    poll = case.settings(first + 1, reset, following)
    line = case.idle(4)
    case.barrier(line, poll)
    case.frames([frame(following, 1, seed=123)])
    return case


def zero(product):
    # whole frames with Z set, with frames at Z = 0 between them, on scenes and
    # random descriptors, and thresholds that mark from no pixel to nearly every
    # pixel invalid
    sets = [settings(10, 40, 0, zero=1), settings(10, 40, 0), settings(5, 30, 0, zero=1),
            settings(5, 30, 0, zero=1), settings(20, 60, 0, zero=1), settings(20, 60, 511, zero=1),
            settings(7, 35, 0, 200, zero=1), settings(7, 35, 0, 200)]
    kinds = ["scene", "scene", "random", "random", "random", "random", "scene", "scene"]
    fractions = [0.4, 0.4, 0.3, 1.0, 0.6, None, 0.2, 0.2]
    seeds = [141, 141, 142, 143, 144, 145, 146, 146]
    for values, kind, fraction, seed in zip(sets, kinds, fractions, seeds):
        if fraction is not None:
            values["threshold"] = threshold_at(values, fraction, kind, seed=seed)

    # frames back to back, so that the last band of each frame and the first
    # band of the next are in flight together with different Z
    switch = [settings(10, 40, 0, 128, zero=1), settings(10, 40, 0, 128), settings(3, 24, 0, 128, zero=1),
              settings(3, 24, 0, 200), settings(30, 31, 0, 128, zero=1), settings(30, 31, 0, 128, zero=1)]
    bands = [2, 1, 2, 1, 1, 1]
    for index, values in enumerate(switch):
        values["threshold"] = threshold_at(values, 0.5, "random", seed=151 + index, bands=bands[index])

    # THRESHOLD writes raced against the frame start as in the race run; the
    # three sets differ in T, and two of every three changes also change Z
    race = [settings(10, 40, 0, zero=1), settings(10, 40, 0), settings(10, 40, 0, zero=1)]
    for item, fraction in zip(race, (0.5, 0.6, 0.7)):
        item["threshold"] = threshold_at(item, fraction, "random", seed=181)

    case = start_case("zero", sets[0], product)
    following = sets[1:] + [switch[0]]
    for index, (values, kind, seed) in enumerate(zip(sets, kinds, seeds)):
        if index:
            line = case.idle(4)
            case.barrier(line, poll)
        start, built = case.frames([frame(values, 1, kind, seed=seed)])
        if values["threshold"] < 511 and values["zero"] and not built.invalid.any():
            raise ValueError(f"zero: frame {index} has no invalid pixel")
        poll = case.settings(start + 1, values, following[index])

    line = case.idle(4)
    case.barrier(line, poll)
    base, built = case.frames([frame(values, count, "random", seed=151 + index)
                               for index, (values, count) in enumerate(zip(switch, bands))])
    starts = [base + start for start in built.frame_starts]
    for index in range(1, len(switch)):
        poll = case.settings(starts[index - 1] + 1, switch[index - 1], switch[index])
        case.deadline(starts[index], poll)
    overlap_has_invalid(built)

    line = case.idle(4)
    poll = case.settings(line, switch[-1], race[0])
    for index, delay in enumerate(ZERO_RACE_DELAYS):
        old = race[index % 3]
        new = race[(index + 1) % 3]
        line = case.idle(2 + delay)
        align = case.read(line, ID, product.identification)
        case.barrier(line, poll)
        case.barrier(line + 1, align)
        case.write(line + 1, THRESHOLD, stream.register_values(new)[THRESHOLD])
        poll = case.poll(line + 1)
        start, built = case.frames([frame(old, 1, "random", seed=181)],
                                   alternative=[frame(new, 1, "random", seed=181)])
        differ_in_every_row(case, built, old, new)
    return case


def overlap_has_invalid(built):
    """Each frame's pixels that enter after the next frame start, and the next
    frame's pixels that enter before the frame's last one, hold an invalid result."""
    starts = stream.band_starts(built.frames)
    slot = np.arange(stream.SLOTS)[:, None]
    for index, (current, following) in enumerate(zip(built.frames, built.frames[1:])):
        x = np.arange(current.width)[None, :]
        last = (stream.SLOTS * (starts[index][-1] + x + 2 * slot) + slot).ravel()
        late = last[last > built.frame_starts[index + 1]]
        x = np.arange(following.width)[None, :]
        first = (stream.SLOTS * (starts[index + 1][0] + x + 2 * slot) + slot).ravel()
        early = first[first < late.max(initial=-1)]
        if not built.invalid[late].any() or not built.invalid[early].any():
            raise ValueError(f"zero: frames {index} and {index + 1} overlap without invalid results")


def threshold_z(product):
    # ID and a refused write to it, then Z beside T in THRESHOLD: reset value,
    # writes with every other bit set or clear, a frame that shows the written Z
    # in the core, and an APB reset
    case = Case("threshold_z", product)
    case.idle(2)
    case.read(0, ID, product.identification)
    case.write(0, ID, product.identification - 1, pslverr=True)
    case.read(0, ID, product.identification)
    case.read(0, THRESHOLD, 0x1FF)
    case.write(0, WIDTH, 128, wait_busy=True)
    case.write(0, THRESHOLD, ZERO | 100, wait_busy=True)
    case.read(0, THRESHOLD, ZERO | 100)
    case.write(0, THRESHOLD, 0xFFFF_FFFF, wait_busy=True)
    case.read(0, THRESHOLD, ZERO | 0x1FF)
    case.write(0, THRESHOLD, 0xFFFE_FFFF, wait_busy=True)
    case.read(0, THRESHOLD, 0x1FF)
    case.write(0, THRESHOLD, ZERO, wait_busy=True)
    case.read(0, THRESHOLD, ZERO)
    case.write(0, THRESHOLD, 0xFFFE_0000, wait_busy=True)
    case.read(0, THRESHOLD, 0)
    case.read(0, PENALTY, 0x280A)
    case.read(0, WIDTH, 128)

    values = settings(10, 40, 0, zero=1)
    values["threshold"] = threshold_at(values, 0.4, seed=161)
    case.write(0, THRESHOLD, 0xABCD_0000 | values["threshold"], wait_busy=True)
    case.read(0, THRESHOLD, ZERO | values["threshold"])
    poll = case.poll(0)
    case.barrier(1, poll)
    start, built = case.frames([frame(values, 1, seed=161)])

    # the APB reset clears Z, and a write of T alone then reaches the core with Z = 0
    issue = start + 30
    write = case.write(issue, PENALTY, 40 << 8 | 10, wait_busy=True)
    case.reset(write, APB | AFTER_ACCESS | APB_EDGES, offset=2)
    case.reads_after_reset(issue)
    case.read(issue, STATUS, READY, flags=IGNORE_BUSY)
    following = dict(values, zero=0, width=1024)
    poll = case.settings(issue, stream.reset_settings(product), following)
    case.read(issue, THRESHOLD, values["threshold"])
    line = case.idle(4)
    case.barrier(line, poll)
    case.frames([frame(following, 1, seed=162)])
    return case


def cut_frame(product):
    # a core reset in the last band of a frame, and the next frame's start in
    # the first accepted cycle while that band still enters in slots 1 to 3
    case = Case("cut_frame", product)
    case.idle(2)
    reset = stream.reset_settings(product)
    first = frame(reset, 1, "random", seed=131)
    second = frame(reset, 1, "random", seed=132)
    start, built = case.frames([first, second])
    resume = start + built.frame_starts[1]
    case.reset(resume - 200, CORE | AT_LINE, resume=resume)
    return case


SCENARIOS = [workload, penalties, wide, idle, frames, apb, race, reset_core, reset_apb, reset_both,
             zero, threshold_z]

# streams that the specification does not allow, each of which the bench must refuse
ILLEGAL_SCENARIOS = [cut_frame]

# the derivative's runs keep the released names, and only wide and frames change
# beyond the reset width and ID
SCENARIOS_2K = [workload, penalties, wide_2k, idle, frames_2k, apb, race, reset_core, reset_apb, reset_both,
                zero, threshold_z]

FOLDERS = {
    "sgm_top": ((CASES, SCENARIOS), (ILLEGAL, ILLEGAL_SCENARIOS)),
    "sgm_top_2k": ((CASES_2K, SCENARIOS_2K),),
}


def clear(root):
    if os.path.isdir(root):
        for entry in os.listdir(root):
            path = os.path.join(root, entry)
            if os.path.isdir(path):
                shutil.rmtree(path)
    os.makedirs(root, exist_ok=True)


def main():
    parser = argparse.ArgumentParser(description="writes the testbench cases of a product from the model")
    parser.add_argument("--product", choices=sorted(FOLDERS), default=RELEASED.top,
                        help="the top whose cases are written (default %(default)s)")
    args = parser.parse_args()

    product = PRODUCTS[args.product]
    for root, scenarios in FOLDERS[product.top]:
        clear(root)
        for scenario in scenarios:
            case = scenario(product)
            lines, accesses, pixels = case.write_folder(root)
            print(f"{case.name:12s} {lines:7d} lines {accesses:5d} accesses {pixels:7d} pixels "
                  f"{len(case.resets):3d} resets")


if __name__ == "__main__":
    main()
