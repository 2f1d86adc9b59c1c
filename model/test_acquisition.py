# Carrier estimate, send rule and repeat check

import functools
import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition_range as ar
import ctr_model as cm
import gen_cases
import stimulus as st
import test_model


def test_reset_values():
    config = cm.Config()
    assert (config.timing_kp, config.timing_ki) == (31, 3)
    assert cm.RESET_REGISTERS[cm.TIMING_GAINS] == 0x0000031F
    assert cm.RESET_REGISTERS[cm.ID] == 0x43545202


def test_repeat_check_pieces():
    assert cm.estimate_lanes(24) == (11, 12, 13) and cm.estimate_lanes(32) == (15, 16, 17)

    # Halves of 1600 and 800 give powers 10000 and 2500, a ratio of exactly four
    assert cm.repeat_balance(1600, 0, 2400, 0) == 0
    assert cm.repeat_balance(1616, 0, 2416, 0) == -1
    assert cm.repeat_balance(0, 800, 0, 2400) == 0
    assert cm.repeat_balance(0, 784, 0, 2400) == 1
    assert cm.repeat_balance(-1600, 0, -1600, 0) == -1
    assert cm.repeat_balance(0, 0, 0, 0) == 0

    # The first pair wins a tie, and the first lane of a pair on a tie
    assert cm.best_pair([1, 5, 5, 1, 6, 4], [10, 11, 12, 13, 14, 15]) == (10, 11)
    assert cm.best_pair([1, 3, 8, 1], [0, 1, 2, 3]) == (11, 2)
    assert cm.best_pair([9, 2, 3, 8], [0, 1, 2, 3]) == (11, 0)
    assert cm.outranks(50, 100) and not cm.outranks(49, 101)


# Loaded locks

def loaded_run(mode, carrier, offset, frames=10, model=cm.Model, fade=None, seed=113, **changes):
    """Tracking from a lock loaded offset samples off the header, carrier in Hz at the full rate."""
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=20)], seed=seed, tau=0.5, snr_db=28,
                                carrier_hz=ar.stimulus_hz(carrier))
    samples_i, samples_q = stimulus.i.copy(), stimulus.q.copy()
    if fade is not None:
        first = int(math.floor(stimulus.headers[fade].time))
        samples_i[first:first + 2 * cm.HEADER[mode]] = 0
        samples_q[first:first + 2 * cm.HEADER[mode]] = 0
    acc, symbol_init = gen_cases.lock(stimulus, mode, 0, offset=offset)
    config = gen_cases.base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, **changes)
    result = model(lanes=ar.LANES).run(samples_i, samples_q, gen_cases.configure(0, config))
    case = gen_cases.Case("loaded", "", samples_i, samples_q, [], facts=dict(stimulus=stimulus))
    return stimulus, case, result


def trace(result):
    marks = []
    for frame in result.frames:
        if frame.check:
            marks.append(f"{frame.index}:check{'+move' if frame.moved else ''}")
        elif frame.peak_relative is not None:
            marks.append(f"{frame.index}:{frame.peak_relative}{'F' if frame.found else 'm'}"
                         f"{'E' if frame.estimate_frame else ''}{'S' if frame.sent else ''}")
    return " ".join(marks)


def word_error_turns(frame, carrier):
    """Frequency word in effect during the frame minus the true offset, in turns a frame."""
    word = cm.wrap(frame.freq_in_effect, 32) / 2 ** 32
    return (word - carrier / ar.FULL_RATE) * 2 * cm.frame_length(frame.mode)


def send_faults(result, carrier):
    """Frames sent before the estimate or with their word off the true offset."""
    faults = []
    estimates = [f for f in result.frames if f.estimate_frame]
    for frame in (f for f in result.frames if f.sent):
        if not estimates or frame.index <= estimates[0].index:
            faults.append(f"frame {frame.index} sent before the estimate")
        if abs(word_error_turns(frame, carrier)) > 0.05:
            faults.append(f"frame {frame.index} word {word_error_turns(frame, carrier):+.2f} turns a frame off")
    return faults


class SendsEarly(cm.Model):
    """The model with frames sent before the timing settles, so that the frame after the estimate leaves."""

    def _tracking_frame(self, frame):
        super()._tracking_frame(frame)
        self.timing_settled = frame.settled = True


class KeepsSlope(SendsEarly):
    """The model with the held body slope kept across the carrier estimate."""

    def _tracking_frame(self, frame):
        slope = self.last_slope
        super()._tracking_frame(frame)
        if frame.estimate_frame:
            self.last_slope = slope


def slope_run(model):
    # Hold the timing loop, so that the origin alone brings the peak from rp 260 to a central lane
    carrier = 1.2 * ar.FULL_RATE / (2 * cm.frame_length(0))
    _, case, result = loaded_run(0, carrier, -4.0, frames=10, model=model, fade=7, timing_kp=0, timing_ki=0)
    return case, result, carrier


