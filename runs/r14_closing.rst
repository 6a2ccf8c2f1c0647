r14: both levels rebuilt from a clean checkout, and the top on the new partition
================================================================================

r14 is the closing run of this release. It rebuilt both levels from
nothing in a clean checkout of commit 086fd93: the partition with its
chains ordered by clock leaf (r11's flow), and the top on that partition's
views with r10's fixes in place (the west SRAM group's pin channel widened
to 16 um, the repair at global route restored, six register trees, the
bumps of both rails in rows 50 um apart, the M8 mesh moved under the north
edge). The steps of ``make signoff`` ran one by one:

.. code-block:: text

   make mce_site-signoff NUM_CORES=6                  # at 086fd93
   make mce_top-final mce_top-views NUM_CORES=8       # at 086fd93
   signoff run build/mce_top.toml -j 6 --record ...   # at d2b8cad, as make mce_top-signoff
   make reports lockstep-final check-selftest-final xcheck-final scan-sim-final NUM_CORES=2

The commits after 086fd93 touch no stage input: they add the top's
committed abstracts with their ``[[rebuilt]]`` entries, the ECO target, the
open items and documents, so the content stamps left every stage as built.

The partition
-------------

The partition came out as r11 did, cell for cell. Its tree stage inserted
the same 1,409 and 478 hold buffers, and the rebuilt LEF and Liberty equal
the committed abstracts (``rebuilt`` passed). Detailed routing took 61
minutes on six threads, and the whole sign-off run ended
``SIGNOFF PASS mce_site: 30 passed`` with r11's figures (setup +28.4 ps at
SS, hold +10.8 ps at FF, 53.2% utilization, 39.4 mW, 0.40% drop).

The top
-------

The top took 66 minutes from the start of its synthesis to its views. With the pin channel
at 16 um the repair at global route legalised, and global routing ended
with no overflow:

.. code-block:: text

   top_clock: slow every core_clk register 350.8 to 420.7 ps, skew 69.9 ps
   [INFO RSZ-0032] Inserted 1824 hold buffers.
   [INFO RSZ-0032] Inserted 253 hold buffers.                  (shift session)
       final |       0 |     227 |        0 |      0 |     2 |    +0.0% |   20.731 |    -1806.9 | ...
   [INFO RSZ-0032] Inserted 245 hold buffers.                  (global route)
   [INFO DRT-0199]   Number of violations = 0.                 (38.5 minutes, 8 threads)
   slow  setup WNS   -27.6 TNS   -1393.0   hold WNS    42.0 TNS       0.0 ps
   fast  setup WNS   172.4 TNS       0.0   hold WNS    13.6 TNS       0.0 ps

The whole sign-off run, with ``--record``, ended
``SIGNOFF OPEN mce_top (not signed off): 26 passed; open: rtl, slack,
clocks, electrical`` in 47 minutes on six threads, and its figures are in
``runs/signoff.csv``. The first whole run, without
``--record``, had also failed ``ir``, because the drop now meets its share
and the open item for it had to go, and ``record``, whose setup figure was
r10's.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r14
   * - setup at SS, inside the top / at the egress outputs
     - -118.2 / -249.2 ps
     - -27.6 ps (146 endpoints) / met
   * - hold at FF, func / shift
     - -7.1 / -0.2 ps
     - +13.6 / -5.8 ps (4 endpoints)
   * - pins over the slew limit at SS
     - 99, worst 1.121 ns
     - 25, worst 0.416 ns
   * - ``core_clk`` port skew
     - 44.7 ps against 44.4 ps
     - within its limit
   * - static drop, VDD / VSS
     - within / 6.31%
     - 2.04% / 1.94%
   * - skew across the hierarchy at SS (flat timing)
     - 145.6 ps
     - 101.4 ps
   * - insertion from the port at SS (flat timing)
     - 499.1 ps
     - 466.5 ps
   * - flat shift hold at FF
     - -35.5 ps
     - -38.8 ps
   * - power, sustained workload
     - 219.1 mW
     - 218.8 mW

What is left
------------

Every setup miss starts at the egress store's word select,
``u_egress.data_sram[0]``, which selects among the covariance SRAMs' read
words for the output FIFO. It drives 75 loads through two buffers, and
one AND gate at the end of 55 fF of wire across the band takes 170 ps. The
select hangs on the east register tree and reaches its clock pin at
433.2 ps, while the FIFO register that captures is on the west tree at
381.5 ps, so the path also pays 52 ps of skew between the trees:

.. code-block:: text

   u_egress.data_sram[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)   433.22
   place6634/Y (BUFx10_ASAP7_75t_L)          75 loads          624.01
   _41281_/Y (AND2x2_ASAP7_75t_R)                               793.79
   u_egress.fifo_mem[1][29]$_DFFE_PP_/D                        1259.81
   clkbuf_leaf_53_core_clk_registers1 ... fifo_mem[1][29]/CLK  1270.41
                                          slack (VIOLATED)      -27.61

The register trees' means after the tree stage spread from 362.4 to
397.6 ps, and the egress sits across the boundary of two of them. The next
top build should put the egress on one tree, or balance the trees to each
other and not only to the partitions' mean.

The skew across the hierarchy is 101.4 ps, 1.4 ps over, from the top's
registers alone (late arrival 365.1 to 466.5 ps), and the partitions'
windows differ by 22 ps between ``u_site0`` and ``u_site3`` after routing,
where the H-tree's taps matched within 1.5 ps at the tree stage. The
H-tree's layers are still the router's choice.

Flat timing in ``shift`` at FF misses hold by 38.8 ps at ten inputs of
site-to-core synchronizers, such as
``u_site1/u_ingress.u_write_gray_sync.sync_stage1[1]``. In the top
``scan_clk`` reaches the partition's ``scan_clk`` pin through two buffers
at 101.9 ps, and its ``core_clk`` pin through the scan mux and the H-tree at
213.4 ps, while the partition's own run times both pins from the same
instant. The top's ``scan_clk`` feed to each partition needs the H-tree's
delay, which the top's clock script does not yet give it.

The egress data reach their pins at the south end of the centre channel,
165 um from the port slice, with no repeater in the channel, so the
output buffers at the pins see up to 0.416 ns of slew against 0.32 ns.

The project's own reports:

.. code-block:: text

   FAIL  flat_timing      flat_timing: FAIL in 2 of 4 sessions (func slow, shift fast)
   pass  clock_site_slow  core_clk skew 30.1 insertion 290.8, site_clk skew 14.9 insertion 196.3
   pass  clock_site_fast  core_clk skew 22.9 insertion 171.7, site_clk skew 14.0 insertion 108.6
   FAIL  clock_top_slow   core_clk skew 101.3 insertion 468.8
   pass  clock_top_fast   core_clk skew 88.9 insertion 314.1
   pass  floorplan_site   utilization 53.2%, at most 54%
   pass  floorplan_top    channels 11.868 um, utilization 78.7%
   pass  vt_site          SLVT 5.4% of 40573 standard cells
   pass  vt_top           SLVT 1.0% of 30563 standard cells
   pass  gray_site        3 buses, worst delay 312.8 ps, worst spread 35.5 ps
   lockstep: PASS, 20 of 20 runs with no difference over 1310702 core_clk and 466010 hclk edges
   final_reports selftest: PASS, 9 of 9 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output, ID read 4d434531   (the partition netlist, then both)
   xcheck selftest: PASS, a reset synchronizer without its clear was caught
   scan_shift: PASS, 24 chains, 20934 flops, 1471 shift cycles

The SRAM and register file views are typical only, so the timing, power
and drop figures are estimates.
