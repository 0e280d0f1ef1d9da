First synthesis and the lane count
==================================

Run: ``make synth-lane synth-top`` at eight lanes, ASAP7 RVT first with LVT
and SLVT allowed, corner SS, four threads.

The count decides ``LANES``. The plan expects about 22,000 cells a lane and
16,000 in the top, so eight lanes for 192,000 cells in all. The first
synthesis counted far more in both levels::

    design pru_lane            design pru_top
    cells 26876                cells 36221
    flops 6297                 flops 9495
    macros 6                   macros 8
    cell_area_um2 3915.7       cell_area_um2 5087.2
    slvt_pct 26.4              slvt_pct 0.0

The top's own logic is larger than planned mainly through the merger
(input queues, packing and a two-word output buffer, about 3,400 cells plus
three 1,034-bit registers), the 256-entry tag store of the read tracker
(about 3,000 cells), six fill jobs of about 600 cells each and the two
600-bit passing-bus stages (about 1,200 cells each). About 5,600 of the
top's cells are inverters behind flops, because the kit's scan-capable flops
have an inverted output only. The lane's largest unit is the color matrix
(about 42% of its cells).

Totals for each accepted lane count:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells in all
     - SRAMs
   * - 8
     - 251,229
     - 48
   * - 7
     - 224,353
     - 42
   * - 6
     - 197,477
     - 36

Six lanes come nearest the planned 192,000 cells, so ``LANES`` is 6. The
planned size is corrected to six lanes and 36 SRAMs, and the top's own logic
to about 36,000 cells, which is within the sign-off size bar of 1.5 times the
specification's 32,000. Nothing was padded and no function was cut. The top
shrinks a little with six lanes, since the merger and the credit counters
scale with the lane count; the next synthesis gives the new figure.

The very first synthesis (before the flow's dont-use list was settled) gave
27,443 and 35,655 cells. The figures above are from the flow as committed.
