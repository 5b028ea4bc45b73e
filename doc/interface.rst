Hinnoya-RTA interface
=====================

Hinnoya-RTA has four interfaces. The trace port receives the task-switch
messages of an eight-core microcontroller on a forwarded 100 MHz clock. The
register ring is a serial link at 25 MHz through which every register and
table is read and written. The trigger port drives eight pins on a forwarded
clock at half the core clock. Clock, reset and test pins complete the set.
This document states what is seen at these pins and in the registers. The
design behind them, the ordering rule and the tracker's event rules are given
in the Hinnoya-RTA specification.

Ports
-----

The chip has 61 signal pads. Every input is an sg13g2_IOPadIn and every output
an sg13g2_IOPadOut16mA. The pad order on each edge is given in the
specification, section Pad ring.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 8 50

   * - Port
     - Dir
     - Width
     - Timed by
     - Edge
     - Function
   * - clk
     - in
     - 1
     - clock
     - south
     - Core clock, 137 MHz (7.299 ns)
   * - rst_n
     - in
     - 1
     - asynchronous
     - south
     - Chip reset, active low
   * - test_mode
     - in
     - 1
     - static
     - south
     - 1 selects scan mode, 0 in functional and MBIST modes
   * - scan_en
     - in
     - 1
     - clk (scan)
     - south
     - Scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 4
     - clk (scan)
     - south
     - Inputs of the four scan chains
   * - scan_out
     - out
     - 4
     - clk (scan)
     - south
     - Outputs of the four scan chains, no meaning outside scan mode
   * - trace_clk
     - in
     - 1
     - clock
     - north
     - Forwarded trace clock, 100 MHz, asynchronous to clk
   * - trace_ctl
     - in
     - 2
     - trace_clk
     - north
     - Beat type (see `Trace port`_)
   * - trace_data
     - in
     - 32
     - trace_clk
     - west, north
     - Beat payload, bits 19:0 on the west edge and 31:20 on the north edge
   * - ring_clk
     - in
     - 1
     - clock
     - east
     - Ring clock, 25 MHz, asynchronous to clk
   * - ring_in
     - in
     - 1
     - ring_clk
     - east
     - Serial packet data from the previous node
   * - ring_in_frame
     - in
     - 1
     - ring_clk
     - east
     - High for exactly the bits of one packet
   * - ring_out
     - out
     - 1
     - ring_clk
     - east
     - Serial packet data to the next node
   * - ring_out_frame
     - out
     - 1
     - ring_clk
     - east
     - Frame to the next node
   * - trig_clk
     - out
     - 1
     - clock
     - east
     - clk divided by 2, forwarded with the trigger pins
   * - trig_out
     - out
     - 8
     - trig_clk
     - east
     - Trigger pins, one pulse per bound violation, and drop alerts on
       trig_out[7]

Board timing
~~~~~~~~~~~~

Inputs are driven on the board through an sg13g2_IOPadOut16mA and every output
drives 10 pF. Times are at the pins, from the rising edge of the reference
clock.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Pins
     - Reference
     - Timing
   * - trace_ctl, trace_data
     - trace_clk
     - Change 1.0 to 4.5 ns after the edge, sampled at the next rising edge
   * - ring_in, ring_in_frame
     - ring_clk
     - Change 2 to 16 ns after the edge, sampled at the next rising edge
   * - ring_out, ring_out_frame
     - ring_clk
     - Change after the edge and are valid 20 ns before the next rising edge
   * - trig_out
     - trig_clk
     - Valid 6.5 ns before the rising edge of trig_clk, held 0 ns after it
   * - scan_in, rst_n, trace_ctl, trace_data, ring_in, ring_in_frame
     - clk at 40 ns
     - In scan mode, change 2 to 16 ns after the edge, sampled at the next
       rising edge
   * - scan_out, ring_out, ring_out_frame, trig_out
     - clk at 40 ns
     - In scan mode, change after the edge and are valid 20 ns before the next
       rising edge
   * - test_mode, scan_en
     - none
     - Static. The tester sets test_mode before the first shift and holds
       scan_en high through a whole load or unload, so neither is timed

Trace port
----------

