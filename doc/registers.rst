Badlands-CTR registers
======================

Badlands-CTR is configured and observed through registers on the chip's
register ring. The block's node sits on the ring clock (``ring_clk``, 20 MHz)
and answers every write or read whose hop count is zero when it reaches the
block. The frame format and the node's forwarding are specified in the
interface description (Badlands-CTR interface, Ring frames).

The registers fall into two groups. You write the configuration registers in
any order, and they take effect only when you write ``APPLY``, which sends all
of them to the core at once. The status registers hold the last snapshot that
the core sent, so every read returns a value from one complete snapshot. Both
transfers cross between ``ring_clk`` and the core clock ``clk`` under their own
handshakes, and each domain can be reset alone.

Register map
------------

Bits that no field names read as 0, and writes to them are ignored.

=======  ====================  ======  ==========  ==========================================
Address  Name                  Access  Reset       Contents
=======  ====================  ======  ==========  ==========================================
0x00     ``ID``                R       0x43545202  Block identifier and revision
0x01     ``CONTROL``           RW      0x00000000  Header mode, start state, restart
0x02     ``FREQ_INIT``         RW      0x00000000  NCO frequency word after a restart
0x03     ``STEP_INIT``         RW      0x00008000  Interval step and accumulator after a restart
0x04     ``SYMBOL_INIT``       RW      0x00000000  Symbol index of the first strobe after a restart
0x05     ``TIMING_GAINS``      RW      0x0000031F  Timing loop gains
0x06     ``CARRIER_GAINS``     RW      0x00002010  Carrier loop gains
0x07     ``COARSE_THRESHOLD``  RW      0x00400000  Least coarse-sweep power for a header
0x08     ``TRACK_THRESHOLD``   RW      0x00400000  Least peak power of a found header
0x09     ``LOSS_LIMIT``        RW      0x00000004  Missed headers before lock is lost
0x0F     ``APPLY``             W                   Sends the configuration to the core
0x10     ``STATUS``            R       0x00000000  State, configured, core in reset, apply in
                                                   flight, estimate run, check frame, missed
                                                   headers, frames sent
0x11     ``PEAK_POWER``        R       0x00000000  Last peak power
0x12     ``PEAK_POSITION``     R       0x00000000  Last peak position and window origin
0x13     ``TIMING_ERROR``      R       0x00000000  Last timing error
0x14     ``FREQ_WORD``         R       0x00000000  NCO frequency word in effect
0x15     ``STEP_PHASE``        R       0x00000000  Interval step in effect and last header phase
0x16     ``COARSE_RESULT``     R       0x00000000  Best coarse position and sweeps done
0x17     ``ERRORS``            R       0x00000000  Sticky error flags
=======  ====================  ======  ==========  ==========================================

Every other address is refused.

Configuration registers
-----------------------

The configuration registers belong to the ring domain. They keep their values
across a core reset and return to their reset values with a ring reset.

====================  =====  ====================  =============================================
Register              Bits   Field                 Meaning
====================  =====  ====================  =============================================
``CONTROL``           1:0    ``pn_mode``           Header mode: 0 PN420, 1 PN595, 2 PN945
                                                   (3 is taken as PN420)
\                     3:2    ``start_state``       State after a restart: 0 coarse sweep,
                                                   1 fine search, 2 tracking
\                     4      ``restart``           Restart acquisition with this apply
``FREQ_INIT``         31:0   ``freq_init``         NCO frequency word loaded by a restart
``STEP_INIT``         15:0   ``step_init``         Interval step loaded by a restart, times
                                                   256 (0x8000 is two samples a symbol).
                                                   A restart into the fine search or
                                                   tracking takes a step within 100 ppm of
                                                   the stream's symbol rate (0x7FFD to
                                                   0x8003 at two samples a symbol)
\                     31:16  ``acc_init``          Interval accumulator loaded by a
                                                   restart, times 256
``SYMBOL_INIT``       12:0   ``symbol_init``       Symbol index of the first strobe after a
                                                   restart into the fine search or tracking
``TIMING_GAINS``      7:0    ``timing_kp``         Timing loop proportional gain
\                     15:8   ``timing_ki``         Timing loop integral gain; change the
                                                   gains with a restart, which the settled
                                                   timing needs
