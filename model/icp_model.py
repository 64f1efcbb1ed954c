from collections import deque

BEAMS = 128
COLUMNS = 1024
N_MIN = 5
Q18_MAX = (1 << 17) - 1
NORMAL_MAX = 511

KI = 39797
KI2 = 24167
KZ = 26981
V_ONE = 1 << 21
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
PAIRS = ((0, 1), (0, 2), (1, 2))
SWEEPS = 3
MICRO_STEPS = 16

A_BITS = 26
PAIR_BITS = 27
V_BITS = 24
COVARIANCE_BITS = 43
AZIMUTH_BITS = 20
ELEVATION_BITS = 21
ACCUMULATOR_BITS = 52

ID_VALUE = 0x49435001
ADDR_ID = 0x000
ADDR_ENGINES = 0x001
ADDR_CONTROL = 0x002
ADDR_COMMAND = 0x003
ADDR_STATUS = 0x004
ADDR_ROTATION = 0x008
ADDR_TRANSLATION = 0x011
ADDR_GATE = 0x014
ADDR_YAW_COLUMNS = 0x015
ADDR_SUM = 0x040
ADDR_BEAM = 0x200

STATUS_PASS_ACTIVE = 1
STATUS_PASS_DONE = 2
STATUS_ERROR = 4

SUM_COUNT = 29


# integer helpers

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    return max(-limit, min(limit, value))


def sat18(value):
    return saturate(value, Q18_MAX)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


def column_difference(a, b):
    """Signed 10-bit difference a - b, with 512 taken as -512."""
    return ((a - b + 512) % COLUMNS) - 512


# word formats

def pack_point(x, y, z, valid, tag=0):
    return (to_unsigned(x, 16) | to_unsigned(y, 16) << 16 | to_unsigned(z, 16) << 32
            | (1 if valid else 0) << 48 | to_unsigned(tag, 15) << 49)


def unpack_point(word):
    xyz = tuple(to_signed(word >> (16 * axis), 16) for axis in range(3))
    return xyz, (word >> 48) & 1, (word >> 49) & 0x7FFF


def pack_pixel(xyz, normal, point_valid, beam, column, tag):
    """normal is None when the pixel has no valid normal."""
    word = 0
    for axis in range(3):
        word |= to_unsigned(xyz[axis], 16) << (16 * axis)
    if normal is not None:
        for axis in range(3):
            word |= to_unsigned(normal[axis], 10) << (48 + 10 * axis)
        word |= 1 << 79
    word |= (1 if point_valid else 0) << 78
    word |= (beam & 0x7F) << 80
    word |= (column % COLUMNS) << 87
    word |= to_unsigned(tag, 15) << 97
    return word


def unpack_pixel(word):
    xyz = tuple(to_signed(word >> (16 * axis), 16) for axis in range(3))
    normal = tuple(to_signed(word >> (48 + 10 * axis), 10) for axis in range(3))
    return {
        "xyz": xyz,
        "normal": normal,
        "point_valid": (word >> 78) & 1,
        "normal_valid": (word >> 79) & 1,
        "beam": (word >> 80) & 0x7F,
        "column": (word >> 87) & 0x3FF,
        "tag": (word >> 97) & 0x7FFF,
    }


# covariance and normalization

def window_covariance(points, valid):
    """points and valid are in beam-major order: index 3 * (beam offset + 1)
    + (column offset + 1), so the centre is index 4. Returns the terms
    (c00, c11, c22, c01, c02, c12) of C = n S2 - S1 S1^T and n."""
    centre = points[4]
    offsets = [tuple(point[axis] - centre[axis] for axis in range(3))
               for point, flag in zip(points, valid) if flag]
    n = len(offsets)
    s1 = [sum(d[axis] for d in offsets) for axis in range(3)]

    def term(i, j):
        s2 = sum(d[i] * d[j] for d in offsets)
        return check_width(n * s2 - s1[i] * s1[j], COVARIANCE_BITS, f"c{i}{j}")

    c6 = (term(0, 0), term(1, 1), term(2, 2), term(0, 1), term(0, 2), term(1, 2))
    return c6, n


def normalize_shift(c6):
    trace = c6[0] + c6[1] + c6[2]
    shift = 0
    while trace >= 1 << (22 + shift):
        shift += 1
    return shift


