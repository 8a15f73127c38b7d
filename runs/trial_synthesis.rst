Trial synthesis and the lane count
==================================

The first synthesis of the full RTL was run with the flow's settings (``make synth``,
hierarchical, ``-noabc``, LVT, RVT and SLVT, SS corner) at ``LANES`` = 4, and again
with ABC mapping (``SYNTH_ARGS`` empty, ``ABC_AREA`` = 1) at ``LANES`` = 4 and 3.
Counts are the synthesized netlist's cells, from ``synth_stat.txt``, summed over
the instances of each unit. Areas are in um2 and include the macros of a unit.

.. list-table::
   :header-rows: 1

   * - unit
     - instances (4 lanes)
     - cells, 4 lanes, ``-noabc``
     - flops
     - cells, 3 lanes, ABC
   * - ``table_builder``
     - 5
     - 69,946
     - 9,625
     - 60,834
   * - ``size_unit`` (own logic)
     - 1
     - 18,155
     - 2,890
     - 19,801
   * - ``lane_output``
     - 4
     - 17,255
     - 2,692
     - 13,381
   * - ``histogram_unit``
     - 4
     - 14,184
     - 1,412
     - 10,939
   * - ``second_pass``
     - 4
     - 9,919
     - 1,520
     - 7,597
   * - ``symbol_writer``
     - 4
     - 9,712
     - 1,736
     - 7,895
   * - ``bit_packer``
     - 5
     - 9,200
     - 1,685
     - 8,620
   * - ``encoder_lane`` (own logic)
     - 4
     - 8,996
     - 1,588
     - 6,318
   * - ``payload_arbiter``
     - 1
     - 8,079
     - 1,744
     - 6,912
   * - ``coefficient_input``
     - 4
     - 2,768
     - 516
     - 2,385
   * - ``config_registers``
     - 1
     - 2,438
     - 409
     - 2,349
   * - ``run_length_coder``
     - 4
     - 2,356
     - 376
     - 1,857
   * - ``clock_reset``
     - 1
     - 31
     - 10
     - 29
   * - total
     -
     - 173,104 (31,616 um2)
     -
     - 148,979 (25,470 um2)

With ABC at four lanes the count was 184,640 (32,080 um2), higher than without it.

Decision
--------

Both lane counts are far above the planned 50,000 placed cells. Three lanes come
nearer, so ``LANES`` is set to 3, as the plan allows (17 macros, at most 3.0
coefficients a cycle, 2.7 G coefficients/s). The five table builders are 40% of
the cells: each holds about 1,900 flops (the count buckets, the 32-entry sorted
array, the 128-entry node queue and the 256-entry merge record) and 12,000 cells
of logic around them, against the plan's estimate of 3,000 to 5,000 flops. The
size unit's 128 MSB bins in flops add about 2,000 flops.

Still open: the cell count is about three times the plan's figure. Moving the
node queue and the merge record of each builder into the bank's register files,
which the build has free once a context's counts are read, is the largest saving
in view. It is not built.
