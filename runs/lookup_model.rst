Lookup cycle model
==================

The cycle model (``model/lookup_model.py``) follows every lookup of a frame through the lanes, the crossbar
and the six field banks, one clock cycle at a time. It carries the issue policy, bank queues, credits and
return ports of the Specification (Lookup pipeline, Row control), and the candidate positions, chains and
clamp window of the Interface document (Function). It gives the block interval ratio that the testbench's
workload measures, the load on the banks, and the time from a candidate's first request to its score.

Model
-----

A lane issues at most one lookup a cycle from its request register. A next-field or past-field lookup is
selected ahead of any first lookup, the oldest candidate first. A first lookup needs a free slot and is taken
from the current block and then the next one, in candidate order. A lookup whose bank has no credit left is
passed over for the next ready one. A record taken into a return register in cycle ``n`` makes the
candidate's next lookup selectable in cycle ``n+1``, so a lookup that never waits repeats every 4 cycles.
The score is ready 5 cycles after the third record is taken (one lane cycle and four scorer cycles), and the
slot is free for a new candidate two cycles after that record. A candidate that never waits therefore takes
16 cycles from its first request to its score, which is the figure of the Specification.

A bank serves one access a cycle. A request whose lane queue is empty competes in the cycle it arrives, and
every other request joins the queue of its lane. The lanes are served round robin. An ingest write gets a
cycle in which no lane request is granted, and goes first once it has waited 8 cycles. A lane holds two
credits for each bank, and a credit can be spent by the issue select two cycles after the bank takes the
request (one cycle to register the return pulse and one to cross the crossbar). A bank grants a read only
when its read register will be free in the cycle the read data arrive. Each lane takes up to two records a
cycle from the banks' read registers, with the banks served round robin.

Lane ``l`` takes the output columns ``j`` with ``j mod LANES = l``. A row starts 4 cycles after the last lane
has scored its last candidate of the previous row (survivor write, idle flag, row start) and once rows up to
``r+3`` are written. The ingest writes row ``w`` as three field rows of ``ceil(S/4) = 54`` beats, one write a
cycle into the bank given by bit 0 of the beat, from the time output row ``w-5`` is finished. It holds its
next beat while the target bank still holds an earlier write. The source is always ready. The survivor writes,
the trajectory buffer, the layer unit and the output are not modelled and never stop the lanes.

The workload is the testbench's. A frame of 20 rows of a stripe with ``W = 200`` and ``M = 8`` (``S = 216``),
away from the picture edges, holds only valid records whose vectors are drawn uniformly over the record
format's range (``vx`` from -1024 to 1023, ``vy`` from -256 to 255) by a seeded generator. The chained
positions are clamped to the window, so about three quarters of the next-field and past-field lookups fall on
column ``c-8`` or ``c+8``, which have the bank of column ``c``. The steady window runs from the last score of
row 1 to the last score of row 19. This matches the testbench's window between the first results of the
second and of the last row, and holds 18 x 200 = 3,600 blocks. The ratio is cycles x ``LANES`` / (36 x
blocks). Bank load counts reads and ingest writes in the window, as the mean of the six banks and the
highest one.

Two policies without queues are run at 4 lanes and 12 slots for comparison. In both, a request that loses the
bank arbitration is refused, the lane has lost that cycle, and the lookup can be selected again in the next
cycle. With steering, the next first lookup also avoids the bank that refused the lane in the previous cycle.

Run
---

The figures below come from this command, run at the top of the repository on four processes in about 8 s:

.. code-block:: sh

   python3 model/lookup_model.py --lanes 3 4 5 --slots 8 10 12 --seed 1 --format rst

In the first table, "no wait" covers the candidates whose requests never waited at a bank or a read register
and whose lookups were selected as soon as they were ready. "No bank wait" drops the second condition, and
"worst" covers every candidate. Lost issue cycles are the lane cycles in the window without a granted request.
In the second table, "row tail" counts the cycles of a lane that has issued every first lookup of its row,
and "records held" the records that waited in a read register.

