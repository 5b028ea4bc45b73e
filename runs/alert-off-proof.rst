Equivalence with the drop alert held off
========================================

Release 1.3 adds CTRL bit 2 (drop_alert_q in reg_block) and one register on the way from the drop pulses to
pin 7 (drop_request_q in trigger_unit). Software that never writes CTRL bit 2 as 1 must see release 1.2's
chip. ``make eco-alert-off`` proves this at the RTL. The patched copy of the RTL, with the CTRL write of
bit 2 tied off, is proved equal to release 1.2's RTL from reset at every output, every pin of the 14
memories and every pin of the 171 clock gate cells, for every input sequence.

The hold
--------

The equivalence checker holds only inputs at a constant, not a register or its next state. The hold is
therefore a derived copy of the patched reg_block.sv, written into the check's own folder
(build/eco/drop_alert/alert_off/check/held), in which the CTRL write loads 1'b0 into drop_alert_q instead of
cmd_wdata_q[2]. Nothing else of the patched RTL changes, and rtl/ and the patch are not touched. The script
stops if that assignment is not found exactly once in the patched copy, if the edit changes more than one
line, or if the file list does not take the held copy.

The copy stands for software that never writes CTRL bit 2 as 1. drop_alert_q is cleared by cfg_rst_n and
is loaded only by a CTRL write, where it takes data bit 2. If every CTRL write carries bit 2 as 0, the
patched RTL loads 0 at exactly the writes where the copy loads 0, so both hold 0 in every cycle and every
other register sees the same values. Writes to other registers are not restricted, because only the load of
drop_alert_q changes. Conversely, the copy differs from the patched RTL only in runs with a CTRL write whose
bit 2 is 1, which is the drop alert itself.

The two new registers are left free to the checker, with no assumption on their values. In the copy
drop_alert_q stays 0 from reset. drop_request_q loads the AND of the drop pulses with drop_alert and
trigger_enable, so it is 0 from reset too, and trigger_request[7] and the CTRL read value are then release
1.2's. The relation that the checker proved holds both registers constant and leaves no register of either
design without a partner (classes of 7457 pairs, 0 alone, 2 constant, from its log in the tools notes).

Method
------

Both sides are written from the RTL as references for the checker, as in the netlist check of the tools
notes (Tools, Equivalence): WINDOW=3, signal pads read as wires, scan_out taken off, scan_en held at 0.
Release 1.2's side is rtl/files.f. Release 1.3's side is build/eco/drop_alert/files.f with the held
reg_block.sv. The checker accepts word-level cells only on the golden side, so release 1.3's reference is
mapped to generic gates cell by cell. Two jobs follow.

===================================  ===============================  =====================================
Job                                  Golden                           Claim
===================================  ===============================  =====================================
gate copy against its reference      release 1.3 held, reference      equal register by register
patched against frozen               release 1.2, reference           equal from reset, registers free
===================================  ===============================  =====================================

The first job shows that the mapping changed nothing, including the x that both references hold at
out-of-range indexes and constants: the copy takes 0 there, and the proof holds for any value of the x. The
mapping dropped four bits that nothing reads (rx_addr_q[1:0] and addr_q[1:0] of the ring node, 6,721 register
bits in the reference and 6,717 in the copy). The second job runs from rst_n low with the three clocks clk,
trace_clk and ring_clk, and test_mode free. Registers are free because a register-by-register job cannot pair
the two registers that release 1.3 adds, and it ended without an answer (exit 2). Only exit 0 of both jobs
passes, and a time-out or an undecided point fails.

Commands
--------

::

    make eco-alert-off                     # the proof, with the hold
    make eco-alert-off ALERT_OFF_HOLD=0    # the same check on the patched RTL as written; must fail

The target needs the patched copy (``make eco-copy``) and checks that it is not stale. It writes
build/eco/drop_alert/alert_off/alert_off.log and the jobs, references and reports under check/ beside it.

Runs
----

All runs were on 2026-12-24, with the jobs on four threads. rtl/ and rtl.patch were those of commit 8d7253b
throughout, which later commits up to 2462a69 left unchanged.

