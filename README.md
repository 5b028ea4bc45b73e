# Hinnoya-RTA

Hinnoya-RTA is a standalone task-timing trace analyzer chip for an eight-core engine-control
microcontroller. It receives the controller's 64-bit task-switch messages on a forwarded 100 MHz trace
port, puts the events of all eight cores back into timestamp order, tracks activation, start, resume and
execution times of 256 tasks, keeps response-time and start-jitter histograms of 64 monitored tasks,
checks per-task bounds, logs violations and pulses eight trigger pins. A serial register ring configures
it, and a March C- self-test reaches all 14 SRAM macros. The chip is one flat level in IHP SG13G2 with its
own ring of 81 pads, and its core clock runs at 137 MHz.

![Floorplan: SRAM strips (orange), logic (green), pads (blue), bond pads (brown), clock channel (grey), reserved corner (red)](doc/floorplan.png)

The picture shows the routed layout: the eight event queues in the west stack and the six tables in the
east stack, the vertical clock channel between them, the merge band by the west edge, and the 300 um
corner at the north-east of the core that is kept clear for the next revision's monitor. The wires of
Metal3 and Metal4 are in [doc/layout.png](doc/layout.png) and the IR drop maps in doc/ir_*.png.

The specification is [doc/plan.rst](doc/plan.rst), the behaviour at the pins and registers is
[doc/interface.rst](doc/interface.rst), the notes for package, board and tester are
[doc/integration.rst](doc/integration.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst) and the ordering model's results in
[doc/model.rst](doc/model.rst).

## Status

The chip is **signed off** at release 1.0.1, commit 4a71115. From a clean checkout of that commit,
`make signoff` and then `signoff run signoff/hinnoya.toml --release` both gave **SIGNOFF PASS** on
2026-12-23, with all 31 checks passed in the three modes (func, scan, mbist) at the slow, typical and
fast corners, and every own check passed (runs/release-1.0.1.rst). The figures below come from those
runs and from the fourth whole sign-off run on the identical layout (runs/signoff-fourth.rst), built
from commit b2ac399. Its flow differs from that of release 1.0 (commit 7291b4f, runs/release-1.0.rst) in
two ways: the layout stages draw their estimates from the extraction rules (runs/route-estimates.rst),
and the flow extracts each port net as sign-off does, with the bond pad's plate at the pad's pin
(runs/views.rst). The power of both runs is broken down by group and unit in runs/power-breakdown.rst.

The commits after the release hold the work toward release 1.1, which must draw at most 66.4 mW on the
sustained workload in sign-off's power check, 15% under release 1.0, with every other target held. There
is no release 1.1 yet, and the gated design is not signed off. The RTL clocks 3,538 more registers in 107
groups through clock gates and holds the SRAM enables low outside an access (specification, section
Clock gating), and the flow copies each gate after a placement with the gated clock pins detached, so
that a copy drives at most 4 registers directly (runs/clock-gating-layout.rst). The sixth whole sign-off
run (SIGNOFF FAIL: rtl, clocks and faults fail, 27 checks pass), on the layout of commit d691f14, and the power breakdown beside it (runs/signoff-gated.rst) gave:

| Target | Limit | Release 1.0.1 | Gated layout of d691f14 |
|---|---|---|---|
| Workload power, sign-off's check | at most 66.4 mW | 77.6 mW | **57.5 mW** |
| Virus power over workload | larger | 91.6 mW | 70.1 mW |
| Setup and hold, every mode and corner | met | +0.518 / +0.122 ns | +0.182 / +0.107 ns (sign-off slack, 63 of 63 items) |
| Clock skew over registers, memory pins and gate pins | 0.6 ns | 0.469 ns (gate pins not counted) | 0.583 ns func and mbist, **1.663 ns scan** |
| Hold buffers | under 10% of cell area | 2.67% | 3.22% |

Open on the gated design, each in [signoff/pending](signoff/pending):

- In scan mode the tree, which balances the gate pins with the registers and leaves out the time behind
  them, also leaves out the time behind the test clock muxes: the ring_clk registers arrive 0.8 ns after
  the rest of clk, which fails sign-off's port skew in scan mode (1.27 ns against 1.2 ns) and the own
  clock report (1.663 ns). Three other trees that fixed scan mode lost setup or the functional skew.
