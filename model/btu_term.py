import math
import random

# FORMATS
COORD_W = 21
OPERAND_W = 18
ENERGY_W = 32
FORCE_W = 21
FORCE_SCALE = 8          # force LSB is 2^-8 energy LSB per coordinate LSB
INTERVALS = 64
T_W = 16                 # Hermite fraction t is T / 2^16
ANGLE_W = 20             # dihedral angle in turns, LSB 2^-20 turn
CORDIC_STEPS = 18
CORDIC_GUARD = 2
KPI = round(32 / math.pi * 2 ** 13)    # dt/dphi per radian, Q4.13

KIND_ANGLE = 0
KIND_DIHEDRAL = 1


# INTEGER HELPERS
def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def leading_one(value):
    return value.bit_length() - 1


def normalize(values, width=OPERAND_W):
    """Common shift s so that every value * 2^s fits `width` bits with the largest using the top bit.

    Right shifts floor. Returns (shifted values, s)."""
    merged = 0
    for value in values:
        merged |= value if value >= 0 else -value - 1
    shift = (width - 2) - leading_one(merged)
    if shift >= 0:
        return [value << shift for value in values], shift
    return [value >> -shift for value in values], shift


def scale_out(product, shift):
    """Round half up by 2^shift (left shift when negative), saturate to a force component."""
    if shift > 0:
        value = (product + (1 << (shift - 1))) >> shift
    else:
        value = product << -shift
    return saturate(value, FORCE_W)


def seed_index(mantissa):
    if mantissa >> 16:
        return 128 + ((mantissa >> 9) & 127)
    return (mantissa >> 8) & 127


def seed_midpoint(index):
    if index < 128:
        return (128 + index + 0.5) / 128
    return (index + 0.5) / 64


RSQRT_SEED = [round(2 ** 16 / math.sqrt(seed_midpoint(i))) for i in range(256)]
RECIP_SEED = [round(2 ** 16 / seed_midpoint(i)) for i in range(256)]
CORDIC_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** ANGLE_W) for i in range(CORDIC_STEPS)]


def mantissa_of(square):
    """Square of a normalized vector, in {0} or [2^32, 3 * 2^34], as Q2.15 in [1, 4) and k."""
    k = 1 if square >= 1 << 34 else 0
    return square >> (17 + 2 * k), k


def rsqrt(square):
    """1/sqrt(square) = Y * 2^-(32 + k). Zero gives zero."""
    mantissa, k = mantissa_of(square)
    if square == 0:
        return 0, 0, mantissa
    seed = RSQRT_SEED[seed_index(mantissa)]
    seed_square = (seed * seed) >> 16
    error = mantissa * seed_square
    half_step = (3 * (1 << 31) - error) >> 16
    return (seed * half_step) >> 16, k, mantissa


def recip(square):
    """1/square = Y * 2^-(48 + j), j = 2k. Zero gives zero."""
    mantissa, k = mantissa_of(square)
    if square == 0:
        return 0, 0
    seed = RECIP_SEED[seed_index(mantissa)]
    error = mantissa * seed
    step = ((1 << 32) - error) >> 15
    return (seed * step) >> 16, 2 * k


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1],
            a[2] * b[0] - a[0] * b[2],
            a[0] * b[1] - a[1] * b[0]]


def difference(p, q):
    return [wrap(p[c] - q[c], COORD_W) for c in range(3)]


# HERMITE
def hermite(coeff, fraction):
    """Energy (saturated to 32 bits) and dV/dt from one entry at t = fraction / 2^16."""
    v_lo, d_lo, v_hi, d_hi = coeff
    rise = v_hi - v_lo
    c3 = d_lo + d_hi - 2 * rise
    c2 = 3 * rise - 2 * d_lo - d_hi
    p1 = (c3 * fraction) >> T_W
    p2 = ((c2 + p1) * fraction) >> T_W
    p3 = ((d_lo + p2) * fraction) >> T_W
    q = ((2 * c2 + 3 * p1) * fraction) >> T_W
    return saturate(v_lo + p3, ENERGY_W), d_lo + q


