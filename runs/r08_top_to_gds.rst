The top to GDS, and the ECO on a routed database
================================================

Runs: both levels from the tree through GDS on commits f0bdcd6 to c5defb9
(RTL of commit 2df38b8), seven threads for the top and the lane's route,
four for probes, from the databases of runs/r07 where a stage's files had
not changed. Timing is at SS for setup and at FF for hold.

The top's detailed route
------------------------

The top's route in runs/r07 stopped after its last pass with DRT-0300
(preferred access point not found) before it wrote its database. A pin
access on that route stage's global-route database alone stopped the same
way in 2.5 minutes::

    [ERROR DRT-0300] Preferred access point is not found

The global route counted the lane as a plain cell (runs/r07), and the pin
access that it runs first was then computed on that plain cell too. The
detailed router works on the lane as a block and could not write access
points for the instances whose points came from the plain cell. The shared
global-route script now runs the pin access on the block and counts it as
a plain cell only while the router works (``GRT_PLAIN_MASTERS``). On a
database written so, a second pin access in a new session passes.

The top's global route is unchanged (0 overflows, setup -230.4 ps, hold
-235.1 ps on its own wires), and the detailed route now ends and writes its
database. It ran to pass 7 in 1 hour 23 minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 26,067
     - 6,867
     - 5,803
     - 738
     - 325
     - 277
     - 266
     - 261

The 261 left (152 metal spacing, 68 shorts, 41 end-of-line keep-outs) all
lie on M5 at y = 100 to 120 um, along the north lane row's pin edge above
the spine, most of them against VSS.

.. figure:: ../doc/images/pru_top_route.png

   The routed top. The detailed router's markers (white) lie along the
   north lane row's pin edge.

The lane's route on the same files gave the same result as in runs/r07: 169
overflows, 23 violations after pass 10, and the same sign-off figures.

The ECO on the routed database
------------------------------

Three causes kept the ECO stage from repairing a routed database in a
session of its own:

1. On a routed design ``repair_timing`` takes its wires from the global
   router, which has no routes in a new session. It stopped with RSZ-0074
   after ``global_route -start_incremental`` and crashed in the global
   router without it. Counted as unrouted, with the placement estimate as
   its source, the design keeps the extracted parasitics on every net, and
   only the nets that the repair changes are estimated.
2. The extractor reorders the database's wires in place. In the same
   session the detailed router then read them as broken, with over 400,000
   violations in its first pass (2,997 at the same point once the
   extraction ran in a session of its own).
3. A flop's scan-enable pin lost its access point (DRT-1231) on a net that
   the repair had not touched. The stage now reroutes the nets of every
   cell beside a changed one, and on DRT-1231 reroutes the named pin's net
   and routes again.

On the routed lane the repair then works on its estimates::

    Before the repair                          setup -14.0 ps   hold -36.1 ps
    After the repair (23 buffers for slew, 504 for hold)
                                               setup -13.2 ps   hold +15.0 ps

but the reroute of 2,686 nets did not converge:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 13,513
     - 3,604
     - 3,401
     - 3,101
     - 3,090
     - 3,088

After the reroute the extracted lane read setup -30.9 ps and hold -4.2 ps.
The violations are 1,728 shorts, 986 end-of-line keep-outs and smaller
groups, between new and kept wires all over the lane. The route stage's guides kept on every net gave 12,694 after pass 0, no better.
The final stage therefore still reads the route stage's database, and the
ECO stage (``make eco-lane``, ``make eco-top``) writes its own database
beside it. The remedy left to try is to reroute every signal net from the
kept guides after the repair.

Slew on routed wires
--------------------

The lane's 170 data pins over the 320 ps limit at SS are long routed nets
that the placement estimate under-reads (attribute_address[9] is 281 um of
wire between pins 142 um apart, 9.9 kOhm, 666.1 ps). The flow's own
extraction gives the same 170 pins as sign-off's, so no repair has yet run
on routed or global-route wires. ``repair_design`` on the extracted lane
mended 56 nets in the ECO's repair. In a second build folder, two changes were
tried together on the lane: the clock tree's sink clusters held within 25
um, and a repair after the global route (design, then timing, then a full
global route again). The repair mended 62 slew misses, but the second global
route left 284 overflows and setup -33.1 ps, against 169 and -13.4 ps
without either change, and the detailed route left 70 violations after
pass 10, against 23.

The clock-slew check
--------------------

The check stopped at sign-off's SPEF because the tree builder escapes '/'
in the clock net names it derives, and a SPEF with the '|' divider writes
it bare. With the names read as the SPEF spells them, the lane reads:

