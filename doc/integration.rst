Alkanet-LECC integration notes
==============================

Alkanet-LECC is the link-ECC and write-retry data path between the SoC's
LPDDR5X controller core and the PHY byte slices of its eight x16 channels. The
SoC holds one instance, ``lecc_top``, which contains eight hardened partitions
``lecc_chan``. The ports and registers are specified in the interface
specification, and the structure in the specification.

Clocks
------

``clk_dfi`` comes from the PHY PLL at 1066.7 MHz and enters at the south edge.
The block divides it by 2 for ``clk_ctl`` and by 4 for ``clk_reg`` itself. The
controller core and the register master must run their own ``clk_ctl`` and
``clk_reg`` on the same clk_dfi edges as the block's, and the PHY slices and
the controller core are built to the block's insertion delay.

The divider's phase is set only by a full reset, and a reset of one domain
alone keeps it. After scan shift, a full reset is needed before traffic. The
block gives its phase at the port ``clk_phase``, timed against ``clk_dfi``
(interface specification, section Ports). Bit 0 is high in each clk_dfi cycle
that ends on a ``clk_ctl`` edge, and bit 1 in each that ends on a ``clk_reg``
edge. The SoC samples both bits on ``clk_dfi`` and lines up its own
``clk_ctl`` and ``clk_reg`` with them, for example by loading its divider from
them, before it releases ``rst_ctl_n`` and ``rst_reg_n`` or starts traffic on
a port of either clock. A full reset moves the phase, so the SoC must line up
again after each one.

Resets
------

Each reset is active low and may be asserted alone at any time. Its scope is
given in the specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Minimum assertion
     - Release
   * - ``rst_dfi_n``
     - 16 clk_dfi cycles
     - asynchronous
   * - ``rst_ctl_n``
     - 16 clk_dfi cycles
     - asynchronous
   * - ``rst_reg_n``
     - 32 clk_dfi cycles
     - asynchronous
   * - full reset
     - all three for 32 clk_dfi cycles
     - ``rst_dfi_n`` first or together with the other two

In a full reset, ``rst_ctl_n`` and ``rst_reg_n`` must be released no earlier
than ``rst_dfi_n``, and together with it is fine. The
phase load samples them on clk_dfi and is skipped if either is released first
(interface specification, section Resets at the ports). A channel reset must be
released only when the PHY will return no further read burst for reads granted
before it.

Port budgets
------------

Each budget is the delay outside the block at a port, counted from the mean
clock arrival at the port registers. The least delay outside is 0 ps at every
timed port. In sign-off every input is driven by a ``BUFx4_ASAP7_75t_R``
(``clk_dfi`` and ``clk_scan`` by a ``BUFx8_ASAP7_75t_R``) and every output
drives 10 fF.

.. list-table:: Budgets of ``lecc_top`` in the functional mode (``func``)
   :header-rows: 1
   :widths: 30 12 14 20 24

   * - Ports
     - Edge
     - Clock
     - Delay outside
     - Share of the period
   * - ``ctl_*``
     - north
     - ``clk_ctl``
     - 750 ps in and out
     - 40%
   * - ``dfi_*``
     - south
     - ``clk_dfi``
     - 330 ps in and out
     - 35%
   * - ``reg_*``
     - west
     - ``clk_reg``
     - 1,875 ps in and out
     - 50%
   * - ``clk_phase``
     - north
     - ``clk_dfi``
     - 330 ps out
     - 35%
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - west
     - ``clk_dfi``
     - 94 ps in and out
     - 10%
   * - ``rst_dfi_n``, ``rst_ctl_n``, ``rst_reg_n``
     - south, north, west
     -
     - 937.5 ps from the pin to the first synchroniser stage, no hold check
     -
   * - ``scan_mode``
     - west
     -
     - held at 0
     -

.. list-table:: Budgets of ``lecc_top`` in scan shift (``shift``)
   :header-rows: 1
   :widths: 30 12 14 20 24

   * - Ports
     - Edge
     - Clock
     - Delay outside
     - Share of the period
   * - ``scan_in``, ``scan_out``
     - west
     - ``clk_scan``
     - 2,000 ps in and out
     - 20%
   * - ``ctl_*``, ``dfi_*``, ``reg_*``, ``clk_phase``
     - north, south, west
     - ``clk_scan``
     - 2,000 ps in and out
     - 20%
   * - ``scan_mode``, ``scan_en``, the three resets
     - west, south, north
     -
     - held at 1
     -

