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

## Sign-off state

**The design is not signed off.** It is signed off only when one `make
signoff` from a clean checkout gives SIGNOFF PASS at every level and the
project's checks pass; until then `signoff/pending` lists each miss with its
figure and cause, and it lists three.

Release 1.5's latest whole run (`runs/release_1_5.rst`, section Whole run of
f40a5c9 and 7ca1a73) is `make signoff` from a clean checkout of commit
f40a5c9, in which the top's last repair on its routed database and every step
after it ran again on commit 7ca1a73 in the same build. In it each level's
sign-off command passes:

- `lecc_chan`: **SIGNOFF PASS**, 25 passed; setup +21.9 ps, hold +6.7 ps,
  9.47 mW, static drop 0.37%.
- `lecc_top`: **SIGNOFF PASS**, 28 passed; setup +84.9 ps, hold +4.5 ps,
  125.92 mW, static drop 0.89% on VDD and 0.76% on VSS with each SRAM at
  1.5 mW (power and drop are estimates, SRAM view).

The project's own checks on that run's final databases pass 190 items and
fail 13, which fall under the three rows of `signoff/pending`:

- clock slew at the partitions' clock gates, up to 87.7 ps at the slow
  corner against 60 ps;
- flat slew, 29 pins over the cells' 320 ps at the slow corner and 3 at the
  fast;
- the top's registers, 54.4 ps from the partitions' mean register arrival at
  the slow corner against 50 ps (DR-6). The top's clock balance measured its
  branches midway between early and late arrival against a target per clock,
  where the check reads the late arrival against one mean of all partition
  registers; the flow now balances on the check's own measure, whose first
  tree has not yet reached the check on a final layout.

The scan flush, the four-state reset run, the divider alignment and the
hand-off read-back pass on that run's final databases. No `make signoff` of the
current commit from a clean checkout has ended yet. One of commit 813677e,
whose design and flow the later commits leave unchanged, was stopped in the
top's last repair on its routed database, after the top's detailed route had
ended with no violation (`runs/release_1_5.rst`, section Whole run of 813677e,
in progress); its partition gives SIGNOFF PASS with the figures above, and its
top's first tree balanced on the late arrival reads the top's registers at most
21.2 ps from the partitions' mean before route (an estimate of the check, which
reads the final layout). A whole run may take about nine hours on a slower
machine of this kind (an estimate: the partition's part of one took 1 h 40 min
on 14 threads, against 54 minutes in the run above), so `make signoff` can be
stopped and run again in the same build: the flow's finished stages are kept,
and the last repair stages, which rewrite the routed database, are skipped when
their inputs and outputs are unchanged and start again from the routed database
otherwise (`flow/stage.sh`).

