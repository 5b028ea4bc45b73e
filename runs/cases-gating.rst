Directed cases for the clock-gated RTL
======================================

Release 1.1 clocks the rarely loaded register groups through ``clock_gate``, with each group's former
load condition as the enable, and holds the SRAM read and write enables low outside an access
(Hinnoya-RTA specification, section Clock gating). The review of that change found that no run showed
the gated groups of reg_block loading exactly as before (finding 9) and that no check saw A_REN and
A_WEN held low while A_MEN is low (finding 10), both in Hinnoya-RTA design review, section Clock
gating review. The sign-off mutation check also left mutant 92, in the clear of TABLE_RDATA, as a
survivor of the locked bench. Four directed cases answer these. Each is a target of ``make cases``, run
on the RTL through the simulator wrapper ``tools/sim_run.sh``.

The three reg_block cases use the harness ``gating_tb``, which drives the chip at its pins and reads
every result over the ring. Beside the reads, the harness judges the internal registers in the middle
of every core cycle:

- Each of the 20 counters against the load rule of release 1.0, in which a pulse adds one unless the
  count is 0xFFFF_FFFF and every core reset clears it.
- HOLDOFF, QUIET_LIMIT, TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI and TABLE_RDATA against the values
  written over the ring. A register may change only while the ring access that loads it is under way.

The memory case binds a monitor to each of the 14 macros inside the locked bench's own runs, with the
bench unchanged. At every rising edge of A_CLK from the first known A_MEN on, it fails on A_REN or A_WEN
high or unknown while A_MEN is low, and it counts the cycles with A_MEN high.

Cases
-----

========================  ===========================  ================================================  ========
Case                      Target                       Outcome checked                                   Run time
========================  ===========================  ================================================  ========
counter_saturation        ``case-counter-saturation``  Each counter deposited below 0xFFFF_FFFF counts   2.6 s
                                                       real pulses exactly, stops at the top and holds
                                                       under more pulses. All 20 read 0 after a soft
                                                       core reset, after MBIST and after rst_n
register_loads            ``case-register-loads``      200 random writes of the six registers, table     13.1 s
                                                       commands, writes elsewhere, sync traffic and
                                                       core resets, with all six read after each
table_rdata               ``case-table-rdata``         TABLE_RDATA keeps a bounds word through ten       1.2 s
                                                       writes with bit 0 clear while table 6 is
                                                       selected, and ten with table 7. A read of
                                                       either table clears it
memory_enables            ``case-memory-enables``      A_REN and A_WEN low whenever A_MEN is low, at     8.4 s
                                                       every macro, through the workload and virus runs
========================  ===========================  ================================================  ========

The run times are for one target on its own. ``GATING_DESIGN`` names the RTL of the four targets and
defaults to ``rtl``. It may instead name one file that holds a changed copy of the whole RTL, which is
how the planted faults below were run.

Counter saturation
------------------

A count of 2^32 pulses cannot be simulated, so each counter is deposited near the top. The harness
forces ``u_core.u_reg_block.g_counter[i].count_q`` to the value and releases it at once, in the low
phase of clk and in a cycle without a pulse. The register keeps the value until its gated clock loads
it again. Every pulse after that comes from traffic at the pins.

=======================  ============  ====================================================================
Counter                  Deposited     Pulses from the pins
=======================  ============  ====================================================================
MSG_COUNT, RETIRED       0xFFFF_FFF0   Activations of core 0, released by a sync of every core
BUSY_CYCLES              0xFFFF_FE6F   The same activations, held about 1 us and then 3 us
FORMAT_ERRORS            0xFFFF_FFF0   Reserved event codes, then beat 0 with bit 15 set
FRAMING_ERRORS           0xFFFF_FFF0   Beats with trace_ctl 11
SEQ_ERRORS               0xFFFF_FFF0   Starts of tasks with no activation
ACT_OVERRUNS             0xFFFF_FFF0   Activations of task 90 beyond the pending one
VIOLATIONS               0xFFFF_FFF0   Finishes of monitored task 60, 40 ticks against a bound of 1
LATE_EVENTS              0xFFFF_FFF0   Events of the silent core 5, older than an event of core 0 that
                                       a holdoff of 0x40 released
PARITY_ERRORS            0xFFFF_FFF0   Activations of core 3 with bit 32 of its queue macro stuck at 0
FIFO_LOST                0xFFFF_FFFC   Three rounds of two runs of lost messages, clk slowed to 1 us
DROPS                    0xFFFF_FF9B   268 events for each core with the merge stopped, then 10 more
DROPS_CORE0 to 7         0xFFFF_FFF3   The same
=======================  ============  ====================================================================

