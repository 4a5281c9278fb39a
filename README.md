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

Release 1.5 is laid out from the RTL, which now holds the counter-clear change
of release 1.4, and adds three mends. The port `clk_phase` gives the SoC the
phase of the divided clocks, timed against `clk_dfi` in the constraints, the
hand-off SDC and the timing views (interface specification, section Ports;
integration notes, section Clocks). The top's sign-off counts each SRAM at
1.5 mW as macro power, whatever the workload (specification, section Power),
and the top's grid has an M7 strap of each net every 5.4 um, twice as many as
before, with 790 feed points for each net (integration notes, section Power).
The error log keeps the events that wait through a register reset and takes
them lowest channel first (interface specification, section Error log).
Release 1.5's whole run (`runs/release_1_5.rst`, section Whole run of
f40a5c9 and 7ca1a73: `make signoff` from a clean checkout of f40a5c9, with the
top's last repair on the routed database and every step after it run again on
commit 7ca1a73 in the same build) gives **SIGNOFF PASS** at both levels: the
partition 25 passed (setup +21.9 ps, hold +6.7 ps, 9.47 mW, drop 0.37%), the
top 28 passed (setup +84.9 ps, hold +4.5 ps, 125.92 mW, static drop 0.89% on
VDD and 0.76% on VSS with the SRAMs at 1.5 mW; power and drop are estimates,
SRAM view). In that repair, each cell of 5 uW or more moves to within 1.0 um
of a supply via of each of its rails (`flow/lecc_top/ir_moves.tcl`); 118
clock cells moved, and the drop on VSS went from 1.54% to 0.76%. No run of
7ca1a73 from a clean checkout has been made. The project's checks on that
run's final databases pass the scan flush, the four-state run, the divider
alignment and the hand-off read-back; the own checks fail 13 items, 12 of them
under the pending rows for clock slew and flat slew and one a miss: the top's
registers 54.4 ps from the partitions' mean arrival (slow corner) against 50.
The figures below are release 1.4's and release 1.3's, except the top's static
drop. The counter-clear ECO's scripts, patch and configurations (`eco/`,
`flow/eco/`, `flow/eco.mk`, `signoff/*_counter_clear.toml`) stay in the tree
outside the build and CI, and run at commit 96d6c1b.

Release 1.4, the counter-clear ECO, is signed off at both levels by one
clean-checkout `make signoff` of commit fa36845 (13:40 to 20:06 UTC on
2026-12-27), recorded in `runs/eco_counter_clear.rst` (section Whole run) with
release notes in `doc/release_notes.rst`. It changes one behaviour (interface
specification, section Counters): an error at the clk_dfi edge that clears a
channel's counters is now counted after the clear, where release 1.3 lost it.
The change is made as an ECO on release 1.3's routed databases: the released
RTL and flow scripts are unchanged (`make signoff-1.3` rebuilds and signs off
release 1.3 alone), the RTL, model and bench changes are
`eco/counter_clear.patch`, which `make` applies to a copy of the repository,
and `flow/eco.mk` runs the ECO's stages and sign-off there. The run rebuilt
release 1.3 from the RTL and then made the ECO on its databases:

- release 1.3 again, to the digit: `lecc_chan` **SIGNOFF PASS**, 25 passed
  (setup +30.8 ps, hold +6.5 ps); `lecc_top` **SIGNOFF PASS**, 28 passed
  (setup +79.3 ps, hold +7.2 ps).
- `lecc_chan` with the ECO (`signoff/lecc_chan_counter_clear.toml`):
  **SIGNOFF PASS**, 27 passed, and SIGNOFF PASS under `--release` (28
  passed, beside the run). 17 cells added, 4 removed, none moved, 81 nets
  rerouted; setup +26.0 ps, hold +6.5 ps (fast), 9.42 mW.
