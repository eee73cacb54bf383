import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import combiner  # noqa: E402
import frontend  # noqa: E402
import uci  # noqa: E402

ANTENNAS = 4
DATA_SYMBOLS = 12
UCI_SYMBOLS = range(1, 11)

# SC-FDMA symbol of each data symbol, and of the DMRS of slots 0 and 1
DATA_SC_FDMA = [0, 1, 2, 4, 5, 6, 7, 8, 9, 11, 12, 13]
DMRS_SC_FDMA = [3, 10]

SAMPLE_MAX = 32767


def allocation_sizes(cfg):
    mode = cfg["alloc_mode"]
    if mode == 0:
        return [240]
    if mode == 1:
        return [120]
    return [120, 120]


def uci_payload(ue):
    """Ten payload bits a0..a9: process, NDI, RV, start, end, COT sharing."""
    harq = ue["harq"]
    rv = ue["rv"]
    return [(harq >> 3) & 1, (harq >> 2) & 1, (harq >> 1) & 1, harq & 1, ue["ndi"] & 1,
            (rv >> 1) & 1, rv & 1, ue["start"] & 1, ue["end"] & 1, ue.get("cot", 0) & 1]


def data_symbol_range(ue):
    return ue["start"], DATA_SYMBOLS - 1 - ue["end"]


def coded_bits(alloc_cfg, m, ue):
    """Bits of every RE of one allocation: grid[c][r] is a list of Qm bits, or None when nothing is sent."""
    qm = 4 if alloc_cfg["qam16"] else 2
    rows = alloc_cfg["uci_rows"]
    first, last = data_symbol_range(ue)
    e = (m - rows) * (last - first + 1) * qm
    data = combiner.rate_match(ue["w"], alloc_cfg["cb_size"], ue["rv"], e)
    code = uci.encode(uci_payload(ue), ue["rnti"])

    grid = [[None] * m for _ in range(DATA_SYMBOLS)]
    for c in range(DATA_SYMBOLS):
        for r in range(m):
            if r < rows:
                if c in UCI_SYMBOLS:
                    base = (r * 10 + c - 1) * qm
                    grid[c][r] = [code[(base + b) % uci.CODE_BITS] for b in range(qm)]
            elif first <= c <= last:
                base = ((r - rows) * (last - first + 1) + c - first) * qm
                grid[c][r] = data[base:base + qm]
    return grid


def modulate(bits):
    """LTE mapping at unit mean power: bit 0 and 1 give the signs, bit 2 and 3 the outer levels."""
    if bits is None:
        return 0j
    i = 1 - 2 * bits[0]
    q = 1 - 2 * bits[1]
    if len(bits) == 2:
        return complex(i, q) / np.sqrt(2)
    return complex(i * (1 + 2 * bits[2]), q * (1 + 2 * bits[3])) / np.sqrt(10)


def frequency_symbols(alloc_cfg, m, ue):
    """The UE's DFT-spread symbols: twelve data symbols of m subcarriers, 1/sqrt(M) scaling."""
    grid = coded_bits(alloc_cfg, m, ue)
    out = []
    for c in range(DATA_SYMBOLS):
        x = np.array([modulate(bits) for bits in grid[c]])
        out.append(np.fft.fft(x) / np.sqrt(m))
    return out


def reference(alloc_cfg, m):
    phases = [frontend.dmrs_phase(alloc_cfg["dmrs_u"], alloc_cfg["dmrs_cs"], m, n) for n in range(m)]
    return np.exp(2j * np.pi * np.array(phases) / 65536.0)


def channel_gain(channel, sc_fdma, m, step):
    """Gain of each antenna and subcarrier in one SC-FDMA symbol: flat gain, a delay slope and phase drift."""
    n = np.arange(m)
    gains = []
    for a in range(ANTENNAS):
        phase = channel["phase"][a] + channel["drift"] * sc_fdma + 2 * np.pi * channel["delay"][a] * n / m
        gains.append(step * channel["gain"][a] * np.exp(1j * phase))
    return gains


def transmit_subframe(cfg, ues, channels, seed):
    """RE beats of one subframe in arrival order, with their (sym, alloc) tags.

    ues[alloc]: rnti, harq, ndi, rv, start, end, cot, w (soft buffer bits).
    channels[alloc]: gain, phase, delay (four antennas each), drift (radians
    per SC-FDMA symbol), sigma (noise per real dimension, in LSB) and
    optionally step, a gain factor of the data symbols against the DMRS.
    """
    rng = np.random.default_rng(seed)
    sizes = allocation_sizes(cfg)
    symbols = []
    for alloc, m in enumerate(sizes):
        alloc_cfg = cfg["alloc"][alloc]
        ref = reference(alloc_cfg, m)
        per_symbol = [ref, ref] + frequency_symbols(alloc_cfg, m, ues[alloc])
        timing = DMRS_SC_FDMA + DATA_SC_FDMA
        received = []
        for sym in range(14):
            step = channels[alloc].get("step", 1.0) if sym >= 2 else 1.0
            gains = channel_gain(channels[alloc], timing[sym], m, step)
            sigma = channels[alloc]["sigma"]
            antennas = []
            for a in range(ANTENNAS):
                noise = rng.normal(0.0, sigma, m) + 1j * rng.normal(0.0, sigma, m)
                antennas.append(gains[a] * per_symbol[sym] + noise)
            received.append(antennas)
        symbols.append(received)

    beats = []
    tags = []
    for sym in range(14):
        for alloc, m in enumerate(sizes):
            antennas = symbols[alloc][sym]
            for n in range(m):
                beat = []
                for a in range(ANTENNAS):
                    value = antennas[a][n]
                    i = int(np.clip(np.rint(value.real), -SAMPLE_MAX - 1, SAMPLE_MAX))
                    q = int(np.clip(np.rint(value.imag), -SAMPLE_MAX - 1, SAMPLE_MAX))
                    beat.append((i, q))
                beats.append(beat)
                tags.append((sym, alloc))
    return beats, tags


def soft_buffer_bits(cb_size, seed):
    ncb, _ = combiner.buffer_layout(cb_size)
    rng = np.random.default_rng(seed)
    return [int(bit) for bit in rng.integers(0, 2, ncb)]