``CARRIER_GAINS``     7:0    ``carrier_kp``        Carrier loop proportional gain
\                     15:8   ``carrier_ki``        Carrier loop integral gain
``COARSE_THRESHOLD``  31:0   ``coarse_threshold``  Least best power of a coarse sweep that
                                                   starts the fine search
``TRACK_THRESHOLD``   31:0   ``track_threshold``   Least peak power P0 of a found tracking
                                                   header; the fine search holds its peak
                                                   average to a quarter of it
``LOSS_LIMIT``        3:0    ``loss_limit``        Consecutive missed headers before lock is
                                                   lost (0: never)
====================  =====  ====================  =============================================

An apply with ``restart`` set, or with a new ``pn_mode``, restarts acquisition.
A new ``pn_mode`` differs from the mode in effect, with 3 counted as 0.
An apply without either changes only the gains, thresholds and ``loss_limit``.
The design plan (Restart and mode change) describes when the core acts on each.

Timing gains
~~~~~~~~~~~~

The reset gains, ``timing_kp`` 31 and ``timing_ki`` 3, are the ones that the
residual timing limits and the acquisition range are given for, so you need
not load them. At ``timing_kp`` 32 and ``timing_ki`` 2, the reset values of
releases 1.1 and 1.2, the body timing wanders by 0.31 sample in PN595 at
+100 ppm, beyond the limit of 0.3 sample (design plan, "Residual timing
error"). An apply without ``restart`` changes the gains alone, and the timing
filter takes them at the next found header.

Status registers
----------------

=================  =====  ================================================================
Register           Bits   Meaning
=================  =====  ================================================================
``ID``             31:8   Block identifier 0x435452 ("CTR" in ASCII)
\                  7:0    Revision, 2
``STATUS``         1:0    State: 0 coarse sweep, 1 fine search, 2 tracking
\                  2      Configured: the core has loaded a configuration since its
                          last reset
\                  3      Core in reset, as the ring sees it (live)
\                  4      Apply in flight: its handshake has not ended (live)
\                  5      Estimate run: both carrier estimates have run in this
                          tracking run, so frames after them are being sent
\                  6      Check frame: the core was in a PN945 repeat check frame
\                  11:8   Missed headers in a row, at most 15
\                  31:16  Frames whose first symbol has left the east port since the
                          last core reset
``PEAK_POWER``     31:0   Power of the last result: the peak average of a tracked
                          header, the fine search's peak average or the best window power
                          of a coarse sweep
``PEAK_POSITION``  15:0   Position of the last tracked or fine peak (a coarse sweep
                          leaves it unchanged)
\                  31:16  Window origin, two's complement
``TIMING_ERROR``   31:0   Clamped timing error of the last tracked header in 1/65536 of
                          a sample, sign-extended
``FREQ_WORD``      31:0   NCO frequency word in effect
``STEP_PHASE``     15:0   Interval step in effect, the 24-bit step rounded to 16
                          bits, ``sat16u(rnd(step, 8))``, in the unit of ``step_init``
\                  31:16  Header phase of the last tracked header
``COARSE_RESULT``  15:0   Best position of the last coarse sweep that ended
\                  31:16  Coarse sweeps that ended since the last core reset
``ERRORS``         0      Frame marker mismatch, sticky until a core reset
=================  =====  ================================================================

``ID`` is a constant. All other fields come from the last snapshot, except
``STATUS`` bits 3 and 4, which show the ring's view at the time of the read.
A core reset clears every result, and a restart keeps the results, the frame
count and the sweep count. The interface description (Register map) gives the
exact rule for each field.

``STATUS`` bit 5 rises with the snapshot after the second carrier estimate's header
and falls when the tracking run ends: at a restart, at the frame start that
begins the sweep after lock loss or a failed fine search, and at a repeat
move. While it is 0 in tracking, no frame leaves east. Bit 6 is set for the
one repeat check frame that a PN945 run can have, while ``STATUS`` bits 1:0
still read tracking. When the check moves the frame, a new tracking run
starts on the header. During the check frame ``PEAK_POWER``, ``PEAK_POSITION``, ``TIMING_ERROR`` and the header
phase keep the values of the frame before it.

Applying a configuration
------------------------

To configure the core:

1. Write the configuration registers that you want to change.
2. Write ``APPLY`` with any data. The response shows whether it was accepted.
3. Read ``STATUS`` until bit 4 is clear. The apply has then ended.

At the ring edge after the one that takes the ``APPLY`` frame, the edge that
sends its response, the ring copies all configuration registers into a set of
shadow registers and raises its request to the core. The core samples the
request at the first rising ``clk`` edge after that ring edge and loads the
shadows at the third, and ``STATUS`` bit 4 stays set for five to
seven ring cycles while the handshake ends. Bit 2 of ``STATUS`` shows the core
configured once the next snapshot has landed.

A write to a configuration register while an apply is in flight changes the
register but not the configuration being sent. A second write to ``APPLY``
while bit 4 is set is refused, so wait for bit 4 to clear and write ``APPLY``
again to send the newer values.

Reading status
--------------

The core takes a snapshot of its status every 72 ``clk`` cycles (600 ns, 12
ring cycles) and the ring copies it into the status registers three to four
ring cycles later. A status read is therefore never more than about 16 ring
cycles old while both domains run.

Each read returns a value from one snapshot. Two reads of different
registers can come from different snapshots, because a snapshot can land
between them.

Responses
---------

The node takes a frame at the rising ``ring_clk`` edge that samples it at the
port, and answers a write or read in place at the next edge, one ring cycle
later.

==========================================  ============  ========================
Access                                      Hop bit 5     Response data
==========================================  ============  ========================
Read of a readable register                 0             Register value
Write to a configuration register           0             Write data as sent
Write to ``APPLY`` that starts an apply     0             Write data as sent
Read of an unknown address or of ``APPLY``  1             0
Write to an unknown address or a read-only  1             Write data as sent
register
Write to ``APPLY`` while bit 4 or bit 3 of  1             Write data as sent
``STATUS`` is set
==========================================  ============  ========================

Hop bit 4 of every response is set while the ring sees the core in reset and
for one ring cycle after, and the other hop bits are 0. A refused access
changes nothing.

Resets
------

The ring domain and the core domain reset independently. Each sees the other's
reset through a synchronizer, two to three cycles of its own clock late.

**Ring reset.** The node forwards nothing and drops every frame that arrives.
The configuration registers return to their reset values, and the status
registers read their reset values until the first snapshot after the reset
lands. An apply in flight is dropped unless the core has already sampled its
request, which it does at the first rising ``clk`` edge after the ring edge
that sends the ``APPLY``'s response. Such an apply completes with its whole
configuration, because the shadow registers keep it through the ring reset.
Otherwise the core keeps the configuration it last loaded, and it never loads
the cleared registers. The first frame after the reset is handled normally, so
an ``APPLY`` in that cycle starts an apply if the core is out of reset.

**Core reset.** The core returns to the register reset values (PN420, coarse
sweep), and ``STATUS`` bit 2 falls with the first snapshot after the reset. The configuration
registers keep their written values. Reads return the last snapshot taken
before the reset. Every core reset, however short, sets ``STATUS`` bit 3 and
hop bit 4 in at least two responses after ``rst_n`` rises, and after a lone
reset the last of them leaves at the third to fifth ring edge after ``rst_n``
rises. ``APPLY`` is refused for as long as bit 3 is set. Write ``APPLY`` once
bit 3 has cleared to configure the core again. The interface description
(Resets) gives the exact ring and ``clk`` edges.

An accepted ``APPLY`` is never loaded, even after the reset ends, if ``rst_n``
falls after the ring edge before the one that takes the ``APPLY`` frame and
before the core's load, at the third ``clk`` edge after the ring raises its
request. The
reset then sets hop bit 4 from the response to the frame one, two or three
ring cycles after the ``APPLY``. Write ``APPLY`` again once bit 3 has cleared. If no frames reach the
block in those cycles, ``STATUS`` bit 2 shows whether the core is configured.
The cut apply's handshake ends by itself shortly after the core comes out of
reset, and ``STATUS`` bit 4 then clears. A configuration that the core loaded
before the reset began is lost with the reset.

**Both.** The two descriptions above both apply. If the ring comes out of reset
first, it sees the core reset from its first cycle, so ``APPLY`` is refused
until the core is out of reset.
