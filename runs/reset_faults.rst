Core reset faults
=================

A core reset alone (``rst_n``) may come at any moment and last any number of ``clk`` edges from two. Around
such a reset the sources of releases 1.0 to 1.3 have four faults. Commit 45c3c6d mends each at its cause and adds
a test of each to the bench. The runs below show every test failing on the sources before the mend and passing
after it, at both core periods.

Runs, all with the bench of commit 45c3c6d:

- ``reset-before-1``: ``signoff run signoff/retimer.toml --only design,bench`` on the sources of commit 631704d
  with the new assertion ``capture_settled`` added to ``config_sync``, and each run's command again with
  ``+period_ns=0.833``.
- ``reset-after-1``: ``make bench`` at commit 45c3c6d (bench, coverage and mutants), and each run's command again
  with ``+period_ns=0.833``.
- ``reset-iso-capture``, ``reset-iso-quiet``, ``reset-iso-both``, ``reset-iso-lane``: ``--only design,bench`` on
  copies of commit 45c3c6d with one mend taken out: the capture after the synchronizer's refill, the quiet
  interval after a reset, both, and the reset terms of ``issue_to_score``.

Causes and mends
----------------

A BIST request was lost at a core reset. It crossed as a toggle whose edge gave a start pulse, and for four
cycles after a reset the refilling synchronizer absorbed any edge. ``memory_bist`` lost its pending state to the
reset, and the ring node cleared its pending bit while the core was in reset or needed a set. The request is now
a level, which the ring node holds through core resets until ``memory_bist``'s acknowledgement, raised when the
test leaves its pending state, comes back through a synchronizer.

After a short reset the core captured the committed set without a toggle from the ring. The request
synchronizer and ``request_seen`` are cleared by the reset, so with the toggle at 1 the refilled synchronizer
looked like a new toggle, while a commit queued in the ring could load ``committed_config`` on any ring edge,
the capture edge included. The core now follows the toggle without capturing until the synchronizer has
refilled, and the set comes again on ``config_needed``, held by the ring until acknowledged.

The BIST select fell at once with a core reset, and nothing held the functional side off for the 12 cycles
after. ``memory_bist`` now leaves reset through a quiet state that holds ``bist_active`` high for those cycles.

``issue_to_score`` reached 16 cycles back across a reset to candidates that the reset had discarded. It now
leaves out a candidate when the reset was high in any of those cycles. Of the other assertions with ``$past``,
``round_robin`` looks one cycle back into a reset cycle, whose grant is 0, and ``enable_after_select`` reaches
over a reset on purpose.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Test (run)
     - ``reset-before-1``, 0.943 ns
     - 0.833 ns
     - ``reset-after-1``
   * - BIST request lost
     - ``bist_reset`` (``+test=bist +then=bist_reset``)
     - "status 03 in the core reset after a BIST request, expected in reset and pending" at 14,578.3 ns, then
       "status 00: BIST neither pending nor done"
     - the same at 13,428.3 ns
     - passes at both periods
   * - set captured while loaded
     - ``commit_reset`` (``+test=ring +then=commit_reset``)
     - ``capture_settled`` fails at 20,268 ns
     - at 18,909 ns
     - passes at both periods
   * - no quiet interval
     - ``bist_quiet`` (``+test=core_reset +then=bist_quiet``)
     - ``bank[0]`` ``g_quiet[10].enable_after_select`` fails at 11,960 ns
     - at 10,726 ns
     - passes at both periods
   * - ``issue_to_score``
     - ``lane_reset`` (``+test=short_reset +then=lane_reset``)
     - ``lane[3]`` ``g_bound[0].issue_to_score`` fails at 13,333 ns
     - at 11,899 ns
     - passes at both periods

