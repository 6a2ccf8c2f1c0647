Makassar-CE release notes
=========================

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
came out equal byte for byte in two work folders at two thread counts. A ``make signoff`` of
release 1.0.1 from an empty build folder has not been run yet.

1.0
---

Release 1.0 is the first signed-off state of both levels, from run r26
(commit d2fc024): one ``make signoff`` from a clean checkout, ``SIGNOFF
PASS`` at both levels, and every own check passing.
