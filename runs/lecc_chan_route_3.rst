lecc_chan: partition on the packed wait masks, and the gate-level miss
======================================================================

The partition was built again from synthesis at commit 513026b, with the read
queue's wait masks packed, by ``flow/orfs.sh lecc_chan build/flow-chan finish``
(global route on 5 threads, the rest on 8), its views were written from
``6_final`` one corner in each session (``make chan-views-only``), and
``signoff run signoff/lecc_chan.toml`` was run whole. Global route ended with
no overflow; detailed route took 70 minutes on 8 threads and ended with no
violation. Hold repair after the tree inserted 3,268 cells.

Sign-off
--------

.. code-block:: text

   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.020138 ns (at least 0), rst_ctl_n to _42295_/ENA; 2 of 15971 endpoints miss
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 58 pins over; worst u_rd_fifo.slot[21][1]$_DFFE_PP_/SE 0.3385 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   OPEN  gatesim      2 of 24 items passed
   OPEN  rtl          4 of 5 items passed
         fail registers: 32 of 7924 registers' next states differ from the RTL: u_tracker.entry_addr[1][0] ...
   OPEN  clocks       11 of 13 items passed
         fail slew/func/TT: 74.852 ps (at most 60), u_wr_path.w1_addr[27]$_DFFE_PP_/CLK; 11 of 7925 pins over
   FAIL  record       15 of 16 items passed
   SIGNOFF FAIL lecc_chan (not signed off): 21 passed; failed: slack, record; open: gatesim, rtl, clocks, electrical

Every gate-level run still fails as on the first routed partition, on the
synthesized netlist too, first at cycle 81 of ``test=workload``:

.. code-block:: text

   ERROR at cycle 81: channel 0: read of 020b8ec granted at 72 saw data that a write in the window had not yet made good

So the unpacked wait masks were one fault, and a second one remains. The rtl
check's 32 differing registers all carry the name ``u_tracker.entry_addr[1][*]``.
Synthesis had split that unpacked array into two memories of 32 and 20 words
(896 and 560 flops named ``entry_addr[0][*]`` and ``entry_addr[1][*]``), so the
names pair the wrong flops. The array is now packed as well (``rtl/lecc_tracker.sv``),
and the netlist keeps the RTL's names.

Two trial syntheses were run through ``signoff --only gatesim`` to find the
second fault. Neither cleared it:

.. list-table::
   :header-rows: 1

   * - Trial synthesis
     - Inferred clock gates
     - gatesim, synthesized netlist
   * - address array packed
     - 125
     - every run fails at the same cycle
   * - packed, and no inferred gate on ``u_tracker.entry_addr`` (it was one gate deeper than the clk_ctl registers that feed it)
     - 81
     - every run fails at the same cycle

The cause is not yet found, and is listed in ``signoff/pending``. The RTL passes
every run of both benches. A zero-delay order between the clk_ctl and clk_dfi
registers that sample each other on a shared edge (``ctl_seen`` taking
``ctl_toggle`` in ``lecc_chan_clock``, from which ``ctl_last`` and the read
compare are timed) has not been ruled out; no trace of the failing run has been
compared with the RTL's yet.

Engineering change
------------------

A scripted change on the routed database was tried for the port buffer on
``scan_out[0]`` and for the leaf clock buffers. In a session read from
``5_3_fillcell.odb`` the router's first pass counted 497,070 violations at 30
to 40% of the die, with the guides of two nets or of every net, and the
script was set aside. The next build instead repairs to margins (20 ps setup,
20% slew) and uses leaf clusters of 20 sinks within 40 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route 2 (commit 8ece794)
     - route 3 (commit 513026b)
   * - synthesized cells
     - 25,974
     - 26,073
   * - cell area (um2)
     - 5,845
     - 5,867
   * - utilization at sign-off
     - 71.9%
     - 72.7%
   * - setup, hold (ps, sign-off)
     - +27.2, +4.5
     - -20.1, +5.7
   * - mean register arrival from the pin, slow (views)
     - 337.8 (clk_dfi), 327.7 (clk_ctl)
     - 318.2, 321.1
   * - clock slew, typical (ps)
     - 69.3
     - 74.9
   * - power (mW, sign-off workload)
     - 9.27
     - 9.31
   * - static IR drop
     - passed
     - 0.38% (2.6 mV)
   * - mutants caught, all and control
     - not in the record
     - 86.7%, 95.0%
