Badlands-CTR design plan
========================

Badlands-CTR recovers carrier frequency, carrier phase and symbol timing for a
DTMB demodulator. It takes complex baseband from the decimation filter at two
samples per symbol and hands the channel estimator one symbol-rate stream with
frame markers. It is one flat hard macro on IHP SG13G2, clocked at 120 MHz
(8.333 ns), with five single-port SRAMs. This plan is the specification of the
block: every number that the reference model, the RTL and the testbench share
is given here once. The ports, the ring protocol and the register map are in
the interface description.

Frame structure
---------------

A frame is a header of H symbols followed by a body of 3,780 symbols, so a
frame holds F = H + 3780 symbols.

========  =====  =====  ===========  ===================  ==============
Mode      H      F      ``pn_mode``  Header generator      Seed
========  =====  =====  ===========  ===================  ==============
PN420     420    4200   0            x^8+x^6+x^5+x+1       all ones
PN595     595    4375   1            x^10+x^3+1            all ones
PN945     945    4725   2            x^9+x^4+1             all ones
========  =====  =====  ===========  ===================  ==============

Header chip j (j = 0 .. H-1) is bit N-1 of an N-stage shift register r that
starts at the seed for every header. After each chip the register shifts left
by one and takes as its new bit 0 the XOR of the bits r[t-1] for every term x^t
of the generator with t >= 1 (x^N included). The three generators are maximal,
with periods 255, 1023 and 511. A header symbol carries (1+j) for chip 0 and
-(1+j) for chip 1, and every header of a stream has the same phase. Code 3 of
``pn_mode`` is treated as PN420.

Arithmetic conventions
----------------------

Every product, and every division by a power of two, is rounded to nearest
with ties away from zero and then saturated to the stated width::

    rnd(x, k) = sign(x) * floor((|x| + 2^(k-1)) / 2^k)     (k >= 1)
    satN(x)   = min(max(x, -2^(N-1)), 2^(N-1) - 1)

Where a sum of products is rounded, it is rounded once. The CORDIC's
micro-rotations use arithmetic shifts (floor), since they are not products.
Phases wrap: a 32-bit phase spans one turn, as does a 16-bit one.

Sine and cosine come from one table of 257 quarter-wave entries
``Q[a] = round(2047 * sin(2*pi*a/1024))`` for a = 0 .. 256 (Q[256] = 2047).
A 32-bit phase p selects entry ``a = ((p + 2^21) >> 22) mod 1024``; with
quadrant ``d = a >> 8`` and ``r = a mod 256``:

===  ===========  ===========
d    sin          cos
===  ===========  ===========
0    Q[r]         Q[256-r]
1    Q[256-r]     -Q[r]
2    -Q[r]        -Q[256-r]
3    -Q[256-r]    Q[r]
===  ===========  ===========

Both values are 12-bit signed with 2047 standing for one. A rotation of a
complex value (x, y) by the phase -p is::

    x' = satW(rnd(x*cos + y*sin, 11))
    y' = satW(rnd(y*cos - x*sin, 11))

with W the width of the result.

Samples and the interval accumulator
------------------------------------

Samples are numbered n = 0, 1, 2, ... in the order they are accepted, from the
last core reset or restart. The sample count kept in hardware is n modulo
2^16; differences of sample counts are taken modulo 2^16 as signed values.

The interval accumulator ``acc`` (24 bits) steps once per sample by the
interval step ``step`` (24 bits, 0x800000 for exactly two samples a symbol)::

    sum = acc + step                 (25 bits)
    strobe(n) = sum >= 2^24
    mu(n)     = min(0xFFFF, floor((2^24 - acc) / 128))     (only when strobe(n))
    acc       = sum mod 2^24

``acc`` is the value before sample n's step. A strobe at sample n produces one
symbol, interpolated between samples n-2 and n-1 at fraction ``mu / 2^16``
from sample n-2. One unit of the step moves the strobes by 2F / 2^23 samples
over a frame (0.001 sample in PN420), so the timing loop can hold the rate
that a sample clock offset needs. Release 1.1 and earlier used a 16-bit
accumulator and step, whose unit moved a PN420 frame by 0.256 sample.

mu is floored, not rounded. This is the one exception to the rounding rule,
because mu is taken directly from bits 22:7 of ``2^24 - acc`` and is not a
product, and the floor moves the interpolation instant by less than 2^-16
sample. At acc = 0xA00040, for example, mu is 0xBFFF, where rounding would
give 0xC000. The strobe at the alignment sample becomes symbol 0 when its mu
is at least 0x8000, which holds exactly when acc <= 0xC00000.

The registers keep 16-bit fields. A restart loads ``step`` and the timing
integrator with ``step_init * 256`` and ``acc`` with ``acc_init * 256``, so
``acc``'s low 8 bits stay zero until the first loop word. ``STEP_PHASE`` reports
the step in effect rounded to the unit of ``step_init``,
``sat16u(rnd(step, 8))``, so a step of 0x7FFFF0 reads 0x8000 and you can copy
the value into ``STEP_INIT``.

Carrier NCO and derotator (``ctr_nco``)
---------------------------------------

The NCO phase ``phi`` is 32 bits. Sample n (12-bit I and Q) is rotated by
-phi(n) with W = 12, giving the derotated sample y(n). Then
``phi(n+1) = phi(n) + f(n)``, where f(n) is the 32-bit frequency word in effect
for sample n. A restart sets phi to 0.

The correlator input is ``c(n) = sat8(rnd(y(n), 4))`` for I and Q.

Farrow interpolator (``ctr_farrow``)
------------------------------------

For a strobe at sample n, with a = y(n-3), b = y(n-2), c = y(n-1), d = y(n)
(I and Q alike) and f = mu(n)::

    v3 = -a + 3b - 3c + d
    v2 = 3a - 6b + 3c
    v1 = -2a - 3b + 6c - d
    h3 = rnd(v3 * f, 16)
    h2 = rnd((v2 + h3) * f, 16)
    h1 = rnd((v1 + h2) * f, 16)
    y6 = 6b + h1
    s  = sat10(rnd(y6 * 10923, 18))

This is the cubic Lagrange interpolator in Farrow form; y6 is six times the
interpolated 12-bit value and 10923 / 2^18 is one sixth of one quarter. The
sample history is cleared by a core reset only. The symbol s (10-bit I and Q)
is tagged with its symbol index, its header flag and its frame's state and
header mode, and goes to the frame buffer.

Symbols and frames
------------------

Every strobe is one symbol. The symbol index i counts strobes modulo F. The
header flag is i < H. The strobe with i = 0 is a frame start; its sample
number and mu are latched as the frame reference ``nref`` and ``muref``.

Each state change, each new loop word and each deferred restart takes effect
after the sample that carries a frame-start strobe, so the words f and step in
effect for sample n change only for samples after a frame start.

Header correlator (``ctr_corr``)
--------------------------------

Lane k (k = 0 .. LANES-1) correlates 2H consecutive correlator inputs starting
at sample s0 + k, against the header with each chip held for two samples::

    A_I = sum over j = 0 .. 2H-1 of  g(j) * (cI(s0+k+j) + cQ(s0+k+j))
    A_Q = sum over j = 0 .. 2H-1 of  g(j) * (cQ(s0+k+j) - cI(s0+k+j))
    g(j) = +1 for chip (j >> 1) = 0, and -1 for chip 1

A_I and A_Q are 20-bit signed; this is the correlation with the conjugate of
(1+j) times the chip. The window's power is::

    P = rnd(A_I, 4)^2 + rnd(A_Q, 4)^2        (32 bits unsigned)

