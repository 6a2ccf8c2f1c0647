Makassar-CE specification
=========================

Makassar-CE is one slice of the uplink joint-reception channel estimator.
It takes the DMRS symbols of one 64-PRB carrier (768 subcarriers) from four
cell sites with two receive antennas each, eight antennas in all. Each site
partition removes its site's timing and frequency offset, strips the QPSK
pilot, averages every PRB into a channel estimate and stores 8-bit residuals
and estimates in a ping-pong grid. The top waits until all four sites hold
the same symbol, reads the four grids in lockstep and accumulates the 8x8
residual covariance of every PRB over the two DMRS symbols of a slot.
Estimates and covariance leave on a 128-bit AXI4-Stream to the equalizer.

The process is ASAP7 at 1.125 GHz. Timing is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold is also checked at FF. The ports, registers and
protocols are specified in the interface specification (doc/interface.rst);
this document gives the structure, the arithmetic, the floorplan and the
budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - synthesized cells
     - routing layers
   * - site partition
     - ``mce_site``
     - 4 (``u_site0`` to ``u_site3``)
     - about 37,600
     - M1 to M5
   * - top
     - ``mce_top``
     - 1
     - about 26,900 at two lanes
     - M1 to M7

The early estimate of 25,000 cells a partition and 18,000 for the top left
out what the full design needs: the pipelined rotators and PRB averagers
in the partition, and in the top the egress path and covariance store,
which do not scale with ``LANES``. The figures above are those of the full
design at synthesis, about 177,300 cells for the block with its four
partitions.

Each partition is hardened once and placed four times without mirroring.
The top holds the configuration port, the aligner, the grid reader, the MAC
lanes, the covariance store and the egress stream.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - SDC period
     - setup / hold uncertainty
     - reaches
   * - ``core_clk``
     - north port, SoC PLL
     - 888.9 ps (1.125 GHz)
     - 25 / 10 ps
     - top and all four partitions
   * - ``site_clk0`` to ``site_clk3``
     - south ports, one per site lane
     - 2559.7 ps (390.625 MHz + 100 ppm)
     - 60 / 10 ps
     - one partition each (port ``site_clk``)
   * - ``hclk``
     - north port, fabric
     - 2500 ps (400 MHz)
     - 60 / 10 ps
     - top only
   * - ``scan_clk``
     - north port, tester
     - 10,000 ps (100 MHz)
     - 250 / 10 ps
     - every domain in ``shift``

The site clocks are asynchronous to ``core_clk``, to ``hclk`` and to each
other, and we time them at the fast end of their ppm range. The constraints
declare no clock groups among the functional clocks, because a group would
remove the bound on every crossing. Each crossing instead gets
``set_max_delay -ignore_clock_latency`` of at most 600 ps from the launching
register to the first synchronizer stage, together with
``set_false_path -hold``.

There are two modes, ``func`` and ``shift``. In ``shift`` every register is
clocked by ``scan_clk`` through a clock mux: the ``core_clk`` and ``hclk``
muxes sit in the top next to their ports, and each partition has one
``site_clk`` mux. The mux select is ``scan_mode``, held by case analysis in
both modes. A scan chain never mixes clock domains.

The top sees each partition through its Liberty view, which is written from
the functional constraints, and the sign-off command reads one view of a
hardened block for every mode. The top's shift constraints therefore put
``scan_clk`` on the partitions' ``site_clk`` ports, while in the layout the
site registers take ``scan_clk`` through the partition's own clock mux. The
check of these paths in ``shift`` is flat timing, which reads both final
netlists with their parasitics and must pass in both modes at both corners.

Every data input of the partition's views carries a transition limit of
160 ps, half of the cells' 320 ps, which the top's repair and sign-off must
meet at the partition's pins. The rest is left for the wire inside the
partition, so that its first cells stay within their own limit, which only
flat timing checks.

Data flow
---------

Site partition
~~~~~~~~~~~~~~

