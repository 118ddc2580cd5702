#!/usr/bin/env python3
import shutil
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import lamp_model as model  # noqa: E402
from lamp_model import Blob, Config, ModelError  # noqa: E402


def merged(lpd, spd, config=None):
    values, saturated, pulsed = model.merge_pixels([lpd], [spd], config or Config())
    return int(values[0]), bool(saturated[0]), bool(pulsed[0])


def image(rows):
    return np.array([[mark == "#" for mark in row] for row in rows], dtype=bool)


def label(rows, capacity=model.CAPACITY):
    foreground = image(rows)
    return model.label_frame(foreground, np.zeros(foreground.shape, dtype=np.int64), capacity)


def blob(label, box, peak, area=4):
    x_min, x_max, y_min, y_max = box
    return Blob(label, x_min, x_max, y_min, y_max, peak, area)


def expect_error(error, function, *args, **kwargs):
    try:
        function(*args, **kwargs)
    except error:
        return
    raise AssertionError(f"{function.__name__} accepted a bad input")


# merge

def test_merge_linear():
    # t = 1000 and s = 1024, below the knee, so a = 0
    assert merged(1064, 128) == (1000, False, False)


def test_merge_blend():
    # t = 3200, a = 128 and s = 3360 give (3200 * 128 + 3360 * 128) >> 8 = 3280
    assert merged(3264, 274) == (3280, False, False)


def test_merge_full_blend():
    # t = 4031 and a = 256, so merged = s = 4031 * 16
    assert merged(4095, 4095) == (64496, True, False)
    assert merged(4095, 4095, Config(black_spd=0, exposure_ratio=0xFFF)) == (1048064, True, False)


def test_merge_knee_width():
    # W = 0 switches at knee_start + 1, and W = 12 acts as 8
    assert merged(64 + 3072, 64 + 200, Config(knee_width=0)) == (3072, False, False)
    assert merged(64 + 3073, 64 + 200, Config(knee_width=0)) == (3200, False, False)
    assert merged(3264, 274, Config(knee_width=12)) == merged(3264, 274)


def test_merge_black_clamp_and_pulse():
    # t = 0 below the black level, and s >> 2 = 144 above t = 36 is a pulse
    assert merged(10, 10) == (0, False, False)
    assert merged(100, 100) == (36, False, True)
    assert merged(100, 100, Config(pulse_shift=5)) == (36, False, False)
    assert merged(4032, 4095, Config(saturation=4032))[1:] == (True, False)


# codes

def test_peak_code():
    table = {0: 0, 63: 0, 64: 0, 65: 1, 127: 63, 128: 64, 129: 64, 130: 65, 4194300: 1023}
    for value, code in table.items():
        assert model.peak_code(value) == code, value
    values = np.array(list(table))
    assert model.peak_codes(values).tolist() == list(table.values())
    samples = np.arange(0, 1 << 22, 997)
    assert model.peak_codes(samples).tolist() == [model.peak_code(v) for v in samples.tolist()]
    assert all(model.code_value(model.peak_code(v)) <= v for v in samples.tolist())


def test_area_code():
    for area, code in {1: 1, 2: 2, 3: 2, 4: 3, 8191: 13, 8192: 14, 16383: 14}.items():
        assert model.area_code(area) == code


# labeling

def test_label_u_shape():
    result = label([
        "#.#",
        "#.#",
        "###",
    ])
    assert result.merges == 1 and result.unlabeled == 0
    assert [(b.label, b.box, b.area) for b in result.blobs] == [(0, (0, 2, 0, 2), 7)]
    assert result.labels[0].tolist() == [0, -1, 1]
    assert result.labels[2].tolist() == [0, 0, 0]


def test_label_comb():
    result = label([
        "#.#.#.#",
        "#.#.#.#",
        "#######",
    ])
    assert result.merges == 3
    assert [(b.label, b.box, b.area) for b in result.blobs] == [(0, (0, 6, 0, 2), 15)]


def test_label_diagonals():
    result = label([
        "#...#..#.#",
        ".#.#......",
        "..#.......",
    ])
    # both diagonals of the V are 8-connected, the last two dots are apart
    assert [(b.label, b.box) for b in result.blobs] == [
        (0, (0, 4, 0, 2)),
        (2, (7, 7, 0, 0)),
        (3, (9, 9, 0, 0)),
    ]
    assert result.merges == 1


