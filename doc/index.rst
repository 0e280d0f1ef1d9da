=================
Gumweed-PRU notes
=================

Gumweed-PRU is the point reconstruction unit of a volumetric-video decoder,
built on ASAP7 at 1.0 GHz as a six-lane hardened block. Its documents are
these.

* `Gumweed-PRU specification <plan.html>`_ describes the units, pipeline,
  clocks, floorplan, power grid and timing budgets.
* `Gumweed-PRU interface <interface.html>`_ specifies the ports, registers,
  memory formats and reset behaviour.
* `Gumweed-PRU integration notes <integration.html>`_ give the hand-off
  views, the clocks, resets, scan, port budgets and supply that each of the
  chip's units needs, and the known limitations.
* `Verification <verification.html>`_ describes the testbench
  and its runs.
* `Gumweed-PRU design review <design_review.html>`_ keeps the review
  findings and their fixes.
