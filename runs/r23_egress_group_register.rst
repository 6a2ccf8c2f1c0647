r23: a register on each covariance SRAM group's read word
=========================================================

Run r22 showed the store-to-FIFO path at -120.6 ps at global route after
repair, 323 ps of it one wire from the east SRAM group across the band
(record r22). The egress unit now registers each group's read word in the
cycle in which it leaves the SRAM, after a 3:1 select inside the group,
and forms the two beats of the read from that register in the next two
cycles. The read takes one cycle more and nothing else changes: the bench's
ten tests pass on the RTL with the same throughput (13,824 cycles a symbol,
115,849 cycles for the workload), and sign-off's bench, coverage and
mutant checks on the top passed before the build.

The top was rebuilt from synthesis in a clone at the RTL change, on run
r21's partition (its stamps were equal, so it was not rebuilt), with r22's
test port budget and far-net repeaters.

Build
-----

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r23
   * - cells at synthesis
     - 26,905
     - 28,648
   * - global route, setup at SS
     - -120.6 ps (TNS -954.4 ps)
     - +25.3 ps (TNS 0)
   * - global route wire
     - 473,693 um
     - 470,395 um
   * - routed and extracted, setup at SS before the ECO
     - -76.6 ps
     - +11.5 ps
   * - ECO: wide-net buffers, long-net repeaters (far nets)
     - 22, 128 (23)
     - 25, 176 (49)
   * - after the ECO, setup at SS / hold at FF
     - not reached
     - +11.8 / +18.5 ps
   * - after the ECO, slew pins at SS / FF
     - not reached
     - 8 / 1

The ECO's routing first stopped:

.. code-block:: text

   eco_repair: guides made for 223 nets without them
   eco_repair: no guides on net11073
   Error: eco_route.tcl, 119 eco_repair: 1 nets without guides

``net11073`` runs 30.5 um from a hold buffer of the shift session to a
port buffer at the north edge, just over the 30 um up to which the session
gives an unguided net local guides. Such nets now get guides on M1 to M5 up
to 60 um across. The three sessions before the routing don't read that
script, so only the routing session was run again. It ended with no
violation. The final stage moved no cell on a setup path and eight drivers
of slew faults to a faster Vt, with setup +11.8 ps at SS and hold +18.5 ps
at FF unchanged.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 589 s
   OPEN  electrical   7 of 13 items passed, 586 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mce_site: build/signoff/mce_site/report.json says PASS, but changed since: rtl/top/egress.sv
   SIGNOFF FAIL mce_top (not signed off): 28 passed; failed: levels; open: electrical; not applicable: frozen, antenna, faults, record

Setup passes at +11.8 ps at SS and hold at +18.5 ps at FF in ``func`` and
+18.1 ps in ``shift``. DRC passed on its 203 windows, routing and LVS
passed, IR drop read 2.04% on VDD and 2.03% on VSS, and the slice draws
220.2 mW in the workload (estimates). Mutants were caught at 100%, and at
95% in control. The first run of this sign-off failed its ``sdc`` check,
since the sign-off configuration still gave the test ports 440 ps while
the constraints give them 200 ps. The configuration now says 200 ps, and
the whole run was made again.

``levels`` fails because the partition's sign-off ran at the commit before
the egress change, and the partition's bench uses the top's RTL as its
surroundings. The partition's whole sign-off was then made again at this
RTL, with ``--record``, and passed with the same figures as r22's:

.. code-block:: text

   SIGNOFF PASS mce_site: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top's whole sign-off was then made again on the same build, at commit
f3b9c35, and ended open on the electrical check alone, with ``levels``
passing and every figure as before:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN mce_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record

The electrical check is open on four pins at SS:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst output637/A 0.333 ns (at most 0.32), output699/A 0.3312 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst u_site3/reg_wdata[28] 0.1611 ns (at most 0.16)

The two port buffers sit at the end of 138 um of wire down the egress
channel, under the 150 um at which the ECO repeats a net whatever its
slew, and their slew before the ECO was under the margin. The two
partition pins are the far end of nets that reach two partitions 112 um
apart. As in r21, the ECO's own routing raised these nets' slew after the
repeaters were chosen.

Project checks
--------------

.. code-block:: text

   flat_timing: FAIL func slow: setup WNS 11.3 TNS 0.0 ps, hold WNS 35.6 TNS 0.0 ps, 2 slew and 0 capacitance pins, core_clk insertion 481.7 ps, skew 105.6 ps
   flat_timing: PASS func fast: setup WNS 201.6 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 316.0 ps, skew 83.5 ps
   flat_timing: FAIL shift slow: setup WNS 581.3 TNS 0.0 ps, hold WNS 35.6 TNS 0.0 ps, 2 slew and 0 capacitance pins
   flat_timing: PASS shift fast: setup WNS 587.3 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins
   clock_report: FAIL mce_top slow (SPEF 6_final.spef): core_clk skew 105.6 insertion 484.0
   clock_report: PASS mce_top fast (SPEF 6_final.spef): core_clk skew 83.1 insertion 317.6
   check_floorplan: PASS (both levels; the top at 79.1% with the partitions)
   vt_share: PASS mce_top: SLVT 1.4% of 33676 standard cells (limit 32%)
   final_reports selftest: PASS, 10 of 10 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output (both final netlists)
   scan_shift: PASS, 24 chains, 21424 flops, 1471 shift cycles
   lockstep: PASS, 20 of 20 runs with no difference over 1310956 core_clk and 466100 hclk edges (0 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0]

Flat timing passes setup and hold in every session (func SS +11.3 ps,
against -30.5 ps in r21), so the test ports' budget is fixed. It fails on
the two egress slew pins and on the skew of ``core_clk`` across the
hierarchy at SS, 105.6 ps against 100 ps (88.1 ps in r21). The window runs
from ``u_cov_store.g_sram[3]``'s clock pin at 376.1 ps to the egress
FIFO's registers at 481.7 ps. The ECO's clock session keeps each SRAM up
to 45 ps ahead of its tree's mean for the macros' input hold, so the
SRAMs open the window, and the FIFO's registers close it 6.5 ps later than
r21's latest register.

What was not done
-----------------

* The slew pins and the skew are not fixed. The next attempts are a far
  distance of about 120 um for the ECO's unconditional repeaters, or a
  second repair and routing round after the ECO's routing, and a smaller
  SRAM lead now that the SRAM read no longer feeds the FIFO directly. Each
  reruns the ECO stage and the top's sign-off.
* The top was built once, so whether two checkouts give the same top from
  the tree on (r21) was not seen again. The tree builder keeps its
  ``-clk_nets`` in a set ordered by the nets' addresses. A trial with one
  ``clock_tree_synthesis`` call per net, in name order, stopped in the
  second call's characterization (``CTS-0065``, normalized values in the
  LUT out of range), so that is not the fix.
* ``make signoff`` did not run as one command. The top's views were
  committed between the build and its sign-off, as in r21.