A beat is one subcarrier of both antennas. The partition accepts at most one
beat per ``core_clk`` cycle internally. In steady state beats arrive at the
site rate, one every 2.88 core cycles, so a site delivers a symbol in about
768 x 1125 / 390.625 = 2,212 core cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``site_ingress``
     - ``site_clk`` / ``core_clk``
     - AXI4-Stream slave and the two-clock elastic buffer: a 64x64 register
       file macro for the IQ data, a 64x2 flop array for the first-beat and
       last-beat marks, 7-bit Gray pointers, and a four-entry header FIFO
       for the timestamps
   * - ``site_framer``
     - ``core_clk``
     - counts beats, captures the timestamp, waits for a free grid bank,
       drops a symbol that is not exactly 768 beats long
   * - ``site_nco`` (x2)
     - ``core_clk``
     - phase accumulator per antenna and a quarter-wave sine table
   * - ``site_rotator`` (x2)
     - ``core_clk``
     - 16x16 complex multiply by the NCO output in four pipeline stages
   * - ``site_pilot``
     - ``core_clk``
     - Gold sequence generator and the pilot strip
   * - ``site_prb_avg`` (x2)
     - ``core_clk``
     - 12-subcarrier sum, estimate, 16-entry sample buffer and residuals
   * - ``site_grid``
     - ``core_clk``
     - grid writer and lockstep read port over four 256x64 SRAMs
   * - ``site_regs``
     - ``core_clk``
     - configuration, status and error counters

The grid holds two banks of two SRAMs. A symbol takes 384 residual words and
32 estimate words, 416 of a bank's 512 words. The writer fills one bank while
the top may read the other, so no SRAM ever sees a read and a write in the
same cycle. A bank is ready once its symbol is complete, and stays ready
until the top releases it.

Top
~~~

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``ahb_slave``
     - ``hclk``
     - AHB-Lite slave, 32-bit, 4 KiB window, word accesses only
   * - ``cfg_bridge``
     - ``hclk`` / ``core_clk``
     - four-phase request and acknowledge handshake that carries one
       register access into the core domain and its read data back
   * - ``reg_master``
     - ``core_clk``
     - top registers and the partitions' register ports
   * - ``aligner``
     - ``core_clk``
     - matches the partitions' oldest ready banks by timestamp, drops
       stale banks, optional time-out
   * - ``grid_reader``
     - ``core_clk``
     - lockstep read addresses, the six-cycle read pipeline and the
       eight-antenna subcarrier vector
   * - ``mac_lane`` (x ``LANES``)
     - ``core_clk``
     - complex multiply of one covariance entry per cycle and the entry
       accumulators
   * - ``cov_store``
     - ``core_clk``
     - six 64x256 SRAMs, one 1,536-bit word per PRB
   * - ``egress``
     - ``core_clk``
     - record formatter, eight-beat output FIFO and the AXI4-Stream master,
       with a register slice at each end of the egress channel

``LANES`` sets the top's size and may be 2, 3 or 4. The first synthesis of
the top gave 29,518 cells at three lanes and 27,459 at two, so the top is
built with two lanes, the smaller of the two. The egress path and the
covariance store do not scale with ``LANES`` and hold most of the top's
cells. Lane ``l`` owns covariance entries
``l*36/LANES`` to ``(l+1)*36/LANES - 1``. For every subcarrier each lane
steps through its entries one per cycle, so a PRB takes 12 x 36 / LANES
cycles and a symbol 768 x 36 / LANES, which is 13,824 cycles at two lanes
(9,216 at three).
The grid reader fetches one residual word per partition every 2 x 36 / LANES
cycles and keeps the next subcarrier vector ready, so the lanes never wait
inside a symbol. Estimate words are read in the idle read slots.

Lockstep grid read
~~~~~~~~~~~~~~~~~~

The read takes exactly six ``core_clk`` cycles from the top's address
register to the lanes' input register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - 0
     - read address register
     - top, centre
   * - 1
     - partition address register (``grid_rd_*`` port register)
     - each partition, north edge
   * - 2
     - SRAM address latch
     - each partition
   * - 3
     - partition read data register, after the bank mux
     - each partition, north edge
   * - 4
     - top capture register, one per partition
     - top, just north of that partition
   * - 5
     - top alignment register
     - top, centre
   * - 6
     - lanes' input register
     - top, lanes

Every partition has the same path, so the four words arrive together as long
as no stage misses timing. The boundary registers at edges 1, 3 and 4 give
each partition port about half a cycle on each side.

Arithmetic
----------