![lecc_top of release 1.5's whole run of f40a5c9 and 7ca1a73, with its clock wiring](runs/release_1_5.png)

## Releases

Release 1.5 is laid out from the RTL, which holds the counter-clear change of
release 1.4. The port `clk_phase` gives the SoC the phase of the divided
clocks, timed against `clk_dfi` in the constraints, the hand-off SDC and the
timing views (interface specification, section Ports; integration notes,
section Clocks). The top's sign-off counts each SRAM at 1.5 mW as macro
power, whatever the workload (specification, section Power). The top's grid
has an M7 strap of each net every 5.4 um, and its last repair moves each cell
of 5 uW or more to within 1.0 um of a supply via of each of its rails
(`flow/lecc_top/ir_moves.tcl`; integration notes, section Power). The top's
clock balance delays each branch of its own sinks until its late arrival at
the slow corner meets the late mean of all partition registers
(`flow/lecc_top/clock_balance.tcl`). The error log keeps the events that
wait through a register reset and takes them lowest channel first (interface
specification, section Error log).

Earlier releases are described in `doc/release_notes.rst` and recorded in
`runs/`: release 1.4 (the counter-clear ECO on release 1.3's databases, run at
commit fa36845; `runs/eco_counter_clear.rst`), 1.3 (commit 9516b5a;
`runs/release_1_3.rst`), 1.2 (5797a63), 1.1 (d314de6) and 1.0 (0ea2738).
None of them is signed off. The counter-clear ECO's scripts, patch and
configurations (`eco/`, `flow/eco/`, `flow/eco.mk`,
`signoff/*_counter_clear.toml`) stay in the tree outside the build and CI,
and run at commit 96d6c1b.

The link-ECC check matrix is the project's own table, because the device
standard's table is not available here (see the integration notes).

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
| mutants caught, all and control | 85%, 70% | 100%, 100% on the top's bench (release 1.3, `lecc_top` whole sign-off); 96.7%, 100% on the partition's (release 1.5, `lecc_chan` sign-off in the whole run of f40a5c9 and 7ca1a73) | as given |
| partition size | about 26,000 cells | 25,986 at `WINDOW_DEPTH` 44 | release 1.5, whole run of f40a5c9 and 7ca1a73, `lecc_chan` sign-off |
| top's own logic | about 15,500 cells | 13,143 | release 1.5, whole run of f40a5c9 and 7ca1a73, `lecc_top` sign-off (synthesis count) |
| partition utilization at start | 58% | 57.1% (47.520 x 181.440 um) | release 1.3, `make own-checks` |
| die outline | 2:1, at most 113,000 um2 | 475.200 x 237.600 um (112,908 um2) | `lecc_top` route 4 |
| channels between partitions | at most 10 um | 7.776 and 8.208 um | release 1.3, `make own-checks` |
| SLVT share | at most 35% | 7.2% of the partition's, 9.0% of the top's cells | release 1.3, `make own-checks` |
| global-route overflow (DR-5) | none | none in both levels | release 1.3 |
| setup and hold at sign-off, partition | met | setup +21.9 ps; hold +6.7 ps (fast); SIGNOFF PASS, 25 passed | release 1.5, whole run of f40a5c9 and 7ca1a73, `lecc_chan` sign-off |
| gate-level runs, DRC, LVS, partition | pass, clean | pass; clean | same run |
| clock slew, partition | 60 ps (typical) | pass (release 1.3: 41.4 ps) | same run |
| static IR drop per rail, partition | 1.5% | 0.37% | same run |
| partition power, sign-off workload | | 9.47 mW (typical) | same run |
| partition register arrival from its clock pin | 200 ps budgeted | 200.4 ps clk_dfi, 218.8 ps clk_ctl (mean, views) | release 1.3, `lecc_chan` views |
| setup and hold at sign-off, top | met | setup +84.9 ps (SS); hold +4.5 ps (FF); SIGNOFF PASS, 28 passed | release 1.5, whole run of f40a5c9 and 7ca1a73, `lecc_top` sign-off |
| gate-level runs, RTL comparison, equivalence, crossings, power, top | pass | pass | same run |
| top power, sign-off workload | | 125.92 mW (typical, estimate): the eight partitions (9.47 mW each) and the 24 SRAMs at 1.5 mW each, 111.77 mW of macro power together, and the top's own cells | same run |
| slew, top | 320 ps | pass (release 1.3: worst 293.5 ps) | same run |
| clock slew, top | 60 ps (typical) | 35.8 ps | same run |
| routing, DRC, LVS, top | clean | clean | same run |
| static IR drop per rail, top | 1.5% | 0.89% VDD, 0.76% VSS with each SRAM at 1.5 mW (estimates, SRAM view) | same run |
| insertion delay, clk_dfi and divided clocks | 595 ps, 714 ps | 532.6, 564.6 (clk_ctl), 548.5 ps (clk_reg) | release 1.3, `make own-checks` |
| skew within a partition, across the hierarchy | 80 ps, 100 ps | up to 71.0 ps; 80.4 ps slow, 74.9 ps fast | same run |
| top registers and SRAMs against the partitions' mean (DR-6) | within 50 ps | **missed**: top registers 54.4 ps (slow), listed in `signoff/pending` | release 1.5, whole run of f40a5c9 and 7ca1a73, `make own-checks` |
| clock slew at every clock pin, slow and fast corners | 60 ps | **missed**: up to 87.7 ps, listed in `signoff/pending` | same run |
| slew at every pin, flat timing | 320 ps | **missed**: 29 pins over at the slow corner, 3 at the fast, listed in `signoff/pending` | same run |
| clk_dfi against the divided clocks at crossing flops | 100 ps | up to 57.4 ps (slow) | release 1.3, `make own-checks` |
| flat timing across the hierarchy | met | met: slow corner func setup +62.7 ps, hold +22.9 ps (func), +12.8 ps (shift); fast corner hold +0.5 ps in both modes (release 1.2: +1.4 ps) | same run |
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
| `make -j 3 ci` | the test command, which `.ci/run` calls on every landing: model tests, documents, the restartable repair stage on stand-in files (`make stage-test`), benches with coverage and mutants, the partition through global placement with its checks, the top's synthesis, and `signoff --early` on both levels |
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
