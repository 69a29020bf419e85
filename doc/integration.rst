Eureka-NSRM integration notes
=============================

``nsrm_top`` is the namespace and interrupt resource manager as one hard
block. It holds eight routed ``nsrm_slice`` partitions in two rows of four,
under a strip of top logic along the north edge. Its wide interfaces face the NVMe
front-end on the north edge, the register port is on the east edge, and the
resets and scan ports are on the west edge. The chip places it as one macro
and reads its timing flat, from the netlists and parasitics of both levels.
These notes give what the chip needs to place, connect and time it. What
the ports and registers do is given in the Eureka-NSRM interface
specification, and how the block is built in the Eureka-NSRM plan.

Changes from release 1.1
------------------------

Release 1.2 changes no function, no port, no pin order, no port budget and
no scan chain count. What a chip that placed release 1.1 must change:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Block outline
     - 484 x 302.5 um
     - 477.528 x 298.455 um (1.6:1, long edge north)
   * - Slice outline
     - 106 x 126 um
     - 104.382 x 123.93 um
   * - Slice positions
     - two rows of four, 12 um channels
     - two rows of four, channels of 11.922 to 12 um, the strip of top logic
       32.595 um high
   * - North-edge pins
     - the table of release 1.1
     - the same order at new positions: the table below
   * - Slice scan chains
     - four chains stitched by location
     - four chains stitched along the slice's clock tree, the same ports and
       at most 1,500 registers each; ``nsrm_slice/scan_chains.txt`` gives
       the new order
   * - Top scan chains
     - stitched along the top's tree
     - the same method on the new tree; chain 2 holds one ``DLLx1`` lockup

The slice's port budgets are unchanged, and the timing models of the new
slice are the ones that the top's sign-off read. The east-edge register
port and the west-edge resets and scan ports keep their order; their
positions follow the new outline and are given in ``nsrm_top/nsrm_top.pins``.

Hand-off views
--------------

``make handoff`` gathers the views from the final databases of both levels
into ``build/handoff``, with a ``MANIFEST`` of their SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``nsrm_top/nsrm_top.gds``
     - layout of the top with the eight slices' own layouts merged in
   * - ``nsrm_slice/nsrm_slice.gds``
     - layout of the slice
   * - ``nsrm_slice/nsrm_slice.lef``
     - abstract of the slice
   * - ``nsrm_slice/nsrm_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed slice, one corner a session
   * - ``nsrm_top/nsrm_top.v``, ``nsrm_slice/nsrm_slice.v``
     - routed netlists
   * - ``nsrm_top/nsrm_top_SS.spef``, ``_FF.spef``, and the same for the slice
     - extracted parasitics
   * - ``nsrm_top/nsrm_top_func.sdc``, ``_shift.sdc``, and the same for the
       slice
     - constraints by mode, as plain SDC
   * - ``nsrm_top/nsrm_top.pins``, ``nsrm_slice/nsrm_slice.pins``
     - pin files that the floorplans place the pins from
   * - ``nsrm_top/scan_chains.txt``, ``nsrm_slice/scan_chains.txt``
     - the flops of every chain in shift order, as stitched
   * - ``nsrm_top/north_pins.rst``
     - the north-edge table below, as written from the database
   * - ``clock/clock_report.txt``
     - measured insertion delay, skew and hold-buffer area
   * - ``integration.rst``
     - these notes

``make handoff`` checks (``scripts/check_gds.py``) that the top's GDS holds
the slice's own cells and wires in all eight positions and not only its
abstract. The SRAM cells are empty
in both GDS files, because the SRAM models come as abstracts alone (see
below).

Each SDC is written from the flow's own constraints by ``write_sdc`` in an
OpenSTA session on the routed database, one session for each level and
mode, and then read back in a plain ``sta`` on the routed netlist. A file
passes only if that read gives no error or warning. Every delay in it is a
number, and nothing is sourced. The port delays carry ``-reference_pin``,
which names the register whose clock arrival lies nearest the mean at that
level. The delays therefore count from the mean clock arrival at the level's
registers, as in the flow. Times are in ps and loads in fF.

Each Liberty copy begins with a comment line which says that paths through
the SRAMs rest on their typical-only views.

Placing the block
-----------------

The block is placed R0 with its long edge north. Its outline and the slice
positions are derived in the plan (section "Floorplan"). Every signal pin
stands on an edge, in the order that the interface specification gives
(section "Pin order").

North-edge pins
~~~~~~~~~~~~~~~

The table is generated from the placed pins of the top's routed database by
``scripts/pin_table.py``. ``make handoff`` rewrites it in place, or by hand:

.. code-block:: sh

   openroad -python scripts/pin_table.py build/nsrm_top/final.odb --doc doc/integration.rst

Positions are pin centres in um from the west edge of the block. Note that
the table below was written from the database named in its first line. The
final layout moves the north pins to the order of the interface
specification (``cmd_in``, ``cmd_out``, ``q_req``, ``q_resp``, ``evt`` and
``vec`` from the west, with ``core_clk`` in the middle), so the table must be
written again from the final database before release.

.. north-edge pin table begin

.. Written by scripts/pin_table.py from the nsrm_top database of run nsrm_top at commit 7c4a650. Do not edit.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Layer
     - First (um)
     - Last (um)
   * - ``cmd_in``
     - ``cmd_in_valid``
     - M5
     - 2.364
     - 2.364
   * - ``cmd_in``
     - ``cmd_in_ready``
     - M5
     - 3.132
     - 3.132
   * - ``cmd_in``
     - ``cmd_in_data[0:159]``
     - M5
     - 3.900
     - 125.628
   * - ``cmd_out``
     - ``cmd_out_valid``
     - M5
     - 126.396
     - 126.396
   * - ``cmd_out``
     - ``cmd_out_ready``
     - M5
     - 127.164
     - 127.164
   * - ``cmd_out``
     - ``cmd_out_data[0:143]``
     - M5
     - 127.932
     - 237.372
   * - ``core_clk``
     - ``core_clk``
     - M5
     - 238.764
     - 238.764
   * - ``q_req``
     - ``q_req_valid``
     - M5
     - 240.684
     - 240.684
   * - ``q_req``
     - ``q_req_ready``
     - M5
     - 242.508
     - 242.508
   * - ``q_req``
     - ``q_req_data[0:47]``
     - M5
     - 244.380
     - 330.924
   * - ``q_resp``
     - ``q_resp_valid``
     - M5
     - 332.796
     - 332.796
   * - ``q_resp``
     - ``q_resp_ready``
     - M5
     - 334.620
     - 334.620
   * - ``q_resp``
     - ``q_resp_data[0:15]``
     - M5
     - 336.444
     - 364.092
   * - ``evt``
     - ``evt_valid``
     - M5
     - 365.916
     - 365.916
   * - ``evt``
     - ``evt_ready``
     - M5
     - 367.788
     - 367.788
   * - ``evt``
     - ``evt_data[0:31]``
     - M5
     - 369.612
     - 426.732
   * - ``vec``
     - ``vec_valid``
     - M5
     - 428.556
     - 428.556
   * - ``vec``
     - ``vec_ready``
     - M5
     - 430.380
     - 430.380
   * - ``vec``
     - ``vec_data[0:23]``
     - M5
     - 432.252
     - 474.588

.. north-edge pin table end

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Enters
   * - ``core_clk``
     - 1,000 ps
     - 10 ns
     - middle of the north edge
   * - ``reg_clk``
     - 4,000 ps
     - 10 ns
     - north end of the east edge

The two clocks are asynchronous. Every crossing passes through two-stage
synchronizers inside the block, so the chip needs no timing between them.
The block builds its own ``core_clk`` tree from its clock pin to every flop
and SRAM clock pin in all eight slices. The chip must treat the pin as the
root of a balanced sink whose insertion delay is the one measured in the
clock report. The specification limits that insertion delay to 595 ps in
every instance and the skew across the slices and the top to 100 ps (the
plan, section "Clock"). Both constraints files set 30 ps of setup and 10 ps
of hold uncertainty on every clock and 5% of on-chip variation on cells and
wires.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low. They are asserted
asynchronously and released through a reset synchronizer at the top, each
in its own clock domain. The slices take their reset from a top flop.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``core_clk``
     - 20 ``core_clk`` cycles
   * - ``reg_rst_n``
     - ``reg_clk``
     - 10 ``reg_clk`` cycles

Both clocks must run during a reset, and the two resets may come in any
order. After ``rst_n`` is released, the slices clear their memories, and
STATUS[0] is set at most 300 ``core_clk`` cycles later. The valid and ready
outputs close at the second or third edge of their own clock after the pin
falls, and no port takes a transfer from the fourth ``core_clk`` edge until
STATUS[0] is set. The interface specification (section "Reset and
initialization") derives the minimum lengths and gives what each reset
clears.

In ``func`` each reset reaches only the asynchronous pins of its
synchronizer, under a 1,000 ps bound inside the block with no hold check,
and every port output changes only on an edge of its own clock. The chip's
reset therefore needs no timing, only its minimum length, and a receiver
that is not reset with the pin sees no change between edges. In ``shift``
the synchronizers are bypassed by ``scan_mode``, and the tester drives both
resets on the shift clock with 40% of its period as their budget.

Scan
----

Every flop is a scan flop, except the reset synchronizers' own flops. Scan
runs with ``scan_mode`` at 1 and every clock at 10 ns. Both test controls
are 0 in functional use. The block has 37 chains of at most 1,500 flops,
with ``scan_in`` and ``scan_out`` side by side on the west edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
   * - 0 to 3
     - the top's own chains
     - ``core_clk``
   * - 4
     - the top's register port chain
     - ``reg_clk``
   * - ``5 + 4s + k``
     - chain ``k`` of ``u_slice<s>``
     - ``core_clk``

The top passes ports 5 to 36 to and from the slices only while ``scan_en``
is 1, and ``scan_out`` 5 to 36 are 0 otherwise. ``scan_en`` must change only
as the plan's section "Test" allows. The flops of every chain, in shift
order, are listed in ``scan_chains.txt`` of each level in the hand-off.

A hop of the top's own chains may hold a lockup latch
(``DLLx1_ASAP7_75t_L``, named ``scan_lockup_<n>``), which is open while the
clock is low. It adds no shift edge and does not invert, so the shift depth
of a chain is its register count. The chain report gives that count and the
number of lockups in the first line of each chain, as in
``chain 0 core_clk 1209 lockups 2``, and lists each lockup on a ``lockup``
line between the two registers of its hop.

Port budgets
------------

The block was closed to these external delays, each counted from the mean
clock arrival at the top's registers. The minimum delays are 0 on every
port, so the block repairs hold at its own pins. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay outside, ``func``
     - ``shift``
   * - ``cmd_in_*``, ``cmd_out_*``
     - ``core_clk``
     - 450 ps
     - 4,000 ps
   * - ``q_req_*``, ``q_resp_*``, ``evt_*``, ``vec_*``
     - ``core_clk``
     - 550 ps
     - 4,000 ps
   * - ``reg_*`` (request, acknowledge, address and data)
     - ``reg_clk``
     - 1,600 ps (40% of the period)
     - 4,000 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``core_clk`` (chain 4 and ``scan_en`` also ``reg_clk``)
     - 450 ps
     - 4,000 ps

A command port thus leaves the chip 450 ps of each 1,000 ps cycle for its
logic and wire outside, and the block uses the rest less the 30 ps of setup
uncertainty. The queue, event and vector ports get 550 ps outside because
their logic sits behind the PCIe core.

Slice budgets
~~~~~~~~~~~~~

Inside the block, every slice input goes straight to a flop and every output
comes straight from one. Of each 1,000 ps path between a top station and a
slice flop, the slice gets 350 ps with its setup, so its own SDC sets input
and output delays of 650 ps and minimum delays of 0, from the mean clock
arrival at the slice's registers. Each station is clocked from the branch of
the slice that it serves, so the one set of slice budgets holds in all eight
positions (the plan, section "Port budgets between the levels"). In
``shift`` every slice port gets 4,000 ps.

Power grid
----------

The block is fed from the chip's bumps through its own M8 and M9 mesh. Its
supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - Slice
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, supply pins on the M6
       straps
   * - Top
     - M7 straps at 10.8 um onto the slices' M6, and M8 and M9 straps 2 um
       wide, one VDD and one VSS strap every 6.4 um on each layer

We assumed a bump on each rail every 50 um in x and in y, taken as a 16 um
pad on the M9 straps of its rail beneath it. The chip's bumps must be at
least as dense, or the block's drop rises. The specification's static IR
limit of 3% on each rail is shared out as 1% inside the slice and 2% at the
top, because the drops of the two levels add. The SRAMs are counted at 2.0 mW for each
256x64, 1.2 mW for each 256x34 and 1.0 mW for each 128x64 (the plan, section
"Power grid").

Layers
------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - slice signals, pins on M5, supply pins on M6
   * - M1 to M7
     - top signals, pins on M5 (see the table above)
   * - M8, M9
     - the top's power mesh alone

The block uses every routing layer of the kit, M8 and M9 for its mesh over
the whole outline, so chip signals must be routed around it.

Clock and hold figures
----------------------

The figures that the final layout decides are measured by
``scripts/clock_report.py``, which ``make handoff`` runs (``make
clock-report`` runs it alone), and are written to
``build/handoff/clock/clock_report.txt``. They are not copied here, because
every rebuild changes them. The report gives:

- ``core_clk`` insertion delay for each slice instance and for the top's own
  registers, as minimum, mean and maximum, to flops and to SRAM clock pins
  apart, at SS and FF, against 595 ps,
- the skew across all slices and the top at SS and FF, with the two pins that
  set it, against 100 ps,
- the area of the hold buffers at each level and flat, against 10% of the
  cell area.

The delays come from flat timing of both netlists with their extracted
parasitics, one OpenSTA session for each corner. The hold buffers come from
the flow's record of every cell that each repair command inserted, so the
report fails when a record is missing. Each figure names the run folder and
the commit that it was measured on. The classification of the hold cells by
path class, which ``scripts/hold_report.py`` writes, belongs in the same
folder, and ``scripts/clock_report.py --hold-classes FILE`` prints it with
the report.

What rests on estimates
-----------------------

- The SRAMs have a typical view only, which the flow reads at every corner
  with 10% of derate. Every timing figure through an SRAM is therefore an
  estimate, at both levels and in the slice's timing models. The same holds
  for an SRAM's own clock-pin latency, which its view does not give, so the
  insertion delay to an SRAM clock pin is the arrival at that pin.
- The SRAMs have no layout. Their cells in both GDS files are empty, and
  DRC and LVS cover no more of them than their abstracts.
- The SRAM power for IR and the bump grid above are assumed figures.
- The top's own sign-off times the slices through their timing models.
  Flat timing with both levels' parasitics is what the figures above rest
  on.

The hand-off is written from the best routed databases. Every target that
they still miss stands with its figure in ``signoff/pending``.