The reference model (model/mce_model.py) implements this section bit for
bit, and the RTL must match it. All values are two's complement. ``>>>`` is
an arithmetic shift right, ``sat8`` clamps to -128..127 and ``sat16`` to
-32768..32767.

Beat format
~~~~~~~~~~~

A 64-bit beat holds antenna 0 in bits 31:0 and antenna 1 in bits 63:32. Each
antenna word holds I in its low 16 bits and Q in its high 16 bits. The first
beat of a symbol carries the timestamp on ``tuser[15:0]``: bits 15:1 count
slots and bit 0 is the DMRS symbol's index within its slot (0 first,
1 second).

NCO
~~~

Each antenna has a 24-bit phase, where 2^24 is a full turn. For the symbol
with timestamp ``t``, ``slot = t[15:1]`` and ``idx = t[0]``:

* start phase ``P0 = (slot * SLOT_STEP + idx * SYM_STEP) mod 2^24``
* phase of subcarrier ``k``: ``P(k) = (P0 + k * PHASE_STEP) mod 2^24``

Tying the start phase to the timestamp keeps the phase right after a lost or
dropped symbol. The table address is ``p = P(k)[23:14]``. The quarter-wave
table has 256 entries, ``T[i] = round(32767 * sin(2*pi*(i + 0.5) / 1024))``,
and with ``q = p[9:8]`` and ``i = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sine ``s``
     - cosine ``c``
   * - 0
     - ``T[i]``
     - ``T[255-i]``
   * - 1
     - ``T[255-i]``
     - ``-T[i]``
   * - 2
     - ``-T[i]``
     - ``-T[255-i]``
   * - 3
     - ``-T[255-i]``
     - ``T[i]``

The half-step offset makes the four quadrants exact mirrors, so one table
serves sine and cosine.

Rotator
~~~~~~~

The rotator multiplies the sample ``x`` by ``c - js``:

* ``yI = sat16((xI*c + xQ*s + 2^14) >>> 15)``
* ``yQ = sat16((xQ*c - xI*s + 2^14) >>> 15)``

Pilot
~~~~~

The pilot sequence is the length-31 Gold sequence ``c(n)`` of 3GPP TS 38.211,
section 5.2.1, with ``Nc = 1600``. Its initial value is
``c_init = PILOT_SEED[30:0] xor (t[15:0] << 15)``. Subcarrier ``k`` carries
``(a + jb)/sqrt(2)`` with ``a = 1 - 2c(2k)`` and ``b = 1 - 2c(2k+1)``. Both
antennas of a site see the same pilot. The strip multiplies by ``a - jb``:

* ``zI = a*yI + b*yQ``
* ``zQ = a*yQ - b*yI``

``z`` fits 17 bits. It is the channel times sqrt(2); the factor is folded
into the PRB scale below.

PRB average and residuals
~~~~~~~~~~~~~~~~~~~~~~~~~

PRB ``n`` covers subcarriers ``12n`` to ``12n+11``. Per antenna and per
component, with ``K = 30894 = round(2^19 / (12*sqrt(2)))``,
``E = EST_SHIFT`` and ``R = RES_SHIFT``:

* sum ``S = z(12n) + ... + z(12n+11)`` (21 bits)
* estimate ``e = sat8((S*K + 2^(18+E)) >>> (19+E))``
* residual of subcarrier ``k``: ``D = 12*z(k) - S`` (22 bits) and
  ``r(k) = sat8((D*K + 2^(18+R)) >>> (19+R))``

The residual is ``(z(k) - S/12) / sqrt(2)``, the sample minus the mean at the
same scale, so a noise-free channel gives residuals of zero. They are exactly
zero when ``RES_SHIFT`` is at least 2 and no rotator product of the PRB rounds
on a tie, because a tie can make the four pilot phases differ by one LSB. The
estimate is ``S / (12*sqrt(2))``, the channel at the input's scale. With the
reset value ``E = 8`` a full-scale 16-bit channel maps onto the 8-bit range.

Each antenna's samples go into a 16-entry buffer as they arrive, one per
beat, and the buffer drains one entry per cycle as soon as the sum of the
entry's PRB is complete. The drain does not wait for further beats, so the
last PRB of a symbol is finished even when the input goes idle after it.

