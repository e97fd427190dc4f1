Specification
=============

The retimer is one flat ASAP7 block, ``retimer``, clocked at 1.06 GHz (0.943 ns) at the slow corner (SS,
0.63 V, 100 C). It reads block motion vectors for three fields (past, current and next) into a band of eight
block rows, evaluates 12 candidate trajectories per output block in ``LANES`` trajectory lanes, keeps the best
trajectory of each block, labels it foreground or background and sends the results in raster order. The
ports, formats, registers and the function that the testbench checks are in the Interface document. This
document gives the structure, the pipeline, the memories, the clocks and modes, the floorplan and the power
grid, with the derivation of the main sizes.

The picture is processed in vertical stripes. A stripe stores up to 256 block columns, its ``W`` output
columns and a margin of ``M`` columns from each neighbouring stripe, so trajectories cross stripe seams. Four
stripes of 240 output columns with 8-column margins cover an 8K picture of 960 block columns.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``ingest``
     - 1
     - AXI4-Stream slave, field and row tracking, write port into the crossbar, band flow control, and the
       row controller that starts the lanes' rows and hands finished rows to the layer unit
   * - ``field_bank``
     - 6
     - request queues, arbiter, BIST multiplexer, read-word select and read register around one
       ``sram_256x128``
   * - ``crossbar``
     - 1
     - request network from the lanes and the ingest to the banks, credit and return networks back
   * - ``trajectory_lane``
     - ``LANES``
     - candidate generator, slot table, issue select, two address formers, scorer, projector, best of 12
   * - ``trajectory_buffer``
     - 1
     - four ``sram_256x64`` as two ping-pong pairs, lane write arbiter, layer read port
   * - ``layer_unit``
     - 1
     - reads a finished row, decides foreground or background per block, builds the result
   * - ``egress``
     - 1
     - AXI4-Stream master with skid buffer
   * - ``ring_node``
     - 1
     - ring protocol, shadow and committed registers, in the ``ring_clk`` domain
   * - ``config_sync``
     - 1
     - transfer of the committed set into the core, status, reset states and BIST start in both directions
   * - ``memory_bist``
     - 1
     - March C- test of all ten macros at core speed
   * - wrappers
     - 
     - ``clock_gate`` (``ICGx1_ASAP7_75t_R``), ``synchronizer``, ``reset_synchronizer``, ``sram_256x128``,
       ``sram_256x64``

``LANES`` is the sizing parameter, planned at 4 and accepted from 3 to 6. Lane ``l`` evaluates the output
columns ``j`` with ``j mod LANES = l``. The six single-port banks serve ``LANES`` lookups a cycle, so their load
grows with the lane count. The block interval ratio is cycles x lanes / (36 x blocks). The ratio counts the
cycles from the first result of row 1 to the first result of row H-1 of the workload frame, against the (H-2) W
blocks between them. The lookup cycle model gives a block interval ratio of 1.011, 1.019, 1.038 and 1.153
at 3, 4, 5 and 6 lanes with ten slots, the banks busy 0.88 of their cycles at six lanes, where 13% of the issue
cycles are lost waiting for credits. Every accepted count meets the ratio's bar of 1.25, so the size decides:
the count nearest 50,000 placed instances is 4 (Trial synthesis and lane count record). Each further lane
adds about 9,750 cells, and 5 and 6 lanes were not synthesized.

Lookup pipeline
---------------

One lookup takes four cycles from a lane's request register to the next request of the same candidate when
its bank is free.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - 1
     - lane to bank
     - the registered request crosses the crossbar, the bank arbiter takes it (an empty queue is bypassed) and
       the address reaches the SRAM
   * - 2
     - bank
     - SRAM read, read-word select (128 to 32 bits), bank read register (record, lane and tag)
   * - 3
     - bank to lane
     - the record crosses back into one of the lane's two return registers
   * - 4
     - lane
     - address add, clamp, band wrap and bank select from the registered record, issue select, request
       register

Three lookups take 12 cycles and the scorer up to 4 more, so a candidate takes at most 16 cycles from its
first issue to its score when no request waits. A lane issues at most one lookup a cycle. Next-field and
past-field lookups go ahead of first lookups, oldest first, and first lookups fill the remaining cycles. A
lane without stalls therefore finishes a block every 36 cycles.

