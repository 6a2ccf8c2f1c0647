Makassar-CE integration notes
=============================

Makassar-CE is delivered as one hardened block, ``mce_top``, 436.644 x
227.88 um, which contains four copies of the hardened site partition
``mce_site`` in a row along its south edge. The chip carries 16 slices side
by side, each abutting the uplink cluster on its south edge. The block
routes on M1 to M7, carries its supply mesh on M8 and M9, and its abstract
blocks every layer from M1 to M9, so no chip wire may cross it. Ports,
registers and protocols are specified in the interface specification, and
the arithmetic, floorplan and clock structure in the specification.

The figures below come from run r33, which built both levels of release
1.2 from an empty build folder. The partition's layout and views are those
of release 1.0.1, to which r33's came out equal byte for byte, and the top
is new in release 1.2. The partition passes its whole sign-off. The top
passes every check but the comparison of its netlist with its RTL, which
is open as a fault of the sign-off command (see Sign-off state).

Views
-----

``make views`` collects the hand-off views of both levels into
``build/views`` once both are routed (``make mce_top-final`` builds the
partition and its views first, since the top is built on them). The LEF and
Liberty of both levels are also committed in ``views/`` as the hand-off
abstracts, written there by ``make abstracts``, and each whole sign-off run
holds them equal to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - ``mce_top``
     - ``mce_site``
     - how it is built
   * - layout
     - ``mce_top.gds``
     - ``mce_site.gds``
     - the flow's final stage, with the partitions' GDS merged into the
       top's
   * - abstract
     - ``mce_top.lef``
     - ``mce_site.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - timing
     - ``mce_top_slow.lib``, ``mce_top_typical.lib``,
       ``mce_top_fast.lib``
     - ``mce_site_slow.lib``, ``mce_site_typical.lib``,
       ``mce_site_fast.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - netlist
     - ``mce_top.v``
     - ``mce_site.v``
     - the final netlist, in which the top holds the partitions as
       instances of ``mce_site``
   * - parasitics
     - ``mce_top.spef``
     - ``mce_site.spef``
     - the final stage's extraction
   * - constraints
     - ``mce_top.MODE.CORNER.sdc``
     - ``mce_site.MODE.CORNER.sdc``
     - one file for each mode (``func``, ``shift``) and corner (``slow``,
       ``typical``, ``fast``), written from the routed database by
       ``flow/scripts/write_handoff_sdc.tcl`` (see Hand-off constraints)

Each Liberty view is written in its own session because, with several
corners loaded, the fast view got the slow corner's clock-to-output times.
The constraints are read without the ports' driving cell, because
``write_timing_model`` would otherwise count it into every arc. The views'
setup and hold checks are taken at a sharp input edge, and
``write_timing_model`` gives the pins no transition limit. So the flow adds
``max_transition`` of 160 ps, half of the cells' limit, to every data input
of a view, and the level above must meet it. Without it the top's wires
brought up to 577 ps to the partitions' first cells in run r20, unseen by the
top's sign-off. Both levels
are closed at SS and FF only, so their typical views rest on the same
layout without a timing check of their own.

ASAP7 has one set of extraction rules, so each level has one SPEF, which
serves every corner. ``mce_top.spef`` covers the top's own nets. A flat
analysis reads ``mce_site.spef`` into each instance as well
(``read_spef -path u_site0`` and so on), as ``scripts/flat_timing.tcl`` does.

A Liberty view's text depends only on its content. ``write_timing_model``
gives a pin's timing groups in the order in which it meets the clocks, and
that order differed between two machines for the top's ``scan_en``, so the
flow sorts each pin's timing groups by related pin and timing type.

Run r33 wrote both levels' views. The partition's came out equal byte for
byte to those of release 1.0.1 (runs r27 and r30), and the top's to those
of two earlier builds of the same commit, whose files were lost when the
machine was replaced (run r33 record).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's own mode files in ``constraints/`` count every port budget
from a register's clock pin, through ``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``, and a chip flow has neither that file nor the
command. So the views carry stand-alone constraints, one file per level,
mode and corner, which read with the hand-off netlist, SPEF and Liberty and
the PDK alone. Each holds the clocks, uncertainties, case analysis, port
drive and load, derates, crossing and reset bounds of the project's files,
command for command and with their comments, and every port delay as a
plain number from the clock port. We write one file per corner rather than
a clock latency, because the reference register's arrival differs between
the corners.

