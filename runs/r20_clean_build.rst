r20: both levels from a clean checkout, the top's setup met
=============================================================

This run took both levels through ``make signoff``'s targets in a clean
clone, with the ECO's wide-net split (r18) and its pin lookup fixed. The
partition was built from synthesis, and the top's stages up to routing came
from r17, since their inputs are unchanged. Sign-off passes the top's setup
and hold for the first time. One slew pin is left at the top, and the
project's flat timing finds two test input ports short in ``func``.

How it ran
----------

The clone was made at commit 2fb8ba8 and brought forward before each
level's step to the commits named below. No stage input of the partition
changed between them, and the Makefile's stamps decided what ran.

.. code-block:: text

   make mce_site-final mce_site-views NUM_CORES=6     # at 2fb8ba8, synthesis to views
   make mce_site-signoff SIGNOFF_FLAGS=--record       # at 4eeb8b3, again, since the first ran across the pull
   make mce_top-final mce_top-views                   # at 4eeb8b3, the ECO stage and the final stage
   make abstracts
   make mce_top-signoff SIGNOFF_FLAGS=--record        # at 59c7b33, after the stale setup row was removed
   make reports, then check-selftest-final xcheck-final scan-sim-final lockstep-final

The partition's synthesis to views took 2 h 07 min on six threads (detailed
routing 79 min). Its rebuilt abstract and Liberty views equal the committed
ones byte for byte, so the partition is r14's, and sign-off passed it:

.. code-block:: text

   SIGNOFF PASS mce_site: 29 passed; not applicable: frozen, antenna, levels, faults, record

For the top, the stamps of every stage from synthesis to detailed routing
equal those of r17's build. So r17's databases through detailed routing were
copied into the clone's build folder, and ``make`` ran the ECO stage (the
split changed its inputs), the final stage and the views. To check that
such a copy stands for a rebuild, the top was also built again from
synthesis to global routing in a second clean clone on the committed
partition views. Synthesis, floorplan and placement gave databases equal
byte for byte to r17's. The tree and global routing stages wrote logs equal
to r17's line for line and DEF equal byte for byte, and the tree's netlist
differed only in the order of one wire's declaration. Detailed routing was
not repeated. The ECO stage took 50 minutes on eight threads (detailed
routing 43), and the final stage and views about 8.

ECO
---

The split found the same ten nets as r18 and now put in all 41 buffers.
Routing on the kept guides ended clean, and the ECO's figures after
extraction met setup:

.. code-block:: text

   eco_repair: shift repaired, func slow setup WNS -57.9 TNS -3555.5 hold WNS 47.3 TNS 0.0 ps, 47 slew pins
   eco_repair: 41 buffers on wide nets
   eco_repair: 0 routing violations after detailed routing (0 by the router)
   eco_repair: after, func slow setup WNS 1.8 TNS 0.0 hold WNS 47.3 TNS 0.0 ps, 1 slew pins
   eco_repair: after, func fast setup WNS 164.8 TNS 0.0 hold WNS 16.5 TNS 0.0 ps, 0 slew pins

r17's worst path, the egress store's word select into the output FIFO, now
meets by 1.8 ps. The select net itself was not split. The repeater that
repair put on the path's long wire across the band sits elsewhere this time
and drives 22.0 fF instead of 28.4 fF, which took about 20 ps off that wire
and the gate after it:

.. code-block:: text

   r17:  28.4057  0.1426  0.0584  0.9746 v wire10066/Y (BUFx2_ASAP7_75t_L)
         3.7969   0.0464  0.1015  1.0761 v _40003_/Y (AO221x1_ASAP7_75t_L)
   r20:  22.0009  0.1102  0.0554  0.9702 v wire10107/Y (BUFx2_ASAP7_75t_L)
         3.5125   0.0437  0.0838  1.0539 v _40003_/Y (AO221x1_ASAP7_75t_L)

The ECO's repair and legalisation ran on a database with nine more split
buffers than r18's, and the run does not separate that from the routing's
own variation, so the margin is thin and not yet owed to a cause. The
flow's final report after fill read -0.1 ps at SS, on the ``m_axis_tready``
input into the egress port slice, where sign-off read +1.8 ps overall.

