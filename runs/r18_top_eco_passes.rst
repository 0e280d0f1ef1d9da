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
detailed route (+12.9 ps). That reading estimates every net from the
global route's guides, the clock nets included, while the clock nets keep
their routed wires. This is the likely cause; it was not traced. Its setup
reading (-22.4 ps) was 51 ps short of the routed figure.

The whole sign-off run of the first pass
----------------------------------------

``make signoff-top SIGNOFF_FLAGS=--record`` on the first pass (six jobs,
about 40 minutes, at commit e04cd93)::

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
--only drc,lvs,ir,grid,routing``), the M6 markers were gone, LVS and the
grid check passed, and IR drop read 0.57% on VDD (0.52% before). The 42
M9 markers stood, at the middle of each strap: the supply pins are the M9
straps, and their pin shapes kept the 6 um width. The script now splits
the pins as well (commit ea68a02). The grid generator itself still draws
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
The level's run reads the path about 180 ps better. The likely cause, not
traced, is that the lane's view times that first buffer at the slews of
its own characterization. The
flat hold misses are lane 5's and lane 2's ``point_data`` into the
merger's queue heads.

The second pass
---------------

Nothing repairs the wires of the first pass's route, so the ECO stage now
runs twice (commit 7f1e3e9). The second pass works in a folder of its own
(``build/pru_top/eco_second``) on the first pass's database, with the same
script, and the final stage takes its database. Its own log, on seven
threads::

    Before the repair, slow: setup WNS -73.4 ps, TNS -1247.4 ps; hold WNS 17.5 ps, TNS 0.0 ps
    Before the repair: 104 pins over their slew limit
    [INFO RSZ-0038] Inserted 172 buffers in 353 nets.
    After the electrical repair: 28 pins over their slew limit
    [INFO RSZ-0032] Inserted 405 hold buffers.
    After the repair, on extracted and estimated wires, slow: setup WNS 20.9 ps, TNS 0.0 ps; hold WNS 24.6 ps, TNS 0.0 ps
    After the repair, on extracted and estimated wires, fast: setup WNS 180.2 ps, TNS 0.0 ps; hold WNS 13.0 ps, TNS 0.0 ps
    Repair changed 722 of 58971 cells: 597 added, 117 resized, 8 removed; 0 others moved
    After the global route, slow: setup WNS -18.8 ps, TNS -60.6 ps; hold WNS -30.6 ps, TNS -177.6 ps
    Routing violations after the ECO: 0, of which 0 lie within 1 um of the route stage's 0 and 0 elsewhere
    After the ECO, slow: setup WNS -47.2 ps, TNS -490.6 ps; hold WNS 22.1 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 180.3 ps, TNS 0.0 ps; hold WNS 10.9 ps, TNS 0.0 ps
    After the ECO: 61 pins over their slew limit

The detailed route took 1 hour 26 minutes (peak 27.4 GB) and ended with
no violation after pass 8. The repair changed a ninth as many cells as the
first pass's, and the swing from its estimates to the routed wires fell
from 89 ps to 68 ps. The hold
repair stopped at +13.0 ps at FF, short of its 20 ps margin.

.. list-table:: The ECO's passes in the flow's own extraction (setup at SS, hold at FF)
   :header-rows: 1

   * - Point
     - First pass
     - Second pass
   * - Before the repair
     - -140.3 ps, hold -2.0 ps, 216 slew pins
     - -73.4 ps, hold +12.9 ps, 104 slew pins
   * - After the repair, on its estimates
     - +15.5 ps, hold +20.0 ps, 7 slew pins
     - +20.9 ps, hold +13.0 ps, 28 slew pins
   * - Cells changed
     - 6,646 (2,924 hold buffers)
     - 722 (405 hold buffers)
   * - On the global route
     - -22.4 ps
     - -18.8 ps
   * - After the detailed route
     - -73.4 ps (TNS -1.25 ns), hold +12.9 ps, 104 slew pins
     - -47.2 ps (TNS -0.49 ns), hold +10.9 ps, 61 slew pins
   * - Detailed route
     - 49 minutes, 12 threads, 0 violations
     - 86 minutes, 7 threads, 0 violations

The whole sign-off run of the second pass
-----------------------------------------

The final stage took the second pass's database and split the grid's
shapes, supply pins included (commit ea68a02)::

    Split 43 M9 straps and their pins into 86 strips and 860 vias to M9 into strips; 17436 stack vias keep 8 cuts; 5812 M6 landings are 0.6 um tall

