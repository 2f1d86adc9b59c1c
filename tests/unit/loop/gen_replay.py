#!/usr/bin/env python3
"""Run the reference model on a stimulus and write what the loop control testbench replays.

For each case this writes NAME.txt (the apply script), NAME.samples (the sample count),
NAME.replay (the correlator results the model computed) and NAME.expect (the model's frames).
"""

import argparse
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import ctr_model  # noqa: E402
from ctr_model import EV_ADDRESS, EV_APPLY, EV_DATA, Config  # noqa: E402
from stimulus import Segment, lock_timing, make_stimulus, symbol_index  # noqa: E402

from gen_scripts import APPLY as SCRIPT_APPLY, IDLE, line  # noqa: E402

FADE_FRAMES = (12, 13, 14)
ALTERNATE_FRAMES = (12, 14, 16, 18, 20)
UNSETTLE_FRAMES = (12, 13, 14, 15, 16)
PULL_IN_FRAMES = (4, 10)


def apply_events(sample, config):
    """Ring writes and an apply before a sample, as the model takes them."""
    events = []
    for address, value in config.registers().items():
        events.append((sample, EV_ADDRESS, address))
        events.append((sample, EV_DATA, value))
    events.append((sample, EV_APPLY, 0))
    return events


def apply_line(sample, config):
    """The same apply in the testbench script, between the sample before and this one."""
    freq = config.freq_init - (1 << 32) if config.freq_init >= 1 << 31 else config.freq_init
    fields = [config.pn_mode, config.start_state, config.restart, freq, config.step_init, config.acc_init,
              config.symbol_init, config.timing_kp, config.timing_ki, config.carrier_kp, config.carrier_ki,
              config.coarse_threshold, config.track_threshold, config.loss_limit]
    if sample == 0:
        return [line(0, IDLE, 24), line(0, SCRIPT_APPLY, 3, *fields)]
    return [line(sample - 1, SCRIPT_APPLY, 2, *fields)]


def locked(stim, mode, start_state, first_sample, offset=0.0, **fields):
    """A restart whose first sample is first_sample, with the strobes on the symbol centres."""
    acc, _first, instant = lock_timing(stim.tau - first_sample + offset)
    index = symbol_index(stim, first_sample + instant - offset, mode)
    return Config(pn_mode=mode, start_state=start_state, restart=1, acc_init=acc, symbol_init=index, **fields)


def cases():
    result = {}

    # Acquire PN420 from the coarse sweep after reset, first header near sample 3000
    stim = make_stimulus([Segment(0, 62, lead=1500)], seed=11, tau=0.4, carrier_hz=900.0, snr_db=25.0)
    config = Config(track_threshold=0x0010_0000)
    result["acquire"] = (stim, [(0, config)])

    # Acquire the same stream with every strobe at mu 0x4000, so the alignment passes over the
    # strobe at its target sample and the fine peak lies below position 256
    config = Config(restart=1, acc_init=0x6000, track_threshold=0x0010_0000)
    result["late"] = (stim, [(0, config)])

    # Fine search from a loaded start at +100 ppm, header 0.3 sample off the grid, then tracking
    stim = make_stimulus([Segment(0, 40, lead=600)], seed=12, tau=0.3, ppm=100.0, carrier_hz=-700.0)
    config = locked(stim, 0, 1, 0, offset=-0.3, track_threshold=0x0010_0000)
    result["ppm"] = (stim, [(0, config)])

    # PN945 from a loaded lock with a fast step, then a change to PN595 that lands mid-body
    # The second apply is aligned to where the deferred restart falls, found by a first run.
    stim = make_stimulus([Segment(2, 9, lead=300), Segment(1, 10)], seed=13, tau=1.2, ppm=-40.0,
                         carrier_hz=400.0)
    config = locked(stim, 2, 2, 0, step_init=0x8002, track_threshold=0x0100_0000)
    change = int(stim.headers_of(1)[0].time) - 5000

    def second(restart_sample):
        return locked(stim, 1, 2, restart_sample, track_threshold=0x0100_0000)
    result["change"] = (stim, [(0, config), (change, second)])

    # PN945 from locks loaded on the header's repeat, 1,022 samples late and early,
    # which the repeat check moves onto the header, with a carrier offset
    repeat = make_stimulus([Segment(2, 8, lead=1200)], seed=14, tau=0.6, ppm=20.0, carrier_hz=1500.0,
                           snr_db=25.0)
    config = locked(repeat, 2, 2, 0, offset=1022.0)
    result["repeat_late"] = (repeat, [(0, config)])
    config = locked(repeat, 2, 2, 0, offset=-1022.0)
    result["repeat_early"] = (repeat, [(0, config)])

    # PN420 from a lock loaded on the header, so that ten headers settle the timing and six frames are sent
    settle = make_stimulus([Segment(0, 16, lead=600)], seed=15, tau=0.5, carrier_hz=300.0, snr_db=25.0)
    result["settle"] = (settle, [(0, locked(settle, 0, 2, 0))])

    # The same run at +5 ppm with the headers of frames 12 to 14 zeroed after the timing has settled
    # The step coasts on the integrator through the three misses and the frames
    # from 15 on are sent. At 0 ppm every timing error of this stream reads 0,
    # so the coast step would equal the kept one.
    fade = settled_run(19, 5.0)
    zero_headers(fade, FADE_FRAMES)
    result["fade"] = (fade, [(0, locked(fade, 0, 2, 0))])

    # The same run over 24 frames with every second header from 12 to 20 zeroed
    alternate = settled_run(24, 5.0)
    zero_headers(alternate, ALTERNATE_FRAMES)
    result["alternate"] = (alternate, [(0, locked(alternate, 0, 2, 0))])

    # The same run over 30 frames with loss_limit 0 and the headers of frames 12 to 16 zeroed
    # The fourth miss unsettles the run, and frames leave again at the tenth
    # found header within the quarter sample after the fade.
    unsettle = settled_run(30, 5.0)
    zero_headers(unsettle, UNSETTLE_FRAMES)
    result["fade_unsettle"] = (unsettle, [(0, locked(unsettle, 0, 2, 0, loss_limit=0))])

    # A lock loaded 0.4 sample off at +30 ppm with headers 4 and 10 zeroed while the timing pulls in
    # Header 3 lies beyond the quarter sample, so the step keeps its push
    # through miss 4, and header 9 lies within it, so the step coasts through
    # miss 10.
    pull = settled_run(12, 30.0)
    zero_headers(pull, PULL_IN_FRAMES)
    result["pull_in_miss"] = (pull, [(0, locked(pull, 0, 2, 0, offset=0.4))])
    return result