A PN chip shift register runs along the lanes one sample per lane, so lane k
sees exactly what lane 0 saw k samples earlier. The results leave through a
shift chain, one lane every two cycles, into the single squarer and the power
SRAM's read-modify-write.

Positions
~~~~~~~~~

In the coarse sweep a window's position is ``q = (sample count since the sweep
started) mod 2F`` at its first sample. In the fine search and in tracking a
window's position is counted from the frame reference of the frame in which
the window's header lies::

    u = s - nref(m) + 258

where s is the window's first sample. The header's first symbol lies at
u = 255.5 + muref / 2^16 when the timing is right, so a locked peak sits at
position 256.

Coarse sweep
~~~~~~~~~~~~

A sweep frame is 2F samples. In each sweep frame, lane 0 starts windows back to
back at q = base + j*2H for j = 0 .. J-1, with J = floor(F/H) (10, 7 and 5).
``base`` is 0 in the first sweep frame and steps by LANES in each following
one. The sweep lasts K = ceil((2F - (J-1)*2H) / LANES) sweep frames, which is
ceil(2H/LANES) for PN420 and PN945 and ceil(1610/LANES) for PN595, and tests
every position of the frame at least once. Each window's position is
``(base + k + j*2H) mod 2F``.

The sweep keeps the largest P and its position (the first one wins a tie). The
result is final at the sample where q reaches
``qdone = J*2H - 2F + K*LANES + 64`` in the frame after the last sweep frame.
If the best power is below ``coarse_threshold`` a new sweep starts with the
next sample (q = 0, base = 0). Otherwise the frame counter is aligned to the
strobe whose instant lies nearest the header: counting from the first sample
after qdone whose q equals ``(qbest + 1) mod 2F``, the first strobe at that
sample with mu >= 0x8000, or else the first strobe at any later sample,
becomes symbol 0. The fine search begins with its frame. The lanes rest between the sweep and the fine search. In PN420, every
lane updates on every sample during the sweep.

Fine search
~~~~~~~~~~~

The fine search lasts M = ceil(512/LANES) frames after the aligned frame. In
fine frame m (m = 1 .. M) lane 0 starts at::

    s0 = nref(m-1) + 2F + base(m) - 258,    base(m) = min((m-1)*LANES, 512-LANES)

so lane k covers position u = base(m) + k when the previous frame held exactly
2F samples, and one position more or less otherwise. The power SRAM holds one
32-bit average per position u = 0 .. 511, at address u; a window whose u is
outside 0 .. 511 is dropped. Each window updates its entry by::

    avg' = avg + rnd(P - avg, 2)

The power SRAM is cleared after a core reset and on entry to the fine search.
After the averaging of frame M, the controller reads all 512 entries and takes
the largest (the first wins a tie) as the fine peak p. Each position was
averaged once from zero, so the peak's average is compared with
``track_threshold / 4`` (rounded down). If it is below, the coarse sweep
starts after the next frame start.

Otherwise the frame counter moves so that the header lands at position 256.
With ``k = floor((p - 256) / 2)``, the strobe that ends frame M takes symbol
index ``(-k) mod F`` instead of 0, so the next frame start comes k strobes
later than it would have, and the origin becomes ``o = p - 256 - 2k`` (0 or
1). Tracking starts at that next frame start, whose reference schedules the
first tracking window one frame later; the lanes rest in between. The state
reads tracking from the strobe that ends frame M.

Tracking
~~~~~~~~

In tracking frame m lane 0 starts at::

    s0 = nref(m-1) + 2F + (256 - LANES/2 + o(m)) - 258

Lane k covers absolute position u(k) = s0 + k - nref(m) + 258 and relative
position r(k) = u(k) - o(m), which lies within 256 - LANES/2 - 1 ..
256 + LANES/2. Averages are kept by relative position at address r. D is the
origin's move since the last frame that wrote averages (one of -1, 0, +1).
Lane k reads its old average from address r(k) + D and writes the new one at
r(k), so every average stays with its absolute position. The reads run one
lane ahead of the writes, so no entry is written before it is read. In the
first tracking frame after the fine search, a restart or a repeat move, no
average is read and ``avg' = P``.

The averaged peak is the lane ka with the largest new average (the first
wins a tie), and its average is the peak's average. The peak itself is the lane kp with the largest power P of this frame among
ka-1, ka and ka+1 (those inside the window, the first winning a tie), at
relative position rp. The averages lag the header by about three frames, and
under a sample-clock offset the header moves against the sample grid, so this
frame's peak can lie a position beside the averaged one, where a refinement
around ka would stop half a position short. Keeping kp next to ka stops a
faded header's noise from moving the timing by more than a position. With
P0, Pm and Pp the powers P of lanes kp, kp-1 and kp+1 in this frame, the
refinement in 1/256 of a sample is::

    num = Pp - Pm
    den = 2 * (2*P0 - Pp - Pm)
    delta = sign(num) * min(128, floor(|num| * 256 / den))

and delta = 0 when the peak lane is the first or the last. When den is 0 or
negative, delta is ``128 * sign(num)``, the formula's own limit.
The peak lane's own complex result (A_I, A_Q) of this frame goes to loop
control.

A tracked header is found when its peak's power P0 is at least
``track_threshold``, and missed otherwise. The decision rests on this frame's
power, so a faded header is missed at once and steers nothing. After a found
header the origin moves: ``o(m+1) = o(m) + 1`` if
``256*rp + delta >= 257*256``, ``o(m) - 1`` if ``256*rp + delta <= 255*256``,
and stays otherwise. After a missed header it stays. Lock is lost when the header is
missed in ``loss_limit`` consecutive frames (never, if ``loss_limit`` is 0).
The coarse sweep then starts after the next frame start.

Until both carrier estimates (below) have run in the tracking run, the three
central lanes LANES/2 - 1, LANES/2 and LANES/2 + 1 also keep their partial
sums (B_I, B_Q) over the first H samples of their windows (j = 0 .. H-1), in
the format of A_I and A_Q, in every tracking frame. The second half of a
lane's window is then (A_I - B_I, A_Q - B_Q), with A that lane's own result.
When kp is one of the three, its own (B_I, B_Q) goes to loop control with its
(A_I, A_Q). The three lanes cover relative positions 255 to 257 when the
previous frame held exactly 2F samples.

The lanes run only across the header window in tracking, and their clocks
stop in between.

Loop control (``ctr_loop``)
---------------------------

Loop control owns the interval accumulator, the sample and symbol counts, the
frame reference, the acquisition and tracking state and both loop filters.
Each tracking frame m yields:

Timing error, in 1/65536 of a sample, from the absolute peak position
up = rp + o(m)::

    e  = (up - 256) * 65536 + 256 * delta + 32768 - muref(m)
    ec = max(-131071, min(131071, e))

Header phase, 16 bits, from the peak lane's (A_I, A_Q) by CORDIC vectoring
(below).

Timing filter, after a found header. ``tint`` and ``step`` are 24 bits
unsigned with the step's 8 fraction bits, and ``sat24u`` saturates to
0 .. 2^24 - 1::

    tint = sat24u(tint - rnd(ec * timing_ki, 12))
    step = sat24u(tint - rnd(ec * timing_kp, 12))

