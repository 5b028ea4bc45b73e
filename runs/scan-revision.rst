Scan and MBIST on the release 1.3 netlist
=========================================

Release 1.3 builds the drop alert from spare cells of release 1.2's layout. Two
of them are sg13g2_dfrbp_1 flops on no scan chain, so they start unknown in
scan test and the registers that capture them must be masked. The checks were
run on 2026-12-24 between 08:04 and 08:06 UTC at commit 3e72477, with the
``make`` targets below and their inputs set on the command line. ``make
scan-coverage`` was run again at 08:08 at commit bd11575, which counts only
the D pin of a masked register as lost.

========================================  =================  ==========================
Netlist or layout                         sha256 prefix      Role
========================================  =================  ==========================
``build/flow/final/hinnoya_chip.v``       f3db70cb5fad8df2   release 1.3, final netlist
``build/flow/final/hinnoya_chip.def``     858d676c39972f0f   release 1.3, final layout
``build/flow/synth/hinnoya_chip.v``       29fd2a8ca2133b89   release 1.3, synthesis
``build/base/final/hinnoya_chip.v``       e6c82862685243d1   release 1.2, final netlist
``build/base/final/hinnoya_chip.def``     f83f250e1fbe75fc   release 1.2, final layout
``build/base/synth/hinnoya_chip.v``       083aac3a192ef986   release 1.2, synthesis
========================================  =================  ==========================

Masks
-----

``make scan-capture`` finds the masks in each netlist before it simulates. A
register is unscanned when it is a flop of the cell library, is not on a
traced chain and has an output on a net. The loads of its outputs are followed
through logic, latches, clock gates and other unscanned registers until they
reach a chained register, which is then masked. The same is done on the
synthesized netlist, where the two new registers are plain flops, and the
check fails unless both sides have as many unscanned registers and mask the
same registers. The unscanned registers start unknown in the reference as
they do in the netlist run, and masked registers are left out of the
comparison on both sides.

==================  =================================================  =====================================================
Unscanned flop      Register of the synthesized netlist                Masked chained register (chain, depth, pin)
==================  =================================================  =====================================================
``spare_76_flop``   ``u_core.u_reg_block.drop_alert_q$_DFFE_PN0P_``    ``u_core.u_reg_block.rdata_q[2]$_DFFE_PN0P_`` (2, 317, D)
``spare_87_flop``   ``u_core.u_trigger_unit.drop_request_q$_DFF_PN0_`` ``u_core.u_trigger_unit.trigger_request[7]$_DFF_PN0_`` (0, 1083, D)
==================  =================================================  =====================================================

The drop alert bit reaches rdata_q[2] through the CTRL read term and reaches
the drop request register through the enable gate. The drop request reaches
trigger_request[7] through the two spare buffers and the OR of pin 7. No
unscanned register reaches a pad, a memory or a scan input. On release 1.2's
netlist both lists are empty.

The tracing first missed trigger_request[7]. The final netlist writes the new
bus bit as an escaped name and an index
(``\u_core.u_trigger_unit.trigger_request_next [7]``), and the netlist reader
had dropped such pins without a word, as it had the memories' bus pins. It
now reads both and fails on a pin that it cannot read.

Shift and capture
-----------------

Both runs use the project's simulator with the kit's models and no timing.
Release 1.3 was compared with its own synthesis and release 1.2 with its own.

==========================  ===========  ===========  ========  =======  =======  ======  ========
Run                         Release      Result       Compared  Unknown  Masked   Differ  Run time
==========================  ===========  ===========  ========  =======  =======  ======  ========
``make scan-shift``         1.3          PASS         801                          0       4 s
``make scan-shift``         1.2          PASS         801                          0       4 s
``make scan-capture``       1.3          PASS         46,184    6,144    16       0       24 s
``make scan-capture``       1.2          PASS         46,200    6,144    0        0       26 s
==========================  ===========  ===========  ========  =======  =======  ======  ========