def test_label_larger_root_absorbed():
    # the left root was allocated later, so it is the one absorbed
    result = label([
        ".....#",
        "###..#",
        "...###",
    ])
    assert [(b.label, b.box) for b in result.blobs] == [(0, (0, 5, 0, 2))]
    assert result.labels[1].tolist()[:3] == [1, 1, 1]


def test_label_recycling():
    # label 1 is absorbed in row 1, still taken in row 2 and free in row 3
    result = label([
        "#.#.......",
        "###.......",
        "......#...",
        ".........#",
    ])
    assert [b.label for b in result.blobs] == [0, 1, 2]
    assert result.labels[2, 6] == 2
    assert result.labels[3, 9] == 1


def test_label_recycled_root_absorbs_older_label():
    # the dot takes label 1 after the U frees it, so the older hook (label 2) is absorbed
    result = label([
        "#.#.####",
        "###.#...",
        "....#...",
        "....#.#.",
        "....##..",
    ])
    assert [(f.row, f.root.label, f.absorbed.label) for f in result.folds] == [(1, 0, 1), (4, 1, 2)]
    fold = result.folds[1]
    assert fold.absorbed.box == (4, 7, 0, 4) and fold.root.box == (6, 6, 3, 3)
    assert [(b.label, b.box, b.area) for b in result.blobs] == [(0, (0, 2, 0, 1), 5), (1, (4, 7, 0, 4), 10)]


def test_label_recycled_root_absorbs_in_its_first_run():
    # label 1 is absorbed in row 1, taken again at (1, 3) and absorbs label 2 in the same run
    result = label([
        "...............#",
        ".............##.",
        "...#............",
        ".#########......",
    ])
    assert [(f.row, f.root.label, f.absorbed.label, f.root.area) for f in result.folds] == [(1, 0, 1, 1), (3, 1, 2, 1)]
    assert [(b.label, b.box, b.area) for b in result.blobs] == [(0, (13, 15, 0, 1), 3), (1, (1, 9, 2, 3), 10)]


def test_label_capacity():
    # with four labels, the fifth dot and both pixels of the bar go unlabeled
    result = label([
        "#.#.#.#.#.##",
    ], capacity=4)
    assert [b.label for b in result.blobs] == [0, 1, 2, 3]
    assert result.unlabeled == 3


def test_label_full_capacity():
    result = label(["#." * (model.CAPACITY + 1)])
    assert model.CAPACITY == 96
    assert [b.label for b in result.blobs] == list(range(96))
    assert result.unlabeled == 1 and result.peak_in_use == 96


def test_label_capacity_with_recycling():
    # three U's need six labels without recycling and fit in four with it
    rows = [
        "#.#.....",
        "###.....",
        "........",
        "...#.#..",
        "...###..",
        "........",
        "#.#.....",
        "###.....",
    ]
    result = label(rows, capacity=4)
    assert result.unlabeled == 0
    assert [b.box for b in result.blobs] == [(0, 2, 0, 1), (3, 5, 3, 4), (0, 2, 6, 7)]


# tracking

def track_frames(peaks, config=None, box=(10, 11, 10, 11)):
    tracker = model.Tracker()
    config = config or Config()
    flags = []
    for peak in peaks:
        blobs = [] if peak is None else [blob(0, box, peak)]
        result = tracker.update(blobs, config)
        flags.append(tracker.tracks[0].lamp)
        if blobs:
            assert result.lamp_of[0] == tracker.tracks[0].lamp
    return tracker, flags


def test_steady_lamp():
    tracker, flags = track_frames([700] * 10)
    assert not any(flags)
    assert tracker.lamp_boxes == []


def test_alternating_lamp():
    # the fourth frame is the first with N = 4 alternating differences
    tracker, flags = track_frames([700, 600] * 4)
    assert flags == [False, False, False, True, True, True, True, True]
    assert tracker.lamp_boxes == [(10, 11, 10, 11)]


def test_alternating_below_step():
    _, flags = track_frames([700, 640] * 4)
    assert not any(flags)
    _, flags = track_frames([700, 640] * 4, Config(alternation_step=60))
    assert any(flags)


def test_dark_frame_lamp():
    # the track misses in odd frames, enters 0 and stays a lamp
    tracker, flags = track_frames([700, None] * 4)
    assert flags == [False, False, False, True, True, True, True, True]
    assert tracker.tracks[0].valid and tracker.tracks[0].misses == 1
    assert tracker.lamp_boxes == [(10, 11, 10, 11)]


