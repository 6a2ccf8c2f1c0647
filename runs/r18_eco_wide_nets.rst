r18: wide nets split in the ECO, on r17's routed top
=====================================================

r17 left 20 pins over the slew limit at SS, all loads of one net. This run
repeated r17's ECO stage on a copy of r17's routed top (``5_route.odb``),
with the wide-net split of commit "ECO: split wide nets whose extracted
slew is within the margin of the limit" and nothing else changed. It ran as
``make mce_top-eco NUM_CORES=8`` in a copy of r17's checkout with the new
``eco_repair.tcl``. The ECO's detailed routing took about 33 minutes.

Cause
-----

In r17 the net was ``net5967``, a placement repair buffer (BUFx6f) that
drives 22 AND-OR gates of lane 1's preload select, spread over 78 um. The
slew at the driver was 36 ps and at the far load 457 ps, so the wire's
resistance set it, not the driver:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
       22  50.00   36.03   45.13  671.15 v place5968/Y (BUFx6f_ASAP7_75t_L)
                  410.31  135.49  806.64 v place5967/A (BUFx2_ASAP7_75t_L)

The ECO's ``repair_design`` reported ``EST-0027 no estimated parasitics``
and saw every net that it created or changed without wires. It sized such
drivers up, which cannot help a wire-limited slew, and the net came out of
routing as it went in.

Fix
---

Before ``repair_design``, the ECO now reads the extracted slew at every
input pin. A signal net with eight or more loads and a load over 256 ps
(the 320 ps limit less the flow's 20% slew margin) has its loads sorted
along the net's long side and cut into groups of at most 20 um and 16
loads. Each group gets a BUFx4f (LVT) at its centre with ``insert_buffer``.
The legaliser then places the new buffers, as it does the other ECO cells.

.. code-block:: text

   eco_repair: net5967 split into 3 groups of its 22 loads
   eco_repair: net6867 split into 6 groups of its 94 loads
   eco_repair: 41 buffers on wide nets

Ten nets were split into 41 groups. Only 32 buffers went in, though: the
load pins were handed to ``insert_buffer`` as one list of names, whose
string doubled the escapes of bracketed instance names, so 159 loads were
not found. Nine groups got no buffer and some others kept part of their
loads on the old net, with nothing but warnings in the log:

.. code-block:: text

   [WARNING STA-0363] pin 'g_lane\\[0\\].u_lane.ring\\[13\\]\\[15\\]$_DFF_P_/SE' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

The commit "ECO split: find each load pin by its own name, and stop when a
load or a buffer is missing" finds each pin by its own name and stops the
session on a missing load or buffer. On this run's database it then
inserts all 41 buffers. The figures below are those of the 32. Routing on
the kept guides ended with no violation and no antenna violation.

Figures
-------

Both runs are the ECO stage's own figures on the extracted layout after
routing, which are estimates beside sign-off's.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - r17
     - r18
   * - pins over the slew limit at SS
     - 20
     - 1
   * - pins over the slew limit at FF
     - 19
     - 0
   * - setup WNS
     - -21.2 ps
     - -16.8 ps
   * - setup TNS
     - -272.7 ps
     - -194.3 ps
   * - hold WNS at FF
     - +17.7 ps
     - +17.5 ps

The setup miss is r17's path, the egress store's word select, which the
split does not touch. This run had no sign-off, no final stage and no
views; the next full build carries the change.
