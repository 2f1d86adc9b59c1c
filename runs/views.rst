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

Views of the RTL frozen again at 5f40510
----------------------------------------

The rebuild of the run record "Flow after the second review" wrote and
checked new views in build/ctr, while the integration guide still quoted
those of e108e72. Neither the flow nor ``make views`` was run again here. The
views, the model logs and the port tables were copied to build/views2, and
every figure of the guide was read from them as before:

* The outline, the pin spans (outer edges of the pin rectangles) and the
  supply straps from the abstract.
* The clock tree delays from the rise tables of each model's
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at zero input
  slew, and the minimum period from its ``minimum_period`` arc.
* The mean arrivals from the model sessions' log lines.
* The port table as the worst over each edge's ports in the flat tables
  ``flat_<corner>.tsv`` of the model sessions. Setup is the period minus the
  required time. The table takes the largest setup and hold times and the
  latest and earliest clock to output, printed to three decimals as
  ``check_views`` prints them.
* The hold margins at the fast corner as the mean arrival minus the hold time
  for inputs, and the earliest clock to output minus the mean arrival for
  outputs.

The same reading of the first run's views, which are still in
build/ctr_freeze1, gave every figure of the old guide exactly. The models'
own tables would have differed from it by up to 4 ps (slow ``sym_valid``
4.460 against 4.464), so the guide quotes the flat figures. ``figures.py`` is
a short parser of the abstract, the Liberty clock pins and the port tables,
and ``flat_fine.tcl`` repeats the model session's flat timing in OpenSTA on
the written netlist and SPEF. The commands were::

    python3 build/views2/figures.py build/views2/old
    python3 build/views2/figures.py build/views2/new
    grep "arrives at its registers" build/views2/new/model_*.log
    cd build/views2
    for corner in slow typ fast; do FOLDER=new CORNER=$corner FIGURES=1 sta -threads 2 -no_splash -exit flat_fine.tcl; done
    FOLDER=old CORNER=slow FIGURES=1 sta -threads 2 -no_splash -exit flat_fine.tcl
    for folder in old new; do FOLDER=$folder CORNER=slow sta -threads 2 -no_splash -exit path_ports.tcl; done

The new views gave::

    die 2277.12 x 1152.9
    west: 27 pins, ['Metal3'], sizes [(0.72, 0.2)], y = 664.76 to 912.76
    east: 25 pins, ['Metal3'], sizes [(0.72, 0.2)], y = 570.68 to 822.88
    north: 100 pins, ['Metal2'], sizes [(0.2, 0.72)], x = 363.26 to 574.66
    south: 19 pins, ['Metal2'], sizes [(0.2, 0.72)], x = 448.70 to 484.42
    VDD: 22 straps on ['TopMetal1'], widths [4.0], first centre 85.68, last 2202.48, pitch [100.8]
    VSS: 23 straps on ['TopMetal1'], widths [4.0], first centre 35.28, last 2252.88, pitch [100.8]
    slow model clk: tree 3.786 to 4.225, minimum period 7.508
    views: slow_1p08V_125C clk arrives at its registers 4.108 ns after the port on average
    views: fast_1p32V_m40C ring_clk arrives at its registers 0.734 ns after the port on average
    flat slow: west inputs (25) setup -0.413 [smp_valid] hold 3.447 [smp_valid]; ...
    flat fast: ... north inputs (49) setup 0.001 [ring_in_data[32]] hold 0.579 [ring_in_data[31]]; ...

The die grew with the added cells, and the wider die takes one more
``VSS`` strap. The west setup time rose by 1.35 ns at the slow corner and the
east clock to output by about 1 ns. The port registers now share one clock
gate (commit 119c36f), and ``smp_valid`` drives its enable. The gate's
clock pin sits 2.13 ns into the tree, against 4.31 ns at the registers
behind it, so the worst west path in OpenSTA now ends at the gate::

    Startpoint: smp_valid (input port clocked by clk)
    Endpoint: u_port_gate.u_cell (rising clock gating-check end-point clocked by clk)
       2.131   10.464   clock network delay (propagated)
               1.131   slack (MET)

``sym_valid`` leaves from a register behind the same gate. Its clock arrives
at 4.43 ns against 4.12 ns before, and its clock to Q grew from 0.49 to
0.81 ns.

