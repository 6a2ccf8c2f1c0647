r17: the top with trunk repeaters, the scan_clk H-tree and the ECO stage
========================================================================

The top was built again from r14's placement on r14's partition views,
with the trunk repeaters and the ``scan_clk`` H-tree of r16, the egress
unit back on the four regions split at x, and the ECO stage (r15) inside
``make mce_top-final``. It ran as ``make mce_top-final mce_top-views
NUM_CORES=8`` in a checkout of commit 87ba15f with the ECO routing change of
the next commit, then ``make abstracts``, and the top's sign-off as
``make mce_top-signoff`` runs it, with ``--record``. The tree stage took
4 minutes, global routing 9, detailed routing 41, the ECO stage 43 (35 of
them in detailed routing), and the final stage about 8.

The first sign-off run stopped with the grid check failing: the 11 cells of
the ``scan_clk`` H-tree had their supply pins on no net. The tree stage
marks them dont_touch, so that repair leaves them alone while the flow's
constraints define no ``scan_clk``, and ``global_connect`` leaves such cells
alone too. The final stage's hook now takes the mark off any cell with a
free supply pin before the final ``global_connect``, which tied all 22
pins. Only the final stage ran again, and its netlist was unchanged.

Clock
-----

The repeaters kept the H-tree's branches within 12.4 ps of each other after
routing (208.1, 201.5, 213.9 and 208.9 ps at the partitions' pins at SS),
against 21.4 ps in r14, and the ECO's tap sizing took them to 3.9 ps. The
ECO delayed the two SRAMs that hung highest in their trees and found no
register tree early and no clock pin over 60 ps of slew.

.. code-block:: text

   eco_clock: H-tree taps, and their distance from the latest: BUFx10 0.1, BUFx8 3.2, BUFx12f 0.0, BUFx10 0.7 ps
   eco_clock: H-tree pins late 213.4 210.7 213.5 214.6 ps, branch mismatch with OCV 18.3 ps
   eco_clock: clock pins moved to a nearer leaf: 0
   eco_clock: delay stages added ahead of the register trees 0 0 0 0 0 0
   eco_clock: delay stages added ahead of the SRAM clock buffers 1 1 0 0 0 0
   core_clk all       19769 registers  early  350.5 to  422.4  late  400.2 to  489.8 ps  skew  89.6 ps
   flat_timing: PASS shift fast: setup WNS 587.4 TNS 0.0 ps, hold WNS 9.6 TNS 0.0 ps (112 s)

The four partitions' registers now lie within 2.6 ps of each other, and the
late arrivals of every ``core_clk`` register spread by 89.6 ps at SS and
68.6 ps at FF. The latest are lane 1's registers, whose tree came out of
routing 438 ps at its mean against the partitions' 420 ps, and which the
ECO, which only delays, could not bring back. With the partitions'
``scan_clk`` pins on their own H-tree, flat shift hold at FF is +9.6 ps.

Timing and the ECO
------------------

Routing left the top at -57.9 ps of setup at SS and 47 pins over the slew
limit. The ECO's shift session put in 619 hold cells, and its functional
session resized and buffered 216 more. Detailed routing on the kept guides
ended with no violation and no antenna violation.

.. code-block:: text

   eco_repair: shift repaired, func slow setup WNS -57.9 TNS -3555.5 hold WNS 47.3 TNS 0.0 ps, 47 slew pins
   eco_repair: after, func slow setup WNS -21.2 TNS -272.7 hold WNS 46.9 TNS 0.0 ps, 20 slew pins
   eco_repair: after, func fast setup WNS 166.7 TNS 0.0 hold WNS 17.7 TNS 0.0 ps, 19 slew pins

The remaining setup miss, -21.2 ps at 24 endpoints, is again the egress
store's word select: ``u_egress.data_sram[1]`` on the west register tree,
through 36 loads and two long buffered wires across the band (815 ps of
data path), into the output FIFO on the east tree. The remaining slew pins
are the loads of one select net, ``net5967``, whose BUFx6f drives 22 AND-OR
gates spread over 78 um.

Three attempts have not closed the word select: the flow's repair at
global route and after routing (r14), the egress unit on one register tree
(r16, whose tree then spread by 75 ps), and the ECO's repair on the
extracted layout (r15, r17). It stands in ``signoff/pending`` with this
figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r17
   * - func SS setup WNS / TNS (ps)
     - -27.6 / -1,393
     - -21.2 / -273
   * - func FF hold (ps)
     - +13.6
     - +17.7
   * - shift FF hold, the top's sign-off (ps)
     - -5.8
     - +19.0
   * - flat ``core_clk`` skew at SS / FF (ps)
     - 101.4 / 89.3
     - 89.6 / 68.6
   * - flat ``core_clk`` insertion at SS (ps)
     - 466.5
     - 489.8
   * - flat shift FF hold (ps)
     - -38.8
     - +9.6
   * - pins over the slew limit at SS
     - 25
     - 20

Project reports on the final databases (``scripts/final_reports.sh``):
``flat_timing`` fails in ``func`` at SS only (setup -21.3 ps) and passes
the other three sessions; ``clock_top_slow`` passes with 89.5 ps and
``clock_top_fast`` with 68.4 ps; the floorplan, SLVT (1.5% in the top) and
Gray bus reports pass; the self-test caught 9 of 9 bad inputs; the
four-state simulation and the scan shift simulation of the final netlists
pass; and the lockstep simulation passed 20 of 20 runs.

Sign-off
--------

The whole sign-off of the top, with ``--record``, ended open on two checks,
and ``runs/signoff.csv`` holds its figures:

.. code-block:: text

   SIGNOFF OPEN mce_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, faults, record
   fail setup/func/SS: -0.02122 ns (at least 0), u_egress.data_sram[1]$_DFFE_PP_/QN to u_egress.fifo_mem[4][79]$_DFFE_PP_/D; 24 of 12412 endpoints miss, by 0.2727 ns in all
   fail slew/func/SS: 20 pins over; worst _29775_/B2 0.4569 ns (at most 0.32), _29830_/B2 0.4569 ns (at most 0.32)
   PASS  rtl          7 of 7 items passed, 1453 s
   note: nothing fails under the pending row mce_top:rtl in signoff 1.6d: remove the row if its fault is mended

The clock pin slew at TT is now 44.9 ps against 60, port skew passes in
both modes, hold passes at every corner in both modes (+17.7 ps in
``func`` and +19.0 ps in ``shift`` at FF), and the drop is 2.04% on VDD
and 1.94% on VSS. The comparison of the top's netlist with its RTL, open in
r12 and r14 as a fault of the command, passed this time, with 66 of 17,952
compare points resting on 20,000 random cycles. The rows for ``clocks`` and
``rtl`` left ``signoff/pending``. The first whole run, with the stale
``clocks`` row still listed, failed on that row alone and was stopped.

Control mutants at the site
---------------------------

The three control mutants that survive at the site (r04) were worked
through again with a bench that records every partition's ``tready``,
``sym_ready`` and port words on every cycle. Over 30 runs, with extra seeds
of the reset tests, the two elastic buffer mutants gave traces equal to the
design's cycle for cycle: every flush lasts at least 64 core cycles, which
covers both the shorter pointer hold and the early read, and the buffer is
always empty in the cycle that the second one reads. The ``SYMBOLS`` adder's
bit 21 needs 2^21 symbols. A preload of the counter from the bench killed it
in a scratch copy, but the bench may not reach inside the design (sign-off's
design check), and the mutation runs use a flattened netlist in which the
counter has no name. No test was added, and the three survivors stay as
listed in r04.