The shift runs traced the same four chains on both netlists (1,636 registers
each, two lockup latches on chain 3) and compared the last 201 or 200 bits of
each chain. The capture of release 1.3 compares 5,773 bits in each of the
eight patterns, two fewer than release 1.2, and masks two in each. The 768
unknown bits per pattern are the memories' read data registers on both
releases, so the unknown spare flops leave no other register unknown in the
reference. From the capture run of release 1.3::

    unscanned registers in use: spare_76_flop spare_87_flop
    unscanned registers of the reference: u_core.u_reg_block.drop_alert_q$_DFFE_PN0P_ u_core.u_trigger_unit.drop_request_q$_DFF_PN0_
    masked u_core.u_reg_block.rdata_q[2]$_DFFE_PN0P_ (chain 2, depth 317, pin D)
    masked u_core.u_trigger_unit.trigger_request[7]$_DFF_PN0_ (chain 0, depth 1083, pin D)
    6544 chained registers, 6546 in the synthesized netlist, 2 masked, 8 patterns of 1636 cycles
    ...
    chain  length  compared  changed  unknown  hidden  masked  differ  shifted  differ
        0    1635      9488     1278     3584       1       1       0     1636       0
        1    1636     10928     1382     2160       0       0       0     1636       0
        2    1636     12680     1476      400       0       1       0     1636       0
        3    1636     13088     2464        0       0       0       0     1636       0
    scan_capture PASS

With the masks removed from the same run (the comparison step alone, rerun
by hand with an empty mask list), the comparison still passed. In
these eight patterns the reference gave trigger_request[7] unknown every
time, and rdata_q[2] matched because in every pattern its load enable or
the CTRL read term blocked the unknown bit. A pattern that reads CTRL
captures the unknown drop alert bit, so the masks are needed for other
patterns, but this run does not show it.

The planted fault of the sign-off configuration (the first 100 NAND2 cells of
a copy of the final netlist changed to NOR2) fails ``make scan-capture`` on
both releases, with 27 bits differing over the eight patterns (12 on chain 0,
9 on chain 1, 6 on chain 2). These runs followed the others at 08:06.

The check was seen to fail on two more bad inputs at commit bd11575. A copy
of the release 1.3 netlist with trigger_request[7]'s D pin back on its
release 1.2 net masks only rdata_q[2], and the check stops with ``the netlist
and the reference mask different registers``. Release 1.3's netlist against
release 1.2's synthesis stops with ``0 registers of the synthesized netlist
are on no chain, against 2 unscanned registers in use``. Before the masks
were added, the check stopped on release 1.3 at the two registers of its
synthesis that are on no chain.

Loss of fault coverage
----------------------

``make scan-coverage`` gives a structural estimate for stuck-at faults with
one capture cycle, not the result of a pattern generator. Every input and
output pin of a standard cell is a site of two faults. A pin is observed when
a path through logic, latches, clock gates or unscanned registers leads from
it to a pin of a chained register other than a masked D pin, or to a pad or a
memory. A site is counted as lost when it reaches masked D pins alone, or when
its net is driven only from unscanned registers, since a single capture
cannot set them. The clock, reset and scan enable pins of a masked register
are observed through the shift and are not counted. Sites that reach
nothing, such as the unused spare cells, are untestable on both releases and
are not counted as a loss.

===========================================  ===========  ===========  ======
Sites that scan no longer tests              Release 1.2  Release 1.3  Faults
===========================================  ===========  ===========  ======
Observed only at masked registers            0            457          914
Controlled only from unscanned registers     0            10           20
Either, of 149,716 sites (299,432 faults)    0            457          914
On the 12 used spare cells                   0            36           72
On other cells (93 cells)                    0            421          842
===========================================  ===========  ===========  ======

