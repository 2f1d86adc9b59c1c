Badlands-CTR interface
======================

This page describes what you see at the block's ports and registers. The
arithmetic behind the data is in the design plan.

Ports
-----

=====  ===================  =====  =========  =========================================
Edge   Port                 Width  Clock      Function
=====  ===================  =====  =========  =========================================
West   ``clk``              1                 Core clock, 120 MHz
West   ``rst_n``            1                 Core reset, active low, asynchronous
West   ``smp_valid``        1      clk        A sample is present
West   ``smp_i``            12     clk        In-phase sample, two's complement
West   ``smp_q``            12     clk        Quadrature sample, two's complement
East   ``sym_valid``        1      clk        A symbol is present
East   ``sym_i``            10     clk        In-phase symbol
East   ``sym_q``            10     clk        Quadrature symbol
East   ``sym_frame_start``  1      clk        First header symbol of a frame
East   ``sym_header``       1      clk        Header symbol
East   ``sym_pn``           2      clk        Header mode of the frame (0 PN420, 1 PN595, 2 PN945)
North  ``ring_clk``         1                 Ring clock, 20 MHz, asynchronous to clk
North  ``ring_rst_n``       1                 Ring reset, active low, asynchronous
North  ``ring_in_valid``    1      ring_clk   A ring frame is present
North  ``ring_in_data``     48     ring_clk   Ring frame in
North  ``ring_out_valid``   1      ring_clk   A ring frame is present
North  ``ring_out_data``    48     ring_clk   Ring frame out
South  ``scan_clk``         1                 Scan shift clock, 25 MHz
South  ``scan_en``          1                 Scan shift enable
South  ``test_mode``        1                 Test mode: both clock roots take scan_clk
South  ``scan_in``          8      scan_clk   Scan chain inputs
South  ``scan_out``         8      scan_clk   Scan chain outputs
=====  ===================  =====  =========  =========================================

Every input is registered at the edge before any logic, and every output comes
straight from a register. The sample input has no back-pressure: a sample is
taken in every cycle in which ``smp_valid`` is high, and at most one sample may
arrive every 6 cycles. Symbols leave at most one every 6 cycles, each for one
cycle, with the markers valid in the same cycle as ``sym_valid``; outside that
cycle every ``sym_*`` output holds its last value, the markers included.

Symbol timing at the east port
------------------------------

Symbol j of a sent frame leaves when the symbol one frame plus 32 symbols
younger is interpolated, so every symbol's delay is F + 32 symbols, fixed for
the mode. It reaches ``sym_valid`` a fixed number of cycles, at most 20, after
the input register took the sample whose strobe interpolated that younger
symbol. A frame is sent when its own header was found in tracking, both
carrier estimates had already run in its tracking run when the frame started,
the run's timing has settled by the frame's own header, and the next frame
also starts in tracking. The timing settles at the tenth found header whose
``TIMING_ERROR`` lies in -16,384 to 16,383 (a quarter sample) with no found
header beyond that in between, so frames are held back while the timing pulls
in after an acquisition, a restart or a repeat move. A found header beyond
the quarter sample unsettles the run until ten more lie within it, and a
missed header counts neither way, but the fourth in a row unsettles the run
as well. Through missed headers the timing runs at the loop's integrated
rate once it has come within the quarter sample, so the frames sent after a
fade keep their symbols within a quarter sample of their instants. Change ``TIMING_GAINS`` with a restart,
since an apply without one keeps the settled state. No
frame of a tracking run up to and including the second estimate's frame is
sent, nor a PN945 repeat check frame, so ``STATUS`` bit 5 is set before the
first frame of a run leaves. Frames written before the last core reset or the start of acquisition are never
sent, so ``sym_valid`` stays low during acquisition. A sent frame always
leaves whole. When the next header is missed (a fade), the
frame's body is derotated with the last phase slope measured between two found
headers since the estimate, or with none if there is no such slope, and the
frame with the missed header is not sent.

Ring frames
-----------

