r29: ECO 1, the LATE_P counters on release 1.0.1's final top
==============================================================

The ECO stage (``flow/scripts/eco1_*.tcl``, rules in ``eco/eco1/eco1.mk``)
ran in a build folder of its own on copies of run r27's released top and
partition. It takes the released final database as it stands: the final
stage already ran there, and the ECO's own final stage runs again on the
result, so nothing before it is built again. The module ``late_counts`` and
the patched top were synthesised with the top's settings. The module has
545 cells (64.4 um2) with 64 flops, and the patched top 46,403 um2 against
the release's 46,308.

The stage
---------

The first session copies the module's cells and nets from its synthesised
database under ``u_reg_master.u_late_counts.``, with each flop made the
SDFH of its drive. Its 18 inputs come from the released flops' QN pins
through an inverter beside each, and its read data is inverted and ANDed
into the B pin of the AOI21 ahead of each of the bridge's read data flops
bits 0 to 15, which ORs it in ahead of the load enable. The new flops hang
on leaves of one register tree, join chain 19 ahead of a released flop,
and take their SE from four new buffers. Released cells are locked around
the legaliser. The session ends with our own check of every register's
next state against the patched synthesis, with the released netlist
beside it:

.. code-block:: text

   eco1: module wanted at (224.2, 203.7), placed around (236.2, 218.7) in a window 9% full
   eco1: 600 cells added
   eco1_equiv: 64 counter and 32 read data registers matched, 0 of them unproved
   eco1_equiv: 1197 points unproved, 1213 in the released netlist, 16 proved now, 0 new
   eco1_equiv: PASS

The points left unproved are registers fed by the partitions and SRAMs,
which the check takes as black boxes, in both netlists. The patched
synthesis clones ``access_addr[3:2]`` under names of its own, so the check
merges flops that share their clock and D nets. Shift mode needed no hold
repair on the new hops. The incremental global route took the 600 new nets
and the 43 released nets whose pins changed, with no overflow, and the
detailed router routed them in 50 min with the other nets' wires left in
place, of which it still moved 34:

.. code-block:: text

   [INFO GRT-0009] rerouting 643 nets.
   eco1: 0 routing violations after detailed routing (0 by the router)
   eco1: 676 nets rerouted, 34 of them kept nets that the router changed
   eco1: 0 antenna violations

What failed on the way
----------------------

The first routing had the module placed among the register master's own
logic, where the legaliser had spread it over 23 by 28 um. Detailed
routing took 2 h 8 min, from 3,729 violations down to none, and changed
436 kept nets, 16 of them clock nets, 417 within the module's box. One of
them put setup at SS on a grid reader path from +12.6 to +7.0 ps. The
module now goes, as the placement by nets arranges it, to the nearest
window within 40 um that is at most a tenth full, 19 um from where its nets
would put it. Routing then took 50 min and changed 34 kept nets.

That routing also left the 64 SE pins, on one buffer, at 327 ps at SS,
over the limit of 320 ps. The final stage's slew swap then stopped, since
it looks a pin up by a cell name that holds brackets:

.. code-block:: text

   Error: final_report.tcl, 5 final_pre_report: slew pin u_reg_master.u_late_counts.counts[2][5]$_SDFFCE_PN0P_/SE not found

The enable now branches to four buffers of 16 pins each, and the routing
session stops ahead of the router on any new pin over the slew limit.

The incremental global route marked only 4 of the 643 nets when each new
cell moved by one unit and went back, as in ``eco_repair.tcl``, since a net
counts as moved only when a pin changes routing cell. The cells now step
20 um aside before the route starts. Our check first failed all 16 read
data flops, on the cloned ``access_addr`` registers, and the new chain hops
first missed hold at FF by 23 ps in the flow's constraints, where they ran
between register trees 55 ps apart.

Figures
-------

The release's column is r27's final report, the ECO's its own final stage.

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r29
   * - setup WNS at SS / FF (ps)
     - +12.6 / +213.8
     - +12.0 / +214.4
   * - hold WNS at SS / FF (ps)
     - +39.7 / +16.3
     - +39.7 / +14.0
   * - shift hold WNS at SS / FF, flow constraints (ps)
     - +34.4 / +15.9
     - +38.5 / +14.0
   * - new paths' setup at SS / hold at FF (ps)
     - +95.8 / +36.1 (read data flops only)
     - +71.4 / +14.0
   * - detailed route wire (um)
     - 415,645
     - 421,852
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - scan flops, chain 19's length
     - 5,668, 798
     - 5,732, 862

The worst hold at FF is a new chain hop. The core_clk leaves moved by
-0.4 to +5.9 ps at SS, the most on the leaf that took 24 new flops, and the
partitions' clock pins by under 0.2 ps. ``scripts/scan_shift_sim.sh`` on
the ECO's final database and chain report passed:

.. code-block:: text

   scan_shift: PASS, 24 chains, 21488 flops, 1471 shift cycles

Sign-off
--------

``signoff run`` on a copy of ``signoff/mce_top_eco1.toml`` with this
build's paths, ``--only frozen,goals,equiv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 81 s
   ERROR goals        4 of 6 items passed, 0 s
           error symbol_lane_cycles: this run measured no figure bench_symbol_cycles; ...
           error die_area_um2: this run measured no figure die_area_um2; ...

Its figures were 600 cells added, 0 removed, 0 resized, 0 moved and 679
nets rerouted, within the goals of 1,220 and 1,300. ``make -f Makefile -f
eco/eco1/eco1.mk BUILD=... mce_top_eco1-final`` then ran the whole stage
again from synthesis, in 1 h 20 min, and its final netlist, chain report
and SPEF (but for its date) equal the first's. ``mce_top_eco1-signoff``
with ``SIGNOFF_FLAGS="--only frozen,goals,equiv"`` printed the same lines. Of the rerouted nets
600 are new, 43 changed their pins and 36 are kept nets that the router
moved, 14 of them clock trunks and roots over the new cells. The two goals
in error come from the top's limits and need the bench and layout checks,
which this run left out. equiv proved all 5,747 registers' next states.

Not checked
-----------

The rest of sign-off was not run on the ECO'd top: timing, DRC and LVS,
the bench with the new ``late`` run, gate simulation, and the views, whose
``[[rebuilt]]`` rows the draft leaves out. Our own checks other than the
chain simulation (``scripts/final_reports.sh``, the four-state check and
the lockstep run) were not run either. Holding the kept wires as special
nets, which would keep the router off the clock trunks, was not tried.
