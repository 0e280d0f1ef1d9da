The ECO stage on the routed lane
================================

Runs: ``make eco-lane NUM_CORES=4`` and then ``make final-lane
NUM_CORES=4`` on a copy of the routed lane of runs/r11 (its route stage's
database, stamps and keys), with the ECO script of commit 958cb19 and the
final stage of commit d0b50d1. Four threads. Sign-off then ran on the final
database as ``signoff run signoff/pru_lane.toml -j 4 --only
slack,electrical,routing,clocks`` into a folder of its own, and then as a
whole run.

Why the incremental reroute broke
---------------------------------

The stage of runs/r10 destroyed the wires of the nets whose pins the repair
changed and left every other net its detailed wires. Its detailed router
stalled at 906 violations from pass 3 on, 844 of them away from the route
stage's markers, and it stopped twice before that on scan-enable pins
without access point (DRT-1231) on nets that the repair had not touched.

The repair of this run added or resized 331 cells. Compared with the route
stage's database, 301 of them stand under M1 or M2 shapes of 648 nets
whose pins did not change (102 of those are clock nets). The repair puts
its buffers in the gaps that the fill cells held, and the route stage's
M2 wires already cross those gaps. Rerouting only the changed nets asks
the router to reach every new pin through wiring that it was not given to
route, and on runs/r10 it did not clear the shorts and end-of-line
violations that this leaves. How the router treats the kept wires
internally was not examined.

The stage now
-------------

The repair is unchanged, with a setup margin of 10 ps on the lane, since
the flow's session read setup 4.8 ps better than sign-off on the lane of
runs/r09. Every cell that the repair did not add or resize is locked
during legalization. The changed nets are routed globally in the router's
incremental mode, and every other net keeps the route stage's guides. Then
every signal net loses its wires, the 1,110 clock nets keep theirs, and
the detailed router routes the lane again on the guides with the route
stage's ten passes. The DRT-1231 retry stays in, but it did not fire. The
stage still fails on any violation away from the route stage's markers,
and then writes its database as ``5_4_eco_failed.odb``, which no stage
reads. The final stage copies ``5_4_eco.odb`` in place of the flow's fill
step (density fill is off on this platform) and runs the flow's final
report and GDS steps, at both levels.

.. code-block:: text

    Before the repair, slow: setup WNS -5.5 ps, TNS -5.5 ps; hold WNS 23.0 ps, TNS 0.0 ps
    Before the repair, fast: setup WNS 189.5 ps, TNS 0.0 ps; hold WNS -3.5 ps, TNS -6.8 ps
    Before the repair: 5 pins over their slew limit
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 328 hold buffers.
    After the repair, on extracted and estimated wires, slow: setup WNS 11.3 ps, TNS 0.0 ps; hold WNS 23.0 ps, TNS 0.0 ps
    After the repair, on extracted and estimated wires, fast: setup WNS 198.3 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps
    Repair changed 332 of 36592 cells: 330 added, 1 resized, 1 removed; 0 others moved
    Rerouting 662 nets whose pins changed or moved
    [INFO GRT-0009] rerouting 636 nets.
    33436 more signal nets lose their wires; 1110 clock nets keep theirs
    Routing violations after the ECO: 0, of which 0 lie within 1 um of the route stage's 0 and 0 elsewhere
    After the ECO, slow: setup WNS 15.2 ps, TNS 0.0 ps; hold WNS 26.0 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 201.0 ps, TNS 0.0 ps; hold WNS 6.8 ps, TNS 0.0 ps

.. list-table:: Detailed route of the ECO
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6, 7
     - 8
   * - Violations
     - 15,312
     - 2,038
     - 1,473
     - 145
     - 40
     - 23
     - 3, 3
     - 0

The clock nets kept their wires. A session of its own that compared the
route stage's database with the ECO's found 1,038 of the 1,110 clock nets
at the same wire length, and the rest within 1.5 um (28,192.7 um of clock
wire before, 28,200.7 um after). Port skew moved from 68.4 to 68.6 ps. The
stage's own count of changed clock nets in this run printed 1,110 of
1,110, because the wire length that it read in Tcl was a pointer handle.
Commit d8e735e compares the clock nets' wire shapes instead.

