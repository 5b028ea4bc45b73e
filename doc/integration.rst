Hinnoya-RTA integration notes
=============================

Hinnoya-RTA is a bare die in IHP SG13G2, 2,645.12 um square, with a flat
1,905.12 um square core inside a ring of 81 pads. The pads are the kit's
80 x 180 um I/O cells, each with a 70 x 70 um bond pad on its outer side.
There are 61 signal pads, six VDD and six VSS pads for the 1.2 V core, and
four IOVDD and four IOVSS pads for the I/O supply. The chip is one node of a
serial register ring. It takes a forwarded trace port from the
microcontroller and drives eight trigger pins with their own forwarded clock.
What the chip does at its pins is specified in the Hinnoya-RTA interface, and
its design in the Hinnoya-RTA specification. These notes give what the package,
the board and the tester need.

Figures in these notes come from the runs named with them. Most come from the
whole sign-off run of release 1.1, on the layout of commit dee64d9
(runs/signoff-1.1.rst).

Die and pads
------------

Coordinates are in micrometres from the south-west corner of the die, with x
to the east and y to the north. The core edges lie about 370 um inside the
die edges, and the pad ring, the core power ring, the bond pads and the seal
ring lie between them.

.. include:: pinout.rst
   :start-after: .. die-start
   :end-before: .. die-end

Every input pad is an sg13g2_IOPadIn and every output pad an
sg13g2_IOPadOut16mA. Pads are named ``u_pad_<port>`` or ``u_pad_<port>_<bit>``.
Supply pads are named after their net and edge (``u_pad_vdd_west0``).

The table below lists every pad with the centre of its pad cell and of its
bond pad. Pads are numbered counter-clockwise, seen from above, starting at the
north end of the west edge. On the west edge the bond pads stand 83 to 84 um
apart, which is the tightest pitch of the ring. The east quarter of the north
edge holds only I/O filler.

.. include:: pinout.rst
   :start-after: .. pads-start
   :end-before: .. pads-end

The trace port fills the west edge and the west three quarters of the north
edge, so that its capture registers stand in one bank at the north-west
corner. The ring and the trigger port take the east edge. Clock, reset and
test pins take the south edge, with clk near its middle.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Net
     - Pads
     - Voltage (min, typ, max)
     - Feeds
   * - VDD, VSS
     - 6 + 6
     - 1.08, 1.20, 1.32 V
     - Core cells and the 14 SRAM macros through a ring on TopMetal1 and
       TopMetal2
   * - IOVDD, IOVSS
     - 4 + 4
     - 3.0, 3.3, 3.6 V
     - The I/O pad ring

The voltages are those of the three sign-off corners and of the pad views
that each corner reads (1.08 V at 125 C, 1.20 V at 25 C, 1.32 V at -40 C).
No order of the core and I/O supplies at power-up is specified, and none was
simulated.

Core supply current
~~~~~~~~~~~~~~~~~~~

The table gives the current through each core supply pad at the power of the
virus run, the bench run that keeps the trace port at its peak rate with every
macro in use. It is made from the segment currents of sign-off's static IR
analysis. A pad's current is the sum of the currents in the grid segments that
cross the outline of its pad cell. The table is not written when the six pads
of a net do not add up, within 1%, to the core power over the supply voltage.

.. include:: pinout.rst
   :start-after: .. supply-start
   :end-before: .. supply-end

The west pair carries the largest share, about 38%, because the merge stands
against the west edge and draws the highest current density of the core,
while that edge has only one supply pair.

Note the following limits of these figures:

* They rest on the virus run's steady window, in which the port runs at its
  peak and the merge at its full rate, 72.8 mW at the typical corner. The
  sustained workload draws 59.7 mW over its own steady window
  (runs/ir-maps.rst).
* The SRAM power comes from their typical Liberty only, so the currents are
  estimates.
* Neither the current that the pads draw for themselves nor the IOVDD and
  IOVSS pads are analysed.

The specification's limit of 1.6% applies at the virus power itself, because
its target of 2% holds at 1.25 times that power.

``make pinout`` writes the pad, die and supply tables of these notes from the
final DEF and from the folder of a whole sign-off run (``PINOUT_RUN``), so a
later run replaces the currents above. It stops when the layout's pads differ
from the floorplan's pad lists in edge or order, and it was seen to stop on a
pad list with two east pads swapped and on a current table cut short.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - clk
     - in, south
     - 137 MHz (7.299 ns)
     - Core clock from the board. Every register but the trace receiver
       front end and the ring node runs on it.
   * - trace_clk
     - in, north
     - 100 MHz (10 ns)
     - Forwarded by the microcontroller with trace_ctl and trace_data.
       Asynchronous to clk and to ring_clk.
   * - ring_clk
     - in, east
     - 25 MHz (40 ns)
     - Register ring clock. Asynchronous to clk, and system-synchronous with
       the other ring nodes on the board.
   * - trig_clk
     - out, east
     - 68.5 MHz (14.598 ns)
     - clk divided by 2, forwarded with trig_out
   * - clk in scan and capture
     - in, south
     - 25 MHz (40 ns)
     - Shift and capture clock of all four chains. The test clock muxes
       replace trace_clk and ring_clk with clk, and trig_clk runs at 80 ns.
   * - clk in MBIST mode
     - in, south
     - 137 MHz (7.299 ns)
     - The self-test runs at speed on clk. ring_clk carries the register
       accesses that start and read it.

