Derivative log cases
====================

The directed cases of hinnoya_log2k drive the derivative at its pins through the harness of the 137 MHz
chip's cases. ``cases_tb`` is copied into ``build/log2k/cases-src`` with five counted changes (the log's
20,480 self-test accesses, 400 polls of MBIST_STATUS, 120 polls of STATUS for the 4,096-cycle clear, the
log index in TABLE_ADDR bits 18:16, and a branch to the derivative's cases), and the derivative's cases are
read into the copy from ``derivative/log2k/tests/benches/log2k_cases.svh``. The copy fails to build if any
other line changes.

A model and three probes stand beside the kit's parts:

- The log model (``log_macro.sv``) takes the place of the kit's 2048x64 model. It holds the port select,
  masks and write-through of the project's SRAM model, and it keeps the complement of a read's word on
  A_DOUT until the edge after the read has passed. A DOUT register that loads one edge early therefore
  takes a wrong word, in a simulation without timing. The model can also hold one cell of one word stuck.
- A probe at the log's pins fails the run on any access, functional or self-test, that follows another on
  the next edge, and keeps the functional accesses with their edge. A second probe keeps the first and last
  self-test access of every macro.
- The clear-read case alone binds a probe to reg_block's access state and the clear's end, so it runs on
  the RTL only.

Cases
-----

=============================  ============================================  ============================================
Target                         Drives                                        Checks
=============================  ============================================  ============================================
``log2k-case-wrap``            Tasks 16 to 23 watched with a response        ID 0x4852_4132. LOG_POINTER 0x101, 0x7FF,
                               bound of 1, one per core, 2,053 finishes      0x800 and 0x805 after 257, 2,047, 2,048 and
                               that break it, read back through TABLE_ADDR   2,053 violations. Words 0 to 4 hold
                               bits 18:16, then a core reset                 violations 2,048 to 2,052, word 5 onwards
                                                                             the oldest kept, 33 words read back and all
                                                                             2,048 at the model. After the core reset
                                                                             LOG_POINTER 0 and every word 0
``log2k-case-slot``            A table read or write of the word that a      The access reaches the log's pins 2 edges
                               violation writes, the finish sent a chosen    before and 2 edges after the violation's
                               number of trace_clk cycles into the           write, for a read and for a write, within
                               TABLE_CMD packet and moved until the access   16 trials each. The outcome is that of the
                               takes the slot just before, then just after   slot order (table below). No access meets
                                                                             the violation's write on one edge
``log2k-case-clear-read``      rst_n of 160 ns released at a chosen time     A read taken in the first cycle after the
                               after a ring_clk edge, then a TABLE_CMD read  clear is accepted and reads 0, one taken in
                               a chosen number of ring_clk cycles later,     the clear's last cycle is refused
                               moved until reg_block takes it in the first   (status 10). Log word 2047, written before
                               cycle after the clear, then in its last       each reset and cleared last, reads 0
``log2k-case-resets``          rst_n of 160 ns 1 ns after a                  2,048 clear writes of 0 at the log's pins,
                               violation's write with finishes flowing.      from word 0 up, one every second edge
                               CTRL.core_reset set and cleared by back-to-   (4,094 edges from first to last) and
                               back packets 1,200 edges into a clear, with   nothing else between them, after each of
                               16 messages and a VIOLATIONS read in the      the three resets. STATUS 0b010 and the
                               clear that follows. rst_n of 160 ns 3,000     read refused in the clear, MSG_COUNT 0
                               edges into a clear                            after it, LOG_POINTER and VIOLATIONS 0,
                                                                             words 299, 1500 and 2047 read 0, then a
                                                                             violation is written at word 0
``log2k-case-reset-pulses``    The base's case reset_pulses, with the        As the base
                               log's edge recorder bound
