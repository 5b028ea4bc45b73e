# Hinnoya-RTA

Hinnoya-RTA is a standalone task-timing trace analyzer chip for an eight-core engine-control microcontroller. It takes
the controller's 64-bit task-switch messages on a forwarded 100 MHz trace port, puts the events of the eight cores back
into timestamp order, tracks 256 tasks, keeps response-time and start-jitter histograms of 64 of them, checks per-task
bounds, logs violations and pulses eight trigger pins. It is one flat level in IHP SG13G2 with 14 SRAM macros and a ring
of 81 pads. Three products are laid out from the RTL in rtl/: the 137 MHz chip (hinnoya), the 156.25 MHz grade
(hinnoya_156) on the same die, pads and pin-out, and a derivative with a 2,048-word violation log on a larger die
(hinnoya_log2k), which is not released.

![Routed floorplan of the 137 MHz chip: SRAM strips (orange), logic (green), pads (blue), bond pads (brown), clock channel (grey), reserved corner (red)](doc/floorplan.png)

The picture, the [placement](doc/layout_placed.png) and the [wires](doc/layout.png) were drawn by `make picture image`
on the 137 MHz layout of commit e9f1995, as were the [grade's](doc/grade-156/floorplan.png) and the
[derivative's](doc/log2k/floorplan.png) by their own targets. The 137 MHz [IR maps](doc/ir_vdd_virus.png) were drawn
by `make ir-maps` on the same layout (workload 59.44 mW, 0.516% on VDD); the grade's and derivative's are older. The specification is [doc/plan.rst](doc/plan.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst) and the notes for package, board and tester in
[doc/integration.rst](doc/integration.rst).

## Status

All three products were laid out again from rtl/ at commit e9f1995, which mends a quiet flush that erased a message
accepted as it ended and a core reset that moved trig_out off its update edge, and whose hand-off views now stand
alone. On these layouts the whole sign-off gave SIGNOFF PASS for hinnoya (30 checks, 19 planted faults caught),
hinnoya_156 (30) and hinnoya_log2k (29), and every project check of each passed
([runs/relayout-1.5.rst](runs/relayout-1.5.rst)). No release run has been made of them yet, so they are not released.

Releases up to 1.4 (commit e2cbf4a, tag v1.4) shipped the 137 MHz chip as the frozen design of release 1.2 and its
metal revision of release 1.3, and the grade on its release 1.4 layout, each signed off
([runs/release-1.4.rst](runs/release-1.4.rst)). Those masks keep both faults, and the grade's release views its
7.299 ns clock when read without the grade's settings. The metal revision's scripts stay in eco/drop_alert, outside
the build and CI, and run at commit e2cbf4a. Earlier releases stay buildable from their commits.

## Targets and results

| Target (check) | Limit | 137 MHz, C | 156.25 MHz grade, G | Derivative, D |
|---|---|---|---|---|
| Setup, 1.08 V 125 C, 5% OCV (slack) | 7.299 ns (G 6.4 ns), 0.22 ns uncertainty | +0.237 ns (merge select) | +0.098 ns (queue 0's read) | +0.754 ns |
| Hold, fast and slow corners (slack) | 50 ps uncertainty | +0.114 ns | +0.089 ns | +0.096 ns |
| Port budgets and crossings (slack) | as specified | 84 of 84 items | 84 of 84 items | 84 of 84 items |
| Scan shift at 25 MHz, four chains (`scan-shift`, `scan-capture`) | within one flop | 1,636 to 1,637, shift and 8 capture patterns pass | 1,636 to 1,637, pass | 1,649 to 1,650, pass |
| MBIST at speed, 14 macros (`mbist-netlist`) | pass | 0x0000_0002, stuck cells found | 0x0000_0002 at 6.4 ns | 0x0000_0002 |
| Clock insertion and skew over every sink (`clock-report`) | 3.5 ns, 0.6 ns | 2.744 ns, 0.589 ns (sign-off's 0.365) | 2.669 ns, 0.594 ns (sign-off's 0.456) | 2.896 ns, 0.553 ns (sign-off's 0.386) |
| Core, die, keep-out, pins, macros, layers (placement, floorplan check) | 53% of the core, as specified | 52.3% placed less the reserved corner, die 6,996,660 um2, the rest pass | 52.5%, die 6,996,660 um2, pass | die 8,161,306 um2, pass |
| Cells (size) | about 32,000 | 28,332 | 28,555 | 28,677 |
| Static IR at virus (ir) | 1.6% | 0.601% at 71.75 mW | 0.715% at 88.11 mW | 0.566% at 83.35 mW |
| Workload power, estimate (`power-compare`, typical) | 66.4 mW (G 75.7 mW) | 59.66 mW | 72.46 mW | **67.82 mW (missed)** |
| Hold buffers (`hold-buffers`) | under 10% of cell area | 2.30% | 3.69% | 2.60% |
| Throughput at the port's peak (bench) | 2.01 cycles per event, 0 dropped | 2.00, 0 | 2.00, 0 at 6.4 ns | 2.00, 0 |
| Merge output to trigger pin (bench) | 175 ns at the pins | 154.03 ns | 137.23 ns | 155.03 ns |
| Quiet flush's end, trig_out in a core reset (cases) | the specification's rules | pass, both fail on the old RTL | pass at 6.4 ns | pass on its copy (run by hand) |
| Drop alert, beat 1 to trig_out[7] (`alert-cases-netlist`) | 175 ns | 89.33 ns worst, 8 cases on the netlist | 8 cases pass at 6.4 ns | not run |
| Spare groups (`spares`) | 1 to 2%, every register within 150 um | 99, 2.06%, 139.9 um | 99, 1.98%, 134.5 um | 96, 1.97%, 142.6 um |
| Global route (route report) | no gcell edge over capacity | **9 edges (missed)** | **11 edges (missed)** | **1 edge (missed)** |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 97.6 / 97.2%, 28/30, 17/20 | 97.6 / 97.2%, 28/30, 17/20 | 97.5 / 97.1%, 27/30, 16/20 |
| DRC and LVS | clean, no waiver | clean | clean | clean |
| Hand-off views (`view-checks`) | equal to the layout, stand alone | pass | pass, read without the grade's settings | pass |

Each figure comes from the layout of commit e9f1995 and these runs of 2026-12-25, recorded in
[runs/relayout-1.5.rst](runs/relayout-1.5.rst):

- C: `signoff run signoff/hinnoya.toml --record` at commit 81b92f6, 18:38 to 19:49, and `make own-checks`.
- G: `signoff run signoff/hinnoya_156.toml --record` at commit a7cd544, 17:31 to 19:02, and `make own-checks-grade`.
- D: `signoff run signoff/hinnoya_log2k.toml --record` at commit a7cd544, 17:14 to 19:00, and `make own-checks-log2k`.

Power and IR are estimates on the SRAMs' typical Liberty. Equivalence, crossings, gate simulation, routing, antennas,
the power grid and the directed cases passed in C, G and D.

## Open

Nothing stands in [signoff/pending](signoff/pending). The weaknesses below stay listed, and
[doc/integration.rst, Known weaknesses](doc/integration.rst#known-weaknesses) gives each in full.

- All three: no release run of the new layouts, so none is released ([runs/relayout-1.5.rst](runs/relayout-1.5.rst)).
- All three: the global route ends with edges over capacity (C 9, G 11, D 1), detailed routing clean; one trial on the grade made it worse ([runs/relayout-1.5.rst](runs/relayout-1.5.rst)).
- Derivative: workload power 67.82 mW against 66.4 mW. Scan chains 0 and 1 end at write_a_strobe and ev_ts[1], which toggle in function, and scan_out[0] and [1] take 10.9 mW of pad power in the virus run ([runs/relayout-1.5.rst](runs/relayout-1.5.rst)). The drop alert's cases were not run on it.
- 137 MHz and grade: the skew over every sink is 0.589 and 0.594 ns against 0.6 ns (clock report).
- All three: the violation latency of 175 ns rests on the bench at the pins; power and IR are estimates; the mutants check counts survivors that directed cases cover ([doc/integration.rst](doc/integration.rst#known-weaknesses)).
- The new cases of the quiet flush and of trig_out in a core reset run at RTL only.
- Releases up to 1.4 keep both RTL faults in their masks, and the grade's release 1.4 views time clk at 7.299 ns without the grade's settings.

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator and the IHP
SG13G2 kit in `$PDK_ROOT`. [tools/README.rst](tools/README.rst) gives the synthesis, layout, simulation and equivalence
tools with their versions and the step that each one runs. The test command, which `.ci/run` calls, is `make -k ci`.
`make signoff` rebuilds the 137 MHz chip and the grade from a clean checkout to GDS and views, then runs the whole
sign-off of both and the own checks of each; `make log2k` does the same for the derivative. What they run, and the other make targets, are in [doc/integration.rst, Make targets](doc/integration.rst#make-targets).
