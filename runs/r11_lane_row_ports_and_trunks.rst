The lane's SRAM row, its port registers, and the top's own clock trunks
=======================================================================

Runs: the lane from synthesis to GDS on the flow of commits ddfb18e to
d6b09ed, with the RTL of commit df8cc3f (the lane's fill controls
registered at its port, ``fill_data`` one cycle later from the top, a
configuration stage per lane column). The top from synthesis on the flow
of commit c3cebb9, on the same RTL. Both started together as ``make -j2
abstract-lane route-top NUM_CORES=6``. The top's tree step began after
commit 11c9d7c (its clock gates sized up) and read it, but the stage's
stamp carries the key of c3cebb9, so a later make builds that stage again.
A validation lane (``lane_v1`` below) ran the new floorplan and tree on the
RTL of commit 2df38b8 with the flow of commit d952efa, from placement
through detailed routing. Timing is at SS for setup and FF for hold unless
a line says otherwise.

The lane's SRAM row
-------------------

On the routed lane of runs/r09 the detailed router left 36 violations over
the west geometry SRAM, and the worst data slew was 740.1 ps at an
attribute address register. Both came from the two end pockets between an
outer SRAM and the core edge. The pocket logic could leave only
southwards, so its wires to the SRAM's pins crossed the SRAM, and the
placer had put the address logic in the west pocket and its register in
the east one, 116 um apart over the SRAM row, where no repair buffer can
stand::

    u_memories/attribute_address\[3\]$_DFF_P_ D  SDFHx1  at x = 126.8 um
    u_memories/_425_                      Y  AO21x2  at x = 10.2 um

The outer SRAMs now stand against the core edges, and the 23.04 um that
the row leaves is one gap between the geometry and patch pairs, where only
SRAM backs face the logic.

.. list-table::
   :header-rows: 1

   * - Lane
     - Global route overflow
     - Detailed route violations
   * - runs/r09, end pockets
     - 193
     - 36 after pass 10
   * - lane_v1, one gap (RTL of 2df38b8)
     - 0
     - 0 after pass 10
   * - This run, one gap (RTL of df8cc3f)
     - 0
     - 0 after pass 10 (8 after pass 0's repair passes, 37 minutes)

.. figure:: ../doc/images/pru_lane_route.png

   The routed lane: the SRAMs along the north edge, with the logic gap
   between the geometry pair (west) and the patch pair, and the pins along
   the south edge.

.. figure:: ../doc/images/pru_top_route.png

   The routed top: the AXI pins on the north edge over the spine's middle,
   the point pins on the south edge, the passing-bus stages in the two
   channels.

The outlines were computed from the cell area at every floorplan. They are
now the frozen sizes (``LANE_CORE_SIZE``, ``TOP_LANE_CHANNEL``), which the
locked die-area goals hold, and the floorplan logs report the utilization
that results: 53.9% of the lane's free area (target 54%), and 53.9% of the
top's free rows on the placed top (target 52%; the 981 flops added at the
top account for the difference).

The lane's clock tree
---------------------

The SDCs now limit clock-path slew to 75 ps. Probes on the placed lane
(``make probe-tree-lane``, worst clock-pin slew on placement estimates):

.. list-table::
   :header-rows: 1

   * - Probe
     - Settings
     - Register arrivals (ps)
     - Worst clock-pin slew (ps)
     - Hold before repair (ps)
   * - A
     - builder's clusters, 50 um wires, ``ICGx3``
     - 346.5 to 449.1
     - 63.8
     - -88.1
   * - F
     - 16 sinks within 25 um, 30 um wires
     - 308.2 to 487.3
     - 50.2
     - -143.5
   * - G
     - builder's clusters, 30 um wires
     - 366.6 to 470.0
     - 52.9
     - -81.1

The flow takes G. The first two starts of the tree step failed with
RSZ-0060 (hold repair at its buffer limit, 6,106 and 6,130 buffers). The
first had F's clusters. In the second, hold repair stalled at -50.5 ps on
``reset_n``, the lane's reset register, whose clock comes 115 ps after the
mean arrival that the port budgets count from, while 6,634 other endpoints
took the rest of the buffers. Buffering the SRAMs' hung clock wires over
60 um was ruled out as the cause: over 100 um, as in runs/r09, the SRAMs
still came 87 to 96 ps later than wanted. The third start held the repair
margin to 8 ps (the flat-timing allowance of 4 to 6 ps) and allowed 30% of
the cells as buffers: 5,065 hold endpoints took 5,390 buffers.

