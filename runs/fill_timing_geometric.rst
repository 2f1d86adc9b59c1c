Fill timing from the fill's geometry
====================================

``make fill-timing`` now measures where the fill sits beside, over and under
each net's wires instead of spreading each layer's fill share over every
wire. It was run on the closure layout (RTL 5f40510, flow at commit 5875d27,
the layout of release 1.0), with its routed DEF (``build/ctr/final.def``),
its GDS filled by the kit's filler (``build/ctr/final.gds``, sha256
93d3ad87...) and its hand-off views. The script is that of commit 40ec688.
No flow stage and no view was rebuilt.

Method
------

The script reads the routed wires of the DEF with KLayout's LEF/DEF reader,
each net's shapes carrying its name as a property, and the fill (datatype 22
of Metal1 to Metal5 and TopMetal1) of the filled GDS. Via pads are merged
into the wire they sit on and take its net. The supply nets are measured
with the rest, so that they shield, but get no capacitance, since the
parasitics hold none. All geometry is done by KLayout's region operations.

For each signal net and layer it takes:

* the length of wire edge that faces fill of the same layer within the
  rules' reach (2.16 um on Metal1, 2.52 um above), in bands at the rules'
  distances with an extra band edge at the fill's 0.42 um spacing. One
  separation check from the wires finds the nearest fill, and one from the
  fill finds the wire edges that no other wire hides, since each check only
  shields by its second input. A band takes the rules' value at its near
  end;
* the wire area under fill of the layer above and over fill of the layer
  below, split by what lies on the other side (routed metal, fill or
  nothing), so that a wire already over routed metal gains the difference
  between the patterns with and without the fill.

The kit's OpenRCX rules (IHP_rcx_patterns.rules) turn these into
capacitance. The extraction adds a row's coupling and fringe once for each
side of a wire (a lone wire gets twice the farthest row), which the hand-off
SPEF bears out: its 282.8 pF over 2,060 mm of signal wire is 0.137 fF/um,
between twice the lone row (about 0.08 fF/um) and twice the densest row
(about 0.27 fF/um). So a um of edge facing fill at 0.42 um gains one row's
difference, and a um of wire under or over fill gains twice the difference.
The fill is taken as grounded, which bounds the effect of the floating fill
from above. The table gives the differences for a wire of the rules' width
(0.16 um on Metal1, 0.20 um above) with nothing on its other side.

======  ============  ==========  ===========  ===========
Layer   Signal wire   Beside at   Under fill   Over fill
        mm            0.42 um     fF per um    fF per um
                      fF per um
======  ============  ==========  ===========  ===========
Metal1  67.3          0.0343      0.0296       --
Metal2  616.1         0.0435      0.0301       0.0360
Metal3  746.6         0.0449      0.0355       0.0193
Metal4  374.5         0.0460      0.0356       0.0188
Metal5  255.6         0.0468      0.0238       0.0188
======  ============  ==========  ===========  ===========

Each net's capacitance is spread over its ground capacitances in a copy of
each corner's SPEF, as before. OpenSTA then times the hand-off netlist with
each corner's own cell and SRAM libraries (slow, typical, fast), with the
unchanged and the filled SPEF: each mode's own constraints for the slack and
the worst paths, and the functional constraints without port drivers, as
the views use, for the port figures (flow/lib/port_figures.tcl) and for the
clock arrivals at the flops and SRAM clock pins with the derates set to 1.
The clock nets are traced from each clock's source through the tree's
buffers, muxes and clock gates to the registers, in both modes. The 18
timer sessions run with one thread each, at most four at a time, the
geometry taking one of the four slots while the unfilled sessions start.

Commands and run time
---------------------

::

    make fill-timing -o build/ctr/views_work/written -o build/ctr/final.gds

The ``-o`` options keep make from writing the views again: commit 2357654
changed flow/lib/port_figures.tcl, on which the views depend, and the views
of this layout were already written. The run took 2 min 50 s (563 s of CPU)
and a second one 2 min 36 s, while other jobs shared the machine, and runs
of the script before its last changes took 1 min 57 s to 2 min 39 s. The
geometry takes about a minute. The two runs gave the same tables byte for
byte. The tables are in build/fill_timing: ``layers.tsv``,
``bands.tsv``, ``nets.tsv``, ``clock_nets.tsv``, ``slack.tsv``,
``ports.tsv``, ``skew.tsv``, ``paths.tsv``, ``path_nets.tsv`` and
``keep_apart.txt``.

::

    fill_timing:    40 s: 42458 of the 42458 nets in ctr_top_slow_1p08V_125C.spef have a wire in the DEF (100.00%)
    fill_timing:    50 s: Metal2: 616 mm of signal wire, 20.4 mm of its edges face fill, 3006 um2 lie under fill and 2085 um2 over fill; added 1.084 pF (beside 0.210, under 0.624, over 0.251)
    fill_timing:    65 s: slow: added 9.18 pF to the nets' 316.7 pF (2.90%)
    fill_timing:   169 s: clock nets: 2668, 903.2 fF added in all, most 4.93 fF on clknet_0__00327_

