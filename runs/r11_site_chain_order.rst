r11: mce_site rebuilt with the scan chains ordered by clock leaf
================================================================

r08 routed at 54.9% utilization against the specification's 54%, and 5,763
of its cells were hold buffers. Most of them sat on scan hops. The chains
are stitched by location after global placement, before the tree exists, so
1,357 of the 3,935 hops joined flops on different leaf buffers. The flow's
constraints leave ``scan_en`` free, so the functional hold repair already
treats every hop as a path, and it brought each one to its 20 ps margin. A
shift margin of 30 ps then pulled 3,286 hops into the shift session, each
for another buffer.

.. code-block:: text

   r08  [INFO RSZ-0046] Found 1345 endpoints with hold violations.    (tree stage)
   r08  [INFO RSZ-0032] Inserted 2122 hold buffers.
   r08  [INFO RSZ-0046] Found 3286 endpoints with hold violations.    (shift session, 30 ps)
   r08  [INFO RSZ-0032] Inserted 3641 hold buffers.

The fix has two parts. ``flow/scripts/scan_restitch.tcl`` runs first in
the tree stage's hook, once the leaves exist. Each chain keeps its flops,
ports and ``scan_out`` buffer, and its flops are grouped by the net on their
clock pins. The groups follow each other in the order of their mean place in
the old chain, and each group is walked nearest flop first. The shift
margin goes back to the functional 20 ps, which every hop meets already.
A trial from r08's placement (copied build, global route only) gave 53.2% at
global route, and the partition was then rebuilt from the tree stage with
``make mce_site-final mce_site-views NUM_CORES=6`` on the committed flow.
Detailed routing took 59 minutes on six threads, on a loaded machine.

.. code-block:: text

   scan_restitch: hops to another leaf 1357 before, 243 after, 3891 flops moved, 6 buffers removed
   [INFO RSZ-0046] Found 658 endpoints with hold violations.          (tree stage)
   [INFO RSZ-0032] Inserted 1409 hold buffers.
   cts_shift_hold: before, fast hold WNS -52.8 ps
   [INFO RSZ-0032] Inserted 478 hold buffers.                         (shift session, 20 ps)
   worst slack max 29.54                                              (global route)
   [INFO DRT-0199]   Number of violations = 0.
   slow  setup WNS    28.4 TNS       0.0   hold WNS    44.2 TNS       0.0 ps
   fast  setup WNS   290.0 TNS       0.0   hold WNS    10.8 TNS       0.0 ps

The shift session's 97 endpoints are the crossings into the site domain,
where ``scan_clk`` reaches the site registers through the partition's own
clock mux, not scan hops. The chain wire grew from 7,172 um to 14,460 um,
since a leaf's flops lie in two of the old walk's columns.

The first whole sign-off run on the new files passed every check but the
record of figures (cell area 5,388 um2 against 5,660 recorded). The run was
repeated with ``--record`` and ended ``SIGNOFF PASS mce_site: 28 passed``
in 34 minutes on six threads. Its figures are in ``runs/signoff.csv``. The
SRAM views are typical only, so the timing, drop and power figures are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r11
   * - hops to another leaf
     - 1,357
     - 243
   * - functional / shift hold buffers (tree stage)
     - 2,122 / 3,641
     - 1,409 / 478
   * - utilization (routed, cells, taps and macros over the core)
     - 54.9%
     - 53.2%
   * - cell area
     - 5,660 um2
     - 5,388 um2
   * - setup at SS
     - +32.4 ps
     - +28.4 ps
   * - hold at FF (func and shift)
     - +16.8 ps
     - +10.8 ps (``u_grid.rd_addr_q[6]`` to an SRAM address pin)
   * - shift hold at SS
     - not recorded
     - +44.2 ps
   * - ``core_clk`` mean arrival at SS (sign-off)
     - not recorded
     - 253 ps
   * - drop, VDD / VSS
     - 0.38% / 0.40%
     - 0.38% / 0.40%
   * - power
     - 39.42 mW
     - 39.40 mW

Shift hold at FF ended at +10.8 ps after extraction, against the 20 ps
margin at the tree, so the tree to extraction change is at most 9.2 ps for
the hops, against 16 ps in r07, and the 4 to 6 ps that flat timing reads
worse than the partition alone still fit. Note that the reorder script was
changed once more after this run, to skip ports that lead into a hardened
block at the top. The partition has no such port, and its stamps were
refreshed by hand rather than rebuilding it.
