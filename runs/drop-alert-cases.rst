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

Not run
-------

The faults check of sign-off (``signoff run signoff/hinnoya.toml --only faults``) was not run. It takes
every [[fault]] entry, and the view faults need the final layout, which was being rebuilt. The four
drop alert entries were replayed by hand as above.

The runs carry no timing. The crossing paths, which the specification bounds by one core period, can
add up to one core cycle (96.6 ns in its count), and the pads and clock trees add a few nanoseconds.
A zero-delay run shows neither. Test mode was entered with rst_n alone, because a core reset through
CTRL has no effect there.
