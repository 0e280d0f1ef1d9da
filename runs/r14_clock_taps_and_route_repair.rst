SRAM clock taps and port registers on the lane, a second route repair at the top
=================================================================================

Runs: the lane from its clock tree to GDS on the flow of commit f22f1e0
(the clock changes of commit 382fd21), with the ECO stage of runs/r13 at
the end (commit cd5ebc5); the top from placement on the flow of commits
1ed1cb1 and 93a9c16, on the lane's tree views of this run. The lane ran
with four threads and the top with seven. The clock experiments below ran
on a copy of the placed lane of runs/r11, one tree step each (about four
minutes), and were read on placement estimates at SS by the tree step's
own report and ``make probe-port-skew-lane``.

The lane's SRAM clocks
----------------------

On the lane of runs/r11 each SRAM's clock buffer stood at its pin and took
80 to 94 um of wire from a loaded tree net. The project's clock-slew check
read 97.1 ps at SS at those buffers' inputs, over the SDCs' 75 ps, and the
SRAMs were clocked 87 to 96 ps after their target, which is 60 ps ahead of
the registers' mean. Each SRAM now gets a second buffer within 15 um of
its tap net's driver, which drives the long wire alone, and the buffer at
the pin drives the SRAM's 25 fF clock pin. The net is chosen 110 ps ahead
of the target, the delay of the pair and the wire between them.

.. list-table:: Tree step on the placed lane, SS, placement estimates
   :header-rows: 1

   * - Tree step
     - SRAM clock against target
     - Slew at the pin buffer's input
     - Hold buffers after the tree
   * - runs/r11 (one buffer at the pin)
     - 87 to 96 ps late
     - 97.1 ps at sign-off's SS parasitics
     - 5,390
   * - One buffer near the tap, none at the pin
     - 88 to 112 ps late
     - 127 to 157 ps at the SRAM's pin
     - not read
   * - Both buffers, net chosen 60 ps ahead
     - 46 to 65 ps late
     - 21.8 to 41.6 ps
     - 5,156
   * - Both buffers, net chosen 110 ps ahead (this run)
     - 10 ps early to 10 ps late
     - 21.1 to 41.7 ps
     - 5,050

Port registers
--------------

Sign-off holds the registers on port paths within 50 ps of their mean
clock arrival. On the lane of runs/r11 it read 68.4 ps at SS, the latest
being the attribute beat buffer's first slices, three buffer levels below
their clock gates. ``make probe-port-skew-lane`` traces the same 3,136
registers as sign-off (scan_en held low) on the tree step's database and
reports their spread.

.. list-table:: Port registers' clock arrival against their mean, SS, placement estimates
   :header-rows: 1

   * - Tree step
     - Earliest
     - Latest
     - Over 50 ps
     - Hold buffers
   * - runs/r11
     - -50.7 ps
     - +60.2 ps
     - 73
     - 5,390
   * - Late clock gates moved to earlier tree nets (dropped)
     - not read
     - +86.2 ps
     - not read
     - 5,896
   * - Leaf clusters of 30 sinks within 60 um
     - -65.5 ps
     - +50.6 ps
     - 34
     - 5,039
   * - and port registers over 40 ps ahead delayed
     - -33.0 ps
     - +50.2 ps
     - 2
     - 5,008
   * - over 20 ps ahead
     - -34.9 ps
     - +47.4 ps
     - 0
     - 5,037
   * - over 10 ps ahead (this run)
     - -37.7 ps
     - +44.5 ps
     - 0
     - 5,140

Moving a late gate to an earlier tree net hung it on a long wire, and its
registers came later than before, so that step was dropped. The tree
builder's ``-balance_levels`` is obsolete in this version (CTS-0132) and
changed nothing. The worst register clock-pin slew with the larger
clusters is 45.5 ps at SS on placement estimates.

The lane to sign-off
--------------------

The lane's tree step on this run reproduced the experiments' last line:
the SRAMs clocked between 4 ps early and 21 ps late against 359.7 ps, their
pin buffers' inputs at 21.0 to 41.5 ps, 581 port registers on 70 nets
delayed, and 5,140 hold buffers. The route step read +9.4 ps and hold
+0.7 ps after its repair on the global route, and the detailed route ended
with 0 violations after pass 7. The ECO stage of runs/r13 then changed 301
of 36,284 cells (300 buffers added, one removed) and routed the lane again
with 0 violations::

    33230 more signal nets lose their wires; 1119 clock nets keep theirs
    The detailed route changed the wires of 67 of 1119 clock nets
    Routing violations after the ECO: 0, of which 0 lie within 1 um of the route stage's 0 and 0 elsewhere
    After the ECO, slow: setup WNS 23.3 ps, TNS 0.0 ps; hold WNS 29.8 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 195.9 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps

The whole sign-off run (``make signoff-lane SIGNOFF_FLAGS=--record``, after
the lane's three pending rows were removed) ends::

    SIGNOFF PASS pru_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The lane at sign-off
   :header-rows: 1

   * - Figure
     - runs/r11
     - This run
   * - Setup at SS
     - -9.2 ps
     - +22.9 ps
   * - Hold at FF
     - -1.6 ps
     - +5.0 ps
   * - Port skew, core_clk at SS
     - 68.4 ps
     - 44.3 ps
   * - Clock-pin slew at TT
     - 48.2 ps
     - 45.1 ps
   * - Data pins over the slew limit
     - 5 at SS
     - 0
   * - Routing violations, drc
     - 0, 0
     - 0, 0
   * - Static IR drop
     - 0.26%
     - 0.26%
   * - Power at SS
     - 45.88 mW
     - 45.56 mW

The first whole run of this layout failed only on the three stale pending
rows (slack, clocks, electrical), each of which no longer covered a miss.

The kit update on this lane
---------------------------

``make kit-eco-lane`` took the lane above as the frozen database. Its
full route on the guides now keeps the clock nets' wires, as the ECO stage
does (commit 7d8905f)::

    kit-eco: 3875 banned instances: 3710 swapped to x2, 165 gates replaced by 165 cells and 165 inverters
    kit-eco: 34057 signal nets lose their wires and are routed again on their guides; 1119 clock nets keep theirs
    kit-eco: routing violations after the full route on the guides: 0

.. list-table:: The kit-update ECO on the lane
   :header-rows: 1

   * - Figure
     - runs/r12 (lane of runs/r09)
     - This run
   * - Banned instances replaced, left
     - 3,812, 0
     - 3,875, 0
   * - Changed beyond them (``make kit-eco-checks-lane``)
     - 1.03%
     - 0.49% (166 added, 2 reconnected)
   * - Routing violations
     - 85
     - 0
   * - Setup at SS on the updated kit, before and after
     - -37.4 ps, -38.1 ps
     - +12.7 ps, +19.0 ps
   * - Hold at FF on the updated kit, before and after
     - -0.4 ps, -3.6 ps
     - +6.7 ps, +2.4 ps

The timing is the ECO's own extraction with the updated rules
(``make eco-timing-lane``). Its sign-off run (``make signoff-lane-eco
SIGNOFF_FLAGS=--record``) passes slack, clocks, routing, LVS, drc and the
frozen check, and fails on slew alone::

    fail slew/func/SS: 4 pins over; worst u_geometry_fill/_7389_/A 0.335 ns (at most 0.32), u_geometry_fill/_5735_/A 0.3312 ns (at most 0.32)
    SIGNOFF FAIL pru_lane_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The ECO's session read no pin over the limit before its route. Its repair
has no slew margin, where the ECO stage repairs 5% under the limit for the
same effect of the full route (runs/r13). That margin is the next change;
it was not run here.

The top's setup reading
-----------------------

The fresh probe of the repaired guides of runs/r11 read -5.0 ps, and
sign-off read -174.9 ps on the routed top. The probe was wrong: it gave
the worst path's place-buffer net 16.4 fF, where sign-off extracted
73.1 fF from the routed net, which runs on M6 and M7 over the south lane
row as its guides do. The route step's own session read -38.2 ps after its
repair and -132.8 ps after routing the 6,095 nets that the repair and the
legalizer changed (TNS -9,341 to -40,667 ps)::

    Timing on the global route after the repair
    worst slack max -132.8
    worst slack min -2.2
    tns max -40666.6

The top's route step now repairs a second time on the routes of the first
repair's changes. The worst path also ran through two buffers of a planned
control tree on a data net (about 150 ps); the trees are now built for
scan_en and the resets only, and the slew repair on the guides aims 20%
under each limit, since 497 of the 619 slew misses at sign-off were within
20% of it.

The top's route step on this run read, in its own session (SS setup, FF
hold, on the global route's wires)::

    Timing on the global route
    worst slack max -315.0
    worst slack min -91.8
    tns max -15148.4
    Timing on the global route after the first repair
    worst slack max -264.9
    worst slack min -2.0
    tns max -5629.6
    Timing on the global route after the repair
    worst slack max -134.9
    worst slack min 5.9
    tns max -4596.4

.. list-table:: The top's route step, setup at SS and hold at FF
   :header-rows: 1

   * - Point
     - runs/r11
     - This run
   * - After the tree, placement estimates
     - not read
     - +6.3 ps, hold +10.0 ps
   * - First global route
     - -178.2 ps (TNS -11,772 ps), hold -63.2 ps
     - -315.0 ps (TNS -15,148 ps), hold -91.8 ps
   * - First repair, before its changes are routed
     - -38.2 ps
     - -44.2 ps, 2,495 hold endpoints repaired in 71 minutes
   * - After routing the changed nets
     - -132.8 ps (TNS -40,667 ps), hold -2.2 ps (6,095 nets)
     - -264.9 ps (TNS -5,630 ps), hold -2.0 ps (11,719 nets)
   * - Second repair, before its changes are routed
     - not run
     - -88.9 ps (5 endpoints, a scan input into lane 1)
   * - After routing its changes
     - not run
     - -134.9 ps (TNS -4,596 ps), hold +5.9 ps (4,264 nets), 9 overflows

The second repair took TNS down by nine tenths and left hold positive,
but each incremental route still costs the repaired paths 50 to 200 ps.
The nets that the repair changes are routed last, around the routes that
the rest already hold, and the worst of them leave the spine for M6 and M7
over a lane row, as the fetcher's place-buffer net of runs/r11 did. The
timing swing from the tree step's placement estimates to the first global
route (+6.3 to -315.0 ps, hold +10.0 to -91.8 ps) is the larger problem and
was not traced further in this run.

The detailed route of this run then ended with 285 violations after pass 7
(43,823, 12,554, 10,692, 951 and 495 after passes 0 to 4), where the top
of runs/r11 ended with 6. The second repair's route had left 9
global-route overflows; whether they and its 351 added buffers cause the
violations was not traced.

A sign-off run of the top's slack, clocks, slew and routing
(``signoff run signoff/pru_top.toml --only slack,clocks,electrical,routing``
on the final database of this run) reads::

    fail setup/func/SS: -0.16527 ns (at least 0), u_distributor/u_data/data_out[380]$_DFF_P_/QN to gen_lane[3].u_lane/fill_data[380]; 361 of 23997 endpoints miss, by 13.51 ns in all
    fail output_setup/func/SS: -0.044568 ns (at least 0), u_merger/gen_queue[5].u_queue/u_fifo/gen_entry[1].u_entry/data_out[54]$_DFF_P_/QN to scan_out[27]; 4 of 1091 endpoints miss
    fail hold/func/FF: -0.019091 ns (at least 0), u_pass_stage1/u_payload/data_out[34]$_DFF_P_/QN to u_pass_stage2/u_payload/data_out[34]$_DFF_P_/D; 107 of 23616 endpoints miss
    fail slew/func/SS: 241 pins over; worst place8068/A 0.9684 ns (at most 0.32)

.. list-table:: The top after routing, sign-off
   :header-rows: 1

   * - Figure
     - runs/r11
     - This run
   * - Setup at SS
     - -174.9 ps, 705 endpoints
     - -165.3 ps, 361 endpoints
   * - Output setup at SS
     - -147.0 ps
     - -44.6 ps
   * - Hold at FF
     - -28.7 ps, 207 endpoints
     - -19.1 ps, 107 endpoints
   * - Slew pins over 320 ps at SS
     - 619, worst 658.3 ps
     - 241, worst 968.4 ps
   * - Routing violations
     - 6
     - 285

The clocks check fails on one register: ``u_pass_stage2/valid_q`` is
clocked 71.2 ps after the mean of the 1,201 bus_clk port registers at SS,
against 62.5 ps; every other clocks item passes. The run
halved the setup and hold misses and the slew pins, but it does not close
the top, and its routing is worse. The next run of the top has to start
from the tree step's estimates, which put the first global route 321 ps
and 102 ps away from them, and must route its repairs without the
detours of the incremental routes.

.. figure:: ../doc/images/pru_top_route.png

   The routed top of this run. The detailed route's violations (white
   crosses) lie in the spine between the two channels, under the AXI
   pins.

