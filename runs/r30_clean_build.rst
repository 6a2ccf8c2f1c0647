r30: release 1.0.1 from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6`` ran on a clean clone of
commit 7e53296, release 1.0.1 with the ECO 1 sources beside it (which that
commit's Makefile does not read), with an empty build folder. It built both
levels from synthesis to GDS and views, the top's ECO stage included, then
ran the sign-off command at each level and the project's own checks.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - took
   * - ``mce_site``, synthesis to views
     - 00:08
     - 1 h 53 min (detailed routing 76 min)
   * - ``mce_site`` sign-off, beside the top's flow
     - 02:01
     - 38 min
   * - ``mce_top``, synthesis to views
     - 02:01
     - 2 h 23 min (detailed routing 48 min, ECO 52 min)
   * - ``mce_top`` sign-off, beside the own checks
     - 04:24
     - 49 min (DRC ended last, at 2,949 s)
   * - the whole command
     - 00:08
     - 5 h 11 min, exit status 0

Two other jobs ran beside it for most of the time: ECO 1's sign-off runs of
record r31 (three and four threads) and a formal proof (record r32).

Equal to the committed build
----------------------------

Every file that run r27 left was compared with this run's. The netlists of
both levels, both levels' LEF and three Liberty views, the top's final SDC,
both chain reports and the top's final DEF came out equal byte for byte,
and the six hand-off SDC files of each level equal to ``views/``. Sign-off's
``rebuilt`` check passed at both levels (10 of 10 each), and the figures it
wrote to ``runs/signoff.csv`` are the committed ones.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mce_site: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
----------

.. code-block:: text

   final_reports: PASS, 10 reports
   final_reports selftest: PASS, 10 of 10 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output, ID read 4d434531
   xcheck selftest: PASS, a reset synchronizer without its clear was caught
   scan_shift: PASS, 4 chains, 3939 flops, 1471 shift cycles
   scan_shift: PASS, 24 chains, 21424 flops, 1471 shift cycles
   lockstep: PASS, 20 of 20 runs with no difference over 1310956 core_clk and 466100 hclk edges (0 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0], in 1074 s

The reports gave r27's figures line for line: flat timing in four
sessions, clock skew and insertion at both levels (top ``core_clk`` 81.6
and 478.7 ps at SS), floorplan, SLVT shares of 5.4% and 1.9%, and the Gray
buses at 312.8 ps and 35.5 ps.

``make handoff-check NUM_CORES=6`` on this build then timed both levels
from the hand-off views alone and compared every slack with this run's
sign-off reports, and its self-test, with the top's egress budget moved by
20 ps, failed as it must:

.. code-block:: text

   handoff_compare: PASS 66 figures, largest difference 0.05 ps (limit 1.0 ps)
   handoff-check: selftest PASS, FAIL 66 figures, largest difference 20.00 ps (limit 1.0 ps)

The whole command took 5 h 11 min on this machine, against 6 h 08 min for
run r26 with the same schedule.
