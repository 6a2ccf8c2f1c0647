r10: mce_top from synthesis to GDS on the routed partition
===========================================================

``make mce_top-final`` in the committed build, on the views of the
partition of r08. The SRAM views are typical only, so every timing figure
is an estimate. The top took five attempts at the clock tree and global
route stages, each stopped by a placement or routing fault found in the
previous one.

Clock tree
----------

The first attempt's shift hold session found 4,818 endpoints and its 5,688
buffers did not fit around the lanes (DPL-0036). Most came from crossings
between ``hclk`` and ``core_clk``, which are one clock (``scan_clk``) in
shift, and whose trees were 200 ps apart. The ``hclk`` tree is now delayed
to ``core_clk``'s mean, and the shift margin is 20 ps, as r09 found for the
partition. The session then repaired 135 endpoints with 246 buffers.

Holding the covariance SRAMs at their registers' arrival needed about 8,700
hold buffers in a trial layout, so the SRAMs are clocked about 90 ps
early. Their inputs have at least 360 ps of setup slack.

.. code-block:: text

   H-tree pins 152 to 176 ps from the port, branches within 12.4 ps (OCV)
   top registers' mean +2.9 ps from the partitions' mean
   2,251 functional and 246 shift hold buffers
   SS setup WNS -26.4 ps (scan_out[2]), hold +47.3 / +20.0 ps (SS / FF)

These figures use placement parasitics.

Global route
------------

On the first floorplan a global route probe overflowed in 571 tiles, all
but six horizontal. The placer had filled the centre channel with 3,847
egress cells, whose nets could only leave sideways over the partitions,
where no horizontal layer is free. Soft blockages over the channels moved
the congestion to the west SRAM group (1,165 tiles): the egress reads a
6:1 mux of the six SRAMs' words, and the west group's read data crossed two
SRAMs to the middle. Mirroring the west group brought it to 22 tiles, and
a layer reserve of 0.15 instead of 0.25 on M4 to M7 to none.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflowed tiles
   * - first
     - 571
   * - channel blockages
     - 1,165
   * - west group mirrored
     - 22
   * - and M4 to M7 reserve 0.15
     - 0

The repair at global route took setup from -338.7 ps to +8.2 ps, but its
legalisation failed twice at the north end of the west group's 8 um pin
channel (DPL-0036, 42 and 46 cells), so the hook now leaves that repair
out. At global route parasitics, without repair, setup reads -266.5 ps
(TNS -6,619 ps) at SS. The H-tree's branches drifted to 29.8 ps of
mismatch, against 15, because the router gave the two halves of the trunk
different layers, and the skew across the hierarchy reached 122.9 ps
against 100.

Detailed route, final and sign-off
----------------------------------

Detailed routing on 14 threads took 30 minutes and ended with no
violations (14,695 after the first pass, 2,788 after the second). The
first whole sign-off run could not read the final netlist, because the
H-tree's nets carried the names of their buffers, so the final stage now
renames such nets (28 of them) before the netlist is written.

.. code-block:: text

   slow  setup WNS  -247.8 TNS  -21212.2   hold WNS    51.7 TNS       0.0 ps
   fast  setup WNS   -94.5 TNS    -263.9   hold WNS    -7.1 TNS     -71.1 ps

The whole sign-off run on the renamed layout ended
``SIGNOFF FAIL mce_top`` after 25 minutes on 12 threads. Every check of
function, logic (but rtl), placement, routing, grid, power, DRC and LVS
passed. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - miss
   * - slack
     - setup -118.2 ps at SS (482 of 12,412 endpoints), egress outputs
       -249.2 ps, hold -7.1 ps at FF in 27 lane registers, shift output
       hold -0.2 ps
   * - electrical
     - slew over 0.32 ns on 99 pins at SS, worst 1.121 ns
   * - clocks
     - ``core_clk`` port skew 44.7 ps against 44.4 ps, one register
   * - ir
     - VSS 4.13% against 2.5% at the west group's pin channel, with the
       partitions loaded only by their Liberty views
   * - rtl
     - 390 registers' next states and 40 macro inputs differ from the RTL
       over random cycles, not diagnosed
   * - levels
     - the partition's final stage had run again after its sign-off run

The timing and slew misses are the repair at global route that the hook
leaves out. The next run must widen the west group's pin channel so that
the repair's legalisation fits, and fix the H-tree's layers so that its
branches stay matched after routing.

The project's own reports on the final databases:

.. code-block:: text

   FAIL  flat_timing     func SS setup -248.8 ps, func FF hold -7.1 ps,
                         shift FF hold -35.5 ps, core_clk skew 145.6 ps
                         (top 353 to 499 ps, partitions 421 to 462 ps),
                         insertion 499.1 ps
   pass  floorplan_top   channels 11.868 um, utilization 78.6%
   pass  vt_top          SLVT 0.4% of 30,681 cells
   xcheck: PASS 3000 core cycles after reset, no unknown control output
   scan_shift: PASS, 24 chains, 20934 flops, 1471 shift cycles

Flat timing reads the top's shift hold 28 ps worse than the top's own run,
which sees the partitions only through their views. The reports' self-test
(``make check-selftest-final``) caught all six bad copies made from the
two final databases.

The partitions' load then went into the bump file (39.4 mW each, from the
partition's recorded run), and the partition's sign-off run was repeated
on its regenerated files (``SIGNOFF PASS mce_site: 27 passed``, figures
unchanged). The top's whole run was repeated with ``--record`` and ended
``SIGNOFF OPEN mce_top (not signed off): 24 passed; open: rtl, ir, slack,
clocks, electrical`` in 21 minutes on 14 threads. Levels now passed. With
the partitions drawing their power, the sign-off power is 219.1 mW and the
VSS drop 6.31% (44.2 mV) at the same place, so the top's mesh and bump
pitch need another look. The drop and power figures rest on the macros'
stated power and are estimates.
