# Alkanet-LECC

Alkanet-LECC is the link-ECC and write-retry data path of an eight-channel
LPDDR5X-8533 memory controller for an automotive ADAS SoC, in ASAP7 at
1066.7 MHz. Each x16 channel is a hardened partition, `lecc_chan`, placed eight
times along the die's south edge under the PHY slices. The top level,
`lecc_top`, holds the retry sequencers, 24 retry SRAMs (`fakeregfile_128x64`),
the clock root with its dividers, the reset synchronisers and the register port
with the error log. A partition encodes write bursts with CRC-8 and a (136,128)
link ECC per byte lane, corrects read bursts, and holds every write inside the
device's error-report window until it is known good, replaying flagged writes
go-back-N.

The design is **not signed off**. Both levels are routed to their GDS and
have a whole `signoff` run in both modes (runs `lecc_chan` route 4 and
`lecc_top` route 3, RTL commit 7aeeb33). The partition passes every check but
hold in shift mode (-8.9 ps at functional inputs) and a port buffer on
`scan_out[0]`. The top passes the gate-level runs, the RTL comparison,
equivalence, DRC, LVS, power and IR drop, and misses setup on the error log's
store path (-115.2 ps), hold in shift (-91.5 ps), clock insertion, skew and
slew, and has eight shorts at the partitions' south edges. Every miss stands in
`signoff/pending` with its figure and cause. The link-ECC check matrix is the
project's own table, because the device standard's table is not available
here (see the integration notes).

RTL freeze is declared at commit 7aeeb33. A later RTL change names, in its
commit, the report, review finding or failing test that calls for it.

![lecc_top routed, cells and macros](runs/lecc_top_route_3.png)

## Targets and results

Figures come from the runs named; the placement figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 28 ps setup uncertainty, placement
parasitics and ideal clocks, so they are not sign-off figures. The SRAM has a
single typical view, so every figure that involves it is an estimate.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| throughput per channel | at least 136.5 Gb/s | 136.53 Gb/s, least channel | bench `test=workload`, `signoff --only bench`, commit 88a9be5 |
| read latency, DFI pin to controller pin | at most 6 clk_dfi | 5 | same run |
| coverage, lines and branches | at least 90% | 99.6%, 99.2% | `lecc_top` route 3, `signoff run` |
| mutants caught, all and control | 85%, 70% | 96.7%, 100% on the top's bench (survivor: a tracker's allocate stuck at 1 in `u_chan5`, which the partition's bench catches); 90.0%, 100% on the partition's | same run; `lecc_chan` route 4, `signoff run` |
| partition size | about 26,000 cells | 25,980 at `WINDOW_DEPTH` 44 | `lecc_chan` synthesis, commit 7a5e70d |
| top's own logic | about 15,500 cells | 12,821 | `lecc_top` synthesis, commit 88a9be5 |
| partition utilization at start | 58% | 57.2% (47.520 x 181.440 um) | `lecc_chan` place 3 |
| die outline | 2:1 | 475.200 x 237.600 um | `lecc_top` route 3 |
| channels between partitions | at most 10 um | 7.776 and 8.208 um | same run, `make own-checks` |
| setup at placement, partition | within about 5% of the period | clk_dfi +122.9 ps, clk_ctl +177.0 ps | `lecc_chan` place 3 |
| setup at placement, top | within about 5% of the period | clk_dfi +199.1, clk_ctl +192.8, clk_reg -5.4 ps | `lecc_top` place 3 |
| SLVT share | at most 35% | 7.8% of the partition's, 9.6% of the top's, 7.9% of all cells | `lecc_chan` route 4, `lecc_top` route 3, `make own-checks` |
| global-route overflow in the band and channels (DR-5) | none | none (19.9% usage), after 916 in route 1 on the lower band | `lecc_top` route 3 |
| setup and hold at sign-off, partition | met | setup +15.1 ps; hold +7.7 ps in func, -8.9 ps in shift (functional inputs, 100 endpoints at the fast corner) | `lecc_chan` route 4, `signoff run`, commit 7aeeb33 |
| gate-level runs, partition | pass | every run passes, synthesized and final netlists | same run |
| DRC, LVS, routing, partition | clean | clean, 0 router violations | same run |
| partition power, sign-off workload | | 9.93 mW (typical) | same run |
| static IR drop per rail, partition | 1.5% | 0.38% | same run |
| clock slew, partition | 60 ps at typical | 51.3 ps | same run |
| partition register arrival from its clock pin | about 200 ps budgeted | 319 ps clk_dfi, 355 ps clk_ctl, mean, slow | same run, views of `6_final` |
| setup and hold at sign-off, top | met | setup -115.2 ps (log store, 562 endpoints); hold -30.2 ps in func (3 endpoints), -91.5 ps in shift (1,568 endpoints, fast) | `lecc_top` route 3, `signoff run` |
| gate-level runs, RTL comparison, equivalence, top | pass | pass (24 of 24 gate-level runs) | same run |
| DRC, LVS, routing, top | clean | DRC and LVS clean, 0 router violations; 8 shorts of the strip's VSS rail with the partitions' M2 obstruction | same run |
| static IR drop per rail, top | 1.5% | 1.10% VDD, 1.43% VSS (estimate, SRAM view), fed at the SoC grid's M8 crossings | same run |
| top power, sign-off workload | | 101.0 mW (typical, estimate) | same run |
| clock slew, top | 60 ps at typical | 200.9 ps at the sequencers' clk_ctl registers (114 of 2,568 pins) | same run |
| slew, top | 320 ps | 438.8 ps (7 pins, slow) | same run |
| flat timing across the hierarchy | met | func setup -115.2 ps (slow); hold -78.7 ps func, -85.6 ps shift (fast) | `lecc_top` route 3, `make own-checks` |
| top register and SRAM arrival against the partitions' registers (DR-6) | within 50 ps | top registers up to 165.8 ps off; SRAMs 9.7 to 64.5 ps (estimates) | same run |
| insertion delay, clk_dfi and divided clocks | 595 ps, 714 ps | clk_dfi 856.8 ps, clk_ctl 909.3 ps, clk_reg 777.7 ps (slow) | same run |
| skew within a partition, across the hierarchy | 80 ps, 100 ps | 76.4 to 199.7 ps; 261.7 ps (slow), from the partitions' clock pins spread over 107 ps | same run |
| scan flush, four-state reset run | pass | all 36 chains (65,917 flops); no control output unknown | `make scan-flush`, `make xprop`, same run |

