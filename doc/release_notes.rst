Makassar-CE release notes
=========================

1.2
---

Release 1.2 mends three faults of the top's RTL and builds the top anew
from RTL that holds release 1.1's ``LATE_P`` counters. The partitions, the
ports, the pin list, the register map and the top's abstract are as in
release 1.1.

* ``m_axis_tvalid`` is low from the assertion of ``core_rst_n``, as
  AXI4-Stream and the interface specification (section Resets) require. In
  1.0.1 and 1.1 it stayed high for three ``core_clk`` edges into the
  reset, so an equalizer with ``m_axis_tready`` high could take up to
  three beats of a record that never completes.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the assertion of
  ``hreset_n``. In 1.0.1 and 1.1 a reset in a read's wait states left
  ``ahb_hreadyout`` low until the next ``hclk`` edge.
* The alignment time-out holds its count at zero while the grid reader
  owns a bank, as the specification (section Alignment) counts it. In
  1.0.1 and 1.1 it counted while the previous symbol was read, so a
  symbol whose copies arrived further apart than the time-out but before
  that read ended was dropped. A system whose ``ALIGN_TIMEOUT`` lies above
  its largest arrival skew saw no difference.
* The ``LATE_P`` counters are in the RTL (``rtl/top/late_counts.sv``), so
  the top is built from its sources. ECO 1's patches and scripts stay in
  ``eco/eco1`` and run at commit 423150d (release 1.1); ``make`` no longer
  runs them, and ``views/eco1`` is gone, since the top's views in
  ``views/`` now hold the counters.
* The bench has runs ``reset_egress``, ``reset_ahb_wait`` and
  ``timeout_read``, each of which fails on release 1.1's RTL, and
  ``+then=NAME`` to run a second test in the same simulation. ``make
  signoff`` also runs ``+test=late_saturation`` (``make bench-long``).

* Run r33 built release 1.2 in one ``make signoff`` from a clean checkout.
  The partition's views are release 1.0.1's byte for byte, and it passes
  its whole sign-off. The top passes every check but the comparison of its
  netlist with its RTL, which ``signoff/pending`` lists as a fault of the
  command, with the lockstep run (24 of 24 runs with no difference) in its
  place. Setup at SS is +7.9 ps (release 1.1: +12.0 ps) and hold at FF
  +10.1 ps (+14.0 ps), estimates through the SRAM views. Power is 220.2 mW
  (estimate), 29,111 cells at synthesis and 33,929 placed.
* The time-out now counts from the release of the banks being read, so
  the bench's ``late`` run takes 578,222 core cycles where it took 565,622.
* The two flops that drive ``ahb_hreadyout`` and ``ahb_hresp`` reset
  asynchronously and stay off the scan chains, since ASAP7 has no scan flop
  with an asynchronous reset; the top's chains hold 5,724 flops, 21,480
  with the partitions'.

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