def normalize(c6):
    shift = normalize_shift(c6)
    return tuple(round_shift(term, shift) for term in c6)


# normal engine

def _full_matrix(a6):
    a00, a11, a22, a01, a02, a12 = a6
    return [[a00, a01, a02], [a01, a11, a12], [a02, a12, a22]]


def _rotate(a, v, p, q, peaks):
    r = 3 - p - q
    x = a[p][p] - a[q][q]
    y = 2 * a[p][q]
    total = a[p][p] + a[q][q]
    neg = x < 0
    if neg:
        x, y = -x, -y
    check_width(x, PAIR_BITS, "X")
    check_width(y, PAIR_BITS, "Y")
    peaks["pair"] = max(peaks["pair"], abs(x), abs(y))
    u, w = a[p][r], a[q][r]
    vp = [v[k][p] for k in range(3)]
    vq = [v[k][q] for k in range(3)]

    for i in range(MICRO_STEPS):
        d = -1 if y >= 0 else 1
        x, y = (x - (x >> (2 * i)) - 2 * d * (y >> i),
                y - (y >> (2 * i)) + 2 * d * (x >> i))
        check_width(x, PAIR_BITS, "X")
        check_width(y, PAIR_BITS, "Y")
        peaks["pair"] = max(peaks["pair"], abs(x), abs(y))
        u, w = u - d * (w >> i), w + d * (u >> i)
        check_width(u, A_BITS, "a_pr")
        check_width(w, A_BITS, "a_qr")
        for k in range(3):
            vp[k], vq[k] = vp[k] - d * (vq[k] >> i), vq[k] + d * (vp[k] >> i)
            check_width(vp[k], V_BITS, "v")
            check_width(vq[k], V_BITS, "v")

    # scaling cycle
    difference = round_shift(x * KI2, 16)
    if neg:
        difference = -difference
    app = round_shift(total + difference, 1)
    a[p][p] = check_width(app, A_BITS, "a_pp")
    a[q][q] = check_width(total - app, A_BITS, "a_qq")
    a[p][q] = a[q][p] = 0
    a[p][r] = a[r][p] = round_shift(u * KI, 16)
    a[q][r] = a[r][q] = round_shift(w * KI, 16)
    for k in range(3):
        v[k][p] = round_shift(vp[k] * KI, 16)
        v[k][q] = round_shift(vq[k] * KI, 16)


def engine_full(a6, peaks=None):
    """Returns the final (a00, a11, a22, a01, a02, a12) and V as rows of
    Q2.21 terms, column k being the eigenvector of a_kk. peaks, when given,
    receives the largest magnitude of the vectoring pair."""
    if peaks is None:
        peaks = {}
    peaks["pair"] = 0
    for term in a6:
        check_width(term, A_BITS, "a")
    a = _full_matrix(a6)
    v = [[V_ONE if row == col else 0 for col in range(3)] for row in range(3)]
    for _ in range(SWEEPS):
        for p, q in PAIRS:
            _rotate(a, v, p, q, peaks)
    final = (a[0][0], a[1][1], a[2][2], a[0][1], a[0][2], a[1][2])
    return final, v


def select_column(diagonal):
    best = 0
    for k in (1, 2):
        if diagonal[k] < diagonal[best]:
            best = k
    return best


def engine(a6):
    final, v = engine_full(a6)
    k = select_column(final[:3])
    return (v[0][k], v[1][k], v[2][k])


def orient(v3, centre):
    normal = [saturate(round_shift(term, 13), NORMAL_MAX) for term in v3]
    if sum(normal[axis] * centre[axis] for axis in range(3)) > 0:
        normal = [-term for term in normal]
    return tuple(normal)


def window_normal(points, valid):
    """Q1.8 normal of one window, or None when the window gives none."""
    if not valid[4]:
        return None
    c6, n = window_covariance(points, valid)
    if n < N_MIN:
        return None
    return orient(engine(normalize(c6)), points[4])


# normal path over a frame