def test_track_expires():
    tracker, _ = track_frames([700] + [None] * 8)
    assert not tracker.tracks[0].valid
    tracker, _ = track_frames([700] + [None] * 7)
    assert tracker.tracks[0].valid


def test_new_track_never_lamp():
    tracker = model.Tracker()
    config = Config(match_margin=0, alternation_step=0, alternation_count=2)
    full = [blob(i, (4 * i, 4 * i, 0, 0), 500) for i in range(model.CAPACITY)]
    tracker.update(full, config)
    tracker.update(full[1:], config)
    tracker.update(full[1:], config)
    assert tracker.tracks[0].misses == 2

    # a blob far from every track replaces the one with the most misses
    newcomer = blob(0, (900, 901, 50, 51), 1000)
    result = tracker.update(full[1:] + [newcomer], config)
    track = tracker.tracks[0]
    assert result.track_of[newcomer.label] == 0 and result.replaced == 1
    assert track.history == [1000] + [0] * 7 and track.misses == 0
    assert not track.lamp and not result.lamp_of[newcomer.label]


def test_matching_priority():
    tracker = model.Tracker()
    config = Config(match_margin=2)
    tracker.update([blob(0, (10, 11, 10, 11), 500)], config)
    candidates = [
        blob(0, (14, 14, 10, 10), 600),
        blob(1, (13, 13, 12, 12), 700),
        blob(2, (7, 8, 9, 9), 700),
    ]
    result = tracker.update(candidates, config)
    assert result.track_of == {1: 0, 0: 1, 2: 2}


def test_lamp_set_limit():
    tracker = model.Tracker()
    config = Config(match_margin=0, alternation_count=2)
    boxes = [(3 * i, 3 * i + 1, 0, 1) for i in range(40)]
    for frame in range(4):
        blobs = [
            blob(i, boxes[i], 300 + 10 * i + (100 if (frame + i) % 2 else 0))
            for i in range(40)
        ]
        result = tracker.update(blobs, config)
    assert result.lamps == 40 and result.unmarked == 8
    assert sorted(tracker.lamp_boxes) == sorted(boxes[8:])


def dots(count, phase):
    return [blob(i, (3 * i + phase, 3 * i + phase, 0, 0), 500) for i in range(count)]


def test_replaced_count():
    # 20 blobs leave their tracks: six take the invalid tracks and 14 take over valid ones
    tracker = model.Tracker()
    config = Config(match_margin=0)
    first = dots(90, 0)
    assert tracker.update(first, config).replaced == 0
    moved = first[:70] + dots(90, 1)[70:]
    result = tracker.update(moved, config)
    assert result.replaced == 14 and result.valid_during == model.CAPACITY
    assert sorted(result.track_of[label] for label in range(70, 76)) == list(range(90, 96))

    # the taken tracks are the unclaimed ones with the most misses, lowest id first
    assert sorted(result.track_of[label] for label in range(76, 90)) == list(range(70, 84))
    assert tracker.update(moved, config).replaced == 0


def test_replaced_saturates():
    # a scene change of 128 blobs into 128 valid tracks counts 128 and sends 31
    tracker = model.Tracker(capacity=128)
    config = Config(match_margin=0)
    tracker.update(dots(128, 0), config)
    result = tracker.update(dots(128, 1), config)
    assert result.replaced == 128
    assert model.frame_summary(0, 128, 0, 0, 0, 0, False, False, result.replaced) & 0x1F == 31
    assert model.frame_summary(0, 30, 0, 0, 0, 0, False, False, 30) & 0x1F == 30


def test_replaced_after_core_reset():
    tracker = model.Tracker()
    config = Config(match_margin=0)
    tracker.update(dots(96, 0), config)
    assert tracker.update(dots(96, 1), config).replaced == 96

    # with every track invalid, the first frame takes over none of them
    tracker.reset()
    assert tracker.valid_count() == 0 and tracker.lamp_boxes == []
    assert tracker.update(dots(96, 2), config).replaced == 0
    assert tracker.update(dots(96, 0), config).replaced == 96


# stream