- `lecc_top` with the ECO's partition (`signoff/lecc_top_counter_clear.toml`):
  **SIGNOFF PASS**, 29 passed, and SIGNOFF PASS under `--release` (30
  passed, beside the run).
  The partition's characterized views leave 9 top pins over the 320 ps slew
  limit behind partition outputs (`ctl_rd_grant` of every channel, up to
  394.0 ps), which release 1.3's `write_timing_model` views hid; the top's
  ECO adds a buffer after each of the 9 drivers. 9 cells added (with 14 fill
  cells, 10 fill cells removed), none moved, 381 nets rerouted; setup
  +79.1 ps, hold +7.4 ps (fast), worst slew 306.8 ps, IR 1.42% (estimate),
  98.5 mW (estimate).
- The project's own checks on the ECO's final databases: 120 of 131 items
  pass, among them flat timing at both corners and modes (slow func setup
  +62.4 ps, fast hold +0.9 ps in both modes; release 1.3: +0.5 ps),
  insertion (533.0, 565.0 and 548.9 ps), skew (80.5 ps across the
  hierarchy), the crossing flops, SLVT share, utilization and channels. The
  11 that fail are clock slew (7 items) and flat slew (4 items: 10 pins
  slow, 3 fast), both listed in `signoff/pending`; release 1.3's rebuild in
  the same run fails the same 11 (19 pins slow). Scan flush, the four-state
  reset run and the divider alignment pass on the ECO's netlists.
- The hand-off of release 1.4 (both levels' views from the ECO's databases)
  was built and read back: `handoff readback: PASS`, 72 of 72 items, as for
  release 1.3's hand-off in the same run.
- `make signoff` took 6 h 25 min and ended with exit status 2, because the
  project's own checks fail the two pending rows on both releases' databases;
  every other part passed.

Release 1.3 is declared at commit 9516b5a: one clean-checkout `make signoff`
(of commit b9742f5, brought forward to 9516b5a at the start of the top's
clock-tree stage; the two differ only in the hand-off scripts, which run
last) is recorded in `runs/release_1_3.rst`, with release notes in
`doc/release_notes.rst`. Releases 1.2 (commit 5797a63), 1.1 (d314de6) and 1.0
(0ea2738) are recorded in `runs/release_1_2.rst`, `runs/release_1_1.rst` and
`runs/release_1_0.rst`. **Both levels are signed off**:

- `lecc_chan`: **SIGNOFF PASS**, 25 passed, and SIGNOFF PASS under
  `--release` (26 passed). Setup +30.8 ps, hold +6.5 ps (fast), clock slew
  41.4 ps.
- `lecc_top`: **SIGNOFF PASS**, 28 passed, and SIGNOFF PASS under
  `--release` (29 passed). Setup +79.3 ps, hold
  +7.2 ps (fast, both modes), worst slew 293.5 ps, clock slew 35.6 ps; DRC,
  LVS, routing and IR drop (estimate) pass.
- The project's own checks pass, every item: flat timing of both netlists
  at both corners and modes (fast hold +0.5 ps), insertion 532.6 / 564.6 /
  548.5 ps, the partition's `clk_ctl` segment 239.7 ps against 240, the
  top's registers 33.6 ps from the partitions' mean. Scan flush, the
  four-state reset run, the divider alignment and the feed points pass.
- The hand-off views build, and their read-back passes all 72 items at three
  corners (`make handoff-check`; release 1.2: 60 passed, 12 failed): each
  view's latest and earliest arrivals lie within 2.2 ps (partition) and
  2.6 ps (top) of the routed level's at 10 and 40 fF, and the broken copies
  of `make handoff-selftest` fail. `make signoff` ended with exit status 0.

Closed by this release against release 1.2: the hand-off read-back's 12
fails. `write_timing_model` gives one clock-to-output table for the latest
and the earliest arrival, 25 to 35 ps off the partition's latest; the views
handed off now carry each output's latest arrivals (`LEVEL_CORNER.lib`) and
earliest (`LEVEL_CORNER_min.lib`) at every load of their tables, measured on
the routed level without derates (`scripts/handoff/characterize.tcl`).

`signoff/pending` lists two misses of the project's own checks, found on the
release 1.3 rebuild after the release was declared. Clock slew at the
partitions' clock gates is 92.9 ps at the slow corner against the
specification's 60 ps (sign-off reads 41.4 ps at the typical corner), and the
new flat slew check finds 19 pins over the cells' 320 ps, behind partition
outputs and on the `scan_mode` net, which the top's sign-off, reading the
partition through its view, does not see. The
link-ECC check matrix is the project's own table, because the device
standard's table is not available here (see the integration notes).

