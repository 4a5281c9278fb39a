Release 1.5 runs
================

Release 1.5 is laid out from the RTL. Against release 1.4 it adds the port
``clk_phase`` (the divided clocks' phase, timed against ``clk_dfi``), counts
each of the 24 SRAMs at 1.5 mW of macro power in the top's sign-off, and gives
the top an M7 strap of each net every 5.4 um. Its error log keeps every event
that waits through a register reset, so that after the reset the lowest
channel is taken first. The counter-clear change of release 1.4 is part of
the RTL, so no ECO runs.

Whole run of bf6e63e
--------------------

``make signoff`` started at 02:51 UTC on 2026-12-28 in a fresh clone of commit
bf6e63e with an empty ``build/`` (``NUM_CORES=8``, ``taskset -c 0-9``). At
03:57 its ``make chan-views`` was stopped by mistake, together with a second
run of the same partition in the working copy that was being stopped. The
partition's detailed router went on to its end and wrote
``5_2_route.odb``. At 04:50 ``make signoff`` was started again in the same
clone with the same settings, and the flow went on from the fill stage. The
run is therefore not one uninterrupted run, and it can not reach the top's
sign-off within this session.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Start
     - End
   * - partition, synthesis to detailed route (stopped at 03:57)
     - 02:51
     - 04:22 (router)
   * - partition, fill to views (resumed run)
     - 04:50
     - 05:56
   * - partition sign-off
     - 05:56
     - 06:34
   * - top, placement and clock tree
     - 05:56
     - stopped at 07:50 in the clock tree stage, at the landing

The run cannot sign off the top either way. CI's early sign-off of the top on
commit 56094d3 failed ``sdc``: ``output_delay/func: clk_phase[0],
clk_phase[1]: no [[timing.port]] gives output_ns (the SDC has [0, 0.33] ns as
written at SS)``. The sign-off configuration of bf6e63e gave the new port no
budget. The next commit adds one (``clk_phase*``, 0 to 0.33 ns in ``func``, as
the PHY ports), with which ``make early-top`` passes (``sdc`` 21 of 21). The
constraints and the flow are unchanged, so the partition's figures below
stand.

Partition
~~~~~~~~~

``signoff run signoff/lecc_chan.toml --record`` on the resumed run's
databases: **SIGNOFF PASS**, 25 passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.4 (ECO)
   * - setup slack, slow corner
     - +21.9 ps
     - +26.0 ps
   * - hold slack, fast corner
     - +6.7 ps
     - +6.5 ps
   * - clock slew (typical)
     - 38.0 ps
     - 41.4 ps
   * - static IR drop
     - 0.37%
     - 0.39%
   * - power, sign-off workload (typical)
     - 9.47 mW
     - 9.42 mW
   * - cells (sign-off's count, synthesis)
     - 25,986
     - 26,039
   * - mutants caught, all and control
     - 96.7%, 100%
     - 90.0%, 100% (release 1.3)
   * - gate-level runs
     - 24 of 24
     - 24 of 24

Whole run of df54e97
--------------------

The steps of ``make signoff`` were run one by one in a fresh clone with an
empty ``build/`` (``NUM_CORES=8``). ``make chan-views`` started at 08:07 UTC
on 2026-12-28 at commit b927bd3. When it ended at 10:36, the clone was brought
forward to df54e97, which changes only the top's grid, its feed points and
the integration notes, none of which the partition's flow reads, and the two
remaining steps of the target were started (``make -j 2 -k signoff-chan-only
top-route-only OFF_PATH='nice -n 10'``, then ``make -j 2 -k signoff-top-only
final-checks``). A development run of the top's detailed route shared the
machine with the whole run until 11:54.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Start
     - End
   * - partition, synthesis to views
     - 08:07
     - 10:36
   * - partition sign-off
     - 10:36
     - 11:07
   * - top, synthesis to placement
     - 10:37
     - 10:54
   * - top, clock tree
     - 10:54
     - 12:44
   * - top, global route
     - 12:44
     - 13:00
   * - top, detailed route
     - 13:01
     - not finished at the landing (1,105 markers after its third pass)

The partition gives **SIGNOFF PASS**, 25 passed, with the same figures as the
run of bf6e63e below, digit for digit (setup +21.9 ps, hold +6.7 ps, IR
0.37%, 9.47 mW, 25,986 cells, mutants 96.7% and 100%). At placement the top's
report gives clk_dfi setup -0.9 ps at the slow corner with ideal clocks and
every other group met, and global route after the clock tree gives no
overflow on any layer. The top's route, its sign-off with the SRAMs at
1.5 mW, the project's own checks and the hand-off have not run.

Static IR drop of the top with each SRAM at 1.5 mW
--------------------------------------------------

Release 1.4's top read 1.42% against its 1.5% share with the SRAMs' power
taken from the workload, in which the SRAM clocks seldom run. With 1.5 mW per
SRAM the top carries about 33 mW more, all of it in the band along the north
edge (y = 198.6 to 232.2 um). The SoC's M8 straps feed the top's M7 straps
every 25 um, so VDD enters the band at y = 193.8 and 218.8 um only, and with
M7 straps 10.8 um apart an SRAM 8.36 um wide can have no VDD strap above it at
all, so its current takes the M6 straps sideways. With the kit's sheet
resistance of M7 (about 0.4 ohm per square), a 0.544 um strap carrying the
upper third of an SRAM's 2.1 mA over 13 um already drops about 4 mV, a
quarter of the top's 10.5 mV share, before M6, M5 and the vias.

Commit df54e97 halves the M7 strap pitch to 5.4 um, so that every SRAM has an
M7 strap of each net above it and the band's current reaches the feed rows
over twice the straps. The feed points are generated again from the new
floorplan: 790 for each net, against 424 and 417. Global route of the whole
run's top on the new grid gives no overflow on any layer (5_1_grt.log), so
the mend costs no routing resource that the top needs.

A development run measured the grid as it was, before the mend: the top of
the earlier development run on the 10.8 um pitch (partition views from
placement), routed on 4 threads to 0 markers and taken through ``signoff run
signoff/lecc_top.toml --only power,ir`` with the partition at 9.47 mW (its
whole run's figure) and each SRAM at 1.5 mW. It draws 127.5 mW (typical,
estimate), of which 111.8 mW is the partitions' and SRAMs' stated power, and
the drop fails on VDD.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 890 s
           fail drop/VDD: 1.5556 % (at most 1.5), 10.9 mV at clkbuf_3_1_0_clk_dfi_u_chan6_sinks_regs (376.596, 198.45)
   drop/VSS: 1.4563 % (at most 1.5), 10.2 mV at clkbuf_0_clk_dfi_u_chan3_sinks_regs (217.188, 209.52)

Both worst points lie at the SRAM band's south edge, between the VDD feed rows
at y = 193.8 and 218.8 um, as reasoned above. These figures are estimates and
come from a development database, not from a release run.

The same check on the top of the whole run of df54e97, with the 5.4 um pitch
and the routed partition, read the database after fill and before the top's
ECO stage, which the stop of that session left unrun (18:40 to 19:02 UTC on
2026-12-28, ``signoff run signoff/lecc_top.toml --only power,ir``):

.. code-block:: text

   PASS  power        3 of 3 items passed, 456 s
   PASS  ir           2 of 2 items passed, 785 s
   drop/VDD: 0.94029 % (at most 1.5), 6.58 mV at clkbuf_0_clk_dfi_u_chan4_sinks_regs (284.85, 202.77)
   drop/VSS: 1.1497 % (at most 1.5), 8.05 mV at clkbuf_3_1_0_clk_dfi_u_chan6_sinks_regs (376.488, 198.18)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (estimates)
     - M7 pitch 10.8 um
     - M7 pitch 5.4 um
   * - drop on VDD
     - 1.56% (10.9 mV)
     - 0.94% (6.58 mV)
   * - drop on VSS
     - 1.46% (10.2 mV)
     - 1.15% (8.05 mV)
   * - power, typical
     - 127.5 mW
     - 125.9 mW
   * - of which partitions and SRAMs
     - 111.8 mW
     - 111.8 mW

Neither database is a release run's final one, so the release figure comes
from the whole run below.

A first estimate with OpenROAD's ``analyze_power_grid`` on the placed top gave
no usable figure: it put the SRAMs' current on M1 rails beside them and read
27.7% whatever the load. The sign-off's own ``ir`` check needs a routed
database, since its ``power`` check extracts the routed nets.

Error log after a register reset
--------------------------------

Events of several channels that wait through a register reset must be taken
lowest channel first (interface specification, sections Error log and Resets
at the ports). The log's clk_reg copy of the event registers was cleared by
the round robin's selection also while the reset held the take at 0, so a
waiting event's copy was cleared at every second clk_reg edge of the reset,
and at the first edge out of reset the round robin could pass over it.
Commit 521c6d1 lets the selection count only out of reset, for the copies,
the store write and the drop flag.

The top bench's ``registers`` run gains a test of two channels' events (0 and
2, 3 and 5) that enter their event registers during a register reset, with
four reset lengths and arrival edges that cover both parities of the clk_reg
edges spent in reset. ``signoff run signoff/lecc_top.toml --only bench``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - before the mend
     - 15 of 16; ``registers`` fails with 8 errors, the first ``channels 0
       and 2, events 16 and 16 clk_dfi edges into a register reset of 32: log
       entry 0 is 81020000 address 2170001, expected 81000000 address
       0170000``
   * - with the mend
     - 16 of 16

Whole run of 521c6d1
--------------------

``make signoff`` started at 19:09 UTC on 2026-12-28 in a fresh clone of commit
521c6d1 with an empty ``build/`` (``NUM_CORES=8``), as one command. CI's
``.ci/run`` on the same commit ran beside its first part. The partition's
flow and views ended at 21:38, and its sign-off gave **SIGNOFF PASS**, 25
passed: setup +22.5 ps, hold +6.2 ps (fast), IR 0.37% on VDD and 0.35% on
VSS, 9.47 mW, 25,986 cells after synthesis, mutants 96.7% and 100%, clock
slew 38.2 ps, 243,636 um of wire. The machine was shut down at about 22:20,
with the top in its clock-tree stage, and the run ended there; nothing of it
remains.

Its partition's stages repeat the run of df54e97 bit for bit up to the clock
tree (``4_cts.odb`` has the same SHA-1), and its global route writes the same
DEF and the same log apart from times, but its ``route.guide`` differs in 45
of 415,122 lines, so its detailed route and final figures moved (setup 21.9
to 22.5 ps, hold 6.7 to 6.2 ps). The global route is thus not repeatable at a
fixed thread count on this machine; a whole run's figures can move by about a
picosecond from one run to the next.

Development run of 521c6d1's design
-----------------------------------

A fresh clone of commit dd4b109 (whose flow, RTL and constraints are those of
521c6d1) ran ``make signoff`` on 8 threads from 23:24 UTC on 2026-12-28, on a
new machine with an empty cache. It was meant to time the whole run's parts.
Once the top's global route had ended, it was stopped and the rest run by hand
in the same clone, brought forward to commit 1427155 (which changes only the
Makefile's ``signoff`` and ``final-checks`` targets and the hand-off's
targets), on 14 threads: ``make top-route-only``, then ``make -j 2 -k
signoff-top-only final-checks``. It is not a release run.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Start
     - End
     - Threads
   * - partition, synthesis to views
     - 23:24
     - 00:28
     - 8
   * - of which detailed route; the repair on the routed database with its
       second detailed route
     - 23:37; 00:01
     - 00:00; 00:23
     - 8
   * - partition sign-off, beside the top
     - 00:28
     - 00:41
     - all, lower priority
   * - top, synthesis to placement
     - 00:28
     - 00:37
     - 8
   * - top, clock tree (balance 36 minutes, hold repair 39 s)
     - 00:37
     - 01:16
     - 8
   * - top, global route
     - 01:16
     - 01:26
     - 8
   * - top, detailed route (0 violations), fill, final report and GDS
     - 01:27
     - 02:13
     - 14
   * - top, repair on the routed database and slew stage
     - 02:13
     - 03:19
     - 14
   * - top sign-off, beside the final checks
     - 03:19
     - 03:52
     - all

The partition gives **SIGNOFF PASS**, 25 passed, with the figures of the run
of df54e97 to the digit (setup +21.9 ps, hold +6.7 ps, IR 0.37%, 9.47 mW),
not those of the run of 521c6d1 above. The top's global route ends with no
overflow on any layer, setup +2.6 ps and hold +10.6 ps on the flow's
estimates, and its detailed route with no violation after 36.5 minutes on 14
threads, beside CI's ``.ci/run`` of 1427155 at a lower priority.

The top's repair on the routed database took 56 minutes, 52 of them in its
second detailed route of every net (0 violations), beside the partition run
below. ``signoff run signoff/lecc_top.toml --record`` on the result (build
folder ``signoff-top`` of the clone) gives **SIGNOFF FAIL** on two checks,
every other check passing:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 98 s
           fail slew/func/SS: 2 pins over; worst output9021/A 0.36 ns (at most 0.32), output9020/A 0.3361 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst output9021/A 0.36 ns (at most 0.32), output9020/A 0.3361 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 974 s
           fail drop/VSS: 1.54 % (at most 1.5), 10.8 mV at clkbuf_0_clk_dfi_u_chan0_sinks_regs (62.802, 206.28)

The run's final top with its clock wiring (``scripts/layout_image.tcl`` at
0.48 um a pixel, reduced to 16 colours by ImageMagick ``convert``):

.. image:: release_1_5_dev.png
   :alt: lecc_top of the development run of the release 1.5 design, cells and clock wiring

Slew. ``output9020`` and ``output9021`` are the port buffers of ``scan_out[8]``
and ``scan_out[9]``, at the west edge (x = 2.3 um); their inputs are driven by
``u_chan2``'s ``scan_out[0]`` and ``scan_out[1]`` at x = 143.9 um, 140 um of
wire from the pin. The top's repair on the routed database read them at 320.8
and 359.4 ps and left them, since it buffered only nets driven by a top cell.
Commit 9006952 gives such a net a buffer at the partition's pin. A probe of
that code on this run's final top (the slew round alone, placement estimate,
no new route) puts the new buffers at x = 142.1 um, 22.8 ps at their inputs
and 150.5 ps at ``output9021/A``. It also buffers ``busy[2]`` (299.1 ps, from
``u_chan2``). The effect on a routed top is measured by the next whole run.

