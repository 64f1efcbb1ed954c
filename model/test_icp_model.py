import math
import random

import numpy as np
import pytest

import gen_cases
import icp_model as model

IDENTITY_Q14 = [16384, 0, 0, 0, 16384, 0, 0, 0, 16384]
TABLE = gen_cases.beam_table()


def full(a6):
    return np.array(model._full_matrix(a6), dtype=float)


def a6_of(matrix):
    return tuple(int(round(matrix[i][j])) for i, j in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)))


def permuted(a6, order):
    matrix = full(a6)
    return a6_of(matrix[np.ix_(order, order)])


def angle_degrees(u, v):
    u = np.asarray(u, dtype=float)
    v = np.asarray(v, dtype=float)
    cosine = abs(u @ v) / (np.linalg.norm(u) * np.linalg.norm(v))
    return math.degrees(math.acos(min(1.0, cosine)))


def random_covariances(seed, count):
    rng = np.random.default_rng(seed)
    for _ in range(count):
        basis = rng.normal(size=(3, 3))
        matrix = basis @ basis.T
        yield model.normalize(a6_of(matrix * (2 ** 30 / np.trace(matrix))))


def planar_covariances(seed, count):
    rng = np.random.default_rng(seed)
    for _ in range(count):
        normal = rng.normal(size=3)
        normal /= np.linalg.norm(normal)
        first = np.cross(normal, rng.normal(size=3))
        first /= np.linalg.norm(first)
        second = np.cross(normal, first)
        spacing = 10 ** rng.uniform(1.0, 3.5)
        centre = rng.uniform(-5000, 5000, size=3)
        points = []
        for beam in (-1, 0, 1):
            for column in (-1, 0, 1):
                offset = spacing * (beam * first + 1.3 * column * second)
                offset += normal * rng.normal(scale=0.02 * spacing)
                points.append(tuple(int(round(value)) for value in centre + offset))
        c6, _ = model.window_covariance(points, [True] * 9)
        yield model.normalize(c6), normal


def check_engine(a6):
    final, v = model.engine_full(a6)
    matrix = full(a6)
    values, vectors = np.linalg.eigh(matrix)
    trace = np.trace(matrix)

    # every column of V belongs to its own diagonal term
    for k in range(3):
        column = np.array([v[row][k] for row in range(3)], dtype=float)
        assert abs(np.linalg.norm(column) / model.V_ONE - 1) < 1e-3
        rayleigh = column @ matrix @ column / (column @ column)
        assert abs(rayleigh - final[k]) < 1e-3 * trace

    selected = model.engine(a6)
    assert abs(min(final[:3]) - values[0]) < 1e-3 * trace
    gap = (values[1] - values[0]) / trace
    if gap > 0.02:
        assert angle_degrees(selected, vectors[:, 0]) < 0.1


def test_engine_random_both_orders():
    """R1: engine against eigh on random covariances, diagonal ascending and descending"""
    for a6 in random_covariances(1, 60):
        ascending = list(np.argsort(a6[:3]))
        check_engine(permuted(a6, ascending))
        check_engine(permuted(a6, ascending[::-1]))


def test_engine_planar_both_orders():
    """R1: engine against eigh on planar patches, both diagonal orders"""
    for a6, normal in planar_covariances(2, 60):
        ascending = list(np.argsort(a6[:3]))
        for order in (ascending, ascending[::-1]):
            a6_order = permuted(a6, order)
            check_engine(a6_order)
            assert angle_degrees(model.engine(a6_order), normal[order]) < 5.0