The ring moves one 48-bit frame per ``ring_clk`` cycle while ``ring_*_valid``
is high.

=====  ======  ==========================================
Bits   Field   Meaning
=====  ======  ==========================================
47:46  op      0 idle, 1 write, 2 read, 3 response
45:40  hop     Hop count; a node takes a request at zero
39:32  addr    Register address
31:0   data    Write data, or read data in a response
=====  ======  ==========================================

A frame is taken at the rising ``ring_clk`` edge that samples it at the
port. The node takes a write or read whose hop count is zero and sends a
response in its place at the next edge, one ``ring_clk`` cycle later. Every other write or read leaves
one cycle later with its hop count decremented, and idle and response frames
leave one cycle later unchanged. In a response, hop bit 5 is set when the
access was refused and hop bit 4 is set when the core is in reset; the other
hop bits are 0, and addr is the request's. A write's response carries the
written data; a read's carries the register's value, or 0 when refused.
Because a node takes only writes and reads, a response passes every later
node unchanged, even with a hop field of 0, and returns to the controller.

An access is refused when its address is not in the map, when it writes a
read-only register or reads ``APPLY``, and when it writes ``APPLY`` while an
apply is still in flight or while the core is in reset. A refused access
changes nothing.

While the ring domain is in reset, ``ring_out_valid`` is low and every incoming
frame is dropped.

Register map
------------

Configuration registers belong to the ring domain and keep their values across
a core reset. A write to ``APPLY`` sends all of them to the core at once.

=======  ====================  ======  ================  ==================================================================
Address  Name                  Access  Reset             Fields
=======  ====================  ======  ================  ==================================================================
0x00     ``ID``                R       0x43545202        Block identifier and revision 2
0x01     ``CONTROL``           RW      0x00000000        1:0 pn_mode, 3:2 start_state (0 coarse, 1 fine, 2 tracking),
                                                         4 restart
0x02     ``FREQ_INIT``         RW      0x00000000        31:0 NCO frequency word after a restart
0x03     ``STEP_INIT``         RW      0x00008000        15:0 interval step after a restart,
                                                         31:16 interval accumulator after a restart
0x04     ``SYMBOL_INIT``       RW      0x00000000        12:0 symbol index of the first strobe after a restart into the
                                                         fine search or tracking
0x05     ``TIMING_GAINS``      RW      0x0000031F        7:0 timing_kp, 15:8 timing_ki
0x06     ``CARRIER_GAINS``     RW      0x00002010        7:0 carrier_kp, 15:8 carrier_ki
0x07     ``COARSE_THRESHOLD``  RW      0x00400000        31:0 least coarse-sweep power for a header
0x08     ``TRACK_THRESHOLD``   RW      0x00400000        31:0 least peak power of a found header
0x09     ``LOSS_LIMIT``        RW      0x00000004        3:0 missed headers before lock is lost (0: never)
0x0F     ``APPLY``             W                         Any write sends the configuration to the core
0x10     ``STATUS``            R       0x00000000        1:0 state: 0 coarse sweep, also while the frame counter waits
                                                         for the aligning strobe, 1 fine search, 2 tracking from the strobe
                                                         that ends the last fine frame until the frame start after lock is
                                                         lost, also during a repeat check frame. 2 configured: an apply was
                                                         loaded since the last core reset. 3 core in reset. 4 apply in
                                                         flight. 5 estimate run: both carrier estimates have run in this
                                                         tracking run, from the second estimate's header until the run ends at a
                                                         restart, at the frame start that begins the sweep after lock loss
                                                         or a failed fine search, or at a repeat move. 6 check frame: from
                                                         the start of a PN945 repeat check frame until the strobe that ends
                                                         it. 11:8 missed headers: tracked
                                                         headers in a row whose peak power was below track_threshold, at
                                                         most 15, cleared by a restart, by a fine search that finds its
                                                         peak and by a repeat move. 31:16 frames sent: frames whose first symbol has left the
                                                         east port since the last core reset, modulo 2^16