``bist_reset`` writes ``bist_start`` 40 ns into a reset of the idle core and releases it 80 ns later, then
writes it behind a frame whose output is taken in 5% of cycles and cuts the frame with a reset of ten edges.
Each case must end in done, not failed, with both fail registers at 0. ``commit_reset`` makes 14 trials from
the toggle at 1, each with a three-edge reset placed so that the capture edge of the old sources steps over the
ring edge at which a commit loads; one trial hits that edge at either period. ``bist_quiet`` resets the core
200, 900, 1,600 and 2,400 cycles into the test over two or three edges and offers a frame at once, then
expects ``STATUS`` bits 2 to 4 low and a new request to run to done. ``lane_reset`` makes 35 resets of 2, 4, 5,
6 and 3 edges while the second block row's candidates are in flight.

Faults 2, 3 and 4 are caught by the RTL's own assertions, not by the bench's checks at the ports: on the old
sources every result of these tests was right.

One mend out at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Mend taken out
     - Failing runs
   * - ``reset-iso-capture``
     - capture after the refill
     - ``commit_reset`` (``capture_settled`` at 20,268 ns)
   * - ``reset-iso-quiet``
     - quiet interval after a reset
     - none
   * - ``reset-iso-both``
     - both
     - ``commit_reset`` and ``bist_quiet`` (``g_quiet[10]`` at 11,960 ns)
   * - ``reset-iso-lane``
     - reset terms of ``issue_to_score``
     - ``lane_reset`` (at 13,444 ns)

With the capture mend, the set comes back only after the ring has seen ``config_needed`` and sent it again, at
least three ring cycles after the reset begins, so the first macro enable after a reset is far beyond 12 cycles with
or without the quiet state. The quiet state holds the interval by itself (``reset-iso-capture``), but no
test at the ports can tell the two mends apart.

After
-----

``reset-after-1``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 185 s
           note: survivor 90 (control): rtl/field_bank.sv:175: ...
           note: survivor 97 (control): rtl/field_bank.sv:174: ...

``reset-gatesim-1`` (``signoff run signoff/retimer.toml --only gatesim`` at commit 45c3c6d, with the tree's
synthesized netlist and no layout): every run passed on the netlist from three random starts and from all ones,
12 of 13 items; the thirteenth, the final netlist, fails because the tree has no layout.

Coverage is 98.84% of lines and 97.67% of branches, and the mutants 30 of 30 and 18 of 20 in control logic,
with the same two survivors as before. The workload's figure is unchanged (37,686 cycles). The twelve runs take
12.9 s one after another, against about 10 s before the new tests.

Notes
-----

- A core reset within about three ring cycles after a test has left its pending state, before the ring node
  has seen the acknowledgement, runs the test again once the core is idle, since the request is still held.
  Later in the test the reset abandons it. A ``bist_start`` written in those ring cycles joined the test at
  commit 45c3c6d, which lost it when a core reset had cut that test (section below).
- The placement of the tree at 0.943 ns moves far with small changes of the netlist. On the placement's
  estimates it read -26.8 ps with the sources before (run ``reset-place-before``, bank output to a lane),
  -68.6 ps with a first version of these mends (``reset-place-1``, buffer grant to a trajectory-buffer macro) and
  -226.5 ps with commit 45c3c6d (``reset-place-2``, lane 1's
  ``output_valid`` to the buffer's priority mask, through an ``INVx1`` that the repair left driving 35 fF at
  572 ps of slew). None of these paths runs through the changed logic. The start of placement fills 53.23% of
  the L, against 53.27% before. The tree's layout does not route at 0.943 ns with either source, and the
  placement's repair is part of the speed grade's work, which comes next.

A ``bist_start`` in a core reset that cut a test
------------------------------------------------

At commit 45c3c6d the ring node raised the request on a write only while the synchronized acknowledgement was
low. After a test starts, the node sees the acknowledgement and withdraws the request, and the acknowledgement
falls at the node about two ring cycles after the core has seen the withdrawal. A write in those cycles was
dropped as joining the running test, so when a core reset had just cut that test, nothing ran and ``STATUS``
read 0x00. The node now keeps such a write and raises the request once the acknowledgement has fallen, and
``STATUS`` bit 2 includes the kept write. A second test then runs after a running one, which the ``CONTROL``
row allows. The ring node holds the only request that meets an acknowledgement of a test. The core's side takes
a request only when idle and not acknowledged, and loses nothing to a reset.

