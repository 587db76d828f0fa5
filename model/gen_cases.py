import math
import os
import random
import sys
from dataclasses import dataclass, replace

import ipm_model as model
import warp_throughput

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# TIMING MARGINS
# The model does not know the RTL's cycle counts, so every decision that depends on time must hold with
# these margins around it.
CLEAR_CYCLES = 400
PROCESS_MIN = 300
PROCESS_MAX = 1500
COMMIT_CYCLES = 1500
PUBLISH_SPACING = 1500
BENCH_WAIT = 300
CLOSE_BEFORE_WARP_PAIRS = 23     # 4 at fixed delays and 19 over the bench's window about the interrupt
SKEWS = (-4, 0, 4)
ESTIMATE_DEPTH = 8

# LUMA BUFFERS
BUFFERS = (0x0010_0000, 0x0040_0000, 0x0070_0000)
STRIDE = 2048

NO_BEAT = 0xFFFFFFFF
NO_FRAME = 0xFF

SMALL = model.Config(
    cx=960, cy=30, row_top=40, row_bottom=71, line_period=128, lines_per_frame=96, warp_row=76,
    rho_shift=1, off_left=-32, off_right=-32,
    view_width=32, view_height=16, ground_sx=164, ground_x0=-16 * 164, ground_sz=820, ground_zfar=40960,
    luma_base=BUFFERS[0], luma_stride=STRIDE)


# STREAM

class Stream:
    def __init__(self):
        self.beats = []

    @property
    def times(self):
        return [beat.time for beat in self.beats]

    def add(self, time, column, row, angle, weight, frame, tuser=False):
        if self.beats:
            assert time > self.beats[-1].time, "beats out of time order"
        self.beats.append(model.Beat(column, row, angle, weight, tuser, False, frame, time))

    def place(self, frame, start, pixels, period, packed=False):
        """Add a frame's pixels; start is the cycle at which the frame's counter is at row 0.

        Rows follow the line period with one beat a cycle inside a row; packed pixels follow each other at
        one a cycle from the first one's row time.
        """
        time = None
        for index, (column, row, angle, weight) in enumerate(pixels):
            earliest = start + row * period
            if time is None:
                time = earliest
            elif packed:
                time += 1
            else:
                time = max(earliest, time + 1)
            self.add(time, column, row, angle, weight, frame, tuser=(index == 0))

    def mark_line_ends(self):
        for index, beat in enumerate(self.beats):
            following = self.beats[index + 1] if index + 1 < len(self.beats) else None
            beat.tlast = following is None or following.row != beat.row or following.frame != beat.frame

    def gaps(self):
        gaps = []
        previous = None
        for beat in self.beats:
            gaps.append(beat.time if previous is None else beat.time - previous - 1)
            previous = beat.time
        return gaps

    def next_starts(self, configs, count):
        """Counter starts of the next count frames after the last frame that has a beat."""
        period = max(c.lines_per_frame * c.line_period for c in configs)
        frames, _ = model.run_frames(self.beats, self.times, configs,
                                     horizon=self.beats[-1].time + (count + 1) * period)
        last = max(frame.index for frame in frames if frame.beats)
        return [frames[last + 1 + k].start_time for k in range(count)]


# PIXEL GEOMETRY

def round_half_up(value):
    return math.floor(value + 0.5)


def line_pixels(code, rho, config, rows, columns=(0, 1919)):
    """Pixels of x cos + y sin = rho (pixels about the principal point) in raster order."""
    theta = code * math.pi / 64
    cosine = math.cos(theta)
    sine = math.sin(theta)
    pixels = set()
    if abs(cosine) >= abs(sine):
        for row in rows:
            y = row - config.cy
            column = round_half_up(config.cx + (rho - y * sine) / cosine)
            if columns[0] <= column <= columns[1]:
                pixels.add((column, row))
    else:
        for column in range(columns[0], columns[1] + 1):
            x = column - config.cx
            row = round_half_up(config.cy + (rho - x * cosine) / sine)
            if row in rows:
                pixels.add((column, row))
    return sorted(pixels, key=lambda p: (p[1], p[0]))


def lane_line(code, vanish, config, rows, weight=15, band=None):
    """Line of normal code through the vanishing point, on one side of the band split."""
    theta = code * math.pi / 64
    rho = vanish[0] * math.cos(theta) + vanish[1] * math.sin(theta)
    columns = (0, config.split - 1) if band == 0 else (config.split, 1919) if band == 1 else (0, 1919)
    return [(column, row, code, weight) for column, row in line_pixels(code, rho, config, rows, columns)]


