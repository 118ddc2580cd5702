#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

CAPACITY = 96
LAMP_BOXES = 32
HISTORY_LENGTH = 8
MISS_LIMIT = 8
AREA_LIMIT = 16383
COUNT_LIMIT = 255
REPLACED_LIMIT = 31
FRAME_MODULUS = 65536
PIXEL_MAX = 4095
MERGED_BITS = 20

STIM_BITS = 120
PIX_BITS = 48
DESC_BITS = 64

# configuration addresses
FRAME_WIDTH = 0x00
FRAME_HEIGHT = 0x01
BLACK_LEVEL = 0x02
EXPOSURE_RATIO = 0x03
KNEE = 0x04
SATURATION = 0x05
PULSE_SHIFT = 0x06
BLOB_THRESHOLD = 0x07
TRACKING = 0x08


class ModelError(Exception):
    pass


@dataclass
class Config:
    width: int = 1920
    height: int = 1080
    black_lpd: int = 64
    black_spd: int = 64
    exposure_ratio: int = 0x100
    knee_start: int = 3072
    knee_width: int = 8
    saturation: int = 4032
    pulse_shift: int = 2
    blob_threshold: int = 65536
    match_margin: int = 4
    alternation_step: int = 64
    alternation_count: int = 4

    def write(self, address, data):
        if address == FRAME_WIDTH:
            self.width = data & 0x7FF
        elif address == FRAME_HEIGHT:
            self.height = data & 0x7FF
        elif address == BLACK_LEVEL:
            self.black_lpd = data & 0xFFF
            self.black_spd = (data >> 12) & 0xFFF
        elif address == EXPOSURE_RATIO:
            self.exposure_ratio = data & 0xFFF
        elif address == KNEE:
            self.knee_start = data & 0xFFF
            self.knee_width = (data >> 12) & 0xF
        elif address == SATURATION:
            self.saturation = data & 0xFFF
        elif address == PULSE_SHIFT:
            self.pulse_shift = data & 0xF
        elif address == BLOB_THRESHOLD:
            self.blob_threshold = data & 0x3FFFFF
        elif address == TRACKING:
            self.match_margin = data & 0xFF
            self.alternation_step = (data >> 8) & 0x3FF
            self.alternation_count = (data >> 18) & 0x7

    def registers(self):
        return {
            FRAME_WIDTH: self.width,
            FRAME_HEIGHT: self.height,
            BLACK_LEVEL: self.black_lpd | self.black_spd << 12,
            EXPOSURE_RATIO: self.exposure_ratio,
            KNEE: self.knee_start | self.knee_width << 12,
            SATURATION: self.saturation,
            PULSE_SHIFT: self.pulse_shift,
            BLOB_THRESHOLD: self.blob_threshold,
            TRACKING: self.match_margin | self.alternation_step << 8 | self.alternation_count << 18,
        }

    def check_size(self):
        if not (16 <= self.width <= 1920 and self.width % 4 == 0):
            raise ModelError(f"frame width {self.width} is not a legal size")
        if not (4 <= self.height <= 1080 and self.height % 2 == 0):
            raise ModelError(f"frame height {self.height} is not a legal size")


@dataclass
class Beat:
    idle: int = 0
    config: bool = False
    frame_start: bool = False
    frame_end: bool = False
    line_start: bool = False
    line_end: bool = False
    lpd: tuple = (0, 0, 0, 0)
    spd: tuple = (0, 0, 0, 0)

    def encode(self):
        if not 0 <= self.idle < 1 << 16:
            raise ModelError(f"idle count {self.idle} does not fit 16 bits")
        word = self.idle << 104
        word |= int(self.config) << 103
        word |= int(self.frame_start) << 102
        word |= int(self.frame_end) << 101
        word |= int(self.line_start) << 100
        word |= int(self.line_end) << 99
        for index in range(4):
            word |= (int(self.lpd[index]) & 0xFFF) << (48 + 12 * index)
            word |= (int(self.spd[index]) & 0xFFF) << (12 * index)
        return word

    @classmethod
    def decode(cls, word):
        if (word >> 96) & 0x7:
            raise ModelError(f"stimulus word {word:030x} has reserved bits set")
        return cls(
            idle=word >> 104,
            config=bool(word >> 103 & 1),
            frame_start=bool(word >> 102 & 1),
            frame_end=bool(word >> 101 & 1),
            line_start=bool(word >> 100 & 1),
            line_end=bool(word >> 99 & 1),
            lpd=tuple((word >> (48 + 12 * index)) & 0xFFF for index in range(4)),
            spd=tuple((word >> (12 * index)) & 0xFFF for index in range(4)),
        )

    @property
    def address(self):
        return self.lpd[0] & 0xFF

    @property
    def data(self):
        return self.spd[0] | self.spd[1] << 12