=======================================  =======================  =======================
Figure                                   e108e72                  5f40510
=======================================  =======================  =======================
Die (um)                                 2,258.40 x 1,145.34      2,277.12 x 1,152.90
West pin span, y (um)                    595.88 to 796.00         664.76 to 912.76
East pin span, y (um)                    527.00 to 727.12         570.68 to 822.88
North pin span, x (um)                   384.38 to 593.86         363.26 to 574.66
``VSS`` straps                           22                       23
``clk`` tree and mean, slow (ns)         3.719 to 4.016, 3.899    3.786 to 4.225, 4.108
``clk`` tree and mean, typical (ns)      2.282 to 2.460, 2.396    2.303 to 2.588, 2.527
``clk`` tree and mean, fast (ns)         1.497 to 1.601, 1.572    1.493 to 1.697, 1.658
``ring_clk`` tree and mean, slow (ns)    1.902 to 1.950, 1.926    1.755 to 1.812, 1.786
``ring_clk`` tree and mean, typical      1.182 to 1.214, 1.199    1.081 to 1.121, 1.105
``ring_clk`` tree and mean, fast         0.798 to 0.819, 0.805    0.720 to 0.742, 0.734
``clk`` minimum period, slow (ns)        7.564                    7.508
West setup / hold, slow (ns)             -1.765 / 3.183           -0.413 / 3.447
West setup / hold, typical               -0.979 / 1.960           -0.167 / 2.112
West setup / hold, fast                  -0.566 / 1.295           -0.039 / 1.394
North setup / hold, slow                 -0.447 / 1.419           -0.350 / 1.331
North setup / hold, typical              -0.186 / 0.904           -0.113 / 0.844
North setup / hold, fast                 -0.061 / 0.629           0.001 / 0.579
East clock to output, slow               5.102 / 4.464            6.085 / 4.771
East clock to output, typical            3.126 / 2.723            3.673 / 2.922
East clock to output, fast               2.047 / 1.779            2.347 / 1.906
North clock to output, slow              2.714 / 2.308            2.606 / 2.187
North clock to output, typical           1.678 / 1.434            1.599 / 1.349
North clock to output, fast              1.117 / 0.964            1.049 / 0.894
Hold margin at west inputs, fast         0.28                     0.26
Hold margin at north inputs, fast        0.18                     0.15
Output margin at east outputs, fast      0.21                     0.25
=======================================  =======================  =======================

Two figures sit on a rounding tie. The typical west hold is 2.1125 in the
flat table and is quoted as 2.112, as ``check_views`` printed it. The north
input margin at the fast corner is 0.734 minus 0.5785, or 0.155, and
OpenSTA's mean arrival of 0.7333 gives 0.1548, so the guide quotes 0.15 to
avoid overstating it.

As a cross-check, OpenSTA timed the netlist with each corner's SPEF and the
functional constraints without port drivers. Its mean arrivals lie within
2 ps of the layout session's (4.108, 1.787, 2.527, 1.105, 1.658 and
0.733 ns), and every port figure within 2.2 ps but one. The hold time of
``smp_valid`` comes out 32 ps lower at the slow corner (3.415 against
3.447), 20 ps lower at the typical and 13 ps lower at the fast corner. The
first run's views differ as much (23 ps at ``ring_in_data[32]``), and the
guide keeps the layout session's figures, which the models reproduce and
which are the larger.

Not checked here: the views themselves, whose checks passed in the rebuild's
own ``make views`` and were not repeated.

Views of the closure layout
---------------------------

The flow at commit 5875d27, with the flow changes of c37b5fc that removed the
buffer trees on constant nets, rebuilt the block from the RTL frozen at
5f40510 with 38,087 placed cells and 42,093 cells after routing. Its own
``make views`` wrote and checked the views in that build and ended with
``check_views: every view passed``. Neither the flow nor ``make views`` was
run again here. The layout folder, with its views and their work folder,
was copied to build/ctr of a separate work tree, and every figure of the
integration guide was read from the copy as the previous section describes.
The parser is a new short script, ``figures.py`` in build/figures, which
reads the abstract, the models' clock pins, the model logs and the flat and
model port tables, and is not committed. The commands were::

    python3 build/figures/figures.py build/ctr
    cd build/figures
    for corner in fast slow typ; do CORNER=$corner sta -threads 1 -no_splash -exit skew.tcl > skew_$corner.log; done

The views gave::

    die 2277.12 x 1152.9
    west: 27 pins, ['Metal3'], sizes [(0.72, 0.2)], y = 664.76 to 912.76
    north: 100 pins, ['Metal2'], sizes [(0.2, 0.72)], x = 363.26 to 574.66
    VSS: 23 straps on ['TopMetal1'], widths [4.0], y 10.71 to 1141.78, first centre 35.28, last 2252.88, pitch [100.8]
    slow model clk: tree 4.033 to 4.410, spread 0.378, minimum period 7.454
    views: slow_1p08V_125C clk arrives at its registers 4.294 ns after the port on average
    views: fast_1p32V_m40C ring_clk arrives at its registers 0.785 ns after the port on average
    flat slow: west inputs (25) on clk: setup -0.4846 [smp_valid] hold 3.6649 [smp_q[0]]
    flat fast: north inputs (49) on ring_clk: setup -0.0953 [ring_in_data[35]] hold 0.6523 [ring_in_data[1]]
    flat fast: east outputs (25) on clk: clock to output max 2.4081 [sym_valid] min 1.9676 [sym_pn[1]]
    fast margins: west inputs 0.2546, north inputs 0.1327, east outputs 0.2326, north outputs 0.1603