IR drop, with each SRAM at 1.5 mW (estimates, SRAM view): VDD 1.19% (8.36 mV
at ``clkbuf_3_3_0_clk_dfi_u_chan6_sinks_regs``, 376.5, 197.9 um), VSS 1.54%.
The worst VSS point is a ``BUFx24`` clock buffer at the west end of a row
segment between two SRAMs (``u_retry0.u_ram2`` ends at x = 60.794 um, the
segment runs from 61.884 to 70.902 um). The grid's M5 VSS strap at 61.80 to
61.92 um overlaps that segment's rails by 36 nm, too little for a via, so the
database has no M2 to M5 via stack there: the VSS rails of the segment's west
end are fed from the next VSS strap, 67.2 um, over 5 um of M1 and M2 rail.
The VDD strap at 61.992 um lies wholly over the segment and has its vias
(read from the final database with OpenROAD). The second worst VSS points,
9.3 mV at ``clkbuf_3_3_0_clk_dfi_u_chan3_sinks_regs`` (210.0, 212.2 um), are
likewise at a segment's west end. A probe script on the same database (run
outside the repository) measured, for each rail along each row segment, the
distance from its ends to the nearest M2 to M3 via of its net: 12,235 of the
18,928 rails have an end more than 3 um from one, up to 5.376 um, so an end
fed from one side only is common; the drop misses where such an end carries a
``BUFx24`` clock buffer. The M7 pitch of 5.4 um mends the band's feed from
above, and with it attempt 1 of the grid mend stands at 1.54% on VSS. An
attempt 2, not made yet, has to bring vias of both nets to the ends of the
segments in the band, for example M5 straps at half the pitch over the band,
or segment ends placed just outside a strap pair, with a floorplan check of
the distance above; its drop is measured only on a routed top.

