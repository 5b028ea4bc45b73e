# Hinnoya-RTA

Hinnoya-RTA is a standalone task-timing trace analyzer chip for an eight-core engine-control
microcontroller. It receives the controller's 64-bit task-switch messages on a forwarded 100 MHz trace
port, puts the events of all eight cores back into timestamp order, tracks activation, start, resume and
execution times of 256 tasks, keeps response-time and start-jitter histograms of 64 monitored tasks,
checks per-task bounds, logs violations and pulses eight trigger pins. A serial register ring configures
it, and a March C- self-test reaches all 14 SRAM macros. The chip is one flat level in IHP SG13G2 with its
own ring of 81 pads. It comes in two speed grades on separate masks with the same die, pads and pin-out: the
137 MHz chip and the 156.25 MHz grade hinnoya_156.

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

### 137 MHz chip

Release 1.3 is the first metal revision of release 1.2. It adds a drop alert: while CTRL.trigger_enable
and the new CTRL bit 2 (drop_alert, reset by rst_n only) are both 1, every event dropped on a full queue
pulses trig_out[7] under the pulse rules of a bound violation, ORed with the monitor slots on pin 7. With
drop_alert at 0 the chip behaves as release 1.2. ID is unchanged; software tells the revisions apart by
writing CTRL bit 2 and reading it back (Hinnoya-RTA interface, section Registers). The change is built in
the metal and via layers alone from twelve spare cells of six groups.

Release 1.3.1 keeps release 1.3's masks and brings the revision into the form of an ECO. rtl/,
constraints/ and flow/ hold the frozen design, release 1.2, which `make` rebuilds into build/flow, and
whose final DEF and GDS have release 1.2's digests. The revision is [eco/drop_alert](eco/drop_alert): the
RTL change as a patch that `make eco` applies to a copy, the metal-only script that joins the spares on the
frozen design's final database, and the revision's directed cases (specification, section Spare cells).
Each has its own sign-off configuration with the same locked limits: signoff/hinnoya.toml for the frozen
design and signoff/hinnoya_drop_alert.toml for the revision, with its frozen table and its goals of no
cell added, removed, moved or resized. `make eco-masks` shows that the rebuilt revision has release 1.3's
final DEF and GDS, and `make mask-xor` that every base layer equals release 1.2's (integration notes,
section Metal revision, with the digests).

Release 1.3.1 is commit 87fdca2 (tag v1.3.1). From a clean clone of that commit, with the locked files
beside it, `make signoff` gave **SIGNOFF PASS** for both configurations on 2026-12-24 (hinnoya 31 checks,
hinnoya_drop_alert 32 checks, 17:03 to 18:20) with every own check of both passing, and `signoff run
--release` gave **SIGNOFF PASS** for both (18:51 to 19:42), so the chip is **signed off at release 1.3.1**
(runs/release-1.3.1.rst). Its masks are release 1.3's: final DEF sha256 858d676c39972f0f and GDS
574ace48ef9f18e3 (dates zeroed), on release 1.2's frozen DEF f83f250e1fbe75fc and GDS b7f765162cdd79f5.
Release 1.3 is commit 4cd991b (runs/release-1.3.rst), release 1.2 commit 80edc28 (runs/release-1.2.rst),
release 1.1 commit 574c9b7, release 1.0.1 commit 4a71115 and release 1.0 commit 7291b4f; each stays
buildable from its own commit.

Closed: timing in every mode and corner with extracted parasitics and 5% OCV, the capture cycle, clock
insertion and skew over every sink, hold-buffer area, IR drop, the virus drawing more than the workload,
the workload power target, DRC, LVS, routing, antennas, the power grid, equivalence and RTL-to-netlist
comparison, the frozen base layers, crossings, gate simulation, coverage, mutants, throughput, outputs
known after reset, scan shift and capture and MBIST on the final netlist, the directed cases and the
hand-off views (`make view-checks`), for the frozen design and for the revision; the revision with the
alert held off proved equal to release 1.2 (`make eco-alert-off`).

Open for the 137 MHz chip: nothing stands in [signoff/pending](signoff/pending).

Weaknesses that stay listed:

- The two spare flops in use are on no scan chain. Capture patterns must mask rdata_q[2] and
  trigger_request[7], and scan loses 914 of 299,432 stuck-at faults (0.305%, a structural estimate,
  runs/scan-revision.rst). With six groups used, the farthest register lies 210.6 um from a complete
  group, over the 150 um that the groups were placed for.
