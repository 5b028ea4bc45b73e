Scan shift and capture on the final netlist
===========================================

The final netlist of the layout routed from commit a68a579 (bond pads placed
and on their pads' nets, every chain ending on a register with a reset) was
simulated in the simulator with the kit's cell, pad and memory models, with
no timing, from an unknown start state. Both runs hold ``test_mode`` and
``scan_en`` high and ``rst_n`` released, and clock ``clk`` at 25 MHz. In each
40 ns tester cycle the scan inputs change 5 ns after the rising edge, the
clock falls at 20 ns and ``scan_out`` is strobed 1 ns before the next rising
edge.

The chains are traced in the netlist from each ``scan_out`` pad back to its
``scan_in`` pad, through buffers, inverters and lockup latches, and every
scan register is found on exactly one chain.

=====  ==========  ===============  ============  ==========================================================
Chain  Registers   Lockup latches   Shift cycles  Last register
=====  ==========  ===============  ============  ==========================================================
0      1636        0                1635          ``u_core.u_merge.gen_core[5].u_window.count[0]``
1      1636        0                1636          ``u_core.u_reg_block.quiet_limit_q[1]``
2      1636        0                1636          ``u_core.u_reg_block.g_counter[5].count_q[9]``
3      1636        2                1636          ``u_core.u_ring_node.response_data_q[29]``
=====  ==========  ===============  ============  ==========================================================

Chain 0 is one cycle shorter than its register count because its first
register, the ``trig_clk`` divider, is clocked on the falling edge.

Shift
-----

``make scan-shift`` shifts a pseudo-random stream through all four chains for
1836 cycles and compares the last 200 bits of each chain with what went in
(3.5 s)::

    scan shift at 40 ns, 1836 cycles
     chain   length  compared  mismatches  first_mismatch   result
         0     1635       201           0              -1     pass
         1     1636       200           0              -1     pass
         2     1636       200           0              -1     pass
         3     1636       200           0              -1     pass
    scan_shift PASS

Capture
-------

The capture runs use two final netlists of the gated design. Netlist A is
that of the layout of commit 451897b, and its reference is the synthesized
netlist of the same commit. Netlist B comes from a layout built from the RTL
of commit e6aacf4 with the flow of 451897b, which was not committed as a
layout, and its reference is the synthesized netlist of that build. Both
netlists trace to four chains of 1636 registers (1635 shift cycles on chain
0), and in both 4113 of the 6544 registers are clocked from a clock gate.

``make scan-capture`` loads eight random patterns (seed 2026) in one run of
the final netlist. The first pattern is loaded in 1636 cycles. Each capture
is one cycle with ``scan_en`` low, after which the next pattern shifts in for
1636 cycles and brings the captured bits out. A ninth pattern unloads the
last capture and is then shifted out itself by 1636 more cycles, which must
bring it out unchanged. A run has 16368 cycles and takes 28 to 35 s. The count
is set by ``SCAN_PATTERNS``.

The expected capture comes from the synthesized netlist before scan, which
the equivalence check proves equal to the RTL. Its 6544 registers carry the
same names as the final netlist's. Each is replaced by a model that takes the
state that a load leaves in the register of that name, and the netlist is run
through the same capture cycle, with the clock gates opened by the last shift
edge as in the final netlist. The reference is run once for each pattern
(about 1 s a run). In the final netlist the shifts read and write the memories
with whatever the chains hold, so the memories and their read data must start
unknown in every capture of the reference, which a fresh run gives.
The unloaded bits of every capture are compared with the reference's
registers, and the ninth pattern with what went in. On netlist A::

    scan capture at 40 ns: 8 patterns of 1636 load cycles, 8 capture cycles, 14724 unload cycles
          8 reference capture of 6544 registers
    pattern  compared  changed  unknown  differ
          0      5775     1071      768       0
          1      5775      610      768       0
          2      5775      558      768       0
          3      5775      994      768       0
          4      5775     1018      768       0
          5      5775      907      768       0
          6      5775      980      768       0
          7      5775      965      768       0
        all     46200     7103     6144       0
    chain  length  compared  changed  unknown  hidden  differ  shifted  differ
        0    1635      9496     1256     3584       1       0     1636       0
        1    1636     11296     1478     1792       0       0     1636       0
        2    1636     12320     2725      768       0       0     1636       0
        3    1636     13088     1644        0       0       0     1636       0
    scan_capture PASS

=======  ======  ========  =======  =======  ======  ====================
Netlist  Result  Compared  Changed  Unknown  Differ  Shifted bits differ
=======  ======  ========  =======  =======  ======  ====================
A        PASS    46200     7103     6144     0       0 of 4 x 1636
B        PASS    46200     5574     6144     0       0 of 4 x 1636
=======  ======  ========  =======  =======  ======  ====================

In every pattern 5775 of the 6544 captured bits are compared and all agree.
The 768 unknown bits of a pattern are the read-data registers of the 14
memories (``rdata`` of the eight queues and of the six tables), which capture
the memories' outputs. The one hidden bit is the falling-edge ``trig_clk``
divider, which captures at the falling edge of the capture cycle and takes
the next scan bit at the following falling edge, before any shift can carry
its value on. All 1636 bits of the ninth pattern came out of every chain
unchanged.

A gated register changes in a capture only when its enable is true, so one
pattern shows little of the gated logic. The count of eight was chosen from a
run of 32 patterns on netlist A, which gave these registers changed in at
least one capture:

========  ==============  ===========  ========
Patterns  Registers       Gated ones   Run time
========  ==============  ===========  ========
1         1072            563          11 s
2         1416            667
4         1962            1008
8         2624            1504         29 s
16        3380            2119
32        3958            2562         92 s
========  ==============  ===========  ========

With eight patterns 2.4 times as many registers change as with one, at 2.6
times the run time. After that each doubling adds fewer, and the
largest groups that had not changed after 32 patterns are the upper bits of
the event counters, which an increment seldom reaches, the FIFO words of
``event_cdc``, the ``last_seen`` registers of ``event_demux`` and the
head-window slots.

Faults
------

With the first 100 NAND2 cells of a copy of the final netlist changed to NOR2
(the ``scan_capture_gates_swapped`` fault of the sign-off configuration), the
check of eight patterns fails on both netlists, where that of one pattern
passed on A. The shift comparison is unchanged by the fault.

=======  ========  ======  ======  ====
Netlist  Patterns  Result  Differ  Time
=======  ========  ======  ======  ====
A        1         PASS    0       10 s
A        8         FAIL    195     30 s
B        1         FAIL    39      9 s
B        8         FAIL    329     28 s
=======  ========  ======  ======  ====

The bits that differ in patterns 0 to 7 are 0, 1, 82, 1, 13, 2, 80 and 16 on
A, and 39, 3, 84, 111, 49, 17, 22 and 4 on B. The check of one pattern
captured only pattern 0, which is why the fault was caught on B (such as
``u_core.u_merge.ev_tbl_wdata[7]``) and passed on A. In a run of 32 patterns
on the faulted netlist A, pattern 0 was the only one without a difference,
and 1142 bits differ over the other 31. None of the 197 registers that differ
there is clocked from a clock gate. They are the task tracker's stage-4 and
bypass registers (``write_a_data``, ``write_b_upper``, ``exec_operand_s4``,
``bypass_b_data``, ``offset_s4``, ``write_index``, ``exec_step_s4``, the write
strobes and the bypass valids), ``seq_error_pulse``, the merge's
``winner_valid_q``, and ``state_q`` (2 bits) and ``accepted_q`` in
``reg_block``. The swapped cells turn the tracker's table updates on in
states where the reference leaves them off (``write_a_strobe`` differs in 11
of the 32 patterns). The escape on A was therefore down to the state that
pattern 0 loads, and not to closed clock gates. On B, 86 of the 243 registers that differ are gated (the merge's
``ev_tbl_*`` registers and the histogram's ``write_jitter_data``).

Not checked
-----------

Both runs are zero-delay, so shift and capture timing is left to sign-off's
scan mode. Eight patterns were captured, which is no fault coverage figure,
and the memories' contents and the lockup latches' own state were not
compared. The fault was planted by hand with the configuration's one-liner,
and sign-off's own fault run was not made on these netlists. The shift
results above are those of the netlist of a68a579 and were not repeated on
netlists A and B.