Beside the failed items the top's sign-off passes 26 checks, among them
slack (setup +81.1 ps, hold +5.6 ps), equivalence, the benches, gate-level
simulation, mutants, LVS, DRC, routing and power (125.9 mW at the typical
corner, estimate): ``SIGNOFF FAIL lecc_top (not signed off): 26 passed;
failed: ir, electrical``.

The final checks on this run (``make -j 2 -k signoff-top-only final-checks``
of commit 1427155, four at a time, from 03:19): the scan flush, the
four-state reset run and the divider alignment simulation pass on the final
netlists, and the feed-point check passes. The project's own checks at the
slow corner fail the two pending rows (35 pins over the flat slew limit in
each mode; clock slew up to 85.0 ps against 60) and one item more,
``top_registers_from_partition_mean_slow`` (51.3 ps against 50), which
release 1.4's run passed. At the fast corner they fail the same two pending
rows (3 pins over the flat slew limit in each mode; clock slew up to 73.3 ps).
In all, 119 of their 131 items pass (release 1.4: 120 of 131). The hand-off
of both levels was built and read back: ``handoff readback: PASS``, 72 of 72
items. The final checks ended at 04:16 with exit status 2, from the own
checks.

The same partition flow on 14 threads (``make chan-views`` and ``make
signoff-chan-only`` with ``NUM_CORES=14`` in a fresh clone of commit 1427155,
02:16 to 03:42 beside the top's repair and sign-off) gives the same figures to
the digit: **SIGNOFF PASS**, 25 passed, setup +21.9 ps, hold +6.7 ps, 9.47 mW.

Taken together, one ``make signoff`` on 14 threads from a clean checkout
should take about five hours: the partition about an hour, the top's
placement and clock tree 50 minutes, its global route 10, its detailed route
and final stages 45, its repair on the routed database and slew stage 65,
and its sign-off beside the final checks 35 or more. This is an estimate from
the parts above, not a measured whole run.

Row ends in the band (second grid mend)
---------------------------------------

In the development run above, the worst VSS point (1.54%) was a BUFx24 clock
buffer at the west end of a band row segment at x = 61.884 um. The M5 VSS
strap at 61.80 to 61.92 um covered only the last 36 nm of that segment's rail,
so the grid made no via there, and the end was fed along the M1 and M2 rails
from the VSS strap at 67.2 um. An SRAM with its two 1.08 um row halos spans
10.52 um, which is 5.12 um modulo the 5.4 um strap pitch: no position of an
SRAM puts a whole VSS and VDD strap pair just inside the row ends on both of
its sides.

Commit 1da8416 kept the rows 0.972 um (18 sites) from an SRAM's sides, so that
the SRAM and its halos spanned 10.304 um, and moved each SRAM by at most 2.7 um
onto the strap phase at which a whole strap pair stands 0.090 um inside the
row ends west of it and 0.084 um inside those east of it
(``flow/lecc_top/macros.tcl``). A check after the power grid
(``flow/lecc_top/rail_ends.tcl``) stopped the flow if any row end in the band,
above the partitions' halo, lies more than 1 um from an M2-M3 via of either
rail. The rows in the partitions' halo, between the partitions' tops and the
band, were not checked: their ends follow the partitions, whose x is fixed by
the tracks. Commit d6b583e takes the mend and the check out of the flow
again (below); both stay in commit 1da8416.

The check was run on the development run's floorplan (``2_floorplan.odb`` of
the fresh clone of dd4b109), where it fails, and on the floorplan of 1da8416
(the top's floorplan stage on the development run's partition views), where it
passes:

