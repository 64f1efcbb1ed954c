#!/usr/bin/env python3
import math
import random
from pathlib import Path

import icp_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

METRE = 500
MAX_RANGE = 40.0
MIN_RANGE = 1.0
GROUND_Z = -1.8


def to_bau(radians):
    return math.floor(radians * 65536 / (2 * math.pi) + 0.5)


def to_radians(bau):
    return bau * 2 * math.pi / 65536


def quantize(metres):
    return math.floor(metres * METRE + 0.5)


def beam_table():
    return [to_bau(math.radians(-25 + 40 * beam / 127)) for beam in range(model.BEAMS)]


# scene

class Plane:
    def __init__(self, point, normal, bounds=None):
        self.point = point
        self.normal = normal
        self.bounds = bounds

    def hit(self, origin, direction):
        denominator = sum(n * d for n, d in zip(self.normal, direction))
        if abs(denominator) < 1e-9:
            return None
        distance = sum(n * (p - o) for n, p, o in zip(self.normal, self.point, origin)) / denominator
        if distance <= 0:
            return None
        if self.bounds is not None:
            point = [o + distance * d for o, d in zip(origin, direction)]
            if not self.bounds(point):
                return None
        return distance


class Sphere:
    def __init__(self, centre, radius):
        self.centre = centre
        self.radius = radius

    def hit(self, origin, direction):
        offset = [o - c for o, c in zip(origin, self.centre)]
        half_b = sum(f * d for f, d in zip(offset, direction))
        c = sum(f * f for f in offset) - self.radius ** 2
        discriminant = half_b * half_b - c
        if discriminant < 0:
            return None
        distance = -half_b - math.sqrt(discriminant)
        return distance if distance > 0 else None


def wall_segment(start, end, bottom, top):
    direction = (end[0] - start[0], end[1] - start[1])
    length = math.hypot(*direction)
    normal = (-direction[1] / length, direction[0] / length, 0.0)

    def inside(point):
        along = ((point[0] - start[0]) * direction[0] + (point[1] - start[1]) * direction[1]) / length
        return 0 <= along <= length and bottom <= point[2] <= top

    return Plane((start[0], start[1], 0.0), normal, inside)


SCENE = [
    Plane((0.0, 0.0, GROUND_Z), (0.0, 0.0, 1.0)),
    wall_segment((28.0, -12.0), (28.0, 16.0), GROUND_Z, 4.0),
    wall_segment((20.0, -3.0), (24.0, 3.5), GROUND_Z, 3.0),
    Sphere((9.0, 0.8, -0.6), 1.1),
    Sphere((14.0, 2.6, 0.4), 0.8),
    Sphere((6.0, -0.5, -1.2), 0.5),
]


# poses