After a missed header in tracking, ``step = tint`` while the settle count
(Phase tracker) is not zero, that is once the last found header lay within a
quarter sample. The proportional term corrects the error of one header over
one frame, so a step that kept it through a fade would walk the timing on by
as much in every missed frame. Without it the timing coasts at the
integrator's rate until the next found header. While the timing pulls in
from beyond the quarter sample the count is zero and the step keeps its
value, because there the push still carries much of the rate that the
integrator has yet to learn, and coasting on the integrator alone can walk
the header out of the window.

The reset gains are ``timing_kp`` 31 and ``timing_ki`` 3. The drift of the
body timing at PN595's +100 ppm edge grows with ``timing_kp`` (0.088 sample
at 30, 0.094 at 31 and 0.102 at 32 with ``timing_ki`` 3), and at 32 and 2 the
wander of the body means there reaches 0.31 sample, beyond its 0.3 limit
(Residual timing error).

Carrier filter, with the wrapped 16-bit difference
``d = theta(m) - theta(m-1)``, when headers m-1 and m are both found, header
m-1 is not the first of the tracking run, and neither header is a carrier
estimate's::

    cint = cint + rnd(d * carrier_ki, 4)          (32 bits, wraps)
    f    = cint + rnd(d * carrier_kp, 4)          (32 bits, wraps)

Otherwise the carrier filter does not run and f keeps its value. A restart
loads ``f = cint = freq_init``, ``step = tint = step_init * 256``,
``acc = acc_init * 256`` and phi = 0. Every new loop word takes effect after
the next frame start.

Body slope, for the phase tracker, from the same d::

    slope = rnd(d * RF, 12),    RF = 63913 (PN420), 61356 (PN595), 56811 (PN945)

RF is floor(2^28 / F), so the slope is the phase change per symbol in 32-bit
phase units. The last slope formed is held for a frame whose next header is
missed (Phase tracker).

Carrier estimate
~~~~~~~~~~~~~~~~

The header-to-header difference cannot tell an offset of whole turns a frame
(2.38 kHz in PN420, 2.29 kHz in PN595 and 2.12 kHz in PN945 at the full
sample rate) from none, and it aliases every offset beyond half a turn a
frame. Twice in every tracking run, the carrier estimate therefore measures
the offset within one header. The first estimate runs on the first found
header of the run whose peak lane kp is one of the three central lanes, and
in PN945 only once the repeat check allows it (below). The second runs on the
next found header whose peak lane is central, usually in the next frame. Both halves of lane kp's window are
vectored with the CORDIC below, ``theta1`` from (B_I, B_Q) and ``theta2``
from (A_I - B_I, A_Q - B_Q), and::

    e_f  = wrap16(theta2 - theta1)                (signed)
    f    = f_hdr + rnd(e_f * FH, 12)              (32 bits, wraps)
    cint = f

with FH = round(2^28 / H) = 639132 (PN420), 451152 (PN595) and 284059
(PN945), and f_hdr the frequency word in effect during that header, the one
loaded at its frame's start. The halves lie H samples apart, so e_f * FH is
the remaining offset in 32-bit phase per sample, unambiguous up to half a
turn per H samples (23.8 kHz in PN420), beyond the point where the header's
own correlation fails. The estimate corrects f_hdr and not ``freq_init``,
because the carrier filter may have moved f before the estimate.

The estimate's error grows with the offset that it measures. Within a half,
the chips' contributions to the sum are weighted unevenly by the pulse's
overlap with neighbouring chips, so the two halves' phase centres lie not
exactly H samples apart. In the model this biases e_f by 0.4 to 0.5% of the
offset with the lane at the refined peak, and by up to 1.15% with the lane
half a position off. At PN420's 10 kHz within 5 ppm (4.2 turns a frame) the
first estimate was up to 0.052 turn a frame off with the noise at 25 dB. The
second estimate measures only what the first left, at most about 0.05 turn a
frame, so its bias falls below 0.001 and only its noise remains.

In each estimate's frame the carrier filter does not run and the held body
slope becomes 0. An estimate's header starts no pair either, because the
next header is derotated at the new word and the body between them at the
old one, so their difference would measure the old word's alias. A slope
formed before the estimate would turn the next bodies by up to 68 degrees at
their last symbol after a missed header, which is why it is cleared.

The estimate takes the peak lane's own sums, so the lane lies within half a
position of the refined peak, where the halves' phases agree best. Because it
waits for a central peak lane instead of requiring one in
the first tracked frame, the estimate also runs where the first tracked peak
lies far from the centre, as it does beyond a few ppm (up to 12 positions at
100 ppm in PN420), and where a window origin of 1 holds the peak between
255.0 and 255.5 at a small offset.

Header repeat check (PN945)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PN945 header repeats its first 434 chips, because its generator's period
is 511, so a window 511 chips (1,022 samples) early or late matches 434 chips
of it. That shorter match loses less to a carrier offset, and the coarse sweep
takes it for the header from about 7 kHz, and in the sweep's pass-over band
at positive sample clock offsets, where the sweep never meets the header
itself (Acquisition range). The check runs in tracking, where the header and
its repeat move together, once in every PN945 tracking run. PN420 and PN595
have no check.

The check begins at the first found header of the run whose kp is central.
Loop control compares the powers of lane kp's two halves::

    Hb = rnd(B_I, 4)^2 + rnd(B_Q, 4)^2
    Ha = rnd(A_I - B_I, 4)^2 + rnd(A_Q - B_Q, 4)^2

The window is late (the header lies 1,022 samples earlier) when
Hb > 4 * Ha, early (the header lies 1,022 samples later) when Ha > 4 * Hb, and
balanced otherwise. A balanced header ends the check, and the estimate runs on
it in the same frame, so a run on the header loses no frame. After a late or
early header the estimate does not run. Loop control keeps the side and the
tracked pair power ``S_t = P0 + max(Pm, Pp)`` of that frame (33 bits), and the
next frame of the run is the check frame.

In the check frame lane 0 starts two windows instead of the tracking window,
at s0 - 1022 (before) and at s0 + 1022 (after), where s0 is the tracking
window's start for the frame's origin. Lane k of each window has the position
u(k) = start + k - nref(m) + 258, which is negative in the before window. For
each window, S is the largest sum ``P_k + P_(k+1)`` of two adjacent lanes (the
first pair wins a tie) and pc is the position u of the stronger lane of that
pair (the first of the two on a tie). The candidate on the kept side (before
if late, after if early) outranks the tracked header when
``2 * S_side >= S_t``. The frame then moves as at the end of the fine search.
With ``k = floor((pc - 256) / 2)``, the strobe that ends the check frame takes
symbol index ``(-k) mod F`` instead of 0, the origin becomes
``o = pc - 256 - 2k``, and a new tracking run starts at the next frame start,
whose reference schedules its first tracking window one frame later.
Otherwise the check is done, and the estimate runs on the next found header
with a central kp. The check frame reads and writes no averages and runs no
loop filter. Its header is neither found nor sent and forms no pair, and the
missed count, the origin, the loop words and the status results keep their
values.

