import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from case_writer import CAPTURE_RESET_CYCLES, RESET_BOTH, RESET_MAIN, Case  # noqa: E402
from keystream import AmbiguousTiming, KeystreamLink  # noqa: E402
from lrp_model import (  # noqa: E402
    ARM_GAP, ARM_LATE, ARM_OFFSET, ARM_OVERLAP, ARM_PENDING, ARM_PRI, ARM_RANGE, EDLC, GAP, MISMATCH,
    NO_PATH, REG_CAP_ADDR, REG_STATUS, STATUS_CAP_READY, STATUS_READY, FrameConfig, arm_reasons, arm_result_word, capture_words, evaluate_frame, track_segments,
    window_energies,
)
from stimulus import Channel, Stimulus, Tap, Transmission, noise, noise_array, words_from_bits  # noqa: E402


def small_config(**values):
    base = dict(start=1000, pri=16, offset=64, preamble=2, payload=64, gap=16, commit=64, win_offset=8,
                 width=2, late=3, mask=0xF, fp_margin=0, ratio=16, mismatch_limit=0, fail_limit=0)
    base.update(values)
    return FrameConfig(**base)


def stimulus_for(cfg, channels, bits):
    stimulus = Stimulus()
    for antenna, channel in enumerate(channels):
        stimulus.set_channel(antenna, channel)
    stimulus.add_transmission(Transmission(cfg.start, cfg.pri, cfg.offset, cfg.preamble, cfg.payload, cfg.gap,
                                           cfg.win_offset, tuple(bits)))
    return stimulus


def alternating(count):
    return [j % 2 for j in range(count)]


# NOISE
def reference_noise(seed, nmask, sample):
    h = (sample * 0x9E3779B1 + seed) % (1 << 32)
    h ^= h >> 15
    h = (h * 0x85EBCA6B) % (1 << 32)
    h ^= h >> 13
    return (h >> 28) & nmask


def test_noise_zero_sample_is_zero():
    assert noise(0, 15, 0) == 0


def test_noise_matches_formula_and_wraps():
    samples = [1, 2, 7, 8, 12345, (1 << 32) - 1]
    for seed in (0, 0x1234, 0xFFFFFFFF):
        expected = [reference_noise(seed, 15, s) for s in samples]
        assert [noise(seed, 15, s) for s in samples] == expected
        assert list(noise_array(seed, 15, samples)) == expected
    assert noise_array(7, 15, [(1 << 32) + 5])[0] == reference_noise(7, 15, 5)
    assert all(v <= 3 for v in noise_array(99, 3, range(1000)))
    assert len(set(noise_array(99, 15, range(1000)))) == 16


# INTEGRATOR
def test_single_tap_lights_width_bins():
    stimulus = Stimulus()
    stimulus.set_channel(0, Channel(taps=(Tap(5, 6),)))
    stimulus.add_transmission(Transmission(100, 16, 64, 1, 64, 16, 8, (0,) * 64))
    start = 8 * 100 + 8
    energy = window_energies(stimulus, 0, [start], 3, 32)[0]
    bins = {b - 4: int(e) for b, e in enumerate(energy) if e}
    assert bins == {3: 6, 4: 6, 5: 6}
    assert len(energy) == 32 + 20


def test_samples_clip_at_fifteen_and_gap_reads_zero():
    stimulus = Stimulus()
    stimulus.set_channel(0, Channel(seed=1, nmask=15, taps=(Tap(0, 15),)))
    stimulus.add_transmission(Transmission(10, 16, 64, 1, 64, 16, 8, (0,) * 64))
    assert stimulus.samples(0, [88])[0] == 15
    stimulus.add_gap(0, 11, 11)
    assert stimulus.samples(0, [88])[0] == 0
    assert list(stimulus.samples(0, range(96, 104))) == [reference_noise(1, 15, s) for s in range(96, 104)]


# PROFILE AND FIRST PATH
def test_first_path_by_hand():
    cfg = small_config(fp_margin=11)
    channels = [Channel(taps=(Tap(5, 6),))] + [Channel()] * 3
    result = evaluate_frame(stimulus_for(cfg, channels, alternating(64)), cfg, alternating(64), 32)
    antenna = result.antennas[0]
    assert list(np.nonzero(antenna.profile[0])[0]) == [4, 5]
    assert int(antenna.profile[0][4]) == 12
    assert int(antenna.profile[1].max()) == 0
    assert antenna.found and antenna.fp_bin == 4
    assert not result.antennas[1].found and result.antennas[1].fp_bin == 0