- The planted fault of the scan capture check (NAND cells turned into NOR cells) was not caught on the
  gated netlists of 8bda361 and d691f14; not yet traced.
- The capture cycle of scan is untimed (finding 4 of the clock gating review).
- `make equiv`, and with it `make ci`, fails on the gated layout: the equivalence checker finds no
  partner in the RTL for the copies of the clock gates and ends without an answer (no proof, exit 2),
  also with copies of clock gates allowed and gates matched as enables. Sign-off's own equivalence check
  passes on the final netlist of 8bda361 (equiv, 6 of 6 items).

The directed cases of the gated RTL pass (runs/cases-gating.rst), and the review findings stand in
doc/design_review.rst. Everything below describes release 1.0.1.

Closed: timing in every mode and corner with extracted parasitics and 5% OCV, clock insertion and skew
over every sink, hold-buffer area, IR drop over the virus run's steady window, the virus drawing more
than the sustained workload in sign-off's own power check, DRC with the kit's bond pad cell, LVS,
routing, antennas, the power grid, equivalence and RTL-to-netlist comparison, crossings, gate simulation
of every bench run, coverage, mutants, throughput, outputs known after reset, scan shift and capture
and MBIST on the final netlist, the four behaviours that no run at the pins can raise (queue-full
race, an MBIST fail, FIFO_LOST, PARITY_ERRORS), each in a directed simulation (`make cases`,
runs/cases.rst), and the hand-off views against the layout (`make view-checks`).

Open for release 1.0.1: nothing. The items of the gated design stand in [signoff/pending](signoff/pending).

Weaknesses that stay listed:

- Four mutants survive the sign-off mutants check, which runs the bench only. The MBIST fail compare
  stuck at 0 is caught by `make case-mbist-fault`. An MBIST settle count one cycle shorter still meets
  the macro's A_BIST_EN rule and ends the test one cycle earlier, which neither the specification's
  lower bound of 2,560 cycles nor the ring can resolve. Two pulse registers without reset reload on the
  first clock of a reset.
- Against sign-off's timer the timing views ask up to 21 ps too little hold at ring_in and ring_in_frame
  and give ring_out up to 20 ps early, because that timer counts the disabled select arcs of the test
  clock muxes into the late slew of ring_clk (runs/views.rst). Against the router's timer, which writes
  them, every view value agrees within 0.5% or 5 ps.
- The flow's extraction of internal nets stands 7.7% above sign-off's at the median, and the global
  route's estimate overestimates the long upper-layer nets of the merge band by 20 to 50%; both err on
  the safe side.
- The utilization of the routed layout is 52.6% of the core less the reserved corner, against the 53%
  from which the core was sized at RTL freeze, because the rule-based estimates let the repairs add
  11,700 um2 fewer cells than in release 1.0.
- Power and IR rest on the SRAMs' typical Liberty only, so they are estimates; glitch power, the pads'
  own current and the I/O supply are not analysed.
- The directed cases run on the RTL only, and their SRAM and synchronizer models take the place of the
  originals because the simulator keeps the last of two module definitions.