Release 1.3 loses 914 of 299,432 stuck-at faults, 0.305% of the chip's
standard cell faults. Of these, 842 faults (0.281%) were testable on release
1.2. They are the bit 2 terms of reg_block's read data multiplexer (mostly
a22oi and nand4 cells over the monitor, counter and MBIST fail registers),
which end only at rdata_q[2], the nor2 that formed pin 7's request, and the D
pins of the two masked registers. The other 72 faults are on the used spare
cells, which were tied off on release 1.2. The 10 pins controlled only from
the spare flops are on the output nets of the two flops and of the two
buffers, and they are lost by observation as well. The scan enable pins of
the two masked registers add two stuck-at-1 faults that only a capture shows,
which the count leaves out. Two one-off runs of the same script, with a
changed copy that was not committed, check the figure. Release 1.2's netlist
with rdata_q[2] and trigger_request[7] masked by hand gives the same 421 sites
on the same 93 cells, and counting pads and memories as unobserved leaves the
figure unchanged. The list of sites is written to
``build/checks/scan_coverage/sites.txt``.

At commit bd11575 the target failed on an empty chain map (``no standard
cell or no chained register``) and on a file whose chains cannot be traced,
such as the final DEF or a missing netlist.

MBIST
-----

``make mbist-netlist`` ran unchanged on both final netlists (MBIST_NETLIST
set to each) on 2026-12-24 at 08:05 UTC. Both runs pass on both releases with
the figures of the run record MBIST on the final netlist.

==========================  ===========  =============  =============  =======  ========
Run                         Release      MBIST_STATUS   Expected       Checks   Result
==========================  ===========  =============  =============  =======  ========
``mbist-netlist-pass``      1.3          0x0000_0002    0x0000_0002    31       PASS
``mbist-netlist-stuck``     1.3          0x0200_0006    0x0200_0006    32       PASS
``mbist-netlist-pass``      1.2          0x0000_0002    0x0000_0002    31       PASS
``mbist-netlist-stuck``     1.2          0x0200_0006    0x0200_0006    32       PASS
==========================  ===========  =============  =============  =======  ========

Every 256-word macro took 2,560 BIST accesses and the bounds table 640, with
A_BIST_EN high for 2,564 core cycles at each, and done was seen 21.20 us after
the start packet. The spare flops are reset by the configuration and core
resets in functional mode, so they hold no unknown value into the self-test.

Spare groups left
-----------------

``make spares`` on the final layout of release 1.3 (same run) lists the
used cells and passes::

    groups 99, complete 93, used 6, cells 1485, used 12, area 16525.6 um2 (2.05% of 806488 um2 of logic)
    complete groups: 0-28 30-47 49-65 67 69-75 77-86 88-98
    registers 6546, farthest 210.6 um from a complete group (u_core.u_mbist_ctrl.fail_q\[4\]$_DFFE_PN0P_), bound 150 um
    over the bound: register u_core.u_mbist_ctrl.fail_q\[4\]$_DFFE_PN0P_ is 210.6 um from the nearest complete group, 60.6 um over the bound of 150 um
    spares PASS

The used groups are 29, 48, 66, 68, 76 and 87. The farthest register is now
210.6 um from a complete group, which is 60.6 um over the plan's bound of 150 um,
so a later change near u_mbist_ctrl has no complete group within reach. The
bound still fails a layout with no used spares. On release 1.2's final
layout all 99 groups are complete and the farthest register is 136.4 um from
one. At commit bd11575 the check failed on copies of the release 1.3 DEF
without spare_40_inv1, with spare_66_nand1/A off its net, without the driver
of spare_66_nand1/B, and with spare_10_inv0/Y on a driven net, and on release
1.2's DEF without group 12.

Not checked
-----------

All runs are zero-delay. The capture mode's timing with the spare cells in
place is left to sign-off. The coverage figure is a structural count and no
pattern generator was run, so faults that are redundant or blocked by
constants are not told apart. Eight capture patterns were simulated, and in
them neither mask changed the result. The whole sign-off was not run.