Covariance
~~~~~~~~~~

Antenna ``a = 2*p + j`` is antenna ``j`` of partition ``p``, so the
subcarrier vector has eight entries ``r_0`` to ``r_7``. Entry ``e`` of the
upper triangle is numbered row by row: ``(0,0), (0,1), ..., (0,7), (1,1), ...,
(7,7)``, 36 entries. For a residual pair ``r_u = a_u + j b_u``:

* ``re = (a_u*a_v + b_u*b_v) >>> 1``
* ``im = (b_u*a_v - a_u*b_v) >>> 1``

which is ``r_u * conj(r_v)`` with one LSB dropped. Each entry accumulates
``re`` and ``im`` in 20 bits over the 12 subcarriers of a PRB and the two DMRS
symbols of a slot, 24 terms, which cannot overflow. The add and write-back of
an accumulator is a single cycle.

A symbol with ``idx = 0`` starts every PRB from zero. A symbol with
``idx = 1`` starts from the sums stored by the symbol that the aligner
started just before it, if that symbol had timestamp ``t - 1``; the result is
a two-symbol record (kind 1). Otherwise, and for the first symbol after a
core reset, it starts from zero and gives a one-symbol record (kind 2). A
first symbol whose second never comes gives estimates only.

Alignment
~~~~~~~~~

The aligner looks at the oldest ready bank of each partition, its head. Once
all four heads are ready it compares their timestamps modulo 2^16: head
``x`` is older than head ``y`` when ``(y - x) mod 2^16`` lies in 1 to 32768.
Every head that is older than some other head is dropped in the same step,
and the heads are compared again once all four are ready. When all four are
equal the symbol starts. Heads spread over more than half the circle are all
older than one another, so all are dropped.

The optional time-out counts the cycles in which at least one head is ready
and at least one is not, and restarts at zero whenever that is not the case.
The count (20 bits, wrapping) runs whatever ``ALIGN_TIMEOUT`` is. A time-out
is taken in the first cycle in which ``ALIGN_TIMEOUT`` is not 0 and the count
is at least ``ALIGN_TIMEOUT`` x 16, so a limit written below the count takes
one at once. It drops every ready head.

Covariance store
~~~~~~~~~~~~~~~~

Each of the six SRAMs holds six fixed entries of every PRB, whatever
``LANES`` is: SRAM ``m`` holds entries ``6m`` to ``6m+5`` of PRB ``n`` at word
``n``, entry ``6m+i`` in bits ``40i+39:40i`` (real part in the low 20 bits)
and zeros in bits 255:240. All 36 entries of a PRB are written together at
the end of the PRB, because the SRAMs have no write mask. In a second symbol
the lanes preload each PRB's stored word, read one PRB ahead.

Egress records
~~~~~~~~~~~~~~

Records leave in the order in which the aligner started their symbols. For
every symbol the top sends the 64 estimate records (PRB 0 to 63), and after
a symbol with ``idx = 1`` also its 64 covariance records (PRB 0 to 63),
after its estimate records.

.. list-table::
   :header-rows: 1

   * - record
     - beats
     - ``tdata``
     - ``tuser[17:16]`` (kind)
   * - estimate
     - 1
     - antenna ``a`` in bits ``16a+15:16a``, I in the low byte
     - 0
   * - covariance, two symbols
     - 12
     - beat ``b`` holds entries ``3b``, ``3b+1``, ``3b+2`` in bits 39:0, 79:40
       and 119:80, each with its real part in the low 20 bits; bits 127:120
       are zero
     - 1
   * - covariance, one symbol
     - 12
     - as above
     - 2

Every beat of a record carries the symbol's timestamp in ``tuser[15:0]`` and
the PRB in ``tuser[23:18]``, and ``tlast`` marks the record's last beat.

Egress reads a finished PRB from the covariance SRAMs at its own pace, two
beats per SRAM read, so the SRAMs are the record buffer. Each SRAM group's
read word is registered in the cycle in which it leaves the SRAM, and the two
beats are formed from that register in the next two cycles. The wire from
either group to the output FIFO in the centre is then a path of its own. As
part of the SRAM read it missed setup by 120.6 ps at global route (run r22). The lanes wait at a
PRB boundary only, when they would overwrite a PRB that egress has not yet
read, which happens only in the first symbol of the next slot. A grid bank is
released once its residuals and estimates have been read. A long stall on
``m_axis_tready`` therefore holds the lanes, then the grid banks, then
``s_axis_tready``, and loses nothing.

