#!/usr/bin/env python3
"""Stimulus and expected east-port output for the phase tracker unit bench."""

import argparse
import os
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))
import ctr_model  # noqa: E402

HEADER = {pn: ctr_model.header_length(ctr_model.effective_mode(pn)) for pn in range(4)}
FRAME = {pn: ctr_model.frame_length(ctr_model.effective_mode(pn)) for pn in range(4)}
READ_DELAY = ctr_model.READ_AHEAD
EAST_LATENCY = 8

KIND_SYMBOL = 1
KIND_HEADER = 2
KIND_RESTART = 3
KIND_RESET = 4


def wrap16(x):
    x &= 0xFFFF
    return x - 0x10000 if x >= 0x8000 else x


def body_slope(theta, theta_next, pn):
    return ctr_model.body_slope(wrap16(theta_next - theta), ctr_model.effective_mode(pn))


def aligned_difference(pn):
    """Smallest positive header phase difference whose slope is an odd multiple of 2^14.

    With such a slope some body phases fall exactly halfway between two table
    entries, where an error of one in the 32-bit phase changes the output.
    """
    for d in range(1, 1 << 15):
        slope = body_slope(0, d, pn)
        if slope % (1 << 14) == 0 and (slope >> 14) % 2 == 1:
            return d
    raise SystemExit(f"no aligned slope for mode {pn}")


class Stream:
    def __init__(self, seed, gaps):
        self.random = random.Random(seed)
        self.gaps = gaps
        self.cycle = 24
        self.symbols = []
        self.events = []
        self.restarts = []
        self.resets = []
        self.epoch = 0
        self.segment = 0
        self.position = 0

    def gap(self):
        values = [g for g, _ in self.gaps]
        weights = [w for _, w in self.gaps]
        return self.random.choices(values, weights)[0]

    def run(self, pn, index, count, tracking):
        """Emit count symbols of mode pn from symbol index; tracking(k) gives frame k's state."""
        frame = -1
        for _ in range(count):
            if index == 0:
                frame += 1
            self.symbols.append({
                "cycle": self.cycle,
                "i": self.random.randint(-512, 511),
                "q": self.random.randint(-512, 511),
                "index": index,
                "header": index < HEADER[pn],
                "start": index == 0,
                "tracking": frame >= 0 and tracking(frame),
                "pn": pn,
                "epoch": self.epoch,
                "segment": self.segment,
                "position": self.position,
            })
            self.position += 1
            self.cycle += self.gap()
            index = (index + 1) % FRAME[pn]

    def restart(self, early=None):
        """Pulse track_restart between the last symbol's sample and the next one's."""
        last = self.symbols[-1]["cycle"]
        first = last - 9
        final = self.cycle - 10
        pulse = first + early if early is not None else self.random.randint(first, final)
        pulse = min(pulse, final)
        self.restarts.append((len(self.symbols) - 1, pulse))
        self.events.append((pulse, KIND_RESTART, 0))
        self.segment += 1

    def reset(self, length=17):
        start = self.symbols[-1]["cycle"] + self.random.randint(1, 40)
        self.resets.append((start, len(self.symbols)))
        self.events.append((start, KIND_RESET, length))
        self.cycle = start + length + 12
        self.epoch += 1
        self.segment += 1
        self.position = 0


def build(stream, aligned=False, missed=()):
    """Add the header events and work out the expected east-port beats.

    The header events stand in for loop control: frame k's header is missed
    when k is in missed, a found header that is not the first of its run may
    be sent, and each header carries the last body slope formed in its run.
    """
    symbols = stream.symbols
    frames = [n for n, s in enumerate(symbols) if s["start"]]
    theta = {}
    slope = {}
    found = {}
    run_first = {}
    held = 0

    # Header phase within 32 symbols after the header ends
    for k, first in enumerate(frames):
        s = symbols[first]
        header = HEADER[s["pn"]]
        end = first + header + READ_DELAY - 1
        if not s["tracking"] or end >= len(symbols):
            continue
        if any(symbols[n]["segment"] != s["segment"] for n in (first + header - 1, end)):
            continue
        low = symbols[first + header - 1]["cycle"] + 1
        high = symbols[end]["cycle"]
        cycle = high if stream.random.random() < 0.3 else stream.random.randint(low, high)
        previous = frames[k - 1] if k > 0 else None
        contiguous = (previous is not None and previous in theta and previous + FRAME[symbols[previous]["pn"]] == first
                      and symbols[previous]["segment"] == s["segment"])
        run_first[first] = not contiguous
        found[first] = k not in missed
        if run_first[first]:
            held = 0
        paired = contiguous and found[previous] and not run_first[previous] and found[first]
        if aligned and paired and k % 2 == 1:
            theta[first] = (theta[previous] + aligned_difference(symbols[previous]["pn"])) & 0xFFFF
        else:
            theta[first] = stream.random.randint(0, 0xFFFF)
        if paired:
            held = body_slope(theta[previous], theta[first], symbols[previous]["pn"])
        if contiguous:
            slope[previous] = held
        send = found[first] and not run_first[first]
        stream.events.append((cycle, KIND_HEADER, theta[first] | ((held & 0x1FFFFF) << 16) | (int(send) << 37)))

    for n, s in enumerate(symbols):
        payload = (s["i"] & 0x3FF) | ((s["q"] & 0x3FF) << 10) | (s["index"] << 20)
        payload |= (int(s["header"]) << 33) | (int(s["start"]) << 34) | (int(s["tracking"]) << 35) | (s["pn"] << 36)
        stream.events.append((s["cycle"], KIND_SYMBOL, payload))

    # Frames not yet read at a restart are dropped
    dropped = set()
    for last, _ in stream.restarts:
        for first in frames:
            read_start = first + FRAME[symbols[first]["pn"]] + READ_DELAY
            if first <= last < read_start and symbols[first]["epoch"] == symbols[last]["epoch"]:
                dropped.add(first)

    # Send frames whose own header was found, that do not begin a run, and whose successor tracks
    beats = []
    sent_in_epoch = {}
    for k, first in enumerate(frames):
        s = symbols[first]
        pn = s["pn"]
        if first not in theta or first in dropped or k + 1 >= len(frames):
            continue
        if not found[first] or run_first[first]:
            continue
        successor = symbols[frames[k + 1]]
        if not successor["tracking"] or successor["epoch"] != s["epoch"]:
            continue
        cut = min([r for r, n in stream.resets if n > first], default=None)
        for j in range(FRAME[pn]):
            trigger = first + FRAME[pn] + READ_DELAY + j
            if trigger >= len(symbols) or symbols[trigger]["epoch"] != s["epoch"]:
                break
            cycle = symbols[trigger]["cycle"] + EAST_LATENCY
            if cut is not None and cycle >= cut:
                break
            if j >= HEADER[pn] and first not in slope:
                raise SystemExit(f"frame at symbol {first} is sent without a body slope")
            data = symbols[first + j]
            phase = ctr_model.body_phase(theta[first], slope.get(first, 0), j, ctr_model.effective_mode(pn))
            i, q = ctr_model.rotate(data["i"], data["q"], phase, 10)
            beats.append((cycle, int(j == 0), int(j < HEADER[pn]), pn, i, q))
            if j == 0:
                sent_in_epoch[s["epoch"]] = sent_in_epoch.get(s["epoch"], 0) + 1
    stream.events.sort(key=lambda e: (e[0], e[1]))
    return beats, sent_in_epoch.get(stream.epoch, 0)


