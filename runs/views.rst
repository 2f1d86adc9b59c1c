Hand-off views
==============

The first ``make views`` wrote and checked the hand-off views of the
finishing stage's database from the run "Flow at the RTL's own 24 lanes"
(RTL at commit e108e72). The flow's stages were not rerun: make was called
with ``-o build/ctr/finish.odb``. Writing took 22 s (one session for the
abstract, netlists and parasitics, one for each mode's constraints and one
for each corner's model, four threads each), and the checks 101 s, most of
it in the four timer sessions on the full netlist.

Models against the flat netlist
-------------------------------

Each model was read back in OpenSTA (``sta``), wrapped in a top of its own,
with the block's uncertainty, 5% derates and 20 fF output load, and every
data port was timed with zero port delay on its own clock. The same figures
were taken from the flat netlist in the session that wrote the model, with
that corner's parasitics and the functional constraints without port
drivers. For an input they are the setup time (period minus the required
time at the port) and the hold time, and for an output the latest and
earliest clock-to-output time, all counted from the edge at the clock pin.
148 ports gave 296 figures at each corner; the 21 reset, test and scan
ports have no clocked path in functional mode.

=======  ==========================  ============================  ============
Corner   Largest difference, model   Where                         Limit
         minus flat
=======  ==========================  ============================  ============
Slow     -4.1 ps                     ``sym_q[0]`` clock to output  2% or 10 ps
                                     min (4.5056 flat)
Typical  -1.9 ps                     ``sym_header`` clock to       2% or 10 ps
                                     output min (2.7644 flat)
Fast     -1.5 ps                     ``sym_q[1]`` clock to         2% or 10 ps
                                     output min (1.8308 flat)
=======  ==========================  ============================  ============

Setup and hold differed by 0.1 ps at most. Some of the compared ports:

=======  ==================  ============================  ============================
Corner   Port                Flat                          Model
=======  ==================  ============================  ============================
Slow     ``smp_valid``       setup -1.765, hold 3.075      setup -1.765, hold 3.075
Slow     ``sym_valid``       4.967 max, 4.464 min          4.968 max, 4.460 min
Slow     ``ring_out_valid``  2.602 max, 2.343 min          2.603 max, 2.342 min
Fast     ``smp_valid``       setup -0.566, hold 1.264      setup -0.566, hold 1.264
Fast     ``ring_in_valid``   setup -0.079, hold 0.524      setup -0.078, hold 0.524
Fast     ``sym_valid``       1.978 max, 1.779 min          1.978 max, 1.778 min
=======  ==================  ============================  ============================

A first comparison without derates in the model's top gave ``sym_valid`` a
clock-to-output time of 4.73 ns against 4.97 ns flat at the slow corner. The
model's delay arcs carry no derate, while its setup and hold arcs already
hold the block's; with the 5% derate applied to the model's arcs the
figures agree as above. The integration guide tells the chip team so.

The models report these clock figures::

    slow model clk: clock tree 3.719 to 4.016 ns, minimum period 7.564 ns
    fast model clk: clock tree 1.497 to 1.601 ns, minimum period 3.210 ns
    views: slow_1p08V_125C clk arrives at its registers 3.899 ns after the port on average
    views: fast_1p32V_m40C clk arrives at its registers 1.572 ns after the port on average

Abstract, netlists, parasitics and constraints
----------------------------------------------

::

    check_views: LEF outline 2258.4 x 1145.34 um, as the layout's die
    check_views: LEF has 171 signal pins for the RTL's 22 ports and 171 bits
    check_views: LEF pins by edge: east 25, north 100, south 19, west 27
    check_views: supply pin VDD: 22 straps on ['TopMetal1'], [4.0] um wide
    check_views: LEF blocks Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 over the outline and has nothing on TopMetal2
    check_views: ctr_top.pg.v: ports as the RTL's, supply ports ['VDD', 'VSS'], 91241 fill cells

Each SPEF holds 40,446 nets. The netlist and the slow SPEF were timed in
OpenSTA with each mode's written constraints and with its source
constraints:

=====  ====================  ====================  ====================
Mode   Written constraints   Source constraints    Layout session
       setup / hold ns       setup / hold ns       setup / hold ns
=====  ====================  ====================  ====================
func   0.7694 / 0.2352       0.7694 / 0.2352       0.7691 / 0.2353
shift  27.6889 / 0.2096      27.6884 / 0.2100      27.6240 / 0.2277
=====  ====================  ====================  ====================

Twelve drivers have no parasitics, the unused outputs 20, 41 and 62 of the
four frame buffer SRAMs, and none of them has a load. In shift mode the
place-and-route tool's own timer, on the same layout and parasitics, gave a
slew of 0.10 ns at the output of the core's test clock mux where OpenSTA
gave 0.14 ns, and the capture clock 17 ps later. The check therefore
compares the written constraints with the source constraints in one timer,
not with the layout session. The sign-off run of the same layout read 0.782
and 0.230 ns in functional mode and 0.218 ns of hold in shift mode at the
slow corner (run record "Flow at the RTL's own 24 lanes").

The views' slow SPEF, extracted as the finishing stage extracts, holds a
median 4% more capacitance per net than the sign-off run's own extraction
(5th percentile 0.99, 95th 1.13, over the 25,225 nets above 2 fF); the five
largest nets agree within 1%.

Checks on bad inputs
--------------------

* An abstract without ``smp_i[11]`` and with ``smp_valid`` moved to the east
  edge, and the slow model's figures replaced by the fast model's, failed
  with 299 faults::

      check_views: FAIL RTL port bit smp_i[11] has no LEF pin
      check_views: FAIL port smp_i is 12 bits wide in the RTL and 11 in the LEF
      check_views: FAIL pin smp_valid touches ['east'], the interface description puts it west
      check_views: FAIL slow: setup of ring_in_data[0] is -0.0606 ns in the model, -0.4473 flat

* A fast model written in a session with the slow corner loaded as well
  failed at every one of its 296 figures, with clock-to-output 0.36 ns short
  (``sym_valid`` 1.621 against 1.978 ns) and input hold up to 0.24 ns low.
* A fast model written from the source constraints, port driving cells
  included, came out identical to the one from the copy without them, so
  this version of the place-and-route tool leaves the drivers out of the
  model either way.

Not checked here: the models and abstract in a chip's own floorplan, clock
tree and timing, the GDS, the block's static IR drop, views of the ECO
stage's database (``VIEW_STAGE=eco``), and shift-mode timing models, which
are not written.
