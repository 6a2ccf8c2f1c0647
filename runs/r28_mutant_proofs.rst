r28: formal proofs of the two surviving elastic buffer mutants
==============================================================

The partition's mutation run leaves two control mutants of ``site_ingress``
alive, 92 and 100. Runs r04 and r17 judged them equal to the design from
bench traces. This run proves both equal to the design at the ports of
``site_ingress``, from the power-up reset and for every input sequence, with
a miter under SBY and ABC's PDR. No bench test was needed, and the RTL is
unchanged. ``formal/run_mutant_proofs.sh`` runs all proofs (``make
proofs``), and each mutant is a one-line substitution in
``tests/cases/mutants`` that the script applies to a copy of
``site_ingress.sv`` in ``/var/cache/mce-formal``.

.. list-table::
   :header-rows: 1

   * - mutant
     - drawn netlist
     - substitution
     - effect
   * - 92
     - else arm of the ``core_hold`` mux is ``{11'h000, m, 4'h0}``
     - line 285, ``core_hold <= 16'h0010``
     - the hold restarts at bit 4, so the core clears its pointers after 11
       flush cycles in place of 16
   * - 100
     - ``!(core_flush & ~m)`` in ``read``
     - line 304, ``!core_flush`` becomes ``!1'b0``
     - a read is allowed in the core's last cycle in flush
   * - ``short_hold``
     - not drawn
     - line 285, ``core_hold <= 16'h4000``
     - the core clears its pointers in the second cycle of a flush
   * - ``bad_read_in_flush``
     - not drawn
     - line 304, ``&& !core_flush_next`` dropped
     - a read is allowed in the core's first cycle in flush
   * - ``bad_hold_never_full``
     - not drawn
     - line 283, the hold shifts in 0 in place of 1
     - the core never clears its pointers

The draw places 92 on line 283, where the mux's select is written. Its pin A
is the constant of the else arm on line 285, as the mutated netlist in the
sign-off folder shows.

Model
-----

Each copy is ``site_ingress`` read by the slang frontend as in the mutation
flow and flattened, with the register file macro as a box whose ports become
ports of the copy. The registers move onto one global clock of the proof,
with their own clock as an enable (``formal/clock_enable.v``). Each step of
the global clock ends in an edge of ``site_clk``, of ``core_clk``, of both or
of neither, chosen freely, so every order of edges is a sequence of steps,
and edges on one step are simultaneous. Asynchronous loads act on every
step, edge or not.

The miter compares ``s_axis_tready``, ``beat_valid``, ``beat_first``,
``beat_last``, ``beat_time``, ``flush`` and ``running`` on every step. It
compares the macro's write port (enable, and address, data and mask when
enabled) on every ``site_clk`` edge and its read port (enable, and address
when enabled) on every ``core_clk`` edge. ``beat_data`` is the macro's read
data and nothing else in the unit reads it, which we checked on the
flattened copy. With the same contents at power-up and the same port
activity on every edge, the two macros hold the same words and return the
same data, so ``beat_data`` needs no check of its own, and both copies take
one free read data input.

Both copies power up in one arbitrary state. Where a register is to stay
equal, the mutant reads the design's register, and the miter asserts on
every step that the mutant's own register holds the same value. By induction
from the shared power-up state, a pass of this miter is a pass of the miter
with two independent copies. For 92 we kept ``core_hold``, the four read
pointers and the site's synchronizers of the read pointers separate in the
mutant (9 of 41 registers, 56 of 407 bits). For 100 every register is
shared.

.. list-table::
   :header-rows: 1

   * - assumption
     - source
   * - two or three ``core_clk`` edges in every ``site_clk`` period
     - interface specification, Top ports, with ``site_clkP`` at 390.625 MHz
       +/-100 ppm and ``core_clk`` at 1.125 GHz, a ratio of 2.88
   * - ``core_rst_n`` low for the first 32 ``core_clk`` edges
     - interface specification, Resets, minimum length
   * - ``site_rst_n`` low for the first 16 ``site_clk`` edges
     - interface specification, Resets, minimum length

Nothing else is assumed. After power-up both resets are free, of any length
and at any step, and so are the stream's inputs, ``beat_ready`` and the read
data. The AXI4-Stream rules are not assumed.

Each proof runs ``abc pdr``, which is unbounded, with ``aigsmt z3`` for the
traces. Yices is not used. The ideal model keeps the RTL's ``mce_sync``. The
skew model replaces it with ``formal/mce_sync_skew.sv``, in which each bit of
each synchronizer may miss its latest change since the last edge and take it
one edge later, with the same choices in both copies. For 92 the skew
model's step registers of the two read pointer synchronizers are kept
separate too (13 registers, 76 bits).

A reach run goes with each proof of an equal mutant. It turns every cover of
``tests/cases/mutants`` into an assertion of its negation, which PDR must
break, and the trace is the witness. For 92 the covers are a beat leaving
both copies after the power-up reset, and the mutant clearing its read
pointers while the design still holds them. For 100 they are a beat leaving,
and the core's last cycle in flush with the head free, once with the site
still in flush and once with the site out of it. So the assumptions leave
room for the cases that the mutants change.

Results
-------

The final run of ``formal/run_mutant_proofs.sh`` took 51 min 47 s with three
runs at a time.