Sign-off counts a maximum delay from the reference register's late clock
arrival and a minimum delay from its early one. The hand-off files do the
same in plain numbers: an input's budget has the arrival added, since the
launching register outside sits there, and an output's has it taken off,
since the capturing register sits there. The files set the analysis type
to on-chip variation, and a reader must also time removal and recovery
checks, as sign-off does (in OpenSTA, ``sta::set_recovery_removal_checks_enabled 1``).

The arrivals counted in (late / early, ps, run r33):

.. list-table::
   :header-rows: 1

   * - level, mode
     - clock
     - SS
     - TT
     - FF
   * - ``mce_top``, ``func``
     - ``core_clk`` (egress, test port)
     - 445.2 / 383.8
     - 335.8 / 291.1
     - 275.9 / 241.0
   * - ``mce_top``, ``func``
     - ``hclk`` (configuration port, chain 23)
     - 440.1 / 378.5
     - 301.7 / 260.8
     - 222.4 / 193.2
   * - ``mce_top``, ``func``
     - ``site_clkP`` (ingress, chains 4P+3)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``mce_top``, ``shift``
     - ``scan_clk``
     - 537.8 / 463.1
     - 398.8 / 346.8
     - 323.4 / 282.0
   * - ``mce_site``, ``func``
     - ``core_clk``
     - 272.6 / 233.6
     - 199.6 / 170.8
     - 158.0 / 135.2
   * - ``mce_site``, ``func``
     - ``site_clk``
     - 189.0 / 156.3
     - 133.3 / 111.1
     - 102.0 / 85.6
   * - ``mce_site``, ``shift``
     - ``scan_clk``
     - 278.9 / 238.2
     - 204.0 / 174.4
     - 161.4 / 137.8

The top has no register on a site clock, so its ingress budgets count from
the ``site_clkP`` port, as under Port budgets.

``make handoff-check`` reads each level's hand-off files into OpenSTA with
nothing else, and compares the worst slack of every kind of check
(setup, hold, recovery and removal at registers, and setup and hold at
output ports) in both modes at SS, TT and FF with the level's sign-off
report. In run r33 all 72 figures lay within 0.05 ps of the sign-off
reports, and the self-test, with the top's egress output budget at SS
moved by 20 ps, was rejected.

The ``*.flow.sdc`` files in ``constraints/`` are the flow's own, with the
test inputs left free, and are not meant for sign-off.

Pins
----

The south pin order is frozen from the uplink cluster's pin list and is
written in ``flow/pins/mce_top.pins``, west to east: site 0, site 1, the
egress stream in the centre channel, site 2 and site 3. Within a site group
``site_clkP`` has 42 pins on each side, and ``site_rstP_n`` ends the group.
The north edge holds the configuration port, the core clock and reset, and
the test port, in a run of 27 um at its centre. Every pin is on M5 except
half of the egress pins, which alternate between M5 and M7. The positions
are those of the committed abstract, to which run r33's abstract is equal,
in um from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east
     - count
     - x (um)
   * - south
     - ``s0_axis_tdata[0:41]``, ``site_clk0``, ``s0_axis_tdata[42:63]``,
       ``s0_axis_tuser[0:15]``, ``s0_axis_tvalid``, ``s0_axis_tlast``,
       ``s0_axis_tready``, ``site_rst0_n``
     - 85
     - 30.05 to 70.39 (``site_clk0`` at 50.22)
   * - south
     - the same for site 1
     - 85
     - 142.03 to 182.38 (``site_clk1`` at 162.20)
   * - south
     - ``m_axis_tdata[0:127]``, ``m_axis_tuser[0:23]``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``
     - 155
     - 212.59 to 223.70
   * - south
     - the same as site 0 for site 2
     - 85
     - 254.02 to 294.36 (``site_clk2`` at 274.19)
   * - south
     - the same as site 0 for site 3
     - 85
     - 366.00 to 406.34 (``site_clk3`` at 386.17)
   * - north
     - ``ahb_hrdata[0:31]``, ``ahb_hresp``, ``ahb_hreadyout``,
       ``ahb_hready``, ``ahb_hwdata[0:31]``, ``ahb_hsize[0:2]``,
       ``ahb_hwrite``, ``ahb_htrans[0:1]``, ``ahb_haddr[0:11]``,
       ``ahb_hsel``, ``hreset_n``, ``hclk``
     - 88
     - 201.22 to 217.94
   * - north
     - ``core_rst_n``, ``core_clk``
     - 2
     - 218.11 to 218.33 (``core_clk`` at 218.32)
   * - north
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0:23]``,
       ``scan_out[0:23]``
     - 51
     - 218.50 to 228.12

