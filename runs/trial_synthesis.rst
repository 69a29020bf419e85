Trial synthesis and the vector count
====================================

The first synthesis of both levels at full size set ``NSRM_VECTORS``. The RTL
was synthesized flat per level with Yosys (``read_slang``, ``-noabc`` with no
adder map, ABC at 1,000 ps) to the LVT slow-corner library, with the slice as
a black box at the top. The counts below leave out buffers and ties, as the
flow's ``cell_count.py`` prints them.

.. list-table::
   :header-rows: 1

   * - NSRM_VECTORS
     - 16
     - 20
     - 24
     - 28
     - 32
   * - Slice cells
     - 19,995
     - 21,089
     - 21,983
     - 22,921
     - 23,904

The top stays at about 14,300 cells at any vector count, because it holds no
per-vector state. The sweep's slope is about 240 cells a vector in each slice.
At 32 the subsystem comes to 8 x 23,904 + 14,313 = 205,545 cells against the
planned 206,000, at 31 about 203,600 and at 33 about 207,500, so 32 stays.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SRAMs
   * - Slice
     - 23,904
     - 4,554
     - 32
     - 6
   * - Top (own cells)
     - 14,313
     - 4,897
     - 66
     - 0
   * - Subsystem
     - 205,545
     - 41,329
     - 322
     - 48

The top has 4,897 flops where the plan expected 3,500, so its four
``core_clk`` chains hold about 1,200 flops each, still under the 1,500 limit.
The locked ceilings (48,000 and 28,000 cells) are far off, as expected.
