r25: the same top from every checkout, from the clock tree on
==============================================================

Two top builds from equal inputs in different folders came out equal
through placement and differed from the clock tree on (run r21), so a
clean checkout could not rebuild the committed views. Run r25 finds the
cause, removes it, and rebuilds the top from its tree with r24's ECO.

Cause
-----

The tree builder keeps the nets of ``-clk_nets`` in a set ordered by
their addresses. ``top_cts_pre.tcl`` makes the six register tree nets
itself, and a new net takes a freed slot of the net table first. The
pages that hold those slots lie at addresses that changed with the work
folder's path, and so did the order in which the trees were built. The
same placed database in two work folders gave:

.. code-block:: text

   /var/cache/ctsA   core_clk_registers1 host_clock core_clk_registers2 ... core_clk_registers5 core_clk_registers0
   /var/cache/ctsBB  core_clk_registers0 host_clock core_clk_registers2 ... core_clk_registers5 core_clk_registers1

A second order came from the script itself. It removes the buffers that
fed the partitions' ``scan_clk`` pins from a list of net handles sorted
with ``lsort -unique``, which orders them by address, and the order of
removal sets the slots that later cells and nets take. With the tree order
fixed alone, the two databases had the same cells, places and connections,
but two instances and two nets had swapped their slots.

Fix
---

* The seven nets that the tree builder is given (the six register trees
  and the ``hclk`` tree, whose existing net is made again) are made in
  fresh, consecutive slots of one page of the net table, 128 nets to a
  page. Spare nets take the freed slots and the rest of the page first and
  are removed after, so the set's order is the order in which the nets are
  made.
* The scan clock buffers are removed in the order found.

The tree stage's database (``4_1_cts.odb``) then came out byte for byte
equal in three work folders, at two and at eight threads (sha1 e1a53a8a),
and so did the database after the shift hold session. Global routing gave
the same figures, cells, places, connections and guides in two folders,
but 1,289 bytes of the two databases still differ, which was not traced.
Detailed routing and the later stages were not built twice.

Build
-----

The top was rebuilt from its tree on r23's placement (equal inputs),
with r24's ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 / r24
     - r25
   * - global route, worst slack at SS
     - +25.3 ps
     - +30.0 ps
   * - global route wire
     - 470,395 um
     - 470,743 um
   * - ECO: shift hold cells, wide-net buffers, long-net repeaters
     - 579, 25, 349
     - 609, 43, 346
   * - ECO clock session: delay stages
     - one taken off the egress tree
     - one taken off the egress tree, one added ahead of tree 0
   * - after the ECO, setup at SS / hold at FF
     - +16.6 / +17.2 ps
     - +12.6 / +16.3 ps
   * - after the ECO, slew pins at SS / FF
     - 0 / 0
     - 1 / 0, and 0 after the final stage moved its driver to a faster Vt
   * - final stage, drivers moved to a faster Vt
     - 0
     - 1
   * - flat timing, func at SS: setup, slew pins
     - +16.7 ps, 0
     - +12.6 ps, 0
   * - flat timing, hold at FF (func, shift)
     - +10.8, +10.8 ps
     - +10.8, +7.5 ps
   * - ``core_clk`` skew across the hierarchy, SS / FF
     - 85.0 / 72.4 ps
     - 83.5 / 76.0 ps
   * - ``core_clk`` insertion, SS
     - 463.8 ps
     - 478.3 ps
   * - standard cells at the top, SLVT share
     - 33,798, 1.4%
     - 33,907, 1.9%

Sign-off
--------

The top's views were copied to ``views/`` from this build (its LEF did not
change), and the whole sign-off ran with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2980 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, antenna, faults, record

Setup is +12.6 ps at SS (``u_grid_reader.res_prb`` into
``u_grid_reader.res_active``), hold +16.3 ps at FF in ``func`` and, in
``shift``, +15.9 ps between registers and +14.8 ps at the
``ahb_hrdata[8]`` output (the run's hold figure), IR drop 2.04% on VDD
and 2.03% on VSS, and the slice draws 220.3 mW in the workload
(estimates, as they rest on the SRAMs' typical views). Coverage was 100%
of lines and branches, and mutants 100% and 95% in control.

Project checks
--------------

.. code-block:: text

   flat_timing: PASS func slow: setup WNS 12.6 TNS 0.0 ps, hold WNS 39.6 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 478.3 ps, skew 83.5 ps
   flat_timing: PASS func fast: setup WNS 215.3 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 314.6 ps, skew 76.0 ps
   flat_timing: PASS shift slow: setup WNS 581.3 TNS 0.0 ps, hold WNS 32.2 TNS 0.0 ps, 0 slew and 0 capacitance pins
   flat_timing: PASS shift fast: setup WNS 587.3 TNS 0.0 ps, hold WNS 7.5 TNS 0.0 ps, 0 slew and 0 capacitance pins
   clock_report: PASS mce_top slow (SPEF 6_final.spef): core_clk skew 81.6 insertion 478.7
   clock_report: PASS mce_top fast (SPEF 6_final.spef): core_clk skew 75.6 insertion 316.3
   vt_share: PASS mce_top: SLVT 1.9% of 33907 standard cells (limit 32%)
   check_floorplan: PASS (both levels; the top at 79.1% with the partitions)
   final_reports selftest: PASS, 10 of 10 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output (both final netlists)
   scan_shift: PASS, 24 chains, 21424 flops, 1471 shift cycles
   lockstep: PASS, 20 of 20 runs with no difference over 1310956 core_clk and 466100 hclk edges (0 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0]

What was not done
-----------------

* Detailed routing, the ECO and the final stage were not built in a second
  folder, so the top is shown equal between checkouts only through its
  tree and, in figures and layout, its global route.
* ``make signoff`` did not run as one command. The top's views were
  committed between the build and its sign-off.
* ``scan_stitch.tcl``, which both levels run at placement, still takes the
  nets whose buffers it removes from ``lsort -unique`` of their handles,
  which orders them by address. It was left as it is, since a change
  rebuilds the partition, and the top's placements came out equal in two
  folders (r21), as did a clean rebuild of the partition.
* ``signoff run --release`` ran later on this build, at both levels, and
  passed: ``SIGNOFF PASS mce_site: 30 passed`` and ``SIGNOFF PASS mce_top:
  31 passed; not applicable: frozen, antenna, faults``, with the record
  check's figures equal to ``runs/signoff.csv``.