The window depth is 44, the value whose trial synthesis came nearest the
planned 26,000 cells, so the error-report latency L runs from 8 to 88 clk_dfi
cycles (82.5 ns) instead of the planned 128. Both ends of the allowed range,
32 and 64, pass the full-rate replay test (`make depths`).

## Use

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command, which `.ci/run` calls on every landing: model tests, documents, benches with coverage and mutants, the partition through global placement with its checks, the top's synthesis, and `signoff --early` on both levels |
| `make test-model` | reference-model tests (pytest) |
| `make bench` | bench on the RTL at both levels (`signoff --only lock,design,bench`) |
| `make mutants` | coverage and mutants on the top's bench |
| `make model` | the two Rumur protocol models (outside CI, about a minute) |
| `make chan-place`, `make chan-views` | partition through placement and its abstract views |
| `make top-place` | top level through placement with the partition's views |
| `make early` | `signoff --early` on both levels |
| `make depths` | full-rate replay at `WINDOW_DEPTH` 32 and 64 |
| `make top-congestion` | global route of the placed top with a short congestion search |
| `make chan-route` | partition through clock tree, routing, extraction and GDS |
| `make top-route` | top through clock tree, routing and GDS on the routed partition's views |
| `make signoff` | both levels to GDS, whole `signoff` at each level, scan flush and four-state simulation of the final netlists, feed-point check, the project's own checks and the top's hand-off views |
| `make top-views` | the top's abstract LEF and its Liberty models at the slow and fast corners |
| `make own-checks` | flat timing of the hierarchy per mode and corner, insertion delay, skew, the divider alignment table, SLVT share, utilization and channel widths on the final databases; `make own-checks-selftest` feeds each a bad input |
| `make scan-flush`, `make xprop` | scan flush of all 36 chains (Verilator) and four-state reset run (Icarus) on the final netlists; `-self-test` targets break a copy and must fail |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off and
is not part of the repository, and OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, Rumur (Debian package `rumur`, for `make model` only), Python 3
with pytest and docutils (Debian packages `python3-pytest`,
`python3-docutils`). `.ci/run` installs the Debian packages it uses.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the SRAM's behavioural model |
| `tb/` | the self-checking top-level bench; `tb/sim/` a cell model for the project's own simulations |
| `model/` | the Python reference model and its tests |
| `protocol/` | Rumur models of the tracker and retry protocol |
| `tests/cases/` | vectors written by `scripts/gen_cases.py` from the model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
