First global routes
===================

Routing is judged at global route, after a repair of load limits, setup and hold on the global routes, and
the stage stops there when setup or hold misses by more than 0.1 ns. Signals route on Metal2 to Metal5 with
capacity kept back on Metal2 (65%), Metal3 (50%) and the upper layers (15%) to ease the detailed route.

The first global route missed setup by 1.27 ns before repair and by 0.66 ns after it::

    u_core.u_reg_block.rdata_q[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.09    9.74   -0.66 (VIOLATED)
    u_core.u_trigger_unit.violation_pulse$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    9.35    9.44   -0.09 (VIOLATED)

The placer had spread reg_block along the whole vertical channel, with the 64 monitor-slot clock gates from
y 440 to 1,430 um, so the register read multiplexer gathered its inputs over 1,000 um through single-strength
gates (a22oi_1 driving 95 fF at a 1.3 ns slew). The channel was also the most congested part of the die, with
1.7% of the die above what detailed routing can fill. The recovery miss ran through a chain of about 40
buffers on core_rst_n, which the repair had built as a cure against noise from switching neighbours, a
property that no limit of the project asks for. The repair also left slack for the sake of area although
the rows are half empty. Every repair of load limits buffered each of the 768 SRAM DOUT pins, because the
memories' Liberty gives DOUT a capacitance limit of 6.4e-14 in a library whose unit is pF. The load tables of
the same pins end at 0.064 pF, so the limit is meant in farads.

Four fixes went into the next runs:

* The channel between the stacks is a placement blockage of 30% density from the core bottom to the top of
  the table stack. The channel keeps its room for the trunk and north-south wiring, and reg_block moved to
  the free area above the table stack, as the floorplan intends.
* The repair prices period higher against area.
* The noise cure is off. With the channel fix alone the cure still built a 45-buffer chain on the chip reset,
  which missed recovery at mbist_ctrl by 0.63 ns.
* The flow reads run-time copies of the memory views with the DOUT limit written as 0.064 pF.

========================================  ============  ==============  ================
Figure                                    First route   Channel fixed   Noise cure off
========================================  ============  ==============  ================
Setup at global route before repair (ns)  -1.271        0.135           0.456
Setup at global route after repair (ns)   -0.657        -0.629          0.349
Hold at global route after repair (ns)    0.102         0.101           0.103
Die above detailed-route capacity         1.7%          0.9%            0.8%
Router markers after detailed route       not routed    not routed      0
========================================  ============  ==============  ================

In the final run the global route ends with no gcell edge beyond its tracks. 6,014 edges exceed the capacity
left after the reservations, mostly along the channel and at the east end of the table band, and 0.9% of the
die lies above what detailed routing can fill, at the mouths of the SRAM channels. The detailed route
finishes with no marker and no antenna violation in well under a minute, so the reservations were kept. The
numbers of the router itself for that run are in the tools folder.
