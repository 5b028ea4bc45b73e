Derivative RTL
==============

The derivative's RTL is the drop alert's patched copy with derivative/log2k/rtl.patch, which ``make log2k-copy``
applies in build/log2k/src. The patch replaces the log's 256x64 wrapper by sram_2048x64.sv around
RM_IHPSG13_1P_2048x64_c2_bm_bist and changes only what follows from the deeper log. Every run below was made on
2026-12-25 with the RTL patch of commit 7006920, the constraints of commit dd6110b and the settings file of
commit 3d86dc4.

Changes
-------

The log's macro gives A_DOUT 9.05 ns after A_CLK at the slow corner, more than the 7.299 ns period. Every
access to the log therefore comes at edge 5 of its slot, table reads included (the base read at edge 4), so
two accesses are always two edges apart. The wrapper loads its DOUT register (rdata) only at the second edge
after a read, and the trigger unit answers a log access at edge 7, one cycle later than the base, with the
word taken from that register directly. Two assertions in sram_2048x64 guard the multicycle that the
constraints give this path: access_spacing (no access on the edge after another, through either port) and
dout_capture (rdata loads only two edges after a read).

=====================  ==========================================================================================
Item                   Derivative
=====================  ==========================================================================================
ID                     0x4852_4132
LOG_POINTER            [10:0] index of the next word, [11] wrapped. The base's flag in bit 8 moves to bit 11
TABLE_ADDR             [10:8] table and [7:0] index as in the base, [18:16] the log's index bits 10:8, ignored by
                       the other tables. Bits 18:16 and 10:0 read back as written
Table access path      the index is 11 bits wide from reg_block through the merge and the tracker
Clear                  one write every second cycle, index 0 to 2047, 4,096 cycles. The 256-word tables take the
                       first 256 writes and the bounds the first 64
MBIST                  11-bit bus. Pass 1 tests the 13 other macros over 256 addresses at one request per edge.
                       Pass 2 tests the log over 2,048 addresses at one request every second edge, with its own
                       enable (bist_log_en) and its check one cycle later. A macro's request and check are gated
                       by its own enable and by the bus address bits above its own
=====================  ==========================================================================================

Synthesis
---------

tools/synth.tcl, with the thread count lowered to 4 in a scratch copy, was run on build/log2k/files.f with
``WINDOW=3``, ``MEMORY_SIZES="256x48 256x64 64x64 2048x64"`` and ``FLOW_GRADE=derivative/log2k/settings.tcl``.
No constraint line failed in synthesis, so the multicycle's pins and registers were found.

=================  ==============  ==============
Count              137 MHz chip    Derivative
=================  ==============  ==============
Cells              28,387          28,715
Standard cells     28,292          28,620
Registers          6,544           6,598
Macros             14              14
Area (um2)         2,774,501       3,178,145
=================  ==============  ==============

The 137 MHz column is build/flow/synth of the 137 MHz chip. Both estimates miss trig_clk by 1.29 ns on the
trig_out port path before layout, as the base always has.

The log read was timed on that netlist with the kit's slow Liberty and ideal clocks, through the log macro's
A_DOUT, in each mode's constraints (setup and hold slack in ns):

========  ==========================  ==========================
Mode      log_read_multicycle set     without it
========  ==========================  ==========================
func      +4.58, hold +8.60           -2.72, hold +8.60
mbist     +4.58, hold +8.60           -2.72, hold +8.60
scan      +29.98 (one 40 ns cycle)    +29.98
capture   +29.98 (one 40 ns cycle)    +29.98
========  ==========================  ==========================

Without the variable, write_sdc and the worst path of every group were the same for the constraints before
and after commit dd6110b in all four modes, on the 137 MHz final netlist and on a derivative netlist, with no
settings file and with the 156.25 MHz grade's.

Simulation
----------

The derivative's bench (the locked bench with its patch) was built in Verilator with the command line of
sign-off's bench check. All ten runs passed, in 24.6 s of run time added over the runs. The same ten runs
also passed in the simulator through ``tools/sim_run.sh`` with the kit's 2048x64 model added.

The directed bench derivative/log2k/tests/directed/log2k_tb.sv drives the chip at its pins with a log model
(log_read_model.sv) whose A_DOUT is wrong from 3.3 ns to 9.05 ns after a read. It was run with
``OUT=DIR derivative/log2k/tests/directed/run.sh`` after ``make log2k-copy``, which runs the simulator, and
from a scratch build in Verilator, with the same results:

===============  ==========================================================================================
Test             Result
===============  ==========================================================================================
clear            pass, 53 checks. A core register is refused in the clear, STATUS shows it cleared 4,787
                 cycles after rst_n (polled, at least 4,096 required), and log words 0, 1, 255, 256, 1024,
                 2046 and 2047 read 0
log              pass, 166 checks. 2,050 violations with 36 table reads of the log among their writes,
                 LOG_POINTER 0x802, words 0, 1, 2, 255, 256, 1443 and 2047, a ring write of word 1443,
                 bounds bits 18:16 ignored, and a soft reset's clear
mbist            pass, 119 checks. Done seen 43,864 cycles after the start (at least 43,520), status 0x2
mbist_stuck      pass, 119 checks. Log word 1234 bit 17 stuck at 1 gives status 0x1000_0006, the log's
                 fail bit alone
===============  ==========================================================================================

The derivative's directed cases, ``make log2k-cases`` with its output in a scratch folder, passed all ten.

Planted faults
--------------

Each fault in derivative/log2k/tests/faults is applied to a copy of the derivative's RTL by
``OUT=DIR derivative/log2k/tests/directed/run.sh derivative/log2k/tests/faults/NAME.patch``, which passes only
if some test fails:

=======================  ==============================================  ===================================
Fault                    Change                                          Failed tests
=======================  ==============================================  ===================================
read_at_edge4            the log's table read at edge 4, as in the base  log, on access_spacing
clear_every_cycle        the clear writes on every cycle                 all four, on access_spacing
capture_one_edge         rdata loads at the first edge after a read      all four, on dout_capture and data
=======================  ==============================================  ===================================

The first plant fails only where a table read follows a violation's write in the next slot, so the log test
sends its messages with zero to two idle beats between them. Without those, every read came five cycles after
a write and the plant passed. In the simulator the log test reported::

    ERROR: .../src/rtl/sram_2048x64.sv:89: [ProcAssertFail] concurrent assertion failed

and in Verilator it stopped at the first failure::

    [76296000] %Error: sram_2048x64.sv:89: Assertion failed in log2k_tb.dut.u_core.u_trigger_unit.u_log.access_spacing

Not run
-------

No layout, gate-level simulation, equivalence check, coverage or mutants were run on this RTL, and the log
read's hold was timed at the slow corner only. The table answer of a log read now runs from the log's rdata
through the trigger unit's and the core's multiplexers into reg_block in one cycle, and its length on the
larger die is not yet known. The two registers that delay a read for rdata have no reset, because self-test
reads come while the core is in reset, so an RTL simulation from a random start could see dout_capture fail
in its first two cycles. Sign-off's bench check starts from zeros.