.. code-block:: text

   development run's floorplan (bad input)
   rail end: ROW_725_3 west end at x 61.884, rail VSS at y 198.180: nearest via 5.376 um
   rail ends in the band: 13488, 10374 over 1.000 um, worst 5.376 um
   [ERROR FLW-0710] 10374 band rail ends lie over 1.0 um from a via

   floorplan of 1da8416
   rail ends in the band: 13488, 0 over 1.000 um, worst 0.780 um

The drop itself can be judged only on a routed top, and no top with this mend
was routed.

Whole run of 1da8416
--------------------

``make signoff`` started at 08:04 UTC on 2026-12-29 in a fresh clone of
commit 1da8416 with an empty ``build/`` (``NUM_CORES`` unset, so 14 threads),
as one command. CI's ``.ci/run`` on the same commit ran beside it from 09:07
(nice 10) and passed (rc 0).

* The partition's flow and views took 45 minutes on 14 threads (08:04 to
  08:49; 63 minutes on 8 in the development run). Its sign-off gave
  **SIGNOFF PASS**, 25 passed, with the figures of the run of 521c6d1 to the
  digit: setup +22.5 ps, hold +6.2 ps, 9.47 mW, 25,986 cells after synthesis,
  243,636 um of wire. The partition's hand-off was built beside the top.