def raster(*groups):
    pixels = [pixel for group in groups for pixel in group]
    return sorted(pixels, key=lambda p: (p[1], p[0]))


def region_rows(config):
    return range(config.row_top, config.row_bottom + 1)


# CASES

@dataclass
class Case:
    name: str
    summary: str
    configs: list
    stream: Stream
    frame_count: int
    memory: model.Memory = model.Memory()
    frames: list = None
    results: list = None
    commit_beats: list = None
    tag_beats: list = None
    lanes: int = 0
    estimates: list = None
    timed_by_bench: bool = False    # the bench spaces the frames, so the timing margins are not applied


def sustained_warp():
    # Centre 128 x 128 of the reset view, pitched by the frame's own measurement
    config = model.Config(
        row_top=560, row_bottom=591, line_period=100, lines_per_frame=1125, warp_row=600,
        base_left=8, base_right=40, rho_shift=0, off_left=-32, off_right=-32,
        ka_pitch=65535, kr_pitch=4096,
        view_width=128, view_height=128, ground_x0=-64 * 41, ground_zfar=61440 - 64 * 205,
        luma_base=BUFFERS[0], luma_stride=STRIDE)
    rows = region_rows(config)
    vanish = (0, -20)
    pixels = raster(lane_line(20, vanish, config, rows, band=0), lane_line(44, vanish, config, rows, band=1))
    stream = Stream()
    stream.place(0, 10 - config.row_top * config.line_period, pixels, config.line_period)
    return finish(Case("sustained_warp", "128x128 view at 0.02 rad pitch, 100-cycle latency: warp throughput",
                       [config], stream, 1))


def sustained_vote():
    config = replace(SMALL, cy=20, row_top=40, row_bottom=79, lines_per_frame=112, warp_row=84,
                     rho_shift=3, base_left=8, base_right=40)
    generator = random.Random(2)
    rows = region_rows(config)
    vanish = (10, -8)
    markings = []
    for code, band in ((19, 0), (45, 1)):
        for offset in (0, 1):
            for column, row, angle, weight in lane_line(code, (vanish[0] + offset, vanish[1]), config, rows,
                                                        band=band):
                jitter = generator.choice((-1, 0, 0, 0, 1))
                markings.append((column, row, angle + jitter, generator.randint(11, 15)))
    per_row = {}
    for pixel in markings:
        per_row.setdefault(pixel[1], set()).add(pixel[0])
    noise = []
    for row in rows:
        target = config.line_period if row < config.row_bottom else 40
        used = per_row.get(row, set())
        columns = generator.sample([c for c in range(1920) if c not in used], target - len(used))
        noise += [(column, row, generator.randrange(64), generator.randint(1, 15)) for column in columns]
    stream = Stream()
    stream.place(0, 10 - config.row_top * config.line_period, raster(markings, noise), config.line_period)
    return finish(Case("sustained_vote", "5,000 beats at one per cycle from two lane lines and noise",
                       [config], stream, 1))


def same_bin():
    config = replace(SMALL, base_left=24, base_right=24, rho_shift=0, off_left=-32, off_right=-32)
    generator = random.Random(3)
    stream = Stream()

    def interleave(band, weight_a, weight_b, repeats):
        # A sits on row cy+10 and B on row cy+11: at code 32 their bins are 2m and 2m+1 of one word.
        row_a = config.cy + 10
        pair_columns = (config.split + 40, config.split + 160) if band else (config.split - 160, config.split - 40)
        filler_columns = (config.split - 300, config.split - 200) if band else (config.split + 200, config.split + 300)
        units = ("AB", "BA", "AFB", "BFA", "AFFB", "BFFA", "AFFFB", "BFFFA", "AA", "BB", "AFA", "BFB")
        pixels = []
        for _ in range(repeats):
            for unit in units:
                for token in unit:
                    if token == "F":
                        pixels.append((generator.randint(*filler_columns), generator.randint(44, 68),
                                       generator.randint(27, 36), generator.randint(1, 15)))
                    else:
                        row = row_a if token == "A" else row_a + 1
                        weight = weight_a if token == "A" else weight_b
                        pixels.append((generator.randint(*pair_columns), row, 32, weight))
        return pixels

    burst_left = [(config.split - 37, 52, 28, 15)] * 2000
    burst_right = [(config.split + 53, 57, 30, 15)] * 4400
    configs = [config, replace(config, luma_base=BUFFERS[1])]
    stream.place(0, 10 - 52 * config.line_period, burst_left + interleave(1, 15, 13, 100),
                 config.line_period, packed=True)
    start = stream.next_starts(configs, 1)[0]
    stream.place(1, start, burst_right + interleave(0, 13, 15, 100), config.line_period, packed=True)
    return finish(Case("same_bin", "full-rate same-bin bursts, adjacent halves 1 to 4 beats apart, saturation",
                       configs, stream, 2))


