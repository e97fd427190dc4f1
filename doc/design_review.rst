Design review
=============

The plan's review worked concrete cases through it before design work and found R1 to R12; a second reading
of the plan added D1 to D5. The register clock gating, a later change of the clock structure, had the same
kind of review of the change before it landed, which found G1 to G4. The functional change of release 1.2
(``LAYER_CONTROL``, the foreground rule and ``REVISION``) changed four checks of the testbench, F1 to F4, each
because the change alters what the check expected. Release 1.3 (the phase condition of the rule and ``REVISION``
0x13) changed three more, F5 to F7, and a reading of the reset rules found that the Interface document did not
say what the core's set is after a ring reset and then a core reset (E1). Each row gives the failing case against the plan as first
written, the fix now in the Specification or the Interface document, and the test or run that covers it. Test
names are the testbench's runs (``+test=NAME``) unless marked otherwise. The plan of release 2.0's speed grade
was reviewed once before its work began; its findings, G1 to G5 in that review's numbering, stand as V1 to V5 in
a table of their own at the end, apart from the clock gating's G1 to G4.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Clock gates closed by their reset keep gated flip-flops from seeing the synchronous reset, so slot
       valid bits start unknown and a random slot issues.
     - Every clock gate is open while its domain's reset is asserted.
     - four-state reset simulation (``checks/``), ``core_reset``
   * - R2
     - high
     - Units cross a frame boundary up to about 13,500 cycles apart. A width change applied at one moment
       misframes rows, and a two-byte height written in two updates arrives torn (540 to 270, low byte
       first, gives 526 for a frame).
     - Shadow registers and a commit that alone sends the set. The ingest adopts it at the start-of-frame
       beat and later units with that frame's first row.
     - ``config_change``
   * - R3
     - medium
     - Clamping to the band includes the slot that the ingest rewrites during the row, so a far vector reads
       old or new data depending on timing.
     - Rows clamped to ``r-3`` to ``r+3`` and to the picture. Row ``r+1`` starts only after row ``r+4`` is
       written in all fields.
     - ``vertical``, band-slot assertion in ``field_bank``
   * - R4
     - high
     - A ring reset alone drops the update toggle, which the core may take as a new set of reset values. A
       core reset alone loses the core's set without a new toggle.
     - Each domain's reset state is synchronized into the other. The core follows the toggle without
       capturing while the ring is in reset. After a core reset the ring node sends the set again and
       ``in_tready`` stays low until it arrives.
     - ``core_reset``, ``ring_reset``
   * - R5
     - medium
     - A BIST start during traffic overwrites live rows and the pending survivor row, and March patterns
       leave as results.
     - The BIST starts only when the core is idle. Status reads pending until then, and the band is empty
       afterwards.
     - ``bist``, BIST simulation on the final netlist
   * - R6
     - high
     - Favouring one lane per bank delays next and past lookups past the 16-cycle bound. Issuing them at
       once leaves a grant rate of about 78.6% and a ratio of about 1.27.
     - Next and past lookups issue first, oldest first. Busy banks queue requests (two a lane, with credits)
       and a lane takes up to two records a cycle.
     - lookup cycle model, ``workload`` ratio, issue-to-score assertion in ``trajectory_lane``
   * - R7
     - high
     - Choosing lanes by instance count alone can pick 5 or 6, which six single-port banks cannot feed.
     - ``LANES`` is the count nearest 50,000 instances among those whose modelled ratio is at most 1.20.
     - lookup cycle model, trial synthesis record
   * - R8
     - high
     - The nominal bank tier needs 136.3 um in a 136 um slot, and the south-strip form needs ``Hd`` of at
       least 171 um.
     - The tier form follows from the computed ``Hd`` by a table with thresholds at 171, 168 and 165.8 um.
     - floorplan script on the trial netlist, ``checks/floorplan_check.py`` in CI
   * - R9
     - medium
     - With a row bit as bank select, the 12 first lookups of a block can all fall in one bank, which alone
       takes 12 cycles a block against 11.25.
     - Bank select is the low bit of the word address.
     - lookup cycle model, ``workload`` ratio
   * - R10
     - medium
     - Sign-off adds the specification's macro power to the Liberty's clock energy, so macro power is
       counted high.
     - No change to the limits, since the estimate errs safe. Macro clocks are gated when idle, and the
       1.25 times map is the sign-off map scaled by 1.25.
     - power and IR sign-off, IR map script
   * - R11
     - medium
     - A stripe that stores only its own columns clamps every trajectory that crosses a seam.
     - A stripe stores a margin from each neighbour, up to 256 columns.
     - ``stripe``
   * - R12
     - medium
     - Counting the blocks of the rows that the window spans understates the ratio by one row in fifteen.
     - ``blocks`` is (last row - second row) x output width, cross-checked against the handshakes.
     - ``workload``
   * - D1
     - high
     - With a height that is not a multiple of eight, the next frame's row 0 either overwrites a slot that
       the last output rows still read, or lands where the band wrap does not look. A BIST start at the
       frame's end stops the ingest before the last rows can start, so the BIST waits forever.
     - Rows beyond the last count as written. Every frame starts in slot 0, and its first beat is taken only
       after the previous frame's lookups are finished.
     - ``vertical`` (heights 6, 9 and 11, frames back to back), ``bist``
   * - D2
     - high
     - An output stall of more than a row lets the lanes write row ``r+2`` into the pair that still holds the
       unsent row ``r``.
     - A row starts only when its trajectory-buffer pair has been read out by the layer unit.
     - ``backpressure``
   * - D3
     - medium
     - A core reset of eight cycles between two ring edges is never seen by the ring node, so the set is not
       sent again and ``in_tready`` stays low.
     - A core reset sets a flag that stays until a set arrives, and the ring node sends the set while it sees
       the flag.
     - ``short_reset``
   * - D4
     - medium
     - A vector that points beyond the stored columns of a stripe wraps the 8-bit column to the other side,
       so equal motion gives different trajectories at each seam.
     - Every lookup column is clamped to the output column plus or minus the margin and to the picture.
     - ``stripe``
   * - D5
     - medium
     - Case analysis fixes the BIST select in both ``func`` and ``bist``, so its slow spread to about 1,100
       multiplexer bits is never timed, and the first March writes can take functional addresses.
     - Every macro enable is held low for 12 cycles around each select change, and the ``bist`` mode times
       the select under a multicycle path of 12.
     - ``bist`` mode timing, quiet-interval assertions ``enable_after_select`` in ``field_bank`` and
       ``trajectory_buffer``
   * - G1
     - medium
     - Scan chains ordered by location alone join registers of different clock branches. The gated branches
       arrive earlier at FF (``lane[1].survivor_data`` at 145 ps through its gate), so 1,820 of 11,872 shift
       links crossed branches and needed a hold cell, and hold repair added 3,272 cells against 897 before
       gating (trial layout ``gating-1``).
     - Each gate's registers stay together in a chain, in serpentine order about the group's centre.
     - ``route-5``: 1,169 hold cells in all stages; ``signoff-4`` hold at FF
   * - G2
     - medium
     - A macro's clock gate left 96 um from its macro by the placer hangs on the tree leaf nearest the gate,
       which clocked ``bank[5]``'s macro 81 ps after the registers' mean at SS. The 128 write-data bits into
       it then missed hold by up to 85 ps at FF before repair (``gating-1``).
     - The gate moves beside its macro's clock pin and hangs on the free leaf nearest that pin.
     - ``route-5``: every macro within +3.6 to +10.9 ps of the registers' mean at SS
   * - G3
     - medium
     - Hold cells on the lanes' survivor data each drive one write-data bit of two trajectory-buffer macros
       44 um apart, and 48 of them broke the slew limit (409 ps against 320 ps) after the tree
       (``gating-1``).
     - G1's fix removes most of the early gated launches behind these paths.
     - ``route-5``: no slew, capacitance or fanout violation at any stage; ``signoff-4`` electrical
   * - G4
     - low
     - The specification kept "crossing capture registers" on the free clock while its table gates the core's
       copy of the register set, which captures the ring's committed set.
     - The copy stays gated. Its gate opens on the synchronized request toggle, its own load condition, so it
       remains a qualified crossing, and the specification says so.
     - ``signoff-4`` crossings
   * - F1
     - low
     - The ``commit`` run listed 0x09 and 0x14 among the unused addresses that read as zero. 0x09 is now
       ``LAYER_CONTROL`` and 0x14 is ``REVISION``, which reads 0x12.
     - The list takes the unused neighbours 0x0b and 0x15 in their place, and the register map after reset
       checks 0x09 at 0x00 and 0x14 at 0x12.
     - ``commit``
   * - F2
     - low
     - The ``commit`` run wrote 0x55 to 0x09 and read back 0x00 to show that unused addresses ignore writes.
       The write now sets ``ignore_past_flags``, which the run's next commit would carry into its frames.
     - The write and read-back move to 0x15, and a write to ``REVISION`` that must leave it at 0x12 is added.
     - ``commit``
   * - F3
     - medium
     - The reference model vetoed foreground on any of the six occlusion flags, which is wrong for frames
       committed with ``ignore_past_flags`` set.
     - The model leaves the past field's two flags out of the veto when the frame's set has the bit.
     - ``commit`` with its layer part (``+then=layer``), every run through the model
   * - F4
     - low
     - The ring's register model answered reads of 0x09 and 0x14 with zero, so every response byte to those
       addresses, the random reads of the ``ring`` run included, expected the old map.
     - The model holds ``LAYER_CONTROL`` (bit 0 kept on writes) and answers 0x12 at 0x14.
     - ``ring``, ``commit``
   * - F5
     - medium
     - The reference model left the past field's flags out of the veto whenever the frame's set had
       ``ignore_past_flags``, which release 1.3 allows only in frames with ``PHASE`` of 32 or more.
     - The model takes the phase condition of the frame's own set.
     - ``commit`` with its layer part, every run through the model
   * - F6
     - low
     - The register map after reset expected ``REVISION`` at 0x12, and the write that must leave it unchanged
       wrote a value other than its own.
     - The map expects 0x13, and a write of 0x12 joins the writes that must change nothing.
     - ``commit``, ``ring``
   * - F7
     - low
     - The layer run counts the blocks whose foreground the past field's flags decide, to show that its frames
       can tell a wrong veto from a right one. Below phase 32 that count is now zero.
     - The count is taken with phase bit 5 set. For the frames at 32 or more, all that release 1.2 used, it is
       unchanged.
     - ``commit`` with its layer part
   * - E1
     - medium
     - A ring reset followed by a core reset, with no commit between, left the core's set unstated. The core
       requests the set again and the ring node sends its committed set, which the ring reset has set to the
       reset values, so the set that the core held before is lost.
     - The Interface document, section Resets, states it. The RTL already did so.
     - ``ring_reset`` with its follow-on ``reset_sequence``