def settled_run(frames, ppm):
    return make_stimulus([Segment(0, frames, lead=600)], seed=15, tau=0.5, ppm=ppm, carrier_hz=300.0, snr_db=25.0)


def zero_headers(stim, frames):
    for frame in frames:
        first = int(math.floor(stim.headers[frame].time))
        stim.i[first:first + 2 * ctr_model.HEADER[0]] = 0
        stim.q[first:first + 2 * ctr_model.HEADER[0]] = 0


def tracked_headers(result):
    """Missed and sent frames, and each tracked frame by index."""
    tracked = {frame.index: frame for frame in result.frames if frame.tracked}
    missed = [index for index, frame in tracked.items() if not frame.found]
    sent = [frame.index for frame in result.frames if frame.sent]
    return tracked, missed, sent


def coasts(tracked, index):
    """A miss whose step is the integrator, where the step before it was not."""
    return tracked[index].step == tracked[index].tint and tracked[index - 1].step != tracked[index - 1].tint


def close(frame):
    return abs(frame.timing_error_clamped) < ctr_model.SETTLED_ERROR and frame.found


def check_fade(result):
    """Refuse a fade replay that misses other headers, sends other frames or does not coast."""
    tracked, missed, sent = tracked_headers(result)
    first = FADE_FRAMES[0]
    if (missed != list(FADE_FRAMES) or not tracked[first - 1].settled or not coasts(tracked, first)
            or sent != [first - 2, first - 1] + list(range(FADE_FRAMES[-1] + 1, 18))):
        raise RuntimeError(f"fade: missed {missed}, sent {sent}, step before the fade {tracked[first - 1].step} "
                           f"against the integrator {tracked[first - 1].tint}")


def check_alternate(result):
    """Refuse an alternating replay unless every miss coasts and every found header from 10 on is sent."""
    tracked, missed, sent = tracked_headers(result)
    wanted = [index for index in range(10, 23) if index not in ALTERNATE_FRAMES]
    if (missed != list(ALTERNATE_FRAMES) or sent != wanted
            or not all(coasts(tracked, index) and tracked[index].settled for index in ALTERNATE_FRAMES)):
        raise RuntimeError(f"alternate: missed {missed}, sent {sent}")


def check_fade_unsettle(result):
    """Refuse the replay unless the fourth miss unsettles the run and frames leave again ten close headers on."""
    tracked, missed, sent = tracked_headers(result)
    first, last = UNSETTLE_FRAMES[0], UNSETTLE_FRAMES[-1]
    after = [index for index in range(last + 1, 30) if index in tracked and close(tracked[index])]
    if (missed != list(UNSETTLE_FRAMES) or not coasts(tracked, first) or not tracked[first + 2].settled
            or tracked[first + 3].settled
            or after[:10] != list(range(last + 1, last + 11)) or sent != [first - 2, first - 1, after[9], 27, 28]):
        raise RuntimeError(f"fade_unsettle: missed {missed}, sent {sent}, close headers after the fade {after}")


def check_pull_in_miss(result):
    """Refuse the replay unless the first miss keeps a step off the integrator and the second coasts."""
    tracked, missed, sent = tracked_headers(result)
    kept, coasted = PULL_IN_FRAMES
    if (missed != list(PULL_IN_FRAMES) or sent or close(tracked[kept - 1]) or not close(tracked[coasted - 1])
            or tracked[kept].step != tracked[kept - 1].step or tracked[kept].step == tracked[kept].tint
            or not coasts(tracked, coasted)):
        raise RuntimeError(f"pull_in_miss: missed {missed}, sent {sent}, steps "
                           f"{[(tracked[k].step, tracked[k].tint) for k in PULL_IN_FRAMES]}")