0x11     ``PEAK_POWER``        R       0x00000000        31:0 power of the latest of these results: the peak's new
                                                         average of a tracked header, the fine peak's average when the
                                                         fine search's scan ends, and the best window power when a coarse
                                                         sweep ends, whether or not the fine or coarse result passes its
                                                         threshold
0x12     ``PEAK_POSITION``     R       0x00000000        15:0 position of the latest of these results: the absolute peak
                                                         position rp + o(m) of a tracked header, and the fine peak p when
                                                         the scan ends (a coarse sweep leaves it unchanged). 31:16 window
                                                         origin, two's complement: 0 after a restart, p mod 2 when the
                                                         scan finds the fine peak, pc mod 2 when a repeat check moves the
                                                         frame, then o(m+1) after each tracked header
0x13     ``TIMING_ERROR``      R       0x00000000        31:0 clamped timing error ec of the last tracked header,
                                                         sign-extended
0x14     ``FREQ_WORD``         R       0x00000000        31:0 NCO frequency word f in effect
0x15     ``STEP_PHASE``        R       0x00000000        15:0 interval step in effect, the 24-bit step as
                                                         sat16u(rnd(step, 8)), 31:16 header phase of the last tracked
                                                         header
0x16     ``COARSE_RESULT``     R       0x00000000        15:0 best position q of the last coarse sweep that ended,
                                                         31:16 coarse sweeps that ended, whether or not they found a header
0x17     ``ERRORS``            R       0x00000000        0 frame marker mismatch (sticky until core reset)
=======  ====================  ======  ================  ==================================================================

Status registers 0x11 to 0x17 and bits 1:0, 2, 6:5 and 31:8 of ``STATUS`` hold the
last complete snapshot from the core. Bit 3 of ``STATUS`` shows the core reset
as seen from the ring, and bit 4 shows an apply whose handshake has not ended.
The core sends a new snapshot about every 12 ``ring_clk`` cycles.

A result reaches the status fields when loop control takes it, within 1,000
``clk`` cycles after the last sample of its window, with no further sample
needed. A core reset returns every status field to its reset value, except the
interval step, which returns to 0x8000. A restart sets the state, clears the
missed headers and the origin, and puts ``freq_init`` and ``step_init`` in
effect. A restart drops a result that loop control has not yet taken. It keeps the frames sent, the results in ``PEAK_POWER``,
``PEAK_POSITION`` bits 15:0, ``TIMING_ERROR``, ``STEP_PHASE`` bits 31:16 and
``COARSE_RESULT``, and ``ERRORS``. The frequency word and the step that
the loop filters form after each tracked header take effect after the next
frame start.

Configuration and status crossings
----------------------------------

Configuration crosses from the ring to the core as shadow registers under a
four-phase request and acknowledge. At the ring edge that sends an
``APPLY``'s response, the ring copies the configuration registers into the
shadow registers and raises the request. The
core loads the shadows on the request's rising edge, as seen through its
synchronizer, and acknowledges; the ring drops the request when the
acknowledge arrives, and the apply has ended when the acknowledge falls. A
write to a configuration register while an apply is in flight changes the
register but not the shadows.

Status crosses back as a snapshot under a second four-phase handshake: the
core holds a snapshot and raises its request, the ring copies the snapshot
into its status registers on the request's rising edge and acknowledges, and
the core takes a new snapshot once the acknowledge has fallen.

Resets
------

========================  ==================================================================
Event                     Effect
========================  ==================================================================
Core reset alone          The core stops at once: ``sym_valid`` falls, partial frames are cut,
                          and the sample input is ignored until the reset ends. The core then
                          runs on the register reset values (PN420, coarse sweep) and reports
                          itself unconfigured until the next apply. The ring's registers keep
                          their written values, and reads return the last snapshot. ``STATUS``
                          bit 3 and hop bit 4 show the reset as given below, and writes to
                          ``APPLY`` are refused while they are set.
