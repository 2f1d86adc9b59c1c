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

The picture shows the routed block of the frozen RTL at commit 119c36f (24
correlator lanes): the frame-buffer SRAMs in the north and south strips at the east edge, the
power SRAM in the south-west corner, the logic in the band between, Metal5
and TopMetal1 shown above the cells.

## Status

The design is **not signed off**: no whole `signoff` run has yet given
SIGNOFF PASS. The RTL is frozen at commit 119c36f, and every later RTL change
names the report, review finding or failing test that needs it.

The whole sign-off run on the routed layout of RTL e108e72 (run record "Whole
sign-off run") passed every check but `crossings`, which failed only because
the configuration listed none of the ring's crossings; with them listed, the
crossing check passes on that layout and on the frozen one. DRC and LVS
passed with the kit's decks and no waiver. The frozen RTL then cut idle power;
its layout has passed every check of the sign-off command in runs of a few
checks each (run record "Checks of the frozen RTL"), and the project's own
scan shift, four-state, power-state and long-run checks, but no whole run has
judged it yet. The locked planned cell count misstates the specification
(`signoff/pending`).

## Targets and results

Figures from the frozen RTL (119c36f) and its routed layout, unless a row
names another run. "Sign-off" is the `signoff` command; the other scripts
are the project's own (see the verification guide).

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.784 ns, hold slack +0.028 ns, both modes, three corners | sign-off slack |
| Sample rate | at most 6 cycles a sample | 6.0 cycles a sample, every symbol checked | sign-off bench, `workload` run |
| Latency | fixed F + 32 symbols | F + 32 symbols, 20 cycles from sample to `sym_valid` in every run | bench |
| Header phase ready | within 32 symbols after the header | about 13 symbols at 24 lanes; RTL assertion on every run | loop control unit bench, bench |
| Buffer read to east port | at most 9 cycles | 8 cycles | tracker unit bench |
| Port skew at port registers | 300 ps of the mean | 0.106 ns | sign-off clocks |
| Utilization at RTL freeze | 52% | 52.0% at floorplan (53.2% placed, 55.2% routed) | flow, plan "Outline at RTL freeze" |
| Outline | about 2:1 | core 2,237.76 x 1,118.88 um (2.00), die 2.578 mm2 | sign-off placement |
| Cells | about 31,000 placed | 32,153 synthesized, 36,609 placed, 40,213 routed | flow |
| Static IR drop | at most 3% per rail | 0.03% (0.38 mV) | sign-off ir |
| Idle power | at most 15% of full load | 13.9% (1.265 of 9.075 mW) | `make power-states` |
| Tracking power | at most 75% of full load | 60.9% (5.525 mW) | `make power-states` |
| Flops behind clock gates | at least 90% | 98.0% (5,716 of 5,833) | `make power-states` |
| Routing, antennas, grid, placement, macros | no violation | pass | sign-off |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off |
| Gate-level simulation, coverage | pass, 90% lines and branches | pass; 94.6% lines, 90.8% branches | sign-off |
| Mutants | 85% overall, 70% in control | 90% (27 of 30), 75% (15 of 20) | sign-off |
| DRC and LVS, kit's decks, no waiver | no violation | pass on the frozen layout; also on the e108e72 layout in the whole run | sign-off drc, lvs |
| Scan shift through every chain | 8 chains | pass, chains of 733 to 734 flops on clk and 696 on ring_clk | `make scan-check` |
| Four-state, no unknown control output after reset | pass | pass on 11 bench cases | `make xcheck` |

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
| `make place`, `make finish`, `make gds`, `make views` | The flow to placement, to the finished routed block, the merged GDS and the hand-off views (LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC) in `build/ctr/` |
| `make signoff` | Every stage from a clean checkout to GDS and views, the whole `signoff` run, then the scan shift, four-state, power-state and long-run checks |
| `make long-tests` | The long testbench runs (full acquisitions, 60 frames at +100 ppm) |

`build/` is a scratch folder; nothing in it is committed.
