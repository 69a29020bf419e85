Slice of release 1.3, with the mended event pipeline
====================================================

Release 1.3 carries four repairs of the RTL (``doc/design_review.rst``, rows
Z1 to Z4). One of them is in the slice: mask-clear events now travel the
event pipeline's read and byte stages with the completions, and a mask-set of
the same vector drops a clear still on its way. That adds eight registers and
two compares to the event pipeline and gives the vector bits separate set and
clear selects. Every other RTL change is in the top, and the flow files and
the outline are those of release 1.2.

Build
-----

``make signoff`` rebuilt the slice from synthesis with the RTL of commit
d3839bc and the flow files of release 1.2, on an empty scratch disk, 4
threads and 8 for detailed routing (``make slice-abstract``, 1 h 45 min,
15:33 to 17:18 UTC on 2026-12-29). Synthesis gives 24,168 logic cells and
4,562 registers (23,898 and 4,554 in 1.2). The stitch on the tree puts 1,139
to 1,141 registers on each chain with no lockup and removes no buffer.
Detailed routing ended with no marker after 3,222 s. The timing ECO swapped
73 cells and the hold ECO placed 16 delay cells (0.93 um2), routed with no
marker::

    vt_eco: before setup WNS -19.4 ps, hold WNS -5.0 ps, hold TNS -6.6 ps
    vt_eco: after setup WNS 5.8 ps, hold WNS -1.4 ps, hold TNS -1.4 ps
    hold_eco: after SS setup WNS 7.6 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
    hold_eco: after FF setup WNS 177.9 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps

.. image:: pictures/slice_1_3.png
   :width: 400

Sign-off
--------

The sign-off command, started by ``make signoff`` beside the top's flow,
ended ``SIGNOFF FAIL nsrm_slice (not signed off): 28 passed; failed: record``.
The one miss is the recorded wire length, which the new logic moved by more
than the 2% that the record check allows::

    fail wire_length_um: 2.2534e+05, recorded as 2.1594e+05 (within 4.32e+03)

Every other check passed, among them ``slack`` (36 of 36), ``electrical``,
``drc``, ``lvs``, ``ir`` and ``mutants``. The mutants that the new logic
brought, and that the first function run of this RTL left alive, are caught
by the extended ``mask_window`` case (commit 362905f), and only the known
survivor in the round-robin picker remains (``runs/mutants.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2
     - Release 1.3
   * - logic cells, registers
     - 23,898, 4,554
     - 24,168, 4,562
   * - standard-cell area
     - 3,979.7 um2
     - 4,019.0 um2
   * - utilization
     - 52.94%
     - 53.25%
   * - wire length
     - 215,935 um
     - 225,340 um
   * - setup SS, hold FF
     - +2.2 ps, +5.4 ps
     - +7.6 ps, +4.6 ps
   * - IR drop VDD
     - 0.44%
     - 0.44%
   * - clock-pin slew at TT, skew
     - 33.1 ps, 48.9 ps
     - 34.7 ps, 67.7 ps
   * - power
     - 27.12 mW
     - 27.13 mW
   * - mutants, lines, branches
     - 96.7%, 99.4%, 97.7%
     - 96.7%, 99.4%, 98.2%

``signoff run signoff/nsrm_slice.toml -j 4 --out /var/cache/slice_record
--record`` on the same build then ended ``SIGNOFF PASS nsrm_slice: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``,
with the same figures as above, and renewed the slice's rows of
``runs/signoff.csv`` (commit of this record).