# ANGLE
def angle_detail(positions):
    a = difference(positions[0], positions[1])
    b = difference(positions[2], positions[1])
    an, sa = normalize(a)
    bn, sb = normalize(b)
    ra, ka, _ = rsqrt(dot(an, an))
    rb, kb, _ = rsqrt(dot(bn, bn))
    ua = [(x * ra) >> (16 + ka) for x in an]
    ub = [(x * rb) >> (16 + kb) for x in bn]
    cosine = max(-(1 << 16), min((1 << 16) - 1, dot(ua, ub) >> 16))
    gi = [ub[c] - ((cosine * ua[c]) >> 16) for c in range(3)]
    gk = [ua[c] - ((cosine * ub[c]) >> 16) for c in range(3)]
    coordinate = cosine + (1 << 16)
    return dict(an=an, bn=bn, sa=sa, sb=sb, ra=ra, rb=rb, ka=ka, kb=kb, ua=ua, ub=ub,
                cosine=cosine, gi=gi, gk=gk, interval=coordinate >> 11,
                fraction=(coordinate & 2047) << 5)


def angle_forces(d, slope):
    wn, sw = normalize([slope])
    wn = wn[0]
    si = -((wn * d['ra']) >> 17)
    sk = -((wn * d['rb']) >> 17)
    fi = [scale_out(si * g, 18 + sw + d['ka'] - d['sa']) for g in d['gi']]
    fk = [scale_out(sk * g, 18 + sw + d['kb'] - d['sb']) for g in d['gk']]
    fj = [wrap(-(fi[c] + fk[c]), FORCE_W) for c in range(3)]
    d.update(wn=wn, sw=sw, si=si, sk=sk)
    return [fi, fj, fk, [0, 0, 0]]


# DIHEDRAL
def cordic(x, y):
    """atan2(y, x) in turns, LSB 2^-20, by shift-add vectoring."""
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_W - 1)
    else:
        z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    return wrap(z, ANGLE_W)


def dihedral_detail(positions):
    b1 = difference(positions[1], positions[0])
    b2 = difference(positions[2], positions[1])
    b3 = difference(positions[3], positions[2])
    n1, s1 = normalize(b1)
    n2, s2 = normalize(b2)
    n3, s3 = normalize(b3)
    m = cross(n1, n2)
    n = cross(n2, n3)
    # Collinear beads or a zero vector: b1 x b2 or b2 x b3 is zero on the differences themselves. Normalization
    # floors a long vector, so M or N of such a term need not be zero; a zero M or N is degenerate too.
    exact_zero = not any(cross(b1, b2)) or not any(cross(b2, b3))
    degenerate = exact_zero or not any(m) or not any(n)
    mn, tm = normalize(m)
    nn, tn = normalize(n)
    d22 = dot(n2, n2)
    d12 = dot(n1, n2)
    d32 = dot(n3, n2)
    dmn = dot(mn, nn)
    d1n = dot(n1, nn)
    r2, k2, mant2 = rsqrt(d22)
    im, jm = recip(dot(mn, mn))
    inn, jn = recip(dot(nn, nn))

    # atan2 operands, both divided by |b2|
    (xn,), tx = normalize([dmn])
    px = xn * r2
    exp_x = -tx - 32 - k2
    exp_y = tm
    if exp_x >= exp_y:
        ax, ay = px, d1n >> (exp_x - exp_y)
    else:
        ax, ay = px >> (exp_y - exp_x), d1n
    (cx, cy), _ = normalize([ax, ay], 19)
    phi = 0 if degenerate else cordic(cx << CORDIC_GUARD, cy << CORDIC_GUARD)

    coordinate = (phi + (1 << (ANGLE_W - 1))) & ((1 << ANGLE_W) - 1)
    return dict(n1=n1, n2=n2, n3=n3, s1=s1, s2=s2, s3=s3, m=m, n=n, mn=mn, nn=nn, tm=tm, tn=tn,
                d22=d22, d12=d12, d32=d32, dmn=dmn, d1n=d1n, r2=r2, k2=k2, mant2=mant2,
                im=im, jm=jm, inn=inn, jn=jn, xn=xn, tx=tx, px=px, cx=cx, cy=cy, phi=phi,
                degenerate=degenerate, interval=coordinate >> 14,
                fraction=(coordinate & ((1 << 14) - 1)) << 2)


