Six-lane placement after the RTL fixes
======================================

Run: ``make place-top images`` from a clean clone of commit 8be1fc3, four
threads, six lanes in two rows of three. The lane was placed in the same
run (``make place-lane`` is a prerequisite of the top).

Floorplan as measured by the floorplan check::

    PASS outline/aspect: die 416.2 x 208.2 um, 1.999 to 1 (target 2)
    PASS lanes/channels: 6.8 to 6.9 um between lane columns (at most 12)
    PASS utilization: 5152 um2 of cells in 10395 um2 of free rows, 49.6% (target 52 within 3 points)
    PASS pass/u_pass_stage1: 600 flops centred at 104.4 um, spread 84.6 to 123.7 (target 104.0, a share 0.25 of the die width)
    PASS pass/u_pass_stage2: 600 flops centred at 311.0 um, spread 292.1 to 330.7 (target 312.1, a share 0.75 of the die width)
    PASS utilization: 3888 um2 of cells in 7511 um2 of free rows, 51.8% (target 54 within 3 points)   (lane)

The lane is 133.38 x 89.64 um, wider and shorter than on the first
floorplan, so that three lanes a row and a 26.73 um spine give a 2:1 die.

Placed timing at SS with 5% OCV and 30 ps setup uncertainty::

    Placed pru_lane at the slow corner: WNS 147.6 ps, TNS 0.0 ps
    Placed pru_top at the slow corner: WNS -3.1 ps, TNS -3.1 ps
        -3.1   9     1  u_fetcher/gen_job[1].u_job/request_geometry$_SDFF_PN0_/QN  u_fetcher/u_ar_address/data_out[31]$_DFF_P_/D
        50.1   4     0  u_merger/gen_slot[1].u_slot/gen_select[3].u_select/ready_q$_DFF_P_/QN  pt_data[116]
        67.1  11     0  u_read_tracker/u_tags/fifth_pointer_q[1]$_SDFF_PN0_/QN  u_read_tracker/u_tags/fourth_tag_q[3]$_DFF_P_/D
        69.7   6     0  axi_rvalid  u_read_tracker/read_ready$_SDFF_PN0_/D

Before and after, top level:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst family
   * - Eight lanes, first RTL
     - -526.2
     - -147,583.6
     - output buffer select into ``pt_data``
   * - Six lanes, RTL of commit 8be1fc3
     - -3.1
     - -3.1
     - fill-job request into the read address
   * - Six lanes, RTL of commit 25f4408 (job pick and readiness a cycle ahead)
     - +72.3
     - 0
     - output select into ``pt_data`` (4 levels)

The fetcher's job pick was then decided a cycle ahead, and the same make
run from a clean clone of commit 25f4408 gave::

    Placed pru_top at the slow corner: WNS 72.3 ps, TNS 0.0 ps
        72.3   4     0  u_merger/gen_slot[5].u_slot/gen_select[3].u_select/ready_q$_DFF_P_/QN  pt_data[374]
        72.5  15     0  u_fetcher/pending_q[0][1]$_SDFF_PN0_/QN  u_fetcher/u_free_halves/head_valid$_SDFF_PN0_/D

with 33,896 cells in the top's own logic. Both levels are within the -50 ps
target for placed timing. Synthesis of
this commit counted 33,670 cells in the top's own logic (9,080 flops, 0%
SLVT) and 26,876 in each lane (26.4% SLVT), 194,926 cells in all at six
lanes.

The same RTL placed on the flow's working copy in other runs of the day gave
between -166 and -31 ps, depending on the fetcher's request-selection
variant; the path family above is the one that moves, and it is the next
to pipeline. Not run: clock trees, routing, hold, the fast corner, scan
stitching, IR drop.
