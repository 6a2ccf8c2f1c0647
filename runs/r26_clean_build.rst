r26: make signoff from a clean checkout
=======================================

Run r26 is the first run of ``make signoff`` as one command. A clean clone
of commit d2fc024 was given an empty build folder (a link to a cache
folder) and built both levels from synthesis to GDS and views, ECO
included, then ran the sign-off command at each level and the project's
own checks on the final databases:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record NUM_CORES=6

The flows ran on their pinned thread counts (six for the partition, eight
for the top) and the sign-off runs and own checks on six. Nothing was
copied into the build folder, and no view was committed during the run.

Time
----

.. list-table::
   :header-rows: 1

   * - step
     - start
     - took
   * - ``mce_site``, synthesis to views
     - 04:50
     - 2 h 08 min (detailed routing 84 min)
   * - ``mce_site`` sign-off, beside the top's flow
     - 06:58
     - 38 min
   * - ``mce_top``, synthesis to views
     - 06:58
     - 2 h 46 min (detailed routing 58 min, ECO 65 min)
   * - ``mce_top`` sign-off, beside the own checks
     - 09:44
     - 64 min (DRC ended last, at 3,852 s)
   * - the whole command
     - 04:50
     - 6 h 08 min, exit status 0

Equal to the committed build
----------------------------

Each stage's database was compared with the build that the committed views
came from: the partition's r21 build and the top's r25 build, both in
other work folders. Where two database files differed, the global route's
were compared by every net's guides and every instance's master, place and
orientation, the later ones as DEF, and the GDS files with KLayout's
layout comparison.

.. list-table::
   :header-rows: 1

   * - stage
     - ``mce_site`` against r21
     - ``mce_top`` against r25
   * - netlist, floorplan, placement
     - equal byte for byte
     - equal byte for byte
   * - tree, and the shift hold session
     - equal byte for byte
     - equal byte for byte
   * - global route
     - nets, guides and instances equal, database differs in internal order
     - nets, guides and instances equal, database differs in internal order
   * - detailed route
     - DEF equal, database differs in internal order
     - DEF equal, database differs in internal order
   * - ECO
     - (none)
     - DEF equal, logs equal line for line
   * - final stage
     - netlist equal byte for byte, GDS equal in layout, SPEF equal but for its date line
     - netlist equal byte for byte, GDS equal in layout, SPEF equal but for its date line
   * - LEF and Liberty views
     - equal byte for byte to ``views/``
     - equal byte for byte to ``views/``

In the partition's global route database, the first difference is a list
of object ids that is split differently between two owners (runs of 6 and
8 ids exchanged), while every net, guide and instance is the same. The
rest of the difference was not traced, since the layout that the next
stages read is equal.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mce_site: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 1278 s
   PASS  slack        42 of 42 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 3852 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, antenna, faults, record

The figures equal run r25's: setup +12.6 ps at SS, hold +16.3 ps at FF in
``func`` and +14.8 ps in ``shift`` (at the ``ahb_hrdata[8]`` output), and
220.3 mW for the slice in the workload (estimates, as they rest on the
SRAMs' typical views). The partition's equal run r21's: setup +28.4 ps,
hold +10.8 ps and 39.4 mW.

``runs/signoff.csv`` was written by both runs and came out equal to the
committed file.

Project checks
--------------

Every own check passed, with the figures of runs r21 and r25. The flat
timing report came out equal to r25's line for line, apart from its run
times.

.. code-block:: text

   flat_timing: PASS func slow: setup WNS 12.6 TNS 0.0 ps, hold WNS 39.6 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 478.3 ps, skew 83.5 ps
   flat_timing: PASS func fast: setup WNS 215.3 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 314.6 ps, skew 76.0 ps
   flat_timing: PASS shift slow: setup WNS 581.3 TNS 0.0 ps, hold WNS 32.2 TNS 0.0 ps, 0 slew and 0 capacitance pins
   flat_timing: PASS shift fast: setup WNS 587.3 TNS 0.0 ps, hold WNS 7.5 TNS 0.0 ps, 0 slew and 0 capacitance pins
   clock_report: PASS mce_site slow (SPEF 6_final.spef): core_clk skew 30.1 insertion 290.8, site_clk skew 14.9 insertion 196.3
   clock_report: PASS mce_top slow (SPEF 6_final.spef): core_clk skew 81.6 insertion 478.7
   clock_report: PASS mce_top fast (SPEF 6_final.spef): core_clk skew 75.6 insertion 316.3
   vt_share: PASS mce_top: SLVT 1.9% of 33907 standard cells (limit 32%)
   gray_report: PASS mce_site (SPEF 6_final.spef, propagated clocks): 3 buses, worst delay 312.8 ps (limit 600), worst spread 35.5 ps (limit 150)
   final_reports: PASS, 10 reports
   final_reports selftest: PASS, 10 of 10 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output, ID read 4d434531   (each final netlist)
   xcheck selftest: PASS, a reset synchronizer without its clear was caught
   scan_shift: PASS, 24 chains, 21424 flops, 1471 shift cycles
   lockstep: PASS, 20 of 20 runs with no difference over 1310956 core_clk and 466100 hclk edges (0 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0]

What was not done
-----------------

* The views in ``views/`` were committed from the earlier builds, not from
  this one. This run's views are equal to them byte for byte, and
  sign-off's ``rebuilt`` check passed at both levels.
* ``signoff run --release`` was not repeated on this build. It passed on
  run r25's build at both levels.
* The partition's three surviving control mutants stand as listed in the
  r17 record.
* ``scan_stitch.tcl`` still takes the nets whose buffers it removes from
  ``lsort -unique`` of their handles. Both levels' placements came out
  equal in this work folder, but an order by address may still change in
  another, so it stays listed.
