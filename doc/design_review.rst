Hinnoya-RTA design review
=========================

The plan was reviewed against the requirements before any design work, from
three sides: ordinary traffic through the whole design, limits, errors and
mode changes, and the area, pin, timing, clock and power budgets. Each finding
was shown with a concrete failing case, checked against the plan and the kit,
and fixed in the specification. A second review of the revised plan worked
five more cases through the ordering rule, the tracker, the resets and the
register block.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 1
     - Core B holds only 90, core A's head is 100 and the other cores are
       empty at 1,000. B@90 is popped, and the minimum over the non-empty
       cores, registered in that pop cycle, still leaves B out. A@100
       retires and B's next event at 95 leaves late. The first event written
       into an empty queue meets the same race.
     - serious
     - E is compared with the last_seen of all eight cores, which needs no
       empty flags. last_seen is written at acceptance and only moves
       forward.
     - make model (both models), +test=ordering (a lagging core drains its
       last event, then bursts into its empty queue)
   * - 2
     - After reset every last_seen is 0 while the port is at 0x9000_0000. 0
       reads as newer than 0x9000_0100, so core 0's event retires at once and
       core 1's event at 0x9000_0080 leaves late. A core silent for 2^31
       ticks flips the same way.
     - serious
     - A seen bit per core, cleared by every core reset. An unseen core, or
       one more than 2^30 ticks behind newest, counts as older than every
       head. newest loads from the first message.
     - make model (message level, wrapping timestamps), +test=ordering in
       both halves of the range and across the wrap
   * - 3
     - ring_in_frame stays high across a packet of at least 56 bits, and a
       link reset after 16 cycles of frame fires at bit 16 of every packet.
     - serious
     - The frame is high for exactly one 68-bit packet, and the link reset
       needs 128 cycles.
     - +test=resets with a link reset in mid-packet, the ring traffic of
       every run
   * - 4
     - A histogram word is read for an increment and written three cycles
       later. A ring clear in the free cycle between is overwritten by the
       increment of the old value, a result that no serial order gives. The
       tracker tables have the same window.
     - serious
     - Table accesses travel through the pipeline as pseudo-events with the
       same bypass and take effect in slot order.
     - make model (cycle level), +test=ring_tables
   * - 5
     - The event FIFO is empty with both pointers at 13. A soft core reset
       sets the read pointer to 0, and the reader delivers 13 consumed
       messages again. A trace reset does the mirror image.
     - serious
     - A reset of either side clears both pointers, the writer is released
       after the reader, and trace_rx takes no beat until both are out of
       reset.
     - +test=resets, +test=reset_min swept across both crossings
   * - 6
     - Gate-level simulation starts the SRAMs at all ones. Task 7's
       activation time reads 0xFFFF_FFFF and its first response time is
       wrong. After MBIST every bound reads 0 and every finish is a
       violation.
     - serious
     - The clear engine zeroes the tracker, histogram and log after every
       core reset. Bounds and the monitor table are cleared by rst_n and
       after MBIST. A zero bound is not checked.
     - Every bench run on the netlists from all ones and random starts at
       sign-off, +test=mbist followed by traffic
   * - 7
     - The shared MBIST address counts to 255. In the 64x64 macro address 64
       reaches word 0 again, reads the 1 written at address 0 and fails a
       good macro.
     - serious
     - The 64x64's BIST requests and comparator are gated by address bits
       7:6 being zero.
     - +test=mbist on the RTL, and on the final netlist at sign-off,
       make mbist-netlist
   * - 8
     - The 600 um queue band holds a 596.48 um macro with 1.76 um to spare on
       a side, the table band needs 824 um against 790, and with only halos
       between the stacks no row carries north-south wiring and the clock
       root has no site.
     - serious
     - Band edges derived from the LEF widths and halos, with a 70 um
       channel of rows between the stacks for the clock trunk and
       north-south wiring.
     - Trial placement and global route with the congestion map, floorplan
       check in CI
   * - 9
     - The workload's drain retires 68.5 M events/s against the virus's
       50 M/s at the port peak, at about 264 pJ per event in the tracker and
       queue SRAMs, so the workload draws more. An enabled SRAM without
       access draws nothing.
     - serious
     - The virus also drains filled queues at the full merge rate with the
       port at its peak, monitors and bounds every task and accesses every
       macro. Powers are compared over windows of the same kind.
     - +test=virus and +test=workload, power comparison and IR
       maps of both on the final netlist
   * - 10
     - The timer launches trig_out at every clk edge, so a launch at 0 meets
       the trig_clk edge at 3.65 ns against a 6.5 ns output delay, failing
       by 3.07 ns.
     - minor
     - A multicycle of 2 for setup and 1 for hold from the trig_out
       registers, with its reason, and an RTL assertion that they load only
       in the update cycle.
     - Timing in func mode, the assertion in every bench run,
       +test=trigger_latency
   * - 11
     - 19 north pads take 1,520 um of the 2,000 um row and reach into the
       quarter kept for filler.
     - minor
     - The north IOVDD and IOVSS pair moves to the south edge, giving 17 pads
       on the north and 20 on the south.
     - Floorplan check in CI (pin sides and the north-east quarter)
   * - 12
     - reg_block reads a trace_clk counter as it changes from 0x00FF to
       0x0100 and can return 0x01FF.
     - minor
     - Every counter lives in the clk domain, and trace errors travel in the
       message stream.
     - Clock-domain crossing check at sign-off, +test=errors
   * - 13
     - Two 32-bit bounds, two 5-bit shifts and a 3-bit pin take 77 bits of a
       64-bit word.
     - minor
     - Bounds are 24 bits.
     - +test=virus and +test=ring_tables
   * - 14
     - Sign-off counts the whole core, (1.083 + 0.78) / 1.9^2 = 51.6%, where
       the plan's definition gives 53%.
     - minor
     - The plan's definition stands because the reserved corner cannot be
       used, and the project's script reports both.
     - Floorplan check in CI
   * - 15
     - An estimate from the south pad to the farthest SRAM gives 3.2 to
       3.4 ns of insertion against 3.5 ns.
     - risk
     - A placed trunk up the vertical channel, measured at the first clock
       tree.
     - Own insertion and skew check on the trial clock tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 16
     - Core B's window is empty. B sends 90 and then 120, both are accepted
       and last_seen[B] is 120 while 90 is still on its way through the
       queue. A's head at 100 passes the minimum rule and retires, and B@90
       leaves late.
     - serious
     - A core with an empty window and hidden events is blocked, checked in
       both the select and the pop cycle. A blocked core stops every release,
       the holdoff included.
     - make model (cycle level), +test=ordering with bursts into empty
       queues
   * - 17
     - Task 5 is activated at 100 and again at 150 before it finishes. The
       second activation overwrites the first, the finish at 180 gives a
       response of 30 instead of 80, and the second instance is lost.
     - serious
     - One pending activation is kept (pend_valid, pend_off) and becomes the
       current instance at the finish. A third open activation is counted in
       ACT_OVERRUNS.
     - The reference model in every run, a second activation before the
       finish in +test=errors
   * - 18
     - After a core reset a task that was running sends its finish first.
       The entry holds no activation, and the finish computes a response from
       an activation time of 0 and logs a violation.
     - serious
     - Each entry has act_valid and start_valid. A start or finish without a
       valid activation is a sequence error and gives no result, and the
       clear engine clears the flags.
     - +test=resets with traffic in mid-instance
   * - 19
     - The port goes quiet after a burst. The last event of each core waits
       for a newer message that never comes and is held for ever. After a
       pause of more than 2^31 ticks the stored last_seen and newest compare
       the wrong way round.
     - serious
     - The quiet flush releases every visible head after QUIET_LIMIT cycles
       without a message and, once the queues are empty, clears the seen
       bits, newest_valid and last_retired_valid.
     - make model (message level, no deadlock with the port quiet),
       +test=quiet
   * - 20
     - A ring write to TABLE_CMD while the core is in reset waits for a
       merge slot that never comes, and a table write during the clear is
       zeroed after it was reported done. MBIST holds the core in reset, so
       results kept in the core part would be lost before they are read.
     - serious
     - The core part refuses every access during a core reset, the clear
       and MBIST, and the configuration part is always served. MBIST_STATUS
       sits in the configuration part and holds its value until the next
       start or rst_n.
     - +test=mbist, +test=resets (refused reads and writes)

