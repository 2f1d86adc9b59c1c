# Badlands-CTR

Badlands-CTR is the carrier and symbol-timing recovery stage of a DTMB
demodulator, built as a flat hard macro on IHP SG13G2 at 120 MHz. It takes
12-bit complex baseband at two samples per symbol on its west edge, removes
the carrier frequency and phase offset, recovers the symbol timing with a
cubic Farrow interpolator and a PN-header correlator, and hands the channel
equalizer one 10-bit symbol stream with frame markers on its east edge, a
fixed frame plus 32 symbols after interpolation. Configuration and status use
a register ring on its own clock. The block holds five SRAMs: four 512x64
macros for the frame buffer and one 512x32 for the correlation powers.

![Layout of the released block](doc/images/layout.png)

The picture shows the layout of release 2.4: release 2.0's RTL (24
correlator lanes) with the mends of releases 2.2 to 2.4, the send rule that
waits for ten settled headers, the core reset that always reaches the ring
and the timing's coast through missed headers, laid out by release 2.1's
flow and clock tree with release 2.4's balance of late branches (floorplan
guide, "Clock trees", whose picture shows the trunk) on release 1.2's
outline, pin places and order, SRAM places and power grid, so that the chip sees the same abstract. The frame-buffer SRAMs lie in the north
and south strips at the east edge, the power SRAM in the south-west corner
and the logic in the band between, with Metal5 and TopMetal1 shown above the
cells. The GDS adds fill below TopMetal2: the project's own on Activ and
Metal1 to Metal5, and the kit's on TopMetal1.

## Targets and results

Figures of release 2.4: the whole sign-off run of `signoff/ctr.toml` in
`make signoff` on a fresh clone of the release commit, and the project's own
checks on the same layout (run record "Release run 2.4"), unless a row names
another run. "Sign-off" is the `signoff` command; the other scripts are the
project's own (see the verification guide). The limits of release 2.1's
clock tree design stay the targets of releases 2.2 to 2.4, and figures in
parentheses are release 2.3's.

