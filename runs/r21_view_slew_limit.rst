r21: a transition limit in the partition's views, and the top rebuilt on them
=============================================================================

Flat timing now also checks slew and capacitance across the hierarchy. On
r20's final databases it found 80 pins over the 320 ps limit, 79 of them
just inside the partitions' pins, which the top's sign-off can't see,
since it reads each partition as a Liberty cell whose pins carry no limit.
The partition's views now give every data input a limit of 160 ps, and the
top was rebuilt from synthesis on them, in a clean clone, with a new ECO
step for long nets and a threshold voltage swap in the final stage.

The slew the partitions were given
----------------------------------

``write_timing_model`` writes no ``max_transition`` on a view's pins. The
top's repair and sign-off therefore left the wires into the partitions
alone, however slow they were, and the partitions' first cells (mostly the
shift hold buffers behind the register port) took what came:

.. code-block:: text

   flat, r20 databases, func SS (report_check_types -max_slew)
   u_site0/hold9816/A                    320.00  577.28 -257.28 (VIOLATED)
   u_site0/hold9897/A                    320.00  540.18 -220.18 (VIOLATED)
   ...
   slew over the limit on 80 pins, capacitance on 0 pins

At the top, 217 of the 592 partition input pins saw more than 128 ps, and
83 more than 320 ps. Most of them are the register port (``reg_wdata``,
``reg_addr``) and the grid read address, which fan out from the top's
centre to all four partitions.

``flow/scripts/write_views.tcl`` now adds ``max_transition : 160.0`` to
every data input of a view, at every corner. Half the cells' limit leaves
room for the wire inside the partition, and keeps the view's setup and hold
checks, which are characterised at a sharp edge, near what flat timing
reads. The partition's layout did not change, and its rebuilt views differ
from r20's in those lines alone. ``scripts/flat_timing.tcl`` counts slew
and capacitance misses in every session, and the final reports' self-test
gives it the partition with its widest buffered net driven by the weakest
inverter, which it must report.

How it ran
----------

A clean clone was built from synthesis (at 89a8863 for the partition, which
wrote its views at 54c00d5). The partition's views came out equal to the
committed ones byte for byte, and its sign-off passed again:

.. code-block:: text

   SIGNOFF PASS mce_site: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top's placement repair now put in 71 buffers (7 in r20) and its global
route repair 181 (143), nearly all on the nets into the partitions.

A second clone, with the partition's r20 build copied in, built the top as
well, to try the ECO and final stage changes ahead of the clean one. Both
top builds were equal through placement, but the tree builder handled its
seven clock nets in a different order in each (``CTS-0010`` lines), and
from there the databases differ. Global routing then ended at +3.2 ps in
the second clone and at -69.5 ps in the clean one, both on the egress
store's word select into the output FIFO. So the top is not reproduced
byte for byte from the tree on, although the tree's own figures were equal.

Long nets in the ECO
--------------------

After the ECO's routing, the second clone's top kept 11 pins over a limit:
8 partition pins at up to 234 ps (``reg_wdata``), reached by a single
BUFx2 60 to 110 um away, and the inputs of two egress port buffers at the
far end of 170 um of wire down the centre channel. The wide-net split
(r18) takes only nets of eight loads or more. The ECO now also repeats a
net of up to seven loads whose extracted slew is over the limit less the
margin, when its loads lie 40 um or more from the driver. A BUFx4f goes
halfway and takes over every load. In the second clone:

.. list-table::
   :header-rows: 1

   * - after the ECO's routing
     - without repeaters
     - with 125 repeaters
   * - setup at SS
     - -5.5 ps (TNS -24.1)
     - +8.8 ps
   * - hold at FF
     - +10.5 ps
     - +7.3 ps
   * - pins over a slew limit at SS
     - 11
     - 2

Most repeaters went on the egress channel's port nets and on single-load
nets in the band.

Threshold voltage in the final stage
------------------------------------

The final stage's hook now extracts the filled layout, moves the cells of
paths within 5 ps of a setup miss at SS, and the drivers of slew faults, to
a faster flavour, and takes every swap back should hold at FF fail. In the
second clone without repeaters it took setup from -5.5 to +17.2 ps with 33
cells and 10 drivers, hold unchanged. With repeaters no path was within
5 ps, and two drivers moved, which cleared the last two slew pins.

