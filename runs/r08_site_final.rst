r08: mce_site routed and signed off
===================================

``make mce_site-views NUM_CORES=6`` from synthesis, on the committed flow
with the settings that r07 led to: the two-row SRAM gap, M5 straps at
1.8 um, setup margin 30 ps and slew margin 20% at global route, a fanout
limit of 32 for repair at global route, a shift hold margin of 30 ps, and a
buffer at each ``scan_out`` port. The run took 72 minutes, 46 of them in
detailed routing. The SRAM views are typical only, so the timing figures
are estimates.

.. code-block:: text

   cts_post: slow setup WNS 30.1 TNS 0.0 hold WNS 45.2 ps
   cts_post: fast setup WNS 281.4 TNS 0.0 hold WNS 20.0 ps
   cts_shift_hold: before, slow hold WNS -68.0 ps
   cts_shift_hold: after, fast setup WNS 598.9 hold WNS 30.0 ps
   [INFO GRT-0018] Total wirelength: 266793 um      (no overflow)
   [INFO DRT-0199]   Number of violations = 0.
   slow  setup WNS    32.4 TNS       0.0   hold WNS    45.5 TNS       0.0 ps
   fast  setup WNS   284.1 TNS       0.0   hold WNS    16.8 TNS       0.0 ps

Unlike r07, setup gained 2 ps between global route and extraction, since
the fanout limit split the sine tables' address nets before routing.

The whole sign-off run on these files passed every check at the
partition. Its only failures were open items that no longer failed and
the missing record, so the open items for the partition were removed and
the run was repeated with ``--record``. That run ended
``SIGNOFF PASS mce_site: 27 passed`` in 35 minutes on five threads, and its
figures are in ``runs/signoff.csv``. The drop and power figures rest on the
macros' stated power and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r08
   * - setup / hold slack (SS / FF)
     - 0
     - +32.4 / +16.8 ps
   * - ``core_clk`` insertion and skew, SS
     - 350 and 80 ps (60 planned)
     - 295.1 and 31.6 ps
   * - ``site_clk`` insertion and skew, SS
     - 350 and 80 ps
     - 199.6 and 16.7 ps
   * - Gray bus delay and spread
     - 600 and 150 ps
     - 342.3 and 37.1 ps
   * - SLVT share
     - 32%
     - 4.6% of 44,316 cells
   * - utilization (cells, taps and macros over the core)
     - 54%
     - **54.9%**
   * - cells at synthesis, routed
     - 50,000
     - 37,611, 44,316
   * - static drop, VSS / VDD
     - 0.5%
     - 0.402% / 0.379% at the register file
   * - DRC markers, routing markers
     - 0
     - 0, 0 (38 of 187 windows drawn)
   * - power (sign-off figure)
     -
     - 39.4 mW

The utilization is over the 54% target. The shift hold session found 3,286
endpoints under its 30 ps margin, nearly every scan hop, since the
functional repair had left those at 20 ps, and it added 3,641 buffers
(5,791 hold buffers in all, 422 um2). At 20 ps it finds 100 endpoints and
adds 479 buffers (trial r09), so the margin must come down to 20 ps in the
next partition run. Run r07 ended shift hold at +4.3 ps at FF with that
margin.