Found while writing the specification
-------------------------------------

The faults below were found while the plan was written up as the
specification and by its model checking. Their fixes are in it and have not
been reviewed separately.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 21
     - The histogram read was sampled at edge 5 and the write at edge 9, both
       odd. The event two slots later reads at edge 9 while the first event
       writes, on a single-port macro.
     - serious
     - DOUT is captured at edge 6, the incremented word registered at 7 and
       the write sampled at 8, the tracker's schedule.
     - make model (cycle level), +test=virus with finishes in consecutive
       slots
   * - 22
     - A pop deferred by one cycle would let an event enter the pipeline on
       an odd edge, where its tracker read meets the previous event's write.
     - serious
     - The merge runs in fixed two-cycle slots from reset and loads its
       output only at the end of a slot.
     - make model (cycle level)
   * - 23
     - A packet for node 2 is damaged between the host and node 1. Node 1
       recomputes the CRC over the damaged bits, so node 2 sees a good CRC
       and writes the damaged data.
     - serious
     - Every node sends the CRC of its outgoing bits XORed with the
       difference between the received CRC and the CRC of the received bits.
     - +test=errors with a bad CRC on a forwarded packet
   * - 24
     - With merge_enable at 0 the port moves newest more than 2^31 ticks
       past a held event, which then reads as newer than newest and is
       passed by neither the minimum rule nor the holdoff.
     - minor
     - No change. The event leaves at the quiet flush, and the specification
       states the limit.
     - Not covered
   * - 25
     - Core 0 sends events at 0 and 0, core 1 at 1. Core 0's second event is
       in the DOUT register when the select picks core 1, it enters the
       window at the next edge, and the pop finds no core blocked and
       retires 1 before 0.
     - serious
     - The blocked check runs in the select cycle as well as the pop cycle.
     - make model (cycle level), +test=ordering with the slot phase swept
       over eight runs of idle cycles
   * - 26
     - A queue holds 255 events and the demux register holds a write for it.
       full is still 0, so a second word for the same core in the next cycle
       is written as a 257th entry over the oldest one. The synchronizer can
       deliver two words 20 ns apart in consecutive core cycles.
     - serious
     - The queue is full at 256 events, or at 255 with a write held in the
       demux register.
     - make model (cycle level), make case-queue-full-race (a synchronizer
       model that resolves a cycle early or late)
   * - 27
     - Core 0 sends a sync at T and falls silent while the others run on.
       After 2^32 ticks its old last_seen looks recent, the minimum rule
       retires an event of core 1, and core 0's next event, one tick behind
       newest and well within the holdoff, arrives late.
     - serious
     - Staleness is sticky. The demux clears seen[c] while core c is stale,
       so the core stays unseen until its next message.
     - make model (message level), +test=ordering with a core silent across
       a wrap
   * - 28
     - No event retires for 2^31 ticks while syncs still arrive. The next
       event compares as older than last_retired and is late, and since a late
       event does not move last_retired, every later one is late too.
     - minor
     - last_retired_valid is cleared when last_retired falls more than 2^30
       ticks behind newest.
     - make model (message level), +test=ordering