A message is two beats on the rising edge of trace_clk. Beat 0 carries the
core, task and event, and beat 1 the timestamp. The two beats may come in
consecutive cycles or with idle cycles between them, and messages may follow
each other with no idle cycle. The port has no back-pressure and takes one
message every two trace_clk cycles indefinitely (50 M messages/s).

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - trace_ctl
     - Beat
     - trace_data
   * - 00
     - idle
     - ignored
   * - 01
     - beat 0
     - [7:0] task, [11:8] event code, [14:12] core, [31:15] must be 0
   * - 10
     - beat 1
     - [31:0] timestamp
   * - 11
     - framing error
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Code
     - Event
     - Effect
   * - 1
     - activate
     - Queued, starts an instance of the task (or records a pending one)
   * - 2
     - start
     - Queued, the task starts to run
   * - 3
     - preempt
     - Queued, the task stops running
   * - 4
     - resume
     - Queued, the task runs again
   * - 5
     - finish
     - Queued, ends the instance and gives the response time and jitter
   * - 6
     - sync
     - Not queued, only advances the core's last-seen timestamp
   * - 0, 7 to 15
     - reserved
     - Format error

Timestamps are 32-bit ticks that wrap. Timestamp a is older than b when
(a - b) mod 2^32 is 2^31 or more. Each core must send its messages with
timestamps that never go backwards. The events of each core are processed in
the order they arrive, and the events of all cores are put into timestamp order
by the rule in the specification, section Ordering rule.

Errors
~~~~~~

A message or beat that breaks the rules below is discarded and counted once.
A discarded message changes no timestamp and no table.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Case
     - Counter
     - What is kept
   * - trace_ctl = 11 in a cycle
     - FRAMING_ERRORS
     - A beat 0 waiting for its beat 1 is discarded with it
   * - Beat 1 with no beat 0 waiting
     - FRAMING_ERRORS
     - Nothing
   * - Beat 0 while a beat 0 is waiting
     - FRAMING_ERRORS
     - The new beat 0
   * - Complete message with beat 0 bits 31:15 not all 0
     - FORMAT_ERRORS
     - Nothing
   * - Complete message with a reserved event code
     - FORMAT_ERRORS
     - Nothing
   * - Event of a core whose queue holds 256 events
     - DROPS, DROPS_COREn
     - The message still advances the core's last-seen timestamp
   * - Messages lost because the clock-crossing FIFO was full
     - FIFO_LOST
     - One count for each run of lost messages

The clock-crossing FIFO is read on every core clock cycle, so it cannot fill at
the port's peak while clk runs at 50 MHz (20 ns) or faster, the lowest clk
frequency that the integration notes give (Clocks). Below it, or with clk
stopped, a ring access can be refused and still be carried out, and FIFO_LOST
then counts lost markers, which can take every free FIFO word.

Register ring
-------------

Every node of the ring forwards ring_in to ring_out and ring_in_frame to
ring_out_frame with a delay of exactly 16 ring_clk cycles. The bit sampled at
ring_in on rising edge n is driven on ring_out from rising edge n + 16. The
forwarding path runs in every state of the node except chip reset, during which
ring_out and ring_out_frame are low.

Packets
~~~~~~~

A packet is 68 bits, sent with ring_in_frame high for exactly those 68 cycles
and low for at least one cycle before the next packet. Fields are sent in the
order of the table, each with its least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Field
     - Bits
     - Width
     - Contents
   * - node
     - 0 to 7
     - 8
     - Hop count, 0 for the node that takes the packet
   * - op
     - 8 to 9
     - 2
     - 00 none, 01 read, 10 write, 11 reserved
   * - addr
     - 10 to 25
     - 16
     - Register byte address
   * - data
     - 26 to 57
     - 32
     - Write data, or read data on the way out
   * - crc
     - 58 to 65
     - 8
     - CRC-8 over bits 0 to 57
   * - status
     - 66 to 67
     - 2
     - Sent as 00 by the host, set by the node that takes the packet

The CRC has the polynomial x^8 + x^2 + x + 1 (0x07) and starts at 0x00. It is
computed over bits 0 to 57 in the order they are sent. For each bit b the
register c is updated as: f = b XOR c[7], c = (c << 1) mod 256, and c is XORed
with 0x07 when f is 1. The crc field carries c, bit 0 first.

