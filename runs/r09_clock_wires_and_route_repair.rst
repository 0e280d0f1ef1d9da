Buffered clock wires and a repair on the global route
=====================================================

Runs: the lane from its clock tree through GDS and a whole sign-off run on
the flow of commits a4a3dd0 to c943d6d, which the later commits leave
unchanged for the lane; the top from its floorplan through its route step's
repair on the flow of commits a4a3dd0 to ae053b9. RTL of commit 2df38b8,
with the read tracker's change of commit b2e4e40 at the top. Seven threads
for each level's route, four for probes. Timing is at SS for setup and at
FF for hold.

Why the routed top missed hold and setup
----------------------------------------

The worst hold path of the top's sign-off run in runs/r08 (-235.0 ps, lane
``point_data`` into the merger's queues) shows the clock's two branches at
the fast corner::

    launch   core_clk (in)                          0.0392
             delaybuf_39 .. 44, clkbuf_macro_0      0.2479  gen_lane[0].u_lane/core_clk
    capture  core_clk (in)                          0.1954  (229 um to the root buffer)
             ... wire8574 -> clkbuf_leaf_3          0.2659  (210 um to the leaf buffer)
             u_merger/.../data_out[49]/CLK          0.7388

The tree builder leaves the wire from the clock port to its root buffer,
and from each branch to its leaf buffers, unbuffered. On the routed top
these ran to 229 um (port to root, 6.1 kOhm and 66 fF in sign-off's SPEF),
210 um (a branch to the merger's leaf buffers) and 222 um (``bus_clk``). A
wire's delay is the same at every corner, while the lanes' taps beside the
port are buffers, so the lanes came 156 ps early at FF against the top's
registers. The same long wires put 561 ps of slew on a leaf buffer's input.

The tree builder itself stopped its H-tree after two levels, since its
stop test counts clusters (47 clock-gate and 45 register clusters, 15 at
most a leaf region), and each leaf region was 190 um wide.

Tree probes
-----------

``make probe-tree-top`` and ``make probe-tree-lane`` (``scripts/probe_tree.tcl``)
build the tree on the placed database with other arguments and report the
clock nets' longest driver-to-sink distance, the register arrivals and the
timing before repair (placement estimates). Each probe takes about a
minute.

.. list-table:: Top (placed database of runs/r08)
   :header-rows: 1

   * - Probe
     - Arguments added to the flow's
     - Clock nets over 50 / 100 um
     - core_clk register arrivals (ps)
     - Setup skew (ps)
     - WNS before repair (ps)
   * - A
     - none (the flow's tree)
     - 24 / 10
     - 677 to 829
     - 310.5
     - -328.6
   * - B
     - ``-num_static_layers 6``
     - 28 / 11
     - 625 to 793
     - 318.2
     - -234.4
   * - C
     - ``-distance_between_buffers 60 -branching_point_buffers_distance 30``
     - 27 / 11
     - 747 to 920
     - 376.6
     - -330.9
   * - F
     - smaller clusters, ``-distance_between_buffers 40``, 50 um wire limit
     - 9 / 1
     - 789 to 1,053
     - 380.6
     - -269.8
   * - J
     - ``-no_insertion_delay``
     - 14 / 9
     - 499 to 730
     - 238.5
     - -147.7
   * - L
     - 50 um wire limit
     - 8 / 0
     - 577 to 813
     - 298.1
     - -207.4
   * - M
     - ``-no_insertion_delay``, 50 um wire limit
     - 5 / 0
     - 462 to 708
     - 289.3
     - -150.7
   * - N
     - ``-no_insertion_delay``, 35 um wire limit
     - 0 / 0
     - 581 to 886
     - 333.6
     - -176.0

The "wire limit" is ``repair_clock_nets -max_wire_length`` after the tree.
The setup skew is the tree builder's own worst (``report_clock_skew``),
between a clock gate's clock pin and a register of its domain. The builder's
balancing on the clock gates' insertion delay held the register tree about
290 ps behind the gates' clock pins, and the top's worst setup path was a
gate's enable. The flow takes M: ``-no_insertion_delay`` and a 50 um limit.
``-balance_levels`` changed nothing (G, same as A).

.. list-table:: Lane (placed database of runs/r07)
   :header-rows: 1

   * - Probe
     - Arguments added to the flow's
     - Clock nets over 50 um
     - Register arrivals (ps)
     - Setup skew (ps)
     - WNS / hold before repair (ps)
   * - LA
     - none (the flow's tree)
     - 9
     - 377 to 468
     - 294.5
     - -196.8 / -85.8
   * - LB
     - ``-no_insertion_delay``, 50 um wire limit
     - 1
     - 263 to 465
     - 237.1
     - -199.7 / -123.8
   * - LC
     - 50 um wire limit
     - 1
     - 365 to 455
     - 278.2
     - -201.2 / -77.0

The lane takes LC, the wire limit alone.

Hanging the lanes and SRAMs on the tree
---------------------------------------

With the port's wire buffered, the step after the tree found no tap early
enough for the top's lanes among the nets named after the clock, and hung
every lane on the root's net through 81 to 225 um; the lanes came 52 to 153
ps later than wanted. Two changes followed, each tried on the tree step
alone:

* every net that a chain of buffers joins to the clock's port is a
  candidate, whatever its name;
* the score counts the wire to the pin as delay (about 1 ps a micron, read
  from the late lanes and the lane's SRAMs, which came 60 to 77 ps late
  through 54 to 73 um).

On the top the lanes now hang on the port's buffered wire, at 152.1 to
283.5 ps against 213.0 wanted. On the lane, counting the delay hung the
SRAMs on leaf nets at their targets, but the registers on those nets moved,
and hold repair stopped at 6,172 buffers with -31.3 ps (RSZ-0060); the lane
keeps its former score. Buffering a hung pin's wire at the tree's 50 um
limit made hold repair take 3,552 buffers instead of 1,284, so hung wires
are buffered only over 100 um.

After the tree step (placement estimates):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - pru_lane
     - -4.5
     - +15.0
     - 1,284
   * - pru_top
     - +0.8
     - +10.0
     - 6,655 and 99 on the shift paths

The lane through sign-off
-------------------------

The route step now repairs on the global route's wires and routes again in
full (``ROUTE_REPAIR_TCL``):

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Global route (runs/r08)
     - 169
     - -13.4
     - n/a
     - n/a
   * - Global route
     - 194
     - -30.2
     - -188.3
     - -24.7
   * - Repair: 66 slew misses (112 buffers, 25 resized), setup, 554 hold endpoints
     - n/a
     - -7.8
     - -78.4
     - +13.5
   * - Second global route
     - 193
     - -17.6
     - -131.7
     - -7.0

The detailed router went from 15,314 violations after pass 0 to 36 after
pass 10 (23 in runs/r08), all on M4 over the west geometry SRAM, where the
earlier ones lay.

.. figure:: ../doc/images/pru_lane_route.png

   The routed lane (SRAMs along the top edge, pins along the bottom). The
   router's markers lie over the west geometry SRAM.

``make signoff-lane SIGNOFF_FLAGS=--record`` (21 passed, recorded in
runs/signoff.csv) against runs/r08:

.. list-table::
   :header-rows: 1

   * - Check
     - runs/r08
     - This run
   * - slack, setup at SS
     - -16.8 ps (25 endpoints)
     - -18.3 ps (36 endpoints, -237.8 ps in all), fill_kind[0] to a fill-buffer clock gate's enable
   * - slack, hold at FF
     - -35.8 ps (33 endpoints)
     - +0.7 ps, passes
   * - electrical, data slew at SS
     - 170 pins, worst 666.1 ps
     - 88 pins, worst 740.1 ps at u_memories/attribute_address[3]/D
   * - clocks, clock slew at TT
     - 222.4 ps at 20 pins
     - 97.8 ps at 19 pins (u_access/access_u)
   * - routing
     - 23 violations
     - 36 violations (33 shorts); the trace finds 14 shorts to VDD or VSS
   * - drc
     - 3 markers
     - passes (36 of the die's 140 windows, as the check samples)
   * - lvs
     - one short
     - one short, VDD to VSS to geometry_read_data[38] and [7]
   * - power
     - 45.98 mW
     - 46.09 mW

The run ended FAIL only on drc, whose pending row no longer fails; the row
is removed, and every other miss of the run has its row. The run was not
made again after that.

The project's checks on the routed lane: the shift simulation passes all
four chains (1,559 to 1,560 flops), SLVT is 17.34% of 36,917 logic cells,
the IR check on the bump plan reads 0.57% against the lane's 1% share, the
near-point latency is 9 cycles, and the clock-slew check reads a worst
clock-pin slew of 133.6 ps at SS and 126.4 ps at FF (8,855 clock-tree pins,
all annotated; at a leaf buffer of u_color's product clock) and fails for
want of an SDC limit, as before::

    check-clock-slew: func/SS: 8855 clock tree pins read, 0 of them on nets without parasitics
    check-clock-slew: func/SS: worst slew 133.6 ps (rise) at clkbuf_leaf_11_u_color/product_clock/A (BUFx12_ASAP7_75t_R, tree) of core_clk
    check-clock-slew: func/SS: FAIL the SDC sets no clock-path set_max_transition for both edges of clock core_clk

The lane's sign-off run, in excerpt (each line cut at its pending reason,
and the long lines at "..."):

.. code-block:: text

    OPEN  lvs          6 of 7 items passed, 147 s
            fail shorts: 1 shorts: VDD to VSS to geometry_read_data[38] to geometry_read_data[7]
    OPEN  electrical   7 of 13 items passed, 185 s
            fail slew/func/SS: 88 pins over; worst u_memories/attribute_address[3]$_DFF_P_/D 0.7401 ns (at most 0.32), ...
    OPEN  slack        35 of 36 items passed, 188 s
            fail setup/func/SS: -0.018285 ns (at least 0), fill_kind[0] to u_attribute_fill/gen_buffer[1].gen_slice[4].u_slice_gate/u_gate/ENA; 36 of 12896 endpoints miss, by 0.2378 ns in all
    OPEN  clocks       8 of 10 items passed, 1075 s
            fail slew/func/TT: 97.806 ps (at most 60), u_access/access_u[3]$_DFF_P_/CLK; 19 of 6239 pins over
    OPEN  routing      4 of 8 items passed, 1140 s
            fail rules/Short/M4: 33 in .../routing/violations.txt: VDD and geometry_read_data[38] at 14.393 60.492 um, ...
            fail shorts: 14 shorts: VDD to u_geometry/u_local_gate/delaynet_8_core_clk on M4 at 15.756 53.532 um, ...
    FAIL  drc          3 of 4 items passed, 1465 s
            fail pending/*: nothing fails under the pending row pru_lane:drc: remove the row

The top's route
---------------

The top was placed again on its new power grid, whose M8 pairs now sit in
the middle of the spine (M8 offset 2.231 um, against 9.854 um), so that no
VSS M5 strap of the spine runs up to the north lane row's pin edge, where
the detailed router of runs/r08 left its 261 violations.

Its first global route gave 0 overflows, setup -224.8 ps (TNS -50,520.5 ps)
and hold -78.9 ps on the guides, against -230.4 ps and -235.1 ps in
runs/r08. The repair on the guides then ran:

.. list-table::
   :header-rows: 1

   * - Repair
     - Time
     - Result on the guides
   * - Slew and capacitance
     - 6 minutes
     - 370 slew misses, 357 buffers in 329 nets
   * - Setup (349 endpoints)
     - part of the next row
     - -69.4 ps, TNS -8,358.7 ps
   * - Hold (2,739 endpoints)
     - 73 minutes with the setup repair, 2,790 iterations
     - +10.0 ps (the margin), 0 left
   * - Shift-path hold
     - under a minute
     - no violation

The legalization after it then failed (DPL-0036): ten of the slew repair's
buffers on the passing bus's second stage, in the 5.7 um channel between
two lanes, found no site within the legalizer's default reach of 27 um.
Nothing of that session was written. The top's repair now legalizes with a
reach of 100 um and bounds each repair at 3,000 iterations, and the route
was started again from the same tree:

The second start repeated the first global route and repair exactly
(repair_design 513 s, repair_timing 4,839 s with the setup and hold passes,
55 hold buffers in its last pass, no shift-path violation), legalized with
a largest move of 73.2 um, and routed again in full, with 0 overflows.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - First global route
     - 0
     - -224.8
     - -50,520.5
     - -78.9
   * - Repair on its guides
     - n/a
     - -69.4
     - -8,358.7
     - +10.0
   * - Second global route, read in the route step's session
     - 0
     - -212.3
     - -47,183.4
     - -113.0
   * - Second global route, read in a session of its own
     - 0
     - -2.8
     - -5.1
     - -25.0

The route step's own reading after the second route disagrees with a
session of its own on the same database and guides
(``make probe-guides-top``, ``scripts/probe_guides_timing.tcl``). That
step's log holds over 1,000 EST-0026 warnings (a pin without a route) from
between the repair and the second route's end, so its last estimate is
taken as stale, and the fresh reading stands. On it, the worst setup path
is u_merger's slot 5 select register (-2.8 ps at SS), and the worst hold
paths are a scan input into a merger queue (-25.0 ps at FF) and a passing
bus output (-10.7 ps at SS).

The run was stopped at the start of its detailed route, on the route
step's own reading, before the fresh one was made; the detailed route
would have taken about 85 minutes more. So the top has no detailed route,
final layout, sign-off run or flat timing on this flow. Its global route
and guides are written (5_1_grt.odb, route.guide), but the route stage's
stamp is not, and a new make starts that stage again.

What was not run
----------------

* The top's detailed route, final stage, sign-off run, flat timing, views
  and own checks on this flow. The top's figures elsewhere remain those of
  runs/r08.
* The ECO stage, which the final stage does not read.
* A top route on the lane LEF whose obstructions cover the whole die. The
  abstract writes them so since commit f190332; on the lane of this run, the
  LEFs written from the database with its tree and from the routed database
  are then the same file (``diff`` finds no difference but the date line),
  as sign-off's macros check asks of the LEF the top is made with.
* A clock-path slew limit in the SDCs, which the clock-slew check needs and
  the clocks check's 60 ps calls for: not added, since it changes the
  constraints of every stage at both levels.