* The top's floorplan passed the row-end check (13,488 ends, worst 0.780 um),
  and its placement ended at 08:58.
* The clock tree took 58 minutes (08:59 to 09:57; 40 on 8 threads in the
  development run, with 2,419 s of system time against 4,994 s of user time,
  while CI and the partition's sign-off ran beside it).
* Global route (09:57 to 10:21) stopped with ``GRT-0232`` (congestion too
  high) after the repair on the global route's parasitics. Its first pass
  had left 33 overflows (M2 4, M3 2, M4 9, M5 5, M6 11, M7 2), all at the
  south corners of the logic column between ``u_retry3.u_ram2`` and
  ``u_retry3.u_ram1`` (x = 218.9 to 221.2 and 243.4 um, y = 198.4 to
  199.5 um). The run therefore made no detailed route, and the top's sign-off
  ran on missing files and failed (``make signoff`` exit status 2 at 10:32).

The cause is the floorplan of 1da8416. With every SRAM on one phase of the
5.4 um pitch, the distance between any two SRAMs is a multiple of 5.4 um, so
each logic column between a partition's SRAMs comes out 7.84 or 13.24 um wide
instead of 11.22 um. Five of the sixteen columns became 7.84 um wide; the one
beside the clock root's channel (``u_retry3``'s east column, 228.194 to
236.034 um) overflowed. Global route on the placed top with two congestion
iterations (``flow/lecc_top/congestion.tcl``) shows the band's overflow rise
from 58 in the development run's top, which routed, to 107 in this one.

