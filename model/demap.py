"""Bit-exact model of the soft demapper (max-log LLRs, UCI split, staging order)."""

QAM16_MID = 2590
BASE_SHIFT = 12
LLR_MIN = -8
LLR_MAX = 7

# round(4096 / m) for the six leading bits m = 32 .. 63 of the noise estimate
RECIPROCAL = [(8192 + m) // (2 * m) for m in range(32, 64)]


def noise_gain(noise, llr_gain):
    """Return (product, shift): an LLR is round(metric * product / 2**shift)."""
    noise = max(noise, 1)
    msb = noise.bit_length() - 1
    normalised = (noise << (15 - msb)) & 0xFFFF
    mantissa = (normalised >> 10) & 31
    return llr_gain * RECIPROCAL[mantissa], msb + BASE_SHIFT


def scale(metric, shift):
    """Add half, shift right arithmetically, saturate to 4 bits."""
    coarse = metric >> (shift - 1)
    coarse = min(max(coarse, 2 * LLR_MIN - 1), 2 * LLR_MAX)
    return (coarse + 1) >> 1


def point_llrs(i, q, qam16, noise, llr_gain):
    """LLRs of one IDFT output, bit 0 first (2 for QPSK, 4 for 16QAM)."""
    if i == 0 and q == 0:
        return [0] * (4 if qam16 else 2)
    product, shift = noise_gain(noise, llr_gain)
    metrics = [i * product, q * product]
    if qam16:
        mid = QAM16_MID * product
        metrics += [mid - abs(i * product), mid - abs(q * product)]
    return [scale(metric, shift) for metric in metrics]


def allocation_sizes(cfg):
    """Subcarriers per allocation and the number of allocations."""
    mode = cfg["alloc_mode"]
    m = 240 if mode == 0 else 120
    allocs = 2 if mode == 2 else 1
    return m, allocs


def demap_subframe(cfg, est, td_points):
    """Demap a subframe.

    td_points[sym][alloc] holds the IDFT outputs of data symbol sym (2..13).
    Returns per allocation {"uci": LLRs in UCI index order k,
    "data": rows U..M-1, each 12 * Qm LLRs at position c * Qm + b}.
    """
    m, allocs = allocation_sizes(cfg)
    result = []
    for alloc in range(allocs):
        acfg = cfg["alloc"][alloc]
        qm = 4 if acfg["qam16"] else 2
        rows = acfg["uci_rows"]
        noise = est[alloc]["noise"]
        uci = [0] * (rows * 10 * qm)
        data = [[0] * (12 * qm) for _ in range(m - rows)]
        for sym in range(2, 14):
            col = sym - 2
            points = td_points[sym][alloc]
            for row in range(m):
                i, q = points[row]
                llrs = point_llrs(i, q, acfg["qam16"], noise, acfg["llr_gain"])
                if row >= rows:
                    data[row - rows][col * qm:(col + 1) * qm] = llrs
                elif 1 <= col <= 10:
                    base = (row * 10 + col - 1) * qm
                    uci[base:base + qm] = llrs
        result.append({"uci": uci, "data": data})
    return result
