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
``.ci/run`` on the same commit ran beside its first part.

Benches on the RTL
------------------

``signoff run signoff/lecc_top.toml --only lock,design,bench``: 16 of 16 runs
pass. In every run the top's bench compares ``clk_phase`` with its model of
``clk_ctl`` and ``clk_reg`` at each clk_dfi edge after a phase load and reports
no mismatch; the test ``reset_min`` now holds a full reset released against the
running phase, whose load moves ``clk_phase``. Release 1.4's top fails to build
against the benches, since it has no ``clk_phase``. The divider alignment
simulation, the four-state run and the scan flush have not run on release
1.5's final netlists.

Open
----

* The top's route, its sign-off, the project's own checks and the hand-off of
  release 1.5 have not finished. Release 1.5 is not signed off.
* The top's static drop with 1.5 mW per SRAM has no sign-off figure from a
  release run. On the old 10.8 um pitch a development run reads 1.56% (VDD,
  a miss) and 1.46% (VSS); on the 5.4 um pitch the top of the whole run of
  df54e97, before its ECO stage, reads 0.94% and 1.15%.
* The whole run of 521c6d1 had not finished at this commit.