The outline, the pins and the supply straps are those of 5f40510, since the
floorplan did not change. The clock trees are longer. The mean arrival of
``clk`` at the slow corner rose from 4.108 to 4.294 ns and that of
``ring_clk`` from 1.786 to 1.916 ns, and the port figures moved with them:
the west hold time grew by 0.22 ns and the north input setup fell by
0.22 ns at the slow corner. The worst west hold is now at ``smp_q[0]``
rather than ``smp_valid``. The hold margins at the fast corner fell by
0.01 to 0.02 ns, to 0.25 ns at the west inputs and 0.13 ns at the north
inputs, and the east outputs change at least 0.23 ns after the mean arrival.
No figure rests on a rounding tie.

The models differ from the flat timing by at most +10.5 ps, at the slow
clock to output of ``sym_i[5]`` (5.7916 flat, 5.8021 model), within the
check's 2%. Over each edge's worst ports they differ by 6.3 ps at most (slow
``sym_valid``, 6.232 flat against 6.238 model), and the guide quotes the flat
figures as before.

Clock skew
~~~~~~~~~~

The skew in the guide comes from the layout, not from the models. OpenSTA
read the written netlist, one corner's cell and SRAM Liberty and SPEF, and
the functional constraints without port drivers that the model sessions
read, one corner in each session, and took the rise arrival of each clock at
every flop and SRAM clock pin, first with the 5% derates and then with the
derates set to 1. The guide quotes the nominal figures, as the models hold
them::

    skew slow nominal clk: 5329 flops, early 4.19816 to 4.40992, late 4.19927 to 4.41102, mean late 4.29504; 5 SRAM clock pins, early 4.03232 to 4.09042, late 4.03342 to 4.09152
    skew slow nominal ring_clk: 696 flops, early 1.88666 to 1.94675, late 1.88892 to 1.94900, mean late 1.91807
    skew fast derated clk: 5329 flops, early 1.59688 to 1.67654, late 1.76568 to 1.85372, mean late 1.82165; ...

The earliest SRAM clock pin and the latest flop agree with the models' tree
delays within 1 ps, and the mean late arrivals with the model logs within
2 ps. The mean arrivals of the model logs are therefore nominal, and the
guide, which had described them as carrying the 5% on-chip variation, now
says so. With the derates applied, the latest late arrival minus the earliest
early one over the ``clk`` flops is 0.64 ns at the slow corner and 0.26 ns at
the fast corner, which the block's own sign-off timing already covers.

The skew rows give the slow, typical and fast corners in that order.

=======================================  =======================  =======================
Figure                                   5f40510                  Closure layout
=======================================  =======================  =======================
Die (um)                                 2,277.12 x 1,152.90      2,277.12 x 1,152.90
Pin spans, ``VDD`` and ``VSS`` straps    as in the guide          unchanged
``clk`` tree and mean, slow (ns)         3.786 to 4.225, 4.108    4.033 to 4.410, 4.294
``clk`` tree and mean, typical (ns)      2.303 to 2.588, 2.527    2.472 to 2.702, 2.641
``clk`` tree and mean, fast (ns)         1.493 to 1.697, 1.658    1.608 to 1.766, 1.735
``ring_clk`` tree and mean, slow (ns)    1.755 to 1.812, 1.786    1.887 to 1.947, 1.916
``ring_clk`` tree and mean, typical      1.081 to 1.121, 1.105    1.164 to 1.201, 1.184
``ring_clk`` tree and mean, fast         0.720 to 0.742, 0.734    0.767 to 0.797, 0.785
``clk`` minimum period, slow (ns)        7.508                    7.454
``clk`` skew at flops (ns)               not given                0.21 / 0.14 / 0.08
``clk`` skew with SRAMs                  not given                0.38 / 0.23 / 0.16
``ring_clk`` skew                        not given                0.06 / 0.04 / 0.03
West setup / hold, slow (ns)             -0.413 / 3.447           -0.485 / 3.665
West setup / hold, typical               -0.167 / 2.112           -0.209 / 2.256
West setup / hold, fast                  -0.039 / 1.394           -0.068 / 1.480
North setup / hold, slow                 -0.350 / 1.331           -0.574 / 1.524
North setup / hold, typical              -0.113 / 0.844           -0.257 / 0.960
North setup / hold, fast                 0.001 / 0.579            -0.095 / 0.652
East clock to output, slow               6.085 / 4.771            6.232 / 4.929
East clock to output, typical            3.673 / 2.922            3.764 / 3.017
East clock to output, fast               2.347 / 1.906            2.408 / 1.968
North clock to output, slow              2.606 / 2.187            2.702 / 2.304
North clock to output, typical           1.599 / 1.349            1.663 / 1.424
North clock to output, fast              1.049 / 0.894            1.095 / 0.945
Hold margin at west inputs, fast         0.26                     0.25
Hold margin at north inputs, fast        0.15                     0.13
Output margin at east outputs, fast      0.25                     0.23
Output margin at north outputs, fast     0.16                     0.16
=======================================  =======================  =======================

Not checked here: the views themselves, whose checks passed in the build's
own ``make views`` and were not repeated, and the block's static IR drop,
which the guide still quotes from the run record "Whole sign-off after the
second review" on the earlier layout of the same RTL. The sign-off command
was not run on this layout here.
