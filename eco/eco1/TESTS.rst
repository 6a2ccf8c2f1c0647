ECO 1 bench tests
=================

Two bench runs cover the LATE_P counters. ``+test=late`` is short enough for
the sign-off set. ``+test=late_saturation`` takes one count to 0xFFFF and
runs for about 11 minutes. The bench patch adds both runs, a filler symbol
to the site sender and the ``late`` case to the case generator, and the case
files are in tests/cases/late. The patch applies with ``patch -p1`` to copies
of tb/ and model/. The other tests are unchanged: their ten sign-off runs and
the ppm_bad_fill run print the same lines as before, word for word.

Late sites
----------

The case holds six slots, and the first symbol of slots 1 to 4 is left out
of it. With ALIGN_TIMEOUT at 0x20, the bench sends each missing symbol
itself, as random data with the slot's timestamp, while the top is still
busy with the slots before:

1. Three sites deliver the symbol and the fourth holds it back. The time-out
   drops the three heads, so TIMEOUTS and the three DROPS_P go up by one,
   and so does the fourth site's LATE_P.
2. The fourth site then delivers its copy alone, and it times out in its
   turn: TIMEOUTS and its DROPS_P go up by one, and so do the other three
   LATE_P.
3. The slot's second symbol goes to every site and starts as a one-symbol
   record, which the scoreboard checks against the model.

Each site is the late one in one slot. Before the last slot, three sites
send a symbol older than the fourth site's with the time-out off, so the
aligner drops theirs by age. That is not a time-out and counts in no LATE_P.
Set again, the time-out then drops the fourth site's symbol.

The bench works out the expected counts from these steps, not from a run.
While it waits for each time-out it reads TIMEOUTS and the four LATE_P in
turn. The interface specification, section Top registers, has the count
reach all of them in one cycle, so once one shows its new value, every later
read must show its new value too. At the end the bench's usual counter
checks run, and a write to each LATE_P must clear it and leave the others.

Clears that meet a count
------------------------

With ALIGN_TIMEOUT at 1, one site sends symbols alone, so each symbol times
out about 17 cycles after it is complete and counts in the other three
LATE_P. For each symbol the bench writes one counter a given number of hclk
cycles after the symbol's last beat. LATE_P meets a write as TIMEOUTS does
(interface specification, section Requests that meet), which allows two
outcomes:

* the write lands before the count: the counter ends at 1;
* the write lands in the same cycle as the count, or after it: the counter
  ends at 0, because the count is lost, or because the write clears it.

Every trial must end at 0 or 1, with every other counter at its expected
value, and each register must end at 1 in some trials and at 0 in others. A
later write must never end at 1 where an earlier one at the same phase ended
at 0.

The bench can't see the cycle of the write or of the count, so we run the
clocks at whole ratios: hclk at 45/16 of the core period (2.50003 ns at the
default core clock) and the sites at 0 ppm. Each trial's last beat then
falls on a chosen site cycle of the clocks' common 320 ns period, and trials
with the same phase and write delay see the same clock edges. TIMEOUTS
counts in the same cycle as the LATE_P counts, so it must end as each LATE_P
does in every such trial. Four phases 0.6 ns apart and six to eight write
delays put the write into every core cycle around the count. This is what
catches a count one cycle early or late, or one that wins over the clear,
which end as a legal 0 or 1 on their own. Site 0 is the ready site for
TIMEOUTS and LATE_1 to LATE_3, and site 1 for TIMEOUTS and LATE_0, which
takes about 150 symbols in all.

Saturation
----------

Sites 0 to 2 send 21,880 symbols each, back to back and a third of a symbol
apart, and site 3 sends none. Every time-out then drops a single head and
counts in LATE_3, which gives 65,640 time-outs, 105 past 0xFFFF. Each
time-out needs a full symbol at the site rate, so the run takes 48 million
core cycles. We keep it out of the sign-off set, whose runs must stay under
40 seconds together. During the run LATE_3 and TIMEOUTS, read in turn, must
never fall or pass 0xFFFF. At the end both read exactly 0x0000FFFF, LATE_P
plus DROPS_P is the same at sites 0 to 2 and at least 0xFFFF + 16, and
DROPS_0 to DROPS_2 add up to the symbols sent. A write then clears LATE_3,
which counts 1 at the next time-out while TIMEOUTS stays at 0xFFFF.

Run time and results
--------------------

Built as the bench-selftest target builds the bench (verilator with -j 3,
about 7 minutes), ``+test=late`` takes about 6 seconds (565,000 core cycles)
and ``+test=late_saturation`` about 11 minutes.

On the release 1.0 RTL, where LATE_P reads 0, both runs end in BENCH FAIL.
``+test=late`` counts 24 errors. The first is "site 0 held back: LATE_0 reads
0x00000000 while another counter already shows the time-out, expected
0x00000001". The TIMEOUTS trials pass there, and every LATE_P trial ends at 0.
``+test=late_saturation`` stops after 42 errors at 233,000 core cycles. The
first is "LATE_3 reads 0x00000000 after 0x00000001".

We also tried the bench on a stand-in LATE_P of our own, made only for that.
There ``+test=late`` passed with 12 seeds, and it failed with every seed on
variants that count one cycle early, count one cycle late, let the count win
over the clear, or count at drops by age. ``+test=late_saturation`` passed
there, and it failed on a variant whose count wraps.