def test_first_path_margin_is_strict():
    channels = [Channel(taps=(Tap(5, 6),))] + [Channel()] * 3
    for margin, found in [(11, True), (12, False)]:
        cfg = small_config(fp_margin=margin)
        result = evaluate_frame(stimulus_for(cfg, channels, alternating(64)), cfg, alternating(64), 32)
        assert result.antennas[0].found == found


def test_profile_saturates_at_16_bits():
    cfg = small_config(preamble=1200, width=8, fp_margin=0)
    taps = tuple(Tap(20 + i, 15) for i in range(4))
    channels = [Channel(taps=taps)] + [Channel()] * 3
    result = evaluate_frame(stimulus_for(cfg, channels, alternating(64)), cfg, alternating(64), 32)
    profile = result.antennas[0].profile[0]
    assert int(profile[20]) == 65535
    assert int(profile[13]) == 1200 * 15
    assert result.antennas[0].fp_bin == 13


# DEMODULATOR, VERIFIER, EDLC
def test_soft_early_late_and_accept():
    cfg = small_config()
    bits = alternating(64)
    channels = [Channel(taps=(Tap(5, 6),))] + [Channel()] * 3
    result = evaluate_frame(stimulus_for(cfg, channels, bits), cfg, bits, 32)
    antenna = result.antennas[0]
    assert list(antenna.soft[:4]) == [6, -6, 6, -6]
    assert set(antenna.early) == {6} and set(antenna.late) == {0}
    assert result.contributing == 0x1 and result.in_use == 0x1
    assert result.accept and result.reason == 0
    assert result.antenna == 0
    assert result.timestamp == 8 * 1000 + 8 + 4


def test_mismatches_counted_within_commit_only():
    sent = alternating(64)
    expected = list(sent)
    for j in (3, 10, 40, 60):
        expected[j] ^= 1
    channels = [Channel(taps=(Tap(5, 6),))] + [Channel()] * 3
    cfg = small_config(commit=50, mismatch_limit=2)
    result = evaluate_frame(stimulus_for(cfg, channels, sent), cfg, expected, 32)
    assert result.mismatches == 3 and result.antennas[0].mismatches == 3
    assert result.reason == NO_PATH | MISMATCH
    assert not result.accept and result.timestamp == 0 and result.antenna == 0
    cfg = small_config(commit=50, mismatch_limit=3)
    result = evaluate_frame(stimulus_for(cfg, channels, sent), cfg, expected, 32)
    assert result.accept


def test_edlc_ratio_at_the_limit():
    channels = [Channel(taps=(Tap(5, 6), Tap(8, 9, phases=2)))] + [Channel()] * 3
    bits = alternating(64)
    for ratio, fails in [(16, 64), (23, 64), (24, 0)]:
        cfg = small_config(ratio=ratio, fail_limit=10)
        result = evaluate_frame(stimulus_for(cfg, channels, bits), cfg, bits, 32)
        assert set(result.antennas[0].late) == {9}
        assert result.fails == fails
        assert bool(result.reason & EDLC) == (fails > 10)


def test_gap_in_window_sets_reason_for_enabled_antenna_only():
    bits = alternating(64)
    channels = [Channel(taps=(Tap(5, 6),)), Channel(taps=(Tap(6, 6),))] + [Channel()] * 2
    cfg = small_config()
    for mask, reason in [(0x3, GAP), (0x1, 0)]:
        stimulus = stimulus_for(cfg.with_values(mask=mask), channels, bits)
        word = (8 * cfg.payload_cycle(5) + cfg.win_offset) // 8
        stimulus.add_gap(1, word, word)
        result = evaluate_frame(stimulus, cfg.with_values(mask=mask), bits, 32)
        assert result.antennas[1].gap
        assert result.reason == reason
    stimulus = stimulus_for(cfg, channels, bits)
    assert cfg.payload_cycle(0) == 1048
    stimulus.add_gap(1, 1032, 1047)
    assert not evaluate_frame(stimulus, cfg, bits, 32).antennas[1].gap
    for word in (1031, 1048):
        stimulus = stimulus_for(cfg, channels, bits)
        stimulus.add_gap(1, word, word)
        assert evaluate_frame(stimulus, cfg, bits, 32).antennas[1].gap