The frequencies are maximums, because every port timing in these notes is
derived at them. The crossings between clk, trace_clk and ring_clk are
synchronized inside the chip, so their phases are free. The reset length below
holds for a ring_clk down to 18.75 MHz.

clk must run at 50 MHz (20 ns) or faster. The event FIFO is read once a clk
cycle, and at the trace port's peak a message arrives every 20 ns, so at a
longer period the FIFO fills. A ring access must be answered within the 16
ring_clk cycles before its data or status field leaves, less three for the ack
synchronizer (520 ns), and takes up to 23 clk cycles (20 for a table access
and three for the req synchronizer), which holds down to 44.3 MHz. Below
50 MHz, or with clk stopped, an access can be refused and still be carried
out, and FIFO_LOST then counts lost markers, which can take every free FIFO
word.

trace_clk may pause. A message moves into the chip with the two trace_clk
edges after the one that samples its beat 1. ring_clk may pause between
packets.

The clock tree reaches every sink, at the edge that acts on it, within
3.00 ns of the clk pin at the slow corner, with a skew of 0.48 ns over the
func, scan and mbist modes. Its sinks are every register and latch, both clock
pins of every SRAM, and the trig_clk divider (``make clock-report`` on the
layout of commit 6518f19). The figures read the flow's extraction, which puts the bond pad's plate
of 0.165 pF at each clock pin. The plate adds 0.04 ns to the insertion and
nothing to the skew.

Forwarded trigger clock
~~~~~~~~~~~~~~~~~~~~~~~

trig_clk is made by a toggle flop on the falling edge of clk and leaves
through the same pad type as trig_out, so the two see nearly the same pad
delay. trig_out changes only at the rising edge of clk that comes 1.5 core
cycles (10.95 ns) before a rising edge of trig_clk, and the board samples it
at that trig_clk edge. A trigger pulse lasts one trig_clk period, and pulses in
consecutive periods keep the pin high. trig_clk runs from the release of rst_n,
and rst_n clears trig_out at once. In a core reset (CTRL.core_reset or an MBIST
run) trig_out goes low at the first of those clk edges after the reset begins,
at most two core cycles later, and stays low until the reset ends, so it
changes only at those edges in a core reset too.

At the pins, trig_out must be valid 6.5 ns before the rising edge of trig_clk
and held 0 ns after it, into 10 pF on every pin. The fourth whole sign-off run
meets this with at least 4.102 ns of setup slack (trig_out[7], fast corner)
and 1.876 ns of hold slack (trig_out[2], slow corner), in the func and mbist
modes at all three corners. The board therefore sees trig_out settled at least
10.5 ns before the trig_clk edge and held at least 1.9 ns after it, less
the skew between its own traces.

A finish that breaks a bound raises its pin within 175 ns of the trace_clk edge
that samples its second beat (the Hinnoya-RTA interface, section Trigger
port). The bench run +test=trigger_latency measured 154 ns on the RTL in the
fourth whole sign-off run.

While CTRL.trigger_enable and CTRL.drop_alert are both 1, every event dropped
on a full queue pulses trig_out[7] under the same rules. The requests of
monitor slots whose trigger pin is 7 are ORed with it, so a board that wants
the alert alone on that pin gives no slot pin 7. drop_alert resets to 0 with
rst_n and is kept through every other reset.

Board timing
------------

The timing assumes that the board drives every input, clocks included, as the
kit's sg13g2_IOPadOut16mA output pad would, and that every output drives
10 pF. These are the drivers and loads of the constraints of all four modes
(func, scan, capture and mbist) and of the sign-off configuration. The output
pads' Liberty gives them a load limit of about 2 pF, but their delay tables
reach 15 pF, and sign-off holds the 10 pF load to that range without judging
the pads' own slew. A load above 10 pF is not timed. On top of the board's
load every signal pin carries the
bond pad's plate, 0.165 pF (section Hand-off views), which sign-off's figures
below leave out.

Budgets are at the pins and counted from the rising edge of the reference
clock. The slacks are the worst over the func and mbist modes (scan mode for
the scan rows) at the slow, typical and fast corners of the fourth whole
sign-off run (layout of commit b2ac399).

