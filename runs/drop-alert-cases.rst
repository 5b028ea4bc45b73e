Drop alert cases
================

Release 1.3 adds the drop alert. While CTRL.trigger_enable and CTRL.drop_alert (CTRL bit 2) are both 1,
every event dropped on a full queue requests a pulse on trig_out[7] under the pulse rules of a bound
violation. Its directed cases drive the chip at its pins from a bench of their own (``drop_alert_tb``),
with the same trace port, ring host and clocks as the other directed cases. Each case keeps the queue
of core 3 full, so that every later event of that core is dropped, and judges trig_out at every rising
edge of trig_clk. A case also fails if any pin is unknown at such an edge, if trig_out changes away
from its update edge (1.5 core cycles before trig_clk rises), or if any of trig_out[0..6] is high more
often than the case expects. The queue is filled by 262 messages (256 in the memory and at most six in
the head window), either with the merge stopped or with the merge running and the other cores held
behind core 3's timestamps.

The latency of a drop is counted as the Hinnoya-RTA interface counts that of a violation, from the
trace_clk edge that samples beat 1 of the dropped event to the first trig_clk rising edge at which
trig_out[7] is high. It must not exceed 175 ns. At the port's peak, messages reach the core at least
two core cycles apart, so each drop has a trig_clk period of its own and the k-th high edge is paired
with the k-th drop. Single drops are timed directly.

Cases
-----

============================  ======================================  ==================================================
Target                        Drives                                  Checks
============================  ======================================  ==================================================
``case-drop-alert-rate``      Bursts of 32 to 96 messages into the    DROPS rises by each burst. With CTRL 0x6 pin 7 is
                              full queue at the port's peak with      high at exactly one trig_clk edge per drop and
                              CTRL 0x2, 0x6, 0x4, 0x2 and 0x6. Seven  stays high through consecutive periods. With 0x2
                              messages written while clk runs at a    or 0x4 pin 7 never rises. The seven bunched drops
                              tenth of its rate, then dropped in      give 4 to 6 high edges, fewer than the drops. The
                              consecutive core cycles. Two framing    errors count 2 and 3, DROPS stays, and every pin
                              errors and three format errors for the  stays low
                              full core with CTRL 0x6
``case-drop-alert-latency``   48 single drops with the port idle, at  Each drop raises pin 7 at one trig_clk edge only,
                              phases spread over the trig_clk period  within 175 ns. The worst and best are printed
``case-drop-alert-shared``    Slot 5 (task 20) with a response bound  One high edge on pin 7 for a violation alone and
                              of 1 on pin 7, slot 6 (task 21) on pin  one per drop alone. Eight rounds of a violation
                              2, the merge running and core 3 held    with eight drops behind it, shifted by one
                              full by its timestamps. CTRL 0x7, 0x3   trace_clk cycle each, give 8 or 9 high edges, and
                              and 0x5                                 at least one round gives 8. With CTRL 0x3 pin 7
                                                                      pulses for the violation only, with 0x5 never.
                                                                      VIOLATIONS reads 19
``case-drop-alert-register``  The revision check of software (CTRL    CTRL reads 0x3 after rst_n, 0x7 in the revision
                              read, written back with bit 2 set,      check and 0x3 once restored, and each other value
                              read, restored). CTRL written 0x7,      as written with the unlisted bits at 0. ID is
                              0x4, 0xFC and 0xFFFF_FC03. MBIST        unchanged. trig_out low and CTRL 0x6 during MBIST.
                              started in mid-alert. A second rst_n    After MBIST, drops alert with CTRL not written, and
                                                                      the first message after STATUS reads 0 is counted.
                                                                      After rst_n, CTRL reads 0x3 and drops give no
                                                                      pulse
