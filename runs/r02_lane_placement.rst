Lane placement on the first floorplan
=====================================

Run: ``make place-lane``, four threads, lane outline 113.40 x 105.30 um from
the synthesized cell area at 54% of the area outside macros and halos.

The six SRAMs stand along the north edge in three facing pairs (geometry,
patch, attribute), each pair sharing a 9.17 um pin channel with soft
blockages, and all 772 signal pins are on M5 on the south edge. Placed
timing at SS with 5% OCV and 30 ps setup uncertainty::

    wns_ps 138.1
    tns_ps 0.0
       138.1   5     0  fill_kind[0]  u_attribute_fill/full[1]$_SDFF_PN0_/D
       148.4   4     0  fill_valid  u_geometry_fill/gen_buffer[1].u_buffer_gate/u_gate/ENA

The worst paths start at lane inputs, which see 600 ps outside the lane and
have 400 ps inside. The worst internal path (attribute read pointer to the
SRAM data register, 9 levels) has 197 ps to spare.

Two faults were found and fixed on the way. Supply pins of cells added in
placement were left floating (2,616 on the first judged lane), because the
stock flow connects supplies only in its final report, so a
``global_connect`` now follows placement. Thin row slivers between SRAM
pairs had no VDD strap (PSM-0069), so the pairs now stand back to back and
the pin channels take the spare width. Placed utilization reads 51.3%
against 54% at synthesis.

Not run: clock tree, routing, hold, the fast corner and scan stitching.
