The tree's layout at 0.943 ns
=============================

The sources of commit c4113ef (release 1.3's function with ``REVISION`` at 0x20, the core reset mends and the
kept ``bist_start``) laid out and signed off at release 1.3's core period of 0.943 ns, with the placement under
the notch of commit f934746 (soft blockage over the strip between the bank tier and the notch,
routability-driven global placement). This is not release 2.0, whose period is 0.833 ns and whose RTL changes
for speed are still to come. No setting, constraint, limit or margin was changed for these runs.

``route-17``: the layout
------------------------

``make route`` and then ``make layout`` in a clean clone of c4113ef with an empty ``build/`` and seven
threads (``THREADS=7``, beside a CI run): 4 minutes from synthesis to detailed routing, 2 minutes more for the
ECO and finishing stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at SS / FF (ps)
     - Notes
   * - global routes, repaired
     - +10.8
     - 0
     - -1.0 / -46.0
     - as ``trial-943-2``; 725 gcell edges into the reserve, none short of tracks; 0 antenna faults
   * - detailed routing
     - +16.6
     - 0
     - +5.9 / -23.1
     - 0 router violations, 0 antenna faults
   * - ECO stage on the routed database
     - +25.7
     - 0
     - +33.5 / +12.3
     - 778 hold buffers; 0 router violations after it
   * - finishing (open extractor's wires)
     - +30.4
     - 0
     - +31.2 / +10.0
     - design area 20,640 um^2, 42% of the die

Synthesis gave 52,682 cells, and the start of placement filled 53.49% of the L (bar 52.5% to 53.5%).

The working checkout at the same commit then rebuilt everything with eight threads (``make signoff``, below):
the synthesized netlist and the final DEF are the same as the clone's by hash. The two GDS files have the same
size, and the bytes that differ lie in short groups at the start of the library and of its structures, where
GDS keeps dates; they were not compared further.

``signoff-14``: FAIL on the record alone
----------------------------------------

``make signoff`` in the clone, 25 minutes. The clone has no locked limits beside it, so ``lock`` was not
applicable. Verdict::

   SIGNOFF FAIL retimer (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The record in ``runs/signoff.csv`` still held release 1.1's figures (``signoff-13``), and one of its 20
figures moved by more than 2%::

   fail excepted_endpoints: 2712, recorded as 2704 (within 0.02)

The project's own checks all passed.

``signoff-15``: PASS
--------------------

``make signoff SIGNOFF_ARGS=--record`` in the working checkout, with an empty ``build/``: 31 minutes with the
rebuild of the layout. Verdict::

   SIGNOFF PASS retimer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed (0 of 1 locked files missing or changed), and the 20 figures of ``retimer`` in
``runs/signoff.csv`` were written anew. Excerpts of the report::

   slack      setup/func/SS   0.036532 ns (at least 0), lane[3].u_lane.port_select[1][0]$_DFF_P_/QN to
                              lane[3].u_lane.slot_pending_address[20]$_DFFE_PP_/D
   routing    rules           0 violations
   drc        deck            ran 258 rules
   ir         drop/VSS        1.3157 % (at most 2.4), 9.21 mV at bank[3].u_bank.u_sram.u_macro (150.83, 42.192)
   power      total           57.86 mW on the run test=workload, mode func, corner TT
   electrical slew/func/SS    0 pins over; worst hold12478/Y 0.284 ns (at most 0.32)
   rtl        registers       12058 of 12099 registers' next states proved equal to the RTL
   rtl        random          0 differences from the RTL in 64 random runs of 20000 cycles
   mutants    control         90 % (at least 70), 18 of 20 caught
   goals      block_interval_ratio  1.0468 (at most 1.25)

The project's own checks after it all passed: power sources, floorplan, x-propagation, SLVT share (6.32% of
instances, limit 28%), scan shift, BIST (a clean run and a stuck bit found in macros 9 and 4), IR map (1.83%
of 0.63 V at 1.25 times the workload's current, limit 3%), views and clock gating (85.9% of flip-flops behind
a gate).

.. list-table:: Against release 1.1 (``signoff-13``, the record before)
   :header-rows: 1

   * - Figure
     - ``route-17``
     - Release 1.1
   * - setup at SS (ps)
     - +36.53
     - +41.96
   * - hold at FF (ps)
     - +9.94
     - +10.13
   * - power (mW)
     - 57.86
     - 58.12
   * - cells after synthesis
     - 52,682
     - 51,943
   * - cell area (um^2)
     - 9,215.8
     - 9,121.7
   * - wire (mm)
     - 644.4
     - 644.1
   * - timed endpoints
     - 76,700
     - 76,654

The register clock spread (``reports/final_clocks.txt`` of the finishing stage) is 255.9 to 293.4 ps at SS
(37.5 ps, target 50 ps) and 149.7 to 188.5 ps at FF (38.8 ps), over release 1.1's target of 30 ps at FF, which
release 1.1 missed at 33.2 ps. Power misses the release 1.1 target of 57.0 mW as well. Both stay open as
before; no work was done on them here.

Pictures: ``doc/tree_layout.png`` and ``doc/tree_placement.png`` (``make picture placement-picture`` on
``route-17``). The placement picture had read the soft blockage of the strip as part of the notch and drawn
its legend there; ``flow/placement.py`` now takes hard placement blockages alone as the notch.

``signoff-16``: PASS from a fresh clone
---------------------------------------

``make signoff`` in a fresh clone of dd89c96 (``runs/signoff.csv`` with the figures of ``signoff-15``) beside
the working checkout, so that the locked limits are there to compare with, with an empty ``build/``: 29
minutes, the layout rebuilt from synthesis. The final DEF is the same as ``route-17``'s by hash. Verdict::

   SIGNOFF PASS retimer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed, ``record`` passed all 22 items with the figures of ``signoff-15`` unchanged, and every own
check passed.
