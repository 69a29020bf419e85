Top of release 1.1, rebuilt with ICGx4 station gates
====================================================

The build of ``top_1_1.rst`` failed the sign-off command's ``clocks`` check:
31 register clock pins were over the 60 ps slew limit at TT, at most
69.0 ps, all on the nets of the station clock gates that drive their
registers directly. This record is the top built again from the tree stage
with one change (commit 3dd290e), on the same placement and the same slice
(the layout of release 1.0, every slice stage up to date). The stages ran on
8 threads and the routers on 12.

.. image:: pictures/top_1_1b.png

The cause and the change
------------------------

Each direct-drive gate (the event router's, the dispatch's and the merge's
station gates, and their copies ``clkgate_direct_*``) drives up to 16
registers spread over up to 34 um. Synthesis gives them ``ICGx2``. A session
of the top alone on the failing build's routed database, with the TT
parasitics that its sign-off run had extracted, read the registers' clock
pins with the gates swapped in place (wires unchanged)::

    worst register clock pin at TT (ps)   ICGx2   ICGx3   ICGx4
    g_return[2] gate, 16 registers         69.0    49.9    41.0
    clkgate_direct_10, 15 registers        60.9    43.1    below 35
    clkgate_direct_1, 15 registers         59.9    43.5    35.9
    u_dispatch g_station[7], 16 registers  56.1    40.3    below 35

An SLVT ``ICGx2`` had gained only 1.6 ps. ``ICGx2``, ``ICGx3`` and ``ICGx4``
present the same clock pin (2.27 fF in the LVT TT view), so a stronger gate
loads its feed no more; ``ICGx4`` is 0.029 um2 larger than ``ICGx2``. The
tree stage now gives each direct-drive gate and each of its copies
``ICGx4_ASAP7_75t_L`` before it splits the registers in groups. The earlier
try, smaller groups split ahead of the tree builder, doubled the tree's delay
cells (``top_1_1.rst``) and was not repeated.

Runs
----

``make top-gds`` reran the top from ``7_1_cts``. At global route (SS unless
marked, flow estimates)::

    figure                          build of top_1_1.rst   this build
    hold cells after the tree       573 (45.4 um2)          541 (40.9 um2)
    hold cells after global route   750 (55.9 um2)          861 (61.1 um2, 1.59%)
    delay cells in the tree         1,051                   1,051
    setup WNS                       -0.4 ps                 -15.9 ps (3 endpoints, TNS -20.0 ps)
    hold WNS at FF                  +4.4 ps                 +12.0 ps
    top registers                   527.4 to 623.5 ps       528.5 to 620.7 ps
    register clock pins, TT         80.6 ps, 85 over 60     46.1 ps, 0 over 60

The worst setup path at global route was ``cmd_in_valid`` to the enable of
``u_command_skid.u_out_gate``, whose clock pin arrives at 299.6 ps, as in the
first build (+2.6 ps there); its port path was buffered 20 ps slower by the
global-route repair. Three endpoints missed by at most 15.9 ps, which the
timing ECO after routing has mended before, so detailed routing went on:
3,470 s, no marker. The timing ECO swapped 90 cells for setup (-50.0 to
+8.3 ps), one slew driver and 2 cells for hold. The hold ECO listed 1
endpoint at SS and 88 at FF, put 105 delay cells on them (101 ``HB1xp67``
and 4 ``HB2xp67``, 6.18 um2) and routed 193 nets in one round (2,520 s, no
marker)::

    hold_eco: after SS setup WNS 8.9 ps TNS 0.0 ps, hold WNS 16.2 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 195.7 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps

The clock trim again found the merge's ``g_return[3]`` groups late and swapped
9 clock cells to SLVT::

    clock_trim: slices' earliest register about 473.8 ps, limit 558.8 ps
    clock_trim: before, latest register 581.8 ps
    clock_trim: 9 clock cells to swap, latest register 558.0 ps against 558.8 ps

