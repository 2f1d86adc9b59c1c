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

![Layout of the finished block](doc/images/layout.png)

The picture shows the routed block of the RTL frozen at commit 5f40510 (24
correlator lanes): the frame-buffer SRAMs in the north and south strips at
the east edge, the power SRAM in the south-west corner, the logic in the band
between, Metal5 and TopMetal1 shown above the cells.

## Status

The design is **signed off**: `make signoff` in a clean checkout of commit
0b2d9d0 rebuilt the block from the RTL frozen at 5f40510 to GDS and its
views, and the whole `signoff` run ended `SIGNOFF PASS ctr: 30 passed`,
with the project's own scan shift, four-state, power-state and long-run
checks passing on the same layout (run record "Whole sign-off after the
second review"). The
RTL was frozen first at 119c36f and again at 5f40510, after a second review
of the plan (design review S1 to S6) added the carrier estimate at tracking
entry, the send rule for a faded header and the choice of the tracking peak
from the frame's own powers. The locked planned cell count misstates the
specification (`signoff/pending`).

## Targets and results

Figures from the RTL frozen at 5f40510, its routed layout and the whole
sign-off run of commit c62af25, unless a row names another run. "Sign-off"
is the `signoff` command; the other scripts are the project's own (see the
verification guide).

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.896 ns, hold slack +0.060 ns, both modes, three corners | sign-off slack |
| Sample rate | at most 6 cycles a sample | 6.0 cycles a sample, every symbol checked | sign-off bench, `workload` run |
| Latency | fixed F + 32 symbols | F + 32 symbols, 20 cycles from sample to `sym_valid` in every run | bench |
| Header phase ready | within 32 symbols after the header | 155 cycles (about 13 symbols) after the centre lane's window at 24 lanes; RTL assertion on every run | bench, plan "Rates and latency" |
| Buffer read to east port | at most 9 cycles | 8 cycles | tracker unit bench |
| Port skew at port registers | 300 ps of the mean | 0.103 ns | sign-off clocks |
| Utilization at RTL freeze | 52% | 52.0% at floorplan (53.2% placed, 55.3% routed) | flow, plan "Outline at RTL freeze" |
| Outline | about 2:1 | core 2,256.96 x 1,130.22 um (2.00), die 2.625 mm2 | sign-off placement |
| Cells | about 31,000 placed | 33,463 synthesized, 38,222 placed, 42,192 routed | flow |
| Static IR drop | at most 3% per rail | 0.037% (0.44 mV) | sign-off ir |
| Idle power | at most 15% of full load | 13.3% (1.206 of 9.081 mW) | `make power-states` |
| Tracking power | at most 75% of full load | 61.1% (5.547 mW) | `make power-states` |
| Flops behind clock gates | at least 90% | 98.1% (5,908 of 6,025) | `make power-states` |
| Routing, antennas, grid, placement, macros | no violation | pass | sign-off |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off |
| Gate-level simulation, coverage | pass, 90% lines and branches | pass; 94.9% lines, 91.7% branches | sign-off |
| Mutants | 85% overall, 70% in control | 86.7% (26 of 30), 70% (14 of 20) | sign-off |
| DRC and LVS, kit's decks, no waiver | no violation | pass, also on the filled GDS | sign-off drc, lvs; run record "Fill below TopMetal2" |
| Scan shift through every chain | 8 chains | pass, chains of 757 to 762 flops on clk and 696 on ring_clk | `make scan-check` |
| Four-state, no unknown control output after reset | pass | pass on 12 bench cases | `make xcheck` |

Not judged here: the kit's density rules, which the block alone cannot
meet (it carries the kit's fill below TopMetal2 and leaves TopMetal2 to the
chip, run record "Fill below TopMetal2"), and 230 of the RTL check's 19,447
compare points, in the squarer, rest on random simulation rather than proof.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The design plan: the specification with formats, algorithms, states, pipeline and budgets |
| `doc/interface.rst` | Ports, ring frames, register map, crossings, resets, and what happens where requests meet |
| `doc/registers.rst` | The ring register map for chip integration |
| `doc/floorplan.rst` | Outline, macro and pin placement, power grid and clock trees, with their derived sizes |
| `doc/integration.rst` | What the chip team needs: the macro's views, pins, supplies, clocks and budgets |
| `doc/verification.rst` | The testbench, its runs and checks, and the project's own check scripts |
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
| `make place`, `make finish`, `make gds`, `make views` | The flow to placement, to the finished routed block, the merged GDS with the kit's fill below TopMetal2 and the hand-off views (LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC) in `build/ctr/` |
| `make density`, `make fill-timing` | The kit's density deck on the unfilled and filled GDS, and an estimate of the fill's effect on timing |
| `make signoff` | Every stage from a clean checkout to GDS and views, the whole `signoff` run, then the scan shift, four-state, power-state and long-run checks |
| `make long-tests` | The long testbench runs (full acquisitions in every mode, 60 frames at +100 ppm, a core reset with the header moved) |

`build/` is a scratch folder; nothing in it is committed.
