Trial placement of both levels
==============================

Both levels were taken through synthesis, floorplan, power grid, scan swap,
global placement, chain stitching, detailed placement and repair, at commit
b19f0e3. A clean ``make place`` took about 10.5 minutes on four threads.

What the reports said
---------------------

Slice, from ``build/nsrm_slice/5_report.log`` and the congestion stage::

    Design area 6423 um^2 48% utilization.
    worst slack max 9.6
    M2   284236   88792   31.24%   0 / 0 / 0
    M3   387095  152969   39.52%   0 / 0 / 0

Top::

    Design area 114005 um^2 76% utilization.
    worst slack max 1.8
    cells L    17819  99.7%
    cells SL      49   0.3%

The top's 76% counts the eight slices as macros over its core.

Diagnosis and fixes
-------------------

The first slice placement missed by 324 ps on paths from ``scan_en``. The
resizer had strung about 25 buffers on the scan enable across the slice. The
flow now removes that chain after stitching and builds a three-level tree,
which took the slice to +9.6 ps. Those ``scan_en`` paths are still the worst in
the slice. The worst functional path (+40.4 ps) runs from
``u_interrupts.held_function[0]`` through 14 levels to a pending bit.

``scan_mode`` is held constant in every mode, so the resizer never buffered it
and its slew across the top reached 1.3 ns. The flow adds repeaters from its
pin.

The top's worst paths start at ports: ``vec_ready`` into the arbiter's round
robin (+1.8 ps, five levels and 130 ps of wire) and ``evt_data`` through the
malformed-event check into the count of tracked mask-sets (+3.7 ps, eight
levels). An earlier placement of the same flow read -23 and -25 ps on them, so
both are the first candidates for an input register once the clock tree is in.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before
     - WNS after
     - Overflow
     - Utilization
     - SLVT
   * - Slice
     - -324 ps
     - +9.6 ps
     - 0
     - 48.2%
     - 0%
   * - Top
     - -25 ps
     - +1.8 ps
     - 0
     - 76% with slices
     - 0.3%

Not checked
-----------

Hold was not repaired and not reported, the clocks are ideal, and the SRAM and
slice views are typical or pre-tree, so every figure here is an estimate. The
power grid was not analysed for IR drop, and pdngen left out 28 M4-M5 vias at
the CQ map's pin edge and 48 M6-M7 vias at the east edge of ``u_slice3`` and
``u_slice7`` (both grids stay connected). The plan's use of the side channels
for far-row buses is not enforced, and the placer also used the channel between
``u_slice1`` and ``u_slice2``.

.. image:: pictures/slice_placed.png