The factors come from the reference model's box runs (run record "Release
2.0 acquisition box"). In every run of the box and beyond it, the header
filled its halves within a ratio of 1.00 to 1.13, while a window on the repeat
gave 53 to 81,000, so the factor of 4 keeps a margin of 3.5 on the header's
side and 13 on the repeat's. A plain power
compare of the candidate against the tracked header cannot make the
decision, because at the carrier edge the repeat approaches the header's
power. In PN945 at 6 kHz the header's 1,890-sample correlation keeps 0.30 of
its power while the repeat's 868-sample match keeps 0.80 of its own. With the
check forced onto the header at 0 ppm, the repeat's pair sum reached 0.21 to
0.29 of S_t up to 3 kHz, 0.36 to 0.47 at 5 kHz, 0.49 to 0.66 at 6 kHz and 0.77
to 1.04 at 7 kHz. The halves' balance therefore makes the decision, and the
rule of 2 only confirms that a header lies on the side that the halves point
to. The candidate header's pair sum was 1.46 to 5.2 times S_t at every move
up to 6 kHz, 0.96 to 5.2 times up to 7 kHz, and 0.52 to 0.77 times at
8 kHz, beyond the box. The check runs before either carrier estimate, so
these figures do not depend on the estimates.

CORDIC vectoring. With X = A_I and Y = A_Q widened to 24 bits, z = 0: if X < 0
then X = -X, Y = -Y and z = 0x8000. Then for i = 0 .. 15::

    if Y >= 0:  X, Y, z = X + (Y >> i), Y - (X >> i), z + T[i]
    else:       X, Y, z = X - (Y >> i), Y + (X >> i), z - T[i]

with T[i] = round(65536 * atan(2^-i) / (2*pi)) and z taken modulo 2^16. The
header phase theta is z.

Further rules
~~~~~~~~~~~~~

* A frame's state is the state after its frame-start sample.
* After a restart into the fine search or tracking there is no earlier frame
  reference, so the first frame start is frame 0. It has no windows, and the
  fine or tracking frames count from the next one.
* The first strobe after every restart takes index ``symbol_init mod F``; the
  first after a core reset takes 0.
* Tracking addresses r and r + D are taken modulo 512.
* A missed header runs neither loop filter. The frequency word keeps its
  value, and the step takes the integrator while the settle count runs
  (Timing filter). The header forms
  no phase difference, so the body slope skips it too. The count of missed
  headers stops at 15.
* Lock loss and a failed fine search keep the loop words. The carrier filter
  then waits again for two consecutive found headers.
* Every restart (a mode change included), lock loss, failed fine search and
  repeat move ends the tracking run. The next run starts with the estimate and
  the repeat check armed again, the held slope at 0 and the timing unsettled.
  After lock loss or a failed fine search this takes effect at the frame
  start that begins the sweep.
* ``start_state`` 3 is taken as the coarse sweep, and ``pn_mode`` 3 as PN420
  (``sym_pn`` 0).

Acquisition range
-----------------

The block acquires from the coarse sweep into tracking within a box of
offsets, in which the carrier range holds at every sample clock offset of the
range. The box holds at the RTL's 24 lanes with the reset gains, thresholds
and ``loss_limit``, for an input at rms 520 with 25 dB SNR. Offsets count
from the rates that ``freq_init`` and ``step_init`` give, so you can load a
known offset there. Carrier offsets are in Hz at the full sample rate (one
sample every 6 cycles) and scale with the sample rate.

========  ==================  ======================  =======================
Mode      Sample clock        Carrier at every        Carrier, sample clock
                              sample clock offset     within 5 ppm
========  ==================  ======================  =======================
PN420     -100 to +100 ppm    -4 to +4 kHz            -10 to +10 kHz
PN595     -90 to +100 ppm     -7 to +7 kHz            -9 to +9 kHz
PN945     -80 to +80 ppm      -5 to +5 kHz            -6 to +6 kHz
========  ==================  ======================  =======================

A run acquires when lock holds, the frame starts lie within one sample of the
headers over the last 8 of 56 tracked frames, and frames are sent, each with
its frequency word within 0.05 turn a frame of the true offset, its body
symbols within 0.25 sample of their instants and every decision right. In PN945
this also means that the core tracks the header and not its repeat. The model
test holds the box at six header positions a mode, at both carrier edges and
at the sample clock range's edges, half-edges, +-10, +-1 and 0 ppm, with both
window origins at +-1 ppm, and in PN945 at headers that the sweep passes over
at +40 and +80 ppm (run records "Release 2.0 acquisition box" and "Ten
headers and the sent instants"). Every run acquires, and the frames sent carry
words within 0.002 turn a frame of the true offset (Carrier offset).

The model reaches a wider box: -5 to +5 kHz in PN420, -9 to +9 kHz in PN595
and -7 to +7 kHz in PN945 at every sample clock offset above, and 11, 10 and
7 kHz at 0 ppm (run record "Release 2.0 acquisition box", with both
estimates). What sets each edge:

* The negative sample clock edge. After the fine search the first tracked
  peak lies at the edge of the 24-lane window (Sample clock offset). A little
  further it leaves the window and lock is lost, at -110 ppm in PN420, -100
  in PN595 and -90 in PN945. A carrier offset lowers the headers' power and
  brings the loss in earlier, which sets PN420's 5 kHz at -100 ppm (6 kHz
  loses 2 of 12 runs).
* The positive sample clock edge. The same, further out, because the fine
  search meets a header drifting upward later. Every run holds at +110 ppm
  in PN420 and PN595 and at +100 ppm in PN945.
* The carrier edge. The header's own power, which falls below
  ``coarse_threshold`` in the sweep at 12 kHz in PN420 and 11 kHz in PN595,
  and to ``track_threshold`` in PN945 at 8 kHz.

Carrier offset
~~~~~~~~~~~~~~

The sweep, the fine search and the tracked headers before the estimate
correlate at ``freq_init`` or the carrier filter's alias of it. A carrier
offset turns the header against the sequence, and the window's power falls as
sinc^2 of the turns made over its 2H samples, to nothing at one turn
(23.8 kHz in PN420, 16.8 kHz in PN595 and 10.6 kHz in PN945). At rms 520 the
header's power is about 9.8 x 10^6 in PN420, 1.9 x 10^7 in PN595 and
4.7 x 10^7 in PN945, against reset thresholds of 4.19 x 10^6. PN420 therefore
fails between 11 and 12 kHz and PN595 between 10 and 11 kHz, where the sweep's
power falls below ``coarse_threshold``, and PN945 between 7 and 8 kHz, where
the header's own power reaches ``track_threshold``. The carrier estimate is
unambiguous up to half a turn over H samples, beyond the correlation's null,
so the estimate never sets these limits.

The estimate runs in the first frame whose peak lane is central, whatever the
sample clock offset. Beyond a few ppm the first tracked peak lies up to 12
positions from the centre, and the origin brings it to a central lane within
about 10 frames. Until then the carrier filter runs on the header-to-header
difference and can settle on an alias whole turns a frame away, which is why
no frame before the estimates is sent. The word stays the second estimate's
for two frames, because its header starts no pair, and the filter refines it
from the third. Where the peak leaves the central lanes while the timing
pulls in, the second estimate waits up to six frames (PN945 after a repeat
move). Frames also wait for the timing to settle (Phase tracker), so over the
box the first frame is sent 9 to 45 frames after the first tracked one (9 to
24 within 10 ppm), and every sent word lies within 0.002 turn a frame of the
true offset. With frames sent from the one after the estimate, the first
estimate alone left the word up to 0.052 turn a frame (124 Hz) off at PN420's
10 kHz within 5 ppm, at one header position whose first frame start lay 0.8
sample off the header, and the second kept it within 0.027. Two other fixes
were tried and not kept. Combining the peak lane with its stronger neighbour
was worse (0.044 to 0.069 turn a frame at 10 kHz, against 0.003 to 0.029 for
the peak lane alone, with the lock loaded at the header). Sending only after the carrier
filter had updated the estimate's word once met the limit (0.032 turn a
frame), but delays the first sent frame by two to four frames, and its
word is less exact, because the filter's gains correct only about 40% of the
word's error in one update.