def dihedral_forces(d, slope):
    wn, sw = normalize([slope])
    wn = wn[0]
    wk = (wn * KPI) >> 17
    length = (d['mant2'] * d['r2']) >> 15
    g = (wk * length) >> 17
    s1 = (g * d['im']) >> 16
    s4 = -((g * d['inn']) >> 16)
    gp = (wk * d['r2']) >> 16
    (d12n,), t12 = normalize([d['d12']])
    (d32n,), t32 = normalize([d['d32']])
    gp12 = (gp * d12n) >> 17
    gp32 = (gp * d32n) >> 17
    sp = (gp12 * d['im']) >> 16
    sq = -((gp32 * d['inn']) >> 16)
    k2, jm, jn, tm, tn = d['k2'], d['jm'], d['jn'], d['tm'], d['tn']
    o1 = [scale_out(s1 * x, 3 - k2 + jm - tm - d['s1'] + sw) for x in d['mn']]
    o4 = [scale_out(s4 * x, 3 - k2 + jn - tn - d['s3'] + sw) for x in d['nn']]
    op = [scale_out(sp * x, 19 + t12 + k2 + jm - tm - d['s2'] + sw) for x in d['mn']]
    oq = [scale_out(sq * x, 19 + t32 + k2 + jn - tn - d['s2'] + sw) for x in d['nn']]
    if d['degenerate']:
        o1 = o4 = op = oq = [0, 0, 0]
    f2 = [wrap(-o1[c] - op[c] + oq[c], FORCE_W) for c in range(3)]
    f3 = [wrap(-o4[c] + op[c] - oq[c], FORCE_W) for c in range(3)]
    d.update(wn=wn, sw=sw, wk=wk, length=length, g=g, s1f=s1, s4f=s4, gp=gp, d12n=d12n, t12=t12, d32n=d32n, t32=t32, gp12=gp12,
             gp32=gp32, sp=sp, sq=sq)
    return [o1, f2, f3, o4]


# TERM
def term_detail(kind, type_, positions, table):
    """Every intermediate of one term, keyed by name."""
    positions = [tuple(int(c) for c in p) for p in positions]
    if kind == KIND_ANGLE:
        d = angle_detail(positions)
    else:
        d = dihedral_detail(positions)
    index = (type_ << 6) | d['interval']
    energy, slope = hermite(table[index], d['fraction'])
    if kind == KIND_ANGLE:
        forces = angle_forces(d, slope)
    else:
        forces = dihedral_forces(d, slope)
    d.update(index=index, energy=energy, slope=slope, forces=forces)
    return d


def term_result(kind, type_, positions, table):
    """(forces, energy): four (fx, fy, fz) tuples and the energy, all two's complement encoded."""
    d = term_detail(kind, type_, positions, table)
    mask = (1 << FORCE_W) - 1
    forces = [tuple(c & mask for c in f) for f in d['forces']]
    return forces, d['energy'] & ((1 << ENERGY_W) - 1)


def lookup_index(kind, type_, positions):
    positions = [tuple(int(c) for c in p) for p in positions]
    d = angle_detail(positions) if kind == KIND_ANGLE else dihedral_detail(positions)
    return (type_ << 6) | d['interval']


def pack_entry(v_lo, d_lo, v_hi, d_hi):
    entry = 0
    for k, value in enumerate((v_lo, d_lo, v_hi, d_hi)):
        entry |= (value & 0xFFFFFFFF) << (32 * k)
    return entry


def unpack_entry(entry):
    return tuple(wrap(entry >> (32 * k), 32) for k in range(4))


# TABLES
def potential(params, u):
    """Smooth potential and dV/du on the table coordinate u in [0, 64]."""
    value = 0.0
    slope = 0.0
    for amplitude, harmonic, phase in params['waves']:
        w = 2 * math.pi * harmonic / INTERVALS
        value += amplitude * math.cos(w * u + phase)
        slope -= amplitude * w * math.sin(w * u + phase)
    k, centre = params['well']
    value += k * (u - centre) ** 2
    slope += 2 * k * (u - centre)
    return value, slope


def make_params(seed):
    rng = random.Random(seed)
    types = []
    for _ in range(16):
        waves = [(rng.uniform(-1, 1) * 2 ** 18, rng.randint(1, 3), rng.uniform(0, 2 * math.pi))
                 for _ in range(2)]
        well = (rng.uniform(0, 2 ** 18) / 32 ** 2, rng.uniform(16, 48))
        types.append(dict(waves=waves, well=well))
    return types


def make_table(seed):
    """1024 entries {type, interval} -> (v_lo, d_lo, v_hi, d_hi) of smooth random potentials."""
    table = {}
    for t, params in enumerate(make_params(seed)):
        for i in range(INTERVALS):
            v_lo, d_lo = potential(params, i)
            v_hi, d_hi = potential(params, i + 1)
            table[(t << 6) | i] = (round(v_lo), round(d_lo), round(v_hi), round(d_hi))
    return table