``case-drop-alert-resets``    CTRL.core_reset written in mid-alert    trig_out low from the write's reply to the
                              and released. rst_n low for 200 ns in   release, STATUS bit 0 and CTRL 0x106 in the reset.
                              mid-alert                               After the release, CTRL 0x6 in the next packet,
                                                                      the first message (beat 0 at the first edge 2.6 us
                                                                      after the packet's last bit) counted, and drops
                                                                      alert again. trig_out low during rst_n. CTRL reads
                                                                      0x3 in a packet whose first bit is sampled at the
                                                                      third ring_clk edge after rst_n rises, the first
                                                                      message 2.0 us after the rise is counted, and 35
                                                                      drops leave pin 7 low until bit 2 is written again
``case-drop-alert-capture``   Test mode with clk at 40 ns. In         Every pin low in the reset and for 60 cycles after
                              mid-alert, clk held low after the edge  it, no high edge on any pin after it, and CTRL
                              that samples a beat 1 (then one edge    reads 0x3
                              later), rst_n pulsed and clk resumed
``case-drop-alert-netlist``   The six cases on                        As above
                              ``DROP_ALERT_NETLIST``, by default
                              ``build/flow/final/hinnoya_chip.v``
============================  ======================================  ==================================================

The capture case is there for a register kept through a reset. In functional mode the clock runs on
during every reset, so a drop request held in a register without a reset is overwritten by 0 at the
first edge, while the register after it is still held in reset, and no pin shows it. Only a reset
taken with clk stopped, as in a capture cycle, can show it at the pins. In test mode the drops at the
port's peak come every second cycle, so one of the two hold phases finds a request in flight.

Results
-------

All runs were made on 2026-12-24 with seed 1 (the bench draws nothing at random). The RTL was the
revision's, which came in with commit 35f2395, run by the six ``make case-drop-alert-*`` targets on
the bench as committed with this record. The synthesized netlist was the revision's, ``build/flow/synth/hinnoya_chip.v`` of 07:41 (28,362 cells, sha256 29fd2a8c...51dae365). It
was copied to a folder of its own and given to ``make case-drop-alert-netlist`` as
``DROP_ALERT_NETLIST``. It has no spare cells yet. Each netlist starts from unknown register states and
runs with the kit's cell, pad and SRAM models and no timing.

The final netlist, ``build/flow/final/hinnoya_chip.v`` of 08:30 (sha256 f3db70cb...0541ab7, the same
before and after the run), holds the metal change and the 99 flops of the spare groups (sg13g2_dfrbp_1),
which start unknown until the bench's rst_n. ``make case-drop-alert-netlist`` ran on it at 08:45 with the
results in a folder of its own, because the own checks were writing build/cases at the time.

=========  =====  ======  ===========  ======  =============  ======  =====================
Case       RTL    Checks  Synthesized  Checks  Final netlist  Checks  High edges of pin 7
                          netlist                                     (RTL, final)
=========  =====  ======  ===========  ======  =============  ======  =====================
rate       pass   194     pass         194     pass           194     132, 132
latency    pass   105     pass         105     pass           105     51, 51
shared     pass   98      pass         98      pass           98      108, 108 (pin 2: 1)
register   pass   121     pass         121     pass           121     257, 256
resets     pass   123     pass         123     pass           123     366, 366
capture    pass   17      pass         17      pass           17      35, 35
=========  =====  ======  ===========  ======  =============  ======  =====================

The RTL took 0.4 to 1.0 s a case, the synthesized netlist 0.6 to 2.2 s and the final netlist 49 s for
all six. The synthesized netlist printed the same result lines as the RTL in every case. The final
netlist did too, except in the register case, where the queue refilled after MBIST dropped one event
fewer and its worst drop took 89.13 ns. From the RTL logs::

    alert with CTRL 0x6: 96 drops at the port's peak, trig_out[7] high at 96 trig_clk edges, longest run 3
    alert on in one trig_clk period: 7 drops out of the FIFO in consecutive core cycles, trig_out[7] high at 4 trig_clk edges
    alert with CTRL 0x4: 64 drops at the port's peak, trig_out[7] high at 0 trig_clk edges
    alert shared with slot 5 on pin 7: 4 rounds with its request in a drop's trig_clk period, 4 apart
    register CTRL 0x3, 0x7 with bit 2 written, so bit 2 reads 1
    reset chip: CTRL 0x3 at the third ring_clk edge, 35 drops with trig_out[7] low
    reset capture 1: clock held 1 edges after a beat 1, 0 high samples after the reset

Latency
~~~~~~~

====================================================================  =====  =========  ==========
Drops timed                                                           Count  Best (ns)  Worst (ns)
====================================================================  =====  =========  ==========
Single drops (latency case)                                           48     74.93      89.33
Drops at the port's peak (rate, shared, register and resets cases)    304    74.93      89.33
====================================================================  =====  =========  ==========

The worst drop took 89.33 ns against the bound of 175 ns, on the RTL and on both netlists.
This equals the worst case counted in the Hinnoya-RTA specification (section Drop alert, 89.3 ns), and
the best lies 0.2 ns above the shortest that it counts (74.7 ns). The two violations of slot 5 that
were timed raised pin 7 in 150.33 and 140.53 ns from the finish's beat 1.

Faults
------

Each fault is a patch of the RTL in tests/faults/ with a [[fault]] entry in the sign-off
configuration. Each was replayed by hand on 2026-12-24 in a copy of the project without its build
folder. The patch was applied, every drop alert case was run, and the entry's command was checked for
exit 2 and the entry's text. Every case passed on an unpatched copy.

===========================  ========================  ================================  ========================================  ================
Fault                        Change                    Command                           Line with the entry's text                Cases failed
===========================  ========================  ================================  ========================================  ================
drop_alert_ignored           Request formed without    ``make case-drop-alert-rate``     with CTRL 0x2: high samples of            rate, shared,
                             CTRL.drop_alert                                             trig_out[7] is 0x40, expected 0x0         register, resets
drop_trigger_enable_ignored  Request formed without    ``make case-drop-alert-rate``     with CTRL 0x4: high samples of            rate, shared
                             CTRL.trigger_enable                                         trig_out[7] is 0x40, expected 0x0
drop_alert_pin6              Request ORed into pin 6   ``make case-drop-alert-rate``     with CTRL 0x6: high samples of            all six
                                                                                         trig_out[6] is 0x60, expected 0x0
drop_request_kept            drop_request_q without a  ``make case-drop-alert-capture``  capture 1: high samples on every pin      capture
                             reset                                                       after the reset is 0x1, expected 0x0
===========================  ========================  ================================  ========================================  ================

drop_request_kept failed the capture case in its second round only, where the clock was held one edge
after a beat 1. The first line there was ``trig_out rose to 10000000 where every pin must stay low``.

The cases were also seen to fail on four bad inputs. On release 1.2's RTL the rate case printed
``CTRL with the alert on is 0x2, expected 0x6``, and the register case ``CTRL written back with bit 2
is 0x3, expected 0x7`` and ``register CTRL 0x3, 0x3 with bit 2 written, so bit 2 reads 0``. On a copy of the synthesized netlist with the pads of trig_out[6] and trig_out[7]
swapped, the rate case failed with 132 high edges on pin 6. With no file at ``DROP_ALERT_NETLIST``,
the netlist target failed with ``no netlist at``. With format errors ORed into the drop request in a
copy of the RTL, the rate case failed on the error messages with ``trig_out rose to 10000000 where
every pin must stay low``.

At release 1.3.1 the fault patches moved to eco/drop_alert/tests/faults and became changes of
eco/drop_alert/rtl.patch, with two more for the write and saturation cases, and the netlist variable became
``ECO_NETLIST``. The faults check of signoff/hinnoya_drop_alert.toml ran all six and the moved cell, 7 of 7
caught, in the whole run and in both release runs of release 1.3.1 (record Release 1.3.1).

Not run
-------

At release 1.3, the faults check of sign-off (``signoff run signoff/hinnoya.toml --only faults``) was not run. It takes
every [[fault]] entry, and the view faults need the final layout, which was being rebuilt. The four
drop alert entries were replayed by hand as above.

The runs carry no timing. The crossing paths, which the specification bounds by one core period, can
add up to one core cycle (96.6 ns in its count), and the pads and clock trees add a few nanoseconds.
A zero-delay run shows neither. Test mode was entered with rst_n alone, because a core reset through
CTRL has no effect there.

Write against a drop
--------------------

``make case-drop-alert-write`` checks the rule of the Hinnoya-RTA interface, section Drop alert, for a
CTRL write that meets a drop. Both CTRL bits are sampled at the clk edge that ends the demux's one-cycle
drop pulse. A write that takes effect at the edge where the pulse starts, or earlier, therefore counts for
the drop, and one that takes effect at the edge where the pulse ends, or later, does not. A request once
sampled still reaches trig_out[7] after a write has cleared either bit.

The queue of core 3 is filled with the merge stopped (CTRL 0x2). Each trial writes the old CTRL value,
then starts the packet with the new value at a ring_clk edge and queues one message for core 3 a set time
after that edge, so that exactly one event is dropped near the write. The write's take edge (the clk edge
at which the CTRL register changes) and the first edge of the drop pulse are not seen at the pins, so the
bench times them through views bound into the design. Each view file is listed only in the file list of
its own design, and the bench compiles against either.

