Runs
====

One row for each run of the layout flow that decided something. Slacks are at the slow corner in the ``func``
mode unless noted, in ps. Hold before the clock tree is with ideal clocks. Area is the placed design area
(cells, taps and macros). Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um^2)
   * - ``place-1``
     - 3c9a1ca, flow scripts as first committed in 5b6f2e6
     - placement, no setup repair
     - -98.8
     - -2,040
     - -5.8
     - 0 (estimate)
     - 
     - 20,253
   * - ``place-2``
     - 7b1cca1
     - placement with setup repair (CI)
     - +41.7
     - 0
     - +31.3
     - 
     - 
     - 20,145

   * - ``place-3``
     - 499cc54 and 5766492 (same placement)
     - placement with setup repair
     - +49.3
     - 0
     - +6.3
     - 
     - 
     - 20,166
   * - ``route-1``
     - 8fbd9e3 with the stages of 0c368b6
     - detailed route, extracted
     - +20.6
     - 0
     - +28.7 (FF +11.1)
     - 0 (332 edges into the reserve)
     - 142
     - 20,308 (after the tree)
   * - ``route-2``
     - ce4f12a
     - GDS, after the ECO round
     - +19.6
     - 0
     - +35.3 (FF +14.8)
     - 0 (321 edges into the reserve)
     - 2
     - 20,327
   * - ``signoff-1``
     - ce4f12a (layout of ``route-2``)
     - full sign-off: FAIL on routing alone
     - +25.0
     - 
     - +34.9 (FF +11.6)
     - 
     - 2 (router), 0 (DRC deck)
     - 
   * - ``route-3``
     - 499cc54
     - GDS, after the ECO round
     - +39.8
     - 0
     - +35.3 (FF +14.4)
     - 0 (113 edges into the reserve)
     - 0
     - 20,390
   * - ``route-4``
     - 5766492
     - GDS, after the ECO round
     - +17.8
     - 0
     - +29.8 (FF +13.2)
     - 0 (128 edges into the reserve)
     - 0
     - 20,360

   * - ``signoff-2``
     - 5766492 (layout of ``route-4``)
     - full sign-off: PASS, own checks pass
     - +24.9
     - 
     - +31.4 (FF +14.0)
     - 
     - 0 (router), 0 (DRC deck)
     - 
   * - ``signoff-3``
     - b41d778, fresh clone
     - clean ``make signoff``: PASS, same figures
     - +24.9
     - 
     - +31.4 (FF +14.0)
     - 
     - 0 (router), 0 (DRC deck)
     - 
   * - ``views-1``
     - ad3a7bd (routed layout of ``route-4``)
     - finishing stage and timing views again, for the hand-off views
     - +17.8
     - 0
     - +29.8 (FF +13.2)
     - 
     - 
     - 20,360
   * - ``place-4c``
     - flow of 52d34c7, the six sideband pins of the input stream at their former places
     - placement with setup repair, four threads
     - +49.3
     - 0
     - +6.3
     - 
     - 
     - 20,166
   * - ``place-4``
     - cc0e982, fixed outline and pin order
     - placement with setup repair, four threads
     - +47.9
     - 0
     - +32.0
     - 
     - 
     - 20,118
   * - ``gating-1``
     - 981e26d with the lanes and banks gated (uncommitted trial, folder pnr_g1)
     - clock tree, repaired
     - +30.6
     - 0
     - +31.7 (FF +15.0)
     - 
     - 
     - 20,603
   * - ``gating-2``
     - e35081b (every unit gated, folder pnr_g2)
     - GDS
     - +18.5
     - 0
     - +31.2 (FF +12.8)
     - 0 (365 edges into the reserve)
     - 0
     - 
   * - ``route-5``
     - 898c3b2
     - GDS, after the ECO round
     - +33.6
     - 0
     - +34.5 (FF +15.2)
     - 0
     - 0
     - 
   * - ``signoff-4``
     - 898c3b2 (layout of route-5)
     - full sign-off: FAIL (rtl, slack, clocks, record)
     - +41.8
     - 
     - -0.2 fs (FF)
     - 
     - 0
     - 
   * - ``route-5a``
     - c42080c (packed arrays, clusters of 20 um)
     - global routing, stopped
     - -26.6 (global -208.1)
     - -276
     - +35.0 (FF +15.2)
     - 0 (1,351 edges into the reserve)
     - 
     - 
   * - ``route-6a``
     - clusters of 35 um (trial)
     - global routing, stopped
     - -92.1 (global -170.5)
     - -4,299
     - +41.3
     - 0 (1,622)
     - 
     - 20,565
   * - ``route-6b``
     - no cluster bound, no BUFx4 in the tree (trial)
     - global routing, stopped
     - -36.6 (global -236.2)
     - -677
     - +39.2
     - 0 (2,630)
     - 
     - 20,659
   * - ``route-6c``
     - 6a with routability-driven placement (trial)
     - global routing, stopped
     - -92.1 (global -170.5)
     - -4,299
     - +41.3
     - 0 (1,622)
     - 
     - 20,565
   * - ``route-6d``
     - 6a with nearest-neighbour scan order (trial)
     - detailed routing; ECO round stopped
     - +0.4 routed (global -121.5)
     - 0
     - +35.6 (FF +14.5)
     - 0 (489)
     - 3 (ECO, not converging)
     - 20,583
   * - ``route-6``
     - a61087f (the flow of route-6d, delay cells at the ports in the routing stage)
     - GDS
     - +7.0 (bist +5.7)
     - 0
     - +39.8 (FF +14.9)
     - 0
     - 0
     - 
   * - ``route-7``
     - c37e0b7 (ECO round with a slew margin of 30%)
     - ECO round, stopped
     - 
     - 
     - 
     - 
     - 1 (not converging)
     - 
   * - ``route-8``
     - 94daa13 (slew margin of 25% in the routing stage)
     - ECO round, stopped
     - +13.6 routed (global repaired -17.1)
     - 0
     - +35.1 (FF +14.8)
     - 0
     - 3 (ECO, not converging)
     - 
   * - ``route-9``
     - 509a68c (ECO round mending only slews over the limit)
     - ECO round, stopped
     - 
     - 
     - 
     - 
     - 3 (not converging)
     - 
   * - ``route-10``
     - ee0ed8a (ECO round routes every signal net again)
     - GDS
     - -9.1
     - -15.5
     - +38.4 (FF +4.0)
     - 0
     - 0
     - 
   * - ``route-11``
     - 0e2bc18 (slew margin of 40% in the routing stage)
     - global routing, stopped
     - -103.2 (repaired)
     - -2,764
     - +39.9
     - 
     - 
     - 
   * - ``route-12``
     - 2880877 (the routing stage and ECO round of route-6 again)
     - GDS, after the ECO round
     - +7.0 (bist +5.7)
     - 0
     - +39.8 (FF +14.9)
     - 0
     - 0
     - 
   * - ``lanes-none`` to ``lanes-h``
     - 430e8e6 and the lane guides of 2aa972f (``lane_areas.rst``)
     - placement, or global routing (``lanes-d``, ``lanes-g``, ``lanes-h``)
     - ``lanes-g``: -26.1 (repaired)
     - -53.3
     - +36.6 (FF +15.2)
     - 0 (1,192); ``lanes-d`` failed
     - 
     - 
   * - ``route-12r``
     - 8fb042e (the router's repair in the ECO stage) on the routed database of ``route-12``
     - GDS, then sign-off slack and electrical
     - +10.8
     - 0
     - +39.8 (FF +14.9)
     - 0
     - 0
     - 
   * - ``route-13``
     - 2aa972f (lane areas, routed repair in the ECO stage)
     - GDS
     - +19.4 (bist +19.4)
     - 0
     - +36.9 (FF +14.2)
     - 0 (1,192)
     - 0
     - 
   * - ``route-14``
     - 2aa972f with the two far leaf buffers resized in the tree stage (not committed)
     - global routing, stopped
     - -47.8 (repaired)
     - -136.0
     - +36.8
     - 0 (1,481)
     - 
     - 
   * - ``route-15``
     - 55ce9d8 (far leaf buffers resized in the ECO stage)
     - GDS; sign-off ``signoff-7``: PASS
     - +19.4 (sign-off +24.2)
     - 0
     - +36.9 (FF +14.2; sign-off +13.7)
     - 0 (1,192)
     - 0
     - 
   * - ``xA`` to ``zC``
     - trials of the recovery from the placement of ``route-15`` (``recovery.rst``)
     - GDS, or global routing (``xA``, ``xF``), or the tree stage (``xB``, ``xD``)
     - ``yD``: +32.2
     - 0
     - +27.9 (FF +11.2)
     - 
     - 
     - 
   * - ``route-16``
     - 9b5baa4 (hold mended on the routed wires alone, lane boxes released before the tree, leaves of 28)
     - GDS; sign-off ``signoff-9``, ``signoff-10`` and ``release-3``: PASS
     - +32.3 (bist +32.3)
     - 0
     - +29.6 (FF +12.2)
     - 0 (1,555)
     - 0
     - 
   * - ``eco-4``
     - c34a422 (functional ECO of release 1.2 on ``route-16``; final parasitics from the open extractor)
     - GDS; sign-off ``signoff-11``
     - +35.9 (bist +35.9)
     - 0
     - +28.2 (FF +10.2)
     - 
     - 0
     - 
   * - ``start-2``
     - 1f3012c (release 1.1 built in the tree, ``make layout``)
     - GDS; final DEF equal to ``route-16``'s by hash
     - as ``route-16``
     - 
     - 
     - 
     - 
     - 
   * - ``eco-5``
     - 1f3012c (``make eco-1.2`` on ``start-2`` from the patched copy)
     - GDS; final DEF equal to ``eco-4``'s by hash
     - +35.9 (bist +35.9)
     - 0
     - +28.2 (FF +10.2)
     - 
     - 0
     - 
   * - ``metal-1``
     - 870b3f9 (metal-only stage on ``eco-4``, scratch folder)
     - routed change of 6 nets
     - +35.9 (bist +35.9)
     - 0
     - +28.2 (FF +10.2)
     - 
     - 0
     - 
   * - ``eco13-1``
     - 766405f (``make eco-1.3`` on ``eco-5``, release 1.3)
     - GDS; sign-off ``signoff-13``
     - +35.9 (bist +35.9)
     - 0
     - +28.2 (FF +10.2)
     - 
     - 0
     - 
   * - ``trial-833``
     - 60e0788 (``make trial-report TRIAL=833``, the tree at 0.833 ns)
     - global route, repaired (``STOP_AFTER``)
     - -62.5
     - -1,067
     - FF -12.0
     - 0 (into the reserve only)
     - 
     - 
   * - ``trial-833-slvt``
     - 60e0788 (``TRIAL_NAME=slvt``, swap to SLVT by slack)
     - global route, repaired
     - -67.8
     - -433
     - FF -12.0
     - 0 (into the reserve only)
     - 
     - 
   * - ``trial-943``
     - 60e0788 (``make trial-report TRIAL=943``, the tree at 0.943 ns)
     - global route, repaired
     - -78.7
     - -1,642
     - FF -58.7
     - 0 (into the reserve only)
     - 
     - 
   * - ``sens-base-*``
     - the flow of 727fc95 on five draws (netlists of 631704d, 727fc95, 7f314b9; seeds 1 to 3)
     - global route, repaired
     - -172.4 worst, +41.3 best
     - -31,803 worst
     - FF -58.7 worst
     - 0 (into the reserve only)
     - 
     - 
   * - ``sens-G-*``
     - the flow of f934746 on the same draws
     - global route, repaired
     - -42.9 worst, +31.8 best
     - -128 worst
     - FF -48.1 worst
     - 0 (into the reserve only)
     - 
     - 
   * - ``trial-943-2``
     - f934746 (``make trial-report TRIAL=943`` in a clean clone)
     - global route, repaired
     - +10.8
     - 0
     - FF -46.0
     - 0 (into the reserve only)
     - 
     - 
   * - ``trial-833-2``
     - dd89c96 (``make trial-report TRIAL=833`` in a clean clone, the flow of f934746)
     - global route, repaired
     - -14.8
     - -15
     - FF -9.5
     - 0 (into the reserve only)
     - 
     - 
   * - ``route-17``
     - c4113ef (the tree at 0.943 ns with the flow of f934746, ``make layout``; 7 threads in a clean clone, 8 in
       the working checkout, final DEF the same by hash)
     - GDS; sign-off ``signoff-14`` (record alone failed), ``signoff-15`` and ``signoff-16``: PASS
     - +30.4 (bist +30.4)
     - 0
     - +31.2 (FF +10.0)
     - 0 (725)
     - 0
     - 20,640

From ``route-1`` on, WNS and hold are the flow's own figures on its extracted wires, at SS in ``func`` (hold
also at FF), and ``signoff-1`` gives the sign-off command's. From ``eco-4`` on the finishing stage takes the
open extractor's wires, as the sign-off does; the router's own read hold at FF about 2 ps better. Overflow counts gcell edges short of tracks; the
global router keeps 25% of each edge in reserve, and edges that use part of it are given in brackets.