A request that finds its bank busy waits in the bank. Each bank has a queue of two entries for each lane and
one for the ingest, and each lane holds two credits for each bank. A lane spends a credit when it issues to a
bank and gets it back when the bank takes the request out of its queue, so a lane loses an issue cycle only
when no ready request has a credit. The bank serves the lanes round robin and the ingest at the lowest
priority, except that an ingest write that has waited 8 cycles goes first. A bank holds its read register
until the lane takes the record. Each lane takes up to two records a cycle, with the banks served round robin.

Bank select is bit 2 of the stored column (the low bit of the word address), so the candidates of one block
spread over both banks of a field. Four lanes load each bank to about 0.67 of its cycles and the ingest adds
about 1%. The cycle model (``model/``) gives the block interval ratio and the longest issue-to-score time for
this policy.

Row control
-----------

The ingest counts the rows of the frame that have been written in all three fields, and the rows whose
lookups are finished. The lanes work on one output row at a time, all together. Output row ``r`` starts when
rows ``0`` to ``min(r+3, H-1)`` have been written, every lane has finished row ``r-1``, and the trajectory
buffer pair of row ``r`` has been read out by the layer unit. Rows beyond the last are counted as written, so
the last rows of a frame need no rows of the next one.

The ingest writes row ``w`` only after the lookups of row ``w-5`` are finished. Row ``w`` goes into band slot
``w mod 8``, which row ``w-8`` held, and output rows up to ``w-5`` read row ``w-8``. No lane read therefore
meets a pending write on one slot. The first beat of a frame is taken only after every row of the previous
frame is finished, and every frame starts in slot 0.

The pairs of the trajectory buffer alternate by row, counted across frames. A finished row is handed to the
layer unit with its pair, its row number, a first-row flag and the frame's set, and the pair is free again when
the layer unit has read its last survivor. A long stall at the output therefore stops the lanes instead of
overwriting survivors that have not been sent.

Unit interfaces
---------------

All core units run on ``clk`` with an active-high synchronous reset ``rst`` from the core's reset
synchronizer. The frame's register set travels as one vector ``config`` of 47 bits.

.. list-table::
   :header-rows: 1

   * - Bits of ``config``
     - Field
   * - 7:0
     - ``width_m1`` (``W - 1``)
   * - 11:8
     - ``margin`` (``M``)
   * - 12
     - ``left_edge``
   * - 13
     - ``right_edge``
   * - 23:14
     - ``height`` (``H``)
   * - 29:24
     - ``phase``
   * - 37:30
     - ``cost_limit``
   * - 45:38
     - ``conf_limit``
   * - 46
     - ``ignore_past_flags``

Every unit that holds the set carries all 47 bits: the ring node's shadow registers and committed set, the core
copy in ``config_sync``, and the ingest's offered set, frame set and two queued sets. The lanes read the
geometry and the phase from ``row_config``, and the layer unit takes ``cost_limit``, ``conf_limit`` and
``ignore_past_flags`` into its row registers when it accepts a finished row. Since release 1.3 the ingest
queues a finished row with bit 46 as ``ignore_past_flags`` and phase bit 5 of the frame set, so that the layer
unit's bit already holds the phase condition of the row's own set.

Lane request, one per lane, from the lane's request register. ``tag`` names the lane's slot and is returned
with the record.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``request_valid``
     - 1
     - a lookup is issued this cycle
   * - ``request_field``
     - 2
     - 0 past, 1 current, 2 next
   * - ``request_bank``
     - 1
     - bank in the field
   * - ``request_address``
     - 8
     - word address ``{slot, column[7:3]}``
   * - ``request_record``
     - 2
     - record in the word
   * - ``request_tag``
     - 4
     - slot of the lane
   * - ``credit_return``
     - 6
     - from the banks, one pulse for each request taken out of a queue, by bank ``2 field + bank``
   * - ``return_valid``
     - 2
     - record valid on return port 0 and 1
   * - ``return_record``
     - 64
     - records of ports 0 and 1
   * - ``return_tag``
     - 8
     - tags of ports 0 and 1