.. list-table::
   :header-rows: 1
   :widths: 22 12 34 16 16

   * - Pins
     - Reference
     - Budget
     - Setup slack (ns)
     - Hold slack (ns)
   * - trace_ctl, trace_data
     - trace_clk
     - Change 1.0 to 4.5 ns after the edge
     - 3.328 (slow)
     - 1.072 (fast)
   * - ring_in, ring_in_frame
     - ring_clk
     - Change 2 to 16 ns after the edge
     - 21.573 (slow)
     - 2.262 (fast)
   * - ring_out, ring_out_frame
     - ring_clk
     - Valid 20 ns before the next edge, held 0 ns
     - 13.088 (slow)
     - 2.105 (fast)
   * - trig_out
     - trig_clk
     - Valid 6.5 ns before the edge, held 0 ns
     - 4.102 (fast)
     - 1.876 (slow)
   * - scan_in (scan mode)
     - clk at 40 ns
     - Change 2 to 16 ns after the edge
     - 3.992 (fast)
     - 0.980 (slow)
   * - scan_out (scan mode)
     - clk at 40 ns
     - Valid 20 ns before the next edge, held 0 ns
     - 10.168 (slow)
     - 2.952 (fast)

The remaining pins have no board timing. rst_n is asynchronous and meets only
reset synchronizers, whose inputs are bounded to one core period. test_mode is
static. Outside test the board must tie test_mode, scan_en and scan_in[3:0]
low, because the functional and MBIST constraints hold them there. scan_out has
no meaning outside scan mode and must not be read there.

Reset
-----

rst_n is the only reset pin. It is asserted asynchronously in every domain and
released in each through a synchronizer on that domain's clock. The minimum
length and the first transfers after it are derived in the specification,
section Minimum lengths, and stated in the Hinnoya-RTA interface, section
Resets. In board terms they are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Requirement or result
   * - rst_n low
     - At least 160 ns with clk, trace_clk and ring_clk running
   * - rst_n rises
     - The chip reset is released 2 clk edges later, and trig_clk starts
   * - First ring packet
     - Its first bit may be sampled at the third ring_clk rising edge after
       rst_n rises, counted from the first edge at least 5 ns after it. The
       configuration registers answer it.
   * - Core registers
     - Refused until STATUS[1:0] reads 0, after the clear engine has zeroed
       the tables
   * - First trace beat
     - Sampled 2.0 us after rst_n rises

During reset ring_out and ring_out_frame are low, and the ring is cut at this
node. The soft resets in CTRL, the link reset (ring_in_frame high for 128
ring_clk cycles) and the reset that MBIST applies to the core need nothing from
the board. Their effects are listed in the Hinnoya-RTA interface, section
Resets.

The bench runs +test=resets and +test=reset_min apply each reset alone, in
mid-traffic and at its minimum length, and pass on the RTL and on the
synthesized netlist in the fourth whole sign-off run.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Mode
     - test_mode
     - scan_en
     - Clocks and pins
   * - func
     - 0
     - 0
     - scan_in[3:0] tied low. Clocks as in section Clocks.
   * - scan
     - 1
     - 1 while shifting
     - clk at up to 25 MHz, rst_n high. trace_clk and ring_clk are not used.
   * - capture
     - 1
     - 0 for the capture edge
     - As scan, for the one clk cycle between a load and its unload.
   * - mbist
     - 0
     - 0
     - As func. The test is started and read over the ring.

Scan
~~~~

The chip holds four scan chains, from scan_in[n] to scan_out[n], balanced to
within one flop. On the layout of commit b2ac399 each chain holds 1,636 flops
(``make scan-shift``) and ends on a register with a reset, so that scan_out is
known after reset in functional mode. A chain that passes from one clock tree to another does
so through a lockup latch.

The tester enters scan mode by holding test_mode at 1 for the whole test,
which puts every register on clk and bypasses the reset synchronizers, so that
rst_n drives every reset directly. It holds rst_n high, drives scan_en high and shifts with clk at up to 25 MHz,
with scan_in changing 2 to 16 ns after each rising edge of clk and scan_out
valid 20 ns before the next.

After the load the tester drops scan_en, gives one capture edge of clk,
raises scan_en again and unloads, with test_mode still at 1. scan_en changes
with the same strobes as every other pin, 2 to 16 ns after the rising edge of
clk. In the capture cycle every register and clock gate takes its functional
input. Sign-off times the shift in the scan mode, with scan_en held at 1, and
the capture cycle in the capture mode, with scan_en held at 0. The tree of
scan_en itself is timed by ``make capture-paths``, which frees scan_en in the
capture mode and gives it the tester's strobes. Note that this tree includes
the falling-edge trig_clk divider, which samples scan_en half a cycle (20 ns)
after the rising edge.

``make scan-shift`` shifts a pattern through every chain of the final netlist
in the simulator and checks it at scan_out. ``make scan-capture`` loads a
pattern at 25 MHz, captures once and unloads, and compares the unloaded bits
with the synthesized netlist loaded with the same state and clocked once
(runs/scan-netlist.rst). No ATPG patterns are delivered, and no fault coverage
is given.

