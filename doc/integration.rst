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

The divider's phase is set only by a full reset. Counting as edge 1 the first
clk_dfi edge that samples ``rst_dfi_n`` high, the phase is loaded at edge 3.
``clk_ctl`` then next rises at edge 5 and every second edge after it, and
``clk_reg`` at edge 7 and every fourth edge after it. A reset of one domain
alone keeps the phase. After scan shift, a full reset is needed before
traffic.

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
     - asynchronous when alone, synchronous to ``clk_dfi`` in a full reset
   * - ``rst_ctl_n``
     - 16 clk_dfi cycles
     - asynchronous
   * - ``rst_reg_n``
     - 32 clk_dfi cycles
     - asynchronous
   * - full reset
     - all three for 32 clk_dfi cycles
     - ``rst_dfi_n`` first or together with the other two

In a full reset, ``rst_dfi_n`` must meet setup and hold at the first stage of
its synchroniser, so that edge 1 is known. ``rst_ctl_n`` and ``rst_reg_n`` must
be released no earlier than ``rst_dfi_n``, and together with it is fine. The
phase load samples them on clk_dfi and is skipped if either is released first
(interface specification, section Resets at the ports). A channel reset must be
released only when the PHY will return no further read burst for reads granted
before it.

Port budgets
------------

Each budget is the input and output delay outside the block, counted from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 24 24

   * - Ports
     - Edge
     - Clock
     - Budget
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
partition. Each SRAM is counted at 1.5 mW at full rate, and power and IR
figures that rest on the scaled SRAM view are estimates. The block routes to
M7, so the SoC's grid runs above it from M8 up. Its M8 straps run east to west
with one VDD and one VSS strap every 25 um, half a pitch apart, and each must
connect to every M7 strap of its net that it crosses. Sign-off takes those
crossings as the power sources, 424 for VDD and 417 for VSS
(``scripts/feed_points.tcl``). The drop in the SoC's own grid is outside the
block's budget. The partitions are fed from the top's M7 straps through their
M6 supply pins. The SRAM view used for power is the kit's typical view scaled
to 1.5 mW per SRAM at full rate by ``scripts/scale_sram_power.py``, a run-time
copy that is not part of the repository.

With those sources the top's static drop is 1.10% on VDD and 1.43% on VSS
(``lecc_top`` route 3, an estimate, since it rests on the scaled SRAM view),
and a partition's own drop from its pins is 0.38% (``lecc_chan`` route 4).

Hand-off views
--------------

The Makefile builds the views below for each level. ``make chan-views`` and
``make top-views`` write the LEF and the Liberty models, one corner in each
session, from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - View
     - ``lecc_chan``
     - ``lecc_top``
     - Note
   * - GDS
     - yes
     - yes
     - layout
   * - LEF
     - yes
     - yes
     - abstract
   * - Liberty
     - yes
     - yes
     - timing model at the slow and fast corners
   * - netlist
     - yes
     - yes
     - final Verilog netlist
   * - SPEF
     - yes
     - yes
     - parasitics of the routed design
   * - SDC
     - yes
     - yes
     - constraints for the modes ``func`` and ``shift``

The divider alignment result, a simulation of ``clk_ctl`` and ``clk_reg``
rising with ``clk_dfi`` after reset and after return from scan shift, is handed
off with the views. The clock arrivals at the crossing flops, from the
``clk_dfi`` pin through the final netlists and parasitics, are tabled by
``make own-checks`` (``runs/lecc_top_divider_alignment.rst`` for ``lecc_top``
route 3).
