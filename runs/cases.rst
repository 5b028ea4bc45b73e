Directed cases beyond the pins
==============================

Four behaviours of the specification cannot be raised by the bench at the pins: the queue-full race
between two FIFO words, an MBIST fail bit, FIFO_LOST and PARITY_ERRORS. Each now has a directed
simulation of the RTL in ``tests/``, run by ``make cases`` through the simulator wrapper. The harness
``cases_tb`` drives the chip at its pins, reads every result over the ring and judges it against the
Hinnoya-RTA interface. It ends with ``CASE PASS``, or prints each miss and exits non-zero.

Two models take the place of parts that the RTL simulation cannot disturb:

- ``sram_model`` is written from the macro's pin list and its datasheet's operation table (port
  select by A_BIST_EN, bit masks, write-through, DOUT held between reads). It replaces the kit's
  three macro models in these runs, and can make one bit of every word of a named macro read as a
  constant.
- A ``sync_bit`` model replaces the synchronizer wrapper in the race case alone. A change that
  arrived since the last edge resolves one edge early, as usual or one edge late, drawn at random
  with the run's seed. The whole word moves at once, so a Gray pointer keeps its meaning.

A monitor bound to every macro counts the BIST accesses at its pins and checks the datasheet's rule
that no access is sampled in the cycle before, at or after a change of A_BIST_EN.

Cases
-----

================  ========================  ==========================================  =========
Case              Target                    Outcome checked                             Run time
================  ========================  ==========================================  =========
queue_full_race   ``case-queue-full-race``  Queue of core 5 at 255, two messages at     2.2 s
                                            the port's peak: QUEUE_LEVEL 256, DROPS
                                            and DROPS_CORE5 1, MSG_COUNT all taken.
                                            Repeated until the pair reached the demux
                                            in consecutive cycles in three rounds
mbist_fault       ``case-mbist-fault``      Each of the 14 macros in turn with one      2.7 s
                                            stuck bit (stuck at 0 and 1 alternately):
                                            MBIST_STATUS 0x6 with exactly that
                                            macro's fail bit, then 0x2 with none.
                                            2,560 BIST accesses at each 256-word
                                            macro, 640 at the bounds table
fifo_lost         ``case-fifo-lost``        clk slowed to 1 us: 12 messages, then 3,    0.4 s
                                            at the port's peak. FIFO_LOST 2 (one per
                                            run of lost messages), MSG_COUNT 48 of 55
parity_errors     ``case-parity-errors``    Bit 32 of queue 3 stuck at 0, 400 events    0.4 s
                                            of all cores: PARITY_ERRORS equals the
                                            entries of core 3 whose bit 32 was 1,
                                            RETIRED counts all 400
================  ========================  ==========================================  =========

The first self-test of the mbist_fault case starts while events flow at the port's peak. All four
cases passed with seed 1 on the RTL at commit 6feb09b::

    queue_full_race: core 5, window 3, 9 rounds, 3 with the pair in consecutive cycles; synchronizer changes resolved early 1229, late 1173
    mbist tracker_b bit 4 stuck at 1: MBIST_STATUS 0x02000006, done seen 21.20 us after the start packet
    mbist no stuck cell: queue0 took 2560 BIST accesses, 1280 reads, A_BIST_EN high for 2564 core cycles
    fifo_lost: clk period 1000.0 ns, 15 messages at the port's peak, FIFO_LOST 2
    parity: 400 events, 24 of them stored with bit 32 of queue 3 flipped, PARITY_ERRORS 24

Every case also passed with seeds 2 to 5, where the race case needed 26, 42, 17 and 42 rounds of at
most 80 for its three races. With the
RTL's own synchronizer wrapper in place of the model it failed, because the race never happened in 30
rounds.

Faults
------

Each case was seen to fail on a planted fault, through the faults check
(``signoff run signoff/hinnoya.toml --only faults``, 4 of 4 caught in 12 s).

================  =================================================  =================================================
Case              Planted fault                                      First lines printed
================  =================================================  =================================================
queue_full_race   Full ignores the write held in the demux           QUEUE_LEVEL after the pair is 0x101, expected
                  register                                           0x100
mbist_fault       Compare of the 256x64 wrapper never fails          tracker_a bit 61 stuck at 0: MBIST_STATUS at the
                                                                     end is 0x2, expected 0x1000006