Memory self-test
~~~~~~~~~~~~~~~~

The self-test runs March C- on all 14 SRAM macros at once through their BIST
ports. With test_mode and scan_en low and the clocks running, the tester:

1. releases rst_n and waits for the first ring packet as in section Reset,
2. writes 1 to MBIST_CTRL (0x014) bit 0 with a ring write packet,
3. reads MBIST_STATUS (0x018) until bit 1 (done) is 1, which takes at least
   2,560 core cycles (19 us),
4. reads bit 2 (any fail) and bits 29:16, one per macro.

The bit of each macro and the packet format are given in the Hinnoya-RTA
interface, sections Registers and Packets. The core is held in reset while
the test runs. The configuration registers are still served and the core
registers are refused. After the test the clear engine zeroes every table,
the bounds included, and the monitor table is cleared, so both must be written
again before monitoring resumes.

The bench run +test=mbist starts the test and reads its result over the ring,
and it passes in the fourth whole sign-off run. ``make case-mbist-fault`` places
a stuck cell in each macro in turn in the RTL, and ``make mbist-netlist`` places
one in tracker table B of the final netlist. Each reports exactly that macro as
failed (runs/cases.rst, runs/mbist-netlist.rst).

Reserved corner
---------------

The 300 um square at the north-east corner of the core is reserved for a
process and temperature monitor of a later release. Its coordinates are in
the die table above. It holds no cell and no row, and no shape on Metal1 to
Metal5. The TopMetal1 and TopMetal2 straps of the core power grid pass over
it, and the metal fill keeps out of it on every layer. The floorplan sets a
placement blockage and a routing blockage on Metal1 to Metal5 over it, and
both are in the final layout. ``make check`` confirms on the placed layout
that no cell, row or supply shape on Metal1 to Metal5 lies in the corner.

Spare cells
-----------

The core holds 99 spare groups, so that a logic fix after hand-off can be
made in the metal and via layers alone. Each group holds 15 cells of the
kit's sg13g2 library in two abutted rows, 24.48 um wide and 7.56 um high: two
inverters, two NAND2, two NOR2, an a21oi, an a22oi, a mux2, a flop with reset,
a buf_2, an antenna diode and three tie cells. The groups stand on a grid of
192 by 189 um that starts half a pitch in from the south-west corner of the
core, each on its grid point or the nearest free spot. They keep off the
macros and their halos, the reserved corner and the clock channel between the
stacks, except above the table stack, and every register lies within 150 um
of a group (``make spares``). The final netlist and the GDS hold every group.

Cells are named ``spare_<group>_<cell>`` (``spare_17_nand0``), with the
groups numbered from 0 at the south-west corner, west to east along each grid
row and then north. Every input is tied through a tie cell of its own group
(tie nets ``spare_<group>_hi``, ``spare_<group>_lo0`` and
``spare_<group>_lo1``), the diode's pin is open, and every output but those
of the tie cells is open. The spare flop is on no scan chain, so a change that
uses it loses the scan coverage of the logic that it feeds. The layers that a
metal-only change may alter and its steps are given in the specification,
section Spare cells.

Metal revision of release 1.3
-----------------------------

Releases 1.3, 1.3.1 and 1.4 of the 137 MHz chip share the masks of release
1.3 (commit 4cd991b), a metal revision of release 1.2 (commit 80edc28) that
adds the drop alert from spare cells. Only Metal1 to Metal5, TopMetal1,
TopMetal2, the vias between them and their fill differ from release 1.2. The
revision is built at commit e2cbf4a by ``make eco`` from ``eco/drop_alert``
and signed off with ``signoff/hinnoya_drop_alert.toml``. ``make eco-masks``
at that commit fails unless the final DEF and GDS (dates zeroed) have these
digests:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - sha256
   * - release 1.2, final DEF
     - f83f250e1fbe75fce4d5c01c8d2f82b1c69e64708c60c8f597165bc8bfbdd8fd
   * - release 1.2, GDS
     - b7f765162cdd79f5eb92f67dfe93ab782422f844edce194be88b226b61f841d5
   * - release 1.3, final DEF
     - 858d676c39972f0f1e1da0717ec0e1385a3b2b7a45937b05f20608f4dad91554
   * - release 1.3, GDS
     - 574ace48ef9f18e3acfe12926a3e7c542aafbf5d8aa4d704f79517c71ad919d6