def config_beat(address, data, idle=0):
    return Beat(
        idle=idle,
        config=True,
        lpd=(address & 0xFF, 0, 0, 0),
        spd=(data & 0xFFF, (data >> 12) & 0xFFF, 0, 0),
    )


# case files

def read_hex(path, bits):
    digits = bits // 4
    sentinel = "f" * digits
    words = []
    lines = Path(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != sentinel:
        raise ModelError(f"{path}: no sentinel line at the end")
    for number, line in enumerate(lines[:-1], start=1):
        if len(line) != digits or line.strip("0123456789abcdef"):
            raise ModelError(f"{path}:{number}: not a {digits}-digit lower-case hex word: {line!r}")
        words.append(int(line, 16))
    return words


def format_hex(words, bits):
    digits = bits // 4
    text = [f"{word:0{digits}x}" for word in words]
    for line in text:
        if len(line) != digits:
            raise ModelError(f"word {line} is wider than {bits} bits")
    text.append("f" * digits)
    return "\n".join(text) + "\n"


def read_stimulus(path):
    return [Beat.decode(word) for word in read_hex(path, STIM_BITS)]


# pixel arithmetic

def merge_pixels(lpd, spd, config):
    lpd = np.asarray(lpd, dtype=np.int64)
    spd = np.asarray(spd, dtype=np.int64)
    t = np.maximum(lpd - config.black_lpd, 0)
    u = np.maximum(spd - config.black_spd, 0)
    s = (u * config.exposure_ratio) >> 4
    w = min(config.knee_width, 8)
    a = np.minimum(np.maximum(t - config.knee_start, 0), 1 << w)
    merged = (t * ((1 << w) - a) + s * a) >> w
    saturated = lpd >= config.saturation
    pulsed = ~saturated & ((s >> config.pulse_shift) > t)
    if merged.size and int(merged.max()) >= 1 << MERGED_BITS:
        raise ModelError("merged value exceeds 20 bits")
    return merged, saturated, pulsed


def peak_code(value):
    value = int(value)
    if value < 64:
        return 0
    exponent = value.bit_length() - 7
    mantissa = (value >> exponent) - 64
    return exponent << 6 | mantissa


def peak_codes(values):
    values = np.asarray(values, dtype=np.int64)
    exponent = np.zeros_like(values)
    for bit in range(7, 22):
        exponent += (values >> bit) > 0
    mantissa = (values >> exponent) - 64
    return np.where(values < 64, 0, exponent << 6 | mantissa)


def code_value(code):
    if code == 0:
        return 0
    return (64 + (code & 0x3F)) << (code >> 6)


def area_code(area):
    return int(area).bit_length()


# labeling

@dataclass
class Blob:
    label: int
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    peak: int
    area: int

    @classmethod
    def start(cls, label, x, y, code):
        return cls(label, x, x, y, y, code, 1)

    def add(self, x, y, code):
        self.x_min = min(self.x_min, x)
        self.x_max = max(self.x_max, x)
        self.y_min = min(self.y_min, y)
        self.y_max = max(self.y_max, y)
        self.peak = max(self.peak, code)
        self.area = min(self.area + 1, AREA_LIMIT)

    def absorb(self, other):
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        self.y_min = min(self.y_min, other.y_min)
        self.y_max = max(self.y_max, other.y_max)
        self.peak = max(self.peak, other.peak)
        self.area = min(self.area + other.area, AREA_LIMIT)

    @property
    def box(self):
        return (self.x_min, self.x_max, self.y_min, self.y_max)


@dataclass
class Fold:
    row: int
    root: Blob
    absorbed: Blob


@dataclass
class Labeling:
    blobs: list
    unlabeled: int
    labels: np.ndarray
    merges: int = 0
    peak_in_use: int = 0
    folds: list = field(default_factory=list)


def label_frame(foreground, codes, capacity=CAPACITY):
    foreground = np.asarray(foreground, dtype=bool)
    rows, columns = foreground.shape
    root = list(range(capacity))
    allocated = [False] * capacity
    absorbed_row = [None] * capacity
    records = {}
    unlabeled = 0
    merges = 0
    peak_in_use = 0
    folds = []
    labels = np.full((rows, columns), -1, dtype=np.int64)
    above = [-1] * (columns + 1)

    for y in range(rows):
        # labels absorbed two rows back are free again
        for label in range(capacity):
            if absorbed_row[label] is not None and absorbed_row[label] <= y - 2:
                absorbed_row[label] = None
                allocated[label] = False

        current = [-1] * (columns + 1)
        for x in np.flatnonzero(foreground[y]).tolist():
            west = root[current[x - 1]] if x > 0 and current[x - 1] >= 0 else -1
            north_west = root[above[x - 1]] if x > 0 and above[x - 1] >= 0 else -1
            north = root[above[x]] if above[x] >= 0 else -1
            north_east = root[above[x + 1]] if x + 1 < columns and above[x + 1] >= 0 else -1

            left = west if west >= 0 else north_west
            if west >= 0 and north_west >= 0 and west != north_west:
                raise AssertionError(f"W and NW roots differ at ({x}, {y})")
            if north >= 0 and {r for r in (left, north_east) if r >= 0} - {north}:
                raise AssertionError(f"N root differs from a neighbour at ({x}, {y})")

            neighbours = [r for r in (left, north, north_east) if r >= 0]
            if not neighbours:
                free = [label for label in range(capacity) if not allocated[label]]
                if not free:
                    unlabeled += 1
                    continue
                label = free[0]
                allocated[label] = True
                root[label] = label
                records[label] = Blob.start(label, x, y, int(codes[y, x]))
                current[x] = label
                labels[y, x] = label
                peak_in_use = max(peak_in_use, sum(allocated))
                continue

            chosen = min(neighbours)
            if left >= 0 and north_east >= 0 and left != north_east:
                kept, gone = min(left, north_east), max(left, north_east)
                for label in range(capacity):
                    if root[label] == gone:
                        root[label] = kept
                folds.append(Fold(y, replace(records[kept]), replace(records[gone])))
                records[kept].absorb(records.pop(gone))
                absorbed_row[gone] = y
                merges += 1
            records[chosen].add(x, y, int(codes[y, x]))
            current[x] = chosen
            labels[y, x] = chosen

        above = current

    blobs = []
    for label in range(capacity):
        if allocated[label] and absorbed_row[label] is None:
            if root[label] != label:
                raise AssertionError(f"live label {label} is not a root")
            blobs.append(records[label])
    if sorted(records) != [blob.label for blob in blobs]:
        raise AssertionError("records left for labels that are not live")
    return Labeling(blobs, unlabeled, labels, merges, peak_in_use, folds)


# tracking

@dataclass
class Track:
    valid: bool = False
    box: tuple = (0, 0, 0, 0)
    misses: int = 0
    lamp: bool = False
    history: list = field(default_factory=lambda: [0] * HISTORY_LENGTH)

    @property
    def max_hold(self):
        return max(self.history)


@dataclass
class TrackingResult:
    track_of: dict
    lamp_of: dict
    lamps: int
    unmarked: int
    valid_before: int
    valid_during: int
    replaced: int


def overlaps(box, blob, margin):
    x_min, x_max, y_min, y_max = box
    return (
        blob.x_min <= x_max + margin
        and blob.x_max >= x_min - margin
        and blob.y_min <= y_max + margin
        and blob.y_max >= y_min - margin
    )


def is_lamp(history, step, count):
    count = max(count, 2)
    differences = [history[i] - history[i + 1] for i in range(count)]
    if any(abs(d) < step for d in differences):
        return False
    return all(
        (a > 0 and b < 0) or (a < 0 and b > 0)
        for a, b in zip(differences, differences[1:])
    )


class Tracker:
    def __init__(self, capacity=CAPACITY):
        self.capacity = capacity
        self.reset()

    def reset(self):
        self.tracks = [Track() for _ in range(self.capacity)]
        self.lamp_boxes = []

    def valid_count(self):
        return sum(track.valid for track in self.tracks)

    def update(self, blobs, config):
        blobs = sorted(blobs, key=lambda blob: blob.label)
        tracks = self.tracks
        valid_before = self.valid_count()
        margin = config.match_margin

        # matching
        blob_of = {}
        claimed = set()
        for track_id, track in enumerate(tracks):
            if not track.valid:
                continue
            candidates = [
                blob for blob in blobs
                if blob.label not in claimed and overlaps(track.box, blob, margin)
            ]
            if candidates:
                best = min(candidates, key=lambda blob: (-blob.peak, blob.label))
                claimed.add(best.label)
                blob_of[track_id] = best

        # new tracks, counting the valid ones taken over
        new = set()
        replaced = 0
        for blob in blobs:
            if blob.label in claimed:
                continue
            invalid = [i for i, track in enumerate(tracks) if not track.valid]
            if invalid:
                track_id = invalid[0]
            else:
                spare = [
                    i for i, track in enumerate(tracks)
                    if i not in blob_of and i not in new
                ]
                track_id = min(spare, key=lambda i: (-tracks[i].misses, i))
                replaced += 1
            tracks[track_id] = Track(valid=True, box=blob.box)
            new.add(track_id)
            blob_of[track_id] = blob
            claimed.add(blob.label)
        valid_during = self.valid_count()

        # history
        for track_id, track in enumerate(tracks):
            if not track.valid:
                continue
            blob = blob_of.get(track_id)
            if blob is not None:
                track.history = [blob.peak] + track.history[:-1]
                track.box = blob.box
                track.misses = 0
            else:
                track.history = [0] + track.history[:-1]
                track.misses += 1
                if track.misses >= MISS_LIMIT:
                    track.valid = False

        # lamp flags
        for track_id, track in enumerate(tracks):
            track.lamp = (
                track.valid
                and track_id not in new
                and is_lamp(track.history, config.alternation_step, config.alternation_count)
            )

        # lamp boxes
        flagged = [i for i, track in enumerate(tracks) if track.lamp]
        chosen = sorted(flagged, key=lambda i: (-tracks[i].max_hold, i))[:LAMP_BOXES]
        self.lamp_boxes = [tracks[i].box for i in chosen]

        track_of = {blob.label: track_id for track_id, blob in blob_of.items()}
        lamp_of = {label: tracks[track_id].lamp for label, track_id in track_of.items()}
        return TrackingResult(
            track_of=track_of,
            lamp_of=lamp_of,
            lamps=len(flagged),
            unmarked=len(flagged) - len(chosen),
            valid_before=valid_before,
            valid_during=valid_during,
            replaced=replaced,
        )


# output words

def blob_descriptor(blob, track_id, lamp):
    return (
        int(lamp) << 62
        | track_id << 55
        | blob.x_min << 45
        | blob.x_max << 35
        | blob.y_min << 25
        | blob.y_max << 15
        | blob.peak << 5
        | area_code(blob.area)
    )


def frame_summary(frame, live, unlabeled, lamps, unmarked, dropped, overflow, broken, replaced=0):
    return (
        1 << 63
        | (frame % FRAME_MODULUS) << 47
        | min(live, COUNT_LIMIT) << 39
        | min(unlabeled, COUNT_LIMIT) << 31
        | lamps << 23
        | unmarked << 15
        | min(dropped, COUNT_LIMIT) << 7
        | int(overflow) << 6
        | int(broken) << 5
        | min(replaced, REPLACED_LIMIT)
    )


def lamp_mask(boxes, rows, columns):
    mask = np.zeros((rows, columns), dtype=bool)
    for x_min, x_max, y_min, y_max in boxes:
        mask[y_min:y_max + 1, x_min:x_max + 1] = True
    return mask


# stream

@dataclass
class SensorLine:
    beats: list = field(default_factory=list)
    ended: bool = False


@dataclass
class FrameCapture:
    config: Config
    lamp_boxes: list
    first_beat: int
    lines: list = field(default_factory=lambda: [SensorLine()])
    last_beat: int = 0
    lines_ended: int = 0
    overflow: bool = False

    def add(self, beat, index):
        line = self.lines[-1]
        if line.beats and beat.line_start:
            raise ModelError(f"beat {index}: line start inside a line")
        if not line.beats and not beat.line_start:
            raise ModelError(f"beat {index}: line without a line start")
        line.beats.append(beat)
        self.last_beat = index
        if beat.line_end:
            line.ended = True
            self.lines_ended += 1
            self.lines.append(SensorLine())


@dataclass
class FrameReport:
    index: int
    width: int
    height: int
    first_beat: int
    last_beat: int
    pairs: int
    descriptors: int
    live: int
    unlabeled: int
    lamps: int
    unmarked: int
    replaced: int
    broken: bool
    overflow: bool
    reasons: list
    valid_tracks: int
    merges: int
    labels_in_use: int
    folds: list = field(default_factory=list)
    lamp_boxes: list = field(default_factory=list)
    dropped: int = 0
    last_row_runs: int = 0


@dataclass
class Result:
    pairs: list
    descriptors: list
    frames: list
    beats: int


class LampDetector:
    def __init__(self, overflow_frames=(), tracking_frames=(), dropped_beats=(), cut_frames=()):
        self.overflow_frames = set(overflow_frames)
        self.tracking_frames = set(tracking_frames)
        self.dropped_beats = set(dropped_beats)
        self.cut_frames = set(cut_frames)
        self.tracker = Tracker()
        self.frame_count = 0
        self.pairs = []
        self.descriptors = []
        self.frames = []
        self.last_descriptors = 0
        self.broken_closes = 0
        self.set_expired = False
        self.fresh_set = False

    def run(self, beats):
        shadow = Config()
        active = Config()
        synchronized = False
        capture = None
        held_frame_start = False
        held_line_start = False
        overflow_mark = False

        for index, beat in enumerate(beats):
            if beat.config:
                shadow.write(beat.address, beat.data)
                continue

            # sensor side
            if beat.frame_start:
                synchronized = True
            if not synchronized:
                continue

            # a dropped beat leaves its start flags and the overflow mark to the next beat written
            if index in self.dropped_beats:
                if beat.frame_end or beat.line_end:
                    raise ModelError(f"beat {index}: the model does not follow dropped end flags")
                held_frame_start |= beat.frame_start
                held_line_start |= beat.line_start
                overflow_mark = True
                continue
            entry_overflow = overflow_mark
            if held_frame_start or held_line_start:
                beat = replace(beat, frame_start=beat.frame_start or held_frame_start,
                               line_start=beat.line_start or held_line_start)
            held_frame_start = held_line_start = overflow_mark = False

            # the active set loads as a frame-start entry is written
            if beat.frame_start:
                active = replace(shadow)

            # core side
            if beat.frame_start:
                if capture is not None:
                    self.close(capture, closed_inside=False)
                active.check_size()
                capture = FrameCapture(replace(active), self.start_boxes(), index)
            if capture is None:
                continue
            capture.overflow |= entry_overflow
            capture.add(beat, index)
            if beat.frame_end or capture.lines_ended == capture.config.height + 1:
                self.close(capture, closed_inside=True)
                capture = None

        if capture is not None:
            raise ModelError("the stimulus ends inside an open frame")
        if self.cut_frames - set(range(self.frame_count - 1)):
            raise ModelError("a frame cut short is not followed by another frame")
        return Result(self.pairs, self.descriptors, self.frames, len(beats))

    def start_boxes(self):
        # After four broken closes in a row a frame shows no box until a tracking that
        # began after them has chosen a set. A frame that starts during that tracking
        # keeps the empty set of the frame before it.
        if self.set_expired:
            if not self.fresh_set or self.frame_count in self.tracking_frames:
                return []
            self.set_expired = False

        # a frame that starts while the previous one is tracked keeps that frame's boxes
        if self.frame_count in self.tracking_frames and self.frames:
            return list(self.frames[-1].lamp_boxes)
        return list(self.tracker.lamp_boxes)

    def close(self, capture, closed_inside):
        config = capture.config
        width, height = config.width, config.height
        index = self.frame_count
        reasons = []

        lines = [line for line in capture.lines if line.beats]
        lengths = [min(4 * len(line.beats), width) for line in lines]
        if index in self.overflow_frames or capture.overflow:
            reasons.append("overflow")
        if not closed_inside:
            reasons.append("restart")
        if sum(line.ended for line in lines) != height + 1:
            reasons.append("line count")
        if any(len(line.beats) != width // 4 for line in lines):
            reasons.append("line length")
        if index in self.tracking_frames:
            self.drop_previous(index)
            reasons.append("tracking")
        # a frame whose folds the next frame cuts short is not tracked
        if index in self.cut_frames:
            if reasons:
                raise ModelError(f"frame {index} is cut short but is not tracked anyway")
            reasons.append("cut")

        # A short line leaves old data in the row memories. Line 0 only gives LPD
        # samples, and those that it lacks count as 0.
        for number, length in enumerate(lengths[:-1]):
            if length < width and number > 0:
                raise ModelError(
                    f"frame {index}: sensor line {number} is short but not the last line"
                )

        # merge and pixel output
        output_lines = max(len(lines) - 1, 0)
        merged = np.zeros((output_lines, width), dtype=np.int64)
        saturated = np.zeros((output_lines, width), dtype=bool)
        pulsed = np.zeros((output_lines, width), dtype=bool)
        mask = lamp_mask(capture.lamp_boxes, height // 2, width // 2)
        pairs = []
        for row in range(output_lines):
            length = lengths[row + 1]
            lpd = np.concatenate([beat.lpd for beat in lines[row].beats])[:length]
            lpd = np.pad(lpd, (0, length - len(lpd)))
            spd = np.concatenate([beat.spd for beat in lines[row + 1].beats])[:length]
            values, sat, pul = merge_pixels(lpd, spd, config)
            merged[row, :length] = values
            saturated[row, :length] = sat
            pulsed[row, :length] = pul
            lamp = mask[row >> 1, np.arange(length) >> 1]

            count = length // 2
            line_start = np.zeros(count, dtype=np.int64)
            line_start[0] = 1
            line_end = np.zeros(count, dtype=np.int64)
            frame_end = np.zeros(count, dtype=np.int64)
            for number, beat in enumerate(lines[row + 1].beats[: length // 4]):
                if beat.line_end:
                    line_end[2 * number + 1] = 1
            if closed_inside and row == output_lines - 1 and len(lines[row + 1].beats) * 4 <= width:
                frame_end[count - 1] = 1
            frame_start = np.zeros(count, dtype=np.int64)
            if row == 0:
                frame_start[0] = 1
            words = (
                frame_start << 45
                | frame_end << 44
                | line_start << 43
                | line_end << 42
                | lamp[1::2].astype(np.int64) << 41
                | lamp[0::2].astype(np.int64) << 40
                | values[1::2] << 20
                | values[0::2]
            )
            pairs.append(words)
        pairs = np.concatenate(pairs) if pairs else np.zeros(0, dtype=np.int64)

        # binning
        binned_rows = output_lines // 2
        columns = width // 2
        foreground = np.zeros((binned_rows, columns), dtype=bool)
        codes = np.zeros((binned_rows, columns), dtype=np.int64)
        for y in range(binned_rows):
            count = min(lengths[2 * y + 1], lengths[2 * y + 2]) // 2
            block = merged[2 * y:2 * y + 2, :2 * count]
            sums = block[:, 0::2].sum(axis=0) + block[:, 1::2].sum(axis=0)
            flags = (saturated[2 * y:2 * y + 2, :2 * count] | pulsed[2 * y:2 * y + 2, :2 * count])
            flagged = flags[:, 0::2].any(axis=0) | flags[:, 1::2].any(axis=0)
            foreground[y, :count] = (sums >= config.blob_threshold) | flagged
            codes[y, :count] = peak_codes(sums)

        if index - 1 in self.cut_frames and not foreground.size:
            raise ModelError(f"frame {index} has no binned pixel to cut frame {index - 1} short")

        labeling = label_frame(foreground, codes)
        blobs = labeling.blobs

        # pixels of one label in a row reach the blob table as one update
        last_row_runs = 0
        if binned_rows:
            last_row = labeling.labels[-1].tolist()
            last_row_runs = sum(
                1 for x, value in enumerate(last_row) if value >= 0 and (x == 0 or last_row[x - 1] != value)
            )

        broken = bool(reasons)
        overflow = "overflow" in reasons

        # A frame cut short closes tracked for the age of the set, because the cut comes
        # only after the next frame has opened. Its tracking is aborted and chooses no set.
        if broken and "cut" not in reasons:
            self.broken_closes += 1
            if self.broken_closes >= 4:
                self.set_expired = True
                self.fresh_set = False
        else:
            self.broken_closes = 0
            self.fresh_set |= self.set_expired and not broken

        # tracking and descriptors
        descriptors = []
        if broken:
            lamps = unmarked = replaced = 0
            valid_tracks = self.tracker.valid_count()
        else:
            tracking = self.tracker.update(blobs, config)
            lamps, unmarked, replaced = tracking.lamps, tracking.unmarked, tracking.replaced
            valid_tracks = max(tracking.valid_before, tracking.valid_during)
            for blob in blobs:
                descriptors.append(
                    blob_descriptor(blob, tracking.track_of[blob.label], tracking.lamp_of[blob.label])
                )
        descriptors.append(
            frame_summary(index, len(blobs), labeling.unlabeled, lamps, unmarked, 0, overflow, broken, replaced)
        )

        # the pixels of a frame that the testbench overflows at will are not known
        listed = index not in self.overflow_frames
        delivered = len(pairs) if listed else 0
        if listed:
            self.pairs.extend(int(word) for word in pairs)
        self.last_descriptors = len(self.descriptors)
        self.descriptors.extend(descriptors)
        self.frames.append(FrameReport(
            index=index,
            width=width,
            height=height,
            first_beat=capture.first_beat,
            last_beat=capture.last_beat,
            pairs=delivered,
            descriptors=len(descriptors),
            live=len(blobs),
            unlabeled=labeling.unlabeled,
            lamps=lamps,
            unmarked=unmarked,
            replaced=replaced,
            broken=broken,
            overflow=overflow,
            reasons=reasons,
            valid_tracks=valid_tracks,
            merges=labeling.merges,
            labels_in_use=labeling.peak_in_use,
            folds=labeling.folds,
            lamp_boxes=capture.lamp_boxes,
            last_row_runs=last_row_runs,
        ))
        self.frame_count += 1

    def drop_previous(self, index):
        # The previous frame is still tracking, so none of its blob descriptors has
        # been sent. They are all dropped, and its summary counts them.
        previous = self.frames[-1] if self.frames else None
        if previous is None or previous.index != index - 1:
            raise ModelError(f"frame {index} closes during tracking, but frame {index - 1} is not tracked")

        # A broken frame that closed during the same tracking waits behind it, and
        # this frame's summary takes its place.
        if previous.broken:
            if previous.index not in self.tracking_frames:
                raise ModelError(f"frame {index} closes during tracking, but frame {index - 1} is not tracked")
            del self.descriptors[self.last_descriptors:]
            previous.descriptors = 0
            return
        words = self.descriptors[self.last_descriptors:]
        blobs = len(words) - 1
        summary = words[-1] | min(blobs, COUNT_LIMIT) << 7
        self.descriptors[self.last_descriptors:] = [summary]
        previous.descriptors = 1
        previous.dropped = blobs


def run_model(beats, overflow_frames=(), tracking_frames=(), dropped_beats=(), cut_frames=()):
    return LampDetector(overflow_frames, tracking_frames, dropped_beats, cut_frames).run(beats)


# case directory

def info_text(name, result, overflow_frames=(), tracking_frames=(), dropped_beats=(), cut_frames=()):
    frames = result.frames
    lines = [
        f"case {name}",
        f"beats {result.beats}",
        f"frames {len(frames)}",
        f"width {frames[0].width if frames else 0}",
        f"height {frames[0].height if frames else 0}",
        f"pairs {len(result.pairs)}",
        f"descriptors {len(result.descriptors)}",
        f"live_max {max((frame.live for frame in frames), default=0)}",
    ]
    for frame in sorted(overflow_frames):
        lines.append(f"overflow_frame {frame}")
    for frame in sorted(tracking_frames):
        lines.append(f"tracking_frame {frame}")
    for beat in sorted(dropped_beats):
        lines.append(f"dropped_beat {beat}")
    for frame in sorted(cut_frames):
        lines.append(f"cut_frame {frame}")
    for frame in frames:
        lines.append(f"frame_size {frame.index} {frame.width} {frame.height}")
        lines.append(f"frame_pairs {frame.index} {frame.pairs}")
        lines.append(f"frame_descriptors {frame.index} {frame.descriptors}")
        lines.append(f"frame_live {frame.index} {frame.live}")
        lines.append(f"frame_unlabeled {frame.index} {frame.unlabeled}")
        lines.append(f"frame_lamps {frame.index} {frame.lamps} {frame.unmarked}")
        if frame.replaced:
            lines.append(f"frame_replaced {frame.index} {frame.replaced}")
        if frame.dropped:
            lines.append(f"frame_dropped {frame.index} {frame.dropped}")
        if frame.broken:
            lines.append(f"frame_broken {frame.index} {' '.join(r.replace(' ', '_') for r in frame.reasons)}")
    return "\n".join(lines) + "\n"


def read_info(path):
    info = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        info.setdefault(key, []).append(value)
    return info


def case_files(name, beats, overflow_frames=(), result=None, tracking_frames=(), dropped_beats=(), cut_frames=()):
    if result is None:
        result = run_model(beats, overflow_frames, tracking_frames, dropped_beats, cut_frames)
    files = {
        "stim.hex": format_hex([beat.encode() for beat in beats], STIM_BITS),
        "pix.hex": format_hex(result.pairs, PIX_BITS),
        "desc.hex": format_hex(result.descriptors, DESC_BITS),
        "info.txt": info_text(name, result, overflow_frames, tracking_frames, dropped_beats, cut_frames),
    }
    return files, result


def compare_files(directory, files):
    differences = []
    for file_name, text in files.items():
        path = Path(directory) / file_name
        if not path.is_file():
            differences.append(f"{path}: missing")
        elif path.read_text() != text:
            old = path.read_text().split("\n")
            new = text.split("\n")
            line = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            differences.append(f"{path}:{line + 1}: differs from the model")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected outputs of lamp_detector for a stimulus file.")
    parser.add_argument("case", help="case directory holding stim.hex")
    parser.add_argument("--overflow-frame", type=int, action="append", default=[],
                        help="frame that the testbench overflows (repeatable)")
    parser.add_argument("--tracking-frame", type=int, action="append", default=[],
                        help="frame that closes while the last tracked frame is still tracked (repeatable)")
    parser.add_argument("--dropped-beat", type=int, action="append", default=[],
                        help="beat that the testbench makes the input FIFO drop (repeatable)")
    parser.add_argument("--cut-frame", type=int, action="append", default=[],
                        help="frame whose folds the next frame's first binned pixel cuts short (repeatable)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the case directory instead of writing them")
    args = parser.parse_args(argv)

    directory = Path(args.case)
    overflow = list(args.overflow_frame)
    tracking = list(args.tracking_frame)
    dropped = list(args.dropped_beat)
    cut = list(args.cut_frame)
    if args.check and (directory / "info.txt").is_file():
        info = read_info(directory / "info.txt")
        overflow = overflow or [int(value) for value in info.get("overflow_frame", [])]
        tracking = tracking or [int(value) for value in info.get("tracking_frame", [])]
        dropped = dropped or [int(value) for value in info.get("dropped_beat", [])]
        cut = cut or [int(value) for value in info.get("cut_frame", [])]
    try:
        beats = read_stimulus(directory / "stim.hex")
        files, result = case_files(directory.name, beats, overflow, tracking_frames=tracking, dropped_beats=dropped,
                                   cut_frames=cut)
    except (ModelError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    files.pop("stim.hex")

    if args.check:
        differences = compare_files(directory, files)
        for difference in differences:
            print(difference, file=sys.stderr)
        print(f"{directory.name}: {'FAIL' if differences else 'PASS'}")
        return 1 if differences else 0

    for file_name, text in files.items():
        (directory / file_name).write_text(text)
    print(f"{directory.name}: {len(result.frames)} frames, {len(result.pairs)} pairs, "
          f"{len(result.descriptors)} descriptors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
