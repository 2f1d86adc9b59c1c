#!/usr/bin/env python3
"""Write the scenario scripts that drive the loop control testbench."""

import argparse
import os

APPLY, CHANNEL, SIGNAL, IDLE, RESET, PACING, ACC, HALVES, ECHO = 1, 2, 3, 4, 5, 6, 7, 8, 9
COARSE, FINE, TRACKING = 0, 1, 2
FRAME = {0: 4200, 1: 4375, 2: 4725}
LOCK = 0x0100_0000


def line(sample, kind, *values):
    fields = [sample, kind] + list(values)
    fields += [0] * (17 - len(fields))
    return " ".join(str(field) for field in fields)


def apply(sample, offset, pn, start, restart, freq=0, step=0x8000, acc=0, symbol=0, timing=(0x1F, 0x03),
          carrier=(0x10, 0x20), coarse=LOCK, track=LOCK, loss=4):
    if freq >= 1 << 31:
        freq -= 1 << 32
    return line(sample, APPLY, offset, pn, start, restart, freq, step, acc, symbol, timing[0], timing[1],
                carrier[0], carrier[1], coarse, track, loss)


def channel(sample, pn, start, ppm=0.0, carrier=0):
    return line(sample, CHANNEL, pn, round(start * 1000), round(ppm * 1000), carrier)


def aligned_symbol(pn, first_strobe, header_strobe):
    """Symbol index for the first strobe so that the strobe of the header start is symbol 0."""
    strobes = (header_strobe - first_strobe) // 2
    return (-strobes) % FRAME[pn]


def locked(pn, restart_at, header, start_state, frames, ppm=0.0, carrier=0, step=0x8000, pacing=None, shift=0):
    """A lock loaded at a sample with the header start at a sample after it, or shift symbols off it."""
    lines = []
    if pacing:
        lines.append(line(0, PACING, *pacing))
    lines.append(channel(0, pn, restart_at + header, ppm, carrier))
    lines.append(line(restart_at, IDLE, 24))
    # With acc_init 0x4000 the strobes fall on odd samples after the restart, each at mu one half,
    # so the header start x is interpolated at the strobe of sample x + 2.
    symbol = aligned_symbol(pn, 1, int(header) + 2 if int(header) % 2 == 1 else int(header) + 3)
    symbol = (symbol + shift) % FRAME[pn]
    lines.append(apply(restart_at, 3, pn, start_state, 1, step=step, acc=0x4000, symbol=symbol))
    total = restart_at + int(header) + frames * 2 * FRAME[pn] + 400
    return lines, total


