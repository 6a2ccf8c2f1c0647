r13: repair on the routed top, and its routing
==============================================

The ECO stage (``flow/scripts/eco_shift_hold.tcl``, ``eco_repair.tcl`` and
``eco_route.tcl``) ran on a copy of r10's routed top in a build folder of
its own, and ORFS's ``do-finish`` then ran on the result there. The
partition's views are r10's. The stage's first version repaired and
legalised the top, but its detailed routing of the changes never finished.

Why the incremental routing failed
----------------------------------

The first version removed the wires of the 2,699 nets that the repair had
touched and routed the database with every other net's wires kept. The
router's first pass ended with over a million violations, thousands of
nets reported open, and a crash:

.. code-block:: text

   Completing 100% with 1341763 violations.
   Error: u_cov_store.g_sram\[5\].u_sram.rdata\[98\] 3 pin not visited #guides = 39
   Error: checkConnectivity break, net s1_axis_tuser[11]
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The number after ``#guides`` is the count of the net's own wires and vias in
the router's connectivity check, not of its guides. Every net of the
repaired database with more than one pin had its guides stored in the
database, where ORFS's ``detailed_route`` reads them (``route.guide`` is
written for reference only). Of the 5,499 nets reported open, 5,488 had
kept their wires and 11 were new.

The router takes a net that still has wires as routed and, in its first
three passes, routes only the others. A control run on r10's database
without any change stopped in the first pass too, on a pin of a net that
kept its wires:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.u_port_slice.out_data\[119\]$_DFFE_PP_/SE does not have access point

So the fault lies in the router's handling of kept wires on this database,
not in the guides that the incremental global route leaves. We did not go
further into the router. The stage now removes the wires and guides of
every signal net, the clock nets' too, after the repair and legal
placement, and routes the whole top again from a full global route with
the flow's settings. The power grid's special wires stay.

The stage
---------

Each repair now starts only from a violation and then works to the flow's
margins, so that a database without violations passes through unchanged.
When no cell and no net has changed, the last session copies the routed
input as it stands and does not route. The partition's routed database
went through all three sessions that way in 3 minutes on one thread, and
the result was byte-identical to the input.

On the top, the shift session put in 840 cells (hold -7.1 to +20.0 ps at
FF), and the functional session 125 buffers on 177 nets for slew, 200
resized cells for setup and 170 hold buffers. Legalisation moved only the
1,394 new and resized cells. The global route had no overflow (481,063 um
against r10's 475,236 um).

Detailed routing on 6 threads took 45 minutes and ended with no
violations (9,795 after the first pass, 2,424 after the second), and
``check_antennas`` found none. The routing session took 58 minutes in all,
the shift and repair sessions 2 and 4.

.. code-block:: text

   eco_repair: 0 routing violations after detailed routing (0 by the router)
   eco_repair: after, func slow setup WNS -194.4 TNS -5218.8 hold WNS 46.5 TNS 0.0 ps, 82 slew pins
   eco_repair: after, func fast setup WNS -6.8 TNS -6.8 hold WNS 0.5 TNS 0.0 ps, 48 slew pins
   eco_repair: after, shift fast setup WNS 597.9 TNS 0.0 hold WNS -0.5 TNS -0.5 ps, 48 slew pins

The figures below come from RCX extraction in each session. The ``before``
column is r10's routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - func SS setup WNS / TNS (ps)
     - -250.4 / -21,223.9
     - -194.4 / -5,218.8
   * - func FF setup WNS / TNS (ps)
     - -91.6 / -255.3
     - -6.8 / -6.8
   * - func hold WNS at SS / FF (ps)
     - +51.7 / -7.1
     - +46.5 / +0.5
   * - shift hold WNS at FF (ps)
     - -7.1
     - -0.5
   * - pins over the slew limit at SS / FF
     - 99 / 57
     - 82 / 48
   * - routing violations
     - 0
     - 0

The setup repair expected +23.3 ps at SS by its own estimate, against the
-194.4 ps that extraction reads after routing. We have not traced that
gap.

Open points
-----------

The repair session reads the shift session's database, in which the 1,660
nets that the shift repair touched have no wires and hence no parasitics.
Functional hold at FF reads -31.1 ps there, against -7.1 ps on the routed
input, and the functional hold repair worked against that figure.

The change detection and the stop on routing violations were not run on a
bad input.

``make LEVEL-eco`` now runs the three sessions and the final stage in a work
folder of its own (``build/LEVEL_eco``), from the level's routed database.
On r14's partition it changed nothing and routed nothing, and its final
netlist equals the input's.

On r14's top
------------

``make mce_top-eco NUM_CORES=6`` then ran on r14's routed top. The shift
session put in 535 cells (hold at FF -5.8 to +20.0 ps), and the functional
session 63 buffers on 99 nets for slew, 94 resized cells for setup (its
own estimate +1.7 ps at SS) and 48 hold buffers. Routing the whole top again
took 60 minutes and ended with no violations. Extraction after routing:

.. code-block:: text

   eco_repair: shift repaired, func slow setup WNS -27.6 TNS -1387.2 hold WNS 24.8 TNS 0.0 ps, 25 slew pins
   eco_repair: shift repaired, func fast setup WNS 163.4 TNS 0.0 hold WNS -11.3 TNS -11.3 ps, 10 slew pins
   eco_repair: after, func slow setup WNS -62.6 TNS -7021.7 hold WNS 24.1 TNS 0.0 ps, 11 slew pins
   eco_repair: after, func fast setup WNS 141.4 TNS 0.0 hold WNS 1.5 TNS 0.0 ps, 0 slew pins

The stage mended the slew misses at FF and most at SS, and hold, but it
lost 35 ps of setup at SS, because every net is routed again and the
paths that the flow had closed at global route came out longer. So an ECO
that reroutes the whole top cannot close the last setup paths, and
routing only the changed nets fails in the router (above). The stage stays
out of ``make signoff``, and its result was not signed off. The top's last
misses are to be fixed at their causes in the next build (run r14).
