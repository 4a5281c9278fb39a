lecc_top: first routing pass
============================

The top with its clock tree (``lecc_top`` clock tree 1) was routed with
``flow/orfs.sh lecc_top build/flow-top do-route`` on 8 threads, against the
views of ``lecc_chan`` route 3.

With the stock 30 passes, global routing did not converge. The overflow counted
in the router's congestion reports rose again after the fifteenth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 5
     - 10
     - 15
     - 20
     - 25
   * - Overflow in the report
     - 1,602
     - 1,042
     - 839
     - 1,372
     - 2,644

Most of it lay in the band above ``u_chan3`` and ``u_chan4``, around the clock
root and the register block (x from 150 to 250 um, y above 180 um), on edges of
no capacity under the SRAMs and the port buffer rows (``capacity:0 usage:1``).
The router then dropped the double-spacing rule of the clock nets and started
again. That run was stopped.

The second run allows the overflow and stops after 10 passes
(``GLOBAL_ROUTE_ARGS`` in ``flow/lecc_top/config.mk``). It took 26 minutes and
ended with a total overflow of 916 at 24% usage:

.. code-block:: text

   M2   825071  115500  14.00%   3 / 0 /  91
   M4   774683  119166  15.38%   3 / 0 / 334
   M6   603112  136568  22.64%   3 / 0 / 480
   Total                24.33%  10 / 2 / 916
   [WARNING GRT-0115] Global routing finished with congestion.

The repair that follows inserted 462 buffers, and its incremental global
route was again in overflow passes after an hour, and the run was stopped
there. Detailed routing, the GDS and the top's whole sign-off have not
run. The early sign-off of the database with the clock tree
(``signoff --early`` on ``4_cts.odb``) gave SIGNOFF PARTIAL with lock, placement (the tap rule), sdc,
constrained and exceptions passed.

The overflow is local (at most 3 on any edge) and sits where horizontal layers
have no capacity, so the next step is to read those edges against the
SRAM halos and the port buffer rows before another routing run.