Ring reset alone          The ring node forwards nothing and drops incoming frames, and the
                          registers return to their reset values. The core samples an apply's
                          request at the first rising ``clk`` edge after the ring edge that
                          sends the ``APPLY``'s response. A ring reset before that ``clk``
                          edge drops the apply, and the core keeps its last applied
                          configuration. After it the apply completes: the core loads the
                          whole configuration of that apply at the third rising ``clk`` edge
                          after that ring edge, because the shadow registers hold it until the next
                          apply is taken. A ring reset that meets the sampling edge can have
                          either outcome, but the core loads at most once and never loads
                          the reset values or a mixture.
Both                      Both of the above.
========================  ==================================================================

The core holds its reset indication from the fall of ``rst_n`` until the
ring's view of it has come back to the core through a synchronizer, so that a
core reset of any width reaches the ring. Outside test mode the indication
ends at the fifth rising ``clk`` edge after ``rst_n`` rises, or at the third
rising ``clk`` edge after the second ring edge after ``rst_n`` falls if that is
later. ``STATUS`` bit 3 and hop bit 4 are set in the responses to the frames
taken from the second ring edge after ``rst_n`` falls to the second ring edge after the indication ends. Every
core reset therefore shows in at least three consecutive responses. A reset of
up to four ``clk`` cycles shows in exactly three, and the last response with
bit 3 set leaves at the third to fifth ring edge after ``rst_n`` rises. Where
``rst_n`` falls, or the indication ends, close to a ring edge, the
synchronizer can take that edge's sample either way, which moves the first or
the last of these frames one edge later.

The handshake runs on through a ring reset. While ``ring_clk`` is stopped the
indication holds, and once the clock returns the reset shows as above. A
second core reset that begins while the ring still shows the first can end
before the ring samples it, and then lengthens the first reset's run of
responses. In every case at least two responses that leave after ``rst_n``
rises show the reset.

In test mode both clock roots take ``scan_clk`` and both reset synchronizers
are bypassed, so ``rst_n`` and ``ring_rst_n`` act on their domains directly.
Outside test mode each reset passes a two-stage synchronizer. The first sample after a core reset
is taken at the third rising ``clk`` edge after ``rst_n`` rises, and the first
ring frame at the third rising ``ring_clk`` edge after ``ring_rst_n`` rises;
earlier ones are ignored.

Where requests meet
-------------------

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
Ring write to a configuration register during      The register changes, the shadows sent to the core do
an apply                                           not
Ring read of a status register while a snapshot    The read returns the complete previous or the complete
lands                                              new snapshot, never a mixture
Write to ``APPLY`` while an apply is in flight     Refused
Apply while the core is in reset                   Refused while the response shows the core in reset
                                                   (hop bits 5 and 4). An ``APPLY`` taken at ring edge T
                                                   and accepted loads at the third rising ``clk`` edge
                                                   after T + 1, unless ``rst_n`` falls after ring edge
                                                   T - 1 and before that ``clk`` edge. Such an apply is
                                                   never loaded, and the reset shows from the response to
                                                   the frame taken at T + 1, T + 2 or T + 3
Frame buffer read and write                        A word is written in the strobe's cycle and read in the
                                                   next cycle, so no macro sees both in one cycle
Power SRAM clear, averaging and peak search        One controller runs them in that order; a clear that is
                                                   asked for during averaging starts after it
PN mode change against a frame in flight           In tracking the change waits for the next frame start;
                                                   the frame being read is finished and no partial frame
                                                   leaves. Outside tracking it takes effect at once
Apply without a restart, or with a restart that    The new gains, thresholds and ``loss_limit`` can act on
waits for the frame start, loaded between a        that header or only from the next, each value on its
header window's end and loop control taking that   own, so either is possible. A load before the window
header's result (up to about 155 cycles at 24      ends acts on that header
lanes)
=================================================  =========================================================

Power states
------------

=========  =======================================================================
State      Activity
=========  =======================================================================
Full load  Coarse sweep in PN420: every lane updates on every sample
Tracking   Lanes run only across the header window
Idle       ``smp_valid`` held low with ``clk`` running
=========  =======================================================================