fifo_lost         The receiver never sends the lost marker           FIFO_LOST after two runs of lost messages is 0x0,
                                                                     expected 0x2
parity_errors     A bad entry is never counted                       PARITY_ERRORS is 0x0, expected 0x18
================  =================================================  =================================================

The rule check at the macro pins was seen to fail with an MBIST settle count of one cycle (bist_en
raised one edge after the core reset), at six of seven seeds, on functional requests still under way.

Mutants
-------

Mutant 9 (the compare of tracker table B stuck at 0) is caught by ``case-mbist-fault``, whose run with
a stuck bit in tracker table B expects MBIST_STATUS 0x0200_0006. With the fail flag of that wrapper
alone held at 0, which is the mutant's effect, the case failed on that run only::

    CASE FAIL at 287083.1 ns: tracker_b bit 4 stuck at 1: MBIST_STATUS at the end is 0x2, expected 0x2000006

Three survivors of the sign-off mutation check on the RTL had no better test: mutant 4 (the MBIST
settle count one cycle short) and mutants 107 and 108 (called 105 and 106 in earlier records), which
take the reset off two pulse registers. Each now has a directed case of its own, and the faults check
plants each change as a patch. The mutation check itself still runs only the locked bench, so it
counts the three as survivors as before.

=======  ===============================================  ==============================  ======================================
Mutant   Change                                           Before                          After
=======  ===============================================  ==============================  ======================================
4        ``mbist_ctrl.sv:93``, settle count 2 instead     passed the mbist case with 12   ``case-mbist-settle`` fails on 64 of
         of 3                                             seeds, rule check included      109 checks
107      ``trigger_unit.sv:133``, pseudo_valid_s5 never   reached by no case              ``case-reset-pulses`` fails: one log
         reset                                                                            write with the core reset low
108      ``task_tracker.sv:383``, act_overrun_pulse       reached by no case              ``case-capture-reset`` fails:
         never reset                                                                      ACT_OVERRUNS 1 after the reset
=======  ===============================================  ==============================  ======================================

Mutant 4 raises bist_en one edge early and ends the test one edge early. It still meets the
datasheet's rule, because the last functional request is sampled at edge 1, and the ring cannot
resolve one core cycle of the test's length. The specification now gives every edge of the test at
the macro pins, counted from the edge at which mbist_ctrl takes the start (*Hinnoya-RTA
specification*, section Memories and MBIST). ``make case-mbist-settle`` starts MBIST while events
flow at the port's peak, records these edges at all 14 macros through a probe bound to the macro
models, and compares each with that table. It passed on the RTL at commit 7db884e, and with seeds 2
to 8::

    edges queue3 A_BIST_EN 4 to 2567, BIST requests 6 to 2565, functional requests to 0 and from 2850
    edges bounds A_BIST_EN 4 to 2567, BIST requests 6 to 2373, functional requests to -1 and from 2571
    edges core: running sampled high 1 to 2568, core reset low 2 to 2569
    case mbist_settle: 109 checks, 0 failures

With the settle count planted as 2 (``tests/faults/mbist_settle.patch``) every edge after the start
moved one edge earlier::

    CASE FAIL at 37803.1 ns: running last sampled high at edge 2567, expected 2568
    CASE FAIL at 37803.1 ns: queue0: A_BIST_EN first sampled high at edge 3, expected 4
    case mbist_settle: 109 checks, 64 failures

Mutant 107 differs from the RTL only between the assertion of a reset and the next clk edge, because
pseudo_valid_s5 loads pseudo_valid_s4 at every edge and pseudo_valid_s4 has the same reset. If a log
write is at stage 5 in that time, log_write stays high and the log macro samples the write at that
edge with the core reset low. Nothing else follows at the chip pins. pseudo_valid_s6 is still held in
reset at that edge. The word written is overwritten by the clear engine, which writes all 256 log
words after every core reset, and reg_block refuses every table access until it ends. After MBIST,
March C- writes every word before it reads one. In test mode, where a pulse of rst_n can lie between
two edges, pseudo_valid_s6 also loads 1 and tbl_done rises once, but reg_block has been reset by the
same pulse and takes tbl_done only while it waits for a table access. The mutant is therefore
equivalent at the pins and at every table word and register that the specification names, and the
case below reads log word 77 as zero with and without it. What differs is the write itself. The
specification now states that no macro samples a functional request while the core reset is low,
and ``make case-reset-pulses`` checks this at all 14 macros. It asserts rst_n for 200 ns in
mid-traffic, 1 ns after the edge at which a table write of log word 77 reaches stage 5, and again
after an edge at which the activation overrun pulse is high. After each reset it reads the log word,
LOG_POINTER, ACT_OVERRUNS, SEQ_ERRORS and RETIRED over the ring. On the RTL, with seeds 1 to 6::

    reset on the log write at 0 requests with the core reset low
    reset on the overrun: ACT_OVERRUNS 0, 0 requests with the core reset low
    case reset_pulses: 10 checks, 0 failures

