#!/usr/bin/env python3
"""Check a loop control testbench trace against an event-level reference of loop control."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from ctr_model import (ALIGN_MU, FADE_HEADERS, HEADER, REPEAT_SAMPLES, SETTLED_ERROR,  # noqa: E402
                       SETTLED_HEADERS, SWEEP_WINDOWS, body_slope, carrier_estimate, carrier_filter, cordic,
                       count_missed, estimate_lanes, fine_threshold, interval_mu, origin_step, outranks, refine,
                       repeat_balance, step_phase, timing_error, timing_filter, tracking_entry, wrap)

COARSE, FINE, TRACKING = 0, 1, 2
WINDOWS = SWEEP_WINDOWS
HEADER_LATENCY = 36
CHECK_NONE, CHECK_PENDING, CHECK_DONE = 0, 1, 2

# The interval accumulator and step hold eight bits below the registers' 16
STEP_FRACTION = 8
INTERVAL_ONE = 1 << 24
FIRST_HEADER_LATENCY = 20
ESTIMATE_LATENCY = 75

# The carrier estimate runs twice in a tracking run, and frames are sent after the second once the timing settles
ESTIMATES = 2

RESET_CONFIG = dict(pn=0, start=0, restart=0, freq=0, step=0x8000, acc=0, symbol=0,
                    tkp=0x1F, tki=0x03, ckp=0x10, cki=0x20,
                    cthr=0x400000, tthr=0x400000, loss=4)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class LoopReference:
    """Loop control at the level of samples and results, as the design plan gives it."""

    def __init__(self, lanes, report):
        self.lanes = lanes
        self.report = report
        self.fine_frames = -(-512 // lanes)
        self.frames = []
        self.expected_pulses = []
        self.expected_headers = []
        self.stand_in_errors = []
        self.reset(0)

    # Mode geometry
    def header(self):
        return HEADER[self.pn]

    def frame(self):
        return HEADER[self.pn] + 3780

    def sweep_frames(self):
        span = 2 * self.frame() - (WINDOWS[self.pn] - 1) * 2 * self.header()
        return -(-span // self.lanes)

    def sweep_done(self):
        return WINDOWS[self.pn] * 2 * self.header() - 2 * self.frame() + self.sweep_frames() * self.lanes + 64

    def reset(self, cycle):
        self.config = dict(RESET_CONFIG)
        self.pn = 0
        self.state = COARSE
        self.acc = 0
        self.step = 0x8000 << STEP_FRACTION
        self.freq = 0
        self.tint = 0x8000 << STEP_FRACTION
        self.cint = 0
        self.step_next = 0x8000 << STEP_FRACTION
        self.freq_next = 0
        self.sample_next = 0
        self.symbol_first = True
        self.symbol_init = 0
        self.index = 0
        self.nco_restart = False
        self.nref = 0
        self.muref = 0
        self.frame_tracking = 0
        self.frame_pn = 0
        self.pending = None
        self.restart_pending = False
        self.abort_due = False
        self.clear_due = False
        self.configured = False
        self.sweeps = 0
        self.coarse_position = 0
        self.peak_power_status = 0
        self.peak_position_status = 0
        self.error_status = 0
        self.theta_last = 0
        self.start_sweep()
        self.aligning = False
        self.enter_fine_counts()
        self.schedule = None
        self.origin = 0
        self.missed = 0
        self.theta_previous = None
        self.run_first = False
        self.pair_open = False
        self.slope_held = 0
        self.first_pending = False
        self.peak_expected = False
        self.scan_expected = False
        self.entry = None
        self.new_run()

    @property
    def est_done(self):
        return self.estimates == ESTIMATES

    def new_run(self):
        # The estimates, the settled timing and the repeat check are armed again for a new tracking run
        self.estimates = 0
        self.close_count = 0
        self.settled = False
        self.check_state = CHECK_NONE
        self.check_side = None
        self.check_tracked = None
        self.check_next_frame = False
        self.checking = False
        self.check_results = []
        self.check_delta = 0

    def start_sweep(self):
        self.q = 0
        self.sweep_frame = 0
        self.base = 0
        self.window_next = 0
        self.window_count = 0
        self.best = (0, 0)

    def enter_fine_counts(self):
        self.fine_count = 0
        self.fine_base = 0
        self.average_count = 0
        self.frame_seen = False
        self.schedule_due = False

    # Restart from the configuration
    def restart(self, cycle):
        c = self.config
        self.pn = 0 if c["pn"] == 3 else c["pn"]
        start = COARSE if c["start"] == 3 else c["start"]
        self.state = start
        self.acc = c["acc"] << STEP_FRACTION
        self.step = c["step"] << STEP_FRACTION
        self.freq = c["freq"]
        self.tint = c["step"] << STEP_FRACTION
        self.cint = c["freq"]
        self.step_next = c["step"] << STEP_FRACTION
        self.freq_next = c["freq"]
        self.sample_next = 0
        self.symbol_first = True
        self.symbol_init = c["symbol"] % (HEADER[self.pn] + 3780)
        self.nco_restart = True
        self.pending = None
        self.restart_pending = False
        self.start_sweep()
        self.aligning = False
        self.enter_fine_counts()
        self.schedule = None
        self.origin = 0
        self.missed = 0
        self.theta_previous = None
        self.run_first = False
        self.pair_open = False
        self.first_pending = start == TRACKING
        self.peak_expected = False
        self.scan_expected = False
        self.entry = None
        self.abort_due = True
        self.clear_due = start == FINE
        self.new_run()
        self.expected_pulses.append((cycle + 1, "restart"))
        self.report(f"restart at cycle {cycle} into state {start}, mode {self.pn}")

    def deposit(self, cycle, acc):
        self.acc = acc
        self.report(f"accumulator set to {acc:#08x} at cycle {cycle}")

    def load(self, cycle, fields):
        keys = ["pn", "start", "restart", "freq", "step", "acc", "symbol", "tkp", "tki", "ckp", "cki",
                "cthr", "tthr", "loss"]
        self.config = dict(zip(keys, fields))
        self.config["freq"] &= 0xFFFFFFFF
        self.config["cthr"] &= 0xFFFFFFFF
        self.config["tthr"] &= 0xFFFFFFFF
        self.configured = True
        requested = 0 if self.config["pn"] == 3 else self.config["pn"]
        if self.config["restart"] or requested != self.pn:
            if self.state == TRACKING:
                self.restart_pending = True
            else:
                self.restart(cycle)
        else:
            # An apply without a restart cancels one that waits
            self.restart_pending = False

    def set_schedule(self, target, mode, position, delta):
        self.schedule = dict(target=target & 0xFFFF, mode=mode, position=position, delta=delta & 3)

    def schedule_fine(self, reference):
        self.set_schedule(reference + 2 * self.frame() + self.fine_base - 258, 1, self.fine_base, 0)
        self.fine_count += 1
        self.fine_base = min(self.fine_base + self.lanes, 512 - self.lanes)
        self.frame_seen = False
        self.schedule_due = False

    def schedule_tracking(self, reference, mode, delta, shift=0):
        half = self.lanes // 2
        self.set_schedule(reference + 2 * self.frame() + 256 - half - 258 + self.origin + shift, mode, 256 - half,
                          delta)

    # One accepted sample
    def sample(self, cycle, absolute=None):
        record = {}
        expected_freq = self.freq
        expected_restart = self.nco_restart
        n = self.sample_next
        total = self.acc + self.step
        strobe = total >= INTERVAL_ONE
        mu = int(interval_mu(self.acc))
        self.acc = total & (INTERVAL_ONE - 1)
        self.sample_next = (n + 1) & 0xFFFF
        self.nco_restart = False
        first_after_restart = self.symbol_first and n == 0

        # Sweep position and alignment: the strobe at the target sample if its
        # mu is at least one half, else the first strobe after it
        q = self.q
        align = False
        if self.aligning:
            at_target = q == self.align_target
            align = strobe and (self.align_armed or (at_target and mu >= ALIGN_MU))
            if at_target:
                self.align_armed = True

        if align:
            self.report(f"frame counter aligned at sample {n}, mu {mu:#06x}, "
                        f"{'at' if q == self.align_target else 'after'} the target")

        index = None
        entry_hit = False
        if strobe:
            if align:
                index = 0
            elif self.symbol_first:
                index = self.symbol_init
            elif self.index >= self.frame() - 1:
                index = 0
                if self.entry is not None:
                    index = self.entry[0]
                    entry_hit = True
            else:
                index = self.index + 1
            self.index = index
            self.symbol_first = False
        frame_start = strobe and index == 0

        # Enter tracking at the strobe that ends the last fine frame or a check frame that moves
        if entry_hit:
            self.state = TRACKING
            self.entry = None
            self.checking = False
            self.report(f"tracking entered at sample {n} with index {index}, origin {self.origin}")

        restart_here = frame_start and self.restart_pending
        window = None

        # Coarse sweep windows
        sweeping = self.state == COARSE and not self.aligning
        coarse_done = False
        if sweeping:
            if (self.sweep_frame < self.sweep_frames() and self.window_count < WINDOWS[self.pn]
                    and q == self.window_next):
                window = dict(mode=0, pos=q)
                self.window_count += 1
                self.window_next += 2 * self.header()
            if self.sweep_frame == self.sweep_frames() and q == self.sweep_done():
                coarse_done = True

        # Scheduled windows
        scheduled = False
        if self.schedule is not None and n == self.schedule["target"]:
            s = self.schedule
            window = dict(mode=s["mode"], pos=s["position"], origin=self.origin, delta=s["delta"],
                          halves=int(s["mode"] in (2, 3) and not self.est_done))
            self.schedule = None
            if s["mode"] in (2, 3):
                self.peak_expected = True
            if s["mode"] == 4 and not s.get("after"):
                # The after window starts 2,044 samples after the before window
                self.set_schedule(n + 2 * REPEAT_SAMPLES, 4, s["position"], s["delta"])
                self.schedule["after"] = True
            if s["mode"] == 1 and self.fine_count < self.fine_frames:
                if self.frame_seen or frame_start:
                    self.schedule_fine(n if frame_start else self.nref)
                    scheduled = True
                else:
                    self.schedule_due = True

        # Frame start
        if frame_start:
            self.nref = n
            self.muref = mu
            if not restart_here:
                new_state = self.state
                if align:
                    new_state = FINE
                    self.aligning = False
                    self.expected_pulses.append((cycle + 1, "clear"))
                elif self.pending is not None:
                    new_state = self.pending
                self.pending = None
                if new_state == COARSE and self.state != COARSE:
                    self.start_sweep()
                    self.new_run()
                    q = -1
                self.state = new_state
                self.step = self.step_next
                self.freq = self.freq_next
                if self.state == FINE and not scheduled and (self.fine_count == 0 or self.schedule_due):
                    self.schedule_fine(n)
                    scheduled = True
                if not scheduled:
                    self.frame_seen = True
                if self.state == TRACKING and self.first_pending:
                    self.first_pending = False
                    self.theta_previous = None
                    self.run_first = True
                    self.pair_open = False
                    self.slope_held = 0
                    self.new_run()
                    self.schedule_tracking(n, 3, 0)

                # The frame after a late or early header is the repeat check frame, which forms no pair
                self.checking = self.check_next_frame
                self.check_next_frame = False
                if self.checking:
                    self.pair_open = False
                    self.check_results = []
            self.frames.append(dict(kind="frame", cycle=cycle, nref=n, absolute=absolute, muref=mu,
                                    state=self.state, cut=int(restart_here)))

        record.update(strobe=int(strobe), fs=int(frame_start), count=n, win_start=int(window is not None))
        if strobe:
            record.update(mu=mu, index=index, header=int(index < self.header()))
        if frame_start:
            self.frame_tracking = int(self.state == TRACKING and not restart_here)
            self.frame_pn = self.pn
        elif first_after_restart:
            self.frame_tracking = 0
            self.frame_pn = self.pn
        record.update(tracking=self.frame_tracking, frame_pn=self.frame_pn)
        if window is not None:
            record.update(window, pn=self.pn)

        # Step the sweep counter
        if self.state == COARSE and q >= 0:
            wrap = q == 2 * self.frame() - 1
            self.q = 0 if wrap else q + 1
            if sweeping and wrap:
                self.sweep_frame = min(self.sweep_frame + 1, self.sweep_frames())
                self.base += self.lanes
                self.window_next = self.base
                self.window_count = 0
        if coarse_done:
            self.sweeps += 1
            self.coarse_position = self.best[1]
            self.peak_power_status = self.best[0]
            if self.best[0] >= self.config["cthr"]:
                self.aligning = True
                self.align_armed = False
                self.align_target = (self.best[1] + 1) % (2 * self.frame())
                self.enter_fine_counts()
                self.report(f"coarse result {self.best} at cycle {cycle}, aligning to q {self.align_target}")
            else:
                self.start_sweep()
                self.report(f"coarse sweep found nothing at cycle {cycle}")

        # Deliver the restart notices with the first sample after a restart
        if self.abort_due:
            self.expected_pulses.append((cycle + 1, "abort"))
            if self.clear_due:
                self.expected_pulses.append((cycle + 1, "clear"))
            self.abort_due = False
            self.clear_due = False

        if restart_here:
            self.restart(cycle)
        return expected_freq, expected_restart, record

    # Correlator results
    def results_open(self):
        return not self.abort_due

    def gen(self, cycle, power, position):
        if self.results_open() and self.state == COARSE and not self.aligning:
            if power > self.best[0]:
                self.best = (power, position)

    def average(self, cycle):
        if self.results_open() and self.state == FINE and self.fine_count > 0:
            self.average_count += 1
            if self.average_count == self.fine_frames:
                self.expected_pulses.append((cycle + 1, "scan"))
                self.scan_expected = True

    def scan(self, cycle, position, power):
        if not (self.results_open() and self.scan_expected):
            return
        self.scan_expected = False
        self.peak_power_status = power
        self.peak_position_status = position
        if power >= fine_threshold(self.config["tthr"]):
            self.entry = tracking_entry(position, self.pn)
            self.origin = self.entry[1]
            self.missed = 0
            self.first_pending = True
            self.theta_previous = None
            self.run_first = False
            self.report(f"fine peak {position} power {power}, entry index {self.entry[0]} origin {self.entry[1]}")
        else:
            self.pending = COARSE
            self.report(f"fine peak {position} power {power} below threshold")

    def peak(self, cycle, rel, power, raw, prev, nxt, edge, ai, aq, central, half_i, half_q, second_i, second_q,
             late, early):
        if not (self.results_open() and self.peak_expected):
            return
        self.peak_expected = False
        c = self.config
        ai, aq = signed(ai, 20), signed(aq, 20)
        half_i, half_q = signed(half_i, 20), signed(half_q, 20)

        # Refine from this frame's powers, watch the lock on the average
        delta = 0 if edge else refine(prev, raw, nxt)
        error, clamped = timing_error(rel + self.origin, delta, self.muref)
        theta = cordic(ai, aq)
        up = rel + self.origin
        # Decide found or missed on the peak lane's own power
        found = raw >= c["tthr"]
        origin_next = self.origin + origin_step(rel, delta) if found else self.origin
        delta_origin = origin_next - self.origin
        self.missed = count_missed(self.missed, raw, c["tthr"])
        lost = not found and c["loss"] != 0 and self.missed >= c["loss"]

        # Run the timing filter after a found header
        if found:
            self.tint, self.step_next = timing_filter(self.tint, clamped, c["tkp"], c["tki"])

        # The estimate waits for a found header on a central lane, and in PN945 for the repeat check
        estimating = False
        checking_next = False
        if not self.est_done and central and found:
            if signed(second_i, 20) != ai - half_i or signed(second_q, 20) != aq - half_q:
                self.report(f"cycle {cycle}: second half given is not A - B")
                self.stand_in_errors.append(f"cycle {cycle}: second half {second_i} {second_q} is not A - B")
            if self.pn == 2 and self.check_state != CHECK_DONE:
                balance = repeat_balance(half_i, half_q, ai, aq)
                if (late, early) != (int(balance < 0), int(balance > 0)):
                    self.stand_in_errors.append(f"cycle {cycle}: balance flags {late} {early}, model {balance}")
                if balance == 0:
                    self.check_state = CHECK_DONE
                    estimating = True
                else:
                    self.check_state = CHECK_PENDING
                    self.check_side = balance
                    self.check_tracked = raw + max(prev, nxt)
                    self.check_next_frame = True
                    checking_next = True
                    self.report(f"header {'late' if balance < 0 else 'early'} at cycle {cycle}, check next frame")
            else:
                estimating = True

        # The estimate replaces the carrier filter and starts no pair; a pair
        # needs two found headers, the earlier neither the run's first nor the estimate's
        latency = FIRST_HEADER_LATENCY
        if estimating:
            _, _, _, self.cint = carrier_estimate(self.freq, half_i, half_q, ai, aq, self.pn)
            self.freq_next = self.cint
            self.slope_held = 0
            latency = ESTIMATE_LATENCY
            self.report(f"estimate {self.estimates + 1} at cycle {cycle}, f {self.cint:#010x}")
        elif self.pair_open and found and not self.run_first:
            d = wrap(theta - self.theta_previous, 16)
            self.cint, self.freq_next = carrier_filter(self.cint, d, c["ckp"], c["cki"])
            self.slope_held = body_slope(d, self.pn)
            latency = HEADER_LATENCY
        # Settle on found headers, and unsettle at the fourth miss in a row
        if found:
            close = -SETTLED_ERROR <= clamped < SETTLED_ERROR
            self.settled = close and (self.settled or self.close_count == SETTLED_HEADERS - 1)
            self.close_count = min(self.close_count + 1, SETTLED_HEADERS - 1) if close else 0
        elif self.missed >= FADE_HEADERS:
            if self.settled:
                self.report(f"unsettled at cycle {cycle} by {self.missed} missed headers")
            self.close_count = 0
            self.settled = False

        # Coast on the integrator after a miss while the count runs, and keep the step otherwise
        # The notes say whether the rule moved the step, since a step already
        # on the integrator reads the same under either branch.
        if not found:
            push = self.step_next - self.tint
            if self.close_count != 0:
                self.step_next = self.tint
                self.report(f"coast at cycle {cycle} with count {self.close_count}, push {push} dropped")
            else:
                self.report(f"step kept at cycle {cycle} with count 0, push {push} kept")
        send = found and self.est_done and self.settled
        self.expected_headers.append((cycle + latency, theta, self.slope_held, int(send)))
        self.pair_open = found and not self.run_first and not estimating
        self.run_first = False
        self.estimates += int(estimating)
        self.theta_previous = theta
        self.theta_last = theta

        self.peak_power_status = power
        self.peak_position_status = up & 0xFFFF
        self.error_status = clamped
        self.origin = origin_next
        if lost:
            self.pending = COARSE
            self.report(f"lock lost at cycle {cycle}")
        elif checking_next:
            self.check_delta = delta_origin
            self.schedule_tracking(self.nref, 4, delta_origin, shift=-REPEAT_SAMPLES)
        else:
            self.schedule_tracking(self.nref, 2, delta_origin)
        self.frames.append(dict(kind="header", cycle=cycle, nref=self.nref, muref=self.muref, state=self.state,
                                e=error, ec=clamped, delta=delta, theta=theta, step=self.step_next,
                                f=self.freq_next, o=self.origin, rel=rel, missed=self.missed))

    def check(self, cycle, total, position):
        # Weigh the candidate on the remembered side once both windows have ended
        if not (self.results_open() and self.checking):
            return
        self.check_results.append((total, signed(position, 16)))
        if len(self.check_results) < 2:
            return
        candidate, position = self.check_results[0] if self.check_side < 0 else self.check_results[1]
        if outranks(candidate, self.check_tracked):
            self.entry = tracking_entry(position, self.pn)
            self.origin = self.entry[1]
            self.missed = 0
            self.first_pending = True
            self.theta_previous = None
            self.run_first = False
            self.estimates = 0
            self.close_count = 0
            self.settled = False
            self.check_state = CHECK_NONE
            self.report(f"check at cycle {cycle} moves to {position}, entry index {self.entry[0]}")
        else:
            self.check_state = CHECK_DONE
            self.schedule_tracking(self.nref, 2, self.check_delta)
            self.report(f"check at cycle {cycle} keeps the header ({candidate} against {self.check_tracked})")


def parse(path):
    events = []
    lanes = None
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if words[1] == "lanes":
                    lanes = int(words[2])
                continue
            kind = words[0]
            cycle = int(words[1])
            rest = words[2:]
            events.append((cycle, kind, rest))
    order = {"Z": 0, "K": 1, "H": 1, "D": 1, "V": 2, "S": 3, "L": 4, "G": 5, "A": 5, "C": 5, "P": 5, "X": 5, "T": 6}
    events.sort(key=lambda event: (event[0], order[event[1]]))
    return lanes, events


def check(path, frames_path, verbose):
    lanes, events = parse(path)
    failures = []
    notes = []

    def report(text):
        notes.append(text)
        if verbose:
            print("  " + text)

    model = LoopReference(lanes, report)
    load_cycles = {cycle for cycle, kind, _ in events if kind == "L"}
    pending_records = {}
    absolute_of = {}
    windows = []
    outstanding = []
    pulses = []
    headers = []
    samples = 0
    status = None
    bits_due = []

    def compare_bits(upto):
        # The record of a sample shows the registers after the results of its own cycle
        while bits_due and bits_due[0][0] < upto:
            due, estimated, checking = bits_due.pop(0)
            if (estimated, checking) != (int(model.est_done), int(model.checking)):
                failures.append(f"cycle {due}: estimate and check frame bits {estimated} {checking}, expected "
                                f"{int(model.est_done)} {int(model.checking)}")

    for cycle, kind, rest in events:
        compare_bits(cycle)
        if kind == "K":
            values = []
        elif all(word.lstrip("-").isdigit() for word in rest):
            values = [int(word) for word in rest]
        else:
            failures.append(f"cycle {cycle}: unknown value in {kind} {' '.join(rest)}")
            continue
        if kind == "Z":
            model.reset(cycle + 2)
            model.expected_pulses.append((cycle + 2, "clear"))
            report(f"core reset ends at cycle {cycle}")
        elif kind == "V":
            samples += 1
            freq, restart, record = model.sample(cycle, values[0])
            absolute_of[cycle] = values[0]
            if values[1] & 0xFFFFFFFF != freq:
                failures.append(f"cycle {cycle}: freq_word {values[1]:#x}, expected {freq:#x}")
            if values[2] != int(restart):
                failures.append(f"cycle {cycle}: nco_restart {values[2]}, expected {int(restart)}")
            pending_records[cycle] = record
        elif kind == "S":
            record = pending_records.pop(cycle, None)
            if record is None:
                failures.append(f"cycle {cycle}: record without a sample")
                continue
            (strobe, mu, index, header, fs, tracking, frame_pn, count, win_start, mode, pn, pos, origin, delta,
             frame_ref, state, halves, estimated, checking) = values
            seen = dict(strobe=strobe, fs=fs, count=count, win_start=win_start, tracking=tracking,
                        frame_pn=frame_pn)
            if strobe:
                seen.update(mu=mu, index=index, header=header)
            if win_start:
                seen.update(mode=mode, pn=pn, pos=pos)
                if mode != 0:
                    seen.update(origin=origin, delta=delta & 3, halves=halves)
            for key, value in record.items():
                if seen.get(key) != value:
                    failures.append(f"sample at cycle {cycle}: {key} = {seen.get(key)}, expected {value}")
            if win_start and mode != 0:
                outstanding.append((absolute_of[cycle], mode))
            if fs and frame_ref != record["count"]:
                failures.append(f"cycle {cycle}: frame_ref {frame_ref}, expected {record['count']}")
            if cycle not in load_cycles and state != model.state:
                failures.append(f"cycle {cycle}: state {state}, expected {model.state}")
            if cycle not in load_cycles:
                bits_due.append((cycle, estimated, checking))
        elif kind == "D":
            model.deposit(cycle, values[0])
        elif kind == "L":
            model.load(cycle, values)
        elif kind == "G":
            model.gen(cycle, values[0], values[1])
        elif kind == "A":
            model.average(cycle)
            if outstanding:
                windows.append(outstanding.pop(0))
        elif kind == "C":
            model.scan(cycle, values[0], values[1])
        elif kind == "P":
            model.peak(cycle, *values)
            if outstanding:
                windows.append(outstanding.pop(0))
        elif kind == "X":
            model.check(cycle, *values)
            if outstanding:
                windows.append(outstanding.pop(0))
        elif kind == "K":
            pulses.append((cycle, rest[0]))
            if rest[0] == "abort":
                outstanding.clear()
        elif kind == "H":
            headers.append((cycle, values[0], values[1], values[2]))
        elif kind == "T":
            status = values
        if len(failures) > 20:
            break
    compare_bits(float("inf"))

    # Compare the pulses and header results
    expected = sorted(model.expected_pulses)
    if sorted(pulses) != expected:
        missing = sorted(set(expected) - set(pulses))
        extra = sorted(set(pulses) - set(expected))
        failures.append(f"pulses differ: missing {missing[:6]}, unexpected {extra[:6]}")
    if len(headers) != len(model.expected_headers):
        failures.append(f"{len(headers)} header results, expected {len(model.expected_headers)}")
    for seen, wanted in zip(headers, model.expected_headers):
        if tuple(seen) != tuple(wanted):
            failures.append(f"header result (cycle, phase, slope, send) {seen}, expected {wanted}")

    # Compare the final status
    if status is None:
        failures.append("no status at the end of the trace")
    else:
        (state, configured, missed, _frames, peak_power, peak_position, origin, error, freq, step, phase,
         coarse_position, sweeps, _errors, estimated, checking) = status
        wanted = dict(state=model.state, configured=int(model.configured), missed=model.missed,
                      peak_power=model.peak_power_status, peak_position=model.peak_position_status,
                      origin=model.origin, error=model.error_status, freq=model.freq,
                      step=step_phase(model.step), phase=model.theta_last, coarse_position=model.coarse_position,
                      sweeps=model.sweeps, estimated=int(model.est_done), checking=int(model.checking))
        got = dict(state=state, configured=configured, missed=missed, peak_power=peak_power,
                   peak_position=peak_position, origin=origin, error=error, freq=freq & 0xFFFFFFFF, step=step,
                   phase=phase, coarse_position=coarse_position, sweeps=sweeps, estimated=estimated,
                   checking=checking)
        for key in wanted:
            if got[key] != wanted[key]:
                failures.append(f"status {key} = {got[key]}, expected {wanted[key]}")

    if frames_path:
        with open(frames_path, "w") as out:
            for frame in model.frames:
                out.write(" ".join(f"{key}={value}" for key, value in frame.items()) + "\n")

    failures += [f"stand-in: {text}" for text in model.stand_in_errors]
    headers_tracked = sum(1 for frame in model.frames if frame["kind"] == "header")
    estimates = sum(1 for text in notes if text.startswith("estimate"))
    seconds = sum(1 for text in notes if text.startswith("estimate 2"))
    sent = sum(1 for header in model.expected_headers if header[3])
    coasts = sum(1 for text in notes if text.startswith("coast at") and not text.endswith("push 0 dropped"))
    kept = sum(1 for text in notes if text.startswith("step kept") and not text.endswith("push 0 kept"))
    unsettled = sum(1 for text in notes if text.startswith("unsettled"))
    checked = sum(1 for text in notes if text.startswith("check at"))
    moves = sum(1 for text in notes if text.startswith("check at") and "moves" in text)
    print(f"checked {samples} samples, {len(pulses)} pulses, {len(headers)} header results "
          f"({headers_tracked} tracked frames, {estimates} estimates of which {seconds} second, {sent} sent, "
          f"{coasts} coasts and {kept} kept steps off the integrator, {unsettled} unsettled by a fade, "
          f"{checked} repeat checks, "
          f"{moves} moves)")
    return failures, model, windows, samples


def compare_model(expect_path, model, windows, samples):
    """Compare the frames and windows with those of the reference model."""
    failures = []
    wanted = []
    with open(expect_path) as expect:
        for line in expect:
            if line.strip():
                wanted.append(dict((key, int(value)) for key, value in
                                   (word.split("=") for word in line.split())))
    frames = [frame for frame in model.frames if frame["kind"] == "frame"]
    headers = [frame for frame in model.frames if frame["kind"] == "header"]
    if len(frames) != len(wanted):
        failures.append(f"{len(frames)} frame starts, the model has {len(wanted)}")
    for seen, want in zip(frames, wanted):
        got = dict(nref=seen["absolute"], muref=seen["muref"], state=seen["state"], cut=seen["cut"])
        for key in got:
            if got[key] != want[key]:
                failures.append(f"frame at sample {want['nref']}: {key} {got[key]}, model {want[key]}")
    model_headers = [want for want in wanted if "rel" in want]
    if len(headers) != len(model_headers):
        failures.append(f"{len(headers)} tracked headers, the model has {len(model_headers)}")
    for seen, want in zip(headers, model_headers):
        for key in ("rel", "delta", "e", "ec", "theta", "step", "f", "o", "missed"):
            if seen[key] != want[key]:
                failures.append(f"header of frame at sample {want['nref']}: {key} {seen[key]}, model {want[key]}")
    scheduled = windows
    model_windows = []
    for want in wanted:
        if "window" in want and want["end"] < samples:
            model_windows.append(want["window"])
            if want.get("check"):
                model_windows.append(want["window"] + 2 * REPEAT_SAMPLES)
    if [start for start, _ in scheduled] != model_windows:
        failures.append(f"window starts differ: {[s for s, _ in scheduled][:8]} against the model's "
                        f"{model_windows[:8]}")
    print(f"compared {len(frames)} frames, {len(headers)} tracked headers and {len(scheduled)} windows "
          f"with the model")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--frames", help="write the per-frame trace here")
    parser.add_argument("--expect", help="compare with the reference model's frames in this file")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    failures, model, windows, samples = check(args.trace, args.frames, args.verbose)
    if args.expect:
        failures += compare_model(args.expect, model, windows, samples)
    for failure in failures[:20]:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