def commit_midframe():
    plans = [
        ((20, 36), (-32, -32), 1, (25, 39), (4, -12)),
        ((24, 32), (-28, -36), 1, (27, 37), (-6, -10)),
        ((16, 40), (-30, -30), 2, (23, 41), (8, -14)),
    ]
    configs = []
    stream = Stream()
    for index, (bases, offsets, shift, codes, vanish) in enumerate(plans):
        config = replace(SMALL, base_left=bases[0], base_right=bases[1], off_left=offsets[0],
                         off_right=offsets[1], rho_shift=shift, luma_base=BUFFERS[index % 2])
        configs.append(config)
        rows = region_rows(config)
        pixels = raster(lane_line(codes[0], vanish, config, rows, band=0),
                        lane_line(codes[1], vanish, config, rows, band=1))
        start = 10 - config.row_top * config.line_period if index == 0 else stream.next_starts(configs, 1)[0]
        stream.place(index, start, pixels, config.line_period)
    return finish(Case("commit_midframe", "band bases, rho offsets and shift committed in mid-frame, one per frame",
                       configs, stream, 3))


def no_beat_frame():
    generator = random.Random(5)
    # Frames 1 and 2 share a configuration and so a luma base, and frame 2's counter start comes only after
    # frame 1's warp: hence the long frame.
    first = replace(SMALL, lines_per_frame=136, luma_base=BUFFERS[0])
    second = replace(first, luma_base=BUFFERS[1], rho_shift=3)
    last = replace(first, luma_base=BUFFERS[0], border=0x33)
    configs = [first, second, second, last]
    rows = region_rows(first)
    stream = Stream()
    stream.place(0, 10 - first.row_top * first.line_period,
                 raster(lane_line(16, (2, -12), first, rows, band=0), lane_line(48, (2, -12), first, rows, band=1)),
                 first.line_period)

    # Clear sky: the first beat is on the region's first row and beats follow at one a cycle.
    markings = raster(lane_line(17, (0, -10), second, rows, band=0), lane_line(47, (0, -10), second, rows, band=1))
    per_row = {}
    for pixel in markings:
        per_row.setdefault(pixel[1], set()).add(pixel[0])
    noise = []
    for row in rows:
        target = second.line_period if row < second.row_bottom - 1 else 32
        used = per_row.get(row, set())
        columns = generator.sample([c for c in range(1920) if c not in used], max(0, target - len(used)))
        noise += [(column, row, generator.randrange(64), generator.randint(1, 6)) for column in columns]
    start = stream.next_starts(configs, 2)[1]
    stream.place(2, start, raster(markings, noise), second.line_period)
    return finish(Case("no_beat_frame", "a frame with no beat, a clear-sky frame at full rate, a trailing empty frame",
                       configs, stream, 4))


def near_parallel():
    parallel = replace(SMALL, base_left=24, base_right=24, rho_shift=1)
    plans = [
        (parallel, (32, 32), ((0, 16), (0, 24))),
        (replace(parallel, luma_base=BUFFERS[1]), (33, 32), ((0, 14), (0, 22))),
        (replace(parallel, det_min=512, win_x=20), (32, 33), ((0, 18), (0, 20))),
        (replace(parallel, base_left=0, base_right=0, off_left=-90, off_right=60, det_min=512,
                 luma_base=BUFFERS[1]), (0, 1), ((-150, 0), (150, 0))),
        (SMALL, (16, 48), ((4, -12), (4, -12))),
        (replace(SMALL, base_left=0, base_right=32, rho_shift=1, cy=56, luma_base=BUFFERS[1]), (0, 32), ((-4, -8), (-4, -8))),
    ]
    configs = [plan[0] for plan in plans]
    stream = Stream()
    for index, (config, codes, points) in enumerate(plans):
        rows = region_rows(config)
        pixels = raster(lane_line(codes[0], points[0], config, rows, band=0),
                        lane_line(codes[1], points[1], config, rows, band=1))
        # Near-horizontal lines are cut to 100 columns on each side of the split to keep rows short
        if codes[0] >= 30 or codes[1] == 32:
            pixels = [p for p in pixels if abs(p[0] - config.split) <= 100]
        start = 10 - config.row_top * config.line_period if index == 0 else stream.next_starts(configs, 1)[0]
        stream.place(index, start, pixels, config.line_period)
    return finish(Case("near_parallel", "parallel codes, codes one apart under det_min, outside the window, "
                       "with a saturated quotient, and negative numerators that are multiples of 2^16",
                       configs, stream, 6))


