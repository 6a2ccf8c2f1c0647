Makassar-CE interface specification
===================================

This is what an integrator and a testbench see of Makassar-CE: the ports of
both levels, the registers, the stream protocols and the behaviour of each
reset. The arithmetic and the record formats are in the specification
(doc/specification.rst), section Arithmetic.

Top ports
---------

The south edge holds the ingress and egress streams in the order of the
frozen pin list (flow/pins/mce_top.pins), west to east: site 0, site 1,
egress, site 2, site 3. The north edge holds the core clock, the
configuration port and the test port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``sP_axis_tdata`` (P = 0 to 3)
     - in
     - 64
     - ``site_clkP``
     - beat: antenna 0 in bits 31:0, antenna 1 in bits 63:32, I low
   * - ``sP_axis_tuser``
     - in
     - 16
     - ``site_clkP``
     - timestamp, read on the first beat of a symbol only
   * - ``sP_axis_tvalid``
     - in
     - 1
     - ``site_clkP``
     - beat valid
   * - ``sP_axis_tlast``
     - in
     - 1
     - ``site_clkP``
     - last beat of a symbol
   * - ``sP_axis_tready``
     - out
     - 1
     - ``site_clkP``
     - beat accepted when high with ``tvalid``
   * - ``site_clkP``
     - in
     - 1
     -
     - site lane clock, 390.625 MHz +/-100 ppm
   * - ``site_rstP_n``
     - in
     - 1
     -
     - site domain reset, active low, asynchronous assertion
   * - ``m_axis_tdata``
     - out
     - 128
     - ``core_clk``
     - record beat
   * - ``m_axis_tuser``
     - out
     - 24
     - ``core_clk``
     - timestamp 15:0, kind 17:16, PRB 23:18
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a record
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - equalizer ready
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core domain reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hreset_n``
     - in
     - 1
     -
     - configuration domain reset, active low, asynchronous assertion
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 100 MHz, shift only
   * - ``scan_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` for every domain; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in / out
     - 24
     - ``scan_clk``
     - chains 4P to 4P+3 run through partition P, chains 16 to 23
       through the top

Partition ports
---------------

Every partition input except the clocks and the scan ports is registered in
the partition on the first ``core_clk`` edge, and every output is driven
straight from a register. Timings below count in ``core_clk`` cycles at the
partition's ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``s_axis_*``, ``site_clk``, ``site_rst_n``
     - in / out
     -
     - as at the top, for this partition's site
   * - ``core_clk``
     - in
     - 1
     - core clock, after the top's scan mux
   * - ``core_srst_n``
     - in
     - 1
     - registered core reset from the top, synchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     - tester clock for the partition's ``site_clk`` mux
   * - ``grid_rd_en``
     - in
     - 1
     - grid read request
   * - ``grid_rd_addr``
     - in
     - 10
     - bit 9 bank, bits 8:0 word within the bank
   * - ``grid_rd_data``
     - out
     - 64
     - read word, three cycles after the request
   * - ``sym_ready``
     - out
     - 2
     - bank holds a complete symbol, one bit per bank
   * - ``sym_time0``, ``sym_time1``
     - out
     - 16 each
     - timestamp of the symbol in bank 0 and bank 1, valid while its
       ``sym_ready`` bit is high
   * - ``sym_release``
     - in
     - 2
     - one-cycle pulse that hands a bank back to the writer
   * - ``reg_wr``, ``reg_rd``
     - in
     - 1 each
     - register write or read, one-cycle pulses, never both
   * - ``reg_addr``
     - in
     - 6
     - register word index
   * - ``reg_wdata``
     - in
     - 32
     - write data, valid with ``reg_wr``
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_rvalid``
   * - ``reg_rvalid``
     - out
     - 1
     - one-cycle pulse two cycles after ``reg_rd``
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in / out
     -
     - test port; chain 3 is the ``site_clk`` chain

Ingress stream
--------------

Each ingress port is an AXI4-Stream slave on its site clock. A beat
transfers on a rising ``site_clkP`` edge with ``tvalid`` and ``tready`` both
high. The first beat of a symbol is the first beat after a site reset, or the
first beat after a beat with ``tlast``. A core reset alone does not restart
this framing at the port, so the rest of a symbol that was cut by the core
reset arrives without a first beat and is discarded, uncounted, up to and
including its ``tlast``. Its ``tuser`` is the symbol's timestamp;
``tuser`` of the other beats is ignored. A symbol is exactly 768 beats,
subcarriers 0 to 767 in order, with ``tlast`` on the last.

``tready`` is low while the elastic buffer is in reset, while fewer than
eight of its 64 entries are free, and while the four-entry header FIFO is
full. The free-entry margin covers the pointer synchronizer's round trip at
the ppm extremes, so a sender that honours ``tready`` can never overflow the
buffer. The register file's read port holds one more beat ahead of the
framer, so at most 58 beats wait between the port and the framer.

A symbol that is shorter or longer than 768 beats is dropped whole and
counted in ``LENGTH_ERRORS``. A one-beat symbol (``tlast`` on its first beat)
is a short symbol, and its timestamp is consumed with it. For a long symbol,
the beats after the 768th are discarded up to and including the next
``tlast``. A symbol is counted as long at its 768th beat without ``tlast``,
so a site reset after that beat counts no reset drop for it. A symbol waits
in the buffer, and ``tready`` falls in time, when both grid banks are full.

A site clock may stop outside a flush. The beat taken on its last rising
edge enters the buffer on its next one.

Grid bank handshake
-------------------

The writer fills the banks strictly in turn, 0, 1, 0, 1, and reuses a bank
whose symbol was dropped, so the oldest ready bank is always the one after
the last bank released. After a core reset the writer starts at bank 0 and
the top expects bank 0 first.

.. list-table::
   :header-rows: 1

   * - event at the partition's ports
     - outcome
   * - last word of a good symbol written to bank ``b``
     - ``sym_ready[b]`` is high from the cycle after the clock edge that
       writes the word; ``sym_time{b}`` already holds the timestamp
   * - ``sym_release[b]`` high in cycle ``t`` while ``sym_ready[b]`` is high
     - ``sym_ready[b]`` is low from cycle ``t+2``; the writer may fill the bank
       from then on
   * - ``sym_release[b]`` while ``sym_ready[b]`` is low
     - not allowed; ignored
   * - grid read of bank ``b`` while ``sym_ready[b]`` is low
     - not allowed; the read data is undefined, and an assertion in the RTL
       fails

Because a bank takes at least 768 cycles to fill, ``sym_ready[b]`` cannot rise
again within the three cycles in which the top still sees the old value. The
top ignores ``sym_ready[b]`` in those cycles.

Grid read
~~~~~~~~~

A read with ``grid_rd_en`` high in cycle ``t`` returns the word on
``grid_rd_data`` in cycle ``t+3``; the port holds it until the next read's word
arrives. Reads may be issued in every cycle. Within a bank, words 0 to 383 hold
residuals, word ``j`` holding subcarrier ``2j`` in bits 31:0 and ``2j+1`` in
bits 63:32, and words 384 to 415 hold estimates, word ``384+q`` holding PRB
``2q`` in bits 31:0 and ``2q+1`` in bits 63:32. A 32-bit field holds antenna 0
I in bits 7:0, antenna 0 Q in 15:8, antenna 1 I in 23:16 and antenna 1 Q in
31:24. Words 416 to 511 are never written.

Register port
~~~~~~~~~~~~~

A write in cycle ``t`` takes effect on the register at the end of cycle
``t+1``. A read in cycle ``t`` returns the value with ``reg_rvalid`` in cycle
``t+2``. Accesses may follow each other in every cycle.

Egress stream
-------------

``m_axis_*`` is an AXI4-Stream master on ``core_clk``. The equalizer may hold
``tready`` low for any number of cycles, and nothing is lost: the stall holds
the lanes at a PRB boundary, then the grid banks, then ``s_axis_tready``.
Once ``tvalid`` is high, the beat and ``tuser`` stay unchanged until it
transfers. The record order and formats are given in the specification,
section Egress records.

Configuration port
------------------

The AHB-Lite slave decodes a 4 KiB window on ``ahb_haddr[11:0]``. A transfer
starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only
32-bit transfers (``ahb_hsize = 2``) to word addresses are served; any other
size or an unaligned address gets the two-cycle ERROR response. The slave
answers the reserved window itself, with no wait state. Every other accepted
access crosses into the core domain through the configuration bridge, one at
a time. A transfer takes 5 ``hclk`` wait states, or 6 for a partition
register read, plus one or two where a synchronizer resolves a cycle late. A
transfer that starts within two ``hclk`` cycles after a bridged transfer ends
can wait one more, because its request waits for the previous acknowledge to
fall, so back-to-back transfers see 6 to 8, or 7 to 9 for a partition
register read. ``ahb_hresp`` is OKAY for every served access. The fabric sees
accesses complete in order, and an access is finished in the core domain
before the next one starts there.

While the core domain is in reset, as seen through the core-ready flag that
is synchronized into ``hclk``, every access gets the two-cycle ERROR
response. An access whose acknowledge has not reached the ``hclk`` domain when
the core-ready flag falls there also ends with ERROR; a write in that case
may or may not have taken effect before the reset cleared it.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte address
     - target
   * - 0x000 to 0x0FF
     - top registers; unlisted addresses read 0 and ignore writes
   * - 0x100 + 0x100 * P, P = 0 to 3
     - partition P registers, word index ``ahb_haddr[7:2]``
   * - 0x500 to 0xFFF
     - reserved: reads return 0, writes are ignored, response OKAY

In every register, bits outside the listed fields read 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4D434531
     - block identifier
   * - 0x004
     - ``ALIGN_TIMEOUT``
     - RW
     - 0
     - bits 15:0: time-out in units of 16 core cycles; 0 disables it
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see below
     - bit 0 ``TIMEOUT_SEEN`` (sticky, write 1 to clear); bits 11:8
       ``LANES`` (read only)
   * - 0x010
     - ``SYMBOLS``
     - RO
     - 0
     - bits 31:0: symbols started by the aligner, wraps; a write clears it
   * - 0x014
     - ``TIMEOUTS``
     - RO
     - 0
     - time-outs taken, saturates at 0xFFFF; a write clears it
   * - 0x020 + 4 * P
     - ``DROPS_P``
     - RO
     - 0
     - banks of partition P dropped by the aligner, saturates at 0xFFFF;
       a write clears it
   * - 0x030 + 4 * P
     - ``LATE_P``
     - RO
     - 0
     - from release 1.1: time-outs taken while partition P's head bank was
       not ready, saturates at 0xFFFF; a write clears it

A time-out counts in ``LATE_P`` for every partition whose head bank was not
ready in the cycle in which the time-out dropped the ready heads, so at each
time-out every partition counts in either ``DROPS_P`` or ``LATE_P``. A drop
of an old bank by timestamp is not a time-out and counts in no ``LATE_P``.
The counts reach ``LATE_P`` in the same cycle as the time-out reaches
``TIMEOUTS``, and a ``LATE_P`` counts on whether or not ``TIMEOUTS`` is
saturated. In release 1.0 the addresses 0x030 to 0x03C read 0.

Partition registers
~~~~~~~~~~~~~~~~~~~

Word index, as on ``reg_addr`` and in ``ahb_haddr[7:2]``. Unlisted indices
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - function
   * - 0
     - ``PHASE_STEP0``
     - RW
     - 0
     - bits 23:0: antenna 0 phase step per subcarrier
   * - 1
     - ``SLOT_STEP0``
     - RW
     - 0
     - bits 23:0: antenna 0 start phase step per slot
   * - 2
     - ``SYM_STEP0``
     - RW
     - 0
     - bits 23:0: antenna 0 start phase step from the first to the second
       DMRS symbol of a slot
   * - 3, 4, 5
     - ``PHASE_STEP1``, ``SLOT_STEP1``, ``SYM_STEP1``
     - RW
     - 0
     - the same for antenna 1
   * - 6
     - ``PILOT_SEED``
     - RW
     - 0
     - bits 30:0: pilot seed
   * - 7
     - ``SCALE``
     - RW
     - 0x0808
     - bits 3:0 ``EST_SHIFT``, bits 11:8 ``RES_SHIFT``
   * - 8
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 ``sym_ready``; bit 2 the bank that the writer is filling or
       will fill next, which toggles with each good symbol; bit 3 elastic
       buffer running (both sides out of reset)
   * - 9
     - ``SYMBOLS``
     - RO
     - 0
     - bits 31:0: good symbols written to the grid, wraps; a write clears
       it
   * - 10
     - ``LENGTH_ERRORS``
     - RO
     - 0
     - symbols dropped for their length, saturates at 0xFFFF; a write
       clears it
   * - 11
     - ``RESET_DROPS``
     - RO
     - 0
     - symbols cut off by an elastic-buffer reset, saturates at 0xFFFF; a
       write clears it

A symbol is processed with the configuration registers as they stand when
its first beat leaves the elastic buffer. Software changes them between
symbols.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write that clears a counter, and an increment, in the same cycle
       (``SYMBOLS``, ``TIMEOUTS``, ``DROPS_P`` and, from release 1.1,
       ``LATE_P``)
     - the counter is 0 afterwards; the increment is lost
   * - a write of 1 to ``TIMEOUT_SEEN`` and a new time-out in the same cycle
     - the flag stays set
   * - the grid writer and the grid reader
     - never on one bank: the writer owns a bank from its release until its
       ready, the reader from its ready until its release
   * - ``sym_release[b]`` and the writer finishing the other bank in the
       same cycle
     - both take effect
   * - covariance SRAM access by the lanes' preload, the lanes' write-back
       and egress
     - a fixed slot schedule within each PRB keeps them apart; egress waits
       for a free slot
   * - an AHB access and a core reset
     - ERROR, as described under Configuration port
   * - beats of two symbols in the elastic buffer and a site reset
     - every beat in the buffer is discarded, complete symbols that had not
       yet left it too; only the symbol whose beats had started into the
       framer is counted in ``RESET_DROPS``

Resets
------

Each domain has one active-low reset, asserted asynchronously and released
through a two-stage synchronizer of its own domain. Datapath registers use a
synchronous reset or none. The top synchronizes ``core_rst_n`` once and hands
every partition its ``core_srst_n`` through the same number of register
stages as its own logic sees, so every ``core_clk`` register in the block
leaves reset on the same edge, the fourth ``core_clk`` edge after
``core_rst_n`` rises (one edge later where the synchronizer's first stage
misses the release).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, with all clocks running
     - every ``core_clk`` register of the top and the partitions, so all
       registers return to their reset values, both grid banks are empty
       and the aligner expects bank 0; the core side of every elastic
       buffer, and through the buffer handshake the whole buffer; the core
       side of the configuration bridge; ``m_axis_tvalid`` is low
   * - ``site_rstP_n``
     - 16 ``site_clkP`` cycles, with ``core_clk`` running
     - the site side of partition P's elastic buffer, and through the buffer
       handshake the whole buffer; the symbol that had started into the
       framer is dropped and counted; grid banks that were ready stay
       ready, and the other partitions and the top go on
   * - ``hreset_n``
     - 4 ``hclk`` cycles
     - the AHB slave and the ``hclk`` side of the configuration bridge; an
       access in flight in the core domain completes there and its
       response is dropped

During ``hreset_n`` the slave drives ``ahb_hreadyout`` high and ``ahb_hresp``
OKAY. The ``hclk`` domain leaves reset on the second ``hclk`` edge after
``hreset_n`` rises, and the first transfer may start in the next cycle; the
fabric must keep ``ahb_htrans`` idle until then. A transfer started while the
``hclk`` domain is in reset is not seen by the slave.

After a core reset the core-ready flag reaches the ``hclk`` domain within
eight ``hclk`` cycles of the core domain leaving reset; until then accesses
get ERROR.

Elastic buffer reset
~~~~~~~~~~~~~~~~~~~~

The buffer has one reset made from both domains' resets. Each side keeps a
request flag that is high while its own reset is asserted and for a stretch
after it ends, 12 ``site_clk`` cycles on the site side and 32 ``core_clk``
cycles on the core side. Each flag reaches the other side through a
two-stage synchronizer that synchronizes both edges, so neither reset ever
reaches the other domain's registers asynchronously. A side is in flush while
either flag, as it sees them, is high.

On entering flush a side stops at once: the site side drops ``tready``, the
core side stops reading. It holds its pointers for 4 ``site_clk`` or 16
``core_clk`` cycles, long enough for the other side to see the flush and stop
using them, and then clears its pointers, the mark array's and the header
FIFO's. A side leaves flush when both flags, as it sees them, are low. The
stretch is long enough for the other side to have cleared its pointers and
for the cleared values to cross. ``tready`` therefore rises at the earliest
about 14 ``site_clk`` cycles after a site reset ends, and about 32 ``core_clk``
cycles plus the synchronizer after a core reset ends.

These stretches and holds are counted for the clocks' own frequencies, with
two or three ``core_clk`` edges in every ``site_clk`` period (2.88 on
average), and both clocks running. A site clock several times faster, or
one that stops during a flush, can let a side leave flush before the other
has cleared its pointers, and the buffer is then not specified (proofs of
record r28). It stays so, with no status to show it, until a site reset of
that partition with both clocks running.

Scan
----

In ``shift`` mode (``scan_mode`` high) every register takes ``scan_clk``.
With ``scan_en`` high each chain shifts one bit per ``scan_clk`` cycle from
``scan_in`` to ``scan_out``. Chains are inserted by the flow: in the RTL the
scan inputs are unused and ``scan_out`` is tied low.
