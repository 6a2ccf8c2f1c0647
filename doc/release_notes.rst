Makassar-CE release notes
=========================

1.1
---

Release 1.1 adds engineering change 1 to release 1.0.1's final top: four
read-only ``LATE_P`` registers at 0x030 + 4 * P that count the alignment
time-outs taken while partition P's head bank was not ready, saturate at
0xFFFF and clear on a write (interface specification, sections Top
registers and Requests that meet). Software written for 1.0 reads 0 there
and is not affected. The partitions, the ports, the pin list and every
other register are as in 1.0.1.

* The change is an ECO on the released top's final database
  (``eco/eco1``, ``flow/scripts/eco1_*.tcl``). The RTL and bench changes
  are patches that ``make`` applies to a copy, so the frozen sources still
  build release 1.0.1, and ``make signoff ECOS=`` signs it off alone.
* The ECO added 600 cells, from a synthesis of the patched RTL, removed and
  moved none, and rerouted 679 nets. Setup at SS went from +12.6 to
  +12.0 ps and hold at FF from +14.8 to +14.0 ps.
* The ECO'd top's LEF, Liberty and hand-off constraints are in
  ``views/eco1``, and ``make views`` hands over its GDS, netlist and SPEF
  in ``build/views/eco1``. The LEF differs from release 1.0.1's only in its
  first line.
* ``make signoff`` now builds release 1.0.1, then the ECO, and signs off
  ``mce_site``, ``mce_top`` and ``mce_top_eco1``. The top's flow reads the
  partition's committed views and runs beside the partition's build.

Run r31 ran the ECO's whole sign-off twice and the project's own checks on
the ECO'd top that run r29 made on a copy of run r27's build. Every check
passed in one of the two runs. The second failed the comparison with the
RTL, which passed in the first and twice more alone on the same files, so
it is listed in ``signoff/pending`` as a fault of the command. ``make signoff``
of release 1.1 from a clean checkout has not run, so 1.1 is not yet
signed off as a whole.

1.0.1
-----

Release 1.0.1 has the layout, netlists and timing of release 1.0. It
changes what is handed over and adds two proofs.

* Each Liberty view lists a pin's timing groups in a fixed order, sorted by
  related pin and timing type. In release 1.0 the order of the top's
  ``scan_en`` groups depended on the machine that wrote the view, so a
  clean build on another machine failed sign-off's ``rebuilt`` check.
* The views carry stand-alone constraints for each level, mode and corner
  (``views/LEVEL.MODE.CORNER.sdc``), written from the final databases,
  with every port delay a plain number. They read with the hand-off
  netlist, SPEF and Liberty and the PDK alone, and give sign-off's slacks
  in every mode and corner within 0.05 ps. ``make views`` hands them over
  in place of the project's own mode files, which source the sign-off
  command's ``sdc.tcl``.
* The two elastic-buffer mutants that survive at the partition are proved
  equal to the design at the ingress unit's ports, from reset and for every
  input sequence (``make proofs``, record r28). The interface
  specification now states the clock ratio that the buffer's reset
  handshake needs, which the proofs found.

Run r27 wrote the views and hand-off constraints of both levels again on
run r26's layout, and ran ``make signoff`` with ``--record`` on commit
174c83b: ``SIGNOFF PASS mce_site: 29 passed`` and ``SIGNOFF PASS mce_top:
30 passed``, with every own check passing. ``signoff run --release`` passed on its build at both levels. The views
came out equal byte for byte in two work folders at two thread counts.
Run r30, one ``make signoff`` from a clean checkout of release 1.0.1
(commit 7e53296) with an empty build folder, passed at both levels with
every own check, and its layouts, netlists and views equal run r27's byte
for byte.

1.0
---

Release 1.0 is the first signed-off state of both levels, from run r26
(commit d2fc024): one ``make signoff`` from a clean checkout, ``SIGNOFF
PASS`` at both levels, and every own check passing.
