Model-checking notes
====================

The merge must put the events of eight cores back into timestamp order while
each core's events reach it late, in bursts and through a pipeline of
registers and an SRAM. That ordering is checked in Murphi with two small
models, run by the Rumur model checker. The message-level model
(model/ordering.m) checks the release rules of the Hinnoya-RTA specification,
section Safe retire, with wrapping timestamps. The cycle-level model
(model/merge_cycle.m) checks the merge's two-cycle slot, the queues and their
refill, and the read-modify-write of the table pipeline, edge by edge. Both
are kept at the smallest size at which the cases of interest can occur, and
each is checked exhaustively at that size.

Running
-------

``make model`` at the top, or ``make -C model``, runs every check below and
fails on the first property violation or when a run exceeds 300 s. The
generated C code, the binaries and the logs go to build/model and are never
committed. The C code is compiled with ``-O2 -mcx16`` and the checker uses 4
threads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Model
     - Checks
   * - ordering
     - ordering.m
     - release rules, wrap, late events, ties, drain through the quiet flush
   * - merge_cycle
     - merge_cycle.m, PART 0
     - select and pop, windows, refill, queue port, drain within a bound
   * - tables
     - merge_cycle.m, PART 1
     - table read-modify-write, one-deep bypass, pseudo-events
   * - faults
     - both
     - every seeded fault ends in a failed assertion

``FAULT=n`` selects a seeded fault for one run, for example
``make -C model merge_cycle FAULT=2``. The run then fails and prints the
counterexample, and the full trace stays in the run's log.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - Target
     - FAULT
     - Seeded fault
     - Failed property
   * - ordering
     - 1
     - blocked-core rule removed
     - order
   * - ordering
     - 2
     - stale state not kept, as in the first draft (finding 4)
     - holdoff guarantee
   * - ordering
     - 3
     - last_retired never dropped, as in the first draft (finding 5)
     - late flag
   * - merge_cycle
     - 2
     - blocked cores checked in the pop cycle only (finding 1)
     - order
   * - merge_cycle
     - 3
     - full flag without the demux write (finding 2)
     - queue overrun
   * - tables
     - 1
     - bypass removed
     - serial equivalence
   * - tables
     - 4
     - histogram read at edge 5 and written at edge 9 (finding 3)
     - port collision

Message-level model
-------------------

Two cores send messages, events or syncs, to the demux, which updates
last_seen, seen and newest and places each event in its core's queue, or
drops it when the queue holds two events. An accepted event is hidden until a
separate step makes it visible, and these steps may interleave with
everything else, so every delay between acceptance and visibility is
covered. The merge retires the oldest visible head when it is safe, with the
blocked-core rule, the minimum rule with seen and stale, the holdoff rule and
the quiet flush as the specification states them. Ties go to the lower core,
and late events are flagged against last_retired.

Timestamps are 4 bits wide and the rule is scaled to them: half range 8,
stale beyond 4 ticks, HOLDOFF 2. Every stored timestamp is kept as its
distance behind the newest tick sent so far, so the model knows the real
order even where the 4-bit values wrap, while the merge compares the 4-bit
values in the same way as the RTL.

The port may do any of the following at each step:

* send a message from either core, in timestamp order for that core, up to 4
  ticks past the newest tick or up to 3 ticks behind it (more than HOLDOFF,
  so late events occur),
* go quiet for QUIET_LIMIT cycles, which starts the quiet flush,
* stop for good.

A message may not carry time more than 7 ticks past an event that is still
queued, because the rule assumes every held event is within half the range of
newest. The holdoff releases each event long before that in the chip.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Property
     - Checked as
   * - Order
     - When E retires, no accepted event, hidden or visible, is older than E,
       and none with E's timestamp sits on a lower core.
   * - Late flag
     - The late flag agrees with the real order of E and last_retired.
   * - Holdoff guarantee
     - An event that arrives at most HOLDOFF ticks behind the newest tick is
       not older than last_retired, unless the quiet flush alone released
       last_retired.
   * - Drain
     - From every state a state with all queues empty can be reached
       (liveness), which includes every state after the port stopped.

