Timing paths of the final layout
================================

Final layout
------------

On the final layout of run ``route-15`` (commit 55ce9d8, sign-off run ``signoff-7``) the core period is met at
SS with +24.2 ps in ``func`` and ``bist``, and hold at FF with +13.7 ps. The generated record *Worst paths of
the final layout* (``runs/worst_paths.rst``) lists the paths. The lane areas moved the crossbar hop: the two
worst setup paths still start in lane 1, which now stands at the north end of the east area, but end in the
banks nearest to it, bank 5's read-in-flight register (+24.2 ps, 11 logic cells, 13.2% of 852 ps in wire) and
bank 4's macro address pins (+31.6 ps, 10 logic cells, 21.1% in wire), where in ``signoff-5`` they ended in
banks 0 to 3. The next eight are inside lane 2, from ``scored_rank`` to ``context_chain`` (+35.0 to +38.5 ps,
13 logic cells, 1% in wire): logic depth, not distance. The worst hold paths are scan links with no cell
between, inside lane 0 (+13.7 ps), the ingest's write delay line (+14.1 ps) and bank 2.

In ``signoff-5`` (``route-12``, commit 2880877) the ten worst setup paths started at ``request_bank`` of
lane 1, at the east end of the block, and ran through a bank's arbiter into the macro's address pins or the
read-in-flight register of banks 0 to 3 (+20.2 ps, 10 or 11 logic cells, 6 to 8% of about 820 ps in wire).
This is the crossbar hop that the specification's cycle budget gives about 0.45 ns. A faster clock would need
a register stage on the request path (an RTL change) or lanes nearer the banks they read.

The rest of this record describes the layout of ``signoff-2``, before the clock gating.


The layout of run ``route-4`` (commit 5766492) meets the 943 ps core period at SS with +24.9 ps in the
``func`` and ``bist`` modes, and hold at FF with +14.0 ps, in sign-off run ``signoff-2``. The paths behind these
figures are listed in the generated record *Worst paths of the final layout* (``make worst-paths``), which ranks
them by the sign-off's slack and times each one again with the router's timer for its depth and wire delay. All
figures below are from that record and from the sign-off's reports and slack table of ``signoff-2``.

Functional mode
---------------

The clock is limited by logic depth inside the trajectory lanes. All ten worst setup paths start and end in
one lane, and every one of the 91 endpoints with less than 50 ps of slack is a lane register. The ten fall into
two structures of ``trajectory_lane``:

.. list-table::
   :header-rows: 1

   * - Structure
     - Start and end registers
     - Paths of the ten
     - Sign-off slack (ps)
     - Logic cells
     - Inverters and buffers
     - Wire share
   * - survivor projection (``project_x``, ``project_y``)
     - ``phase`` to the top bits of ``survivor_data``
     - 7
     - +24.9 to +32.9
     - 13 to 19
     - 1 to 3
     - 0.3 to 0.6%
   * - return-port slot select
     - ``port_select`` to ``slot_pending_address``
     - 3
     - +34.5 to +35.4
     - 15 to 17
     - 3 to 6
     - 1.0 to 1.4%

The projection multiplies the final chain's vector by the 6-bit row phase in the cycle before the survivor is
loaded, and its worst paths end in the top bits of the products, at the end of a chain of full adders. Each
phase bit is an operand of the whole multiplier, so the phase register drives 28 loads (102 ps from clock to
output) and an OR gate two cells on drives 24. The first three cells take 218 ps (``signoff-2``, ``func`` SS)::

    28   17.9638    0.1066    0.1021    0.3311 ^ lane[0].u_lane.phase[2]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
     4    2.2812    0.0211    0.0574    0.3885 v _054195_/Y (XNOR2x2_ASAP7_75t_L)
    24   13.9747    0.0693    0.0589    0.4474 v _054198_/Y (OR2x2_ASAP7_75t_L)
     1    1.5982    0.0347    0.0833    0.5307 v _054607_/Y (OA332x1_ASAP7_75t_R)

The path's budget is the 943 ps period less 28.0 ps of clock uncertainty, 28.2 ps of setup time and 6.8 ps by
which its capture clock arrives ahead of its launch clock, about 880 ps in all, of which the data path takes
855 ps. The slot-select paths lose their time differently. The decoded return tag selects every field of its
slot, and on the worst of them the repair's tree of four inverters and two buffers takes 230 ps by the router's
timer before the multiplexer. The selected position is then moved by the looked-up vector and clamped to the
search window to form the next lookup address.

The layout adds little to these paths. Nets carry 0.3 to 1.4% of the data delay, the clock skew costs 6.8 ps on
the worst path, and the paths between units have more slack: the worst of them, from the ingest's row index
into lane 3, has +74.2 ps, and the worst into a field bank macro, lane 2's bank request into the clock gate of
field bank 3, has +82.6 ps. A faster clock therefore needs shorter logic in the lane (a register stage in the
projection, or a slot select that fans out less), not a different floorplan.

Hold does not depend on the period. The five worst hold paths at FF are scan links, a register's output wired
straight to the next register's scan input with no cell between, whose data delay of 35 to 41 ps is the
register's own clock-to-output time. Their slack of +14.0 to +14.3 ps is what remains after the 8 ps hold
uncertainty, the hold time and the skew between neighbours.

BIST mode
---------

The ``bist`` mode times the same functional logic, with the BIST select left free and its paths given 12
cycles, so its ten worst setup paths and five worst hold paths are those of ``func``, with the same slacks. The
BIST's own paths are well clear of the limit: the worst path that starts in the BIST, its data register into the
write data of field bank 0's macro, has +100.4 ps at SS. The clock in this mode is limited by the lanes too.

Limits of these figures
-----------------------

The slacks and the ranking are the sign-off's. Depth, data delay and wire share are from the router's timer on the
layout's own extraction, in which these setup paths have 4.7 to 10.0 ps less slack and the hold paths 0.4 to 1.6 ps
more. The sign-off extracts the layout again, with via resistances of its own, and the difference was not traced
further. The cells agree with the sign-off's report on every path that the report holds, five of the ten setup paths
and all five hold paths in each mode. The other five setup paths were not compared cell by cell. The wire share
counts the delay of the nets alone, so the load of the wires on their drivers is part of the cell delays. TT and the
``shift`` mode are not covered, nor is the router's own worst hold path at FF, from the port ``ring_in_data[1]``
into the ring node (+12.4 ps by the router, +15.9 ps by the sign-off).