The restitch put no lockup: its worst hop read -20 to -30 ps at SS and at FF
before hold repair, under the 30 ps rule. The ``[[allow]]`` entry for
``scan_lockup_*`` latches, which then matched nothing and failed the
``structure`` check in a first sign-off run (stopped at 7 minutes), was taken
out of ``signoff/nsrm_top.toml``.

Results
-------

::

    figure                                   build of top_1_1.rst   this build
    register clock-pin slew at TT (sign-off) 68.98 ps, 31 over 60   41.09 ps, 0 over 60
    top hold cells                           859 (62.84 um2, 1.64%) 966 (67.26 um2, 1.75%)
      on scan hops                           230                    246
      on the 8:1 merge                       41                     28
    flat hold-buffer share                   5.30%                  5.31%
    flat setup SS, func                      +11.3 ps               +8.9 ps
    flat hold SS and FF, func and shift      +10.8, +5.2 ps         +11.6, +5.2 ps
    flat insertion SS, FF at most            561.2, 343.9 ps        558.0, 339.1 ps
    flat skew SS, FF                         90.1, 58.0 ps          90.1, 55.0 ps
    SLVT share of cells                      0.46%                  0.46% (8 x 121 + 226 of 260,728)
    lockup latches                           1                      0
    sign-off setup, hold slack               +11.3, +5.5 ps         +8.9, +8.8 ps
    top cell area, power                     3,833.8 um2, 222.94 mW 3,842.5 um2, 222.95 mW

Hold cells by class (``make top-hold-report``)::

    class                         cells  area um2
    dispatch into the slices          0      0.00
    8:1 result merge                 28      1.75
    scan hops                       246     14.65
    register port                    43      2.51
    other                           649     48.35
    all                             966     67.26

Sign-off
--------

``signoff run signoff/nsrm_top.toml -j 12 --record`` on this build, alone on
the machine until its routing check had ended::

    PASS  clocks       16 of 16 items passed, 623 s
    PASS  routing      6 of 6 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 1947 s
    SIGNOFF PASS nsrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with ``slew/func/TT: 41.089 ps (at most 60),
u_completion_buffer.g_return[2].station_data[19]$_DFF_P_/CLK; 0 of 4938 pins
over``, and its figures in ``runs/signoff.csv``. The slice's sign-off on
the same slice build ends ``SIGNOFF PASS nsrm_slice: 29 passed``
(``top_1_1.rst``; no slice stage ran since).

The own checks (``make signoff-own``) on this build: both floorplans (chain
rules: no lockups, chains of 1,209, 1,209, 1,209, 1,208 and 97 registers),
``flat_timing`` (11 of 11, the figures above), ``cell_mix``, ``reset_x`` on
RTL and netlist and the scan shift of the slice passed in its first run. The
top's scan shift failed there: its bench did not build, since the project's
own clock-gate model was written only as ``ICGx2_ASAP7_75t_L`` and the
netlist now holds 86 ``ICGx4_ASAP7_75t_L``. ``scripts/cell_models.py`` now
writes the model under the name of every plain drive strength (x1 to x5) and
Vt as well, and the second run of the own checks ended ``signoff: PASS``,
all eight checks passing, with every chain of the top shifted through its
registers' edges::

    PASS scan_shift_nsrm_top: chain 2 on core_clk, depth 1209 with 0 lockups, 65 bits out after 1209 shift edges, inverted
    PASS scan_shift_nsrm_top: chain 4 on reg_clk, depth 97 with 0 lockups, 1177 bits out after 97 shift edges, inverted

What is left
------------

- The register clock pins are judged; the clock pins of clock gates are not
  (the limit is at registers' clock pins). On this layout the nine result
  gates of ``g_entry[*]`` on the leaf net of ``u_slice1``'s gated tap read up
  to 75.9 ps at TT at their ``CLK``, and the twelve gates on
  ``clkbuf_near_42`` up to 61.5 ps, in the same session of the top alone.
  Their own outputs drive registers within the limit.
- The clock trim (``8_2_trim``) is still needed, for the reason given in
  ``top_1_1.rst``.
- No chain holds a lockup, so the scan shift through a chain with a lockup
  is seen only on the kept case ``tests/cases/scan_shift/lockup_chain.v``,
  not on the final netlist.
