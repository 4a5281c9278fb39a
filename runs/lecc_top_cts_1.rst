lecc_top: clock tree trials
===========================

The top's placement (``lecc_top`` place 3, against the views of ``lecc_chan``
route 2) was given a clock tree five times, with
``flow/orfs.sh lecc_top build/flow-top cts`` on 6 threads or with a scratch
script that ran the same ``pre_cts.tcl`` and ``clock_tree_synthesis`` and
reported the arrivals at the slow corner with placement parasitics. Arrivals
are the mean of early and late arrival, from the SDC's ``clock_arrival``
procedures, as the port budgets use them.

Trial 1: stock tree, latency balancing counted with the partitions' insertion
-----------------------------------------------------------------------------

``-delay_buffer_derate 0`` was in the arguments, but the builder still inserted
its delay stages (``delaybuf_*``): 25 ahead of the clk_ctl gate, 39 behind it
and 32 on the divider's phase counter. Partition pins shared leaf buffers in
clusters of up to four within 365 um:

.. code-block:: text

   clkbuf_leaf_5_clk_dfi_root     78.81 fF   210.30 ps slew at u_chan0/clk_dfi
   clkbuf_1_0_1_clk_ctl_root     111.53 fF   652.51 ps slew at u_chan0/clk_ctl
   _21838_/Y (AO21x1_ASAP7_75t_R, the clock mux)   83.22 ps
   partition pins  clk_dfi 413 to 417 ps, clk_ctl 804 to 940 ps
   top registers   clk_dfi 840 ps, clk_ctl 1,621 ps, clk_reg 1,123 ps (mean)
   worst slack max -1084.12, worst slack min -1049.47 (before repair)

The run was stopped in hold repair (6,568 endpoints).

Trial 2: ``-no_insertion_delay``
--------------------------------

The builder then treats partition pins and clock gates as plain sinks and
mixes them with registers on the leaves (seven leaves held one to four
partition pins among 9 to 29 registers), so no top branch is left that could
be delayed alone. Not taken further.

Trial 3: ``-macro_clustering_size 1``
-------------------------------------

The builder crashed (signal 11 in ``cts::TritonCTS::checkUpstreamConnections``).

Trial 4: macro clusters of four within 10 um
--------------------------------------------

Each partition pin got its own leaf. Pins at 350 to 377 ps (clk_dfi), but the
cross-gate delay stages stayed: top registers at 782 ps (clk_dfi) and 1,561 ps
(clk_ctl). ``-delay_buffer_derate 0`` gave the same arrivals to the digit.

Trial 5: one tree per clock net, balanced by script
---------------------------------------------------

``pre_cts.tcl`` now sizes every logic cell between the clock port and the
divider gates to its strongest SLVT cell (the mux's ``AO21x1_ASAP7_75t_R`` to
``AO21x2_ASAP7_75t_SL``, 83 to 47 ps) and gives the builder its 20 clock nets
(the mux output and every gate's output) with ``-clk_nets``, so that no tree is
balanced against another through the divider. ``clock_balance.tcl`` then puts
delay stages (``BUFx4_ASAP7_75t_SL``, about 22 ps each) at the root of each top
branch until its mean reaches the partitions' mean register arrival (their
pin arrival plus the view's mean, 337.8 ps for clk_dfi and 327.7 ps for
clk_ctl):

.. code-block:: text

   partition pins  clk_dfi 356 to 396 ps, clk_ctl 336 to 472 ps
   before balancing: top registers clk_dfi 403 ps, clk_ctl 779 ps, clk_reg 339 ps
   [INFO FLW-0741] clk_dfi registers: mean 706.2 ps against the partitions' register mean 709.3 ps, 15 delay stages
   [INFO FLW-0741] u_retry*.u_gate_{read,write}.u_icg: 695 to 713 ps, 12 to 14 delay stages each (16 SRAM gates)
   [INFO FLW-0741] clk_ctl registers: mean 779.2 ps against the partitions' register mean 730.0 ps, 0 delay stages
   [INFO FLW-0741] clk_reg registers: mean 708.4 ps against the partitions' register mean 709.3 ps, 18 delay stages
   worst slack max -295.55, worst slack min -466.22 (before repair)

The worst setup paths before repair were ``scan_en`` to the divider's phase
counter (-308.8 ps, only with the test pins left free in the flow; both
sign-off modes hold ``scan_en`` constant), ``dfi_rd_valid`` into the
partitions' clk_ctl gates (-83.1 ps) and the error log's clk_dfi to clk_reg
paths (-226.5 ps, a 233 ps slew on one AND2x2 that placement had not
repaired).

Open
----

- The clk_ctl registers of the top are 49 ps later than the partitions', from
  the builder's own balancing of the clk_ctl register tree; the script only
  adds delay.
- The divider's phase counter stays near the root (about 170 ps), 540 ps ahead
  of the other top registers; its paths to them take hold buffers.
- Insertion from the clock port is about 705 to 780 ps at the slow corner,
  over the 595 ps (clk_dfi) and 714 ps (clk_ctl) limits: the partitions' own
  338 ps against the 200 ps planned, on top of 356 to 472 ps to their pins.
