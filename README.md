# Makassar-CE

Makassar-CE is one slice of an uplink joint-reception channel estimator, in
ASAP7 at 1.125 GHz. It takes the DMRS symbols of one 64-PRB carrier from four
cell sites with two antennas each, removes each site's timing and frequency
offset, strips the QPSK pilot, averages every PRB into a channel estimate,
and accumulates the 8x8 cross-site residual covariance of every PRB over the
two DMRS symbols of a slot. Four hardened site partitions (`mce_site`) feed a
top (`mce_top`) that aligns them by timestamp and sends estimates and
covariance to the equalizer on a 128-bit AXI4-Stream.

![routed mce_site](doc/images/mce_site_routing.png)

The picture shows the routed `mce_site` (run r08): the four grid SRAMs in
two columns at the north, two rows apart within a column, and the
elastic-buffer register file in the middle of the south edge, eleven rows
up. Its clock tree is in `doc/images/mce_site_clocks.png`. The routed top
(run r10) and its clock nets are in `doc/images/mce_top_routing.png` and
`doc/images/mce_top_clocks.png`.

## Status

`mce_site` is **signed off**: the whole `signoff run` passed (27 checks,
run r08) and its figures are recorded in `runs/signoff.csv`. `mce_top` is
routed to GDS on the routed partition and has run the whole sign-off, but
is **not signed off**: the whole run ended `SIGNOFF OPEN` with 24 checks
passed. Setup misses by up to 249 ps at SS because the repair at global
route is left out, and the drop, slew, port skew and RTL comparison miss
too (run r10). Every open item stands in `signoff/pending`
with its figure, the project's own reports among them.

| target | limit | measured | run |
|---|---|---|---|
| core_clk 1.125 GHz, `mce_site` routed | setup and hold slack 0 | +32.4 ps at SS, +16.8 ps at FF (estimate, typical-only SRAM views) | r08 |
| throughput, lane-cycles per DMRS symbol | 27,648 | 13,824 cycles x 2 lanes = 27,648 | bench `test=workload` |
| required ppm and skew simulation | under 50,000 cycles, no overflow, output as the model | 35,786 cycles, output equal, no assertion | bench `test=ppm` |
| partition utilization | 54% | **54.9%** routed (53.5% at global route with a 20 ps shift hold margin) | r08, r09 |
| channels between partitions | 12 um | 11.868 um (routed top) | r10 |
| Gray bus delay and spread | 600 ps, 150 ps | 342.3 ps, 37.1 ps (routed partition) | r08 |
| `mce_site` skew and insertion | 80 ps, 350 ps | `core_clk` 31.6 and 295.1 ps, `site_clk` 16.7 and 199.6 ps at SS | r08 |
| core_clk 1.125 GHz, `mce_top` routed | setup and hold slack 0 | **-118.2 ps** setup at SS (-249.2 ps at the egress outputs), **-7.1 ps** hold at FF (estimate) | r10 |
| core_clk skew and insertion across the hierarchy | 100 ps, 600 ps from the port | **145.6 ps**, 499.1 ps (flat timing at SS) | r10 |
| SLVT share | 32% | 4.6% (`mce_site`), 0.4% (`mce_top`) | r08, r10 |
| static IR drop | 0.5% partition, 2.5% top | 0.40% (`mce_site`), **6.31%** (`mce_top`, each partition drawing 39.4 mW), estimates | r08, r10 |
| mutants caught | 26 of 30, 14 of 20 in control | 100% and 95% (`mce_top`), 100% and 85% (`mce_site`) | r04 |
| line and branch coverage | 90% | 100% and 100% at both levels, two reasoned exclusions | r04, CI |
| top cells | 18,000 planned | 26,905 at two lanes | r01, r05 |
| partition cells | 25,000 planned | 37,611 at synthesis, 44,316 routed | r08 |

### RTL freeze

The RTL is frozen as of the commit "Pipeline the aligner, the lane operands
and the grid reader's word select". A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Line and
branch coverage at both levels runs in CI from the freeze on.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-check, `signoff run --only lock,design,bench,mutants` and
`--only coverage` at both levels, `mce_site` through global placement with
the placement gate and the floorplan check, `signoff run --early` at both
levels, the four-state simulation, and the self-tests of the project's own
checks. It takes about 20 minutes on 15 cores.

| target | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make mce_site-place`, `make mce_top-place` | ORFS through placement, into `build/LEVEL` |
| `make mce_site-timing` | placed timing report and picture |
| `make mce_site-final`, `make mce_site-views` | the partition to GDS, then its abstract, Liberty per corner and netlist |
| `make mce_top-final` | the top to GDS on the routed partition's views |
| `make signoff` | both levels from a clean checkout, `signoff run` at each, then the project's own reports |
| `make reports`, `make check-selftest-final` | the own reports on both final databases (flat timing, clocks, floorplan, SLVT, Gray buses), and each fed a bad copy |
| `make xcheck-final`, `make scan-sim-final` | the four-state simulation and the scan shift simulation on both final netlists |

`make signoff` runs the project's own reports after the command: flat
timing of both final netlists with their parasitics in every mode and
corner, clock skew and insertion per domain, partition utilization and
channel widths, the SLVT share, the Gray buses' delay and spread, the
four-state simulation and the scan shift simulation of the final netlists.
No constraint sets a clock-path transition limit, so there is no clock-pin
slew report; the sign-off command's electrical check holds every pin to
the library's slew limit. `make signoff` has not yet been run in one piece
from a clean checkout (about three hours); its steps ran one by one in
runs r08 and r10.

Each flow stage runs again when the content of its inputs changes, not
their dates: the Makefile keeps an md5 stamp of each stage's inputs in
`build/stamps`. The clock tree, routing and final settings live in
`flow/LEVEL/backend.mk`, so changing them starts the run at the tree.

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`
and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `build/` holds every generated file and may
be a link to a cache folder.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
