r27: views that depend only on their content, and stand-alone hand-off constraints
===================================================================================

A clean ``make signoff`` of release 1.0 on a second machine of the same
kind passed everything but the top's ``rebuilt`` check:

.. code-block:: text

   FAIL  rebuilt      3 of 4 items passed, 2 s
           fail views/mce_top_fast.lib: 28 entries differ from build/mce_top/mce_top_fast.lib: mce_top/scan_en/timing/related_pin (site_clk2 against site_clk3), mce_top/scan_en/timing/rise_constraint/values (-1441.07642 against -2027.65869), ... and 23 more
   SIGNOFF FAIL mce_top (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record

The rebuilt view held the committed file's lines, with the ``site_clk2``
and ``site_clk3`` timing groups of ``scan_en`` swapped. Run r27 makes the
views' order depend on their content alone, adds hand-off constraints that
read without the sign-off command, and runs both levels' sign-off on the
result.

Views in a fixed order
----------------------

``write_timing_model`` writes a pin's timing groups in the order in which
it meets the clocks. In the committed views every pin with more than one
group already had them by related pin, except the top's ``scan_en``,
whose six clocks came as ``site_clk2``, ``site_clk3``, ``site_clk0``,
``site_clk1``, ``core_clk``, ``hclk``. ``write_views.tcl`` now sorts each
run of timing groups by related pin and then by timing type, in the order
that the writer gives the types within one clock
(``flow/scripts/liberty_order.tcl``), and stops if two groups of one pin
share both. The partition's three views kept their bytes, so the top,
whose synthesis stamp holds them, was not rebuilt. The top's three views
changed only in ``scan_en``.

The other views were read for the same kind of order. The LEF gives the
pins in the database's terminal order and the obstructions by layer, and
the second machine's LEF was equal. The hand-off constraints below follow
the command order of the mode files, and the one list that is put together
in Tcl (the top's ports in ``shift``) is sorted by name.

The views of both levels were then written twice from the same final
databases: in this run's work folder at the flows' thread counts (six for
the partition, eight for the top), and in a second work folder
(``/var/cache/mce-views2``) at four threads. All 20 files of each level
pair (LEF, three Liberty files and six constraint files) came out equal
byte for byte, to each other and to ``views/``.

Hand-off constraints
--------------------

The project's mode files count every port budget from a register's clock
pin through ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. The new
``flow/scripts/write_handoff_sdc.tcl`` reads a mode file as sign-off reads
it, on the final database and SPEF at one corner, and writes every
constraint command that the file called again, with its objects named,
its comment carried over and each port delay a plain number from the
clock port. The views stage writes one file per level, mode and corner.

The first version added the reference register's arrival to every budget.
The partition's output checks at FF then read -33.4 ps of setup slack
where sign-off had +282.7 ps. An output is captured at the reference
register, so its budget must have the arrival taken off. A second version
used the early arrival for an output's maximum delay and the late one for
its minimum, and was still 22.9 ps off at the partition's outputs and
61.9 ps at the top's. Sign-off counts every maximum delay from the
reference pin's late arrival and every minimum delay from its early one,
for inputs and outputs alike, and the generator now does the same.

``make handoff-check`` reads each level's hand-off netlist, SPEF and
constraints, the partition's hand-off Liberty at the top, and the PDK's
Liberty into OpenSTA, and compares the worst slack of every kind of check
with the level's sign-off report:

.. code-block:: text

   handoff_compare: PASS 66 figures, largest difference 0.05 ps (limit 1.0 ps)
   handoff-check: selftest PASS, FAIL 66 figures, largest difference 20.00 ps (limit 1.0 ps)

The self-test moves the top's egress output budget in ``func`` at SS by
20 ps in a copy of the views, and the comparison must fail on it.

The table below gives the setup and hold figures at SS and FF. The full
comparison (66 figures, TT and the port and recovery checks too) is in
``build/handoff_check/compare.txt`` of the run.

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS setup / hold (ps), sign-off and hand-off
     - FF setup / hold (ps), sign-off and hand-off
   * - ``mce_site``, ``func``
     - +28.4 / +44.2, equal
     - +298.3 / +10.8, equal
   * - ``mce_site``, ``shift``
     - +6030.1 / +44.2, equal
     - +6402.0 / +10.8, equal
   * - ``mce_top``, ``func``
     - +12.6 / +39.7, equal
     - +220.0 / +16.3, equal
   * - ``mce_top``, ``shift``
     - +740.3 / +34.4, hand-off +740.4
     - +676.4 / +15.9, equal

The top's output hold in ``shift`` at FF, the release's hold figure, is
+14.8 ps in both.

Flat timing of the top with its four partitions was run again with the
top's hand-off constraints in place of its mode files:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat, mode files (setup / hold, ps)
     - flat, hand-off files
   * - ``func`` SS
     - +12.6 / +39.6
     - +12.6 / +39.6
   * - ``func`` FF
     - +215.3 / +10.8
     - +218.3 / +8.5
   * - ``shift`` SS
     - +581.3 / +32.2
     - +581.3 / +32.2
   * - ``shift`` FF
     - +587.3 / +7.5
     - +587.3 / +7.5

The two differ in ``func`` at FF only, and only at ports. In a flat
session the mode files take the mean over every ``core_clk`` register,
the partitions' included, and find partition registers on the site
clocks. The hand-off files count from the top's own registers and from the
``site_clkP`` ports, as the top's sign-off does with the partitions as
views. So the egress input ``m_axis_tready`` gains 3.0 ps of setup, and the
ingress data into ``u_site1``'s input registers (``s1_axis_tdata[4]``)
shows 8.5 ps of hold where the mode files give 10.8 ps for the worst path
inside a partition. Both pass, and the top's sign-off sees the same
ingress path with the partition's hold arc.

Sign-off
--------

Run r27 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=4`` in a clean
clone of commit 174c83b, with its build folder a copy of run r26's. The
views stage ran again at both levels, since its inputs changed, and so did
the top's final stage, which waits on the partition's views. Every earlier
stage was r26's.

It took 1 h 52 min (16:49 to 18:41) and exited 0:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2408 s
   SIGNOFF PASS mce_site: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  slack        42 of 42 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 3944 s
   SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, antenna, faults, record

Each ``rebuilt`` check now holds ten views: the LEF, three Liberty files
and six constraint files. ``runs/signoff.csv`` as written by both runs is
equal to the committed file.

Every own check passed, and each report is equal to run r26's line for
line apart from its run times (flat timing in four sessions with setup
+12.6 ps at SS and hold +7.5 ps at FF in ``shift``, the clock reports, the
floorplan, SLVT and Gray reports, the reports' self-tests 10 of 10, the
four-state simulation and its self-test, the scan shift simulation of 24
chains and 21,424 flops, and the lockstep run, 20 of 20). The top's final
netlist is equal to r26's byte for byte, and its SPEF but for the date
line.

``signoff run --release`` on this build, each level with its own
``--out``, passed at both levels:

.. code-block:: text

   SIGNOFF PASS mce_site: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: frozen, antenna, faults

What was not done
-----------------

* ``make signoff`` of this release from an empty build folder was not run.
  Its layout stages have the inputs of run r26, which built them from a
  clean checkout.
* The flows' own ``write_abstract.tcl`` (the placed partition's estimate
  for early runs) was left as it is, since it is not handed over.