Size and timing plan
--------------------

The rotator multipliers are the longest paths, so they are pipelined in four
stages. Flops and clock buffers take the first threshold voltage in the
synthesis list. We start from RVT and LVT and let the repair use SLVT; our
own report holds SLVT at 32% of cells or less.

The SRAM and register file views exist only at the typical corner. They
carry a 10% derate, and every figure that rests on them is an estimate. The
platform's behavioural models of these macros OR each write into the old
contents, and the register file's model has one clock, so the project has
its own models (rtl/macros/), which follow the pins of each macro's LEF and
Liberty view.

Floorplan
---------

Partition
~~~~~~~~~

The plan sized the partition for about 2,800 um2 of synthesized cells. The
first synthesis gave about 4,700 um2 (36,707 cells), mostly in the
rotators and PRB averagers, so the core is sized from that figure. Scan
adds 11 to 13% and repair, the clock tree and the SRAM hold buffers another
8 to 24%, which gives about 6,000 um2 of routed cells beside 3,043 um2 of
macros (four 16.72 x 42.0 um SRAMs and one 8.36 x 28.0 um register file).
The core is 99.9 x 159.8 um at 1:1.6, about 16,000 um2, and the placed
utilization, counted as cells, taps and macros over the core, is 51%, which
leaves room for the clock tree and hold buffers below the 54% target.

Data enters at the south and leaves at the north. The elastic buffer sits in
the middle of the south edge, eleven rows up so that the ingress pins under
it can leave sideways, and the NCOs and rotators beside it. The grid
SRAMs have all their pins on the left edge on M4, so they stand in two
columns flush with the core's west and east edges, the west column mirrored,
with their pins facing the writer and the read port in the middle. The two
SRAMs of a column stand two rows apart, because the upper one's lowest pin
lies on its bottom edge and a wire on it broke M4 spacing to an abutting
SRAM. Every macro has a 2 um keep-out.

Top
~~~

The four partitions stand in a row along the south edge, unmirrored, above a
4 um strip of top rows for the port buffers, with channels of just under
12 um between them, so the row is about 436 um wide. The centre channel, between partitions
1 and 2, carries the egress stream to its pins. Above the partitions a band
of about 60 um holds the six covariance SRAMs along the north edge, three
for the entries of each lane with the lane between them, and the aligner,
grid reader, register master, AHB bridge and egress formatter in the centre above the
egress channel. The grid capture registers sit on the band's south side just
above each partition. The die is 436.6 x 227.9 um.

Soft placement blockages cover the three channels. Without them the placer
filled the centre channel with egress logic, whose nets could only leave
sideways over the partitions, where no horizontal layer is free. The west
SRAM group is the east group's mirror image, so that both lanes and their
first SRAMs stand next to the middle and no read data crosses another SRAM
on its way to the egress mux.

Clock structure
---------------

``core_clk`` enters at the north centre. An H-tree in the top brings it to
the four partitions' ``core_clk`` pins with equal wire, within 230 ps of the
port and with its branches matched within 15 ps including OCV. A partition's
own tree adds at most 350 ps with at most 60 ps of skew, tighter than the
80 ps required inside a partition, because the 100 ps across the hierarchy
must also hold the H-tree's mismatch and the top's registers. The top's own
registers are balanced into the partitions' arrival window, within 20 ps of
its mean, and every ``core_clk`` register is reached by 580 ps from the port.
The SRAM clock pins are taken off the macro tree and hung on the register
tree after clock tree synthesis.

