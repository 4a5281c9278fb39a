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

The design is **not signed off**. The partition `lecc_chan` is signed off:
its whole `signoff` run gives SIGNOFF PASS, 26 passed (route 6, commit
cbb47b7). The top `lecc_top` (route 6, flow of commit 08ae971, repaired on its
routed database with `make top-eco`) has a whole `signoff` run of record
with SIGNOFF FAIL, 23 passed, in which the slack, IR and DRC checks failed
only on route 4's pending rows, since removed. It meets setup and hold in both modes at every
corner (setup +47.1 ps, hold +3.8 ps), IR drop (1.46% on VDD, estimate), DRC,
LVS and the checks that read the netlist, and misses slew at 54 pins behind buffers that the repair put on long nets
while it had no parasitic estimate (475.5 ps against 320; the repair now
estimates them from the global route, in a run not yet made), clock slew at one
synchroniser (93.4 ps against 60) and one end-of-line keep-out at an SRAM pin
that the router left. The project's own checks meet the insertion caps, the
skew within the partitions, across the hierarchy and at crossing flops, and
flat timing at the slow corner; they miss the top's registers against the
partitions' mean (58.2 ps against 50), the partition's `clk_ctl` segment
(262.5 ps against 240) and flat hold at the fast corner inside the partitions
(-14.7 ps, at crossings whose two clocks take separate trunks at the top).
Every miss stands in `signoff/pending` with its figure and cause. The link-ECC
check matrix is the project's own table, because the device standard's table
is not available here (see the integration notes).

RTL freeze was declared at commit 7aeeb33. Commit c93b7c9 moved the error
log's copies of the event registers to `clk_reg`, because route 3's sign-off
missed setup on the log's store path by 115.2 ps.

![lecc_top route 6 with its clock wiring](runs/lecc_top_route_6.png)

## Targets and results