Ingest write, from the ingest to the crossbar: ``write_valid``, ``write_ready``, ``write_field`` (2),
``write_bank`` (1), ``write_address`` (8) and ``write_data`` (128). Each bank holds one ingest write.

Bank read register, from each bank to the crossbar: ``read_valid``, ``read_lane`` (3), ``read_tag`` (4),
``read_record`` (32), and ``read_accept`` back.

Row control, from the ingest to the lanes: ``row_start`` (pulse), ``row_index`` (10), ``row_pair`` (1) and
``row_config`` (47). Each lane answers ``lane_idle``, high when it has no block of the row left and its last
survivor has been written.

Survivor write, from each lane to the trajectory buffer: ``survivor_valid``, ``survivor_ready``,
``survivor_pair`` (1), ``survivor_column`` (8, the output column ``j``) and ``survivor_data`` (128).

Finished row, from the ingest to the layer unit: ``row_ready_valid``, ``row_ready_ready``, ``row_ready_pair``,
``row_ready_first`` (row 0 of a frame) and ``row_ready_config`` (47). The layer unit reads the pair with
``buffer_read_valid``, ``buffer_read_pair`` and ``buffer_read_column`` (8), gets ``buffer_read_data`` (128)
one cycle later, and pulses ``pair_release`` with ``pair_release_pair`` after the row's last read.

Result, from the layer unit to the egress: ``result_valid``, ``result_ready``, ``result_data`` (64),
``result_last``, ``result_first``. The egress reports ``egress_empty``.

BIST, from ``memory_bist`` to the six banks and the trajectory buffer: ``bist_select``, ``bist_ce``,
``bist_we``, ``bist_address`` (8), ``bist_data`` (1, repeated over the word), ``bist_compare`` and
``bist_expect`` (1), given with the read. Each macro's wrapper logic answers ``bist_mismatch``, registered,
two cycles after the read. The ingest gets ``bist_active`` and stops while it is high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organization
   * - 6
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - field past, current and next, banks 0 and 1; a word is four records of adjacent columns
   * - 4
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - two ping-pong pairs, each a low and a high macro for the two halves of a 128-bit survivor

The macros have one read-write port, no write mask, and every signal pin on M4 along the left edge. Their
Liberty is typical only (0.218 ns clock to output, 0.05 ns setup and hold), so their timing carries a 10%
derate and every figure that rests on them is an estimate. Read data are used only in the cycle after a read
with chip enable high. The kit's behavioural model ORs a write into the old word, so the project simulates
its own model of each macro (``sim/``). Each macro clock comes through a clock gate enabled by the macro's
chip enable, and is open during reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.943 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - everything but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - ring node and its registers, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 0.943 ns, ``ring_clk`` 10 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``bist``
     - ``clk`` 0.943 ns, ``ring_clk`` 10 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select free under a 12-cycle multicycle path

Each domain has its own active-low reset port, synchronized by two flip-flops into its domain. Every flip-flop
has a synchronous reset or none, because the kit's scan flip-flops have no asynchronous reset. ``test_mode``
bypasses the reset synchronizers. Every clock gate is open while its domain's reset is asserted, so gated
flip-flops see the reset, and takes ``scan_en`` as its test enable.