The functional ports carry no data in shift and get the scan ports' budget, so
that every endpoint stays timed. ``clk_dfi`` is not a clock in shift.

The partition's budgets belong to its own views and count from the
partition's mean register arrival. At the controller and PHY ports they add
the top's wiring from the die edge, 50 ps across the band and 10 ps across the
core margin.

.. list-table:: Budgets of ``lecc_chan`` in the functional mode (``func``)
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Edge
     - Clock
     - Delay outside
   * - ``ctl_*``
     - north
     - ``clk_ctl``
     - 800 ps in and out
   * - ``dfi_*``
     - south
     - ``clk_dfi``
     - 340 ps in and out
   * - ``rb_rd_data``
     - north
     - ``clk_dfi``
     - 310 ps in
   * - ``rb_wr_*``
     - north
     - ``clk_dfi``
     - 150 ps out
   * - ``seq_*``, ``ev_*``, ``cnt_*``, ``wlat``, ``busy``
     - west and east
     - ``clk_dfi``
     - 250 ps in and out
   * - ``scan_in``, ``scan_out``
     - west
     - ``clk_dfi``
     - 250 ps in and out
   * - ``rst_dfi_n``
     - north
     - ``clk_dfi``
     - 300 ps in
   * - ``rst_ctl_n``
     - north
     - ``clk_ctl``
     - 300 ps in
   * - ``scan_mode``, ``scan_en``
     - west
     -
     - held at 0

In shift, ``clk_scan`` (100 MHz) enters at both clock ports of the partition,
``scan_mode`` and ``scan_en`` are held at 1, and every other port has 2,000 ps
in and out. The partition's outputs drive 10 fF, and its inputs are driven by a
``BUFx4_ASAP7_75t_R`` in sign-off.

Controller and PHY duties
-------------------------

The block relies on the following and does not check them:

* The controller issues a read command only after that read's grant, and
  issues granted reads in grant order.
* For a write W1, a read R and a later write W2 to one address, the controller
  does not send W2 while R is ungranted, and issues R before W2 once R is
  granted.
* At most 32 granted reads are outstanding per channel.
* Every write request and every accepted replay request gets a write command
  timed so that the device takes the data launched 3 clk_dfi edges after the
  acceptance.
* Replay requests are accepted without waiting for ``ctl_req_ready`` or for a
  read grant.
* Every response is taken, because ``ctl_rsp_valid`` has no ready.
* The PHY returns one burst for each granted read, in grant order, as two
  consecutive words with the check bits on the first.
* For a burst in error, the PHY drives ``dfi_wr_err`` high in the cycle that
  ends L clk_dfi edges after the edge that launched the burst's word 0, with L
  as programmed in WLAT.

The PHY's write-error report latency must not exceed 88 clk_dfi cycles
(82.5 ns), the largest L at the block's ``WINDOW_DEPTH`` of 44, against the
120 ns that the requirements plan for. A larger L is refused by the WLAT
register (interface specification, section Busy and WLAT).

Link ECC
--------

The link-ECC check matrix in the block is the project's own (specification,
section Burst format and link codes), because the device standard's table was
not available. A device that encodes with the standard's matrix will be
reported as failing on clean data. The matrix is an open item until the
standard's table is entered, and the bit order of the CRC has not been checked
against the standard either.

Scan
----

The block has 36 scan chains, four in each partition and four of the top's
own, on ``scan_in`` and ``scan_out`` (bits 4c+3 to 4c for partition c, 35 to 32
for the top). ``scan_mode`` selects ``clk_scan`` (100 MHz) at the clock root
and bypasses the reset synchronisers, and ``scan_en`` selects shift. Lock-up
latches are placed where a chain crosses clock branches.

Power
-----

