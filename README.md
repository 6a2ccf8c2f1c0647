# Makassar-CE

Makassar-CE is one slice of an uplink joint-reception channel estimator, in
ASAP7 at 1.125 GHz. It takes the DMRS symbols of one 64-PRB carrier from four
cell sites with two antennas each, removes each site's timing and frequency
offset, strips the QPSK pilot, averages every PRB into a channel estimate,
and accumulates the 8x8 cross-site residual covariance of every PRB over the
two DMRS symbols of a slot. Four hardened site partitions (`mce_site`) feed a
top (`mce_top`) that aligns them by timestamp and sends estimates and
covariance to the equalizer on a 128-bit AXI4-Stream.

![routed mce_top](doc/images/mce_top_routing.png)

The picture shows the routed top of release 1.2 (run r33):
the four partitions in a row along the south edge, the egress stream in
the centre channel, and the six covariance SRAMs as three facing pairs
along the north edge with the lanes and the control between them. The
partition alone and both levels' clock nets are in `doc/images`.

## Release 1.2

This state is release 1.2. It holds the RTL and its testbench, the
reference model, the constraints of both modes, the flow of both levels
with its own floorplan, grid, clock, scan and ECO scripts, the sign-off
configurations, the hand-off abstracts and stand-alone constraints of both
levels in `views/`, the Gray bus report (`doc/gray_buses.rst`), the ppm and
skew simulation (`doc/ppm_simulation.rst`) and the integration notes
(`doc/integration.rst`). Release 1.2 mends three faults of the top's RTL:
`m_axis_tvalid` and the AHB slave's `ahb_hreadyout` now take their reset's
assertion at once, and the alignment time-out no longer counts while the
previous symbol is read. Its top is built from RTL that holds the four
`LATE_P` counters, which release 1.1 had added to release 1.0.1's top as an
ECO (`eco/eco1`, whose scripts and patches run at commit 423150d and are
outside the build and CI). The partitions are those of release 1.0.1. What changed
in each release is in `doc/release_notes.rst`.

