Hold difference at FF (release 1.1)
===================================

On the release 1.1 layout (``route-16``) the sign-off reads hold at FF as +10.13 ps in every mode, and the
finishing stage of the flow reads +12.2 ps (``reports/final_slack.txt``). This record follows the sign-off's
worst hold paths through both timers, piece by piece, and finds the whole difference in the extraction of the
routed wires. The sign-off figures are those of ``release-3``, the last whole sign-off of this layout
(``build/signoff/retimer``, whose ``final.def`` has the hash of ``route-16``), which equal those of
``signoff-9``.

Runs
----

Each run loads the layout as the finishing stage does (the flow's setup and timing scripts, every mode at SS
and FF in one session, four threads) in ``build/holdtrace``, or repeats the sign-off's own timing session of
``func`` at FF (OpenSTA in OpenROAD with the sign-off's FF libraries, layout, constraints and settings, one
thread). Nothing was written into ``build/pnr`` or ``build/signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Files
   * - ``hold-1``
     - the flow's timer with its own SPEF, read once, as in the finishing stage
     - ``base/``
   * - ``hold-2``
     - as ``hold-1``, the SPEF read for each scene
     - ``per_scene/``
   * - ``hold-3``
     - the flow's timer with the sign-off's SPEF (``parasitics/FF.spef`` of ``release-3``)
     - ``signoff_spef/``
   * - ``hold-4``
     - the sign-off's timing session with its own SPEF
     - ``so_timer/signoff_spef/``
   * - ``hold-5``
     - the sign-off's timing session with the flow's SPEF (``final_ff.spef``)
     - ``so_timer/flow_spef/``
   * - ``hold-6``
     - the router's extraction with other coupling reach, context depth, coupling threshold, resistance limit,
       via resistances and engine versions
     - ``x_*/``
   * - ``hold-7``
     - the open extractor on ``final.def`` with and without the via resistances, timed as ``hold-2``
     - ``open_extract/``, ``open_per_scene/``, ``open_nocuts/``
   * - ``hold-8``
     - the finishing stage with the change below, from ``6_eco.odb`` of ``route-16``
     - ``fix/``
   * - ``hold-9``
     - ``route-15`` (release 1.0) timed as ``hold-2`` with its own SPEF and with the open extractor's
     - ``r15_flow/``, ``r15_open/``

The paths
---------

The sign-off's worst hold paths at FF are the same in ``func``, ``bist`` and ``shift``. They are scan links inside
lane 3 and the write data of bank 1's macro. Slacks in ps, at FF.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Sign-off (``hold-4``)
     - Flow's timer (``hold-1``)
     - Flow's timer on the sign-off's wires (``hold-3``)
   * - ``lane[3].u_lane.slot_y[10]``
     - ``lane[3].u_lane.older[7][1]`` ``SI``
     - +10.13
     - +12.47
     - +10.17
   * - ``lane[3].u_lane.credit_spent[2]``
     - ``lane[3].u_lane.credit_count[4][1]`` ``SI``
     - +10.56
     - +12.30
     - +10.57
   * - ``bank[1].u_bank.write_data_held[78]``
     - ``bank[1]`` macro ``wd_in[78]``
     - +10.65
     - +12.29
     - +10.64
   * - ``lane[3].u_lane.pair``
     - ``lane[3].u_lane.request_address[7]`` ``SI``
     - +10.89
     - +12.59
     - +10.96
   * - ``lane[3].u_lane.slot_y[16]``
     - ``lane[3].u_lane.older[7][7]`` ``SI``
     - +11.06
     - +13.12
     - +11.10
   * - ``bank[4].u_bank.queue_entry[28]``
     - ``lane[2].u_lane.request_field[1]`` ``SI``
     - +11.70
     - +12.17, the flow's worst
     - +11.77

Pieces of the worst path
------------------------

``lane[3].u_lane.slot_y[10]`` to the ``SI`` pin of ``lane[3].u_lane.older[7][1]``, ``func`` at FF, in ps. Both
clock branches share the port and the two top buffers of ``clk``, and then part through different leaves, the
launch behind the gate ``g_slot[3].u_gate_allocate``.