| Target (specification, releases 2.1 to 2.4) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV, 250 ps uncertainty | 8.333 ns, at least release 2.0's +0.914 ns of setup slack | setup slack +1.134 ns (+1.016), hold slack +0.077 ns (+0.083), both modes, three corners | sign-off slack |
| Setup with the fill's estimated capacitance | positive | setup +1.045 ns at the slow corner and hold +0.095 ns at the fast corner with the fill's capacitance (+1.059 and +0.075 ns in the views' timing without it; release 2.3: +0.897 and +0.109 ns) | `make fill-timing` |
| `clk` mean insertion at the flops, nominal, slow corner | at most 3.0 ns, within 10% of the floorplan guide's prediction | 2.833 ns (2.764); 6.5% over the floorplan guide's prediction of 2.66 ns; 1.737 and 1.122 ns at the typical and fast corners | `make clock-check`, floorplan guide "Clock trees" |
| `clk` skew over the flops, nominal, slow corner | at most 0.22 ns | 0.196 ns (2.744 to 2.940 ns; 0.147 ns) | `make clock-check` |
| Hold cells | fewer than 2,200, no buffer pair | 934 (277 scan links, 414 crossings in shift mode, 1 port, 242 functional), no buffer pair, 31 delay cells in chains (1,037) | `make hold-cells` |
| Shift-mode gap between the trees | the clock script stops over 60 ps | -0.007 ns at the tree stage, -0.029 ns routed (-0.014) | clock script, `make clock-check` |
| Port timing seen by the chip, balanced to the mean, fast corner | at least 0.2 ns | west hold margin 0.21 ns, east outputs 0.25 ns after the edge (0.22 and 0.25); balanced to release 2.3's mean, 0.18 and 0.28 ns, below the limit at the west inputs, so the chip balances to release 2.4's mean | views, integration guide "Release 2.4" and "Port budgets" |
| Port skew at port registers | 300 ps of the mean | 0.084 ns at the slow corner (0.049 ns) | sign-off clocks |
| Utilization at RTL freeze | 52% | 53.5% at floorplan on the kept outline (54.7% placed, 56.7% routed) | flow, plan "Outline at RTL freeze" |
| Outline | about 2:1 | core 2,256.96 x 1,130.22 um (2.00), die 2.625 mm2, within the locked 2.626 mm2, unchanged since release 1.0's freeze; abstract identical to release 2.3's but for antenna figures on 136 of 173 pins | sign-off placement, goals, `scripts/compare_lef.py` |
| Cells | about 31,000 placed (an estimate) | 35,631 synthesized, 40,444 placed, 43,629 routed (44,353 routed) | flow, plan "Planned size", sign-off size |
| Static IR drop | at most 3% per rail | 0.058% (0.70 mV; 0.067%) | sign-off ir |
| Idle power | at most 15% of full load (release 2.1: 10%) | 9.4% (0.829 of 8.842 mW; 9.2%); the tree above `clk`'s gates 0.394 mW in idle (0.376 mW) | `make power-states` |
| Full-load and tracking power | below release 2.0's (9.650 and 5.828 mW), tracking at most 75% | full load 8.842 mW (8.792), tracking 5.163 mW, 58.4% (5.220 mW, 59.4%) | `make power-states` |
| Power on the workload | below release 2.0's 5.951 mW | 5.283 mW (5.340 mW) | sign-off power |
| Flops behind clock gates | at least 90% | 98.1% (6,273 of 6,393) | `make power-states` |
| Routing, antennas, grid, placement, macros | no violation | pass | sign-off |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off |
| Gate-level simulation, coverage | pass, 90% lines and branches | pass; 96.9% lines, 94.6% branches (97.1% and 94.8%); the fourth-miss branch of loop control is not reached (known weakness 26) | sign-off |
| Mutants | 85% overall, 70% in control | 93% (28 of 30), 85% (17 of 20); survivors listed in the verification guide | sign-off |
| DRC and LVS, kit's decks, no waiver | no violation | pass on the filled GDS | sign-off drc, lvs |
| Density, kit's deck | windows 25 to 75% (Activ 25 to 65%), global minima 35% | every window and maximum met, lowest windows 26.3 to 31.7% on Metal1 to Metal5 and 35.6% on Activ, global 36.2 to 39.1% on Metal1 to Metal5 and 36.1% on Activ; TopMetal2 left to the chip | `make density` |
| Scan shift through every chain | 8 chains | pass, chains of 810 to 814 flops on clk and 699 on ring_clk | `make scan-check` |
| Four-state, no unknown control output after reset | pass | pass on 12 bench runs | `make xcheck` |
| Sent frames | every sent frame on its header and its symbols at their instants, within the plan's residual limits | met at the reset timing gains within the box's sample clock range, after fades too: in the long runs every sent body symbol lies within 0.199 sample of its transmitted instant (30 of 30 cases, four of them fades after the timing has settled, which release 2.3's RTL fails at the east port), and in the bench and long cases every sent frame matches the transmitted frame; in the model the sent bodies lie within 0.230 sample over 1,620 runs with two fades of one to three headers after settling (release 2.3's rule: 211 runs beyond 0.25, up to 0.336), within 0.232 sample over the acquisition box (597 runs, first frame 9 to 45 tracked frames after the first, no wrong decision) and within 0.185 sample over 380 restarts into tracking; after some fades a run stops sending for ten headers (known weaknesses 24 and 25) | `make long-tests`, bench, loop control unit bench, `model/test_box.py`, plan "Phase tracker", run records "Ten headers and the sent instants" and "Coasting through fades" |
| Core reset at the ring | `STATUS` bit 3 and hop bit 4 for at least two ring cycles beyond every core reset | every reset, one `clk` cycle included, shows in at least two responses after `rst_n` rises (three for a lone reset of up to four cycles); on release 2.1's RTL 24 of 24 short pulses showed in one read or none | bench `reset_pulse`, ring unit benches |
| Acquisition range | the box of the release 2.0 plan | PN420 -100 to +100 ppm with +-4 kHz, PN595 -90 to +100 ppm with +-7 kHz, PN945 -80 to +80 ppm with +-5 kHz at every sample clock offset; +-10, +-9 and +-6 kHz within 5 ppm; 597 of 597 model runs at six header positions a mode acquire, PN945 in the sweep's pass-over band included, with every sent frame's word within 0.002 turn a frame of the true offset (0.018 with release 2.2's send rule) | plan "Acquisition range", `model/test_box.py`, `make long-tests`, run records "Release 2.0 acquisition box" and "Ten headers and the sent instants" |
| Residual body timing | drift within a body 0.1, body-mean wander 0.3, RMS 0.12, worst symbol 0.25 sample | worst row PN595 at +100 ppm: 0.094, 0.246, 0.106, 0.199 sample (release 1.2: 0.094, 0.248, 0.106, 0.199) | model, run record "Release 2.0 acquisition box" |
| Pull-in at the range edges | no edge run slower than release 1.2 | missed: 5 of 144 edge runs take one frame more (PN595 at -90 ppm with +7 kHz, PN945 at -80 ppm with +-5 kHz), where a header that release 1.2 missed is found and the timing loop's overshoot decays a frame later; three attempts on the timing loop in a copy of the model missed too | same |

The locked `cells` value of 62,000 is a ceiling of twice the specification's
estimate, not the planned size. Not judged by the sign-off command: 222 of
the RTL check's 20,530 compare points, in the squarer, which rest on random
simulation rather than proof, and the kit's density rules. The command's
density option stays off, because it would hold the block to TopMetal2's
global minimum, which only the chip can meet, and it takes no waiver on this
kit. `make density` judges the block's share of the density rules in its
place and passes, leaving TopMetal2's global minimum to the chip
(verification guide, "Density check"). Every known weakness, with its
figure, cause and test, is listed at the end of the verification guide.

## Release

| Release | 2.4 | 2.3 | 2.2 | 2.1 | 2.0 | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|---|---|---|
| Built and signed off from | a fresh clone of commit ae10532 | a fresh clone of commit 543d848 | a fresh clone of commit 4b0b4e1 | a fresh clone of commit d030a8b | a fresh clone of commit 1a560b4 | a clean checkout of commit 08af433 | a clean checkout of commit 88cacb7 | a clean checkout of commit a9f4561 |
| RTL | release 2.3's with the timing's coast through missed headers and the fourth-miss unsettle (commit a03c939) | release 2.2's with the send rule that waits for ten settled headers (commits 1c36655 and 91b24c8) | release 2.0's with the send rule that waits for the symbol timing and the core reset handshake with the ring (commits 0c22dae and face7f4 merge them) | release 2.0's, frozen at commit 27b5e82 | frozen at commit 27b5e82 | release 1.1's RTL (commit 5f40510) with the patch in that commit's `eco/patches/`, applied by make to a copy | commit 5f40510 | commit 5f40510 |
| Change | once the timing lies within a quarter sample, a missed header leaves the interval step at the timing loop's integrated rate, so frames sent after a fade keep their body symbols within the plan's residual limit, and the fourth missed header in a row unsettles the run; laid out again with the clock balance speeding late branches and a delay cell as `smp_valid`'s port buffer | a frame leaves east only once ten found headers lie within a quarter sample of their frame starts with none beyond it in between, and a found header beyond it holds frames back again, so every sent body symbol lies within the plan's residual limit; laid out again by the same flow and floorplan | a frame leaves east only once four found headers in a row lie within a quarter sample of their frame starts, so no frame leaves during the timing loop's pull-in; a core reset of any width, one `clk` cycle included, shows at the ring in at least two responses after it; laid out again by release 2.1's flow, with a locked delay cell freed when the hold pass merges it and the synchronizers' legs padded to the nearest pad | a `clk` tree designed from the floorplan and the gating hierarchy: the mux at the pin, a trunk of placed buffers to the 15 first-level gates, the tree builder below the gates, a balance below the gates at the tree stage, on the global routes and on the extracted routes, the shift-mode match on the `scan_clk` legs, hold repair with delay cells, and delay cells as the west and east ports' buffers (design review C1 to C5); mean insertion 2.877 ns against 4.425 ns | acquisition over the whole offset range: the carrier estimate runs twice from the peak lane's own half sums once the peak is on a central lane, only frames after both estimates are sent, and a PN945 repeat check moves a lock off the header's repeat (design review A1 to A5); release 1.2's 24-bit interval step is in the RTL, with reset gains `timing_kp` 31 and `timing_ki` 3; laid out again by the whole flow on release 1.2's floorplan | a 24-bit interval step and accumulator, made as a functional ECO on release 1.1's routed database; the host loads `timing_kp` 31 and `timing_ki` 3 | own fill on Activ and Metal1 to Metal5 that meets every density rule the block can meet alone (run record "Own metal and Activ fill") | first release |
| Sign-off | `make signoff` in a fresh clone: `SIGNOFF PASS ctr: 30 passed`, and the scan, four-state, clock tree, power-state, long-run, density and fill-timing checks passed; `make release`: `SIGNOFF PASS ctr: 30 passed` at the release bars (run record "Release run 2.4") | `make signoff` in a fresh clone: `SIGNOFF PASS ctr: 30 passed`, and the scan, four-state, clock tree, power-state, long-run, density and fill-timing checks passed; `make release`: `SIGNOFF PASS ctr: 30 passed` at the release bars (run record "Release run 2.3") | `make signoff` in a fresh clone: `SIGNOFF PASS ctr: 30 passed`, and the scan, four-state, clock tree, power-state, long-run, density and fill-timing checks passed; `make release`: `SIGNOFF PASS ctr: 30 passed` at the release bars (run record "Release run 2.2") | `make signoff` in a fresh clone: `SIGNOFF PASS ctr: 30 passed`, and the scan, four-state, clock tree, power-state, long-run, density and fill-timing checks passed; `make release`: `SIGNOFF PASS ctr: 30 passed` at the release bars (run record "Release run 2.1") | `make signoff` in a fresh clone: `SIGNOFF PASS ctr: 30 passed`, and the scan, four-state, power-state, long-run, density and fill-timing checks passed; `make release`: `SIGNOFF PASS ctr: 30 passed` at the release bars (run record "Release run 2.0") | `make signoff`: `SIGNOFF PASS ctr-eco: 31 passed` on the ECO's configuration and every project check; `make release`: the same at the release bars (run record "Release run 1.2") | `make signoff`: `SIGNOFF PASS ctr: 30 passed` and every project check; `make release`: the same at the release bars (run record "Release run 1.1") | `make signoff`: `SIGNOFF PASS ctr: 30 passed` (run record "Whole sign-off after closure"); `make release`: the same at the release bars (run record "Release run 1.0") |
| Hand-off set | `make handoff`; against 2.3's set every file differs but the register guide: the power report only in its figures and commits, the LEF only in its antenna figures (136 of 173 pins), with outline, pins, pin order, layers and obstructions unchanged; each difference is explained in run record "Release run 2.4" | `make handoff`; against 2.2's manifest every file differs, the power report only in its figures and commits: the LEF only in its antenna figures (136 of 173 pins), with outline, pins, pin order, layers and obstructions unchanged, and the register guide in the timing gains' note; each difference is explained in run record "Release run 2.3" | `make handoff`; against 2.1's manifest every file differs: the LEF only in its antenna figures (120 of 173 pins), with outline, pins, pin order, layers and obstructions unchanged, and the register guide in the documented rules; each difference is explained in run record "Release run 2.2" | `make handoff`; against 2.0's manifest only the register guide is the same file; the LEF differs only in its antenna figures, with outline, pins, pin order, layers and obstructions unchanged, and each difference is explained in run record "Release run 2.1" | `make handoff`; against 1.2's manifest every file differs, since the block was laid out again; the LEF differs only in its antenna figures, with outline, pins, pin order, layers and obstructions unchanged, and each difference is explained in run record "Release run 2.0" | `make handoff`; against 1.1's manifest the LEF is identical and the other differences are explained in run record "Release run 1.2" | `make handoff`; against 1.0's manifest only the GDS, the power report's commit line and the manifest's commit and record lines differ | `make handoff`; two builds of a9f4561 gave the same manifest (run record "Hand-off set built twice") |
| Open | nothing on `signoff/pending`; the pull-in target missed at 5 of 144 edge runs (known weakness 2); frames held for ten headers after some fades (known weaknesses 24 and 25); the fourth-miss branch outside the sign-off bench (known weakness 26); short bench cases that send nothing (known weakness 22); timing gains changed without a restart (known weakness 23); bench time over the command's guide (known weakness 7); TopMetal2's global density minimum left to the chip | nothing on `signoff/pending`; the pull-in target missed at 5 of 144 edge runs (known weakness 2); short bench cases that send nothing (known weakness 22); timing gains changed without a restart (known weakness 23); bench time over the command's guide (known weakness 7); TopMetal2's global density minimum left to the chip | nothing on `signoff/pending`; the pull-in target missed at 5 of 144 edge runs and first sent frames up to 0.47 sample off in 88 of 597 box runs (known weakness 2); short bench cases that send nothing (known weakness 22); TopMetal2's global density minimum left to the chip | nothing on `signoff/pending`; the pull-in target missed at 5 of 144 edge runs (known weakness 2); TopMetal2's global density minimum left to the chip; the chip must balance its tree to the new mean before it takes the new models | nothing on `signoff/pending`; the pull-in target missed at 5 of 144 edge runs (known weakness 2); TopMetal2's global density minimum left to the chip | nothing on `signoff/pending`; the pull-in target at the range edges missed (known weakness 2); TopMetal2's global density minimum left to the chip | nothing on `signoff/pending`; TopMetal2's global density minimum left to the chip | nothing on `signoff/pending`; the kit's density rules that the block's fill could not meet |

The design is **signed off** at release 2.4. The RTL was frozen first at
119c36f, again at 5f40510 after a second review of the plan (design review
S1 to S6), and a third time at 27b5e82 for release 2.0 after the review of
its plan (design review A1 to A5). Release 1.1 replaced the kit filler's
metal pattern with the project's own fill, so that the block's density
windows meet the kit's rules where the chip's fill cannot reach. Release 1.2
removed the walk of the symbol timing with eight more fraction bits in the
interval step, as a functional ECO on release 1.1's routed database. Release
2.0 puts that step into the RTL, acquires where the carrier and the sample
clock are both offset, as they are when the tuner and the sample clock share
one reference, and no longer locks on PN945's header repeat; it is laid out
again from synthesis, and its main line has no ECO stages. Release 2.1
keeps that RTL and floorplan and designs the clock tree, which reaches the
flops 1.5 ns sooner with fewer cells, less power and half the hold repair.
Its abstract is release 2.0's, but its timing models are not: a chip built
on release 2.0 must balance its tree to release 2.1's mean arrival before it
takes them (integration guide, "Release 2.1"). Release 2.2 mends two faults
of that RTL: frames no longer leave east while the symbol timing pulls in,
and a core reset of one or two `clk` cycles now reaches the ring. It is laid
out again by release 2.1's flow; its abstract is release 2.1's but for
antenna figures, and a chip balanced to release 2.1's mean can take its
models (integration guide, "Release 2.2"). Release 2.3 holds frames back
until the symbol timing has settled over ten headers, and again after a
header beyond a quarter sample, so that every sent body symbol lies within
the plan's residual limit; its abstract is release 2.2's but for antenna
figures, and a chip balanced to release 2.2's mean can take its models
(integration guide, "Release 2.3"). Release 2.4 lets the symbol timing
coast on the loop's integrated rate through missed headers, so that frames sent after a
fade keep their symbols within that limit; its abstract is release 2.3's but
for antenna figures, and its clock trees reach the registers later, so a
chip balances its trees to release 2.4's means before it takes the models
(integration guide, "Release 2.4").

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The design plan: the specification with formats, algorithms, states, pipeline and budgets |
| `doc/interface.rst` | Ports, ring frames, register map, crossings, resets, and what happens where requests meet |
| `doc/registers.rst` | The ring register map for chip integration |
| `doc/floorplan.rst` | Outline, macro and pin placement, power grid and clock trees, with their derived sizes |
| `doc/integration.rst` | What the chip team needs: the macro's views, pins, supplies, clocks, budgets, power, fill and the hand-off set |
| `doc/verification.rst` | The testbench, its runs and checks, the project's own check scripts and the list of known weaknesses |
| `doc/design_review.rst` | The review's findings and the test or run that covers each |
| `runs/` | The table of layout and sign-off runs and a record of each run that decided something |
| `tools/README.rst` | The synthesis, place-and-route, simulation and equivalence tools, their versions and the steps each runs |

## Building

You need the machine's EDA installation: the tools that `tools/README.rst`
lists, OpenROAD, KLayout, Verilator, Python 3 with NumPy and pytest, the
IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`,
and the sign-off command `signoff`, which is the project's sign-off and is
required.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, the testbench and its mutants through `signoff`, the flow through placement with its gates and the equivalence check, and the early sign-off run. CI runs it through `.ci/run` |
| `make place`, `make finish`, `make gds`, `make views` | The flow from the tree's RTL to placement, to the finished routed block, the merged GDS with its fill below TopMetal2 and the hand-off views (LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC) in `build/ctr/`. `THREADS=8` runs synthesis and each layout stage on eight threads instead of four |
| `make signoff` | The whole flow from a clean checkout to the filled GDS and the checked views, the whole `signoff` run on `signoff/ctr.toml`, then the scan shift, four-state, clock tree, power-state, long-run, density and fill-timing checks on the same layout |
| `make release` | The sign-off command's release run of `signoff/ctr.toml` on the build, with its report in `build/signoff/release/` |
| `make handoff` | The hand-off set in `build/handoff/`: filled GDS, LEF, Liberty, netlists, SPEF, SDC, the power report and the register map, with a manifest of checksums. `SIGNOFF_RECORD="title"` names the run record of the sign-off in the manifest |
| `make scan-check`, `make xcheck`, `make power-states`, `make long-tests` | The project's checks that `make signoff` runs, one by one: scan shift through every chain, the four-state run from reset, the power of the full-load, tracking and idle states at the typical corner, and the long testbench runs (full acquisitions in every mode, the acquisition range's edges and the box's corners, 60 frames at +100 ppm, a core reset with the header moved, a fade after the timing has settled), each with the check that every sent body symbol lies within 0.25 sample of its transmitted instant |
| `make density`, `make density-compare` | Pass or fail of the filled GDS (or `DENSITY_GDS=FILE`) against the kit's density deck, leaving to the chip only the rules in `flow/ctr/density_chip_rules.tsv`, and the density of the unfilled and filled GDS side by side |
| `make fill-timing` | The fill's effect on timing, estimated from the fill's geometry; it fails where setup or hold with the fill falls below zero |
| `make clock-arrivals`, `make clock-check`, `make clock-parts`, `make hold-cells` | The clock trees' nominal arrivals by sink class at the three corners, the shift-mode gap and buffers by level; the clock tree targets (mean insertion, skew, gap, hold cells, buffer pairs), which `make signoff` runs; the clock cells by part; the hold cells by class and master |
| `make clock-plan`, `make clock-picture` | The trunk's derivation from the kit's tables for the floorplan guide, and the picture of the trunk and the first-level gates there, committed |
| `make pin-table` | The floorplan's pin table `flow/ctr/pins.tsv` from a release's routed DEF (`PIN_SOURCE_DEF=FILE`), committed |
| `make unit-picture` | A picture of the placed block in `build/ctr/reports/place_units.png`, each unit's registers in its own colour and the instances that `UNIT_MARK="REGEX"` matches in black |
| `make picture`, `make fill-picture` | The layout picture above and the close-up of the Metal2 fill in the fill record, both committed |

The floorplan keeps release 1.2's outline, pin places and order, macro
places, halos and power grid, so that the chip sees the same abstract. The
core size is fixed in `flow/ctr/floorplan.tcl`, and every pin is placed
from `flow/ctr/pins.tsv`. `scripts/compare_lef.py --released OLD --new
build/ctr/views/ctr_top.lef` compares a written abstract with a released one.

To rebuild and sign off a release, run `make signoff`, `make release` and
`make handoff` in a clean checkout of its commit (ae10532 for 2.4, 543d848 for 2.3, 4b0b4e1 for 2.2, d030a8b for 2.1, 1a560b4 for 2.0, 08af433
for 1.2, 88cacb7 for 1.1, a9f4561 for 1.0), for example `git checkout
08af433` and then `make signoff`. Release 1.2 is built there as an ECO: its `make signoff`
rebuilds release 1.1's routed database, applies the patches of its `eco/`
folder to a copy of the tree, edits the netlist and the routed database, and
signs off `signoff/ctr_eco.toml`. The main line has no ECO stages, and
builds the whole flow from its own RTL. The sign-off command's lock check
needs the locked limits beside the checkout. `build/` is a scratch
folder; nothing in it is committed.