def frame_beats(config, rows, lpd=1000, spd=100, frame_end=True, short_last=None):
    # lpd is one value for every pixel, or one per sensor line and column
    beats = []
    for line in range(rows):
        count = config.width // 4 if short_last is None or line < rows - 1 else short_last
        for index in range(count):
            if np.ndim(lpd):
                samples = tuple(int(v) for v in lpd[line, 4 * index:4 * index + 4])
            else:
                samples = (lpd,) * 4
            beats.append(model.Beat(
                idle=8 if index == 0 else 0,
                frame_start=line == 0 and index == 0,
                frame_end=frame_end and line == rows - 1 and index == count - 1,
                line_start=index == 0,
                line_end=index == count - 1,
                lpd=samples,
                spd=(spd,) * 4,
            ))
    return beats


def test_stream_frame():
    config = Config(width=16, height=4)
    setup = [model.config_beat(model.FRAME_WIDTH, 16), model.config_beat(model.FRAME_HEIGHT, 4)]
    result = model.run_model(setup + frame_beats(config, 5))
    assert len(result.pairs) == 4 * 8
    first, last = result.pairs[0], result.pairs[-1]
    assert first >> 45 & 1 and first >> 43 & 1 and not first >> 44 & 1
    assert last >> 44 & 1 and last >> 42 & 1
    assert first & 0xFFFFF == 936 and first >> 20 & 0xFFFFF == 936
    assert result.descriptors == [model.frame_summary(0, 0, 0, 0, 0, 0, False, False)]


def test_stream_broken_frames():
    config = Config(width=16, height=4)
    setup = [model.config_beat(model.FRAME_WIDTH, 16), model.config_beat(model.FRAME_HEIGHT, 4)]
    beats = setup + frame_beats(config, 3) + frame_beats(config, 7) + frame_beats(config, 5, short_last=2)
    result = model.run_model(beats)
    assert [frame.reasons for frame in result.frames] == [["line count"], [], ["line length"]]
    summaries = [word for word in result.descriptors if word >> 63]
    assert [word >> 5 & 1 for word in summaries] == [1, 0, 1]
    assert [word >> 47 & 0xFFFF for word in summaries] == [0, 1, 2]


def test_stream_frame_closed_during_tracking():
    # every binned pixel is foreground, so each frame holds one blob
    config = Config(width=16, height=4)
    setup = [
        model.config_beat(model.FRAME_WIDTH, 16),
        model.config_beat(model.FRAME_HEIGHT, 4),
        model.config_beat(model.BLOB_THRESHOLD, 100),
    ]
    frames = setup + frame_beats(config, 5) * 3
    result = model.run_model(frames, tracking_frames=(1,))
    assert [frame.reasons for frame in result.frames] == [[], ["tracking"], []]
    assert [frame.dropped for frame in result.frames] == [1, 0, 0]
    assert result.descriptors[:2] == [
        model.frame_summary(0, 1, 0, 0, 0, 1, False, False),
        model.frame_summary(1, 1, 0, 0, 0, 0, False, True),
    ]
    assert len(result.descriptors) == 4

    # the frame before must have been tracked
    broken_first = setup + frame_beats(config, 3) + frame_beats(config, 5)
    expect_error(ModelError, model.run_model, broken_first, (), (1,))


def lamp_setup(config):
    return [
        model.config_beat(model.FRAME_WIDTH, config.width),
        model.config_beat(model.FRAME_HEIGHT, config.height),
        model.config_beat(model.BLOB_THRESHOLD, 100),
        model.config_beat(model.TRACKING, Config(alternation_count=2).registers()[model.TRACKING]),
    ]


def lamp_beats(config, bright, rows=None):
    # one blob over the whole frame, with peak codes 475 (bright) and 373
    return frame_beats(config, rows or config.height + 1, lpd=3000 if bright else 1000, spd=64)


def test_stream_lamp_set_age():
    # The lamp is flagged from the second tracked frame. Three broken frames in a row
    # keep its set, and the frame start after a fourth empties it until a frame tracked
    # after them has chosen a set.
    config = Config(width=16, height=4)
    broken = lamp_beats(config, False, rows=3)
    beats = (lamp_setup(config) + lamp_beats(config, True) + lamp_beats(config, False) + lamp_beats(config, True)
             + broken * 3 + lamp_beats(config, False) + broken * 5 + lamp_beats(config, True)
             + lamp_beats(config, False))
    result = model.run_model(beats)
    assert [frame.broken for frame in result.frames] == [False] * 3 + [True] * 3 + [False] + [True] * 5 + [False] * 2
    shown = [bool(frame.lamp_boxes) for frame in result.frames]
    assert shown == [False, False] + [True] * 9 + [False, False, True]
    assert all(summary >> 23 & 0xFF == 1 for summary in result.descriptors[3::2] if not summary >> 5 & 1)

    # the first pair of each frame carries the lamp bits of its set
    first = 0
    for frame, marked in zip(result.frames, shown):
        assert (result.pairs[first] >> 40 & 3) == (3 if marked else 0), frame.index
        first += frame.pairs


