r12: the top's RTL comparison
=============================

The whole sign-off of r10 failed the top's ``rtl`` check with 390 of 5,159
registers' next states and 40 of 2,182 macro inputs reported as different
from the RTL. The synthesised and final netlists are proved equal
(``equiv``), so we looked for what lies between the RTL and synthesis. We
read the check's own files from r10, read the RTL again with the check's
reader script (its ``read.ys``), compared the register names in that
reading, ``1_synth.v`` and ``6_final.v``, and ran the check twice more on
trial copies of ``signoff/mce_top.toml`` with ``[[retimed]]`` entries
added:

.. code-block:: text

   signoff run mce_top_seq_entry.toml --only rtl -j 1
   signoff run mce_top_retimed.toml --only rtl -j 2

The trial copies and their outputs stayed in the build folder. No netlist
was rebuilt.

What the check reported
-----------------------

.. code-block:: text

   fail registers: 390 of 5159 registers' next states differ from the RTL: u_cov_store.addr,
        g_lane[0].u_lane.a_u[0], g_lane[0].u_lane.a_u[1], ... and 385 more
   fail macros: 40 of 2182 macro inputs differ from the RTL: u_site3/core_srst_n,
        u_site2/core_srst_n, u_site1/core_srst_n, u_site0/core_srst_n,
        u_cov_store.g_sram[5].u_sram.u_macro/addr_in[0] and 35 more
   note: 169 registers of the RTL have no partner: store_sram[1], store_sram[0], ...
   note: 27 registers of the final netlist have no partner: _46212_, _46213_, _46214_,
        g_lane[0].u_lane.column[0], ...

Of the 390 registers, ``points.txt`` calls 389 "unmatched", which means
that they differ only through registers that have no partner on the other
side, and one (``u_cov_store.addr``) "differs". The 40 macro inputs are all
unmatched, and 96 lane product bits are undecided. No point was shown to
differ by a run. The check simulates its random cycles only when every
open point is undecided, so they never ran, although the open item said
so.

Registers without a partner
---------------------------

The first differing input, each partition's ``core_srst_n``, comes from a
register that synthesis merged. The RTL loads ``core_srst_n`` and
``core_rst_n_q1`` from the same synchronizer output, and the flat synthesis
keeps one flop for both:

.. code-block:: text

   1_synth.v   DFFHQNx1_ASAP7_75t_R \core_rst_n_q1$_DFF_P_ ...
               .core_srst_n(core_rst_n_q1),        (all four partitions)
   points.txt  only in the RTL: core_srst_n

Every register of the RTL that has no partner falls into one of three
groups.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - what synthesis did
   * - merged
     - ``core_srst_n``; ``u_cov_store.ahead_number`` and ``ahead_paired``;
       lane 0's ``residuals``, ``pick_first``, ``pick_preload`` and
       ``product_first``
     - kept one flop for two that load the same value:
       ``core_rst_n_q1``, the grid reader's ``tag_prb[4]`` and
       ``tag_paired``, and lane 1's copies
   * - moved
     - the lanes' ``row`` and ``column`` (11 flops, only in the netlist)
     - moved a copy of ``u_grid_reader.seq_entry`` through the lane's pair
       table, so the netlist registers the selects that the RTL decodes
       combinationally
   * - kept
     - ``u_cov_store.addr``, ``u_aligner.head_ready``, the egress's
       ``cov_sram`` and ``cov_prb`` (named ``store_sram`` and ``store_prb``
       after their outputs)
     - nothing: the same flops under the same names in the RTL and in
       ``6_final.v`` (``\u_cov_store.addr[0]$_DFF_P_``)