Register groups that load under one enable and hold their value between loads are clocked through their own
clock gate. The enable is the group's load condition where that comes from registers through a few gates.
Where the condition is late, such as the lanes' issue select, the crossbar's accept or the ``out_tready``
port, the gate opens on a registered condition that includes every load, and the exact condition stays as
the registers' own enable. A gate sits ahead of its registers in the clock tree, so its enable has less time
than a register's data input. Every enable is ORed with its domain's reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated groups
     - Gate opens on
   * - ``trajectory_lane``
     - row context; block window registers; first lookup register; the two block windows; scorer stages 1, 2
       and 3 for each return port; each slot's candidate registers and its lookup and pending registers; each
       block context; finished block; survivor register
     - row start; generator running; first lookup valid; a returned record, a valid stage 1 or a final stage
       2; a valid first lookup with the slot as the free slot; a returned record or a partial cost for the
       slot; a scored candidate of the block or a new block; the finished block's load; the survivor load
   * - ``field_bank``
     - each lane's request queue; the three read entries; the ingest entry
     - a request or a queued entry of the lane; a read in flight or a held entry; an offered write while
       the entry is free
   * - ``ingest``
     - input beat; write beat; offered register set; frame set; row start registers; queued sets
     - their load flags; the frame start; a row start; a queued set or a finished row
   * - ``layer_unit``
     - row registers; read registers; capture register; the four queue entries
     - a row accepted; a read issued; returned data; captured data
   * - ``egress``
     - output register; skid register
     - a held skid entry or a result taken; a result taken
   * - ``ring_node``
     - shadow registers; committed set; register address
     - a write access; a queued commit; the address byte
   * - ``config_sync``
     - core copy of the register set
     - a new request toggle
   * - ``memory_bist``
     - march address and sticky fails; fail register
     - the march states; the result state
   * - wrappers
     - each macro's clock
     - the macro's chip enable

The rest stays on the free clock: state machines, valid bits, counters and credits (few bits each, on the
control paths, and mostly changing in every busy cycle), registers that load in every cycle (the request
registers, the return registers, the ingest's room and start limits and its write delay line, the ring's
data registers), synchronizers and the ring domain's capture of the BIST fail bits. The core's copy of the
register set also takes data from the other domain. Its gate opens on the synchronized request toggle, the
same qualifier as its load condition, so the copy stays a qualified crossing.

The committed register set crosses from ``ring_clk`` to ``clk`` as held data. The ring node flips a request
toggle only after the set is stable, the core captures the set when the toggle, synchronized by three
flip-flops, changes, and acknowledges with its own toggle. The reset state of each domain crosses by two
flip-flops into the other. While the ring is in reset, the core follows the toggle without capturing, so the
toggle's return to zero is never taken as a new set. A core reset sets a ``config_needed`` flag that stays set
until a set arrives; the ring node sees it through a synchronizer and sends its committed set again, so a core
reset shorter than a ring clock period is not missed. After a core reset the core also follows the toggle
without capturing until its synchronizer has refilled, so it captures only a set that the ring node has sent
and holds until the acknowledgement. The BIST request crosses as a level, which the ring node holds, through
core resets, until the core's acknowledgement that the test has started comes back through a synchronizer. A
write while the acknowledgement is still high is kept and requested once it falls, since a core reset may
already have cut the test that was acknowledged.
Status returns as single sticky bits, each through a synchronizer, and the BIST fail bits are read only once
the synchronized done bit is set.

The BIST select drives about 1,100 multiplexer bits at ten macros across the block, and is given 12 cycles to
settle. ``memory_bist`` holds every macro enable low for 12 cycles before it raises the select and for 12
cycles after it lowers it, a core reset included, which lowers it at once. The functional side is idle
throughout, so every multiplexer output is inactive while the select travels. The ``bist`` mode times the select without case analysis under a multicycle path of
12, and the testbench asserts the quiet interval.

Floorplan
---------

The outline is a 3:2 rectangle of width ``Wd`` and height ``Hd`` with its northeast quarter removed, so its
area is ``0.75 Wd Hd = 1.125 Hd^2``. It is sized so that cells, taps and macros fill 53% of the L at the start
of placement. The ten macros take 11,236 um^2. With ``A`` um^2 of standard cells after scan insertion, the L
has ``(A + 11,236) / 0.53`` um^2, and with a nominal ``A`` of 6,500 um^2 it is 33,460 um^2, ``Hd = 172.5`` um
and ``Wd = 258.7`` um. The outline of the netlist in hand, derived under Derivation of the main sizes, is fixed
in the flow settings as the die's width and height and the notch's inner corner. The floorplan stage builds it
as given and stops with an error when cells, taps and macros fill less than 52.5% or more than 53.5% of the L,
and the outline is then derived again. The notch is covered by placement and routing blockages and has no rows,
straps or pins.

The bank tier holds the six field banks as three facing pairs, one pair per field, with each pair's queues,
arbiters, BIST multiplexers and read select in the channel between its two pin edges. Its form follows from
``Hd``.