The static IR-drop limit is 3% per rail, 1.5% at the top and 1.5% in a
partition. The block routes to M7, so the SoC's grid runs above it from M8 up.
Its M8 straps run east to west with one VDD and one VSS strap every 25 um, half
a pitch apart, and each must connect to every M7 strap of its net that it
crosses. The top has an M7 strap of each net every 5.4 um, and sign-off takes
the crossings as the power sources, 790 for each net
(``scripts/feed_points.tcl``). The drop in the SoC's own grid is outside the
block's budget. The partitions are fed from the top's M7 straps through their
M6 supply pins, and the SRAMs through the top's M5 and M6 straps.

Each SRAM is counted at 1.5 mW at full rate, whatever the workload. The top's
sign-off adds that figure to each SRAM instance as macro power and reads a
run-time copy of the kit's typical view with its internal energy and leakage
set to zero (``scripts/scale_sram_power.py --target-mw 0``). Power and IR
figures that rest on this single typical view are estimates.

A partition's own drop from its pins is 0.37% (release 1.5, partition
sign-off). The top's drop at these loads is 0.89% on VDD and 0.76% on VSS
(release 1.5, top sign-off; estimates). The top's last repair on the routed
database moves each cell of 5 uW or more (slow corner) to within 1.0 um of an
M2-M3 via of each of its rails, since the band's rows between the SRAMs are
fed by one or two M5 strap pairs each.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder for each level, from the final database (``6_final.odb``) of a routed
partition and of the top that was built on it. ``HANDOFF_CHAN`` and
``HANDOFF_TOP`` name the two results folders, and they default to the flow's
own. The file ``manifest.tsv`` lists every view with its level, corner or mode,
source database and the repository commit. None of the views is committed.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
of its own with one corner loaded, because with several corners loaded the
fast model gets the slow corner's clock-to-output. The functional constraints
are read without port drivers, since a driving cell would be counted into
every arc, and with the clocks propagated, so that each model carries the
insertion delay of its final clock trees. The top's models are written with
the partition's models of the same corner. ``write_timing_model`` gives arcs
only to clocks that enter at a port, so the top's models are written with
``clk_ctl`` and ``clk_reg`` deleted. ``clk_dfi`` then reaches their registers
through the divider gates with the same latency, and every arc of the top's
models is related to ``clk_dfi``.

``write_timing_model`` gives each model its pins, its setup and hold arcs at
the inputs and the clock insertion at its clock pins. Its clock-to-output
tables are not handed off: it writes one table for the latest and the earliest
arrival, and in the read-back of release 1.2 the models' earliest arrivals
stood up to 85.1 ps (partition) and 107.6 ps (top) after the routed levels' at
the slow corner, while its tables stood 25 to 35 ps after the partition's
latest arrivals at 10 fF. Each clock-to-output arc is therefore characterized
again from the routed level (``scripts/handoff/characterize.tcl``, in a session
of one corner on the final database and parasitics): at every load of its
table, the output's latest arrival and transition go into ``LEVEL_CORNER.lib``
and its earliest into ``LEVEL_CORNER_min.lib``
(``scripts/handoff/characterize_view.py``). The figures are nominal, without
the constraints' 5% derates, so the SoC applies its own on-chip variation to
the views' arcs. The output pins have a capacitance of 0, because the tables
already hold the level's wire to the pin and STA would add a pin's capacitance
to the load. The top's views are characterized with the partition's views and
min views of the same corner. In OpenSTA, for a corner C:

.. code-block:: tcl

   read_liberty -corner C lecc_chan_C.lib
   read_liberty -corner C -min lecc_chan_C_min.lib

