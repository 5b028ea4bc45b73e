MBIST on the final netlist
==========================

``make mbist-netlist`` runs the March C- self-test on the final netlist of the layout built from commit
a68a579 (``build/flow/final/hinnoya_chip.v``, taken from ``MBIST_NETLIST``). The netlist is simulated
from unknown register states with the kit's cell, pad and SRAM models and no timing, through the
simulator wrapper. The harness of the directed cases starts the test over the ring while events flow
at the port's peak, polls MBIST_STATUS until it reads done and then waits for the core to leave reset.
A monitor bound to each of the 14 macros counts the BIST accesses at its pins and checks the
datasheet's rule that no access is sampled in the cycle before, at or after a change of A_BIST_EN.

The second run replaces tracker table B (``u_core.u_task_tracker.u_table_b.u_macro``) in a copy of the
netlist with the project's SRAM model, whose bit 17 reads 1 in every word. The other 13 macros keep
the kit's model.

Results
-------

==============================  =================  ==================  ========================  =========
Run                             MBIST_STATUS       Expected            BIST accesses per macro   Run time
==============================  =================  ==================  ========================  =========
``mbist-netlist-pass``          0x0000_0002        0x0000_0002         2,560 (bounds 640)        2.9 s
``mbist-netlist-stuck``         0x0200_0006        0x0200_0006         2,560 (bounds 640)        2.8 s
==============================  =================  ==================  ========================  =========

Both runs passed, with the same figures as on the layout before it, built from commit db080a0. In
each, every 256-word macro took 2,560 BIST accesses (1,280 reads) and the 64x64 bounds table 640 (320
reads), which is March C- with 10 operations on each of 256 and 64 words. A_BIST_EN stood high for
2,564 core cycles at every macro: two cycles without access after it rises, the 2,560 accesses, and
two more cycles without access while the last read is compared. No breach of the A_BIST_EN rule was
seen. The stuck run sets the fail bit of tracker table B (bit 25) alone, with done and any fail.
From the log of the stuck run::

    stuck cell: bit 17 of every word of u_core.u_task_tracker.u_table_b.u_macro reads 1
    mbist tracker_b bit 17 stuck at 1: MBIST_STATUS 0x02000006, done seen 21.20 us after the start packet
    mbist tracker_b bit 17 stuck at 1: tracker_b took 2560 BIST accesses, 1280 reads, A_BIST_EN high for 2564 core cycles
    mbist tracker_b bit 17 stuck at 1: bounds took 640 BIST accesses, 320 reads, A_BIST_EN high for 2564 core cycles
    case mbist: 32 checks, 0 failures
    CASE PASS

The time to done is polled over the ring, about every 4.4 us, so its 21.2 us is an upper bound and
not a cycle count.

The stuck run was seen to fail once. With the stuck plusargs on the unchanged netlist it reported
``MBIST_STATUS at the end is 0x2, expected 0x2000006`` and that no stuck macro model was in place.

Release 1.3
-----------

On 2026-12-24 ``make mbist-netlist`` passed on release 1.3's final netlist
(sha256 f3db70cb5fad8df2...), which builds the drop alert from spare cells,
and on release 1.2's final netlist rebuilt as its base (e6c82862685243d1...),
with MBIST_NETLIST set to each. Both runs gave the status and access counts
of the table above (0x0000_0002 and 0x0200_0006, 2,560 BIST accesses at every
256-word macro and 640 at the bounds table), and done was seen 21.20 us after
the start packet. The run record Scan and MBIST on the release 1.3 netlist
gives the details.

Not checked
-----------

The runs carry no timing (no SDF), so they check the connections and the sequence of the self-test
but not its speed, which the sign-off timing of the mbist mode covers. A stuck cell was placed in
tracker table B only on the netlist. The RTL run of ``make case-mbist-fault`` places one in each of
the 14 macros in turn.