.. list-table::
   :header-rows: 1

   * - Piece
     - Flow's timer, own wires (``hold-1``)
     - Flow's timer, sign-off's wires (``hold-3``)
     - Sign-off's timer, flow's wires (``hold-5``)
     - Sign-off's timer, own wires (``hold-4``)
   * - clock port ``clk``, launch (slew)
     - 1.25 (7.68)
     - 1.22 (7.64)
     - 1.39 (7.67)
     - 1.37 (7.63)
   * - port and ``clkbuf_0_clk``, launch
     - 14.76
     - 14.64
     - 14.75
     - 14.64
   * - launch clock at ``CLK``
     - 152.46
     - 151.01
     - 152.42
     - 150.93
   * - clock to ``QN``
     - 49.58
     - 48.26
     - 49.57
     - 48.25
   * - wire to ``SI``
     - 1.96
     - 1.91
     - 1.96
     - 1.91
   * - data arrival
     - 203.99
     - 201.18
     - 203.95
     - 201.09
   * - capture clock at ``CLK``
     - 184.54
     - 183.80
     - 184.47
     - 183.75
   * - uncertainty
     - 8.00
     - 8.00
     - 8.00
     - 8.00
   * - clock reconvergence pessimism
     - -5.26
     - -5.17
     - -5.22
     - -5.17
   * - library hold time
     - 4.25
     - 4.38
     - 4.25
     - 4.38
   * - slack
     - +12.47
     - +10.17
     - +12.45
     - +10.13

Against the sign-off, the flow's timer has the launch clock 1.53 ps later, the clock to ``QN`` 1.33 ps slower
and the wire 0.04 ps slower, while the capture clock comes only 0.79 ps later. Its pessimism credit is 0.10 ps
larger and its hold time 0.14 ps smaller, both from the slews. Together that is 2.35 ps. The path into bank
1's macro shows the same, with the launch 2.0 ps later, the data 1.5 ps slower and the macro's clock pin 1.9 ps
later (169.97 against 168.06 ps), and 50.0 ps of hold in both timers.

Cause
-----

The finishing stage extracts with the router's own extractor, and the sign-off with the open extractor (OpenRCX)
and the kit's via resistances, both from the platform's one rules file. The router's extraction gives the
layout's 61,366 nets 119.3 pF, where the sign-off's gives 109.6 pF. That is 8.8% more in all, 13.5% more on the
median net and 10.9% more on the clock nets (4.94 against 4.46 pF). The resistances agree within about 1.5%.
On the worst path the ``QN`` net has 4.32 fF of wire against 3.92 fF, the leaf net of the launch register 3.50
against 3.09 fF and the first clock net 13.12 against 12.16 fF. The extra load slows every cell on the path, and
on a hold path the later launch and slower data outweigh the later capture.

Changing only the SPEF moves the flow's timer from +12.47 to +10.17 ps on this path and from +12.17 to +10.17
ps over all ends (``hold-3``), and the sign-off's timer from +10.13 to +12.45 ps (``hold-5``). The extraction
thus gives 2.30 of the 2.35 ps, and the two timers differ by 0.03 to 0.05 ps. None of the router's extraction
options changed its totals, and its older engine versions still gave 7.3% more capacitance (``hold-6``).

Release 1.0 had the same extraction difference, with a different set of ends at the worst. The gap differs from end
to end with the share of wire on the data and on the clock branches that are not shared. On ``route-16`` the
107 ends under 15 ps have a gap of 1.03 ps at the median and 2.86 ps at most. The ECO stage pads each miss to
its 12 ps margin on the router's wires, so 21 ends stand within 1 ps of the flow's worst, and the sign-off's
worst is the one among them with the largest gap. On ``route-15``, where the hold cells had padded most paths
far past the margin, 2 ends stood within 1 ps of the flow's worst, and that worst end (the scan link into
``lane[0].u_lane.slot_valid[0]``) had a gap of 0.51 ps. It read +14.17 ps with the router's wires and +13.66 ps with
the open extractor's (``hold-9``), where ``signoff-7`` read +13.65 ps.

These pieces are the same in both timers and play no part:

- The SPEF read once or per scene. The flow writes one extraction to both corners' files, and ``hold-2``
  gives the figures of ``hold-1`` to the last digit.
- The clock port's driving cell. Both drive ``clk`` from the fast corner's ``BUFx4_ASAP7_75t_R`` (slew 7.64
  against 7.63 ps on the same wires). The port and first buffer take 14.64 ps in both, split differently
  between the two.
- The ports' clock reference, which no path of the table uses.
- Derates, analysis and uncertainty. Both read the same constraints (cells and nets 0.95 early, the macros
  0.90), time on-chip variation with reconvergence pessimism removed and take 8 ps of hold uncertainty.
- The macros' hold time, 50.0 ps in both.

Change to the flow
------------------