Sign-off
--------

.. code-block:: text

    pass setup/func/SS: 0.011266 ns (at least 0), fill_data[47] to u_geometry_fill/buffer_data[41]$_DFF_P_/D
    pass hold/func/FF: 0.005082 ns (at least 0), u_access/access_u[3]$_DFF_P_/QN to u_geometry/patch_u[3]$_DFF_P_/D
    pass slew/func/SS: 0 pins over; worst u_attribute_fill/_7856_/A 0.3196 ns (at most 0.32)
    fail slew/func/FF: 32 pins over; worst u_attribute_fill/_7856_/A 0.3308 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.068595 ns (at most 0.05), u_attribute_fill/buffer_data[572]$_DFF_P_/CLK at 0.4726, mean 0.404; 74 of 3136 port registers over
    PASS  routing      6 of 6 items passed, 239 s

.. list-table:: Before and after, sign-off unless marked
   :header-rows: 1

   * - Figure
     - Routed lane (runs/r11)
     - After the ECO
   * - Setup WNS at SS
     - -9.2 ps (1 of 12,942 endpoints)
     - +11.3 ps
   * - Hold WNS at FF
     - -1.6 ps (2 endpoints)
     - +5.1 ps
   * - Data slew at SS
     - 5 pins over 320 ps, worst 344.1 ps
     - 0 pins over, worst 319.6 ps
   * - Data slew at FF
     - passes (276.4 ps at ``u_attribute_fill/_7856_/A`` in a flow session)
     - 32 pins over, worst 330.8 ps
   * - Port skew, core_clk at SS
     - 68.4 ps (74 port registers)
     - 68.6 ps (74 port registers)
   * - Clock-pin slew at TT
     - passes
     - 46.8 ps, passes
   * - Routing violations
     - 0
     - 0, routing passes
   * - Setup / hold in the flow's session
     - -5.5 / -3.5 ps
     - +15.2 / +6.8 ps

The whole run (``signoff run signoff/pru_lane.toml -j 4``, 23 minutes 37
seconds) ended::

    SIGNOFF FAIL pru_lane (not signed off): 24 passed; failed: slack, record; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row pru_lane:slack: remove the row
    fail setup_slack_ns: 0.011266, recorded as -0.009204 (within 0.02)

Every slack item passes, so slack fails only on its pending row, and
record fails because runs/signoff.csv still holds the lane of runs/r11.
Routing, LVS, drc, equiv, rtl, gatesim, bench, coverage, mutants, power and
ir pass as in runs/r11. Electrical and clocks stay open, on the slew at FF
and the port skew below.

The 32 slew pins are the loads of one 107-pin net,
``u_attribute_fill/net3007``, driven by a ``BUFx10`` placement buffer. The
full route lengthened it, and it reads 319.6 ps at SS and 330.8 ps at FF.
The ECO's session loads both corners and counted no pin over, where a
session with the fast corner alone on the flow's own parasitics counts the
same 32. Commit cce761e repairs slew 5% under the limit, so that the net
is buffered at SS.

Run time: the extraction 34 s, the ECO session 71 minutes (repair, global
route and extraction about 8 minutes, detailed route 63 minutes with 6
minutes of pin access, at a peak of 12.7 GB), the final stage 2 minutes
35 seconds, and the partial sign-off run 10 minutes 29 seconds.

What failed or went unchecked
-----------------------------

* Slew at FF fails on 32 pins of one net. The fix of commit cce761e and the
  clock-net count of commit d8e735e change the ECO's key, and neither has
  run, so the final database of this run is not the one that the checkout
  builds.
* Port skew at SS stays at 68.6 ps, since the ECO leaves the tree as it is.
* The whole run was not made with ``--record``, because the checkout's ECO
  key now names the later commits, so runs/signoff.csv keeps the lane of
  runs/r11.
* The top's ECO was not run. On the top it routes every signal net again,
  which took 2 hours 8 minutes on seven threads in its route stage
  (runs/r11). The top's final stage now waits for it.
* The lane's views (``abstract-lane``), flat timing and the project's own
  checks were not run on the ECO'd lane.
