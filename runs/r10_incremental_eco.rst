An incremental ECO on the routed lane
=====================================

Run: ``make eco-lane NUM_CORES=4`` on the flow of commit 47cb91e, from the
routed lane of runs/r09 (its route stage's stamp and keys, with
5_route.odb, 5_route.sdc and the route stage's violation report copied into
a build folder of its own). Four threads. The run took 51 minutes 42
seconds and stopped with an error, as the stage is written to, so it wrote
no 5_4_eco.odb.

Why the former stage left about 3,100 violations
------------------------------------------------

The stage of runs/r08 cleared the guides of every net, destroyed the wires
of 2,686 nets (1,185 whose pins changed and 1,501 more on cells beside a
changed one), and ran a full global route. That route saw only the 2,686
nets. Its congestion report counted 61,171 units of demand, 10.7% of the
derated resources, with 135 overflows, as if the lane's other 35,000 routed
nets were not there::

    Total           572098         61171           10.69%             3 /  2 / 135
    [INFO GRT-0014] Routed nets: 2686

The detailed router then had guides through space that the kept wires
already filled, and it cannot move a net that has no guides. Its
violations fell from 13,513 after pass 0 to 3,088 after pass 5, 1,728 of
them shorts between new and kept wires.

The stage now
-------------

The stage reads the routed database with the parasitics extracted in a
session of its own, as before. It takes the fill cells out, starts the
global router's incremental mode, and repairs slew, setup and hold on the
extracted wires, with the changed nets estimated at placement. Every cell
that the repair did not add or resize is locked during legalization. The
nets whose pins changed or moved lose their wires, the incremental global
route routes them, and the detailed router runs with the route stage's ten
passes. A pin that the detailed router finds without access point
(DRT-1231) gets its net's wires destroyed and the route runs again. The
stage then compares the router's markers with the route stage's and fails
on any marker more than 1 um from those.

On the lane:

.. code-block:: text

    Before the repair, slow: setup WNS -13.5 ps, TNS -115.2 ps; hold WNS 35.5 ps, TNS 0.0 ps
    Before the repair, fast: setup WNS 163.5 ps, TNS 0.0 ps; hold WNS -0.2 ps, TNS -0.2 ps
    Before the repair: 88 pins over their slew limit
    After the repair, on extracted and estimated wires, slow: setup WNS -11.8 ps, TNS -63.1 ps; hold WNS 39.9 ps, TNS 0.0 ps
    After the repair, on extracted and estimated wires, fast: setup WNS 165.2 ps, TNS 0.0 ps; hold WNS 15.0 ps, TNS 0.0 ps
    After the repair, on extracted and estimated wires: 1 pins over their slew limit
    Repair changed 353 of 39324 cells: 343 added, 10 resized, 0 removed; 0 others moved
    Rerouting 712 nets whose pins changed or moved
    [INFO GRT-0009] rerouting 643 nets.
    [ERROR DRT-1231] Pin u_attribute_fill/buffer_data\[967\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_geometry_fill/geometry_done\[0\]$_SDFFE_PN0P_/SE does not have access point
    Routing violations after the ECO: 906, of which 62 lie within 1 um of the route stage's 36 and 844 elsewhere

The repair added 8 buffers for slew, one for setup and 334 for hold (to
the flow's 15 ps margin at FF, on 338 endpoints). The setup miss is the
input path from ``fill_kind`` to a clock gate's enable, which the repair
cannot shorten. Each DRT-1231 named a scan-enable pin of a flop on a net
that the repair had not touched, and each cost a new start of the detailed
router (about 6 minutes of pin access, then pass 0 to the failing worker).

.. list-table:: Detailed router, third start
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 8
     - 9, 10
   * - Violations
     - 2,240
     - 1,024
     - 1,014
     - 911
     - 909
     - 906

The 906 are 505 shorts, 254 end-of-line keep-outs, 61 metal spacing, 47
end-of-line spacing, 28 cut spacing and 11 cut shorts, on M2 to M5. They are spread over the lane, densest at its
west edge beside the geometry SRAMs (``patch_word`` nets) and along its
south edge, and the nets most often named are ``u_memories/net11654`` (54 markers),
which this repair made, and ``net3171`` (51), which it did not.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Routed lane (flow session, extracted)
     - After the repair (estimated changed nets)
     - After the ECO's route
   * - Setup WNS / TNS at SS
     - -13.5 / -115.2 ps
     - -11.8 / -63.1 ps
     - not measured
   * - Hold WNS at FF
     - -0.2 ps
     - +15.0 ps
     - not measured
   * - Slew pins over 320 ps
     - 88
     - 1
     - not measured
   * - Routing violations
     - 36
     - n/a
     - 906 (844 away from the route stage's)

The flow's session reads setup -13.5 ps where sign-off read -18.3 ps, and
hold -0.2 ps where sign-off read +0.7 ps, since it leaves ``scan_en`` free
and extracts with the flow's rules.

What failed or went unchecked
-----------------------------

* The ECO's route did not converge, so the stage wrote no database and the
  final stage still reads the route stage's. The timing after the ECO, on
  extracted wires, was not measured.
* The incremental global route reported 0 overflows, but its congestion
  report counts the demand of the 643 rerouted nets only (0.96% of the
  resources), so whether it counted the kept nets' wires is not shown.
  Every one of the 37,630 nets held guides for the detailed router after
  it, and pass 0 went over the whole lane.
* A full reroute from the kept guides after the repair, and a repair with
  a smaller hold margin (fewer new cells), were not tried.
* The top's ECO (``make eco-top``) was not run on this stage.