- The violation latency of 175 ns rests on the bench's measurement (154 ns at the pins, no pad or tree
  delay); the register-stage count with every delay added exceeds it (Hinnoya-RTA interface, section
  Trigger port). The drop alert's own worst case is 106.1 ns with those delays, and 89.33 ns measured.
- The global route of the frozen design still ends with 15 gcell edges over its adjusted capacity by one
  track each (runs/global-route.rst). The target of no edge over capacity is not met.
- The sign-off mutants check runs the bench only, so its figure still counts five survivors, each with a
  directed case (runs/cases.rst). It also counts the locked bench only, so no mutant of the alert's logic
  is judged there; the alert's own faults (six planted errors) are each caught by its cases.
- Power and IR rest on the SRAMs' typical Liberty only, so they are estimates.
- The alert-off proof is at the RTL, from reset, with scan_en at 0; its accepted claim is equality at the
  outputs, memory pins and clock gate pins, and the pairing of every register rests on the equivalence
  checker's log (runs/alert-off-proof.rst). Without the hold it ends with no proof rather than a trace.
- The write case does not write both CTRL bits at once or other CTRL bits near a drop, and the saturation
  case deposits DROPS and DROPS_CORE3 only; the netlist runs reach the design by release 1.3's netlist
  names (runs/drop-alert-cases.rst).

### 156.25 MHz grade

Release 1.4 adds the grade hinnoya_156 on new masks: the same die, pad ring, pin-out and function (release
1.2's RTL with the drop alert's patch, synthesized in full), with the core clock at 6.4 ns and trig_clk at
12.8 ns (specification, section Speed grade; integration notes, section Speed grades). It is built by the
137 MHz flow with its own settings, [grade/156/settings.tcl](grade/156/settings.tcl), into build/grade/156
(`make grade-gds`), and judged by [signoff/hinnoya_156.toml](signoff/hinnoya_156.toml) against its own
locked limits. The 137 MHz chip keeps its masks: rtl/ and eco/drop_alert are release 1.3.1's, and a clean
rebuild gives the four digests above (runs/grade-156.rst).

![The grade's routed layout, drawn as the 137 MHz chip's above](doc/grade-156/floorplan.png)

The grade's floorplan differs from the 137 MHz chip's only by table channels of 100 um. Its wires are in
[doc/grade-156/layout.png](doc/grade-156/layout.png), its placement in doc/grade-156/layout_placed.png and its
IR maps in doc/grade-156/ir_*.png.

The grade's figures come from its layout as built in the working tree from commit dcdd79f, whose layout
inputs equal those of the release commit e2cbf4a. On that layout `signoff run signoff/hinnoya_156.toml
--record` gave **SIGNOFF PASS** (30 checks, 22:56 on 2026-12-24 to 00:17 on 2026-12-25), and the own checks
of the grade passed (runs/grade-156.rst). Release 1.4 is commit e2cbf4a (tag v1.4, runs/release-1.4.rst). From a
clean clone of it, `make signoff` gave SIGNOFF PASS for hinnoya and hinnoya_156 (31 checks each) and, after
the revision's run was killed for memory and rerun in the same clone by its own target, for
hinnoya_drop_alert (32 checks); the own checks of all three passed, with the 137 MHz masks' four digests
unchanged; and `signoff run --release` gave SIGNOFF PASS for all three (01:23 to 03:27 on 2026-12-25). The
grade is **signed off at release 1.4**.

Closed for the grade: every target of the table below, among them setup at 6.4 ns in every mode and corner,
each SRAM read with its A_CLK leading its A_DOUT registers, A_BIST_CLK equal to A_CLK on every macro, skew
over every sink, the workload power target, IR, the global route with no gcell edge over capacity, DRC, LVS,
the spare groups, and the netlist runs of scan, MBIST and the drop alert at 6.4 ns. Open for the grade:
nothing stands in signoff/pending.

Weaknesses of the grade that stay listed:

- The skew over every sink of clk is 0.580 ns against 0.6 ns, set by clock gates at 1.959 ns, which lead
  their registers by the gate's delay, and registers up to 2.539 ns.