CHECKS = {"fade": check_fade, "alternate": check_alternate, "fade_unsettle": check_fade_unsettle,
          "pull_in_miss": check_pull_in_miss}


def run_model(stim, applies, lanes):
    events = []
    for sample, config in applies:
        events += apply_events(sample, config)
    model = ctr_model.Model(lanes=lanes)
    return model.run(stim.i, stim.q, events), model


def write_case(folder, name, stim, applies, lanes):
    # Settle applies that depend on where a deferred restart falls
    if any(callable(config) for _, config in applies):
        placeholder = [(sample, config if not callable(config) else config(0)) for sample, config in applies]
        first, _ = run_model(stim, placeholder, lanes)
        deferred = [sample for sample, text in first.notes if "deferred" in text]
        applies = [(sample, config if not callable(config) else config(deferred[0])) for sample, config in applies]
    script = []
    for sample, config in applies:
        script += apply_line(sample, config)
    result, model = run_model(stim, applies, lanes)
    if name in CHECKS:
        CHECKS[name](result)
    total = len(stim.i)

    # Correlator results in the order the testbench meets them
    replay = []
    for sweep in result.sweeps:
        if sweep.best_power is not None:
            replay.append(f"G {sweep.done_sample - 200} {sweep.best_power} {sweep.best_position}")
    for frame in result.frames:
        if frame.fine_peak is not None:
            replay.append(f"C {frame.window_end} {frame.fine_peak} {frame.fine_power}")
        if frame.check:
            # Give both check windows' strongest pairs, before and after
            for pair, position in zip(frame.check_powers, frame.check_positions):
                replay.append(f"X {frame.window_end} {pair} {position}")
        if frame.peak_relative is not None:
            # Give the peak lane's halves and their balance as the correlator forms them
            # whenever the lane is central, so also after the estimate
            kp = frame.peak_relative + frame.origin - (frame.window_start - frame.nref + ctr_model.WINDOW_OFFSET)
            central = kp in ctr_model.estimate_lanes(lanes)
            halves = (0, 0, 0, 0, 0, 0)
            if central:
                half_i, half_q = ctr_model.half_window(model.sums, model.differences, frame.window_start + kp,
                                                       frame.mode)
                balance = ctr_model.repeat_balance(half_i, half_q, frame.header_a_i, frame.header_a_q)
                halves = (half_i, half_q, frame.header_a_i - half_i, frame.header_a_q - half_q, int(balance < 0),
                          int(balance > 0))
            replay.append(f"P {frame.window_end} {frame.peak_relative} {frame.peak_power} {frame.peak_raw} "
                          f"{frame.peak_previous} {frame.peak_next} {int(frame.peak_edge)} {frame.header_a_i} "
                          f"{frame.header_a_q} {int(central)} {' '.join(str(value) for value in halves)}")

    # Frames as the model sees them
    expect = []
    for frame in result.frames:
        words = [f"nref={frame.nref}", f"muref={frame.muref}", f"state={frame.state}", f"cut={int(frame.cut)}"]
        if frame.window_start is not None:
            words += [f"window={frame.window_start}", f"end={frame.window_end}"]
        if frame.check:
            words += ["check=1"]
        if frame.peak_relative is not None:
            words += [f"rel={frame.peak_relative}", f"delta={frame.delta}", f"e={frame.timing_error}",
                      f"ec={frame.timing_error_clamped}", f"theta={frame.theta}", f"step={frame.step}",
                      f"f={frame.freq_word}", f"o={frame.next_origin}", f"missed={frame.missed}"]
        expect.append(" ".join(words))

    with open(os.path.join(folder, name + ".txt"), "w") as out:
        out.write("\n".join(script) + "\n")
    with open(os.path.join(folder, name + ".samples"), "w") as out:
        out.write(f"{total}\n")
    with open(os.path.join(folder, name + ".replay"), "w") as out:
        out.write("\n".join(replay) + "\n")
    with open(os.path.join(folder, name + ".expect"), "w") as out:
        out.write("\n".join(expect) + "\n")
    tracked = sum(1 for frame in result.frames if frame.peak_relative is not None)
    estimated = sum(1 for frame in result.frames if frame.estimate_frame)
    checks = [frame for frame in result.frames if frame.check]
    moved = sum(1 for frame in checks if frame.moved)
    print(f"wrote {name}: {total} samples, {len(result.frames)} frames, {tracked} tracked, "
          f"{len(result.sweeps)} sweeps, {estimated} estimates, {len(checks)} check frames, {moved} moves")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the files")
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--case", action="append", help="only these cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, (stim, applies) in cases().items():
        if args.case and name not in args.case:
            continue
        write_case(args.out, name, stim, applies, args.lanes)


if __name__ == "__main__":
    main()
