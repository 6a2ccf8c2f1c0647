r31: ECO 1's whole sign-off and own checks
==========================================

Run r29 left the ECO'd top routed in a build folder of its own, a copy of
run r27's release build, and had run only the ECO's own checks of the
sign-off command (``frozen``, ``goals``, ``equiv``). This run took that
database as it stood, with nothing built again, through the whole
sign-off of ``signoff/mce_top_eco1.toml``, wrote the ECO'd top's views and
ran our own checks on it. The make rules that do this are now part of the
Makefile (``eco/eco1/eco1.mk``).

Sign-off
--------

The first whole run (``signoff run`` on the build's copy of the
configuration, four threads, 2 h 04 min beside a partition build) passed
every check but one:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 524 s
   PASS  slack        42 of 42 items passed, 3281 s
   PASS  gatesim      22 of 22 items passed, 4756 s
   PASS  mutants      2 of 2 items passed, 6105 s
   PASS  drc          3 of 3 items passed, 7191 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mce_top_eco1: run once with --record, and commit it
   SIGNOFF FAIL mce_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The two goals that run r29's partial run left in error (the throughput and
the die area, which the top's limits hold) were measured here and pass.
``rebuilt`` had nothing to compare, because the configuration's copy was
made before the ECO'd top's views and their ``[[rebuilt]]`` rows existed.
``record`` wants a row of the ECO's figures in ``runs/signoff.csv``. The
second run, ``make mce_top_eco1-signoff SIGNOFF_FLAGS=--record`` on three
threads, has both; its result is below under Record run.

The bench ran 11 tests on the patched RTL, ``+test=late`` among them, and
gate simulation ran them on the patched synthesis and the ECO's final
netlist from four start states each. Of the 30 mutants drawn from the
patched RTL, one fell in ``late_counts`` and ``+test=late`` caught it. The
control draw left one survivor, number 91, which the release's top run r27
left as well (see Survivor 91 below). Coverage was 100% of 1,489 lines and
721 branches with the release's two reasoned exclusions.

.. list-table::
   :header-rows: 1

   * - figure
     - release, r27
     - ECO 1, r31
   * - setup WNS func SS / TT / FF (ps)
     - +12.6 / +167.4 / +220.0
     - +12.0 / +167.5 / +220.5
   * - hold WNS func SS / TT / FF (ps)
     - +39.7 / +30.7 / +16.3
     - +39.7 / +30.7 / +14.0
   * - hold WNS shift FF, registers / outputs (ps)
     - +15.9 / +14.8
     - +14.0 / +14.2
   * - output setup func SS (ps)
     - +39.9
     - +40.1
   * - synthesized cells (buffers and ties aside), placed cell area (um2)
     - 26,483, 4,716.6
     - 27,280, 4,789.2
   * - detailed route wire (um)
     - 415,746
     - 421,953
   * - IR drop VDD / VSS
     - 2.04% / 2.03%
     - 2.04% / 2.03%
   * - power, workload at TT (mW, estimate)
     - 220.3
     - 220.4
   * - frozen: ports, pins, pin order, outline, placement
     - 
     - 0 changes each
   * - cells added, removed, moved; nets rerouted
     - 
     - 600, 0, 0; 679 (goals 1,220, 0, 0, 1,300)

The frozen check compared the released final database with the ECO's,
port by port, pin by pin, in pin order, the outline, and the place and
orientation of every released cell. Fill and decap that the new cells
displaced are physical cells, which it leaves out.

Own checks
----------

``make eco1-checks`` ran the project's reports with the ECO'd top in the
released top's place, the four-state simulation and its self-test, the
scan shift simulation and the lockstep run, the last two reading the
patched RTL and bench through the ECO's design JSON:

.. code-block:: text

   flat_timing: PASS func slow: setup WNS 12.0 TNS 0.0 ps, hold WNS 39.6 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 478.3 ps, skew 83.6 ps
   flat_timing: PASS func fast: setup WNS 215.3 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 314.8 ps, skew 76.3 ps
   flat_timing: PASS shift slow: setup WNS 581.3 TNS 0.0 ps, hold WNS 36.2 TNS 0.0 ps, 0 slew and 0 capacitance pins
   flat_timing: PASS shift fast: setup WNS 587.3 TNS 0.0 ps, hold WNS 7.5 TNS 0.0 ps, 0 slew and 0 capacitance pins
   clock_report: PASS mce_top slow (SPEF 6_final.spef): core_clk skew 81.9 insertion 478.9
   vt_share: PASS mce_top: SLVT 1.8% of 34507 standard cells (limit 32%), 87549 cells excluded
   final_reports: PASS, 10 reports
   xcheck: PASS 3000 core cycles after reset, no unknown control output, ID read 4d434531
   xcheck selftest: PASS, a reset synchronizer without its clear was caught
   scan_shift: PASS, 24 chains, 21488 flops, 1471 shift cycles
   lockstep: PASS, 22 of 22 runs with no difference over 2442197 core_clk and 868317 hclk edges (0 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0], in 2435 s

Flat timing equals the release's except setup at SS (12.0 against 12.6 ps,
a grid reader path past the new cells) and shift hold at SS (36.2 against
32.2 ps). The lockstep run has the release's 20 runs with their edge
counts and the two ``+test=late`` runs, from zeros and from ones.

Views
-----

``make mce_top_eco1-views`` wrote the ECO'd top's LEF, three Liberty views
and six hand-off SDC files. The LEF differs from the released top's only
in its first line, since no pin or blockage moved. The Liberty views
differ in their arcs' values and the SDC files in the port delays, which
follow the clock arrivals at the port registers. ``make abstracts`` put
them in ``views/eco1``. The hand-off check of the ECO's views with the
partition's, timed in OpenSTA with nothing but the hand-off files, gave
all 30 of the ECO's sign-off slacks within 0.05 ps:

.. code-block:: text

   handoff_compare: PASS 30 figures, largest difference 0.05 ps (limit 1.0 ps)

Survivor 91
-----------

The control mutant that survives stops the reset of the valid and end
mark stages of ``u_site3.u_dsp.u_prb_avg0``. It survived the release's top
run r27 as well, where no record named it. Run r32 proves it equal to the
design under the specified reset length.

Record run
----------

``make mce_top_eco1-signoff SIGNOFF_FLAGS=--record`` (three threads, 2 h
16 min, beside run r30's top flow) wrote the ECO's 17 figures to
``runs/signoff.csv`` and passed ``rebuilt`` with the ten committed views,
but failed the comparison with the RTL, which had passed in the run
before on the same files:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   FAIL  rtl          4 of 6 items passed, 6048 s
           fail registers: 392 of 5715 registers' next states differ from the RTL: u_aligner.head_ready, u_cov_store.addr, ...
           fail macros: 40 of 2182 macro inputs differ from the RTL: u_site3/core_srst_n, ...
           note: 172 registers of the RTL have no partner: store_prb[4], store_prb[3], ...
   SIGNOFF FAIL mce_top_eco1 (not signed off): 30 passed; failed: rtl; not applicable: antenna, faults, record

It counted 5,715 registers where the first run counted 5,750, and its
unpaired registers are those of the release's runs r12 and r14 (record
r12). Two runs of ``signoff run --only rtl`` on the same configuration
and files right after it passed, each in about 200 s:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 192 s
   PASS  rtl          7 of 7 items passed, 202 s

So the check gave two verdicts on one input, and the item stands in
``signoff/pending`` as the command's fault, with the lockstep run in its
place. The ECO's figures in ``runs/signoff.csv`` are this run's.

Not checked
-----------

The ECO ran on a copy of run r27's build, not on a release that ``make
signoff`` built in the same run, and ``make signoff`` has not run with the
ECO included. The ``+test=late_saturation`` run, which takes one count to
0xFFFF in about 11 minutes on the RTL, ran on the patched RTL only, not on
the ECO's netlist, since gate simulation would take hours. The kept nets
that the router moved (36 of the 679) were not held as special nets.