def test_gap_on_the_reach_word_of_aligned_and_split_windows():
    bits = alternating(64)
    channels = [Channel(taps=(Tap(5, 6),))] + [Channel()] * 3
    for win_offset, reach in [(8, 1015), (13, 1016)]:
        cfg = small_config(preamble=1, payload=64, win_offset=win_offset)
        assert cfg.search_done_word(32) == reach
        for word, inside in [(reach, True), (reach + 1, False)]:
            stimulus = stimulus_for(cfg, channels, bits)
            stimulus.add_gap(0, word, word)
            assert evaluate_frame(stimulus, cfg, bits, 32).antennas[0].gap == inside, (win_offset, word)


def test_timestamp_picks_smallest_bin_then_lowest_index():
    bits = alternating(64)
    channels = [Channel(taps=(Tap(9, 6),)), Channel(taps=(Tap(7, 6),)), Channel(), Channel(taps=(Tap(7, 6),))]
    cfg = small_config()
    result = evaluate_frame(stimulus_for(cfg, channels, bits), cfg, bits, 32)
    assert [r.fp_bin for r in result.antennas] == [8, 6, 0, 6]
    assert result.antenna == 1 and result.timestamp == 8 * 1000 + 8 + 6
    result = evaluate_frame(stimulus_for(cfg, channels, bits), cfg.with_values(mask=0x9), bits, 32)
    assert result.antenna == 3