Loss and duplication cannot happen at this level, because queues are plain
lists here. The cycle-level model checks them.

Cycle-level model
-----------------

The merge part (PART 0) has two cores, a window of two entries per core and a
queue SRAM of two words. Each clock edge is one step, in which every register
is updated from the values of the cycle before. It contains:

* the demux output register (q_wr_valid, entry), last_seen, seen, newest and
  msg_pulse, with an optional message in every cycle, including two
  consecutive cycles for one core,
* per queue the SRAM count, write priority over refill reads, W credits, the
  read decided in cycle r and sampled at edge r+1, the DOUT register at
  r+2 (fill_valid) and the window write at r+3, hidden and the pop credit,
* the merge's select and pop cycles, blocked in both cycles, the minimum rule
  on last_seen, seen and newest registered one cycle earlier, the holdoff
  rule, the quiet count with QUIET_LIMIT 2, clear_seen at the end of a flush,
  last_retired and the late flag,
* a table request that takes the next slot.

Timestamps lie in 0 to 2. After every step all timestamps are shifted down so
that the oldest one held is 0, because the rules compare only differences.
Time can therefore run on without limit while the spread stays within 2.
Every event carries a sequence number of its core (modulo 8) from the demux
on, which shows a lost or duplicated event at the pop.

The table part (PART 1) keeps the slot structure, so an item enters the table
pipeline at every second edge or later: an event of task 0 or 1, a pseudo
read, a pseudo write of 0, or nothing. One table stands for tracker tables A
and B and for both histograms, because the histogram (read at edge 5, write
at edge 8) has the tracker's schedule shifted by four edges: read sampled one
edge after the item enters, DOUT captured at the next edge, the new entry
registered two edges after the read and written three edges after it. An
entry is 2 bits and an event increments it. The bypass register holds the
last written index and data and replaces the DOUT word when the index
matches. A serial copy of the table applies each item at its compute edge in
slot order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Property
     - Checked as
   * - Order
     - At each pop, no event held in the demux register, the SRAM, the read
       stage, the DOUT register or a window is older than E, and none with E's
       timestamp sits on a lower core.
   * - No loss or duplication
     - The popped event carries the next sequence number of its core, and
       the SRAM never takes a write while full.
   * - Credits
     - Credits, window entries and reads in flight add up to the window size
       in every state, and a refill never finds the window full.
   * - Serial equivalence
     - Every computed entry and every pseudo read equals the serial copy.
   * - Table port
     - No edge carries a read and a write to one table.
   * - Drain
     - From every reachable state, with no further message or table
       request, all queues, windows and the winner register are empty within
       DRAIN_LIMIT cycles.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Run
     - States
     - Time
     - Result
   * - ordering
     - 1,057,396
     - 58 s
     - no violation
   * - merge_cycle
     - 3,500,181
     - 170 s
     - no violation, drain within 23 cycles
   * - tables
     - 205,338
     - 2 s
     - no violation

Times are for 4 threads on the development machine. Every seeded fault fails
within 3 s and half a million states.

Findings
--------

