# Reference model checks

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from htt_model import (  # noqa: E402
    ANGLE_BINS, CONTROL, GEOMETRY_A, GEOMETRY_B, PEAK_MIN_COUNT, STATUS, STRAY_MARKERS,
    HttModel, TrackList, angle_bins, find_peaks, geometry_words, make_word, word_cycles)

K = 8


def config_all_rows(offset, pitch, step, threshold, min_count=3):
    geometry_a, geometry_b = geometry_words(offset, pitch, step, threshold)
    writes = [(CONTROL, 1)]
    for row in range(64):
        writes += [(GEOMETRY_A + row, geometry_a), (GEOMETRY_B + row, geometry_b)]
    return writes + [(PEAK_MIN_COUNT, min_count), (CONTROL, 0)]


def idle(cycles, markers):
    stimulus = [(0, 0, 0)] * cycles
    for cycle in markers:
        stimulus[cycle] = (1, 0, 0)
    return stimulus


def place(stimulus, cycle, word):
    first, second = word_cycles(word, marker=stimulus[cycle][0] == 1)
    stimulus[cycle] = first
    stimulus[cycle + 1] = second


def empty_page():
    return [[0] * ANGLE_BINS for _ in range(K)]


def test_seed_bins():
    # offset 1000 + pad 10 * pitch 64 = 1640, step 64 gives 1640 - 448 to 1640 + 448
    geometry_a, geometry_b = geometry_words(1000, 64, 64, 0)
    print("bins of one seed")
    assert angle_bins(geometry_a, geometry_b, 10, K) == [18, 20, 22, 24, 26, 28, 30, 32]

    # v(k) = (2k - 7) * 100 is negative below k = 4
    geometry_a, geometry_b = geometry_words(0, 0, 100, 0)
    assert angle_bins(geometry_a, geometry_b, 0, K) == [None, None, None, None, 1, 4, 7, 10]

    # A step of -100 mirrors it, and 65535 is the last value in range
    geometry_a, geometry_b = geometry_words(0, 0, -100, 0)
    assert angle_bins(geometry_a, geometry_b, 0, K) == [10, 7, 4, 1, None, None, None, None]
    geometry_a, geometry_b = geometry_words(65535, 0, 1, 0)
    assert angle_bins(geometry_a, geometry_b, 0, K) == [1023, 1023, 1023, 1023, None, None, None, None]


def test_peak_ties():
    page = empty_page()

    # Equal neighbours in angle: the lower bin wins
    page[2][10] = 0b0111
    page[2][11] = 0b1110

    # Equal neighbours in curvature: the lower k wins
    page[3][20] = 0b0011
    page[4][20] = 0b1100

    # A later neighbour that is higher wins
    page[5][30] = 0b0011
    page[5][31] = 0b0111

    # Diagonal bins are not neighbours, and one count is below the minimum
    page[0][40] = 0b0011
    page[1][41] = 0b0011
    page[6][50] = 0b0001
    print("peaks of a hand-made page")
    assert find_peaks(page, 2, K) == [(10, 2, 3), (20, 3, 2), (31, 5, 3), (40, 0, 2), (41, 1, 2)]
    assert (50, 6, 1) in find_peaks(page, 0, K)


def test_list_overflow():
    peaks = [(angle, 0, 2) for angle in range(0, 80, 2)]
    track_list = TrackList(peaks)
    print("track list of 40 peaks")
    assert len(track_list.entries) == 32
    assert track_list.status_word(1) == (8 << 16 | 32) << 8
    assert track_list.entry_word(0) == 0x80020000
    assert track_list.entry_word(31) == 0x8002003E
    assert TrackList([(0, 0, 2)] * 400).overflow == 255


def test_latency_of_one_word():
    # Lock at cycle 2048 and send one kept word in slot 5 of frame 0
    stimulus = idle(2048 * 3 + 4200, [0, 2048, 4096, 6144])
    word = make_word(0, 3, 17, 42, 300)
    place(stimulus, 2048 + 10, word)
    trace = HttModel(K).run(config_all_rows(1000, 64, 0, 100), stimulus)
    launch = 2048 + 10 + 4105
    print("first half at %d" % launch)
    assert [edge for edge, value in enumerate(trace.tx_data) if value] == [launch, launch + 1]
    assert trace.tx_data[launch] == word >> 16
    assert trace.tx_data[launch + 1] == word & 0xFFFF
    assert [edge for edge, value in enumerate(trace.tx_frame) if value] == [2048 + 4105, 4096 + 4105, 6144 + 4105]


def test_corridor():
    # A seed makes track (0 + 10 = 10, every k) with step 0; low words pass within width 4
    stimulus = idle(2048 * 3 + 4200, [0, 2048, 4096, 6144])
    for slot, row in enumerate((0, 4, 8)):
        place(stimulus, 2048 + 2 * slot, make_word(1, row, 10, 0, 200))
    place(stimulus, 2048 + 20, make_word(0, 1, 14, 0, 50))
    place(stimulus, 2048 + 22, make_word(0, 1, 15, 0, 50))
    trace = HttModel(K).run(config_all_rows(16, 64, 0, 100), stimulus)
    assert trace.frames[0].track_list.entries == [(10, 0, 3)]
    print("corridor at distance 4 and 5")
    assert trace.tx_data[2048 + 20 + 4105] != 0
    assert trace.tx_data[2048 + 22 + 4105] == 0


def test_stray_marker():
    # A single marker off the locked phase is counted and ignored
    stimulus = idle(2048 * 4 + 4200, [0, 2048, 3000, 4096, 6144, 8192])
    word = make_word(0, 0, 1, 2, 300)
    place(stimulus, 4096 + 100, word)
    model = HttModel(K)
    trace = model.run(config_all_rows(0, 0, 0, 100), stimulus)
    print("stray count after the marker at 3000")
    assert model.read(STRAY_MARKERS, 2999) == 0
    assert model.read(STRAY_MARKERS, 3001) == 1
    assert model.read(STATUS, 3001) & 1 == 1
    assert [frame.start for frame in trace.frames][:3] == [2048, 4096, 6144]
    assert trace.tx_data[4096 + 100 + 4105] == word >> 16


def test_relock():
    # Two markers 2,048 apart at a new phase relock, and that frame is not processed
    stimulus = idle(3000 + 2048 * 3 + 4200, [0, 2048, 3000, 5048, 7096, 9144])
    place(stimulus, 5048, make_word(0, 0, 1, 2, 300))
    place(stimulus, 7096, make_word(0, 0, 1, 3, 300))
    model = HttModel(K)
    trace = model.run(config_all_rows(0, 0, 0, 100), stimulus)
    starts = [(frame.start, frame.processed) for frame in trace.frames]
    print("frames %s" % starts)
    assert (5048, False) in starts and (7096, True) in starts
    assert model.read(STRAY_MARKERS, 5100) == 1
    assert trace.tx_frame[5048 + 4105] == 0 and trace.tx_data[5048 + 4105] == 0
    assert trace.tx_frame[7096 + 4105] == 1 and trace.tx_data[7096 + 4105] != 0
    assert not any(trace.tx_data[5048 + 12:7096 + 4105])