In the table, LEVEL stands for ``lecc_chan`` or ``lecc_top`` and CORNER for
``slow``, ``typical`` or ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 46

   * - File
     - Level
     - Corner or mode
     - Rests on
   * - ``lecc_chan.gds``, ``lecc_top.gds``
     - both
     -
     - the flow's GDS. The top's contains the partition merged in, and its 24
       SRAMs are empty cells, because the kit has no layout of
       ``fakeregfile_128x64``.
   * - ``lecc_chan.lef``, ``lecc_top.lef``
     - both
     -
     - abstract of the final database, with pins, supply straps and the
       obstruction of every routing layer used
   * - ``LEVEL_CORNER.lib``, ``LEVEL_CORNER_min.lib``
     - both
     - slow, typical, fast
     - the kit's SS, TT and FF cell views, the final parasitics and the
       functional constraints without derates; the latest clock-to-output
       arrivals in the first, the earliest in the min view. The top's also
       rest on the SRAM's typical view at every corner and on the kit's
       sequential views with the clock gate's held-open arc mended.
   * - ``lecc_chan.v``, ``lecc_top.v``
     - both
     -
     - final netlist without fill, tap and decap cells. The top's instantiates
       ``lecc_chan`` and ``fakeregfile_128x64``.
   * - ``lecc_chan.spef``, ``lecc_top.spef``
     - both
     - slow, typical, fast
     - extraction of the final database with the kit's rules. The kit has one
       set of extraction rules, so one file serves every corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - both
     - func, shift
     - the mode's constraints as sign-off reads them, written by OpenSTA on the
       routed level, with each mean clock arrival resolved into a reference
       pin. Times are in ps and capacitances in fF. The reasons for the
       exceptions stand in the constraints of the repository
       (``constraints/``), because the written file keeps no comment.

The SDC of a mode has one reference pin for each clock, the register nearest
the mean arrival at the slow and fast corners together, whereas sign-off reads
the project's constraints one corner at a time and picks the nearest register
at each. Timed at the slow corner alone, the handed-off SDC moved the worst
setup slack of the partition in shift by 21.6 ps, the worst hold slack of the
top in shift by 3.5 ps and both worst slacks of the partition in func by
0.8 ps against the project's constraints (a trial of the constraints check
with one corner loaded). The budget of a port can be off by as much.