The finishing stage takes the open extractor's parasitics of the DEF that it writes before extraction, from the
platform's rules file, and reads them for each scene (``flow/finish.tcl``, ``flow/extract.tcl``). The
technology LEF gives the cut layers no resistance, so the extraction takes the via resistances of the
platform's ``setRC.tcl`` (17.2 ohms a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8, and V8's
value on V9, which carries only the grid). The layout's cells and wires are not changed.

Run ``hold-8`` ran the changed finishing stage on ``route-16``. Its ``final.def`` and ``final.v`` are byte for
byte those of ``route-16``, its ``final_ff.spef`` equals the sign-off's ``FF.spef`` but for the date line, and
its ``final_slack.txt`` reads:

.. code-block:: text

   final        func_ss    setup     36.0 ps  tns        0.0 ps  hold     28.1 ps
   final        func_ff    setup    243.0 ps  tns        0.0 ps  hold     10.2 ps
   final        bist_ss    setup     36.0 ps  tns        0.0 ps  hold     28.1 ps
   final        bist_ff    setup    243.0 ps  tns        0.0 ps  hold     10.2 ps
   final        shift_ss   setup   1212.8 ps  tns        0.0 ps  hold     28.1 ps
   final        shift_ff   setup   1587.5 ps  tns        0.0 ps  hold     10.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before (``route-16``)
     - Flow with the change (``hold-8``)
     - Sign-off (``release-3``)
   * - hold at FF, every mode
     - +12.2 ps (+12.17)
     - +10.2 ps (+10.17)
     - +10.13 ps
   * - worst FF hold path
     - ``bank[4]`` ``queue_entry[28]`` to ``lane[2]`` ``request_field[1]``
     - ``lane[3]`` ``slot_y[10]`` to ``older[7][1]``
     - ``lane[3]`` ``slot_y[10]`` to ``older[7][1]``
   * - hold at SS
     - +29.6 ps
     - +28.1 ps
     - +28.13 ps
   * - setup at SS, ``func``
     - +32.3 ps
     - +36.0 ps
     - +41.96 ps

The via resistances are part of the change. Without them the open extractor's wires read +9.54 ps on bank 1's
``wd_in[78]`` and +12.17 ps on the worst path (``hold-7``).

The change makes the finishing stage show the margin that the sign-off sees, and changes no cell. The ECO
stage's routed repair still extracts with the router's own extractor in each of its rounds, so it pads hold
against wires that read up to 2.9 ps better than the sign-off's (0.7 ps at the median of the ends under 20 ps),
and its 12 ps margin is still what keeps the sign-off's hold at FF over 10 ps.

Not checked
-----------

- Why the two extractors differ on the same rules. The router's puts more of a net's capacitance to ground
  (on the worst path's ``QN`` net 3.62 fF to ground and 0.70 fF of coupling, against 2.36 and 1.56 fF). Which
  one is nearer the silicon was not looked into, and the sign-off is the reference here.
- The ECO stage with the open extractor's wires was not tried, and no layout was rebuilt. With the change, the
  timing views, the hold classification, the worst-paths record and the power estimate would also read the
  sign-off's wires, since they read ``final_ss.spef`` and ``final_ff.spef``. None of them was run again, and
  the clock tree paths of the views check would move.
- Some ends read less hold slack in the flow's timer than in the sign-off's on the same wires, by up to 12 ps,
  and none of them is near the worst. One kind runs through the kit's AO and OA cells, as into
  ``u_ingest.next_last_beat[4]`` (+37.9 against +50.1 ps). On its path from ``u_sync.config_next[6]`` the flow's
  timer gives ``OA332x1`` 15.9 ps where the sign-off's gives 27.5 ps, and ``AO32x1`` 10.6 against 18.3 ps. The
  other kind runs from input ports, which the flow times against another reference register
  (``u_ingest.write_data[30]`` at 153.8 ps at FF, where the sign-off takes ``lane[1].u_lane.score1_conf[9]`` at
  167.8 ps), as ``in_tdata[48]`` into ``u_ingest.input_data[48]`` (+23.4 against +33.1 ps). Neither was traced.
- Setup at SS differs with the same wires too, +36.0 ps in the flow's timer against +41.96 ps in the sign-off's,
  on the same path (``bank[3]`` ``inflight_valid`` into the macro's ``addr_in[7]``). It was not traced.
- Only ``func`` at FF was compared piece by piece. For ``bist`` and ``shift`` only the worst figure and path were
  compared, and the TT corner was not looked at.