def scenarios():
    cases = {}

    # Acquire PN420 from the coarse sweep after reset
    # The length covers the sweep and the fine search at 24 lanes, then eight tracked frames.
    lines = [channel(0, 0, 3000.3, 0.0, 60000), apply(0, 2, 0, COARSE, 0)]
    cases["acquire"] = (lines, 35 * 8400 + 9000 + 25 * 8400 + 8 * 8400)

    # Track PN420 at +100 ppm with a carrier offset, samples with random gaps
    lines, total = locked(0, 0, 1001.3, TRACKING, 40, ppm=100.0, carrier=90000, pacing=(6, 3))
    cases["track"] = (lines, total)

    # Track PN945 with a fast step, then lose the signal until lock is lost
    lines, total = locked(2, 0, 2001.0, TRACKING, 26, ppm=-60.0, carrier=-40000, step=0x8002)
    lines.append(line(10 * 9450, SIGNAL, 0))
    cases["lose"] = (lines, total)

    # Fine search from a loaded start in PN595, then tracking
    lines, total = locked(1, 0, 1400.6, FINE, 32, ppm=30.0, carrier=20000)
    cases["fine"] = (lines, total)

    # Fine search with the loaded frame start 90 symbols early and 100 late, so that
    # tracking starts with the frame counter moved back and forward
    lines, total = locked(0, 0, 1201.0, FINE, 30, ppm=-20.0, carrier=10000, shift=90)
    cases["ahead"] = (lines, total)
    lines, total = locked(0, 0, 1201.0, FINE, 30, ppm=20.0, carrier=-10000, shift=-100)
    cases["behind"] = (lines, total)

    # Cancel a waiting restart with an apply without one, then replace a waiting restart
    # into the fine search with one into tracking
    lines, _ = locked(0, 0, 1001.0, TRACKING, 8)
    lines.append(apply(2 * 8400 + 3000, 0, 0, COARSE, 1))
    lines.append(apply(2 * 8400 + 4000, 0, 0, COARSE, 0, timing=(0x18, 0x06)))
    lines.append(apply(4 * 8400 + 3000, 0, 0, FINE, 1, acc=0x1234, symbol=100))
    lines.append(apply(4 * 8400 + 3500, 0, 0, TRACKING, 1, acc=0x4000, symbol=2000, step=0x8001))
    cases["replace"] = (lines, 8 * 8400)

    # Change the mode in tracking, mid-body and mid-header, and restart in the sweep
    lines, _ = locked(2, 0, 1001.0, TRACKING, 4)
    lines.append(apply(3 * 9450 + 5000, 0, 0, TRACKING, 1, acc=0x4000, symbol=8000))
    lines.append(apply(3 * 9450 + 5000 + 3 * 8400 + 300, 4, 2, FINE, 0, acc=0x1234, symbol=4000))
    lines.append(apply(3 * 9450 + 5000 + 3 * 8400 + 9000, 1, 1, COARSE, 1))
    lines.append(apply(3 * 9450 + 5000 + 3 * 8400 + 9000 + 3000, 0, 1, COARSE, 1, step=0x7FF0))
    cases["modes"] = (lines, 3 * 9450 + 5000 + 3 * 8400 + 9000 + 3000 + 2 * 8750)

    # Reset the core in tracking, then load a lock again
    lines, _ = locked(0, 0, 801.0, TRACKING, 6)
    lines.append(line(3 * 8400 + 1234, RESET, 5))
    lines.append(line(3 * 8400 + 1300, IDLE, 10))
    restart = 3 * 8400 + 1300
    header = 3 * 8400 + 801.0 + 8400 - restart
    symbol = aligned_symbol(0, 1, int(header) + 2 if int(header) % 2 == 1 else int(header) + 3)
    lines.append(apply(restart, 2, 0, TRACKING, 1, acc=0x4000, symbol=symbol))
    cases["reset"] = (lines, restart + 6 * 8400)

    # Align after the sweep with acc 0xC00000 at the target sample, where mu is 0x8000 and the
    # strobe there becomes symbol 0, and with 0xC00001, where mu is 0x7FFF and the next one does
    # The testbench sets the accumulator, which only a loop word gives fraction bits.
    for name, acc in (("align_at", 0xC00000), ("align_after", 0xC00001)):
        lines = [channel(0, 0, 3000.3, 0.0, 60000), apply(0, 2, 0, COARSE, 0), line(0, ACC, acc, 1)]
        cases[name] = (lines, 35 * 8400 + 9000 + 2 * 8400)

    # Track PN420 with the accumulator set to 0xA00040 before a body strobe, whose mu is 0xBFFF
    # by the floor where rounding gives 0xC000
    lines, total = locked(0, 0, 1001.0, TRACKING, 4)
    lines.append(line(2 * 8400 + 5001, ACC, 0xA00040, 0))
    cases["floor"] = (lines, total)

    # Load a PN420 lock two symbols off with a carrier offset, so the estimate
    # waits until the origin has brought the peak onto a central lane
    lines, total = locked(0, 0, 1001.3, TRACKING, 8, carrier=400000, shift=1)
    cases["wait"] = (lines, total)
    lines, total = locked(0, 0, 1001.3, TRACKING, 13, carrier=-400000, shift=-2)
    cases["wait_below"] = (lines, total)

    # Track a PN945 header whose power lies in one half of the window, as a
    # window on the repeat sees it, with a true header 1,022 samples before or
    # after it at full, at 0.75 and at 0.6 of its level, or none: the check
    # frame moves the frame onto a full or 0.75 header and keeps the tracked
    # one otherwise, and the estimate follows
    for name, weights, offset, level in (("repeat_late", (1000, 0), -1022, 1000),
                                         ("repeat_early", (0, 1000), 1022, 1000),
                                         ("repeat_close", (1000, 0), -1022, 750),
                                         ("repeat_weak", (1000, 0), -1022, 600),
                                         ("repeat_none", (0, 1000), 1022, 0)):
        lines, total = locked(2, 0, 3001.0, TRACKING, 8, carrier=200000)
        lines.append(line(0, HALVES, *weights))
        lines.append(line(0, ECHO, offset, level))
        cases[name] = (lines, total)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the scripts")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, (lines, total) in scenarios().items():
        with open(os.path.join(args.out, name + ".txt"), "w") as script:
            script.write("\n".join(lines) + "\n")
        with open(os.path.join(args.out, name + ".samples"), "w") as count:
            count.write(f"{total}\n")
        print(f"wrote {name}: {len(lines)} lines, {total} samples")


if __name__ == "__main__":
    main()
