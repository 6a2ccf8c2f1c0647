ECO 1: late-site counters
=========================

Release 1.2 builds the top from RTL and a testbench that hold these
changes, so make no longer runs this ECO. Its patches, scripts and make
rules run at commit 423150d (release 1.1), whose Makefile includes
``eco/eco1/eco1.mk`` and whose ``signoff/`` holds the ECO's sign-off
configuration, kept here as ``mce_top_eco1.toml``.

The patch adds the four ``LATE_P`` top registers of release 1.1 at 0x030 +
4 * P. They live in a module of their own, ``late_counts`` in
``rtl/top/late_counts.sv``, which ``reg_master`` instantiates. It holds four
16-bit counters that saturate at 0xFFFF. A time-out counts in ``LATE_P``
when it does not drop partition P's head. The aligner drops exactly the
heads that were ready at a time-out, so these are the partitions whose
``compare_ready`` bit was low while ``timeout_fire`` was high. We count on
reg_master's ``timeout_pulse`` and ``drop_pulse``, the stage that
``TIMEOUTS`` counts too, so both registers change on the same edge. A write
to ``LATE_P`` clears it and wins over a count in the same cycle, as on
``TIMEOUTS``. In the RTL, the module's read data is ORed into bits 15:0 of
``access_rdata``.

The module reads only flops of the released top. In the netlist they are
``u_reg_master.timeout_pulse$_SDFF_PN0_``,
``u_reg_master.drop_pulse[3:0]$_SDFF_PN0_``,
``u_cfg_bridge.access_valid$_SDFF_PN0_``,
``u_cfg_bridge.access_write$_DFFE_PP_`` and
``u_cfg_bridge.access_addr[11:2]$_DFFE_PP_``. Its reset is
``core_rst_n_q2$_DFF_P_`` and its clock is ``core_clock``. These flops have
only a QN pin, so each tap carries the inverse of the RTL signal. The module
decodes its own writes: a write clears ``LATE_P`` when ``access_valid`` and
``access_write`` are high and ``access_addr[11:4]`` is 0x03, with
``access_addr[3:2]`` selecting P. It takes no write data.

The ECO changes only the B pins of the sixteen AOI21 gates that drive the D
pins of ``u_cfg_bridge.host_rdata[15:0]$_DFFE_PP_``. Each AOI21 holds its
flop on A1 and A2 and loads it through B, which carries the load enable
ANDed with the inverse of reg_master's read data bit, and nothing else loads
that net. The stage inverts the module's read data bit and ANDs it into B
with a new AND2. B then carries the enable ANDed with the inverse of the OR
of both read data bits, which is the RTL's OR ahead of the load enable. The
read data is 0 except in the ``access_valid`` cycle of a top read of 0x030
to 0x03C, when reg_master's own read data is 0.

The make recipe copies ``rtl/`` into its build folder and applies the
patch there with ``patch -p1 -d COPY < eco/eco1/rtl.patch``. Here COPY is
the folder that holds the copy of ``rtl/``, because the patch names its
files from the project root. The released ``rtl/`` stays as it is.

Goals
-----

``ESTIMATES.rst`` holds the estimate made before the first ECO run: about
610 cells added, none removed or moved, and about 650 nets rerouted. The
ECO's sign-off configuration sets its goals at twice that: at most 1,220
cells added, none removed or moved, and at most 1,300 nets rerouted. Run
r31 measured 600 cells added, none removed or moved, and 679 nets rerouted.
