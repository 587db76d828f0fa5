import math
import sys
from collections import deque

import ipm_model as model

failures = []


def expect(name, condition, detail=""):
    if not condition:
        failures.append(f"{name}: {detail}")


# TABLES AND REGISTERS

def check_tables():
    known = {0: (16384, 0), 1: (16364, 804), 16: (11585, 11585), 31: (804, 16364), 32: (0, 16384),
             48: (-11585, 11585), 63: (-16364, 804)}
    for code, (cosine, sine) in known.items():
        expect("table", (model.COS[code], model.SIN[code]) == (cosine, sine),
               f"code {code} gives {model.COS[code]}, {model.SIN[code]}")
    for code in range(1, 64):
        expect("table symmetry", model.COS[64 - code] == -model.COS[code] and model.SIN[64 - code] == model.SIN[code],
               f"code {code}")


def check_registers():
    words = model.Config().registers()
    expect("reset RHO word", words[(0x03C - 0x020) // 4] == 0x03E03E04, f"{words[7]:08x}")
    expect("reset GROUND_X0 word", words[(0x054 - 0x020) // 4] == 0x3D700, f"{words[13]:08x}")
    expect("reset CAM_CENTER word", words[0] == 540 << 16 | 960, f"{words[0]:08x}")
    config = model.Config(off_left=-300, off_right=255, ground_x0=-131072, luma_base=0xFFFFFFE0, luma_stride=0xFFE0)
    expect("register round trip", model.Config.from_registers(config.registers()) == config)


def check_luma():
    expect("luma formula", model.luma(0x100, 0) == 237, str(model.luma(0x100, 0)))
    expect("luma tag", model.luma(0, 1) == 37, str(model.luma(0, 1)))


# VOTE PATH

def check_votes():
    expect("rho half up", model.rho_round(8192, 0) == 1)
    expect("rho half up negative", model.rho_round(-8192, 0) == 0 and model.rho_round(-8193, 0) == -1)
    expect("rho shift", model.rho_round(1 << 17, 4) == 1 and model.rho_round((1 << 17) - 1, 4) == 0)

    config = model.Config(cy=540, base_left=0, rho_shift=0, off_left=-32)
    beat = model.Beat(column=config.cx - 10, row=540, angle=0, weight=7)
    votes = model.pixel_votes(beat, config)
    expect("vote codes", [v[3] for v in votes] == [0, 1, 2], str(votes))
    expect("vote bin", votes[0][:3] == (0, 0, -10 + 32), str(votes[0]))

    burst = [model.Beat(900, 600, 20, 15)] * 4400
    counts = model.accumulate(burst, model.Config())
    expect("saturation", set(counts.values()) == {65535}, str(set(counts.values())))


# PEAK AND INTERSECTION

def check_intersection():
    config = model.Config(rho_shift=2, off_left=-32, off_right=-32)
    left = model.Peak(100, 0, 32 + 11)
    right = model.Peak(100, 32, 32 - 7)
    result = model.intersect(left, right, config)
    expect("vertical and horizontal lines", (result.vx, result.vy, result.det) == (16 * 44, -16 * 28, 16384),
           f"{result.vx}, {result.vy}, {result.det}")

    config = model.Config(cy=540, row_top=560, row_bottom=700, rho_shift=0, off_right=-64, threshold=16)
    point = (40, -24)
    pixels = []
    for code, band in ((16, 0), (48, 1)):
        theta = code * math.pi / 64
        rho = point[0] * math.cos(theta) + point[1] * math.sin(theta)
        for row in range(config.row_top, config.row_bottom + 1):
            y = row - config.cy
            column = math.floor(config.cx + (rho - y * math.sin(theta)) / math.cos(theta) + 0.5)
            if (column >= config.split) == bool(band):
                pixels.append(model.Beat(column, row, code, 15))
    left, right = model.scan_peaks(model.accumulate(pixels, config), config)
    result = model.intersect(left, right, config)
    expect("two lines meet at the known point",
           result.measured and abs(result.vx / 16 - point[0]) <= 1.5 and abs(result.vy / 16 - point[1]) <= 1.5,
           f"({result.vx / 16}, {result.vy / 16})")

    parallel = model.intersect(model.Peak(50, 32, 10), model.Peak(50, 32, 20), model.Config())
    expect("parallel lines have no measurement", not parallel.measured and parallel.vx == 0)
    parallel = model.intersect(model.Peak(50, 32, 10), model.Peak(50, 32, 20), model.Config(det_min=0))
    expect("zero determinant with det_min 0", parallel.det_ok and not parallel.measured and parallel.vy == 0)

    empty_left, empty_right = model.scan_peaks({}, model.Config(base_left=10, base_right=40))
    expect("empty band reports its first bin", (empty_left.theta, empty_right.theta) == (12, 40),
           f"{empty_left}, {empty_right}")


# POSE AND HOMOGRAPHY

def check_pose():
    for value in (-0.2, -0.05, 0.0, 0.02, 0.13, 0.2):
        sine, cosine = model.sine_cosine(round(value * 65536))
        expect("sine series", abs(sine / 65536 - math.sin(value)) < 1e-4, f"{value}: {sine}")
        expect("cosine series", abs(cosine / 65536 - math.cos(value)) < 1e-4, f"{value}: {cosine}")

    config = model.Config(ka_pitch=65535)
    peak = model.Peak(100, 20, 0)
    measurement = model.Measurement(peak, model.Peak(100, 44, 0), True, True, 15000, True, 0, -320, True)
    state = model.pose_update(model.PoseState(), measurement, config)
    expect("pitch from vanishing point", state.pitch == 1309 and state.roll == 0,
           f"{state.pitch}, {state.roll}")

    unmeasured = model.Measurement(peak, peak, False, False, 0, False, 0, 0, False)
    predicted = model.pose_update(model.PoseState(1000, 30, -500, -7), unmeasured, config)
    expect("prediction only", predicted == model.PoseState(1030, 30, -507, -7), str(predicted))


def project(config, pitch, u, v):
    x_ground = config.ground_sx * u + config.ground_x0
    z_ground = config.ground_zfar - config.ground_sz * v
    y_camera = math.cos(pitch) * config.ground_h - math.sin(pitch) * z_ground
    z_camera = math.sin(pitch) * config.ground_h + math.cos(pitch) * z_ground
    return (config.cx + config.focal * x_ground / z_camera, config.cy + config.focal * y_camera / z_camera)


def check_homography():
    config = model.Config()
    matrix = model.homography(model.PoseState(), config)
    xi, fx, yi, fy = model.source_point(matrix, 256, 128)
    expected = (960.0, 540 + 1000 * 2560 / 35200)
    expect("view centre at zero pitch", abs(xi + fx / 64 - expected[0]) <= 0.15 and
           abs(yi + fy / 64 - expected[1]) <= 0.15, f"({xi + fx / 64}, {yi + fy / 64}) for {expected}")

    pitch = 1310
    matrix = model.homography(model.PoseState(pitch=pitch), config)
    worst = 0.0
    for u, v in ((0, 255), (100, 200), (256, 0), (400, 128), (511, 255)):
        point = model.source_point(matrix, u, v)
        if point is None:
            continue
        x, y = project(config, pitch / 65536, u, v)
        worst = max(worst, abs(point[0] + point[1] / 64 - x), abs(point[2] + point[3] / 64 - y))
    # M1 keeps whole length units, so sin(pitch) * sz (about 4 units here) is off by up to 2% and the near
    # rows move by about a pixel; a sign or order error moves them by tens of pixels.
    expect("pitched homography against a float projection", worst < 1.5, f"{worst:.3f} pixels")


# WARP

def check_warp():
    expect("reciprocal clamp", model.reciprocal(1 << 23) == ((1 << 24) - 1, 0))
    expect("reciprocal of one", model.reciprocal(1) == ((1 << 24) - 1, -23))
    expect("reciprocal left shift", model.reciprocal(3 << 21) == ((1 << 47) // (3 << 22), -1))
    expect("reciprocal right shift", model.reciprocal(3 << 30) == ((1 << 47) // (3 << 22), 8))
    expect("blend corner", model.blend(10, 20, 30, 40, 0, 0) == 10)
    expect("blend half up", model.blend(100, 101, 0, 0, 32, 0) == 101)
    expect("blend flat", all(model.blend(255, 255, 255, 255, fx, fy) == 255 for fx in range(64) for fy in (0, 31, 63)))
    expect("behind the camera", model.source_point([0, 0, 0, 0, 0, 0, 0, 0, 0], 0, 0) is None)
    inside = model.source_point([0, 0, 3837 << 4, 0, 0, 2157 << 4, 0, 0, 1 << 10], 0, 0)
    expect("footprint inside frame", inside is not None and (inside[0], inside[2]) == (1918, 1078), str(inside))
    expect("footprint past frame", model.source_point([0, 0, 3839 << 4, 0, 0, 0, 0, 0, 1 << 10], 0, 0) is None)


# FRAME SEQUENCE

def check_frames():
    config = model.Config(row_top=20, row_bottom=40, line_period=10, lines_per_frame=60, warp_row=45)
    beats = [model.Beat(100, 30, 10, 1), model.Beat(100, 22, 10, 1, tuser=True), model.Beat(100, 30, 10, 1),
             model.Beat(100, 41, 10, 1), model.Beat(100, 35, 10, 1)]
    times = [0, 100, 180, 250, 260]
    frames, dropped = model.run_frames(beats, times, [config], horizon=2000)
    expect("beats before edge_tuser dropped", dropped == [0], str(dropped))
    expect("close on a beat below the region", frames[0].votes == [1, 2] and frames[0].close_time == 250,
           f"{frames[0].votes} {frames[0].close_time}")
    expect("counter closes past the region", model.run_frames(beats[:3], times[:3], [config], horizon=2000)[0][0]
           .close_time == 100 + (41 - 22) * 10)
    expect("counter opens a frame without beats", len(frames) >= 3 and not frames[1].beats and
           frames[1].by_counter and frames[1].close_time is not None, str(len(frames)))

    late = [model.Beat(100, 22, 10, 1, tuser=True), model.Beat(100, 25, 10, 1, tuser=True)]
    frames, _ = model.run_frames(late, [0, 380 + 200], [config], horizon=2000)
    expect("edge_tuser after a counter start only re-aligns",
           frames[1].by_counter and frames[1].votes == [1] and frames[1].start_time == 380
           and len(frames[1].beats) == 1,
           f"{[(f.start_time, f.votes) for f in frames]}")

    # The wrap-opened frame closes at 380 + (40 + 1) * 10 = 790.
    frames, _ = model.run_frames(late, [0, 840], [config], horizon=2000)
    expect("edge_tuser after a wrap-opened frame has closed starts a frame",
           len(frames) >= 3 and frames[1].by_counter and not frames[1].beats and frames[1].close_time == 790
           and not frames[2].by_counter and frames[2].start_time == 840 and frames[2].votes == [1],
           f"{[(f.start_time, f.by_counter, f.close_time, f.votes) for f in frames]}")
    frames, _ = model.run_frames(late, [0, 790], [config], horizon=2000)
    expect("edge_tuser on the close cycle joins the wrap-opened frame",
           frames[1].by_counter and frames[1].votes == [1] and frames[1].close_time == 790 + 16 * 10,
           f"{[(f.start_time, f.by_counter, f.close_time, f.votes) for f in frames]}")


# ACCUMULATOR PIPELINE

def pipelined_counts(beats, times, config, fault=None):
    """Counts from a bank pipeline that reads 3 votes ahead of its write, with an optional fault."""
    memory = {}
    pending = {bank: deque() for bank in range(4)}
    for beat, time in zip(beats, times):
        for band, idx, rho_bin, code, weight in model.pixel_votes(beat, config):
            bank, word, half = model.word_location(band, idx, rho_bin, code)
            queue = pending[bank]
            while queue and queue[0][0] <= time - 4:
                _, old_word, _, old_data = queue.popleft()
                memory[(bank, old_word)] = old_data
            data = memory.get((bank, word), (0, 0))
            for cycle, other_word, other_half, other_data in reversed(queue):
                if fault == f"no bypass at {time - cycle}":
                    continue
                if other_word == word and (fault != "bin compare" or other_half == half):
                    data = other_data
                    break
            data = list(data)
            data[half] = min(model.COUNT_MAX, data[half] + weight)
            queue.append((time, word, half, tuple(data)))
    for bank, queue in pending.items():
        for _, word, _, data in queue:
            memory[(bank, word)] = data
    counts = {}
    for (bank, word), data in memory.items():
        band = word >> 7
        idx = ((word >> 5) & 3) << 2 | ((bank - config.base(band)) & 3)
        for half in range(2):
            if data[half]:
                counts[(band, idx, (word & 31) << 1 | half)] = data[half]
    return counts


def check_pipeline():
    import gen_cases

    case = gen_cases.same_bin()
    faults = ("no bypass at 1", "no bypass at 2", "no bypass at 3", "bin compare")
    caught = {fault: False for fault in faults}
    for frame in case.frames:
        beats = [case.stream.beats[i] for i in frame.votes]
        times = [case.stream.beats[i].time for i in frame.votes]
        exact = model.accumulate(beats, frame.config)
        expect("pipeline matches the sequential count", pipelined_counts(beats, times, frame.config) == exact,
               f"frame {frame.index}")
        peaks = [p.word() for p in model.scan_peaks(exact, frame.config)]
        for fault in faults:
            faulty = [p.word() for p in model.scan_peaks(pipelined_counts(beats, times, frame.config, fault),
                                                          frame.config)]
            caught[fault] |= faulty != peaks
    for fault, seen in caught.items():
        expect("same_bin case sees a pipeline fault", seen, fault)


# CASES

def check_cases():
    import gen_cases

    case = gen_cases.warp_border()
    config = case.configs[0]
    matrix = case.results[0].matrix
    kinds = set()
    for v in range(config.view_height):
        for u in range(config.view_width):
            h = matrix
            x = h[0] * u + h[1] * v + h[2]
            w = h[6] * u + h[7] * v + h[8]
            if w <= 0:
                kinds.add("w")
                continue
            _, shift = model.reciprocal(w)
            if not -(1 << 23) <= model.shift_exact(x, shift + 8) < 1 << 23:
                kinds.add("overflow")
            elif model.source_point(matrix, u, v) is None:
                kinds.add("frame")
            else:
                kinds.add("inside")
    expect("warp_border has every kind of border pixel", kinds == {"w", "overflow", "frame", "inside"}, str(kinds))

    case = gen_cases.axi_error()
    expect("axi_error fills tiles with BORDER", case.results[0].warp_error and not case.results[1].warp_error)

    case = gen_cases.sustained_warp()
    pitch = case.results[0].pose.pitch / 65536
    expect("sustained_warp pitch near 0.02 rad", 0.018 <= pitch <= 0.022, f"{pitch:.4f}")


def main():
    for check in (check_tables, check_registers, check_luma, check_votes, check_intersection, check_pose,
                  check_homography, check_warp, check_frames, check_pipeline, check_cases):
        try:
            check()
        except Exception as error:
            failures.append(f"{check.__name__} could not run: {error!r}")
    for failure in failures:
        print("FAIL", failure)
    print("model check", "FAILED" if failures else "passed", f"({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