The test ``bist_write_reset`` (``+test=bist +then=bist_reset,bist_write_reset``) makes 12 trials from an idle
core with a committed set. Two ``bist_start`` packets follow each other, the second's last byte 4 or 5 ring
edges after the first's, and ``rst_n`` falls 3 to 14 ``clk`` cycles before that byte and is held over 10 to 40
edges. Each trial must end in done, not failed.

- ``bist-write-before-1``: ``signoff run signoff/retimer.toml --only design,bench`` on the sources of commit
  727fc95 with the new test. 10 of 12 trials lose the request at 0.943 ns ("status 00: BIST neither pending nor
  done" at 27,858.3 ns), and 12 of 12 with the run's command at ``+period_ns=0.833`` (at 25,358.3 ns).
  Every other run passes.
- ``bist-write-after-1``: the same with the mend. No trial loses the request at either period, and every run
  passes.
- ``bist-write-after-2``: ``make bench`` with the mend (bench, coverage and mutants): 16 of 16 bench items,
  98.84% of lines and 97.67% of branches, mutants 30 of 30 and 18 of 20 in control logic, with the same two
  survivors in the bank queue. The chained run takes 1.5 s at 0.833 ns, against 0.7 s before the new test.

The test checks that each trial ends in a passed test. It does not check that ``STATUS`` read pending during
the reset, how long the test took, or whether one test or two ran, and it tries one gap of 4 or 5 ring edges for
each reset lead and no frame traffic.

A probe of the mended block (``bist-rerun-probe``, not kept in the bench) reset the idle core 0 to 80 ``clk``
cycles after the single ``bist_start`` packet's last byte, over 2, 10 and 40 edges, at both periods, with
six phases of ``clk`` against ``ring_clk``. A test that had started ran again when the reset fell up to 0.25 to
1.45 ring cycles after its start (longer for shorter resets, since the core must be out of reset and through
its quiet state before the withdrawal arrives) and was abandoned with bits 2 to 4 at 0 after that, as the
Interface document states. The mend does not change these cycles.


Power-up hold
-------------

The Integration document (Resets, step 3) has the chip hold ``rst_n`` low until ``ring_rst_n`` has been low
over three ``ring_clk`` edges. A domain's logic is reset only from the third edge of its own clock after its
port falls. A core released sooner leaves reset while the ring node's flip-flops still hold their power-up
values, and the idle core can take those values as a BIST request. The block is unchanged.

The probe ``powerup-probe`` (a copy of the bench, not kept) ran the sources of commit 164ae26 in the simulator
with every flip-flop and memory word of the block at a random two-state power-up value (40 draws). Both reset
ports fall at time 0; ``ring_rst_n`` rises 1 ns after its 2nd or 3rd ``ring_clk`` edge and ``rst_n`` 0.2 ns
after its 2nd to 4th ``clk`` edge, which are the least holds that step 3 allowed before. ``STATUS`` is read over
the ring at about 130 ns and again 20,000 ``clk`` cycles later, with no ``bist_start`` written.

- Short holds: 6 of 40 draws read ``STATUS`` 0x04 (BIST pending or running) and then 0x08 (done), at 0.833 ns
  and at 0.943 ns with 4 lanes, and at 0.833 ns with 3 and with 5 lanes (the same six draws each time).
- ``rst_n`` held in addition over three ``ring_clk`` edges after those ``clk`` edges (so it rises at 28.5 ns in
  the first draw): 0 of 40 draws read other than 0x00, at both periods with 4 lanes and at 0.833 ns with 3 and 5.

The bench's own power-up holds both resets for 60 ns, over six ``ring_clk`` edges, and so meets step 3.

Seen in the same probe and not mended: at the first ``clk`` edge after power-up, before the core's reset
synchronizer has passed the reset, the RTL's assertions in ``config_sync``, ``field_bank`` and
``trajectory_buffer`` fire on the random state in 15 of 40 draws at each period, with short holds and with held
ones alike, since the reset that disables them is itself still at its power-up value. None fires at a later
edge. The bench's runs start from the simulator's default state, in which none fires.
