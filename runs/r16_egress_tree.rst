r16: trunk repeaters, the scan_clk H-tree, and the egress unit on one tree
==========================================================================

The top was built again from r14's placement with three changes to
``top_cts_pre.tcl``, each aimed at one of r14's misses (5 threads, in
``build``):

* A repeater halfway along each half of the H-tree's trunk. In r14 the
  router gave the west half M4 (20.3 ohm/um) and the east half mostly M6
  (11.9 ohm/um), and the west branch reached its partitions 13 ps after the
  east one. A wire's own delay grows with the square of its length, so two
  56 um pieces take a quarter of that difference each.
* A second H-tree of the same cells and wire for the partitions'
  ``scan_clk`` pins, fed beside the clock mux from the net that enters the
  mux's gate. In r14 repair had left those pins on two buffers from the port,
  and in ``shift`` they saw the edge 20 to 86 ps before the ``core_clk``
  pins did at FF, which made flat timing miss hold by 38.8 ps at the
  site-to-core synchronizers.
* The egress unit kept whole on the register tree of its registers' mean
  x, so that the word select and the output FIFO would share their clock
  down to the leaves instead of meeting across two trees with 5% OCV on
  each branch.

What the tool said
------------------

.. code-block:: text

   top_cts_pre: scan_clk H-tree from _46178_'s input net492, 2 buffers removed
   top_cts_pre: core_clk sinks moved to the register trees: 0:409 (tap 0), 1:443 (tap 1), 2:2392 (tap 2), 3:402 (tap 3), 4:654 (tap 1), 5:803 (tap 2)
   flat_timing: FAIL func slow: setup WNS -75.0 TNS -1558.4 ps, hold WNS 32.6 TNS 0.0 ps, core_clk insertion 502.8 ps, skew 136.1 ps (121 s)
   flat_timing: PASS shift fast: setup WNS 587.4 TNS 0.0 ps, hold WNS 2.0 TNS 0.0 ps (84 s)

The repeaters and the second H-tree did what they were for. The four
partitions' registers now lie within 7 ps of each other at SS (430.6 to
437.4 ps at the earliest register, against 22 ps apart in r14), and flat
shift hold at FF went from -38.8 to +2.0 ps.

The egress tree failed. The unit spans x 180 to 342 um, and its 2,392
registers on the tree from the east tap came out 75 ps apart after
routing: leaves by the root at 426 ps, leaves at the east end at up to
505 ps. That tail alone put the flat skew at 136.1 ps. Setup at SS fell to
-75.0 ps, on another path: the read data of SRAM 3 (``rd_out[167]``) run
unbuffered 167 um west to the egress mux, and this routing took 382 um of
wire for it, mostly on M2 to M5, where r14 took 249 um, mostly on M6.

.. list-table::
   :header-rows: 1

   * - figure (final stage, before the ECO)
     - r14
     - r16
   * - func SS setup WNS (ps)
     - -27.6
     - -75.0
   * - flat ``core_clk`` skew at SS / FF (ps)
     - 101.4 / 89.3
     - 136.1 / 106.1
   * - partitions' registers apart at SS (ps)
     - 22
     - 7
   * - flat shift FF hold (ps)
     - -38.8
     - +2.0

The ECO stage then ran on this database. Its first routing session stopped
on one net without guides that was 6.6 um long, between two hold buffers,
above the 5 um that the session then allowed for made guides, so the limit
is now 30 um. The stage was not run again on this database, since the
next build replaced it.

The next build (r17) keeps the repeaters and the second H-tree and takes
the egress unit back to the four regions split at x.