The alert's two flops are spare flops on no scan chain in these releases.
Their values are unknown to the tester, so the capture patterns must mask
the two chained flops that capture from them, u_core.u_reg_block.rdata_q[2]
(chain 2, depth 317) and u_core.u_trigger_unit.trigger_request[7] (chain 0,
depth 1,083). Scan no longer reaches 914 of 299,432 stuck-at faults (0.305%,
a structural estimate, record Scan and MBIST on the release 1.3 netlist). The
137 MHz chip laid out from rtl/ synthesizes the alert in full, with both flops
on the scan chains and every spare group unused. Software tells release 1.2
from the later releases by CTRL bit 2 (Hinnoya-RTA interface, section
Registers).

Speed grades
------------

The chip comes in two grades on separate mask sets: the 137 MHz part
(hinnoya) and the 156.25 MHz part (hinnoya_156). Both have the same die,
pad ring, pin-out, package, supplies, registers and function, the drop alert
included, so either drops into the same board. They differ only in the
clocks below. The faster part runs on a board made for the 137 MHz part
as it stands, and is faster only where the board's clk source is raised to
156.25 MHz. The 137 MHz part must never be given the faster clock.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - 137 MHz part
     - 156.25 MHz part
     - Note
   * - clk, func and MBIST
     - 137 MHz (7.299 ns)
     - 156.25 MHz (6.4 ns)
     - maximum
   * - trig_clk
     - 68.5 MHz (14.598 ns)
     - 78.125 MHz (12.8 ns)
     - clk divided by 2
   * - trace_clk
     - 100 MHz
     - 100 MHz
     - unchanged
   * - ring_clk
     - 25 MHz
     - 25 MHz
     - unchanged
   * - clk in scan and capture
     - 25 MHz
     - 25 MHz
     - unchanged

The trigger port keeps its timing at the pins: trig_out changes 1.5 core
cycles (9.6 ns on the faster part) before the rising edge of trig_clk, must
be valid 6.5 ns before it and held 0 ns after it, into 10 pF. The board
timing of the trace and ring ports, the reset lengths in core cycles and the
test modes are those of the 137 MHz part. A violation reaches its trigger
pin in fewer nanoseconds on the faster part, since the pipeline is counted
in core cycles. The core supply draws more on the faster part: 86.43 mW on
the power virus (60.5 mA on VDD over the six core supply pads, at most
21.3 mA on one) and 69.84 mW on the sustained workload (``make grade-ir-maps``
on the grade's layout of release 1.4), against 73.05 and 60.43 mW on the
137 MHz layout of release 1.3. Software tells the parts apart only by its
board's clock, since ID and every register are the same.

Derivative with a 2,048-word log
--------------------------------

The derivative hinnoya_log2k is a mask set of its own whose violation log
holds 2,048 words. Its pin-out, pad order on every edge, supplies, clocks,
board timing and test modes are those of the 137 MHz part, and its clk runs at
137 MHz at most. Software tells it apart by ID 0x4852_4132 (Hinnoya-RTA
interface, section Derivative with a 2,048-word log).

The log's macro is 626.70 um tall against 118.78 um, so the die grows to
2,856.8 um square with a 2,116.8 um core. The core edges stay 370 um inside
the die edges, which makes each pad row 2,216.8 um long. The pads spread over
the longer rows as below, and the bond pads move with them, so the package
needs a new bond diagram.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pads
     - Slot
   * - West
     - 24 over the whole row
     - 92.4 um, the tightest pitch
   * - North
     - 17 over the west three quarters (1,662.6 um), I/O filler in the east
       quarter
     - 97.8 um
   * - East
     - 20 over the whole row
     - 110.8 um
   * - South
     - 20 over the whole row
     - 110.8 um

The twelve core supply pads keep their edges. The last north slot ends at die
x 1,982.6, about 204 um west of the reserved corner (die x 2,186.9 to
2,486.9), so no trace pad stands in front of it. These positions are derived
from the derivative's floorplan settings. The pad and die tables of these
notes have not been written for its layout.

Reset takes longer at the board. After every core reset the clear engine
zeroes the 2,048 log words in 4,096 core cycles and holds the trace link in
reset for those 29.9 us. The first trace beat is therefore sampled 30.0 us
after rst_n rises, against 2.0 us on the 137 MHz part, and 30.6 us after the
packet that clears CTRL.core_reset. Beats sent earlier are lost uncounted.
These times are derived in the specification and were not measured at the
pins. The minimum length of rst_n stays 160 ns.

The memory self-test runs in two passes, the 13 other macros first and then
the log alone at one request every second cycle. Done is set 43,532 core
cycles (317.7 us) after the start, against 2,560 (19 us), and the core
registers are refused for the 29.9 us of the clear after it. A tester that
waits a fixed time must allow about 0.35 ms in all. MBIST_STATUS bit 28 is
the log.

The derivative is not released. Its weaknesses at the board are these.

* Its first pass gives 62.22 mW with the sustained workload and 74.39 mW with the power virus, 0.60% of static
  IR drop on VDD, and the supply pad currents per pad in runs/log2k.rst (sign-off's power and ir checks on the
  layout of commit 206bdff, estimates on the SRAMs' typical Liberty). Its global route still has gcell edges over
  capacity at one channel, and it has no release run.

Hand-off views
--------------

``make views`` builds the hand-off set from the final layout into
build/flow/views, and ``make view-checks`` compares the abstract, the timing
views and the constraints with the layout (record Hand-off views). Each timing
view is written in a session of its own with one corner loaded, from the
functional constraints with the board's driving cell left out, so the user
adds its own driver.

A port net has no wire, since the port's pin lies on the pad's pin. Its load is
the bond pad's plate, with the pad's Liberty capacitance added on an input.
The plate is 0.165 pF before the corner's scaling (0.185 pF slow, 0.145 pF
fast), from the bond pad's Metal2 plate over the substrate and the rims of its
six plates, as derived in the record Hand-off views, section Port nets. The
flow's SPEF files put it at the pad's pin. Sign-off's extraction leaves it out
and gives a port net no parasitics at all. Each pin of a timing view carries
its net's load as its capacitance (0.43 pF on inputs and 0.18 pF on outputs at
the slow corner, in the trial on the layout of commit 74ecccf), so a user adds
it to the board load.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Contents
     - Checked by
   * - GDS (hinnoya_chip.gds)
     - The routed chip with the kit's cells, pads, bond pads and SRAM
       layouts, seal ring and metal fill
     - Sign-off DRC and LVS, both clean in the fourth whole run
   * - Abstract LEF (hinnoya_chip.lef)
     - Die size, every pin's shapes, obstructions
     - ``make view-lef``: die size and every pin's name, direction, use,
       layers and shapes equal the DEF. Obstructions are not checked.
   * - Liberty at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - Timing view of the chip at each sign-off corner, with the 5% derates
       in its setup and hold arcs
     - ``make view-lib``: every setup, hold and clock-to-output arc against
       the router's timer on the final DEF with that corner's wires, within
       0.5% or 5 ps. In the trial on the layout of commit 74ecccf all 404
       values of each corner pass, with no input slew and with 0.3 ns.
       ``make view-lib-signoff``, which ``make view-checks`` also runs,
       compares the same arcs with sign-off's timer. On the view's own
       parasitics the bound is the same, and on sign-off's parasitics it
       grows by each value's shift between the two extractions.
   * - Netlist (hinnoya_chip.v)
     - Final netlist after the ECO stage, without the bond pads
     - Sign-off's equivalence check against the synthesized netlist, with
       scan_en at 0 and scan_out left out, ``make scan-shift``,
       ``make scan-capture`` and ``make mbist-netlist``
   * - SPEF at the three corners
     - Extracted wires of the final layout, and each port net with no wire
       and the bond pad's plate at the pad's pin. The slow and fast files
       scale the capacitance by 1.12 and 0.88.
     - Copies of the flow's extraction. In the trial its port nets equal
       sign-off's extraction but for the plate.
   * - SDC for func, scan, capture and mbist
     - The signed-off constraints of each mode, standing alone: the sourced
       files and the values read from a grade's or derivative's settings
       file written in place (``set core_period 6.4``), and the clocks
       propagated
     - ``make view-sdc``: clocks, port delays, loads, drivers, case analysis,
       exceptions and derates equal those of the signed-off file, read back by
       the timer. The view is read with the values of flow/settings.tcl
       alone and without FLOW_GRADE.

