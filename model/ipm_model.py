import math
from dataclasses import dataclass, field

FRAME_WIDTH = 1920
FRAME_HEIGHT = 1080
TILE_WIDTH = 32
TILE_HEIGHT = 8
COUNT_MAX = 65535


# FIXED POINT

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat18(value):
    return saturate(value, 18)


def sat24(value):
    return saturate(value, 24)


def as_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def top(value):
    return value >> 16


def multiply(a, b):
    return sat18(a) * sat18(b)


def divide_truncated(numerator, denominator):
    # A zero determinant passes only with det_min = 0; the quotient then saturates to the numerator's sign,
    # which always fails the window.
    if denominator == 0:
        return (1 << 15) - 1 if numerator >= 0 else -(1 << 15)
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


# TABLES

def round_half_up(value):
    return math.floor(value + 0.5)


COS = [round_half_up(16384 * math.cos(k * math.pi / 64)) for k in range(64)]
SIN = [round_half_up(16384 * math.sin(k * math.pi / 64)) for k in range(64)]


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    cx: int = 960
    cy: int = 540
    focal: int = 1000
    inv_focal: int = 16777
    row_top: int = 540
    row_bottom: int = 1000
    line_period: int = 4000
    lines_per_frame: int = 1125
    warp_row: int = 1081
    split: int = 960
    base_left: int = 8
    base_right: int = 40
    rho_shift: int = 4
    off_left: int = -32
    off_right: int = -32
    threshold: int = 16
    det_min: int = 2048
    win_x: int = 1000
    win_y: int = 500
    ka_pitch: int = 16384
    kr_pitch: int = 4096
    ka_roll: int = 16384
    kr_roll: int = 4096
    ground_sx: int = 41
    ground_x0: int = -10496
    ground_sz: int = 205
    ground_zfar: int = 61440
    ground_h: int = 2560
    view_width: int = 512
    view_height: int = 256
    luma_base: int = 0      # byte address
    luma_stride: int = 2048  # bytes
    border: int = 0

    def base(self, band):
        return self.base_right if band else self.base_left

    def offset(self, band):
        return self.off_right if band else self.off_left

    def registers(self):
        words = [0] * 32
        for address, layout in REGISTER_LAYOUT:
            word = 0
            for name, low, width, is_signed in layout:
                value = getattr(self, name)
                if name in IN_PLACE_FIELDS:
                    assert value % 32 == 0, (name, value)
                    value >>= low
                if is_signed:
                    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (name, value)
                else:
                    assert 0 <= value < (1 << width), (name, value)
                word |= (value & ((1 << width) - 1)) << low
            words[(address - 0x020) // 4] = word
        return words

    @classmethod
    def from_registers(cls, words):
        values = {}
        for address, layout in REGISTER_LAYOUT:
            word = words[(address - 0x020) // 4]
            for name, low, width, is_signed in layout:
                value = (word >> low) & ((1 << width) - 1)
                if is_signed:
                    value = as_signed(value, width)
                if name in IN_PLACE_FIELDS:
                    value <<= low
                values[name] = value
        return cls(**values)


REGISTER_LAYOUT = [
    (0x020, [("cx", 0, 11, False), ("cy", 16, 11, False)]),
    (0x024, [("focal", 0, 12, False)]),
    (0x028, [("inv_focal", 0, 18, False)]),
    (0x02C, [("row_top", 0, 11, False), ("row_bottom", 16, 11, False)]),
    (0x030, [("line_period", 0, 16, False)]),
    (0x034, [("lines_per_frame", 0, 11, False), ("warp_row", 16, 11, False)]),
    (0x038, [("split", 0, 11, False), ("base_left", 16, 6, False), ("base_right", 24, 6, False)]),
    (0x03C, [("rho_shift", 0, 3, False), ("off_left", 4, 10, True), ("off_right", 16, 10, True)]),
    (0x040, [("threshold", 0, 16, False), ("det_min", 16, 15, False)]),
    (0x044, [("win_x", 0, 11, False), ("win_y", 16, 11, False)]),
    (0x048, [("ka_pitch", 0, 16, False), ("kr_pitch", 16, 16, False)]),
    (0x04C, [("ka_roll", 0, 16, False), ("kr_roll", 16, 16, False)]),
    (0x050, [("ground_sx", 0, 16, False)]),
    (0x054, [("ground_x0", 0, 18, True)]),
    (0x058, [("ground_sz", 0, 16, False)]),
    (0x05C, [("ground_zfar", 0, 16, False)]),
    (0x060, [("ground_h", 0, 16, False)]),
    (0x064, [("view_width", 0, 10, False), ("view_height", 16, 9, False)]),
    (0x068, [("luma_base", 5, 27, False)]),
    (0x06C, [("luma_stride", 5, 11, False)]),
    (0x070, [("border", 0, 8, False)]),
]

# Both luma fields hold byte values whose low five bits read 0.
IN_PLACE_FIELDS = ("luma_base", "luma_stride")


# EDGE BEATS

@dataclass
class Beat:
    column: int
    row: int
    angle: int
    weight: int
    tuser: bool = False
    tlast: bool = False
    frame: int = 0          # frame the stream writer meant the beat for, 255 for none
    time: int = 0           # accept cycle when no beat is held off

    def tdata(self):
        return (self.column & 0x7FF) | (self.row & 0x7FF) << 11 | (self.angle & 63) << 22 | (self.weight & 15) << 28


# VOTE PATH

def rho_round(acc, shift):
    return (acc + (1 << (13 + shift))) >> (14 + shift)


def pixel_votes(beat, config):
    """Valid votes of one in-region pixel as (band, idx, bin, code, weight)."""
    band = 1 if beat.column >= config.split else 0
    x = beat.column - config.cx
    y = beat.row - config.cy
    votes = []
    for code in range(beat.angle - 1, beat.angle + 3):
        if code < 0 or code > 63:
            continue
        idx = code - config.base(band)
        if idx < 0 or idx > 15:
            continue
        acc = x * COS[code] + y * SIN[code]
        rho_bin = rho_round(acc, config.rho_shift) - config.offset(band)
        if rho_bin < 0 or rho_bin > 63:
            continue
        votes.append((band, idx, rho_bin, code, beat.weight))
    return votes


def in_region(beat, config):
    return config.row_top <= beat.row <= config.row_bottom


def accumulate(beats, config):
    counts = {}
    for beat in beats:
        for band, idx, rho_bin, code, weight in pixel_votes(beat, config):
            key = (band, idx, rho_bin)
            counts[key] = min(COUNT_MAX, counts.get(key, 0) + weight)
    return counts


def word_location(band, idx, rho_bin, code):
    """Bank, word address and half of one bin."""
    return code % 4, band << 7 | (idx >> 2) << 5 | rho_bin >> 1, rho_bin & 1


# PEAK FINDER AND INTERSECTION

@dataclass
class Peak:
    count: int = 0
    theta: int = 0
    rho: int = 0

    def word(self):
        return self.count | (self.theta & 63) << 16 | (self.rho & 63) << 24


def scan_peaks(counts, config):
    best = [None, None]
    for address in range(256):
        band = address >> 7
        base = config.base(band)
        for bank in range(4):
            idx = ((address >> 5) & 3) << 2 | ((bank - base) & 3)
            code = base + idx
            for half in range(2):
                rho_bin = (address & 31) << 1 | half
                count = counts.get((band, idx, rho_bin), 0) if code <= 63 else 0
                if best[band] is None or count > best[band].count:
                    best[band] = Peak(count, code & 63, rho_bin)
    return best


@dataclass
class Measurement:
    left: Peak
    right: Peak
    left_found: bool
    right_found: bool
    det: int
    det_ok: bool
    vx: int
    vy: int
    measured: bool


def intersect(left, right, config):
    left_found = left.count >= config.threshold
    right_found = right.count >= config.threshold
    code_left = left.theta
    code_right = right.theta
    det = (COS[code_left] * SIN[code_right] - SIN[code_left] * COS[code_right]) >> 14
    det_ok = abs(det) >= config.det_min
    vx = vy = 0
    measured = False
    if left_found and right_found and det_ok:
        rho_left = (left.rho + config.off_left) << config.rho_shift
        rho_right = (right.rho + config.off_right) << config.rho_shift
        nx = rho_left * SIN[code_right] - rho_right * SIN[code_left]
        ny = rho_right * COS[code_left] - rho_left * COS[code_right]
        vx = saturate(divide_truncated(nx * 16, det), 16)
        vy = saturate(divide_truncated(ny * 16, det), 16)
        measured = abs(vx) <= config.win_x * 16 and abs(vy) <= config.win_y * 16
        if not measured:
            vx = vy = 0
    return Measurement(left, right, left_found, right_found, det, det_ok, vx, vy, measured)


# POSE ESTIMATOR

@dataclass
class PoseState:
    pitch: int = 0
    pitch_rate: int = 0
    roll: int = 0
    roll_rate: int = 0


def filter_axis(angle, rate, measurement, measured, gain_angle, gain_rate):
    predicted = sat18(angle + rate)
    if not measured:
        return predicted, rate
    error = sat18(measurement - predicted)
    angle = sat18(top(multiply(predicted, 65536) + multiply(gain_angle, error)))
    rate = sat18(top(multiply(rate, 65536) + multiply(gain_rate, error)))
    return angle, rate


def pose_update(state, measurement, config):
    inv_focal = as_signed(config.inv_focal, 18)
    pitch_measured = sat18((-multiply(measurement.vy, inv_focal)) >> 12)
    roll_measured = sat18(multiply(measurement.left.theta + measurement.right.theta - 64, 1608))
    pitch, pitch_rate = filter_axis(state.pitch, state.pitch_rate, pitch_measured, measurement.measured,
                                    config.ka_pitch, config.kr_pitch)
    roll, roll_rate = filter_axis(state.roll, state.roll_rate, roll_measured, measurement.measured,
                                  config.ka_roll, config.kr_roll)
    return PoseState(pitch, pitch_rate, roll, roll_rate)


def sine_cosine(angle):
    a2 = sat18(top(multiply(angle, angle)))
    a3 = sat18(top(multiply(a2, angle)))
    a4 = sat18(top(multiply(a2, a2)))
    sine = sat18(top(multiply(angle, 65536) - multiply(a3, 10923)))
    cosine = sat18(top(multiply(65536, 65536) - multiply(a2, 32768) + multiply(a4, 2731)))
    return sine, cosine


def homography(state, config):
    sp, cp = sine_cosine(state.pitch)
    sr, cr = sine_cosine(state.roll)
    sx = config.ground_sx
    sz = config.ground_sz
    height = config.ground_h
    zfar = config.ground_zfar

    m0 = [sat18(sx), 0, sat18(config.ground_x0)]
    m1 = [0, sat18(top(multiply(sp, sz))), sat18(top(multiply(cp, height) - multiply(sp, zfar)))]
    m2 = [0, sat18(top(-multiply(cp, sz))), sat18(top(multiply(sp, height) + multiply(cp, zfar)))]

    n0 = [sat18(top(multiply(cr, m0[j]) - multiply(sr, m1[j]))) for j in range(3)]
    n1 = [sat18(top(multiply(sr, m0[j]) + multiply(cr, m1[j]))) for j in range(3)]
    n2 = m2

    h0 = [sat24((multiply(config.focal, n0[j]) + multiply(config.cx, n2[j])) >> 5) for j in range(3)]
    h1 = [sat24((multiply(config.focal, n1[j]) + multiply(config.cy, n2[j])) >> 5) for j in range(3)]
    h2 = [sat24(n2[j]) for j in range(3)]
    return h0 + h1 + h2


# WARP

def luma(address, tag):
    return ((address & 255) ^ (((address >> 8) * 13) & 255) ^ (((address >> 3) * 7) & 255) ^ ((tag * 37) & 255)) & 255


def reciprocal(w):
    exponent = w.bit_length() - 1
    shift = exponent - 23
    mantissa = w >> shift if shift >= 0 else w << -shift
    return min((1 << 47) // mantissa, (1 << 24) - 1), shift


def shift_exact(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def source_point(matrix, u, v):
    """Source position in Q.6 pixels, or None for a border pixel."""
    h00, h01, h02, h10, h11, h12, h20, h21, h22 = matrix
    x = h00 * u + h01 * v + h02
    y = h10 * u + h11 * v + h12
    w = h20 * u + h21 * v + h22
    if w <= 0:
        return None
    inverse, shift = reciprocal(w)
    xs = shift_exact(x, shift + 8)
    ys = shift_exact(y, shift + 8)
    limit = 1 << 23
    if not (-limit <= xs < limit and -limit <= ys < limit):
        return None
    x_q6 = (xs * inverse) >> 28
    y_q6 = (ys * inverse) >> 28
    xi = x_q6 >> 6
    yi = y_q6 >> 6
    if xi < 0 or xi > FRAME_WIDTH - 2 or yi < 0 or yi > FRAME_HEIGHT - 2:
        return None
    return xi, x_q6 & 63, yi, y_q6 & 63


def blend(p00, p01, p10, p11, fx, fy):
    return ((p00 * (64 - fx) + p01 * fx) * (64 - fy) + (p10 * (64 - fx) + p11 * fx) * fy + 2048) >> 12


@dataclass(frozen=True)
class Memory:
    latency: int = 100
    slverr_low: int = 0xFFFFFFFF
    slverr_high: int = 0
    decerr_low: int = 0xFFFFFFFF
    decerr_high: int = 0

    def beat_error(self, address):
        return self.slverr_low <= address <= self.slverr_high or self.decerr_low <= address <= self.decerr_high


def tile_failed(memory, config, tile_x, tile_y):
    for i in range(TILE_HEIGHT):
        row_address = config.luma_base + (tile_y * TILE_HEIGHT + i) * config.luma_stride + tile_x * TILE_WIDTH
        for beat in range(4):
            if memory.beat_error(row_address + 8 * beat):
                return True
    return False


def footprint_tiles(point):
    xi, _, yi, _ = point
    return {(x >> 5, y >> 3) for x in (xi, xi + 1) for y in (yi, yi + 1)}


def warp_view(matrix, config, tag, memory):
    """Top view bytes in raster order, and whether a fetched tile had an error response."""
    failed = {}
    pixels = bytearray()

    def sample(x, y):
        tile = (x >> 5, y >> 3)
        if tile not in failed:
            failed[tile] = tile_failed(memory, config, *tile)
        if failed[tile]:
            return config.border
        return luma(config.luma_base + y * config.luma_stride + x, tag)

    for v in range(config.view_height):
        for u in range(config.view_width):
            point = source_point(matrix, u, v)
            if point is None:
                pixels.append(config.border)
                continue
            xi, fx, yi, fy = point
            pixels.append(blend(sample(xi, yi), sample(xi + 1, yi), sample(xi, yi + 1), sample(xi + 1, yi + 1),
                                fx, fy))
    return bytes(pixels), any(failed.values())


def warp_tiles(matrix, config):
    """Footprint tiles of every view pixel in raster order, none for a border pixel (for the cache estimate)."""
    sequence = []
    for v in range(config.view_height):
        for u in range(config.view_width):
            point = source_point(matrix, u, v)
            sequence.append(sorted(footprint_tiles(point)) if point else [])
    return sequence


# FRAME SEQUENCE

@dataclass
class Frame:
    index: int
    start_time: int
    by_counter: bool
    config: Config
    open: bool = True
    had_beat: bool = False
    close_time: int = None
    warp_row_time: int = None
    end_time: int = None
    beats: list = field(default_factory=list)      # indices of beats accepted in the frame
    votes: list = field(default_factory=list)      # indices of beats that voted


def accept_times(gaps, lanes=4, extra_wait=None):
    """Accept cycle of every beat when the input is never held off."""
    times = []
    previous = None
    for index, gap in enumerate(gaps):
        wait = gap + (extra_wait.get(index, 0) if extra_wait else 0)
        if previous is None:
            time = wait
        else:
            time = previous + 1 + wait
            if lanes == 2:
                time = max(time, previous + 2)
        times.append(time)
        previous = time
    return times


def run_frames(beats, times, configs, skew=0, horizon=None):
    """Frame sequence of the line counter and the beats, as in the frame controller.

    skew moves the counter against the beats by that many cycles; the case generator runs several skews to
    make sure that no result depends on the exact cycle of a beat.
    """
    frames = []
    dropped = []
    state = {"anchor_time": None, "anchor_row": 0}

    def current():
        return frames[-1] if frames else None

    def start_frame(time, by_counter):
        frame = current()
        if frame is not None:
            if frame.open:
                frame.open = False
                frame.close_time = time
            frame.end_time = time
        index = len(frames)
        config = configs[min(index, len(configs) - 1)]
        frames.append(Frame(index, time, by_counter, config))

    def anchor(time, row):
        state["anchor_time"] = time - skew
        state["anchor_row"] = row
        frame = current()
        if frame.warp_row_time is None and row >= frame.config.warp_row:
            frame.warp_row_time = time

    def counter_row(time):
        return state["anchor_row"] + (time - state["anchor_time"]) // current().config.line_period

    def advance(time, tuser=False):
        while state["anchor_time"] is not None:
            frame = current()
            config = frame.config
            period = config.line_period
            anchor_time = state["anchor_time"]
            anchor_row = state["anchor_row"]
            events = []
            if frame.open and anchor_row <= config.row_bottom:
                close_time = anchor_time + (config.row_bottom + 1 - anchor_row) * period
                # An edge_tuser on the close cycle of a wrap-opened frame without beats re-aligns the
                # counter in place of that step, so the frame stays open for it.
                wrap_waiting = frame.by_counter and not frame.had_beat
                if not (tuser and wrap_waiting and close_time == time):
                    events.append((close_time, 0))
            if frame.warp_row_time is None:
                events.append((anchor_time + max(1, config.warp_row - anchor_row) * period, 1))
            events.append((anchor_time + (config.lines_per_frame - anchor_row) * period, 2))
            event_time, kind = min(events)
            if event_time > time:
                return
            if kind == 0:
                frame.open = False
                frame.close_time = event_time
            elif kind == 1:
                frame.warp_row_time = event_time
            else:
                start_frame(event_time, True)
                anchor(event_time + skew, 0)

    for index, (beat, time) in enumerate(zip(beats, times)):
        advance(time, beat.tuser)
        frame = current()
        if beat.tuser:
            if frame is not None and frame.by_counter and not frame.had_beat and frame.open:
                anchor(time, beat.row)
            else:
                start_frame(time, False)
                anchor(time, beat.row)
        elif frame is None:
            dropped.append(index)
            continue
        elif counter_row(time) != beat.row:
            anchor(time, beat.row)
        frame = current()
        assert beat.row < frame.config.lines_per_frame, "beat row past the frame's lines"
        frame.had_beat = True
        frame.beats.append(index)
        if frame.open:
            if beat.row > frame.config.row_bottom:
                frame.open = False
                frame.close_time = time
            elif in_region(beat, frame.config):
                frame.votes.append(index)

    if horizon is not None:
        advance(horizon)
    return frames, dropped


# WHOLE BLOCK

RESULT_WORDS = 24


@dataclass
class FrameResult:
    measurement: Measurement
    pose: PoseState
    matrix: list
    view: bytes
    warp_error: bool

    def words(self):
        m = self.measurement
        p = self.pose
        words = [0] * RESULT_WORDS
        words[0] = p.pitch & 0xFFFFFFFF
        words[1] = p.roll & 0xFFFFFFFF
        words[2] = p.pitch_rate & 0xFFFFFFFF
        words[3] = p.roll_rate & 0xFFFFFFFF
        words[4] = (m.vx & 0xFFFF) | (m.vy & 0xFFFF) << 16
        words[5] = m.left.word()
        words[6] = m.right.word()
        for index, value in enumerate(self.matrix):
            words[8 + index] = value & 0xFFFFFFFF
        return words

    def status(self):
        m = self.measurement
        return int(m.measured) << 1 | int(m.left_found) << 2 | int(m.right_found) << 3


def process_frame(state, beats, config, tag, memory):
    counts = accumulate(beats, config)
    left, right = scan_peaks(counts, config)
    measurement = intersect(left, right, config)
    pose = pose_update(state, measurement, config)
    matrix = homography(pose, config)
    view, warp_error = warp_view(matrix, config, tag, memory)
    return FrameResult(measurement, pose, matrix, view, warp_error)


def run_block(beats, times, configs, memory, frame_count):
    """Results of the first frame_count frames after a reset, in frame order."""
    horizon = times[-1] + 4 * max(c.lines_per_frame * c.line_period for c in configs) if times else None
    if horizon is None:
        raise ValueError("a case needs at least one beat with edge_tuser")
    frames, dropped = run_frames(beats, times, configs, horizon=horizon)
    if len(frames) < frame_count:
        raise ValueError(f"the stream gives {len(frames)} frames, {frame_count} expected")
    state = PoseState()
    results = []
    for frame in frames[:frame_count]:
        result = process_frame(state, [beats[i] for i in frame.votes], frame.config, frame.index, memory)
        state = result.pose
        results.append(result)
    return frames, dropped, results