Clock gating review
-------------------

The clock gating of release 1.1 (Clocks, section Clock gating, and Power grid,
section Power on the sustained workload) was reviewed by a reviewer who saw
only the requirements and those sections. The findings stand as follows, with
the figures of the gated layouts (runs/clock-gating-layout.rst and
runs/signoff-gated.rst). Release 1.1 left findings 4, 7, 11, 12, 13 and 15
open (runs/signoff-1.1.rst), and release 1.2 closes them as the rows say.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A gate of 64 registers leads them by 0.75 ns at the slow corner. Counted
       as a sink, it breaks the 0.6 ns skew limit; counted apart, the
       register that launches its enable may arrive 0.6 ns after the gated
       ones, which leaves 5.01 ns for the enable instead of 5.6 ns.
     - serious
     - fixed: each gate is copied in the layout so that a copy drives at
       most 4 registers within 40 um directly, and the tree counts the time
       behind each gate, so a copy leads its registers by 0.16 to 0.30 ns.
       The spread over every sink is 0.535 ns in func and mbist and 0.568 ns
       in scan, where buffers at the test clock muxes' scan inputs bring the
       trace_clk and ring_clk registers in line. The enable's lead is timed
       by sign-off's gating checks
     - make clock-report, which counts the gate clock pins as sinks;
       sign-off's gating checks
   * - 2
     - Hold at a gate does not gain the lead when the launching register is
       early within the skew limit (0.2 ns lost for an 8-register gate).
     - medium
     - fixed: the gates no longer lead their launching registers, and hold
       at each gate is timed with propagated clocks
     - sign-off's hold and gating checks in every mode and corner
   * - 3
     - The derate term of 0.2 ns is not derived (0.31 ns on 6.2 ns of clock
       path).
     - minor
     - fixed: the hand budget is gone. Sign-off applies the 5% derates to
       the real clock paths of each gate
     - sign-off's slack check
   * - 4
     - No mode times the scan capture cycle (scan_en low in test mode), in
       which each gate follows its functional enable.
     - medium
     - fixed: the capture mode (test_mode 1, scan_en 0, clk at 40 ns through
       the test clock muxes) times the capture cycle with no exception, in the
       flow from the clock tree on and in sign-off at every corner. No capture
       path failed hold on the release 1.1 layout. The spread layout of
       release 1.2 broke scan_en's tree and a lockup latch's clock, and both
       were fixed in the flow (runs/capture-mode.rst)
     - sign-off's timing in capture (runs/signoff-1.2.rst); make
       capture-paths, which also times scan_en with the tester's strobes
   * - 5
     - The savings column sums to 24.05 mW, and the savings are applied to a
       different layout than the target.
     - medium
     - fixed: the power is measured by sign-off on the release layout, by
       group, before and after
     - runs/signoff-gated.rst
   * - 6
     - An idle register is priced at 5.9 uW, above the 4.9 uW average of all
       registers, so the lower saving is nearer 16.5 mW.
     - medium
     - fixed: superseded by the measured figures
     - runs/signoff-gated.rst
   * - 7
     - Utilization falls to about 51.5% against the 53% target on the locked
       core.
     - medium
     - fixed: reported with and without the spare groups. The placed layout
       of release 1.2 gives 52.3% of the core less the reserved corner with
       them and 51.9% without, within 2 points of the 53% from which the core
       was sized
     - make check; runs/signoff-1.2.rst
   * - 8
     - The area reason for leaving busy groups ungated does not hold.
     - medium
     - fixed: the reason is the load and the setup of the merge loop and
       the tracker paths
     - Clock gating, free-running registers
   * - 9
     - No run shows that rarely loaded groups (counters at saturation, table
       registers) load exactly as before.
     - medium
     - fixed: directed cases at the pins
     - make case-counter-saturation, case-register-loads and
       case-table-rdata; equivalence with release 1.0's RTL with gates as
       enables
   * - 10
     - No data check sees A_REN and A_WEN held low while A_MEN is low.
     - minor
     - fixed: a monitor on every macro through the workload and virus runs
     - make case-memory-enables
   * - 11
     - BUSY_CYCLES (100%), MSG_COUNT and RETIRED (36.5%) are gated against the
       plan's own rule.
     - minor
     - fixed: the rule names the event counters as its exception, and the
       reason and cost are stated. Their loads follow the traffic and their
       enables lie away from the merge loop and the tracker paths. On the
       workload BUSY_CYCLES saves nothing and its 15 copies draw about
       0.04 mW, while MSG_COUNT and RETIRED save 0.24 mW less about 0.06 mW
       for their 24 copies
     - Clock gating, first paragraph, and Clock gating, Event counters
   * - 12
     - Enables read one cycle apart share a name (tbl_rdata and table_rdata_q).
     - minor
     - fixed: the unit's enable is named answer (answer_bounds || answer_log
       in trigger_unit) and reg_block's is table_read_done or
       table_rdata_clear, and the text gives the cycle between them
     - Clock gating, the gating table and the paragraph on the two table
       read enables
   * - 13
     - Per-core loads of 4.8% do not match 36.5% over eight cores.
     - minor
     - fixed: the table gives the mean over the eight cores, 36.5 / 8 = 4.6%
       for last_seen and 9.1% for a queue's count. The 4.8% was core 0 alone,
       which took 381 of the 2,896 messages in make gate-activity (seed 1).
       The savings move by less than their rounding
     - Clock gating, the gating table and the paragraph on the per-core
       loads
   * - 14
     - The SRAM power estimates disagree with the breakdown (28 against
       24.7 mW for the virus).
     - minor
     - fixed: superseded by the measured figures
     - runs/signoff-gated.rst
   * - 15
     - The FIFO-word gates flush on trace_clk, not clk, and the reset terms
       and the reset held during MBIST are not listed.
     - minor
     - fixed: the FIFO-word gate latches are flushed by the first low phase
       of trace_clk, and the other 163 by that of clk. A table lists the
       reset term of every gate (60 on core_rst_n, 66 on cfg_rst_n, 45
       without), and the text states that the core reset held through MBIST
       keeps the 60 open and mbist_running opens the 64 monitor-slot gates
     - Clock gating, the table of reset terms and the paragraphs after it,
       and Resets, Minimum lengths

