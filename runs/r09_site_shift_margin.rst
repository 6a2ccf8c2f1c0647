r09: mce_site with a shift hold margin of 20 ps (trial)
=======================================================

A copy of r08's build was run again from the clock tree with
``SHIFT_HOLD_SLACK_MARGIN=20`` on make's command line, everything else as
committed, to see where r08's extra utilization came from. The trial was
stopped in detailed routing, so its figures are from global route.

.. code-block:: text

   cts_shift_hold: before, fast hold WNS -52.1 ps
   [INFO RSZ-0046] Found 100 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 479 hold buffers.
   cts_shift_hold: after, fast setup WNS 598.9 hold WNS 20.0 ps
   [INFO GRT-0018] Total wirelength: 259053 um      (no overflow)
   worst slack max 29.24

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (30 ps)
     - r09 (20 ps)
   * - shift hold endpoints repaired
     - 3,286
     - 100
   * - shift hold buffers
     - 3,641
     - 479
   * - cells after global route repair
     - 44,316 (final)
     - 41,355
   * - utilization
     - 54.9% (final)
     - 53.5% (global route)

The functional repair leaves every scan hop at its 20 ps hold margin, so a
larger shift margin pulls nearly all hops into the shift session. The
shift margin goes back to 20 ps in the next partition run. Whether shift
hold at FF then stays positive after extraction is not known from this
trial; r07 ended at +4.3 ps with the same margin.