A node takes a packet whose node field is 0 and forwards every packet with the
node field decreased by one, so a taken packet leaves with 0xFF and no later
node takes it. The node changes only the node field and the crc of a
packet that it forwards without taking. The node that takes a packet replaces the data of a
read with the register value and sets the status. The data of any other packet
that it takes passes unchanged.

Every node sends the CRC of the bits that it sends, XORed with the difference
between the received crc field and the CRC of the received bits. A good packet
therefore leaves with a good CRC, and a packet damaged on the way stays damaged
for every later node and for the host.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 00
     - No node took the packet
   * - 01
     - Accepted and done (op 00 does nothing and also returns 01)
   * - 10
     - Refused, nothing was written and read data is 0
   * - 11
     - CRC error or op 11, nothing was written, also where the access would be refused

A read takes place before the CRC has arrived, because its data leaves ahead of
the crc field. No register changes when it is read, so a read with a bad CRC
has no effect beyond its status. A write is carried out only after the CRC has
been checked good. The node refuses an access that reg_block has not answered
by the time the data field (read) or the status field (write) must leave. Every
access to a register or a table completes in time.

A read of ID from the first node is sent as node 0x00, op 01, addr 0x0000,
data 0 and crc 0xB9. It returns as node 0xFF, data 0x4852_4131, crc 0x0D and
status 01.

Frames and link reset
~~~~~~~~~~~~~~~~~~~~~

The node acts on the first 68 bits of a frame. A frame that ends before 68 bits
writes nothing, and the bits that it carries out are free. Bits after the 68th
are forwarded unchanged. ring_in_frame
held high for 128 consecutive cycles resets the node (link reset). The node
stays in link reset while the frame stays high and takes the next packet after
one cycle with the frame low. The forwarding path keeps running, so a frame
held high resets every node of the ring in turn.

Registers
---------

Registers are reached only through the ring. They are 32 bits wide at byte
addresses. Address bits 1:0 are ignored.
Unmapped addresses read 0 and ignore writes, and such accesses are accepted.
Writes to read-only registers are ignored and accepted, and write-only
registers read 0.