``log2k-case-capture-reset``   The base's case capture_reset in test mode    As the base
``log2k-case-mbist``           A log word read over the ring, then MBIST     MBIST_STATUS 0x2. 2,560 self-test accesses
                               started while events flow                     at each 256-word macro, 640 at the bounds
                                                                             table, 20,480 (10,240 reads) at the log
                                                                             over all 2,048 words, spanning 40,958
                                                                             edges. Each first-pass macro spans 2,559
                                                                             edges, and its last access comes before
                                                                             the log's first. No A_BIST_EN rule breach
                                                                             and no log access on consecutive edges
``log2k-case-mbist-cell``      As above without the read, bit 41 of log      MBIST_STATUS 0x1000_0006 (the log's bit
                               word 1337 stuck at 1                          alone), and the checks above
``log2k-case-mbist-tracker``   As above without the read, bit 17 of every    MBIST_STATUS 0x0200_0006, and the checks
                               word of tracker B stuck at 1                  above
``log2k-case-mbist-fault``     The base's case with a stuck column in each   MBIST_STATUS with exactly that macro's bit,
                               of the 14 macros in turn, then none           then 0x2
=============================  ============================================  ============================================

A table access and a violation's write in neighbouring slots
------------------------------------------------------------

Every log access comes at edge 5 of its slot, so an access in the slot next to a violation's reaches the
macro two edges before or after the violation's write. The outcome is that of the slot order, as the
Hinnoya-RTA interface states for tables in general:

=========================================  ============================================================
Table access to the violation's word       Outcome
=========================================  ============================================================
Read in the slot before the write          TABLE_RDATA holds the word before the violation
Read in the slot after the write           TABLE_RDATA holds the violation's word
Write in the slot before the write         The violation's word replaces the written word
Write in the slot after the write          The written word replaces the violation's word
=========================================  ============================================================

Which slot the access takes is not fixed from the host. From the log of ``make log2k-case-slot`` of
2026-12-25::

    log slot trial 2: read of word 1, finish 270 trace_clk cycles into the packet, -2 edges from the violation's write, word 0xb0b0000200000001
    log slot trial 6: read of word 5, finish 267 trace_clk cycles into the packet, 2 edges from the violation's write, word 0x0010001f10400003
    log slot trial 7: write of word 6, finish 267 trace_clk cycles into the packet, 2 edges from the violation's write, word 0xc0c0000700000006
    log slot trial 8: write of word 7, finish 269 trace_clk cycles into the packet, -2 edges from the violation's write, word 0x0010002710400003

Results
-------

On 2026-12-25 ``make log2k-cases`` passed on the derivative's RTL of commit 3bb47d8 (``build/log2k/files.f``),
with the cases of commit aebddbb, in 46 s on four threads. Each case was also run alone:

=============================  ========  ==========  ==================================================
Target                         Checks    Run time    Lines from its log
=============================  ========  ==========  ==================================================
``log2k-case-wrap``            53        2.8 s       log wrap: 2053 violations, LOG_POINTER 0x805
``log2k-case-slot``            62        2.0 s       read -2 and +2 after 2 and 4 trials, write -2 and
                                                     +2 after 2 and 2
``log2k-case-clear-read``      19        1.3 s       first cycle after the clear reached after 3
                                                     trials (status 01), the last cycle after 1 more
                                                     (status 10)
``log2k-case-resets``          33        1.6 s       2048 clear writes from edge 5 to 4099 after rst_n,
                                                     from 388 to 4482 after the packets of a core reset
``log2k-case-reset-pulses``    10        0.8 s       0 requests with the core reset low
``log2k-case-capture-reset``   8         0.6 s       ACT_OVERRUNS 0
``log2k-case-mbist``           65        2.2 s       MBIST_STATUS 0x00000002, done seen 323.12 us after
                                                     the start packet
``log2k-case-mbist-cell``      66        2.7 s       MBIST_STATUS 0x10000006
``log2k-case-mbist-tracker``   64        2.6 s       MBIST_STATUS 0x02000006
``log2k-case-mbist-fault``     466       22.6 s      15 self-tests, each with the expected status
=============================  ========  ==========  ==================================================