- The netlist runs at 6.4 ns have no cell or wire delays, so they check the function in cycles at the
  grade's period; the read at speed rests on sign-off's timing and the clock report.
- At 6.4 ns the queue-full race case needs up to 400 rounds (the race came 3 times in 143) where 80 serve at
  7.299 ns, and the drop alert's write case takes its trials in a derived copy of the bench that waits a
  ring_clk period between attempts, because at 6.4 ns the original reached only four of the six write edges.
- Power and IR rest on the SRAMs' typical Liberty, as on the 137 MHz chip, and the sign-off mutants check
  counts five survivors of the bench, each caught by a directed case.

## Targets and results

### 137 MHz chip

Figures of the revision, from the whole sign-off run of signoff/hinnoya_drop_alert.toml at release 1.3.1
(16:15 to 17:33 on 2026-12-24, runs/eco-drop-alert.rst) and the own checks of the release build of commit
87fdca2 (runs/release-1.3.1.rst). The layout is release 1.3's, and every figure equals that of release 1.3's
run (runs/signoff-1.3.rst), which gives the paths. The frozen design's figures are release 1.2's
(runs/signoff-1.2.rst), and its run at release 1.3.1 gave them again.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at 1.08 V 125 C | 137 MHz, 0.22 ns uncertainty | +0.705 ns worst slack (func, mbist; 0.816 ns at release 1.2) | sign-off slack |
| Hold, fast and slow corners | 50 ps uncertainty | +0.117 ns worst slack (fast corner, scan, capture and mbist) | sign-off slack |
| Capture cycle of scan at 25 MHz | setup, hold, recovery, removal and gating met | hold +0.117 ns, setup +3.522 ns, recovery +2.631 ns, removal +1.190 ns; former crossings at least +0.180 ns of hold; scan_en +3.209 ns setup and +1.076 ns hold at slow | sign-off slack in capture, `make capture-paths` |
| Port budgets: trace port 4.5 / 1.0 ns, ring port 16 / 2 ns in and 20 ns out, trigger port 6.5 ns into 10 pF | met | every port path met; worst output setup +0.936 ns, output hold +2.116 ns | sign-off slack, 84 of 84 items |
| Scan shift at 25 MHz, four chains | balanced within one flop | 4 x 1,636 registers; shift passes, capture of 8 patterns passes | sign-off slack, `make scan-shift`, `make scan-capture` |
| MBIST at speed | all 14 macros at 137 MHz | mbist mode meets setup and hold; on the final netlist MBIST_STATUS 0x0000_0002, and 0x0200_0006 with one stuck macro | sign-off slack, `make mbist-netlist` |
| Clock insertion from the clk pad | 3.5 ns | 2.480 ns over every sink (every mode) | `make clock-report` |
| Clock skew over registers, memory pins and clock gate pins | 0.6 ns | 0.559 ns in every mode, 0.364 ns trace_clk, 0.050 ns ring_clk | `make clock-report`; sign-off's clock_skew_ns 0.416 |
| Workload power, sign-off's check | at most 66.4 mW | **60.43 mW** (60.40 mW at release 1.2) | sign-off power with `-D workload=test=workload` (`make ir-maps`) |
| Virus power over sustained workload | larger | 73.05 mW against 60.43 mW over their steady windows | sign-off power |
| Static IR drop | 2% per rail at 1.25 times virus power (1.6% at virus power) | 0.491% (5.89 mV) VDD, 0.307% VSS at 73.05 mW | sign-off ir, `make ir-maps` |
| Hold buffers | under 10% of cell area | 2.52% (1,854 cells) | `make hold-buffers` |
| Spare groups for metal-only changes | about 1 to 2% of the logic, every register within 150 um | 99 groups, 16,526 um2 (2.05%); 6 used by release 1.3, 93 complete, farthest register 210.6 um from a complete group (136.4 um at release 1.2) | `make spares` |
| Global route | no gcell edge over capacity | 15 edges over by one track each, none beyond its tracks (8,112 edges by 21,781 tracks at release 1.1) | runs/global-route.rst |
| Core | square, 53% utilization | 1,905.12 um square; routed, 53.9% of the core less the reserved corner with the spares and 53.4% without (sign-off's 52.5% and 52.1% of the whole core); placed, 52.3% and 51.9% | sign-off placement, `make check` |
| Merge throughput | 2.01 cycles per event | 2.00 | bench, +test=workload |
| Events dropped at the port's peak | 0 | 0 | bench, +test=workload |
| Merge output to trigger pin | 10 core cycles | 154 ns from beat 1 at the pins, within the specification's 175 ns | bench, +test=trigger_latency |
| Cells | about 32,000 | 28,353 in the layout (release 1.2's synthesis); 28,328 in the revision's reference synthesis | sign-off size |
| Coverage | 90% lines and branches | 97.6% lines, 97.1% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (the survivors each caught by a directed case) | sign-off mutants |
| DRC and LVS | clean, no waiver | clean, with the spare cells | sign-off drc, lvs |
| Drop alert latency, beat 1 to trig_out[7] | 175 ns | 89.33 ns worst at RTL and on the final netlist | `make case-drop-alert-latency`, `case-drop-alert-netlist` |
| Metal-only revision | no cell added, removed, moved or resized; base layers unchanged | 0, 0, 0, 0; 68 nets rerouted; XOR of every base layer empty | sign-off frozen and goals of hinnoya_drop_alert, `make mask-xor` |
| Masks of release 1.3.1 | release 1.3's, on release 1.2's frozen design | final DEF and GDS digests equal to release 1.3's, the frozen design's to release 1.2's | `make eco-masks` |
| Drop alert held off | release 1.2 at every output | proved equal to release 1.2's RTL from reset (11 outputs, 3,432 memory pins) | `make eco-alert-off` |
| Outputs after reset | none unknown | every output known 4.2 ns after rst_n falls | `make xprop-reset` |
| North-east 300 um keep-out, pin sides, macro orientation, layers | as specified | pass | `make check` |
| Die | 2,645.12 um square at RTL freeze | 6,996,660 um2 | sign-off goals |

Sign-off's power and IR checks take each bench run over the steady window that it prints, with the port
at its peak and the configuration final, up to the last message (runs/power-windows.rst). The IR drop of
the sustained workload over its window is 0.435% (5.22 mV). The hand-off views (GDS with seal ring and
fill, final netlist, SPEF and Liberty at the slow, typical and fast corners, abstract LEF, and the SDC of
the func, scan, capture and mbist modes) are built by `make views` into build/flow/views and compared with
the layout and with both timers by `make view-checks` (runs/views.rst).

### 156.25 MHz grade

Figures of the grade's release layout (commit dcdd79f, equal in its layout inputs to release commit
e2cbf4a), from the whole sign-off run (22:56 on 2026-12-24 to 00:17 on 2026-12-25), `make grade-ir-maps`, `make budgets`
and the own checks of the grade (runs/grade-156.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func and mbist | 6.4 ns, 0.22 ns uncertainty, 5% OCV | +0.227 ns (queue 0's read) | sign-off slack |
| Hold, four modes | 50 ps uncertainty | +0.131 ns (fast corner) | sign-off slack |
| Trace, ring and trigger ports | 4.5 / 1.0 ns; 16 / 2 ns in, 20 ns out; 6.5 ns into 10 pF at 78.125 MHz | every port met; trig_out +2.752 ns setup (fast), +1.555 ns hold (slow) | sign-off slack |
| Crossings, asynchronous inputs, scan_out outside scan | 6.4 ns | crossings 15 of 15; scan_out +0.254 ns; rst_n +3.596 ns | sign-off slack, crossings; `make budgets` |
| Every SRAM read | slack at least 0, A_CLK lead reported | +0.232 to +0.503 ns by macro; A_CLK leads by at least +0.045 ns (slow) | `make budgets`, `make clock-report` |
| A_BIST_CLK against A_CLK | 20 ps | 0.000 ns on all 14 macros, both corners | `make clock-report` |
| Clock insertion and skew over every sink | 3.5 ns, 0.6 ns | 2.539 ns, 0.580 ns (sign-off's clock_skew_ns 0.462) | `make clock-report` |
| Core and die | 1,905.12 um core at 53%, 2,645.12 um die | 52.6% placed, less the reserved corner; die 6,996,660 um2 | sign-off goals, `make own-checks-grade` |
| Static IR | 1.6% at virus power | 0.665% VDD, 0.488% VSS at 86.43 mW | sign-off ir |
| Virus over workload | larger | 86.43 mW against 69.84 mW | sign-off power |
| Workload power | 75.7 mW | **69.84 mW** | sign-off power with the workload |
| Hold buffers | under 10% | 2.61% | `make hold-buffers` |
| Throughput, drops | 2.01 cycles, 0 dropped | 2.00, 0 | bench at +period_ns=6.4 |
| Merge output to trigger pin | 10 core cycles (64 ns) | the RTL assertion holds in every bench run at 6.4 ns; 137.23 ns from beat 1 at the pins, the port's crossing included | bench at +period_ns=6.4 |
| Spare groups | 1 to 2%, every register within 150 um | 99 groups, 2.03%, none used, farthest register 133.4 um | `make spares` |
| Global route | no gcell edge over capacity | 0 edges, first route and after the repair | route report |
| DRC, LVS, antennas, fill, seal ring, reserved corner, Metal1 to Metal5 | clean, no waiver | clean | sign-off, floorplan check |
| Scan, MBIST and drop alert on the final netlist | pass at 6.4 ns | 4 chains of 1,635 to 1,637 shift; 8 capture patterns; MBIST_STATUS 0x0000_0002; 8 alert cases | own checks |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 97.6% and 97.1%; 28 of 30, 17 of 20 | sign-off |
| Hand-off views | checked as the 137 MHz chip's | build/grade/156/views | `make view-checks` |

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with the step that each one runs.

The test command, which `.ci/run` calls, is

    make ci

It runs the bench through the sign-off command (lock, design, bench, coverage, mutants), the flow through
placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout, the floorplan check and the spare groups on the placed layout, on the revision's
patched copy the locked bench and four of the drop alert's cases with the alert-off proof, and on the
grade's copy the locked bench at 6.4 ns. Other targets:

| Target | What it does |
|---|---|
| `make synth floorplan scan pdn place cts route eco` | the frozen design's flow stage by stage into build/flow, each from its predecessor's database |
| `make gds` | cells, memories, pads and bond pads merged, fill and seal ring |
| `make eco-copy` | the revision's patch applied to a copy of rtl/ in build/eco/drop_alert; fails on a hunk rejected, moved or fuzzed |
| `make eco` | the revision: the copy synthesized as the equivalence reference, the frozen design's DEF sha256 checked, spare cells joined and touched nets routed again, and its GDS with the frozen design's Activ and GatPoly fill, in build/eco/drop_alert/final |
| `make eco-masks` | the final DEF and GDS of the frozen design and of the revision against the digests of releases 1.2 and 1.3 |
| `make mask-xor` | every layer below Metal1 of the revision's GDS against the frozen design's, flat, with the placements of every cell that draws one (runs/mask-xor.rst) |
| `make eco-alert-off` | the patched RTL with the drop alert held off proved equal to the frozen RTL (runs/alert-off-proof.rst) |
| `make eco-cases`, `make eco-cases-netlist` | the drop alert's directed cases on the patched copy and on the revision's final netlist (runs/drop-alert-cases.rst) |
| `make views`, `make eco-views` | the hand-off views in build/flow/views and build/eco/drop_alert/views |
| `make own-checks`, `make own-checks-eco` | clock insertion and skew, hold-buffer area, scan shift and capture, outputs after reset, virus against workload power, MBIST on the final netlist, the directed cases, the view checks, the spare groups and the capture cycle's hold and scan_en; for the revision also the digests, the mask comparison, the drop alert's cases and the alert-off proof |
| `make grade-copy`, `make grade-STAGE` | the grade's copy of the patched RTL, and any flow stage of the grade (synth to gds, views, equiv, image, picture) into build/grade/156 with the grade's settings |
| `make own-checks-grade` | the own checks on the grade's layout, netlist and views at 6.4 ns, its floorplan check and the drop alert's cases on its netlist |
| `make budgets` | the grade's timing budgets (SRAM read per macro, register read, tracker to trigger, merge, scan_out, trigger port, crossings) on a placed or routed layout |
| `make grade-ir-maps` | power and IR of the grade's virus and workload, and its IR maps in doc/grade-156 |
| `make signoff` | every level from a clean checkout to GDS and views of the 137 MHz chip and its revision beside the grade, then the whole sign-off of the three configurations and the own checks of each |
| `make cases` | directed cases: queue-full race, a stuck macro cell under MBIST, FIFO_LOST, PARITY_ERRORS, the gated groups' loads, the MBIST edges and resets on the pulse registers |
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