def test_stream_lamp_set_tracked_through_broken_run():
    # Four frames close while the fourth tracked frame is tracked. Its set never becomes
    # active, the frame after them shows no box, and the set of that frame's tracking
    # becomes active at the frame start after its own tracking, although a frame closed
    # during it. Each summary waiting behind the tracking is replaced by the next one.
    config = Config(width=16, height=4)
    tracked = [lamp_beats(config, number % 2 == 0) for number in range(6)]
    beats = lamp_setup(config) + sum(tracked[:4], []) + lamp_beats(config, False) * 4 + tracked[4]
    beats += lamp_beats(config, True) + tracked[5]
    result = model.run_model(beats, tracking_frames=(4, 5, 6, 7, 9))
    assert [frame.reasons for frame in result.frames] == [[]] * 4 + [["tracking"]] * 4 + [[], ["tracking"], []]
    shown = [bool(frame.lamp_boxes) for frame in result.frames]
    assert shown == [False, False] + [True] * 6 + [False, False, True]
    assert result.frames[10].lamp_boxes == [(0, 7, 0, 1)]

    summaries = [word for word in result.descriptors if word >> 63]
    assert [word >> 47 & 0xFFFF for word in summaries] == [0, 1, 2, 3, 7, 8, 9, 10]
    assert [frame.descriptors for frame in result.frames[3:9]] == [1, 0, 0, 0, 1, 1]
    assert summaries[3] >> 7 & 0xFF == 1 and summaries[4] >> 7 & 0xFF == 0

    # with three frames closed during the tracking a set stays active
    shorter = model.run_model(beats[:-3 * 20], tracking_frames=(4, 5, 6))
    assert [bool(frame.lamp_boxes) for frame in shorter.frames] == [False, False] + [True] * 6


def test_stream_lamp_set_age_cut_frame():
    # A frame cut short closes tracked for the age of the set. After three broken frames
    # it therefore keeps the set active in the frame that cuts it short.
    config = Config(width=16, height=4)
    broken = lamp_beats(config, False, rows=3)
    tracked = lamp_beats(config, True) + lamp_beats(config, False) + lamp_beats(config, True)
    beats = lamp_setup(config) + tracked + broken * 3 + lamp_beats(config, False) * 2 + lamp_beats(config, True)
    result = model.run_model(beats, cut_frames=(6,))
    assert [frame.reasons for frame in result.frames] == [[]] * 3 + [["line count"]] * 3 + [["cut"], [], []]
    shown = [bool(frame.lamp_boxes) for frame in result.frames]
    assert shown == [False, False] + [True] * 7
    assert result.frames[7].lamp_boxes == result.frames[6].lamp_boxes

    # As the first tracked close after four broken frames it ends nothing, because its
    # aborted tracking chooses no set. The set of the next tracked frame becomes active.
    beats = lamp_setup(config) + tracked + broken * 4 + lamp_beats(config, False) * 2 + lamp_beats(config, True) * 2
    result = model.run_model(beats, cut_frames=(7,))
    shown = [bool(frame.lamp_boxes) for frame in result.frames]
    assert shown == [False, False] + [True] * 5 + [False, False, True, True]

    # a set still waiting at its close never becomes active
    during = lamp_beats(config, False) * 4
    beats = lamp_setup(config) + tracked + during + lamp_beats(config, False) * 2 + lamp_beats(config, True) * 2
    result = model.run_model(beats, tracking_frames=(3, 4, 5, 6), cut_frames=(7,))
    shown = [bool(frame.lamp_boxes) for frame in result.frames]
    assert shown == [False, False] + [True] * 5 + [False, False, True, True]


def dot_beats(config, positions):
    # merged 936 on the four pixels of each binned dot and 0 elsewhere
    lpd = np.full((config.height + 1, config.width), 64)
    for x, y in positions:
        lpd[2 * y:2 * y + 2, 2 * x:2 * x + 2] = 1000
    return frame_beats(config, config.height + 1, lpd=lpd, spd=64)


