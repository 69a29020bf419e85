Slice route, timing ECO and first sign-off
==========================================

The slice was built by ``make slice-abstract`` from a clean build folder at
commit 86a75dc, through detailed route, the threshold-voltage ECO, fill, GDS,
LEF and one timing view a corner. Detailed routing ran on 8 pinned threads for
10 passes, every other stage on 4. The sign-off command then judged the
result in both modes at SS, TT and FF.

What the reports said
---------------------

Global routing had no overflow on any layer (M3 the fullest at 39%, 258,328 um
of wire). Repair there left setup at +0.3 ps and hold at +8.0 ps with 3,357
hold buffers. Detailed routing took 4,095 s::

    pass      0      1      2     3    4    5    6    7    8    9
    markers  12609  2428   1943  73   6    6    3    3    3    3

The last three are M4 spacing markers between an SRAM's obstruction and the
``read_data[0]`` wire of the neighbouring bank, where two SRAMs' pin edges face
each other. The router held them from pass 6 on.

With extracted parasitics, setup fell to -10.1 ps on the enables of the
per-function clock gates in ``u_interrupts``, which sit near the root of the
tree (see the clock-tree record), and hold to -1.4 ps. The ECO then swapped 28 cells on those
paths from LVT to SLVT, the driver of one 95-load net over its slew limit to
SLVT, and two cells on the last hold paths one flavour slower::

    vt_eco: before setup WNS -10.1 ps, hold WNS -1.4 ps, hold TNS -1.4 ps
    vt_eco: round 1 swaps 28 cells, setup WNS 0.5 ps
    vt_eco: slew swaps 1 drivers, setup WNS 0.5 ps, hold WNS -1.4 ps
    vt_eco: hold round 2 swaps 1 cells, hold WNS 1.2 ps, setup WNS 0.5 ps
    apply_swaps: 31 cells swapped in place

The clock reports after fill (``final_clock_SS.rpt``, ``final_clock_FF.rpt``,
extracted)::

    insertion flops SS  4554 pins  min  213.4  mean  235.3  max  257.7  spread  44.3 ps
    insertion srams SS     6 pins  min  237.6  mean  243.2  max  249.7  spread  12.1 ps
    insertion all   FF  min  123.5  max  149.0  skew  25.5 ps
    hold buffers 3357, 244.7 um2 of 4196.3 um2 standard-cell area (5.83%)

Sign-off gave 0.45 ps of setup slack and 1.24 ps of hold slack over both modes
and all corners, 51.1% utilization and 27.1 mW.

Diagnosis and fixes
-------------------

The first sign-off of this layout found 14,783 min-area markers on M2 and some
10,000 V1 enclosure and corner-spacing markers in the DRC deck, spread over
the whole slice, where the router had reported three. The ECO had written its
database after ``extract_parasitics``, which drops the router's patches. The
ECO now chooses the swaps in a session with extraction and writes them to a
list, and ``flow/apply_swaps.tcl`` makes them on the routed database in a
fresh session. The second sign-off had no DRC marker and only the three M4
markers above in the routing check, and the GDS had every wire.

The hold swaps were first allowed on any cell. One AO21 went to RVT, whose
Liberty the one-corner sessions of the clock reports and views do not read, so
RVT is now taken only for buffers and inverters.

The slew swap brought the worst pin of that net from 325.7 to 323.5 ps at FF,
still over the 320 ps limit. The net needs splitting, which needs new routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Sign-off DRC
   * - after global route and repair
     - +0.3
     - +8.0
     - not routed
     - not run
   * - detailed route, extracted
     - -10.1
     - -1.4
     - 3
     - not run
   * - ECO written after extraction
     - +0.5
     - +1.2
     - 21,177 in sign-off's check
     - about 11,240 judged markers
   * - ECO applied on the routed database
     - +0.45 (sign-off)
     - +1.24 (sign-off)
     - 3
     - clean

Not checked
-----------

The flow's one-corner clock reports give hold at -3.2 ps (SS) and -7.0 ps (FF)
on ``scan_in[0]`` and ``dsp_data`` inputs, where the ECO and sign-off give
+1.2 ps. The reports pick the SDC's reference register for one corner and the
ECO for two, and this difference was not traced further. The three M4
markers and the slew miss stand in ``signoff/pending``.

.. image:: pictures/slice_routed.png