The registers fall into two parts. The configuration part is reset only by
rst_n and is served in every state. The core part is reset by every core reset
(rst_n, the soft core reset and MBIST), and an access to it is refused while
the core is in reset or the clear engine runs.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 48

   * - Address
     - Name
     - Part
     - Access
     - Fields
   * - 0x000
     - ID
     - config
     - RO
     - 0x4852_4131
   * - 0x004
     - CTRL
     - config
     - RW
     - [0] merge_enable, [1] trigger_enable, [2] drop_alert, [8] core_reset,
       [9] trace_reset
   * - 0x008
     - STATUS
     - config
     - RO
     - [0] core in reset, [1] clear busy, 1 from the start of every core reset until the clear engine ends, [2] MBIST running, [3] quiet flush active
   * - 0x00C
     - HOLDOFF
     - config
     - RW
     - Holdoff in ticks, reset 0x0001_0000, 0x7FFF_FFFF or more turns it off
   * - 0x010
     - QUIET_LIMIT
     - config
     - RW
     - [23:0] core cycles without a message before the quiet flush, 0 turns it
       off, reset 0x01_0000
   * - 0x014
     - MBIST_CTRL
     - config
     - WO
     - [0] start
   * - 0x018
     - MBIST_STATUS
     - config
     - RO
     - [0] running, [1] done, [2] any fail, [29:16] fail per macro
   * - 0x020
     - MSG_COUNT
     - core
     - RO
     - Well-formed messages, sync and dropped ones included
   * - 0x024
     - FORMAT_ERRORS
     - core
     - RO
     - See `Errors`_
   * - 0x028
     - FRAMING_ERRORS
     - core
     - RO
     - See `Errors`_
   * - 0x02C
     - FIFO_LOST
     - core
     - RO
     - See `Errors`_
   * - 0x030
     - DROPS
     - core
     - RO
     - Events dropped on a full queue, all cores
   * - 0x034
     - LATE_EVENTS
     - core
     - RO
     - Events marked late by the ordering rule
   * - 0x038
     - RETIRED
     - core
     - RO
     - Events that left the merge, late ones included
   * - 0x03C
     - BUSY_CYCLES
     - core
     - RO
     - Core cycles with merge_enable set and an event stored in any queue
   * - 0x040
     - VIOLATIONS
     - core
     - RO
     - Finishes that broke at least one bound
   * - 0x044
     - SEQ_ERRORS
     - core
     - RO
     - Events that the task's state does not allow
   * - 0x048
     - ACT_OVERRUNS
     - core
     - RO
     - Activations lost because two were already open
   * - 0x04C
     - PARITY_ERRORS
     - core
     - RO
     - Queue entries read back with bad parity
   * - 0x050
     - LOG_POINTER
     - core
     - RO
     - [7:0] index of the next log word, [8] log has wrapped
   * - 0x060 + 4c
     - DROPS_CORE0 to 7
     - core
     - RO
     - Events of core c dropped on a full queue
   * - 0x080 + 4c
     - QUEUE_LEVEL0 to 7
     - core
     - RO
     - [8:0] events held in the queue memory of core c, 0 to 256
   * - 0x100 + 4s
     - MONITOR0 to 63
     - config
     - RW
     - [8] valid, [7:0] task monitored in slot s
   * - 0x200
     - TABLE_ADDR
     - core
     - RW
     - [10:8] table, [7:0] index
   * - 0x204
     - TABLE_WDATA_LO
     - core
     - RW
     - Bits 31:0 of the word to write
   * - 0x208
     - TABLE_WDATA_HI
     - core
     - RW
     - Bits 63:32 of the word to write
   * - 0x20C
     - TABLE_CMD
     - core
     - WO
     - [0] 1 writes the table word, 0 reads it
   * - 0x210
     - TABLE_RDATA_LO
     - core
     - RO
     - Bits 31:0 of the last word read
   * - 0x214
     - TABLE_RDATA_HI
     - core
     - RO
     - Bits 63:32 of the last word read

Unlisted bits read 0. The counters (MSG_COUNT to PARITY_ERRORS and
DROPS_CORE0 to 7) stop at 0xFFFF_FFFF.

CTRL resets to 0x0000_0003 (merge and triggers enabled, drop alert off, no soft
reset). It belongs to the configuration part, so only rst_n clears its bits.
Every other reset leaves them as written.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 58

   * - Bit
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - merge_enable
     - RW
     - 1
     - Events leave the merge only while it is 1. Table accesses pass either way.
   * - 1
     - trigger_enable
     - RW
     - 1
     - Bound violations and drops request trig_out pulses only while it is 1
   * - 2
     - drop_alert
     - RW
     - 0
     - With trigger_enable at 1, every event dropped on a full queue pulses
       trig_out[7] (see `Drop alert`_). Not in release 1.2 or earlier.
   * - 8
     - core_reset
     - RW
     - 0
     - Holds the core in reset for as long as it is 1
   * - 9
     - trace_reset
     - RW
     - 0
     - Holds the trace receiver and the clock-crossing FIFO in reset for as
       long as it is 1

The drop alert is in every 137 MHz release from 1.3 on and in the 156.25 MHz
grade. Releases 1.3 to 1.4 of the 137 MHz chip are a metal revision of release
1.2 that builds the alert from spare cells, and the 137 MHz chip laid out from
the current RTL synthesizes it with the rest of the core. ID is the same on
all of these and on release 1.2, so software written for release 1.2
identifies the chip unchanged. Release 1.2 and earlier ignore bit 2 of a CTRL
write and read it as 0, so software tells them from the later releases by
writing the bit and reading it back. A write sets every CTRL bit, so the
check is a read-modify-write:

1. Read CTRL and keep the value.
2. Write the kept value with bit 2 set.
3. Read CTRL. Bit 2 is 1 on a chip with the drop alert and 0 on release 1.2.
4. Write the kept value back.