Sample clock offset
~~~~~~~~~~~~~~~~~~~

The sweep and the fine search run at ``step_init``, so the header moves
against the frame by 2F x ppm x 10^-6 samples a frame (0.84 sample at
100 ppm in PN420 and 0.95 in PN945).

* Sweep. The lanes step forward by LANES positions a sweep frame and meet a
  header drifting backward or slowly forward. A header that drifts forward
  near the end of a window's range can leave it before the lanes arrive,
  because the sweep's last windows reach only K x LANES - (2F - (J-1) x 2H)
  positions past the frame's end (0 in PN420, 22 in PN595 and 6 in PN945).
  At the positive edge this passes over 3.3% of header positions in PN420
  (+100 ppm), 0.4% in PN595 (+100 ppm) and 2.8% in PN945 (+80 ppm), and
  none at a negative offset. In PN420 and PN595 such a sweep finds nothing
  above the threshold and the next sweep starts. In PN945 it finds the
  header's repeat 511 chips off, at about a fifth of the header's power, and
  the repeat check moves the run to the header (Header repeat check).
* Coarse alignment. The result is final after the last sweep frame, up to K
  frames after the window that found the header, so the header lies up to
  K x 2F x ppm x 10^-6 positions from 256 in the fine search (30 at 100 ppm
  in PN420, 60 at 80 ppm in PN945), well inside its 512 positions.
* Fine search. After the frame that measures it, the header drifts for the
  rest of the search and one frame more. The first tracked peak then lies
  up to 12 positions from the centre at 100 ppm in PN420, the edge of the
  24-lane window (relative positions 243 to 268). A little further the peak
  leaves the window, four headers are missed and lock is lost. The lanes
  step upward in the fine search, so a header drifting upward is met later
  and has fewer frames left to drift, and the positive edge lies further
  out.
* Pull-in. The first tracked timing error reaches 13 samples, which the
  clamp limits to 2 samples. The proportional path then moves the step by
  ``rnd(131071 * 31, 12)`` = 992 units a frame (about one sample a PN420
  frame) and the integrator by 96, while the origin follows the peak one
  position a frame. At the sample clock edges the frame start comes within
  one sample of the header after 13 to 23 frames (25 in PN945 at +80 ppm
  after a repeat move). No frame leaves before the timing settles (Phase
  tracker), which at the edges comes 26 to 45 frames after the first tracked
  frame.
  Every edge run at +-0.8 kHz pulls in within as many frames as in release
  1.2, and the two PN945 positions at +80 ppm that locked on the repeat there
  now acquire. At the box's carrier edges five of 144 edge runs take one frame
  more than in release 1.2, where the timing crosses the one-sample line at
  1.00 to 1.31 sample against release 1.2's 0.70 to 0.998 (run record "Release
  2.0 acquisition box").

Residual timing error
~~~~~~~~~~~~~~~~~~~~~

Once pulled in, the timing loop holds the rate to one step unit, 0.001
sample a PN420 frame. The bodies' timing errors are measured in the model
over 118 frames after 40 frames of tracking from a lock loaded 0.3 sample
off. The drift is the change of the error across one body, the wander the
range of the bodies' mean errors and the RMS their root mean square. In
every row the drift must stay at or below 0.1 sample, the wander at or below
0.3 sample, the RMS at or below 0.12 sample and the worst body symbol at or
below 0.25 sample. The model gives these figures at the reset gains with
both carrier estimates, with release 1.2's beside them (run record "Release
2.0 acquisition box").

======  ========  ==============  ==============  ==============  ==============
Mode    Offset    Drift within    Body mean       RMS             Worst symbol
                  a body          wander
                  1.2 / 2.0       1.2 / 2.0       1.2 / 2.0       1.2 / 2.0
======  ========  ==============  ==============  ==============  ==============
PN420   0 ppm     0.004 / 0.003   0.010 / 0.008   0.057 / 0.058   0.063 / 0.064
PN420   -100 ppm  0.070 / 0.069   0.142 / 0.142   0.063 / 0.063   0.130 / 0.130
PN420   +100 ppm  0.070 / 0.069   0.152 / 0.153   0.063 / 0.063   0.127 / 0.127
PN420   -5 ppm    0.041 / 0.041   0.184 / 0.184   0.061 / 0.061   0.105 / 0.105
PN420   +5 ppm    0.040 / 0.040   0.185 / 0.182   0.061 / 0.061   0.104 / 0.102
PN595   0 ppm     0.003 / 0.003   0.006 / 0.005   0.063 / 0.063   0.066 / 0.066
PN595   +100 ppm  0.094 / 0.094   0.248 / 0.246   0.106 / 0.106   0.199 / 0.199
PN945   0 ppm     0.005 / 0.005   0.009 / 0.009   0.059 / 0.059   0.064 / 0.064
PN945   -80 ppm   0.050 / 0.050   0.066 / 0.065   0.077 / 0.077   0.122 / 0.123
PN945   +80 ppm   0.048 / 0.048   0.066 / 0.066   0.078 / 0.079   0.122 / 0.122
======  ========  ==============  ==============  ==============  ==============

All figures are in samples, two to a symbol. At 0 ppm what remains is a fixed
bias of about +0.06 sample, which comes from the peak measurement, not the
loop. At an offset the samples walk across the symbols, the peak
refinement's error changes with their phase from frame to frame, and the
proportional path passes it into the step. That sets the drift and wander at
the edges, and the worst row is PN595 at +100 ppm, where the phase moves by
0.875 sample a frame and repeats about every eight frames. The small
differences from release 1.2 come from the estimate's word, which changes the
header powers that the refinement reads.

Phase tracker (``ctr_track``)
-----------------------------

The tracker writes every symbol into the frame buffer and reads each symbol
back when the symbol one frame plus 32 symbols younger is written. Symbol w
(counted from the last core reset, modulo 6,144) goes to word w div 3, slot
w mod 3, of the 2,048-word buffer: macro ``(w div 3) >> 9``, row
``(w div 3) mod 512``. A slot holds I (bits 9:0), Q (19:10) and the header
flag (20); slots 0, 1 and 2 sit at bits 20:0, 41:21 and 62:42, and bit 63
marks the word that holds a frame's first symbol. A word is written in the
cycle of the strobe that completes it, and a read takes the cycle after.

Frame m is sent east when its header was found in tracking, both carrier
estimates had already run in its tracking run when frame m started, the run's
timing had settled by header m, and the frame after it also starts in
tracking. All four are known when frame m+1 starts, 32 symbols before the
first symbol of frame m leaves, whereas the next header's phase and timing
error are known only 32 symbols after that header ends. The frame is
therefore committed before its next header is measured, and a missed next
header changes only the slope of its body. No frame up to and including the
second estimate's frame is sent, and in PN945 none before the repeat check,
since their bodies were derotated at a word that can be whole turns a frame
off, or up to 0.052 turn a frame off after the first estimate. A check frame
is never sent.

The timing settles at the tenth found header whose clamped timing error lies
within a quarter sample, -16,384 <= ec < 16,384 (bits 17:14 of ec all equal),
with no found header beyond it in between. A found header beyond the quarter
sample starts the count again and unsettles the run, so frames stop until ten
more headers lie within it. A missed header, whose frame is not sent, and a
repeat check frame, which has no timing error, leave the count and the
settled state alone, except that the fourth missed header in a row clears
both. Over a fade that long the integrator's own error can carry the
coasting timing out of the quarter sample before any header shows it. At
the reset ``loss_limit`` of 4 lock is lost at the same header, so the rule
acts only with ``loss_limit`` 0 or above 4. The count and the settled state
are cleared with the rest of the run state.