def test_false_preamble_path_is_not_in_use():
    bits = [(j * 7 // 3) % 2 for j in range(64)]
    true_path = Tap(40, 6)
    channels = [Channel(taps=(true_path, Tap(10, 8, phases=1)))] + [Channel(taps=(true_path,))] * 3
    cfg = small_config(mismatch_limit=5)
    result = evaluate_frame(stimulus_for(cfg, channels, bits), cfg, bits, 64)
    assert [r.fp_bin for r in result.antennas] == [9, 39, 39, 39]
    assert result.antennas[0].mismatches == bits.count(1)
    assert result.in_use == 0xE and result.accept
    assert result.antenna == 1 and result.timestamp == 8 * 1000 + 8 + 39


# FRAME TIMING
def test_last_word_and_end():
    cfg = FrameConfig(start=1000, pri=24, offset=96, preamble=2, payload=64, gap=24, commit=64, win_offset=23,
                      width=4, late=4)
    assert cfg.payload_cycle(63) == 2584
    assert cfg.last_word(64) == 2609
    assert cfg.end(64) == 2619
    assert cfg.keystream_read_cycle(0) == 1000


# ARM RULES
def test_arm_limits():
    n = 64
    cfg = FrameConfig(start=1000, pri=24, offset=96, preamble=16, payload=128, gap=24, commit=128,
                      win_offset=8, width=8, late=15)
    assert arm_reasons(cfg, 1000 - 32, n) == 0
    assert arm_reasons(cfg, 1000 - 31, n) == ARM_LATE
    assert arm_reasons(cfg, 1001, n) == ARM_LATE
    assert arm_reasons(cfg.with_values(offset=95), 0, n) == ARM_OFFSET
    assert arm_reasons(cfg.with_values(offset=97), 0, n) == ARM_PRI
    assert arm_reasons(cfg.with_values(offset=104, pri=25), 0, n) == 0
    assert arm_reasons(cfg.with_values(gap=23), 0, n) == ARM_GAP
    assert arm_reasons(cfg.with_values(gap=32), 0, 96) == ARM_OFFSET | ARM_PRI
    assert arm_reasons(cfg.with_values(gap=31), 0, 96) == ARM_OFFSET | ARM_PRI | ARM_GAP
    assert arm_reasons(cfg, 0, n, pending=True) == ARM_PENDING
    assert arm_reasons(cfg, 0, n, running_end=1000) == ARM_OVERLAP
    assert arm_reasons(cfg, 0, n, running_end=999) == 0


def test_arm_late_is_wrap_safe():
    cfg = FrameConfig(start=5, pri=24, offset=96, preamble=16, payload=128, gap=24, commit=128, win_offset=8,
                      width=8, late=15)
    assert arm_reasons(cfg, (1 << 37) - 30, 64) == 0
    assert arm_reasons(cfg, (1 << 37) - 26, 64) == ARM_LATE
    assert arm_reasons(cfg.with_values(start=(1 << 36) + 100), 100, 64) == ARM_LATE
    assert arm_reasons(cfg.with_values(start=(1 << 36) + 99), 100, 64) == 0


@pytest.mark.parametrize("changes", [
    dict(pri=0), dict(preamble=0), dict(payload=0, commit=0), dict(payload=96, commit=0),
    dict(payload=65535, commit=0), dict(commit=129), dict(win_offset=7), dict(width=0), dict(width=9),
    dict(late=0),
])
def test_arm_range(changes):
    cfg = FrameConfig(start=10000, pri=24, offset=96, preamble=16, payload=128, gap=24, commit=128, win_offset=8,
                      width=8, late=15).with_values(**changes)
    assert arm_reasons(cfg, 0, 64) & ARM_RANGE


def test_arm_range_accepts_largest_payload():
    cfg = FrameConfig(start=10000, pri=24, offset=96, preamble=16, payload=65472, gap=24, commit=65472,
                      win_offset=255, width=1, late=1)
    assert arm_reasons(cfg, 0, 64) == 0


def test_arm_result_word():
    assert arm_result_word(0) == 0x3
    assert arm_result_word(ARM_LATE | ARM_RANGE) == 0x1 | (0x11 << 2)


# TRACKING
def segment_energies(segments, energy_bin, num_bins, value=10):
    pulses = 64 * segments
    span = num_bins + 20
    zero = np.zeros((pulses, span), dtype=np.int64)
    lit = zero.copy()
    lit[:, energy_bin + 4] = value
    return [lit, zero], [0] * pulses


def test_tracking_clamps_low():
    energies, bits = segment_energies(4, -2, 64)
    tracked, moves = track_segments(energies, bits, 0, 64)
    assert tracked == [0, 0, 0, 0]
    assert moves == [-1, -1, -1]


def test_tracking_clamps_high():
    energies, bits = segment_energies(5, 65, 64)
    tracked, moves = track_segments(energies, bits, 63, 64)
    assert tracked == [63] * 5
    assert moves == [1, 1, 1, 1]


def test_tracking_moves_apply_two_segments_later():
    energies, bits = segment_energies(4, 12, 64)
    tracked, moves = track_segments(energies, bits, 10, 64)
    assert tracked == [10, 10, 11, 12]
    assert moves == [1, 1, 1]


def test_tracking_half_peak_is_strict():
    pulses = 128
    zero = np.zeros((pulses, 84), dtype=np.int64)
    energy = zero.copy()
    energy[:, 10 + 4] = 10
    energy[:, 9 + 4] = 5
    tracked, moves = track_segments([energy, zero], [0] * pulses, 10, 64)
    assert moves == [0]
    energy[:64, 9 + 4] = 6
    tracked, moves = track_segments([energy, zero], [0] * pulses, 10, 64)
    assert moves == [-1]


def test_tracking_without_energy_stays():
    energies, bits = segment_energies(3, 0, 64, value=0)
    tracked, moves = track_segments(energies, bits, 17, 64)
    assert tracked == [17, 17, 17] and moves == [0, 0]


# LOG AND CAPTURE
def test_log_words_layout():
    bits = alternating(64)
    channels = [Channel(taps=(Tap(5, 6),))] + [Channel()] * 3
    cfg = small_config(start=(1 << 33) + 3)
    result = evaluate_frame(stimulus_for(cfg, channels, bits), cfg, bits, 32)
    words = result.log_words(300)
    timestamp = 8 * ((1 << 33) + 3) + 8 + 4
    assert words[0] == 0x1 | (0x1 << 12) | (0x1 << 16) | ((300 % 256) << 24)
    assert words[1] == timestamp & 0xFFFFFFFF
    assert words[2] == timestamp >> 32 == 0x10
    assert words[3] == 4


def test_capture_start_bin_rule():
    profile = np.array([np.arange(96), np.arange(96) + 1000])
    words = capture_words([(profile, True, 80), (profile, True, 5), (profile, False, 90), (profile, True, 30)], 96)
    assert words[0] == (1032 << 16) | 32
    assert words[63] == (1095 << 16) | 95
    assert words[64] == (1000 << 16) | 0
    assert words[128] == (1000 << 16) | 0
    assert words[192] == (1022 << 16) | 22
    small = capture_words([(profile[:, :32], True, 31)] * 4, 32)
    assert small[31] == (1031 << 16) | 31 and small[32] == 0 and small[63] == 0


# KEYSTREAM LINK
class FakeFrame:
    def __init__(self, payload):
        self.cfg = small_config(payload=payload, commit=0)
        self.words = []
        self.underrun_segment = None
        self.dropped = False


def test_underrun_discards_remaining_words():
    link = KeystreamLink()
    frame = FakeFrame(256)
    for word in (10, 11):
        link.push(word, 0, 0)
    link.schedule(frame, [100, 200, 300, 400])
    link.advance(1000)
    assert frame.words == [10, 11] and frame.underrun_segment == 2
    assert link.discard == 2
    for word in (12, 13, 20):
        link.push(word, 1000, 1000)
    link.advance(2000)
    assert link.dropped_words == [12, 13] and list(link.fifo) == [20]


def test_flush_clears_buffer_and_discard():
    link = KeystreamLink()
    frame = FakeFrame(192)
    link.schedule(frame, [100, 200, 300])
    link.advance(500)
    assert link.discard == 3
    link.push(1, 600, 600)
    link.advance(700)
    link.flush(800, 820)
    assert link.discard == 0 and not link.fifo
    link.push(2, 900, 900)
    link.advance(1000)
    assert list(link.fifo) == [2]


def test_full_buffer_holds_256_and_refills_after_read():
    link = KeystreamLink()
    for word in range(258):
        link.push(word, 0, 0)
    link.advance(1000)
    assert len(link.fifo) == 256 and len(link.queue) == 2
    frame = FakeFrame(64)
    link.schedule(frame, [2000])
    link.advance(3000)
    assert frame.words == [0]
    assert len(link.fifo) == 256 and len(link.queue) == 1 and link.fifo[-1] == 256


def test_read_racing_a_push_is_refused():
    link = KeystreamLink()
    frame = FakeFrame(64)
    link.schedule(frame, [100])
    link.push(5, 95, 101)
    with pytest.raises(AmbiguousTiming):
        link.advance(200)


# CASE FILE
def test_record_encoding():
    case = Case(64)
    case.ks_push([0x0123456789ABCDEF])
    case.wait_time(5000)
    assert case.lines[0].startswith("// generated by model/gen_cases.py")
    words = [line.split()[0] for line in case.lines[1:]]
    assert words == ["02000002", "89abcdef", "01234567", "05000001", "00001388"]


def test_words_from_bits_order():
    bits = [0] * 128
    bits[0] = 1
    bits[63] = 1
    bits[65] = 1
    assert words_from_bits(bits) == [(1 << 63) | 1, 2]


def test_noise_peaks_meet_every_lane_on_every_antenna():
    import gen_cases
    peaks = [[gen_cases.noise_peak_bin(step, antenna) for step in range(8)] for antenna in range(4)]
    for antenna_peaks in peaks:
        assert sorted(peak % 8 for peak in antenna_peaks) == list(range(8))
        assert sorted(peak // 8 for peak in antenna_peaks) == [0] * 4 + [1] * 4
    assert sorted(peak for antenna_peaks in peaks for peak in antenna_peaks) == sorted(list(range(16)) * 2)


def test_cases_are_current():
    import gen_cases
    root = Path(__file__).resolve().parent / "cases"
    for name in list(gen_cases.RUNS) + list(gen_cases.SIZED):
        assert (root / f"{name}.hex").read_text() == gen_cases.build(name).text(), name


def test_directed_cases_are_current():
    import gen_cases
    root = Path(__file__).resolve().parent / "directed"
    assert gen_cases.DIRECTED
    for name in gen_cases.DIRECTED:
        assert (root / f"{name}.hex").read_text() == gen_cases.build(name).text(), name


def status_read(case):
    case.read_register(REG_STATUS)
    words = [line.split()[0] for line in case.lines[-4:]]
    return int(words[2], 16), int(words[3], 16)


@pytest.mark.parametrize("k", range(CAPTURE_RESET_CYCLES + 1))
def test_main_reset_at_capture_write_leaves_capture_ready_clear(k):
    case = Case(64)
    case.cap_ready = True
    case.cap_data = 0x1234
    case.reset_at_transfer(RESET_MAIN, k, REG_CAP_ADDR, 7)
    assert status_read(case) == (STATUS_READY, 0xFFFFFFFF)
    assert case.cap_data == 0x1234


def test_later_main_reset_at_capture_write_is_refused():
    case = Case(64)
    case.cap_ready = True
    with pytest.raises(AmbiguousTiming):
        case.reset_at_transfer(RESET_MAIN, CAPTURE_RESET_CYCLES + 1, REG_CAP_ADDR, 7)


def test_main_reset_elsewhere_leaves_capture_ready_unknown():
    case = Case(64)
    case.cap_ready = True
    case.reset(RESET_MAIN)
    assert status_read(case) == (STATUS_READY, 0xFFFFFFFF & ~STATUS_CAP_READY)
    case = Case(64)
    case.cap_ready = True
    case.reset_at_transfer(RESET_BOTH, 0, REG_CAP_ADDR, 7)
    assert status_read(case) == (STATUS_READY, 0xFFFFFFFF)