def rotation_matrix(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    return [
        [cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr],
        [sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr],
        [-sp, cp * sr, cp * cr],
    ]


class Pose:
    def __init__(self, yaw=0.0, pitch=0.0, roll=0.0, translation=(0.0, 0.0, 0.0)):
        self.matrix = rotation_matrix(yaw, pitch, roll)
        self.translation = translation
        self.yaw = yaw

    def rotation_q14(self):
        return [math.floor(self.matrix[row][col] * 16384 + 0.5) for row in range(3) for col in range(3)]

    def translation_units(self):
        return [quantize(value) for value in self.translation]

    def yaw_columns(self):
        return math.floor(self.yaw * model.COLUMNS / (2 * math.pi) + 0.5)


IDENTITY = Pose()


def scan(columns, pose, rng, noise=0.005, dropout=0.02, tag_base=0):
    """Point words of the range image seen from pose, one column per
    entry of columns (azimuth column numbers), beam 0 to 127 each."""
    table = beam_table()
    words = []
    for column in columns:
        azimuth = 2 * math.pi * column / model.COLUMNS
        for beam in range(model.BEAMS):
            el = to_radians(table[beam])
            local = (math.cos(el) * math.cos(azimuth), math.cos(el) * math.sin(azimuth), math.sin(el))
            world = [sum(pose.matrix[row][col] * local[col] for col in range(3)) for row in range(3)]
            hits = [shape.hit(pose.translation, world) for shape in SCENE]
            hits = [distance for distance in hits if distance is not None]
            distance = min(hits) if hits else None
            tag = (tag_base + len(words)) & 0x7FFF
            if distance is None or not MIN_RANGE <= distance <= MAX_RANGE or rng.random() < dropout:
                words.append(no_return(rng, tag))
                continue
            distance += rng.gauss(0.0, noise)
            xyz = [quantize(distance * component) for component in local]
            words.append(model.pack_point(*xyz, True, tag))
    return words


def no_return(rng, tag):
    if rng.random() < 0.3:
        xyz = [rng.randint(-32768, 32767) for _ in range(3)]
    else:
        xyz = [0, 0, 0]
    return model.pack_point(*xyz, False, tag)


def reference_stream(frame_words, first_column):
    """Pixel words of a frame's own output, relabelled to start at
    first_column, as (last, word) beats."""
    pixels = model.normal_frame(frame_words)
    beats = []
    for index, word in enumerate(pixels):
        column = (first_column + index // model.BEAMS) % model.COLUMNS
        word = (word & ~(0x3FF << 87)) | column << 87
        beats.append((index == len(pixels) - 1, word))
    return beats


# case assembly

def setup_writes(table):
    return [(model.ADDR_BEAM + beam, model.to_unsigned(value, 32)) for beam, value in enumerate(table)]


def pass_writes(rotation, translation, gate, yaw_columns):
    writes = [(model.ADDR_ROTATION + index, model.to_unsigned(value, 32)) for index, value in enumerate(rotation)]
    writes += [(model.ADDR_TRANSLATION + index, model.to_unsigned(value, 32))
               for index, value in enumerate(translation)]
    writes.append((model.ADDR_GATE, gate))
    writes.append((model.ADDR_YAW_COLUMNS, model.to_unsigned(yaw_columns, 32)))
    return writes


def pose_writes(pose, gate, yaw_columns):
    return pass_writes(pose.rotation_q14(), pose.translation_units(), gate, yaw_columns)


def frame_beats(words, dest, last_on_end=True):
    return [(last_on_end and index == len(words) - 1, dest, word) for index, word in enumerate(words)]


def interleave(major, minor, every):
    """One beat of minor after every `every` beats of major."""
    beats = []
    minor = list(minor)
    for index, beat in enumerate(major):
        beats.append(beat)
        if (index + 1) % every == 0 and minor:
            beats.append(minor.pop(0))
    return beats + minor


class Case:
    def __init__(self, name, table):
        self.name = name
        self.setup = setup_writes(table)
        self.segments = []

    def add(self, regs, points, refs, has_pass):
        self.segments.append({"regs": regs, "points": points, "refs": refs, "has_pass": has_pass})


def simulate(case):
    block = model.Block()
    for addr, data in case.setup:
        block.write(addr, data)
    sums = []
    for segment in case.segments:
        for addr, data in segment["regs"]:
            block.write(addr, data)
        if segment["has_pass"]:
            block.write(model.ADDR_COMMAND, 1)
        for last, dest, word in segment["points"]:
            block.push_point(word, dest, last)
        for last, word in segment["refs"]:
            block.push_ref(word, last)
        block.run()
        if segment["has_pass"]:
            if block.status() & 3 != model.STATUS_PASS_DONE:
                raise RuntimeError(f"{case.name}: pass did not end")
            sums.append(list(block.sums))
        elif block.point_queue or block.ref_queue:
            raise RuntimeError(f"{case.name}: beats left without a pass")
    if block.normal_queue or block.frame:
        raise RuntimeError(f"{case.name}: tdest 0 beats do not form whole frames")
    return block, sums


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(case):
    """File name to content, and the pass results for the summary line."""
    block, sums = simulate(case)
    segments = case.segments
    meta = [len(case.setup), len(segments), len(block.output)]
    for segment in segments:
        meta += [len(segment["regs"]), len(segment["points"]), len(segment["refs"]), int(segment["has_pass"])]
    files = {
        "meta.hex": hex_lines(meta, 8),
        "setup.hex": hex_lines([addr << 32 | data for addr, data in case.setup], 11),
        "regs.hex": hex_lines([addr << 32 | data for segment in segments for addr, data in segment["regs"]], 11),
        "points.hex": hex_lines([int(last) << 65 | dest << 64 | word
                                 for segment in segments for last, dest, word in segment["points"]], 17),
        "ref.hex": hex_lines([int(last) << 128 | word for segment in segments for last, word in segment["refs"]], 33),
        "sums.hex": hex_lines([model.to_unsigned(value, model.ACCUMULATOR_BITS)
                               for pass_sums in sums for value in pass_sums], 13),
        "nrm.hex": hex_lines([int(last) << 128 | word for word, last in block.output], 33),
    }
    return files, sums


def render(case):
    files, sums = case_files(case)
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (folder / name).write_text(text)
    counts = {name: text.count("\n") for name, text in files.items()}
    matches = [pass_sums[-1] for pass_sums in sums]
    return (f"{case.name:12s} points {counts['points.hex']:5d}  ref {counts['ref.hex']:5d}  "
            f"nrm {counts['nrm.hex']:5d}  matches {matches}")


# cases

WIDE_GATE = 250000
GATE = 40000


def case_normals(table):
    rng = random.Random(101)
    words = scan(range(6), IDENTITY, rng, noise=0.005, dropout=0.03)
    noisy = scan(range(6), IDENTITY, rng, noise=0.03, dropout=0.03)
    words[4 * 128:] = noisy[4 * 128:]

    # a block of dropouts so that some windows have fewer than five pixels
    for column in (2, 3):
        for beam in range(60, 63):
            word = words[column * 128 + beam]
            words[column * 128 + beam] = word & ~(1 << 48)

    case = Case("normals", table)
    case.add([], frame_beats(words, 0), [], False)
    return case


def case_self_match(table):
    rng = random.Random(102)
    words = scan(range(12), IDENTITY, rng)
    case = Case("self_match", table)
    case.add(pose_writes(IDENTITY, WIDE_GATE, 0), frame_beats(words, 1), reference_stream(words, 0), True)
    return case


def case_yaw_wrap(table):
    rng = random.Random(103)
    columns = [(1016 + index) % model.COLUMNS for index in range(16)]
    reference = scan(columns, IDENTITY, rng)
    sensor = Pose(yaw=math.radians(-0.5), translation=(-0.2, -0.03, -0.01))
    current = scan(columns, sensor, rng)
    estimate = estimate_of(sensor)
    yaw_columns = model.to_signed(1016 + estimate.yaw_columns(), 10)
    case = Case("yaw_wrap", table)
    case.add(pose_writes(estimate, GATE, yaw_columns), frame_beats(current, 1),
             reference_stream(reference, 1016), True)
    return case


def moved_sensor():
    return Pose(yaw=math.radians(-0.4), pitch=math.radians(0.15), roll=math.radians(-0.1),
                translation=(-0.25, 0.03, -0.01))


def estimate_of(sensor, error=0.0005):
    """The pose that maps the moved sensor's points into the reference
    frame, with a small translation error left in it."""
    estimate = Pose()
    estimate.matrix = sensor.matrix
    estimate.translation = tuple(value + error for value in sensor.translation)
    estimate.yaw = sensor.yaw
    return estimate


def case_two_passes(table):
    rng = random.Random(104)
    reference = scan(range(12), IDENTITY, rng)
    sensor = moved_sensor()
    current = scan(range(8), sensor, rng, tag_base=4096)
    normals = current[:256]
    estimate = estimate_of(sensor)
    refs = reference_stream(reference, 0)

    case = Case("two_passes", table)
    first = interleave(frame_beats(current, 1), [(False, 0, word) for word in normals[:128]], 8)
    case.add(pose_writes(IDENTITY, GATE, 0), first, refs, True)
    second = interleave(frame_beats(current, 1), frame_beats(normals[128:], 0), 8)
    case.add(pose_writes(estimate, GATE, estimate.yaw_columns()), second, refs, True)
    return case


def case_gaps(table):
    rng = random.Random(105)
    reference = scan(range(12), IDENTITY, rng)
    sensor = Pose(yaw=math.radians(0.3), translation=(0.15, -0.02, 0.0))
    current = scan(range(8), sensor, rng, tag_base=8192)
    estimate = estimate_of(sensor)
    beats = interleave(frame_beats(current, 1), frame_beats(current[:256], 0), 4)
    case = Case("gaps", table)
    case.add(pose_writes(estimate, GATE, estimate.yaw_columns()), beats, reference_stream(reference, 0), True)
    return case


def case_workload(table):
    rng = random.Random(106)
    reference = scan(range(32), IDENTITY, rng)
    sensor = Pose(yaw=math.radians(-0.35), translation=(-0.2, 0.02, 0.0))
    current = scan(range(2, 22), sensor, rng, tag_base=12288)
    estimate = estimate_of(sensor)
    yaw_columns = 2 + estimate.yaw_columns()

    case = Case("workload", table)
    frame = current[:640]
    case.add([], frame_beats(frame[:512], 0, last_on_end=False), [], False)
    beats = interleave(frame_beats(current, 1), frame_beats(frame[512:], 0), 20)
    case.add(pose_writes(estimate, GATE, yaw_columns), beats, reference_stream(reference, 0), True)
    return case


def background(rng, columns):
    pixels = {}
    for column in columns:
        for beam in range(model.BEAMS):
            xyz = [rng.randint(-32768, 32767) for _ in range(3)]
            normal = [rng.randint(-512, 511) for _ in range(3)] if rng.random() < 0.7 else None
            pixels[(beam, column)] = model.pack_pixel(xyz, normal, rng.random() < 0.8, beam, column,
                                                      rng.randint(0, 0x7FFF))
    return pixels


def pixel_beats(pixels, columns):
    return [(column == columns[-1] and beam == model.BEAMS - 1, pixels[(beam, column)])
            for column in columns for beam in range(model.BEAMS)]


def case_saturation(table):
    rng = random.Random(107)
    rotation = [16384, 0, 0, 0, 16384, 0, 0, 0, 16384]
    case = Case("saturation", table)

    # far points with a full-scale covariance
    far = []
    for index in range(3 * model.BEAMS):
        if rng.random() < 0.5:
            xyz = [rng.choice((-32768, 32767)) for _ in range(3)]
        else:
            xyz = [rng.randint(-32768, 32767) for _ in range(3)]
        far.append(model.pack_point(*xyz, rng.random() < 0.95, index))
    far_beats = frame_beats(far, 0)

    # saturated q and d, every point a miss
    translation = (110000, -110000, 110000)
    columns = [(892 + index) % model.COLUMNS for index in range(8)]
    points = []
    for k in range(128):
        xyz = [rng.randint(-32768, 32767) for _ in range(3)]
        points.append((k == 127, 1, model.pack_point(*xyz, rng.random() < 0.9, k)))
    refs = pixel_beats(background(rng, columns), columns)
    case.add(pass_writes(rotation, translation, 0xFFFFFFFF, 896), interleave(points, far_beats[:192], 1), refs, True)

    # large residuals that saturate e and every term of q x n
    translation = (80000, 80000, 0)
    yaw_columns = 128
    columns = [(yaw_columns - 4 + index) % model.COLUMNS for index in range(12)]
    pixels = background(rng, columns)
    usable = [beam for beam in range(model.BEAMS) if -18.0 <= math.degrees(to_radians(table[beam])) <= 15.0]
    points = []
    for k in range(256):
        centre = yaw_columns + (k >> 7)
        kind = rng.random()
        last = k == 255
        if kind < 0.1:
            points.append((last, 1, no_return(rng, k)))
            continue
        column = centre + rng.randint(-2, 2)
        beam = rng.choice(usable)
        qx = rng.uniform(60000, 70000)
        azimuth = 2 * math.pi * column / model.COLUMNS
        qy = qx * math.tan(azimuth)
        qz = math.hypot(qx, qy) * math.tan(to_radians(table[beam]))
        xyz = [math.floor(value + 0.5) - offset for value, offset in zip((qx, qy, qz), translation)]
        points.append((last, 1, model.pack_point(*xyz, True, k)))
        q, column, beam = model.project(xyz, rotation, translation, table)
        if (beam, column) not in pixels:
            continue
        if kind < 0.85:
            r = [32767 - rng.randint(0, 3000), 32767 - rng.randint(0, 3000), q[2] - rng.randint(-9000, 9000)]
            normal = [rng.choice((-512, -511, 511)), rng.choice((-511, -300, 300, 511)), rng.choice((-511, 511))]
        else:
            r = [q[0] - rng.randint(-40, 40), q[1] - rng.randint(-40, 40), q[2] - rng.randint(-40, 40)]
            normal = [rng.randint(-300, 300) for _ in range(3)]
        r = [model.saturate(value, 32767) for value in r]
        pixels[(beam, column)] = model.pack_pixel(r, normal, True, beam, column, k)
    beats = interleave(points, far_beats[192:], 1)
    case.add(pass_writes(rotation, translation, 0xFFFFFFFF, yaw_columns), beats, pixel_beats(pixels, columns), True)
    return case



# register reads and frames

def case_live_sums(table):
    """Passes in which every point adds the same terms, so that every value
    a sum holds is a multiple of its last value over the match count."""
    rng = random.Random(108)
    rotation = [16384, 0, 0, 0, 16384, 0, 0, 0, 16384]
    translation = (0, 0, 0)
    column = 128
    case = Case("live_sums", table)

    # 7 band centres of 128 points each lie within 3 columns of the point
    yaw_columns = column - 3
    columns = [yaw_columns - 4 + index for index in range(14)]
    azimuth = 2 * math.pi * column / model.COLUMNS
    shapes = [((7000, -9000, 5000), [300, -411, 250]),
              ((-20000, 15000, -3000), [-511, 200, 77]),
              ((900, 400, -700), [40, 500, -180]),
              ((12000, 20000, 16000), [511, 511, -511])]
    for beam, (offset, normal) in zip((70, 20, 100, 45), shapes):
        pixels = background(rng, columns)
        qx = 12000
        qy = qx * math.tan(azimuth)
        qz = math.hypot(qx, qy) * math.tan(to_radians(table[beam]))
        xyz = [math.floor(value + 0.5) for value in (qx, qy, qz)]
        q, point_column, point_beam = model.project(xyz, rotation, translation, table)
        r = [model.saturate(value + delta, 32767) for value, delta in zip(q, offset)]
        pixels[(point_beam, point_column)] = model.pack_pixel(r, normal, True, point_beam, point_column, beam)
        points = [(k == 895, 1, model.pack_point(*xyz, True, k)) for k in range(896)]
        case.add(pass_writes(rotation, translation, 0xFFFFFFFF, yaw_columns), points,
                 pixel_beats(pixels, columns), True)
    return case


def case_abandon(table):
    """Frames A (3 columns), B (2), C (1) and B again. The bench abandons A
    part way and clears NORMAL_ENABLE between C and the second B."""
    rng = random.Random(109)
    words = scan(range(8), IDENTITY, rng, tag_base=16384)
    case = Case("abandon", table)
    case.add([], frame_beats(words[:384], 0), [], False)
    case.add([], frame_beats(words[384:640], 0), [], False)
    case.add([], frame_beats(words[640:768], 0), [], False)
    case.add([], frame_beats(words[384:640], 0), [], False)
    return case


# edge cases

CORNERS = (0, 2, 6, 8)
QR_TRIGGERS = frozenset(value * pow(model.KI, -1, 1 << 16) % (1 << 16) for value in range((1 << 15) - 16, 1 << 15))


def x_window(centre, offsets):
    """Window points in beam-major order with the centre and the four
    corners valid, so that no neighbouring window gives a normal."""
    points = [(0, 0, 0)] * 9
    valid = [False] * 9
    points[4] = tuple(centre)
    valid[4] = True
    for index, offset in zip(CORNERS, offsets):
        points[index] = tuple(value + delta for value, delta in zip(centre, offset))
        valid[index] = True
    return points, valid


def normal_of(points, valid, shift=None, qr_offset=0):
    c6, _ = model.window_covariance(points, valid)
    if shift is None:
        shift = model.normalize_shift(c6)
    a6 = tuple(model.round_shift(term, shift) for term in c6)
    return model.orient(engine_with_qr_offset(a6, qr_offset), points[4])


def engine_with_qr_offset(a6, offset, rotations=9):
    """model.engine with offset added to w KI before a_qr is rounded. Given
    fewer than nine rotations, runs only those, on the matrix alone, and
    tells whether w KI of one of them lies within 16 below a rounding point."""
    a = model._full_matrix(a6)
    v = [[model.V_ONE if row == col else 0 for col in range(3)] for row in range(3)]
    for index, (p, q) in enumerate(model.PAIRS * model.SWEEPS):
        if index == rotations:
            return False
        r = 3 - p - q
        x = a[p][p] - a[q][q]
        y = 2 * a[p][q]
        total = a[p][p] + a[q][q]
        neg = x < 0
        if neg:
            x, y = -x, -y
        u, w = a[p][r], a[q][r]
        vp = [v[k][p] for k in range(3)]
        vq = [v[k][q] for k in range(3)]
        for i in range(model.MICRO_STEPS):
            d = -1 if y >= 0 else 1
            x, y = x - (x >> (2 * i)) - 2 * d * (y >> i), y - (y >> (2 * i)) + 2 * d * (x >> i)
            u, w = u - d * (w >> i), w + d * (u >> i)
            if rotations == 9:
                for k in range(3):
                    vp[k], vq[k] = vp[k] - d * (vq[k] >> i), vq[k] + d * (vp[k] >> i)
        if rotations < 9 and w % (1 << 16) in QR_TRIGGERS:
            return True
        difference = model.round_shift(x * model.KI2, 16)
        if neg:
            difference = -difference
        a[p][p] = model.round_shift(total + difference, 1)
        a[q][q] = total - a[p][p]
        a[p][q] = a[q][p] = 0
        a[p][r] = a[r][p] = model.round_shift(u * model.KI, 16)
        a[q][r] = a[r][q] = model.round_shift(w * model.KI + offset, 16)
        for k in range(3):
            v[k][p] = model.round_shift(vp[k] * model.KI, 16)
            v[k][q] = model.round_shift(vq[k] * model.KI, 16)
    k = model.select_column((a[0][0], a[1][1], a[2][2]))
    return (v[0][k], v[1][k], v[2][k])


def qr_window(rng):
    """A window along a line whose normal changes when w KI, in one of the
    first two rotations, is rounded 16 higher, which adds one to a_qr."""
    while True:
        centre = [rng.randint(-12000, 12000) for _ in range(3)]
        axis = [rng.gauss(0.0, 1.0) for _ in range(3)]
        spread = rng.choice((300, 1000, 3000))
        offsets = []
        for _ in CORNERS:
            along = rng.uniform(-spread, spread)
            offsets.append([math.floor(along * value + 0.5) + rng.randint(-1, 1) for value in axis])
        # nudge one coordinate of the first corner
        for delta in range(-32, 33):
            offsets[0][delta % 3] += delta
            points, valid = x_window(centre, offsets)
            c6, _ = model.window_covariance(points, valid)
            if engine_with_qr_offset(model.normalize(c6), 16, rotations=2):
                assert normal_of(points, valid) == model.window_normal(points, valid)
                if normal_of(points, valid, qr_offset=16) != normal_of(points, valid):
                    return points, valid
            offsets[0][delta % 3] -= delta


def trace_window(rng, bits):
    """A window along x whose trace lies in [2^bits, 2^bits + 16) with bit
    4 of c00 set, and whose normal changes with one shift less."""
    target = 1 << bits
    spread = math.floor(2 ** ((bits - 3) / 2))
    while True:
        centre = [rng.randint(-12000, 12000) for _ in range(3)]
        offsets = [[rng.randint(-spread, spread), rng.randint(-3, 3), rng.randint(-3, 3)] for _ in range(3)]
        offsets.append([0, 0, 0])
        c6, _ = model.window_covariance(*x_window(centre, offsets))

        # the last corner's x brings the trace to just below the target
        sums = [sum(offset[axis] for offset in offsets) for axis in range(3)]
        need = target - 1000 - sum(c6[:3])
        if need < 0:
            continue
        root = math.floor((2 * sums[0] + math.sqrt(4 * sums[0] ** 2 + 16 * need)) / 8)
        for x in range(root - 2, root + 3):
            offsets[3] = [x, 0, 0]
            c6, _ = model.window_covariance(*x_window(centre, offsets))
            base = sum(c6[:3])
            if not (c6[0] >> 4) & 1 or not 0 < target - base < 2304:
                continue

            # then its y and z, which leave c00 alone, bring it into range
            for y in range(-24, 25):
                for z in range(-24, 25):
                    trace = base + 4 * (y * y + z * z) - 2 * (sums[1] * y + sums[2] * z)
                    if not target <= trace < target + 16:
                        continue
                    offsets[3] = [x, y, z]
                    points, valid = x_window(centre, offsets)
                    if normal_of(points, valid) != normal_of(points, valid, shift=bits - 22):
                        return points, valid
            offsets[3] = [x, 0, 0]


def edge_frame(rng, windows):
    """A 3-column frame with the windows centred on column 1, every fourth
    beam, and no other valid pixel."""
    frame = {}
    for index, (points, valid) in enumerate(windows):
        centre_beam = 1 + 4 * index
        for position in range(9):
            if valid[position]:
                beam = centre_beam + position // 3 - 1
                column = position % 3
                frame[(beam, column)] = points[position]
    words = []
    for column in range(3):
        for beam in range(model.BEAMS):
            tag = column * model.BEAMS + beam
            if (beam, column) in frame:
                words.append(model.pack_point(*frame[(beam, column)], True, tag))
            else:
                words.append(no_return(rng, tag))
    return words


def sums_of_three_squares(rng, total, count):
    """count distinct (x, y, z) with x^2 + y^2 + z^2 = total."""
    found = set()
    while len(found) < count:
        x = rng.randint(0, math.isqrt(total))
        rest = total - x * x
        for z in range(math.isqrt(rest // 2), math.isqrt(rest) + 1):
            y = math.isqrt(rest - z * z)
            if y * y == rest - z * z:
                found.add((x, y, z))
    return sorted(found)


def gate_pass(rng, table, gate, yaw_columns):
    """128 points that each find a pixel at a squared distance of exactly
    gate, with the components in any order and sign."""
    columns = [(yaw_columns - 1 + index) % model.COLUMNS for index in range(3)]
    pixels = background(rng, columns)
    distances = sums_of_three_squares(rng, gate, 48)
    rotation = [16384, 0, 0, 0, 16384, 0, 0, 0, 16384]
    translation = [0, 0, 0]
    used = set()
    points = []
    while len(points) < 128:
        azimuth = 2 * math.pi * (yaw_columns + rng.uniform(-1.4, 1.4)) / model.COLUMNS
        elevation = to_radians(table[rng.randint(4, 123)])
        distance = rng.uniform(3.0, 30.0) * METRE
        xyz = [math.floor(distance * value + 0.5) for value in
               (math.cos(elevation) * math.cos(azimuth), math.cos(elevation) * math.sin(azimuth), math.sin(elevation))]
        q, column, beam = model.project(xyz, rotation, translation, table)
        offset = list(rng.choice(distances))
        rng.shuffle(offset)
        offset = [value if rng.random() < 0.5 else -value for value in offset]
        r = [q[axis] - offset[axis] for axis in range(3)]
        if (beam, column) in used or (beam, column) not in pixels or max(abs(value) for value in r) > 32767:
            continue
        used.add((beam, column))
        normal = [rng.randint(-511, 511) for _ in range(3)]
        pixels[(beam, column)] = model.pack_pixel(r, normal, True, beam, column, len(points))
        points.append((len(points) == 127, 1, model.pack_point(*xyz, True, len(points))))
    return pass_writes(rotation, translation, gate, yaw_columns), points, pixel_beats(pixels, columns)


def case_edges(table):
    rng = random.Random(108)

    # every third window goes to engine 2 of three
    windows = []
    for index in range(18):
        if index % 3 == 2:
            windows.append(qr_window(rng))
        else:
            windows.append(trace_window(rng, (22, 23, 25, 28)[index % 4]))
    words = edge_frame(rng, windows)
    case = Case("edges", table)
    case.add([], frame_beats(words, 0), [], False)

    for gate, yaw_columns in ((39989, 300), (1040405, 301), (268435459, 812)):
        case.add(*gate_pass(rng, table, gate, yaw_columns), True)
    return case


CASES = (case_normals, case_self_match, case_yaw_wrap, case_two_passes,
         case_saturation, case_gaps, case_workload, case_edges, case_live_sums, case_abandon)


def main():
    table = beam_table()
    for build in CASES:
        print(render(build(table)))


if __name__ == "__main__":
    main()