Each counter is read over the ring below the top (0xFFFF_FFFA for most), at the top, and again after
more pulses. BUSY_CYCLES is read below the top only as a range, because its count depends on the
merge. The drops give the head window, 3 on every core, and DROPS below the top is checked against
the sum of the eight DROPS_CORE counts. The counters stood at 0xFFFF_FFFF from their pulses before the
soft core reset, and were deposited there again before MBIST and before rst_n.

Pulses seen at reg_block in the run of ``make case-counter-saturation`` at commit 5b8ab7b, seed 1,
passing with 176 checks:

=================  ======  ============
Counter            Pulses  At the top
=================  ======  ============
MSG_COUNT          2,517   2,491
FORMAT_ERRORS      21      5
FRAMING_ERRORS     20      5
FIFO_LOST          6       3
DROPS              152     52
LATE_EVENTS        20      5
RETIRED            163     148
BUSY_CYCLES        1,489   1,089
VIOLATIONS         20      5
SEQ_ERRORS         20      5
ACT_OVERRUNS       20      5
PARITY_ERRORS      20      5
DROPS_CORE0 to 7   19      7 each
=================  ======  ============

Every counter stopped at 0xFFFF_FFFF and held it under the pulses counted in the last column, and
never left the load rule of release 1.0 in any cycle. All 20 read 0 after each of the three core
resets in the Hinnoya-RTA interface, section Registers. After the soft reset, three syncs and one
reserved code gave MSG_COUNT 3 and FORMAT_ERRORS 1.

Register loads and TABLE_RDATA
------------------------------

The random case keeps a model of every table word written and of the reset values, so that a table
read predicts TABLE_RDATA. Address bits 1:0 are drawn at random, and the writes elsewhere go to
read-only, write-only and unmapped registers, to MBIST_CTRL with bit 0 clear and to the monitor slots.
From the run at commit 5b8ab7b, seed 1::

    register loads: 200 operations, 15 table writes, TABLE_RDATA loaded 7 times, cleared 1 times and kept through 0 writes with table 6 or 7 selected
    register HOLDOFF 15
    register QUIET_LIMIT 25
    register TABLE_ADDR 18
    register TABLE_WDATA_LO 25
    register TABLE_WDATA_HI 20
    register TABLE_RDATA 6
    case register_loads: 1214 checks, 0 failures

The numbers after each register are the new values it took. Seed 1 never wrote a register with bit 0
clear while TABLE_RDATA held a word and table 6 or 7 was selected. Seeds 2 and 3 did so one and two
times. The directed case table_rdata makes that situation 20 times::

    table rdata: a bounds word kept through 20 writes with bit 0 clear and table 6 or 7 selected, and cleared by 2 reads of those tables
    case table_rdata: 64 checks, 0 failures

Mutant 92
~~~~~~~~~

``signoff run signoff/hinnoya.toml --only mutants -j 4`` on the RTL of commit 6e21278 names the survivor
at line 421 of reg_block as::

    survivor 92 (control): rtl/reg_block.sv:421: 'cmd_addr_q == ADDR_TABLE_CMD' stuck at 1, in the logic of u_core.u_reg_block.table_rdata_clear

With the mutant, any write with bit 0 clear while TABLE_ADDR selects table 6 or 7 clears TABLE_RDATA,
where only a read of those tables should. The locked bench never leaves a word in TABLE_RDATA with
table 6 or 7 selected. The same change, made in a copy of the RTL (``tests/cases/faults/table_rdata_clear.patch``),
fails case-table-rdata at the first such write, and the case passes on the RTL. The case kills the
mutant. The sign-off figure stays as it was (28 of 30 caught over all modules and 16 of 20 in control
logic, with 92 among the survivors), because the mutation check runs the locked bench alone.

Memory enables
--------------

Cycles with A_MEN high in the workload and virus runs of the locked bench, seed 1, from
``make case-memory-enables`` at commit 5b8ab7b. The runs take 93,842 and 133,294 core cycles, reset
included. No cycle had A_REN or A_WEN high while A_MEN was low, and both bench runs passed.