Two development runs of the top, on the partition of this run, tried the mend
on a 2.7 um M5 pitch, on which no SRAM moves more than 1.35 um and the columns
come out 10.54 or 13.24 um wide, and the 2.7 um pitch alone with the SRAMs
where 9006952 puts them (``NUM_CORES`` 10 and 4, 11:24 to 12:47 UTC). With
twice the M5 straps, the M2 to M5 via stacks take about 4% of M3 and 2% of
M4 (global route's resources 1,210,508 against 1,257,468 on M3). Both ended
global route with overflow: 19 (M2 1, M4 17, M6 1; ``GRT-0232``) and 16 (M2 3,
M4 8, M5 1, M6 4; ``GRT-0116``). Neither was routed further.

Commit d6b583e therefore puts the top's floorplan back as 9006952 has it,
which routed in the development run of 521c6d1's design. The drop on VSS
there was 1.54% against 1.5%. Attempts 1 (the 5.4 um M7 pitch) and 2 (row
ends at strap pairs, on either M5 pitch) of the grid mend are made; attempt 2
could not be routed. A third attempt needs to feed the band's row ends without
narrowing the logic columns or taking M3 and M4 tracks in the band, for
example straps added in the band only, or hard blockages that keep cells off
the ends far from a via.

Whole run of f40a5c9 and 7ca1a73
--------------------------------

``make signoff`` started at 00:46 UTC on 2026-12-30 in a fresh clone of
commit f40a5c9 with an empty ``build/`` (``NUM_CORES`` unset, so 14
threads). The clone's working tree was brought forward to commit caa0174
during the top's global route and to commit 7ca1a73 after the top's last
repair on the routed database (``eco.tcl``) had stopped; the three commits
differ only in that stage (``flow/lecc_top/eco.tcl``,
``flow/lecc_top/ir_moves.tcl`` and three settings in
``flow/lecc_top/config.mk`` that only that stage reads) and in the documents.
``make top-eco`` then ran that stage again from the routed database that the
flow's ``finish`` had written (14 threads, 04:12 to 05:05), followed by the
step ``make -j 2 -k signoff-top-only final-checks FINAL_HANDOFF_CHAN=0`` of
``make signoff``. Every other stage and result is that of the clean run of
f40a5c9.

* Partition: flow and views 00:46 to 01:40. Sign-off **SIGNOFF PASS**, 25
  passed: setup +21.9 ps (SS), hold +6.7 ps (FF), 9.47 mW, 0.37% drop,
  243,804 um of wire (243,636 um in the run of 1da8416: the partition's global
  route is not repeatable from run to run).
* Top: floorplan 01:41, placement to 01:53, clock tree to 03:09 (76 minutes),
  global route to 03:22 with no overflow, detailed route to 03:59 with no
  violation.
* The top's last repair of caa0174 moved 119 cells ahead of the repairs, and
  the repair after it stopped with ``RSZ-0074`` on net ``_09682_`` (its
  incremental global route reached 1 of its pins); 7ca1a73 moves the cells
  once, after the last repair round. In that stage 278 cells draw 5 uW or
  more (slow corner, the timer's activities); 118 lay over 1.0 um from a via
  of one of their rails and moved, all of them clock cells, by up to 13.4 um
  (mean 2.4 um), and none was left where it was (``ir_moves.rpt``). The
  buffer ``clkbuf_0_clk_dfi_u_chan0_sinks_regs``, where the development run of
  521c6d1's design read 1.54% on VSS, moved from 3.648 to 0.978 um of its
  VSS via. The detailed route after the repair ended with no violation.
* Top sign-off, static drop with each SRAM at 1.5 mW (estimates, SRAM view):
  VSS 0.76% (5.35 mV at ``clkbuf_0_clk_dfi_u_chan0_sinks_regs``, 65.664,
  206.28), VDD 0.89% (6.22 mV at ``clkbuf_3_3_0_clk_dfi_u_chan0_sinks_regs``,
  44.064, 197.91), against 1.54% and 1.19% in the development run of
  521c6d1's design.
* Top sign-off (05:05 to 05:32): **SIGNOFF PASS**, 28 passed; setup
  +84.9 ps, hold +4.5 ps, 125.92 mW with 111.77 mW of macro power, the
  eight partitions and the 24 SRAMs together (estimate), clock slew
  35.8 ps, 648,190 um of wire, no router violation, DRC and LVS clean. In
  the development run of 521c6d1's design the top read setup +81.1 ps and
  hold +5.6 ps.
* The project's checks on the final databases and the hand-off (``make
  final-checks``, 05:05 to 06:10) ended with exit status 2: the scan flush,
  the four-state reset run, the divider alignment and the hand-off's
  read-back pass; the own checks pass 190 items and fail 13. Twelve of the
  13 fall under the two rows of ``signoff/pending`` (clock slew up to
  87.7 ps against 60 ps; 29 pins over the flat slew limit at the slow corner,
  3 at the fast). The thirteenth is a miss: the top's registers lie 54.4 ps
  from the partitions' mean arrival at the slow corner, against 50 ps (51.3 ps
  in the development run of 521c6d1's design).

The run's final top with its clock wiring (``scripts/layout_image.tcl`` at
0.48 um a pixel, reduced to 16 colours by ImageMagick ``convert``):

.. image:: release_1_5.png

Whole run of e1a0065, stopped
-----------------------------