.. list-table::
   :header-rows: 1

   * - ``Hd``
     - Bank tier
     - Trajectory buffer and output
   * - 171 um or more
     - south strip centred on the inside corner, 12 um channels, 136.3 um wide, flush with the south edge
     - west leg against the vertical inner edge, output pins there
   * - 168 to 171 um
     - west leg, straddling the corner's height, channels of ``(0.75 Hd - 100.3)/3`` um
     - as above
   * - 165.8 to 168 um
     - as above
     - south leg at the corner, output pins on the horizontal inner edge

Below 165.8 um no legal arrangement exists at 53%. The south-strip width is three pairs of macros (6 x 16.72
um) and three 12 um channels, ``100.3 + 36 = 136.3`` um. The 171 um threshold is the height at which that
strip and the trajectory buffer above the corner both fit.

Each lane's cells stand in a box of their own, sized from the lane's cell area after scan insertion at 60%
density and spanning the width of a free area of the core: the area west of the bank tier (x 0.2 to 67.2 um) or
the area east of it, under the notch (x 205.7 to 272.8 um). The floorplan stage gives a box a lane's registers
by name and each logic cell by the lane of the named cells on its nets, since the placer keeps every other cell
out of a box. Each lane reads all six banks and writes the trajectory buffer, whose write data enter between its
two columns of macros; lanes 1 and 2 together east of the tier would need more tracks across the tier than it
has (Lane areas record).

.. list-table::
   :header-rows: 1

   * - Lane
     - Cell area
     - Box (x, y in um)
     - Place
   * - 0
     - 1,448 um^2
     - 0.2 to 67.2, 145.7 to 181.7
     - west area, north end
   * - 2
     - 1,468 um^2
     - 0.2 to 67.2, 94.5 to 131.0
     - west area, at 0.65 of its free height
   * - 3
     - 1,504 um^2
     - 0.2 to 67.2, 0.3 to 37.7
     - west area, south end
   * - 1
     - 1,474 um^2
     - 205.7 to 272.8, 54.1 to 90.7
     - east area, north end, nearest the trajectory buffer

A fifth lane would take the east area's south end. The ingest, ring node and BIST engine have no box: the
ingest stands beside its input pins between the boxes of lanes 2 and 3, and the ring node and BIST engine
along the north edge of the bank tier.

.. list-table::
   :header-rows: 1

   * - Interface
     - Group
     - Edge
     - Layer
   * - ``clk``, ``rst_n``
     - ``clock``
     - south, in the middle bank channel
     - M5
   * - input stream (``in_*``)
     - ``input_stream``
     - west, beside the ingest
     - M4
   * - output stream (``out_*``)
     - ``output_stream``
     - the notch's inner edge next to the trajectory buffer
     - M4
   * - ring (``ring_*``)
     - ``ring``
     - south, west of the bank tier
     - M5
   * - scan and test
     - ``test``
     - south, east of the bank tier
     - M5

Every signal pin has a fixed place, given by group in the pin order file (``flow/pins.txt``). A group line gives
the group's name, edge, layer, the start of its first pin and the pitch. The group's pins follow one a line in
their order along the edge, and a pin may end its line with a start of its own, from which the next pins go on.
``a[i:j]`` stands for bits ``i`` to ``j`` of bus ``a`` in that order. Starts are in um along the edge from its
start.

.. list-table::
   :header-rows: 1

   * - Edge
     - Start
     - Runs
     - Pin layers
   * - ``west``
     - the die's south-west corner
     - north
     - horizontal
   * - ``south``
     - the die's south-west corner
     - east
     - vertical
   * - ``north``
     - the die's north-west corner
     - east, to the notch
     - vertical
   * - ``east``
     - the die's south-east corner
     - north, to the notch
     - horizontal
   * - ``notch_west``
     - the notch's inner corner
     - north
     - M4 only
   * - ``notch_south``
     - the notch's inner corner
     - east
     - M5 only

The notch edges take only the layers whose notch keep-out leaves an end-of-line gap along that edge. The
floorplan stage puts each pin's centre on the nearest track of its layer, draws the pin 0.5 um long into the die
and stops with an error when