def write_case(folder, stream, beats, frames_sent):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "events.hex"), "w") as f:
        for cycle, kind, payload in stream.events:
            f.write(f"{(cycle << 48) | (kind << 44) | payload:018x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as f:
        for cycle, first, header, pn, i, q in beats:
            word = (cycle << 32) | (first << 31) | (header << 30) | (pn << 28) | ((i & 0x3FF) << 10) | (q & 0x3FF)
            f.write(f"{word:014x}\n")
    end = max([stream.events[-1][0]] + [b[0] for b in beats]) + 40
    with open(os.path.join(folder, "meta.hex"), "w") as f:
        f.write(f"{len(stream.events):x}\n{len(beats):x}\n{frames_sent:x}\n{end:x}\n")
    print(f"{os.path.basename(folder)}: {len(stream.symbols)} symbols, {len(stream.events)} events, "
          f"{len(beats)} beats, {frames_sent} frames sent, {end} cycles")


def always(_):
    return True


def case_pn420(seed):
    # Six tracked frames after a partial one, some strobes on consecutive samples
    s = Stream(seed, [(12, 70), (6, 20), (18, 10)])
    s.run(0, 4000, 200 + 7 * FRAME[0] + 40, always)
    return s, True, ()


def case_pn595(seed):
    # Lock lost after two frames, then tracking again
    s = Stream(seed, [(12, 75), (6, 15), (18, 10)])
    s.run(1, 4300, 75 + 8 * FRAME[1] + 40, lambda k: k not in (3, 4))
    return s, True, ()


def case_pn945(seed):
    # Mostly consecutive strobes, through two buffer wraps
    s = Stream(seed, [(6, 60), (12, 40)])
    s.run(2, 4700, 25 + 5 * FRAME[2] + 40, always)
    return s, True, ()


def case_fade(seed):
    # Headers missed right after the run's second, and twice in a row later
    s = Stream(seed, [(12, 70), (6, 20), (18, 10)])
    s.run(0, 4000, 200 + 10 * FRAME[0] + 40, always)
    return s, True, {2, 5, 6}


def case_restart(seed):
    # Restart at a frame start, as in tracking, then one in the middle of a frame
    s = Stream(seed, [(12, 70), (6, 20), (18, 10)])
    s.run(0, 0, 3 * FRAME[0] + 1, always)
    s.restart(early=0)
    s.run(0, 3000, 1200 + 2 * FRAME[0] + 1000, always)
    s.restart()
    s.run(0, 2500, 1700 + 3 * FRAME[0] + 40, always)
    return s, False, ()


def case_mode(seed):
    # PN945 to PN420 at a frame start, with the pulse late in its window
    s = Stream(seed, [(12, 60), (6, 30), (18, 10)])
    s.run(2, 0, 3 * FRAME[2] + 1, always)
    s.restart(early=5)
    s.run(0, 4100, 100 + 3 * FRAME[0] + 40, always)
    return s, False, ()


def case_reset(seed):
    # Core reset while a frame is read, then PN595 from a clean buffer
    s = Stream(seed, [(12, 70), (6, 20), (18, 10)])
    s.run(0, 0, 3 * FRAME[0] + 1500, always)
    s.reset()
    s.run(1, 4000, 375 + 3 * FRAME[1] + 40, always)
    return s, False, ()


CASES = {
    "pn420": case_pn420,
    "pn595": case_pn595,
    "pn945": case_pn945,
    "fade": case_fade,
    "restart": case_restart,
    "mode": case_mode,
    "reset": case_reset,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder that receives one sub-folder per case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        stream, aligned, missed = CASES[name](args.seed)
        beats, frames_sent = build(stream, aligned=aligned, missed=missed)
        write_case(os.path.join(args.out, name), stream, beats, frames_sent)


if __name__ == "__main__":
    main()