def test_stream_replaced_field():
    # 64 dots, then 64 elsewhere, then 16 of them moved again, with M = 0
    config = Config(width=128, height=8)
    setup = [
        model.config_beat(model.FRAME_WIDTH, 128),
        model.config_beat(model.FRAME_HEIGHT, 8),
        model.config_beat(model.BLOB_THRESHOLD, 100),
        model.config_beat(model.TRACKING, Config(match_margin=0).registers()[model.TRACKING]),
    ]
    first = [(2 * i, y) for y in (0, 2) for i in range(32)]
    second = [(2 * i + 1, y) for y in (1, 3) for i in range(32)]
    third = second[:32] + [(2 * i, 3) for i in range(16)] + second[48:]
    small = Config(width=16, height=4)
    beats = (setup + dot_beats(config, first) + dot_beats(config, second) + dot_beats(config, third)
             + [model.config_beat(model.FRAME_WIDTH, 16), model.config_beat(model.FRAME_HEIGHT, 4)]
             + frame_beats(small, 5) + frame_beats(small, 3))
    result = model.run_model(beats, tracking_frames=(3,))
    assert [frame.replaced for frame in result.frames] == [0, 32, 16, 0, 0]
    assert [frame.reasons for frame in result.frames] == [[], [], [], ["tracking"], ["line count"]]

    # The third frame is still tracked when the fourth closes, so it sends its own count
    # with all 64 descriptors dropped. Broken frames send 0.
    summaries = [word for word in result.descriptors if word >> 63]
    assert [word & 0x1F for word in summaries] == [0, 31, 16, 0, 0]
    assert summaries[2] >> 7 & 0xFF == 64 and summaries[2] >> 39 & 0xFF == 64
    assert [word >> 5 & 1 for word in summaries] == [0, 0, 0, 1, 1]


def test_stream_frame_cut_short():
    # The first binned pixel of the fourth frame cuts the folds of the third short. The
    # third sends only its summary, with 0 takeovers where its tracking would have counted
    # 16, and the fourth, alike, meets the tracks that the second frame left.
    config = Config(width=128, height=8)
    setup = [
        model.config_beat(model.FRAME_WIDTH, 128),
        model.config_beat(model.FRAME_HEIGHT, 8),
        model.config_beat(model.BLOB_THRESHOLD, 100),
        model.config_beat(model.TRACKING, Config(match_margin=0).registers()[model.TRACKING]),
    ]
    first = [(2 * i, y) for y in (0, 2) for i in range(32)]
    second = [(2 * i + 1, y) for y in (1, 3) for i in range(32)]
    third = second[:32] + [(2 * i, 3) for i in range(16)] + second[48:]
    before = setup + dot_beats(config, first) + dot_beats(config, second)
    beats = before + dot_beats(config, third) * 2
    tracked = model.run_model(beats)
    result = model.run_model(beats, cut_frames=(2,))
    assert [frame.reasons for frame in result.frames] == [[], [], ["cut"], []]
    assert [frame.replaced for frame in tracked.frames] == [0, 32, 16, 0]
    assert [frame.replaced for frame in result.frames] == [0, 32, 0, 16]
    assert result.frames[2].descriptors == 1 and tracked.frames[2].descriptors == 65
    assert result.pairs == tracked.pairs

    summaries = [word for word in result.descriptors if word >> 63]
    assert summaries[2] == model.frame_summary(2, 64, 0, 0, 0, 0, False, True)
    skipped = model.run_model(before + dot_beats(config, third))
    assert result.descriptors[-65:-1] == skipped.descriptors[-65:-1]
    assert result.frames[3].replaced == skipped.frames[2].replaced
    assert result.frames[3].lamp_boxes == result.frames[2].lamp_boxes

    # only a tracked frame followed by binned pixels can be cut short
    small = Config(width=16, height=4)
    resize = [model.config_beat(model.FRAME_WIDTH, 16), model.config_beat(model.FRAME_HEIGHT, 4)]
    expect_error(ModelError, model.run_model, beats, cut_frames=(3,))
    expect_error(ModelError, model.run_model, before + resize + frame_beats(small, 3) + frame_beats(small, 5),
                 cut_frames=(2,))
    expect_error(ModelError, model.run_model, before + resize + frame_beats(small, 2), cut_frames=(1,))


