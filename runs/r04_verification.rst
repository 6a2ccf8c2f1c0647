r04: coverage and mutants
=========================

``signoff run signoff/mce_top.toml --only lock,design,bench,coverage,mutants -j 6``
and the same for ``signoff/mce_site.toml``, whose bench is the top bench
with the partition tested where it stands (``dut.u_site0`` and its three
copies).

.. list-table::
   :header-rows: 1

   * - figure
     - top before
     - top after
     - site before
     - site after
   * - lines
     - 99.86%
     - 100%
     - 99.78%
     - 100%
   * - branches
     - 99.58%
     - 100%
     - 99.37%
     - 100%
   * - mutants caught
     - 93.3%
     - 100%
     - 96.7%
     - 100%
   * - control mutants caught
     - 95%
     - 95%
     - 85%
     - 85%
   * - ten bench runs
     - 9.8 s
     - 6.8 s
     - 7.7 s
     - 7.8 s

The survivors led to better tests, not RTL changes: a long symbol reached
only partition 1, so a framer that counted a long symbol as good survived in
the others, and every partition now gets a long, a short and a one-beat
symbol. A wrong PRB in the covariance store's unread flags delayed records
by about 6,200 cycles without changing any data, so the scoreboard now
fails when two beats of one symbol's records are more than two PRB times
apart with ``tready`` high. A carry-select bit in the serial estimate showed
at one exact sum per shift only, so a corner case drives exact PRB sums
across the estimate range and its saturation edges at shifts 0 to 3.

Two coverage exclusions stand, each with its reason in the configuration:
the clock mux's scan branch (``scan_mode`` is low in functional use, and the
scan shift simulation covers shift), and the grid's wait for a late end mark
(the end mark always comes one cycle after the last residual pair, with the
holding register already empty).

Four survivors remain. None of them can change an output under legal
inputs:

* a lost reset on the PRB averager's valid and end marks, which are fed only
  by reset logic and flush out within about 11 cycles of a 32-cycle reset;
* the core side's pointer hold restarting at 11 instead of 16 cycles, which
  the stretches of both requests still cover;
* a read allowed in the first cycle after the core leaves flush, when the
  buffer is always empty because the first write takes several site cycles;
* bit 21 of the ``SYMBOLS`` adder, which needs 2^21 symbols to show.

Coverage has run in CI since the RTL freeze, which the README declares.