def axi_error():
    # Frame 0's view spans 18 tile columns, so every slot column, and walks down from tile row 103 to 108
    first = replace(SMALL, lines_per_frame=200, view_width=64, view_height=32, ground_sx=322, ground_x0=-10160,
                    ground_sz=58, ground_zfar=40000, ground_h=32060, border=0x5A, luma_base=BUFFERS[0])
    second = replace(first, ground_sx=82, ground_x0=-32 * 82, ground_sz=410, ground_zfar=SMALL.ground_zfar,
                     ground_h=SMALL.ground_h, luma_base=BUFFERS[1], border=0x0F)
    configs = [first, second]
    stream = Stream()
    for index, config in enumerate(configs):
        rows = region_rows(config)
        pixels = raster(lane_line(16, (0, -12), config, rows, band=0), lane_line(48, (0, -12), config, rows, band=1))
        start = 10 - config.row_top * config.line_period if index == 0 else stream.next_starts(configs, 1)[0]
        stream.place(index, start, pixels, config.line_period)

    # Error windows on frame 0's tiles. SLVERR on tile row 103 in part. DECERR on tile rows 104 to 106 whole,
    # which the view fills after the clean row above, so its later rows read clean tiles after an error fill,
    # and its last rows read failed tiles again after the clean fills of row 107.
    probe = finish(Case("probe", "", configs, stream, 2), check=False)
    tiles = sorted({t for pixel in model.warp_tiles(probe.results[0].matrix, first) for t in pixel})
    row_tiles = [tx for tx, ty in tiles if ty == 103]
    slverr_low = first.luma_base + (103 * 8 + 3) * STRIDE + row_tiles[1] * 32
    slverr_high = first.luma_base + (103 * 8 + 3) * STRIDE + row_tiles[len(row_tiles) // 2] * 32 + 31
    decerr_low = first.luma_base + 104 * 8 * STRIDE
    decerr_high = first.luma_base + 107 * 8 * STRIDE - 1
    memory = model.Memory(latency=100, slverr_low=slverr_low, slverr_high=slverr_high,
                          decerr_low=decerr_low, decerr_high=decerr_high)
    return finish(Case("axi_error", "SLVERR on part of a tile row and DECERR on three whole tile rows fill tiles "
                       "with BORDER", configs, stream, 2, memory=memory))


def warp_border():
    config = replace(SMALL, lines_per_frame=400, view_width=64, view_height=32, ground_sx=16, ground_x0=-32 * 16,
                     ground_sz=100, ground_zfar=2400, ground_h=1000, border=0xA5, luma_base=BUFFERS[2])
    rows = region_rows(config)
    stream = Stream()
    stream.place(0, 10 - config.row_top * config.line_period,
                 raster(lane_line(16, (0, -12), config, rows, band=0), lane_line(48, (0, -12), config, rows, band=1)),
                 config.line_period)
    return finish(Case("warp_border", "W <= 0, 24-bit overflow and frame-edge border pixels",
                       [config], stream, 1))


def ground_for_view(config, roll, zfar, sz, focal, y_target):
    """Ground fields that put a 512-column view across columns 1400 to 1900 of the image at the given roll.

    With pitch 0 the view row v has W = zfar - sz v, and the first row lands near image row y_target.
    """
    sine, cosine = roll
    last = config.view_height - 1
    w_low = zfar - sz * last
    w_middle = zfar - sz * (last // 2 + 1)
    lateral = (1400 - config.cx) * w_middle / focal
    height = (y_target - config.cy) * w_middle / focal
    return replace(config, focal=focal, inv_focal=round(2 ** 24 / focal), ground_zfar=zfar, ground_sz=sz,
                   ground_sx=round(500 * 65536 * w_low / ((config.view_width - 1) * focal * cosine)),
                   ground_x0=round((cosine * lateral + sine * height) / 65536),
                   ground_h=round((cosine * height - sine * lateral) / 65536))


def warp_sweep():
    # Frame 0 measures a roll of about 0.1 rad (codes 20 and 48) and keeps a pitch of 0, and frame 1 has beats
    # only above the region, so both warp at that pose. The rows of frame 0 step W through mantissas between
    # 1.375 and 1.5 times a power of two, and those of frame 1 between 1.75 and 2, with the source columns
    # near the right edge of the image, where an error of one in the reciprocal moves the position. The roll
    # makes Y change along each row, so every pixel multiplies a new Y by r.
    roll = model.sine_cosine(4 * 1608 * 65535 >> 16)
    base = replace(SMALL, lines_per_frame=560, view_width=512, view_height=48,
                   ka_pitch=0, kr_pitch=0, ka_roll=65535, kr_roll=0)
    plans = [
        (48925, 35, 1000, 800, SMALL.cy),
        (61538, 7, 782, 853, 759),
    ]
    configs = []
    stream = Stream()
    for index, (zfar, sz, focal, y_target, cy) in enumerate(plans):
        config = ground_for_view(replace(base, cy=cy, luma_base=BUFFERS[index % 2]), roll, zfar, sz, focal, y_target)
        configs.append(config)
        if index == 0:
            rows = region_rows(config)
            pixels = raster(lane_line(20, (0, -12), config, rows, band=0), lane_line(48, (0, -12), config, rows, band=1))
            start = 10 - config.row_top * config.line_period
        else:
            pixels = [(100 + 40 * i, config.row_top - 4, 16, 9) for i in range(8)]
            start = stream.next_starts(configs, 1)[0]
        stream.place(index, start, pixels, config.line_period)
    return finish(Case("warp_sweep", "512x48 views near the image's right edge at 0.1 rad roll, W through the "
                       "reciprocal's hardest mantissas", configs, stream, 2))


def multi_frame():
    plans = [
        ((16, 48), (0, -12), BUFFERS[0]),
        ((17, 48), (3, -15), BUFFERS[0]),
        ((16, 47), (-2, -9), BUFFERS[1]),
        ((16, None), (0, -12), BUFFERS[1]),
        ((15, 49), (5, -14), BUFFERS[0]),
        ((16, 48), (1, -8), BUFFERS[0]),
    ]
    configs = []
    stream = Stream()
    for index, (codes, vanish, base) in enumerate(plans):
        config = replace(SMALL, line_period=160, lines_per_frame=136, ground_sx=205, ground_x0=-16 * 205,
                         ground_sz=1025, luma_base=base, ka_pitch=24576, kr_pitch=8192, ka_roll=20000, kr_roll=6000)
        configs.append(config)
        rows = region_rows(config)
        groups = [lane_line(codes[0], vanish, config, rows, band=0)]
        if codes[1] is not None:
            groups.append(lane_line(codes[1], vanish, config, rows, band=1))
        start = 10 - config.row_top * config.line_period if index == 0 else stream.next_starts(configs, 1)[0]
        stream.place(index, start, raster(*groups), config.line_period)
    return finish(Case("multi_frame", "six frames, filters evolve, one frame unmeasured, luma bases reused",
                       configs, stream, 6))


def reset_short():
    config = replace(SMALL, luma_base=BUFFERS[0])
    second = replace(config, luma_base=BUFFERS[1])
    configs = [config, second]
    rows = region_rows(config)
    stream = Stream()
    early = lane_line(20, (0, -12), config, rows, weight=9, band=0)[:24]
    for index, (column, row, angle, weight) in enumerate(early):
        stream.add(10 + 2 * index, column, row, angle, weight, NO_FRAME)
    for index, vanish in enumerate(((0, -12), (4, -10))):
        pixels = raster(lane_line(16, vanish, config, rows, band=0), lane_line(48, vanish, config, rows, band=1))
        if index == 0:
            start = stream.beats[-1].time + 400 - config.row_top * config.line_period
        else:
            start = stream.next_starts(configs, 1)[0]
        stream.place(index, start, pixels, config.line_period)
    return finish(Case("reset_short", "beats before the first edge_tuser dropped, then two short frames",
                       configs, stream, 2))


def close_before_warp():
    # Pairs of frames without votes, each a beat in the sky rows and a beat on the warp row. Frame A of a pair
    # has a 20 x 10 view, and frame B, committed after A's close, an 8 x 4 view of other ground on another
    # luma buffer. The bench holds the beats and closes B while A's results are being made or on the cycle
    # that A's warp starts, so it spaces the frames itself. A last frame publishes the skip count of the last
    # pair.
    first = model.Config(line_period=65535, warp_row=1001, view_width=20, view_height=10, luma_base=BUFFERS[0])
    second = replace(first, view_width=8, view_height=4, ground_sx=120, ground_x0=-2000, luma_base=BUFFERS[1])
    configs = [first, second] * CLOSE_BEFORE_WARP_PAIRS + [first]
    stream = Stream()
    time = 0
    for index, config in enumerate(configs):
        time += 10
        stream.add(time, 200 + 8 * index, 400, 16, 9, index, tuser=True)
        time += 1
        stream.add(time, 300 + 8 * index, config.warp_row, 16, 9, index)
    return finish(Case("close_before_warp", "frames that close before the previous frame's warp starts, with "
                       "another view size and ground committed", configs, stream, len(configs),
                       memory=model.Memory(latency=40), timed_by_bench=True))


def start_below_region():
    # Frames 1 and 2 begin with their edge_tuser beat below the region, on its first row and 50 rows on, so
    # each is a frame without votes whose filters predict from the measured frame 0. Every frame ends with a
    # beat past the warp row, which makes its warp due.
    base = model.Config(line_period=65535, view_width=32, view_height=16, ka_pitch=24576, kr_pitch=8192,
                        ka_roll=20000, kr_roll=6000)
    configs = [replace(base, luma_base=BUFFERS[index % 2]) for index in range(4)]
    rows = range(base.row_top, base.row_bottom + 1, 6)
    stream = Stream()

    def measured_frame(index, time, vanish):
        stream.add(time, 100, base.row_top - 40, 16, 9, index, tuser=True)
        pixels = raster(lane_line(16, vanish, base, rows, band=0), lane_line(48, vanish, base, rows, band=1))
        for column, row, angle, weight in pixels:
            time += 3
            stream.add(time, column, row, angle, weight, index)
        stream.add(time + 3, 40, base.row_bottom + 1, 16, 9, index)
        return time + 3

    def below_region_frame(index, time, row):
        stream.add(time, 60, row, 16, 9, index, tuser=True)
        stream.add(time + 20, 80, base.warp_row + 9, 16, 9, index)

    time = measured_frame(0, 10, (0, -12))
    stream.add(time + 20, 90, base.warp_row + 9, 16, 9, 0)
    below_region_frame(1, time + 4500, base.row_bottom + 1)
    below_region_frame(2, time + 9000, base.row_bottom + 50)
    time = measured_frame(3, time + 13500, (6, -20))
    stream.add(time + 20, 90, base.warp_row + 9, 16, 9, 3)
    return finish(Case("start_below_region", "frames whose edge_tuser beat is below the region, on its first "
                       "row and 50 rows on, between measured frames", configs, stream, 4))


CASE_BUILDERS = [
    sustained_warp,
    sustained_vote,
    same_bin,
    commit_midframe,
    no_beat_frame,
    near_parallel,
    axi_error,
    warp_border,
    warp_sweep,
    multi_frame,
    reset_short,
    close_before_warp,
    start_below_region,
]


# EXPECTED DATA AND TIMING CHECKS

def finish(case, check=True):
    stream = case.stream
    stream.mark_line_ends()
    times = stream.times
    frames, _, results = model.run_block(stream.beats, times, case.configs, case.memory, case.frame_count)
    case.frames = frames[:case.frame_count]
    case.results = results
    owners = {index: frame.index for frame in case.frames for index in frame.beats}
    for index, beat in enumerate(stream.beats):
        owner = owners.get(index, NO_FRAME)
        if beat.frame != owner:
            raise ValueError(f"{case.name}: beat {index} meant for frame {beat.frame} lands in {owner}")
    if not check:
        return case

    case.commit_beats = commit_beats(case)
    case.tag_beats = tag_beats(case)
    case.estimates = [warp_estimate(result.matrix, config, case.memory.latency)
                      for result, config in zip(results, case.configs)]
    problems = {}
    for lanes in (4, 2):
        problems[lanes] = check_variants(case, lanes)
    if problems[4]:
        raise ValueError(f"{case.name}: " + "; ".join(problems[4][:4]))
    case.lanes = 1 | (2 if not problems[2] else 0)
    return case


def warp_estimate(matrix, config, latency):
    sequence = model.warp_tiles(matrix, config)
    cycles, _ = warp_throughput.simulate(sequence, ESTIMATE_DEPTH, "lru", latency)
    return cycles


def first_beat(frame):
    return frame.beats[0] if frame.beats else None


def commit_beats(case):
    """Beat after which the bench commits each frame's configuration (None for frame 0: at boot).

    The commit follows the middle beat of the frame before, so it lands while that frame still votes.
    """
    beats = [None]
    for frame in case.frames[1:]:
        previous = case.frames[frame.index - 1]
        if previous.beats:
            chosen = previous.beats[len(previous.beats) // 2]
        else:
            if case.configs[frame.index] != case.configs[previous.index]:
                raise ValueError(f"{case.name}: frame {previous.index} has no beat to commit frame "
                                 f"{frame.index}'s configuration from, so both must share it")
            chosen = beats[-1]
        beats.append(chosen)
    return beats


def tag_beats(case):
    """Beat at whose acceptance the bench gives frame f's luma buffer the tag f."""
    beats = []
    for frame in case.frames:
        if frame.beats:
            beats.append(frame.beats[0])
        else:
            earlier = [i for i, beat in enumerate(case.stream.beats) if beat.time < frame.start_time]
            beats.append(earlier[-1])
    return beats


def check_variants(case, lanes):
    stream = case.stream
    gaps = stream.gaps()
    firsts = {f.beats[0] for f in case.frames if f.beats}
    variants = [(skew, None) for skew in SKEWS] + [(0, {i: BENCH_WAIT for i in firsts})]
    problems = []
    for skew, wait in variants:
        times = model.accept_times(gaps, lanes, wait)
        frames, _ = model.run_frames(stream.beats, times, case.configs,
                                     horizon=times[-1] + 4 * max(c.lines_per_frame * c.line_period
                                                                 for c in case.configs))
        label = f"{lanes} lanes, skew {skew}, wait {bool(wait)}"
        if len(frames) < case.frame_count:
            problems.append(f"{label}: {len(frames)} frames")
            continue
        for expected, frame in zip(case.frames, frames):
            if expected.votes != frame.votes or expected.beats != frame.beats:
                problems.append(f"{label}: frame {frame.index} takes other beats")
        if not problems and not case.timed_by_bench:
            problems += check_timing(case, frames, times, label)
    return problems


def check_timing(case, frames, times, label):
    problems = []
    never = 1 << 60
    warp_end = None
    previous_end = 0
    buffer_users = {}
    for frame, config, estimate in zip(frames[:case.frame_count], case.configs, case.estimates):
        index = frame.index
        due = min(frame.warp_row_time or never, frame.end_time or never)
        if frame.close_time is None:
            problems.append(f"{label}: frame {index} never closes")
            continue
        if index > 0:
            previous = frames[index - 1]
            if frame.close_time - previous.close_time < PUBLISH_SPACING:
                problems.append(f"{label}: frames {index - 1} and {index} publish too close together")
            region = [times[i] for i in frame.beats if in_region_of(case.stream.beats[i], config)]
            if region and region[0] < previous.close_time + CLEAR_CYCLES:
                problems.append(f"{label}: frame {index} enters the region during the clear")
            commit = case.commit_beats[index]
            if case.configs[index] != case.configs[index - 1]:
                if times[commit] < previous.start_time or times[commit] + COMMIT_CYCLES > frame.start_time:
                    problems.append(f"{label}: frame {index}'s commit does not fit between frame starts")
        start_min = max(frame.close_time + PROCESS_MIN, due)
        if warp_end is not None and start_min < warp_end:
            problems.append(f"{label}: warp of frame {index} may be skipped")
        start_max = max(frame.close_time + PROCESS_MAX, due, previous_end)
        warp_end = start_max + 2 * estimate + 500
        previous_end = warp_end

        # The bench may retag at the frame start or at the tag beat, so both must be safe.
        tag_times = (frame.start_time, times[case.tag_beats[index]])
        if max(tag_times) > start_min - 50:
            problems.append(f"{label}: frame {index}'s buffer is tagged after its warp may start")
        for other, other_end in buffer_users.get(config.luma_base, []):
            if min(tag_times) < other_end + 100:
                problems.append(f"{label}: frame {index} retags the buffer of frame {other} during its warp")
        buffer_users.setdefault(config.luma_base, []).append((index, warp_end))

    # The first frame after the listed ones must not find the last listed warp still running.
    if len(frames) > case.frame_count:
        following = frames[case.frame_count]
        due = min(following.warp_row_time or never, following.end_time or never)
        if following.close_time is not None and max(following.close_time + PROCESS_MIN, due) < warp_end:
            problems.append(f"{label}: the frame after the last listed one may skip its warp")
    return problems


def in_region_of(beat, config):
    return config.row_top <= beat.row <= config.row_bottom


# FILES

def write_words(path, words, digits=8):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def case_parameters(case):
    """Words of case.mem, one per line, 32-bit hex.

    Header, words 0 to 15:
      0 frames listed (results.mem and view.mem hold this many)
      1 view width, 2 view height of frame 0 (of every frame unless word 14 is 1)
      3 cycles from an AR handshake to the burst's first R beat
      4, 5 SLVERR window: a beat whose first byte address A has low <= A <= high returns SLVERR
      6, 7 DECERR window, the same way (an empty window has low 0xFFFFFFFF and high 0)
      8 beats in beats.mem, not counting the closing line
      9 lane counts the case is valid for: bit 0 four lanes, bit 1 two lanes
      10 expected HOLDOFF_COUNT, 11 expected SKIP_COUNT, both after the last listed frame's view
      12 entries in the extra idle list
      13 words per frame record (6)
      14 1 when the frames' view sizes differ: each frame's view then has the size of its own VIEW_SIZE, and
        view.mem holds the views one after another
      15 zero
    Frame records, 6 words each, for frames 0 to N-1:
      0 index of the frame's first beat (0xFFFFFFFF when the frame has no beat and is opened by the line
        counter)
      1 beat after whose acceptance the bench writes this frame's 32 configuration words and sets
        CTRL.COMMIT; 0xFFFFFFFF for frame 0, whose configuration is committed before the first beat. Before
        offering a frame's first beat the bench waits until CTRL.COMMIT reads 0.
      2 beat at whose acceptance the bench gives the luma buffer at this frame's LUMA_BASE the tag of this
        frame (for a frame without beats, the last beat before it); retagging at the frame start instead is
        equally safe
      3 expected STATUS bits after this frame's FRAME_DONE: [1] MEASURED, [2] LEFT_FOUND, [3] RIGHT_FOUND
      4 1 when this frame's warp reads a tile with an error response (AXI_ERROR is then set by a later
        publish)
      5 beats in the frame
    Extra idle list, 2 words an entry: beat index, idle cycles the bench adds to that beat's gap.
    Beats whose frame field is 0xFF belong to no frame (sent before the first edge_tuser, dropped).
    The line counter keeps opening frames after the listed ones; the bench ends the case after the last
    listed frame's view and does not compare later results.
    """
    config = case.configs[0]
    gaps = case.stream.gaps()
    idle = [(index, gap - 255) for index, gap in enumerate(gaps) if gap > 255]
    memory = case.memory
    sizes_differ = any((c.view_width, c.view_height) != (config.view_width, config.view_height)
                       for c in case.configs[:case.frame_count])
    header = [case.frame_count, config.view_width, config.view_height, memory.latency,
              memory.slverr_low, memory.slverr_high, memory.decerr_low, memory.decerr_high,
              len(case.stream.beats), case.lanes, 0, 0, len(idle), 6, int(sizes_differ), 0]
    records = []
    for frame, result in zip(case.frames, case.results):
        commit = case.commit_beats[frame.index]
        records += [first_beat(frame) if frame.beats else NO_BEAT,
                    NO_BEAT if commit is None else commit,
                    case.tag_beats[frame.index],
                    result.status(),
                    int(result.warp_error),
                    len(frame.beats)]
    return header + records + [value for entry in idle for value in entry]


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    for config in case.configs:
        assert model.Config.from_registers(config.registers()) == config
        assert (config.line_period, config.lines_per_frame) == (case.configs[0].line_period,
                                                                 case.configs[0].lines_per_frame)
    write_words(os.path.join(directory, "config.mem"), [w for c in case.configs for w in c.registers()])

    beat_words = []
    for beat, gap in zip(case.stream.beats, case.stream.gaps()):
        beat_words.append(beat.frame << 48 | min(gap, 255) << 40 | int(beat.tuser) << 33 | int(beat.tlast) << 32
                          | beat.tdata())
    beat_words.append((1 << 56) - 1)
    write_words(os.path.join(directory, "beats.mem"), beat_words, 14)

    write_words(os.path.join(directory, "results.mem"), [w for r in case.results for w in r.words()])
    write_words(os.path.join(directory, "view.mem"), [p for r in case.results for p in r.view], 2)
    write_words(os.path.join(directory, "case.mem"), case_parameters(case))


def main():
    names = sys.argv[1:]
    for builder in CASE_BUILDERS:
        if names and builder.__name__ not in names:
            continue
        case = builder()
        write_case(case, os.path.join(CASES_DIRECTORY, case.name))
        statuses = " ".join(f"{r.status():x}" for r in case.results)
        print(f"{case.name:16} frames {case.frame_count} beats {len(case.stream.beats):6} "
              f"lanes {case.lanes} status {statuses} warp estimate {max(case.estimates)} cycles: {case.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