A first version found the driver of a partition's pin through
``get_pins`` with escaped brackets, which failed, so the driver is now
found from the database.

The clean build
---------------

The clean clone ran these steps, and ``make`` decided what ran from the
stamps. The clone was brought forward before the top's ECO stage and again
before its sign-off, and no input of an earlier stage changed in between.

.. code-block:: text

   make mce_top-route NUM_CORES=6                   # at 89a8863 and 54c00d5, both levels from synthesis
   make mce_site-signoff SIGNOFF_FLAGS=--record     # at 22a0b10
   make mce_top-views NUM_CORES=6                   # at 28d3b84, the ECO, final stage and views
   make abstracts                                   # the top's views committed at 825f033
   make mce_top-signoff SIGNOFF_FLAGS=--record      # at 825f033, beside the own checks

The partition's synthesis to views took 1 h 41 min on six threads. The
top's global routing ended at -69.5 ps, and the ECO and the final stage
took it to +6.5 ps:

.. code-block:: text

   eco_repair: shift repaired, func slow setup WNS -83.3 TNS -11669.1 hold WNS 46.9 TNS 0.0 ps, 76 slew pins
   eco_repair: 33 buffers on wide nets
   eco_repair: 124 repeaters on long nets
   eco_repair: 0 routing violations after detailed routing (0 by the router)
   eco_repair: after, func slow setup WNS -26.8 TNS -281.9 hold WNS 43.6 TNS 0.0 ps, 7 slew pins
   final_pre_report: 43 cells moved to a faster threshold voltage
   final_pre_report: 8 drivers of slew faults moved to a faster threshold voltage
   final_pre_report: setup at SS -26.8 to 6.5 ps, hold at FF 15.7 to 15.7 ps

The top's sign-off:

.. code-block:: text

   SIGNOFF FAIL mce_top (not signed off): 26 passed; failed: routing, drc, lvs; open: electrical; not applicable: frozen, antenna, faults, record
   fail rules/Corner_Spacing/M3: 2758 in .../routing/violations.txt (22,800 lines, mostly Min Area and Corner_Spacing on M2 to M5)
   fail rule/V1.M2.EN.2: 22515 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 74.676 170.253 um, on M2 at 392.154 171.495 um, on M2 at 200.634 198.333 um, on M2 at 128.814 210.213 um, on M2 at 128.814 211.527 um
   fail slew/func/SS: 3 pins over; worst output618/A 0.421 ns (at most 0.32), output555/A 0.3421 ns (at most 0.32)
   fail slew/func/FF: 2 pins over; worst output618/A 0.3874 ns (at most 0.32), u_site3/reg_wdata[22] 0.1626 ns (at most 0.16)

``output618/A`` and ``output555/A`` are egress port buffers, each reached
by one BUFx3 over 170 um of the centre channel. Neither net was repeated,
since before the ECO their extracted slew was under 256 ps. The ECO's
routing, which keeps the guides but lays the wires again, made them slower.
The routing, DRC and LVS faults point to one cause, found after the run. The
final stage's new hook extracted parasitics in the live session, ahead of
writing ``6_final.odb``, and ``extract_parasitics`` rewrote every signal
net's wire on the way. The router's patch metal went with it: the ECO's
database and the filled one carry 54,535 patch rectangles, and the final
DEF only 645, those of the supply nets. r20's final stage did not extract
there, and its final DEF kept 54,781. Hence 22,800 routing faults (mostly
``Min Area`` on M2 and ``Corner_Spacing`` on M2 to M5), 22,515 M2 enclosures
of V1 at DRC, and the five shapes that the GDS lacks, where a wire now ends
in a 3 nm stub with no extension:

.. code-block:: text

   - _08164_ ( u_grid_reader.vector\[31\]$_DFF_P_ D ) ( _46191_ Y ) + USE SIGNAL
     ...  ( * 170253 ) VIA23 ( 74670 * ) ( 74673 * 0 ) ;

The hook now writes a copy of the database, extracts it in a session of its
own and reads that SPEF for the swap. On the second clone's ECO database
the final DEF then kept 54,635 patch rectangles, and the swap gave the same
figures as before. The clean build's final stage was rerun with the fix,
and a partial sign-off of that layout passed the routing and LVS checks:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 354 s

