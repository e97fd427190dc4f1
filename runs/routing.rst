Clock tree and routing, runs ``route-1`` to ``route-4``
=======================================================

Both runs take the placed design through the clock tree, repair at SS and FF in the ``func``, ``shift`` and
``bist`` modes, global and detailed routing (signals on M2 to M7, M8 and M9 for power alone), fill, and the
timing of the extracted wires. Slacks are from the stage reports ``reports/cts_slack.txt`` and
``reports/route_slack.txt``, in ps, with the SRAM macros' typical-only timing (an estimate).

``route-1``: 142 routing violations
-----------------------------------

Commit 8fbd9e3 with the back-end stages of 0c368b6, ``make gds THREADS=8``.

Detailed routing stopped after 12 rounds with 142 violations (``reports/route_drc.rpt``)::

     68 Short                   net:out_tdata[*], out_tlast, out_tready, out_tuser, out_tvalid  obstruction  M4
     68 Lef58SpacingEndOfLine   the same 68 output pins against the obstruction                 M4
      5 Metal Spacing           ring_in_data[7], ring_out_valid, scan_en against VDD (M5, y 0.50);
                                two buffer macros' corners (M4, y 136.46)
      1 Lef58EolKeepOut         scan_en against VDD (M5)

Diagnosis. The 68 output pins lie on the notch's inner edge (x = 136.512 um), and each pin's wire ends at the
pin's outer end, on the edge itself, where the notch keep-out on every routing layer begins: the router counts
the touch as a short and an end-of-line fault. The M5 pins on the south edge sit up to 0.1 um from M5 straps,
which run from the core's edge upwards; the router cannot turn the pin's wire there.

Timing after routing was met: ``func`` SS setup +20.6, hold +28.7; FF setup +215.1, hold +11.1; ``shift`` SS
setup +976.5. Global routing ended with no edge short of tracks (332 edges into the 25% reserve).

Fix (commit ce4f12a). The notch keep-out on M4, which meets the notch's west edge at right angles, and on M5,
which meets its south edge so, stands 0.1 um back from the edge; wires of those layers can only end there, so
nothing of the block runs along the notch. The power grid is built around keep-outs at each pin on a strap
layer (0.3 um either side, 1.5 um into the die), which are removed after the grid is built, so that the straps
stop short of the pins. The ECO round reroutes the nets that the routing stage left with a violation.

``route-2``: 2 routing violations
---------------------------------

Commit ce4f12a, ``make gds picture THREADS=8``. The placement moved with the grid (``place-3``: setup +47.4,
TNS 0, hold with ideal clocks +2.6).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``func`` SS setup
     - ``func`` SS hold
     - ``func`` FF setup
     - ``func`` FF hold
     - ``bist`` SS setup
     - ``shift`` SS setup
   * - tree, before repair
     - +32.7
     - -12.9
     - +215.0
     - -14.1
     - -291.5
     - +995.1
   * - tree, repaired
     - +38.4
     - +29.1
     - +229.0
     - +15.0
     - +38.4
     - +881.4
   * - global route
     - -125.5
     - +22.1
     - +204.8
     - +5.8
     - -125.5
     - +825.6
   * - global route, repaired
     - +7.9
     - +35.8
     - +204.0
     - +15.0
     - +7.9
     - +816.3
   * - routed, extracted
     - +19.5
     - +31.2
     - +223.1
     - +12.7
     - +19.5
     - +855.2
   * - ECO round, extracted
     - +19.6
     - +35.3
     - +223.1
     - +14.8
     - +19.6
     - +855.2

TNS is 0 in every mode and corner from the repaired tree on. Global routing: no gcell edge short of tracks; 321
edges use part of the 25% reserve. Clock: 11,922 ``clk`` registers within 210.5 to 235.8 ps at SS (mean
222.4), the ten macros within -3.6 to +12.2 ps of the registers' mean, port registers at most 12.8 ps from the
mean against a bar of 47.2 ps (``reports/final_clocks.txt``).

