r33: release 1.2, the top rebuilt with three reset and time-out mends
=====================================================================

Three faults of the top's RTL stood in releases 1.0.1 and 1.1:

* ``m_axis_tvalid`` stayed high for three ``core_clk`` edges after
  ``core_rst_n`` fell. The egress slice clears synchronously, from the
  reset synchronizer's output delayed by two more registers, so an
  equalizer with ``tready`` high could take up to three beats of a record
  that never completes. AXI4-Stream drives TVALID low during reset, and the
  interface specification lists it among what the core reset clears.
* ``ahb_hreadyout`` stayed low until the next ``hclk`` edge after
  ``hreset_n`` fell in a transfer's wait states, since the AHB slave reset
  it synchronously. The interface specification (section Resets) and AMBA
  AHB want it high, with ``ahb_hresp`` OKAY, throughout the reset.
* The alignment time-out ran while the grid reader read the previous
  symbol. The aligner moves a partition's head past a bank once the reader
  takes it, and the time-out looked only at the next banks, so three early
  copies of a symbol timed out while a late fourth was still due, although
  the specification counts only from the release of the banks being read.

The mends: ``m_axis_tvalid`` is the slice's valid ANDed with the
synchronizer's output, ``ahb_hreadyout`` and ``ahb_hresp`` reset
asynchronously from the ``hclk`` synchronizer, and the time-out's count
holds at zero while the grid reader owns any bank. No other output of the
top has a value that the interface specification or a claimed protocol fixes
during a reset: the ingress ``tready`` of each partition already falls
asynchronously with its site reset, and with a core reset through the
buffer handshake, as specified.

Bench runs
----------

Three runs were written from the specification and seen to fail on the RTL
before the mends (commit c635da4), then to pass after them:

.. list-table::
   :header-rows: 1

   * - run
     - before the mends
     - after
   * - ``+test=reset_egress``
     - ``m_axis_tvalid still high after core_rst_n fell, before the next
       core_clk edge``; high at 3 edges of the reset; 2 beats transferred
       during the reset
     - PASS
   * - ``+test=reset_ahb_wait``
     - ``ahb_hreadyout 0 and ahb_hresp 0 after hreset_n fell, before the
       next hclk edge``, at 1, 2 and 3 wait states
     - PASS
   * - ``+test=timeout_read``
     - ``TIMEOUTS`` 2, every ``DROPS_P`` and ``LATE_P`` 1, 64 of the slot's
       896 beats out (no record of B)
     - PASS, B's records 13,788 cycles after A's (a symbol's read is 13,824)

Sign-off's design check allows 12 bench runs, and the three new ones made
14. ``+then=NAME`` now runs a follow-on test in the same simulation, so the
set runs ``+test=clean +then=reset_egress`` and ``+test=ahb
+then=reset_ahb_wait``. Both failed on the old RTL in that form too, with
the same lines. The ``late`` and ``timeout`` runs pass unchanged. Their
time-outs now wait for the previous symbol's read to end, so ``late`` took
578,222 core cycles where it took 565,622.

ECO 1 in the sources
--------------------

The ``LATE_P`` counters of ECO 1 are now in ``rtl/top/late_counts.sv`` and
the bench's ``late`` runs in ``tb/``, so the top is built from the RTL and
ECO 1's scripts leave the build and CI (they run at commit 423150d). The
first synthesis of the whole top made the counters' unpacked array a
memory. Its read port took the address register along, so synthesis left
two anonymous copies of ``u_cfg_bridge.access_addr[3:2]``, which the
bridge's crossing constraints do not name. The tree stage's repair then
read -208.9 ps on them, as ``hclk`` to ``core_clk`` paths:

.. code-block:: text

   final |  0 | 116 | 1 | 0 | 0 | +0.0% | -208.918 | -416.3 | -416.3 | 2 | _50798_/D
   cts_post: slow setup WNS -208.9 TNS -416.3 hold WNS -7.6 ps

ECO 1 had synthesized the module alone, so its top had no such copy. With
the counters as a packed array the netlist holds the same three anonymous
copies as release 1.0.1 (of ``u_aligner.head[0]`` and two egress queue
pointers, all inside ``core_clk``), and the tree stage read +30.1 ps.

Build and sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` ran on a clean clone
of commit c69ab18 with an empty build folder. The machine was replaced
twice while the run was made: the first build's files were lost before its
sign-off, and the second build's sign-off with them, but for the figures
that its ``--record`` had written. The run below is the third build of the
same commit, and all three wrote the same views.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - took
   * - ``mce_site``, synthesis to views, beside the top's flow
     - 14:32
     - 1 h 26 min
   * - ``mce_top``, synthesis to views (ECO stage 48 min)
     - 14:32
     - 1 h 56 min
   * - ``mce_site`` sign-off, beside the own checks
     - 16:28
     - 48 min
   * - ``mce_top`` sign-off, beside the own checks
     - 17:16
     - 67 min
   * - the whole command
     - 14:32
     - 3 h 51 min, exit status 2 (the top's sign-off)

Both levels' LEF, three Liberty views and six hand-off SDC files came out
equal byte for byte to ``views/``, which sign-off's ``rebuilt`` check also
found (10 of 10 at each level). The partition's are release 1.0.1's.

.. code-block:: text

   SIGNOFF PASS mce_site: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL mce_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, faults, record

The top's comparison with its RTL failed, and failed the same way in three
runs of ``signoff run --only rtl`` on the same configuration and files
after it (149, 143 and about 150 s; the third, with the row below in
``signoff/pending``, ended ``SIGNOFF PARTIAL mce_top (not signed off): 0
passed; open: rtl``):

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3357 s
           fail registers: 394 of 5709 registers' next states differ from the RTL: u_cov_store.addr, ...
           fail macros: 40 of 2182 macro inputs differ from the RTL: u_site3/core_srst_n, ...
           note: 172 registers of the RTL have no partner: store_prb[4], store_prb[3], ...
           note: 30 registers of the final netlist have no partner: _50098_, _50099_, eco_repeat_net_4311363, ...

Its ``points.txt`` holds 433 unmatched points, 97 undecided lane product
bits and one point that differs, ``u_cov_store.addr``. Among the registers
that it lists only in the RTL are ``u_aligner.head_ready`` (4) and
``u_cov_store.addr`` (6), and the same names stand in its list of those
only in the final netlist. The rest are the registers that synthesis
merged (each partition's ``core_srst_n``, lane 0's operand registers) and
the lanes' row and column selects, as record r12 found on the top of run
r10. All 192 outputs, every register's clock and every reset were proved
equal. The check passed on the top in runs r17 to r25, and gave a pass and
a fail on one input in run r31, where the failing run also counted fewer
registers (5,715 against 5,750). ``signoff/pending`` lists ``mce_top:rtl``
as the command's fault, and the lockstep run stands in.

Figures of the top's sign-off (estimates, through the SRAM views):

.. code-block:: text

   setup  func SS +7.9  TT +146.9  FF +214.9 ps (worst of registers and outputs)   hold func SS +45.4  TT +30.2  FF +17.4 ps
   hold   shift FF +18.1 between registers, +10.1 at ahb_hrdata[26]
   power 220.2 mW on test=workload at TT; IR drop VDD 2.04% (14.3 mV), VSS 1.94%
   mutants 29 of 30 (96.7%), control 19 of 20 (95%); lines 1,489 of 1,489, branches 721 of 721
   29,111 cells at synthesis, 33,929 placed, 79.1% of the core with the macros, 417,171 um of wire

The setup path at SS runs from the egress's ``data_sram[2]`` register to a
bit of its group word. The figures that ``--record`` wrote to
``runs/signoff.csv`` equal those of the second build.

Mutant survivors
~~~~~~~~~~~~~~~~

.. code-block:: text

   survivor 20 (all): rtl/top/late_counts.sv:34: u_reg_master.u_late_counts.counts[43] stuck at 0 (Yosys's $dff, pin Q, bit 11 of 16)
   survivor 91 (control): rtl/site/site_prb_avg.sv:256: u_site3.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_site3.u_dsp.u_prb_avg0.drain_valid

Survivor 91 is the one that record r32 proves equal to the design.
Survivor 20 is new in this draw: bit 11 of ``LATE_2``'s register. No run
of sign-off's set counts 2,048 time-outs at one partition, and the register
has no preload. ``+test=late_saturation`` (``make bench-long``) counts
``LATE_2`` to 43,760 and checks that ``LATE_P`` and ``DROPS_P`` add up to
the same count at each partition. The same stuck bit, made in a copy of
``late_counts.sv`` (the register's output forced low where it is read and
incremented), failed it after 48,400,850 core cycles, with the bench built
from the copy:

.. code-block:: text

   ERROR: LATE_P + DROPS_P is 65640, 65640 and 22632 at sites 0 to 2, where every time-out counts once at each (core cycle 48400850, counts after saturation)
   late_saturation: 65640 time-outs, LATE_0 to LATE_2 at 43760 43760 752
   BENCH FAIL: 1 errors in test late_saturation

The run takes about 11 minutes on the RTL, so
it is not among the runs that every mutant goes through.

Own checks
----------

.. code-block:: text

   final_reports: PASS, 10 reports
   final_reports selftest: PASS, 10 of 10 bad inputs caught
   flat_timing: PASS func slow: setup WNS 7.6 TNS 0.0 ps, hold WNS 44.2 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 466.5 ps, skew 82.4 ps
   flat_timing: PASS func fast: setup WNS 220.5 TNS 0.0 ps, hold WNS 10.8 TNS 0.0 ps, 0 slew and 0 capacitance pins, core_clk insertion 302.3 ps, skew 66.6 ps
   flat_timing: PASS shift slow: setup WNS 581.2 TNS 0.0 ps, hold WNS 33.4 TNS 0.0 ps, 0 slew and 0 capacitance pins
   flat_timing: PASS shift fast: setup WNS 587.3 TNS 0.0 ps, hold WNS 4.3 TNS 0.0 ps, 0 slew and 0 capacitance pins
   clock_report: PASS mce_top slow (SPEF 6_final.spef): core_clk skew 82.5 insertion 468.8
   vt_share: PASS mce_top: SLVT 1.5% of 33929 standard cells (limit 32%), 87612 cells excluded
   gray_report: PASS mce_site (SPEF 6_final.spef, propagated clocks): 3 buses, worst delay 312.8 ps (limit 600), worst spread 35.5 ps (limit 150)
   xcheck: PASS 3000 core cycles after reset, no unknown control output, ID read 4d434531
   xcheck selftest: PASS, a reset synchronizer without its clear was caught
   scan_shift: PASS, 4 chains, 3939 flops, 1471 shift cycles
   scan_shift: PASS, 24 chains, 21480 flops, 1471 shift cycles
   lockstep: PASS, 24 of 24 runs with no difference over 2617533 core_clk and 930657 hclk edges (0 idle m_axis_tdata samples differ), and the self-test caught an inverted grid_rd_data[0], in 2191 s
   bench-long: PASS, +test=late_saturation

``make handoff-check`` on the run's build, after it:

.. code-block:: text

   handoff_compare: PASS 72 figures, largest difference 0.05 ps (limit 1.0 ps)
   handoff-check: selftest PASS, FAIL 72 figures, largest difference 20.05 ps (limit 1.0 ps)

The scan chains hold 21,480 flops, 5,724 of them in the top. The two flops
that drive ``ahb_hreadyout`` and ``ahb_hresp`` are off the chains, since
they now reset asynchronously and ASAP7 has no scan flop with an
asynchronous reset.

Against earlier releases
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (r30)
     - release 1.1 (r31)
     - release 1.2 (r33)
   * - setup WNS func SS, sign-off (ps)
     - +12.6
     - +12.0
     - +7.9
   * - hold WNS func FF, sign-off (ps)
     - +16.3
     - +14.0
     - +17.4
   * - hold WNS shift FF, registers / outputs (ps)
     - +15.9 / +14.8
     - +14.0 / +14.2
     - +18.1 / +10.1
   * - flat timing: setup func SS, hold shift FF (ps)
     - +12.6, +7.5
     - +12.0, +7.5
     - +7.6, +4.3
   * - ``core_clk`` skew and insertion, flat at SS (ps)
     - 83.5, 478.3
     - 83.6, 478.3
     - 82.4, 466.5
   * - SLVT share of the top
     - 1.9%
     - 1.8%
     - 1.5%
   * - cells at synthesis, placed
     - 28,638, 33,907
     - 29,486, 34,507
     - 29,111, 33,929
   * - power, workload at TT (mW, estimate)
     - 220.3
     - 220.4
     - 220.2
   * - IR drop, worse rail
     - 2.04%
     - 2.04%
     - 2.04%

Not checked
-----------

The release sign-off (``signoff run --release``) has not run, and with
``rtl`` open it cannot pass. The two AHB output flops are not tested by
scan. Survivor 20 is caught only outside sign-off's set. Setup margin at SS
is the smallest of the three releases (+7.9 ps at sign-off, +7.6 ps flat),
and the flat hold at FF in shift is +4.3 ps, both estimates.

