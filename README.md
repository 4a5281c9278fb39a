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

Release 1.0 is declared at commit 0ea2738: a clean-checkout `make signoff`
of commit a8f3496 and the hand-off build and read-back at 0ea2738, which
changes only the hand-off scripts and the order of the final checks, are
recorded in `runs/release_1_0.rst`, with release notes in
`doc/release_notes.rst`. The
design is **not signed off**: neither level gives SIGNOFF PASS.

- `lecc_chan`: SIGNOFF FAIL, 23 passed. It misses hold in shift at the fast
  corner by 0.9 ps at four controller inputs, and clock slew by 0.8 ps at one
  register (60.8 ps against 60, typical). Both misses came with the hold
  margin between its two clocks that this release added for the top's flat
  timing; route 6 without the margin was signed off (SIGNOFF PASS, 26 passed).
- `lecc_top`: SIGNOFF FAIL, 23 passed. It misses hold by 0.6 ps at one
  `dfi_rd_valid` partition pin at the fast corner, and the levels check fails
  on the partition's verdict; the routing, clock and electrical checks failed
  only on pending rows of route 6 under which nothing failed, since removed.
  Setup +61.2 ps, clock slew, slew, DRC, LVS, IR drop (estimate) and the
  checks that read the netlist pass.
- `signoff run --release` gives SIGNOFF FAIL at both levels, on the same
  misses (an open item fails under the release bars).
- The project's own checks pass except the partition's `clk_ctl` insertion
  segment (261.4 ps against 240) and flat hold in shift at the fast corner
  (-4.3 ps at seven `dfi_rd_valid` endpoints); flat func hold at the fast
  corner, which route 6 missed by 14.7 ps, passes (+3.4 ps), and the top's
  registers stand within 50 ps of the partitions' mean (48.1 ps).
- The hand-off views build (`make handoff`), and their read-back passes 60
  items and fails 12: the models' earliest arrivals at both levels and the
  top's latest arrivals and their mean (see the integration notes).

Closed by this release against route 6: the top's slew (54 pins), clock slew
and routing misses, flat func hold at the fast corner, and the top's
registers against the partitions' mean.

Every miss stands in `signoff/pending` with its figure and cause. The
link-ECC check matrix is the project's own table, because the device
standard's table is not available here (see the integration notes).

RTL freeze was declared at commit 7aeeb33. Commit c93b7c9 moved the error
log's copies of the event registers to `clk_reg`, because route 3's sign-off
missed setup on the log's store path by 115.2 ps.

![lecc_top of release 1.0 with its clock wiring](runs/release_1_0.png)

## Targets and results

Sign-off figures are at the slow corner (SS, 0.63 V, 100 C) unless a corner
is named, with 5% derates, 28 ps setup uncertainty and extracted parasitics.
The SRAM has a single typical view, so every figure that involves it is an
estimate.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| throughput per channel | at least 136.5 Gb/s | 136.53 Gb/s, least channel | bench `test=workload`, `signoff --only bench` |
| read latency, DFI pin to controller pin | at most 6 clk_dfi | 5 | same run |
| coverage, lines and branches (top's bench) | at least 90% | 99.6%, 99.2% | release 1.0, `lecc_top` whole sign-off |
| mutants caught, all and control | 85%, 70% | 100%, 100% on the top's bench; 90.0%, 100% on the partition's | release 1.0, whole sign-off of each level |
| partition size | about 26,000 cells | 26,039 at `WINDOW_DEPTH` 44 | release 1.0, `lecc_chan` whole sign-off |
| top's own logic | about 15,500 cells | 13,289 | release 1.0, `lecc_top` synthesis (sign-off's count) |
| partition utilization at start | 58% | 57.1% (47.520 x 181.440 um) | release 1.0, `make own-checks` |
| die outline | 2:1, at most 113,000 um2 | 475.200 x 237.600 um (112,908 um2) | `lecc_top` route 4 |
| channels between partitions | at most 10 um | 7.776 and 8.208 um | release 1.0, `make own-checks` |
| SLVT share | at most 35% | 7.3% of the partition's, 8.3% of the top's cells | release 1.0, `make own-checks` |
| global-route overflow (DR-5) | none | none in both levels | release 1.0 |
| setup and hold at sign-off, partition | met | setup +18.0 ps; hold -0.9 ps in shift at the fast corner (4 endpoints), +6.1 ps in func; SIGNOFF FAIL (route 6: +21.5, +2.6 ps, SIGNOFF PASS) | release 1.0, `lecc_chan` whole sign-off |
| gate-level runs, DRC, LVS, partition | pass, clean | 24 of 24; clean | same run |
| clock slew, partition | 60 ps (typical) | 60.8 ps at one pin (route 6: 54.9 ps) | same run |
| static IR drop per rail, partition | 1.5% | 0.40% | same run |
| partition power, sign-off workload | | 9.36 mW (typical) | same run |
| partition register arrival from its clock pin | 200 ps budgeted | 201.0 ps clk_dfi, 217.8 ps clk_ctl (mean, views) | release 1.0, `lecc_chan` views |
| setup and hold at sign-off, top | met | setup +61.2 ps (SS); hold -0.6 ps (FF, func) at one `dfi_rd_valid` pin, +1.6 ps in shift | release 1.0, `lecc_top` whole sign-off |
| gate-level runs, RTL comparison, equivalence, crossings, power, top | pass | 24 of 24 gate-level runs; pass | same run |
| top power, sign-off workload | | 98.2 mW (typical, estimate), with the partitions (9.36 mW each) and the SRAMs' stated power | same run |
| slew, top | 320 ps | met | same run |
| clock slew, top | 60 ps (typical) | 35.3 ps | same run |
| routing, DRC, LVS, top | clean | clean | same run |
| insertion delay, clk_dfi and divided clocks | 595 ps, 714 ps | 543.3, 560.2 (clk_ctl), 569.1 ps (clk_reg) | release 1.0, `make own-checks` |
| skew within a partition, across the hierarchy | 80 ps, 100 ps | up to 63.1 ps; 80.6 ps slow, 62.7 ps fast | same run |
| top registers and SRAMs against the partitions' mean (DR-6) | within 50 ps | 48.1 ps slow, 35.0 ps fast; SRAMs up to 16.2 ps slow, 27.1 ps fast (estimates) | same run |
| clk_dfi against the divided clocks at crossing flops | 100 ps | up to 73.3 ps (slow) | same run |
| flat timing across the hierarchy | met | slow corner met (func setup +29.5 ps, hold +23.6 ps, shift hold +23.6 ps); fast corner func hold +3.4 ps (route 6: -14.7 ps); fast shift hold -4.3 ps at 7 `dfi_rd_valid` endpoints | same run |
| static IR drop per rail, top | 1.5% | 1.46% (estimate, SRAM view) | release 1.0, `lecc_top` whole sign-off |
| scan flush, four-state reset run, divider alignment | pass | pass: 36 chains (65,915 flops); no unknown control output; divided clocks on their edges after reset and after shift | release 1.0, `make scan-flush`, `make xprop`, `make alignment` |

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
