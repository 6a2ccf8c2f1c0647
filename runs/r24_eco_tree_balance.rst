r24: the late register tree, and far loads in the ECO
====================================================

Run r23 left the top with two misses, both made after its routing: four
pins over a slew limit in sign-off, and 105.6 ps of ``core_clk`` skew
across the hierarchy in flat timing. Run r24 changes only the ECO stage
and reruns it on r23's routed database, whose inputs are unchanged, so
the stages before it were not built again.

The late tree
-------------

Flat timing's window ran from the clock pin of covariance SRAM 3 at
376.1 ps to the egress FIFO's registers at 481.7 ps. The SRAMs are kept
up to 45 ps ahead of their trees for the macros' input hold, which had
only 20 ps to spare at FF, while their read paths had 195 ps of setup
slack. The late end was the register tree of the egress region, whose mean
stood 14.8 ps after the partitions' mean with two delay stages ahead of
its root, and whose worst leaf sat 40 ps of wire from its branch buffer.
The ECO's clock session added stages to early trees but never took one
from a late tree.

.. code-block:: text

   top_clock: slow top registers late 402.1 to 485.8 ps (83.7), early 345.9 to 417.8 ps (71.9)
   top_clock: slow register tree means 398.9 412.4 424.7 402.7 404.2 403.4 ps

A tree more than half a stage after the partitions' mean now loses the
stage next to its root, if it has one. Tried on r23's final database,
taking the stage off moved the egress tree to 397.3 ps, kept setup at
+13.4 ps, and left hold at FF at +10.0 ps on a port slice register. In
the ECO:

.. code-block:: text

   eco_clock: delay stages added ahead of the register trees 0 0 -1 0 0 0, removed: 1 core_clk_register_delay2_1
   top_clock: slow top registers late 399.9 to 459.1 ps (59.2), early 344.3 to 394.1 ps (49.8)

The SRAM lead was left as it was.

Far loads
---------

The four pins over the limit were the ends of long wires that the ECO
had not repeated:

.. code-block:: text

   output637/A              333.0 ps  one load 138.5 um from a BUFx3
   output699/A              331.2 ps  one load 138.6 um from a BUFx3
   u_site3/reg_wdata[28]    165.5 ps  a BUFx24 with one partition pin 11.8 um away and one 121.7 um away
   u_site0/grid_rd_addr[8]  160.4 ps  an ECO BUFx4f between two partition pins 26.5 and 91.9 um away

The ECO now repeats every load 120 um or more from its driver on a net of
up to seven loads, whatever its slew, with a buffer of its own halfway to
those loads. A repeater that drives a partition pin is a BUFx6f in place
of a BUFx4f, and a partition pin's limit takes twice the slew margin
(96 ps in place of 112 ps).

.. code-block:: text

   eco_repair: 468 long nets, 277 of them with a load 120 um or more away
   eco_repair: 349 repeaters on long nets

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - ECO: shift hold cells, wide-net buffers, long-net repeaters
     - 629, 25, 176
     - 579, 25, 349 (88 of them BUFx6f)
   * - after the ECO, setup at SS / hold at FF
     - +11.8 / +18.5 ps
     - +16.6 / +17.2 ps
   * - after the ECO, slew pins at SS / FF
     - 8 / 1
     - 0 / 0
   * - final stage, drivers moved to a faster Vt
     - 8
     - 0
   * - flat timing, func at SS: setup, slew pins
     - +11.3 ps, 2
     - +16.7 ps, 0
   * - flat timing, hold at FF (func, shift)
     - +10.8, +10.8 ps
     - +10.8, +10.8 ps
   * - ``core_clk`` skew across the hierarchy, SS / FF
     - 105.6 / 83.5 ps
     - 85.0 / 72.4 ps
   * - ``core_clk`` insertion, SS
     - 481.7 ps
     - 463.8 ps
   * - standard cells at the top
     - 33,676
     - 33,798

Sign-off
--------

The top's views were copied to ``views/`` from this build (its LEF did not
change), the ``electrical`` row left ``signoff/pending``, and the whole
sign-off ran with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 790 s
   PASS  slack        42 of 42 items passed, 794 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, antenna, faults, record

Setup is +16.6 ps at SS (``u_aligner.head_time`` into
``u_aligner.compare_older``), hold +17.2 ps at FF in both modes, IR drop
2.04% on VDD and 2.03% on VSS, and the slice draws 220.2 mW in the
workload (estimates, as they rest on the SRAMs' typical views). DRC passed
on its 203 windows, and LVS, routing, equivalence, the netlist against the
RTL, gate simulation, coverage (100% and 100%) and mutants (100% and 95%)
passed.

Project checks
--------------

.. code-block:: text

   flat_timing: PASS func slow: setup WNS 16.7 TNS 0.0 ps, hold WNS 35.6 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 463.8 ps, skew 85.0 ps
   flat_timing: PASS func fast: setup WNS 228.3 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 304.9 ps, skew 72.4 ps
   flat_timing: PASS shift slow: setup WNS 581.3 TNS 0.0 ps, hold WNS 24.8 TNS 0.0 ps, 0 slew and 0 capacitance pins
   flat_timing: PASS shift fast: setup WNS 587.3 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins
   clock_report: PASS mce_top slow (SPEF 6_final.spef): core_clk skew 81.5 insertion 462.6
   clock_report: PASS mce_top fast (SPEF 6_final.spef): core_clk skew 72.2 insertion 306.6
   vt_share: PASS mce_top: SLVT 1.4% of 33798 standard cells (limit 32%)
   check_floorplan: PASS (both levels)
   final_reports selftest: PASS, 10 of 10 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output (both final netlists)
   scan_shift: PASS, 24 chains, 21424 flops, 1471 shift cycles
   lockstep: PASS, 20 of 20 runs with no difference over 1310956 core_clk and 466100 hclk edges (0 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0]

What was not done
-----------------

* The top was not built again from its tree on, so the two changes were
  judged on r23's routed database only.
* ``make signoff`` did not run as one command. The top's views were
  committed between the build and its sign-off, as in r21 and r23.
* ``signoff run --release`` was not run.