RTL freeze was declared at commit 7aeeb33. Commit c93b7c9 moved the error
log's copies of the event registers to `clk_reg`, because route 3's sign-off
missed setup on the log's store path by 115.2 ps.

![lecc_top of release 1.4 (the counter-clear ECO) with its clock wiring](runs/eco_counter_clear.png)

## Targets and results

Sign-off figures are at the slow corner (SS, 0.63 V, 100 C) unless a corner
is named, with 5% derates, 28 ps setup uncertainty and extracted parasitics.
The SRAM has a single typical view, so every figure that involves it is an
estimate.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| throughput per channel | at least 136.5 Gb/s | 136.53 Gb/s, least channel | bench `test=workload`, `signoff --only bench` |
| read latency, DFI pin to controller pin | at most 6 clk_dfi | 5 | same run |
| coverage, lines and branches (top's bench) | at least 90% | 99.6%, 99.2% | release 1.3, `lecc_top` whole sign-off |
| mutants caught, all and control | 85%, 70% | 100%, 100% on the top's bench; 90.0%, 100% on the partition's | release 1.3, whole sign-off of each level |
| partition size | about 26,000 cells | 26,039 at `WINDOW_DEPTH` 44 | release 1.3, `lecc_chan` whole sign-off |
| top's own logic | about 15,500 cells | 13,289 | release 1.3, `lecc_top` synthesis (sign-off's count) |
| partition utilization at start | 58% | 57.1% (47.520 x 181.440 um) | release 1.3, `make own-checks` |
| die outline | 2:1, at most 113,000 um2 | 475.200 x 237.600 um (112,908 um2) | `lecc_top` route 4 |
| channels between partitions | at most 10 um | 7.776 and 8.208 um | release 1.3, `make own-checks` |
| SLVT share | at most 35% | 7.2% of the partition's, 9.0% of the top's cells | release 1.3, `make own-checks` |
| global-route overflow (DR-5) | none | none in both levels | release 1.3 |
| setup and hold at sign-off, partition | met | setup +30.8 ps; hold +6.5 ps (fast, both modes); SIGNOFF PASS (release 1.2: +34.5 ps, +6.7 ps) | release 1.3, `lecc_chan` whole sign-off |
| gate-level runs, DRC, LVS, partition | pass, clean | 24 of 24; clean | same run |
| clock slew, partition | 60 ps (typical) | 41.4 ps | same run |
| static IR drop per rail, partition | 1.5% | 0.39% | same run |
| partition power, sign-off workload | | 9.41 mW (typical) | same run |
| partition register arrival from its clock pin | 200 ps budgeted | 200.4 ps clk_dfi, 218.8 ps clk_ctl (mean, views) | release 1.3, `lecc_chan` views |
| setup and hold at sign-off, top | met | setup +79.3 ps (SS); hold +7.2 ps (FF, both modes); SIGNOFF PASS (release 1.2: +77.6 ps, +6.9 ps) | release 1.3, `lecc_top` whole sign-off |
| gate-level runs, RTL comparison, equivalence, crossings, power, top | pass | 24 of 24 gate-level runs; pass | same run |
| top power, sign-off workload | | 98.4 mW (typical, estimate), with the partitions (9.41 mW each) and the SRAMs' stated power | same run |
| slew, top | 320 ps | met: worst 293.5 ps (release 1.1: 328.0 ps, missed) | same run |
| clock slew, top | 60 ps (typical) | 35.6 ps | same run |
| routing, DRC, LVS, top | clean | clean | same run |
| insertion delay, clk_dfi and divided clocks | 595 ps, 714 ps | 532.6, 564.6 (clk_ctl), 548.5 ps (clk_reg) | release 1.3, `make own-checks` |
| skew within a partition, across the hierarchy | 80 ps, 100 ps | up to 71.0 ps; 80.4 ps slow, 74.9 ps fast | same run |
| top registers and SRAMs against the partitions' mean (DR-6) | within 50 ps | 33.6 ps slow, 32.5 ps fast; SRAMs up to 30.0 ps slow, 37.4 ps fast (estimates) | same run |
| clk_dfi against the divided clocks at crossing flops | 100 ps | up to 57.4 ps (slow) | same run |
| flat timing across the hierarchy | met | met: slow corner func setup +62.7 ps, hold +22.9 ps (func), +12.8 ps (shift); fast corner hold +0.5 ps in both modes (release 1.2: +1.4 ps) | same run |
| static IR drop per rail, top | 1.5% | 0.89% VDD, 0.76% VSS with each SRAM at 1.5 mW (estimates, SRAM view; release 1.3 on a copy scaled to 1.5 mW at full rate: 1.42%) | release 1.5, `lecc_top` sign-off in the whole run of f40a5c9 and 7ca1a73 |
| scan flush, four-state reset run, divider alignment | pass | pass: 36 chains (65,915 flops); no unknown control output; divided clocks on their edges after reset and after shift | release 1.3, `make scan-flush`, `make xprop`, `make alignment` |
| ECO, partition: changed registers, cells added, removed, moved | 4 registers; at most 40, 40, 0 | 4 (bit 0 of each counter); 17, 4, 0 | release 1.4, `lecc_chan_counter_clear` whole sign-off in the whole run of fa36845 (frozen) |
| ECO, partition: nets rerouted | at most 100 (first target 40) | 81 | same run |
| ECO, partition: setup and hold at sign-off | met | setup +26.0 ps (channel gate enable through `cnt_clear`, 30.7 ps before); hold +6.5 ps (fast) | same run |
| ECO, top: cells added, removed, moved; nets rerouted | at most 30, 15, 0; at most 400 (first targets 0, and 100 nets) | 9 buffers (and 14 fill cells); none (10 fill cells); 0; 381 | release 1.4, `lecc_top_counter_clear` whole sign-off in the whole run of fa36845, frozen check |
| ECO, top: setup, hold and slew at sign-off | met, 320 ps | setup +79.1 ps; hold +7.4 ps (fast); worst slew 306.8 ps on the partition's characterized views (release 1.3's top: 394.0 ps on them); IR 1.42% (estimate); 98.5 mW (estimate); SIGNOFF PASS | same run |
| ECO, flat timing and checks on the ECO's databases | met | setup +62.4 ps (slow), hold +0.9 ps (fast, both modes); insertion 533.0, 565.0, 548.9 ps; skew 80.5 ps; hand-off read-back 72 of 72; clock slew 92.9 ps and 10 pins over the flat slew limit (pending) | release 1.4, `make eco-final-checks` in the whole run of fa36845 |
| hand-off views read back against the routed levels | pass | 72 of 72 items; latest and earliest arrivals within 2.2 ps (partition) and 2.6 ps (top) at 10 and 40 fF | release 1.3, `make handoff-check` |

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
| `make chan-route` | partition through clock tree, routing, extraction and GDS, and the last repair on the routed database (`make chan-eco`: hold on the routed parasitics, every net routed again, then slew on the extraction of that route, mended by faster flavours of the drivers) |
| `make top-route` | top through clock tree, routing and GDS on the routed partition's views, and the last repair on the routed database (`make top-eco`, with the same slew stage after its route) |
| `make signoff` | both levels to GDS from the RTL, whole `signoff` at each level, scan flush, four-state and divider alignment simulations of the final netlists, feed-point check, the project's own checks and the hand-off views; each flow step on 14 threads unless `NUM_CORES` is set, the partition's sign-off and hand-off beside the top's flow, and the checks on the final databases four at a time |
| `make handoff`, `make handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty per corner with a min view of the earliest arrivals, netlist, SPEF, SDC per mode) with a manifest in `build/handoff`, and their read-back; `make handoff-selftest` breaks copies; `make handoff-tables RUN=...` writes the integration notes' tables from them |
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
| `flow/` | ORFS configurations and hook scripts by level; `flow/eco/` and `flow/eco.mk` the counter-clear ECO's stages on release 1.3's databases (run at commit 96d6c1b) |
| `eco/` | the counter-clear ECO's patch of release 1.3's RTL, model and benches, and the script that applies it to a copy (run at commit 96d6c1b) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
