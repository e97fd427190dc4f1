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

From ``route-1`` on, WNS and hold are the flow's own figures on its extracted wires, at SS in ``func`` (hold
also at FF), and ``signoff-1`` gives the sign-off command's. Overflow counts gcell edges short of tracks; the
global router keeps 25% of each edge in reserve, and edges that use part of it are given in brackets.

Records: ``placement.rst`` (``place-1`` and ``place-2``), ``routing.rst`` (``place-3`` and ``route-1`` to
``route-4``), ``signoff.rst`` (``signoff-1`` to ``signoff-3``), ``pin_order.rst`` (``place-4`` and
``place-4c``), ``lookup_model.rst``, ``trial_synthesis.rst``.
``views-1`` is described in the Integration document, under Hand-off views and Outline and routing.