======================  ==========================================================================
Design                  Signals timed
======================  ==========================================================================
RTL                     reg_block.ctrl_value bits 1 and 2, event_demux.drop_pulse[3]
Final netlist           Flops ``\u_core.u_reg_block.trigger_enable_q$_DFFE_PN1P_`` (holds bit 1
                        inverted), ``spare_76_flop`` (drop_alert_q, placed in a spare flop by the
                        revision) and ``\u_core.u_event_demux.drop_pulse[3]$_DFF_PN0_``
======================  ==========================================================================

The edge of a trial is the take edge less the first edge of the drop pulse, in clk periods. A change
that does not fall on a clk edge fails the case. The message is first queued 2,760 ns after the ring_clk
edge, and each later trial moves it by as many clk periods as the last one missed its target edge by.
Because clk is in no fixed phase with trace_clk and ring_clk, a trial can land an edge away from its
target, so trials are repeated until each edge from -2 to +3 has been hit for each of the four writes, at
most eight times an edge. Every trial is judged, including those that land outside that range. It must
give one high sample of trig_out[7] when the sampled CTRL value has bits 1 and 2 set, and none otherwise.
CTRL is read back after the trials of each write.

Each cell below gives the trials with a pulse on trig_out[7] over the trials at that edge. Edge -2 is a
write that took effect two clk edges before the drop pulse started, edge 0 one at the edge where it
started and edge +1 one at the edge where it ended. The figures come from
``make eco-cases CASES_OUT=build/cases-new`` of 2026-12-24 16:11. ``make eco-cases-netlist`` on release
1.3's final netlist, run right after it, placed all 51 trials on the same edges and gave the same counts.

