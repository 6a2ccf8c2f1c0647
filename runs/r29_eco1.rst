r29: engineering change 1 on the released top, first trials
============================================================

Engineering change 1 adds the ``LATE_P`` counters (specification, section
Engineering change 1) to release 1.0.1's final top database as a scripted
stage. This record gives the state of the first trials, which ran in a work
folder of their own (``/var/cache/mce-eco1-flow``) on a copy of run r27's
build. The stage is not finished, is not part of ``make``, and has not been
signed off.

What ran
--------

The patched RTL was synthesized twice with the top's synthesis settings:
``late_counts`` alone, 545 cells of which 64 are flops, and the whole
patched top, which the ECO's sign-off compares with. The insertion session
(``flow/scripts/eco1_insert.tcl``) then added the module's cells to the
released database, tapped the released flops by instance and pin, joined
the read data in ahead of the bridge's load enable, placed the new cells
around the register master, hung the new flops on leaves of the
``core_clk`` register tree next to them and added them to one core chain:

.. code-block:: text

   eco1: released, func slow new paths setup  95.84 hold  87.84 ps, design setup WNS 12.6 hold WNS 39.7 ps
   eco1: 545 module cells, 64 of them flops
   eco1: leaf arrivals at FF 246.1 245.1 244.5 243.3 242.6 240.6 235.1 ps
   eco1: placed, func slow new paths setup  70.82 hold  48.25 ps, design setup WNS 12.6 hold WNS 39.7 ps
   eco1: placed, func fast new paths setup  463.07 hold  11.17 ps, design setup WNS 211.8 hold WNS 11.2 ps
   eco1: 600 cells added
   eco1_equiv: 64 counter and 32 read data registers matched, 0 of them unproved
   eco1_equiv: PASS

The stage's own comparison of the ECO'd netlist with the patched synthesis
matched every new register and every read data register and proved them.
The 1,197 points that it leaves unproved are also unproved between the
released netlist and the released synthesis, and none is new.

The global route session (``eco1_global_route.tcl``) put back 79,522 of
the 80,425 fill and decap pieces in place, added 799 beside the new cells,
and routed the 600 new nets and the 43 released nets whose pins changed,
7,998 um in all, with the other nets' wires kept.

What failed
-----------

Detailed routing of those nets beside the kept wires has not converged
yet. Two trials stood at 748 and 2,027 violations at 30% of their first
pass. The last trial ended its first pass with 771 and came down to 24
after 14 passes, where it was still running when the session ended. An
earlier routing had left the one scan enable buffer of the 64 new flops at
327 ps of slew at SS, over the 320 ps limit, so the enable now branches to
four buffers of 16 pins each. Why the router starts from hundreds of
violations for some 640 nets was not found in this session.

What was not done
-----------------

The final stage, the ECO's sign-off (``signoff/mce_top_eco1.toml``, which
``signoff validate`` reads, with its ``[frozen]`` table and goals), the
bench, the scan shift, four-state and lockstep runs on the ECO's netlist,
flat timing and the clock reports were not run. The make rules of
``eco/eco1/eco1.mk`` are not included by the Makefile yet.