The models were run against the first draft of the specification and found
five faults. Each was fixed and the models were run again with the fix. A
bench test at the chip ports covers each one.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - No.
     - Counterexample
     - Fix
     - Bench test
   * - 1
     - Core 1's event at 1 is accepted one cycle before core 0's event at
       0. The select picks core 1 while core 0's entry is in the DOUT
       register. Core 0's window is written at the edge between select and
       pop, so no core is blocked in the pop cycle, and 1 retires before 0.
     - A core blocked in the select cycle also stops the pop.
     - Cores 2 to 7 send syncs at 0x1400, core 1 an event at 0x1100, then
       core 0 an event at 0x1000 and a sync at 0x1200, repeated with 0 to 7
       idle trace cycles before core 0's messages. Core 0's event must leave
       first and LATE_EVENTS stay 0.
   * - 2
     - A queue one word below full holds a write in the demux register, and
       a second word for that core reaches the demux in the next cycle. Full
       is still 0, so the second write lands on a full SRAM and overwrites
       the oldest entry.
     - Full counts the write held in the demux register.
     - With merge_enable 0, 257 events for core 0, the last two in
       consecutive core cycles (a one-cycle delay on the FIFO pointer
       synchronizer). QUEUE_LEVEL0 must read 256 and DROPS_CORE0 1, and the
       256 events must leave in order with no parity error.
   * - 3
     - The draft read the histogram at edge 5 and wrote it at edge 9, both
       odd, so the read of one event met the write of the event two slots
       earlier.
     - The histogram takes the tracker's schedule: read at edge 5, DOUT at
       6, new word at 7, write at 8.
     - Three finishes of three monitored tasks leave in consecutive slots.
       Each task must have exactly one count in each histogram.
   * - 4
     - Core 0 sends a sync at T and falls silent while core 1 runs on. When
       the newest tick passes T + 16, core 0's last_seen reads as fresh, the
       minimum rule retires core 1's event at T + 16, and core 0's next event
       at T + 15, within the holdoff, leaves late.
     - seen[c] is cleared as soon as core c is found stale, so the core
       counts as unseen until its next message.
     - All cores sync at 0x1000, cores 1 to 7 step to 0xF000_1000 in steps of
       0x3000_0000, core 1 sends an event at 0x0F00 after the wrap and cores
       2 to 7 a sync at 0x1000, then core 0 sends an event at 0x0E00. Core
       0's event must leave first and LATE_EVENTS stay 0.
   * - 5
     - No event retires while the newest tick moves more than half the range
       on, so the next event compares as older than last_retired and is
       flagged late, and so is every event after it, because a late event
       does not update last_retired.
     - last_retired_valid is cleared when newest is more than 2^30 ticks past
       last_retired.
     - With QUIET_LIMIT 0, an event retires at 0x1000, all cores sync on to
       0x9000_2000 in steps of 0x3000_0000, and core 0 sends an event at
       0x9000_2000. LATE_EVENTS must stay 0.

Decisions
---------

The draft left some points open, and the models fix them as follows.

* A message accepted in the cycle of the clear at the end of a quiet flush is
  applied after the clear, so its core stays seen and newest takes its
  timestamp.
* The quiet count restarts at every accepted message and at the end of a
  flush, so a new flush needs another QUIET_LIMIT quiet cycles.
* A table request takes the next slot even while events wait.

The models themselves rest on these choices.

* Two message words for one core may reach the demux in consecutive core
  cycles. Messages are at least 20 ns apart on trace_clk, but the FIFO's
  pointer synchronizer can see two writes one core cycle apart.
* The holdoff guarantee does not cover an event released by the quiet flush
  alone, because a quiet port says nothing about ticks.
* Tracker updates are reduced to an increment of a 2-bit entry. Any missed or
  doubled update then shows as a wrong value.

What the models leave out
-------------------------

Both models work at reduced sizes: two cores instead of eight, two queued
events or a two-word SRAM instead of 256, a window of two instead of three to
six, and 4-bit or three-value timestamps instead of 32 bits. The rules
compare cores pairwise and the timing depends only on the pipeline depths, so
the cases that break ordering already occur at these sizes, but throughput
and the exact drain time at full size are not checked here. The bench
measures them.

The models leave out merge_enable, the clear engine, every reset, parity and
drop flags, format and framing errors, the event FIFO (its effect is only the
arrival time of a message) and all counters. The table part reduces the
tracker's event rules to an increment and leaves out the monitor lookup, the
bounds and log tables (read or written once per item, never read-modify-
write) and the trigger port. The message model does not model QUIET_LIMIT =
0, with which a stopped port leaves events waiting for the holdoff, and its
port never moves time by half the range or more between two messages.