Sign-off figures are at the slow corner (SS, 0.63 V, 100 C) unless a corner
is named, with 5% derates, 28 ps setup uncertainty and extracted parasitics.
The SRAM has a single typical view, so every figure that involves it is an
estimate.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| throughput per channel | at least 136.5 Gb/s | 136.53 Gb/s, least channel | bench `test=workload`, `signoff --only bench` |
| read latency, DFI pin to controller pin | at most 6 clk_dfi | 5 | same run |
| coverage, lines and branches (top's bench) | at least 90% | 99.6%, 99.2% | `lecc_top` route 6, `signoff run --record` |
| mutants caught, all and control | 85%, 70% | 100%, 100% on the top's bench; 90.0%, 100% on the partition's | `lecc_top` route 6; `lecc_chan` route 6 |
| partition size | about 26,000 cells | 26,039 at `WINDOW_DEPTH` 44 | `lecc_chan` route 6 |
| top's own logic | about 15,500 cells | 12,821 | `lecc_top` synthesis, commit 88a9be5 |
| partition utilization at start | 58% | 57.2% (47.520 x 181.440 um) | `lecc_chan` place 3 |
| die outline | 2:1, at most 113,000 um2 | 475.200 x 237.600 um (112,908 um2) | `lecc_top` route 4 |
| channels between partitions | at most 10 um | 7.776 and 8.208 um | `lecc_top` route 3, `make own-checks` |
| SLVT share | at most 35% | 7.4% of the partition's, 8.4% of the top's cells | `lecc_chan` route 6, `lecc_top` route 6 after `make top-eco`, `make own-checks` |
| global-route overflow (DR-5) | none | none in both levels | `lecc_chan` route 6, `lecc_top` route 6 |
| setup and hold at sign-off, partition | met | setup +21.5 ps, hold +2.6 ps, both modes; SIGNOFF PASS | `lecc_chan` route 6, `signoff run --record` |
| gate-level runs, DRC, LVS, partition | pass, clean | 24 of 24; clean | same run |
| clock slew, partition | 60 ps (typical) | 54.9 ps | same run |
| static IR drop per rail, partition | 1.5% | 0.39% | same run |
| partition power, sign-off workload | | 9.31 mW (typical) | same run |
| partition register arrival from its clock pin | 200 ps budgeted | 203.6 ps clk_dfi, 220.2 ps clk_ctl (mean, views) | `lecc_chan` route 6 |
| setup and hold at sign-off, top | met | setup +47.1 ps (SS), hold +3.8 ps (FF), both modes | `lecc_top` route 6 after `make top-eco`, `signoff run --record` |
| gate-level runs, RTL comparison, equivalence, crossings, power, top | pass | 24 of 24 gate-level runs; pass | same run |
| top power, sign-off workload | | 97.9 mW (typical, estimate), of which 83.6 mW in the partitions (9.31 mW each) and the SRAMs' stated power | `lecc_top` route 6 after `make top-eco`, `signoff run --record` |
| slew, top | 320 ps | 475.5 ps at 54 pins, behind the repair's buffers on long nets | same run |
| clock slew, top | 60 ps (typical) | 93.4 ps at 1 of 2,567 clock pins (a reset synchroniser) | same run |
| routing, DRC, LVS, top | clean | one M4 end-of-line keep-out at an SRAM pin (routing check); DRC clean; LVS clean | same run |
| insertion delay, clk_dfi and divided clocks | 595 ps, 714 ps | 549.1, 561.9 (clk_ctl), 583.2 ps (clk_reg) | `lecc_top` route 6 after `make top-eco`, `make own-checks` |
| skew within a partition, across the hierarchy | 80 ps, 100 ps | up to 51.7 ps; 88.1 ps slow, 65.5 ps fast | same run |
| top registers and SRAMs against the partitions' mean (DR-6) | within 50 ps | 58.2 ps slow, 37.5 ps fast; SRAMs up to 15.0 ps slow (estimates) | same run |
| clk_dfi against the divided clocks at crossing flops | 100 ps | up to 82.9 ps (slow) | same run |
| flat timing across the hierarchy | met | slow corner met (func setup +9.8 ps, hold +5.2 ps, shift hold +5.2 ps); fast corner hold -14.7 ps inside the partitions at clk_dfi to clk_ctl crossings | same run |
| static IR drop per rail, top | 1.5% | VDD 1.46%, VSS 1.24% (estimates, SRAM view) | `lecc_top` route 6 after `make top-eco`, `signoff run --record` |
| scan flush, four-state reset run, divider alignment | pass | pass: 36 chains (65,915 flops); no unknown control output; divided clocks on their edges after reset and after shift (`lecc_top` route 6 after the repair) | `make scan-flush`, `make xprop`, `make alignment` |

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
| `make top-route` | top through clock tree, routing and GDS on the routed partition's views, and the last repair on the routed database (`make top-eco`) |
| `make signoff` | both levels to GDS, whole `signoff` at each level, scan flush, four-state and divider alignment simulations of the final netlists, feed-point check, the project's own checks and the hand-off views |
| `make handoff`, `make handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) with a manifest in `build/handoff`, and their read-back; `make handoff-selftest` breaks copies |
| `make top-views` | the top's abstract LEF and its Liberty models at the slow and fast corners |
| `make own-checks` | flat timing of the hierarchy per mode and corner, insertion delay, skew, the divider alignment table, SLVT share, utilization and channel widths on the final databases; `make own-checks-selftest` feeds each a bad input |
| `make scan-flush`, `make xprop`, `make alignment` | scan flush of all 36 chains (Verilator), four-state reset run and divider alignment (Icarus) on the final netlists; `-self-test` targets break a copy and must fail |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off and
is not part of the repository, and OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, Rumur (Debian package `rumur`, for `make model` only), Python 3
with pytest and docutils (Debian packages `python3-pytest`,
`python3-docutils`), and the Python that has the KLayout module (`$PYTHON_EXE`)
for the hand-off read-back. `.ci/run` installs the Debian packages it uses.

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