The help of the check says that merged registers are handled, yet none of
the merged ones found a partner. The kept registers are listed as having
no partner on both sides under the same name, and the check reports
``u_cov_store.addr`` as a recoded state register whose codes clash. Their
fan-out (the aligner's compare stage, the egress FIFO, the covariance
store's unread flags and addresses) makes up most of the 390.

Trials with ``[[retimed]]``
---------------------------

Only the ``row`` and ``column`` registers are a change that
``[[retimed]]`` describes. The first trial listed
``u_grid_reader.seq_entry`` for them. The second also listed the merged
registers, to see whether the check then reaches its random cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - ``seq_entry`` listed
     - and the merged registers
   * - registers not proved equal
     - 390 of 5,159
     - 398 of 5,161
     - 398 of 5,161
   * - macro inputs not proved equal
     - 40 of 2,182
     - 40 of 2,182
     - 40 of 2,182
   * - points that differ
     - ``u_cov_store.addr``
     - ``u_cov_store.addr``, ``u_aligner.head_ready``
     - ``u_cov_store.addr``, ``u_aligner.head_ready``
   * - points reached from no listed register
     -
     - 332
     - 184
   * - RTL registers without a partner
     - 169
     - 172
     - 172
   * - random cycles
     - not run
     - not run
     - not run
   * - time
     - 1,212 s
     - 197 s
     - 209 s

.. code-block:: text

   note: no register of [[retimed]] reaches these, so they must be proved:
         u_aligner.compare_ready[0], u_aligner.head_time[0][0], ... and 179 more

The check accepted ``u_grid_reader.seq_entry`` and paired it again by
behaviour, and the lanes' operands then rest on the listed register. In
the first trial the partitions' ``core_srst_n`` pins head the 332 points
that no listed register reaches. In the second, the kept registers still
fail as clashing recodings and 184 points behind them are reached from no
listed register, so the random cycles still do not run. Listing merged
registers under ``[[retimed]]`` is therefore no fix, and it would misname
what synthesis did.

Cause and fix
-------------

We found no construct that synthesis reads differently and no register
that scan or ``[[inserted]]`` would have to hold. The merged registers are
a known effect of flat synthesis, and the check should pair them. The
failure of the kept registers follows from that. We take it as a fault of
the command, and the open item's reason starts with ``tool:``. The moved
``row`` and ``column`` registers are real, so the top's configuration
should list ``u_grid_reader.seq_entry`` under ``[[retimed]]`` in any
case, with the reason of the first trial.

Until the command pairs merged registers, a lockstep simulation of the
RTL top against the final netlists stands in for its random cycles.

Lockstep simulation
-------------------

``make lockstep-final`` runs ``scripts/lockstep.sh`` on the build's
``6_final.v`` of the top and of the partition. The script renames the
netlists' modules ``mce_top_final`` and ``mce_site_final``, so that they
fit beside the RTL, and a wrapper named ``mce_top`` places the RTL top and
the netlist under the bench with the same inputs. The bench drives and
checks the RTL side, and the netlist follows it. The combinational cells
are the platform's Verilog models, read where they lie, and each LVT and
SLVT cell is a wrapper of its RVT twin. The macros are the models in
``rtl/macros`` on both sides.

The flops need care. Verilator updates a sequential UDP at once, so a
flop's new state races through to the next flop on the same edge. In a
trial, three flops in a row on one clock all took the new data on the
first edge. The script therefore writes every flop type that the netlists
use again from the platform's model, keeping the gates of its function and
putting a nonblocking process in place of the UDP. That process holds the
flop's true output (``IQ`` in the Liberty files), not the UDP's inverted
one. With the inverted state a start from all zeros put every netlist
register at one, and every run then differed from the first compared edge
on in ``ahb_hrdata``, ``m_axis_tuser``, the partitions' grid and register
ports and the SRAMs' write data.

These points are compared on every ``core_clk`` and ``hclk`` edge from the
fifth ``core_clk`` edge on, when the bench's own checks are armed.

.. list-table::
   :header-rows: 1

   * - points
     - count
     - what is left out
   * - top outputs
     - 11
     - ``scan_out``, whose chains exist only in the netlist, and
       ``m_axis_tdata`` while ``m_axis_tvalid`` is low
   * - pins of each partition, in both directions
     - 4 x 20
     - the clocks and the scan pins
   * - pins of each covariance SRAM
     - 6 x 5
     - the clock

Both sides start from all zeros (``+verilator+rand+reset+0``) or from all
ones (``+verilator+rand+reset+1``), and every bench run of ``design.json``
runs from each start with seed 1. The bench's resets bring every reset
register to the same state, and a merged register follows its common
source within two cycles. A run passes when the bench passes and no point
differs. Samples of ``m_axis_tdata`` that differ while ``tvalid`` is low are
counted apart as idle samples and do not fail a run, because the stream's
data mean nothing then.

From all zeros no sample differs. From all ones only idle samples differ.
The netlist's scan flops keep some registers inverted, so all ones is not
quite the same state on both sides, and the egress data path carries that
power-up state to ``tdata`` until a record first passes (never, in the AHB
run).

.. list-table::
   :header-rows: 1

   * - start
     - runs
     - core_clk edges
     - hclk edges
     - differing samples
     - idle samples that differ
   * - all zeros
     - 10 of 10 passed
     - 655,351
     - 233,005
     - 0
     - 0
   * - all ones
     - 10 of 10 passed
     - 655,351
     - 233,005
     - 0
     - 77,091

The self-test builds the simulation again from a copy of the partition
netlist in which the output buffer of ``grid_rd_data[0]`` (``output219``, a
``BUFx2``) is an inverter of the same size. The clean run from all zeros
must then report differences while the bench still passes. It reported
720,267 differing samples: the four partitions' ``grid_rd_data`` from the
first compared edge, ``m_axis_tdata`` with ``tvalid`` high in 1,344
samples from 2.85 us on, and the covariance SRAMs' write data from 32 us
and read data from 44 us on. A missing tool, netlist or cell model, a
failed build, a run that ends without the bench's verdict or the
comparison's summary, or fewer results than runs started is a failure.

.. code-block:: text

   selftest: DIFFER zeros +test=clean: 720267 differences over 65379 core_clk and 23245 hclk
        edges, 58226 idle m_axis_tdata samples differ; BENCH PASS; m_axis_tdata (1344) ...
   lockstep: PASS, 20 of 20 runs with no difference over 1310702 core_clk and 466010 hclk
        edges (77091 idle m_axis_tdata samples differ), and the self-test caught an inverted
        grid_rd_data[0], in 1556 s

The run read the top netlist of r10 (md5
``3070d7c1ea76f880fe69ef4cd2977caf``) and the partition netlist then in
``build/mce_site`` (md5 ``43cd35ee0d6b9f21ae2b975c74f7369c``), which had
replaced the earlier one (md5 ``415c2e520b4cebac7601fa6bc6616b62``) while
the script was being written. A run of the script before its last changes
(the copies of the netlists and the time format) gave the same twenty
results on the earlier netlist, and its self-test did not run. It took
1,556 s with two jobs: about 10 minutes for each of the two builds,
6 minutes for the twenty bench runs (the longest, ``framing`` from all
zeros, 78 s) and 27 s for the self-test's run.

What was not checked
--------------------

Each trial of the check ran once, with the check's default seed. The
lockstep simulation covers the bench's ten runs only, which is the bench's
reach and not a proof, and it has no timing. The netlists were not
rebuilt, and keeping the merged registers apart in synthesis was not
tried.
