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

The chip is **signed off** at release 1.1, commit 574c9b7. From a clean clone of that commit, `make
signoff` and then `signoff run signoff/hinnoya.toml --release` both gave **SIGNOFF PASS** on 2026-12-24,
and every own check passed (runs/release-1.1.rst). Before it, the layout of commit dee64d9, identical to
the release's, went through a whole sign-off run (runs/signoff-1.1.rst): **SIGNOFF PASS**,
with all 30 checks that have something to judge passed in the three modes (func, scan, mbist) at the
slow, typical and fast corners, and `make own-checks` passed every check on the same layout. This is the
layout of release 1.1. The figures below come from that run, the own checks and the power breakdown
beside it, and the release runs gave the same. Release 1.0.1 is
commit 4a71115 (runs/release-1.0.1.rst) and release 1.0 is commit 7291b4f (runs/release-1.0.rst). Each
stays buildable from its own commit.

Release 1.1 recovers power on the sustained workload. The RTL clocks 3,538 more registers in 107 groups
through clock gates and holds the SRAM enables low outside an access (specification, section Clock
gating). The flow copies each gate after a placement with the gated clock pins detached, so that a copy
drives at most 4 registers directly, and the clock tree counts the time behind each gate
(runs/clock-gating-layout.rst). Synthesis aims at 90% of the period (tools/README.rst). In sign-off's
own power check over the steady windows the workload fell from 77.6 to **59.7 mW** (target at most
66.4 mW, 15% under the 78.1 mW of release 1.0) and the virus from 91.6 to 72.8 mW, by group and by unit
in runs/signoff-1.1.rst.

Closed: timing in every mode and corner with extracted parasitics and 5% OCV, clock insertion and skew
over every sink with the clock gates' pins counted, hold-buffer area, IR drop over the virus run's steady
window, the virus drawing more than the sustained workload in sign-off's own power check, the workload
power target, DRC with the kit's bond pad cell, LVS, routing, antennas, the power grid, equivalence and
RTL-to-netlist comparison, crossings, gate simulation of every bench run, coverage, mutants,
throughput, outputs known after reset, scan shift and capture and MBIST on the final netlist, the
directed cases (the four behaviours that no run at the pins can raise, and the loads of rarely loaded
gated groups and the memory enables, `make cases`, runs/cases.rst and runs/cases-gating.rst), and the
hand-off views against the layout (`make view-checks`).

Open: nothing stands in [signoff/pending](signoff/pending).

Weaknesses that stay listed:

- The capture cycle of scan is not timed. The scan mode holds scan_en high, and a mode with scan_en free
  lost 1.8 ns of setup at global route on the histogram's write path (finding 4 of the clock gating
  review, runs/clock-gating-layout.rst). Findings 7, 11, 12, 13 and 15 of that review stay open as
  recorded in doc/design_review.rst.
- The global route runs with congestion near the clock channel (1.9% of the die over 100%, 7 gcell edges
  without a free track on the release layout), so its timing swings by over 1 ns between placements that
  differ little, and runs that the flow stopped there are listed in runs/clock-gating-layout.rst. The
  detailed route of the release layout has no marker, and its eco ends at +0.040 ns setup.
- Five mutants survive the sign-off mutants check, which runs the bench only. The MBIST fail compare
  stuck at 0 is caught by `make case-mbist-fault` and the table read-data clear stuck at 1 by
  `make case-table-rdata`. An MBIST settle count one cycle shorter still meets the macro's A_BIST_EN rule
  and ends the test one cycle earlier, which neither the specification's lower bound of 2,560 cycles nor
  the ring can resolve. Two pulse registers without reset reload on the first clock of a reset.
- Against sign-off's timer the timing views of release 1.0.1 asked up to 21 ps too little hold at ring_in
  and ring_in_frame and gave ring_out up to 20 ps early, because that timer counts the disabled select
  arcs of the test clock muxes into the late slew of ring_clk (runs/views.rst). The views of release 1.1
  pass `make view-checks` against the router's timer and were not compared with sign-off's timer again.