.. list-table:: Block interval and issue-to-score time
   :header-rows: 1

   * - LANES
     - Slots
     - Policy
     - Cycles per block
     - Ratio
     - Bank load (max)
     - Issue to score, no wait
     - Issue to score, no bank wait
     - Issue to score, worst
     - Issue cycles lost
   * - 3
     - 8
     - queues
     - 12.138
     - 1.011
     - 0.503 (0.509)
     - 16
     - 23
     - 29
     - 1.1%
   * - 3
     - 10
     - queues
     - 12.136
     - 1.011
     - 0.503 (0.509)
     - 16
     - 26
     - 29
     - 1.1%
   * - 3
     - 12
     - queues
     - 12.136
     - 1.011
     - 0.503 (0.509)
     - 16
     - 26
     - 29
     - 1.1%
   * - 4
     - 8
     - queues
     - 9.231
     - 1.026
     - 0.661 (0.669)
     - 16
     - 30
     - 42
     - 2.5%
   * - 4
     - 10
     - queues
     - 9.167
     - 1.019
     - 0.666 (0.673)
     - 16
     - 29
     - 46
     - 1.8%
   * - 4
     - 12
     - queues
     - 9.164
     - 1.018
     - 0.666 (0.674)
     - 16
     - 28
     - 46
     - 1.8%
   * - 5
     - 8
     - queues
     - 7.522
     - 1.045
     - 0.812 (0.821)
     - 16
     - 32
     - 50
     - 4.3%
   * - 5
     - 10
     - queues
     - 7.474
     - 1.038
     - 0.817 (0.826)
     - 16
     - 39
     - 57
     - 3.7%
   * - 5
     - 12
     - queues
     - 7.452
     - 1.035
     - 0.819 (0.828)
     - 16
     - 41
     - 61
     - 3.4%
   * - 4
     - 12
     - no queues, steered
     - 10.913
     - 1.213
     - 0.559 (0.566)
     - 16
     - 22
     - 38
     - 17.5%
   * - 4
     - 12
     - no queues
     - 10.871
     - 1.208
     - 0.562 (0.568)
     - 16
     - 23
     - 39
     - 17.2%

.. list-table:: Lost issue cycles and waits
   :header-rows: 1

   * - LANES
     - Slots
     - Policy
     - Lost, no credit
     - Lost, nothing ready
     - Lost, row tail
     - Lost, refused
     - Requests that waited
     - Mean wait
     - Longest wait
     - Records held
     - Mean issue to score
     - Longest ingest wait
   * - 3
     - 8
     - queues
     - 0.0%
     - 0.0%
     - 1.1%
     - 0.0%
     - 19%
     - 0.28
     - 4
     - 0.2%
     - 17.2
     - 8
   * - 3
     - 10
     - queues
     - 0.0%
     - 0.0%
     - 1.1%
     - 0.0%
     - 16%
     - 0.24
     - 4
     - 0.2%
     - 17.0
     - 8
   * - 3
     - 12
     - queues
     - 0.0%
     - 0.0%
     - 1.1%
     - 0.0%
     - 16%
     - 0.24
     - 4
     - 0.2%
     - 17.0
     - 8
   * - 4
     - 8
     - queues
     - 0.9%
     - 0.0%
     - 1.6%
     - 0.0%
     - 49%
     - 1.14
     - 8
     - 1.8%
     - 20.6
     - 8
   * - 4
     - 10
     - queues
     - 0.4%
     - 0.0%
     - 1.4%
     - 0.0%
     - 52%
     - 1.26
     - 8
     - 2.1%
     - 21.1
     - 8
   * - 4
     - 12
     - queues
     - 0.4%
     - 0.0%
     - 1.3%
     - 0.0%
     - 53%
     - 1.28
     - 7
     - 2.1%
     - 21.2
     - 8
   * - 5
     - 8
     - queues
     - 2.0%
     - 0.1%
     - 2.2%
     - 0.0%
     - 55%
     - 1.27
     - 10
     - 2.4%
     - 21.3
     - 8
   * - 5
     - 10
     - queues
     - 1.4%
     - 0.1%
     - 2.2%
     - 0.0%
     - 57%
     - 1.36
     - 10
     - 2.6%
     - 22.0
     - 8
   * - 5
     - 12
     - queues
     - 1.2%
     - 0.1%
     - 2.1%
     - 0.0%
     - 57%
     - 1.41
     - 10
     - 2.6%
     - 22.4
     - 8
   * - 4
     - 12
     - no queues, steered
     - 0.0%
     - 0.0%
     - 1.9%
     - 15.6%
     - 0%
     - 0.00
     - 0
     - 0.0%
     - 17.7
     - 8
   * - 4
     - 12
     - no queues
     - 0.0%
     - 0.0%
     - 1.9%
     - 15.3%
     - 0%
     - 0.00
     - 0
     - 0.0%
     - 17.6
     - 8

