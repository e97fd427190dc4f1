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

Records: ``placement.rst`` (``place-1`` and ``place-2``), ``lookup_model.rst``, ``trial_synthesis.rst``.