DRC and the rest of the top's sign-off did not run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - setup at SS (sign-off)
     - +1.8 ps
     - +1.6 ps
   * - hold at FF (sign-off)
     - +16.5 ps
     - +14.9 ps
   * - pins over a slew limit at SS, top
     - 1
     - 3
   * - pins over the slew limit inside the partitions (flat, SS)
     - 79
     - 0
   * - flat timing, func SS setup
     - -13.2 ps
     - -30.5 ps
   * - flat core_clk skew, SS / FF
     - 88.5 / 67.7 ps
     - 88.1 / 67.0 ps
   * - flat core_clk insertion, SS
     - 488.8 ps
     - 475.2 ps
   * - flat shift hold at FF
     - +7.4 ps
     - +6.8 ps

Project checks
--------------

The own checks ran on the clean build's final databases, beside the top's
sign-off. The new self-test case, the partition's widest buffered net on
the weakest inverter, was caught with 134 pins over, the worst inside the
partitions. The other flat slew pins are the two egress pins that sign-off
reports too.

.. code-block:: text

   flat_timing: FAIL func slow: setup WNS -30.5 TNS -34.1 ps, hold WNS 43.6 TNS 0.0 ps, 2 slew and 0 capacitance pins, core_clk insertion 475.2 ps, skew 88.1 ps
   flat_timing: FAIL func fast: setup WNS 151.2 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 1 slew and 0 capacitance pins, core_clk insertion 307.2 ps, skew 67.0 ps
   flat_timing: FAIL shift slow: setup WNS 581.2 TNS 0.0 ps, hold WNS 39.0 TNS 0.0 ps, 2 slew and 0 capacitance pins
   flat_timing: FAIL shift fast: setup WNS 587.3 TNS 0.0 ps, hold WNS 6.8 TNS 0.0 ps, 1 slew and 0 capacitance pins
   clock_report: PASS mce_top slow (SPEF 6_final.spef): core_clk skew 88.1 insertion 477.4
   clock_report: PASS mce_top fast (SPEF 6_final.spef): core_clk skew 65.1 insertion 306.9
   check_floorplan: PASS (both levels; the top at 78.8% with the partitions)
   vt_share: PASS mce_top: SLVT 1.6% of 31318 standard cells (limit 32%)
   gray_report: PASS mce_site: 3 buses, worst delay 312.8 ps (limit 600), worst spread 35.5 ps (limit 150)
   final_reports selftest: PASS, 10 of 10 bad inputs caught
   xcheck: PASS 3000 core cycles after reset, no unknown control output (both final netlists)
   scan_shift: PASS, 24 chains, 20934 flops, 1471 shift cycles
   lockstep: PASS, 20 of 20 runs with no difference over 1310702 core_clk and 466010 hclk edges (77091 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0]

Flat timing at SS in ``func`` now fails by 30.5 ps on ``scan_in[1]`` into
``u_site0``'s chain input, by 2.4 ps on ``scan_in[16]`` into a top
register and by 1.2 ps on ``scan_in[2]``. These ports are idle in
``func``, and the constraints time them 440 ps after the mean clock
arrival, the same budget that a partition gives its own ``scan_in`` pins.
The top needs 130 to 190 ps from the north edge to a partition's pins, and
the view's scalar checks read the partition's chain inputs about 35 ps
better than flat timing. So the top's budget for these ports must leave
room for that wire. That change is to the top's constraints, which rebuilds
the top, so it was left for the next run.

What was not done
-----------------

* The top's whole sign-off was not run again after the fix of the final
  stage, only its routing and LVS checks.
* ``make signoff`` did not run as one command. The top's views change with
  every top build, and sign-off holds them equal to the committed ones, so
  they were committed between the views and the top's sign-off.
* The top is not reproduced byte for byte from the tree on (above).
* The test input ports' miss in flat timing at SS in ``func`` is not fixed.
* ``--record`` wrote the top's figures to the clean clone's
  ``runs/signoff.csv``, which was reset before it was copied. The file still
  holds r20's rows, and the top's r21 figures here are read from the run's
  report (setup +1.6 ps, hold +14.9 ps, 218.9 mW, 409,455 um of wire).