Sign-off
--------

The first top run failed on its pending list alone: the row for setup
still stood while nothing failed under it. With the row removed, the second
run ended as below.

.. code-block:: text

   SIGNOFF OPEN mce_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record
   fail slew/func/SS: 1 pins over; worst output594/A 0.3436 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r20
   * - setup at SS
     - -21.2 ps (24 endpoints)
     - +1.8 ps
   * - hold at FF
     - +17.7 ps
     - +16.5 ps
   * - pins over the slew limit at SS
     - 20
     - 1
   * - flat timing, func SS setup
     - -21.3 ps
     - -13.2 ps
   * - flat core_clk skew, SS / FF
     - 89.6 / 68.6 ps
     - 88.5 / 67.7 ps
   * - flat core_clk insertion, SS
     - 489.8 ps
     - 488.8 ps
   * - flat shift hold at FF
     - +9.6 ps
     - +7.4 ps

The last slew pin is ``output594/A`` at 0.344 ns: a BUFx2 repeater
(``wire10147``) drives 133 um of wire down the egress channel to the
``m_axis_tdata[24]`` port buffer. A faster Vt for the flagged drivers and
for the cells of paths within 5 ps of a miss, done in the final stage's
hook, was tried on a copy of this run's filled database. It took the flow's
setup figure from -0.1 to +8.1 ps with 43 cells swapped and hold
unchanged, but left the pin at 0.327 ns. ``repair_timing -sequence
vt_swap`` stopped with a segmentation fault on that database, so the swap
was written by hand. It is not part of the flow.

Project checks
--------------

``make reports`` and the checks after it ran on the final databases of
both levels:

.. code-block:: text

   flat_timing: FAIL func slow: setup WNS -13.2 TNS -13.9 ps, hold WNS 44.2 TNS 0.0 ps, core_clk insertion 488.8 ps, skew 88.5 ps
   flat_timing: PASS func fast: setup WNS 173.7 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, core_clk insertion 313.4 ps, skew 67.7 ps
   flat_timing: PASS shift slow: setup WNS 581.4 TNS 0.0 ps, hold WNS 39.0 TNS 0.0 ps
   flat_timing: PASS shift fast: setup WNS 587.4 TNS 0.0 ps, hold WNS 7.4 TNS 0.0 ps
   clock_report: PASS mce_top slow (SPEF 6_final.spef): core_clk skew 88.4 insertion 491.0
   clock_report: PASS mce_top fast (SPEF 6_final.spef): core_clk skew 67.8 insertion 315.3
   check_floorplan: PASS (both levels; partition 53.2%, channels 11.868 um)
   vt_share: PASS mce_top: SLVT 1.5% of 31295 standard cells (limit 32%)
   gray_report: PASS mce_site: 3 buses, worst delay 312.8 ps (limit 600), worst spread 35.5 ps (limit 150)
   final_reports selftest: PASS, 9 of 9 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output (both final netlists)
   scan_shift: PASS, 24 chains, 20934 flops, 1471 shift cycles
   lockstep: PASS, 20 of 20 runs with no difference over 1310702 core_clk and 466010 hclk edges (77091 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0]

Flat timing at SS in ``func`` fails on two test input ports, which the
constraints time in ``func`` as idle ports 440 ps after the reference
register's clock. ``scan_in[13]`` and ``scan_in[14]`` enter at the north
edge, and the top's input buffers (BUFx3) drive about 30 fF of wire to
``u_site3``'s pins at the east end, followed by the partition's five shift
hold buffers before the chain's first register:

.. code-block:: text

   440.0  898.0 ^ input external delay
    62.8  985.6 ^ input499/Y (BUFx3_ASAP7_75t_L)
   127.9 1113.5 ^ u_site3/hold10254/Y (BUFx2_ASAP7_75t_R)
                       -13.2   slack (VIOLATED)

Sign-off at the top reads the partition through its Liberty view and passes
these ports. r17's flat report gave only the worst path, so whether they
missed there too is not known. The top's input buffer and the wire are
r17's, which suggests they did. This has not been worked on.

The first ``make reports`` stopped ``make`` before the remaining checks, so
``make signoff`` now runs every own check and fails at the end.
