# TWIDDLES
# Q14 cosine of k * 22.5 degrees, k = 0..4
COS16 = [16384, 15137, 11585, 6270, 0]

# Q16 gain 4 / sqrt(M) times the cosine of k * 22.5 degrees
GAIN_COS = {
    240: [16921, 15633, 11965, 6476, 0],
    120: [23930, 22109, 16921, 9158, 0],
}

# Q14 and Q13 constants of the 3-point and 5-point transforms
C3 = 14189        # sqrt(3) / 2, Q14
C5_DIFF = 9159    # (cos 72 - cos 144) / 2, Q14
C5_F = 9630       # sin 144, Q14
C5_EMF = 5952     # sin 72 - sin 144, Q14
C5_EPF = 25212    # sin 72 + sin 144, Q14


def cos_sin(table, e):
    """Cosine and sine of e * 22.5 degrees from a quarter table."""
    e %= 16
    quadrant, r = divmod(e, 4)
    c = table[r]
    s = table[4 - r]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def rotate(v, cs, shift):
    c, s = cs
    i, q = v
    return (rnd(i * c - q * s, shift), rnd(i * s + q * c, shift))


def bitrev2(x):
    return ((x & 1) << 1) | ((x >> 1) & 1)


# STAGES
def radix2(stream, d, minus_j):
    """Radix-2 DIF stage with delay d: sums of a group, then its differences.

    With minus_j set, the second half of every odd group is multiplied by -j
    before the butterfly.
    """
    out = []
    for g in range(len(stream) // (2 * d)):
        first = stream[2 * d * g:2 * d * g + d]
        second = stream[2 * d * g + d:2 * d * (g + 1)]
        if minus_j and g % 2 == 1:
            second = [(q, -i) for i, q in second]
        out += [(a[0] + b[0], a[1] + b[1]) for a, b in zip(first, second)]
        out += [(a[0] - b[0], a[1] - b[1]) for a, b in zip(first, second)]
    return out


def rot1_exponent(p, m):
    block, jl = p // 60, (p % 60) // 15
    if m == 240:
        return -(jl * bitrev2(block))
    return -(2 * jl * block)


def block_ka(block, m):
    """Frequency index of the 16-point (8-point) part of a 15-point block."""
    q, r = divmod(block, 4)
    if m == 240:
        return bitrev2(q) + 4 * bitrev2(r)
    return q + 2 * bitrev2(r)


def rot2_exponent(p, m):
    block, b = divmod(p, 15)
    ka = block_ka(block, m)
    return b * ka if m == 240 else 2 * b * ka


def radix3(stream):
    """3-point transforms over 15-point blocks, outputs doubled."""
    out = []
    for base in range(0, len(stream), 15):
        y = [[], [], []]
        for m in range(5):
            e = [stream[base + m + 5 * j] for j in range(3)]
            s = m % 3
            x0, x1, x2 = e[s], e[(s + 2) % 3], e[(s + 1) % 3]
            t = (x1[0] + x2[0], x1[1] + x2[1])
            d = (x1[0] - x2[0], x1[1] - x2[1])
            y0 = (2 * (x0[0] + t[0]), 2 * (x0[1] + t[1]))
            a = (2 * x0[0] - t[0], 2 * x0[1] - t[1])
            md = (rnd(d[0] * C3, 13), rnd(d[1] * C3, 13))
            y[0].append(y0)
            y[1].append((a[0] - md[1], a[1] + md[0]))
            y[2].append((a[0] + md[1], a[1] - md[0]))
        out += y[0] + y[1] + y[2]
    return out


def radix5(stream):
    """5-point transforms over 5-point blocks, outputs times four."""
    out = []
    for base in range(0, len(stream), 5):
        x = stream[base:base + 5]
        p1 = (x[1][0] + x[4][0], x[1][1] + x[4][1])
        p2 = (x[2][0] + x[3][0], x[2][1] + x[3][1])
        q1 = (x[1][0] - x[4][0], x[1][1] - x[4][1])
        q2 = (x[2][0] - x[3][0], x[2][1] - x[3][1])
        s = (p1[0] + p2[0], p1[1] + p2[1])
        dp = (p1[0] - p2[0], p1[1] - p2[1])
        sq = (q1[0] + q2[0], q1[1] + q2[1])
        y0 = (4 * (x[0][0] + s[0]), 4 * (x[0][1] + s[1]))
        a1 = (4 * x[0][0] - s[0], 4 * x[0][1] - s[1])
        m2 = (rnd(dp[0] * C5_DIFF, 12), rnd(dp[1] * C5_DIFF, 12))
        m3 = (rnd(sq[0] * C5_F, 12), rnd(sq[1] * C5_F, 12))
        m4 = (rnd(q1[0] * C5_EMF, 12), rnd(q1[1] * C5_EMF, 12))
        m5 = (rnd(q2[0] * C5_EPF, 12), rnd(q2[1] * C5_EPF, 12))
        big_a = (m3[0] + m4[0], m3[1] + m4[1])
        big_b = (m3[0] - m5[0], m3[1] - m5[1])
        u1 = (a1[0] + m2[0], a1[1] + m2[1])
        u2 = (a1[0] - m2[0], a1[1] - m2[1])
        y1 = (u1[0] - big_a[1], u1[1] + big_a[0])
        y4 = (u1[0] + big_a[1], u1[1] - big_a[0])
        y2 = (u2[0] - big_b[1], u2[1] + big_b[0])
        y3 = (u2[0] + big_b[1], u2[1] - big_b[0])
        out += [y0, y1, y2, y3, y4]
    return out


def saturate(x):
    return max(-32768, min(32767, x))


def production(points, m):
    """Outputs in the order in which the RTL writes them to the reorder buffer."""
    s = [(int(i), int(q)) for i, q in points]
    if m == 240:
        s = radix2(s, 120, False)
    s = radix2(s, 60, m == 240)
    s = [rotate(v, cos_sin(COS16, rot1_exponent(p, m)), 14) for p, v in enumerate(s)]
    s = radix2(s, 30, False)
    s = radix2(s, 15, True)
    s = [rotate(v, cos_sin(GAIN_COS[m], rot2_exponent(p, m)), 16) for p, v in enumerate(s)]
    s = radix3(s)
    s = radix5(s)
    return [(saturate(rnd(i, 5)), saturate(rnd(q, 5))) for i, q in s]


def production_index(k, m):
    """Position in production order of output k."""
    p = m // 15
    ka = (-k) % p
    kb = k % 15 if m == 240 else (2 * k) % 15
    k3 = (-kb) % 3
    k5 = (2 * kb) % 5
    if m == 240:
        block = 4 * bitrev2(ka % 4) + bitrev2(ka // 4)
    else:
        block = 4 * (ka % 2) + bitrev2(ka // 2)
    return 15 * block + 5 * k3 + k5


def idft(points, m):
    if m not in (120, 240) or len(points) != m:
        raise ValueError("idft takes 120 or 240 points")
    prod = production(points, m)
    return [prod[production_index(k, m)] for k in range(m)]