Detailed routing left 2 violations, both M4 spacing at the top corners of two buffer macros, where a wire on the
first track above the macro meets the macro's obstruction, which counts as wide metal::

    Metal Spacing  net:_012082_  inst:u_buffer.macro[0].u_sram.u_macro  (97.750, 136.464) - (97.774, 136.512) M4
    Metal Spacing  net:_012978_  inst:u_buffer.macro[1].u_sram.u_macro  (109.774, 136.464) - (109.798, 136.512) M4

The ECO round routed both nets again from their global routes and got the same two violations; sign-off's
routing check failed on the same two (``signoff-1``, ``runs/signoff.rst``).

Diagnosis. The two pairs of buffer macros stand one above the other, abutted at y = 136.464 um. The lowest pin
of the upper macros (``rd_out[0]``) lies 48 nm above their lower edge, and the lower macros' M4 obstruction is
wide metal, which needs 72 nm; the pin's own wire cannot be placed legally, whatever the route.

Fix (commit 499cc54). The stacked pairs are placed with a vertical gap of two halos (2.16 um), centred as before.

``route-3``: clean
------------------

Commit 499cc54, in a build folder of its own. Placement: setup +49.3, hold with ideal clocks +6.3.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``func`` SS setup
     - ``func`` SS hold
     - ``func`` FF setup
     - ``func`` FF hold
     - ``shift`` SS setup
   * - tree, before repair
     - +33.0
     - -41.4
     - +227.8
     - -25.8
     - +1,305.0
   * - tree, repaired
     - +39.6
     - +27.5
     - +269.7
     - +15.0
     - +1,268.7
   * - global route
     - -131.0
     - -0.1
     - +275.2
     - -28.1
     - +1,290.1
   * - global route, repaired
     - +5.2
     - +29.4
     - +277.2
     - +15.0
     - +1,290.1
   * - routed, extracted
     - +39.8
     - +21.4
     - +285.2
     - +7.6
     - +1,316.2
   * - ECO round, extracted
     - +39.8
     - +35.3
     - +285.2
     - +14.4
     - +1,316.2

``bist`` equals ``func`` at every stage. TNS is 0 from the repaired tree on. Global routing: no gcell edge short
of tracks, 113 edges into the reserve (321 in ``route-2``). Detailed routing: 0 violations. The ECO round
rerouted 11 nets after its hold repair. Clock at SS: 11,922 ``clk`` registers within 199.6 to 253.2 ps (mean
212.2); the port register farthest from the mean is 36.7 ps away, against a bar of 47.2 ps. 62,515
components after placement (cells, taps and the ten macros), 165,322 with fill.

``route-4``: clean, with the doubled supply mesh
------------------------------------------------

Commit 5766492, ``make gds picture views``: the M8 and M9 mesh has a pair every 12.5 um (``runs/signoff.rst``).
Placement is unchanged (setup +49.3, hold with ideal clocks +6.3); the mesh's vias take some M7 tracks, so the
routed figures moved.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``func`` SS setup
     - ``func`` SS hold
     - ``func`` FF setup
     - ``func`` FF hold
     - ``shift`` SS setup
   * - tree, before repair
     - +33.0
     - -41.4
     - +227.8
     - -25.8
     - +1,305.0
   * - tree, repaired
     - +27.6
     - +28.1
     - +261.7
     - +11.2
     - +1,267.2
   * - global route
     - -39.4
     - +6.1
     - +278.3
     - -6.2
     - +1,287.3
   * - global route, repaired
     - +10.2
     - +32.1
     - +279.2
     - +15.0
     - +1,287.3
   * - routed, extracted
     - +17.8
     - +29.8
     - +284.3
     - +13.2
     - +1,325.6
   * - ECO round, extracted
     - +17.8
     - +29.8
     - +284.3
     - +13.2
     - +1,325.6

``bist`` equals ``func`` from the repaired tree on (before repair, ``bist`` SS setup was -105.6). Global
routing: no gcell edge short of tracks, 128 edges into the reserve. Detailed routing and the ECO round: 0
violations; the ECO round found nothing to repair and rerouted 10 nets. Clock at SS: 11,922 ``clk`` registers
within 203.3 to 254.3 ps (mean 217.0); the farthest port register is 23.5 ps from the mean, against 47.2 ps.
62,515 components after placement, 165,056 with fill. This layout is the one of ``signoff-2``.