The ports are timed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
5 fF load on each output.

Clocks
------

Every clock is propagated. The table gives each clock's arrival at its
registers' clock pins, counted from its port, in run r33. The ``core_clk``
figures come from flat timing of the routed top with its four partitions,
whose mean is taken midway between early and late arrival over every clock
pin. The other clocks' figures come from the top's clock report, which sees
the partitions through their views, and give the range of the registers'
arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - reaches
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - north
     - 5,657 pins in the top and 3,665 in each partition
     - mean 415.1, latest 466.5
     - mean 263.7, latest 302.3
   * - ``hclk``
     - north
     - 85 pins in the top
     - 439.1 to 441.7
     - 221.3 to 223.9
   * - ``site_clkP``
     - south, in site group P
     - 327 pins in partition P
     - 189.0 to 216.8
     - 100.8 to 119.9

The insertion delay of ``core_clk`` may be at most 600 ps from the port, so
that the slice's registers match the neighbouring slices and the equalizer.
Every slice is the same block, so slices stay matched as long as the chip
feeds their ``core_clk`` ports with equal delay. The equalizer's registers
must be balanced to this slice's mean, because the egress budget counts from
it. Within the slice the partitions' registers see ``core_clk`` 375.9 to
465.8 ps after the port at SS (early to late), and the top's own 334.4 to
466.5 ps, so the late arrivals spread by 82.4 ps against the 100 ps
allowed.

The site clocks are independent lane clocks of 390.625 MHz +/-100 ppm. They
need no relation to each other or to ``core_clk``, and each crosses into
``core_clk`` only in its partition's elastic buffer. ``hclk`` is the fabric
clock, 400 MHz, and crosses only in the configuration bridge. In ``shift``
``scan_clk`` reaches the top's registers at a mean of 500.4 ps at SS
and 302.7 ps at FF (sign-off figures, run r33).

Port budgets
------------

Each budget is the part of a clock period that the chip may use outside the
block. Every budget counts from the mean clock arrival at the block's own
registers, not from the clock port, so that a budget at the egress stream
means the same on both sides of the boundary (specification, section Clock
structure). The constraints express this with ``at_mean_arrival``, which
picks the register nearest the mean as the reference pin. Every port also has
a minimum delay of 0 ps, so hold is checked with nothing outside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input / output budget (ps)
     - counts from, at SS / FF (sign-off, run r33)
   * - ``sP_axis_*`` (ingress)
     - ``site_clkP``
     - 1150 / 1150
     - the ``site_clkP`` port
   * - ``m_axis_*`` (egress)
     - ``core_clk``
     - 355 / 355
     - the top's mean, 414.5 / 258.4 ps after the port
   * - ``ahb_*``
     - ``hclk``
     - 1375 / 1375
     - the top's mean, 409.3 / 207.8 ps after the port
   * - ``scan_in``, ``scan_out`` in ``func``
     - the chain's clock
     - 200 / 200
     - that clock's reference, as above
   * - every port in ``shift``
     - ``scan_clk``
     - 3000 / 3000
     - the top's mean, 500.4 / 302.7 ps after the port