========================  =====  =====  =====  =====  =====  =====  =====  =====
Write                     Old    New    -2     -1     0      +1     +2     +3
========================  =====  =====  =====  =====  =====  =====  =====  =====
drop_alert set            0x2    0x6    2/2    4/4    1/1    0/2    0/2    0/1
drop_alert cleared        0x6    0x2    0/2    0/2    0/1    2/2    1/1    1/1
trigger_enable set        0x4    0x6    2/2    2/2    2/2    0/1    0/4    0/1
trigger_enable cleared    0x6    0x4    0/3    0/3    0/1    4/4    1/1    1/1
CTRL value sampled                      new    new    new    old    old    old
========================  =====  =====  =====  =====  =====  =====  =====  =====

Five of the 51 trials landed outside the table (one at -3, four at +4) and also matched the rule. The
case made 64 checks. From the RTL log::

    write trial: CTRL 0x2 to 0x6, beat 0 queued at 2760.0 ns, CTRL changed at 2822.440 ns, drop pulse at 2829.740 ns, edge -1, 1 high samples
    alert write: edges timed by the RTL signals reg_block.ctrl_value and event_demux.drop_pulse
    alert write: 51 trials, 5 of them with the write edge outside -2 to +3

Planted error
~~~~~~~~~~~~~

``eco/drop_alert/tests/faults/drop_alert_sampled_late.patch`` registers the drop pulse once more in
hinnoya_core before it meets the CTRL bits, so they are sampled one clk edge late. It was applied to the
patched copy with ``patch -p2 -d build``, the case was run and the patch was reversed, after which
``sha256sum -c build/eco/drop_alert/copy.sha256`` passed. ``patch -p1`` from the project root does not
find the file, because build is a symbolic link, and the same holds for the four earlier patches. The case
failed at edge +1 in all four writes (9 of 64 checks) and nowhere else, and its first failure was::

    CASE FAIL at 86686.4 ns: drop_alert set, write edge +1 from the drop pulse: high samples of trig_out[7] is 0x1, expected 0x0

On release 1.2's final netlist (sha256 e6c82862...34120952), where spare flop 76 is unused, the case
failed 40 of 42 checks, first with ``drop_alert set: the trial showed no CTRL change or no drop pulse``.

Runs
~~~~

All runs were made on 2026-12-24 with seed 1 and wrote to build/cases-new. The final netlist was
``/var/cache/hinnoya/rel13/build/flow/final/hinnoya_chip.v`` (sha256 f3db70cb...0541ab7, the same at
15:57 and at 16:13, after the last run). The durations of single cases within a run are taken from the
times of their logs.