With pseudo_valid_s5 planted without its reset (``tests/faults/reset_pulses.patch``)::

    reset request at cases_tb.dut.u_core.u_trigger_unit.u_log.u_macro at 22896.5 ns, with the core reset low
    CASE FAIL at 28643.1 ns: functional requests with the core reset low, reset on a log write is 0x1, expected 0x0
    case reset_pulses: 10 checks, 1 failures

In this four-state simulator the planted change also stops every case that uses the macro model at
the first clk edge, where the register without reset is still unknown and the model reports an
unknown memory enable.

Mutant 108 is equivalent in functional and MBIST modes. act_overrun comes from the stage 3 registers,
which are reset, so the register loads 0 at the first edge after the reset is asserted. At that edge
the counters are still in reset, because the core reset is released on clk only after it has been
low at one edge at least (chip_rst_n two edges after rst_n rises, core_rst_n one more). The reset on
the overrun in ``case-reset-pulses`` confirms this, since with the change planted ACT_OVERRUNS still
reads 0 and the case passes. In test mode rst_n drives every reset directly (section Resets), and a
tester pulses it with the clock held, as in a scan capture cycle. ``make case-capture-reset`` runs the
chip with test_mode high and scan_en low, with every clock on clk at 40 ns. Three activations of one
task make ACT_OVERRUNS 1, a reset with the clock held clears it, and the same activations are sent
again. rst_n is then pulsed for 200 ns with clk held low, right after the edge at which the overrun
pulse is high, and ACT_OVERRUNS must read 0. On the RTL, with seeds 1 to 6::

    reset in test mode on the overrun pulse: ACT_OVERRUNS 0
    case capture_reset: 8 checks, 0 failures

With act_overrun_pulse planted without its reset (``tests/faults/capture_reset.patch``) the first
edge after the pulse counted the stale pulse::

    CASE FAIL at 53263.7 ns: ACT_OVERRUNS after a reset on the overrun pulse is 0x1, expected 0x0
    case capture_reset: 8 checks, 1 failures

Both reset patches also failed their cases with seeds 2 to 4. Each patch was first applied to a copy
of the tree. The faults check (``signoff run signoff/hinnoya.toml --only faults -j 4``) then passed
11 of 11 items in 105 s, and printed for the three new ones::

    mbist_settle   the command exited with 2 and printed 'A_BIST_EN first sampled high at edge 3'
    reset_pulses   the command exited with 2 and printed 'functional requests with the core reset low'
    capture_reset  the command exited with 2 and printed 'ACT_OVERRUNS after a reset on the overrun pulse'

``make cases`` passed on the RTL at commit 5537481 with the three new cases included (11 targets in
29 s), and ``make mbist-netlist-pass`` still passed on the final netlist with the changed harness.

Not checked
-----------

The four cases ran on the RTL only, in the simulator that ``tools/`` names, not on a netlist and not
in the simulator of the sign-off bench. The synchronizer model draws its early and late resolutions
at random and does not model the time at which a change arrives. The stuck cell is a whole column of
one macro. Other macro faults (coupling, address decoder) were not modelled.

The three cases for the mutants also ran on the RTL only. The probe that they bind reads RTL names
(mbist_ctrl's start and running, core_rst_n, pseudo_valid_s5 and act_overrun_pulse), so they cannot
run on a netlist as they stand. The test-mode case runs trace_clk and ring_clk on clk, as the chip
does in test mode, and a scan shift around the reset, which would test the same registers on the
netlist, was not tried. The edges of the MBIST table were measured in one clock domain, with no
delay at the macro pins.