def test_rotation_pair_example():
    """R1: the review's pair (0,1) example is cleared and rebuilt in order"""
    scale = 1 << 20
    for a00, a11 in ((2, 3), (3, 1)):
        a6 = (a00 * scale, a11 * scale, scale // 2, scale, 0, 0)
        final, v = model.engine_full(a6)
        values = np.linalg.eigvalsh(full(a6))
        assert sorted(final[:3]) == pytest.approx(list(values), abs=1e-3 * values.sum())
        assert abs(final[3]) < 1e-3 * scale


def test_engine_diagonal():
    """R12: a diagonal covariance leaves V at the identity"""
    for diagonal in ((3_000_000, 1_000_000, 200_000), (100, 4_000_000, 50_000), (0, 2_000_000, 2_190_000)):
        final, v = model.engine_full(diagonal + (0, 0, 0))
        for row in range(3):
            for col in range(3):
                expected = model.V_ONE if row == col else 0
                assert abs(v[row][col] - expected) < 2e-4 * model.V_ONE
        assert final[:3] == pytest.approx(diagonal, abs=4 + 1e-4 * sum(diagonal))
        assert model.select_column(final[:3]) == diagonal.index(min(diagonal))


def test_engine_equal_diagonal():
    """R12: with a_pp = a_qq and a_pq = 0 the pair stays at zero and V turns 99.9 degrees"""
    final, v = model.engine_full((7, 7, 7, 0, 0, 0))
    assert final == (7, 7, 7, 0, 0, 0)
    basis = np.array(v, dtype=float) / model.V_ONE
    assert np.allclose(basis.T @ basis, np.eye(3), atol=1e-4)
    assert abs(basis[0][0]) < 0.5

    # pair (0,1) turns by the sum of the micro-rotation angles in each sweep
    _, v = model.engine_full((1000, 1000, 0, 0, 0, 0))
    turned = math.degrees(math.atan2(v[1][0], v[0][0]))
    total = math.degrees(sum(math.atan(2.0 ** -i) for i in range(16)))
    assert abs((turned - 3 * total + 180) % 360 - 180) < 0.5


def test_normalization_by_trace():
    """S4: a narrow patch along (1,1,1) at full scale, normalized by the trace"""
    along = np.array([1, 1, 1])
    across = np.array([1, -1, 0])
    points = [tuple(int(v) for v in 32000 * beam * along + 700 * column * across)
              for beam in (-1, 0, 1) for column in (-1, 0, 1)]
    c6, n = model.window_covariance(points, [True] * 9)
    assert n == 9 and min(c6) > 2 ** 35
    a6 = model.normalize(c6)
    assert sum(a6[:3]) < 1 << 22
    assert min(a6) > 1 << 19

    peaks = {}
    model.engine_full(a6, peaks)
    by_trace = peaks["pair"]
    assert by_trace < 1 << 24
    normal = model.orient(model.engine(a6), (30000, 30000, 30000))
    assert angle_degrees(normal, (1, 1, -2)) < 1.0

    # on the largest term instead, the pair reaches three times as far
    shift = max(c6).bit_length() - 22
    by_largest = tuple(model.round_shift(term, shift) for term in c6)
    model.engine_full(by_largest, peaks)
    assert peaks["pair"] > 2.5 * by_trace


def test_covariance_from_points():
    """covariance: offsets and absolute points give the same integer"""
    rng = random.Random(3)
    for _ in range(200):
        points = [tuple(rng.randint(-32768, 32767) for _ in range(3)) for _ in range(9)]
        valid = [rng.random() < 0.8 for _ in range(9)]
        valid[4] = True
        c6, n = model.window_covariance(points, valid)
        chosen = [p for p, flag in zip(points, valid) if flag]
        s1 = [sum(p[a] for p in chosen) for a in range(3)]
        for term, (i, j) in zip(c6, ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))):
            assert term == n * sum(p[i] * p[j] for p in chosen) - s1[i] * s1[j]
            assert abs(term) < 1 << 42


def test_window_validity():
    """window: a normal needs a valid centre and five valid pixels"""
    points = [(1000 + 3 * column, 100 * beam, 50 * column) for beam in (-1, 0, 1) for column in (-1, 0, 1)]
    assert model.window_normal(points, [True] * 9) is not None
    assert model.window_normal(points, [True] * 4 + [False] + [True] * 4) is None
    assert model.window_normal(points, [True] * 5 + [False] * 4) is not None
    assert model.window_normal(points, [False] * 2 + [True] * 4 + [False] * 3) is None