Added capacitance
-----------------

The fill adds 8.20 pF of nominal capacitance to the signal nets, 2.9% of
their wires' own, and 9.18 pF at the slow corner after its scale of 1.12.
The share-based estimate added 15.21 pF at the slow corner (run record
"Fill below TopMetal2"). The kit's filler keeps most of its squares well
clear of the wires: 20.4 mm of Metal2's 1,232 mm of wire edges face fill
within 2.52 um, and 1.1 mm of them at 0.42 to 0.525 um, where the share
estimate counted 10% of the wire's length as facing fill at 0.42 um. Most of the added capacitance is
now wire under the fill of the next layer up.

======  ===========  ===========  ==========  ======  ======  ======  ======
Layer   Edge facing  Under fill   Over fill   Beside  Under   Over    Total
        fill, mm     um2          um2         pF      pF      pF      pF
======  ===========  ===========  ==========  ======  ======  ======  ======
Metal1  0.72         380          0           0.005   0.070   0       0.075
Metal2  20.37        3,006        2,085       0.210   0.624   0.251   1.084
Metal3  11.80        10,397       3,484       0.159   2.111   0.266   2.536
Metal4  20.43        7,483        1,819       0.272   1.616   0.095   1.983
Metal5  15.30        15,316       4,089       0.218   2.055   0.243   2.516
======  ===========  ===========  ==========  ======  ======  ======  ======

The nets with the most added capacitance are long wires through the fill
around the SRAMs and along the edges, none of them a clock net:

==========================================  ========  ========  =======  ========
Net                                         Beside    Under     Over     Total
                                            fF        fF        fF       fF
==========================================  ========  ========  =======  ========
``net9832``                                 0.57      23.32     6.27     30.17
``net9660``                                 0.46      22.72     3.05     26.23
``u_track.u_sram.g_capture[1].held[63]``    3.29      13.71     3.69     20.68
``u_track.u_sram.g_capture[2].held[38]``    0.01      14.64     2.28     16.93
``net9833``                                 1.82      13.45     1.37     16.64
==========================================  ========  ========  =======  ========

The 2,668 clock nets of ``clk``, ``ring_clk`` and ``scan_clk`` gain
903.2 fF in all, 11% of the total, and 4.93 fF at most
(``clknet_0__00327_``), then 4.61 fF (``clknet_leaf_3__00403_``) and
4.54 fF (``clknet_0__00374_``).

Timing
------

