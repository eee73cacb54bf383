import math

# SIZES AND CONSTANTS
ANTENNAS = 4
REF_AMPLITUDE = 16384
WEIGHT_SHIFT = 23           # weights are conj(s) * 2**23 / power
OUTPUT_SHIFT = 11           # 2**23 down to the 4,096 scale
CLUSTER = 12                # smoothing never crosses a resource block
ROT_ITERATIONS = 14
VEC_ITERATIONS = 12
ANGLE_FRAC = 4              # CORDIC angles carry 20 bits of a turn
DRIFT_SEVENTH = 9362        # round(65536 / 7)
RECIP_TABLE = [round(2**30 / ((32 + i) * 1024 + 512)) for i in range(32)]
ATAN = [round(math.atan(2.0**-i) / (2 * math.pi) * 2**(16 + ANGLE_FRAC)) for i in range(16)]


def _cordic_gain(iterations):
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1 + 2.0**(-2 * i))
    return gain


ROT_X0 = round(REF_AMPLITUDE * 4 / _cordic_gain(ROT_ITERATIONS))


def zc_length(m):
    return 113 if m == 120 else 239


def zc_root(u, n_zc):
    # q = floor(qbar + 1/2) with qbar = N_ZC (u + 1) / 31 and v = 0; codes 30 and 31 wrap modulo N_ZC
    return ((2 * n_zc * (u + 1) + 31) // 62) % n_zc


def _sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def _wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


# CORDIC
def cordic_rotate(phase):
    """Rotation mode: unsigned 16-bit turn to (i, q) at amplitude 16,384."""
    quadrant = ((phase + 0x2000) >> 14) & 3
    z = _wrap16(phase - quadrant * 0x4000) << ANGLE_FRAC
    x = ROT_X0
    y = 0
    for i in range(ROT_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    return _sat(_round_shift(x, 2), 16), _sat(_round_shift(y, 2), 16)


def cordic_vector(x, y):
    """Vectoring mode: 18-bit (x, y) to a signed 16-bit turn."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (15 + ANGLE_FRAC)
    for i in range(VEC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return _wrap16(_round_shift(z, ANGLE_FRAC))


# REFERENCE SEQUENCES
def dmrs_phase(u, cs, m, n):
    n_zc = zc_length(m)
    q = zc_root(u, n_zc)
    k = n % n_zc
    zc = (q * k * (k + 1) // 2) % n_zc
    shift = (cs * n) % 12
    fraction = (shift * n_zc - 12 * zc) % (12 * n_zc)
    scale = round(2**39 / (12 * n_zc))
    return ((fraction * scale + (1 << 22)) >> 23) & 0xFFFF


def dmrs_sequence(u, cs, m):
    return [cordic_rotate(dmrs_phase(u, cs, m, n)) for n in range(m)]


# CHANNEL ESTIMATE
def ls_estimate(y, r):
    yi, yq = y
    ri, rq = r
    hi = _sat(_round_shift(yi * ri + yq * rq, 14), 16)
    hq = _sat(_round_shift(yq * ri - yi * rq, 14), 16)
    return hi, hq


def smooth(h):
    """[1 2 1] / 4 within each resource block, the edge sample standing in for its missing neighbour."""
    out = []
    for n in range(len(h)):
        left = h[n] if n % CLUSTER == 0 else h[n - 1]
        right = h[n] if n % CLUSTER == CLUSTER - 1 else h[n + 1]
        out.append(tuple((left[c] + 2 * h[n][c] + right[c] + 2) >> 2 for c in range(2)))
    return out


def reciprocal(power):
    """Return (r, shift): 2**23 / power is close to r * 2**-(shift + 15) with r at 15 fraction bits."""
    exponent = max(power.bit_length() - 1, 0)
    mantissa = ((power << (33 - exponent)) >> 18) & 0xFFFF
    r0 = RECIP_TABLE[(mantissa >> 10) & 31]
    error = ((1 << 31) - mantissa * r0) >> 14
    r1 = _round_shift(r0 * error, 16)
    return r1, max(exponent - 8, 0)


def weights(s_antennas):
    power = sum(si * si + sq * sq for si, sq in s_antennas)
    r1, shift = reciprocal(power)
    out = []
    for si, sq in s_antennas:
        wi = si * r1
        wq = -sq * r1
        if shift > 0:
            wi = _round_shift(wi, shift)
            wq = _round_shift(wq, shift)
        out.append((_sat(wi, 16), _sat(wq, 16)))
    return out


def slot_weights(ref, dmrs_beats):
    """Weights of one allocation from its DMRS beats, and the raw estimates."""
    m = len(ref)
    raw = [[ls_estimate(dmrs_beats[n][a], ref[n]) for n in range(m)] for a in range(ANTENNAS)]
    smoothed = [smooth(raw[a]) for a in range(ANTENNAS)]
    table = [weights([smoothed[a][n] for a in range(ANTENNAS)]) for n in range(m)]
    return table, raw


# NOISE AND DRIFT
def _clip_product(h_antennas, w_antennas):
    acc_i = 0
    acc_q = 0
    for (hi, hq), (wi, wq) in zip(h_antennas, w_antennas):
        acc_i += hi * wi - hq * wq
        acc_q += hi * wq + hq * wi
    return _sat(acc_i >> 8, 18), _sat(acc_q >> 8, 18)


def noise_and_drift(raw1, weights0):
    m = len(weights0)
    total_i = 0
    total_q = 0
    spread = 0
    previous = None
    for n in range(m):
        qi, qq = _clip_product([raw1[a][n] for a in range(ANTENNAS)], weights0[n])
        total_i += qi
        total_q += qq
        angle = cordic_vector(qi, qq)
        if previous is not None:
            spread += abs(_wrap16(angle - previous))
        previous = angle
    noise = spread >> (7 if m == 120 else 8)
    while not (-(1 << 17) <= total_i < (1 << 17) and -(1 << 17) <= total_q < (1 << 17)):
        total_i >>= 1
        total_q >>= 1
    angle = cordic_vector(total_i, total_q)
    drift = (angle * DRIFT_SEVENTH + (1 << 15)) >> 16
    return noise, drift


# MRC
SYMBOL_OFFSET = [-3, -2, -1, 1, 2, 3]


def drift_phasor(drift, data_symbol):
    offset = SYMBOL_OFFSET[data_symbol % 6]
    return cordic_rotate((-drift * offset) & 0xFFFF)


def combine(w_antennas, y_antennas, phasor):
    acc_i = 0
    acc_q = 0
    for (wi, wq), (yi, yq) in zip(w_antennas, y_antennas):
        acc_i += wi * yi - wq * yq
        acc_q += wi * yq + wq * yi
    zi = _sat(_round_shift(acc_i, OUTPUT_SHIFT), 18)
    zq = _sat(_round_shift(acc_q, OUTPUT_SHIFT), 18)
    pi, pq = phasor
    out_i = _sat(_round_shift(zi * pi - zq * pq, 14), 16)
    out_q = _sat(_round_shift(zi * pq + zq * pi, 14), 16)
    return out_i, out_q


# SUBFRAME
def allocation_sizes(cfg):
    mode = cfg["alloc_mode"]
    if mode == 0:
        return [240]
    if mode == 1:
        return [120]
    return [120, 120]


def frontend_subframe(cfg, beats):
    sizes = allocation_sizes(cfg)
    per_symbol = sum(sizes)
    symbols = [beats[s * per_symbol:(s + 1) * per_symbol] for s in range(14)]

    def split(symbol):
        parts = []
        start = 0
        for m in sizes:
            parts.append(symbol[start:start + m])
            start += m
        return parts

    points = {}
    est = []
    tables = []
    for alloc, m in enumerate(sizes):
        entry = cfg["alloc"][alloc]
        ref = dmrs_sequence(entry["dmrs_u"], entry["dmrs_cs"], m)
        w0, _ = slot_weights(ref, split(symbols[0])[alloc])
        w1, raw1 = slot_weights(ref, split(symbols[1])[alloc])
        noise, drift = noise_and_drift(raw1, w0)
        est.append({"noise": noise, "drift": drift})
        tables.append((w0, w1))

    for sym in range(2, 14):
        data_symbol = sym - 2
        points[sym] = []
        for alloc, part in enumerate(split(symbols[sym])):
            table = tables[alloc][0 if data_symbol < 6 else 1]
            phasor = drift_phasor(est[alloc]["drift"], data_symbol)
            points[sym].append([combine(table[n], part[n], phasor) for n in range(len(part))])
    return points, est
