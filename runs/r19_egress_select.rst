r19: a select register for each covariance SRAM, stopped at global route
=========================================================================

r17's setup miss (-21.2 ps at SS, 24 endpoints) starts every failing path
at ``u_egress.data_sram[1]``, the egress unit's binary select among the six
covariance SRAMs' read words, and ends it in the output FIFO's write data.
The select fans out to all six SRAMs' words across the band before the
chosen word crosses back to the FIFO, 815 ps of data path with about
300 ps of it in two long wires:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
       36  39.63  0.0646  0.0340  0.6257 v place5672/Y (BUFx6f_ASAP7_75t_L)
        1   0.60  0.0196  0.1401  0.7658 v _39995_/Y (AO21x1_ASAP7_75t_R)
        1  16.93  0.0853  0.0513  0.8171 v place5499/Y (BUFx2_ASAP7_75t_L)
        1  28.41  0.1426  0.0584  0.9746 v wire10066/Y (BUFx2_ASAP7_75t_L)
        1   3.80  0.0464  0.1015  1.0761 v _40003_/Y (AO221x1_ASAP7_75t_L)
                                 -0.0212   slack (VIOLATED)

Change
------

Commit 5bf2311 added six select registers (``data_select``), one for each
SRAM, loaded with a one-hot copy of the SRAM number in the same cycle as
``data_sram``, and built the store word as an OR of each SRAM's word masked
by its own select. No cycle changed. The bench's workload, stalls, clean
and ppm runs passed under Verilator, and ``signoff run --only
lock,design,bench,mutants`` on the top passed with the same single control
survivor as before.

The top was then built from synthesis in a clean clone of commit 2fb8ba8,
on the committed partition views, which the partition's own rebuild in the
same run reproduced byte for byte. Synthesis, placement and the tree took
about 25 minutes. Global routing ran 30 extra iterations without clearing
the overflow, then took the non-default rule off a clock net and started
again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_registers5

It was stopped after 45 minutes.

Diagnosis
---------

Global routing with two iterations on both tree-stage databases, with the
flow's layer adjustments, gives the comparison below. The new netlist
needs 17% more wire. In its congestion report, 61% of the overflow lies
at the inner ends of the two SRAM groups (x 140 to 180 um and 260 to
300 um, y 160 to 220 um), mostly on the horizontal layers, and 54% is in
tiles crossed by the covariance SRAMs' read data. For r17 the same figures
are 2.2% and 0.7%. Its overflow was on M3, spread out, and the router's
iterations cleared it (11 iterations in r17).

.. list-table::
   :header-rows: 1

   * - after two iterations
     - r17 (frozen RTL)
     - r19 (select registers)
   * - wire length
     - 453,953 um
     - 530,848 um
   * - routing demand
     - 687,721
     - 816,011
   * - overflow M2 / M3 / M4 / M5 / M6
     - 23 / 11,521 / 51 / 1,405 / 8
     - 1,620 / 5,179 / 4,340 / 17 / 2,295
   * - total overflow
     - 13,008
     - 13,451

The new netlist itself was not examined, so why the masked OR took so much
more wire than the binary mux is not known. A likely cause is the order in
which synthesis combined the six masked words, which need not follow the
SRAMs' places.

Outcome
-------

The change was taken back (commit "Egress: back to the frozen word select"),
and the RTL is the frozen one again. This is the fourth attempt at the
egress word select's setup miss, after r14, r16 and r15/r17, and the miss
stays in ``signoff/pending``. A register slice on the SRAMs' read data,
which adds a cycle, was not tried.