On release 1.2 the check changes nothing. On a chip with the drop alert the
alert is on from the write of step 2 to that of step 4, so a drop in that time
pulses trig_out[7] if trigger_enable is 1. Software that must not see such a
pulse clears trigger_enable in the write of step 2 as well. The violations of
that time then raise no pin either, but are still logged and counted.

Software written for release 1.2 that writes bit 2 as 1 turns the alert on
when it runs on a later release. To keep the behaviour of release 1.2, it
must write bit 2 as 0.

MBIST_STATUS keeps its value until the next start or rst_n. Its fail bits are
sticky for the run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - MBIST_STATUS bit
     - Macro
   * - 16 to 23
     - Queues of cores 0 to 7
   * - 24, 25
     - Tracker tables A and B
   * - 26, 27
     - Response and jitter histograms
   * - 28
     - Violation log
   * - 29
     - Bounds table

A monitor slot matches an event when it is valid and holds the event's task.
When several slots match, the lowest one is used. Only monitored tasks have
bounds, histograms, log words and triggers.

Tables
------

The six tables are read and written one 64-bit word at a time. The host writes
TABLE_ADDR, and TABLE_WDATA_LO and TABLE_WDATA_HI for a write, then writes
TABLE_CMD. The write to TABLE_CMD is acknowledged when the access is done, and
a read leaves its word in TABLE_RDATA_LO and TABLE_RDATA_HI. A table write
leaves TABLE_RDATA unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Id
     - Table
     - Words
     - Index
   * - 0
     - Tracker A
     - 256
     - Task
   * - 1
     - Tracker B
     - 256
     - Task
   * - 2
     - Response histogram
     - 256
     - {slot[5:0], bin[3:2]}
   * - 3
     - Jitter histogram
     - 256
     - {slot[5:0], bin[3:2]}
   * - 4
     - Violation log
     - 256
     - Log position
   * - 5
     - Bounds
     - 64
     - Monitor slot, index bits 7:6 ignored
   * - 6, 7
     - none
     - none
     - A read returns 0 and a write does nothing

A table access travels through the merge and the table pipeline as a
pseudo-event in place of a merge slot, so it takes effect in slot order
against the events. Its outcome is the one that a serial order gives, with the
access placed between two events that leave the merge. Which two events those
are is not fixed, because the access enters at the next free slot after its
request has crossed into the core clock. Table accesses are also served while
merge_enable is 0.

Bits shown as 0 must be written as 0.

Tracker A at index task:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Contents
   * - 31:0
     - act_time
     - Activation timestamp of the current instance
   * - 55:32
     - start_off
     - Start time minus act_time, saturated at 2^24 - 1
   * - 56
     - act_valid
     - An instance is open
   * - 57
     - start_valid
     - The instance has started
   * - 58
     - running
     - The task is running
   * - 59
     - pend_valid
     - A second activation is pending
   * - 63:60
     - 0
     -

Tracker B at index task:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Contents
   * - 24:0
     - exec_acc
     - Two's complement. Execution time while not running, execution time
       minus the resume offset while running
   * - 48:25
     - pend_off
     - Pending activation time minus act_time, saturated at 2^24 - 1
   * - 63:49
     - 0
     -

Histogram word at index {slot, bin[3:2]} holds four 16-bit counters, the
counter of bin b in bits 16*(b mod 4) + 15 to 16*(b mod 4). Counters stop at
0xFFFF. The bin of a value is min(value >> shift, 15) with the shift from the
slot's bounds word.

Violation log word:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Contents
   * - 63:32
     - Finish timestamp
   * - 31:24
     - Task
   * - 23
     - Jitter bound broken
   * - 22
     - Response bound broken
   * - 21:0
     - Response time, saturated at 2^22 - 1

Bounds word at index slot:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Contents
   * - 23:0
     - Response bound in ticks, 0 is not checked
   * - 47:24
     - Jitter bound in ticks, 0 is not checked
   * - 52:48
     - Response bin shift
   * - 57:53
     - Jitter bin shift
   * - 60:58
     - Trigger pin
   * - 61
     - Trigger enable
   * - 63:62
     - 0

A finish breaks the response bound when its response time is greater than a
non-zero bound, and likewise for the jitter bound. Each finish of a monitored
task adds one to a counter in each histogram. Each finish that breaks a bound
writes one log word at LOG_POINTER and adds one to VIOLATIONS.