The select arcs of the two test clock muxes (``u_trace_clock_mux`` and
``u_ring_clock_mux`` in ``u_clock_reset``) are disabled in the functional
constraints, and therefore in the func and mbist views. test_mode holds both
selects, but sign-off's timer still took the select's slew into the late clock
edge at the mux output. On release 1.1, before the arcs were disabled, it
asked up to 9.9 ps more hold at ring_in and ring_in_frame than the view at the
slow corner. That comparison and the one with both timers on release 1.2 stand
in runs/views.rst.

Each check was seen to fail once on a damaged view (a moved pin, the slow view
copied over the fast one, a lost multicycle path), through sign-off's faults
check. ``make view-lib-signoff`` and the capture view were seen to fail on
damaged copies of the release 1.1 views, run by make alone (a setup arc raised
by 30 ps, sign-off's parasitics missing or older than the final DEF, and a
capture view with scan_en at 1).

Known weaknesses
----------------

The weaknesses below stay listed with their best figures and causes. None
stands in signoff/pending.

137 MHz chip
~~~~~~~~~~~~

These hold for the 137 MHz chip laid out from rtl/ (layout inputs of commit
e9f1995, record Quiet flush, trig_out in a core reset and stand-alone views).

* The global route ends with 9 gcell edges over their adjusted capacity by one
  or two tracks, at the west end of the queue strips (23 before the repair).
  Detailed routing is clean. The target of no edge over capacity is not met.