``make signoff-top SIGNOFF_FLAGS=--record`` (eight jobs, 37 minutes; the
lane's own run copied beside it, so that the levels check reads it)::

    fail setup/func/SS: -0.051627 ns (at least 0), scan_in[27] to u_read_tracker/attribute_received_q[5][1]$_SDFFCE_PN0P_/SI; 33 of 23997 endpoints miss, by 0.5546 ns in all
    fail slew/func/SS: 61 pins over; worst gen_column[2].u_cfg_stage/cfg_coef[49]$_DFF_P_/D 0.7681 ns (at most 0.32), gen_column[1].u_cfg_stage/cfg_coef[49]$_DFF_P_/D 0.7502 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row pru_top:routing: remove the row
    fail pending/*: nothing fails under the pending row pru_top:drc: remove the row
    fail pending/*: nothing fails under the pending row pru_top:record: remove the row
    SIGNOFF FAIL pru_top (not signed off): 24 passed; failed: routing, drc, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The routing, drc and record checks failed only on their pending rows,
which no longer cover a miss and are removed. What is left is setup at SS
and slew.

.. list-table:: The top at sign-off
   :header-rows: 1

   * - Figure
     - runs/r17
     - First pass
     - Second pass, split grid
   * - Setup at SS
     - -140.3 ps (141)
     - -77.0 ps (77)
     - -51.6 ps (33, TNS -0.555 ns)
   * - Output setup at SS
     - -47.3 ps
     - -16.7 ps
     - +5.8 ps
   * - Hold, worst corner
     - -11.3 ps
     - +6.4 ps
     - +7.7 ps at FF
   * - Slew pins over at SS, TT, FF
     - 216, 51, 49
     - 104, 28, 19
     - 61, 28, 22
   * - Routing violations, drc
     - 2, not run
     - 0, 1,329 markers
     - 0, pass
   * - IR drop (with the lanes' current)
     - not read
     - not read
     - 1.53% VDD, 1.74% VSS (at most 2%)
   * - Port skew at SS: core, bus, ring
     - 27.1, 44.0, 18.7 ps
     - 42.8 ps at most, passing
     - 26.2, 40.3, 18.3 ps
   * - Clock slew at TT
     - 38.2 ps
     - 38.4 ps
     - 40.7 ps
   * - Power, with the lanes
     - not read
     - not read
     - 291.8 mW

The setup misses are the scan inputs into the read tracker and the second
passing-bus stage in func mode (400 ps outside budget) and the
distributor's fill nets into lanes 3 and 0 (-38.5 to -43.2 ps). The
runs/r17 and first-pass runs read IR without the lanes' currents, since
no lane run stood in their build folders; with them, the drop peaks at
lanes 2 and 4.

The worst slew pins are the column stages' ``cfg_coef[49]`` inputs
(768 ps). On the first pass the column stages' inputs read up to 394 ps
(``cfg_coef[7]``), so the second pass's route of every signal net took
some of these nets round further.

The project's checks on the same layout, with the sign-off run's
parasitics, all pass: IR drop on the bump plan 1.30% (VDD) and 1.70% (VSS)
against 2%, clock-path slew 69.1 ps at SS against 75 ps (a read-tracker
clock gate), SLVT 0.00% of 55,829 logic cells, and all 31 scan chains
shift (``make check-ir-top check-clock-slew-top check-slvt-top
check-scan-top``).

Flat timing of the second pass::

    func   slow  setup WNS   -276.6 TNS   -66673.9  hold WNS     -5.2 TNS      -10.0
    func   fast  setup WNS    115.9 TNS        0.0  hold WNS    -10.3 TNS     -168.8
    shift  slow  setup WNS    537.5 TNS        0.0  hold WNS     -5.2 TNS      -10.0
    shift  fast  setup WNS    728.4 TNS        0.0  hold WNS    -10.3 TNS     -168.8

The worst path is again a fill net: a ``BUFx6f`` drives 103.7 fF to five
lane pins, and lane 3's first buffer behind its pin takes 689.5 ps.

What is left and what was not run
---------------------------------

* Setup at SS (-51.6 ps) and 61 slew pins. Each pass's route of every
  signal net takes back part of its repair (89 ps, then 68 ps). A repair
  that reads the nets it changes at their routed length, or a last pass
  that routes only the nets it changes, would end the swing. A third pass
  was started by hand on the second pass's database, in a folder of its
  own and outside make, with ten threads::

      Repair changed 282 of 59560 cells: 203 added, 76 resized, 3 removed; 0 others moved
      After the repair, on extracted and estimated wires, slow: setup WNS 21.7 ps, TNS 0.0 ps; hold WNS 25.4 ps, TNS 0.0 ps
      After the global route, slow: setup WNS -27.2 ps, TNS -72.9 ps; hold WNS -30.6 ps, TNS -187.1 ps

  Its global route read 8 ps worse than the second pass's. Its detailed
  route had not finished when this record was written.
* The fill nets into the lanes need a buffer per lane pin row, so that the
  lanes see a slew inside their views' range (flat -276.6 ps).
* The scan inputs' func budget (400 ps outside) leaves about 270 ps for
  the wire from the west edge; a budget of their own needs an SDC change,
  which starts the top's synthesis again.
* The grid generator still draws 6 um M9 and ten-row stacks, which the
  final stage splits.
* The top's kit ECO was not run.