RTL freeze is declared at commit d3f21e2, and the RTL has not changed since. At freeze the routed layout
held 0.786 mm2 of standard cells and 1.083 mm2 of macros, which at 53% utilization give the 1,905.12 um
square core and a 2,645.12 um die (derived in the specification, section Floorplan).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at 1.08 V 125 C | 137 MHz, 0.22 ns uncertainty | +0.518 ns worst slack (func, mbist) | sign-off slack |
| Hold, fast and slow corners | 50 ps uncertainty | +0.122 ns worst slack (fast, every mode) | sign-off slack |
| Trace port, forwarded 100 MHz | 4.5 ns max, 1.0 ns min input delay | +3.328 ns setup, +1.072 ns hold | sign-off slack |
| Ring port, 25 MHz | 16 ns input with 2 ns hold, 20 ns output | +21.573 / +2.262 ns in, +13.088 / +2.105 ns out | sign-off slack |
| Trigger port at half the core clock | 6.5 ns output delay into 10 pF | +4.102 ns setup, +1.876 ns hold | sign-off slack |
| Scan shift at 25 MHz, four chains | balanced within one flop | 4 x 1,636 registers; shift and capture pass | sign-off slack, `make scan-shift`, `make scan-capture` |
| MBIST at speed | all 14 macros at 137 MHz | mbist mode meets setup and hold; on the final netlist 0x0000_0002, and 0x0200_0006 with one stuck macro | sign-off slack, `make mbist-netlist` |
| Clock insertion from the clk pad | 3.5 ns | 2.996 ns over every sink (every mode) | `make clock-report` |
| Clock skew | 0.6 ns | 0.469 ns func and mbist, 0.483 ns scan, 0.280 ns trace_clk | `make clock-report`; sign-off's clock_skew_ns 0.488 |
| Core | square, 53% utilization | 1,905.12 um square; 52.6% of the core less the reserved corner (51.3% of the whole core) | sign-off placement |
| Static IR drop | 2% per rail at 1.25 times virus power (1.6% at virus power) | 0.555% (6.66 mV) VDD, 0.388% VSS at 91.6 mW | sign-off ir, runs/ir-maps.rst |
| Virus power over sustained workload | larger | 91.6 mW against 77.6 mW over their steady windows | sign-off power, runs/ir-maps.rst |
| Hold buffers | under 10% of cell area | 2.67% (1,825 cells) | `make hold-buffers` |
| Merge throughput | 2.01 cycles per event | 2.00 | bench, +test=workload |
| Events dropped at the port's peak | 0 | 0 | bench, +test=workload |
| Merge output to trigger pin | 10 core cycles | 154 ns from beat 1 at the pins, within the specification's 175 ns | bench, +test=trigger_latency |
| Cells | about 32,000 | 33,441 after synthesis (31,191 logic cells), head window of three | sign-off size |
| Coverage | 90% lines and branches | 97.6% lines, 97.2% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |
| DRC and LVS | clean, no waiver | clean | sign-off drc, lvs |
| Outputs after reset | none unknown | every output known 4.2 ns after rst_n falls | `make xprop-reset` |
| North-east 300 um keep-out, pin sides, macro orientation, layers | as specified | pass | `make check` |
| Die | 2,645.12 um square at RTL freeze | 6,996,660 um2 | sign-off goals |

Sign-off's power and IR checks take each bench run over the steady window that it prints, with the port
at its peak and the configuration final, up to the last message (runs/power-windows.rst). The IR drop of
the sustained workload over its window is 0.495% (5.94 mV). The hand-off views (GDS with seal ring and
fill, final netlist, SPEF and Liberty at the slow, typical and fast corners, abstract LEF, and the SDC of
the func, scan and mbist modes) are built by `make views` into build/flow/views and compared with the
layout by `make view-checks`.

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with the step that each one runs.

The test command, which `.ci/run` calls, is

    make ci

It runs the bench through the sign-off command (lock, design, bench, coverage, mutants), the flow through
placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth floorplan scan pdn place cts route eco` | the flow stage by stage, each from its predecessor's database |
| `make gds` | cells, memories, pads and bond pads merged, fill and seal ring |
| `make views` | the hand-off views in build/flow/views |
| `make own-checks` | clock insertion and skew, hold-buffer area, scan shift and capture, outputs after reset, virus against workload power, MBIST on the final netlist, the directed cases and the view checks |
| `make signoff` | every level from a clean checkout to GDS and views, then the whole sign-off and the own checks |
| `make cases` | directed RTL cases: queue-full race, a stuck macro cell under MBIST, FIFO_LOST, PARITY_ERRORS |
| `make mbist-netlist` | March C- on the final netlist with the kit's macro models and with one stuck macro |
| `make ir-maps` | power and IR of the virus and the workload over their steady windows, and the four IR maps in doc/ |
| `make pinout` | the pinout, die and supply pad current tables of the integration notes (doc/pinout.rst) |
| `make picture` | the floorplan and routed pictures in doc/ |
| `make model` | the two Murphi models of the ordering (outside CI) |

Open items stand in [signoff/pending](signoff/pending), and [runs/](runs/) keeps the run table and a
record of each run that decided something.