==========  ==================  ==================
Macro       Workload            Virus
==========  ==================  ==================
queue0      1,090 (1.16%)       530 (0.40%)
queue1      1,070 (1.14%)       578 (0.43%)
queue2      1,030 (1.10%)       574 (0.43%)
queue3      1,082 (1.15%)       542 (0.41%)
queue4      1,046 (1.11%)       498 (0.37%)
queue5      1,020 (1.09%)       566 (0.42%)
queue6      1,032 (1.10%)       560 (0.42%)
queue7      730 (0.78%)         552 (0.41%)
tracker_a   8,358 (8.91%)       4,658 (3.49%)
tracker_b   8,358 (8.91%)       4,658 (3.49%)
response    852 (0.91%)         1,594 (1.20%)
jitter      852 (0.91%)         1,594 (1.20%)
log         352 (0.38%)         929 (0.70%)
bounds      374 (0.40%)         794 (0.60%)
==========  ==================  ==================

The monitor was also run once in the other eight tests of the locked bench (mbist, resets, reset_min,
errors, ordering, ring_tables, trigger_latency, quiet), which passed with no breach. The target runs
only the workload and virus, set by ``MEMORY_ENABLES_TESTS``. The monitor is bound in the three
reg_block cases too, which fail on any breach.

Planted faults
--------------

Each fault is a patch in ``tests/cases/faults/``, applied to a copy of the RTL in the build folder,
never to ``rtl/``. Every copy was made and run in this way, shown for the first::

    mkdir -p build/cases-faults/faults/counter_wraps && cp -r rtl build/cases-faults/faults/counter_wraps/
    patch -d build/cases-faults/faults/counter_wraps -p1 < tests/cases/faults/counter_wraps.patch
    (cd build/cases-faults/faults/counter_wraps && cat $(cat rtl/files.f) > rtl.sv)
    make case-counter-saturation GATING_DESIGN=build/cases-faults/faults/counter_wraps/rtl.sv \
        CASES_OUT=build/cases-faults/faults/counter_wraps/out

======================  ===========================================  =============================================
Case                    Planted fault (patch)                        First lines printed
======================  ===========================================  =============================================
counter_saturation      The counter gates open on every pulse,       MSG_COUNT holds 0x00000000, the load rule
                        without the saturation term                  gives 0xffffffff (90,483.5 ns), then over the
                        (``counter_wraps``)                          ring MSG_COUNT is 0x14, expected 0xffffffff
register_loads          The gate of TABLE_WDATA_HI opens on a        TABLE_WDATA_HI changed to 0xfaa83b12,
                        write of TABLE_WDATA_LO (``wdata_hi_gate``)  expected 0x0 (87,651.1 ns), then
                                                                     TABLE_WDATA_HI after operation 2 is
                                                                     0xfaa83b12, expected 0x0
table_rdata             Mutant 92 (``table_rdata_clear``)            TABLE_RDATA changed to 0x0, expected
                                                                     0x2468ace013579bde (80,774.5 ns), then
                                                                     TABLE_RDATA after even writes with table 6
                                                                     selected is 0x0, expected 0x2468ace013579bde
memory_enables          The 256x64 wrapper takes the enables of      memory enables: 14 macros seen, 0 missing,
                        release 1.0, A_WEN from write and A_REN      450438 cycles with A_REN or A_WEN high or
                        from !write (``memory_enables_free``)        unknown while A_MEN was low
======================  ===========================================  =============================================

Each failing run ended with CASE FAIL and a non-zero exit. In the memory run the five 256x64 macros
(tracker_a and tracker_b 85,484 cycles each, response and jitter 92,990, log 93,490) breached from the
first clock edge, and the 256x48 and 64x64 macros none. The locked bench itself passed that run.
Mutant 92 passed case-counter-saturation and case-register-loads at seed 1, and failed
case-register-loads at seeds 2 and 3. The wdata_hi_gate fault also failed case-table-rdata.

Not checked
-----------

- Every case ran on the RTL alone, in the simulator that ``tools/`` names. None ran on a netlist or in
  the simulator of the sign-off bench, and none of the planted faults is a row of the sign-off faults
  check.
- The reg_block cases use the project's SRAM model in place of the kit's macro models, as the other
  directed cases do. The memory case runs the kit's models.
- The deposits skip all but the last 16 (at most 400) values of each counter. The carry into the upper
  bits is only exercised by the counts from 0 after the resets, which stay small.
- scan_en was held at 0, so no gate was seen with test_enable high, and the scan capture cycle of
  review finding 4 is untouched. Simulation without delays says nothing of the enable timing at the
  gates (findings 1 and 2).
- The memory monitor samples at the rising edge of A_CLK, so a glitch between edges would pass.
- The random case draws its situations. At seed 1 it does not reach the one that mutant 92 changes.