Done is polled over the ring, so its 323.12 us is an upper bound. The log's A_BIST_EN stood high for 40,964
core cycles, the other macros' for 2,564, and the first pass ended 0.04 us before the log's first access.

Two faults of the RTL were found by these cases and mended in the derivative's RTL patch:

- On the first patch (commit 9f36c1b) every BIST request reached the A_BIST_MEN pin of macros whose
  A_BIST_EN was low, the log in the first pass and the other 13 in the log's pass. The self-test cases
  failed on 33,920 breaches of the monitor's rule that neither port accesses a macro while the other is
  selected. Commit 7006920 gates each macro's request by its own enable.
- The log's wrapper registered the bus's check once more (check_delay), so the first pass's last check
  reached the compare in the cycle in which the log's enable rose, and compared the log's DOUT register,
  which no self-test read had loaded, with that check's expected value. The RTL simulation takes an unknown
  compare as no fail, and in silicon the bit would depend on the last word that software read from the log.
  The final netlist of 05:05 showed the log's fail bit unknown from that cycle on, and with a log word read
  over the ring before the start the fault-free case failed on the RTL of commit 7006920::

      CASE FAIL at 391323.1 ns: no stuck cell: MBIST_STATUS at the end is 0x10000006, expected 0x2

  Commit 3bb47d8 takes the check with the log's own enable. The fault-free case keeps the read before the
  start. The stuck-cell cases leave the register unknown, since a false fail of the log would pass them.

Planted faults
--------------

Each case was seen to fail on a fault planted in a copy of the derivative's RTL. The patches lie in
``derivative/log2k/tests/faults``, each with its case and the words that its failure must print, and
``make log2k-fault-NAME`` applies one and passes only if its case fails with those words. On 2026-12-25
``make log2k-faults`` saw all thirteen fail as planted on the RTL of commit 3bb47d8, in 56 s:

===================================  ============================  ====================================================
Fault                                Case                          First failure printed
===================================  ============================  ====================================================
The wrap flag is never set           ``log2k-case-wrap``           LOG_POINTER after 2048 violations is 0x0, expected
                                                                   0x800
