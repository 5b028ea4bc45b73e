# Hinnoya-RTA

Hinnoya-RTA is a standalone task-timing trace analyzer chip for an eight-core engine-control microcontroller. It takes
the controller's 64-bit task-switch messages on a forwarded 100 MHz trace port, puts the events of the eight cores back
into timestamp order, tracks 256 tasks, keeps response-time and start-jitter histograms of 64 of them, checks per-task
bounds, logs violations and pulses eight trigger pins. It is one flat level in IHP SG13G2 with 14 SRAM macros and a ring
of 81 pads. Two products share the die, pads and pin-out: the 137 MHz chip (the frozen design hinnoya and its metal
revision hinnoya_drop_alert, which adds the drop alert) and the 156.25 MHz grade hinnoya_156 on masks of its own. A
derivative with a 2,048-word violation log (hinnoya_log2k) is being built on new masks and is not released
([runs/log2k.rst](runs/log2k.rst)).

![Routed floorplan of the 137 MHz chip: SRAM strips (orange), logic (green), pads (blue), bond pads (brown), clock channel (grey), reserved corner (red)](doc/floorplan.png)

The picture was drawn by `make picture` on the release 1.2 layout (commit 928b0ee), as was the
[placement](doc/layout_placed.png). The [wires](doc/layout.png) and [IR maps](doc/ir_vdd_virus.png) are the revision's
(commit fadb86e), and the [grade's pictures](doc/grade-156/floorplan.png) come from its release layout (commit dcdd79f).
The specification is [doc/plan.rst](doc/plan.rst), the pins and registers are in [doc/interface.rst](doc/interface.rst)
and the notes for package, board and tester in [doc/integration.rst](doc/integration.rst).

## Status

The 137 MHz chip is signed off at release 1.3.1 (commit 87fdca2, tag v1.3.1) and at release 1.4 (commit e2cbf4a,
tag v1.4): from a clean clone of each, `make signoff` and `signoff run --release` gave SIGNOFF PASS for hinnoya (31
checks) and hinnoya_drop_alert (32, at 1.4 rerun by `make signoff-eco` after a kill for memory), every own check
passed, and the masks kept their digests (frozen DEF f83f250e1fbe75fc, GDS b7f765162cdd79f5; revision DEF
858d676c39972f0f, GDS 574ace48ef9f18e3, dates zeroed) ([release-1.3.1](runs/release-1.3.1.rst),
[release-1.4](runs/release-1.4.rst)). Earlier releases stay buildable from their commits, with records in [runs/](runs/).

The 156.25 MHz grade is signed off at release 1.4 (commit e2cbf4a, tag v1.4): `make signoff`, its own checks and
`signoff run --release` passed from a clean clone, 31 checks ([runs/release-1.4.rst](runs/release-1.4.rst)).

The derivative hinnoya_log2k (a 2,048-word log on a 2,856.8 um die, same pin-out) is at its first full pass, not
released. Its whole sign-off on the layout of commit 206bdff gave SIGNOFF FAIL, 28 checks passed (setup +0.582 ns,
hold +0.114 ns, DRC and LVS clean); exceptions failed on the log multicycle's form, which commit 994d088 mends, and
record on the missing run table row, which a later `--record` run wrote. Its own checks passed, and a clean clone of
commit f973020 gave the digests above and the grade's DEF 068c5a3f811a9df3 and GDS d313083e3548989f
([runs/log2k.rst](runs/log2k.rst)).

## Targets and results

| Target (check) | Limit | 137 MHz frozen, F | 137 MHz revision, R | 156.25 MHz grade, G |
|---|---|---|---|---|
| Setup, 1.08 V 125 C, 5% OCV (slack) | 7.299 ns (G 6.4 ns), 0.22 ns uncertainty | +0.816 ns | +0.705 ns (func, mbist) | +0.227 ns (queue 0's read) |
| Hold, fast and slow corners (slack) | 50 ps uncertainty | +0.117 ns | +0.117 ns (fast, scan, capture, mbist) | +0.131 ns (fast, four modes) |
| Trace 4.5 / 1.0 ns, ring 16 / 2 ns in and 20 ns out, trigger 6.5 ns into 10 pF, crossings (slack, `make budgets`) | met, G's crossings within 6.4 ns | met, 84 of 84 slack items | every port path met, output setup +0.936 ns, hold +2.116 ns | every port met, trig_out +2.752 ns setup (fast), +1.555 ns hold (slow), crossings 15 of 15, scan_out +0.254 ns, rst_n +3.596 ns |
| Scan shift at 25 MHz, four chains (`make scan-shift`, `scan-capture`) | within one flop | 4 x 1,636, shift and capture pass | 4 x 1,636, shift and 8 capture patterns pass | 1,635 to 1,637, shift and 8 capture patterns pass |
| Capture cycle (slack, `make capture-paths`) | setup, hold, recovery, removal, gating | hold +0.117, setup +3.522, recovery +2.624, removal +1.190 ns, former crossings at least +0.180 ns hold, scan_en +3.209 / +1.076 ns | as F with recovery +2.631 ns | met, hold +0.131 ns |
| MBIST at speed, 14 macros (`make mbist-netlist`) | pass | mbist mode met, 0x0000_0002, stuck-cell cases pass | mbist mode met, 0x0000_0002, 0x0200_0006 with one stuck macro | 0x0000_0002 at 6.4 ns |
| Clock insertion from the clk pad and skew over every sink (`make clock-report`) | 3.5 ns, 0.6 ns | 2.472 ns, 0.551 ns (sign-off's 0.407) | 2.480 ns, 0.559 ns in every mode, trace_clk 0.364, ring_clk 0.050 (sign-off's 0.416) | 2.539 ns, 0.580 ns (sign-off's 0.462) |
| SRAM clocks (`make budgets`, `clock-report`) | G only: every read at least 0 slack, A_BIST_CLK within 20 ps of A_CLK | n/a | n/a | reads +0.232 to +0.503 ns, A_CLK leads by at least +0.045 ns, A_BIST_CLK 0.000 ns on all 14 macros at both corners |
| Core, die, north-east keep-out, pin sides, macro orientation, layers (placement, `make check`) | square core at 53%, 2,645.12 um die, the rest as specified | 1,905.12 um core, routed 53.9% less the reserved corner with spares, 53.4% without (sign-off's 52.5% and 52.1% of the whole), placed 52.3% and 51.9%, die 6,996,660 um2, the rest pass | as F, on the same placement with 823,095 um2 of cells | 52.6% placed less the reserved corner, die 6,996,660 um2, the rest clean (floorplan check) |
| Cells (size) | about 32,000 | 28,353 | 28,353 in the layout, 28,328 in the reference synthesis | 28,323 |
| Static IR, estimate (ir, `make ir-maps`) | 2% at 1.25 x virus, so 1.6% at virus | 0.491% at 73.02 mW | 0.491% (5.89 mV) VDD, 0.307% VSS at 73.05 mW, workload 0.435% (5.22 mV) | 0.665% VDD, 0.488% VSS at 86.43 mW |
| Virus over sustained workload, estimate (power) | larger | 73.02 against 60.40 mW | 73.05 against 60.43 mW | 86.43 against 69.84 mW |
| Hold buffers (`make hold-buffers`) | under 10% of cell area | 2.52% (1,854 cells) | 2.52% (1,854 cells) | 2.61% |
| Throughput at the port's peak (bench, +test=workload) | 2.01 cycles per event, 0 dropped | 2.00, 0 | 2.00, 0 | 2.00, 0 at +period_ns=6.4 |
| Merge output to trigger pin (bench, +test=trigger_latency) | 10 core cycles (G 64 ns) | 154 ns from beat 1 at the pins | 154 ns, within the specification's 175 ns | assertion holds at 6.4 ns, 137.23 ns with the port's crossing |
| Workload power, estimate (power with the workload) | 66.4 mW (G 75.7 mW) | 60.40 mW | **60.43 mW** | **69.84 mW** |
| Spare groups (`make spares`) | 1 to 2%, every register within 150 um | 99 complete, 16,526 um2 (2.05%), farthest register 136.4 um | 6 used, 93 complete, 210.6 um from a complete group (missed) | 99 groups, 2.03%, none used, farthest register 133.4 um |
| Global route (route report) | no gcell edge over capacity | 15 edges over by one track, none beyond its tracks (missed) | the frozen route, 68 nets routed again | 0 edges, first route and after repair |
| Coverage, mutants (coverage, mutants) | 90% lines and branches, 26 of 30 and 14 of 20 in control | 97.6% lines, 97.1% branches, 28 of 30, 17 of 20 | as F | as F |
| DRC and LVS (drc, lvs) | clean, no waiver | clean | clean, with the spare cells | clean, with antennas, fill, seal ring and reserved corner |
| Hand-off views (`make view-checks`) | equal to the layout and both timers | pass, both timers | pass, build/eco/drop_alert/views | pass, build/grade/156/views |
| Outputs after reset (`make xprop-reset`) | none unknown | 4.2 ns | every output known 4.2 ns after rst_n falls | pass |
| Metal-only revision, alert held off (frozen, goals, `make mask-xor`, `eco-masks`, `eco-alert-off`) | no cell added, removed, moved or resized, base layers and masks kept, release 1.2 at every output with the alert off | n/a | 0, 0, 0, 0, 68 nets rerouted, every base layer equal, digests of releases 1.2 and 1.3, proved equal to release 1.2 from reset (11 outputs, 3,432 memory pins) | n/a |
| Drop alert latency, beat 1 to trig_out[7] (cases) | 175 ns | n/a | 89.33 ns at RTL and on the final netlist | 8 alert cases pass on the netlist at 6.4 ns |

Each figure comes from the run of its column, by the check named with the target:

- F: `signoff run signoff/hinnoya.toml --record` and `make own-checks` on the release 1.2 layout (commit 928b0ee),
  2026-12-24 04:28 to 05:21 ([runs/signoff-1.2.rst](runs/signoff-1.2.rst); capture paths, global route and views in
  [capture-mode](runs/capture-mode.rst), [global-route](runs/global-route.rst), [views](runs/views.rst)), repeated by
  the release builds of commits 80edc28, 87fdca2 and e2cbf4a.
- R: `signoff run signoff/hinnoya_drop_alert.toml --record` at commit 2462a69, 2026-12-24 16:15 to 17:33
  ([runs/eco-drop-alert.rst](runs/eco-drop-alert.rst), paths in [runs/signoff-1.3.rst](runs/signoff-1.3.rst)), and
  the own checks of the release build of commit 87fdca2 ([runs/release-1.3.1.rst](runs/release-1.3.1.rst)).
- G: `signoff run signoff/hinnoya_156.toml --record` on the release layout (commit dcdd79f, layout inputs of
  e2cbf4a), 2026-12-24 22:56 to 00:17 (SIGNOFF PASS, 30 checks), `make grade-ir-maps`, `budgets` and
  `own-checks-grade` ([runs/grade-156.rst](runs/grade-156.rst)).

Power and IR take each bench run's steady window ([runs/power-windows.rst](runs/power-windows.rst)) and are
estimates on the SRAMs' typical Liberty. Equivalence, crossings, gate simulation, routing, antennas, the power grid
and the directed cases passed in F, R and G.

## Open

Nothing stands in [signoff/pending](signoff/pending) for either product. The weaknesses below stay listed, and
[doc/integration.rst, Known weaknesses](doc/integration.rst#known-weaknesses) gives each in full.

- 137 MHz (R): the alert's two spare flops are on no scan chain (914 of 299,432 faults lost, `make scan-coverage` at commit bd11575), and a register lies 210.6 um from a complete spare group ([runs/scan-revision.rst](runs/scan-revision.rst)).
- 137 MHz (F, R): the violation latency of 175 ns rests on the bench's 154 ns at the pins ([doc/design_review.rst](doc/design_review.rst#drop-alert-and-metal-revision-review)).
- 137 MHz (F): the frozen design's global route ends with 15 gcell edges over capacity ([runs/global-route.rst](runs/global-route.rst)).
- 137 MHz (F, R): the mutants check counts five survivors and judges no mutant of the alert's logic ([runs/cases.rst](runs/cases.rst)).
- 137 MHz (F, R): power and IR rest on the SRAMs' typical Liberty, so they are estimates ([runs/ir-maps.rst](runs/ir-maps.rst)).
- 137 MHz (R): the alert-off proof is at the RTL from reset with scan_en at 0 ([runs/alert-off-proof.rst](runs/alert-off-proof.rst)).
- 137 MHz (R): the write and saturation cases leave some CTRL writes and counters untried ([runs/drop-alert-cases.rst](runs/drop-alert-cases.rst)).
- Grade (G): the skew over every sink is 0.580 ns against 0.6 ns ([runs/grade-156.rst](runs/grade-156.rst)).
- Grade (G): the netlist runs at 6.4 ns carry no cell or wire delays ([runs/grade-156.rst](runs/grade-156.rst)).
- Grade (G): the queue-full race case needs up to 400 rounds (commit 0323cf0), and the write case runs in a derived bench (commit 5150627) ([runs/grade-156.rst](runs/grade-156.rst)).
- Grade (G): power and IR are estimates, and the mutants check counts five survivors ([runs/grade-156.rst](runs/grade-156.rst)).
- Derivative: the global route of the layout of commit 206bdff has 12 gcell edges over capacity at the jitter channel's east mouth (15 after repair) ([runs/log2k.rst](runs/log2k.rst)).
- Derivative: its whole sign-off ran once, before the multicycle's new form and the run table's row; no release run ([runs/log2k.rst](runs/log2k.rst)).

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator and the IHP
SG13G2 kit in `$PDK_ROOT`. [tools/README.rst](tools/README.rst) gives the synthesis, layout, simulation and equivalence
tools with their versions and the step that each one runs. The test command, which `.ci/run` calls, is `make -k ci`.
`make signoff` rebuilds the 137 MHz chip, its revision and the grade from a clean checkout to GDS and views, then runs
the whole sign-off of the three configurations and the own checks of each; `make log2k` does the same for the
derivative. What they run, and the other make targets, are in [doc/integration.rst, Make targets](doc/integration.rst#make-targets).
