Makassar-CE integration notes
=============================

Makassar-CE is delivered as one hardened block, ``mce_top``, which contains
four copies of the hardened site partition ``mce_site``. The chip carries 16
slices side by side, each abutting the uplink cluster on its south edge. This
note lists what the chip team needs to place, connect, constrain and bring up
a slice. Ports and registers are specified in the interface specification,
and the arithmetic and floorplan in the specification.

Views
-----

``make views`` collects the hand-off views of both levels into
``build/views`` once both are routed (``make mce_top-final`` builds the
partition first).

.. list-table::
   :header-rows: 1

   * - view
     - ``mce_top``
     - ``mce_site``
   * - layout
     - ``mce_top.gds`` (partitions merged)
     - ``mce_site.gds``
   * - abstract
     - ``mce_top.lef``
     - ``mce_site.lef``
   * - timing
     - ``mce_top_<corner>.lib`` for slow and fast
     - ``mce_site_<corner>.lib`` for slow, typical and fast
   * - netlist
     - ``mce_top.v`` (partitions as instances)
     - ``mce_site.v``
   * - parasitics
     - ``mce_top.spef``
     - ``mce_site.spef``
   * - constraints
     - ``constraints/mce_top.func.sdc``, ``constraints/mce_top.shift.sdc``
     - ``constraints/mce_site.func.sdc``, ``constraints/mce_site.shift.sdc``

Each Liberty view is written in an OpenROAD session of its own, from
constraints without the clock ports' driving cell, so that the fast view
carries the fast clock-to-output times. The SPEF files come from the flow's
single extraction and serve every corner. The mode files source the
electrical, crossing and reset files beside them from the project root, and
the sign-off command's ``sdc.tcl`` for the mean-arrival reference.

The SRAM and register file views of the platform exist at the typical corner
only, so every timing view that contains them is an estimate at SS and FF.

Pins
----

The south pin order is frozen and comes from ``flow/pins/mce_top.pins``:
site 0, site 1, the egress stream in the centre channel, site 2 and site 3,
west to east. Each site group holds its 84 stream pins with ``site_clkP``
and ``site_rstP_n`` in the middle of the group. The 155 egress pins use M5
and M7. ``core_clk``, the AHB-Lite port and the test port are on the north
edge, with ``core_clk`` at the centre.

Clocks and resets
-----------------

``core_clk`` must reach the slice's port at the same insertion delay as the
neighbouring slices and the equalizer, about 600 ps before the registers
inside, because the port budgets count from the mean clock arrival at the
block's registers. The site clocks are independent lane clocks and need no
relation to each other or to ``core_clk``.

Every reset is active low and asserted asynchronously. The minimum lengths
are 32 ``core_clk`` cycles for ``core_rst_n``, 16 ``site_clkP`` cycles for
``site_rstP_n`` and 4 ``hclk`` cycles for ``hreset_n``, with the clocks
running. The AHB fabric must keep ``ahb_htrans`` idle for two ``hclk``
cycles after ``hreset_n`` rises. Accesses get an ERROR response until the
core domain is out of reset, so software can poll ``ID`` until it reads
0x4D434531.

Bring-up
--------

After reset every partition's configuration registers hold zero phase steps,
a zero pilot seed and shifts of 8. Software writes each partition's
``PHASE_STEP``, ``SLOT_STEP``, ``SYM_STEP``, ``PILOT_SEED`` and ``SCALE``
before the first symbol arrives, and ``ALIGN_TIMEOUT`` if a site may stop
sending. Configuration changes take effect at the next symbol boundary of
each partition, so they are made between symbols.

Test
----

``scan_mode`` high selects ``scan_clk`` for every domain. The slice has 24
chains: chains 0 to 15 run through the partitions, four each (three on the
core clock and one on the site clock), and chains 16 to 23 through the top.
Every chain starts and ends in one clock domain. ASAP7 scan flops have only
an inverting output, so a chain inverts the shifted data once per flop.

Power
-----

The block has one supply, VDD and VSS. The top's M8 and M9 mesh is fed from
bumps at a 50 um pitch. The static drop budget is 0.5% inside each
partition and 2.5% in the top.
