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

The picture shows the routed top of run r25, which run r26 rebuilt equal:
the four partitions in a row along the south edge, the egress stream in
the centre channel, and the six covariance SRAMs as three facing pairs
along the north edge with the lanes and the control between them. The
partition alone and both levels' clock nets are in `doc/images`.

## Release 1.1

This state is release 1.1. It holds the RTL and its testbench, the
reference model, the constraints of both modes, the flow of both levels
with its own floorplan, grid, clock, scan and ECO scripts, the sign-off
configurations, the hand-off abstracts and stand-alone constraints of both
levels in `views/`, the Gray bus report (`doc/gray_buses.rst`), the ppm and
skew simulation (`doc/ppm_simulation.rst`) and the integration notes
(`doc/integration.rst`). Release 1.1 is release 1.0.1 with engineering
change 1 (ECO 1, `eco/eco1`): four `LATE_P` registers at 0x030 to 0x03C
that count, for each partition, the alignment time-outs taken while its
head bank was not ready. The change is made as an ECO on release 1.0.1's
final top. Its RTL and bench changes are patches that `make` applies to a
copy, so the frozen RTL, bench and scripts still build release 1.0.1, and
the partitions keep their released views. The ECO'd top's views are in
`views/eco1`. What changed in each release is in `doc/release_notes.rst`.

ECO 1's whole sign-off ran twice in run r31 on the ECO'd top of run r29,
which the ECO stage had made on a copy of run r27's released build. The
first run passed every check of `signoff/mce_top_eco1.toml` but `record`,
which needs the ECO's rows in `runs/signoff.csv`. The second, with
`--record`, wrote them and passed `rebuilt`, but failed the comparison with
the RTL (`rtl`), which had passed in the first run and passed twice more
alone on the same files. That item stands in `signoff/pending` as a fault
of the command, and the lockstep run of the patched RTL against the ECO's
netlists (22 of 22 runs with no difference) stands in for it. The
project's own checks all passed on the ECO'd top (record r31). The ECO added 600 cells, removed and moved none,
and rerouted 679 nets, within its goals of 1,220 cells and 1,300 nets.
Release 1.1 is **not yet signed off as a whole**: one `make signoff` from a
clean checkout, which now builds release 1.0.1 and then the ECO, has not
run.

Release 1.0.1's two levels are **signed off**. Run r26, one `make signoff`
from a clean checkout of release 1.0 (commit d2fc024) with an empty build
folder, built the layout of both levels: `SIGNOFF PASS mce_site: 29
passed` and `SIGNOFF PASS mce_top: 30 passed`. Run r27 ran `make signoff`
with `--record` on release 1.0.1's views and hand-off constraints (commit
174c83b), on a copy of r26's build, and passed again at both levels with
every own check, ten rebuilt views at each level equal to `views/`, and
the hand-off constraints giving all 66 of sign-off's slacks within 0.05 ps
(record r27). The views came out equal byte for byte in two work folders
at two thread counts. Run r30, one `make signoff` with `--record` from a
clean checkout of release 1.0.1 (commit 7e53296) with an empty build
folder, took 5 h 11 min and gave `SIGNOFF PASS mce_site: 29 passed` and
`SIGNOFF PASS mce_top: 30 passed`, with every own check passing. Both
levels' netlists, views and the top's final DEF came out equal byte for
byte to run r27's, and the hand-off constraints gave all 66 sign-off
slacks within 0.05 ps again (record r30).

`make signoff ECOS=` builds and signs off release 1.0.1 alone.

Run r23 registered each covariance SRAM group's read word in the egress
unit (see RTL freeze below) and signed off setup, but left four pins over a
slew limit and 105.6 ps of `core_clk` skew across the hierarchy. Run r24
reran only the top's ECO stage on r23's routed database: the clock session
now takes a delay stage off a register tree that came out late, and the
repair repeats every load 120 um or more from its driver. Run r25 rebuilt
the top from its clock tree with those ECO changes, after the tree builder's
order of its clock nets was made independent of the work folder (record
r25).