.. code-block:: text

    clock core_clk: 996 nets, 8825 pins, 6245 sinks
    8825 clock tree pins read, 0 of them on nets without parasitics
    worst slew 227.9 ps (SS), 222.2 ps (FF) at u_access/access_u[3]$_DFF_P_/CLK

The check still fails, since the SDCs set no clock-path slew limit.

Sign-off of both levels
-----------------------

Whole sign-off runs on the final layouts (``make signoff-lane
signoff-top``). The lane's figures are those of runs/r07, and its run now
ends OPEN, since its misses stand in the pending list. The top's run took
64 minutes, most of it in drc (190 of the die's 946 windows). Its misses:

.. code-block:: text

    FAIL  slack        setup/func/SS: -0.35511 ns, u_fetcher/skid_valid_q to a job's clock-gate enable; 1416 of 22027 endpoints miss
                       hold/func/FF: -0.23503 ns, gen_lane[0].u_lane/point_data[49] to u_merger's queue; 3746 of 21646 endpoints miss
    FAIL  electrical   slew/func/SS: 3024 pins over; worst u_fetcher/.../u_clock_gate/u_gate/SE 1.389 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.1743 ns (at most 0.05); slew/func/TT: 289.71 ps (at most 60)
    FAIL  ir           drop/VSS: 4.2102 % (at most 2) at gen_lane[5].u_lane
    FAIL  rtl          4 of 8712 registers' next states differ: u_read_tracker.read_ready, u_read_tracker.attribute_credit_q[0] to [2]
    FAIL  gatesim      every run: pru_lane_geometry_fill.sv:295 assertion at 1 ns, before the power-up reset reached the lane
    FAIL  structure    128 constant outputs: pt_data[384] to pt_data[511]
    FAIL  drc          58 'M5 may not bend' and 24 M5 spacing at y = 119.4 um; 16 'M4 may not bend' and 16 M4 spacing
    FAIL  macros       lef/pru_lane: 11 differences from the LEF that the layout was made with
    ERROR record       runs/signoff.csv has no row for pru_top: run once with --record
    PASS  power (290.53 mW), equiv, bench, coverage, mutants, crossings, sdc and 10 more
    SIGNOFF FAIL pru_top (not signed off): 17 passed; failed: gatesim, rtl, structure, macros, ir, drc, lvs, clocks, electrical, record; open: routing, slack, levels

The gate-level runs stopped on a lane assertion that samples registers
before the reset reaches them. The bench now turns assertions on after the
power-up reset, and ``signoff run --only gatesim`` on the same layout then
passed 22 of 22. The constant outputs are the point slots that six lanes
never fill, now listed under ``[[allow]]`` (``--only structure`` passes).
The rtl check pairs registers by name. The netlist holds the attribute
credits as ``attribute_credit_q[0..2][0..7]``, where the RTL has six 4-bit
counters ``attribute_credit_q[0..5][0..3]``, so 12 RTL bits have no partner
and the three that pair differ. The equiv check passes on the same
netlist, and so do the gate-level runs.

Flat timing (``make flat-timing``, 20 minutes for four sessions):

.. code-block:: text

    func   slow  setup WNS   -537.0 TNS  -260621.6  hold WNS   -207.3 TNS  -175596.3
    func   fast  setup WNS   -131.5 TNS    -1305.0  hold WNS   -252.1 TNS  -386209.2
    shift  slow  setup WNS    698.7 TNS        0.0  hold WNS   -207.3 TNS  -175596.3
    shift  fast  setup WNS    773.5 TNS        0.0  hold WNS   -252.1 TNS  -386209.3

The worst setup paths run from the configuration registers
(``u_config/u_active``) into the lanes' coefficient registers.

The project's own checks on the final layouts: the shift simulation passes
all 31 chains of the top with its lanes, SLVT is 0.00% of the top's 46,174
logic cells, the floorplan check passes 26 of 26 items at the top and 20 of
20 at the lane, and the IR check on the bump plan passes the lane (0.58%)
and fails the top (2.58% against 2%). The clock-slew check reads 14,651
clock-tree pins of the top, all annotated, and fails for want of an SDC
limit.

What was not run
----------------

The ECO stage did not reach a clean route, so neither level has been
repaired after routing. The reroute of every signal net after a repair was
not tried. The top's route stage was made once; a second make, started by
mistake while it ran, was stopped, and the route stage's stamp, which that
make deleted as it stopped, was restored by hand after the first make's
steps had all ended.
