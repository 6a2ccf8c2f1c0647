Makassar-CE runs
================

Every run that decided something, with its figures at SS (0.63 V, 100 C),
5% OCV and the specification's uncertainties. Placed timing uses ideal
clocks and estimated parasitics. Figures that rest on the typical-only SRAM
views, and the top's figures that rest on a placed partition's views, are
estimates. Hold is at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (cells, um2)
   * - r01
     - ``mce_site``
     - synthesis, first DSP
     - not timed
     -
     -
     -
     -
     - 36,707 cells, 4,719 um2 of cells
   * - r01
     - ``mce_top``
     - synthesis, three lanes
     - not timed
     -
     -
     -
     -
     - 29,518 cells
   * - r01
     - ``mce_top``
     - synthesis, two lanes
     - not timed
     -
     -
     -
     -
     - 27,459 cells
   * - r02
     - ``mce_site``
     - placement, SDFH barred from repair
     - -72.2
     - -906
     - not run
     - not run
     - not run
     - 37,502 cells, 5,045 um2
   * - r02
     - ``mce_site``
     - placement, 100 x 160 um core
     - -39.3
     - -483
     - -11.9 (ideal clocks)
     - not run
     - not run
     - 37,349 cells, 5,033 um2, 51.0%
   * - r03
     - ``mce_top``
     - placement
     - -195.5 (estimate)
     - -6,059
     - -28.3 (ideal clocks)
     - not run
     - not run
     - 29,295 cells, 4,072 um2
   * - r05
     - ``mce_top``
     - placement, retimed RTL
     - +15.8 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 26,905 cells at synthesis
   * - r06
     - ``mce_top``
     - placement, final floorplan
     - -12.5 (estimate)
     - -12.5
     - -28.6 (ideal clocks)
     - not run
     - not run
     - 27,783 cells, 3,984 um2
   * - r07
     - ``mce_site``
     - GDS, trial 3 (scratch floorplan and grid)
     - -7.0 (estimate)
     - -8.5
     - +14.1
     - 0
     - 0
     - 41,125 cells, 5,423 um2, 53.4%
   * - r08
     - ``mce_site``
     - GDS, signed off
     - +32.4 (estimate)
     - 0
     - +16.8
     - 0
     - 0
     - 44,316 cells, 5,660 um2, 54.9%
   * - r09
     - ``mce_site``
     - global route, shift hold margin 20 ps (trial)
     - +29.2 (estimate)
     - 0
     - not run
     - 0
     - not run
     - 41,355 cells, 53.5%
   * - r10
     - ``mce_top``
     - GDS, whole sign-off failed
     - -118.2 (estimate)
     - -20,020
     - -7.1
     - 0
     - 0
     - 30,681 cells, 78.6% with the partitions
   * - r11
     - ``mce_site``
     - GDS, chains ordered by clock leaf, whole sign-off passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0
     - 5,388 um2, 53.2%
   * - r12
     - ``mce_top``
     - RTL comparison diagnosed, no rebuild
     - not timed
     -
     -
     -
     -
     - unchanged
   * - r13
     - ``mce_top``
     - ECO on r10's routed top, routed again, no sign-off
     - -194.4 (estimate)
     - -5,219
     - +0.5
     - 0
     - 0
     - 1,394 cells added or resized
   * - r14
     - ``mce_site``
     - GDS from a clean checkout, whole sign-off passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0
     - 5,388 um2, 53.2%
   * - r14
     - ``mce_top``
     - GDS on r14's partition, whole sign-off open
     - -27.6 (estimate)
     - -1,393
     - -5.8 (shift)
     - 0
     - 0
     - 30,563 cells, 78.7% with the partitions
   * - r15
     - ``mce_top``
     - ECO stage on r14's routed top, routed on the kept guides
     - -20.3 (estimate)
     - -628
     - +18.6
     - 0
     - 0
     - 758 cells added, resized or moved
   * - r16
     - ``mce_top``
     - GDS before the ECO, the egress unit on one register tree
     - -75.0 (estimate)
     - -1,558
     - +8.5
     - 0
     - 0
     - 30,519 cells
   * - r17
     - ``mce_top``
     - GDS after the ECO stage, on r14's partition, whole sign-off open
     - -21.2 (estimate)
     - -273
     - +17.7
     - 0
     - 0
     - 31,263 cells, 78.7% with the partitions
   * - r18
     - ``mce_top``
     - ECO stage on r17's routed top, with the wide-net split
     - -16.8 (estimate)
     - -194
     - +17.5
     - 0
     - 0
     - 32 buffers on ten wide nets (41 meant)
   * - r19
     - ``mce_top``
     - global route, stopped with overflow (select registers, taken back)
     - -36.4 (after the tree, estimate)
     - -1,817
     -
     - 13,451 after two iterations
     -
     - 530,848 um of wire against 453,953
   * - r20
     - ``mce_site``
     - GDS from a clean checkout, views equal to r14's, whole sign-off passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0
     - 40,573 cells, 53.2% routed
   * - r20
     - ``mce_top``
     - GDS after the ECO with the whole split, whole sign-off open
     - +1.8 (estimate)
     - 0
     - +16.5
     - 0
     - 0
     - 31,295 cells, 78.7% with the partitions
   * - r21
     - ``mce_site``
     - GDS from a clean checkout, views with the input transition limit, whole sign-off passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0
     - 40,573 cells, 53.2% routed
   * - r21
     - ``mce_top``
     - GDS rebuilt on those views, ECO with long-net repeaters, Vt swap in the final stage, whole sign-off failed (patch metal lost in the final stage)
     - +1.6 (estimate)
     - 0
     - +14.9
     - 0
     - 25,207 at sign-off (patch metal lost)
     - 31,318 cells, 78.8% with the partitions
   * - r22
     - ``mce_top``
     - routed with the test ports' 200 ps budget, stopped in the ECO
     - -120.6 at global route (estimate)
     - -954.4
     - +19.4
     - 0
     - 0 (router)
     - 78.7% with the partitions at global route
   * - r23
     - ``mce_top``
     - GDS with the egress group word registers, whole sign-off open on ``electrical`` (the first run failed ``levels`` on the partition's older report)
     - +11.8 (estimate)
     - 0
     - +18.1
     - 0
     - 0 at sign-off
     - 33,676 cells, 79.1% with the partitions
   * - r23
     - ``mce_site``
     - r21's GDS, whole sign-off again at the top's new RTL, passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0
     - 40,573 cells, 53.2% routed
   * - r24
     - ``mce_top``
     - r23's routed database through the ECO again, with the late register tree's stage taken off and far loads repeated, GDS
     - +16.6 (estimate)
     - 0
     - +17.2
     - 0
     - 0 (router)
     - 33,798 cells, 79.1% with the partitions
   * - r25
     - ``mce_top``
     - rebuilt from the clock tree with the tree's nets in a fixed order and r24's ECO, GDS
     - +12.6 (estimate)
     - 0
     - +14.8
     - 0
     - 0 (router)
     - 33,907 cells, 79.1% with the partitions
   * - r26
     - ``mce_site``
     - GDS from a clean checkout in one ``make signoff``, layout and views equal to r21's, whole sign-off passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0
     - 40,573 cells, 53.2% routed
   * - r26
     - ``mce_top``
     - GDS from a clean checkout in the same ``make signoff``, layout and views equal to r25's, whole sign-off passed
     - +12.6 (estimate)
     - 0
     - +14.8
     - 0
     - 0 (router)
     - 33,907 cells, 79.1% with the partitions
   * - r27
     - ``mce_site``
     - r26's layout, views written again with sorted timing groups and hand-off constraints, whole sign-off passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0
     - 40,573 cells, 53.2% routed
   * - r27
     - ``mce_top``
     - r26's layout, final stage and views again, hand-off constraints equal to sign-off within 0.05 ps, whole sign-off passed
     - +12.6 (estimate)
     - 0
     - +14.8
     - 0
     - 0 (router)
     - 33,907 cells, 79.1% with the partitions
   * - r30
     - ``mce_site``
     - clean checkout of release 1.0.1, empty build folder, whole sign-off passed, equal to r27 byte for byte
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0 (router)
     - 40,573 cells, 53.2% routed
   * - r30
     - ``mce_top``
     - the same run, whole sign-off passed, every own check passed, hand-off constraints within 0.05 ps
     - +12.6 (estimate)
     - 0
     - +14.8
     - 0
     - 0 (router)
     - 33,907 cells, 79.1% with the partitions
   * - r33
     - ``mce_site``
     - clean checkout of release 1.2, empty build folder, views equal to release 1.0.1's byte for byte, whole sign-off passed
     - +28.4 (estimate)
     - 0
     - +10.8
     - 0
     - 0 (router)
     - 40,573 cells, 53.2% routed
   * - r33
     - ``mce_top``
     - release 1.2's top from its RTL in the same ``make signoff``, ECO stage, views, whole sign-off passed but ``rtl`` (open as the command's fault), every own check passed, hand-off constraints within 0.05 ps
     - +7.9 (estimate)
     - 0
     - +10.1
     - 0
     - 0 (router)
     - 33,929 cells, 79.1% with the partitions