def test_stream_dropped_frame_start():
    # The testbench drops the start beat of the second frame, after a write of the
    # black levels. The write still applies, and the frame opens with the next beat.
    config = Config(width=16, height=4)
    setup = [model.config_beat(model.FRAME_WIDTH, 16), model.config_beat(model.FRAME_HEIGHT, 4)]
    second = frame_beats(config, 5)
    for number, beat in enumerate(second[:4]):
        beat.lpd = (1000 + 100 * number,) * 4
    beats = setup + frame_beats(config, 5) + [model.config_beat(model.BLACK_LEVEL, 200 | 64 << 12)] + second
    dropped = len(setup) + 20 + 1
    kept = model.run_model(beats)
    result = model.run_model(beats, dropped_beats=(dropped,))
    assert [frame.reasons for frame in result.frames] == [[], ["overflow", "line length"]]
    summary = [word for word in result.descriptors if word >> 63][1]
    assert summary >> 6 & 1 and summary >> 5 & 1
    assert result.frames[1].pairs == 4 * 8 and len(result.pairs) == len(kept.pairs)

    # line 0 lost its first beat: its LPD moves left by four pixels, the last four count
    # as 0, and t = LPD - 200 shows the new black level
    line0 = result.pairs[32:40]
    assert line0[0] >> 45 & 1 and line0[0] >> 43 & 1
    assert [word & 0xFFFFF for word in line0] == [900, 900, 1000, 1000, 1100, 1100, 0, 0]
    assert [word & 0xFFFFF for word in kept.pairs[32:40]] == [800, 800, 900, 900, 1000, 1000, 1100, 1100]
    assert result.pairs[40:] == kept.pairs[40:]

    # The active set loads as the held frame start is written, with the next beat, so a
    # write between the dropped start beat and that beat applies to the frame.
    late = beats[:dropped + 1] + [model.config_beat(model.BLACK_LEVEL, 300 | 64 << 12)] + beats[dropped + 1:]
    late_result = model.run_model(late, dropped_beats=(dropped,))
    assert [word & 0xFFFFF for word in late_result.pairs[32:40]] == [800, 800, 900, 900, 1000, 1000, 0, 0]

    # the mark of a drop inside line 0 goes to the open frame
    inside = model.run_model(beats, dropped_beats=(dropped + 2,))
    assert [frame.reasons for frame in inside.frames] == [[], ["overflow", "line length"]]

    # end flags of a dropped beat are not followed by the model
    expect_error(ModelError, model.run_model, beats, (), (), (dropped + 3,))


def test_stream_rejects_undefined_input():
    config = Config(width=16, height=4)
    setup = [model.config_beat(model.FRAME_WIDTH, 16), model.config_beat(model.FRAME_HEIGHT, 4)]
    beats = frame_beats(config, 5)
    short = setup + frame_beats(config, 2, short_last=2, frame_end=False) + beats[4:]
    expect_error(ModelError, model.run_model, short)
    expect_error(ModelError, model.run_model, setup + frame_beats(config, 3, frame_end=False))
    expect_error(ModelError, model.run_model, [model.config_beat(model.FRAME_WIDTH, 18)] + beats)


# case files

def test_read_hex_rejects_bad_files():
    with tempfile.TemporaryDirectory() as directory:
        path = Path(directory) / "bad.hex"
        for text in ["0123\n", "0123\nffff\n0000\n", "00AB\nffff\n", "012\nffff\n", "0x12\nffff\n"]:
            path.write_text(text)
            expect_error(ModelError, model.read_hex, path, 16)
        path.write_text("00ab\nffff\n")
        assert model.read_hex(path, 16) == [0xAB]


def test_check_fails_on_a_wrong_expectation():
    # a deliberately wrong descriptor must make the model's check fail
    source = ROOT / "tests" / "cases" / "basic"
    with tempfile.TemporaryDirectory() as directory:
        case = Path(directory) / "basic"
        shutil.copytree(source, case)
        command = [sys.executable, str(ROOT / "model" / "lamp_model.py"), "--check", str(case)]
        assert subprocess.run(command, capture_output=True).returncode == 0

        lines = (case / "desc.hex").read_text().split("\n")
        lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
        (case / "desc.hex").write_text("\n".join(lines))
        run = subprocess.run(command, capture_output=True, text=True)
        assert run.returncode == 1 and "desc.hex:2" in run.stderr


def test_committed_cases():
    # every committed case is exactly what the generator and the model give now
    assert gen_cases.main(["--check"]) == 0


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
