r32: proof of the top's surviving PRB averager mutant
=====================================================

The top's control mutants leave one survivor, number 91, in the release's
run r27 and in ECO 1's run r31. It stops the reset of the valid and end
mark stages of ``u_site3.u_dsp.u_prb_avg0`` (``site_prb_avg``, the block
under "valid and end marks"), so ``est_step``, ``est_valid``,
``drain_valid``, ``drain_end_stage``, ``drain_abort_stage``, ``res_valid``,
``res_end`` and ``res_abort`` are never cleared. ``formal/run_prb_avg_proof.sh``
(in ``make proofs``) proves it equal to the design, from power-up and for
every input sequence, under the reset protocol of the interface
specification.

The miter
---------

The design and the mutant (``tests/cases/mutants/m091_prb_avg_reset.sed``,
one changed line) run side by side on the same inputs, one step per
``core_clk`` cycle. The assumptions are these:

* Every reset lasts at least 32 cycles, and the run starts in one. The
  interface specification (section Resets) gives ``core_rst_n`` 32 cycles,
  and the top's synchronizer and the two plain registers on the way to the
  block delay both edges alike.
* From the second cycle of a reset on, the five control inputs are 0. In
  ``site_dsp`` each comes from registers that the same reset clears:
  ``sample_valid`` is ``stage_valid[4]``, ``prb_last`` is a register,
  ``drain`` is ``drainable != 0``, ``drain_end`` needs ``end_pending`` and
  ``drain_abort`` needs ``aborts_pending``. Data inputs are free throughout.
* Outputs are compared only out of reset, residual data and the four marks
  on every cycle, and the estimate only while ``est_valid`` is high. The
  registers that read them (``res_index`` and ``est_prb`` in ``site_dsp``,
  the valid, bank and ready flags of ``site_grid``, the ``SYMBOLS`` count)
  give the reset priority, and the unreset capture registers are written
  again out of reset before they are read. The mutant's leftover
  ``est_step`` bits do change its accumulator and estimate during a reset,
  while ``est_valid`` is low (cover 7).
* The 15 registers that the mutated block feeds start free in each copy,
  the other 48 start equal, and every step asserts that those stay equal.

Results
-------

ABC's PDR closed the proof at frame 14, single thread, with ``aigsmt z3``
for traces:

.. code-block:: text

   prb_avg proof: m091_prb_avg_reset equal to the design with resets of 32 cycles, PASS in 102 s
   prb_avg proof: m091_prb_avg_reset reached cover 1 at step 52 in 14 s
   prb_avg proof: m091_prb_avg_reset reached cover 7 at step 33 in 39 s
   prb_avg proof: m091_prb_avg_reset with resets of 4 cycles differs from the design, caught at miter.sv:70, step 4 in 10 s
   prb_avg proof: bad_prb_avg_end_reset with resets of 32 cycles differs from the design, caught at miter.sv:71, step 33 in 30 s
   prb_avg proof: PASS

All seven covers were reached (an estimate, each mark out of reset, the
mutant's leftover marks in a later reset, and the accumulator difference).
The same mutant with resets of 4 cycles and a mutant that resets
``drain_end_stage`` to 3'b100 both failed, as they must. The whole script
took 4 to 6 minutes in five runs, and a sixth from the committed script
passed again (PASS in 109 s, every cover reached, both bad cases caught). By hand, resets of 12 cycles passed and
11 failed, so the mutant needs 12 of the 32 cycles.

Not checked
-----------

The assumptions on the inputs and the consumers rest on reading
``site_dsp``, ``site_grid``, ``site_regs`` and ``mce_site``, not on a
proof of the whole partition.