Spare cells and capture review
------------------------------

The capture mode (Modes, the capture row and its paragraph) and the new
section Spare cells under Floorplan were reviewed. The reviewer saw only the
requirements, these two sections and the capture constraints.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - scan_en is held constant in every mode, so no mode times its tree to
       the scan selects and the clock gates' test enables, which must settle
       between the last shift and the capture edge.
     - serious
     - fixed: every sign-off mode still holds scan_en, and
       make capture-paths times the tree in the capture mode with scan_en
       free and the tester's strobes (2 to 16 ns after clk), and fails on a
       miss
     - make capture-paths
   * - 2
     - No skew bound ties the trace_clk, ring_clk and clk trees together in
       capture, where all three come from clk. With 5% OCV, 3.5 ns of
       insertion alone costs about 0.35 ns of hold on every former crossing.
     - serious
     - fixed: the buffers that the clock tree and the ECO stage place at the
       test clock muxes' scan inputs bring the trace_clk and ring_clk
       subtrees in line with clk, and the former crossings keep their hold
       check in capture with no exception
     - make clock-report (skew over every sink in capture);
       make capture-paths (worst hold of each kind of path); sign-off's
       timing in capture
   * - 3
     - The capture constraints source the common file, so a crossing
       exception or a functional clock name in it would drop capture hold
       checks or match nothing.
     - medium
     - none needed: the common constraints hold only the uncertainty,
       derates, drivers and loads, and name no clock. Modes now says so
     - sign-off's timing in capture; Modes
   * - 4
     - The capture constraints set no clock uncertainty, and the limits may
       have no clock entry for clk at 40 ns and trig_clk at 80 ns in
       capture.
     - medium
     - none needed: the common constraints set the uncertainty for all
       clocks in every mode, and the locked limits give capture clk 40 ns
       and trig_clk 80 ns. Modes now states the figures
     - sign-off's timing in capture
   * - 5
     - The trace inputs have a minimum input delay of 2.0 ns in capture
       against the trace port's 1.0 ns, and the tester strobes are given no
       figure.
     - medium
     - none needed in the constraints: the tester's strobes are the locked
       limits' for scan and capture, and the trace port's 1 ns is a
       functional budget. Modes now states the strobes once
     - sign-off's timing in capture; Modes
   * - 6
     - Nothing says what the macros and MBIST do in test mode, so the macro
       paths in capture and the handling of an unread macro output cannot be
       verified.
     - medium
     - fixed: the macros run as in func and MBIST is idle, because its start
       is reached only over the ring. Macro inputs and outputs are timed in
       capture, and the pattern generator masks a macro's outputs unless the
       macro was written during the same load
     - sign-off's timing in capture; make capture-paths
   * - 7
     - trig_clk rises at the 2nd edge of clk, which a divider on the rising
       edge cannot give, and neither the divider's edge nor its scan status
       is stated.
     - medium
     - none needed in the constraints: the RTL's divider is a register on
       the falling edge of clk, so the edges are 2, 4 and 6 in every mode,
       and it is on a scan chain. Modes now says so
     - sign-off's timing in every mode; Modes
   * - 8
     - A metal-only change has no stated route to sign-off, and dont-touch on
       the spares would forbid the change from using them.
     - serious
     - fixed in the plan: the procedure is stated, with the RTL change
       synthesized only for equivalence, an ECO script on the taped-out
       database that lifts dont-touch on the spares it uses, an incremental
       route, a metal refill and sign-off in all four modes with the frozen
       base layers. No step may add, move or resize a cell. The procedure has
       not been exercised on a trial change
     - open
   * - 9
     - The XOR lists only some of the base layers, and a refill would change
       the Activ and GatPoly fill.
     - medium
     - fixed: the base is every layer and datatype except Metal1 to Metal5,
       TopMetal1, TopMetal2, their vias and their fill. An empty XOR of them
       against the taped-out GDS shows it unchanged, and the Activ and
       GatPoly fill is kept from the taped-out GDS
     - sign-off's frozen check with the taped-out layout as start; Spare
       cells
   * - 10
     - The tied spare flops may show as unclocked registers, and nothing says
       how equivalence, the structure check and the hand-off netlist treat
       the spares.
     - medium
     - fixed: clock, data and reset of the flop are tied low, so the timer
       sees no clock at it. Equivalence leaves the spares out because they
       drive nothing, and the final and hand-off netlists hold them
     - sign-off's constrained, rtl and lvs checks on the release 1.2 layout
       (runs/signoff-1.2.rst)
   * - 11
     - The reason for keeping the spare flop out of scan does not hold, and
       the coverage that a used spare loses is not stated.
     - medium
     - accepted and stated: the flop stays a plain sg13g2_dfrbp_1 off the
       chains. A used spare is observed only through its neighbours and
       masked by the scan patterns, and a change that uses one records the
       loss
     - Spare cells, the paragraph on the spare flop
   * - 12
     - No group holds an antenna diode, and a metal-only change cannot add
       one to a long new route to a spare flop's D pin.
     - medium
     - fixed: each group holds one sg13g2_antennanp with its pin open in the
       lower row, 15 cells a group
     - make spares
   * - 13
     - A full clock leaf of 8 sinks cannot take a used spare flop, and no
       clock buffer can be added.
     - medium
     - fixed: a used spare flop is clocked from a clock gate copy (at most 4
       registers), from a leaf within reach that has fewer than 8 sinks, or
       through the group's buf_2 from such a leaf, and the skew is measured
       again over every sink
     - make clock-report
   * - 14
     - 161.5 um2 is the cell area of a group, not its 174.2 um2 footprint,
       and 99 footprints take 2.12% of the logic against the 2% bound.
     - minor
     - fixed: the plan gives cell area and footprint of one group and of
       all, and the bound applies to the cell area. With the diode of
       finding 12 the cell area of 99 groups is 2.03% of the release 1.1
       logic, which is open. Utilization with and without the spares is
       reported for release 1.2
     - make spares on the release 1.2 layout (runs/signoff-1.2.rst)
   * - 15
     - The 150 um rule rests on one measurement, on a layout without groups.
     - minor
     - fixed: make spares checks the bound on the placed layout in CI and on
       the final layout among the project's own checks
     - make spares
   * - 16
     - The spares serve no function in the taped-out design, and no reason is
       given for them.
     - minor
     - fixed: the reason is stated. They make a fix in the metal layers
       possible, which keeps the base masks of a revision
     - Spare cells, first paragraph

