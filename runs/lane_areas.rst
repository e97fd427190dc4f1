Lane areas
==========

Each arrangement below was placed, given its clock tree and routed globally in a build folder of its own, from
the same netlist (synthesis of the RTL of commit 59dc277) and the same outline, and judged there before any
detailed routing. The placement stage's figures are its own: HPWL after legalization and setup with ideal
clocks. Global-route figures are the routing stage's after its repair on global routes (``STOP_AFTER=
global_route``). The pictures are drawn by ``flow/placement.py`` from each placement stage's DEF; the table's
spread is the radius around a lane's centre that holds 80% of its cell area (``--table``). Thread counts were
pinned (4 for ``lanes-a`` to ``lanes-d``, 3 for ``lanes-f`` to ``lanes-h``, 8 for ``route-13``); ``lanes-g``
and ``route-13`` gave the same placement and global routes at 3 and 8 threads.

Why the first guides tripled the wire
-------------------------------------

The first trial held each lane's registers to a box (lanes 0 and 1 north, lanes 2 and 3 east, as the
Specification's first floorplan drew them). Placed again (``lanes-spec``, the code of commit 430e8e6 with
``placement_guides 1``), it reproduced the growth: 1,165.6 mm of HPWL against 503.5 mm unguided
(``lanes-none``). Boxes at the placer's own arrangement, with the registers alone (``lanes-a``), grew it even
more, to 1,412.8 mm, and a region of the type meant for guides (``lanes-c``) placed exactly the same.

The cause is in what the boxes held. The router's placer keeps every cell that is not a member of a group out of
that group's box, whatever the region's type, and only registers were members:

.. list-table:: Cells with generated names (logic, repair buffers) inside the boxes
   :header-rows: 1

   * - Box
     - Unguided (``lanes-none``)
     - Guided, registers only
   * - the first trial's north box (lanes 0 and 1)
     - 9,410
     - 874 (``lanes-spec``)
   * - the first trial's east box (lanes 2 and 3)
     - 7,300
     - 1,328 (``lanes-spec``)
   * - lane 0's box, north-west
     - 3,324
     - 78 (``lanes-a``)
   * - lane 3's box, south-west
     - 2,247
     - 80 (``lanes-a``)

Each lane's logic was thus laid outside its own registers' box, and the nets between a lane's registers and
its logic grew from 129 mm to 538 mm (``lanes-a``; 530 mm in ``lanes-spec``), the rest from 426 mm to
909 mm. The boxes did not sit against the crossbar's flow as such: the fence that held the logic out was the
cause. The guides now take the whole lane, its registers by name and each logic cell by the lane that most of
the named cells on its nets belong to (``flow/floorplan.tcl``); with that, the nets between a lane's registers
and its logic take 96 mm (``lanes-g``).

Arrangements
------------

