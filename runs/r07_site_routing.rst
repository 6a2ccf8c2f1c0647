r07: first routing trials of mce_site
====================================

Three trial runs took the partition from placement to GDS in a scratch build,
with the clock tree, routing and final stages that the flow now carries. The
floorplan and power grid changes found here went into the committed scripts
afterwards, so the committed flow has not produced these exact databases.
The SRAM views are typical only, so every timing figure is an estimate.

Trial 1: global route on the first floorplan
--------------------------------------------

The tree and its repair were clean, but global routing stopped with 35
overflowed tiles (M2 16, M3 8, M4 8, M5 3). Every one lay at x 45.6 to
54.2 um and y 0 to 2.3 um, under the register file, which then sat flush
with the core bottom above the south pins of ``s_axis_tdata[34:48]`` and
``site_clk``. Those pins had to leave sideways in a 0.29 um strip. The
register file was lifted 11 rows (2.97 um), and trial 2 had no overflow on
any layer.

.. code-block:: text

   cts_post: slow setup WNS 0.0 TNS 0.0 hold WNS 45.9 ps
   cts_post: fast setup WNS 280.3 TNS 0.0 hold WNS 20.0 ps
   [ERROR GRT-0116] Global routing finished with congestion.   (trial 1)

Trial 2: detailed route and the first whole sign-off
----------------------------------------------------

Detailed routing ended with two M4 spacing markers, one per SRAM column. The
stacked SRAMs abutted, and the upper one's ``rdata[0]`` pin sits on its
bottom edge, so any wire on it came within spacing of the lower SRAM's
obstruction. The whole sign-off run on this layout also showed a setup miss
of 10.9 ps on the sine table's select from an NCO phase bit (fanout 102 on
one buffer, 22 ps lost between global route and extraction), 44 slew
misses on the same kind of net, hold misses in shift of up to 60 ps, and
1.1% of static drop at the register file against 0.5%.

The shift hold misses came from the flow's constraints, which have no
``scan_clk``, so no shift path was ever repaired. In shift the site
registers get ``scan_clk`` through the site clock mux about 120 ps after the
core registers, and the first stages of the core-to-site crossings and the
ingress ports missed hold. A session of its own now reads the shift
constraints on the built tree and repairs hold alone.

Trial 3: SRAM gap, finer M5, margins
------------------------------------

Trial 3 put two rows between the SRAMs of each column, halved the M5 strap
pitch to 2.7 um, raised the setup margin at global route to 15 ps and the
slew margin to 20%, and added the shift hold session (481 buffers, 97
endpoints).

.. list-table::
   :header-rows: 1

   * - figure
     - trial 2
     - trial 3
   * - setup WNS, SS (ps)
     - -10.9
     - -7.0
   * - hold WNS, func FF (ps)
     - +8.5
     - +14.1
   * - hold WNS, shift SS / FF (ps)
     - -59.9 / -45.4
     - +44.7 / +4.3
   * - detailed route markers
     - 2
     - 0
   * - static drop, VSS
     - 1.075%
     - 0.524%
   * - cells, utilization
     - 40,208, 52.96%
     - 41,125, 53.40%

Trial 3's own reports read an SLVT share of 1.3%, three Gray buses with a
worst delay of 150.7 ps and a spread of 43.1 ps, and a ``core_clk`` tree of
254 to 292 ps (37.6 ps of skew) over 3,665 registers. The whole run took
73 minutes on five threads, 50 of them in detailed routing.

The setup margin at global route then went to 30 ps, since 22 ps were lost
to extraction, with a fanout limit of 32 for repair at global route only,
because the sine tables' address nets reached fanouts of 100. The shift
hold margin went to 30 ps (16 ps lost after the tree), and the M5 pitch to
1.8 um for the drop that remained at the register file. These settings are
first run in r08.

Left open by these trials: the two ``scan_out`` ports driven straight from
the chains' last flops, which also drive logic (the stitching now adds a
buffer at each), the gate-level simulations, the crossing list and the
unread ``reg_wdata[31]``.
