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

The chip is **signed off** at release 1.2, commit 80edc28. From a clean clone of that commit, with the
locked files beside it, `make signoff` and then `signoff run signoff/hinnoya.toml --release` both gave
**SIGNOFF PASS** (31 checks) on 2026-12-24, and every own check passed (runs/release-1.2.rst). Before
it, the layout of commit 928b0ee, identical to the release's, went through a whole sign-off run
(runs/signoff-1.2.rst): **SIGNOFF PASS**, with all 30 checks that have something to judge passed in the
four modes (func, scan, capture, mbist) at the slow, typical and fast corners, and `make own-checks`
passed every check on the same layout. The figures below come from that run and the own checks, IR maps
and views beside it, and the release runs gave the same. Release 1.1 is commit 574c9b7
(runs/release-1.1.rst), release 1.0.1 is commit 4a71115 (runs/release-1.0.1.rst) and release 1.0 is
commit 7291b4f (runs/release-1.0.rst). Each stays buildable from its own commit.

Release 1.2 keeps the RTL of release 1.1 and changes the layout and its checks:

- The capture cycle of scan test is timed as a mode of its own (constraints/capture.sdc), in the flow from
  the clock tree on and in sign-off at every corner. `make capture-paths` lists its worst hold by kind of
  path and times scan_en's own tree with the tester's strobes (runs/capture-mode.rst).
- 99 spare groups of 15 cells each (inverters, NAND2, NOR2, AND-OR, MUX2, a flop with reset, a buffer, an
  antenna diode and tie cells) stand within 150 um of every register for metal-only changes (specification,
  section Spare cells; `make spares`).
- The global route no longer overflows near the clock channel and predicts the detailed route: the clock
  channel takes half of the room east of the queues, the tables' channels are 90 um, the cells are spread
  at 45%, and the global route keeps room for pin access sized for that (runs/global-route.rst, with the
  congestion pictures before and after).
- Three mutants that the bench leaves alive each have a directed case (`make case-mbist-settle`,
  `case-reset-pulses`, `case-capture-reset`), the hand-off views are compared with sign-off's timer as well
  (`make view-lib-signoff`, runs/views.rst), and the findings of the clock gating review are closed
  (doc/design_review.rst).

Closed: timing in every mode and corner with extracted parasitics and 5% OCV, the capture cycle, clock
insertion and skew over every sink with the clock gates' pins counted, hold-buffer area, IR drop over the
virus run's steady window, the virus drawing more than the sustained workload, the workload power target,
DRC with the kit's bond pad cell, LVS with the spare cells, routing, antennas, the power grid, equivalence
and RTL-to-netlist comparison, crossings, gate simulation of every bench run, coverage, mutants,
throughput, outputs known after reset, scan shift and capture and MBIST on the final netlist, the spare
groups, the directed cases (`make cases`, runs/cases.rst and runs/cases-gating.rst), and the hand-off views
against the layout and both timers (`make view-checks`).

Open: nothing stands in [signoff/pending](signoff/pending).

Weaknesses that stay listed:

- The global route still ends with 15 gcell edges over its adjusted capacity by one track each (none
  beyond its physical tracks, 0.2% of the die above 100%), in the merge band by the west ends of two
  queue channels, where some gcells keep only 2 or 3 vertical tracks for a reason not traced
  (runs/global-route.rst). The target of no edge over capacity is not met. Global route and detailed route
  setup lie 0.236 ns apart, and two placements that differ by the spare groups' diodes 0.018 ns apart.
- The sign-off mutants check runs the bench only, so its figure still counts five survivors. Each has a
  directed case. The MBIST fail compare stuck at 0 is caught by `make case-mbist-fault`, the table
  read-data clear stuck at 1 by `make case-table-rdata`, and the MBIST settle count one cycle shorter by
  `make case-mbist-settle`, against the MBIST edges that the specification now states. The stage-5
  pseudo-event flag without reset is equivalent at the chip pins and is caught at the macro pins by
  `make case-reset-pulses`. The activation overrun pulse without reset is equivalent in func and mbist and
  shows only in test mode (`make case-capture-reset`). See runs/cases.rst.