def test_estimate_clears_the_held_slope(progress):
    # The frame after the estimate is held back until the timing settles, which the loop here never does
    assert not any(f.sent for f in slope_run(cm.Model)[1].frames)
    case, result, carrier = slope_run(SendsEarly)
    frames = result.frames
    estimate = next(f for f in frames if f.estimate_pass == cm.ESTIMATE_PASSES)
    after = frames[estimate.index + 1]
    formed = [f.slope for f in frames[:estimate.index - 1] if f.slope is not None and not f.slope_held]
    rms, right = test_model.constellation(case, result, after)
    progress(f"held slope: {trace(result)}; slope {formed} formed before the estimate in frame "
             f"{estimate.index}, frame {after.index} sent with held slope {after.slope}, phase error "
             f"{rms:.2f} degrees rms")
    assert formed and abs(formed[-1]) > 100000
    assert after.sent and after.slope_held and after.slope == 0
    assert rms < 10 and right > 0.99
    assert send_faults(result, carrier) == []


def test_slope_check_fails_when_the_slope_is_kept(progress):
    case, result, _ = slope_run(KeepsSlope)
    estimate = next(f for f in result.frames if f.estimate_pass == cm.ESTIMATE_PASSES)
    after = result.frames[estimate.index + 1]
    rms, right = test_model.constellation(case, result, after)
    progress(f"held slope kept across the estimate: frame {after.index} slope {after.slope}, phase error "
             f"{rms:.2f} degrees rms, {right:.3f} of quadrants right")
    assert after.slope != 0 and rms > 10


# PN945 repeat check

class StatusRecorder(cm.Model):
    """The model, keeping STATUS bits 5 and 6 at every frame start and after every window."""

    def run(self, samples_i, samples_q, events=()):
        self.flags = []
        return super().run(samples_i, samples_q, events)

    def _frame_start(self, sample, mu, strobe, aligned):
        super()._frame_start(sample, mu, strobe, aligned)
        self.flags.append((len(self.frames) - 1, "start", self.status_flags()))

    def _check_frame(self, frame, start):
        super()._check_frame(frame, start)
        self.flags.append((frame.index, "check", self.status_flags()))

    def _tracking_frame(self, frame):
        super()._tracking_frame(frame)
        self.flags.append((frame.index, "window", self.status_flags()))


@functools.lru_cache(maxsize=None)
def repeat_run(carrier, offset):
    model = None

    def keep(**arguments):
        nonlocal model
        model = StatusRecorder(**arguments)
        return model

    stimulus, case, result = loaded_run(2, carrier, offset, frames=16, model=keep, seed=61)
    return stimulus, result, model.flags


@pytest.mark.parametrize("carrier", [0, 6000, -6000])
@pytest.mark.parametrize("offset", [-1022.0, 1022.0])
def test_repeat_check_moves_to_the_header(carrier, offset, progress):
    stimulus, result, flags = repeat_run(carrier, offset)
    frames = result.frames
    decided = next(f for f in frames if f.balance is not None)
    check = frames[decided.index + 1]
    tracked = [f for f in frames if f.peak_relative is not None]
    errors = [ar.start_error(stimulus, f) for f in tracked]
    progress(f"pn945 loaded {offset:+.0f} samples off at {carrier:+d} Hz: {trace(result)}, balance "
             f"{decided.balance}, pairs {check.check_powers} against {check.check_tracked}, last frame start "
             f"{errors[-1]:+.2f} samples off the header")

    # Decide from the halves, hold everything in the check frame and move
    assert decided.index == 1 and decided.balance == (1 if offset < 0 else -1) and not decided.estimated
    assert check.check and check.moved and not check.found and not check.sent
    assert check.step_in_effect == frames[decided.index + 2].step_in_effect
    assert check.freq_in_effect == frames[decided.index + 2].freq_in_effect == decided.freq_word
    assert frames[check.index + 1].peak_relative is None and tracked[1].run_first
    assert tracked[1].estimated and tracked[1].index == check.index + 2
    assert abs(errors[-1]) < 1 and all(abs(e) < 1 for e in errors[1:])
    assert send_faults(result, carrier) == []
    second = next(f for f in tracked if f.estimate_pass == cm.ESTIMATE_PASSES)
    sent = [f.index for f in tracked[:-1] if f.index > second.index and f.settled]
    assert sent and [f.index for f in frames if f.sent] == sent

    # Report the check frame and the estimate in STATUS
    checking = [index for index, _, value in flags if value & cm.STATUS_CHECK_FRAME]
    estimated = [index for index, _, value in flags if value & cm.STATUS_ESTIMATED]
    assert set(checking) == {check.index}
    assert estimated[0] == second.index and all(index >= second.index for index in estimated)