def test_orientation():
    """orientation: the normal faces the sensor"""
    rng = random.Random(4)
    for _ in range(100):
        v3 = [rng.randint(-model.V_ONE, model.V_ONE) for _ in range(3)]
        centre = [rng.randint(-32768, 32767) for _ in range(3)]
        normal = model.orient(v3, centre)
        assert sum(n * c for n, c in zip(normal, centre)) <= 0
        assert all(abs(n) <= model.NORMAL_MAX for n in normal)


def test_accumulator_bound():
    """R11: 2^17 saturated terms stay below 2^51"""
    bound = (1 << 17) * model.Q18_MAX ** 2
    assert bound < 1 << 51
    assert (1 << 17) * (1 << 17) ** 2 == 1 << 51

    q = (model.Q18_MAX, -model.Q18_MAX, model.Q18_MAX)
    r = (-32768, 32767, -32768)
    n = (-512, 0, 300)
    d, e, jacobian = model.residual_terms(q, r, n)
    assert e in (model.Q18_MAX, -model.Q18_MAX)
    assert all(abs(value) == model.Q18_MAX for value in d + jacobian[3:])
    terms = model.sum_terms(jacobian, e)
    sums = [0] * model.SUM_COUNT
    for _ in range(1 << 17):
        model.accumulate(sums, terms)
    assert sums == [term << 17 for term in terms]
    assert max(abs(value) for value in sums) <= bound


def test_saturation_symmetric():
    """R11: q, d, e and q x n saturate to +-(2^17 - 1), never -2^17"""
    rng = random.Random(5)
    for _ in range(2000):
        p = [rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(3)]
        rotation = [rng.randint(-32768, 32767) for _ in range(9)]
        translation = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(3)]
        q = model.transform(p, rotation, translation)
        r = [rng.randint(-32768, 32767) for _ in range(3)]
        n = [rng.randint(-512, 511) for _ in range(3)]
        d, e, jacobian = model.residual_terms(q, r, n)
        for value in q + d + (e,) + jacobian:
            assert abs(value) <= model.Q18_MAX


def test_column_rounding():
    """R4: points of column 5 at 5 m map to column 5"""
    for angle in range(316, 325):
        radians = angle * 2 * math.pi / 65536
        p = (round(2500 * math.cos(radians)), round(2500 * math.sin(radians)), -300)
        _, column, _ = model.project(p, IDENTITY_Q14, (0, 0, 0), TABLE)
        assert column == 5
        _, truncated = model.azimuth(p)
        assert truncated >> 6 in (4, 5)


def test_self_projection():
    """R4: every point of a scan maps to its own pixel with the identity pose"""
    rng = random.Random(6)
    words = gen_cases.scan([0, 1, 511, 1023], gen_cases.IDENTITY, rng)
    columns = [0, 1, 511, 1023]
    for index, word in enumerate(words):
        xyz, flag, _ = model.unpack_point(word)
        if flag:
            q, column, beam = model.project(xyz, IDENTITY_Q14, (0, 0, 0), TABLE)
            assert q == xyz
            assert (column, beam) == (columns[index // 128], index % 128)


def test_self_match_case():
    """R4: a frame against its own output matches every valid pixel with zero residual"""
    case = gen_cases.case_self_match(gen_cases.beam_table())
    _, sums = gen_cases.simulate(case)
    pixels = [model.unpack_pixel(word) for _, word in case.segments[0]["refs"]]
    assert sums[0][28] == sum(p["point_valid"] and p["normal_valid"] for p in pixels)
    assert sums[0][21:28] == [0] * 7


def test_cordic_constants():
    """CORDIC: arctangent table and gain constants"""
    assert model.ATAN == tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16))
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
    assert model.KI == round(65536 / gain)
    assert model.KI2 == round(65536 / gain ** 2)
    assert model.KZ == round(16384 * gain)