def _pixel_word(frame, index, last_column):
    """frame holds unpacked points in stream order."""
    column, beam = divmod(index, BEAMS)
    points = []
    valid = []
    for beam_offset in (-1, 0, 1):
        for column_offset in (-1, 0, 1):
            b = beam + beam_offset
            c = column + column_offset
            if 0 <= b < BEAMS and 0 <= c <= last_column:
                xyz, flag, _ = frame[c * BEAMS + b]
                points.append(xyz)
                valid.append(bool(flag))
            else:
                points.append((0, 0, 0))
                valid.append(False)
    xyz, flag, tag = frame[index]
    normal = window_normal(points, valid)
    return pack_pixel(xyz, normal, flag, beam, column, tag)


def normal_frame(beats):
    """Output pixel words of one whole frame of point words (column order,
    a multiple of 128 beats)."""
    if len(beats) % BEAMS:
        raise ValueError("a frame holds whole columns")
    frame = [unpack_point(word) for word in beats]
    last_column = len(beats) // BEAMS - 1
    return [_pixel_word(frame, index, last_column) for index in range(len(beats))]


# projection

def transform(p, rotation, translation):
    """rotation is row-major, nine Q1.14 terms."""
    return tuple(
        sat18(round_shift(sum(rotation[3 * row + col] * p[col] for col in range(3)), 14)
              + translation[row])
        for row in range(3))