The pointer wraps after 256          ``log2k-case-wrap``           LOG_POINTER after 257 violations is 0x801, expected
violations                                                         0x101
DOUT register loads one edge after   ``log2k-case-slot``           trial 1: read 12 edges from the violation, low is
the read, its assertion moved along                                0xefbffffc, expected 0x10400003
reg_block refuses in the cycle       ``log2k-case-clear-read``     table read taken in the first cycle after the clear
after the clear                                                    has status 10
The clear's index is reset by rst_n  ``log2k-case-resets``         after CTRL.core_reset during the clear: clear writes
alone                                                              in order at the log's pins is 0x0, expected 0x800
Stage 5 pseudo-event flag without    ``log2k-case-reset-pulses``   functional requests with the core reset low, reset
reset (the base's fault)                                           on a log write is 0x1, expected 0x0
Overrun pulse without reset (the     ``log2k-case-capture-reset``  ACT_OVERRUNS after a reset on the overrun pulse is
base's fault)                                                      0x1, expected 0x0
The log's pass requests at every     ``log2k-case-mbist``          log accesses on consecutive edges is 0x4fff,
edge                                                               expected 0x0
The log's check taken without its    ``log2k-case-mbist``          no stuck cell: MBIST_STATUS at the end is
own enable                                                         0x10000006, expected 0x2
The log's pass ends at address 255   ``log2k-case-mbist-cell``     MBIST_STATUS at the end is 0x2, expected 0x10000006
The log's wrapper drops BIST         ``log2k-case-mbist-cell``     log words that the self-test reached is 0x100,
address bits 10:8                                                  expected 0x800
The 256x64 compare never fails       ``log2k-case-mbist-tracker``  MBIST_STATUS at the end is 0x2, expected 0x2000006
The log's compare never fails        ``log2k-case-mbist-fault``    log bit 25 stuck at 0: MBIST_STATUS at the end is
                                                                   0x2, expected 0x10000006
===================================  ============================  ====================================================

With the pass at every edge, the RTL's spacing assertion failed as well, and the simulator ended non-zero.
The DOUT fault moves the assertion with the register, so only the log model's late word shows it. The
aliasing wrapper sets the log's fail bit on its own, since its pass reads words that it has just written
through other addresses, so the case catches it by the 256 words that the pins saw.

Netlist
-------

``make log2k-cases-netlist`` runs the wrap, slot and resets cases on a netlist, and ``make
log2k-mbist-netlist`` runs four self-tests: fault-free with the kit's log model and with the project's, log
word 1337 stuck, and tracker B stuck in a copy of the netlist. The netlist is simulated from unknown register
states with the kit's cell and pad models and no timing.

On 2026-12-25 both passed on a copy of the derivative's final netlist built at 05:31 from the RTL of commit
3bb47d8 (sha256 86e4a297a3eb0a43..., ``LOG2K_NETLIST=build/log2k/cases/final/hinnoya_chip.v``), with the cases
of commit aebddbb:

==================================  ======  ==========================================================
Run                                 Result  From its log
==================================  ======  ==========================================================
``log2k-netlist-case-wrap``         pass    log wrap: 2053 violations, LOG_POINTER 0x805
``log2k-netlist-case-slot``         pass    read and write 2 edges before and after, after 2, 4, 2, 2
                                            trials
``log2k-netlist-case-resets``       pass    2048 clear writes from edge 5 to 4099, 388 to 4482, 5 to
                                            4099
``log2k-mbist-netlist-kit``         pass    MBIST_STATUS 0x00000002
``log2k-mbist-netlist-model``       pass    MBIST_STATUS 0x00000002
``log2k-mbist-netlist-cell``        pass    MBIST_STATUS 0x10000006
``log2k-mbist-netlist-tracker``     pass    MBIST_STATUS 0x02000006
==================================  ======  ==========================================================

The cases took 2 min 11 s and the self-tests 2 min 39 s. On the final netlist of 05:05 (sha256
f74dacac05b2781b..., the RTL of commit 7006920) the three cases passed and the four self-tests missed, each on
the log's fail bit, unknown from the first cycle of the log's pass (MBIST_STATUS 0xX000000X fault-free).

Both targets also ran on the trial netlist (``build/log2k-try/final/hinnoya_chip.v``, the 137 MHz chip's RTL
with the 2048x64 macro). Every run failed, as it must on RTL without the derivative's changes, in 2 min 55 s
for the cases and 28 s for the self-tests. From the logs::

    CASE FAIL at 9163.1 ns: ID is 0x48524131, expected 0x48524132
    CASE FAIL at 183163.1 ns: log word 0 after 257 violations is 0xffeffbf4efbffffc, expected 0x0010000b10400003
    mbist no stuck cell: MBIST_STATUS 0x00000002, done seen 21.20 us after the start packet
    mbist no stuck cell: MBIST_STATUS 0x10000006, done seen 21.20 us after the start packet
    CASE FAIL at 37803.1 ns: log accesses on consecutive edges is 0xbfd, expected 0x0

The second line is the complement of the expected word: the base's DOUT register loads one edge after the
read, and the log model gives the wrong word there. The two MBIST_STATUS lines come from the kit's log model
and from the project's. The kit's model, without timing, reports no fail for the same early capture.

Not checked
-----------

- The clear-read case at gate level, since it reads reg_block's state. The first core-part read after a
  reset cannot reach the log, because TABLE_ADDR is part of the core and resets to table 0, index 0. The
  case reads tracker A's word 0 in that cycle, and reads log word 2047 afterwards.
- The base's mbist_settle case, whose edge counts belong to one pass. The edges of the derivative's two
  passes are checked only as spans and order.
- The runs carry no timing. The log's late DOUT is modelled as a word that is wrong until the edge after the
  read, not as a clock-to-output delay.
- Only seed 1 was run.
