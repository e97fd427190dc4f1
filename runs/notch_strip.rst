Placement under the notch
=========================

The tree's layout at 0.943 ns read -78.7 ps on the routing stage's repaired global routes with the sources of
commit 631704d and -108.5 ps with those of 727fc95, though the flow was the same and the worst paths did not run
through the changed logic. The placement's estimates had moved the same way (-26.8 ps against -226.5 ps in the
placement stage, runs/reset_faults.rst). This record finds the cause of that sensitivity and mends it in the
flow. No constraint, target, margin or period changed.

Runs, all at 0.943 ns with the trial's settings (``flow/trial.tcl``), each from synthesis or from the floorplan
through the routing stage stopped after its repair on global routes (``STOP_AFTER=global_route``), with seven
or eight threads, which gave the same figures where both were run:

- ``sens-base-*``: the flow of commit 727fc95.
- ``sens-G-*``: the flow with both mends below (commit of this record).
- ``sens-E-*``: both mends, and the built clock tree evened out on its global routes ahead of the repair
  (``repair_clock_tree -max_skew 30``).
- ``sens-H-*``: the strip kept clear and the tree evened out, without routability-driven placement.
- Single runs on 727fc95's netlist: ``sens-C`` (routability-driven placement alone), ``sens-F`` (strip alone),
  ``sens-D`` (tree evened out alone), ``sens-CD`` (both), ``sens-B`` (clock nets given a greatest length of
  twice their pins' span plus 10 um by ``set_net_routing``, so that the router takes them first).

The draws are the netlists of commits 631704d (``n631``), 727fc95 (``n727``) and 7f314b9 (``n34``, the tree's
sources with the BIST request mend), synthesized by ``make synth TRIAL=943``, and the global placer's seeds 1 to
3 on ``n727`` (seed 1 is the flow's).

Cause
-----

On 727fc95's netlist the tree stage's repair left +28.2 ps on placement estimates, and the first global routes
read -487.9 ps before repair. The router's report named the tightest area::

  [INFO GRT-9038] Overflow of the first routes: 101515 tracks on 29992 gcell edges, 19720 edges short of tracks.
  [INFO GRT-9011] Tightest area (173.3, 87.8) (175.6, 90.1) um: 111% of what detailed routing can fill

That lies in the strip of rows between the tops of the south tier's banks (84.3 um, and a halo) and the notch's
edge at 91.0 um, east of the notch's corner: 5.6 um of rows walled in by the macros below and the notch above,
along which the wires between lane 1 and the middle of the block run. The placer had put 165 um^2 of cells there
(42% of the rows), 158 of them registers of the banks' control. Their clock net ``clknet_leaf_77_clk`` had
7.2 fF of wire on placement estimates and 35.9 fF on global routes, and the registers behind it were clocked
58 to 88 ps later than at the tree stage. The ends that missed lost 45 to 70 ps more to skew and 60 to 210 ps
more to wire delay than on the placement's estimates, for paths of the same length (``report_failing_paths`` on
the saved tree and routing stages, estimated again, where the routing stage read -141.6 ps in place of its own
-108.5 ps). Four of the five draws of the old flow had their tightest area in the same strip.

Mends
-----

1. The floorplan keeps the strip between the bank tier and the notch clear with a soft placement blockage
   (``flow/floorplan.tcl``). It is soft because the strip's taps stand in it; the legalizer and the repairs may
   still use its rows (about 5% of them were filled in ``sens-E-n727-s1``).
2. Global placement is routability-driven (``flow/place.tcl``): the placer routes its drafts and swells the
   cells where the routes crowd.

Neither changes the start of placement, which is measured on the floorplan: 53.23% of the L with 727fc95's
netlist and 53.49% with 7f314b9's, whose synthesis gave 52,682 cells and 7,629.0 um^2 against 51,161 cells and
7,530.3 um^2 for one more register and a few gates. That is 0.01 points inside the floorplan's bar of 52.5% to
53.5%.

Results
-------

Worst setup slack and total negative slack at SS, ``func``, on the repaired global routes (ps):

.. list-table::
   :header-rows: 1

   * - Draw
     - Old flow (``sens-base``)
     - Both mends (``sens-G``)
     - Both, tree evened (``sens-E``)
     - Strip, tree evened (``sens-H``)
   * - ``n631``, seed 1
     - -78.7 / -1,642.3
     - +9.3 / 0
     - -15.0 / -57.1
     - +7.8 / 0
   * - ``n727``, seed 1
     - -108.5 / -6,153.1
     - +20.2 / 0
     - +2.5 / 0
     - -83.8 / -872.6
   * - ``n727``, seed 2
     - -172.4 / -31,802.6
     - -42.9 / -127.9
     - -39.8 / -234.0
     - -177.2 / -2,124.1
   * - ``n727``, seed 3
     - -48.3 / -92.9
     - +31.8 / 0
     - +23.3 / 0
     - -34.0 / -34.0
   * - ``n34``, seed 1
     - +41.3 / 0
     - +10.8 / 0
     - +10.8 / 0
     - +11.8 / 0
   * - Worst / spread of the worst slack
     - -172.4 / 213.7
     - -42.9 / 74.7
     - -39.8 / 63.1
     - -177.2 / 189.0

Before repair the first global routes read -487.9 to -66.3 ps with the old flow and -271.4 to -44.6 ps with both
mends, and overflowed by 89,807 to 105,977 tracks against 72,515 to 77,785. With both mends the tightest area
left the strip for the mouths of the bank channels at the banks' pin edges (106 to 111% of what detailed
routing can fill, as before). The single runs on ``n727`` read -61.6 / -916.2 (``sens-C``), -103.7 / -1,131.4
(``sens-F``), -93.2 / -645.6 (``sens-D``), -111.4 / -2,859.7 (``sens-CD``) and -108.5 / -6,153.1 (``sens-B``,
identical to the old flow: the lengths changed nothing in global routing). Evening out the tree on global routes
gained nothing over the two mends, so it is not part of the flow.

With both mends the worst ends of every draw are lane 1's requests to the west banks' macros and queues, the
class that the trial at 0.833 ns (runs/trial_833.rst) leaves to the RTL changes of the speed grade; their
clock skew is 13 to 61 ps, against up to 101 ps with the old flow.

``trial-943-2`` (``make trial-report TRIAL=943`` in a clean clone of commit f934746, the tree's sources and
flow) repeats ``sens-G-n34-s1``: +41.5 ps on the tree stage's placement estimates, -44.6 ps before repair and
+10.8 ps with no negative slack on the repaired global routes, whose worst end lies inside lane 2 (``phase`` to
``survivor_data``). The first routes overflowed by 76,966 tracks, the repaired routes use 805 tracks of the
reserve on 775 gcell edges and no edge is short of tracks. That is within the routing stage's bar for detailed
routing (5% of the period). SLVT cells are 3,826 of 66,625 instances (5.74%), against 5,955 of 65,504 with the
old flow on 727fc95's netlist.

Not checked
-----------

- Hold at FF on the repaired global routes reads -12.0 to -48.1 ps with both mends against -6.5 to -58.7 ps
  with the old flow. Hold is repaired on the routed wires only, so its cost in delay cells is not known until a
  layout is routed.
- No layout with the mends was routed in detail, extracted or signed off.
- The strip's bounds come from the south tier's form; the other tier forms of ``flow/floorplan.tcl`` get no
  blockage.
