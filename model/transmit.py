import math
from dataclasses import dataclass

import numpy as np

from crc import crc_bits
from gold import gold_sequence
from idft import idft_gain
from job import Header
from polar import code_construction, mother_code_log2, polar_encode, rate_match
from rm import rm_encode


@dataclass
class JobSpec:
    format3: int = 0
    polar: int = 0
    a: int = 3
    mrb: int = 1
    nsym: int = 1
    nsym_hop1: int = 0
    hop: int = 0
    snr_db: float = 10.0
    segments: int = 0
    payload: list = None
    c_init: int = None
    full_scale: bool = False
    code: tuple = None            # frozen flags and parity-check names as sent, instead of the construction


@dataclass
class JobStimulus:
    spec: JobSpec
    header: Header
    payload: list
    ant_beats: list
    wgt_beats: list


def segment_count(a, e):
    """38.212 section 6.3.1.2.1 for PUCCH."""
    return 2 if a >= 1013 or (a >= 360 and e >= 1088) else 1


def encode_uci(spec, e, rng):
    """Coded bits of the whole job (before scrambling) and the header fields of the code."""
    payload = spec.payload if spec.payload is not None else [int(b) for b in rng.integers(0, 2, spec.a)]
    a = len(payload)
    header = Header(format3=spec.format3, polar=spec.polar, a=a, mrb=spec.mrb, nsym=spec.nsym)
    if not spec.polar:
        codeword = rm_encode(payload)
        return payload, header, [codeword[j % 32] for j in range(e)]

    c = spec.segments or segment_count(a, e)
    length = 6 if a <= 19 else 11
    a_prime = c * -(-a // c)
    padded = [0] * (a_prime - a) + payload
    a_r = a_prime // c
    k_r = a_r + length
    e_r = e // c
    size = 1 << mother_code_log2(k_r, e_r)
    if spec.code is not None:
        flags, pc = spec.code
    else:
        flags, pc = code_construction(k_r, e_r, size, a)
    coded = []
    for block in range(c):
        bits = padded[block * a_r:(block + 1) * a_r]
        bits = bits + crc_bits(bits, length)
        coded += rate_match(polar_encode(bits, flags, pc), k_r, e_r)
    coded += [0] * (e - len(coded))
    header.seg = c - 1
    header.crc = 1 if length == 6 else 2
    header.log2n = size.bit_length() - 1
    header.flags = flags
    header.npc = len(pc)
    header.pc = tuple(list(pc) + [0] * (3 - len(pc)))
    return payload, header, coded


def qpsk(bits):
    b = np.array(bits, dtype=float).reshape(-1, 2)
    return ((1 - 2 * b[:, 0]) + 1j * (1 - 2 * b[:, 1])) / math.sqrt(2)


def target_amplitude(spec, llr_shift, pre_shift):
    """Combined amplitude per component that puts typical LLRs near 16."""
    if not spec.format3:
        return 16.0 * 2 ** llr_shift
    size = 12 * spec.mrb
    gain = math.sqrt(size) * idft_gain(size)
    q_rms = min(6000.0, 16.0 * 2 ** llr_shift / gain)
    return q_rms * 2 ** pre_shift


def pack_samples(r0, r1):
    word = 0
    for i, value in enumerate((r0.real, r0.imag, r1.real, r1.imag)):
        word |= (int(value) & 0xFFFF) << (16 * i)
    return word


def pack_weights(w):
    word = 0
    for a in range(4):
        word |= (int(w[a].real) & 0x3FF) << (20 * a)
        word |= (int(w[a].imag) & 0x3FF) << (20 * a + 10)
    return word


def build_job(spec, rng, llr_shift, pre_shift):
    e = (24 if spec.format3 else 16) * spec.mrb * spec.nsym
    payload, header, coded = encode_uci(spec, e, rng)
    header.hop = spec.hop
    header.nsym_hop1 = spec.nsym_hop1 if spec.hop else spec.nsym
    header.c_init = spec.c_init if spec.c_init is not None else int(rng.integers(0, 1 << 31))

    scramble = gold_sequence(header.c_init, e)
    symbols = qpsk([b ^ s for b, s in zip(coded, scramble)])
    per_prb = 12 if spec.format3 else 8
    per_symbol = per_prb * spec.mrb
    if spec.format3:
        symbols = np.concatenate([np.fft.fft(symbols[s * per_symbol:(s + 1) * per_symbol]) / math.sqrt(per_symbol)
                                  for s in range(spec.nsym)])

    hops = 2 if spec.hop else 1
    gains = (rng.normal(size=(hops, spec.mrb, 4)) + 1j * rng.normal(size=(hops, spec.mrb, 4))) / math.sqrt(2)
    noise_power = 10 ** (-spec.snr_db / 10)
    hop_of = [0 if s < header.nsym_hop1 else 1 for s in range(spec.nsym)]
    prb_of = np.arange(per_symbol) // per_prb
    received = np.zeros((spec.nsym, per_symbol, 4), dtype=complex)
    for s in range(spec.nsym):
        channel = gains[hop_of[s]][prb_of]
        noise = (rng.normal(size=(per_symbol, 4)) + 1j * rng.normal(size=(per_symbol, 4))) * math.sqrt(noise_power / 2)
        received[s] = channel * symbols[s * per_symbol:(s + 1) * per_symbol, None] + noise
    weights = np.conj(gains) / (np.sum(np.abs(gains) ** 2, axis=2, keepdims=True) + noise_power)

    peak = np.max(np.abs(np.concatenate([weights.real.ravel(), weights.imag.ravel()])))
    rms = np.sqrt(np.mean(np.abs(received) ** 2) / 2)
    if spec.full_scale:
        sample_scale = 8 * 2047 / rms
        weight_scale = 512 / peak
    else:
        sample_cap = 600 / rms
        weight_cap = 480 / peak
        product = target_amplitude(spec, llr_shift, pre_shift) * math.sqrt(2)
        share = min(1.0, math.sqrt(product / (sample_cap * weight_cap)))
        sample_scale = sample_cap * share
        weight_scale = weight_cap * share

    def quantize(values, limit_low, limit_high, scale):
        re = np.clip(np.round(values.real * scale), limit_low, limit_high)
        im = np.clip(np.round(values.imag * scale), limit_low, limit_high)
        return re + 1j * im

    samples = quantize(received, -2048, 2047, sample_scale)
    table = quantize(weights, -512, 511, weight_scale)

    ant_beats = [(word, 0, 1) for word in header.beats()]
    for s in range(spec.nsym):
        for re in range(per_symbol):
            ant_beats.append((pack_samples(samples[s, re, 0], samples[s, re, 1]), 0, 0))
            ant_beats.append((pack_samples(samples[s, re, 2], samples[s, re, 3]), 0, 0))
    last = ant_beats[-1]
    ant_beats[-1] = (last[0], 1, last[2])
    wgt_beats = []
    for hop in range(hops):
        for prb in range(spec.mrb):
            wgt_beats.append((pack_weights(table[hop, prb]), int(prb == spec.mrb - 1)))
    return JobStimulus(spec, header, payload, ant_beats, wgt_beats)