- a port of the netlist is missing from the file, or a listed pin is no port,
- a pin's layer does not run across its edge,
- a pin lies within 2 um of an end of its edge, or meets the notch keep-out or a macro's 1.08 um halo,
- two pins of one edge and layer are closer than four tracks.

The floorplan check then holds every placed pin to its edge and layer, within 0.025 um of its start (half a
track and a nanometre) and in the file's order.

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

Bumps sit on a 50 um lattice whose points lie 25 um from the die's lower-left corner in x and y. A bump
belongs to the block when its centre lies over the L. VDD and VSS alternate in both directions, with VDD
where the lattice indices add up to an even number. The nominal outline has 13 bumps, 7 VDD and 6 VSS. Each
bump is given to sign-off as source points on the M9 straps under its 16 um pad.

The grid has M1 and M2 follow-pin rails, M5 and M6 straps, M7 straps, and a wide M8 and M9 mesh. The macros'
M4 supply pins join M5 straps over them. The M5 to M7 straps are thinner in the bank tier's channels and over
the crossbar paths, and dense in two bands, x 12 to 80 um over the west leg's north part and x 219.7 to 273 um
in the east; these follow the first floorplan's lane areas and were kept when the lane boxes moved, and they
cover most of lanes 0 and 2 and the east part of lane 1's box.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Basis
   * - setup
     - 0.943 ns less 28 ps uncertainty, with 5% derate early and late at SS
     - requirements
   * - hold
     - 8 ps uncertainty, FF and SS
     - requirements
   * - crossbar hop
     - at most 0.45 ns of wire, queue bypass, arbiter and multiplexer into the SRAM's 0.05 ns setup
     - pipeline
   * - lane to farthest bank
     - about 275 um from a lane box's centre to the nearest pin edge of the farthest bank (lane 0 to bank 5),
       330 um from its far corner
     - floorplan
   * - static IR drop
     - 2.4% per rail at the workload's power, which is 3% at 1.25 times that power
     - requirements
   * - macro power
     - 26 mW of estimates (3.0 mW for each 256x128 and 2.0 mW for each 256x64), plus the Liberty's clock
       energy, which sign-off adds
     - requirements and kit
   * - SLVT cells
     - at most 28% of instances
     - requirements
   * - cells
     - 100,000 at most in the sign-off limits, twice the estimate
     - estimate

Static drop scales with current, so the drop at 1.25 times the workload's power is the sign-off drop
multiplied by 1.25, and 3% at that point is 2.4% at the workload's own power.

Derivation of the main sizes
----------------------------

Outline. The outline is derived from the areas in the floorplan report (``reports/floorplan.txt``) of a run on
the netlist in hand. The taps are taken from that run too, since their area changes little with the outline.
Rows are counted in pairs (0.54 um) and sites in pairs (0.108 um), so that the notch's corner at half the width
and half the height lies on the row and site grid. With the figures of run ``place-3`` (commit 5766492, four
lanes, 50,982 cells):

.. list-table::
   :header-rows: 1

   * - Step
     - Calculation
     - Result
   * - area ``A``
     - cells 7,464.1 + scan growth 880.7 (12,081 flip-flops) + taps 187.9 + macros 11,235.8
     - 19,768.5 um^2
   * - L at 53%
     - ``A / 0.53``
     - 37,299 um^2
   * - height ``Hd``
     - ``sqrt(37,299 / 1.125) = 182.09`` um, to the nearest row pair (337.2 pairs)
     - 181.980 um
   * - width ``Wd``
     - ``1.5 Hd = 272.97`` um, to the nearest site pair, a half upwards (2,527.5 pairs)
     - 273.024 um
   * - notch corner
     - ``(Wd / 2, Hd / 2)``
     - (136.512, 90.990) um
   * - utilisation
     - ``A / (0.75 Wd Hd) = 19,768.5 / 37,263.7``
     - 53.05%

``Hd`` is above 171 um, so the bank tier is a south strip.

The register clock gating, the last RTL change, adds 137.2 um^2 of cells (7,601.3 um^2, 51,943 cells in run
``route-5``), so ``A`` is 19,905.7 um^2. Derived again at 53%, the L would be 37,558 um^2 and the die 273.78 x
182.52 um (49,970 um^2), above the die area goal of at most 49,685 um^2 that was set on the outline above. The
outline therefore stays as derived above, and the gated netlist starts placement at 53.42%, inside the band of
half a point about 53%.