def cordic_vector(x, y, angle, bits=AZIMUTH_BITS):
    for i in range(MICRO_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ATAN[i]
        check_width(x, bits, "cordic x")
        check_width(y, bits, "cordic y")
    return x, angle % 65536


def azimuth(q):
    """Returns K r_xy and the azimuth in BAU, 0 to 65535."""
    x, y = q[0], q[1]
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    check_width(x, AZIMUTH_BITS, "cordic x")
    check_width(y, AZIMUTH_BITS, "cordic y")
    return cordic_vector(x, y, angle, AZIMUTH_BITS)


def elevation(radial, z):
    """Signed elevation in BAU from K r_xy and q_z."""
    _, angle = cordic_vector(radial, round_shift(z * KZ, 14), 0, ELEVATION_BITS)
    return to_signed(angle, 16)


def column_of(angle):
    return ((angle + 32) >> 6) % COLUMNS


def beam_search(table, el):
    j = 0
    for k in range(6, -1, -1):
        if table[j + (1 << k)] <= el:
            j += 1 << k
    if j < BEAMS - 1 and table[j + 1] - el < el - table[j]:
        j += 1
    return j


def project(p, rotation, translation, table):
    q = transform(p, rotation, translation)
    radial, angle = azimuth(q)
    el = elevation(radial, q[2])
    return q, column_of(angle), beam_search(table, el)


# association and normal equations

def distance_squared(q, r):
    d = [sat18(q[axis] - r[axis]) for axis in range(3)]
    return sum(term * term for term in d)


def residual_terms(q, r, n):
    d = tuple(sat18(q[axis] - r[axis]) for axis in range(3))
    e = sat18(round_shift(sum(n[axis] * d[axis] for axis in range(3)), 4))
    cross = (q[1] * n[2] - q[2] * n[1],
             q[2] * n[0] - q[0] * n[2],
             q[0] * n[1] - q[1] * n[0])
    m = tuple(sat18(round_shift(term, 8)) for term in cross)
    return d, e, tuple(n) + m


def sum_terms(jacobian, e):
    """The 29 accumulated terms in register order."""
    terms = [jacobian[i] * jacobian[j] for i in range(6) for j in range(i, 6)]
    terms += [jacobian[i] * e for i in range(6)]
    terms += [e * e, 1]
    return terms


def accumulate(sums, terms):
    for index, term in enumerate(terms):
        sums[index] = to_signed(sums[index] + term, ACCUMULATOR_BITS)


def band_centre(k, yaw_columns):
    return ((k >> 7) + yaw_columns) % COLUMNS


# whole block at stream level

class Block:
    """Takes register writes and stream beats in any order that the streams
    allow, and gives the output beats, STATUS and sums. run() advances every
    unit as far as the queued beats allow, in a fixed order or in a random
    one when given a random.Random, with the same results."""

    def __init__(self, engines=4):
        self.engines = engines
        self.reset()

    def reset(self):
        self.control = 1
        self.shadow_rotation = [0] * 9
        self.shadow_translation = [0] * 3
        self.shadow_gate = 0
        self.shadow_yaw = 0
        self.rotation = [0] * 9
        self.translation = [0] * 3
        self.gate = 0
        self.yaw = 0
        self.beam_table = [0] * BEAMS
        self.pass_active = False
        self.pass_done = False
        self.error = False
        self.sums = [0] * SUM_COUNT

        self.normal_queue = deque()
        self.point_queue = deque()
        self.ref_queue = deque()
        self.output = []
        self.frame = []
        self.emitted = 0
        self.dropping = False
        self.port_beats = 0

        self._clear_pass()
        self.band_pixels = {}

    def _clear_pass(self):
        self.points_taken = 0
        self.points_last_taken = False
        self.waiting = deque()
        self.points_read = 0
        self.points_done = False
        self.ref_done = False
        self.slot_column = [None] * 8
        self.slot_count = [0] * 8
        self.c_hi = None
        self.centres = []
        self.matches = []

    # register port

    def write(self, addr, data):
        data = to_unsigned(data, 32)
        if addr == ADDR_CONTROL:
            enable = data & 1
            if self.control and not enable:
                self._abandon_frames()
            if enable:
                self.dropping = False
            self.control = enable
        elif addr == ADDR_COMMAND:
            if data & 1:
                self._start()
        elif addr == ADDR_STATUS:
            if data & STATUS_ERROR:
                self.error = False
        elif ADDR_ROTATION <= addr < ADDR_ROTATION + 9:
            self.shadow_rotation[addr - ADDR_ROTATION] = to_signed(data, 16)
        elif ADDR_TRANSLATION <= addr < ADDR_TRANSLATION + 3:
            self.shadow_translation[addr - ADDR_TRANSLATION] = to_signed(data, 18)
        elif addr == ADDR_GATE:
            self.shadow_gate = data
        elif addr == ADDR_YAW_COLUMNS:
            self.shadow_yaw = to_signed(data, 10)
        elif ADDR_BEAM <= addr < ADDR_BEAM + BEAMS:
            if self.pass_active:
                self.error = True
            else:
                self.beam_table[addr - ADDR_BEAM] = to_signed(data, 16)

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_ENGINES:
            return self.engines & 0xF
        if addr == ADDR_CONTROL:
            return self.control
        if addr == ADDR_STATUS:
            return self.status()
        if ADDR_ROTATION <= addr < ADDR_ROTATION + 9:
            return to_unsigned(self.shadow_rotation[addr - ADDR_ROTATION], 32)
        if ADDR_TRANSLATION <= addr < ADDR_TRANSLATION + 3:
            return to_unsigned(self.shadow_translation[addr - ADDR_TRANSLATION], 32)
        if addr == ADDR_GATE:
            return self.shadow_gate
        if addr == ADDR_YAW_COLUMNS:
            return to_unsigned(self.shadow_yaw, 32)
        if ADDR_SUM <= addr < ADDR_SUM + 2 * SUM_COUNT:
            value = self.sums[(addr - ADDR_SUM) >> 1]
            if (addr - ADDR_SUM) & 1:
                return to_unsigned(value >> 32, 32)
            return to_unsigned(value, 32)
        if ADDR_BEAM <= addr < ADDR_BEAM + BEAMS:
            return to_unsigned(self.beam_table[addr - ADDR_BEAM], 32)
        return 0

    def status(self):
        return ((STATUS_PASS_ACTIVE if self.pass_active else 0)
                | (STATUS_PASS_DONE if self.pass_done else 0)
                | (STATUS_ERROR if self.error else 0))

    def _start(self):
        if self.pass_active:
            self.error = True
            return
        self.rotation = list(self.shadow_rotation)
        self.translation = list(self.shadow_translation)
        self.gate = self.shadow_gate
        self.yaw = self.shadow_yaw
        self.sums = [0] * SUM_COUNT
        self._clear_pass()
        self.pass_active = True
        self.pass_done = False

    # streams

    def push_point(self, word, dest, last=False):
        """A beat taken at the port. port_beats counts the tdest 0 beats of
        the frame that the port has begun, as a DMA engine sees it."""
        if dest:
            self.point_queue.append((word, bool(last)))
        elif not self.dropping:
            self.normal_queue.append((word, bool(last)))
            if last and self.port_beats % BEAMS == BEAMS - 1:
                self.port_beats = 0
            else:
                self.port_beats += 1

    def push_ref(self, word, last=False):
        self.ref_queue.append((word, bool(last)))

    def run(self, rng=None):
        while True:
            actions = self._enabled_actions()
            if not actions:
                return
            action = rng.choice(actions) if rng is not None else actions[0]
            action()
            if self.pass_active and self.points_done and self.ref_done:
                self.pass_active = False
                self.pass_done = True

    def _enabled_actions(self):
        actions = []
        if self.control and self.normal_queue:
            actions.append(self._take_normal)
        if self.waiting and self._read_allowed():
            actions.append(self._read_band)
        if self.pass_active and not self.ref_done and self.ref_queue and self._write_allowed():
            actions.append(self._take_ref)
        if self.pass_active and not self.points_last_taken and self.point_queue:
            actions.append(self._take_point)
        return actions

    # normal path

    def _take_normal(self):
        word, last = self.normal_queue.popleft()
        self.frame.append(unpack_point(word))
        index = len(self.frame) - 1
        column = index // BEAMS
        if last and index % BEAMS == BEAMS - 1:
            self._emit_normals(len(self.frame), column, frame_end=True)
            self.frame = []
            self.emitted = 0
        else:
            self._emit_normals(index - BEAMS, column)

    def _emit_normals(self, stop, last_column, frame_end=False):
        while self.emitted < stop:
            word = _pixel_word(self.frame, self.emitted, last_column)
            self.emitted += 1
            self.output.append((word, frame_end and self.emitted == stop))

    def _abandon_frames(self):
        """NORMAL_ENABLE cleared: every frame whose outputs are not all given
        is abandoned, and its beats that wait are dropped. When the port has
        taken a frame's first beat but not its tlast beat, every tdest 0 beat
        taken until NORMAL_ENABLE is set again is dropped too."""
        self.frame = []
        self.emitted = 0
        self.normal_queue.clear()
        if self.port_beats:
            self.dropping = True
            self.port_beats = 0

    # correspondence path

    def _take_point(self):
        word, last = self.point_queue.popleft()
        xyz, flag, _ = unpack_point(word)
        q, column, beam = project(xyz, self.rotation, self.translation, self.beam_table)
        centre = band_centre(self.points_taken, self.yaw)
        self.waiting.append((q, column, beam, flag, centre, last))
        self.points_taken += 1
        self.points_last_taken = last

    def _read_allowed(self):
        if self.ref_done:
            return True
        centre = self.waiting[0][4]
        return self.c_hi is not None and column_difference(self.c_hi, centre) >= 3

    def _write_allowed(self):
        if self.points_done or self.c_hi is None:
            return True
        centre = band_centre(self.points_read, self.yaw)
        return column_difference(self.c_hi, centre) < 4

    def _take_ref(self):
        word, last = self.ref_queue.popleft()
        if last:
            self.ref_done = True
        if self.points_done:
            return
        beam = (word >> 80) & 0x7F
        column = (word >> 87) & 0x3FF
        slot = column & 7
        if self.slot_column[slot] != column:
            self.slot_column[slot] = column
            self.slot_count[slot] = 0
        self.band_pixels[(beam, slot)] = word
        if self.slot_count[slot] < BEAMS:
            self.slot_count[slot] += 1
            if self.slot_count[slot] == BEAMS:
                self.c_hi = column

    def _read_band(self):
        q, column, beam, flag, centre, last = self.waiting.popleft()
        self.centres.append(centre)
        self.points_read += 1
        matched = self._match(q, column, beam, flag, centre)
        self.matches.append(matched)
        if matched:
            _, e, jacobian = residual_terms(q, matched["xyz"], matched["normal"])
            accumulate(self.sums, sum_terms(jacobian, e))
        if last:
            self.points_done = True

    def _match(self, q, column, beam, flag, centre):
        if not flag:
            return None
        if not -3 <= column_difference(column, centre) <= 3:
            return None
        slot = column & 7
        if self.slot_column[slot] != column or self.slot_count[slot] < BEAMS:
            return None
        word = self.band_pixels.get((beam, slot))
        if word is None:
            return None
        pixel = unpack_pixel(word)
        if not (pixel["point_valid"] and pixel["normal_valid"]):
            return None
        if distance_squared(q, pixel["xyz"]) > self.gate:
            return None
        return pixel
