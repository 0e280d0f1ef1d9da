The top's ECO on the timing-driven route
========================================

Runs: the top's ECO stage on the route of runs/r17 (same placement, tree
and route), with the script of commit e04cd93, twelve threads for the first
pass and seven for the second, then the whole sign-off run, flat timing and
drc on the result.

The first pass
--------------

Commit e04cd93 changed three things in the top's ECO script, each from a
reading of runs/r17:

* hold is repaired 20 ps past zero (10 ps before), because sign-off read
  hold at FF 9.4 ps worse than the stage's own session on the same path
  (-11.3 ps against -1.9 ps, lane 3's ``point_data`` into the merger's
  queue);
* slew is repaired 20% under the limit (5% before), the top's margin on
  the guides, since the changed nets are estimated by Steiner trees until
  they are routed;
* the timing on the global route's wires is reported before the detailed
  route.

A probe on the route of runs/r17 also checked the port budgets. With the
SDC read again after the extracted wires, the reference register of the
port delays moves by 0.6 ps, so the stage's port timing matches
sign-off's (``scan_out[9]`` -49.3 ps against -47.3 ps).

The first pass's own log::

    Before the repair, slow: setup WNS -140.3 ps, TNS -3316.3 ps; hold WNS 7.0 ps, TNS 0.0 ps
    Before the repair, fast: setup WNS 138.5 ps, TNS 0.0 ps; hold WNS -2.0 ps, TNS -8.2 ps
    After the electrical repair: 7 pins over their slew limit
    [INFO RSZ-0032] Inserted 2924 hold buffers.
    After the repair, on extracted and estimated wires, slow: setup WNS 15.5 ps, TNS 0.0 ps; hold WNS 22.8 ps, TNS 0.0 ps
    After the repair, on extracted and estimated wires, fast: setup WNS 194.2 ps, TNS 0.0 ps; hold WNS 20.0 ps, TNS 0.0 ps
    Repair changed 6646 of 52504 cells: 6470 added, 173 resized, 3 removed; 0 others moved
    After the global route, slow: setup WNS -22.4 ps, TNS -109.8 ps; hold WNS -30.5 ps, TNS -182.9 ps
    After the global route, fast: setup WNS 185.7 ps, TNS 0.0 ps; hold WNS -49.0 ps, TNS -4819.4 ps
    Routing violations after the ECO: 0, of which 0 lie within 1 um of the route stage's 2 and 0 elsewhere
    After the ECO, slow: setup WNS -73.4 ps, TNS -1247.4 ps; hold WNS 17.5 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 171.1 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
    After the ECO: 104 pins over their slew limit

The electrical repair at the wider margin made hold worse (-25.9 ps at FF)
and the hold repair at 20 ps then added 2,924 buffers, against 63 at 10 ps
on the same route. The global route took 18 minutes with no overflow and
the detailed route 49 minutes on twelve threads (peak 24.5 GB), from
33,425 violations after pass 0 to none after pass 19. It changed the wires
of 111 of the 2,785 clock nets.

The global route's hold reading (-49.0 ps at FF) did not hold after the
detailed route (+12.9 ps). That reading estimates the clock nets from
their guides, while the clock nets keep their routed wires, so it is not
a guide for hold. Its setup reading (-22.4 ps) was 51 ps short of the
routed figure.

The whole sign-off run
----------------------

``make signoff-top SIGNOFF_FLAGS=--record`` on the first pass (six jobs,
about 40 minutes)::

    fail setup/func/SS: -0.076966 ns (at least 0), scan_in[7] to gen_lane[1].u_lane/scan_in[3]; 77 of 23997 endpoints miss, by 1.305 ns in all
    fail output_setup/func/SS: -0.016728 ns (at least 0), u_merger/gen_slot[0].u_slot/gen_select[2].u_select/ready_q$_DFF_P_/QN to pt_data[47]; 2 of 1091 endpoints miss, by 0.0284 ns in all
    fail slew/func/SS: 104 pins over; worst place8029/A 0.6369 ns (at most 0.32), place8081/A 0.595 ns (at most 0.32)
    fail rule/M6.W.2: 1287 of 'Max. vertical width of M6 : 640nm' at (149.46, 111.57) in pru_top, (152.34, 111.57) in pru_top, (155.22, 111.57) in pru_top and 1284 more; stock blocks have none
    fail rule/M9.W.5: 42 of 'Max. width of M9 : 2000nm' at (153.81, 106.92) in pru_top, (243.81, 106.92) in pru_top, (183.81, 106.92) in pru_top and 39 more; stock blocks have none
    fail levels: pru_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL pru_top (not signed off): 23 passed; failed: routing, levels, record; open: drc, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Hold passes at every corner (+6.4 ps worst), and so do clocks, LVS, IR,
