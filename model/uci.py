CODE_BITS = 78
INFO_BITS = 26
PAYLOAD_BITS = 10
STEPS = INFO_BITS
TURNS = 3
STATES = 64
GENERATORS = (0o133, 0o171, 0o165)

SOFT_MIN = -64
SOFT_MAX = 63
METRIC_BITS = 13
THRESHOLD_SHIFT = 10

CRC16_POLY = 0x1021


def _parity(value):
    return bin(value).count("1") & 1


def _wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def crc16(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC16_POLY
    return register


def _outputs(window):
    return [_parity(window & g) for g in GENERATORS]


def _window(info, step):
    window = 0
    for j in range(7):
        window |= info[(step - j) % INFO_BITS] << (6 - j)
    return window


def convolve(info):
    coded = []
    for step in range(INFO_BITS):
        coded += _outputs(_window(info, step))
    return coded


def encode(payload10, rnti):
    payload = [int(b) & 1 for b in payload10]
    parity = crc16(payload) ^ (rnti & 0xFFFF)
    info = payload + [(parity >> (15 - i)) & 1 for i in range(16)]
    return convolve(info)


def accumulate(uci_llrs):
    soft = [0] * CODE_BITS
    for k, llr in enumerate(uci_llrs):
        position = k % CODE_BITS
        soft[position] = min(SOFT_MAX, max(SOFT_MIN, soft[position] + llr))
    return soft


def branch_metrics(soft, step):
    y = soft[3 * step:3 * step + 3]
    metrics = []
    for pattern in range(8):
        total = 0
        for s in range(3):
            bit = (pattern >> s) & 1
            total += -y[s] if bit else y[s]
        metrics.append(total)
    return metrics


def _pattern(window):
    out = _outputs(window)
    return out[0] | (out[1] << 1) | (out[2] << 2)


# Output pattern of the branch into state S from predecessor (S << 1) | 0
BRANCH_PATTERN = [_pattern(state << 1) for state in range(STATES)]


def viterbi(soft):
    metrics = [0] * STATES
    paths = [[0] * INFO_BITS for _ in range(STATES)]
    for t in range(TURNS * STEPS):
        bm = branch_metrics(soft, t % STEPS)
        turn = t // STEPS
        new = [0] * STATES
        new_paths = [None] * STATES
        for state in range(STATES):
            base = (state << 1) & (STATES - 1)
            pattern = BRANCH_PATTERN[state]
            a = _wrap(metrics[base] + bm[pattern], METRIC_BITS)
            b = _wrap(metrics[base | 1] + bm[pattern ^ 7], METRIC_BITS)
            chosen = base | 1 if _wrap(a - b, METRIC_BITS) < 0 else base
            new[state] = b if chosen & 1 else a
            new_paths[state] = list(paths[chosen])
            # The middle turn records each state's input bit, the last only moves paths
            if turn == 1:
                new_paths[state][t % STEPS] = state >> 5
        metrics = new
        if turn > 0:
            paths = new_paths

    best = 0
    for state in range(1, STATES):
        if _wrap(metrics[state] - metrics[best], METRIC_BITS) > 0:
            best = state
    return paths[best]


def correlation(soft, info):
    total = 0
    for step in range(STEPS):
        total += branch_metrics(soft, step)[_pattern(_window(info, step))]
    return total


def threshold(noise, thr_scale):
    return (noise * thr_scale) >> THRESHOLD_SHIFT


def decode(uci_llrs, qam16, noise, thr_scale, ue_table):
    # Positions follow k mod 78 alone, so the modulation does not enter here
    del qam16
    soft = accumulate(uci_llrs)
    info = viterbi(soft)
    payload = info[:PAYLOAD_BITS]
    parity = 0
    for i in range(16):
        parity |= info[PAYLOAD_BITS + i] << (15 - i)
    rnti = parity ^ crc16(payload)
    metric = correlation(soft, info)

    match = None
    for index, (valid, entry) in enumerate(ue_table):
        if valid and (entry & 0xFFFF) == rnti:
            match = index
            break

    if metric <= 0:
        reason = "crc"
    elif match is None:
        reason = "nomatch"
    elif metric < threshold(noise, thr_scale):
        reason = "threshold"
    else:
        reason = "ok"

    result = {"detected": reason == "ok", "ue": 0, "harq": 0, "ndi": 0, "rv": 0,
              "start": 0, "end": 0, "cot": 0, "reason": reason, "rnti": rnti, "metric": metric,
              "payload": payload}
    if reason == "ok":
        result.update({"ue": match,
                       "harq": (payload[0] << 3) | (payload[1] << 2) | (payload[2] << 1) | payload[3],
                       "ndi": payload[4],
                       "rv": (payload[5] << 1) | payload[6],
                       "start": payload[7],
                       "end": payload[8],
                       "cot": payload[9]})
    return result