Records: ``placement.rst`` (``place-1`` and ``place-2``), ``routing.rst`` (``place-3`` and ``route-1`` to
``route-4``), ``signoff.rst`` (``signoff-1`` to ``signoff-10``, ``release-1`` to ``release-3``), ``pin_order.rst`` (``place-4``
and ``place-4c``), ``gating.rst`` (``gating-1``, ``gating-2``, ``route-5``), ``closure.rst`` (``route-5a`` to
``route-15``), ``recovery.rst`` (``xA`` to ``zC``, ``route-16``), ``eco.rst`` (``start-1``, ``eco-0`` to
``eco-4``, ``start-2``, ``eco-5``), ``eco_metal.rst`` (``metal-1``, ``eco13-1``), ``hold_difference.rst`` (``hold-1`` to ``hold-9``), ``lane_areas.rst`` (``lanes-none`` to
``lanes-h``), ``worst_paths.rst`` and ``timing_paths.rst``
(the worst paths of the release layout), ``drc_windows.rst`` (the windows judged over several sign-off runs),
``equivalence_x.rst``, ``lookup_model.rst``, ``trial_synthesis.rst``, ``trial_833.rst``, ``trial_classes.rst`` and ``trial_classes_2.rst``
(``trial-833``, ``trial-833-slvt``, ``trial-943``, ``trial-833-2``; hold there is before any hold repair), ``notch_strip.rst``
(``sens-*``, ``trial-943-2``), ``tree_layout.rst`` (``route-17``, ``signoff-14`` to ``signoff-16``).
``views-1`` is described in the Integration document, under Hand-off views and Outline and routing.