Trigger port
------------

A finish that breaks a bound of a monitored task raises trig_out[pin] for
exactly one trig_clk period when the slot's trigger enable and
CTRL.trigger_enable are both 1. Requests for one pin within the same period
give one pulse, and requests in consecutive periods keep the pin high. trig_out
changes only at a rising edge of clk 1.5 core cycles before a rising edge of
trig_clk, at which the board samples it. These are the update edges.
trig_clk runs from the release of rst_n, and rst_n clears trig_out at once. A
core reset (CTRL.core_reset or an MBIST run) drops the pending requests, and
trig_out goes low at the first update edge after the clk edge at which the
reset begins, at most two core cycles later, and stays low until the reset
ends.

Seen from the pins, a finish that is safe when it arrives, with the merge idle
and its queue empty, raises the pin in at most 175 ns. The time is counted from
the trace_clk edge that samples beat 1 to the first trig_clk rising edge at
which trig_out[pin] is high. The finish is safe when it arrives if every other
core has sent a message since the last core reset whose timestamp is no older
than the finish and no more than 2^30 ticks behind the newest timestamp.

The bound is judged by the testbench's measurement at the pins
(+test=trigger_latency), which gave 154.03 ns in the whole sign-off run of
release 1.2 on 2026-12-24 (record Whole sign-off run of release 1.2). The
measurement carries no pad or clock-tree delay and never samples a clock
crossing late. The delays below are left out of it, and added to it they give
at most 170.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - Delay left out
     - At most (ns)
     - Source
   * - Write pointer sampled one core cycle late, since the crossing paths
       are bounded only by one core period
     - 7.30
     - Specification, section Timing budgets
   * - trace_clk pad and tree to the receiver
     - 1.51
     - make clock-report
   * - clk pad and tree to the trig_clk divider
     - 2.48
     - make clock-report
   * - Divider clock-to-output (0.77 ns) and trig_clk output pad into 10 pF
       (4.72 ns)
     - 5.49
     - Timing report of trig_out[7]
   * - Total
     - 16.78
     -

The last three rows are for the slow corner on the layout of release 1.3 (the
metal revision, 2026-12-24), without the 5% derates. The insertion figures are
the largest over all sinks of each clock, from make clock-report, and the last
row comes from a timing report of trig_out[7] in the func mode, run by hand on
the same layout.

The register stages of the path are two trace_clk cycles in the receiver, up
to four core cycles through the clock crossing and into the queue, four for
the queue write and refill, up to three for the select and pop, and ten from
the merge output to the pin (specification, section Triggers). They add up to
20 ns + 21 core cycles = 173.3 ns, and with the delays above to 190.1 ns, so
the count is an upper estimate and not the figure that the bound is judged by.

Drop alert
~~~~~~~~~~

While CTRL.trigger_enable and CTRL.drop_alert are both 1, every event dropped
on a full queue requests a pulse on trig_out[7], also after DROPS or
DROPS_COREn has stopped at 0xFFFF_FFFF. Messages lost in the clock-crossing
FIFO (FIFO_LOST), format and framing errors and parity errors give no alert.

The pulse follows the rules of a violation. Requests within one trig_clk period
give one pulse, and the pin goes low in a core reset as the other pins do. Drops in every
trig_clk period, as in a sustained overflow, keep trig_out[7] high for as long
as they last, so the pin does not count drops. Drop requests are ORed with the
requests of the monitor slots whose trigger pin is 7, which is set in the pin
field (bits 60:58) of the slot's bounds word (see `Tables`_). The pin alone
does not tell a drop from a violation. DROPS and VIOLATIONS count both kinds,
but they cannot tell which of them raised a given pulse. Pin 7 is left to the
alert by giving no slot that pin. With drop_alert at 0, trig_out[7] carries
violations alone, as on release 1.2.

The demux marks a drop with a pulse of one core cycle, and both CTRL bits are
sampled at the clk edge that ends it (specification, section Triggers). A CTRL
write takes effect at one clk edge. A drop whose pulse starts at that edge or
later takes the written value, and a drop whose pulse ends at that edge or
earlier takes the old one. A request once sampled reaches trig_out[7] even if
a later write clears either bit, and trig_out[7] loads at the second or third
clk edge after the sampling edge.

