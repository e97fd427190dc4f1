Fixed outline and pin order, runs ``place-4`` and ``place-4c``
==============================================================

The floorplan no longer derives the outline or lets the pin placer choose the pins. The outline figures stand in
the flow settings and every signal pin's place stands in the pin order file, both as the specification's
Floorplan section describes. Synthesis rebuilt from the RTL of commit 312374c gave the same netlist, byte for
byte, as the one behind ``place-3`` and ``route-4``, so the runs below differ from ``place-3`` in the floorplan
alone.

``place-4`` is ``make place check-floorplan THREADS=4`` and ``make early THREADS=4`` at commit cc0e982.
``place-4c`` ran the same commands at four threads on the flow as it stood just before commit 52d34c7 (the same
floorplan commands), with a copy of the pin order in which the six sideband pins of the input stream stand at
their former places (``in_tuser[0]`` at 116.700 um to ``in_tvalid`` at 118.236 um), so that it has the pins of
``place-3`` exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - Area (um^2)
     - Legalized HPWL (m)
   * - ``place-3``
     - chosen by the pin placer, eight threads
     - +49.3
     - 0
     - +6.3
     - 20,166
     - 0.455
   * - ``place-4c``
     - pin order with the former sideband places
     - +49.3
     - 0
     - +6.3
     - 20,166
     - 
   * - ``place-4``
     - pin order as committed
     - +47.9
     - 0
     - +32.0
     - 20,118
     - 0.448

``place-4c`` repeats ``place-3`` to the last figure, so the fixed outline and the pins placed one by one give
the floorplan that the derived outline and the pin placer gave, and four threads give the placement of eight.
The 1.4 ps between ``place-4c`` and ``place-4`` come from moving ``in_tuser``, ``in_tlast``, ``in_tready`` and
``in_tvalid`` next to ``in_tdata[127]``. The worst endpoint moved within the lanes, from
``lane[0].u_lane.survivor_data[30]`` to ``lane[2].u_lane.credit_spent[4]``, and the stream's own paths keep a
wide margin:

.. list-table::
   :header-rows: 1

   * - Path (SS, ``func``, placed)
     - ``place-4c`` (ps)
     - ``place-4`` (ps)
   * - ``in_tvalid`` to ``u_ingest.ingest_idle``
     - +163.2
     - +149.7
   * - ``u_ingest`` to ``in_tready``
     - +163.4
     - +166.1
   * - ``in_tlast`` to ``u_ingest.input_last``
     - +314.0
     - +313.4

The floorplan report of ``place-4`` gives 7,464.1 um^2 of cells, 880.7 um^2 of scan growth, 6,445 taps of
187.9 um^2 and 11,235.8 um^2 of macros, 53.05% of the L of 37,263.7 um^2. Of the 242 signal pins, 236 lie where
``final.def`` of ``route-4`` has them. The floorplan check passed every part, the pin order included::

   pin order: 242 pins listed, 242 signal pins placed, 242 on their edge
   floorplan check passed

The early sign-off passed ``lock``, ``placement``, ``exceptions``, ``constrained`` and ``sdc`` in 8.7 minutes,
and ``make equiv`` found the placed netlist equivalent to the RTL. The lock passed only once the locked limits
of the frozen outline (die area at most 49,685 um^2) were taken into the branch. Nothing after placement was
run, so the clock tree, routing and sign-off of this pin order are open.