When a netlist change takes the utilisation out of its band, the floorplan stage's error gives the new area,
the steps above are repeated with it, and the four outline figures in the settings are replaced. The pin order is then revised: starts on the notch edges count
from the notch's corner, the clock pins stand in the middle bank channel, and the ring and test groups must stay
clear of the bank tier's halos.

Cycle budget. Of the 943 ps period, 28 ps go to setup uncertainty and the 5% late derate takes about 45 ps of
a path that fills the cycle, so logic and wire have about 870 ps. A macro read takes 218 ps plus its 10%
derate before the read-word select, and a macro input needs 50 ps of setup, so the crossbar hop from a lane's
request register to the macro pins has about 0.45 ns after the clock tree's skew.

Bank load. Each block takes 36 lookups, and ``LANES`` lanes finish ``LANES/36`` blocks a cycle at best, so the
six banks serve ``LANES`` lookups a cycle, 0.67 of their cycles at four lanes. The ingest writes a word of four
records a cycle in bursts, three field rows of ``ceil(S/4)`` words for each output row, which at ``S = 256``
is 192 writes against the roughly 2,700 cycles of a row, about 1% of the banks' cycles.

IR split. Static drop is proportional to current, so the 3% at 1.25 times the workload's power is 2.4% at the
workload's own power, which is the sign-off limit. The block is one level, so nothing of the 3% is given to
another level.

RTL freeze and releases
-----------------------

RTL freeze stands at commit 59dc277, after the register clock gating and its review. Release 1.1 changed only
the flow, and releases 1.2 and 1.3 were ECOs on the release 1.1 layout. Each release builds from its own commit:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - make target
     - Change
     - Layout
   * - 1.0
     - 2ba316b
     - ``make signoff``
     - the first release
     - full flow (``route-15``)
   * - 1.1
     - 34ea0bd
     - ``make signoff``
     - none after freeze
     - full flow (``route-16``)
   * - 1.2
     - c1104b4
     - ``make eco-1.2``
     - ``LAYER_CONTROL`` with ``ignore_past_flags`` in the register set, and ``REVISION`` from tie cell pairs
     - functional ECO on the release 1.1 layout, with spare cells added (``eco-4``)
   * - 1.3
     - c1104b4
     - ``make eco-1.3``
     - ``ignore_past_flags`` acts only in frames with phase bit 5 set, ``REVISION`` 0x13
     - metal-only ECO on the release 1.2 layout, with a spare gate (``eco13-1``)

At c1104b4 the tree held release 1.1, and each ECO kept its RTL and testbench changes as patches in
``eco/<release>/``, which ``make`` applied in order to a copy under ``build/eco-<release>/src``; that commit
rebuilds the layouts of releases 1.1, 1.2 and 1.3 byte for byte.

``rtl/``, the testbench in ``tb/`` and ``design.json`` now hold release 1.3's function with ``REVISION`` at 0x20:
the sources of release 2.0, a faster speed grade of the block with the core clock at 1.2 GHz (0.833 ns) at SS,
0.63 V and 100 C. Its function, register map and cycles are release 1.3's, with the behaviour around a core
reset that the Interface document gives (a BIST request pending through the reset, the set taken only as the
ring sends it, the quiet interval after the select's fall), which releases 1.0 to 1.3 lack. The testbench takes
the expected ``REVISION`` from the bench defines of ``design.json``, so that no line of it belongs to one
release. Until the RTL changes for speed land, the tree's layout is built at 0.943 ns; the core period is one flow variable,
``CORE_PERIOD_PS``. A later ECO on a release layout keeps its changes as patches in ``eco/<name>/``, applied to a
copy under ``build/eco-<name>/src`` (``make release-eco ECO=<name>``).

Release 1.2 lets the past field's occlusion flags be left out of the foreground rule, since they say least
about an instant near the next field. That reason holds only where the instant does lie nearer the next field,
so release 1.3 keeps the flags in the rule for frames whose phase is below 32.