Drop alert and metal revision review
------------------------------------

The drop alert and the metal revision of release 1.3 were reviewed in the
interface (Registers, Trigger port with Drop alert), the specification
(Triggers, Drop alert, and Spare cells) and the integration notes (Metal
revision). The reviewer saw only the requirements and these sections.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The violation count (20 ns and 21 core cycles, 173.3 ns) leaves out a
       late crossing cycle and the pad and clock delays, which would take it
       over 175 ns, and the alert is stated against that bound.
     - high
     - documented: the bound is judged by the testbench's measurement at
       the pins (154 ns, with no pad or tree delay), the left-out delays are
       tabled (16.78 ns at most, so at most 170.8 ns), and the stage count is
       called an upper estimate. The alert has its own worst case of
       106.1 ns with those delays. The stage count of a violation itself
       stays above 175 ns with every delay added, so the margin of the
       violation bound rests on the measurement alone
     - bench +test=trigger_latency; make case-drop-alert-latency
   * - 2
     - The unscanned spare flops make the scan flops that capture from them
       unknown, and the loss of coverage is not recorded.
     - high
     - fixed: make scan-capture derives the masked flops from the netlist
       (rdata_q[2] and trigger_request[7]) and masks them on both sides, and
       make scan-coverage counts the stuck-at faults lost (914 of 299,432,
       0.305%, a structural estimate)
     - make scan-capture; make scan-coverage (run record Scan of the
       metal revision)
   * - 3
     - It is not said whether the pin 7 gates join trigger_request[7]
       before or after its scan multiplexer.
     - high
     - documented: both new terms end at the functional D inputs, ahead of
       the scan cells' own multiplexers (Spare cells)
     - make scan-shift on the final netlist
   * - 4
     - The equivalence run of the revision is not defined, and leaving out
       spares that drive nothing must not leave out the used ones.
     - high
     - none needed in the design: sign-off's equiv compares the final
       netlist, used spares included, with the synthesis of the changed RTL,
       and its rtl check with the RTL. Release 1.3.1 adds the proof that
       the patched RTL with the CTRL write of bit 2 tied off equals release
       1.2's RTL from reset at every output, memory pin and clock gate pin;
       without the tie it fails
     - sign-off equiv, rtl, bench, gatesim; make eco-alert-off (run record
       Equivalence with the drop alert held off)
   * - 5
     - The clock domain of drop_alert and trigger_enable is not stated, and
       a ring-clock CTRL would make the request an unsynchronized crossing.
     - medium
     - none needed: CTRL is clocked by clk like the drop pulses and the
       trigger unit; the ring crossing lies in the ring node
     - sign-off crossings
   * - 6
     - A CTRL write that meets a drop in flight has no defined outcome.
     - medium
     - documented: both CTRL bits are sampled at the clk edge that ends the
       drop pulse (interface, Drop alert). Release 1.3.1 adds the case
       that places the write's edge at every clk edge from two before the
       drop pulse to two after it, setting and clearing each bit
     - make case-drop-alert-write at RTL and on the final netlist (run
       record Drop alert cases, Write against a drop)
   * - 7
     - The revision check writes every CTRL bit, and its side effects are
       not stated.
     - medium
     - documented: the check is a read-modify-write, a drop during it
       pulses pin 7 on release 1.3 only with trigger_enable set, and
       software may clear trigger_enable for the check
     - make case-drop-alert-register (the check run as written)
   * - 8
     - The rerouted clock leaves may lose a routing rule, and a new sink
       changes skew.
     - medium
     - none needed: neither leaf carries a non-default rule in the base,
       each goes from 3 to 4 sinks, and skew over every sink is measured
       again
     - make clock-report (0.559 ns against 0.6 ns, insertion 2.480 ns)
   * - 9
     - The new paths and the newly loaded nets have no sign-off timing.
     - medium
     - reported: the whole sign-off run times every mode and corner, and its
       record gives the new paths' slack
     - run record Whole sign-off run of release 1.3
   * - 10
     - Refilling every metal changes every metal and via mask, and the
       reserved corner and seal ring must stay clear.
     - medium
     - accepted: every metal mask is new in a metal revision; the fill
       keeps the reserved corner and the seal ring clear as before, and the
       base layers are compared
     - sign-off frozen; make mask-xor; sign-off drc; make check
   * - 11
     - The group is said to hold 15 cells, and 99 groups of 14 in a run
       record.
     - medium
     - fixed: the 14 cells were the first placement's, before the diode
       joined; every group holds 15
     - make spares
   * - 12
     - The requirements keep the frozen RTL and scripts and bring an RTL
       change as a patch in eco/, with a sign-off configuration of its own.
     - medium
     - fixed in release 1.3.1: rtl/, constraints/ and flow/ are release
       1.2's, and the revision is eco/drop_alert with the RTL change as a
       patch that make applies to a copy, the metal-only script, and its
       own configuration with the same limits, a frozen table and goals of
       no cell added, removed, resized or moved. The masks are release
       1.3's
     - make eco-masks; sign-off frozen and goals of hinnoya_drop_alert
       (run record The drop alert as an ECO)
   * - 13
     - The tests of the change are not listed.
     - medium
     - fixed: the directed cases are listed with what each drives and
       checks
     - make cases (run record Drop alert cases)
   * - 14
     - DROPS saturates while drops go on, so "each event that DROPS
       counts" is ambiguous.
     - low
     - documented: the alert follows every dropped event. Release 1.3.1
       adds the case that drives DROPS and DROPS_CORE3 to 0xFFFF_FFFF and
       drops on
     - make case-drop-alert-saturated at RTL and on the final netlist (run
       record Drop alert cases, Counters at the top)
   * - 15
     - DROPS and VIOLATIONS cannot tell which kind raised a pulse.
     - low
     - documented
     - none needed
   * - 16
     - Pin 7 staying high under constant drops, the errors that raise no
       alert and where a slot's pin is set are not said.
     - low
     - documented in the interface's Drop alert
     - make case-drop-alert-rate (drops in consecutive trig_clk periods)
   * - 17
     - The netlist names of the new registers are not given.
     - low
     - fixed: Spare cells maps each RTL register to its spare cell, net and
       clock leaf
     - make spares (lists every used cell with its nets)
   * - 18
     - Four modes conflict with the three of the requirements.
     - low
     - none needed: the capture mode of release 1.2 times the capture cycle
       of scan test beside func, scan and mbist
     - sign-off timing in capture
   * - 19
     - ID is unchanged, so software must write to tell the revisions apart.
     - low
     - documented: ID stays so that release 1.2 software identifies the
       chip unchanged, and a metal change of it would need tie cells that
       the base does not hold
     - make case-drop-alert-register
   * - 20
     - Files are cited by name and some delays are not quantified.
     - low
     - fixed: records are cited by title and the delays are given
     - none needed