A dropped event raises trig_out[7] in at most 175 ns, counted as for a
violation. The bound is judged by the directed case at the pins
(make case-drop-alert-latency), whose 48 single drops took at most 89.33 ns on
the RTL of release 1.3 on 2026-12-24 (record Drop alert cases). The request
leaves from the demux and waits for neither the queue nor the merge, and its
worst case with the delays above is derived in the specification, section
Triggers.

Resets
------

Each reset is asserted at once and released in step with the clock of each
domain that it covers. Its minimum length is derived in the specification,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Clears
   * - rst_n
     - 160 ns low
     - Everything: both register parts, the ring node, the trace receiver,
       the core, the trig_clk divider, then every table and the monitor
       table through the clear engine
   * - CTRL.core_reset
     - As long as the bit is 1
     - The core part, the queues, the merge, the table pipeline and the trace
       receiver, then the tracker, histogram and log tables through the clear
       engine. The configuration part and the monitor and bounds tables are
       kept.
   * - CTRL.trace_reset
     - As long as the bit is 1
     - The trace receiver and both sides of the clock-crossing FIFO
   * - Link reset
     - 128 ring_clk cycles with the frame high
     - The ring node's packet logic, and its handshake with reg_block on
       both sides
   * - MBIST
     - Until the test ends
     - As CTRL.core_reset, then also the bounds and monitor tables

The clear engine runs for 256 core cycles after every core reset. While a core
reset or the clear engine is active, the trace port takes no beat and counts
nothing, STATUS shows it, and the core part refuses access. The earliest
transfer that each port is certain to take after a reset is listed below.
Edges are counted from the first edge at least 5 ns after the event.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - After
     - First transfer taken
   * - rst_n rises
     - A packet whose first bit is sampled at the third ring_clk rising edge.
       The configuration part answers it, and the core part refuses until
       STATUS[1:0] reads 0.
   * - rst_n rises
     - A trace beat sampled 2.0 us later
   * - Packet clearing CTRL.core_reset
     - A trace beat sampled 2.6 us after the last bit of that packet at ring_in
   * - Packet clearing CTRL.trace_reset
     - A trace beat sampled 0.7 us after the last bit of that packet at ring_in
   * - Any core reset
     - A trace beat sampled after a read of STATUS has returned bits 1:0 as 0
   * - Link reset
     - A packet starting after one cycle with ring_in_frame low

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Table access and an event on the same table word
     - Slot order, as in `Tables`_. The result is that of a serial order.
   * - Histogram word written to 0 while finishes of its slot flow
     - Slot order. A finish before the write is lost in the clear and a finish
       after it counts from 0. No increment is half applied.
   * - MONITOR or a bounds word changed while events flow
     - Each event sees either the old or the new entry. Which events see the
       new one is not fixed.
   * - HOLDOFF, QUIET_LIMIT or CTRL changed while events flow
     - Takes effect from a core cycle that is not fixed against the events
   * - Equal timestamps on heads of two queues
     - The lower core number leaves first
   * - Equal timestamps against a core with nothing stored
     - The order is free. An event of core b with timestamp t may leave after
       an event of core a with t that left while b had nothing stored, and it
       is not late.
   * - Equal timestamps within one core
     - Arrival order
   * - Event older than the last event that left the merge
     - Processed in full, and marked late and counted in LATE_EVENTS as the
       specification states (section Late events, ties and errors)
   * - Queue full
     - The event is dropped and counted, and later events of that core are
       still taken
   * - Log full
     - The log is circular. The 257th violation overwrites the oldest word,
       LOG_POINTER wraps to 0 and its bit 8 stays 1 until a core reset.
   * - Counter saturation
     - Register counters stop at 0xFFFF_FFFF, histogram counters at 0xFFFF,
       tracker offsets and histogram values at 2^24 - 1, log response at
       2^22 - 1. No counter wraps.
   * - MBIST started while events flow
     - The core enters reset at once. Every event in the receiver, FIFO,
       queues, merge and pipeline is lost uncounted, and trig_out goes low at
       the next update edge.
   * - Ring access during MBIST
     - The configuration part is served and the core part refused
   * - MBIST_CTRL start while MBIST runs
     - Ignored
   * - rst_n during a trace message
     - The message is lost uncounted
   * - rst_n during a ring packet
     - The packet is cut at this node, and ring_out and ring_out_frame go low.
       After rst_n rises, the rest of that frame is a frame of its own.
   * - Core reset or trace reset during a trace message
     - The message is lost uncounted. A beat 1 that arrives after the reset
       without its beat 0 is a framing error.
   * - Core reset with events stored
     - Every stored event is lost uncounted
   * - Trace reset with messages in the FIFO
     - The messages in the FIFO are lost. The events already queued are
       processed as usual.
   * - Core reset during a ring access to the core part
     - The access is refused. A bounds write that was under way may or may not
       have landed and must be repeated. Every other table is cleared after
       the reset.
   * - Link reset during a ring access
     - A write that had reached reg_block is done and one that had not is
       not. The status is lost with the packet.
   * - Access to the core part during a core reset, MBIST or the clear engine
     - Refused, read data 0, no write
   * - Access to the configuration part at any time after rst_n
     - Served