| target | limit | release 1.0.1 (runs r26, r27 and r30) | ECO 1 (run r31) |
|---|---|---|---|
| `mce_site` setup and hold | slack 0 at SS and FF | +28.4 ps setup at SS, +10.8 ps hold at FF (estimate) | the released partition |
| `mce_top` setup and hold | slack 0 at SS and FF | +12.6 ps setup at SS, hold +16.3 ps at FF in func, and in shift +15.9 ps between registers and +14.8 ps at the `ahb_hrdata[8]` output (estimate) | +12.0 ps setup at SS, hold +14.0 ps at FF in func, and in shift +14.0 ps between registers and +14.2 ps at the `ahb_hrdata[8]` output (estimate) |
| throughput, lane-cycles per DMRS symbol | 27,648 | 13,824 cycles x 2 lanes = 27,648 (bench `test=workload`) | 27,648 (bench `test=workload` on the patched RTL) |
| required ppm and skew simulation | under 50,000 cycles, no overflow, output as the model | 35,786 cycles, fill 0 to 57 of 64, output equal, on the RTL and both final netlists | bench `test=ppm` passes on the patched RTL, its synthesis and the ECO's final netlist |
| partition utilization | 54% | 53.2% routed | the released partition |
| channels between partitions | 12 um | 11.868 um | 11.868 um, outline and placement frozen |
| Gray bus delay and spread | 600 ps, 150 ps | 312.8 ps, 35.5 ps (every bus of all four instances) | the released partition |
| `mce_site` skew and insertion | 80 ps, 350 ps | `core_clk` 30.1 and 290.8 ps, `site_clk` 14.9 and 196.3 ps at SS | the released partition |
| core_clk skew and insertion across the hierarchy | 100 ps, 600 ps from the port | 83.5 ps, 478.3 ps (flat timing at SS), 76.0 and 314.6 ps at FF | 83.6 ps, 478.3 ps (flat timing at SS), 76.3 and 314.8 ps at FF |
| flat timing of the whole slice | slack 0 in both modes at SS and FF | setup +12.6 ps at SS in func, hold +7.5 ps at FF in shift, no pin over a slew or capacitance limit | setup +12.0 ps at SS in func, hold +7.5 ps at FF in shift, no pin over a slew or capacitance limit |
| SLVT share | 32% | 5.4% (`mce_site`), 1.9% (`mce_top`) | 1.8% (`mce_top`) |
| static IR drop | 0.5% partition, 2.5% top | 0.40% (`mce_site`), 2.04% on the worse rail (`mce_top`), estimates | 2.04% on the worse rail (`mce_top`), estimate |
| slew, capacitance, fanout | the library's limits, 160 ps at a partition's data inputs | within at both levels | within |
| power, sustained workload | none | 39.4 mW each partition, 220.3 mW the slice (estimates) | 220.4 mW the slice (estimate) |
| mutants caught | 26 of 30, 14 of 20 in control | 100% and 95% (`mce_top`), 100% and 85% (`mce_site`); the top's control survivor (record r32) and two of the partition's three (record r28) proved equal to the design | 100% and 95% (`mce_top`), one of 30 in `late_counts`, caught by `test=late` |
| line and branch coverage | 90% | 100% and 100% at both levels, two reasoned exclusions | 100% and 100%, the same two exclusions |
| cells | 25,000 a partition and 18,000 the top, planned | 37,611 a partition at synthesis (40,573 placed), 28,638 the top at two lanes at synthesis (33,907 placed) | 600 added, none removed or moved (goal 1,220), 29,486 the patched top at synthesis (34,507 placed) |

The SRAM and register file views exist at the typical corner only, so every
timing, power and drop figure that passes through them is an estimate.

### What is open

No sign-off item of release 1.0.1 is open. `signoff run --release`, which
applies the release bars and lets no item stay open, passed on run r27's
build at both levels (`SIGNOFF PASS mce_site: 30 passed`, `SIGNOFF PASS
mce_top: 31 passed`). For ECO 1, `signoff/pending` lists the comparison
with the RTL that failed once in run r31 and passed in three other runs on
the same files, as a fault of the command. `make signoff` with the ECO
included has not run, so release 1.1 is not signed off as a whole.

