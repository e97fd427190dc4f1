Closure of the gated layout
===========================

The runs after ``signoff-4`` that took the gated design to its final layout. Each fixed one cause found in
the reports; the slacks are the flow's own at SS in ``func`` unless noted.

Packed arrays and lane spread (``route-5a``, ``route-6a`` to ``route-6c``)
--------------------------------------------------------------------------

The packed arrays (commit 59dc277) give the same logic and cell count, but the registers' names changed and
with them the placer's result. Lane 2 came out spread along the top of the bank tier and around bank 5, and
global routing then read 208 ps short in ``route-5a``:

.. code-block:: text

   global       func_ss    setup   -208.1 ps  tns   -26823.1 ps
   repaired     func_ss    setup    -26.6 ps  tns     -276.3 ps
   ERROR: setup slack -26.6 ps in func_ss is too far from met for detailed routing

The worst paths run inside lane 2 (``first_bank`` to ``first_record``, ``score1_vy`` to
``score2_distance_y``) over nets of 25 to 50 fF driven by single inverters. Bounding the clock clusters at
35 um (``route-6a``), a tree without ``BUFx4`` (``route-6b``) and routability-driven placement (``route-6c``,
the same placement as ``route-6a``) did not change this, so the last was not kept. The scan chains were the
cause that could be mended: ordering each gate's group in its own serpentine had taken them from 40 to 65 mm
of wire, 8% of the block's.

Nearest-neighbour chains (``route-6d``, ``route-6``)
----------------------------------------------------

With each register followed by its nearest one inside a group, the chains take 39 mm and cross between clock
branches 259 times. Global routing read -121.5 ps and -41.3 ps after repair, and detailed routing recovered
42 ps of it (+0.4 ps on the routed wires), so the routing stage now starts detailed routing from within 5% of
the period. In ``route-6d`` the ECO round, with the delay cells of the port paths added there, left the router
cycling on three spacing markers; those cells moved into the routing stage. ``route-6`` then finished at
+7.0 ps (``bist`` +5.7 ps), hold +14.9 ps at FF, with no router fault, but eight pins of long nets left the
ECO round at 322 to 442 ps of slew against the limit of 320 ps.

Slew and the ECO round (``route-7`` to ``route-10``)
----------------------------------------------------

A slew margin of 30% in the ECO round (``route-7``) touched 459 nets, and the router cycled on one M6 marker
for 50 iterations. The margin went to the routing stage instead (25% on global routes, ``route-8``), which
came out of detailed routing at +13.6 ps; its ECO round (15%) and one that mended only slews over the limit
(``route-9``) again cycled on three markers around the rerouted nets. In four of five rounds the incremental
reroute of the changed nets did not converge, while the routing stage's full detailed route always did. The
ECO round now routes every signal net again from its guides (``route-10``).

The full reroute converged (no marker) but lost 23 ps of setup against the incremental one and left 15 pins
over the slew limit, up to 509 ps (``route-10``: -9.1 ps at SS, hold +4.0 ps at FF). The ECO round therefore
reroutes only the nets it changes again, and mends only slew and hold that are over their limits; the routing
stage repairs slew on global routes with a margin of 40%, so that few nets are left for the round
(``route-11``).

With a margin of 40% on global routes the repair's buffers cost 103 ps of setup (``route-11``: -103.2 ps after
repair), so that was dropped too. The final layout is ``route-12``, the routing stage and ECO round of
``route-6`` rebuilt from commit 2880877, which reproduced ``route-6`` exactly: +7.0 ps at SS (``bist`` +5.7
ps), hold +14.9 ps at FF, no router fault, and the same eight slew pins in the flow's own report:

.. code-block:: text

   load_slew15127/A                      320.00  442.06 -122.06 (VIOLATED)
   lane[2].u_lane.scored_chain[40]$_DFF_P_/D  320.00  433.25 -113.25 (VIOLATED)
   rebuffer6214/A                        320.00  406.17  -86.17 (VIOLATED)
   _070828_/A2                           320.00  367.95  -47.95 (VIOLATED)

