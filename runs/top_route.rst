Top route, timing ECO and first sign-off
========================================

The top was built by ``make top-gds`` from a clean build folder on the routed
slice's views (``runs/slice_route.rst``), with every stage on 4 threads and
detailed routing on 8 pinned threads for 10 passes. The flow's code is that of
commit 6f9f708.

What the reports said
---------------------

Placement met setup with ideal clocks at 76% utilization. The clock tree and
its repair, on estimated parasitics, gave::

    insertion all      SS  min  493.2  max  548.8  skew  55.6 ps
    insertion all      FF  min  299.2  max  340.0  skew  40.8 ps
    hold buffers 5341, 389.4 um2 of 3725.4 um2 standard-cell area (10.45%), clock delay cells 826
    setup WNS -22.4 ps TNS -238.2 ps, hold WNS 13.5 ps TNS 0.0 ps (SS)

Global routing had no overflow (M2 the fullest at 22%, 595,065 um of wire),
but its parasitics took setup to -214.2 ps. Repair brought it to -78.5 ps,
and the 930 hold buffers that followed to -89.0 ps. Detailed routing took
3,494 s and ended clean::

    pass      0      1     2    3   4   5   6
    markers  11286  1528  824  18  3   3   0

The ECO on extracted parasitics::

    vt_eco: before setup WNS -81.5 ps, hold WNS -12.0 ps, hold TNS -68.5 ps
    vt_eco: round 1 swaps 373 cells, setup WNS -55.0 ps
    vt_eco: slew swaps 115 drivers, setup WNS -55.0 ps, hold WNS -12.0 ps
    vt_eco: after setup WNS -55.0 ps, hold WNS -5.9 ps, hold TNS -22.6 ps
    apply_swaps: 513 cells swapped in place

The clock reports after fill, extracted, with each slice's own insertion from
its routed clock report added at its pin::

    insertion u_slice7 SS  pin  244.5  sinks min  468.6  max  515.1 ps
    insertion u_slice1 SS  pin  287.5  sinks min  511.6  max  558.1 ps
    insertion top      SS  4816 pins  min  476.1  mean  514.1  max  548.9 ps
    insertion all      SS  min  468.6  max  558.1  skew  89.5 ps
    insertion all      FF  min  288.5  max  356.3  skew  67.8 ps
    hold buffers 6350, 462.9 um2 of 3869.3 um2 standard-cell area (11.96%), clock delay cells 826

Diagnosis
---------

The worst setup paths all start at ``vec_ready``. At global route::

    550.0 1072.8 v input external delay
          1081.7 v vec_ready (in)
          1102.9 v input9982/Y (BUFx12f_ASAP7_75t_SL)
    57.0  1159.9 v rebuffer10421/A (BUFx12f_ASAP7_75t_SL)
          ...
          1471.8 v vec_data[8]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
         -86.8   slack (VIOLATED)

``vec_ready`` reaches the ``vec`` output register, the round-robin mask and the
per-slice ``taken_last`` flops of the arbiter, which sits among the slices'
links about 220 um from the ``vec`` pins. The wire and six cells take 390 ps,
and the cells are already SLVT, so the ECO cannot mend it. The input delay
counts from the SDC's reference register, a ``dsp_data`` station flop on
``u_slice7``'s branch clocked at 522.8 ps, while ``vec_data[8]`` is clocked at
435.6 ps from ``u_slice3``'s tap. Those 87 ps are the miss. Clocking the ``vec``
register from a later tap would move time onto its output paths, which cross
the same 220 um, and their slack was not checked. A skid buffer at the pins
would hold a second message outside the reach of a mask-set event, which the
interface forbids. The lasting fix places the output register and its final
select at the pins, with the slots' state one cycle behind them, which is a
floorplan and RTL change that this run did not make.

The trunk was balanced on estimated parasitics, with the eight slice pins
within 5 ps of each other. Extracted, they spread from 244.5 ps (``u_slice7``)
to 287.5 ps (``u_slice1``), and that spread is most of the 89.5 ps of skew.
Skew and insertion still meet the 100 ps and 595 ps targets.

Up to 138 pins were over the 320 ps slew limit at FF after routing, the worst
at 782 ps on a ``dsp_data`` station input driven from 136 um away. The flow's
report at global route shows the same pins after repair, so repair left them.
The cause was not found in this run.

Hold buffers take 11.96% of the top's own cell area, and 6.46% counted flat
with the eight slices (the own ``cell_mix`` check), under the 10% target.

Sign-off
--------

The whole run passed 24 checks, DRC (4,512 s) and LVS among them. It ended
SIGNOFF FAIL on two checks whose inputs changed while it ran: the bump points
of ``[power]`` had been left off the M9 straps, and the row for the clock-pin
slew was added to ``signoff/pending`` after its start. Slack, electrical and
levels were open. Its figures::

    setup/func/SS   -0.075131 ns, vec_ready to vec_data[8]$_SDFFE_PN0P_/D; 9 of 10877 endpoints miss
    hold/func/FF    -0.005903 ns, irq_cancel_data[74]$_DFFE_PP_/QN to irq_cancel_data[76]$_DFFE_PP_/SI
    slew/func/SS    93 pins over; worst dsp_data[354]$_DFF_P_/D 0.782 ns (at most 0.32)
    slew/func/TT    78.073 ps (at most 60), reg_rdata[28]$_SDFFE_PN0P_/CLK; 16 of 4913 pins over

A run of ``ir`` and ``clocks`` alone on the same layout, with the bumps on
every other M9 strap at a 50 um pitch and the current pending list, gave both
as OPEN: 4.43% of drop on VDD and 3.59% on VSS against 2%, worst inside
``u_slice5`` and ``u_slice4``, and the clock-pin slew above. So every check of
the top either passes or is open on a listed miss, and none is signed off.

Flat timing across both levels (the own check, read_spef -path for each
slice) gave -50.6 ps of setup at SS, -6.1 ps of hold at SS and -5.9 ps at FF,
insertion of at most 548.9 ps (SS) and 356.3 ps (FF), and 111.6 ps of skew at
SS, over the 100 ps target.

Not checked
-----------

The ECO's hold figure (-5.9 ps at FF) was not traced to its paths.

.. image:: pictures/top_routed.png
