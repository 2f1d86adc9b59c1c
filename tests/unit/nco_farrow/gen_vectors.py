#!/usr/bin/env python3
"""Stimulus and expected results for the NCO, Farrow and sine table testbenches."""

import argparse
import importlib.util
import os
import random

RESTART_WITH = 1
RESTART_ALONE = 2
RESET = 4
STROBE = 1


def load_reference(path):
    spec = importlib.util.spec_from_file_location("reference", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def bits(value, width):
    return value & ((1 << width) - 1)


def check_range(values, width):
    for value in values:
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError(f"{value} does not fit {width} bits")


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
    print(f"wrote {len(words)} words to {path}")


def sample_value(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([-2048, 2047, -2047, 0, 1, -1])
    if pick < 0.25:
        return rng.choice([-2048 + rng.randrange(0, 64), 2047 - rng.randrange(0, 64)])
    return rng.randrange(-2048, 2048)


def spacing(rng):
    pick = rng.random()
    if pick < 0.7:
        return 6
    if pick < 0.95:
        return rng.randrange(7, 20)
    return rng.randrange(20, 120)


def reset_event(rng, gap_floor, first):
    # Assert the reset somewhere in the previous sample's computation or after it
    event_at = rng.randrange(first, 16)
    gap = max(gap_floor, event_at + 6 + rng.randrange(0, 4))
    return event_at, gap


def nco_corners():
    # Rotate values that round on a tie by each quarter turn, the first right after a restart
    values = [-2048, -1025, -1024, -1023, 1023, 1024, 1025, 2047]
    for x in values:
        for y in values:
            for turn in range(4):
                yield {"restart": True, "freq": turn << 30, "x": x, "y": y}
                yield {"restart": False, "freq": 0, "x": y, "y": x}


def nco_random(rng, count):
    previous_word = 0x01234567
    for n in range(count):
        # Sweep the phase through every table step at times, else take a random word
        mode = (n // 400) % 4
        if mode == 0:
            freq = rng.randrange(1 << 32)
        elif mode == 1:
            freq = (1 << 22) + rng.randrange(-64, 64)
        elif mode == 2:
            freq = previous_word
        else:
            freq = bits(-(3 << 21) + rng.randrange(-8, 8), 32)
        previous_word = freq
        yield {"restart": None, "freq": freq, "x": sample_value(rng), "y": sample_value(rng)}


def nco_vectors(ref, rng, count):
    stimulus = []
    expected = []
    phase = 0
    samples = list(nco_corners()) + list(nco_random(rng, count))
    for n, sample in enumerate(samples):
        flags = 0
        event_at = 0
        gap = spacing(rng)
        pick = rng.random()
        if sample["restart"] is not None:
            flags = RESTART_WITH if sample["restart"] else 0
        elif pick < 0.01:
            flags |= RESET
            event_at, gap = reset_event(rng, gap, 1)
            # Drop the previous sample's result when the reset lands before its valid cycle
            if event_at <= 4:
                expected.pop()
        elif pick < 0.03:
            flags |= RESTART_ALONE
            event_at = rng.randrange(1, gap)
        elif pick < 0.05:
            flags |= RESTART_WITH
        if flags != 0:
            phase = 0
        freq = sample["freq"]
        x = sample["x"]
        y = sample["y"]
        check_range((x, y), 12)
        out_x, out_y = ref.rotate(x, y, phase, 12)
        check_range((out_x, out_y), 12)
        phase = bits(phase + freq, 32)
        stimulus.append((flags << 88) | (gap << 80) | (event_at << 72) | (freq << 32) | (bits(x, 12) << 12) | bits(y, 12))
        expected.append((n << 24) | (bits(out_x, 12) << 12) | bits(out_y, 12))
    return stimulus, expected


def mu_value(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice([0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF])
    return rng.randrange(0, 1 << 16)


def farrow_corners(rng):
    # Walk every full-scale pattern of a, b, c, d through the fractions that peak the cubic
    fractions = [0, 1, 31428, 32301, 0x8000, 0xC000, 0xFFFF, rng.randrange(1 << 16)]
    for pattern in range(16):
        values = [2047 if (pattern >> k) & 1 else -2048 for k in range(4)]
        for mu in fractions:
            for k, value in enumerate(values):
                yield {"strobe": k == 3, "mu": mu, "newest": (value, -1 - value)}


def farrow_random(rng, count):
    for n in range(count):
        if rng.random() < 0.05:
            high, low = rng.choice([(2047, -2048), (-2048, 2047)])
            newest = (high, low) if n % 2 else (low, high)
        else:
            newest = (sample_value(rng), sample_value(rng))
        yield {"strobe": rng.random() < 0.55, "mu": mu_value(rng), "newest": newest}


def farrow_vectors(ref, rng, count):
    stimulus = []
    expected = []
    history = [(0, 0)] * 3
    last_strobe = False
    samples = list(farrow_corners(rng)) + list(farrow_random(rng, count))
    for n, sample in enumerate(samples):
        flags = 0
        event_at = 0
        gap = spacing(rng)
        # The NCO drops a sample whose reset lands before its valid cycle, so reset from t0+5 on
        if n > 0 and rng.random() < 0.01:
            flags |= RESET
            event_at, gap = reset_event(rng, gap, 5)
            if last_strobe and event_at <= 10:
                expected.pop()
            history = [(0, 0)] * 3
        strobe = sample["strobe"]
        if strobe:
            flags |= STROBE
        mu = sample["mu"]
        newest = sample["newest"]
        check_range(newest, 12)
        index = rng.randrange(0, 1 << 13)
        header = rng.randrange(2)
        frame_start = rng.randrange(2)
        tracking = rng.randrange(2)
        pn = rng.randrange(4)
        a, b, c = history[2], history[1], history[0]
        tags = (index << 7) | (header << 6) | (frame_start << 5) | (tracking << 4) | (pn << 2)
        if strobe:
            out_i = ref.farrow(a[0], b[0], c[0], newest[0], mu)
            out_q = ref.farrow(a[1], b[1], c[1], newest[1], mu)
            check_range((out_i, out_q), 10)
            expected.append((n << 40) | (tags << 20) | (bits(out_i, 10) << 10) | bits(out_q, 10))
        last_strobe = strobe
        history = [newest, history[0], history[1]]
        stimulus.append(
            (flags << 104) | (gap << 96) | (event_at << 88) | (mu << 72) | (index << 59) | (header << 58)
            | (frame_start << 57) | (tracking << 56) | (pn << 54) | (bits(newest[0], 12) << 12) | bits(newest[1], 12)
        )
    return stimulus, expected


def chain_vectors(ref, rng, count):
    # Step the interval accumulator as loop control does, with strobes on consecutive samples at times
    stimulus = []
    expected = []
    phase = 0
    acc = rng.randrange(1 << 24)
    history = [(0, 0)] * 3
    index = 0
    for n in range(count):
        if n % 500 == 0:
            # Steps with fraction bits give mu from every accumulator value, floored
            step = rng.choice([0x800000, 0x800200, 0x7FFE00, 0xA00000, 0x600000, 0x7FFFF0, 0x800013])
            freq = rng.randrange(1 << 32)
        restart = rng.random() < 0.01
        if restart:
            phase = 0
        gap = spacing(rng)
        x = sample_value(rng)
        y = sample_value(rng)
        newest = ref.rotate(x, y, phase, 12)
        phase = bits(phase + freq, 32)
        acc, strobe, mu = ref.interval_step(acc, step)
        tags = 0
        if strobe:
            header = int(index < 420)
            frame_start = int(index == 0)
            tags = (index << 7) | (header << 6) | (frame_start << 5) | (1 << 4)
            a, b, c = history[2], history[1], history[0]
            out_i = ref.farrow(a[0], b[0], c[0], newest[0], mu)
            out_q = ref.farrow(a[1], b[1], c[1], newest[1], mu)
            expected.append((n << 40) | (tags << 20) | (bits(out_i, 10) << 10) | bits(out_q, 10))
            index = (index + 1) % 4200
        history = [newest, history[0], history[1]]
        flags = int(restart) | (int(strobe) << 1)
        stimulus.append((flags << 120) | (gap << 112) | ((mu or 0) << 96) | (tags << 76) | (freq << 32)
                        | (bits(x, 12) << 12) | bits(y, 12))
    return stimulus, expected


def table_vectors(ref):
    expected = []
    for index in range(1024):
        sine, cosine = ref.sin_cos(index << 22)
        expected.append((bits(sine, 12) << 12) | bits(cosine, 12))
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    here = os.path.dirname(os.path.abspath(__file__))
    default_reference = os.path.join(here, "..", "..", "..", "model", "ctr_model.py")
    parser.add_argument("--reference", default=default_reference, help="module with sin_cos, rotate and farrow")
    parser.add_argument("--out", required=True, help="folder for the hex files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=4000)
    args = parser.parse_args()

    ref = load_reference(args.reference)
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    stimulus, expected = nco_vectors(ref, rng, args.samples)
    write_hex(os.path.join(args.out, "nco_stimulus.hex"), stimulus, 24)
    write_hex(os.path.join(args.out, "nco_expected.hex"), expected, 12)
    write_hex(os.path.join(args.out, "nco_meta.hex"), [len(stimulus), len(expected)], 8)

    stimulus, expected = farrow_vectors(ref, rng, args.samples)
    write_hex(os.path.join(args.out, "farrow_stimulus.hex"), stimulus, 28)
    write_hex(os.path.join(args.out, "farrow_expected.hex"), expected, 16)
    write_hex(os.path.join(args.out, "farrow_meta.hex"), [len(stimulus), len(expected)], 8)

    stimulus, expected = chain_vectors(ref, rng, args.samples)
    write_hex(os.path.join(args.out, "chain_stimulus.hex"), stimulus, 32)
    write_hex(os.path.join(args.out, "chain_expected.hex"), expected, 16)
    write_hex(os.path.join(args.out, "chain_meta.hex"), [len(stimulus), len(expected)], 8)

    write_hex(os.path.join(args.out, "sincos_expected.hex"), table_vectors(ref), 6)


if __name__ == "__main__":
    main()