The cause under all of these runs is the spread of lane 2, which the placer lays along the notch and over the
bank tier, far from the other lanes' compact areas (``doc/placement.png``). Lane placement guides were tried
early and left off because they tripled the wire (Placement record); guides that follow the arrangement the
placer itself chooses for the other lanes were not tried.

Lane areas and the routed repair (``route-12r``, ``route-13``)
---------------------------------------------------------------

Two further attempts went at the cause rather than the margins.

The router's own repair on the routed database (``eco_repair routed``, the ECO stage of commit 8fb042e) was first
run on the routed database of ``route-12`` (``route-12r``). In one round of 121 s it took the flow's setup at SS
from -2.6 to +10.8 ps with hold at +14.9 ps (FF), and no pin was left over a limit by its own extraction. The
sign-off's ``slack`` and ``electrical`` checks on that layout passed setup (+27.3 ps) and hold (+14.7 ps), and
the slew pins at TT and FF, but left four pins at SS over the limit, now on scan-enable pins of lane 2's
registers (370 ps at ``lane[2].u_lane.credit_count[1][1]$_DFF_P_/SE``). The repair's timer gives no slew to the
nets that case analysis holds, so it neither sees nor mends these; the ECO stage leaves that tree as the
routing stage repaired it.

The lane areas of ``runs/lane_areas.rst`` (commit 2aa972f) then hold each lane's cells to a box of its own,
with lane 2 between lanes 0 and 3 in the west. ``route-13`` is the full flow on them with the routed repair:
global routes read -26.1 ps after repair (``route-12``: -41.3 ps), detailed routing +19.4 ps (-2.6 ps), and the
ECO stage's one round +19.4 ps with no pin over a limit. The sign-off's ``slack`` and ``electrical`` checks on
it (``route13_se``) passed every slew and capacitance item in every mode and corner, setup +24.3 ps at SS and
hold +13.7 ps at FF, and reported that nothing failed under the pending slew row, which was then removed.

One register's clock slew (``route-14``, ``route-15``)
-----------------------------------------------------

The full sign-off of ``route-13`` (``signoff-6``) failed only ``clocks``: the first stage of the core reset's
synchronizer saw 64.6 ps of clock slew at TT against 60 ps. Its leaf buffer, ``clkbuf_leaf_7_ring_clk``, a
BUFx4, stood 51.9 um from its one register after the tree stage's legalizing; the next farthest leaf buffer was
45.5 um from its loads' centre and met the limit. At the tree stage 485 leaf buffers stand more than 10 um from
their loads' centre, most of them behind register clock gates.

Two trials in the tree stage came first. Joining each leaf buffer to the lane group of its loads (627 buffers)
and giving the strongest buffer to every leaf buffer over 20 um from its loads (211) took the tree stage's
repaired setup from +6.5 ps to -373.5 ps, and was dropped. Resizing only the two leaf buffers over 45 um
(``route-14``) left the tree stage's figures unchanged, but the repair on global routes then ended at -47.8 ps
(``route-13``: -26.1 ps), past the routing stage's bar of 5% of the period, and the stage stopped.

The resizing therefore moved to the ECO stage (``route-15``), where it changes only the two buffers' own nets:
each leaf buffer farther than 45 um from its loads' centre takes BUFx12, is legalized with every other cell
locked, and its nets are routed again before the routed repair. In ``route-15`` the two leaf buffers
(``clkbuf_leaf_7_ring_clk``, 50.8 um from its register, and ``clkbuf_leaf_2__013236_``, 45.5 um from its three
registers' centre) took BUFx12; detailed routing of their nets ended without a fault, and the routed repair's one
round kept setup at +19.4 ps and hold at +14.1 ps. Every other cell and wire is that of ``route-13``.

The full sign-off of ``route-15``, ``signoff-7`` (commit 55ce9d8), gave ``SIGNOFF PASS retimer: 28 passed``:
setup +24.2 ps at SS in ``func`` and ``bist``, hold +13.7 ps at FF, register clock slew 46.5 ps at TT, no pin
over a slew or capacitance limit, and every own check passing (``signoff.rst``).