Derivative with a 2,048-word log
--------------------------------

The derivative hinnoya_log2k has the pins, board timing, registers and
tables described above, with a violation log of 2,048 words. What differs is
given here. The design is described in the Hinnoya-RTA specification,
section Derivative with a 2,048-word violation log.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Address
     - Name
     - Fields on hinnoya_log2k
   * - 0x000
     - ID
     - 0x4852_4132
   * - 0x050
     - LOG_POINTER
     - [10:0] index of the next log word, [11] log has wrapped
   * - 0x200
     - TABLE_ADDR
     - [10:8] table, [7:0] index, [18:16] index bits 10:8 of the log.
       Bits 18:16 are ignored by the other tables. Bits 18:16 and 10:0 read
       back as written.

The violation log (table 4) holds 2,048 words at index
{TABLE_ADDR[18:16], TABLE_ADDR[7:0]}. A table access to the log is
acknowledged one core cycle later than on the 137 MHz chip. The 2,049th
violation overwrites word 0, LOG_POINTER wraps to 0 and its bit 11 stays 1
until a core reset.

After every core reset the clear engine runs for 4,096 core cycles (29.9 us)
in place of 256. Until it ends the trace port takes no beat and counts
nothing, and beats sent in that time are lost. The first transfers that
differ are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - After
     - First transfer taken
   * - rst_n rises
     - A trace beat sampled 30.0 us later
   * - Packet clearing CTRL.core_reset
     - A trace beat sampled 30.6 us after the last bit of that packet at
       ring_in

These times are derived in the specification from the clear's length, and
no run measured the first beat itself. The bench's traffic starts 30.03 us
after rst_n and is taken in full (record Derivative bench and model).

MBIST tests the 13 other macros first and the log alone after them. done is
set at the 43,532nd core clock edge after the edge that takes the start
(317.7 us), and the clear then runs before the core part is served again.
MBIST_STATUS keeps its fields. The count follows from the RTL, and
``make log2k-case-mbist`` saw the log's A_BIST_EN high for 40,964 cycles
and done within 323.12 us of the start packet, polled over the ring.

A table access takes a slot of its own, so it never meets a violation's
write in one slot. Which slot it takes is not fixed from the host. The
outcome on one log word follows the slot order, as ``make log2k-case-slot``
and ``make log2k-case-clear-read`` showed on the RTL on 2026-12-25 (record
Derivative log cases).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Table access to the word of a violation's write
     - Outcome
   * - Read in the slot before the write
     - TABLE_RDATA holds the word as it was before the violation
   * - Read in the slot after the write
     - TABLE_RDATA holds the violation's word
   * - Write in the slot before the write
     - The violation's word replaces the written word
   * - Write in the slot after the write
     - The written word replaces the violation's word
   * - Access taken in the last cycle of the clear
     - Refused, like every core access in the clear
   * - Access taken in the first cycle after the clear
     - Served. A log read returns 0.