The quarter sample is the residual limit on the worst body symbol
(Residual timing error). The next header's error,
which would bound the frame's body, comes too late for the frame, so the rule
looks back over the frame's own header and the nine before it. Fewer are not
enough, for two reasons. The peak lane is taken within one lane of the
averaged peak, whose averages lag the header by about three frames
(Tracking), so while the timing pulls in the error reads short. And the
integrator, charged while the error was clamped or while a lock loaded near
the header learns the sample rate, carries the timing back out of the quarter
sample after several small errors. A tighter margin does not serve, because
in steady tracking at PN595's +100 ppm the headers' error reaches 0.205
sample.

Over the model's acquisition box every sent body symbol lies within 0.232
sample of its instant and no sent decision is wrong, and over restarts into
tracking from a lock loaded within 0.2 sample of the header at every sample
clock offset of the range the sent bodies lie within 0.185 sample. Over
fades after the timing has settled (two fades of one to three headers a
run, zeroed or 8 dB down, 60 runs at each corner and at the centre of the
box in every mode) they lie within 0.230 sample, and over fades of 4 to 15
headers with ``loss_limit`` 0 within 0.206 sample (run record "Coasting
through fades"). The first frame leaves 9 to 45 tracked frames after the
first in the box, 9 to 24 within 10 ppm. These
figures hold at the reset timing gains (kp 31, ki 3) within the sample clock
range of the box, and for QPSK decisions. Other gains are not covered: at kp 1
and ki 1 a lock loaded 0.3 sample off settles in the middle of a slow swing
and sends bodies up to 0.31 sample off. Change the timing gains with a
restart, because an apply without one keeps the settled state while the loop
answers the new gains (at kp 64 and ki 6 a body then reaches 0.31 sample;
design review, T3 and T4).

In steady tracking at rms 520 and 25 dB, the level and SNR of the acquisition
box, the headers' timing error stays within 0.205 sample at PN595's +100 ppm,
0.16 sample at PN420's +-100 ppm, 0.11 sample at PN945's +-80 ppm, 0.08 sample
within 5 ppm and 0.011 sample at 0 ppm (the runs of Residual timing error,
118 frames each). A run therefore settles ten headers after its pull-in ends,
and once settled it holds back no frame whose header is found. With
``track_threshold`` near the header power, where some headers are missed,
the count waits over the misses, and frames still leave when every other
header is missed.

The symbols of a sent frame leave one per strobe, symbol j when symbol
``w0(m) + F + 32 + j`` is written (w0 is the buffer position of the frame's
first symbol). Header symbols are rotated by ``theta(m) * 2^16``, the frame's
own header phase. Body symbol j (j >= H) is rotated by::

    phase(j) = theta(m) * 2^16 + slope(m) * (j - floor(H/2))     (32 bits)

where slope(m) is the body slope from theta(m+1) - theta(m) when header m+1
is found. When header m+1 is missed, slope(m) is the last body slope formed
in this tracking run since the carrier estimate, or 0 if none has been formed
since. Both use the rotation
above with W = 10. ``sym_frame_start`` marks j = 0, ``sym_header`` marks
j < H and ``sym_pn`` carries the frame's header mode.

Restart and mode change
-----------------------

An apply through the ring with the ``restart`` bit set, or with a new
``pn_mode``, restarts acquisition. In tracking it waits for the next frame
start; the frame that starts there and the frame before it are not sent, and
the frame being read finishes. In any other state it takes effect at once, so
apply it while the input is idle where the sample alignment matters. After a
restart the core starts in ``start_state``: the coarse sweep; the fine search,
with the first strobe taking symbol index ``symbol_init``; or tracking, with
the same alignment and o = 0. An apply without a restart changes only the
gains, thresholds and ``loss_limit``, at once. A deferred restart also changes
those at once, and the rest at the frame start. A second apply while one waits
replaces it when it restarts too, and cancels it when it does not. A restart outside tracking takes effect before the next sample.
The strobe that ends a check frame with a move is not a frame start, so a
restart that waits there takes effect at the frame start that begins the new
tracking run.
A tracking window in flight when a deferred restart or a lock loss takes
effect yields no result.

Rates and latency
-----------------

At most one sample arrives every 6 cycles, and every unit accepts one every 6
cycles with a fixed latency. Two strobes can fall on consecutive samples when
the step is above 0x800000, so the buffer, the tracker and the east path accept
a symbol every 6 cycles.

================================================  ===================
Step (tracking, 32 lanes)                         Cycles
================================================  ===================
Last lane finishes (half the lanes after the      96
header, 6 cycles a sample)
Unload, square and average 32 positions           70
(one lane every two cycles)
Peak, neighbours and refinement divider           20
CORDIC vectoring and phase difference             20
Body slope (constant multiply)                    4
Total, against 384 (32 symbols)                   210
================================================  ===================

At 48 lanes the same steps take about 290 cycles. In the top-level bench at
24 lanes the header phase and slope reach the tracker 155 cycles after the
centre lane's window ends when a slope is formed, and 139 cycles when it is
not. A carrier estimate's frame takes longer, because the estimate adds
two CORDIC passes, but no body waits for that frame's phase, since the frame
is never sent. A buffer read reaches the east port within 9 cycles: SRAM
read, capture register, symbol select, rotation (two stages), round and
saturate, output register.

The header phase must reach the tracker by the strobe with index H + 32, near
sample nref(m) + 2H + 64, where the previous frame's first body symbol leaves
and needs it (assertion ``a_header_budget``). The centre lane's window ends
at sample nref(m) + 2H - 3 + d, where d = o(m) + 2F - (nref(m) - nref(m-1))
is the number of samples by which the window lies late against its frame.
At one sample every 6 cycles the 155 cycles at 24 lanes and about 290 at 48
are 26 and 48 samples, so the header path has a slack of about 40 - d
samples at 24 lanes and 20 - d at 48. The header phase therefore reaches its
body only while d stays below 40 and 20. With frames of 2F samples this
bounds the origin to 39 and 19. With o = 0 it bounds the step to 39 / 2F
above the stream's symbol rate at 24 lanes (0.46% in PN420 and 0.41% in
PN945) and 19 / 2F at 48 (0.23% and 0.20%). In tracking the timing loop
holds d near 0, and during pull-in at the sample clock edges d reaches about
13 samples (Sample clock offset). The timing gains must hold the frame start
within this range. Gains of 0 do not, since with a step e off the stream's
rate the header moves 2F x e samples a frame against its frame start and the
origin follows it without bound. A step or origin outside these limits is not
supported.

The repeat check frame runs its two windows on the same lanes. At 24 lanes
the before window ends at s0 + 890, 131 samples before the after window
starts at s0 + 1022 (107 samples at 48 lanes), and s0 lies about 14 samples
before the frame reference. The after window ends about 2,920 samples after
the frame reference, so the pair search over both windows and the decision
finish more than 6,500 samples (39,000 cycles) before the strobe that ends
the check frame, which a move renumbers.

Pipeline and unit interfaces
----------------------------