The top has no register on a site clock, because each site clock has only a
port buffer in the top before its partition. The top's sign-off sees the
partitions through their Liberty views, so there the ingress budget counts
from the ``site_clkP`` port, and the partition's own tree is inside the
view's arcs. The partition's own constraints give its ingress ports
1200 ps, the top's 1150 ps plus the top's port buffers.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain, so it needs no timing relation to
any clock. Inside the block the path from each reset port to its
synchronizer is bounded to 600 ps and has no hold check. Each reset must be
held for its minimum length with the clocks named in the table running
(interface specification, section Resets). A core reset taken while a site
clock is stopped can leave that partition's elastic buffer out of step, and
a site reset of that partition with both clocks running puts it back.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks that must run
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - all
   * - ``site_rstP_n``
     - 16 ``site_clkP`` cycles
     - ``site_clkP`` and ``core_clk``
   * - ``hreset_n``
     - 4 ``hclk`` cycles
     - ``hclk``

Every ``core_clk`` register leaves reset on the fourth ``core_clk`` edge after
``core_rst_n`` rises. The ``hclk`` domain leaves reset on the second ``hclk``
edge after ``hreset_n`` rises, and the fabric must keep ``ahb_htrans`` idle
until then. Accesses get the two-cycle ERROR response until the core
domain's ready flag has reached ``hclk``, within eight ``hclk`` cycles after
the core domain leaves reset, so software can poll ``ID`` until it reads
0x4D434531. ``sP_axis_tready`` rises at the earliest about 14 ``site_clkP``
cycles after a site reset ends.

Bring-up
--------

After reset every partition's configuration registers hold zero phase steps,
a zero pilot seed and shifts of 8. Software writes each partition's
``PHASE_STEP``, ``SLOT_STEP``, ``SYM_STEP``, ``PILOT_SEED`` and ``SCALE``
before the first symbol arrives, and ``ALIGN_TIMEOUT`` if a site may stop
sending. A symbol is processed with the registers as they stand when its
first beat leaves the elastic buffer, so changes are made between symbols.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Each is a block pin of 18
upright M9 straps, 1.6 um wide at a 25 um pitch over the whole height, the
``VSS`` straps 3.2 um west of the ``VDD`` straps. The top's M8 and M9 mesh
is fed from bumps in five rows 50 um apart, in which ``VDD`` and ``VSS``
alternate 25 um apart, so each rail is an array at a 50 um pitch with the
``VSS`` array half a pitch east of the ``VDD`` array. Each pad is 16 um
across and covers a crossing of its own net's M8 and M9 straps. The table
gives the pad centres in um from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - x of the columns
     - y of the rows
   * - ``VDD``
     - 40 (8 x 5)
     - 33.3 to 383.3, every 50
     - 15.8 to 215.8, every 50
   * - ``VSS``
     - 40 (8 x 5)
     - 55.1 to 405.1, every 50
     - 15.8 to 215.8, every 50

The sign-off drop analysis feeds each bump at points 3 um apart along the
M9 straps under its pad (``signoff/mce_top.power.toml``, written by
``make power-sources``, from the routed top with each partition drawing
its recorded power). A chip bump map that differs from this pattern needs
the analysis run again.

The power is the sign-off figure from the testbench's sustained workload
(102,978 ns of traffic), recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - of which
     - static drop, worst rail
     - run
   * - ``mce_site``, each
     - 39.4
     - macros 28.3, clock 5.0, registers 5.1, logic 0.9
     - 0.40% (``VSS``) against 0.5%
     - r14, r33
   * - ``mce_top``, whole slice
     - 220.2
     - four partitions and covariance SRAMs 200.5, the top's clock 5.9,
       registers 9.2, logic 4.6
     - 2.04% (14.3 mV, ``VDD``) against 2.5%
     - r33

The drop budget is 3% of the supply, shared as 0.5% inside each partition
and 2.5% in the top.

Test
----

``scan_mode`` high selects ``scan_clk`` for every domain, and ``scan_en``
high shifts every chain by one flop on each rising ``scan_clk`` edge, at up
to 100 MHz. The functional clocks can be stopped, and the scan shift
simulation of the final netlists holds them low and leaves the resets
unconnected. The slice has 24 chains (``scan_in[c]`` to ``scan_out[c]``)
and 21,480 scan flops, and each chain stays in one clock domain. The
lengths come from the chain reports of the flow's tree stage, where the
chains are ordered by clock leaf (``build/mce_site/scan_chains.rpt`` and
``build/mce_top/scan_chains.rpt`` of run r33). ASAP7 has no scan flop with
an asynchronous reset, so the two flops that drive ``ahb_hreadyout`` and
``ahb_hresp``, which take ``hreset_n`` at its assertion, stay off the
chains, and scan does not test them.