Boxes are sized from each lane's cell area (1,448 to 1,504 um^2 after scan insertion) at a stated density and
span the width of the free core west of the bank tier (0.2 to 67.2 um) or east of it under the notch (205.7 to
272.8 um). Each lane reads all six banks through the crossbar and writes the trajectory buffer, whose write
data enter from the channel between the buffer macros' columns (x 98 to 110 um, y 93 to 180 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement (density)
     - HPWL (mm)
     - Setup at placement (ps)
     - Global route
   * - ``lanes-none``
     - no guides; the placer puts lane 0 north-west, lane 3 west, lane 1 east and spreads lane 2 along the
       notch, over the bank tier and beside lane 1 (spread 27.6, 40.0, 69.4, 38.3 um for lanes 0 to 3)
     - 503.5
     - +49.3
     - wire 789.7 mm, 406 gcell edges into the reserve, none short; 4 slew violators (worst 396.5 ps);
       setup -41.3 ps after repair (``route-12``)
   * - ``lanes-spec``
     - registers only: lanes 0 and 1 north, 2 and 3 east, ingest and ring registers on a west strip (0.60)
     - 1,165.6
     - -473.3
     - not run
   * - ``lanes-a``
     - registers only: 0 north-west, 3 south-west, 1 south-east, 2 north-east (0.50)
     - 1,412.8
     - -259.3
     - not run
   * - ``lanes-c``
     - as ``lanes-a``, region type for guides
     - 1,412.8
     - -259.3
     - not run
   * - ``lanes-d``
     - whole lanes, as ``lanes-a`` (0.50); spread 28.5 to 29.2 um
     - 655.9
     - -336.3 (lane 2 to the trajectory buffer's write data)
     - failed: 1,510 nets must cross x = 175 um against 1,011 tracks, 17% of the die over capacity
   * - ``lanes-f``
     - whole lanes: 0 north-west, 2 west at 0.65 of the height, 3 south-west, 1 east at mid-height (0.60)
     - 578.6
     - -471.8 (reset and lane 1 to the buffer's grant)
     - not run
   * - ``lanes-g``
     - as ``lanes-f`` with lane 1 at the north end of the east area (0.60); spread 28.6 to 29.0 um
     - 539.3
     - -65.8 (lane 2's request to banks 1 and 2)
     - wire 827.6 mm, 1,192 gcell edges into the reserve, none short; 4 slew violators (worst 439.5 ps at a
       hold cell's input); setup -26.1 ps after repair, hold +36.6 ps (SS), +15.2 ps (FF)
   * - ``lanes-h``
     - as ``lanes-g`` with lane 2 at mid-height (0.60)
     - 541.3
     - -69.3
     - wire 831.4 mm, 1,114 gcell edges into the reserve, none short; 5 slew violators (worst 379.3 ps); setup
       -39.5 ps after repair

Lanes 1 and 2 together in the east area (``lanes-d``) put both lanes' requests to banks 0 to 2 and their
writes to the trajectory buffer across the bank tier, more than its tracks carry. Lane 2 therefore stands in the
west area between lanes 0 and 3, and lane 1 at the east area's north end, nearest the buffer (``lanes-f``
against ``lanes-g``). ``lanes-g`` is kept: it is 15 ps better than the unguided placement after repair on
global routes, with 38 mm (4.8%) more wire and every lane within a radius of 29 um.

.. figure:: ../doc/lane_areas/place_none.png

   ``lanes-none``: the unguided placement.

.. figure:: ../doc/lane_areas/place_a.png

   ``lanes-a``: registers held, logic outside the boxes.

.. figure:: ../doc/lane_areas/place_d.png

   ``lanes-d``: whole lanes, lanes 1 and 2 east.

.. figure:: ../doc/lane_areas/place_g.png

   ``lanes-g``: whole lanes, lane 2 west between lanes 0 and 3, lane 1 east (kept).

Before and after
----------------

``route-12`` is the final layout of the unguided placement, ``route-13`` the full flow on ``lanes-g`` with the
router's repair in the ECO stage (commit 2aa972f). Slacks are the flow's own at SS in ``func`` unless marked as
the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-12``
     - ``route-13``
   * - HPWL after placement
     - 503.5 mm
     - 539.3 mm
   * - global-route wire
     - 789.7 mm
     - 827.6 mm
   * - gcell edges into the reserve, short of tracks
     - 406, 0
     - 1,192, 0
   * - slew violators on repaired global routes
     - 4 (worst 396.5 ps)
     - 4 (worst 439.5 ps)
   * - setup on repaired global routes
     - -41.3 ps
     - -26.1 ps
   * - setup after detailed routing
     - -2.6 ps
     - +19.4 ps
   * - setup after the ECO stage
     - +7.0 ps
     - +19.4 ps
   * - sign-off slew pins over 320 ps at SS, TT, FF
     - 6, 3, 1 (``signoff-5``)
     - 0, 0, 0 (``route13_se``)
   * - sign-off setup at SS, hold
     - +20.2 ps, +14.7 ps (``signoff-5``)
     - +24.3 ps, +13.7 ps (``route13_se``)
   * - lane spread (80% of area), lanes 0 to 3
     - 27.6, 40.1, 69.4, 38.2 um (final layout)
     - 29.0, 28.7, 28.9, 29.1 um (final layout)