Speed grade review
------------------

The speed grade section of the architecture was reviewed against its budgets
by a reviewer who had the requirements, the plan and the 137 MHz design's
records. The plan first named 160 MHz, and now names 156.25 MHz. The
covering runs are on the grade's final layout of commit dcdd79f (record
*Speed grade 156.25 MHz*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Clocking the trig_clk divider from the trig_out registers' branch puts
       it 0.75 to 0.87 ns after them, since the clk pad delays its fall by
       0.93 to 1.03 ns, and skew over every sink reaches 1.1 to 1.25 ns.
     - serious
     - the 137 MHz arrangement stays: the divider on its own leaf, moved up
       its branch for the pad's fall, and the trig_out registers beside
       their pads. The divider arrives at 2.3 ns with the rising-edge sinks
       (1.959 to 2.539 ns), and skew over every sink of clk is 0.580 ns
     - make clock-report (every mode, both corners); trig_out slack in
       sign-off
   * - 2
     - scan_out outside scan, bounded by one period, is the worst functional
       output and fails at 160 MHz.
     - serious
     - the chains keep the 137 MHz stitch order. scan_out meets its 6.4 ns
       bound with +0.273 ns (scan_out[1], from merge.quiet_count[22] through
       one buffer and the 16 mA pad into 10 pF), so neither a new chain end
       nor a hold by scan_en was needed
     - sign-off slack of scan_out in func and mbist; make budgets
   * - 3
     - The SRAM read keeps about 0.1 ns at 160 MHz, and the memory pins are
       already the earliest sinks of a tree near its skew limit.
     - serious
     - the grade runs at 6.4 ns. Each memory's A_CLK is made to lead its
       A_DOUT registers: the clock tree stage moves a trailing macro's own
       leaf onto a net up the branch of one of its registers. The least
       lead is +0.045 ns (histogram response) and the worst read +0.232 ns
       (queue 0); neither fallback was needed
     - sign-off setup of every A_DOUT register at the slow corner; make
       clock-report (memory table); make budgets
   * - 4
     - In self-test the macro launches A_DOUT from A_BIST_CLK while Liberty
       times the read from A_CLK, so a late A_BIST_CLK fails a read that
       the mbist mode passes.
     - risk
     - both pins take one leaf net. The tree builder had split them on some
       layouts, and the clock tree stage now joins them. The difference is
       0.000 ns on every macro at both corners, and the clock report fails
       above 20 ps (seen on a layout with one A_BIST_CLK behind a buffer)
     - make clock-report; make grade-mbist-netlist (March C- at 6.4 ns on
       the final netlist, with delays left out); sign-off fault
       bist_clock_buffered
   * - 5
     - The function of release 1.3 has its worst paths in the register read,
       about -0.19 ns at 6.4 ns, and the plan named none of them.
     - minor
     - full synthesis takes out the spare detour of the metal revision. The
       register read reads -0.205 ns on the placement estimate and +0.473 ns
       routed, so no pipeline stage was added and the grade has no RTL
       change of its own
     - sign-off setup in func at the slow corner; make budgets