.. list-table::
   :header-rows: 1

   * - chains
     - runs through
     - domain in ``func``
     - length (flops)
     - ``scan_out`` returns the bit
   * - 4P (P = 0 to 3)
     - partition P, its chain 0
     - ``core_clk``
     - 1,214
     - as shifted in
   * - 4P+1, 4P+2
     - partition P, its chains 1 and 2
     - ``core_clk``
     - 1,215
     - inverted
   * - 4P+3
     - partition P, its chain 3
     - ``site_clkP``
     - 295
     - inverted
   * - 16, 19
     - top
     - ``core_clk``
     - 806
     - as shifted in
   * - 17, 18, 20, 21, 22
     - top
     - ``core_clk``
     - 807
     - inverted
   * - 23
     - top
     - ``hclk``
     - 77
     - inverted

ASAP7 scan flops have only an inverting output, so a chain of L flops
returns the bit shifted in L cycles earlier, inverted when L is odd. The
longest chains set the shift time: 1,215 ``scan_clk`` cycles, 12.15 us at
100 MHz, to load or unload a pattern. Twelve of the 24 chains are within
one flop of that length, so the shift time is not set by a few long
chains, and the top's chains are shorter because each partition's port
count fixes its chains. ``make scan-sim-final`` shifted 1,471 cycles
through all 24 chains (21,480 flops) of run r33's final netlists and found
every chain at its length and polarity.

Estimates
---------

The platform's SRAM and register file views exist at the typical corner
only. The flow and sign-off derate them by 10% at SS and FF, but every
figure that rests on them is an estimate. That covers the timing of both
levels and their Liberty views, some of whose arcs pass through the macros.
The power and the drop are estimates as well, because they also rest on the
macros' stated power (2.5 mW per 256x64 SRAM, 1.5 mW per register file and
4 mW per 64x256 SRAM). The clock arrivals, the Gray pointer figures and the
scan lengths rest on standard cells alone.

Sign-off state
--------------

Run r33 built both levels of release 1.2 from a clean checkout (commit
c69ab18) with an empty build folder, in one ``make signoff`` with
``--record``. The partition ended with ``SIGNOFF PASS mce_site: 29
passed``, as in runs r26, r27 and r30. The top ended with ``SIGNOFF FAIL
mce_top (not signed off): 29 passed; failed: rtl``, and three more runs of
the comparison with its RTL on the same files failed the same way. The
check left 172 registers of the RTL without a partner, some of them under
the same names in the final netlist, and proved all 192 outputs equal. It
passed on the top in runs r17 to r25. ``signoff/pending`` lists it as a
fault of the command, and the lockstep run stands in: the RTL and both
final netlists ran 24 bench runs side by side, compared on every clock
edge at the top's outputs and at the pins of each partition and each
covariance SRAM, with no difference. Every other own check passed. The
release sign-off (``signoff run --release``) has not run on release 1.2.

An integrator should still note the following:

* Every figure that rests on the SRAM and register file views is an
  estimate, as described under Estimates.
* One control mutant survives at the top: the valid and
  end mark stages of one partition's PRB averager lose their reset. It is
  proved equal to the design under the specified reset length (run r32
  record).
* A second mutant survives at the top, bit 11 of ``LATE_2``'s register
  stuck at 0, since no run of the sign-off set counts 2,048 time-outs at
  one partition. The long bench run ``late_saturation`` fails on it (run
  r33 record).
* Three control mutants survive at the partition. Two of them, in the
  elastic buffer, are proved equal to the design (run r28 record). The
  third needs 2^21 symbols to show (run r17 record, section Control
  mutants at the site).
* The elastic buffer's reset handshake is counted for two or three
  ``core_clk`` edges in every ``site_clk`` period and for both clocks
  running (interface specification, section Elastic buffer reset).
