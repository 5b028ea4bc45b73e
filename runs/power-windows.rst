Virus and workload power over their steady windows
====================================================

Sign-off's power and IR checks averaged each bench run from reset to finish. Over whole runs the
sustained workload drew 62.2 mW and the power virus 61.4 mW. Both runs spend most of their time on
configuration over the ring, drains and final table checks, and the virus run, at 973 us against
685 us, spends more of it so. The specification asks for the virus to draw more than the sustained
workload and for the IR activity to come from it.

Windows
-------

Both runs now print the bounds of their steady window as ``FIGURE steady_from_ns`` and
``FIGURE steady_to_ns``, and the ``[power]`` settings of the sign-off configuration take those two
figures. The window follows one rule in both runs. It opens 2 us after the port is at its peak with
the configuration final, which is when the answer to the last register write has arrived, and it
closes with the stream's last message. In the workload run the last write is the bounds table,
and the merge retires at the port's rate. In the virus run it is the CTRL write that enables the
merge, which then drains the queues that filled while it was held, at its full rate of one event
every two cycles while the port stays at its peak, and every finish breaks its bounds. The fill
before that write, the drains after the streams and all register traffic fall outside both windows.

=========  ==================  ========  ==========================================================
Run        Window (us)         Length    Rates in the window, per 256 core cycles
=========  ==================  ========  ==========================================================
workload   187.763 to 245.686  57.9 us   93 or 94 messages at the port, 86 to 102 events retired
virus      582.283 to 607.806  25.5 us   93 or 94 messages at the port, 128 events retired
=========  ==================  ========  ==========================================================

The rates come from ``make power-compare``, which counts messages and retired events in bins of
256 core cycles. The bounds came out the same in the simulator's runs of the RTL and of the final
netlist and in sign-off's own run of the netlist.

Runs
----

Each layout ran ``signoff run signoff/hinnoya.toml --only power,ir -j 4`` once with the default
workload (``test=virus``) and once with ``-D workload=test=workload``, each with its own output
folder, on a copy of the final DEF. The layouts are the routed layout of commit 47b5389 and that of
commit a68a579, which places the bond pads at the floorplan. The check's note shows the window in
use, here in the virus run on the second layout::

    PASS  power        5 of 5 items passed, 182 s
            note: activity is counted from 582283 to 607806 ns of the run's 973043
    PASS  ir           2 of 2 items passed, 478 s
    figures: power_mw=92.126

===============================  ============  ============  ============
Sign-off figure                  Whole runs    Windows       Windows
                                 (47b5389)     (47b5389)     (a68a579)
===============================  ============  ============  ============
power_mw, virus                  61.4          91.67         92.13
power_mw, workload               62.2          78.01         78.14
macro_power_mw, virus                          24.71         24.71
macro_power_mw, workload                       15.38         15.38
ir_drop_pct, virus (VDD)         0.489         0.626         0.638
ir_drop_pct, workload (VDD)      0.494         0.576         0.589
===============================  ============  ============  ============

The whole-run figures are those of the second whole sign-off run and of its separate workload run.
In its window the virus draws 18% more than the workload in its own, on both layouts, and 9.3 mW of
the 14.0 mW difference is in the macros, as the specification's estimate of the SRAM energy expects.
The IR drop of the virus window is 0.638% against the limit of 1.6%, so the IR activity now comes
from the run and the window that the requirement names. The IR maps and the pad currents are
recorded in *IR maps of the virus and the sustained workload*.

The virus was not made harder, because it was already above the workload in its window.

Cross-check with the project's own comparison
---------------------------------------------

``make power-compare`` simulates the final netlist, dumps each window and computes power with the
extracted parasitics. Besides the two steady windows it takes the workload's drain and, in each run,
the whole stretch in which the port runs at its peak whatever the merge does. For the virus that
stretch includes about 16 us of fill with the merge held, so it shows whether the steady window alone
favours the virus. On the layout of commit a68a579::

    virus steady 94.28 mW against workload steady 79.56 mW: +18.5% pass
    virus steady 94.28 mW against workload port 79.54 mW: +18.5% pass
    virus steady 94.28 mW against workload drain 83.05 mW: +13.5% pass
    virus port 83.20 mW against workload steady 79.56 mW: +4.6% pass

Even over its whole stretch at the port's peak the virus draws more than the workload's steady
window. These figures lie about 2% above sign-off's, which counts the activity in its own run of the
netlist. The difference was not broken down.

The comparison was seen to fail once: with the run names swapped in its list of windows, it reported
the virus's steady window below each workload window and exited 1.

Not checked
-----------

Power rests on the SRAMs' typical Liberty only, so the figures are estimates. Glitch power is left out
by both sign-off and the project's comparison. Only one seed of each run was measured.
