lecc_chan: clock gates from synthesis and a smaller outline
===========================================================

The first synthesis gave 45,728 cells against the planning estimate of 26,000.
The kit's flops have no enable, so every register enable had been mapped to a
multiplexer ahead of its flop. The partition's synthesis now runs Yosys
``clockgate`` ahead of flop mapping (``flow/lecc_chan/synth.tcl``, which wraps
the flow's own script), with ``ICGx2_ASAP7_75t_R``, the cell of the RTL's own
gates, for every set of at least 4 flops that share a clock and an enable.
Flops whose synchronous reset overrides their enable keep their multiplexer.
The gates' SE pins are tied low by synthesis and joined to ``scan_en`` in
``flow/lecc_chan/scan_swap.tcl``, so that shift clocks every flop. The RTL's
gates keep ``scan_mode`` on SE. Flop names are those of the first round. 8,617
flops carry their register's name, and the 3 that Yosys leaves unnamed were
unnamed in the first round too.

The outline was derived again by ``flow/lecc_chan/outline.py`` from the new
synthesized area at 58% of the core, with the die at 2:1. The run was made with
``flow/lecc_chan/orfs.sh build/flow-chan2 place`` on 6 threads, with the outline
read from ``build/flow-chan2/floorplan.mk`` through ``FLOORPLAN_MK``. Timing is
read by ``flow/lecc_chan/timing.tcl`` with the functional constraints, placement
parasitics and ideal clocks. Both abstract views and the LEF were written from
the placed database, one corner to a session.

.. code-block:: text

     28199 4.45E+03 cells
      8620 2.51E+03   DFFHQNx1_ASAP7_75t_L
       145   40.168   ICGx2_ASAP7_75t_R
   Chip area for module '\lecc_chan': 4454.671140
   outline: 49.248 x 190.080 um, 57.4% utilization at the start
   scan: 143 clock gates opened by scan_en

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - This run
   * - Cells after synthesis
     - 45,728
     - 28,199
   * - Clock gates
     - 2
     - 145
   * - Cell area after synthesis (um2)
     - 6,098
     - 4,455
   * - Outline (um)
     - 56.592 x 216.000
     - 49.248 x 190.080
   * - Utilization at the start and placed
     - 57.8%
     - 57.4%, 59.3%
   * - SLVT cells after synthesis and placed
     - 18%, 11%
     - 10.6%, 7.3% (2,146 of 29,417)
   * - Setup WNS clk_dfi, slow (ps)
     - +127.2
     - +107.2
   * - Setup WNS clk_ctl, slow (ps)
     - +107.7
     - +132.9
   * - Setup TNS, both clocks (ps)
     - 0
     - 0
   * - Hold WNS clk_ctl, fast (ps)
     - -9.6
     - -9.4
   * - CI flow through placement and its checks
     - 13 min 28 s
     - 6 min 24 s

.. code-block:: text

   slow  clk_dfi  setup  WNS    107.2 ps  TNS        0.0 ps  failing endpoints 0
   slow  clk_ctl  setup  WNS    132.9 ps  TNS        0.0 ps  failing endpoints 0
   fast  clk_dfi  hold   WNS      4.1 ps  TNS        0.0 ps  failing endpoints 0
   fast  clk_ctl  hold   WNS     -9.4 ps  TNS      -10.2 ps  failing endpoints 9

The worst setup paths of both clocks start at ``rst_dfi_n``, whose budget is
300 ps. The worst of clk_ctl ends at the enable of the RTL's gate
``u_clock.u_gate_ctl.u_icg``. The worst path between registers of clk_dfi has
slack +170.6 ps, from ``u_clock.ctl_last$_SDFF_PP0_`` to
``u_wr_path.dfi_wr_data[81]$_DFFE_PP_``. The worst hold miss is again
``scan_in[0]`` into the first flop of chain 0, and the others are controller
inputs at -0.2 ps. Hold is not repaired before the clock tree.

CI time
-------

``flow/ci_place.sh`` took 6 min 24 s and passed. Most of the saving comes from
the smaller netlist. The flow's reports after each stage are left out
(``SKIP_REPORT_METRICS``), since the CI checks and ``timing.tcl`` read the
database themselves. The two modes' checks run at once, each in its own session
and with the slow corner only, because none of them depends on the corner. A
constraint file with a renamed port still fails the functional check.

.. code-block:: text

   ci_checks func: PASS
   ci_checks shift: PASS
   outline 49.248 x 190.080 um, utilization 57.4% at the start, 59.3% placed
   scan chain 0: 2155 flops, 1 lock-up latches
   check_floorplan lecc_chan: PASS

``signoff run signoff/lecc_chan.toml --early`` on the placed database passed
lock, placement (taps), exceptions, constrained and sdc, with 36,298 timed
endpoints, and gave SIGNOFF PARTIAL.

Not done
--------

Equivalence was not run, so the clock gates have not yet been proved as enables
against the RTL. The clock tree, hold repair and routing were not run. The
lock-up latches still separate only the clk_ctl and clk_dfi branches, and a
chain passes between gated branches of one clock without a latch. Hold across
them is left to the repair after the tree. The views come from the placed
database and carry no clock insertion delay. The top level still reads the first
round's outline.