In the top, the H-tree's root, a repeater halfway along each half of the
trunk, two branch buffers and a tap buffer above each partition's
``core_clk`` pin are placed by our own script, in SLVT, with the scan clock
mux beside the root. The repeaters keep each trunk wire to 56 um, so that a
different routing layer on one half moves its branch by a few ps only. The
top's registers hang on six trees: one in each of four regions of the band,
split at the branch buffers and the root, and one for each lane's registers
between the branch buffers, whose column in the SRAMs' pin channel stays
with its region. Each
tree is delayed by buffers ahead of its root, and its root buffer is sized,
until its mean arrival meets the partitions' mean. The covariance SRAMs are
clocked ahead of their registers, by 31 to 46 ps at SS on the final layout
(runs r17 and r20), mid-way between early and late arrival. Their inputs have over 360 ps of setup slack, and at the registers'
arrival hold repair needed about 8,700 buffers that no longer fitted beside
the lanes. The ``hclk`` tree is delayed to ``core_clk``'s mean for the same
reason, since both clocks become ``scan_clk`` in shift.

In shift, ``scan_clk`` reaches a partition's ``core_clk`` pin through the
mux and the H-tree, and its ``scan_clk`` pin, which clocks the site
registers through the partition's own mux, through a second H-tree of the
same cells and wire beside the first. Two buffers at its start stand for the
gate and mux on the ``core_clk`` side. Both pins of a partition then see
the same edge, as in the partition's own sign-off, and the site-to-core
synchronizer inputs keep their hold margin in flat timing.

The tree is built on placement parasitics, and routing moves its branches
apart by up to 30 ps. The top's ECO stage therefore measures the clock on
the extracted layout and corrects it before its repair: each H-tree tap
that reaches its partition early gets a smaller buffer, each register tree
that is early gets buffers ahead of its root, each SRAM more than 45 ps
ahead of its tree's mean gets buffers ahead of its own, and a register
clock pin with over 60 ps of slew at SS moves to the nearest leaf of its
tree.

Each ``site_clk`` enters at the south edge under its partition and has only a
port buffer in the top. Its tree in the partition keeps to 80 ps of skew and
350 ps of insertion.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock port. The requirements give ``core_clk`` an insertion delay
of 600 ps from the port so that it matches the neighbouring slices and the
equalizer, so a register on the egress stream and the equalizer's register
see clocks of about the same latency. The constraints express this with the
sign-off command's ``at_mean_arrival`` reference, which places the 355 ps
output budget after the mean arrival. Measured from the port instead, the
budget would leave only 888.9 - 355 - 25 = 509 ps for a clock that arrives
at about 550 ps, and no register could meet it.

Power grid
----------

M1 and M2 rails with M5 and M6 straps run inside each partition, and the
partition's M6 straps are its supply pins. The M5 straps stand at 1.8 um,
a third of the M6 pitch, so that enough of them cross the register file's
M4 supply straps to keep its drop inside the partition's share. The top adds M7 straps across
them and an M8 and M9 mesh fed from bumps at a 50 um pitch. Each bump is
given to sign-off as a set of points on the M9 straps under its pad. The
bumps stand in rows 50 um apart, and along a row VDD and VSS alternate
25 um apart, so that each rail is a square array at a 50 um pitch. Every
pad covers a crossing of its own net's M8 and M9 straps, which the mesh
pairs 3.2 um apart. A pad between two M8 straps reaches them only through
thin M9, and on the r10 layout this put 44 mV of drop on VSS. The top's M6
and M8 offsets put a pair of each close under the north edge, where the
SRAM groups and their pin channels draw most of the top's own current. The 3%
static drop is shared as 0.5% inside a partition and 2.5% in the top, with
2.5 mW per 256x64 SRAM, 1.5 mW per 64x64 register file and 4 mW per 64x256
SRAM. The top's analysis also loads each partition with its total power
(cells, clock and macros) from the sustained workload, drawn at its M6
pins, because the partitions hold most of the slice's power.

Late-site counters
------------------

The four ``LATE_P`` counters of the interface specification (section Top
registers) let software tell which cell site was late when
``ALIGN_TIMEOUT`` fired. They are a module of their own, ``late_counts``,
inside ``reg_master``. It reads only registers: the register master's
statistics pulses, which ``TIMEOUTS`` counts too, and the bridge's access
registers, whose writes to 0x030 to 0x03C clear a counter. Its read data
is ORed into the register master's read data ahead of the bridge's load
enable. The counters are one packed 64-bit vector, so synthesis keeps them
as plain flops under their own names. Release 1.1 added the module to
release 1.0.1's top as an ECO (``eco/eco1``, which also holds the ECO's
estimates and goals); from release 1.2 the top is built from RTL that
holds it.
