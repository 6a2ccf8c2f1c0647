r15: the ECO stage on kept guides, with a clock session, on r14's top
=====================================================================

r13 showed that an ECO which routes the whole top again from a new global
route loses the setup that the flow had closed (-27.6 to -62.6 ps at SS on
r14). This run tried the other way: every signal net still loses its wires,
since the router cannot work around kept wires on this database (r13), but
keeps its guides, so that the detailed router follows the routes that the
flow's global route chose. Only the changed nets get new guides, from the
incremental global route of the repair session.

The stage also gained a first session, ``eco_clock.tcl``, which reads the
routed database with extracted parasitics and corrects the clock before any
repair. On r14 its register trees had come out of routing up to 30 ps apart
(tree means 383.9 to 410.6 ps at SS, mid-way between early and late), and
the SRAMs that were hung highest in their trees 61 to 63 ps ahead of them.
Those two SRAMs set the flat ``core_clk`` skew of 101.4 ps on their own.

The run
-------

It ran on a copy of r14's routed top (``build/mce_top_eco``, 6 threads),
with this version of the clock session: register trees delayed by BUFx2
stages to the partitions' mean, and each SRAM more than 45 ps ahead of its
tree's mean delayed likewise. The tap sizing and the clock pin move that the
session has now came after this run.

.. code-block:: text

   eco_clock: delay stages added ahead of the register trees 0 0 0 1 0 0
   eco_clock: delay stages added ahead of the SRAM clock buffers 1 1 0 0 0 0
   eco_clock: u_cov_store.g_sram\[0\].u_sram.u_macro/clk at 365.3 ps, 42.0 ps ahead of register tree 4
   eco_repair: 758 cells and 1325 nets changed, 1559 nets without wires
   eco_repair: guides made for 160 nets without them
   eco_repair: wires of 31858 nets removed, guides kept
   eco_repair: 0 routing violations after detailed routing (0 by the router)
   eco_repair: after, func slow setup WNS -20.3 TNS -640.6 hold WNS 40.3 TNS 0.0 ps, 2 slew pins
   eco_repair: after, func fast setup WNS 150.2 TNS 0.0 hold WNS 18.6 TNS 0.0 ps, 0 slew pins

The first attempt stopped on its own check before routing: 160 nets had
no guides. All were new or changed nets whose pins lie within 4 um of each
other, for which the incremental global route writes no guide, where the
flow's full global route gives a few routing cells on the lower layers. The
session now makes guides on M1 to M3 over the pins of such a net, up to
5 um across, and still stops on any longer net without guides. Detailed
routing then took 41 minutes on 6 threads and ended clean, with no antenna
violation.

Figures
-------

The ``before`` column is r14's sign-off and project reports, the ``after``
column the final stage and ``scripts/final_reports.sh`` on the ECO's result.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r14 with this ECO
   * - func SS setup WNS / TNS (ps)
     - -27.6 / -1,393
     - -20.3 / -628
   * - func FF hold WNS (ps)
     - +13.6
     - +18.6
   * - shift FF hold WNS, the top alone (ps)
     - -5.8
     - +20.0 before routing
   * - pins over the slew limit at SS / FF
     - 25 / 10
     - 2 / 0
   * - flat ``core_clk`` skew at SS / FF (ps)
     - 101.4 / 89.3
     - 80.6 / 74.8
   * - flat shift FF hold (ps)
     - -38.8
     - -47.3

Kept guides keep the routes that the flow closed, so the ECO no longer
loses setup, and the clock session brings the skew within its limit. Flat
shift hold is not the ECO's to mend: its cause is the partitions'
``scan_clk`` feed, which the next build replaces by an H-tree of its own.
The remaining setup miss is the egress word select (r14). The stage now
runs inside ``make mce_top-final``, between routing and the final stage.