Run r33 built release 1.2 with one `make signoff SIGNOFF_FLAGS=--record
NUM_CORES=7` from a clean checkout (commit c69ab18) with an empty build
folder, in 3 h 51 min. Both levels' LEF, Liberty and hand-off constraints
came out equal byte for byte to those in `views/`, the partition's to
release 1.0.1's. The partition passed its whole sign-off (`SIGNOFF PASS
mce_site: 29 passed`). The top passed every check but one, the comparison
of its final netlist with its RTL (`SIGNOFF FAIL mce_top (not signed off):
29 passed; failed: rtl`), which failed the same way in three more runs of
`--only rtl` on the same files. `signoff/pending` now lists it as a fault
of the command (see What is open), so release 1.2's top is not signed off.
Every own check passed, the lockstep run of the RTL against both final
netlists among them, and `make handoff-check` found all 72 sign-off slacks
within 0.05 ps of the hand-off views' own timing (record r33).

Release 1.0.1's two levels were signed off in run r30, one `make signoff`
with `--record` from a clean checkout (commit 7e53296) with an empty build
folder, and release 1.1's ECO in run r31, apart from one comparison with
the RTL that failed once and passed in three other runs on the same files.
Their records hold the figures, and `doc/release_notes.rst` what changed.

| target | limit | release 1.2 (run r33) |
|---|---|---|
| `mce_site` setup and hold | slack 0 at SS and FF | +28.4 ps setup at SS, +10.8 ps hold at FF (estimate), the partition of release 1.0.1 |
| `mce_top` setup and hold | slack 0 at SS and FF | +7.9 ps setup at SS, hold +17.4 ps at FF in func, and in shift +18.1 ps between registers and +10.1 ps at the `ahb_hrdata[26]` output (estimate) |
| throughput, lane-cycles per DMRS symbol | 27,648 | 13,824 cycles x 2 lanes = 27,648 (bench `test=workload`) |
| required ppm and skew simulation | under 50,000 cycles, no overflow, output as the model | 35,786 cycles, fill 0 to 57 of 64, output equal on the RTL; `test=ppm` passes on the synthesized and the final netlist from four start states each (gate simulation) |
| partition utilization | 54% | 53.2% routed |
| channels between partitions | 12 um | 11.868 um |
| Gray bus delay and spread | 600 ps, 150 ps | 312.8 ps, 35.5 ps (every bus of all four instances) |
| `mce_site` skew and insertion | 80 ps, 350 ps | `core_clk` 30.1 and 290.8 ps, `site_clk` 14.9 and 196.3 ps at SS |
| core_clk skew and insertion across the hierarchy | 100 ps, 600 ps from the port | 82.4 ps, 466.5 ps (flat timing at SS), 66.6 and 302.3 ps at FF |
| flat timing of the whole slice | slack 0 in both modes at SS and FF | setup +7.6 ps at SS in func, hold +4.3 ps at FF in shift, no pin over a slew or capacitance limit |
| SLVT share | 32% | 5.4% (`mce_site`), 1.5% (`mce_top`) |
| static IR drop | 0.5% partition, 2.5% top | 0.40% (`mce_site`), 2.04% on the worse rail (`mce_top`), estimates |
| slew, capacitance, fanout | the library's limits, 160 ps at a partition's data inputs | within at both levels |
| power, sustained workload | none | 39.4 mW each partition, 220.2 mW the slice (estimates) |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7% (29 of 30) and 95% (19 of 20) (`mce_top`), 100% and 85% (`mce_site`); the top's control survivor (record r32) and two of the partition's three (record r28) proved equal to the design |
| line and branch coverage | 90% | 100% (1,489 lines) and 100% (721 branches) at the top, 100% and 100% at the partition, two reasoned exclusions |
| cells | 25,000 a partition and 18,000 the top, planned | 37,611 a partition at synthesis (40,573 placed), 29,111 the top at two lanes at synthesis (33,929 placed) |

The SRAM and register file views exist at the typical corner only, so every
timing, power and drop figure that passes through them is an estimate.

### What is open

The top's comparison with its RTL (`rtl`) is open as a fault of the
command. In run r33 it read 5,709 registers and left 172 of the RTL
without a partner, among them `u_aligner.head_ready` and
`u_cov_store.addr`, which the final netlist holds under the same names and
which the check lists as unpaired on both sides; it then reported 394 next
states and 40 macro inputs as different, while it proved all 192 outputs
equal. The same check passed on the top in runs r17 to r25 and gave two
verdicts on one input in run r31. The lockstep run stands in: the RTL and
both final netlists ran 24 bench runs side by side with no difference at
the top's outputs, the partitions' pins or the SRAMs' pins.

Release 1.2 was built and checked in one `make signoff`, but the release
sign-off (`signoff run --release`), which lets no item stay open, has not
run on it, and cannot pass while `rtl` is open.

The two flops that drive `ahb_hreadyout` and `ahb_hresp` now reset
asynchronously. ASAP7 has no scan flop with an asynchronous reset, so they
stay off the scan chains and no scan pattern covers them. The bench's
`reset_ahb_wait` and `ahb` runs check their function, on the RTL and in
gate simulation, which is no test for manufacturing faults.

Setup margin at SS fell from +12.0 ps (release 1.1) to +7.9 ps at
sign-off, on a path from the egress's SRAM data register to its group word,
and to +7.6 ps in the flat timing, and the flat hold at FF in shift stands
at +4.3 ps. Both are estimates through the SRAM views.

One control mutant survives at the top (91, the valid and end mark stages
of one PRB averager without their reset). `make proofs` proves it equal to
the design with ABC's PDR, under the specified reset length and with the
block's control inputs quiet from a reset's second cycle, which the RTL
around it gives (record r32).

One more mutant of the top's draw survives (20, bit 11 of partition 2's
`LATE_P` count register stuck at 0). No run of sign-off's set takes that
count to 2,048, since the counters have no preload. `make bench-long`
(`+test=late_saturation`, about 11 minutes on the RTL) counts `LATE_2` to
43,760 and failed with the same bit stuck in a copy of the RTL (`LATE_2`
read 752). It stays outside sign-off's set, whose runs each
mutant goes through (record r33).

Three control mutants survive at the partition. Two are in the elastic
buffer (92, the core's pointer hold restarting at 11 cycles instead of 16,
and 100, a read allowed in the core's last cycle in flush). `make proofs`
proves both equal to the design at the ingress unit's ports, from reset and
for every input sequence, with ABC's PDR, an unbounded proof (record r28).
The proofs assume two or three `core_clk` edges per `site_clk` period and
the resets' minimum lengths, as the interface specification gives them,
and without the ratio the design itself fails, which the specification now
states. The third is bit 21 of the `SYMBOLS` counter, which needs 2^21
symbols to show, and the bench has no way to preload the counter through
the register port (records r04 and r17).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-check, `signoff run --only lock,design,bench,mutants` and
`--only coverage` at both levels, `mce_site` through global placement with
the placement gate and the floorplan check, `signoff run --early` at both
levels, the four-state simulation, and the self-tests of the project's own
checks. Its last dry run on a clean clone (commit 669eca2), with an empty
`HOME`, passed 29 of 29 in 32 minutes on 15 cores.

| target | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make mce_site-place`, `make mce_top-place` | ORFS through placement, into `build/LEVEL` |
| `make mce_site-timing` | placed timing report and picture |
| `make mce_site-final`, `make mce_site-views` | the partition to GDS, then its abstract, Liberty per corner and netlist |
| `make mce_top-final`, `make mce_top-views` | the top to GDS on the routed partition's views, then its own views |
| `make mce_top-eco` | the top's ECO stage on its routed database (`5_eco.odb`), which `make mce_top-final` runs ahead of the final stage |
| `make views` | every hand-off view of both levels in `build/views`, with the stand-alone constraints of each mode and corner |
| `make abstracts` | copies the rebuilt LEF, Liberty and hand-off constraints of both levels to `views/` |
| `make handoff-check` | times both levels from the hand-off views alone and compares every slack with the sign-off reports, then a self-test with one budget moved |
| `make signoff` | both levels from a clean checkout, `signoff run` at each level, then the project's own reports and runs |
| `make reports`, `make check-selftest-final` | the own reports on both final databases (flat timing, clocks, floorplan, SLVT, Gray buses), and each fed a bad copy |
| `make xcheck-final`, `make scan-sim-final` | the four-state simulation and the scan shift simulation on both final netlists |
| `make lockstep-final` | the RTL top in lockstep with both final netlists under the bench |
| `make bench-long`, `make bench-selftest` | the bench's `+test=late_saturation` run on the RTL (about 11 minutes), and the ppm fill check fed a bad case |
| `make proofs` | the miter proofs of the partition's two surviving elastic buffer mutants and the top's surviving PRB averager mutant, outside CI (about 57 minutes) |
| `make power-sources`, `make pictures` | the bump feed points for sign-off, and the pictures in `doc/images` |