Speed grade of release 2.0
--------------------------

Release 2.0 runs the core clock at 1.2 GHz (0.833 ns) at SS with release 1.3's function and cycles: four cycles
a lookup, at most 16 from issue to score, 36 a lane a block, four lanes. Its plan takes the speed from RTL
changes by path class and from SLVT cells by slack, in the same layout and margins. The review of that plan
found these rows; the trial at 0.833 ns (``runs/trial_833.rst``) is the first run that covers them, and the
grade's own runs cover them again.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - The work list named only the four classes that were worst at 0.943 ns, and cycle 3 of the lookup (a
       bank's read registers through the six-bank choice to a lane's two return ports, and the accept back to
       the bank) had no row. The period falls by 110 ps, so every path under +130 ps at 0.943 ns misses the
       margin, and cycle 3 cannot take a stage without breaking the bound of 16 cycles.
     - The work list is every endpoint under +20 ps at 0.833 ns, by class (start unit to end unit, SRAM pins
       apart), with a row of its own for cycle 3 whether it passes or not.
     - the trial's tables (``runs/trial_classes.rst``), and the same tables after the RTL changes
   * - V2
     - medium
     - The first budgets, 770 ps of data to a flip-flop and 730 ps to an SRAM pin, left 0 ps of margin, not
       +20 ps. A far lane and its bank on different branches of the tree can differ by the 50 ps of spread
       allowed at SS.
     - Budgets of 750 ps and 710 ps, replaced by the sign-off's own SRAM setup and derates once measured; the
       clock spread between the lanes' request registers and the banks' clock pins held to 20 ps, or the budget
       of those paths 30 ps less.
     - the trial's spread table and budgets (``runs/trial_833.rst``)
   * - V3
     - medium
     - Nothing holds the grade's clock. The locked limits give 0.943 ns as the longest core period, so a grade
       moved back to 0.86 ns would still pass them.
     - The grade's own sign-off configuration holds goals: ``period_ns`` at most 0.833, setup at SS at least
       +20 ps and hold at FF at least +10 ps.
     - the grade's ``goals`` (its sign-off configuration, with the RTL changes)
   * - V4
     - medium
     - The outline and its die area stay, and the floorplan check's bar of 53% at the start of placement
       stays, so the cells that the grade adds must be paid for in synthesis.
     - A miss is listed with its figure and the check is never loosened. The trial at 0.833 ns starts at
       53.52% against the bar's 52.5% to 53.5%, and records that miss.
     - the floorplan check in CI (``make check-floorplan``), the trial's floorplan record
   * - V5
     - medium
     - The lock will hold a bench pending list of ``*``, which would let any bench row fail unseen.
     - The project's own ``tb/pending`` names only rows that fail, each with its figure, never ``*``, and the
       bench stays blocking in CI. No bench row fails today, so the project has no ``tb/pending``.
     - CI's bench (``make bench``)