- A metal-only change with the spare cells has not been tried on a trial change, and a spare flop that a
  change puts into use is on no scan chain (doc/design_review.rst, section Spare cells and capture review).
- Power and IR rest on the SRAMs' typical Liberty only, so they are estimates; glitch power, the pads'
  own current and the I/O supply are not analysed.
- The directed cases run on the RTL only, and their SRAM and synchronizer models take the place of the
  originals because the simulator keeps the last of two module definitions.

RTL freeze of release 1.0 was declared at commit d3f21e2. Release 1.1 lifted it for the clock gates and
the SRAM enables (from commit 314bede) and for the FIFO words and window slots as registers of their own
(commit e6aacf4). Release 1.2 keeps the RTL of release 1.1.

## Targets and results

Figures of release 1.2 from the whole sign-off run on the layout of commit 928b0ee and the own checks on
the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at 1.08 V 125 C | 137 MHz, 0.22 ns uncertainty | +0.816 ns worst slack (func, mbist) | sign-off slack |
| Hold, fast and slow corners | 50 ps uncertainty | +0.117 ns worst slack (fast corner, scan, capture and mbist) | sign-off slack |
| Capture cycle of scan at 25 MHz | setup, hold, recovery, removal and gating met | hold +0.117 ns, setup +3.522 ns, recovery +2.624 ns, removal +1.190 ns; former crossings at least +0.180 ns of hold; scan_en +3.209 ns setup and +1.076 ns hold at slow | sign-off slack in capture, `make capture-paths` |
| Port budgets: trace port 4.5 / 1.0 ns, ring port 16 / 2 ns in and 20 ns out, trigger port 6.5 ns into 10 pF | met | every port path met; worst output setup +0.936 ns, output hold +2.116 ns | sign-off slack, 84 of 84 items |
| Scan shift at 25 MHz, four chains | balanced within one flop | 4 x 1,636 registers; shift passes, capture of 8 patterns passes | sign-off slack, `make scan-shift`, `make scan-capture` |
| MBIST at speed | all 14 macros at 137 MHz | mbist mode meets setup and hold; on the final netlist MBIST_STATUS 0x0000_0002, and 0x0200_0006 with one stuck macro | sign-off slack, `make mbist-netlist` |
| Clock insertion from the clk pad | 3.5 ns | 2.472 ns over every sink (every mode) | `make clock-report` |
| Clock skew over registers, memory pins and clock gate pins | 0.6 ns | 0.551 ns in every mode, 0.360 ns trace_clk, 0.049 ns ring_clk | `make clock-report`; sign-off's clock_skew_ns 0.407 |
| Workload power, sign-off's check | at most 66.4 mW | **60.40 mW** (59.70 mW at release 1.1) | sign-off power with `-D workload=test=workload` (`make ir-maps`) |
| Virus power over sustained workload | larger | 73.02 mW against 60.40 mW over their steady windows | sign-off power |
| Static IR drop | 2% per rail at 1.25 times virus power (1.6% at virus power) | 0.491% (5.89 mV) VDD, 0.307% VSS at 73.02 mW | sign-off ir, `make ir-maps` |
| Hold buffers | under 10% of cell area | 2.52% (1,854 cells) | `make hold-buffers` |
| Spare groups for metal-only changes | about 1 to 2% of the logic, every register within 150 um | 99 groups, 16,526 um2 (2.07%), farthest register 136.4 um | `make spares` |
| Global route | no gcell edge over capacity | 15 edges over by one track each, none beyond its tracks (8,112 edges by 21,781 tracks at release 1.1) | runs/global-route.rst |
| Core | square, 53% utilization | 1,905.12 um square; routed, 53.9% of the core less the reserved corner with the spares and 53.4% without (sign-off's 52.5% and 52.1% of the whole core); placed, 52.3% and 51.9% | sign-off placement, `make check` |
| Merge throughput | 2.01 cycles per event | 2.00 | bench, +test=workload |
| Events dropped at the port's peak | 0 | 0 | bench, +test=workload |
| Merge output to trigger pin | 10 core cycles | 154 ns from beat 1 at the pins, within the specification's 175 ns | bench, +test=trigger_latency |
| Cells | about 32,000 | 28,353 after synthesis (27,284 logic cells), head window of three | sign-off size |
| Coverage | 90% lines and branches | 97.6% lines, 97.1% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (the survivors each caught by a directed case) | sign-off mutants |
| DRC and LVS | clean, no waiver | clean, with the spare cells | sign-off drc, lvs |
| Outputs after reset | none unknown | every output known 4.2 ns after rst_n falls | `make xprop-reset` |
| North-east 300 um keep-out, pin sides, macro orientation, layers | as specified | pass | `make check` |
| Die | 2,645.12 um square at RTL freeze | 6,996,660 um2 | sign-off goals |

Sign-off's power and IR checks take each bench run over the steady window that it prints, with the port
at its peak and the configuration final, up to the last message (runs/power-windows.rst). The IR drop of
the sustained workload over its window is 0.435% (5.21 mV). The hand-off views (GDS with seal ring and
fill, final netlist, SPEF and Liberty at the slow, typical and fast corners, abstract LEF, and the SDC of
the func, scan, capture and mbist modes) are built by `make views` into build/flow/views and compared with
the layout and with both timers by `make view-checks` (runs/views.rst).

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with the step that each one runs.

The test command, which `.ci/run` calls, is

    make ci

It runs the bench through the sign-off command (lock, design, bench, coverage, mutants), the flow through
placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout, the floorplan check and the spare groups on the placed layout. Other targets:

| Target | What it does |
|---|---|
| `make synth floorplan scan pdn place cts route eco` | the flow stage by stage, each from its predecessor's database |
| `make gds` | cells, memories, pads and bond pads merged, fill and seal ring; the revision keeps the base's Activ and GatPoly fill |
| `make mask-xor` | every layer below Metal1 of the revision's GDS against the base's, flat, with the placements of every cell that draws one (runs/mask-xor.rst) |
| `make views` | the hand-off views in build/flow/views |
| `make own-checks` | clock insertion and skew, hold-buffer area, scan shift and capture, outputs after reset, virus against workload power, MBIST on the final netlist, the directed cases, the view checks, the spare groups and the capture cycle's hold and scan_en |
| `make signoff` | every level from a clean checkout to GDS and views, then the whole sign-off and the own checks |
| `make cases` | directed RTL cases: queue-full race, a stuck macro cell under MBIST, FIFO_LOST, PARITY_ERRORS, the gated groups' loads, the MBIST edges and resets on the pulse registers |
| `make capture-paths` | the capture cycle's worst hold by kind at the slow and fast corners, and scan_en's tree with the tester's strobes |
| `make spares` | the spare groups of a layout: complete, tied, open, and the farthest register from a group |
| `make congestion` | the global route's overflow over the placement (doc/congestion.png) |
| `make mbist-netlist` | March C- on the final netlist with the kit's macro models and with one stuck macro |
| `make ir-maps` | power and IR of the virus and the workload over their steady windows, and the four IR maps in doc/ |
| `make pinout` | the pinout, die and supply pad current tables of the integration notes (doc/pinout.rst) |
| `make picture` | the floorplan and routed pictures in doc/ |
| `make model` | the two Murphi models of the ordering (outside CI) |

Open items stand in [signoff/pending](signoff/pending), and [runs/](runs/) keeps the run table and a
record of each run that decided something.