def test_projection_angles():
    """projection: azimuth and elevation within a few BAU of atan2"""
    rng = random.Random(7)
    for _ in range(500):
        q = [rng.randint(-(1 << 17) + 1, (1 << 17) - 1) for _ in range(3)]
        if math.hypot(q[0], q[1]) < 2000:
            continue
        radial, angle = model.azimuth(q)
        expected = math.atan2(q[1], q[0]) * 65536 / (2 * math.pi)
        assert abs((angle - expected + 32768) % 65536 - 32768) < 8
        el = model.elevation(radial, q[2])
        expected = math.atan2(q[2], math.hypot(q[0], q[1])) * 65536 / (2 * math.pi)
        assert abs(el - expected) < 8


def ring_points(low, width):
    """every integer (x, y) with low <= r_xy < low + width"""
    points = []
    inner = low * low
    outer = (low + width) * (low + width)
    for x in range(-low - width, low + width + 1):
        if outer - x * x <= 0:
            continue
        top = math.isqrt(outer - x * x - 1)
        bottom = math.isqrt(max(inner - x * x - 1, 0)) + 1 if inner > x * x else 0
        for y in range(bottom, top + 1):
            points.append((x, y))
            if y:
                points.append((x, -y))
    return points


def azimuth_error(x, y):
    _, angle = model.azimuth((x, y, 0))
    expected = math.atan2(y, x) * 65536 / (2 * math.pi)
    return abs((angle - expected + 32768) % 65536 - 32768)


@pytest.mark.parametrize("low, high, bound, strict", [
    (500, 1024, 82, False),
    (1024, 8192, 49, False),
    (8192, model.Q18_MAX, 7, True),
])
def test_projection_azimuth_bands(low, high, bound, strict):
    """projection: azimuth error within the specification's bound for each r_xy band

    The specification (Projection) bounds the azimuth error at 82 BAU from
    r_xy = 500, 49 BAU from 1,024 and under 7 BAU from 8,192. Each band is
    judged on every integer point of the ring one unit wide at its lower
    edge and on 4,000 points drawn with log-uniform r_xy over the band. It is
    a sample: the worst point of a band need not lie in either part.
    """
    rng = random.Random(low)
    points = ring_points(low, 1)
    ring = len(points)
    while len(points) < ring + 4000:
        r = math.exp(rng.uniform(math.log(low), math.log(high)))
        t = rng.uniform(-math.pi, math.pi)
        x, y = round(r * math.cos(t)), round(r * math.sin(t))
        if max(abs(x), abs(y)) > model.Q18_MAX or not low <= math.hypot(x, y) < high:
            continue
        points.append((x, y))
    worst = max(azimuth_error(x, y) for x, y in points)
    if strict:
        assert worst < bound, (low, worst)
    else:
        assert worst <= bound, (low, worst)


def test_projection_extreme_widths():
    """projection: saturated q fits 20 bits in azimuth and needs 21 in elevation"""
    top = model.Q18_MAX
    for q in ((top, top, top), (-top, -top, -top), (top, -top, top), (-top, top, -top)):
        radial, _ = model.azimuth(q)
        model.elevation(radial, q[2])
    radial, _ = model.azimuth((top, top, top))
    with pytest.raises(OverflowError):
        model.cordic_vector(radial, model.round_shift(top * model.KZ, 14), 0, 20)


def brute_nearest(table, el):
    best = min(abs(entry - el) for entry in table)
    return min(index for index, entry in enumerate(table) if abs(entry - el) == best)


def test_beam_search_ascending():
    """beam search: nearest entry of an ascending table"""
    for el in range(-6000, 4000, 7):
        assert model.beam_search(TABLE, el) == brute_nearest(TABLE, el)


