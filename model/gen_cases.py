#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from case_writer import (  # noqa: E402
    CAPTURE_RESET_CYCLES, MINIMUM_RESET_PS, RESET_BOTH, RESET_MAIN, RESET_RING, Case,
)
from lrp_model import (  # noqa: E402
    ARM_GAP, ARM_LATE, ARM_OFFSET, ARM_OVERLAP, ARM_PENDING, ARM_PRI, ARM_RANGE, CONFIG_MASKS, CONTROL_ARM,
    CONTROL_FLUSH, EDLC, GAP, MISMATCH, NO_PATH, REG_ARM_RESULT, REG_ARM_TIME_HI, REG_ARM_TIME_LO,
    REG_CAP_ADDR, REG_CAP_DATA, REG_COMMIT, REG_CONTROL, REG_ID, REG_LOG_ADDR, REG_LOG_WPTR, REG_PRI, REG_START_LO,
    REG_START_HI, REG_STATUS, STATUS_ARM_BUSY, STATUS_CAP_BUSY, STATUS_CAP_READY, STATUS_READY, UNDERRUN, FrameConfig,
    arm_result_word, id_register,
)
from stimulus import Channel, Tap, words_from_bits  # noqa: E402

USAGE = """\
usage: python3 model/gen_cases.py [--out DIR] [--directed-out DIR] [--list] [--check] [RUN ...]

Writes the testbench case files, one per run, to tests/cases/ (NUM_BINS as set in rtl/lrp_pkg.sv)
and to tests/cases/bins32/ and tests/cases/bins96/ for the sized builds. The directed runs,
which the sign-off bench does not run, go to tests/directed/ (--directed-out).
With no RUN every case is written. --list prints the runs with their word
count and the timer bound at END. --check compares the files on disk with
freshly generated ones and fails if any differ.
"""

ROOT = Path(__file__).resolve().parent.parent
NUM_BINS = int(re.search(r"parameter int NUM_BINS = (\d+);", (ROOT / "rtl" / "lrp_pkg.sv").read_text()).group(1))


# FRAME HELPERS
def standard(num_bins, **values):
    n = num_bins
    base = dict(start=0, pri=n // 4 + 8, offset=n + 32, preamble=16, payload=128, gap=n // 4 + 8, commit=128,
                win_offset=16, width=4, late=4, mask=0xF, fp_margin=48, ratio=24, mismatch_limit=4,
                fail_limit=8)
    base.update(values)
    return FrameConfig(**base)


def keyed_bits(rng, count, last=1):
    bits = [rng.getrandbits(1) for _ in range(count)]
    if last is not None:
        bits[-1] = last
    return bits


def path(first_bin, width, amp, **values):
    return Tap(delay=first_bin + width - 1, amp=amp, **values)


def begin(case):
    case.wait_ready()
    case.wait_time(1000)


def next_start(case, cfg, extra_packets=2):
    return case.start_after(case.arm_packets(cfg) + extra_packets)


def single_frame(case, cfg, bits, note="", push=True, start=None):
    if push:
        case.ks_push(words_from_bits(bits), note=f"keystream {note}".strip())
    if start is None:
        start = next_start(case, cfg)
    frame = case.arm(cfg.with_values(start=start), bits, note=note)
    result = case.expect_result(frame, note=note)
    return frame, result


def back_to_back(case, configs, bit_lists, notes):
    results = []
    running = None
    start = next_start(case, configs[0])
    for cfg, bits, note in zip(configs, bit_lists, notes):
        frame = case.arm(cfg.with_values(start=start), bits, note=note)
        if running is not None:
            results.append(case.expect_result(*running))
        case.wait_time(frame.cfg.start + 1)
        running = (frame, note)
        start = frame.cfg.end(case.num_bins) + 1
    results.append(case.expect_result(*running))
    return results


def require(condition, text):
    if not condition:
        raise AssertionError(text)


def found_bins(result):
    return [r.fp_bin if r.found else None for r in result.antennas]