The SRAMs hang 87 to 96 ps late (runs/r09: 60 to 77 ps), so each of their
inputs needs about 140 ps of hold delay. That is where most of the hold
buffers go, and it is left for the next run: an early tap of their own for
the SRAMs.

Repair on the global route, incrementally
-----------------------------------------

The route step now repairs on the guides and reroutes only the nets that
the repair and the legalizer changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - lane_v1
     - first global route
     - 0
     - -8.7
     - -126.0
     - -6.6
   * - lane_v1
     - after the repair (87 slew buffers, 201 hold buffers, 82 s)
     - 0
     - -8.5
     - -49.3
     - +11.7
   * - pru_lane
     - first global route
     - 0
     - +47.2
     - 0
     - -13.6
   * - pru_lane
     - after the repair (64 slew buffers, 497 hold buffers)
     - 0
     - +3.8
     - 0
     - +7.2
   * - pru_top
     - first global route
     - 0
     - -178.2
     - -11,772.2
     - -63.2

On the lane the step took 13 minutes, where the repair and second full
route of runs/r09 took most of an hour.

The top's route
---------------

After the repair on its guides (333 slew buffers, the setup repair down to
one endpoint at ``scan_out[27]``, 1,565 hold endpoints) and the
incremental reroute, the route step's own reading was setup -132.8 ps (TNS
-40,666.6 ps) and hold -2.2 ps with 0 overflows. A session of its own on
the same database and guides (``make probe-guides-top``) read::

    worst slack max -5.0
    worst slack min -36.8
    pt_data[349] (output)                                  -5.02 (VIOLATED)
    gen_lane[3].u_lane/scan_in[2] (pru_lane)              -36.79 (VIOLATED)
    u_pass_stage1/u_payload/data_out[289]$_DFF_P_/D       -21.30 (VIOLATED)

so the step's own reading is again stale after a reroute, and the detailed
route was started on the fresh one. Under ``make -j2`` the stage's steps
would have run out of order (see the lane), so the route step's make was
stopped once its global route was written, and the detailed route, fill
cells and copy ran alone in order (seven threads). The stamps of the tree
and route stages were then written by ``make -t route-top``, since both had
run on the committed files of that key.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (minutes)
   * - 0
     - 31,977
     - 34
   * - 1
     - 8,134
     - 37
   * - 2
     - 7,008
     - 19
   * - 3
     - 846
     - 10
   * - 4
     - 98
     - 3
   * - 5, 6
     - 44, 44
     - 4
   * - 7
     - 6 (recheck markers on M2 to M4)
     - 13

The detailed route took 2 hours 8 minutes at a peak of 21.4 GB, against
261 violations after pass 7 in runs/r08, where the spine's VSS M5 straps
ran up to the north lane row's pin edge.