`make signoff` runs the project's own reports beside the command: flat
timing of both final netlists with their parasitics in every mode and
corner, clock skew and insertion per domain, partition utilization and
channel widths, the SLVT share, the Gray buses' delay and spread, the
four-state simulation, the scan shift simulation of the final netlists,
the lockstep simulation and the long bench run. Each of them runs even when
one before it fails, and `make signoff` then fails at the end. The top's
flow runs beside the partition's, and the two levels' sign-off beside the
own checks. Every background step logs to `build/logs` with its exit
status. `SIGNOFF_FLAGS=--record` writes
each level's sign-off figures to `runs/signoff.csv`. No constraint sets a
clock-path transition limit,
so there is no clock-pin slew report. The sign-off command's electrical
check holds every pin to the library's slew limit.

Sign-off's comparison of the top's netlist with its RTL (`rtl`) passed in
runs r17, r20, r23, r24 and r25 (signoff 1.6d), where r12 and r14 had left 393 registers unpaired,
and failed in the same way on release 1.2's top in run r33 (What is open).
The lockstep simulation (`make lockstep-final`) still runs beside it: the
RTL top and both final netlists run the bench side by side from equal
start states and are compared on every clock edge at the top's outputs and
at the pins of each partition and each covariance SRAM (runs r12, r17, r20, r23, r24, r25 and r33).

Each flow stage runs again when the content of its inputs changes, not
their dates: the Makefile keeps an md5 stamp of each stage's inputs in
`build/stamps`. The clock tree, routing and final settings live in
`flow/LEVEL/backend.mk`, so changing them starts the run at the tree.

The top's flow reads the partition's views as committed in `views/`, copied
to `build/site_views`, so it runs beside the partition's own build. The
partition's rebuilt check holds the views that its build writes equal to
those, and only the top's final stage waits for the partition, whose GDS it
merges.

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`
and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `build/` holds every generated file and may
be a link to a cache folder.

### RTL freeze

The RTL is frozen as of the commit "Pipeline the aligner, the lane operands
and the grid reader's word select". A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Line and
branch coverage at both levels runs in CI from the freeze on. One change
was made and taken back: a select register for each covariance SRAM in
the egress unit, from run r17's setup report. Its top needed 17% more wire
and overflowed at global route (run r19). A second change stands: each
covariance SRAM group's read word is registered in the egress unit, from
run r22's global route report, where the store-to-FIFO path missed by
120.6 ps (record r22). The top then routed globally with +25.3 ps (run
r23).

Release 1.2 changes the top's RTL four times, each named in its commit
message: the `LATE_P` counters of ECO 1 join the sources, `m_axis_tvalid`
and the AHB slave's `ahb_hreadyout` and `ahb_hresp` take their reset's
assertion at once, and the alignment time-out holds its count while the
grid reader owns a bank. Each mend has a bench run that failed on the RTL
before it (`reset_egress`, `reset_ahb_wait`, `timeout_read`). The counters
are a packed array, because synthesis of the whole top made the unpacked
one a memory whose read port copied two bridge registers outside their
crossing constraints (record r33).

Each level's flow runs on a fixed number of threads (`FLOW_CORES_mce_site`
= 6 and `FLOW_CORES_mce_top` = 8 in the Makefile), since placement, repair
and routing give a different layout at another count. `NUM_CORES` sets the
threads of the sign-off runs and the own reports.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib` (wrappers), `site`, `top`, and `macros` (behavioural models of the three macros, for simulation) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | `cases` (generated stimulus and expected output, and bad inputs for the checks), `scan`, `xcheck` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks by level, pin lists |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `views/` | the hand-off abstracts and constraints of both levels (LEF, Liberty at SS, TT and FF, SDC for each mode and corner), generated by `make abstracts` |
| `doc/` | specification, interface, integration notes, release notes, Gray bus report, ppm simulation, design review |
| `formal/` | the miter proofs of the surviving mutants (`make proofs`) |
| `eco/` | engineering changes made on an earlier release's layout, each a folder of patches and notes, with the commit at which its scripts run (ECO 1: commit 423150d, release 1.1) |
| `runs/` | run table and records |