# Over eight noise frames each antenna has its peak once in every lane, four times in group 0 and four
# times in group 1, and every bin of the two groups is used twice.
def noise_peak_bin(step, antenna):
    return 8 * ((step // 4 + antenna) % 2) + (step + 2 * antenna) % 8


# WORKLOAD
def workload_channels(n):
    return [
        Channel(seed=0x1234, nmask=1, taps=(Tap(n // 4 + 4, 9), Tap(n // 4 + 13, 4))),
        Channel(seed=0x9876, nmask=1, taps=(Tap(n // 4 + 2, 8), Tap(n // 4 + 17, 3))),
        Channel(seed=0x5555, nmask=3, taps=(Tap(n // 4 + 9, 10), Tap(n // 4 + 19, 5))),
        Channel(seed=0x0F0F, nmask=1, taps=(Tap(n // 4 + 2, 7), Tap(n // 4 + 24, 4))),
    ]


def workload(num_bins=NUM_BINS, count=6, payload=384):
    case = Case(num_bins)
    rng = random.Random(100 + num_bins)
    begin(case)
    case.channels(workload_channels(num_bins))
    variants = [
        dict(width=4, late=4, win_offset=16, mask=0xF),
        dict(width=6, late=7, win_offset=23, mask=0xD),
        dict(width=4, late=8, win_offset=100, mask=0x9),
        dict(width=8, late=9, win_offset=255, mask=0xF, fp_margin=96),
        dict(width=3, late=5, win_offset=8, mask=0x6),
        dict(width=5, late=6, win_offset=77, mask=0xB),
    ]
    configs = [standard(num_bins, payload=payload, commit=payload, **variants[i % len(variants)])
               for i in range(count)]
    bit_lists = [keyed_bits(rng, payload) for _ in range(count)]
    for bits in bit_lists:
        case.ks_push(words_from_bits(bits))
    case.figure_workload(True)
    results = back_to_back(case, configs, bit_lists, [f"workload {i}" for i in range(count)])
    case.figure_workload(False)
    for result in results:
        require(result.accept, f"workload frame not accepted: {result.reason:#x}")
    case.end()
    return case


# FIRST PATH
def first_path(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(200 + n)
    begin(case)
    width, late = 8, 15
    edges = [0, 3, n - 16, n - 1]
    base = standard(n, width=width, late=late, payload=192, commit=192, fp_margin=96, mismatch_limit=6,
                    fail_limit=16)

    def channels_for(bins, skip=()):
        return [Channel(seed=0x3100 + a, nmask=1,
                        taps=() if a in skip else (path(bins[a], width, 10),))
                for a in range(4)]

    # edge bins, one antenna in charge at a time
    case.channels(channels_for(edges))
    plan = [(0xF, 16, 0), (0xE, 23, 1), (0xC, 200, 2), (0x8, 255, 3)]
    for mask, win_offset, antenna in plan:
        cfg = base.with_values(mask=mask, win_offset=win_offset)
        frame, result = single_frame(case, cfg, keyed_bits(rng, cfg.payload), note=f"edge antenna {antenna}")
        require(found_bins(result) == edges, f"first paths {found_bins(result)}")
        require(result.accept and result.antenna == antenna, f"edge antenna {antenna}: {result.reason:#x}")
        case.read_frame_log(case.results_logged - 1)

    # reversed order, offsets 0 and 7
    reverse = list(reversed(edges))
    case.channels(channels_for(reverse))
    for mask, win_offset in [(0xF, 64), (0x7, 135)]:
        cfg = base.with_values(mask=mask, win_offset=win_offset)
        frame, result = single_frame(case, cfg, keyed_bits(rng, cfg.payload), note="edges reversed")
        require(result.accept, f"reversed: {result.reason:#x}")
    case.read_capture([0, 1, 62, 63, 64, 127, 128 + n - 16, 191, 192, 255])

    # loud noise through every integrator lane
    # OFFSET is 4 modulo 8, so four neighbouring profile words cover all eight lanes between the two positions.
    case.channels([Channel(seed=0x3300 + a, nmask=15, taps=(path(12 + 9 * a, width, 15),)) for a in range(4)])
    cfg = base.with_values(offset=n + 36, pri=(2 * n + 68 + 7) // 8, win_offset=70, fp_margin=200)
    frame, result = single_frame(case, cfg, keyed_bits(rng, cfg.payload), note="loud noise")
    case.read_capture([64 * a + 20 + k for a in range(4) for k in range(4)])

    # loud noise at the other sample offsets
    # Every lane of a window is read at the remaining offsets of both positions, so that each lane of
    # the alignment shifter carries large energies at each shift.
    for win_offset in (64, 65, 67):
        cfg = base.with_values(offset=n + 36, pri=(2 * n + 68 + 7) // 8, win_offset=win_offset, fp_margin=200,
                               payload=64, commit=64)
        frame, result = single_frame(case, cfg, keyed_bits(rng, 64), note=f"loud noise, offset {win_offset % 8}")
        antenna = win_offset % 4
        case.read_capture([64 * antenna + 24 + k for k in range(8)])

    # noise peak in every lane on every antenna
    # The position-1 tap of each preamble pulse lands in bin B of the previous pulse's position-1 window.
    # The true noise level hides the early path at n/4 behind the threshold, a lower one does not. A weaker
    # second peak in the same half of the group leaves the noise level alone, but a search that let both
    # lanes win would take the OR of the two bins and hide every path.
    flat = base.with_values(width=1, late=3, fp_margin=24, payload=64, commit=64)

    def noise_peaks(turn):
        for step in range(8):
            peaks = [noise_peak_bin(step, a) for a in range(4)]
            seconds = [peak - peak % 4 + (peak + 1 + (a + turn) % 3) % 4 for a, peak in enumerate(peaks)]
            case.channels([Channel(seed=0x3400 + a, nmask=1,
                                   taps=(Tap(n // 4 + a, 6), Tap(n // 2 + a, 15),
                                         Tap(flat.offset + peaks[a] - 8 * flat.pri, 12, phases=1),
                                         Tap(flat.offset + seconds[a] - 8 * flat.pri, 6, phases=1)))
                           for a in range(4)])
            cfg = flat.with_values(win_offset=90 + 3 * step + 24 * turn)
            frame, result = single_frame(case, cfg, keyed_bits(rng, 64),
                                         note=f"noise peak in bins {peaks}, second in {seconds}")
            require(found_bins(result) == [n // 2 + a for a in range(4)], f"noise peaks: {found_bins(result)}")
            for a, (peak, second) in enumerate(zip(peaks, seconds)):
                profile = result.antennas[a].profile
                require(int(profile[1].argmax()) == peak, f"noise peak of antenna {a} not in bin {peak}")
                lower = int(max(profile[1][b] for b in range(n) if b // 4 != peak // 4))
                require(int(profile[0][n // 4 + a]) > lower + cfg.fp_margin, f"antenna {a}: early path too weak")
                half = range(peak - peak % 4, peak - peak % 4 + 4)
                rest = max(int(profile[1][b]) for b in half if b not in (peak, second))
                both = int(profile[1][peak]) | int(profile[1][second])
                require(rest < profile[1][second] < profile[1][peak], f"antenna {a}: second peak out of order")
                require(int(profile[0].max()) <= both + cfg.fp_margin, f"antenna {a}: OR of the peaks too low")
            case.read_frame_log(case.results_logged - 1)

    noise_peaks(0)

    # no path on one antenna, then on every antenna
    case.channels(channels_for([20, 25, 30, 35], skip=(1,)))
    cfg = base.with_values(win_offset=31)
    frame, result = single_frame(case, cfg, keyed_bits(rng, cfg.payload), note="no path on antenna 1")
    require(result.accept and not result.antennas[1].found, "antenna 1 must have no path")
    case.read_frame_log(case.results_logged - 1)

    # profile saturation on antenna 0
    if n == NUM_BINS:
        burst = tuple(Tap(20 + i, 15) for i in range(4))
        case.channels([Channel(seed=0x3200, nmask=3, taps=burst)] + channels_for([20, 25, 30, 35])[1:])
        cfg = base.with_values(preamble=1100, payload=64, commit=64, win_offset=17, fp_margin=400)
        frame, result = single_frame(case, cfg, keyed_bits(rng, 64), note="profile saturation")
        require(int(result.antennas[0].profile[0].max()) == 65535 and result.accept, "saturation frame")
        case.read_capture(range(10, 26))

    case.channels(channels_for([0, 0, 0, 0], skip=(0, 1, 2, 3)))
    cfg = base.with_values(win_offset=47)
    frame, result = single_frame(case, cfg, keyed_bits(rng, cfg.payload), note="no path anywhere")
    require(result.reason & NO_PATH and result.timestamp == 0, "no path expected")
    case.read_frame_log(case.results_logged - 1)

    # second peak at the other two distances from the noise peak
    # The peak and the second peak then meet in every ordered pair of lanes, so that each compare of the
    # search is the only one to stop the second lane from winning in some frame. These frames come last to
    # leave the keyed bits and start times of the frames above unchanged.
    noise_peaks(1)
    noise_peaks(2)

    # one step short of each spacing limit at this size
    far = case.high + 1_000_000
    case.arm(base.with_values(start=far, gap=n // 4 + 7), expect=ARM_GAP, note="gap one short")
    case.arm(base.with_values(start=far, offset=n + 31), expect=ARM_OFFSET, note="offset one short")
    case.arm(base.with_values(start=far, pri=n // 4 + 7), expect=ARM_PRI, note="PRI one short")
    case.end()
    return case


# TRACKING
def tracking(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(300 + n)
    begin(case)
    width = 8
    payload = 448
    base = standard(n, width=width, late=6, payload=payload, commit=payload, fp_margin=96, mismatch_limit=40,
                    fail_limit=64)

    # clamps at both ends
    case.channels([
        Channel(seed=0x4100, nmask=1, taps=(path(1, width, 10, drift=-1),)),
        Channel(seed=0x4101, nmask=1, taps=(path(n - 1, width, 9, phases=1), path(n - 1, width, 4, phases=2),
                                            path(n + 1, width, 9, phases=2))),
        Channel(seed=0x4102, nmask=1, taps=(path(-3, width, 9),)),
        Channel(seed=0x4103, nmask=1, taps=(path(n - 1, width, 9),)),
    ])
    frame, result = single_frame(case, base, keyed_bits(rng, payload), note="clamp both ends")
    low, high = result.antennas[0].tracked, result.antennas[1].tracked
    require(min(low) == 0 and -1 in result.antennas[0].moves[low.index(0):], f"low clamp not reached {low}")
    require(max(high) == n - 1 and 1 in result.antennas[1].moves[high.index(n - 1):], f"high clamp {high}")
    require(result.antennas[2].tracked[-1] == 0 and result.antennas[3].tracked[-1] == n - 1, "static ends")
    case.read_frame_log(case.results_logged - 1)

    # ordinary moves up and down
    case.channels([
        Channel(seed=0x4200, nmask=1, taps=(path(n // 2, width, 9, phases=1), path(n // 2, width, 4, phases=2),
                                            path(n // 2 + 2, width, 9, phases=2))),
        Channel(seed=0x4201, nmask=1, taps=(path(n // 2 - 4, width, 10, drift=-1),)),
        Channel(seed=0x4202, nmask=1, taps=(path(n // 4, width, 9), path(n // 4 + 6, width, 6, phases=2))),
        Channel(seed=0x4203, nmask=1, taps=(path(n // 3, width, 9),)),
    ])
    cfg = base.with_values(win_offset=39, late=9)
    frame, result = single_frame(case, cfg, keyed_bits(rng, payload), note="ordinary moves")
    require(result.antennas[0].tracked[-1] > result.antennas[0].tracked[0], "no upward move")
    require(result.antennas[1].tracked[-1] < result.antennas[1].tracked[0], "no downward move")
    case.read_frame_log(case.results_logged - 1)

    # two segments only: no move is ever applied
    cfg = base.with_values(payload=128, commit=128, win_offset=40)
    frame, result = single_frame(case, cfg, keyed_bits(rng, 128), note="two segments")
    require(all(len(set(r.tracked)) == 1 for r in result.antennas), "two segments never move")

    # every antenna drifts down one bin per segment
    # A four-bin pulse moves off a first path that stands still within four segments, so a partition
    # that stops tracking drops out of the in-use mask in the log.
    narrow = 4
    case.channels([Channel(seed=0x4300 + a, nmask=1, taps=(path(first, narrow, 9, drift=-1),))
                   for a, first in enumerate((n // 8 + 4, n // 4 + 6, n // 2, n // 2 + 10))])
    cfg = base.with_values(width=narrow, late=6, fp_margin=48, mismatch_limit=8, fail_limit=40, win_offset=41)
    frame, result = single_frame(case, cfg, keyed_bits(rng, payload), note="drift on every antenna")
    require(result.accept and result.in_use == 0xF, f"drift: {result.reason:#x} in use {result.in_use:#x}")
    require(all(r.tracked[-1] <= r.tracked[0] - 4 for r in result.antennas), "drift not followed")
    case.read_frame_log(case.results_logged - 1)

    # energy at the far end of the record
    # The tap at fp+7 gives the peak of the segment sums. If that sum comes out short, the tap at fp-1
    # rises above half of the peak and the path moves down. The tap at fp-3 is always sent at the other
    # position, and it also pulls the path down if the sums take a pulse at the wrong position.
    def far_end(a, first):
        return Channel(seed=0x4400 + a, taps=(Tap(first, 6), Tap(first - 1, 4, phases=2),
                                              Tap(first + 7, 10, phases=2),
                                              Tap(first - 3, 10, phases=2, invert_mod=1)))

    case.channels([far_end(a, n // 4 + 3 * a) for a in range(4)])
    cfg = base.with_values(width=1, late=3, fp_margin=48, mismatch_limit=8, fail_limit=8, win_offset=58)
    frame, result = single_frame(case, cfg, keyed_bits(rng, payload), note="far end of the record")
    require(result.accept and result.in_use == 0xF, f"far end: {result.reason:#x} in use {result.in_use:#x}")
    require(all(set(r.tracked) == {r.fp_bin} for r in result.antennas), "far end must hold still")
    case.read_frame_log(case.results_logged - 1)

    # every record byte in a balanced segment
    # Twice the sum at the first path exceeds the peak by 6 and twice the sum at the low tap equals
    # it, so a change of a few counts in any of these record bytes moves the path. An upward move
    # gives mismatches, a downward one brings the tap at +12 into the late energy, and either drops
    # that antenna from the in-use mask.
    def balanced(a, first, low, peak):
        return Channel(seed=0x4500 + a, taps=(Tap(first, 3), Tap(first + low, 3, phases=2, invert_mod=64),
                                              Tap(first + peak, 6, phases=2, invert_mod=64),
                                              Tap(first + 12, 15, phases=2)))

    layouts = [
        ((20, -1, 3), (33, -2, 6), (28, -3, 8), (47, -4, 11)),
        ((22, -1, 2), (35, -2, 4), (41, -3, 5), (52, -4, 7)),
        ((18, -1, 9), (31, -2, 10), (40, -3, 8), (43, -4, 3)),
    ]
    flat = base.with_values(width=1, late=13, ratio=16, fp_margin=24, mismatch_limit=8, fail_limit=8, payload=256,
                            commit=256)
    for index, layout in enumerate(layouts):
        case.channels([balanced(a, *taps) for a, taps in enumerate(layout)])
        cfg = flat.with_values(win_offset=60 + 13 * index)
        frame, result = single_frame(case, cfg, keyed_bits(rng, 256), note=f"balanced segments {index}")
        require(result.accept and result.in_use == 0xF, f"balanced: {result.reason:#x} in use {result.in_use:#x}")
        require(all(r.tracked == [first] * 4 for r, (first, _, _) in zip(result.antennas, layout)),
                "balanced segments must hold still")
        case.read_frame_log(case.results_logged - 1)
    case.end()
    return case


# ARMING
def arming(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(400 + n)
    begin(case)
    case.channels(workload_channels(n))
    base = standard(n, payload=128, commit=128)

    # offset and PRI at the limit
    limit = base.with_values(offset=n + 32, pri=(2 * n + 64) // 8, gap=n // 4 + 8)
    frame, result = single_frame(case, limit, keyed_bits(rng, 128), note="offset, PRI and gap at the limit")
    require(result.accept, "limit frame rejected")
    case.read_frame_log(case.results_logged - 1)
    wide = base.with_values(offset=n + 40, pri=(2 * n + 72) // 8, win_offset=19)
    frame, result = single_frame(case, wide, keyed_bits(rng, 128), note="PRI at the limit, wider offset")
    require(result.accept, "wide limit frame rejected")

    # position 1 in the second window slot, at every sample offset
    # An offset that is not a multiple of 8 gives the two windows of a pulse different sample offsets.
    for win_offset, extra in [(16, 4), (25, 5), (34, 3), (43, 4)]:
        odd = base.with_values(offset=n + 32 + extra, pri=(2 * n + 64 + extra + 7) // 8, win_offset=win_offset)
        frame, result = single_frame(case, odd, keyed_bits(rng, 128), note=f"offset n+{32 + extra}")
        require(result.accept and result.in_use == 0xF, f"odd offset: {result.reason:#x}")
        case.read_frame_log(case.results_logged - 1)

    # one step past each limit
    start = case.high + 1_000_000
    rejects = [
        (limit.with_values(offset=n + 31), ARM_OFFSET, "offset one short"),
        (limit.with_values(offset=n + 33), ARM_PRI, "offset one over the PRI"),
        (limit.with_values(pri=(2 * n + 64) // 8 - 1), ARM_PRI, "PRI one short"),
        (limit.with_values(gap=n // 4 + 7), ARM_GAP, "gap one short"),
        (limit.with_values(pri=0), ARM_RANGE | ARM_PRI, "PRI zero"),
        (limit.with_values(preamble=0), ARM_RANGE, "preamble zero"),
        (limit.with_values(payload=0, commit=0), ARM_RANGE, "payload zero"),
        (limit.with_values(payload=100, commit=0), ARM_RANGE, "payload not a multiple of 64"),
        (limit.with_values(payload=65535, commit=0), ARM_RANGE, "payload over 65472"),
        (limit.with_values(commit=129), ARM_RANGE, "commit over payload"),
        (limit.with_values(win_offset=7), ARM_RANGE, "window offset 7"),
        (limit.with_values(width=0), ARM_RANGE, "width 0"),
        (limit.with_values(width=9), ARM_RANGE, "width 9"),
        (limit.with_values(late=0), ARM_RANGE, "late 0"),
        (limit.with_values(pri=1, offset=0, gap=0, win_offset=0, width=15), ARM_RANGE | ARM_OFFSET | ARM_PRI
         | ARM_GAP, "every static reason"),
    ]
    for cfg, reasons, note in rejects:
        case.arm(cfg.with_values(start=start), expect=reasons, note=note)

    # late starts
    case.arm(limit.with_values(start=case.low - 500), expect=ARM_LATE, note="start in the past")
    case.arm(limit.with_values(start=(1 << 37) - 20), expect=ARM_LATE, note="start just before zero")
    case.arm(limit.with_values(start=(1 << 36) + case.high + 40000), expect=ARM_LATE, note="start half a wrap away")
    case.arm(limit.with_values(start=(1 << 36) - 1000, pri=0), expect=ARM_RANGE | ARM_PRI,
             note="far start, not late")

    # pending, overlap, then back to back with new settings
    first_cfg = base.with_values(payload=256, commit=256, width=6, late=5, win_offset=20, mask=0xF)
    first_bits = keyed_bits(rng, 256)
    case.ks_push(words_from_bits(first_bits), note="keystream pending test")
    first = case.arm(first_cfg.with_values(start=next_start(case, first_cfg) + 1500), first_bits,
                     note="waiting frame")
    first_end = first.cfg.end(n)
    second_cfg = base.with_values(payload=192, commit=192, width=3, late=11, offset=n + 48,
                                  pri=(2 * n + 80) // 8, win_offset=131, mask=0x7, fp_margin=40, preamble=12,
                                  gap=n // 4 + 30, ratio=24, mismatch_limit=3, fail_limit=5)
    case.arm(second_cfg.with_values(start=first_end + 1), expect=ARM_PENDING, note="second while one waits")
    case.wait_time(first.cfg.start + 1)
    case.arm(second_cfg.with_values(start=first_end), expect=ARM_OVERLAP, note="start at E")
    case.arm(second_cfg.with_values(start=first_end - 700), expect=ARM_OVERLAP, note="start inside the frame")
    second_bits = keyed_bits(rng, 192)
    case.ks_push(words_from_bits(second_bits), note="keystream back to back")
    second = case.arm(second_cfg.with_values(start=first_end + 1), second_bits, note="start at E+1")
    first_result = case.expect_result(first, note="waiting frame")
    second_result = case.expect_result(second, note="start at E+1")
    require(first_result.accept and second_result.accept, "back-to-back frames rejected")
    case.read_frame_log(case.results_logged - 1)

    # sweep while a long frame runs, then while idle
    long_cfg = base.with_values(payload=64, commit=64, gap=50000, win_offset=12)
    long_bits = keyed_bits(rng, 64)
    case.ks_push(words_from_bits(long_bits), note="keystream long frame")
    long_frame = case.arm(long_cfg.with_values(start=next_start(case, long_cfg)), long_bits, note="long gap")
    case.wait_time(long_frame.cfg.start + 200)
    sweep_cfg = standard(n, preamble=1, payload=64, commit=64, win_offset=9)
    case.arm_sweep(sweep_cfg)
    long_result = case.expect_result(long_frame, note="long gap")
    require(long_result.accept, "long frame rejected")
    case.arm_sweep(sweep_cfg)
    case.end()
    return case


# KEYSTREAM
def keystream(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(500 + n)
    begin(case)
    case.channels(workload_channels(n))
    payload = 384
    segments = payload // 64
    base = standard(n, payload=payload, commit=payload, mismatch_limit=2)

    def junk(count):
        return [rng.getrandbits(64) for _ in range(count)]

    # full buffer with ks_valid held through the segment reads
    bits = [keyed_bits(rng, payload) for _ in range(2)]
    case.ks_push(words_from_bits(bits[0]) + words_from_bits(bits[1]), note="two frames")
    case.ks_push(junk(256 - 2 * segments), note="filler to 256")
    case.ks_push(junk(2 * segments), note="words held by a full buffer")
    case.settle(400)
    results = back_to_back(case, [base, base.with_values(win_offset=29)], bits, ["full buffer 0", "full buffer 1"])
    for result in results:
        require(result.accept and result.mismatches == 0, "full-buffer frame")
    case.read_frame_log(case.results_logged - 1)
    require(len(case.link.fifo) == 256 and not case.link.queue, "buffer must be full again")
    case.flush()

    # capacity is exactly 256 words
    bits = keyed_bits(rng, payload)
    case.ks_push(junk(256), note="filler to 256")
    case.ks_push(words_from_bits(bits), note="words that must survive the flush")
    case.settle(400)
    case.flush()
    frame, result = single_frame(case, base.with_values(win_offset=44), bits, push=False, note="after flush")
    require(result.accept, "frame after flush")

    # underrun in segment 2, remaining words discarded, next frame clean
    bits = keyed_bits(rng, payload)
    words = words_from_bits(bits)
    case.ks_push(words[:2], note="first two words only")
    case.settle(50)
    case.ks_hold(True)
    case.ks_push(words[2:], note="late words, discarded")
    cfg = base.with_values(win_offset=51)
    frame = case.arm(cfg.with_values(start=next_start(case, cfg)), bits, note="underrun in segment 2")
    result = case.expect_result(frame, note="underrun in segment 2")
    require(result.reason & UNDERRUN and frame.underrun_segment == 2, "underrun expected")
    case.ks_hold(False)
    bits = keyed_bits(rng, payload)
    frame, result = single_frame(case, base.with_values(win_offset=60), bits, note="clean frame after underrun")
    require(result.accept, "frame after underrun")
    case.read_frame_log(case.results_logged - 2)

    # underrun at the first word, then flush clears the discard count
    cfg = base.with_values(win_offset=70, payload=128, commit=128)
    frame = case.arm(cfg.with_values(start=next_start(case, cfg)), keyed_bits(rng, 128), note="no keystream")
    result = case.expect_result(frame, note="no keystream")
    require(frame.underrun_segment == 0 and case.link.discard == 2, "discard count 2 expected")
    case.flush()
    bits = keyed_bits(rng, payload)
    frame, result = single_frame(case, base.with_values(win_offset=85), bits, note="after flush of discard")
    require(result.accept, "frame after discard flush")
    case.end()
    return case


# ERRORS
def errors(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(600 + n)
    begin(case)
    case.channels(workload_channels(n))
    base = standard(n, payload=192, commit=192, pri=n // 4 + 14, mismatch_limit=3)

    # valid low inside a payload window of an enabled antenna
    cfg = base.with_values(start=next_start(case, base))
    window_word = (cfg.window_start(cfg.payload_cycle(70), 1) + 20) // 8
    case.gap(2, window_word, window_word + 1)
    frame, result = single_frame(case, cfg, keyed_bits(rng, 192), note="gap in a window", start=cfg.start)
    require(result.reason & GAP and result.timestamp == 0, "gap reason expected")
    case.read_frame_log(case.results_logged - 1)

    # valid low between windows and on a disabled antenna
    cfg = base.with_values(start=next_start(case, base), mask=0x7, win_offset=24)
    between = cfg.window_start(cfg.preamble_cycle(cfg.preamble - 1), 1) // 8 + 20
    case.gap(1, between, between + 2)
    inside = (cfg.window_start(cfg.preamble_cycle(3), 0) + 30) // 8
    case.gap(3, inside, inside)
    frame, result = single_frame(case, cfg, keyed_bits(rng, 192), note="gaps outside use", start=cfg.start)
    require(result.accept and not result.antennas[1].gap and result.antennas[3].gap, "gap outside use")
    case.read_frame_log(case.results_logged - 1)

    # valid low right next to the windows, then on their first and last words
    # A window that starts on a word boundary covers one word less, so the outside and reach word cases are
    # repeated for it. Every antenna takes the gap, and the log is read for the gap mask of each partition
    # because the result only carries their OR.
    edge = base.with_values(payload=64, commit=64)
    placements = [("outside", 61), ("outside, word aligned", 64), ("reach word", 61),
                  ("reach word, word aligned", 64), ("first word", 61)]
    for placement, win_offset in placements:
        cfg = edge.with_values(start=next_start(case, edge), win_offset=win_offset)
        reach = cfg.search_done_word(n)
        first = (cfg.window_start(cfg.payload_cycle(0), 0) - 8) // 8
        inside = not placement.startswith("outside")
        for antenna in range(4):
            if not inside:
                case.gap(antenna, reach + 1, reach + 4)
                case.gap(antenna, first - 1, first - 1)
            elif placement.startswith("reach word"):
                case.gap(antenna, reach, reach)
            else:
                case.gap(antenna, first, first)
        frame, result = single_frame(case, cfg, keyed_bits(rng, 64), note=f"gap {placement}", start=cfg.start)
        require(all(r.gap == inside for r in result.antennas), f"gap {placement}")
        if inside:
            case.read_frame_log(case.results_logged - 1)

    # late path stronger than the first path
    case.channels([Channel(seed=0x6100 + a, nmask=3, taps=(path(20, 4, 6), path(28, 4, 11))) for a in range(4)])
    cfg = base.with_values(late=8, ratio=20, fail_limit=10)
    frame, result = single_frame(case, cfg, keyed_bits(rng, 192), note="EDLC")
    require(result.reason & EDLC and not result.accept, "EDLC failure expected")
    case.read_frame_log(case.results_logged - 1)

    # commitment mismatches from inverted pulses
    case.channels([Channel(seed=0x6200 + a, nmask=3, taps=(path(22, 4, 9, invert_mod=5),)) for a in range(4)])
    cfg = base.with_values(win_offset=33)
    frame, result = single_frame(case, cfg, keyed_bits(rng, 192), note="inverted pulses")
    require(result.reason & MISMATCH and result.timestamp == 0, "mismatch expected")
    case.read_frame_log(case.results_logged - 1)

    # mismatch count exactly at the limit, then one over
    case.channels([Channel(seed=0x6300 + a, nmask=1, taps=(path(18 + a, 4, 10),)) for a in range(4)])
    for flips, note in [(3, "mismatches at the limit"), (4, "mismatches over the limit")]:
        sent = keyed_bits(rng, 192)
        expected = list(sent)
        for position in rng.sample(range(150), flips):
            expected[position] ^= 1
        expected[180] ^= 1
        case.ks_push(words_from_bits(expected), note=note)
        cfg = base.with_values(commit=150, win_offset=40 + flips)
        frame = case.arm(cfg.with_values(start=next_start(case, cfg)), sent, note=note)
        result = case.expect_result(frame, note=note)
        require(result.mismatches == flips and result.accept == (flips == 3), f"{note}: {result.mismatches}")
        case.read_frame_log(case.results_logged - 1)

    # commitment prefix past 2048 pulses, the last flip just outside it
    payload = 2112
    sent = keyed_bits(rng, payload)
    expected = list(sent)
    for position in (70, 1500, 2047, 2099, 2100):
        expected[position] ^= 1
    case.ks_push(words_from_bits(expected), note="long commitment")
    cfg = base.with_values(pri=n // 4 + 8, payload=payload, commit=2100, preamble=8, win_offset=52)
    frame = case.arm(cfg.with_values(start=next_start(case, cfg)), sent, note="long commitment")
    result = case.expect_result(frame, note="long commitment")
    require(result.mismatches == 4 and result.reason & MISMATCH, f"long commitment: {result.reason:#x}")
    case.read_frame_log(case.results_logged - 1)

    # false early path on antenna 0 in the preamble only
    taps_true = (path(40, 4, 9),)
    case.channels([Channel(seed=0x6400, nmask=3, taps=taps_true + (path(10, 4, 10, phases=1),))]
                  + [Channel(seed=0x6401 + a, nmask=3, taps=taps_true) for a in range(3)])
    cfg = base.with_values(win_offset=50, mismatch_limit=20, commit=192)
    frame, result = single_frame(case, cfg, keyed_bits(rng, 192), note="false early path on antenna 0")
    require(found_bins(result)[0] == 10 and result.accept and result.antenna == 1
            and not result.in_use & 1, f"false path case {found_bins(result)} {result.in_use:#x}")
    require(result.timestamp == 8 * cfg.with_values(start=frame.cfg.start).start + 50 + 40, "timestamp bin 40")
    case.read_frame_log(case.results_logged - 1)

    # margin too high for any path, then no antenna enabled
    case.channels(workload_channels(n))
    frame, result = single_frame(case, base.with_values(fp_margin=0xFFFF), keyed_bits(rng, 192), note="margin")
    require(result.reason & NO_PATH and result.timestamp == 0, "no path expected")
    frame, result = single_frame(case, base.with_values(mask=0), keyed_bits(rng, 192), note="mask 0")
    require(result.reason & NO_PATH, "mask 0 gives no path")
    case.read_frame_log(case.results_logged - 1)
    case.end()
    return case


# RING
def ring(num_bins=NUM_BINS, results=66):
    n = num_bins
    case = Case(n)
    rng = random.Random(700 + n)
    begin(case)

    # every register after reset
    for addr in list(range(0x00, 0x1A)) + [0x1F, 0x40, 0xFF]:
        value = 0
        if addr == REG_ID:
            value = id_register(n)
        elif addr == REG_STATUS:
            value = STATUS_READY
        case.ring_read(addr, value, note=f"reset value {addr:#04x}")

    # write masks and read-only registers
    for addr in sorted(CONFIG_MASKS):
        case.ring_write(addr, 0xFFFFFFFF)
        case.read_register(addr)
    for addr in (REG_ID, REG_STATUS, REG_ARM_RESULT, REG_ARM_TIME_LO, REG_LOG_WPTR, REG_CAP_DATA, 0x0F, 0x30):
        case.ring_write(addr, 0xA5A5A5A5)
    case.ring_read(REG_ID, id_register(n))
    case.read_register(REG_STATUS)
    case.ring_read(REG_ARM_RESULT, 0)
    case.ring_read(REG_ARM_TIME_LO, 0)
    case.ring_read(REG_LOG_WPTR, 0)
    case.ring_read(REG_CONTROL, 0)
    case.ring_write(REG_LOG_ADDR, 0x1FF)
    case.ring_read(REG_LOG_ADDR, 0xFF)

    # other nodes and bad lengths
    case.ring_write(REG_START_LO, 0x12345678, node=3, note="other node")
    case.ring_read(REG_START_LO, 0, mask=0, node=2, note="other node")
    case.read_register(REG_START_LO)
    case.ring_raw([0x01, 0x00, 0, 0, 0, 0], [0x01, 0x00, 0x01, n, 0x52, 0x4C], note="read ID")
    case.ring_raw([0x05, 0x00, 0x11, 0x22, 0x33, 0x44], [0x05, 0x00, 0x11, 0x22, 0x33, 0x44], note="other node")
    case.ring_raw([0x8E, 0x02, 0x11, 0x22, 0x33, 0x44], [0x8E, 0x02, 0x11, 0x22, 0x33, 0x44], note="other node")
    case.ring_raw([0x81, REG_COMMIT, 0x34, 0x12, 0xFF, 0xFF], [0x81, REG_COMMIT, 0x34, 0x12, 0xFF, 0xFF],
                  note="write")
    case.read_register(REG_COMMIT)
    case.ring_bad_frame([0x81, 0x02, 0xAA, 0xBB, 0xCC], note="five bytes")
    case.ring_bad_frame([0x81, 0x02, 0x01, 0x02, 0x03, 0x04, 0x05], note="seven bytes")
    case.ring_bad_frame([0x81, 0x01, 0x01, 0x00, 0x00], note="five-byte arm")
    case.ring_bad_frame([0x81, 0x04, 0x01, 0x00, 0x00, 0x00] * 2, note="two packets without a gap")
    case.ring_bad_frame([0x81], note="one byte")
    case.read_register(REG_START_LO)
    case.read_register(REG_PRI)
    case.ring_read(REG_ARM_RESULT, 0)

    # many short frames so that the log wraps
    case.channels(workload_channels(n))
    base = standard(n, preamble=4, payload=64, commit=64, fp_margin=12, mismatch_limit=2)
    configs, bit_lists, sent_lists = [], [], []
    for index in range(results):
        values = dict(win_offset=8 + (index * 37) % 248, mask=[0xF, 0xE, 0x5, 0xA, 0x3][index % 5])
        if index % 9 == 4:
            values["mask"] = 0
        configs.append(base.with_values(**values))
        expected = keyed_bits(rng, 64)
        sent = list(expected)
        if index % 7 == 3:
            for position in range(0, 64, 4):
                sent[position] ^= 1
        bit_lists.append(expected)
        sent_lists.append(sent)
    for expected in bit_lists:
        case.ks_push(words_from_bits(expected))
    outcomes = back_to_back(case, configs, sent_lists, [f"log {i}" for i in range(results)])
    require(any(r.accept for r in outcomes) and any(not r.accept for r in outcomes), "mixed results")

    # whole log and whole capture
    case.read_register(REG_LOG_WPTR)
    case.read_log(range(256))
    case.read_capture(range(256))
    case.read_register(REG_STATUS)
    case.read_register(REG_ARM_RESULT)
    case.ring_read(REG_ARM_TIME_HI, 0)

    # capture request during a capture copy
    cfg = standard(n, preamble=16, payload=64, commit=64, win_offset=90)
    bits = keyed_bits(rng, 64)
    case.ks_push(words_from_bits(bits))
    frame = case.arm(cfg.with_values(start=next_start(case, cfg) + 1000), bits, note="capture during copy")
    copy_start_high = case.copy_window(frame)[1]
    case.wait_time(copy_start_high + 16)
    case.read_capture([5])
    case.settle(300)
    case.read_capture([200])
    case.expect_result(frame, note="capture during copy")
    case.read_capture([6, 64, 130])
    case.end()
    return case


# RESETS
def reset_frame_config(n):
    return standard(n, preamble=4, payload=64, commit=64, win_offset=21, fp_margin=12)


def transfer_resets(case, which, trigger_for, flush_ks=()):
    for k in range(7):
        for extra in (1, 2):
            for _ in range(extra):
                late = FrameConfig.from_registers(case.regs).with_values(start=0)
                case.arm(late, expect=None, note="extra transfer")
            case.write_config(trigger_for(case))
            parity = "odd" if extra % 2 else "even"
            case.comment(f"reset {which} at arm transfer, k={k}, after an {parity} number of transfers")
            case.reset_at_transfer(which, k, REG_CONTROL, CONTROL_ARM)
            after_reset_access(case, which)
    for k in flush_ks:
        case.comment(f"reset {which} at flush transfer, k={k}")
        case.reset_at_transfer(which, k, REG_CONTROL, CONTROL_FLUSH)
        after_reset_access(case, which)


def after_reset_access(case, which):
    n = case.num_bins
    if which & RESET_RING:
        case.ring_read(REG_ID, id_register(n), note="first access")
        case.ring_read(REG_START_LO, 0)
    else:
        case.ring_read_any(REG_STATUS, STATUS_READY | STATUS_ARM_BUSY | STATUS_CAP_BUSY, [0, STATUS_READY],
                           note="first access")
    case.wait_ready()
    case.read_register(REG_ARM_RESULT)
    case.read_register(REG_LOG_WPTR)
    case.wait_cycles(120)
    case.read_register(REG_ARM_RESULT, note="no verdict appears")


def reset_main(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(800 + n)
    begin(case)
    case.channels(workload_channels(n))
    base = standard(n, payload=384, commit=384)

    # reset in mid-frame with keystream queued
    bits = keyed_bits(rng, 384)
    case.ks_push(words_from_bits(bits))
    cfg = base.with_values(start=next_start(case, base))
    frame = case.arm(cfg, bits, note="dropped by reset")
    case.wait_time(cfg.start + 3000 + rng.randrange(500))
    case.reset(RESET_MAIN, delay_ps=rng.randrange(50_000), note="mid-frame")
    after_reset_access(case, RESET_MAIN)
    for addr in sorted(CONFIG_MASKS):
        case.read_register(addr)
    frame, result = single_frame(case, reset_frame_config(n), keyed_bits(rng, 64), note="after mid-frame reset")
    require(result.accept, "frame after reset")

    # The bench asserts this reset about two cycles after rng_valid, while the log words are still written.
    case.reset(RESET_MAIN, note="during the log write")
    after_reset_access(case, RESET_MAIN)

    # reset at the minimum length from a random state, twice
    for length in (MINIMUM_RESET_PS, MINIMUM_RESET_PS + 3_000):
        case.wait_cycles(rng.randrange(200))
        case.reset(RESET_MAIN, length_ps=length, delay_ps=rng.randrange(60_000), note="minimum length")
        after_reset_access(case, RESET_MAIN)

    # arm as the first access, taken or ignored depending on READY
    case.ring_write(REG_START_LO, 0)
    case.ring_write(REG_START_HI, 0)
    case.reset(RESET_MAIN, delay_ps=rng.randrange(60_000), note="arm as first access")
    before = case.arm_result_choices
    case.ring_write(REG_CONTROL, CONTROL_ARM, note="first access")
    taken = arm_result_word(case.verdict(FrameConfig.from_registers(case.regs), case.low, case.high + 200))
    case.wait_ready()
    case.wait_cycles(100)
    case.arm_result_choices = before + [taken]
    case.read_register(REG_ARM_RESULT)
    case.arm_result_choices = None
    case.arm_result = taken
    case.arm(FrameConfig.from_registers(case.regs), expect=ARM_LATE, note="late arm after reset")

    # arms in flight
    def accepted_trigger(case):
        return reset_frame_config(n).with_values(start=case.high + 1500)

    transfer_resets(case, RESET_MAIN, accepted_trigger, flush_ks=(0, 3, 6))

    frame, result = single_frame(case, reset_frame_config(n), keyed_bits(rng, 64), note="after transfer resets")
    require(result.accept, "final frame")
    case.read_frame_log(0)
    case.end()
    return case


def reset_ring(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(900 + n)
    begin(case)
    case.channels(workload_channels(n))
    base = standard(n, payload=384, commit=384)

    # reset in mid-frame; the frame goes on
    bits = keyed_bits(rng, 384)
    case.ks_push(words_from_bits(bits))
    cfg = base.with_values(start=next_start(case, base))
    frame = case.arm(cfg, bits, note="runs through a ring reset")
    case.wait_time(cfg.start + 2000 + rng.randrange(500))
    case.reset(RESET_RING, delay_ps=rng.randrange(50_000), note="mid-frame")
    after_reset_access(case, RESET_RING)
    result = case.expect_result(frame, note="runs through a ring reset")
    require(result.accept, "frame through ring reset")
    case.wait_cycles(60)
    case.read_register(REG_LOG_WPTR)
    case.read_frame_log(0)

    # ring reset while keystream words stream in, after an odd number of flushes
    case.flush()
    first_bits, second_bits = keyed_bits(rng, 384), keyed_bits(rng, 384)
    case.ks_push(words_from_bits(first_bits) + words_from_bits(second_bits), note="streaming")
    case.reset(RESET_RING, delay_ps=14_000, note="during keystream transfer")
    after_reset_access(case, RESET_RING)
    results = back_to_back(case, [base.with_values(win_offset=33), base.with_values(win_offset=34)],
                           [first_bits, second_bits], ["words across reset 0", "words across reset 1"])
    require(all(r.accept for r in results), "keystream lost across ring reset")

    # minimum length from a random state
    final_bits = keyed_bits(rng, 64)
    case.ks_push(words_from_bits(final_bits), note="held through the resets")
    for length in (MINIMUM_RESET_PS, MINIMUM_RESET_PS + 7_000):
        case.wait_cycles(rng.randrange(200))
        case.reset(RESET_RING, length_ps=length, delay_ps=rng.randrange(60_000), note="minimum length")
        after_reset_access(case, RESET_RING)

    # arms in flight, always rejected so that the outcome is fixed
    def rejected_trigger(case):
        return reset_frame_config(n).with_values(start=0)

    transfer_resets(case, RESET_RING, rejected_trigger)

    case.wait_cycles(64)
    frame, result = single_frame(case, reset_frame_config(n), final_bits, push=False, note="after transfer resets")
    require(result.accept, "final frame")
    case.end()
    return case


def reset_both(num_bins=NUM_BINS):
    n = num_bins
    case = Case(n)
    rng = random.Random(1000 + n)
    begin(case)
    case.channels(workload_channels(n))
    base = standard(n, payload=384, commit=384)

    bits = keyed_bits(rng, 384)
    case.ks_push(words_from_bits(bits))
    cfg = base.with_values(start=next_start(case, base))
    case.arm(cfg, bits, note="dropped by reset")
    case.wait_time(cfg.start + 1500 + rng.randrange(500))
    case.reset(RESET_BOTH, delay_ps=rng.randrange(50_000), note="mid-frame")
    after_reset_access(case, RESET_BOTH)
    frame, result = single_frame(case, reset_frame_config(n), keyed_bits(rng, 64), note="after mid-frame reset")
    require(result.accept, "frame after reset")

    for which in (RESET_MAIN, RESET_RING, RESET_BOTH):
        case.wait_cycles(rng.randrange(300))
        case.reset(which, delay_ps=rng.randrange(60_000), note="minimum length")
        after_reset_access(case, which)

    def accepted_trigger(case):
        return reset_frame_config(n).with_values(start=case.high + 1500)

    transfer_resets(case, RESET_BOTH, accepted_trigger, flush_ks=(1, 5))

    frame, result = single_frame(case, reset_frame_config(n), keyed_bits(rng, 64), note="after transfer resets")
    require(result.accept, "final frame")
    case.end()
    return case


RUNS = {
    "workload": workload,
    "first_path": first_path,
    "tracking": tracking,
    "arming": arming,
    "keystream": keystream,
    "errors": errors,
    "ring": ring,
    "reset_main": reset_main,
    "reset_ring": reset_ring,
    "reset_both": reset_both,
}

# DIRECTED RUNS
def capture_reset(num_bins=NUM_BINS):
    """A CAP_ADDR write clears CAP_READY: a main reset that comes before the request is served
    leaves CAP_READY 0 and CAP_BUSY 0 after the reset, and CAP_DATA keeps the earlier word."""
    n = num_bins
    case = Case(n)
    rng = random.Random(900 + n)
    begin(case)
    case.channels(workload_channels(n))
    for k in range(CAPTURE_RESET_CYCLES + 1):
        frame, result = single_frame(case, reset_frame_config(n), keyed_bits(rng, 64), note=f"before reset k={k}")
        require(result.accept, "frame before the capture reset")
        first, second = rng.sample(range(256), 2)
        case.read_capture([first])
        require(case.cap_ready is True, "CAP_READY set before the capture reset")
        case.read_register(REG_STATUS, note="capture ready")
        case.comment(f"main reset {k} clk edges after the last byte of a capture write")
        case.reset_at_transfer(RESET_MAIN, k, REG_CAP_ADDR, second)
        case.wait_ready()
        case.read_register(REG_STATUS, note="capture request cleared, not served")
        case.read_register(REG_CAP_DATA, note="earlier capture word kept")

    # Without a reset, a read right after the write finds the request busy or served, never
    # CAP_READY and CAP_BUSY together.
    frame, result = single_frame(case, reset_frame_config(n), keyed_bits(rng, 64), note="no reset")
    require(result.accept, "frame without reset")
    case.read_capture([rng.randrange(256)])
    for address in rng.sample(range(256), 8):
        case.ring_write(REG_CAP_ADDR, address, note=f"capture {address}")
        case.ring_read_any(REG_STATUS, STATUS_READY | STATUS_ARM_BUSY | STATUS_CAP_READY | STATUS_CAP_BUSY,
                           [STATUS_READY | STATUS_CAP_BUSY, STATUS_READY | STATUS_CAP_READY],
                           note="busy or served")
        case.ring_poll(REG_STATUS, STATUS_CAP_READY | STATUS_CAP_BUSY, STATUS_CAP_READY, max_reads=30, budget=2)
        case.read_register(REG_CAP_DATA)
    case.end()
    return case


DIRECTED = {
    "capture_reset": capture_reset,
}

SIZED = {
    "bins32/first_path": lambda: first_path(32),
    "bins32/workload": lambda: workload(32),
    "bins96/first_path": lambda: first_path(96),
    "bins96/workload": lambda: workload(96),
}


def build(name):
    if name in RUNS:
        return RUNS[name]()
    if name in DIRECTED:
        return DIRECTED[name]()
    return SIZED[name]()


def main():
    parser = argparse.ArgumentParser(usage=USAGE, add_help=False)
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--directed-out", default=str(ROOT / "tests" / "directed"))
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("-h", "--help", action="store_true")
    options = parser.parse_args()
    if options.help:
        print(USAGE, end="")
        return 0

    names = options.runs or list(RUNS) + list(SIZED) + list(DIRECTED)
    unknown = [name for name in names if name not in RUNS and name not in SIZED and name not in DIRECTED]
    if unknown:
        print(f"unknown run: {' '.join(unknown)}", file=sys.stderr)
        return 2

    status = 0
    for name in names:
        case = build(name)
        out = Path(options.directed_out if name in DIRECTED else options.out)
        target = out / f"{name}.hex"
        text = case.text()
        words = sum(1 for line in case.lines if not line.startswith("//"))
        if options.check:
            if not target.exists() or target.read_text() != text:
                print(f"{target}: differs from the generator")
                status = 1
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        if options.list:
            print(f"{name:20s} {words:6d} words  timer bound {case.elapsed():8d}")
    return status


if __name__ == "__main__":
    sys.exit(main())