``make signoff`` started at 15:53 UTC on 2026-12-30 in a fresh clone of
commit e1a0065 with an empty ``build/``, under ``env -i`` with an empty
``HOME`` (``NUM_CORES`` unset, so 14 threads), on a machine of the same kind
that ran the flow's stages 1.5 to 1.9 times slower than the machine of the run
above. It was stopped at 20:02, during the top's global route, because the
rest would not have ended in the time left; ``make signoff`` of e1a0065 could
not be run again in its build, since its last repair stages then ran again on
their own result (commit cce05bb mends that). No figure of this run is a
sign-off of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Start
     - End
     - The run above
   * - partition, synthesis to detailed route (29 min 54 s of it)
     - 15:53
     - 16:45
     -
   * - partition, last repair on the routed database, slew stage, views
     - 16:48
     - 17:31
     -
   * - partition, synthesis to views
     - 15:53
     - 17:31
     - 54 min
   * - top, synthesis to placement
     - 17:32
     - 17:50
     - 12 min
   * - top, clock tree (1 h 55 min 3 s)
     - 17:51
     - 19:46
     - 76 min
   * - top, global route, stopped
     - 19:46
     - 20:02
     - 13 min

The partition's sign-off, beside the top's flow, gave **SIGNOFF PASS**, 25
passed, with the figures of the run above to the digit (setup +21.9 ps, hold
+6.7 ps, 9.47 mW, 243,804 um of wire): ``runs/signoff.csv`` as its
``--record`` wrote it is unchanged.

Probe of the top's clock arrivals. On the top's clock-tree database of this
run (``4_1_cts.odb``, slow corner, the top's functional constraints,
placement parasitics with the clock wires on M5, as the flow's balance reads
them), a script run outside the repository read each sink's rising arrival
from the clk_dfi pin, late and midway between early and late (the
``clock_arrival`` procedures of the sign-off SDC helper, which the balance
uses):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Clock pin
     - Midway (ps)
     - Late (ps)
     - Late less midway (ps)
   * - ``u_chan0/clk_dfi`` (partition pin)
     - 271.2
     - 291.3
     - 20.1
   * - ``u_chan0/clk_ctl`` (partition pin)
     - 250.9
     - 292.2
     - 41.3
   * - top ``clk_dfi`` register ``u_retry3.event_addr[0]``
     - 478.7
     - 512.9
     - 34.2
   * - top ``clk_ctl`` register ``u_retry1.u_seq.accept_q``
     - 470.1
     - 524.8
     - 54.7
   * - top ``clk_reg`` register ``u_retry2.count_word[0]``
     - 483.3
     - 545.5
     - 62.2

The top's balance (``flow/lecc_top/clock_balance.tcl`` of e1a0065) brings
each branch's midway mean to a target per clock (the partitions' pin
arrival and their views' midway mean: 471.9 ps for clk_dfi, 463.0 ps for
clk_ctl, and clk_dfi's for clk_reg). The check
``top_registers_from_partition_mean`` reads the late arrival of every top
register against the mean of every partition register, of both clocks. The
balance of commit 59f8a4a, run on the same database with its stage insertion
left out (the partition's late means from its views at the slow corner:
216.3 ps over 5,928 clk_dfi registers and 230.4 ps over 1,997 clk_ctl
registers, read on the partition of this run before its last repair), puts
the partitions' late mean at 510.6 ps and reads the branches that the old
balance built: clk_dfi branches 509.0 to 514.1 ps, clk_ctl branches 512.3 to
529.5 ps, clk_reg branches 524.7 to 539.4 ps. Read late against the
partitions' late mean, the top's registers on this tree lie from 16.2 ps
before it to 35.1 ps after it (the latest ``u_retry2.count_word``, below
clk_reg's sink buffer of ``u_chan3``; an estimate of the check before
route). Release 1.5's whole run read 54.4 ps on its final layout. Since the
balance only adds delay, a tree balanced on the late arrival gives the
divided clocks' branches fewer stages; no tree has been built with it.

Whole run of 813677e, in progress
---------------------------------

``make signoff`` started at 21:36 UTC on 2026-12-30 in a fresh clone of
commit 813677e with an empty ``build/``, under ``env -i`` with an empty
``HOME`` (``NUM_CORES`` unset, so 14 threads), on a machine of the same kind
as the run of e1a0065 and about as fast. The session's end stops it during
the top's flow; the same ``make signoff`` is to be run again in the same
build, which keeps the finished stages and starts the last repair stages
again from the routed database (``flow/stage.sh``). Commits after 813677e change only the documents and run records.
Until the run ends, no figure of it is a sign-off of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Start
     - End
     - Run of e1a0065
   * - partition, synthesis to detailed route (29 min 55 s of it)
     - 21:36
     - 22:26
     - 52 min
   * - partition, last repair on the routed database, slew stage, views
     - 22:26
     - 23:08
     - 43 min
   * - partition sign-off, beside the top's flow
     - 23:08
     - 23:31
     -
   * - top, synthesis to placement
     - 23:09
     - 23:27
     - 18 min
   * - top, clock tree (1 h 44 min 38 s; 210% of one core, most of it in the
       balance's branch-by-branch trials)
     - 23:27
     - 01:13
     - 1 h 55 min
   * - top, global route with its repair (18 min 26 s)
     - 01:13
     - 01:32
     - stopped
   * - top, detailed route (1 h 11 min 39 s, 0 violations)
     - 01:33
     - 02:45
     -
   * - top, fill, final report and GDS
     - 02:45
     - 02:54
     -
   * - top, last repair on the routed database, stopped by the session's end
     - 02:54
     -
     -

The partition's sign-off gives **SIGNOFF PASS**, 25 passed, with the
figures of release 1.5's earlier runs to the digit (setup +21.9 ps, hold
+6.7 ps, 9.47 mW, 243,804 um of wire; ``--record`` leaves
``runs/signoff.csv`` unchanged).

