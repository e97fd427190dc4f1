Trial at 1.2 GHz (0.833 ns)
===========================

Release 2.0 is to run the core clock at 0.833 ns at SS with release 1.3's function and cycles. These runs place
the tree's unchanged RTL (release 1.3's function, ``REVISION`` 0x20) at that period, to find what the RTL must
give. Nothing here is a sign-off figure: the flow's timer is read on the tree stage's placement estimates and on
the routing stage's repaired global routes, and no layout was routed in detail.

Runs, all at commit 60e0788 with eight threads:

- ``trial-833``: ``make trial-report TRIAL=833``. Synthesis at 833 ps (``CORE_PERIOD_PS``, the one flow variable
  of the core period), floorplan, grid, placement with the scan flops and chains, clock gates and tree, and the
  routing stage stopped after its repair on global routes (``STOP_AFTER=global_route``), with the constraints'
  28 ps and 8 ps of uncertainty and derates of 5% (10% on the macros' own arcs). Settings ``flow/trial.tcl``.
- ``trial-833-slvt``: ``make trial-report TRIAL=833 TRIAL_NAME=slvt``. The same, and after each setup repair of
  the placement, tree and routing stages every cell whose output had less than +20 ps of setup slack took SLVT,
  least slack first, within 28% of the instances (``flow/trial_slvt.tcl``).
- ``trial-943``: ``make trial-report TRIAL=943``. The same flow as ``trial-833`` at the present 0.943 ns, as the
  measure's calibration.

The tables by path class, with every endpoint under +20 ps, are generated into ``runs/trial_classes.rst`` (``make
trial-record``). CI runs no trial. The two runs at 0.833 ns gave the same placement and tree byte for byte
(``3_place.def`` and ``4_cts.odb``), since no cell was under +20 ps where the swap first looked.

Synthesis and start of placement
--------------------------------

At 0.833 ns synthesis gave 52,433 cells and 7,638.5 um^2 of standard cells, 5.9% of them SLVT, against 51,554
cells, 7,546.7 um^2 and 3.6% at 0.943 ns. The start of placement then fills 53.52% of the L, over the floorplan's
bar of 53% within half a point (52.5% to 53.5%); the floorplan stage records the miss in the trial and would stop
a layout on it. At 0.943 ns the tree starts at 53.27%. The outline stays, so the grade must take the 0.02 points
back in synthesis.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Worst setup at SS, ``func`` / ``bist`` (ps)
     - Ends under +20 ps / under 0 ps
     - Total negative slack (ps)
     - SLVT share of instances
     - Leakage of the cells at SS (uW)
   * - ``trial-833``, tree stage (placement estimates)
     - +24.9 / +24.9
     - 0 / 0
     - 0
     - 10.44%
     - 597.5
   * - ``trial-833``, repaired global routes
     - -62.5 / -63.3
     - 173 / 53
     - -1,066.6
     - 10.71%
     - 613.9
   * - ``trial-833-slvt``, repaired global routes
     - -67.8 / -68.6
     - 34 / 18
     - -432.6
     - 11.79%
     - 660.5
   * - ``trial-943``, repaired global routes
     - -78.7 / -78.7
     - 132 / 67
     - -1,642.3
     - 8.72%
     - 541.3

The tree stage repairs on placement estimates to its own margin and reads +24.9 ps at 0.833 ns, as at 0.943 ns
(+28.5 ps). On global routes after the routing stage's repair the figures are worse at both periods, and at
0.943 ns worse than at 0.833 ns: the repair works to the period that it is given, so the global-route figure
ranks the classes rather than saying how far the routed layout will miss. ``trial-943`` is a weak calibration,
though: on its global routes the lanes' request registers and the banks' clock pins spread over 83.5 ps at SS
(25.9 ps on placement estimates), against 23.7 ps in ``trial-833``, and its worst path launches 68 ps after its
capture, against 36 ps in ``trial-833``. There, lane 1's request registers, east of the bank tier, are clocked
350 to 379 ps after the edge, against 284 to 324 ps for the other lanes, while on placement estimates all four
lanes lie within 263 to 295 ps; the tree's branch to lane 1 on global routes is a question for the next layout. Release 1.3's function closed routed at
0.943 ns with +41.8 ps (``signoff-13``), and in ``route-13`` detailed routing took setup from -26.1 ps on repaired
global routes to +19.4 ps (``runs/closure.rst``). The routing stage refuses detailed routing below 5% of the
period under zero, -41.7 ps at 0.833 ns: every run above would stop there, ``trial-943`` included, so the tree's
own layout at 0.943 ns needs work before it routes.

The swap to SLVT found no cell under +20 ps after the placement and tree stages' repairs, which meet that on
placement estimates, and moved 718 cells after the routing stage's repair on global routes: every logic cell and
flip-flop under +20 ps that was not yet SLVT (clock tree cells, clock gates, tie, delay and dont-touch cells stay
as they are). A second round found none left. It took the share from 10.71% to 11.79%, far under the cap of 28%. It cut the ends under +20 ps from 173 to 34 and the total negative slack by 59%,
but not the worst path, whose cells were already SLVT or are the macros' and wires' own delay. It added 46.6 uW
of leakage at SS (613.9 to 660.5 uW, 7.6%).

The work list
-------------

Every class with an endpoint under +20 ps on the repaired global routes of any run: ends under +20 ps, ends under
0 ps and the worst slack (ps). The worst path of each, with its depth, inverters, buffers and wire share, is in
``runs/trial_classes.rst``. A dash is a class with no end under +20 ps.

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - ``trial-833``
     - ``trial-833-slvt``
     - ``trial-943``
   * - lane to field bank SRAM (request to address, enable and data)
     - 38, 25, -63.3
     - 13, 8, -68.6
     - 36, 27, -78.7
   * - lane to field bank (request to the bank's in-flight registers)
     - 14, 8, -53.2
     - 6, 4, -44.8
     - 28, 9, -56.8
   * - ports to ingest
     - 1, 1, -39.2
     - 1, 1, -39.4
     - \-
   * - trajectory buffer to trajectory buffer SRAM
     - 20, 9, -32.9
     - \-
     - 23, 12, -30.8
   * - lane to field bank clock gate (request to the macro's gate)
     - 6, 6, -27.2
     - 2, 1, -1.1
     - 4, 3, -72.5
   * - ingest to ingest
     - 2, 1, -20.0
     - 1, 1, -2.3
     - 1, 0, +2.8
   * - field bank to field bank SRAM (queue state to address)
     - 1, 1, -8.1
     - \-
     - 8, 8, -43.6
   * - trajectory buffer to trajectory buffer clock gate
     - 2, 2, -6.7
     - 2, 2, -8.4
     - \-
   * - lane to trajectory buffer SRAM (survivor data)
     - 8, 0, +4.4
     - 9, 1, -2.9
     - 15, 4, -6.4
   * - lane to lane (address step, scorer)
     - 79, 0, +2.9
     - \-
     - 6, 0, +17.0
   * - field bank to lane (cycle 3)
     - 2, 0, +15.9
     - \-
     - \-
   * - lane to trajectory buffer, field bank to field bank, crossbar to lane (cycle 3), and clock gates of the
       buffer and banks
     - \-
     - \-
     - 3, 3, -25.7; 4, 1, -18.2; 1, 0, +14.4; 2, 0, +11.0; 1, 0, +18.9

The four classes of release 1.1 map onto these: bank queue state to SRAM address is field bank to field bank
SRAM; lane request to arbiter, address and macro clock gate is lane to field bank, lane to field bank SRAM and
lane to field bank clock gate, the worst at 0.833 ns; scorer phase to survivor and the lane's address step are
lane to lane, which keeps 79 ends between 0 and +20 ps and none under 0 ps, and none under +20 ps after the swap.

Cycle 3 of the lookup, from the banks' read registers and the return choice's state through the six-bank choice
to the lanes' two return ports and the accept back to the bank, has its own row in ``runs/trial_classes.rst``.
It passes in every run: +15.9 ps at worst on two ends (``bank.output_valid`` to ``lane.return_data``, 10 logic
cells, 704 ps of data, 7.4% on wires) in ``trial-833``, none under +20 ps after the swap, and +14.4 ps on one end
at 0.943 ns.

Budgets
-------

From the ends of ``trial-833``: the SRAMs' setup time in the sign-off's Liberty is 50 ps at every pin, and the
flip-flops' 12 to 37 ps (median 32 ps). With the period less 28 ps of uncertainty and the +20 ps margin, and equal
clock arrivals at start and end, that leaves 735 ps of data from the start's clock pin to an SRAM pin and about
753 ps to a flip-flop, in the timer's derated delays (5% on cells and wires, 10% on the macros' own arcs). The
plan's estimates were 710 ps and 750 ps.

The clock spread between the lanes' 72 request registers and the six banks' clock pins, the largest difference
between a request register and a bank, is 23.7 ps at SS and 23.3 ps at FF on the repaired global routes of
``trial-833`` (23.6 ps and 14.6 ps on placement estimates). The plan holds it to 20 ps, so as placed those paths
must take 30 ps less: 705 ps to an SRAM pin.

Port paths
----------

The worst port paths of ``trial-833`` in ``func`` at SS on repaired global routes, with the time that the block
has inside (data delay and slack together), against the 335 ps in and 475 ps out that the port budgets leave at
0.833 ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst path
     - Time inside (ps)
     - Slack (ps)
   * - ingest stream in
     - ``in_tvalid`` to ``u_ingest.input_valid``, 4 logic cells and 6 buffers and delay cells
     - 306.9
     - -39.2
   * - ``out_tready`` in
     - to ``u_egress.out_tdata[26]``
     - 411.5
     - +141.3
   * - result stream out
     - ``u_core_reset.stage[1]`` to ``out_tvalid``
     - 438.3
     - +112.9
   * - ``in_tready`` out
     - ``u_core_reset.stage[1]`` to ``in_tready``
     - 298.4
     - +72.1

The time inside is less than the budget because the end registers' clock arrives after the mean arrival to which
the port delays are set, and the end's setup time comes off it.

Delay cells on input ends
-------------------------

The routing stage put 440 delay cells on the ends of paths from input ports (637 at 0.943 ns), 384 of them on
``in_tdata``, 21 on ``ring_in_data``, 12 on ``out_tready``, 9 on ``in_tuser``, 6 on ``in_tvalid``, 3 each on
``in_tlast`` and ``scan_in`` and one on each reset. The hold paths say why. At FF in ``trial-833``, before any
repair, ``in_tdata[114]`` reaches ``u_ingest.input_data[114]`` through an input buffer and one gate, 25 ps, after
an external delay of 0 set at the registers' mean clock arrival (164.9 ps). That register's clock arrives at
191.3 ps, 26 ps after the mean, and with 8 ps of uncertainty and 8.3 ps of hold time the path misses by 17.7 ps.
Every port register clocked more than about 10 ps after the mean misses in the same way, and 132 ingest ends do
on placement estimates. The cells cost nothing where the path is one gate, but ``in_tvalid`` reaches
``u_ingest.input_valid`` through four gates and then the same padding, which makes the worst port path at
0.833 ns (-39.2 ps). Hold repair to the ECO stage's margin on the repaired global routes then added 526 cells
(559 after the swap), one of them on a path from an input port.

RTL changes that the failing classes need
-----------------------------------------

After the swap these classes still fail on repaired global routes. Each change keeps the cycles of a lookup and
of the lane; none is made here.

- Lane to field bank SRAM, in-flight registers and clock gate (-68.6, -44.8 and -1.1 ps, all from
  ``request_field``): the lane registers its request as six one-hot bank requests, decoded from field and bank in
  the cycle that computes the address, so that the crossbar's compare of field and bank with each bank's number
  and the fan-out of ``request_field`` to six banks leave the path into the bank's arbiter and macro pins.
- Ports to ingest (-39.4 ps): ``in_tvalid`` enters a register through one gate, with the accept term taken from
  registered state alone, so that the delay cells that the port's hold needs pad a one-gate path.
- Trajectory buffer to its macros' clock gates (-8.4 ps): the per-macro enable is registered with the grant, in
  the same cycle, so that each gate's enable comes from a flip-flop.
- Lane to trajectory buffer SRAM (-2.9 ps, five inverters of wire repair): a copy of the survivor data register
  for each buffer pair, beside its macros, loaded in the same cycle.
- Ingest to ingest (-2.3 ps, ``state`` to ``ready``): ``in_tready`` as a register of the next state's decision.

``trial-833-2``: the trial with the placement under the notch
-------------------------------------------------------------

``make trial-report TRIAL=833`` in a clean clone of dd89c96 (the sources of c4113ef, the flow of f934746, seven
threads, 4 minutes), with its table by path class in ``runs/trial_classes_2.rst`` (``make trial-record``). No
SLVT swap. Synthesis at 0.833 ns gave 52,581 cells, and the start of placement filled 53.51% of the L, 0.01
points over the floorplan's bar, which the trial reports and goes past.

- Tree stage, placement estimates after repair: +23.1 ps, no endpoint under +20 ps.
- Repaired global routes: **-14.8 ps, TNS -14.8 ps, one endpoint under 0 ps**, six under +20 ps; hold at FF
  -9.5 ps before its repair; no gcell edge short of tracks.
- The one failing end is ``in_tvalid`` to ``u_ingest.input_valid`` (four logic cells and five buffers, 272.5 ps
  of data), the class of ports to ingest named above. The other five ends under +20 ps are lane to lane, at
  +15.7 ps and better. The lane to field bank classes, at -62.5 ps in ``trial-833``, have no end under +20 ps.
- The clock spread between the lanes' request registers and the banks' macro clock pins is 33.3 ps at SS on
  the repaired global routes, against 23.5 ps on the tree stage's estimates.

The RTL changes above were listed from ``trial-833``; with the mended placement only the ingest's ``in_tvalid``
path fails on these routes. The trial routes no further, so detailed routing and hold repair at 0.833 ns are
untried.