Results
-------

Every lane count comes well within 1.20, with ratios of 1.011 at 3 lanes, 1.019 at 4 and 1.038 at 5 for 10
slots. At 3 and 4 lanes the lost cycles are mostly the row tail, where the last candidates of a row drain and
the lanes wait for each other. At 5 lanes, missing credits add 1.4% to the 2.2% of the row tail. Seeds 2 and 3
move each queued ratio by at most 0.002. A credit that is usable one cycle earlier improves it by at most
0.003.

Without queues, 4 lanes lose about 15% of their cycles to refused requests, which gives a ratio of 1.21 (1.21
to 1.23 over seeds 1 to 3). The queues therefore gain 0.19. The estimate of about 1.27 for independent random
banks is pessimistic, because lanes that issue every cycle follow the chains' three-cycle pattern of current,
next and past field, and two lanes in different phases of it never meet on one bank. Two requests of one
cycle share a field in 21% of the pairs instead of a third. Steering the first lookups away from the bank
that refused them does not help.

The 16-cycle bound holds for every candidate that never waited, but these are few. At 4 lanes half of the
requests wait at least one cycle in a bank queue, the mean time from first request to score is 21 cycles
and the worst 46. The lane mapping causes most of it. With ``M = 8`` the four lanes that work on the same
block index use one aligned group of four columns, so their clamped chained lookups select the same bank of
a field. With ``M = 6`` and the same seed, the share of waiting requests falls from 52% to 32% and the ratio
to 1.010. A candidate without a bank wait can still wait at the issue select, behind older ready candidates
or for a credit, and then takes up to 29 cycles at 4 lanes and 39 at 5 (10 slots).

Slot count
----------

The slot table has 10 slots. At 4 lanes, 10 slots come within 0.001 of 12 and gain 0.007 over 8. At 5 lanes,
12 slots gain a further 0.003, and at 3 lanes 8 slots are enough. With 10 slots at 4 lanes, about 6 slots
are busy on average and 8 or more in about a tenth of the lane cycles, which follow the bursts of queue
waits. Eight slots stop the first lookups in those cycles. The 4-bit tag covers every count tried.

The lane counts whose ratio is at most 1.20 are 3, 4 and 5.

Six lanes
---------

The statement of work accepts up to six lanes, so six were run too, with ten slots:

.. code-block:: sh

   python3 model/lookup_model.py --lanes 6 --slots 10 --seed 1

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per block
     - Ratio
     - Bank load (max)
     - Issue to score, worst
     - Issue cycles lost
     - Lost, no credit
     - Requests that waited
   * - 6
     - 6.916
     - 1.153
     - 0.883 (0.893)
     - 66
     - 13.2%
     - 9.8%
     - 74%

Six lanes keep the banks busy 88% of their cycles. Three requests in four wait in a bank queue, and the lanes
lose a tenth of their issue cycles for want of a credit, so the ratio rises from 1.038 at five lanes to 1.153.
That is still within the selection rule's 1.20 and the workload's bar of 1.25, so six lanes are not ruled out
by the banks. They are ruled out by size, at about 9,750 cells a lane over four.

Limits
------

The one-entry read register needs a lookahead. The SRAM data are used only in the cycle after the read, so a
bank that grants a read in cycle ``n`` must know that the record it read in cycle ``n-1`` will be taken in
cycle ``n+1``. The model takes that from the read registers and the return pointers, which decide the next
cycle's accepts. A design without this lookahead needs a second entry behind each SRAM, which the model does
not cover. Records wait in a read register for about 2% of the lookups at 4 lanes.

The row start and ingest delays of a few cycles, the slot release and the credit timing are assumptions of the
model. The testbench's figure includes the output and the trajectory buffer, which are not modelled here.
