Makassar-CE Gray pointer buses
==============================

Each site partition takes its ingress stream on ``site_clk`` and hands it to
``core_clk`` through the elastic buffer in ``site_ingress``. The two sides
tell each other how far they have got with Gray-coded pointers, and each
pointer reaches the other clock through a two-stage synchronizer. A
partition has three such buses, so the slice has twelve.

.. list-table::
   :header-rows: 1

   * - synchronizer (in ``u_ingress``)
     - bits
     - from
     - to
     - carries
   * - ``u_write_gray_sync``
     - 7
     - ``site_clk``
     - ``core_clk``
     - write pointer of the 64-entry buffer (``write_gray``)
   * - ``u_read_gray_sync``
     - 7
     - ``core_clk``
     - ``site_clk``
     - read pointer of the buffer (``read_gray``)
   * - ``u_header_read_gray_sync``
     - 3
     - ``core_clk``
     - ``site_clk``
     - read pointer of the four-entry header FIFO (``header_read_gray``)

The header FIFO's write pointer does not cross. The core side reads a
timestamp only with the first beat of a symbol, and that beat is covered by
the buffer's write pointer. Synthesis merges the top bit of the header read
pointer with the binary count's, so that bit leaves a register named
``header_read_pointer[2]``.

Limits
------

Every Gray bus must have a maximum delay of 600 ps or less and a spread of
150 ps or less between its bits. A Gray count changes one bit per step, so
a synchronizer that samples during a step reads the old count or the new
one. That holds only while all bits of one step reach the first stage well
inside the time between two steps, which is at least one ``core_clk``
period (888.9 ps). The spread limit keeps that margin, and the delay limit
bounds how late the other side sees a pointer. The eight entries that the
buffer keeps free (interface specification, section Ingress stream) cover
the pointers' round trip through the synchronizers.

In the functional constraints every first stage has
``set_max_delay 600 -ignore_clock_latency`` and ``set_false_path -hold``, so
the sign-off command also holds each bit to 600 ps. It does not measure the
spread, which is why the project has its own report.

How the report measures
-----------------------

``scripts/gray_report.tcl`` reads a placed or routed database, the
functional constraints, the SS Liberty of every threshold voltage in use and
of the macros, and the SPEF when one is given. Clocks are propagated once a
tree is built. A bus is every synchronizer whose first stage
(``sync_stage1``) has two bits or more and whose launching and capturing
clocks differ. Single-bit synchronizers, such as those of the resets, are
left out.

For each bit the report takes the worst path into the first stage's data
pin under a 600 ps bound that it sets itself, so that a crossing which the
constraints forgot is still measured. The delay of a bit is that path's data
arrival, counted from the launching register's clock pin through
clock-to-output and the wire, without either clock tree, as
``-ignore_clock_latency`` times it. The bus delay is its slowest bit, and the
spread is the slowest bit minus the fastest.

The report fails on a bus over either limit, on a bit that has no timed
path, is timed as an ordinary clock check or is not launched from a
register, when it finds no bus at all, and when an input is missing or
cannot be read. It prints one line for each bus and a verdict line:

.. code-block:: text

   bus u_ingress.u_read_gray_sync                7 bits  core_clk   -> site_clk   from u_ingress.read_gray[*]               delay  312.8 ps  spread  24.9 ps  ok
   gray_report: PASS mce_site (SPEF 6_final.spef, propagated clocks): 3 buses, worst delay 312.8 ps (limit 600), worst spread 35.5 ps (limit 150)

The two pointers from ``core_clk`` to ``site_clk`` are the slow ones, about
310 ps against 145 ps for the write pointer, because their paths carry
chains of hold buffers. In ``shift``
both ends run on ``scan_clk``, the launching register hangs on the longer
``core_clk`` tree, and the path is an ordinary hold check, so the shift hold
repair padded it. They still have more than 280 ps of margin.

Where it runs
-------------

``make reports`` runs ``scripts/final_reports.sh``, whose ``gray_site``
report reads the partition's routed database
(``build/mce_site/6_final.odb``) with its SPEF and writes
``build/reports/gray_site.rpt``. The report counts as passed only on its
``gray_report: PASS`` line. To run it alone, from the project root:

.. code-block:: text

   ODB=build/mce_site/6_final.odb SDC=constraints/mce_site.func.sdc \
     SPEF=build/mce_site/6_final.spef \
     openroad -exit -no_splash -threads 1 scripts/gray_report.tcl

The top's database holds the partitions as abstracts, so the buses cannot
be seen there. Flat timing (``scripts/flat_timing.tcl``, which
``make reports`` runs) measures the same buses in each instance of the
routed top in ``func`` and fails on either limit. The top's rows below come
from it.

``make check-selftest``, one of the landing checks that ``make ci`` runs,
feeds the report two bad copies of the placed partition. One
(``tests/cases/checks/gray_slow_bit.tcl``) puts 40 buffers in front of bit 0
of the first bus, and the report must print a delay fault. The other
(``gray_no_bus.tcl``) renames every first stage, and the report must fail
with ``no Gray bus found``. ``make check-selftest-final`` feeds the same
slowed bit to the report on the routed partition and to flat timing of the
routed top.

Results
-------

Every figure is at SS with the run's SPEF and propagated clocks. The SRAM
and register file views are typical only, but no Gray path passes through
a macro, so these figures rest on standard cells alone. They come from run
r14, whose two levels were built from commit 086fd93 in a clean checkout.
The partition's row is the ``gray_site`` report of ``make reports``, and
the top's rows are the ``gray`` lines of flat timing in ``func`` at SS from
the same ``make reports``, run at commit 92a6ce0, whose report scripts are
those of 5fc8b89. Each cell gives the bus delay and the spread in ps.

.. list-table::
   :header-rows: 1

   * - level and instance
     - ``u_write_gray_sync``, 7 bits
     - ``u_read_gray_sync``, 7 bits
     - ``u_header_read_gray_sync``, 3 bits
   * - ``mce_site``
     - 145.0 / 35.5
     - 312.8 / 24.9
     - 311.1 / 21.8
   * - ``mce_top``, ``u_site0``
     - 145.0 / 35.5
     - 312.8 / 24.9
     - 311.1 / 21.8
   * - ``mce_top``, ``u_site1``
     - 145.0 / 35.5
     - 312.8 / 24.9
     - 311.1 / 21.8
   * - ``mce_top``, ``u_site2``
     - 145.0 / 35.5
     - 312.8 / 24.9
     - 311.1 / 21.8
   * - ``mce_top``, ``u_site3``
     - 145.0 / 35.5
     - 312.8 / 24.9
     - 311.1 / 21.8

In the flat top every instance reads the same figures as the partition
alone. A Gray path lies wholly inside the partition and is measured without
clock latency, so the top's own layout does not show in it. At FF the same
reports read 68.7 to 148.7 ps of delay and 18.0 ps of spread at most.
