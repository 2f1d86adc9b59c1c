# DTMB-like stimulus

import math
from dataclasses import dataclass, field

import numpy as np

from ctr_model import BODY, frame_length, header_length, pn_chips

SYMBOL_RATE = 7.56e6
SAMPLE_RATE = 2 * SYMBOL_RATE


@dataclass
class Segment:
    mode: int
    frames: int
    lead: int = 0
    modulation: str = "qpsk"


@dataclass
class Header:
    symbol: int
    mode: int
    time: float
    modulation: str = "qpsk"


@dataclass
class Stimulus:
    i: np.ndarray
    q: np.ndarray
    symbols: np.ndarray
    headers: list
    tau: float
    samples_per_symbol: float
    clipped: int
    scale: float
    notes: dict = field(default_factory=dict)

    def symbol_time(self, k):
        return self.tau + k * self.samples_per_symbol

    def nearest_symbol(self, time):
        return int(math.floor((time - self.tau) / self.samples_per_symbol + 0.5))

    def headers_of(self, mode):
        return [h for h in self.headers if h.mode == mode]


def header_symbols(mode):
    chips = np.array(pn_chips(mode), dtype=np.float64)
    return (1 - 2 * chips) * (1 + 1j)


def body_symbols(count, modulation, rng):
    if modulation == "qpsk":
        return rng.choice([-1.0, 1.0], count) + 1j * rng.choice([-1.0, 1.0], count)
    if modulation == "qam16":
        levels = np.array([-3.0, -1.0, 1.0, 3.0]) / math.sqrt(5)
        return rng.choice(levels, count) + 1j * rng.choice(levels, count)
    raise ValueError(f"unknown modulation {modulation}")


def frame_sequence(segments, rng):
    pieces = []
    headers = []
    k = 0
    for segment in segments:
        if segment.lead:
            pieces.append(body_symbols(segment.lead, segment.modulation, rng))
            k += segment.lead
        for _ in range(segment.frames):
            headers.append((k, segment.mode, segment.modulation))
            pieces.append(header_symbols(segment.mode))
            pieces.append(body_symbols(BODY, segment.modulation, rng))
            k += frame_length(segment.mode)
    return np.concatenate(pieces), headers


def root_raised_cosine(t, beta):
    t = np.asarray(t, dtype=np.float64)
    out = np.empty_like(t)
    singular = np.abs(np.abs(4 * beta * t) - 1) < 1e-9
    centre = np.abs(t) < 1e-12
    regular = ~(singular | centre)
    x = t[regular]
    out[regular] = ((np.sin(np.pi * x * (1 - beta)) + 4 * beta * x * np.cos(np.pi * x * (1 + beta)))
                    / (np.pi * x * (1 - (4 * beta * x) ** 2)))
    out[centre] = 1 - beta + 4 * beta / np.pi
    out[singular] = beta / math.sqrt(2) * ((1 + 2 / np.pi) * math.sin(np.pi / (4 * beta))
                                           + (1 - 2 / np.pi) * math.cos(np.pi / (4 * beta)))
    return out


def make_stimulus(segments, seed=1, tau=0.0, ppm=0.0, carrier_hz=0.0, phase=0.0, snr_db=30.0,
                  rms=520.0, beta=0.05, span=12, tail=0, extra_samples=0):
    """Render symbols at two samples a symbol with the given timing, clock and carrier offsets.

    Symbol k is centred at sample tau + k * 2 * (1 + ppm/1e6); a positive ppm is a receiver
    sample clock running fast. The carrier offset is in Hz at the 15.12 MHz sample rate.
    """
    rng = np.random.default_rng(seed)
    symbols, header_list = frame_sequence(segments, rng)
    if tail:
        symbols = np.concatenate([symbols, body_symbols(tail, segments[-1].modulation, rng)])
    sps = 2.0 * (1.0 + ppm * 1e-6)
    count = int(math.floor(tau + (len(symbols) - 1) * sps)) + 1 + extra_samples
    count = max(count, 0)

    # Shape the symbols with a windowed root-raised-cosine pulse
    n = np.arange(count, dtype=np.float64)
    t = (n - tau) / sps
    centre = np.floor(t).astype(np.int64)
    signal = np.zeros(count, dtype=np.complex128)
    pad = span + 2
    padded = np.concatenate([np.zeros(pad), symbols, np.zeros(pad)])
    for offset in range(-span, span + 2):
        k = centre + offset
        dt = t - k
        taper = 0.5 * (1 + np.cos(np.pi * np.clip(dt, -span - 1, span + 1) / (span + 1)))
        signal += padded[np.clip(k, -pad, len(symbols) + pad - 1) + pad] * root_raised_cosine(dt, beta) * taper

    # Apply the carrier offset and noise
    signal *= np.exp(1j * (2 * np.pi * carrier_hz / SAMPLE_RATE * n + phase))
    level = math.sqrt(np.mean(np.abs(signal) ** 2) / 2) if count else 1.0
    sigma = level * 10 ** (-snr_db / 20)
    signal += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))

    # Scale to the 12-bit input
    scale = rms / (math.sqrt(np.mean(np.abs(signal) ** 2) / 2) if count else 1.0)
    i = np.round(signal.real * scale)
    q = np.round(signal.imag * scale)
    clipped = int(np.count_nonzero((i > 2047) | (i < -2048)) + np.count_nonzero((q > 2047) | (q < -2048)))
    i = np.clip(i, -2048, 2047).astype(np.int64)
    q = np.clip(q, -2048, 2047).astype(np.int64)
    headers = [Header(symbol=k, mode=mode, time=tau + k * sps, modulation=modulation)
               for k, mode, modulation in header_list]
    return Stimulus(i=i, q=q, symbols=symbols, headers=headers, tau=tau, samples_per_symbol=sps,
                    clipped=clipped, scale=scale)


def lock_timing(tau, k_offset=0.0):
    """Interval accumulator start for step 0x8000 that puts the strobes at tau + 2k + k_offset.

    Returns (acc_init, first strobe sample, instant of the first strobe).
    """
    x = (tau + k_offset) % 2.0
    parity = max(0, math.ceil(x) - 1)
    fraction = x - parity
    if fraction <= 0:
        parity, fraction = 1, 1.0
    if parity == 0:
        acc = 65536 - int(round(fraction * 32768))
        acc = max(32768, min(65535, acc))
        first = 0
        mu = min(0xFFFF, 2 * (65536 - acc))
    else:
        acc = 32768 - int(round(fraction * 32768))
        acc = max(0, min(32767, acc))
        first = 1
        mu = min(0xFFFF, 2 * (65536 - acc - 32768))
    return acc, first, first - 2 + mu / 65536


def symbol_index(stimulus, instant, mode):
    """Symbol index of the symbol nearest to a strobe instant, counted from the next header of the mode."""
    k = stimulus.nearest_symbol(instant)
    ahead = [h.symbol for h in stimulus.headers if h.mode == mode and h.symbol >= k]
    anchor = min(ahead) if ahead else max(h.symbol for h in stimulus.headers if h.mode == mode)
    return (k - anchor) % frame_length(mode)


def carrier_word(carrier_hz):
    return int(round(carrier_hz / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF
