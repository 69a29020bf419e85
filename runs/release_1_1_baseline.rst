Release 1.1 baseline: hold cells by path class
==============================================

Release 1.1 changes how the top repairs hold and leaves the slice's layout as
released, so both levels' hold cells are classed on the release 1.0 layouts
first. These are the layouts in ``build/``: the top built with the flow files
of commit 6b8974d and the slice with those of commit f12200f, both signed off
in release 1.0 at commit e5fd090 and rebuilt bit for bit there
(``release_1_0.rst``). No stage was run. ``scripts/hold_report.py``, which
now classes the slice's hold cells as well, was run with the command line of
``make top-hold-report`` and its output files in a scratch folder::

    openroad -python -no_splash -threads 4 -exit scripts/hold_report.py \
      --top-database build/nsrm_top/final.odb --top-inserted build/nsrm_top/inserted \
      --top-labels repair_hold global_route_hold hold_eco \
      --block-database build/nsrm_slice/final.odb --block-inserted build/nsrm_slice/inserted \
      --out $OUT/hold_classes.txt --cells $OUT/hold_cells.txt --block-cells $OUT/slice_hold_cells.txt

It took 12 s. The top's part of the report (its first 72 lines, ahead of
the slice's) and its file of cells are the same to the byte as
``build/nsrm_top/hold_classes.txt`` and ``hold_cells.txt``, which
``make top-hold-report`` wrote on these layouts in release 1.0.

Top
---

::

    class                         cells  area um2  share of top hold
    dispatch into the slices          0      0.00               0.0%
    8:1 result merge                276     20.12               3.6%
    scan hops                      5655    412.25              74.3%
    register port                   228     16.62               3.0%
    other                          1449    105.63              19.0%
    all                            7608    554.62

Scan hops hold three quarters of the top's hold area. They sit on 3,223
hops, and 4,301 of the cells are in front of a register of
``u_completion_buffer``. A hop has no logic between ``QN`` and ``SI``, and
the chains are stitched by location before the tree exists, so a hop whose
capture register hangs on a later leaf than its launch register must be slowed
by delay cells. Most of the rest (``other``) lie on paths from input ports,
952 of them from ``cmd_in_data``, 314 from ``q_req_data`` and 122 from
``evt_data``, whose minimum input delay counts from the mean clock arrival of
the top's registers.
The merge keeps the 276 cells of ``top_clock_eco.rst``, and no cell serves
the dispatch into the slices.

Slice
-----

::

    class                         cells  area um2  share of slice hold
    scan hops                      2766    201.64                84.0%
    SRAM inputs                      17      1.24                 0.5%
    slice input ports               407     29.67                12.4%
    other                           103      7.51                 3.1%
    all                            3293    240.06

A slice hold cell is a scan hop when it lies between one register's ``QN``
and another's ``SI`` with only buffers and hold cells between them, an SRAM
input when it serves an SRAM pin, and a slice input port when a port of the
slice launches its path. Scan hops again dominate: 2,487 hops hold a delay
cell, 2,271 of them exactly one, so about half of the slice's 4,554 registers
capture a hop that repair had to slow down. Their capture registers are
mostly in ``u_queue_manager`` (1,521 cells) or at the slice's own level
(1,136, the mask and pending bits among them). The port class is the slice's own hold
repair at its pins, whose minimum input delay is 0 from the mean clock
arrival. Of its cells 389 serve a register's ``D``, and they come mostly from
``qm_data`` (138), ``dsp_data`` (126), ``ev_data`` (79) and
``irq_cancel_data`` (39). The SRAM class holds 9 cells on the attach table's
``addr_in`` and 8 on the extent banks' ``wd_in``. The 103 cells of ``other``
lie on paths between registers through logic, most of them launched by
``u_translate.index_payload`` (54) and the initialization sweep's row
(``sweep_row``, 18).

Per level and flat, the report gives the release 1.0 figures unchanged::

    nsrm_top        554.62 um2 of   4375.05 um2 (12.68%)
    nsrm_slice      240.06 um2 of   4196.65 um2 (5.72%)
    flat           2475.10 um2 of  37948.24 um2 (6.52%), 8 x nsrm_slice and nsrm_top

Bad inputs
----------

The report stops on a missing slice record, on a record line that it cannot
read and on a slice hold cell that no record lists, the last being new with
the slice's classes. Each was run once on a copy of the slice's records with
that fault, and each stopped with exit 1::

    FAIL hold_report: no record global_route_hold in $OUT/bad/missing
    FAIL hold_report: $OUT/bad/unparsed/cts_hold.txt line 5 is not 'name master area'
    FAIL hold_report: 1 hold cells of nsrm_slice are in no record (first hold4187)

A cell that the report cannot class goes to ``other``. On a copy of the slice
database in which the input of ``hold3983`` (a scan hop) was disconnected,
that cell and the three hold cells behind it on the same hop moved to
``other`` (103 to 107), and the table still counted 3,293 cells.

What was not checked
--------------------

The classes come from the netlist alone. No cell was timed, so the report says
where each hold cell stands and not how much of its delay its path needs. A
cell on a net that fans out is classed by every pin it serves, so a hop that
shares a buffer with logic counts as a scan hop.