def test_balanced_header_needs_no_check_frame(progress):
    stimulus, result, flags = repeat_run(6000, 0.0)
    tracked = [f for f in result.frames if f.peak_relative is not None]
    progress(f"pn945 on the header at +6000 Hz: {trace(result)}")
    assert tracked[0].balance == 0 and tracked[0].estimated
    assert not any(f.check for f in result.frames)
    assert not any(value & cm.STATUS_CHECK_FRAME for _, _, value in flags)
    assert send_faults(result, 6000) == []


def test_check_keeps_a_header_that_outranks_the_candidate(monkeypatch, progress):
    # Take every header for one on the repeat, so the check looks before the true header
    monkeypatch.setattr(cm, "BALANCE_FACTOR", 0)
    _, _, result = loaded_run(2, 3000, 0.0, seed=61)
    frames = result.frames
    check = next(f for f in frames if f.check)
    progress(f"pn945 check on the true header: {trace(result)}, pairs {check.check_powers} against "
             f"{check.check_tracked}")
    assert frames[check.index - 1].balance == -1 and not check.moved
    assert frames[check.index + 1].estimated and frames[check.index + 1].peak_relative == 256
    assert send_faults(result, 3000) == []


def test_repeat_check_fails_when_the_candidate_never_outranks(monkeypatch, progress):
    monkeypatch.setattr(cm, "OUTRANK_FACTOR", 0)
    stimulus, _, result = loaded_run(2, 6000, 1022.0, seed=61)
    tracked = [f for f in result.frames if f.peak_relative is not None]
    error = ar.start_error(stimulus, tracked[-1])
    progress(f"pn945 on the repeat with no move: {trace(result)}, last frame start {error:+.1f} samples off "
             f"the header")
    assert abs(error) > 1000


# Send rule against the transmitted frames

def stream_faults(stimulus, result):
    """Sent frames whose start misses their header's first symbol, or whose symbols decide wrongly."""
    faults = []
    levels = np.array([-3.0, -1.0, 1.0, 3.0]) / math.sqrt(5)
    for frame in (f for f in result.frames if f.sent):
        rows = result.symbols[result.symbols["frame"] == frame.index]
        first = ar.header_symbol(stimulus, frame)
        H = cm.header_length(frame.mode)
        sent = stimulus.symbols[first:first + len(rows)]
        values = rows["i"][:len(sent)] + 1j * rows["q"][:len(sent)]
        unit = np.mean(np.abs(np.concatenate([values[:H].real, values[:H].imag])))
        body = values[H:] / unit
        decided = (levels[np.argmin(np.abs(body.real[:, None] - levels), axis=1)]
                   + 1j * levels[np.argmin(np.abs(body.imag[:, None] - levels), axis=1)])
        chips = np.count_nonzero((np.sign(values[:H].real) != np.sign(sent[:H].real))
                                 | (np.sign(values[:H].imag) != np.sign(sent[:H].imag)))
        wrong = np.count_nonzero(np.abs(decided - sent[H:]) > 1e-9)
        error = ar.start_error(stimulus, frame)
        if abs(error) >= 0.5 or chips or wrong:
            faults.append(f"frame {frame.index}: start {error:+.2f} sample, {chips} header chips and {wrong} body "
                          f"symbols wrong")
    return faults


def restart_run():
    # Restart PN420 with 16QAM bodies into tracking on the header at +60 ppm and -3 kHz
    stimulus = st.make_stimulus([st.Segment(0, 30, lead=20, modulation="qam16")], seed=10, tau=0.5, ppm=60.0,
                                snr_db=25, carrier_hz=ar.stimulus_hz(-3000), rms=700.0)
    acc, symbol_init = gen_cases.lock(stimulus, 0, 0)
    config = gen_cases.base_config(0, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    result = cm.Model(lanes=ar.LANES).run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    return stimulus, result


def test_sent_frames_are_the_transmitted_frames(progress):
    stimulus, result = restart_run()
    tracked = [f for f in result.frames if f.peak_relative is not None]
    sent = [f for f in result.frames if f.sent]
    progress(f"pn420 16QAM restart at +60 ppm: timing errors "
             f"{' '.join(f'{f.timing_error_clamped / 65536:+.2f}' for f in tracked)}, frames sent "
             f"{[f.index for f in sent]}")
    assert sent and stream_faults(stimulus, result) == []


def test_stream_check_fails_on_frames_sent_before_the_timing_settles(monkeypatch, progress):
    monkeypatch.setattr(cm, "SETTLED_HEADERS", 1)
    monkeypatch.setattr(cm, "SETTLED_ERROR", 1 << 18)
    faults = stream_faults(*restart_run())
    progress(f"sent without the settled timing: {'; '.join(faults[:3])}")
    assert faults