ECO 1 runs on its own top, ``mce_top_eco1``, made from a copy of r27's
released top:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (cells, um2)
   * - r29
     - ``mce_top_eco1``
     - ECO stage routed, final stage, sign-off's frozen, equiv and the ECO's goals passed
     - +12.0 (estimate)
     - 0
     - +14.0
     - 0
     - 0 (router)
     - 600 cells added, none removed or moved, 679 nets rerouted
   * - r31
     - ``mce_top_eco1``
     - r29's database, whole sign-off passed but ``record``, own checks passed, views written
     - +12.0 (estimate)
     - 0
     - +14.0
     - 0
     - 0 (deck, judged rules)
     - 34,507 cells, 4,789.2 um2 of cells

Runs r29 and r31 have records of their own, and so has run r33, release
1.2.

Run r32, the miter proof of the top's surviving PRB averager mutant, has a
record of its own: equal to the design under the specified reset length
(unbounded, ABC's PDR), and two bad cases caught.

Run r28, the miter proofs of the partition's two surviving elastic buffer
mutants, has a record of its own: both equal to the design (unbounded, ABC's
PDR), and two bad mutants caught.

The function checks (r04) have their own record: 100% of lines and
branches at both levels, 100% of mutants caught. The RTL is frozen at the
commit that the README names, and coverage has run in CI since.

Each run has a record of its own in this folder, under its run number.