All units run on the core clock below the test clock mux, with the
synchronized core reset, and each unit gates its own clock. The core's port
registers share one gate, which opens for a sample or a symbol and for the
cycle after it, and each SRAM takes its clock through a gate that opens only in
the cycles that access it. Samples arrive at least 6 cycles apart, and every per-sample output below holds its value until
the next sample's, so a unit with less than 6 cycles of latency can take a
neighbour's per-sample output at any time before then.

The input register (cycle t0) holds ``in_valid`` for one cycle and ``in_i``,
``in_q`` until the next sample.

=============  ============================================  ====================================================
From, to       Signals                                       Timing
=============  ============================================  ====================================================
top, nco,      ``in_valid``, ``in_i[11:0]``,                 t0
loop           ``in_q[11:0]``
loop, nco      ``freq_word[31:0]``                           f(n) on the cycle of sample n's ``in_valid``
loop, nco      ``nco_restart``                               Pulses for one cycle, the cycle after a restart
loop, farrow   ``smp_strobe``, ``smp_mu[15:0]``,             From t0+1 until the next sample's
               ``sym_index[12:0]``, ``sym_header``,
               ``sym_frame_start``, ``frame_tracking``,
               ``frame_pn[1:0]``
nco, farrow,   ``nco_valid``, ``nco_i[11:0]``,               ``nco_valid`` pulses at t0+4 (fixed)
corr           ``nco_q[11:0]``
farrow, track  ``fsym_valid``, ``fsym_i[9:0]``,              ``fsym_valid`` pulses at t0+10 (fixed), only for
               ``fsym_q[9:0]``, ``fsym_index[12:0]``,        strobes
               ``fsym_header``, ``fsym_frame_start``,
               ``fsym_tracking``, ``fsym_pn[1:0]``
loop, track    ``hdr_valid``, ``hdr_phase[15:0]``,           ``hdr_valid`` pulses once per tracked header,
               ``hdr_slope[20:0]``, ``hdr_send``,            found or missed. The slope is the last one
               ``track_restart``                             formed in the tracking run since the estimates
                                                             (0 if none) and belongs to the frame before
                                                             that header. ``hdr_send`` is 1 when the header
                                                             was found, both estimates had run before its
                                                             frame started and the run's timing has settled
                                                             by this header, so its frame may be sent
track, loop    ``frames_sent[15:0]``,                        Held
               ``marker_error``
ring, core     ``cfg_load`` and the configuration            ``cfg_load`` pulses in the core domain; the fields
               fields                                        hold from then until the next load
core, ring     Status fields                                 Held registers, sampled for each snapshot
=============  ============================================  ====================================================

``nco_restart`` clears phi in its own cycle. After a deferred restart it
comes in the cycle after the frame-start sample, so that sample keeps its
phase. After an immediate restart a sample can arrive in the pulse's cycle, and
it is rotated by phase 0.

``frame_tracking`` is 1 for every symbol of a frame that starts in tracking,
and ``frame_pn`` gives the frame's header mode. The tracker's east-port path
takes at most 9 cycles from the buffer read, so a symbol leaves at most
t0 + 10 + 1 + 9 = t0 + 20 after the sample whose strobe triggered its read.

The configuration fields in the core domain are ``cfg_pn_mode[1:0]``,
``cfg_start_state[1:0]``, ``cfg_restart``, ``cfg_freq_init[31:0]``,
``cfg_step_init[15:0]``, ``cfg_acc_init[15:0]``, ``cfg_symbol_init[12:0]``,
``cfg_timing_kp[7:0]``, ``cfg_timing_ki[7:0]``, ``cfg_carrier_kp[7:0]``,
``cfg_carrier_ki[7:0]``, ``cfg_coarse_threshold[31:0]``,
``cfg_track_threshold[31:0]`` and ``cfg_loss_limit[3:0]``; after a core reset
they hold the register reset values until the first load. The status fields
are ``st_state[1:0]``, ``st_configured``, ``st_estimated``, ``st_checking``,
``st_missed[3:0]``, ``st_frames_sent[15:0]``, ``st_peak_power[31:0]``,
``st_peak_position[15:0]``, ``st_origin[15:0]``, ``st_timing_error[31:0]``, ``st_freq_word[31:0]``,
``st_step[15:0]``, ``st_header_phase[15:0]``, ``st_coarse_position[15:0]``,
``st_sweeps[15:0]`` and ``st_errors[7:0]``, in the registers' formats.

Between loop control and the correlator:

===================  ==========================================  =============================================
From, to             Signals                                     Meaning
===================  ==========================================  =============================================
loop, corr           ``smp_count[15:0]``, ``win_start``,         Per-sample record: this sample is lane 0's
                     ``win_mode[1:0]``, ``win_pn[1:0]``,         first sample of a window generation; mode 0
                     ``win_pos[13:0]``, ``win_origin[15:0]``,    coarse, 1 fine, 2 tracking, 3 first tracking
                     ``win_delta[1:0]``                          frame; q of lane 0 in the sweep; o(m) and D
loop, corr           ``frame_ref[15:0]``                         nref of the latest frame start, held
loop, corr           ``corr_clear``, ``scan_start``,             Pulses: clear the power SRAM; read all 512
                     ``lanes_abort``                             entries for the fine peak; stop every window
corr, loop           ``gen_valid``, ``gen_power[31:0]``,         Coarse: the best window of a generation
                     ``gen_pos[13:0]``                           (first in lane order on a tie)
corr, loop           ``avg_valid``                               Fine: the frame's averaging has ended
corr, loop           ``scan_valid``, ``scan_pos[8:0]``,          Fine peak over the 512 entries
                     ``scan_power[31:0]``
corr, loop           ``peak_valid``, ``peak_rel[9:0]``,          Tracking: rp, the averaged peak's new
                     ``peak_power[31:0]``, ``peak_raw[31:0]``,   average, this frame's P0, Pm and Pp, peak at
                     ``peak_prev[31:0]``, ``peak_next[31:0]``,   the first or last lane, and the peak lane's
                     ``peak_edge``, ``peak_ai[19:0]``,           complex result
                     ``peak_aq[19:0]``
corr, loop           ``half_ai[19:0]``, ``half_aq[19:0]``        Tracking frames until the second estimate: the peak
                                                                 lane's (B_I, B_Q) when it is a central lane,
                                                                 held from before ``peak_valid``
corr, loop           ``check_valid``, ``check_sum[32:0]``,       Check frame, once for each window: the
                     ``check_pos[15:0]``                         largest pair sum S and the position pc of
                                                                 its stronger lane
corr, loop           ``clear_busy``                              The clear has not ended
===================  ==========================================  =============================================

Outline at RTL freeze
---------------------

The RTL was first frozen at commit 119c36f with 24 correlator lanes, the
count in the allowed 24 to 48 that comes nearest the specification's 31,000
placed cells. The fixes of the second review (carrier estimate, send rule and
peak choice, see the design review) were made after it, and the RTL was
frozen again at commit 5f40510. Counted with every flop at its scan twin's
area, its standard cells take 643,914 um2 and the five SRAMs 680,130 um2, so
52% utilization asks for a core of 2.546 mm2::

    core  2,256.96 x 1,130.22 um   (2.551 mm2, aspect 2.00)
    die   2,277.12 x 1,152.90 um   (2.625 mm2)

The south strip's least width of 2,085.60 um would give an aspect near 1.7
at this area, so the core is widened to the specification's 2:1 and the extra
width goes to the strips west of the frame-buffer SRAMs. The floorplan guide
derives every size and gives the macro, pin and grid placement.

Releases 1.0 to 1.2 were built on this outline. Release 1.2 changed the
logic by an edit of the layout, so its outline, pins and LEF are those of
release 1.1.

