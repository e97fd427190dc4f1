Trial synthesis and lane count
==============================

The lane count is the count nearest 50,000 placed instances among those whose modelled block interval ratio
is at most 1.20. The lookup cycle model (Lookup cycle model record) gives 1.011, 1.019 and 1.038 at 3, 4 and
5 lanes with ten slots, so every allowed count qualifies and the instance count decides.

The whole design was synthesized at the slow corner at 3 and 4 lanes with the project's synthesis script
(``make synth`` with the top's ``LANES`` default changed, effort high, aim 0.95). Registers keep their names
and polarity, so no register is merged.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Standard-cell area (um^2)
     - SLVT share
     - Placed instances (estimate)
   * - 3
     - 41,437
     - 9,815
     - 6,022
     - 2.8%
     - 43,400
   * - 4
     - 51,186
     - 12,081
     - 7,480
     - 3.7%
     - 53,600

The placed figures scale each synthesized count by the growth seen in the first placement of the four-lane
netlist (53,473 cells after synthesis, 56,057 standard cells placed without taps and fill, 4.8% more). A lane
costs about 9,750 cells. Four lanes lie 3,600 instances above 50,000 and three lanes 6,600 below, so
``LANES`` stays at 4, the planned count. Five lanes would add another 9,750 and were not synthesized.

The three-lane netlist was not placed, so its placed figure is an estimate from the four-lane growth. Clock
tree and hold buffers will add to both counts after placement.