The top's final stage wrote its GDS with the lanes' GDS, and a sign-off
run of the checks that judge the layout without the function and decks
(``signoff run -j 6 signoff/pru_top.toml --only
slack,clocks,electrical,routing,lvs,macros,ir``) read::

    open setup/func/SS: -0.1749 ns, u_fetcher/skid_valid_q$_SDFF_PN0_/QN to u_fetcher/gen_job[1].u_job/u_geometry_address/data_out[11]$_DFF_P_/D; 705 of 23997 endpoints miss
    open output_setup/func/SS: -0.14702 ns, gen_lane[5].u_lane/scan_out[1] to scan_out[21]; 18 of 1091 endpoints miss
    open hold/func/FF: -0.028651 ns, scan_in[12] to gen_lane[3].u_lane/scan_in[0]; 207 of 23616 endpoints miss
    open slew/func/SS: 619 pins over; worst gen_column[2].u_cfg_stage/cfg_coef[48]$_DFF_P_/D 0.6583 ns
    error run: yosys exited with 1: .../layout/final.v:53879: ERROR: Cannot add cell `\clock_bus_142_north_1' because a signal with the same name was already created

Routing, LVS, macros and clocks passed, and their pending rows from
runs/r08 were removed. The clocks check found every port register within
its bar at every corner (core_clk 28.9 ps, bus_clk 25.5 ps and ring_clk
15.7 ps at SS, against 174.3 and 102.6 ps in runs/r08) and a worst
clock-pin slew of 49.1 ps at TT (289.7 ps in runs/r08). The setup path runs from the fetcher's skid register through a
placement buffer and an ``INVx6`` that drive 21 and 11 loads (73 and
41 fF), where the repaired global route had read -5.0 ps; why the
extracted wires read 170 ps worse than the guides was not examined. The ir
check stopped because the trunk script gave each buffer and
its output net one name, which a Verilog netlist cannot hold; the scripts
name the nets apart since commit e78e7ef, after this layout was made.

The top's clock
---------------

The top builds its own trunks before the tree builder (``clock_trunk.tcl``,
derived in the plan). On the placed top its tree step gave setup +0.5 ps
and hold +10.0 ps (the margin), with 3,867 hold buffers, against 6,655 in
runs/r09. 428 clock gates took the drive of ``ICGx3``.

The lane through sign-off
-------------------------

The first whole run on this lane checked a final database that still held
the routed lane of runs/r09: under ``make -j2`` the flow's fill-cell step,
which names no order against the detailed route, ran on the previous
route's database while the new route ran. The Makefile now runs each
stage's steps with ``-j1``; the fill-cell step and the final stage were run
again, and the whole run repeated (``make signoff-lane
SIGNOFF_FLAGS=--record``)::

    SIGNOFF OPEN pru_lane (not signed off): 25 passed; open: slack, clocks, electrical; ...
    open setup/func/SS: -0.009204 ns, fill_data[169] to u_attribute_fill/buffer_data[681]$_DFF_P_/D; 1 of 12942 endpoints miss
    open hold/func/FF: -0.001611 ns, u_memories/attribute_data[25]$_DFF_P_/QN to u_memories/u_patch_bank0/u_ram/wd_in[25]; 2 endpoints miss
    open port_skew/func/SS/core_clk: 0.068377 ns (at most 0.05), 74 of 3136 port registers over
    open slew/func/SS: 5 pins over; worst u_geometry_fill/buffer_data[51]$_DFF_P_/SI 0.3441 ns

.. list-table::
   :header-rows: 1

   * - Check
     - runs/r09
     - This run
   * - slack, setup at SS
     - -18.3 ps (36 endpoints), ``fill_kind[0]`` to a clock gate's enable
     - -9.2 ps (1 endpoint), ``fill_data[169]`` to a beat-buffer register
   * - slack, hold at FF
     - +0.7 ps
     - -1.6 ps (2 endpoints, SRAM write data), with an 8 ps repair margin
   * - electrical, data slew at SS
     - 88 pins, worst 740.1 ps
     - 5 pins, worst 344.1 ps
   * - clocks, clock-pin slew at TT
     - 97.8 ps at 19 pins
     - passes
   * - clocks, port skew at SS
     - passes
     - 68.4 ps (74 of 3,136 port registers)
   * - routing
     - 36 violations
     - passes
   * - lvs
     - one short
     - passes
   * - drc
     - passes (36 of 140 windows)
     - passes (36 of 140 windows)
   * - power
     - 46.09 mW
     - 45.88 mW

The project's checks on this lane: all four chains shift (1,565 to 1,566
flops), SLVT is 18.99% of 34,505 logic cells, the IR check on the bump plan
reads 0.60% against the lane's 1% share, and the clock-slew check reads
97.1 ps at SS and 81.5 ps at FF at the inputs of the SRAMs' own clock
buffers, over the SDCs' 75 ps at 8 pin edges at SS. Those inputs end the
hung wires of 50 to 90 um, which are left unbuffered (see above).

A detailed route of the top of runs/r09 on its written guides (the earlier
flow and lane LEF), started at the beginning as a fallback layout, was
killed by the system in its first pass (signal 9 at 19.2 GB) while the
lane's validation route and another route ran beside it. Nothing of it was
used.

What was not run
----------------

The top's whole sign-off run (drc, power, the function checks), flat
timing, views and own checks were not run. The SRAMs'
early tap and the ECO stage on this lane were not run.