=========================================  ==============  ========  ========================================
Run                                        Time            Took      Result
=========================================  ==============  ========  ========================================
``make eco-alert-off``                     16:08 to 16:09  25 s      eco_alert_off PASS
``make eco-alert-off ALERT_OFF_HOLD=0``    16:09 to 16:19  648 s     eco_alert_off FAIL, exit 2
``make eco-alert-off``                     16:20           35 s      eco_alert_off PASS
=========================================  ==============  ========  ========================================

The passing run of 16:20 printed::

    alert_off: hold on, build/eco/drop_alert/src/rtl/reg_block.sv line 287 loads 1'b0
    alert_off: gate copy against the patched reference: EQUIVALENT (exit 0) in 2 s, 11 outputs and 3432 memory pins, register bits 6721 and 6717
    alert_off: patched against frozen: EQUIVALENT (exit 0) in 28 s, 11 outputs and 3432 memory pins, register bits 6719 and 6717
    alert_off: relation: classes at 8.92s: 7457 pairs, alone 0 and 0, 2 constant, 1 crowded
    alert_off: references and gate copy 5 s, whole check 35 s
    eco_alert_off PASS: release 1.3 with the drop alert held off equals release 1.2 from reset

The second job compared 3,956 points: the 11 outputs (trig_out, trig_clk, ring_out, ring_out_frame), 3,432
pins of the 14 memories and 513 pins of the clock gate cells. It peaked at 442 MB.

Without the hold
----------------

With ``ALERT_OFF_HOLD=0`` the gate copy again matched its reference, and the second job ended after 455 s
without a proof (exit 2): the checker found no relation between the registers within its budget and no run
from reset on which the designs part. The script then had the checker list the points that fail under the
pairing of registers by name, with drop_alert_q and drop_request_q free. Two of 29,973 next-state goals were
false::

    alert_off: patched against frozen: INCONCLUSIVE (exit 2) in 455 s, 11 outputs and 3432 memory pins, register bits 6719 and 6717
    alert_off: references and gate copy 3 s, whole check 460 s
    alert_off: differs under the pairing by name: u_core.u_trigger_unit.trigger_request[7], u_core.u_reg_block.rdata_q[2]
    eco_alert_off FAIL: no proof (exit 2, hold 0); see build/eco/drop_alert/alert_off/alert_off.log

trigger_request[7] drives trig_out[7], and rdata_q[2] is bit 2 of the read data returned for CTRL, so these
are the two places where the drop alert shows. They are points that fail in a state that the pairing allows,
not a trace from reset. A CTRL write needs a whole 68-bit ring packet with a correct CRC, which the checker's
search from reset did not reach. The run record Drop alert cases shows both effects on real runs of the
patched RTL.

Earlier attempts
----------------

Release 1.3's reference as the candidate was refused at once (exit 3), because the checker reads no
word-level cell on that side, and the copy mapped with x kept was refused for an x on a gate pin. Release
1.3 built to generic gates by synthesis failed the second job (exit 1) at A_DIN[46:45] of the queue
memories. Synthesis drops q_wr_entry[46:45] of event_demux, which has no reset and only ever loads 0, while
release 1.2's reference drives those pins from the unset registers until the first store. The
register-by-register job on the gate copy with the hold ended with no answer (exit 2) on the two unpaired
registers.

Not covered
-----------

* Scan: scan_en is held at 0, and scan_out is left out on both sides.
* Glitches on clocks and resets and the clock domain crossings are not checked.
* The claim is from a reset with rst_n low, and registers without a reset power up free. A run without a
  reset is not compared.
* Register-by-register equality rests on the relation in the checker's log. The claim that it accepted is at
  the outputs, the memory pins and the clock gate pins.
* Only WINDOW=3 was run. The netlists and the layout of release 1.3 are not part of this check. Sign-off's
  equiv compares them with the synthesis of the changed RTL.
* Software that does write CTRL bit 2 as 1 is outside the claim. That behaviour is covered by the drop alert
  cases.

The proof takes 25 to 35 s and under 0.5 GB, and can run in CI. The failing run takes 11 minutes, almost all
of it in the search that ends without a proof.