One control mutant survives at the top (91, the valid and end mark stages
of one PRB averager without their reset). `make proofs` proves it equal to
the design with ABC's PDR, under the specified reset length and with the
block's control inputs quiet from a reset's second cycle, which the RTL
around it gives (record r32).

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
checks, and ECO 1's coverage, bench and mutants on its patched sources. It
took 38 minutes on 15 cores in its last dry run, where ECO 1's coverage
and then its bench and mutants were the longest chain.

| target | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make mce_site-place`, `make mce_top-place` | ORFS through placement, into `build/LEVEL` |
| `make mce_site-timing` | placed timing report and picture |
| `make mce_site-final`, `make mce_site-views` | the partition to GDS, then its abstract, Liberty per corner and netlist |
| `make mce_top-final`, `make mce_top-views` | the top to GDS on the routed partition's views, then its own views |
| `make mce_top-eco` | the top's ECO stage on its routed database (`5_eco.odb`), which `make mce_top-final` runs ahead of the final stage |
| `make views` | every hand-off view of both levels in `build/views`, with the stand-alone constraints of each mode and corner, and the ECO'd top's in `build/views/eco1` |
| `make abstracts` | copies the rebuilt LEF, Liberty and hand-off constraints of both levels to `views/`, and the ECO'd top's to `views/eco1` |
| `make handoff-check` | times both levels from the hand-off views alone and compares every slack with the sign-off reports, then a self-test with one budget moved |
| `make signoff` | both levels from a clean checkout, ECO 1 on the released top, `signoff run` at each level and on the ECO, then the project's own reports; `make signoff ECOS=` builds and signs off release 1.0.1 alone |
| `make mce_top_eco1-final`, `make mce_top_eco1-views` | ECO 1 on the released top's final database, then the ECO'd top's views (`eco/eco1`) |
| `make mce_top_eco1-signoff`, `make eco1-checks` | `signoff run` of `signoff/mce_top_eco1.toml`, and the own reports, four-state, scan shift and lockstep runs on the ECO'd top |
| `make reports`, `make check-selftest-final` | the own reports on both final databases (flat timing, clocks, floorplan, SLVT, Gray buses), and each fed a bad copy |
| `make xcheck-final`, `make scan-sim-final` | the four-state simulation and the scan shift simulation on both final netlists |
| `make lockstep-final` | the RTL top in lockstep with both final netlists under the bench |
| `make proofs` | the miter proofs of the partition's two surviving elastic buffer mutants and the top's surviving PRB averager mutant, outside CI (about 57 minutes) |
| `make power-sources`, `make pictures` | the bump feed points for sign-off, and the pictures in `doc/images` |

`make signoff` runs the project's own reports beside the command: flat
timing of both final netlists with their parasitics in every mode and
corner, clock skew and insertion per domain, partition utilization and
channel widths, the SLVT share, the Gray buses' delay and spread, the
four-state simulation, the scan shift simulation of the final netlists and
the lockstep simulation, on the released top and on the ECO'd top. Each of
them runs even when one before it fails, and `make signoff` then fails at
the end. The top's flow runs beside the partition's, and the two levels'
sign-off and the release's own checks beside the ECO stage. Every
background step logs to `build/logs` with its exit status. `SIGNOFF_FLAGS=--record` writes
each level's sign-off figures to `runs/signoff.csv`. No constraint sets a
clock-path transition limit,
so there is no clock-pin slew report. The sign-off command's electrical
check holds every pin to the library's slew limit.

Sign-off's comparison of the top's netlist with its RTL (`rtl`) passed in
runs r17, r20, r23, r24 and r25 (signoff 1.6d), where r12 and r14 had left 393 registers unpaired.
The lockstep simulation (`make lockstep-final`) still runs beside it: the
RTL top and both final netlists run the bench side by side from equal
start states and are compared on every clock edge at the top's outputs and
at the pins of each partition and each covariance SRAM (runs r12, r17, r20, r23, r24 and r25).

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
| `eco/` | engineering changes to the released design, each a folder of patches and notes |
| `runs/` | run table and records |
