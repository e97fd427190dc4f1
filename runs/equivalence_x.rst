X sites of the equivalence check
================================

``make equiv`` proves the placed netlist equal to a flat reference of the RTL that synthesis writes. The
reference holds x in two kinds of place, and its findings name both kinds for ``retimer`` but give no place.
An index of the RTL that is wider than its array reads x past the last element. An ``if`` chain whose
conditions exclude each other gets an x as the value when none of them holds. Until commit ecd7905 the
equivalence job took every such x as a don't-care, so a compare point that depended on one would have been
left uncompared. This record lists every place where the RTL can give x, shows that none of them reaches a
compare point, and gives what settles each.

Method
------

``make x-sites`` (``checks/x_sites.py``) elaborates the RTL with Yosys and its SystemVerilog front end, with
arrays kept as registers and the assertions left out, flattens it and maps the case tables. Enables and resets
become plain logic, and every register and every instance of a box (the ten macros and the ten clock gates) is
cut into ports. The D input of a register and the input pins of a box become outputs, and their Q and output
pins become inputs. The script then sorts each cell that can pass on an x by the place in the source that its
``src`` attribute names:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - index
     - ``$shiftx``, a ``$bmux`` whose table the front end pads with x past the last element, or a
       multiplexer with an x arm built from a select by a signal
   * - x literal
     - an x bit on a cell input where the source holds an x literal, ``unique`` or ``priority``
   * - unassigned
     - an x bit on a cell input where the source assigns no value on that branch (a register that holds)

Yosys's SAT solver, which models x, answers two questions on this netlist, with every input defined. For each
site it asks whether the cell's output can be x. For the whole block it asks whether any output (a register's
next value, a macro or clock-gate pin, a port of the block) can be x. Because the registers are cut, the
answers hold for every state of the registers, reachable or not, and no invariant of the design is assumed.

The same script was run once on the reference itself, read by Yosys from the equivalence job's input with its
registers and boxes cut in the same way (run ``xsites-2``), to see that the other front end leaves no x that
reaches a compare point either. The equivalence job now takes each x of the reference as free, so the checker
itself fails a compare point that depends on one (tool notes, Equivalence).

Results
-------

Runs at commit 3b64563 unless noted:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``xsites-1``
     - ``make x-sites`` on the RTL
     - 11 index, no x literal and 77 unassigned sites. No index site can give x, and no compare point can take
       an x (87 s).
   * - ``xsites-2``
     - the x-sites script on the reference of the equivalence job
     - 100 index cells (76 with an index wider than their table) and 42 x constants of the ``if`` chains. No
       index cell can give x, and no compare point can take an x.
   * - ``equiv-x0``
     - equivalence with the x free, at commit 981e26d
     - passes on the synthesized netlist (23 s) and on the placed netlist (20 s), as it passes with the x as
       a don't-care
   * - ``equiv-x1``
     - ``make equiv`` with the x free
     - passes (23 s)
   * - ``bench-x1``
     - sign-off ``lock``, ``design`` and ``bench``, ``-j 4``
     - ``PASS`` in all three, 16 of 16 bench items, 37,686 cycles for 4,000 blocks

The closing lines of ``xsites-1``::

   index: 11 sites, 0 of them can give x
   x literal: 0 sites, 0 of them can give x
   unassigned: 77 sites, 77 of them can give x
   compare point bits that can take an x: 0
   X SITES PASS

The query of the whole block has 1,525,881 variables and 4,120,342 clauses. The synthesis tool's own lint,
with literals holding x or z refused, passes on the RTL, so no x is written in the source.

Sites
-----

Every index site of the RTL, and the ``if`` chains that give the reference its x constants. A kind marked
(reference) is also an x of the reference. The 77 unassigned sites of ``xsites-1`` are the branches without a
value in the RTL's ``if`` and ``case`` statements, among them the seven chains below, and the report
``build/x_sites/x_sites.txt`` lists them all. None of their x reaches a compare point.