For release 2.0 the RTL is frozen at commit 27b5e82 on the same outline. The
chip's floorplan holds release 1.2's abstract, so the flow now keeps the
core, the pins and the SRAM places fixed instead of sizing the core from the
measured area, and reports the utilization against it. The new RTL's cells
take 682,394 um2, which gives 53.4% at the floorplan, within the floorplan
check's 3 points of the specification's 52%. The figures below are from the
flow of the tree at commit a5e41c4, whose RTL is that of 27b5e82 (run record
"RTL freeze 2.0").

===========================  ================  ================  ===========
Utilization                  Release 1.1       Release 1.2       Release 2.0
                             (5f40510)         (layout edit)     (27b5e82)
===========================  ================  ================  ===========
At the RTL freeze            52.0%             52.0%             53.4%
Placed                       53.2%             53.2%             54.7%
Routed                       55.3%             55.6%             57.1%
===========================  ================  ================  ===========

Release 1.2 was placed as release 1.1 and edited after routing, so only its
routed figure differs.

Planned size
------------

The specification's 31,000 placed cells was an estimate. At 24 lanes, the
least that the specification allows, the RTL frozen for release 2.0 at
commit 27b5e82 synthesizes to 35,460 cells (35,455 standard cells and the
five SRAMs) and places 40,315 standard cells, which grow to 43,588 with the
clock trees and to 44,801 once hold repair ends at routing. This is the
planned size.

==============================  ===========  ===========  ===========
Cells                           Release 1.1  Release 1.2  Release 2.0
                                (5f40510)                 (27b5e82)
==============================  ===========  ===========  ===========
Synthesized                     33,463       33,696       35,460
Placed                          38,087       38,087       40,315
After the clock tree            40,961       40,961       43,588
Routed                          42,093       42,741       44,801
==============================  ===========  ===========  ===========

Release 1.2's synthesized figure counts the netlist as the layout edit left
it, and its placed and clock tree figures are release 1.1's, since it was not
placed again.

The synthesized netlist is flat. Its registers, clock gates and SRAMs keep
their hierarchical instance names, and each gate of synthesis is counted in
the unit whose registers, SRAMs or output ports it feeds. A gate that feeds
more than one unit is counted once, as shared. The tables of this section are
generated by scripts/cell_census.py from the synthesized netlist and the
DEF of each layout stage (run record "RTL freeze 2.0"). Its count of the
release 1.1 netlist gives 78 more gates to the frame buffer wrapper and 73
fewer to the port row than the earlier census did, and differs by at most 3
cells in every other row.

=========================================  ======  ======  ======  =========  =========  =========
Unit                                       Cells   Cells   Cells   Registers  Registers  Registers
                                           1.1     1.2     2.0     1.1        1.2        2.0
=========================================  ======  ======  ======  =========  =========  =========
Correlator lanes (24, about 330 each)      7,829   7,859   7,922   2,093      2,093      2,132
Correlator input, PN generator and banks   629     618     632     127        127        133
Power control and peak search              2,506   2,509   3,633   444        444        664
Squarer                                    852     843     933     82         82         82
Power SRAM and its wrapper                 38      38      38      33         33         33
Carrier NCO and derotator                  2,595   2,583   2,630   144        144        144
Farrow interpolator                        4,188   4,167   4,181   248        248        248
Loop control                               2,804   2,886   3,618   526        542        610
Loop filters                               1,708   1,455   1,551   227        235        235
CORDIC                                     1,365   1,349   1,194   70         70         70
Divider                                    1,209   1,211   1,165   89         89         89
Phase tracker                              4,854   4,902   4,885   520        520        520
Frame buffer SRAMs and their wrapper       380     378     383     250        250        250
Register ring                              1,656   1,719   1,741   1,069      1,069      1,073
Port registers, resets, clock muxes, ties  231     230     230     103        103        103
Shared, mostly loop control's operands     619     645     724     0          0          0
Total                                      33,463  33,392  35,460  6,025      6,049      6,386
=========================================  ======  ======  ======  =========  =========  =========

The column 1.2 counts release 1.2's RTL (commit 02519be, with the interval
step in the RTL) as synthesis builds it, not the edited netlist of the
release. Against it the release 2.0 RTL adds 2,068 cells and 337 registers,
almost all in three places:

* Power control and peak search (1,124 cells, 220 registers). The half sums
  of the three central lanes are selected by the peak lane and passed
  through the squarer, which gives the half and second sums (80 registers)
  and the balance flags. The check windows add the pair sums of neighbouring
  lanes and their positions (``pair_sum``, ``pair_pos``, ``check_sum``,
  ``check_pos``), each a 33-bit add and compare.
* Loop control (732 cells, 68 registers). The carrier estimate is run twice
  in each tracking run (``est_first`` and ``est_done``), from the word in
  effect, with the send rule behind it, and the repeat check keeps the
  tracked pair power, the check's decision and the 511-symbol move
  (``pair_power``, ``check_*``, ``move_back``).
* Correlator lanes (63 cells, 39 registers). The half sums are kept on lanes
  11, 12 and 13 instead of lane 12 alone, and the centre lane's separate
  full sums are gone.

The squarer grows by 90 cells for the multiplexer in front of it, the loop
filters by 96 for the estimate's correction of the word in effect, the
check frame's pair break and the held slope's clear, the ring by 4 registers for the two new status bits (estimate run
and check frame) on each side of its crossing, and the shared gates by 79.
CORDIC and divider come out 201 cells smaller. Their RTL did not change, so
this is synthesis' own variation.

Placement, the clock trees and repair add cells and take some of synthesis'
buffers out. The next table counts the standard cells of release 2.0 after
each stage by where they come from, beside release 1.1's routed layout. Filler
cells are not counted, and the flow places no tap cells, since the kit's
cells need none. Placement repair replaces 1,514 of synthesis' buffers and
inverters and its two tie cells, and timing repair at the clock tree 90 more
buffers and inverters.

=================================================  ======  ==========  ======  ===========
Cells                                              Placed  Clock tree  Routed  Routed, 1.1
=================================================  ======  ==========  ======  ===========
Synthesized cells kept                             33,939  33,849      33,849  32,002
Port buffers                                       166     166         166     166
Fanout, slew and setup buffers                     3,453   3,325       3,325   2,949
Scan enable tree                                   1,309   1,119       1,119   1,061
Tie cells                                          1,448   1,448       1,448   1,459
Clock buffers, core clock tree                     --      2,379       2,379   2,184
Clock buffers, ring clock tree                     --      284         284     272
Clock buffers between clock ports and their muxes  --      31          31      28
Hold buffers and delay cells                       --      987         2,200   1,972
Total                                              40,315  43,588      44,801  42,093
=================================================  ======  ==========  ======  ===========

There is one port buffer on each port but the three clocks, scan_en and
test_mode. The fanout limit of 8 sets most of the rest. The scan enable tree
reaches 6,386 scan flops and 185 clock gates. Of the tie cells, 939 hold the
SRAMs' test and mask inputs, one to each pin, and the rest hold the RESET_B
pins of the flops without reset and constant flop inputs, eight to a tie at
most. The clock buffers grow with the 361 new registers and 7 new clock gates,
and the hold cells with the new paths between the power stage and loop
control. No antenna diode was needed.

The locked ``cells`` limit of 62,000 is not the planned size. It is a ceiling
of twice the estimate, because the settings of synthesis alone move a cell
count by half.
