Derivative bench and model
==========================

The derivative hinnoya_log2k is judged by the locked bench and reference model with two patches,
derivative/log2k/tests/bench.patch and derivative/log2k/tests/model.patch, which ``make log2k-copy`` applies to
copies in build/log2k/src. Its design description, derivative/log2k/design.json, names those copies, the RTL of
the copy in the order of build/log2k/files.f (with the log's wrapper sram_2048x64.sv), and the four memories.
Every run below was made on 2026-12-25 in the working tree, with the RTL patch of commit 7006920 and the bench
patch of commit e673864.

What the patches change
-----------------------

The model keeps 2,048 log words, clears them on every core reset, wraps the write pointer after 2,048
violations, and reads LOG_POINTER as the index in bits 10:0 with the wrap flag in bit 11. It takes TABLE_ADDR
bits 18:16 as the log's index bits 10:8, reads them back, and reads ID as 0x4852_4132.

The bench changes only what follows from those fields and from the longer clear and MBIST:

==========================================  ==============================================================
Place in the bench                          Change
==========================================  ==============================================================
``table_select``                            index bits 10:8 written to TABLE_ADDR bits 18:16
``check_log``                               log indices taken modulo 2,048
every wait for the trace link after a       3,840 core cycles added (``after_clear``), the clear's 4,096
core reset (six places)                     cycles against the base's 256
``test_mbist``                              MBIST must not end before 43,520 core cycles, the two passes
``test_errors``                             log word 2047 reads zero after the clear; log word 0x707 is
                                            written and read with TABLE_ADDR read back, and word 7 read
                                            after it; a bounds word written with bits 18:16 set lands at
                                            index 5
==========================================  ==============================================================

The wait after MBIST is unchanged, because its poll (200 reads of MBIST_STATUS 3 us apart, at least 1.1 ms)
already covers the 0.32 ms of the two passes. The log read's extra cycle of latency is not seen by the bench,
whose ring packets take 68 ring_clk cycles.

Runs on the derivative
----------------------

``rm -rf build/log2k/stamps; make log2k-copy`` applied the three patches with no fuzz, and ``signoff run
signoff/hinnoya_log2k.toml --only lock,design,bench --out build/log2k/test-bench`` gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 27 s
    figures: bench_steady_from_ns=6.1032e+05 bench_steady_to_ns=6.3585e+05 bench_workload_dropped=0
             bench_merge_cycles_per_event=1.999 bench_trigger_latency_ns=155.03

The ten runs took 37.9 s together (rtl_simulation_s), within the bench's 40 s but with little room. The
machine carried other jobs at a load of about 4. The same command on the RTL patch of commit 9f36c1b, an
hour earlier, took 29.5 s with the same figures. The longest simulated runs, ordering and reset_min, end
near 2 ms, inside the bench's 3 ms watchdog.

To compare the cost with the base under the same load, the sign-off's build of the derivative and a build
of the locked bench on the drop alert's copy, made with the same command line in a scratch folder, were run
back to back. CPU seconds are user and system time of each run:

=================  ===============  ===============  ==========  ==========
Run                Checks, base     Checks,          CPU s,      CPU s,
                                    derivative       base        derivative
=================  ===============  ===============  ==========  ==========
workload           231              231              1.91        1.71
virus              343              343              2.39        2.29
mbist              166              220              1.28        1.79
resets             290              290              1.84        1.99
reset_min          485              485              3.32        4.15
errors             510              519              3.16        3.34
ordering           495              495              3.31        4.69
ring_tables        520              520              3.67        3.72
trigger_latency    91               91               0.44        0.72
quiet              141              141              1.17        0.98
total                                                22.5        25.4
=================  ===============  ===============  ==========  ==========

Two more pairs of whole passes gave 25.7 and 27.9 s, then 24.2 and 27.1 s, so the derivative costs 8 to
13% more than the base. Runs that differ by less than about 0.3 s are within the noise of a loaded machine.

The mbist run makes more checks because it polls MBIST_STATUS for 0.32 ms instead of 19 us. All ten runs
also passed in the simulator that tools/ names, through ``tools/sim_run.sh`` with the kit's 2048x64 model added
to its sources, where the RTL's assertions on the log's access spacing and capture edge were evaluated as well
(they are compiled into the sign-off build too). Its workload gave merge_cycles_per_event 1.9990 and no drop.

Failing runs
------------

The patched bench and model were run on the drop alert's copy (build/eco/drop_alert/files.f), which has ID
0x4852_4131, a 256-word log and one MBIST pass. Four runs failed, and the six that passed make no check that
the derivative changes::

    virus   BENCH FAIL at 680883.1 ns: ring op 1 at 0x050 is 0x0000018f, expected 0x0000028f
    mbist   BENCH FAIL at 79203.1 ns: MBIST done 21.5 us after its start, before the log's pass could end
    resets  BENCH FAIL at 690243.1 ns: ring op 1 at 0x000 is 0x48524131, expected 0x48524132
    errors  BENCH FAIL at 1294763.1 ns: ring op 1 at 0x000 is 0x48524131, expected 0x48524132
            BENCH FAIL at 1377563.1 ns: ring op 1 at 0x200 is 0x00000407, expected 0x00070407
            BENCH FAIL at 1402403.1 ns: ring op 1 at 0x210 is 0x12345678, expected 0x294027c0
            BENCH FAIL at 1405163.1 ns: ring op 1 at 0x214 is 0xa5a50000, expected 0x00013365

In virus the 256-word log wrapped at the 256th violation (bit 8 set, index 0x8F) where the model counts 655
violations without a wrap. In errors the write to log word 0x707 landed in word 7.

To see how tight the link waits are, the bench was run on the derivative with 3,700 cycles added instead of
3,840. The resets run failed, because messages were sent while the link was still in reset::

    BENCH FAIL at 144803.1 ns: ring op 1 at 0x020 is 0x00000134, expected 0x0000015c

The run had 10 failures in all. The waits therefore catch a link held in reset some 140 cycles past the
clear's 4,096, but not a clear that ends early.

Not checked
-----------

- No run reaches 2,048 violations. The virus run gives the most (655), so the pointer's wrap is never reached and
  its flag in bit 11 is checked only as zero. The log past 2,048 violations is left to a directed case.
- The bench checks the clear only through the link wait and word 2047 reading zero. A clear that ended early
  but still wrote every word would pass.
- MBIST is checked for a lower bound on its length and a clean MBIST_STATUS. A stuck log cell above address
  255 is not planted by the bench.
- Every run used seed 1, as the sign-off does, and ran on the RTL only. The gate-level runs, coverage and
  mutants of the sign-off were not run.