.. list-table::
   :header-rows: 1

   * - mutant
     - model
     - expected
     - result
     - ABC's PDR time
   * - 92
     - ideal
     - equal
     - PASS, reach 2 of 2 at steps 82 and 83
     - 469 s
   * - 100
     - ideal
     - equal
     - PASS, reach 3 of 3 at steps 72 to 85
     - 44 s
   * - ``bad_read_in_flush``
     - ideal
     - differ
     - FAIL at step 0
     - 0.03 s
   * - ``bad_hold_never_full``
     - ideal
     - differ
     - FAIL at step 70
     - 32 s
   * - 92
     - skew
     - equal
     - PASS, reach 2 of 2 at steps 78 and 86
     - 3,005 s
   * - 100
     - skew
     - equal
     - PASS, reach 3 of 3 at steps 73 to 81
     - 96 s
   * - ``short_hold``
     - skew
     - differ
     - FAIL at step 89
     - 835 s
   * - ``bad_read_in_flush``
     - skew
     - differ
     - FAIL at step 0
     - 0.02 s

.. code-block:: text

   mutant proofs: ideal/m092_core_hold_restart equal to the design, PASS in 470 s
   mutant proofs: ideal/m092_core_hold_restart reached all 2 covers in 60 s
   mutant proofs: ideal/m100_read_after_flush equal to the design, PASS in 45 s
   mutant proofs: ideal/m100_read_after_flush reached all 3 covers in 52 s
   mutant proofs: ideal/bad_read_in_flush differs from the design, caught in 1 s
   mutant proofs: ideal/bad_hold_never_full differs from the design, caught in 46 s
   mutant proofs: skew/m092_core_hold_restart equal to the design, PASS in 3005 s
   mutant proofs: skew/m092_core_hold_restart reached all 2 covers in 112 s
   mutant proofs: skew/m100_read_after_flush equal to the design, PASS in 97 s
   mutant proofs: skew/m100_read_after_flush reached all 3 covers in 80 s
   mutant proofs: skew/short_hold differs from the design, caught in 886 s
   mutant proofs: skew/bad_read_in_flush differs from the design, caught in 1 s
   mutant proofs: PASS

SBY and ABC on the skew proof of 92 and on ``short_hold``:

.. code-block:: text

   [proof] summary: engine_0 (abc pdr) returned PASS
   [proof] DONE (PASS, rc=0)
   Property proved.  Time =  3004.78 sec

   [proof] summary:   failed assertion mutant_miter._witness_.check_assert_miter_sv_78_578 at miter.sv:78.5-78.60 step 89
   [proof] DONE (FAIL, rc=2)

PDR reported every output of each miter proved (35, 44, 46 and 59 outputs),
none left timed out. The same skew proof of 92 took 2,633 s in the run
before. The script allows
7,200 s a run, and counts a timeout, an unknown result, a crash, a missing
tool or a missed cover as a failure, and a bad mutant that proves equal too.
The bad mutants show that the check can fail. ``bad_read_in_flush`` reads at
the first edge of the power-up reset, and the miter sees its read port.
``bad_hold_never_full`` shows in ``beat_valid`` after the power-up flush, and
``short_hold`` in ``s_axis_tready``.

``make proofs`` then ran the same script from the committed Makefile
target (commit 74694f7, build folder ``/var/cache/mce-proofs``) and passed
again in about 42 minutes, with every verdict as in the table above: 92 in
571 s and 1,488 s, 100 in 33 s and 75 s, ``short_hold`` caught in 2,200 s.

Findings
--------

Both proofs need the clock ratio. With the ratio assumption removed, PDR
broke both miters (92 at step 108 in 109 s, 100 at step 102 in 523 s), and
both traces show the design itself failing. In the trace of 92 the site clock
runs several times faster than the core clock. A one-step site reset gives a
flush request that the core sees for about 12 of its cycles, short of its
16-cycle hold, so the design never clears its read pointers while the site
has cleared its write pointer and taken two beats. In the trace of 100 the
site clock stops for the whole of a core reset's stretch, so the core leaves
flush before the site has cleared its pointers, and the mutant reads the
stale entries a cycle before the design does. The Elastic buffer reset
section of the interface specification says that the stretches are long
enough, but not for which ratio of the clocks. They are long enough for the
stated frequencies, and the section should say that they rely on them.

With the RTL's synchronizers the length of the core's hold cannot be seen at
the ports at all. ``short_hold`` proved equal in the ideal model (PASS in
891 s, run on its own and left out of the script). A synchronizer keeps the
order of its input's changes, so the site always sees the core's request no
later than the cleared pointers. The hold is there for a pointer bit that
resolves before the request bit, which only the skew model has. There
``short_hold`` is caught, with the request bit resolving one edge late while
the cleared pointer bits do not, and 92 and 100 still prove equal. So the
hold of 11 cycles is still long enough for one edge of skew.

Not covered
-----------

* Synchronizer resolution later than one edge, clock ratios outside 2 to 3,
  stopped clocks and glitches.
* The gate-level netlist. We matched the substitutions to the drawn netlist
  by reading the mutated netlist, and did not prove them equal to it.
* The macro's contents and its behavioural model, which the cut leaves out.
* The design's own properties, such as the RTL's overflow and underflow
  assertions, which the miter does not check.