power, the mutants and the other checks. The routing check fails only on
its pending row, which no longer covers a miss. The levels check fails
because the lane's GDS that the top reads was not judged by a lane run
in the same build folder.

.. list-table:: The top at sign-off
   :header-rows: 1

   * - Figure
     - runs/r17 (route, no ECO)
     - First pass of the ECO
   * - Setup at SS
     - -140.3 ps, 141 endpoints, TNS -3.05 ns
     - -77.0 ps, 77 endpoints, TNS -1.31 ns
   * - Output setup at SS
     - -47.3 ps, 14 endpoints
     - -16.7 ps, 2 endpoints
   * - Hold
     - -11.3 ps at FF, 142 endpoints
     - +6.4 ps
   * - Slew pins over 320 ps at SS
     - 216, worst 784.7 ps
     - 104, worst 636.9 ps
   * - Routing violations
     - 2
     - 0
   * - drc
     - not run
     - 1,287 M6 and 42 M9 width markers

The worst setup path runs from ``scan_in[7]`` through its port buffer and
two buffers (about 345 ps) to lane 1's ``scan_in[3]``. Its 400 ps outside
budget and the lane's own budget leave about 270 ps for the wire. The
other misses are the distributor's fill nets into lanes 0 and 3 and the
fetcher's and merger's control paths, from -10 to -62 ps.

The grid's widths
-----------------

drc had not been run on the top since runs/r08, and the grid has changed
since. Both rules flag the grid. The M9 straps are 6 um wide, and each
M5-to-M8 stack has ten cuts, whose M6 landing is 0.756 um tall (0.64 um
at most). The final stage now splits each M9 strap into two 1.9 um strips
at its edges (2.2 um apart, over the 1.0 um spacing of wide M9), fits the
M8-to-M9 vias into the strips, and keeps eight cuts in each stack (0.600
um landing), in ``flow/pru_top/split_grid.tcl`` (commit dc765ca)::

    Grid shapes over the maximum widths: 43 M9 straps, 17436 stack vias, 5812 M6 landings
    Split 43 M9 straps into 86 strips and 860 vias to M9 into strips; 17436 stack vias keep 8 cuts; 5812 M6 landings are 0.6 um tall

On the first pass with the split grid (``signoff run signoff/pru_top.toml
--only drc,lvs,ir,grid,routing``), IR drop reads 0.57% on VDD (0.52%
before) and the grid check passes. The grid generator itself still draws
the wide shapes, since changing it would rebuild the top from its
floorplan.

Flat timing
-----------

``make flat-timing`` on the first pass::

    func   slow  setup WNS   -254.5 TNS   -70820.3  hold WNS     -2.3 TNS       -2.3
    func   fast  setup WNS    112.4 TNS        0.0  hold WNS     -6.4 TNS     -120.0
    shift  slow  setup WNS    499.3 TNS        0.0  hold WNS     -2.3 TNS       -2.3
    shift  fast  setup WNS    695.7 TNS        0.0  hold WNS     -6.4 TNS     -120.0

The worst path is the distributor's beat number into lane 3, as on
runs/r14 (-317.5 ps). A ``BUFx5`` drives 97.8 fF to four lanes at 287 ps
of slew, and the lane's first hold buffer behind the pin takes 536.6 ps.
The lane's view times that first buffer at the slews of its own
characterization, so the level's run reads the path 180 ps better. The
flat hold misses are lane 5's and lane 2's ``point_data`` into the
merger's queue heads.
