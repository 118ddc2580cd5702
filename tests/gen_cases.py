#!/usr/bin/env python3
import argparse
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lamp_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
BEAT_LIMIT = 150_000
SIZE_LIMIT = 25_000_000
SENTINEL_IDLE = 0xFFFF
HBLANK = 8
REGISTER_BITS = {
    model.FRAME_WIDTH: 0x7FF,
    model.FRAME_HEIGHT: 0x7FF,
    model.BLACK_LEVEL: 0xFFFFFF,
    model.EXPOSURE_RATIO: 0xFFF,
    model.KNEE: 0xFFFF,
    model.SATURATION: 0xFFF,
    model.PULSE_SHIFT: 0xF,
    model.BLOB_THRESHOLD: 0x3FFFFF,
    model.TRACKING: 0x1FFFFF,
}
BLANK_MARGIN = 64
CORE_CYCLES_PER_SNS = 26.936 / 13.333
SYNC_SLACK = 4
MASK64 = (1 << 64) - 1


# random numbers

class Noise:
    # splitmix64 on a counter in integer arithmetic, so the cases do not depend
    # on the NumPy version
    def __init__(self, seed):
        self.seed = np.uint64((seed * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & MASK64)
        self.counter = 0

    def bits(self, count):
        index = np.arange(self.counter, self.counter + count, dtype=np.uint64)
        self.counter += count
        with np.errstate(over="ignore"):
            z = index * np.uint64(0x9E3779B97F4A7C15) + self.seed
            z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
            z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
            return z ^ (z >> np.uint64(31))

    def integers(self, low, high, shape=None):
        count = 1 if shape is None else int(np.prod(shape))
        values = (self.bits(count) >> np.uint64(11)) % np.uint64(high - low)
        values = values.astype(np.int64) + low
        return int(values[0]) if shape is None else values.reshape(shape)

    def chance(self, probability, shape=None):
        scale = 1 << 24
        return self.integers(0, scale, shape) < int(probability * scale)

    def shuffle(self, items):
        items = list(items)
        for index in range(len(items) - 1, 0, -1):
            other = self.integers(0, index + 1)
            items[index], items[other] = items[other], items[index]
        return items

    def level(self, low, high):
        # roughly even in log scale
        exponent = self.integers(0, 1 << 16) / (1 << 16)
        return int(low * (high / low) ** exponent)


# scenes

def exact_pixels(value, config):
    key = (value, config.black_lpd, config.black_spd, config.exposure_ratio,
           config.knee_start, config.knee_width, config.saturation, config.pulse_shift)
    if key not in EXACT_CACHE:
        EXACT_CACHE[key] = find_exact_pixels(value, config)
    return EXACT_CACHE[key]


def find_exact_pixels(value, config):
    # full-blend pixels carry the bulk of the sum and linear pixels below the
    # knee carry the rest
    black_lpd, black_spd = config.black_lpd, config.black_spd
    blend = 4095 - black_lpd - config.knee_start >= 1 << min(config.knee_width, 8)
    linear_limit = min(config.knee_start, 4095 - black_lpd)
    top = 4095 - black_spd

    def s_of(u):
        return (u * config.exposure_ratio) >> 4

    lpd, spd = [], []
    remaining = value
    for index in range(4):
        if remaining > linear_limit * (4 - index) and blend:
            u = min(top, remaining * 16 // max(config.exposure_ratio, 1))
            while u > 0 and s_of(u) > remaining:
                u -= 1
            while u < top and s_of(u + 1) <= remaining:
                u += 1
            lpd.append(4095)
            spd.append(black_spd + u)
            remaining -= s_of(u)
        else:
            t = min(remaining, linear_limit)
            lpd.append(black_lpd + t)
            spd.append(black_spd)
            remaining -= t
    merged, _, pulsed = model.merge_pixels(lpd, spd, config)
    if remaining or int(merged.sum()) != value or pulsed.any():
        raise ValueError(f"binned sum {value} is not reachable with this configuration")
    return lpd, spd


EXACT_CACHE = {}


class Scene:
    def __init__(self, config, noise, background=200, spread=24):
        self.config = replace(config)
        self.noise = noise
        rows, columns = config.height, config.width
        self.radiance = np.full((rows, columns), background, dtype=np.int64)
        if spread:
            self.radiance += noise.integers(-spread, spread + 1, (rows, columns))
        self.lpd = np.full((rows, columns), -1, dtype=np.int64)
        self.spd = np.full((rows, columns), -1, dtype=np.int64)

    @property
    def columns(self):
        return self.config.width // 2

    @property
    def rows(self):
        return self.config.height // 2

    def fill(self, x, y, width, height, level):
        area = np.s_[y:y + height, x:x + width]
        self.radiance[area] = level
        self.lpd[area] = -1
        self.spd[area] = -1

    def blob(self, x, y, width, height, level):
        self.fill(2 * x, 2 * y, 2 * width, 2 * height, level)

    def pattern(self, x, y, rows, level):
        for dy, row in enumerate(rows):
            for dx, mark in enumerate(row):
                if mark == "#":
                    self.blob(x + dx, y + dy, 1, 1, level)

    def raw(self, x, y, width, height, lpd, spd):
        area = np.s_[y:y + height, x:x + width]
        self.lpd[area] = lpd
        self.spd[area] = spd

    def exact(self, x, y, value):
        lpd, spd = exact_pixels(value, self.config)
        for index, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            self.raw(2 * x + dx, 2 * y + dy, 1, 1, lpd[index], spd[index])

    def lamp(self, x, y, width, height, code):
        value = model.code_value(code)
        for dy in range(height):
            for dx in range(width):
                self.exact(x + dx, y + dy, value)

    def pulse(self, x, y, width, height, level):
        # the short exposure sees a pulse that the long one missed
        config = self.config
        spd = min(config.black_spd + (level * 16) // max(config.exposure_ratio, 1), 4095)
        self.raw(x, y, width, height, config.black_lpd + 8, spd)

    def raw_frame(self):
        config = self.config
        level = np.maximum(self.radiance, 0)
        lpd = np.minimum(config.black_lpd + level, 4095)
        spd = np.minimum(config.black_spd + (level * 16) // max(config.exposure_ratio, 1), 4095)
        lpd = np.where(self.lpd >= 0, self.lpd, lpd)
        spd = np.where(self.spd >= 0, self.spd, spd)
        return lpd, spd

    def sensor_lines(self, extra=0):
        # Output line r pairs the LPD of sensor line r with the SPD of line r + 1.
        # The unused halves get random data.
        lpd, spd = self.raw_frame()
        columns = self.config.width
        filler = self.noise.integers(0, 4096, (2 + 2 * extra, columns))
        lpd_lines = np.vstack([lpd, filler[:1 + extra]])
        spd_lines = np.vstack([filler[1 + extra:2 + extra], spd, filler[2 + extra:]])
        return lpd_lines, spd_lines


# stimulus

@dataclass
class Span:
    first: int
    last: int
    follows: bool
    during_tracking: bool = False
    cuts_resolve: bool = False
    outlasts_tracking: bool = False


class Stream:
    def __init__(self, noise):
        self.noise = noise
        self.beats = []
        self.spans = []
        self.config = model.Config()

    def write(self, address, data, idle=1, junk=False):
        if junk:
            # unused bits, fields and flags of a configuration beat must be ignored
            data |= self.noise.integers(0, 1 << 24) & ~REGISTER_BITS.get(address, 0)
        self.config.write(address, data)
        beat = model.config_beat(address, data, idle)
        if junk:
            values = self.noise.integers(0, 4096, 8).tolist()
            beat.lpd = (address | (values[0] & 0xF00),) + tuple(values[1:4])
            beat.spd = beat.spd[:2] + tuple(values[4:6])
            beat.frame_start, beat.frame_end, beat.line_start, beat.line_end = (
                bool(values[6] >> bit & 1) for bit in range(4)
            )
        self.beats.append(beat)

    def configure(self, junk=False, **values):
        old = self.config.registers()
        new = replace(self.config, **values).registers()
        for address in sorted(new):
            if new[address] != old[address]:
                self.write(address, new[address], junk=junk)

    def scene(self, **options):
        return Scene(self.config, self.noise, **options)

    def frame(self, scene, lines=None, frame_end=True, short_last=None, long_line=None,
              gaps=None, follows=False, start_idle=1, writes=None, during_tracking=False, cuts_resolve=False,
              line_idle=HBLANK, outlasts_tracking=False):
        config = scene.config
        width, height = config.width, config.height
        count = height + 1 if lines is None else lines
        extra = max(count - height - 1, 0)
        lpd_lines, spd_lines = scene.sensor_lines(extra)
        writes = writes or {}
        first = len(self.beats)

        for line in range(count):
            beats = width // 4
            if long_line is not None and long_line[0] == line:
                beats += long_line[1]
            if short_last is not None and line == count - 1:
                beats = short_last
            lpd = lpd_lines[line]
            spd = spd_lines[line]
            if 4 * beats > width:
                padding = self.noise.integers(0, 4096, (2, 4 * beats - width))
                lpd = np.concatenate([lpd, padding[0]])
                spd = np.concatenate([spd, padding[1]])

            for beat in range(beats):
                for address, data in writes.get((line, beat), []):
                    self.write(address, data, idle=HBLANK if beat == 0 else 1, junk=True)
                if beat == 0 and line == 0:
                    idle = HBLANK if follows or outlasts_tracking else start_idle
                elif beat == 0:
                    idle = line_idle
                else:
                    idle = gaps(line, beat) if gaps else 0
                last = beat == beats - 1
                self.beats.append(model.Beat(
                    idle=idle,
                    frame_start=line == 0 and beat == 0,
                    frame_end=frame_end and line == count - 1 and last,
                    line_start=beat == 0,
                    line_end=last,
                    lpd=tuple(int(v) for v in lpd[4 * beat:4 * beat + 4]),
                    spd=tuple(int(v) for v in spd[4 * beat:4 * beat + 4]),
                ))
        self.spans.append(Span(first, len(self.beats) - 1, follows, during_tracking, cuts_resolve, outlasts_tracking))

    def junk(self, count):
        # pixel beats without flags outside any frame, which the core discards
        for values in self.noise.integers(0, 4096, (count, 8)).tolist():
            self.beats.append(model.Beat(lpd=tuple(values[:4]), spd=tuple(values[4:])))

    def tracking_frames(self):
        return tuple(index for index, span in enumerate(self.spans) if span.during_tracking)

    def cut_frames(self):
        return tuple(index - 1 for index, span in enumerate(self.spans) if span.cuts_resolve)

    def cycles(self, first, last):
        return sum(beat.idle + 1 for beat in self.beats[first:last + 1])

    def set_blanks(self, result):
        # blank after each frame
        if len(result.frames) != len(self.spans):
            raise ValueError(f"{len(self.spans)} frames sent, {len(result.frames)} closed")
        if self.spans and self.spans[-1].last != len(self.beats) - 1:
            raise ValueError("beats after the last frame")
        required = 0
        tracked = 0
        for index, span in enumerate(self.spans):
            frame = result.frames[index]
            # a frame closed during tracking leaves the tracked frame's tracking to finish too
            own = 3000 + (frame.valid_tracks + 4) * (frame.live + 4) + BLANK_MARGIN
            required = max(own, required) if span.during_tracking else own
            if not span.during_tracking:
                tracked = index
            if index + 1 == len(self.spans):
                if required > SENTINEL_IDLE:
                    raise ValueError("final blank longer than the sentinel's idle field")
                continue
            following = self.spans[index + 1]
            if following.during_tracking or following.outlasts_tracking:
                # Matching alone takes about T x B / 2 core cycles, four times this limit.
                source = result.frames[tracked]
                limit = source.valid_tracks * source.live // 16
                end = following.first if following.outlasts_tracking else following.last
                elapsed = self.cycles(self.spans[tracked].last + 1, end)
                if elapsed > limit:
                    raise ValueError(f"frame {index + 1} {'starts' if following.outlasts_tracking else 'closes'} "
                                     f"{elapsed} sns_clk cycles after frame {tracked}, over {limit}, "
                                     f"so its tracking may have ended")
                if following.outlasts_tracking:
                    # the model follows such a frame only where four broken closes leave it no box
                    if index < 3 or not all(result.frames[k].broken for k in range(index - 3, index + 1)):
                        raise ValueError(f"frame {index + 1} starts during tracking but not behind four broken frames")
                    elapsed = self.cycles(self.spans[tracked].last + 1, following.last)
                    if elapsed < required:
                        raise ValueError(f"frame {index + 1} closes {elapsed} sns_clk cycles after frame {tracked}, "
                                         f"under {required}, so its tracking may still run")
                continue
            if following.cuts_resolve:
                self.check_cut(index, frame)
                continue
            if following.follows:
                continue
            between = self.beats[span.last + 1:following.first + 1]
            blank = sum(beat.idle for beat in between) + len(between) - 1
            if blank < required:
                self.beats[span.last + 1].idle += required - blank

    def check_cut(self, index, frame):
        # With pix_ready high, binned pixels follow their beats at a fixed delay, give or take
        # the FIFO synchronizer. From the first binned pixel of the frame's last row to the
        # next frame's first, labeling and folds share the blob table's port, one access a
        # cycle. Each run of one label takes an access and each fold two, so some merges of
        # the last row are still unfolded when the next frame's first binned pixel comes.
        span, following = self.spans[index], self.spans[index + 1]
        last_line = max(i for i in range(span.first, span.last + 1) if self.beats[i].line_start)
        starts = [i for i in range(following.first, following.last + 1) if self.beats[i].line_start]
        if len(starts) < 3:
            raise ValueError(f"frame {index + 1} has no binned pixel to cut frame {index} short")
        window = int(np.ceil(self.cycles(last_line + 1, starts[2]) * CORE_CYCLES_PER_SNS)) + SYNC_SLACK
        merges = sum(fold.row == frame.height // 2 - 1 for fold in frame.folds)
        folds = (window - frame.last_row_runs) // 2
        if folds >= merges:
            raise ValueError(f"frame {index} has {merges} merges in its last row, and up to {folds} folds "
                             f"fit before frame {index + 1}'s first binned pixel")


@dataclass
class Case:
    stream: Stream
    overflow_frames: tuple = ()
    check: object = None
    dropped_beats: tuple = ()


def summaries(result):
    words = [word for word in result.descriptors if word >> 63]
    return [
        {
            "frame": word >> 47 & 0xFFFF,
            "live": word >> 39 & 0xFF,
            "unlabeled": word >> 31 & 0xFF,
            "lamps": word >> 23 & 0xFF,
            "unmarked": word >> 15 & 0xFF,
            "overflow": word >> 6 & 1,
            "broken": word >> 5 & 1,
            "replaced": word & 0x1F,
        }
        for word in words
    ]


def blob_words(result):
    frames = []
    current = []
    for word in result.descriptors:
        if word >> 63:
            frames.append(current)
            current = []
        else:
            current.append(word)
    return frames


def field(word, high, low):
    return word >> low & ((1 << (high - low + 1)) - 1)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# cases

def case_basic():
    noise = Noise(1)
    stream = Stream(noise)
    stream.configure(width=64, height=16, blob_threshold=8000)

    for frame in range(3):
        scene = stream.scene()
        shift = frame % 2
        scene.blob(0, 3 + shift, 2, 2, 30000)
        scene.blob(29, 1, 3, 3, 12000 + 4000 * frame)
        scene.blob(30, 2, 1, 1, 60000 - 10000 * frame)
        scene.blob(10 + shift, 0, 4, 1, 2500)
        scene.blob(18, 6, 3, 2, 50000)
        scene.pattern(6 + frame, 4, ["#.", ".#"], 10000)
        scene.blob(23, 3, 1, 1, 3500)
        if frame == 2:
            scene.blob(14, 4, 2, 1, 2200)
        stream.frame(scene)

    # Five dots take labels 0 to 4 and the teeth of a comb labels 5 to 9. The
    # last binned row closes the comb at the right edge, so that the frame
    # closes while its four folds are in flight.
    scene = stream.scene()
    for dot in range(5):
        scene.blob(2 * dot, 1, 1, 1, 30000)
    for tooth in range(5):
        scene.blob(23 + 2 * tooth, 5, 1, 2, 30000)
    scene.blob(23, 7, 9, 1, 30000)
    stream.frame(scene)

    def check(result):
        for summary in summaries(result)[:3]:
            expect(summary["live"] >= 6, "basic: a blob is missing")
        comb = blob_words(result)[3][-1]
        expect(field(comb, 54, 45) == 23 and field(comb, 44, 35) == 31 and field(comb, 34, 25) == 5
               and field(comb, 24, 15) == 7, "basic: the comb is not one blob")
        first = blob_words(result)[0]
        expect(any(field(w, 54, 45) == 0 for w in first), "basic: no blob on the left edge")
        expect(any(field(w, 44, 35) == 31 for w in first), "basic: no blob on the right edge")
        expect(any(field(w, 34, 25) == 0 for w in first), "basic: no blob on the top edge")
        expect(any(field(w, 24, 15) == 7 for w in first), "basic: no blob on the bottom edge")

    return Case(stream, check=check)


def case_tracking():
    noise = Noise(2)
    stream = Stream(noise)
    # the full exposure ratio lets a binned sum reach the top codes
    stream.configure(width=256, height=64, blob_threshold=65536, exposure_ratio=0xFFF, alternation_step=61)
    slots = [(3 + 8 * (index % 16), 3 + 8 * (index // 16)) for index in range(64)]
    order = noise.shuffle(range(40))
    bright = [700 + order[index] for index in range(40)]
    frames = 14
    step_change = 7
    top_lamp = slots[56]

    for frame in range(frames):
        if frame == step_change:
            stream.configure(alternation_step=64)
        scene = stream.scene()
        for index in range(30):
            x, y = slots[index]
            phase = (frame + index) % 2
            scene.lamp(x, y, 2, 2, bright[index] if phase == 0 else bright[index] - 96)
        for index in range(30, 40):
            x, y = slots[index]
            if (frame + index) % 2 == 0:
                scene.lamp(x, y, 2, 2, bright[index])
        for index in range(40, 46):
            x, y = slots[index]
            scene.lamp(x, y, 2, 2, 750 + index - 40)
        for index in range(46, 50):
            x, y = slots[index]
            scene.lamp(x, y, 2, 2, 720 if (frame + index) % 2 == 0 else 680)
        x, y = slots[50]
        if frame < 4:
            scene.lamp(x, y, 2, 2, 745)
        x, y = slots[51]
        if frame >= 6:
            scene.lamp(x, y, 2, 2, 742)
        x, y = slots[52]
        scene.lamp(x + (0, 1, 2, 1, 0, -1, -2, -1)[frame % 8], y, 2, 2, 730)

        # binned sums of codes 1021 and 960, 61 steps apart
        x, y = top_lamp
        for dy in range(2):
            for dx in range(2):
                scene.exact(x + dx, y + dy, 4126736 if frame % 2 == 0 else 2097660)
        stream.frame(scene)

    # A lamp that shows in every other frame leaves code 0 in its history for each
    # frame it misses. With the step set to the lamp's own code, only a difference
    # to that 0 is large enough, so the lamp is flagged where it shows again. The
    # frames are taller than the earlier ones and the lamp lies below every earlier
    # track's box and margin, so that it starts a track of its own.
    returning_step = 700
    returning_lamp = (20, 34)
    returning_frames = 6
    stream.configure(width=64, height=80, alternation_step=returning_step, alternation_count=2)
    for frame in range(returning_frames):
        scene = stream.scene()
        if frame % 2 == 0:
            scene.lamp(*returning_lamp, 2, 2, returning_step)
        stream.frame(scene)

    def check(result):
        table = summaries(result)
        for summary in table[5:frames]:
            top_flagged = summary["frame"] < step_change
            expect(summary["lamps"] == 40 + top_flagged and summary["unmarked"] == 8 + top_flagged,
                   f"tracking: frame {summary['frame']} has {summary['lamps']} lamps, "
                   f"{summary['unmarked']} unmarked")

        # the top lamp is flagged from its fourth frame while D is 61, and not once D is 64
        x, y = top_lamp
        top = [
            [word for word in words if (field(word, 54, 45), field(word, 34, 25)) == (x, y)]
            for words in blob_words(result)[:frames]
        ]
        expect(all(len(words) == 1 for words in top), "tracking: top lamp missing")
        codes = [field(words[0], 14, 5) for words in top]
        expect(codes == [1021, 960] * (frames // 2), f"tracking: top lamp codes {codes}")
        flags = [bool(field(words[0], 62, 62)) for words in top]
        wanted = [False] * 3 + [True] * (step_change - 3) + [False] * (frames - step_change)
        expect(flags == wanted, f"tracking: top lamp flags {flags}")
        last = result.frames[frames - 1]
        last_first = sum(frame.pairs for frame in result.frames[:frames - 1])
        lamp_pixels = sum(
            bin(word >> 40 & 3).count("1") for word in result.pairs[last_first:last_first + last.pairs]
        )
        expect(lamp_pixels == 32 * 16, f"tracking: {lamp_pixels} lamp pixels in the last frame")
        expect(all(not (word >> 40 & 3) for word in result.pairs[:result.frames[0].pairs]),
               "tracking: lamp bits in the first frame")

        # the returning lamp: new where it first shows, flagged where it shows again
        x, y = returning_lamp
        returning = [
            [word for word in words if (field(word, 54, 45), field(word, 34, 25)) == (x, y)]
            for words in blob_words(result)[frames:]
        ]
        expect([len(words) for words in returning] == [1, 0] * (returning_frames // 2),
               f"tracking: returning lamp seen {[len(words) for words in returning]} times")
        codes = [field(words[0], 14, 5) for words in returning if words]
        expect(codes == [returning_step] * (returning_frames // 2), f"tracking: returning lamp codes {codes}")
        flags = [bool(field(words[0], 62, 62)) for words in returning if words]
        expect(flags == [False] + [True] * (returning_frames // 2 - 1), f"tracking: returning lamp flags {flags}")

    return Case(stream, check=check)


def u_shape(scene, x, y, level):
    scene.pattern(x, y, ["#.#", "#.#", "###"], level)


def case_capacity():
    noise = Noise(3)
    stream = Stream(noise)
    level = 40000

    # 65 stacked U's and probe dots
    stream.configure(width=256, height=32)
    scene = stream.scene()
    count = 0
    for band in range(3):
        for column in range(31):
            if count == 65:
                break
            u_shape(scene, 4 * column, 4 * band, level)
            count += 1
        scene.blob(126, 4 * band + 3, 1, 1, level)
    stream.frame(scene)

    # a full table of 96 blobs with 33 U's
    scene = stream.scene()
    for column in range(31):
        u_shape(scene, 4 * column, 0, level)
    for column in range(2):
        u_shape(scene, 4 * column, 4, level)
    for column in range(30):
        scene.blob(8 + 4 * column, 4, 3, 2, level)
    for column in range(32):
        scene.blob(4 * column, 8, 3, 2, level + 1000 * (column % 7))
    scene.blob(60, 12, 2, 2, level)
    stream.frame(scene)

    # staircase comb
    # One tooth closes in each row, and the dots take the freed labels.
    stream.configure(height=128)
    scene = stream.scene()
    teeth = 60
    for tooth in range(teeth):
        scene.blob(2 * tooth, 0, 1, tooth + 2, level)
        if tooth + 1 < teeth:
            scene.blob(2 * tooth + 1, tooth + 1, 1, 1, level)
    for row in range(3, 64, 3):
        scene.blob(124 + (row % 2) * 2, row, 1, 1, level + 100 * row)
    stream.frame(scene)

    # combs closing in one row
    stream.configure(height=32)
    scene = stream.scene()
    for tooth in range(64):
        scene.blob(2 * tooth, 0, 1, 6, level)
    scene.blob(0, 6, 128, 1, level)
    scene.blob(0, 9, 128, 1, level)
    for tooth in range(64):
        scene.blob(2 * tooth, 10, 1, 4, level)
    stream.frame(scene)

    # more blobs than labels
    dots = model.CAPACITY + 12
    scene = stream.scene()
    for index in range(dots):
        scene.blob(2 * (index % 64), 2 * (index // 64), 1, 1, level + 50 * index)
    stream.frame(scene)
    scene = stream.scene()
    for index in range(64 * 8):
        scene.blob(2 * (index % 64), 2 * (index // 64), 1, 1, level)
    stream.frame(scene)

    # Dots hold the low labels and 28 bars take labels 68 to 95. A bar in the row
    # below absorbs each of them in turn and then runs on under it, so that the
    # rest of the bar reaches it only through the rewritten equivalence table.
    stream.configure(width=512, height=16)
    scene = stream.scene()
    dots = model.CAPACITY - 29
    for index in range(dots):
        scene.blob(2 * index, 0, 1, 1, level + 100 * index)
    scene.blob(0, 2, 1, 2, level)
    bars = model.CAPACITY - dots - 1
    for bar in range(bars):
        scene.blob(2 + 9 * bar, 2, 8, 1, level + 500 * bar)
    scene.blob(0, 3, scene.columns, 1, level)
    stream.frame(scene)

    def check(result):
        table = summaries(result)
        expect(table[0]["live"] == 65 + 3 and table[0]["unlabeled"] == 0, f"capacity: U frame {table[0]}")
        expect(2 * 65 > model.CAPACITY, "capacity: the U's fit without recycling")
        expect(table[1]["live"] == model.CAPACITY and table[1]["unlabeled"] == 0,
               f"capacity: full frame {table[1]}")
        expect(result.frames[1].labels_in_use == model.CAPACITY, "capacity: full frame leaves labels free")
        expect(table[2]["live"] == 1 + 21 and table[2]["unlabeled"] == 0, f"capacity: comb {table[2]}")
        expect(table[3]["live"] == 2, f"capacity: classic comb {table[3]}")
        expect(table[4]["live"] == model.CAPACITY and table[4]["unlabeled"] == 12,
               f"capacity: {dots} dots {table[4]}")
        expect(table[5]["live"] == model.CAPACITY and table[5]["unlabeled"] == 255,
               f"capacity: 512 dots {table[5]}")
        expect(result.frames[2].merges == teeth - 1, "capacity: comb merges")
        absorbed = sorted(fold.absorbed.label for fold in result.frames[6].folds)
        expect(absorbed == list(range(dots + 1, model.CAPACITY)), f"capacity: absorbed bars {absorbed}")
        expect(table[6]["live"] == dots + 1 and result.frames[6].labels_in_use == model.CAPACITY,
               f"capacity: bar frame {table[6]}")

    return Case(stream, check=check)


PEAK_SUMS = [
    63, 64, 65, 127, 128, 129, 191, 192, 255, 256, 8191, 8192, 65535, 65536,
    1048575, 1048576, 2097151, 2097152, 4192256,
]


def case_codes():
    noise = Noise(4)
    stream = Stream(noise)

    # saturated frame over the area limit
    stream.configure(width=320, height=256)
    scene = stream.scene()
    scene.raw(0, 0, 320, 256, 4095, 2000)
    scene.raw(100, 60, 6, 4, 4095, 4095)
    stream.frame(scene)

    # lamps on and across the binning grid
    stream.configure(width=64, height=16)
    scene = stream.scene()
    scene.fill(8, 4, 4, 4, 50000)
    scene.fill(25, 9, 4, 4, 50000)
    scene.fill(50, 3, 1, 1, 20000)
    stream.frame(scene)

    # peak code limits
    stream.configure(black_lpd=64, black_spd=0, exposure_ratio=0xFFF, blob_threshold=63)
    scene = stream.scene(background=0, spread=0)
    scene.raw(2, 2, 1, 1, 64, 1)
    slots = [(x, y) for y in (3, 5, 7) for x in range(1, 32, 2)]
    for (x, y), value in zip(slots, PEAK_SUMS + [62]):
        scene.exact(x, y, value)
    stream.frame(scene)

    # area codes
    areas = [1, 2, 3, 4, 5, 7, 8, 9, 15, 16, 17, 31, 32, 33, 63, 64, 65, 127, 128, 129, 255, 256, 257, 1000]
    stream.configure(black_lpd=64, black_spd=64, exposure_ratio=0x100, blob_threshold=65536,
                     width=256, height=80)
    scene = stream.scene()
    x, y, band = 0, 0, 0
    for area in areas:
        width = min(area, 16 if area < 1000 else 40)
        height = -(-area // width)
        if x + width > scene.columns:
            x, y, band = 0, y + band + 1, 0
        for index in range(area):
            scene.blob(x + index % width, y + index // width, 1, 1, 20000 + 7 * index)
        x += width + 1
        band = max(band, height)
    if y + band > scene.rows:
        raise ValueError("area blobs do not fit")

    # Recycled labels absorb older ones. A comb closes in row 31 and frees three
    # labels. Two dots take the first two in row 33, and each absorbs the hook above
    # it in row 34, although the hook's record holds the blob's left and right edges,
    # top row, peak and most of its area. A bar takes the third label in row 35 and
    # absorbs three older teeth, two columns apart, so that their folds are in flight
    # together. The last tooth, folded from the third slot, holds the top row, both
    # edges and the peak of them all. Its arm reaches left of the bar in the top row,
    # one column clear of the second hook.
    hooks_top = 30
    scene.pattern(0, hooks_top, ["#.#.#.#", "#######"], 20000)
    for hook_x, level in ((9, 45000), (16, 52000)):
        scene.blob(hook_x, hooks_top, 5, 1, level)
        scene.blob(hook_x, hooks_top + 1, 1, 4, level)
        scene.blob(hook_x + 2, hooks_top + 3, 2, 1, 20000)
        scene.blob(hook_x + 1, hooks_top + 4, 1, 1, 20000)
    teeth = (25, 27, 29)
    for tooth_x, height, level in zip(teeth, (3, 3, 5), (50000, 55000, 60000)):
        scene.blob(tooth_x, hooks_top + 5 - height, 1, height, level)
    bar_x = 23
    bar_length = teeth[-1] - bar_x
    scene.blob(bar_x, hooks_top + 5, bar_length, 1, 20000)
    arm_x = bar_x - 1
    scene.blob(arm_x, hooks_top, teeth[-1] - arm_x, 1, 20000)
    stream.frame(scene)

    # Label 1 is absorbed in row 1 and allocated again at (1, 3), and the same run
    # absorbs label 2 at (2, 3). The fold of label 2 then falls while label 1's
    # first run is still gathered, at a point that the phase of the two clocks
    # moves. The frames start 3,648 sns_clk cycles apart, 7/8 of a core_clk
    # period in phase, so that the eight of them meet eight phases.
    stream.configure(width=32, height=16)
    recycled_period = 3648
    recycled_frames = 8
    for _ in range(recycled_frames):
        scene = stream.scene()
        scene.blob(15, 0, 1, 1, 40000)
        scene.blob(13, 1, 2, 1, 40000)
        scene.blob(3, 2, 1, 1, 60000)
        scene.blob(1, 3, 9, 1, 40000)
        stream.frame(scene, start_idle=recycled_period - 17 * 8 - 16 * HBLANK)

    def check(result):
        # folds of older labels
        folds = result.frames[3].folds
        hooks = [fold for fold in folds if fold.row == hooks_top + 4]
        swept = [fold for fold in folds if fold.row == hooks_top + 5]
        expect(len(hooks) == 2 and len(swept) == 3, "codes: folds of hooks and teeth")
        records = [
            (field(w, 54, 45), field(w, 44, 35), field(w, 34, 25), field(w, 24, 15), field(w, 14, 5), field(w, 4, 0))
            for w in blob_words(result)[3]
        ]
        root, absorbed = swept[-1].root, swept[-1].absorbed
        expect(all(fold.absorbed.label > fold.root.label for fold in swept), "codes: a tooth label is not the larger")
        expect(absorbed.y_min < root.y_min and absorbed.x_max > root.x_max + 1 and absorbed.peak > root.peak
               and absorbed.x_min < root.x_min, "codes: last tooth")
        sweep = (absorbed.x_min, absorbed.x_max, absorbed.y_min, hooks_top + 5, absorbed.peak,
                 model.area_code(bar_length + sum(fold.absorbed.area for fold in swept)))
        expect(sweep in records, f"codes: swept record {sweep} not among {records}")
        for fold in hooks:
            root, absorbed = fold.root, fold.absorbed
            expect(absorbed.label > root.label, "codes: the older label is not the larger")
            expect(absorbed.x_min < root.x_min and absorbed.x_max > root.x_max, "codes: hook edges")
            expect(absorbed.peak > root.peak and absorbed.area > root.area + 1, "codes: hook peak and area")
            # The root takes the merging pixel, so no absorbed record can reach below it.
            expect(absorbed.y_max == fold.row, "codes: hook bottom row")
            combined = (absorbed.x_min, absorbed.x_max, absorbed.y_min, fold.row, absorbed.peak,
                        model.area_code(root.area + absorbed.area + 1))
            expect(combined in records, f"codes: merged record {combined} not among {records}")

        saturated = blob_words(result)[0]
        expect(len(saturated) == 1 and field(saturated[0], 4, 0) == 14, "codes: area saturation")
        expect(field(saturated[0], 44, 35) == 159 and field(saturated[0], 24, 15) == 127,
               "codes: saturated box")
        limits = blob_words(result)[2]
        peaks = sorted(field(word, 14, 5) for word in limits)
        wanted = sorted([0] + [model.peak_code(v) for v in PEAK_SUMS])
        expect(peaks == wanted, f"codes: peak codes {peaks}")
        expect(max(peaks) == 1023, "codes: largest code")
        area_codes = sorted(field(word, 4, 0) for word in blob_words(result)[3] if field(word, 34, 25) < hooks_top)
        expect(area_codes == sorted(model.area_code(a) for a in areas), f"codes: area codes {area_codes}")

        # the recycled label's blob holds the absorbed label's pixel and peak
        first = len(result.frames) - recycled_frames
        starts = [frame.first_beat for frame in result.frames[first:]]
        periods = {stream.cycles(one, other - 1) for one, other in zip(starts, starts[1:])}
        expect(periods == {recycled_period}, f"codes: recycled frames {periods} sns_clk cycles apart")
        for frame, words in zip(result.frames[first:], blob_words(result)[first:]):
            folds = [(fold.row, fold.root.label, fold.absorbed.label, fold.root.area) for fold in frame.folds]
            expect(folds == [(1, 0, 1, 1), (3, 1, 2, 1)], f"codes: frame {frame.index} folds {folds}")
            boxes = [(field(w, 54, 45), field(w, 44, 35), field(w, 34, 25), field(w, 24, 15), field(w, 14, 5),
                      field(w, 4, 0)) for w in words]
            expect(boxes[1] == (1, 9, 2, 3, model.peak_code(4 * 60000), model.area_code(10)),
                   f"codes: frame {frame.index} recycled blob {boxes[1]}")

    return Case(stream, check=check)


def random_blobs(scene, noise, count, low, high, pulses=0):
    for _ in range(count):
        width = noise.integers(1, 6)
        height = noise.integers(1, 5)
        x = noise.integers(0, max(scene.columns - width, 1))
        y = noise.integers(0, max(scene.rows - height, 1))
        level = noise.level(low, high)
        if noise.chance(0.3):
            mask = noise.chance(0.7, (height, width))
            for dy in range(height):
                for dx in range(width):
                    if mask[dy, dx]:
                        scene.blob(x + dx, y + dy, 1, 1, level)
        elif noise.chance(0.3):
            scene.fill(2 * x + noise.integers(0, 2), 2 * y + noise.integers(0, 2),
                       2 * width - 1, 2 * height - 1, level)
        else:
            scene.blob(x, y, width, height, level)
    for _ in range(pulses):
        x = noise.integers(0, scene.config.width)
        y = noise.integers(0, scene.config.height)
        scene.pulse(x, y, 1, 1, noise.level(2000, 60000))


def r7_patterns(scene, level):
    # merge just before a gap, then pixels whose neighbours hold the absorbed label
    places = []
    variants = [
        (["#.###", ".#.#."], 1, 1),
        (["#.###", ".###."], 1, 1),
        (["#.##.#", ".#.##."], 1, 1),
        ([".....#", "###..#", "...###"], 4, 2),
        (["#.##", ".#.#"], 1, 1),
    ]
    for index in range(30):
        rows, merge_x, merge_y = variants[index % len(variants)]
        x = 10 * (index % 12) + (1 - merge_x) % 2
        y = 1 + 5 * (index // 12)
        scene.pattern(x, y, rows, level + 500 * index)
        places.append((x + merge_x, y + merge_y))
    return places


def case_gaps():
    noise = Noise(5)
    stream = Stream(noise)
    stream.configure(width=256, height=64, blob_threshold=20000)

    def random_gaps(line, beat):
        if noise.chance(0.08):
            return noise.integers(20, 41)
        if noise.chance(0.25):
            return noise.integers(1, 7)
        return 0

    for frame in range(5):
        scene = stream.scene()
        random_blobs(scene, noise, 40, 6000, 200000, pulses=20)
        stream.frame(scene, gaps=random_gaps)

    lengths = [1, 2, 3, 4, 6, 8, 12, 16]
    for frame in range(2):
        scene = stream.scene()
        places = r7_patterns(scene, 30000)
        gap_at = {}
        for index, (x, y) in enumerate(places):
            # binned (x, y) completes in sensor line 2y + 2, beat x // 2
            gap_at[(2 * y + 2, x // 2 + 1)] = lengths[(index + frame) % len(lengths)]
        stream.frame(scene, gaps=lambda line, beat: gap_at.get((line, beat), 0))

    def check(result):
        expect(all(frame.merges > 0 for frame in result.frames[5:]), "gaps: no merges in the R7 frames")
        expect(result.frames[5].live == 30, f"gaps: R7 frame has {result.frames[5].live} blobs")

    return Case(stream, check=check)


def case_config():
    noise = Noise(6)
    stream = Stream(noise)

    # blobs on every edge and corner
    stream.configure(width=128, height=32, blob_threshold=30000, junk=True)
    stream.write(0x09, 0xFFFFFF, junk=True)
    stream.write(0xFF, 0x000010, junk=True)
    scene = stream.scene()
    scene.blob(0, 0, 2, 1, 40000)
    scene.blob(30, 0, 3, 2, 40000)
    scene.blob(63, 0, 1, 1, 40000)
    scene.blob(0, 7, 1, 3, 40000)
    scene.blob(62, 6, 2, 4, 40000)
    scene.blob(0, 15, 1, 1, 40000)
    scene.blob(20, 14, 5, 2, 40000)
    scene.blob(63, 15, 1, 1, 40000)
    stream.frame(scene)

    # new coefficients, bottom-edge blob
    stream.configure(black_lpd=100, black_spd=80, exposure_ratio=0x0C0, knee_start=2000, knee_width=6,
                     junk=True)
    scene = stream.scene(background=300)
    scene.blob(20, 15, 5, 1, 40000)
    scene.blob(40, 6, 4, 4, 3000)
    scene.fill(80, 13, 6, 6, 2600)
    stream.frame(scene, start_idle=0)

    # top-edge blob under the last bottom one
    stream.configure(blob_threshold=9000, pulse_shift=0, saturation=3900, junk=True)
    scene = stream.scene(background=300)
    scene.blob(20, 0, 5, 1, 40000)
    scene.blob(40, 6, 4, 4, 3000)
    scene.pulse(90, 20, 2, 2, 30000)
    stream.frame(scene, start_idle=0)

    # wide frame leaving stale labels
    stream.configure(width=1920, height=4, knee_width=0, saturation=3500, pulse_shift=3, junk=True)
    scene = stream.scene(background=300)
    scene.blob(956, 0, 4, 2, 40000)
    scene.blob(30, 1, 4, 1, 40000)
    scene.blob(500, 0, 1, 2, 2800)
    stream.frame(scene)

    # narrow frame, tracking changed mid-frame
    stream.configure(width=64, height=16, knee_width=12, blob_threshold=12000, saturation=4032,
                     pulse_shift=2, black_lpd=64, black_spd=64, exposure_ratio=0x100,
                     knee_start=3072, junk=True)
    tracking = model.Config(match_margin=0, alternation_step=10, alternation_count=1).registers()
    scene = stream.scene()
    scene.blob(31, 0, 1, 3, 40000)
    scene.blob(28, 5, 4, 1, 40000)
    scene.blob(30, 0, 1, 1, 40000)
    scene.blob(5, 3, 2, 2, 40000)
    stream.frame(scene, writes={
        (6, 0): [(model.TRACKING, tracking[model.TRACKING])],
        (9, 7): [(model.FRAME_WIDTH, 16), (0x80, 0x123)],
    })
    stream.write(model.FRAME_WIDTH, 64, junk=True)

    # alternating lamp under the new tracking settings
    for frame in range(4):
        scene = stream.scene()
        scene.lamp(5, 3, 2, 2, 600 if frame % 2 else 690)
        scene.blob(31, 0, 1, 3, 40000)
        scene.blob(28 - frame, 5, 4, 1, 40000)
        stream.frame(scene)

    def check(result):
        sizes = [(frame.width, frame.height) for frame in result.frames]
        expect(sizes[3] == (1920, 4) and sizes[4] == (64, 16), f"config: sizes {sizes}")
        expect(any(summary["lamps"] for summary in summaries(result)[6:]), "config: lamp not flagged")
        tops = [field(word, 34, 25) for word in blob_words(result)[2]]
        expect(0 in tops, "config: no top-edge blob")

    return Case(stream, check=check)


def case_broken():
    noise = Noise(7)
    stream = Stream(noise)
    stream.configure(width=64, height=16, blob_threshold=20000, alternation_count=2)
    kinds = [
        "good", "good", "fewer", "good", "more", "good", "no_end", "partial", "follow",
        "short", "good", "long", "good", "good",
    ]
    # Two frames with 60 more dots give about 63 blobs behind 63 tracks, and a
    # 16 x 4 frame closes while the second of them is tracked. The lamp moves
    # one column in that second frame, so the small frame shows the older box.
    kinds += ["dots", "dots", "during", "good"]
    # The 60 dots then reappear beyond the match margin. They take the 33 invalid
    # tracks and 27 of the valid dot tracks. Another small frame closes during
    # that tracking, and a frame with too few lines follows once it has finished.
    kinds += ["moved", "during", "fewer"]
    broken_kinds = {"fewer", "partial", "short", "long", "during"}
    good = 0
    for number, kind in enumerate(kinds):
        width, height = {"dots": (128, 16), "moved": (256, 16), "during": (16, 4)}.get(kind, (64, 16))
        stream.configure(width=width, height=height)
        scene = stream.scene()
        lamp_x = 4 if number > kinds.index("dots") else 3
        scene.lamp(lamp_x, 1, 2, 2, 700 if good % 2 == 0 else 600)
        if kind == "during":
            scene.blob(1, 0, 2, 1, 40000)
        else:
            scene.blob(20, 2, 3, 2, 40000)
            if kind in broken_kinds:
                scene.blob(12, 1, 2, 1, 40000)
            else:
                scene.blob(27, 5, 2, 2, 40000)
        if kind in ("dots", "moved"):
            left = 34 if kind == "dots" else 70
            for index in range(60):
                scene.blob(left + 2 * (index % 15), 2 * (index // 15), 1, 1, 30000)
        options = {}
        if kind == "fewer":
            options = {"lines": 16 // 2 + 1}
        elif kind == "more":
            options = {"lines": 16 + 3}
        elif kind == "no_end":
            options = {"frame_end": False}
        elif kind == "partial":
            options = {"lines": 7, "frame_end": False}
        elif kind == "follow":
            options = {"follows": True}
        elif kind == "short":
            options = {"short_last": 6}
        elif kind == "long":
            options = {"long_line": (5, 3)}
        elif kind == "during":
            options = {"during_tracking": True}
        stream.frame(scene, **options)
        if kind not in broken_kinds:
            good += 1

    # 94 dots in a 376 x 4 frame join in its last binned row with 93 merges, one in every
    # second column. A 16 x 4 frame follows at once, with a blob at its first binned pixel,
    # which comes before the folds end. The frame before is broken and is not tracked, so
    # the dots need no blank either.
    stream.configure(width=376, height=4)
    scene = stream.scene()
    for x in range(188):
        scene.blob(x, 1 - x % 2, 1, 1, 40000)
    stream.frame(scene, follows=True)
    stream.configure(width=16, height=4)
    scene = stream.scene()
    scene.blob(0, 0, 2, 1, 40000)
    stream.frame(scene, follows=True, cuts_resolve=True)

    def check(result):
        flags = [frame.broken for frame in result.frames[:len(kinds)]]
        expect(flags == [kind in broken_kinds for kind in kinds], f"broken: flags {flags}")
        for frame, kind in zip(result.frames, kinds):
            if kind in broken_kinds:
                expect(frame.descriptors == 1, f"broken: frame {frame.index} sent blob descriptors")
        kept = [summary for summary, kind in zip(summaries(result), kinds) if kind not in broken_kinds]
        expect(kept[-1]["lamps"] == 1, "broken: lamp lost across broken frames")

        during = kinds.index("during")
        tracked, small, after = result.frames[during - 1:during + 2]
        expect(small.reasons == ["tracking"], f"broken: frame {small.index} reasons {small.reasons}")
        expect(tracked.valid_tracks >= 60 and tracked.live >= 60 and tracked.dropped == tracked.live,
               f"broken: frame {tracked.index} has {tracked.live} blobs behind {tracked.valid_tracks} tracks")
        expect(small.lamp_boxes == tracked.lamp_boxes != after.lamp_boxes,
               "broken: the small frame does not tell the lamp sets apart")
        expect(summaries(result)[during]["lamps"] == 0 and summaries(result)[during - 1]["lamps"] == 1,
               "broken: lamps around the small frame")

        # the moved dots' own count, then two broken frames that send 0
        moved = kinds.index("moved")
        counts = [summary["replaced"] for summary in summaries(result)[moved:]]
        expect(counts == [27, 0, 0, 0, 0], f"broken: replaced fields {counts} from the moved dots on")
        expect(result.frames[moved].dropped == result.frames[moved].live == 63,
               f"broken: frame {moved} was not tracked with all its descriptors dropped")
        expect(result.frames[moved + 2].reasons == ["line count"], "broken: the frame after the moved dots")
        expect(all(summary["replaced"] == 0 for summary in summaries(result)[:moved]),
               "broken: takeovers before the moved dots")

        # the cut frame sends only its summary, and its zeros differ from the last tracking's counts
        cut, after = result.frames[-2:]
        expect(cut.reasons == ["cut"] and cut.descriptors == 1 and cut.live == 1 and cut.merges == 93,
               f"broken: frame {cut.index} reasons {cut.reasons}, {cut.merges} merges")
        expect(summaries(result)[moved]["lamps"] > 0 and summaries(result)[-2]["lamps"] == 0,
               "broken: lamps around the cut frame")
        expect(not after.broken and after.live == 1 and after.lamp_boxes == cut.lamp_boxes,
               f"broken: frame {after.index} after the cut frame")

    return Case(stream, check=check)


def case_expiry():
    noise = Noise(11)
    stream = Stream(noise)
    stream.configure(width=64, height=16, blob_threshold=20000, alternation_count=3)

    # The lamp covers binned rows 0 and 1, so that the first line of a frame shows
    # whether a set holding it is active. It alternates in every tracked frame.
    # Four 16 x 4 frames close while a frame of 96 blobs behind 96 tracks is tracked,
    # and the frame after them starts either once that tracking has finished or
    # while it still runs, closing after it. After three more broken frames the
    # folds of a 376 x 4 frame are cut short by a broken 16 x 4 frame.
    kinds = ["good"] * 3 + ["fewer"] * 3 + ["good"] + ["fewer"] * 4 + ["good", "dots", "dots"]
    kinds += ["during"] * 4 + ["good", "dots"] + ["during"] * 4 + ["late", "during", "good"]
    kinds += ["fewer"] * 3 + ["cut", "cutting", "good"]
    broken_kinds = {"fewer", "during", "cut", "cutting"}
    sizes = {"dots": (128, 32), "late": (128, 32), "during": (16, 4), "cut": (376, 4), "cutting": (16, 4)}
    good = 0
    for kind in kinds:
        width, height = sizes.get(kind, (64, 16))
        stream.configure(width=width, height=height)
        scene = stream.scene()
        if kind == "cut":
            # 94 dots that join in the last binned row, as in the broken case
            for x in range(188):
                scene.blob(x, 1 - x % 2, 1, 1, 40000)
            stream.frame(scene, follows=True)
            continue
        scene.lamp(2, 0, 2, 2, 700 if good % 2 == 0 else 600)
        if kind not in ("during", "cutting"):
            scene.blob(20, 2, 3, 2, 40000)
        if kind in ("dots", "late"):
            for index in range(94):
                scene.blob(30 + 2 * (index % 17), 2 * (index // 17), 1, 1, 30000)
        options = {}
        if kind == "fewer":
            options = {"lines": 16 // 2 + 1}
        elif kind == "during":
            options = {"during_tracking": True}
        elif kind == "late":
            options = {"outlasts_tracking": True, "line_idle": 400}
        elif kind == "cutting":
            options = {"lines": 3, "follows": True, "cuts_resolve": True}
        stream.frame(scene, **options)
        if kind not in broken_kinds:
            good += 1

    # first line of each frame marked (1) or not (0)
    marked = [0, 0, 0] + [1] * 3 + [1] + [1] * 4 + [0, 1, 1] + [1] * 4 + [0, 1] + [1] * 4 + [0, 0, 1]
    marked += [1] * 6

    def check(result):
        flags = [frame.broken for frame in result.frames]
        expect(flags == [kind in broken_kinds for kind in kinds], f"expiry: flags {flags}")
        first = 0
        seen = []
        for frame in result.frames:
            line = result.pairs[first:first + frame.width // 2]
            seen.append(int(any(word >> 40 & 3 for word in line)))
            first += frame.pairs
        expect(seen == marked, f"expiry: first lines marked {seen}")

        # the tracked frames before each run of four closes are tracked with 96 blobs behind 96 tracks
        for number, kind in enumerate(kinds):
            if kind == "during" and kinds[number - 1] != "during":
                tracked = result.frames[number - 1]
                expect(tracked.live == tracked.valid_tracks == 96 and tracked.dropped == 96,
                       f"expiry: frame {tracked.index} has {tracked.live} blobs behind {tracked.valid_tracks} tracks")
        expect([frame.descriptors for frame in result.frames[14:18]] == [0, 0, 0, 1],
               "expiry: summaries of the frames closed during one tracking")
        lamps = {summary["frame"]: summary["lamps"] for summary in summaries(result)}
        expect(all(lamps[frame.index] == 1 for frame in result.frames[2:] if not frame.broken),
               f"expiry: lamps flagged {lamps}")

        # three broken frames, the cut frame and a broken frame that cuts it short
        cut = kinds.index("cut")
        reasons = [frame.reasons for frame in result.frames[cut - 3:cut + 2]]
        expect(reasons == [["line count"]] * 3 + [["cut"], ["line count"]], f"expiry: reasons {reasons}")
        expect(result.frames[cut].merges == 93 and result.frames[cut].descriptors == 1,
               f"expiry: frame {cut} has {result.frames[cut].merges} merges")

    return Case(stream, check=check)


def case_random():
    noise = Noise(8)
    stream = Stream(noise)
    for frame in range(8):
        background = noise.integers(0, 800)
        spread = noise.integers(0, 200)
        black_lpd = noise.integers(0, 257)
        floor = 4 * (background + spread)
        stream.configure(
            width=4 * noise.integers(4, 65),
            height=2 * noise.integers(2, 33),
            black_lpd=black_lpd,
            black_spd=noise.integers(0, 257),
            exposure_ratio=noise.integers(0, 4096) if noise.chance(0.2) else noise.integers(16, 1024),
            knee_start=noise.integers(0, 4096),
            knee_width=noise.integers(0, 16),
            saturation=noise.integers(black_lpd + background + spread + 100, 4096),
            pulse_shift=noise.integers(0, 16),
            blob_threshold=noise.level(floor + 200, max(4 * floor, 400000)),
            match_margin=noise.integers(0, 13),
            alternation_step=noise.integers(0, 150),
            alternation_count=noise.integers(0, 8),
        )
        scene = stream.scene(background=background, spread=spread)
        random_blobs(scene, noise, noise.integers(5, 50), 500, 300000, pulses=noise.integers(0, 30))
        stream.frame(scene)
    return Case(stream)


def case_many():
    noise = Noise(9)
    stream = Stream(noise)
    stream.configure(width=256, height=128, blob_threshold=30000)
    blobs = 90
    sizes = [(noise.integers(1, 5), noise.integers(1, 4)) for _ in range(blobs)]
    levels = [noise.level(40000, 250000) for _ in range(blobs)]
    for frame in range(6):
        scene = stream.scene()
        for index in range(blobs):
            x = 4 + 12 * (index % 10) + noise.integers(-1, 2)
            y = 2 + 6 * (index // 10) + noise.integers(-1, 2)
            width, height = sizes[index]
            level = levels[index] if index % 5 or frame % 2 else levels[index] // 4
            scene.blob(max(x, 0), max(y, 0), width, height, level)
        stream.frame(scene)

    def check(result):
        expect(all(frame.live == blobs for frame in result.frames), f"many: not {blobs} blobs per frame")

    return Case(stream, check=check)


def case_overflow():
    noise = Noise(10)
    stream = Stream(noise)
    stream.configure(width=64, height=32, blob_threshold=20000, alternation_count=2)
    for frame in range(4):
        scene = stream.scene()
        scene.blob(4, 3, 3, 2, 40000)
        scene.blob(20 + frame, 9, 2, 3, 40000)
        scene.lamp(26, 2, 2, 2, (700, 600, 600, 700)[frame])
        scene.blob(31, 14, 1, 2, 40000)
        stream.frame(scene)

    # The testbench holds pix_ready low from the last beats of frame 3, so that its tail
    # waits in the FIFO and the junk behind it fills the FIFO. Frame 4's start beat is
    # then dropped, after a write that changes the black levels. Its start flags go with
    # the next beat, which comes once the FIFO has drained, and so does the overflow mark.
    stream.junk(24)
    stream.configure(black_lpd=90, black_spd=70)
    scene = stream.scene()
    scene.blob(4, 3, 3, 2, 40000)
    scene.blob(12, 0, 2, 2, 40000)
    scene.blob(31, 14, 1, 2, 40000)
    stream.frame(scene, follows=True, gaps=lambda line, beat: 3500 if (line, beat) == (0, 1) else 0)
    dropped = stream.spans[-1].first

    def check(result):
        table = summaries(result)
        expect(table[1]["overflow"] and table[1]["broken"], "overflow: frame 1 not marked")
        expect(result.frames[1].pairs == 0, "overflow: frame 1 pairs listed")
        expect(not table[2]["broken"] and not table[3]["broken"], "overflow: later frames broken")
        last = result.frames[4]
        expect(table[4]["overflow"] and last.reasons == ["overflow", "line length"],
               f"overflow: frame 4 reasons {last.reasons}")
        # the four LPD samples that line 0 lacks count as 0, so the last binned pixel of row 0 is a pulse
        expect(last.pairs == 32 * 32 and table[4]["live"] == 4, "overflow: frame 4 pairs or blobs")
        expect(result.beats - 1 - result.frames[3].last_beat > 24, "overflow: junk after frame 3")

    return Case(stream, overflow_frames=(1,), check=check, dropped_beats=(dropped,))


CASES = {
    "basic": case_basic,
    "tracking": case_tracking,
    "capacity": case_capacity,
    "codes": case_codes,
    "gaps": case_gaps,
    "config": case_config,
    "broken": case_broken,
    "expiry": case_expiry,
    "random": case_random,
    "many": case_many,
    "overflow": case_overflow,
}


def build(name):
    case = CASES[name]()
    stream = case.stream
    tracking_frames = stream.tracking_frames()
    cut_frames = stream.cut_frames()
    result = model.run_model(stream.beats, case.overflow_frames, tracking_frames, case.dropped_beats, cut_frames)
    stream.set_blanks(result)
    if len(stream.beats) > BEAT_LIMIT:
        raise ValueError(f"{name}: {len(stream.beats)} beats, over {BEAT_LIMIT}")
    if case.check:
        case.check(result)
    files, _ = model.case_files(name, stream.beats, case.overflow_frames, result, tracking_frames,
                                case.dropped_beats, cut_frames)
    return files, result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the lamp_detector test cases.")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="directory of case directories")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    start = time.monotonic()
    failed = False
    total = 0
    print(f"{'case':10} {'frames':>6} {'beats':>8} {'pairs':>8} {'descriptors':>11} {'bytes':>10}")
    for name in names:
        try:
            files, result = build(name)
        except (AssertionError, ValueError, model.ModelError) as error:
            print(f"{name}: {error}", file=sys.stderr)
            failed = True
            continue
        size = sum(len(text) for text in files.values())
        total += size
        print(f"{name:10} {len(result.frames):6} {result.beats:8} {len(result.pairs):8} "
              f"{len(result.descriptors):11} {size:10}")
        directory = args.out / name
        if args.check:
            for difference in model.compare_files(directory, files):
                print(difference, file=sys.stderr)
                failed = True
        else:
            directory.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (directory / file_name).write_text(text)
    print(f"total {total} bytes in {time.monotonic() - start:.1f} s")
    if total > SIZE_LIMIT:
        print(f"case files exceed {SIZE_LIMIT} bytes", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
