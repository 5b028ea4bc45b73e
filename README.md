# Hinnoya-RTA

Hinnoya-RTA is a standalone task-timing trace analyzer chip for an eight-core engine-control
microcontroller. It receives the controller's 64-bit task-switch messages on a forwarded 100 MHz trace
port, puts the events of all eight cores back into timestamp order, tracks activation, start, resume and
execution times of 256 tasks, keeps response-time and start-jitter histograms of 64 monitored tasks,
checks per-task bounds, logs violations and pulses eight trigger pins. A serial register ring configures
it, and a March C- self-test reaches all 14 SRAM macros. The chip is one flat level in IHP SG13G2 with its
own ring of 81 pads, and its core clock runs at 137 MHz.

![Routed chip, Metal3 and Metal4](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the behaviour at the pins and registers is
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst) and the ordering model's results in
[doc/model.rst](doc/model.rst).

## Status

The design is **not signed off**. The routed, filled chip with its seal ring passed 28 of the
sign-off command's 29 checks in its second whole run, in all three modes (func, scan, mbist) at the
slow, typical and fast corners; DRC fails on one recommended rule at the bond pads. The design is one
flat level, so its timing is flat timing.

Closed: timing in every mode and corner with extracted parasitics and 5% OCV, clock insertion and skew,
hold-buffer area, IR drop, LVS, routing, antennas, the power grid, equivalence and RTL-to-netlist
comparison, crossings, gate simulation of every bench run, coverage, mutants, throughput and the
virus-over-workload power comparison.

Open (each stands in [signoff/pending](signoff/pending)):

- DRC: 943 markers of the kit's recommended 7 um pad exit metal (Pad.fR), because the bond pads are
  added to the GDS as flat shapes; they are to be placed in the database instead.
- The reset check (`make xprop-reset`): scan_out[0] stays unknown after reset in functional mode,
  because scan chain 0 ends on a head window register that has no reset.
- Four behaviours that no run at the pins can raise: the queue-full race that the ordering model
  found, a macro fault for MBIST, the FIFO-lost counter and a parity error. The models and a faulty
  copy of the kit's SRAM model outside the repository cover the first two.
- The IR activity is taken from the whole virus run, not from its peak window (see below).
- Four mutants survive that no test at the pins reaches: an MBIST settle count one cycle shorter (the
  test length is not specified), a fail compare stuck at 0 (needs a faulty macro), and two pulse
  registers without reset that reload on the first clock of a reset.

RTL freeze is declared at commit d3f21e2. Later RTL changes need a reason from a report, a review or a
failing test. At freeze the routed layout holds 0.786 mm2 of standard cells and 1.083 mm2 of macros,
which at 53% utilization give the 1,905.12 um square core of the first floorplan and a 2,645.12 um die
(derived in the specification, section Floorplan).

## Targets and results

Figures come from the second whole sign-off run (runs/signoff-second.rst) and from `make own-checks`,
both on the layout built from commit 47b5389; the bench figures also from commit b9c099f.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at 1.08 V 125 C | 137 MHz, 0.22 ns uncertainty | +0.399 ns worst slack (func, mbist) | sign-off slack |
| Hold, fast and slow corners | 50 ps uncertainty | +0.139 ns worst slack (fast); scan +0.367 ns at slow | sign-off slack |
| Trace, ring and trigger port budgets | 4.5/1.0, 16/2 and 20, 6.5 ns into 10 pF | met in every mode | sign-off slack, sdc |
| Scan shift at 25 MHz, four chains | balanced within one flop | 4 x 1,636 flops, shift passes | sign-off slack, `make scan-shift` |
| Clock insertion from the clk pad | 3.5 ns | 2.78 ns (3.37 ns at the falling-edge trig_clk divider) | `make clock-report` |
| Clock skew | 0.6 ns | 0.437 ns | `make clock-report` |
| Utilization, core less the reserved corner | 53% | 52.8% (51.5% over the whole core) | sign-off placement, specification |
| Static IR drop at virus power | 1.6% (2% at 1.25 times) | 0.489% (5.9 mV) | sign-off ir |
| Hold buffers | under 10% of cell area | 2.42% | `make hold-buffers` |
| Virus power over sustained workload | larger | 92.4 mW against 81.2 mW (drain), 78.4 mW (peak) | `make power-compare` |
| Merge throughput | 2.01 cycles per event | 2.00 | bench, +test=workload |
| Events dropped at the port's peak | 0 | 0 | bench, +test=workload |
| Merge output to trigger pin | 10 core cycles | 154 ns from beat 1 at the pins, within the specification's 175 ns | bench, +test=trigger_latency |
| Cells | about 32,000 | 33,441 after synthesis (31,191 logic cells), head window of three | sign-off size |
| Coverage | 90% lines and branches | 97.6% lines, 97.2% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |
| DRC and LVS | clean | LVS clean; DRC 943 markers of Pad.fR | sign-off drc, lvs |
| North-east 300 um keep-out, pin sides, macro orientation, layers | as specified | pass | `make check` |

The sign-off command's own clock_skew_ns figure reads 0.95 ns under its own definition, which this
project did not break down; its clocks check passed. The IR drop of the sustained workload, from
`signoff run signoff/hinnoya.toml -D workload=test=workload --only power,ir` on the same layout, is
0.494% (5.9 mV). Sign-off's power and IR take each run whole, and over whole runs the workload averages
62.2 mW against the virus's 61.4 mW, because both runs spend time on configuration and drains; only the
matched windows of `make power-compare` show the virus above the workload, so this stays open. The IR
maps of both runs are the per-segment voltage and current tables that the ir check writes
(`ir/VDD.voltage.csv`, `ir/VSS.voltage.csv` in its output folder).

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with the step that each one runs.

The test command, which `.ci/run` calls, is

    make ci

It runs the bench through the sign-off command (lock, design, bench, coverage, mutants), the flow through
placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout and the
floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth floorplan scan pdn place cts route eco` | the flow stage by stage, each from its predecessor's database |
| `make gds` | cells, memories and pads merged, fill and seal ring |
| `make views` | the hand-off abstract LEF and slow and fast timing views in build/flow/views (not yet checked against the layout); the final netlist, SPEF, SDC and GDS are in build/flow/final |
| `make own-checks` | clock insertion and skew, hold-buffer area, scan shift, outputs after reset, virus against workload power |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the own checks |
| `make model` | the two Murphi models of the ordering (outside CI) |

Open items stand in [signoff/pending](signoff/pending), and [runs/](runs/) keeps the run table and a
record of each run that decided something.