Figures that involve the SRAMs rest on the kit's single typical view of
``fakeregfile_128x64`` (derated by 10% in the top's constraints) and are
estimates.

Clock insertion in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models carry the insertion delay of the final trees as clock tree paths at
their clock pins. The partition's mean register arrival is the figure to which
the top balances its own sinks.

The tables of this section and of the read-back are generated from the
hand-off folder by ``make handoff-tables`` (``scripts/handoff/view_tables.py``).

.. include:: integration_views.rst

The top's figures are those of its own registers and SRAMs; the partitions'
registers lie behind their views' clock pins. The clock tree paths of both
levels are without the 5% derate of the constraints.

Controller and register ports in the top's model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has no pin for ``clk_ctl`` or ``clk_reg``, so its models give the
setup and hold of every ``ctl_`` and ``reg_`` input and the clock-to-output of
every ``ctl_`` and ``reg_`` output against the rising ``clk_dfi`` edge at the
block's pin. The values include the divider and the trunk of the divided
clock. In the routed top every ``ctl_`` input reaches only ``clk_ctl``
registers and every ``ctl_`` output is launched only from them, and the
``reg_`` ports connect only to ``clk_reg`` registers (a path search on
``lecc_top`` route 4 after ``make top-eco``, slow corner).
``reg_wdata[31:8]`` drive nothing and have no arc.

The block launches and samples these ports only on its ``clk_ctl`` and
``clk_reg`` edges, which are every second and every fourth ``clk_dfi`` edge.
The SoC must create its own ``clk_ctl`` and ``clk_reg`` from ``clk_dfi``,
rising with it on the edges that ``clk_phase`` marks (``-edges {1 2 5}`` and
``-edges {1 2 9}``, as in the block's constraints), and must time the ports
with the following multicycles.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Clocks
     - Setup
     - Hold
   * - ``ctl_`` inputs
     - from ``clk_ctl``
     - 2, ``-end``
     - 1, ``-end``
   * - ``ctl_`` outputs
     - to ``clk_ctl``
     - 2, ``-start``
     - 1, ``-start``
   * - ``reg_`` inputs
     - from ``clk_reg``
     - 4, ``-end``
     - 3, ``-end``
   * - ``reg_`` outputs
     - to ``clk_reg``
     - 4, ``-start``
     - 3, ``-start``

For an instance ``u_lecc`` the controller ports are constrained as below, and
the register port likewise with 4 and 3.

.. code-block:: tcl

   set lecc_ctl_in [get_pins -filter "direction == input" u_lecc/ctl_*]
   set lecc_ctl_out [get_pins -filter "direction == output" u_lecc/ctl_*]
   set_multicycle_path 2 -setup -end -from [get_clocks clk_ctl] -to $lecc_ctl_in
   set_multicycle_path 1 -hold -end -from [get_clocks clk_ctl] -to $lecc_ctl_in
   set_multicycle_path 2 -setup -start -through $lecc_ctl_out -to [get_clocks clk_ctl]
   set_multicycle_path 1 -hold -start -through $lecc_ctl_out -to [get_clocks clk_ctl]

The reason for the multicycles is that both ends of a ``ctl_`` transfer run
on ``clk_ctl`` and both ends of a ``reg_`` transfer on ``clk_reg``, so a
transfer has a whole period of the divided clock (1,875 ps and 3,750 ps)
between the launching and the sampling edge, and its hold is checked at the
launching edge. Without them the SoC would time these ports over one
``clk_dfi`` period. They hold only while the SoC's divided clocks rise on the
same ``clk_dfi`` edges as the block's, which the SoC sees at ``clk_phase``
(section Clocks). ``make alignment`` is the simulation of the final netlists
that shows ``clk_ctl`` and ``clk_reg`` rising with ``clk_dfi``, and
``clk_phase`` marking those edges, after reset and after return from scan
shift.

Like every arc of the views, these arcs leave out the constraints' timing
derates, clock uncertainty and reconvergence credit. The SoC must apply its own
uncertainty and on-chip variation margin to them. The last table of the
section Clock insertion in the timing models gives the input arcs that the 5%
derates move the most in the routed top.

Pins
~~~~

The pin tables below are generated from the handed-off abstracts by ``make
handoff-pins``; those of release 1.0 give the same tables as those of
``lecc_chan`` route 4 and ``lecc_top`` route 3.

.. include:: integration_pins.rst

Read-back
~~~~~~~~~

``make handoff-check`` reads every view back and fails on any check that
fails or cannot run. ``make handoff-selftest`` runs the same checks on broken
copies in a scratch folder (an abstract one track too wide, a pin renamed or
moved, a partition that differs from the one in the top's GDS, a missing model,
a model without clock insertion or without one output's arc, every
clock-to-output 25 ps late, the fast model in place of the slow one, a min
view that holds the latest arrivals, a missing min view, a top's
model with the setup of ``ctl_req_valid[0]`` 2 ps off or without the arc of
``reg_ack``, and constraints without the late derate), and each of them must
fail.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Pass condition
   * - outline
     - the abstract's size equals the die area shape and the bounding box of
       the GDS top cell
   * - pin names and shapes
     - every pin of the abstract has a label of its name on its layer in the
       GDS, no label is missing from the abstract, and every pin rectangle is
       a pin shape of the GDS
   * - partition in the top
     - the ``lecc_chan`` cell merged into the top's GDS has the bounding box
       and the shape count on every layer of the partition's GDS
   * - model pins
     - a wrapper with every port of the level's netlist links to the model in
       OpenSTA, and every port bit is a model pin of the same direction (the
       model adds ``VDD`` and ``VSS``)
   * - clock insertion
     - the model has a clock tree path
   * - model arcs
     - every output that has an arrival in the routed level has a
       clock-to-output arc, and every input with a timed path has a setup arc
       (clocks and inputs held by case analysis aside)
   * - input constraints
     - the model's setup and hold at every input, for rising and falling
       data, read from the model as a black box in OpenSTA, is within 0.5 ps
       of the routed level's against the same rising clock edge at its pin,
       timed without derates, clock uncertainty and reconvergence credit.
       Inputs bounded by a path delay (the top's resets) and inputs with arcs
       to two clock pins (six of the partition's, such as ``rst_ctl_n``) are
       listed and not compared. The largest difference with the derates is reported.
   * - partition models in the top
     - the eight partitions of the top's netlist link to the partition's model
       of the same corner
   * - arrivals
     - with the clocks propagated and 10 fF, then 40 fF at each output, the
       view's rising and falling arrival at every output is within 10 ps of
       the routed level's latest, and the min view's within 10 ps of its
       earliest (final netlist, parasitics and functional constraints without
       drivers and derates, the parasitics read again at each load), and the
       mean difference of the latest within 5 ps
   * - constraints
     - with the slow and fast corners loaded, each mode's SDC gives the routed
       level the worst and total setup and hold slack of the project's
       constraints within 0.1 ps, and the same report of unconstrained
       endpoints

The views' clock-to-output arcs are the routed levels' own arrivals at the
loads of their tables, so a view differs from its level by the interpolation
between two of them: the 40 fF of the read-back lies between 23.04 and
46.08 fF. In ``make handoff handoff-check handoff-selftest`` on release 1.2's
routed databases with the characterized views (47 minutes on four cores), the
largest difference was 2.2 ps at the partition and 2.6 ps at the top, at every
corner, every read-back item passed (72) and every broken copy failed. The
mean shows a shift of every arc, such as the 25 ps of ``write_timing_model``'s
own tables.

The second table of the section Clock insertion in the timing models gives the
read-back of the release; the figure before each verdict is the largest
difference or the mean.

Two limits of the views remain. The top is signed off with the partition's
views from the flow (``make chan-views``), which are ``write_timing_model``'s
own: the latest arrival at a partition output there stands about 25 ps after
the characterized one, and the earliest is the latest. Hold between the
partitions and the top is therefore shown by the flat timing of the final
netlists and parasitics (``make own-checks``), not by the top's sign-off. On
release 1.2's routed top at the fast corner with the functional constraints
(OpenSTA, the handed-off netlist and parasitics), the worst hold from a
partition output was +28.5 ps with the flow's views and +8.7 ps with the
characterized views and min views (``u_chan3/rb_wr_data[116]`` to
``u_retry3.u_ram1.u_macro/wdata_in[52]``); the flat timing of release 1.2 gave
+9.7 ps on the same kind of path. And
the view's arcs are nominal; a single derate on a view's arc stands for the
derates on every cell and net behind it, and the 10% derate that the top's
constraints give the SRAM's typical view is left out of the top's views.

The divider alignment result, a simulation of ``clk_ctl`` and ``clk_reg``
rising with ``clk_dfi`` after reset and after return from scan shift, is handed
off with the views. The clock arrivals at the crossing flops, from the
``clk_dfi`` pin through the final netlists and parasitics, are tabled by
``make own-checks`` (``runs/lecc_top_divider_alignment.rst`` for ``lecc_top``
route 3).

Known limits
------------

The release has the following known limits:

* Neither level contains spare cells, so no change to the released layouts
  can be made in the metal layers alone. Any fix adds cells on the base
  layers, which are placed and routed on the released database, and the
  changed level and the top are then signed off again.
* The partition's output buffers stand by their logic, not by their pins.
  The ``ctl_rd_grant`` buffer is 138 um from its pin, so the pin's transition
  is 273 ps at the slow corner with 1.44 fF (characterized view, release
  1.3). The top's sign-off reads the partition through its view and passes,
  while flat timing finds pins over the cells' 320 ps: in release 1.5's whole
  run of f40a5c9 and 7ca1a73, 29 pins at the slow corner and 3 at the fast,
  among them the ``scan_mode`` input buffers below and top gates on partition
  outputs (``signoff/pending``). A load placed far from a partition output
  should be buffered near the pin.
* The top's ``scan_mode`` net reaches the partitions' input buffers with up
  to 791 ps of transition at the slow corner (``u_chan7``, release 1.3), read
  flat. The input is held constant in functional and shift operation and
  changes only between test sessions.
* Clock slew at the partitions' clock gates is up to 87.7 ps at the slow
  corner in release 1.5's whole run of f40a5c9 and 7ca1a73, over the
  specification's 60 ps, because the wire from each clock pin to its channel
  gate is driven from the pin. Sign-off reads clock slew at the typical corner
  only, where it passes.
* The top's registers lie up to 54.4 ps from the partitions' mean register
  arrival at the slow corner in the same run, against the 50 ps of the
  specification (Clocks, section Distribution): a register on a retry bus can
  see up to 4.4 ps more skew against the partition registers than the budget
  allows. Flat timing across the hierarchy, which counts it, is met in that
  run.