The top's clock balance of commit 59f8a4a built its first tree here. From
the partition's views (slow corner) it read the partitions' late register
means as 507.5 ps over 5,928 clk_dfi registers and 521.1 ps over 1,997
clk_ctl registers at the partition pins, and balanced every branch against
their weighted mean, 510.9 ps (the tree step's ``FLW-0788`` and ``FLW-0741``
lines). It ended the branches' late means at 503.8 to 524.5 ps: the clk_ctl
branches of ``u_chan2``, ``u_chan3`` and ``u_chan6`` took six delay stages
and end at 505.2 to 509.7 ps, the other five seven stages and 521.6 to
524.5 ps, since the balance adds a stage while a mean stays more than its
tolerance under the target, and a stage adds about 15 ps on these branches.

Estimate of DR-6 before route. The probe script of the run of e1a0065,
changed to read the late arrival against that one weighted mean (run outside
the repository on the top's ``4_1_cts.odb``, slow corner, the top's
functional constraints, placement parasitics with the clock wires on M5),
reads the top's 2,583 registers from 16.5 ps before the partitions' late
mean to 21.2 ps after it (clk_dfi -10.8 to +21.2 ps over 1,026 registers,
clk_ctl -8.1 to +18.4 ps over 250, clk_reg -16.5 to +19.1 ps over 1,307;
the latest ``u_retry5.chan_wlat[1]``). The same reading on e1a0065's tree,
balanced midway, gave 35.1 ps. The check itself reads the final layout with
extracted parasitics; release 1.5's whole run read 54.4 ps there, and this
run's figure comes when its sign-off steps end.

The top's global route ends with no overflow on any layer and 708,577 um of
wire; after its repair the flow's estimates read setup -1.9 ps and hold
+8.6 ps (the development run of 521c6d1's design read +2.6 and +10.6 ps at
this step, and +81.1 and +5.6 ps at sign-off).

Benches on the RTL
------------------

``signoff run signoff/lecc_top.toml --only lock,design,bench``: 16 of 16 runs
pass. In every run the top's bench compares ``clk_phase`` with its model of
``clk_ctl`` and ``clk_reg`` at each clk_dfi edge after a phase load and reports
no mismatch; the test ``reset_min`` now holds a full reset released against the
running phase, whose load moves ``clk_phase``. Release 1.4's top fails to build
against the benches, since it has no ``clk_phase``. The divider alignment
simulation, the four-state run and the scan flush have run on the final
netlists of the development run above only, where they pass.

Open
----

* No ``make signoff`` of release 1.5's current commit from a clean checkout
  has ended. The whole run of 813677e above is stopped in the top's flow and
  is to be run again in the same build.
* Own check ``top_registers_from_partition_mean_slow``: 54.4 ps against
  50 ps in the whole run of f40a5c9 and 7ca1a73, listed in
  ``signoff/pending``. The balance on the late arrival (commit 59f8a4a) built
  its first tree in the run of 813677e, where an estimate before route reads
  21.2 ps; the check on that run's final layout has not run yet.
* Flat slew (29 pins at the slow corner, 3 at the fast) and clock slew (up to
  87.7 ps) in the same run, listed in ``signoff/pending``; that run's list of
  pins over the flat slew limit and the pin of its worst clock slew were not
  kept.
* The top's hold slack at sign-off is +4.5 ps, 1.1 ps under the development
  run's; the supply-drop moves of clock cells (up to 13.4 um) come after the
  repair's hold round, which does not see them.
* The top's repair on the routed database finds no pin for some scan inputs
  with escaped names (``STA-0363`` warnings in ``eco.log``), so those loads
  stay on the slow net when it is buffered.
* The partition's global route gave 243,804 um of wire in the runs of
  f40a5c9 and e1a0065 and 243,636 um in the run of 1da8416, at 14 threads
  each.
