"""Bit-exact reference model of the Parula-FGU field gather engine."""

import random
import sys
from fractions import Fraction

FRACTION_BITS = 20
ONE = 1 << FRACTION_BITS
POTENTIAL_BITS = 24
TAP_BITS = 13
WEIGHT_BITS = 13
ACC_BITS = 44
FIELD_BITS = 32

BRICK_X = 11
BRICK_Y = 11
BRICK_Z = 16
COLUMNS_PER_BRICK = BRICK_X * BRICK_Y
BEATS_PER_BRICK = 4 * COLUMNS_PER_BRICK
HALVES = 2
BANKS = 4
WORDS = 256

# Footprint walk: i outer, j inner, corners left out
FOOTPRINT = [(i, j) for i in range(6) for j in range(6)
             if (i, j) not in ((0, 0), (0, 5), (5, 0), (5, 5))]


# Integer helpers

def mask(v, bits):
    return v & ((1 << bits) - 1)


def signed(v, bits):
    v = mask(v, bits)
    return v - (1 << bits) if v >> (bits - 1) else v


def rhe(v, n):
    if n == 0:
        return v
    q, r = divmod(v, 1 << n)
    half = 1 << (n - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    return max(bottom, min(top, v))


def saturates(v, bits):
    return sat(v, bits) != v


# Spline taps of one dimension

def spline_numerators(frac):
    g = ONE - frac
    return (g ** 3,
            3 * frac ** 3 - 6 * ONE * frac ** 2 + 4 * ONE ** 3,
            -3 * frac ** 3 + 3 * ONE * frac ** 2 + 3 * ONE ** 2 * frac + ONE ** 3,
            frac ** 3)


def spline_units(frac):
    return [((p + 3 * 2 ** 49) // 2 ** 50) // 3 for p in spline_numerators(frac)]


def taps(frac):
    """Return (W[0..3], D[0..5]) as signed integers with 12 fraction bits."""
    u = spline_units(frac)
    w = [2 * x for x in u]
    d = [u[0], u[1], u[2] - u[0], u[3] - u[1], -u[2], -u[3]]
    return w, d


def full_weights(w):
    return [0] + list(w) + [0]


def full_differences(d):
    return list(d)


def exact_taps(frac):
    """Exact rational W and D values (tap units of 1) for comparison."""
    w = [p / Fraction(6 * ONE ** 3) for p in spline_numerators(frac)]
    assert sum(w) == 1
    wide = [Fraction(0)] * 2 + w + [Fraction(0)] * 2
    d = [(wide[m + 2] - wide[m]) / 2 for m in range(6)]
    return w, d


# Column sums

def column_sums(phi, wz, dz, stats=None):
    sum_w = sum(wz[k] * phi[k + 1] for k in range(4))
    sum_d = sum(dz[m] * phi[m] for m in range(6))
    cw = rhe(sum_w, 12)
    cd = rhe(sum_d, 12)
    if stats is not None:
        stats["cw_sat"] += saturates(cw, POTENTIAL_BITS)
        stats["cd_sat"] += saturates(cd, POTENTIAL_BITS)
    return sat(cw, POTENTIAL_BITS), sat(cd, POTENTIAL_BITS)


# 2-D weights

def weights_2d(wx, dx, wy, dy, i, j, stats=None):
    wfx = full_weights(wx)
    wfy = full_weights(wy)
    # Each difference weight is the difference of two rounded products of the spline weights u = W/2,
    # so the weights of one row or column sum to exactly zero and a uniform potential gives no field.
    ux = [w // 2 for w in wfx] + [0]
    uy = [w // 2 for w in wfy] + [0]
    raw = (rhe(ux[i + 1] * wfy[j], 12) - rhe(ux[i - 1] * wfy[j], 12),
           rhe(wfx[i] * uy[j + 1], 12) - rhe(wfx[i] * uy[j - 1], 12),
           rhe(wfx[i] * wfy[j], 12))
    if stats is not None:
        stats["weight_sat"] += sum(saturates(g, WEIGHT_BITS) for g in raw)
    return tuple(sat(g, WEIGHT_BITS) for g in raw)


# Field rounding

def field_round(acc, stats=None):
    v = rhe(acc, 4)
    if stats is not None:
        stats["field_sat"] += saturates(v, FIELD_BITS)
    return sat(v, FIELD_BITS)


# Particle records

def split_position(pos):
    return (pos >> FRACTION_BITS) & 0xF, pos & (ONE - 1)


def pack_particle(x, y, z, tag):
    return (mask(tag, 24) << 72) | (mask(z, 24) << 48) | (mask(y, 24) << 24) | mask(x, 24)


def unpack_particle(data):
    return (data & 0xFFFFFF, (data >> 24) & 0xFFFFFF,
            (data >> 48) & 0xFFFFFF, (data >> 72) & 0xFFFFFF)


def position(b, frac):
    return (b << FRACTION_BITS) | frac


def in_range(bx, by, bz):
    return 2 <= bx <= 7 and 2 <= by <= 7 and 2 <= bz <= 12


def pack_field(tag, ex, ey, ez):
    return (mask(tag, 24) << 96) | (mask(ez, 32) << 64) | (mask(ey, 32) << 32) | mask(ex, 32)


def brick_column(brick, x, y, z0):
    return [brick[x][y][z0 + m] for m in range(6)]


def gather(read_column, data, stats=None):
    """Fields of one in-range particle; read_column(x, y, z0) gives phi(0..5)."""
    px, py, pz, _ = unpack_particle(data)
    bx, fx = split_position(px)
    by, fy = split_position(py)
    bz, fz = split_position(pz)
    wx, dx = taps(fx)
    wy, dy = taps(fy)
    wz, dz = taps(fz)
    acc_x = acc_y = acc_z = 0
    for i, j in FOOTPRINT:
        phi = read_column(bx - 2 + i, by - 2 + j, bz - 2)
        cw, cd = column_sums(phi, wz, dz, stats)
        gx, gy, gz = weights_2d(wx, dx, wy, dy, i, j, stats)
        acc_x += gx * cw
        acc_y += gy * cw
        acc_z += gz * cd
    for acc in (acc_x, acc_y, acc_z):
        assert -(1 << (ACC_BITS - 1)) <= acc < (1 << (ACC_BITS - 1))
    return (field_round(acc_x, stats), field_round(acc_y, stats),
            field_round(acc_z, stats))


def particle_fields(brick, data, stats=None):
    """Return (Ex, Ey, Ez, error) of a 96-bit particle record against a brick."""
    px, py, pz, _ = unpack_particle(data)
    if not in_range(split_position(px)[0], split_position(py)[0], split_position(pz)[0]):
        return 0, 0, 0, 1
    ex, ey, ez = gather(lambda x, y, z0: brick_column(brick, x, y, z0), data, stats)
    return ex, ey, ez, 0


def field_record(brick, data, last, stats=None):
    """Return (error, last, 120-bit record) of one particle."""
    ex, ey, ez, error = particle_fields(brick, data, stats)
    return error, last, pack_field(unpack_particle(data)[3], ex, ey, ez)


# Brick stream

def brick_beats(brick):
    """Encode a brick [x][y][z] as 484 (last, data) beats."""
    beats = []
    for k in range(BEATS_PER_BRICK):
        c, q = divmod(k, 4)
        x, y = divmod(c, BRICK_Y)
        data = 0
        for lane in range(4):
            data |= mask(brick[x][y][4 * q + lane], 32) << (32 * lane)
        beats.append((int(k == BEATS_PER_BRICK - 1), data))
    return beats


def lane_sign_ok(lane):
    top = lane >> 24
    return top == (0xFF if lane >> 23 & 1 else 0)


def decode_bricks(beats):
    """Engine view of a beat stream: list of (brick, length_error, sign_error)."""
    assert len(beats) % BEATS_PER_BRICK == 0
    bricks = []
    for start in range(0, len(beats), BEATS_PER_BRICK):
        brick = [[[0] * BRICK_Z for _ in range(BRICK_Y)] for _ in range(BRICK_X)]
        length_error = 0
        sign_error = 0
        for k in range(BEATS_PER_BRICK):
            last, data = beats[start + k]
            if last != (k == BEATS_PER_BRICK - 1):
                length_error = 1
            c, q = divmod(k, 4)
            x, y = divmod(c, BRICK_Y)
            for lane in range(4):
                value = (data >> (32 * lane)) & 0xFFFFFFFF
                if not lane_sign_ok(value):
                    sign_error = 1
                brick[x][y][4 * q + lane] = signed(value, POTENTIAL_BITS)
        bricks.append((brick, length_error, sign_error))
    return bricks


# Memory image

def new_memory():
    return [[[None] * WORDS for _ in range(BANKS)] for _ in range(HALVES)]


def pair_location(c, p):
    return p % BANKS, 2 * c + (p >= 4)


def beat_writes(k, data):
    """Words that beat k of a brick writes: list of (bank, address, 64-bit word)."""
    c, q = divmod(k, 4)
    lanes = [(data >> (32 * lane)) & 0xFFFFFF for lane in range(4)]
    writes = []
    for n, p in enumerate((2 * q, 2 * q + 1)):
        bank, address = pair_location(c, p)
        writes.append((bank, address, (lanes[2 * n + 1] << 24) | lanes[2 * n]))
    return writes


def load_memory(memory, half, beats):
    """Write one brick's 484 beats into a half as the loader does."""
    assert len(beats) == BEATS_PER_BRICK
    for k, (_, data) in enumerate(beats):
        for bank, address, word in beat_writes(k, data):
            memory[half][bank][address] = word


def column_reads(x, y, z0):
    """Per bank (enable, address) of a column read at z0."""
    c = BRICK_Y * x + y
    p0 = z0 // 2
    reads = [(0, 0)] * BANKS
    for p in range(p0, p0 + 4):
        bank, address = pair_location(c, p)
        reads[bank] = (int(p < 8), address if p < 8 else 0)
    return reads


def read_banks(memory, half, x, y, z0):
    """The four 48-bit bank words as captured; None for a bank not read."""
    words = []
    for bank, (enable, address) in enumerate(column_reads(x, y, z0)):
        word = memory[half][bank][address] if enable else None
        words.append(None if word is None else word & ((1 << 48) - 1))
    return words


def align(words, z0, kill=0):
    """Six potentials phi(0..5) from the four bank words of a column read."""
    if kill:
        return [0] * 6
    p0 = z0 // 2
    potentials = []
    for n in range(4):
        word = words[(p0 + n) % BANKS]
        if word is None:
            word = 0
        potentials += [signed(word, 24), signed(word >> 24, 24)]
    offset = z0 & 1
    return potentials[offset:offset + 6]


def memory_column(memory, half, brick):
    def read(x, y, z0):
        phi = align(read_banks(memory, half, x, y, z0), z0)
        assert phi == brick_column(brick, x, y, z0), (x, y, z0)
        return phi
    return read


# Whole case

def run_case(beats, particles, stats=None):
    """Expected records and meta counts for a beat stream and (last, data) particles.

    Bricks go to halves 0, 1, 0, ... and every in-range column is read
    through the memory image and checked against direct brick indexing.
    """
    bricks = decode_bricks(beats)
    memory = new_memory()
    records = []
    brick_index = 0
    loaded = -1
    out_of_range = 0
    for last, data in particles:
        assert brick_index < len(bricks), "particles after the last brick"
        brick = bricks[brick_index][0]
        half = brick_index % HALVES
        if loaded != brick_index:
            start = brick_index * BEATS_PER_BRICK
            load_memory(memory, half, beats[start:start + BEATS_PER_BRICK])
            loaded = brick_index
        ex, ey, ez, error = particle_fields(brick, data, stats)
        if not error:
            assert (ex, ey, ez) == gather(memory_column(memory, half, brick), data)
        out_of_range += error
        records.append((error, last, pack_field(unpack_particle(data)[3], ex, ey, ez)))
        if last:
            brick_index += 1
    assert brick_index == len(bricks), "last markers differ from the brick count"
    meta = [len(beats), len(particles), len(bricks), out_of_range,
            sum(b[1] for b in bricks), sum(b[2] for b in bricks)]
    return records, meta


def new_stats():
    return {"cw_sat": 0, "cd_sat": 0, "weight_sat": 0, "field_sat": 0}


# Self-test

def check_taps(frac, failures):
    w, d = taps(frac)
    exact_w, exact_d = exact_taps(frac)
    unit = Fraction(1, 4096)
    if sum(d) != 0:
        failures.append("F=%d: D taps sum to %d" % (frac, sum(d)))
    for name, values, exact in (("W", w, exact_w), ("D", d, exact_d)):
        for k, (value, target) in enumerate(zip(values, exact)):
            if abs(value * unit - target) >= unit:
                failures.append("F=%d: %s(%d) = %d is off by %s" % (
                    frac, name, k, value, float((value * unit - target) / unit)))
            if value != signed(value, TAP_BITS):
                failures.append("F=%d: %s(%d) = %d exceeds 13 bits" % (frac, name, k, value))


def pattern_brick(value):
    return [[[value(x, y, z) for z in range(BRICK_Z)]
             for y in range(BRICK_Y)] for x in range(BRICK_X)]


def self_test():
    rng = random.Random(2024)
    failures = []

    # rhe and sat
    assert [rhe(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, 0, 0, 0, 1, 2]
    assert [rhe(v, 2) for v in (-6, -2, 2, 6, 5, -5)] == [-2, 0, 0, 2, 1, -1]
    assert sat(1 << 40, 24) == (1 << 23) - 1 and sat(-(1 << 40), 24) == -(1 << 23)

    # taps
    fracs = [0, 1, 2, 3, 1 << 19, (1 << 19) - 1, (1 << 19) + 1, ONE - 2, ONE - 1]
    fracs += [rng.randrange(ONE) for _ in range(10000)]
    for frac in fracs:
        check_taps(frac, failures)

    # uniform potential
    uniform_fracs = [0, 1, 1 << 19, ONE - 1, 0x12345, 0xABCDE, 0x55555]
    for value in (1, -1, 1000, -77777, (1 << 23) - 1, -(1 << 23)):
        brick = pattern_brick(lambda x, y, z: value)
        for fx in uniform_fracs:
            for fy in uniform_fracs:
                fz = rng.randrange(ONE)
                data = pack_particle(position(4, fx), position(5, fy), position(7, fz), 1)
                ex, ey, ez, error = particle_fields(brick, data)
                if (ex, ey, ez, error) != (0, 0, 0, 0):
                    failures.append("uniform %d, Fx=%d Fy=%d Fz=%d: fields %d %d %d" % (
                        value, fx, fy, fz, ex, ey, ez))

    # linear potential gives minus its slope, 8 fraction bits
    slopes = (1000, -3000, 500)
    brick = pattern_brick(lambda x, y, z: slopes[0] * (x - 5) + slopes[1] * (y - 5)
                          + slopes[2] * (z - 7))
    for _ in range(500):
        data = pack_particle(position(rng.randint(2, 7), rng.randrange(ONE)),
                             position(rng.randint(2, 7), rng.randrange(ONE)),
                             position(rng.randint(2, 12), rng.randrange(ONE)), 2)
        fields = particle_fields(brick, data)[:3]
        for axis in range(3):
            target = -256 * slopes[axis]
            if abs(fields[axis] - target) > abs(target) // 25:
                failures.append("linear potential, axis %d: field %d, expected about %d" % (
                    axis, fields[axis], target))

    # memory image against direct indexing
    brick = [[[rng.randrange(-(1 << 23), 1 << 23) for _ in range(BRICK_Z)]
              for _ in range(BRICK_Y)] for _ in range(BRICK_X)]
    beats = brick_beats(brick)
    assert decode_bricks(beats) == [(brick, 0, 0)]
    memory = new_memory()
    load_memory(memory, 1, beats)
    for x in range(BRICK_X):
        for y in range(BRICK_Y):
            for z0 in range(11):
                memory_column(memory, 1, brick)(x, y, z0)

    for line in failures[:10]:
        print(line)
    if failures:
        kinds = {}
        for line in failures:
            kind = line.split(",")[0].split(":")[0].split(" ")[0]
            kind = "taps" if kind.startswith("F=") else kind
            kinds[kind] = kinds.get(kind, 0) + 1
        print("self-test FAILED: %d failures (%s)" % (
            len(failures), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
        return 1
    print("self-test passed: %d fractions, %d uniform cases, memory image" % (
        len(fracs), 6 * len(uniform_fracs) ** 2))
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: fgu_model.py --self-test")
    sys.exit(2)