.. list-table::
   :header-rows: 1

   * - Place
     - Signal
     - Kind
     - Can the index leave the range
     - Settled by
   * - ``rtl/trajectory_lane.sv:452``, ``:453``
     - ``credit_available[{port_field[p], 1'b0}]``, ``[{port_field[p], 1'b1}]``, 6 banks, 3-bit index, 16
       cells
     - index (reference)
     - no, ``port_field`` is ``FIELD_NEXT`` (2) or ``FIELD_PAST`` (0), so the index is 0, 1, 4 or 5
     - assertion ``port_credit_in_range``, while the port has a lookup to issue
   * - ``rtl/trajectory_lane.sv:470``
     - ``credit_available[{field, slot_pending_bank[i]}]``, 40 cells
     - index (reference)
     - no, ``field`` is 2 or 0 in the same way
     - assertion ``waiting_credit_in_range``, while the slot waits
   * - ``rtl/trajectory_lane.sv:523``
     - ``credit_available[{FIELD_CURRENT, first_bank}]``, 4 cells
     - index
     - no, the constant field code gives 2 or 3
     - the constant, nothing to add
   * - ``rtl/field_bank.sv:221``
     - ``sram_read_data[inflight_record*32 +: 32]``, 6 cells
     - index
     - no, a 2-bit record gives offsets 0 to 96
     - the width of ``inflight_record``
   * - ``rtl/layer_unit.sv:188``
     - ``queue_data[read_pointer]``, 4 entries, 2-bit pointer
     - index
     - no
     - the width of the pointer
   * - ``rtl/trajectory_lane.sv:431``, ``:432``
     - ``window_low``, ``window_high[port_block[p]]``, 2 entries, 1-bit index
     - index
     - no
     - the width of the index
   * - ``rtl/trajectory_lane.sv:905`` to ``:907``
     - ``context_column``, ``context_rank``, ``context_chain[output_context]``, 2 entries
     - index
     - no
     - the width of the index
   * - ``rtl/field_bank.sv:254`` to ``:264``
     - ``write_pending``, 6 cells
     - x constant (reference), unassigned
     - 
     - the register's hold, proved in ``xsites-1`` and ``xsites-2``
   * - ``rtl/trajectory_lane.sv:871`` to ``:877``
     - ``context_rank``, ``context_chain``, 16 cells
     - x constant (reference), unassigned
     - 
     - the same
   * - ``rtl/trajectory_lane.sv:896`` to ``:899``
     - ``final_valid``, 4 cells
     - x constant (reference), unassigned
     - 
     - the same
   * - ``rtl/ingest.sv:466`` to ``:478``
     - ``queue_valid``, 2 cells
     - x constant (reference), unassigned
     - 
     - the same
   * - ``rtl/ingest.sv:483`` to ``:497``
     - ``queue_pair``, ``queue_first``, ``queue_config`` entry 0, 3 cells
     - x constant (reference), unassigned
     - 
     - the same
   * - ``rtl/layer_unit.sv:86`` to ``:99``
     - ``reading``, ``column``, 2 cells
     - x constant (reference), unassigned
     - 
     - the same
   * - ``rtl/memory_bist.sv:105`` to ``:208``
     - ``bist_active``, ``bist_done``, ``bist_failed``, ``bist_select``, ``count``, ``element``,
       ``idle_seen``, ``quiet_count``, ``second_operation``, 9 cells
     - x constant (reference), unassigned
     - 
     - the same

Of the 76 reference cells whose index is wider than their table, 56 are the credit reads of lines 452, 453 and
470, and the synthesis tool's lint warns at line 452 that a read of ``credit_available`` can pass its end. The
other 20 read the tables of candidate offsets and penalties (by ``generator_k`` and ``score1_k``) and the two
block contexts (by ``output_context``) at an index times the entry width, which stays inside the table.

The credit reads are the one place where an edit of the RTL could make a reachable index. Their assertions
check the field code in every bench run and change no logic, and synthesis gave the same netlist as before
(50,982 cells). A defined value was tried first. Widening ``credit_available`` to eight entries with the two
extra ones tied to 0 left the reference unchanged, since the reference writer drops the constant entries and
still reads x past the sixth. The ``if`` chains need nothing. Their x is selected only when no branch is taken,
and then the register holds.

Checks that were made to fail
-----------------------------

- ``tests/cases/x_sites_past_end``: a register loaded from ``credit[{field, bank}]`` with nothing to keep
  ``field`` below 3. ``make x-sites`` reports the read as an index site that can give x, then
  ``x reaches held.d[0]``, and fails.
- A netlist file that is not JSON: ``x sites: cannot read the netlist ...: JSONDecodeError``, exit 1.
- ``FIELD_NEXT`` set to 3 in a copy of the RTL (``mutant-1``, not committed). ``make x-sites`` finds that the
  reads at 452, 453 and 470 can give x and that the x reaches ``slot_waiting``, ``credit_spent`` and the
  crossbar's request registers, and fails. The bench fails in all 12 tests at 66 ns on
  ``retimer_tb.dut.lane[0].u_lane.g_port_credit[0].port_credit_in_range``.
- The design of the x-sites case, synthesized and checked against its reference (``equiv-case``). With the x
  as a don't-care the check passes. With the x free it ends without a proof and exits 2, which fails.

Left unchecked
--------------

The proof of ``xsites-1`` runs on Yosys's elaboration, whose x sites differ from those of the reference, so
the reference was checked by the same queries once (``xsites-2``) and is checked by the equivalence job on
every run. The queries take no clocks into account, which does not matter with the registers cut. The
assertions are checked only on the bench's stimulus, while the SAT queries cover every state. ``make x-sites``
runs in CI after the bench and adds about 90 s. The sign-off command's ``lock`` check failed at first, because
the project's copy of the locked limits lacked the die area goal (49,685 um^2). Commit 3b64563 takes it in.

The two assertions first held without an antecedent and failed in the four-state reset run (``make
check-xprop``), where a slot's pending bank is unknown until its first lookup returns. The credit read only
matters while the port has a lookup to issue or the slot waits, since its result is masked otherwise, so
each assertion now holds in those cycles.

After the register clock gating
-------------------------------

On the gated RTL (commit 2880877) the check first failed: ``x reaches lane[3].u_lane.scored_valid.d[1]`` and
the enables of two gates. The registers that write slices of one variable from processes of their own, one
gated group each (``score2_final``, the slot arrays), drive one net from several flip-flops. Cut into ports,
two such flip-flops took one port's name and left bits of the net without a driver, which the solver reads as
x. The reading now splits nets by driver first (``splitnets -driver``). With that, no x reaches a compare
point, and none of the eight index sites can give x, the credit reads included, since each flip-flop is now a
port of its own::

   index: 8 sites, 0 of them can give x
   x literal: 0 sites, 0 of them can give x
   unassigned: 85 sites, 85 of them can give x
   compare point bits that can take an x: 0
   X SITES PASS

The past-end case still fails as before (``x reaches held.d[0]``).
