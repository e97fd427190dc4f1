Metal-only ECO (release 1.3)
============================

Release 1.3 narrows the foreground rule of release 1.2 and sets ``REVISION`` to 0x13. With
``ignore_past_flags`` at 1, the past field's two occlusion flags leave the veto only in frames whose ``PHASE``
is 32 or more. The change is made by metal alone on the release 1.2 layout ``eco-4``: spare cells take the new
logic, and no cell is added, removed, moved or resized.

Change
------

The layer unit takes ``ignore_past_flags`` from the queued set of the row that it accepts. The RTL of the
release (``eco/1.3/01_rtl.patch``) has the ingest queue each finished row with bit 46 as the AND of the frame
set's ``ignore_past_flags`` and phase bit 5, so the bit and the phase come from one committed set and no
register is added. In the layout the frame set's bit 46 register drives, through an inverter, three loads: the
hold path of the register itself and the load logic of the two queued sets. The two queue loads move to a spare
``NOR2x1`` whose inputs are the QN outputs of the frame set's bit 46 and bit 29 registers, which gives the AND
of the two bits. The register's own hold path keeps the inverter. ``REVISION`` bit 0 takes the high tie cell of
its pair in place of the low one.

``flow/eco_metal.tcl`` finds the cells by function from the two registers' names, takes the free spare NOR2
nearest to the centre of the registers and the loads, lifts ``dont_touch`` on a cell only while its
connections change, and fails when any cell was added, removed, resized or moved. It then destroys the wiring
of the nets whose pins changed, routes them again incrementally and times the result on the open extractor's
parasitics, as the finishing stage does.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - spare gate
     - ``spare_39_5`` (``NOR2x1_ASAP7_75t_R``), 7.6 um from the centre of its three loads
   * - loads moved
     - ``_054692__eco11925`` A2 and A3, ``_054629__eco11930`` A1 (queued sets 1 and 0)
   * - revision
     - ``u_ring.revision_bit[0].u_tie.u_high`` drives bit 0, ``u_low`` is left open
   * - nets routed again
     - 6: the two registers' QN nets, the inverter's output, the new net ``eco_ignore_past_flags_late``, the
       spare group's tie net ``spare_39_low`` and the revision bit's net
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (stage report ``build/eco-1.3/reports/eco_metal.txt``)

No register was needed, so no spare flip-flop is used and the scan chains are those of release 1.2.

Runs
----

``metal-1`` ran the stage on ``eco-4`` in a scratch folder before the Makefile held it, and ``eco13-1`` is the
same stage from ``make eco-1.3`` on the rebuilt ``eco-4``. Both changed the same six nets and gave the same
slack. The detailed router reported no violation on the changed nets. The one violation among cells that it
does not count (an M2 end-of-line keep-out) is the one that the release 1.2 layout already had.

.. list-table::
   :header-rows: 1

   * - Scene (flow's timer, open extractor)
     - ``eco-4``
     - ``eco13-1``
   * - func SS setup / hold (ps)
     - +35.9 / +28.2
     - +35.9 / +28.2
   * - func FF setup / hold (ps)
     - +243.0 / +10.2
     - +243.0 / +10.2
   * - shift SS setup / hold (ps)
     - +1208.7 / +28.2
     - +1208.7 / +28.2

The new net's paths (frame set bits 46 and 29 to the queued sets) are far from critical, and no hold fix was
needed, so no spare buffer is used.

Before the full sign-off, run ``so13-1`` (``signoff run signoff/retimer-1.3.toml --only
lock,frozen,equiv,rtl,structure,goals``) passed lock, structure, equiv, frozen and rtl, and found the goals
``cells_added`` and ``cells_removed`` at 1 each, the count that ``signoff/pending`` explains.
