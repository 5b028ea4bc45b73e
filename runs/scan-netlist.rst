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

``make scan-capture`` loads a random pattern (seed 2026) in 1636 cycles, runs
one capture cycle with ``scan_en`` low, and then shifts a second pattern in
for 3272 cycles, which brings the captured bits out and the second pattern
after them: 4909 cycles in all (7 s).

The expected capture comes from the synthesized netlist before scan, which
the equivalence check proves equal to the RTL. Its 6544 registers carry the
same names as the final netlist's. Each is replaced by a model that takes the
state that the load leaves in the register of that name, and the netlist is
run through the same capture cycle, with the clock gates opened by the last
shift edge as in the final netlist. The final netlist's unloaded bits are then
compared with the reference's registers, and the second pattern with what went
in::

    scan capture at 40 ns: 1636 load cycles, 1 capture cycle, 3272 unload cycles
    reference capture of 6544 registers
    chain  length  captured  changed  unknown  hidden  differ  shifted  differ
        0    1635      1191      212      444       1       0     1636       0
        1    1636      1408      187      228       0       0     1636       0
        2    1636      1540      118       96       0       0     1636       0
        3    1636      1636      237        0       0       0     1636       0
    scan_capture PASS

Of the 6544 captured bits, 5775 were compared and all agree; 754 of them
changed in the capture, and the rest were held by their enables or clock
gates. The 768 unknown bits are the read-data registers of the 14 memories
(``rdata`` of the eight queues and of the six tables), which capture the
memories' outputs, and these are unknown in the reference. The one hidden bit
is the falling-edge ``trig_clk`` divider, which captures at the falling edge
of the capture cycle and takes the next scan bit at the following falling
edge, before any shift can carry its value on. All 1636 bits of the second
pattern came out of every chain unchanged.

Faults
------

With the first 100 NAND2 cells of a copy of the final netlist changed to NOR2
(the ``scan_capture_gates_swapped`` fault of the sign-off configuration), 49
captured bits differ (8, 12, 12 and 17 on chains 0 to 3), the first being
``u_core.g_queue[4].u_core_queue.wr_ptr[1]``, and the check fails. The shift
comparison is unchanged by that fault.

Not checked
-----------

Both runs are zero-delay, so shift and capture timing is left to sign-off's
scan mode. One pattern was captured, which is no fault coverage figure, and
the memories' contents and the lockup latches' own state were not compared.
