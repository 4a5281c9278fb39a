lecc_chan: window depth trials
==============================

The plan sets ``WINDOW_DEPTH`` after the first synthesis, within 32 to 64, to
come nearest the planned 26,000 cells per partition. With the clock gates in
(the second placement's synthesis, commit b427595), depth 64 gave 28,199
cells. The partition was then synthesized at five more depths, each with
``flow/orfs.sh lecc_chan build/trial/dN synth`` and a run-time copy of
``rtl/lecc_pkg.sv`` in which only ``WINDOW_DEPTH`` differs, on 2 threads.

.. code-block:: text

   32     24785 3.85E+03 cells
   40     25373 3.99E+03 cells
   44     25980 4.08E+03 cells
   48     26403 4.15E+03 cells
   56     27223 4.29E+03 cells

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Distance from 26,000
   * - 32
     - 24,785
     - -1,215
   * - 40
     - 25,373
     - -627
   * - 44
     - 25,980
     - -20
   * - 48
     - 26,403
     - +403
   * - 56
     - 27,223
     - +1,223
   * - 64
     - 28,199
     - +2,199

Depth 44 was chosen (commit 7a5e70d). The error-report latency L then runs from
8 to 88 clk_dfi cycles (82.5 ns), against the 120 ns planned at 64. The bench
passed all twelve runs at depths 44 and 64 before the change, and
``make depths`` runs the full-rate replay at 32 and 64 on every CI run. Cell
counts at the other depths were taken from synthesis only; none of them was
placed.
