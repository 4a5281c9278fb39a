lecc_top: divider alignment simulation on the final netlists
============================================================

``make alignment`` (``tests/alignment/alignment.sh``) simulates the routed top
netlist with its eight partition netlists at gate level with zero delay
(Icarus), and checks at the three divider gate outputs and at every
partition's ``clk_dfi`` and ``clk_ctl`` pin on which ``clk_dfi`` edges the
clocks rise. Edge 1 is the first ``clk_dfi`` edge that samples ``rst_dfi_n``
high. The three resets are held for 32 ``clk_dfi`` cycles and released
together, first from power-up and then again after 2,048 ``clk_scan`` pulses
of scan shift, with the release placed so that, without the phase load, the
divided clocks would rise at edge 2.

Run on ``lecc_top`` route 4 with ``lecc_chan`` route 6 (build/alignment.log,
1,110 s): SIM alignment PASS. All eight partitions showed the same edges at
every pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 18 16

   * - Reset
     - Pins
     - ``clk_dfi``
     - ``clk_ctl``
     - ``clk_reg``
   * - from power-up
     - divider gate outputs
     - every edge from 1
     - 5, 7, 9, 11, 13, 15 (unknown at 1 to 3)
     - 7, 11, 15 (unknown at 1 to 3)
   * - from power-up
     - partition pins
     - every edge from 1
     - 5, 7, 9, 11, 13, 15 (unknown at 1 to 3)
     - not a partition pin
   * - after scan shift
     - divider gate outputs
     - every edge from 1
     - 2, 5, 7, 9, 11, 13, 15
     - 2, 7, 11, 15
   * - after scan shift
     - partition pins
     - every edge from 1
     - 2, 5, 7, 9, 11, 13, 15
     - not a partition pin

From power-up the phase is unknown until the load at edge 3. After the shift
the load lengthened one ``clk_ctl`` cycle (edge 2 to 5) and one ``clk_reg``
cycle (edge 2 to 7), as the specification allows, and shortened none. The
self-test (``make alignment-self-test``) breaks the phase load in two copies
of the top netlist (phase bit 0 tied to 1, and fed from its own output) and
both fail; it ran on the netlists of route 3 and route 4 (the partition's),
not on those above.

Not run: a release of ``rst_ctl_n`` or ``rst_reg_n`` after ``rst_dfi_n``, a
release that skips the load, a reset of one domain alone, and more than one
release offset per reset. Zero delay shows the edge on which each clock rises,
not its arrival, which the own checks' divider alignment table gives
(``lecc_top_divider_alignment.rst``).