* The skew over every sink of clk is 0.589 ns against 0.6 ns in the clock
  report (sign-off's clocks check gives 0.365 ns over the registers).
* The new cases of the quiet flush's end and of trig_out in a core reset read
  the demux, the merge and the reset through a probe, so they run at RTL only.
* The violation latency of 175 ns rests on the bench's measurement at the
  pins (+test=trigger_latency), which carries no pad or tree delay. The
  register-stage count with every delay added exceeds it (Hinnoya-RTA
  interface, section Trigger port, and the design review, section Drop alert
  and metal revision review). The drop alert's bound likewise rests on its
  directed case at the pins.
* The sign-off mutants check runs the locked bench only, which never sets
  CTRL.drop_alert. The alert's logic is judged by its directed cases, and
  each of its six planted faults is caught by its case.
* Power and IR rest on the SRAMs' typical Liberty only, so they are estimates
  (records IR maps of the virus and the sustained workload, and Virus and
  workload power over their steady windows).
* The drop alert's write case does not write both CTRL bits at once or other
  CTRL bits near a drop, and its saturation case deposits DROPS and
  DROPS_CORE3 only.

137 MHz releases 1.2 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These hold for release 1.2 and its metal revision as signed off at release
1.3.1 (commit 87fdca2) and release 1.4 (commit e2cbf4a), beside those above.

* The two spare flops in use are on no scan chain. Capture patterns must mask
  rdata_q[2] and trigger_request[7], and scan loses 914 of 299,432 stuck-at
  faults (0.305%, a structural estimate from ``make scan-coverage`` at commit
  bd11575, record Scan and MBIST on the release 1.3 netlist). With six groups
  used, the farthest register lies 210.6 um from a complete group, over the
  150 um that the groups were placed for (own checks of release 1.3.1, record
  Release 1.3.1).
* The bench measured a violation latency of 154 ns at the pins (whole
  sign-off runs of releases 1.2 and 1.3, records Whole sign-off run of
  release 1.2 and The drop alert as an ECO). The drop alert's worst case is
  106.1 ns with the delays left out of the count, and 89.33 ns measured
  (record Drop alert cases).
* The global route of release 1.2, which the revision keeps, ends with 15
  gcell edges over its adjusted capacity by one track each (flow run R of
  release 1.2, commit 928b0ee, record Global route congestion). The target of
  no edge over capacity is not met.
* The sign-off mutants check counts five survivors, each with a directed case
  (record Directed cases beyond the pins).
* The alert-off proof is at the RTL, from reset, with scan_en at 0. Its
  accepted claim is equality at the outputs, memory pins and clock gate pins,
  and the pairing of every register rests on the equivalence checker's log
  (record Equivalence with the drop alert held off). Without the hold it ends
  with no proof rather than a trace.
* The drop alert's netlist runs reach the design by release 1.3's netlist
  names (record Drop alert cases).

Derivative
~~~~~~~~~~

* The workload power is 67.82 mW against 66.4 mW (``make own-checks-log2k``
  on the layout of commit e9f1995). Scan chains 0 and 1 end at flops that
  toggle with the events, and scan_out follows them in function, so
  scan_out[0] and scan_out[1] take 10.9 mW of pad power in the virus run.
* The global route ends with one gcell edge over its adjusted capacity.

156.25 MHz grade
~~~~~~~~~~~~~~~~

These hold for the grade laid out from rtl/ (layout inputs of commit
e9f1995, record Quiet flush, trig_out in a core reset and stand-alone views).

* The global route ends with 11 gcell edges over their adjusted capacity by
  one or two tracks, at the east mouth of the channel between the jitter and
  response tables, where the release layout had none. Detailed routing is
  clean. One trial with a higher channel gave 26, so the target of no edge
  over capacity is not met.
* The skew over every sink of clk is 0.594 ns against 0.6 ns in the clock
  report, set by clock gates at 2.075 ns and registers up to 2.669 ns.
* The netlist runs at 6.4 ns have no cell or wire delays, so they check the
  function in cycles at the grade's period. The read at speed rests on
  sign-off's timing and the clock report.
* At 6.4 ns the queue-full race case needs up to 400 rounds (the race came 3
  times in 143) where 80 serve at 7.299 ns (commit 0323cf0). The drop alert's
  write case takes its trials in a derived copy of the bench that waits a
  ring_clk period between attempts, because at 6.4 ns the original reached
  only four of the six write edges (commit 5150627).
* Power and IR rest on the SRAMs' typical Liberty, as on the 137 MHz chip,
  and the sign-off mutants check counts five survivors of the bench, each
  caught by a directed case.

Make targets
------------

``make -k ci`` is the test command of every landing. It runs the bench
through sign-off (lock, design, bench, coverage, mutants), the flow through
placement, equivalence of the placed netlist with the RTL, the early sign-off,
the floorplan check and the spare groups on the placed layout, four of the
drop alert's cases with the cases of the quiet flush's end and of trig_out in
a core reset (``make alert-test``), the grade's locked bench at 6.4 ns, and
the derivative's patched bench and its floorplan check on its placement
(``make log2k-test``).

``make signoff`` rebuilds every level from a clean checkout to GDS and views
of the 137 MHz chip beside the grade, then runs the whole sign-off of each
(``make signoff-137``, ``make signoff-grade``) and the own checks of each
(``make own-checks``, ``make own-checks-grade``). At most two sign-off runs
go side by side. The other targets are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make synth floorplan scan pdn place cts route eco``
     - The 137 MHz chip's flow stage by stage into build/flow, each from its
       predecessor's database
   * - ``make gds``
     - Cells, memories, pads and bond pads merged, with fill and seal ring
   * - ``make signoff-137``, ``make signoff-grade``
     - The whole sign-off of the 137 MHz chip into build/signoff/hinnoya and
       of the grade into build/signoff/hinnoya_156
   * - ``make views``
     - The hand-off views in build/flow/views
   * - ``make own-checks``
     - Clock insertion and skew, hold-buffer area, scan shift and capture,
       outputs after reset, virus against workload power, MBIST on the final
       netlist, the directed cases, the view checks, the spare groups, the
       capture cycle's hold and scan_en, and the drop alert's cases at RTL
       and on the final netlist
   * - ``make grade-copy``, ``make grade-STAGE``
     - The grade's copy of rtl/ in build/grade/156/src, with the grade's own
       patch where there is one, and any flow stage of the grade (synth to
       gds, views, equiv, image, picture) into build/grade/156 with the
       grade's settings
   * - ``make own-checks-grade``
     - The own checks on the grade's layout, netlist and views at 6.4 ns, its
       floorplan check and the drop alert's cases on its netlist
   * - ``make log2k-copy``, ``make log2k-STAGE``
     - The derivative's patched copies in build/log2k/src, and any flow stage
       of the derivative into build/log2k with its settings
   * - ``make log2k-cases``, ``make log2k-mbist-netlist``
     - The derivative's directed cases on its RTL, and March C- on its final
       netlist (runs/log2k-cases.rst)
   * - ``make log2k-floorplan-check``
     - Pin sides, the north edge's east quarter, keep-outs and utilization on
       the derivative's placed layout
   * - ``make log2k``
     - Every result of the derivative from a clean build: layout, views,
       sign-off, own checks and IR maps
   * - ``make budgets``
     - The grade's timing budgets (SRAM read per macro, register read,
       tracker to trigger, merge, scan_out, trigger port, crossings) on a
       placed or routed layout
   * - ``make grade-ir-maps``
     - Power and IR of the grade's virus and workload, and its IR maps in
       doc/grade-156
   * - ``make cases``
     - Directed cases: queue-full race, a stuck macro cell under MBIST,
       FIFO_LOST, PARITY_ERRORS, the gated groups' loads, the MBIST edges,
       resets on the pulse registers, the quiet flush's end and trig_out in a
       core reset
   * - ``make case-quiet-flush-end``
     - Core 0's second sync accepted from 2 cycles before to 5 cycles after
       the end of a quiet flush, then syncs of every core and an activate.
       RETIRED must count the activate before any later quiet flush and
       within 600 ns of its beat 1. RTL only.
   * - ``make case-trig-out-core-reset``
     - Core resets (CTRL) at four points of the trig_clk period and MBIST
       starts at two, while violations of 60 tasks hold the pins high. Every change of trig_out
       must fall on an update edge, and the pins must be low from the first
       update edge of the reset. RTL only.
   * - ``make case-drop-alert-CASE``
     - One of the drop alert's directed cases at RTL: rate, latency, shared,
       register, resets, capture, write or saturated
   * - ``make alert-cases``, ``make alert-cases-netlist``
     - The drop alert's eight cases on rtl/, and on the final netlist with
       CTRL bit 2 bound to reg_block's drop_alert_q flop
   * - ``make alert-test``
     - The register, rate, write and saturated cases of the drop alert and
       the two cases above, for CI
   * - ``make capture-paths``
     - The capture cycle's worst hold by kind at the slow and fast corners,
       and scan_en's tree with the tester's strobes
   * - ``make spares``
     - The spare groups of a layout (complete, tied, open) and the farthest
       register from a group
   * - ``make congestion``
     - The global route's overflow over the placement (doc/congestion.png)
   * - ``make mbist-netlist``
     - March C- on the final netlist with the kit's macro models and with one
       stuck macro
   * - ``make ir-maps``
     - Power and IR of the virus and the workload over their steady windows,
       and the four IR maps in doc/
   * - ``make pinout``
     - The pinout, die and supply pad current tables of these notes
       (doc/pinout.rst)
   * - ``make picture``
     - The floorplan and routed pictures in doc/
   * - ``make model``
     - The two Murphi models of the ordering, outside CI
