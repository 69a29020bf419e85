Top of release 1.2 on the new slice
===================================

The top of release 1.2 is placed again around the slice of
``slice_1_2.rst`` (104.382 um by 123.93 um) and built with the tree of
release 1.2: clock-gate groups moved by reach times load, their buffers
sized by load, the registers balanced on global routes, the command skid's
two gates driving their registers directly, and no post-route clock trim.
``make top-gds`` built it from the floorplan on with the flow files of
commit 6084def, which no later commit of this record changes, 8 threads and
12 for detailed routing. It has not been signed off.

Before it, a build of the same flow on the first 1.2 slice's views (whose
LEF is the same byte for byte) ran to global route as a probe, in a scratch
folder. It gave the same picture at every stage and is not repeated here.

Floorplan and placement
-----------------------

The floorplan derives the outline from the slice's LEF::

    outline 477.528 x 298.455 um, slices 104.382 x 123.930 um, north strip 32.595 um
    channels 11.922 11.922 11.970 11.970 11.970 11.970 12.000 um

The top's own cells and their free area, at placement (review row X4), and
global route after repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - die
     - 484 x 302.5 um, 146,410 um2
     - 477.528 x 298.455 um, 142,521 um2
   * - core less slices (free area)
     - 37,853 um2
     - 37,341 um2
   * - top cells placed, density in the free area
     - 3,439.0 um2, 9.09%
     - 3,437.0 um2, 9.20%
   * - global route usage, overflow
     - 16.11% (M2 24.70%), none
     - 15.91% (M2 23.93%), none
   * - global route wire length
     - 617,267 um
     - 604,727 um

Tree
----

The tree stage made 84 gate copies for direct drive (20 of them for the
command skid) and moved 51 leaf groups to buffers of their own, among them
the ``g_entry`` result gates that the reach-times-load rule now takes. The
second stitch put one lockup latch in chain 2 (a hop at -30.7 ps at SS), so
the top's ``[[allow]]`` for lockups is back. The tree's own report on global
routes, which read every register about 40 ps late against extraction on the
1.1 tree::

    insertion top      SS  4838 pins  min  521.3  mean  540.9  max  572.6 ps
    insertion all      SS  min  521.3  max  608.7  skew  87.4 ps

At global route (SS, flow reports on global routes; release 1.1's in the
right column):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - top registers, SS
     - 528.5 to 620.7 ps
     - 519.8 to 572.7 ps
   * - skew with the slices, SS
     - 92.2 ps
     - 86.3 ps
   * - setup WNS at SS, flow mode
     - -15.9 ps (3 endpoints)
     - -0.5 ps (TNS -0.8 ps), with its 15 ps port margin
   * - setup WNS at SS, func mode
     - not read
     - 0.0 ps (``vec_data[13]``)
   * - hold WNS SS, FF
     - +16.9 ps, +12.0 ps
     - +17.8 ps, +11.9 ps
   * - hold cells after the tree, after global route
     - 541, 861
     - 522, 764

The ``cmd_in_valid`` path to the command skid's gate enables no longer
appears among the worst paths at global route.

Detailed routing and the timing ECO
-----------------------------------

Detailed routing took 3,452 s and ended with no marker::

    pass      0      1      2     3    4    5    6
    markers  13102  1776   1336   41   1    1    0

The timing ECO swapped 258 cells for setup, 7 slew drivers and 2 cells for
hold::

    vt_eco: before setup WNS -63.3 ps, hold WNS -2.9 ps, hold TNS -2.9 ps
    vt_eco: after setup WNS 1.4 ps, hold WNS 0.8 ps, hold TNS 0.0 ps

The clock does not change after this point, so the top's clock report was
run on this database with its own extraction, in a scratch folder (SS, then
FF)::

    insertion top      SS  4838 pins  min  465.6  mean  500.0  max  549.1 ps
    insertion all      SS  min  465.6  max  564.2  skew  98.6 ps
    insertion top      FF  4838 pins  min  285.0  mean  301.4  max  329.7 ps
    insertion all      FF  min  285.0  max  342.6  skew  57.6 ps

The latest top register comes at 549.1 ps, under the slices' latest
(564.2 ps), where release 1.1 extracted the merge's ``g_return[3]`` groups
at 581.8 ps before its trim: balanced on global routes, the long feeds now
land where the tree put them, and the trim's rule (latest register at most
the slices' earliest plus 85 ps, 588.8 ps here) would find nothing to swap.
The skew has moved to the early side instead: 98.6 ps at SS by this report,
against 100 ps, from the return stations of ``g_return[5]`` at 465.6 ps on
the gate copy ``clkgate_direct_42``. Those stations are balanced to the
registers of ``u_slice5``, and global routes read them 55.7 ps later than
extraction where they read the slice pins 40 to 47 ps later, so they came
out about 15 ps early. Flat timing, which reads the slices' own registers,
read 5 ps more skew than this report on release 1.1, so the flat figure may
pass the 100 ps limit; it is known only once the top is signed off.

The hold ECO then listed 23 endpoints at SS and 52 at FF (1 and 88 on
release 1.1) and was routing its cells when the session's run was ended; it
reruns from its own stage.

Not run
-------

The hold ECO's routing, fill, the final clock reports, the GDS, the
sign-off of the top, the own checks (flat timing, the clock report at TT,
the scan shift through the top's chains with the lockup of chain 2) and the
recorded figures have not run on this top.

.. image:: pictures/top_1_2.png

The picture is of the database after the timing ECO, drawn by
``flow/image.tcl`` in a scratch session.