====================================================  =====  ======================  =====================
Run                                                   Start  Duration                Result
====================================================  =====  ======================  =====================
write case with drop_alert_sampled_late.patch         16:11  1.6 s                   fails, 9 of 64 checks
saturated case with drop_alert_saturated_gated.patch  16:11  0.6 s                   fails, 19 of 34 checks
``make eco-cases``, patched RTL                       16:11  6.6 s (write 1.5 s,     all eight pass
                                                             saturated 0.7 s)
``make eco-cases-netlist``, final netlist             16:11  91 s (write 31.4 s,     all eight pass
                                                             saturated 9.3 s)
write case, release 1.2's final netlist               16:12  23.1 s                  fails, 40 of 42 checks
saturated case, release 1.2's final netlist           16:13  8.1 s                   fails, 19 of 34 checks
====================================================  =====  ======================  =====================

The six earlier cases made the same checks as before (194, 105, 98, 121, 123 and 17) on both designs. A
copy of the bench from before the two new cases, run on both designs between 16:02 and 16:05, printed the
same result lines in all six as the runs of 16:11.

Left out
~~~~~~~~

Each trial has one drop and one write of one bit, with the other bit at 1. Writes of both bits at once,
writes of merge_enable or core_reset near a drop, and drops on other cores were not tried. The runs carry
no timing, so the order of the CTRL register and drop_request_q at the shared edge is that of zero-delay
registers, and their setup and hold are left to the timing sign-off. The take edge and the drop pulse are
read inside the design. The netlist names belong to release 1.3's final netlist, and on a netlist without
them the case fails on the count of signals found. No [[fault]] entry was added for the new patch.

Counters at the top
-------------------

``make case-drop-alert-saturated`` checks that the alert goes on once DROPS and DROPS_COREn have stopped
at 0xFFFF_FFFF. With CTRL 0x6 and the queue of core 3 full, DROPS (g_counter[4]) and DROPS_CORE3
(g_counter[15]) are deposited at 0xFFFF_FFF0 in the low phase of clk. The case checks that 64 register
bits took the deposit and prints how it was made.

======================  ==============================================================================
Design                  Deposit
======================  ==============================================================================
RTL                     Both count_q registers forced and released at once, after which each keeps
                        the value until it next counts
Final netlist           Each of the 64 flops ``\u_core.u_reg_block.g_counter[4].count_q[i]$_DFF_PN0_``
                        and ``g_counter[15].count_q[i]$_DFF_PN0_`` loaded by forcing the data and clock
                        nets inside the cell model (int_fwire_d, delayed_CLK) for one rising edge.
                        The state sits in the model's primitive, which a force on Q would not load.
======================  ==============================================================================

Real drops then take both counters through the top and hold them there. Each step reads both counters
over the ring and counts the high samples of trig_out[7]. The steps below are from the run of
``make eco-cases`` at 16:11, and ``make eco-cases-netlist`` right after it printed the same lines apart
from the deposit's description.

======================================  =====  ===================  ============================
Step                                    Drops  DROPS, DROPS_CORE3   High samples of trig_out[7]
======================================  =====  ===================  ============================
Deposit                                        0xFFFF_FFF0
Burst through the top (15 counted)      32     0xFFFF_FFFF          32
Burst at the top                        96     0xFFFF_FFFF          96
Single drops with the port idle         8      0xFFFF_FFFF          8
Burst with CTRL 0x2, pins held low      32     0xFFFF_FFFF          0
Burst with CTRL 0x6 again               32     0xFFFF_FFFF          32
======================================  =====  ===================  ============================

Every burst runs at the port's peak. The 168 drops with the alert on took 74.93 to 89.33 ns from beat 1
to pin 7, as in the other cases. The case made 202 checks on each design.

``eco/drop_alert/tests/faults/drop_alert_saturated_gated.patch`` gates CTRL.drop_alert in reg_block with
DROPS below 0xFFFF_FFFF. Applied and reversed as above, it failed 19 of 34 checks, with 15 pulses for the
first burst, none after it, and the first failure::

    CASE FAIL at 40003.1 ns: through the top: high samples of trig_out[7] is 0xf, expected 0x20

On release 1.2's final netlist the deposit took, and the case failed 19 of 34 checks with no pulse at
all. Both runs are in the table of `Runs`_.

Only DROPS and DROPS_CORE3 were deposited, and only core 3 drops, so the other seven DROPS_COREn and the
other counters stay below the top. The counters were not counted up from 0, and no core reset or rst_n
was applied at the top. The netlist deposit relies on the names of the nets inside the kit's flop model.
No [[fault]] entry was added for the new patch.