- The utilization of the routed layout is 52.3% of the core less the reserved corner, against the 53%
  from which the core was sized at RTL freeze of release 1.0 (finding 7 of the clock gating review).
- Power and IR rest on the SRAMs' typical Liberty only, so they are estimates; glitch power, the pads'
  own current and the I/O supply are not analysed.
- The directed cases run on the RTL only, and their SRAM and synchronizer models take the place of the
  originals because the simulator keeps the last of two module definitions.

RTL freeze of release 1.0 was declared at commit d3f21e2. Release 1.1 lifted it for the clock gates and
the SRAM enables (from commit 314bede) and for the FIFO words and window slots as registers of their own
(commit e6aacf4).

## Targets and results

Figures of release 1.1 from the whole sign-off run on the layout of commit dee64d9 and the own checks on
the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at 1.08 V 125 C | 137 MHz, 0.22 ns uncertainty | +0.147 ns worst slack (func, mbist) | sign-off slack |
| Hold, fast and slow corners | 50 ps uncertainty | +0.110 ns worst slack (fast, every mode) | sign-off slack |
| Port budgets: trace port 4.5 / 1.0 ns, ring port 16 / 2 ns in and 20 ns out, trigger port 6.5 ns into 10 pF | met | every port path met; worst output setup +0.917 ns, output hold +1.838 ns | sign-off slack, 63 of 63 items |
| Scan shift at 25 MHz, four chains | balanced within one flop | 4 x 1,636 registers; shift passes, capture of 8 patterns passes | sign-off slack, `make scan-shift`, `make scan-capture` |
| MBIST at speed | all 14 macros at 137 MHz | mbist mode meets setup and hold; on the final netlist MBIST_STATUS 0x0000_0002, and 0x0200_0006 with one stuck macro | sign-off slack, `make mbist-netlist` |
| Clock insertion from the clk pad | 3.5 ns | 2.957 ns over every sink (every mode) | `make clock-report` |
| Clock skew over registers, memory pins and clock gate pins | 0.6 ns | 0.535 ns func and mbist, 0.568 ns scan, 0.449 ns trace_clk | `make clock-report`; sign-off's clock_skew_ns 0.459 |
| Workload power, sign-off's check | at most 66.4 mW | **59.7 mW** (77.6 mW at release 1.0.1) | sign-off power with `-D workload=test=workload` |
| Virus power over sustained workload | larger | 72.8 mW against 59.7 mW over their steady windows | sign-off power |
| Static IR drop | 2% per rail at 1.25 times virus power (1.6% at virus power) | 0.511% (6.13 mV) VDD, 0.356% VSS at 72.8 mW | sign-off ir, runs/ir-maps.rst |
| Hold buffers | under 10% of cell area | 2.56% (1,967 cells) | `make hold-buffers` |
| Core | square, 53% utilization | 1,905.12 um square; 52.3% of the core less the reserved corner | sign-off placement, `make check` |
| Merge throughput | 2.01 cycles per event | 2.00 | bench, +test=workload |
| Events dropped at the port's peak | 0 | 0 | bench, +test=workload |
| Merge output to trigger pin | 10 core cycles | 154 ns from beat 1 at the pins, within the specification's 175 ns | bench, +test=trigger_latency |
| Cells | about 32,000 | 28,353 after synthesis (27,284 logic cells), head window of three | sign-off size |
| Coverage | 90% lines and branches | 97.6% lines, 97.1% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (one more proved equivalent) | sign-off mutants |
| DRC and LVS | clean, no waiver | clean | sign-off drc, lvs |
| Outputs after reset | none unknown | every output known 4.2 ns after rst_n falls | `make xprop-reset` |
| North-east 300 um keep-out, pin sides, macro orientation, layers | as specified | pass | `make check` |
| Die | 2,645.12 um square at RTL freeze | 6,996,660 um2 | sign-off goals |

Sign-off's power and IR checks take each bench run over the steady window that it prints, with the port
at its peak and the configuration final, up to the last message (runs/power-windows.rst). The IR drop of
the sustained workload over its window is 0.427% (5.13 mV). The hand-off views (GDS with seal ring and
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
