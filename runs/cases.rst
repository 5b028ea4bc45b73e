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

Mutant 4 (settle count 2 instead of 3) stays a survivor. It raises bist_en one cycle earlier and ends
the test one cycle earlier. The last functional request is sampled at the first edge after MBIST
starts, so bist_en still changes with no access in the cycle before or after it: the mutant passed
the mbist case with 12 seeds, rule check included. The specification gives the test length only as at
least 2,560 cycles, and the ring samples MBIST_STATUS through a synchronized handshake with 40 ns bits,
so no test at the pins or over the ring can resolve one core cycle. Mutants 105 and 106 (pulse
registers without reset) are reached by none of these cases.

Not checked
-----------

The four cases ran on the RTL only, in the simulator that ``tools/`` names, not on a netlist and not
in the simulator of the sign-off bench. The synchronizer model draws its early and late resolutions
at random and does not model the time at which a change arrives. The stuck cell is a whole column of
one macro. Other macro faults (coupling, address decoder) were not modelled.
