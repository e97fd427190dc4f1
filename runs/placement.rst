Placement at 1.06 GHz
=====================

``place-1`` placed the first full netlist (four lanes, 53,473 cells, 12,078 scan flops) on the L outline of
274.6 x 183.1 um with the bank tier as a south strip. Global placement, scan stitching into eight chains,
``repair_design`` and detailed placement ran, but no setup repair. The functional mode at the slow corner
ended at -98.8 ps with a TNS of -2.04 ns, against the goal of -47 ps (5% of the period). The worst paths were
long wires: the crossbar's request registers to the bank macros' address pins, and ``u_ingest.row_start`` to
the lane at the far end of the south leg. Global-route estimates showed no overflow (worst spot 120% of
capacity near the east bank channel, 2.2% of the die over 100%).

A trial ``repair_timing -setup`` on that database reached +41.8 ps with no TNS, so the cause was unbuffered
long nets rather than logic depth. The placement stage now repairs setup after ``repair_design``, with ideal
clocks, and the clock-tree stage repairs again on the real tree.

Lane placement guides were tried and left off. They held each lane's cells to its region as the Specification
places them, but tripled the wire length (2.17 m against 0.72 m) and left 55% of the die over routing capacity,
because the crossbar's nets then run from every region to every bank. Unguided, the placer put lane 2 at the
east end and lane 3 in the north-west on its own.

``place-2`` is the CI run at commit 7b1cca1 (netlist of 50,982 cells, outline 273.0 x 182.0 um, L of
37,264 um^2, 52.8% utilization over the L at the start of placement):

.. code-block:: text

   worst slack max 41.7
   tns max 0.0
   worst slack min 31.3

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
   * - ``place-1``
     - -98.8
     - -2,040
     - -5.8
   * - ``place-2``
     - +41.7
     - 0
     - +31.3

The shift and bist modes were not timed at placement. The early sign-off on ``place-2`` passed the
``constrained``, ``exceptions``, ``sdc`` and ``placement`` checks.