def test_beam_search_ties():
    """beam search: lower index on a tie"""
    table = [20 * index for index in range(128)]
    for index in range(127):
        assert model.beam_search(table, 20 * index + 10) == index
        assert model.beam_search(table, 20 * index + 11) == index + 1
    assert model.beam_search(table, -5000) == 0
    assert model.beam_search(table, 30000) == 127

    # repeated entries give the last of them
    repeated = sorted([5 * (index // 2) for index in range(128)])
    assert model.beam_search(repeated, 10) == 5


def test_beam_search_any_table():
    """beam search: defined for a table that is not ascending"""
    rng = random.Random(8)
    for _ in range(200):
        table = [rng.randint(-32768, 32767) for _ in range(128)]
        el = rng.randint(-32768, 32767)
        beam = model.beam_search(table, el)
        assert 0 <= beam < 128

    # a descending table is searched as if it were ascending
    assert model.beam_search(list(reversed(TABLE)), 0) == 127


# band rules

def small_pass(seed=9, columns=10):
    rng = random.Random(seed)
    reference = gen_cases.scan(range(columns + 2), gen_cases.IDENTITY, rng)
    sensor = gen_cases.Pose(yaw=math.radians(0.2), translation=(0.1, 0.02, 0.0))
    current = gen_cases.scan(range(columns), sensor, rng, tag_base=100)
    estimate = gen_cases.estimate_of(sensor)
    regs = gen_cases.pose_writes(estimate, gen_cases.GATE, estimate.yaw_columns())
    return current, gen_cases.reference_stream(reference, 0), regs


def run_pass(points, refs, regs, rng=None):
    block = model.Block()
    for addr, data in gen_cases.setup_writes(TABLE) + regs:
        block.write(addr, data)
    block.write(model.ADDR_COMMAND, 1)
    for index, word in enumerate(points):
        block.push_point(word, 1, index == len(points) - 1)
    for last, word in refs:
        block.push_ref(word, last)
    block.run(rng)
    assert block.status() == model.STATUS_PASS_DONE
    return block


@pytest.fixture(scope="module")
def base_pass():
    points, refs, regs = small_pass()
    return points, refs, regs, run_pass(points, refs, regs)


def test_band_any_interleaving(base_pass):
    """R3: the same sums for any interleaving of the two streams"""
    points, refs, regs, block = base_pass
    assert block.sums[28] > 500
    for seed in range(6):
        other = run_pass(points, refs, regs, random.Random(seed))
        assert other.sums == block.sums
        assert other.matches == block.matches


def test_band_split_streams(base_pass):
    """R3: beats that arrive in pieces give the same sums"""
    points, refs, regs, block = base_pass
    rng = random.Random(10)
    other = model.Block()
    for addr, data in gen_cases.setup_writes(TABLE) + regs:
        other.write(addr, data)
    other.write(model.ADDR_COMMAND, 1)
    point_beats = [(word, index == len(points) - 1) for index, word in enumerate(points)]
    while point_beats or refs:
        for _ in range(rng.randint(0, 300)):
            if point_beats:
                word, last = point_beats.pop(0)
                other.push_point(word, 1, last)
        take = rng.randint(0, 300)
        for last, word in refs[:take]:
            other.push_ref(word, last)
        refs = refs[take:]
        other.run(rng)
    assert other.sums == block.sums


def test_band_centre_rule(base_pass):
    """R3: the band centre follows the beat count and YAW_COLUMNS"""
    points, refs, regs, block = base_pass
    yaw = block.yaw
    assert block.centres == [((k >> 7) + yaw) % 1024 for k in range(len(points))]

    shifted = [(addr, data) for addr, data in regs if addr != model.ADDR_YAW_COLUMNS]
    shifted.append((model.ADDR_YAW_COLUMNS, model.to_unsigned(yaw - 5, 32)))
    other = run_pass(points, refs, shifted)
    assert other.centres == [((k >> 7) + yaw - 5) % 1024 for k in range(len(points))]
    assert other.sums[28] < block.sums[28] // 4


def contribution(block, points, index):
    """sums of one point's match, from its own pixel"""
    pixel = block.matches[index]
    xyz, _, _ = model.unpack_point(points[index])
    q, _, _ = model.project(xyz, block.rotation, block.translation, TABLE)
    _, e, jacobian = model.residual_terms(q, pixel["xyz"], pixel["normal"])
    return model.sum_terms(jacobian, e)


def test_band_no_return_point(base_pass):
    """R3: a point without return does not move the band"""
    points, refs, regs, block = base_pass
    index = next(k for k, matched in enumerate(block.matches) if matched and k > 300)
    changed = list(points)
    changed[index] &= ~(1 << 48)
    other = run_pass(changed, refs, regs)
    expected = [total - part for total, part in zip(block.sums, contribution(block, points, index))]
    assert other.sums == expected
    assert other.centres == block.centres


def test_band_far_prediction(base_pass):
    """R3: one near point with a far-off prediction does not move the band"""
    points, refs, regs, block = base_pass
    index = next(k for k, matched in enumerate(block.matches) if matched and k > 500)
    changed = list(points)
    changed[index] = model.pack_point(0, 600, -100, True, 77)
    other = run_pass(changed, refs, regs)
    q, column, _ = model.project((0, 600, -100), block.rotation, block.translation, TABLE)
    assert abs(model.column_difference(column, block.centres[index])) > 200
    expected = [total - part for total, part in zip(block.sums, contribution(block, points, index))]
    assert other.sums == expected
    assert other.matches[:index] == block.matches[:index]
    assert other.matches[index + 1:] == block.matches[index + 1:]


def test_band_yaw_wrap():
    """R3: a band centre that crosses column 1023 to 0"""
    rng = random.Random(11)
    columns = [(1020 + index) % 1024 for index in range(8)]
    reference = gen_cases.scan(columns, gen_cases.IDENTITY, rng)
    current = gen_cases.scan(columns, gen_cases.IDENTITY, rng)
    regs = gen_cases.pose_writes(gen_cases.IDENTITY, gen_cases.GATE, -4)
    block = run_pass(current, gen_cases.reference_stream(reference, 1020), regs)
    reads = [column for column, matched in zip(block.centres, block.matches) if matched]
    assert {1021, 1023, 0, 2} <= set(reads)
    for seed in range(3):
        assert run_pass(current, gen_cases.reference_stream(reference, 1020), regs, random.Random(seed)).sums == block.sums


def test_pass_after_pass(base_pass):
    """R3: a second pass never reads the first pass's band"""
    points, refs, regs, block = base_pass
    other = model.Block()
    for addr, data in gen_cases.setup_writes(TABLE) + regs:
        other.write(addr, data)
    for _ in range(2):
        other.write(model.ADDR_COMMAND, 1)
        for index, word in enumerate(points):
            other.push_point(word, 1, index == len(points) - 1)
        for last, word in refs:
            other.push_ref(word, last)
        other.run()
        assert other.sums == block.sums

    # a pass with a reference of other columns matches nothing
    other.write(model.ADDR_COMMAND, 1)
    for index, word in enumerate(points):
        other.push_point(word, 1, index == len(points) - 1)
    for last, word in refs:
        moved = (word & ~(0x3FF << 87)) | ((((word >> 87) & 0x3FF) + 40) % 1024) << 87
        other.push_ref(moved, last)
    other.run()
    assert other.sums[28] == 0


def test_start_and_beam_write_during_pass(base_pass):
    """R7: START and beam table writes during a pass are ignored and set ERROR"""
    points, refs, regs, block = base_pass
    other = model.Block()
    for addr, data in gen_cases.setup_writes(TABLE) + regs:
        other.write(addr, data)
    other.write(model.ADDR_COMMAND, 1)
    half = len(points) // 2
    for word in points[:half]:
        other.push_point(word, 1, False)
    for last, word in refs[:600]:
        other.push_ref(word, last)
    other.run()
    assert other.status() == model.STATUS_PASS_ACTIVE

    partial = list(other.sums)
    other.write(model.ADDR_COMMAND, 1)
    assert other.status() == model.STATUS_PASS_ACTIVE | model.STATUS_ERROR
    assert other.sums == partial
    other.write(model.ADDR_BEAM + 3, 1234)
    assert other.read(model.ADDR_BEAM + 3) == model.to_unsigned(TABLE[3], 32)

    for index, word in enumerate(points[half:]):
        other.push_point(word, 1, half + index == len(points) - 1)
    for last, word in refs[600:]:
        other.push_ref(word, last)
    other.run()
    assert other.status() == model.STATUS_PASS_DONE | model.STATUS_ERROR
    assert other.sums == block.sums

    other.write(model.ADDR_STATUS, model.STATUS_ERROR)
    assert other.status() == model.STATUS_PASS_DONE
    other.write(model.ADDR_BEAM + 3, 1234)
    assert other.read(model.ADDR_BEAM + 3) == 1234


def test_points_wait_for_start():
    """pass control: tdest 1 beats before START wait for it"""
    points, refs, regs = small_pass(seed=12, columns=4)
    early = model.Block()
    for addr, data in gen_cases.setup_writes(TABLE) + regs:
        early.write(addr, data)
    for index, word in enumerate(points):
        early.push_point(word, 1, index == len(points) - 1)
    for last, word in refs:
        early.push_ref(word, last)
    early.run()
    assert early.status() == 0 and early.points_read == 0
    early.write(model.ADDR_COMMAND, 1)
    early.run()
    assert early.sums == run_pass(points, refs, regs).sums


def test_registers():
    """registers: reset values, sign extension, sums split in halves"""
    block = model.Block(engines=4)
    assert block.read(model.ADDR_ID) == 0x49435001
    assert block.read(model.ADDR_ENGINES) == 4
    assert block.read(model.ADDR_CONTROL) == 1
    block.write(model.ADDR_ROTATION, 0x18000)
    assert block.read(model.ADDR_ROTATION) == 0xFFFF8000
    block.write(model.ADDR_TRANSLATION + 2, 0x20000)
    assert block.read(model.ADDR_TRANSLATION + 2) == 0xFFFE0000
    block.write(model.ADDR_YAW_COLUMNS, 0x3FF)
    assert block.read(model.ADDR_YAW_COLUMNS) == 0xFFFFFFFF
    block.write(model.ADDR_GATE, 0xFFFFFFFF)
    assert block.read(model.ADDR_GATE) == 0xFFFFFFFF
    assert block.read(model.ADDR_COMMAND) == 0
    assert block.read(0x3FF) == 0
    block.sums[3] = -(1 << 40) - 5
    low = block.read(model.ADDR_SUM + 6)
    high = block.read(model.ADDR_SUM + 7)
    assert model.to_signed(high << 32 | low, 64) == -(1 << 40) - 5


def test_normal_frame_stream():
    """normal path: one output beat per input, in order, tlast on the frame's last"""
    rng = random.Random(13)
    words = gen_cases.scan(range(4), gen_cases.IDENTITY, rng)
    expected = model.normal_frame(words)
    block = model.Block()
    for index, word in enumerate(words):
        block.push_point(word, 0, index in (200, len(words) - 1))
        if index % 37 == 0:
            block.run()
    block.run()
    assert [word for word, _ in block.output] == expected
    assert [index for index, (_, last) in enumerate(block.output) if last] == [len(words) - 1]
    pixels = [model.unpack_pixel(word) for word in expected]
    assert [(p["beam"], p["column"]) for p in pixels] == [(k % 128, k // 128) for k in range(len(words))]
    assert sum(p["normal_valid"] for p in pixels) > len(words) // 2
    assert all(p["normal"] == (0, 0, 0) for p in pixels if not p["normal_valid"])


def test_normal_frames_back_to_back():
    """normal path: a frame starts on the beat after the previous tlast"""
    rng = random.Random(14)
    first = gen_cases.scan(range(2), gen_cases.IDENTITY, rng)
    second = gen_cases.scan(range(3), gen_cases.IDENTITY, rng)
    block = model.Block()
    for words in (first, second):
        for index, word in enumerate(words):
            block.push_point(word, 0, index == len(words) - 1)
    block.run()
    assert [word for word, _ in block.output] == model.normal_frame(first) + model.normal_frame(second)


def test_normal_frame_abandoned():
    """normal path: a clear in mid-frame drops the frame's waiting beats, one between frames keeps them"""
    rng = random.Random(15)
    first = gen_cases.scan(range(3), gen_cases.IDENTITY, rng)
    second = gen_cases.scan(range(2), gen_cases.IDENTITY, rng)
    block = model.Block()
    for word in first[:200]:
        block.push_point(word, 0)
    block.run()
    for word in first[200:230]:
        block.push_point(word, 0)
    block.write(model.ADDR_CONTROL, 0)
    emitted = len(block.output)
    for word in first[230:260]:
        block.push_point(word, 0)
    block.write(model.ADDR_CONTROL, 1)
    block.write(model.ADDR_CONTROL, 1)
    for index, word in enumerate(second):
        block.push_point(word, 0, index == len(second) - 1)
    block.run()
    assert emitted == 199 - 128
    assert [word for word, _ in block.output[:emitted]] == model.normal_frame(first)[:emitted]
    assert not any(last for _, last in block.output[:emitted])
    assert block.output[emitted:] == [(word, index == len(second) - 1)
                                      for index, word in enumerate(model.normal_frame(second))]

    block.write(model.ADDR_CONTROL, 0)
    for index, word in enumerate(second):
        block.push_point(word, 0, index == len(second) - 1)
    block.run()
    assert len(block.output) == emitted + len(second)
    block.write(model.ADDR_CONTROL, 1)
    block.run()
    assert [word for word, _ in block.output[emitted + len(second):]] == model.normal_frame(second)


def test_normal_frame_abandoned_after_port_tlast():
    """normal path: a clear after the port took the frame's tlast, before the window unit reached it, keeps the next frame"""
    rng = random.Random(16)
    first = gen_cases.scan(range(3), gen_cases.IDENTITY, rng)
    second = gen_cases.scan(range(2), gen_cases.IDENTITY, rng)
    third = gen_cases.scan(range(1), gen_cases.IDENTITY, rng)
    block = model.Block()
    for word in first[:300]:
        block.push_point(word, 0)
    block.run()
    for index, word in enumerate(first[300:]):
        block.push_point(word, 0, 300 + index == len(first) - 1)
    block.write(model.ADDR_CONTROL, 0)
    emitted = len(block.output)
    for index, word in enumerate(second):
        block.push_point(word, 0, index == len(second) - 1)
    block.run()
    assert len(block.output) == emitted
    block.write(model.ADDR_CONTROL, 1)
    for index, word in enumerate(third):
        block.push_point(word, 0, index == len(third) - 1)
    block.run()
    assert emitted == 299 - 128
    assert [word for word, _ in block.output[:emitted]] == model.normal_frame(first)[:emitted]
    assert not any(last for _, last in block.output[:emitted])
    expected = []
    for words in (second, third):
        expected += [(word, index == len(words) - 1) for index, word in enumerate(model.normal_frame(words))]
    assert block.output[emitted:] == expected


def test_normal_frame_abandoned_behind_tlast():
    """normal path: a clear after the port took a frame's first beats behind a frame the window unit ended drops them"""
    rng = random.Random(17)
    first = gen_cases.scan(range(2), gen_cases.IDENTITY, rng)
    second = gen_cases.scan(range(2), gen_cases.IDENTITY, rng)
    third = gen_cases.scan(range(2), gen_cases.IDENTITY, rng)
    block = model.Block()
    for index, word in enumerate(first):
        block.push_point(word, 0, index == len(first) - 1)
    block.run()
    for word in second[:10]:
        block.push_point(word, 0)
    block.write(model.ADDR_CONTROL, 0)
    block.push_point(second[10], 0)
    block.write(model.ADDR_CONTROL, 1)
    for index, word in enumerate(third):
        block.push_point(word, 0, index == len(third) - 1)
    block.run()
    expected = []
    for words in (first, third):
        expected += [(word, index == len(words) - 1) for index, word in enumerate(model.normal_frame(words))]
    assert block.output == expected


def test_cases_up_to_date():
    """vectors: tests/cases matches the generator"""
    table = gen_cases.beam_table()
    for build in gen_cases.CASES:
        case = build(table)
        files, _ = gen_cases.case_files(case)
        for name, text in files.items():
            assert (gen_cases.CASES_DIR / case.name / name).read_text() == text, f"{case.name}/{name}"