The figures are those of the hand-off views timed in OpenSTA, not the
sign-off command's (+0.973 ns setup, +0.088 ns hold). The last two columns
give the share-based estimate on the same views (run record "Fill below
TopMetal2", closure layout), which had no typical corner.

=======  ======  ==========  ==========  ==========  ==========  ===============  ===============
Corner   Mode    Setup       Setup       Hold        Hold        Share-based      Share-based
                 unfilled    filled      unfilled    filled      setup filled     hold filled
                 ns          ns          ns          ns          ns               ns
=======  ======  ==========  ==========  ==========  ==========  ===============  ===============
Slow     func    +0.879      +0.873      +0.255      +0.258      +0.839           +0.262
Slow     shift   +27.637     +27.523     +0.293      +0.258      +27.567          +0.268
Typical  func    +2.448      +2.412      +0.149      +0.158      --               --
Typical  shift   +28.477     +28.412     +0.180      +0.161      --               --
Fast     func    +3.267      +3.247      +0.089      +0.093      +3.250           +0.092
Fast     shift   +28.951     +28.917     +0.100      +0.098      +28.930          +0.100
=======  ======  ==========  ==========  ==========  ==========  ===============  ===============

The worst setup path (``u_track.reader_pn[0]`` to ``u_track.offset[29]``)
loses 6 ps, against 40 ps in the share-based estimate: 15 of its 37 nets
face fill, with 4.0 fF in all, 3.1 fF of it on ``u_track.reader_pn[0]``.
The second, from ``smp_valid`` to the port clock gate's enable, loses
65 ps (+0.972 to +0.907 ns) and comes within 34 ps of the worst. Its nets
gain 13.3 fF, but most of the loss is the clock: the input delay counts from
the mean arrival of ``clk``, which moves later by 71 ps, while the gate's
own clock pin sits early in the tree. The worst hold slack, at the SRAM's
``A_DIN[21]`` at the fast corner, gains 5 ps. The largest change in hold is
in shift mode at the slow corner, 35 ps from ``u_corr.g_lane[15].u_lane.acc_q[13]``
to the scan input of ``u_track.marker_error``. Its two nets gain only
0.11 fF, so the change comes from the clock trees of its two flops, which
take the fill differently. It keeps +0.258 ns.

Against a third of the margins (0.32 ns of setup, 0.029 ns of hold) the
kit's fill moves the block's worst setup slack by -6 ps and its worst hold
slack by +5 ps, so on this fill nothing needs to be kept farther apart. Single paths away from the worst move by up to 114 ps of
setup (slow shift, at +27.5 ns) and 35 ps of hold (slow shift, at
+0.258 ns).

The port figures below are those of the integration guide's "Port budgets"
table, from the same sessions. The unfilled ones match the guide within
2 ps. The clock now arrives later, and the east outputs' clock to output
grows most, by 205 ps at the slow corner: 83 ps of clock at ``sym_valid``'s
flop, and the rest on the two long nets between the flop and the output
buffer (``net2127`` and ``net9626``, 18.5 fF of fill between them).

=======  ==============  ==============  ==============  ==============  ==============
Corner   Figure          West inputs     North inputs    East outputs    North outputs
                         setup / hold    setup / hold    max / min       max / min
=======  ==============  ==============  ==============  ==============  ==============
Slow     unfilled        -0.484 / 3.665  -0.574 / 1.526  6.232 / 4.928   2.704 / 2.304
Slow     filled          -0.496 / 3.719  -0.579 / 1.535  6.437 / 5.035   2.740 / 2.312
Typical  unfilled        -0.208 / 2.257  -0.257 / 0.962  3.764 / 3.016   1.665 / 1.424
Typical  filled          -0.215 / 2.287  -0.260 / 0.967  3.881 / 3.075   1.685 / 1.429
Fast     unfilled        -0.067 / 1.480  -0.095 / 0.652  2.408 / 1.967   1.095 / 0.945
Fast     filled          -0.069 / 1.496  -0.096 / 0.655  2.472 / 1.999   1.104 / 0.947
=======  ==============  ==============  ==============  ==============  ==============

The clock arrivals, nominal, in ns from the clock pin (the guide's skew
table, which the unfilled figures match within 2 ps):

=======  ============================  ============================  ============================
Corner   ``clk`` at 5,329 flops        ``clk`` at 5 SRAM clock pins  ``ring_clk`` at 696 flops
         unfilled / filled             unfilled / filled             unfilled / filled
=======  ============================  ============================  ============================
Slow     4.199-4.411 / 4.278-4.501     4.033-4.092 / 4.101-4.164     1.889-1.949 / 1.899-1.957
Typical  2.567-2.703 / 2.612-2.744     2.472-2.504 / 2.510-2.538     1.166-1.203 / 1.172-1.207
Fast     1.682-1.765 / 1.706-1.782     1.607-1.643 / 1.634-1.661     0.768-0.797 / 0.771-0.799
=======  ============================  ============================  ============================

The ``clk`` skew at the flops goes from 0.212 to 0.223 ns at the slow corner
and falls slightly at the others. The whole tree is slower by 68 to 90 ps
at the slow corner, which the port figures above carry.

Worst paths and the list for the fill
-------------------------------------

``paths.tsv`` lists the five worst setup and hold paths of each corner and
mode after the fill, with the slack at the same endpoint before it, and
``path_nets.tsv`` gives every net on them with its added capacitance.

``keep_apart.txt`` holds 4,582 nets for the fill to keep farther from:

* the 2,668 clock nets;
* the 1,636 nets of the worst path to each of the 390 endpoints whose setup
  slack lies within 0.32 ns of the block's worst (+0.873 ns), all at the
  slow corner in functional mode;
* the 279 nets of the worst path to each of the 179 endpoints whose hold
  slack lies within 0.03 ns of the worst (+0.089 ns), at the fast corner.

Both windows are a third of the sign-off margins and are set by
``FILL_SETUP_WINDOW`` and ``FILL_HOLD_WINDOW``. A path counts if it lies in
its window with or without the fill, in any corner and mode.

Check on a bad input
--------------------

The script stops when a fill layer is empty, when fewer than 99% of the
SPEF's nets have a wire in the DEF, and when a timer session or a figure
cannot be read. Given the unfilled GDS, it stopped within 3 s, before any
timer session ran::

    make fill-timing -o build/ctr/views_work/written -o build/ctr/final.gds FILL_GDS=build/ctr/unfilled.gds
    fill_timing: FAIL no fill on Metal1 (8/22) in build/ctr/unfilled.gds
    make: *** [Makefile:263: fill-timing] Error 1

Cross-checks
------------

A separate raster count, not committed, walked out from every wire edge in
two 150 um squares (Metal2 at x = 1,000 um, y = 400 um and Metal5 at
x = 300 um, y = 700 um) in 10 nm steps and noted the first fill or wire
met. It found 222.2 and 198.6 um of edge facing fill within 2.52 um, where
the script finds 230.5 and 201.1 um, and the same length in every band up to
0.735 um. The rest differs where another wire hides part of the fill.

Not checked
-----------

The fill is taken as grounded, which overstates floating fill. Fill two
layers away (Metal2 under Metal4 fill with no Metal3 between) is left out,
as is the cells' own Metal1, GatPoly fill under Metal1, and the width of
the fill (the rules' neighbour is a minimum wire). Wider wires are counted
by area at the rules' minimum width. The figures are an estimate of this
kind, not an extraction of the filled layout, and the sign-off command does
not check them. The denser fill that will replace the kit's pattern was not
available, and the list was not yet given to a fill step.