Derivative review
-----------------

The derivative's section of the architecture was reviewed in one round by a
reviewer who had the requirements, the plan and the kit's memory datasheets,
LEF and Liberty. The log's slot timing, ring reads and writes, the wrap and
the clear held, as did the recomputed budgets. The two findings below were
fixed in the plan. The RTL runs are on the derivative's RTL patch of commit
7006920 (records Derivative RTL and Derivative log cases).

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In the log's MBIST pass the bus runs addresses 0 to 2,047, and the
       twelve 256-word macros decode bits 7:0 without a gate. In element
       up(r0,w1) address 256 reads word 0, which address 0 has just set to
       1, and 13 good macros fail. The 64x64's gate on bits 7:6 also passes
       at 256. A full-rate pass would give the log r0 and w1 one edge apart
       against its 9.05 ns read.
     - serious
     - two passes: the 13 macros over 256 addresses at one request per
       edge with the log's BIST enable low, then the log alone over 2,048
       addresses at one request every second edge with the others' enable
       low. Each macro's request and comparator are gated by the address
       bits above its own (10:8, and 10:6 for the 64x64) and by its own
       BIST enable. The first RTL patch lacked the enable gate, and in each
       pass requests reached the macros whose A_BIST_EN was low (commit
       7006920 added it).
     - ``make log2k-case-mbist`` (fault-free, MBIST_STATUS 0x2, no log
       access on consecutive edges through both passes),
       ``make log2k-case-mbist-cell`` (bit 41 of log word 1337 stuck gives
       0x1000_0006, the log's bit alone), ``make log2k-case-mbist-tracker``
       and ``make log2k-case-mbist-fault``, with the planted faults
       log2k_log_pass_every_edge, log2k_log_pass_256_words and
       log2k_log_bist_alias (``make log2k-faults``). On the final netlist
       ``make log2k-mbist-netlist``, run in runs/log2k.rst.
   * - 2
     - With a 2,832 um die the pad row is 2,192 um, and 17 north pads in
       equal slots of 128.9 um put pads 15 to 17 at core x 1,819 to 2,077,
       in front of the reserved corner at 1,792 to 2,092. Their nets cross
       up to 300 um where no Metal1 to Metal5 shape may stand, and those
       trace bits land about 2.0 mm from the capture bank.
     - medium
     - the north edge keeps its 17 pads in equal slots of its west three
       quarters and filler in the east quarter (pad_row_share(north) 0.75 in
       the derivative's settings). Only the west, south and east edges
       spread over the longer rows.
     - ``make log2k-floorplan-check`` on the derivative's placement, in CI
       through ``make log2k-test``. With the planted settings
       derivative/log2k/tests/faults/north_pads_spread.tcl it failed on
       pads trace_data_27 to 31 in the north edge's east quarter (commit
       5f6b154).

The cases found a false fail on the way. The log's wrapper registered the bus's
check without the log's enable, so the first pass's last check compared its
stale DOUT register in the first cycle of the log's pass. With a log word read
before the start the fault-free case failed on the RTL with MBIST_STATUS
0x1000_0006 (commit ac3743c), and a final netlist built at 05:05 on
2026-12-25 showed the bit unknown. Commit 3bb47d8 registers the check with the
enable. On its RTL ``make log2k-cases`` passes all ten cases, and on the final
netlist of its layout ``make log2k-mbist-netlist`` passes all four self-test
runs (runs/log2k-cases.rst). The planted fault log2k_check_without_enable
guards the change.

The reviewer also noted the points below, which the plan took in.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Note
     - Handling
     - Covered by
   * - The table stack built from the core's south edge ends about 86 um
       below the reserved corner and leaves the tracker about 76 um below
       the middle of the core
     - the log at the bottom of the stack, read by software only, with a
       first channel of 111 um. One table channel then stays between the
       stack's top and the corner, where a 23 um first channel overflowed
       at global route (commit 3d86dc4), and the tracker pair's middle
       stands 67 um below the core's middle.
     - the keep-out in ``make log2k-floorplan-check``, and the global route
       of the derivative's layout, in runs/log2k.rst
   * - The log's input setup is at most 0.97 ns, and its DIN hold at most
       1.21 ns at the slow corner and 0.48 ns at the fast
     - launch registers in the log's channel, as for the 256x64
     - sign-off setup and hold in every mode at both corners, in
       runs/log2k.rst. No figure yet.
   * - The log read is about -2.7 ns in one cycle, and about +3 ns of hold
       at the fast corner with the multicycle
     - a multicycle of 2 (hold 1) from clk through the log's A_DOUT to its
       rdata registers in func and mbist only, under log_read_multicycle,
       with the assertions access_spacing and dout_capture
     - on the synthesized netlist +4.58 ns with the multicycle and -2.72 ns
       without, hold +8.60 ns (slow corner, ideal clocks, record
       Derivative RTL). The three planted faults of the directed bench fail
       on the assertions. Hold at the fast corner is not yet timed.
