MAX_PASSES = 4
BEAT_LANES = 16
HARQ_UE_SHIFT = 15
HARQ_PROCESS_SHIFT = 11

# Column permutation of the turbo sub-block interleaver (five-bit bit reversal)
PERMUTATION = [int(format(i, "05b")[::-1], 2) for i in range(32)]


# CODE BLOCK SIZES

def valid_cb_size(k):
    if k < 40 or k > 6144:
        return False
    if k <= 512:
        return k % 8 == 0
    if k <= 1024:
        return k % 16 == 0
    if k <= 2048:
        return k % 32 == 0
    return k % 64 == 0


def interleaver_rows(cb_size):
    d = cb_size + 4
    rows = (d + 31) // 32
    dummies = 32 * rows - d
    return rows, dummies


def buffer_layout(cb_size):
    rows, dummies = interleaver_rows(cb_size)
    kpi = 32 * rows
    ncb = 3 * kpi
    null = [False] * ncb
    for k in range(kpi):
        first_row = k % rows == 0
        column = PERMUTATION[k // rows]
        if first_row and column < dummies:
            null[k] = True
            null[kpi + 2 * k] = True
        if (column + 32 * (k % rows) + 1) % kpi < dummies:
            null[kpi + 2 * k + 1] = True
    return ncb, null


def k0(cb_size, rv):
    rows, _ = interleaver_rows(cb_size)
    return rows * (24 * rv + 2)


def rate_match(w_bits, cb_size, rv, e):
    ncb, null = buffer_layout(cb_size)
    position = k0(cb_size, rv)
    out = []
    while len(out) < e:
        if not null[position]:
            out.append(w_bits[position])
        position = (position + 1) % ncb
    return out


# STAGING LAYOUT

def staging_macro(row, word, qam16):
    if qam16:
        return (row + word) % 3
    return (2 * row + word) % 3


def staging_writes(allocs, m):
    """Demapper write order of one subframe.

    allocs: list of (row_base, uci_rows, qam16, data_rows), data_rows as
    from the demapper (rows U..M-1, 12*Qm LLRs each). Returns a list of
    (row, col, qam16, [Qm LLRs]) in write order, symbol by symbol.
    """
    writes = []
    for col in range(12):
        for row_base, uci_rows, qam16, data_rows in allocs:
            qm = 4 if qam16 else 2
            for index, llrs in enumerate(data_rows):
                row = row_base + uci_rows + index
                writes.append((row, col, qam16, llrs[col * qm:(col + 1) * qm]))
    return writes


def staging_image(writes):
    """Macro words after a write sequence: dict (macro, address) -> 16 LLRs."""
    image = {}
    for row, col, qam16, llrs in writes:
        qm = 4 if qam16 else 2
        position = col * qm
        word = position // 16
        lane = position % 16
        key = (staging_macro(row, word, qam16), row)
        if lane == 0:
            image[key] = [0] * 16
        for bit, llr in enumerate(llrs):
            image[key][lane + bit] = llr
    return image


# COMBINING

def saturate(value):
    return max(-128, min(127, value))


def llr_sequence(alloc_cfg, uci_result, data_rows):
    qm = 4 if alloc_cfg["qam16"] else 2
    first = uci_result["start"]
    last = 11 - uci_result["end"]
    return [row[c * qm + b] for row in data_rows for c in range(first, last + 1) for b in range(qm)]


def harq_address(ue, harq, beat):
    return (ue << HARQ_UE_SHIFT) | (harq << HARQ_PROCESS_SHIFT) | beat


def pass_visits(cb_size, rv):
    ncb, _ = buffer_layout(cb_size)
    beats = ncb // BEAT_LANES
    start = k0(cb_size, rv)
    first_beat = start // BEAT_LANES
    visits = list(range(first_beat, beats)) + list(range(first_beat))
    if start % BEAT_LANES:
        visits.append(first_beat)
    return visits


def combine(alloc_cfg, m, uci_result, data_rows, store, ndi_state):
    result = {"refused": False, "passes": 0, "dec": [], "writes": []}
    if not uci_result["detected"]:
        return result

    llrs = llr_sequence(alloc_cfg, uci_result, data_rows)
    cb_size = alloc_cfg["cb_size"]
    if not llrs or not valid_cb_size(cb_size):
        result["refused"] = True
        return result
    ncb, null = buffer_layout(cb_size)
    filled = ncb - sum(null)
    passes = -(-len(llrs) // filled)
    if passes > MAX_PASSES:
        result["refused"] = True
        return result
    result["passes"] = passes

    ue = uci_result["ue"]
    harq = uci_result["harq"]
    key = (ue, harq)
    new_data = key not in ndi_state or ndi_state[key] != uci_result["ndi"]
    ndi_state[key] = uci_result["ndi"]

    start_lane = k0(cb_size, uci_result["rv"]) % BEAT_LANES
    visits = pass_visits(cb_size, uci_result["rv"])
    taken = 0
    for pass_index in range(passes):
        for visit, beat in enumerate(visits):
            first_visit = visit == 0
            revisit = start_lane != 0 and visit == len(visits) - 1
            address = harq_address(ue, harq, beat)
            # The revisit reads back the first visit's write, so it is never zeroed
            if new_data and pass_index == 0 and not revisit:
                data = [0] * BEAT_LANES
            else:
                data = list(store.get(address, [0] * BEAT_LANES))
            for lane in range(BEAT_LANES):
                if null[BEAT_LANES * beat + lane]:
                    continue
                if first_visit and lane < start_lane:
                    continue
                if revisit and lane >= start_lane:
                    continue
                if taken >= len(llrs):
                    continue
                data[lane] = saturate(data[lane] + llrs[taken])
                taken += 1
            store[address] = data
            result["writes"].append((address, data))
            if pass_index == passes - 1:
                result["dec"].append((beat, data))
    return result
