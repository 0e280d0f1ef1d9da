# Gumweed-PRU

Gumweed-PRU is the point reconstruction unit of a volumetric-video decoder.
It reads the projected planes of a frame over a 512-bit AXI4 read port,
hands each 256-pixel stripe row to one of six identical lanes, and packs the
lanes' 64-bit points (x, y, z and RGB) onto a 512-bit valid/ready output at
up to six points per cycle. It also carries a neighbour's 600-bit bus
through two register stages and is configured over a 34-bit register ring.
It is built hierarchically on ASAP7 at 1.0 GHz: the lane (`pru_lane`, six
SRAMs) is a hardened partition placed six times under the top (`pru_top`).

![Routed top: six lanes in two rows about the spine, the AXI pins on the north edge and the point pins on the south edge, the passing-bus stages in the two channels (runs/r24: the final stage that `make signoff` builds, from the hold and setup pass; no routing violation)](doc/images/pru_top_route.png)

The design is **not signed off**. The lane is: its whole sign-off run
ends `SIGNOFF PASS pru_lane` (runs/r14, and again with the same figures
on the lane rebuilt in runs/r24), and after the kit update taken as
an ECO on it, `SIGNOFF PASS pru_lane_eco` (runs/r16). The top is not. Its
whole sign-off run on the final stage that `make signoff` builds (runs/r24,
RTL of commit 678dfb6) ends `SIGNOFF OPEN pru_top (not signed off): 27
passed; open: slack, electrical`: setup misses by 2.2 ps at SS on one scan
port's path into a lane, and 31 pins are over the slew limit at SS; hold
(+9.5 ps), LVS, drc, routing, clocks and IR drop pass. Flat timing fails
(setup -153.3 ps, the fill nets into the lanes; hold -7.4 ps). The top's
kit-update ECO was run only on the top of runs/r20, on the RTL before
commit 678dfb6, and failed its sign-off on setup (-68.5 ps) and slew.
Every miss is listed in `signoff/pending`.

## Targets and results

Lane figures come from runs/r14: the lane's RTL of commit df8cc3f, its
clock tree on the flow of commit 382fd21 and the ECO stage of commit
cd5ebc5, whose whole sign-off run (`make signoff-lane
SIGNOFF_FLAGS=--record` at commit b107d6a) is recorded in
runs/signoff.csv; the same run on the lane rebuilt from an empty `build/`
(runs/r24, at commit 55d7f7f) gave the same figures. Top figures marked
runs/r24 come from the RTL of commit 678dfb6 laid out by the chain that
`make signoff` builds, with the scripts of commit 70655b7 (route, the
ECO's two passes, the threshold pass, the repeater pass, the threshold
pass again, the second tree pass, the hold and setup pass and the final
stage), whose whole sign-off run (`make signoff-top SIGNOFF_FLAGS=--record`
at commit cc9fd6e) is recorded in runs/signoff.csv, and from `make
flat-timing` on the same database. Figures marked with an earlier run come
from tops of the RTL before commit 678dfb6 and are kept where the current
top has no figure of its own: runs/r22 (the repeater pass of commit
2c8aba4, with the project's top checks), runs/r20 (the threshold pass of
commit 33e0c2b and the top's kit ECO on it, recorded as pru_top_eco),
runs/r18 (the ECO stage of commit e04cd93), runs/r14 and runs/r11.
Kit-update figures for the lane come from runs/r16 (the ECO scripts of
commits 0fad77d and 438da6f, recorded as pru_lane_eco). Each figure names
the run that made it; the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | lane +22.9 ps (runs/r14); top -2.2 ps at sign-off (runs/r24; 2 endpoints miss, the worst `scan_in[18]` into lane 4's `scan_in[2]`), -0.9 ps on the same path in the flow's extraction; flat -153.3 ps (runs/r24; the distributor's fill nets into the lanes) | sign-off runs, `make flat-timing` |
| Passing bus, ring | 800 MHz, 100 MHz | top on runs/r24: bus_clk and ring_clk setup and hold pass at every corner | top sign-off run |
| Hold at FF | 10 ps uncertainty | lane +5.0 ps (runs/r14); top +9.5 ps, worst over the corners (runs/r24); flat -6.1 ps at FF and -7.4 ps at SS (runs/r24; the lanes' `point_data` into the merger's queue heads) | sign-off runs, `make flat-timing` |
| Port budgets | AXI 400 ps, point 550 ps, passing bus 550 ps, ring 4 ns | in the SDC; the lane's sign-off run passes the sdc, constrained and exceptions checks | lane sign-off run |
| Clock-path slew | sign-off's 60 ps at TT; the SDCs' 75 ps at every corner | sign-off's clock checks pass at both levels (lane 45.1 ps at TT, runs/r14; top on runs/r24, 40.7 ps at TT on runs/r18, r20 and r22); the project's check passes at every corner and mode on the lane (65.4 ps at SS, runs/r14) and on the top (69.1 ps at SS at a merger queue head's clock gate, runs/r24; 80.2 ps at one pin on runs/r14) | sign-off runs, `make check-clock-slew-lane check-clock-slew-top` |
| Port skew | 5% of the period (ASAP7) | lane 44.3 ps for core_clk at SS (runs/r14); top: sign-off's clock checks pass on runs/r24; at SS on runs/r22: core_clk 26.2 ps, bus_clk 41.6 ps (limit 62.5 ps) and ring_clk 18.9 ps, every corner passing (bus_clk 40.3 ps on runs/r18 and r20) (bus_clk 71.2 ps at SS on runs/r14) | sign-off runs |
| SLVT share | at most 35% at each level | lane 18.92% of 34,496 logic cells (runs/r14), top 0.00% of 56,618 logic cells (runs/r24; 14,024 LVT) | `make check-slvt-lane check-slvt-top` |
| Starting utilization | 54% lane, 52% top free area | lane 53.9% of its free area by the floorplan's sum; top 53.9% of its free rows on the placed top, over its 52% since the 981 flops of the RTL changes went into a frozen outline (runs/r11) | floorplan logs, `make check-floorplan-top` |
| Channels between lanes | at most 12 um | 5.728 um, fixed at RTL freeze, holding the passing-bus stages | floorplan check |
| Static IR drop | 3% (1% lane, 2% top) | lane: sign-off's ir check reads 0.26% (runs/r14), and the project's check on the bump plan 0.51% (runs/r14); top: sign-off's ir check passes on runs/r24; on runs/r18, r20 and r22, with the lanes' current and the split grid, it read 1.53% (VDD) and 1.74% (VSS), and the project's check on the bump plan 1.30% (VDD) and 1.70% (VSS), on runs/r22 and r24 too | sign-off's ir check, `make check-ir-top` |
| Latency | a near point at the port within 10 core cycles of its line-buffer read | 9 cycles over 16,384 near points (`make check-latency`), also checked by RTL assertions | bench run `workload` |
| Patch read with bank select | one cycle | one cycle (pipeline cycle 2) | RTL |
| Throughput | 0.95 points per lane per cycle | 5.953 points per cycle at 6 lanes (0.992 per lane); 5.931 under address-channel gaps | bench runs `workload`, `gaps` |
| Size | about 192,000 cells | synthesis: lane 26,955 cells with 6,360 flops, top 35,931 cells with 10,153 flops (35,940 on the RTL of commit 678dfb6, runs/r24); six lanes and the top 197,661 | synthesis counts (runs/r11, r24) |
| Scan | full scan, chains within a domain | lane 4 chains of 1,565 to 1,566; all 31 chains of the top shift on its final netlists of runs/r14 to r22 and of runs/r24 with the lanes' (7 of its own: 4 core chains of 2,015 to 2,016, 2 bus of 600, 1 ring of 415) | `make check-scan-lane check-scan-top` |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels; top mutants 29 of 30 with 20 of 20 control | lane sign-off run, mutants run |
| Power | the workload's activity on the final netlist | lane 45.56 mW at SS (runs/r14); top with its lanes 291.94 mW (runs/r24; SRAM power from their views only, an estimate) | sign-off runs |
| Kit update ECO | no banned cells, under 3% changed, sign-off on the updated kit | lane of runs/r14: `SIGNOFF PASS pru_lane_eco` (runs/r16): 0 banned after 3,875 replaced, 0.97% changed beyond them (230 added, 105 reconnected), 0 routing violations, setup +27.2 ps at SS, hold +3.8 ps, no slew pin over; top of runs/r20: 0 banned after 3,545 replaced, 0.53% changed beyond them, 0 routing violations, but `SIGNOFF FAIL pru_top_eco` on setup -68.5 ps at SS and 114 slew pins (runs/r20) | runs/r16 (`make signoff-lane-eco kit-eco-checks-lane`) |

The lane's whole sign-off run (`make signoff-lane SIGNOFF_FLAGS=--record`)
ends:

    SIGNOFF PASS pru_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

## Status

Closed:

* Specification (doc/), reference model (model/), the full RTL at full size
  and the self-checking bench, which passes all eleven runs at both levels
  with 100% line and branch coverage. Three lane mutants that survived got
  tests; the three left and the top's one are argued equivalent in the
  verification plan.
* Constraints by level and mode, sign-off configurations, CI. The SDCs
  limit clock-path slew to 75 ps, derived in the plan from sign-off's 60 ps
  at TT.
* Both outlines are fixed at their frozen sizes in the flow settings, which
  the locked die-area goals hold.
* The lane's SRAM row without end pockets: the lane routes with 0 overflows
  and 0 detailed-route violations, LVS and drc pass (runs/r11), where the
  pockets left 36 violations, an LVS short and 740 ps of slew (runs/r09).
* The lane's fill controls are registered at its port (the setup path of
  runs/r09 is gone), its assertions wait for its reset, and the color
  settings pass a register stage in each lane column.
* The lane is signed off (runs/r14): setup +22.9 ps, hold +5.0 ps, port
  skew 44.3 ps, no slew miss, drc and LVS pass. Its SRAMs are clocked
  through a buffer near their tap and one at their pin (97 ps of slew at
  their buffers before, 21 to 42 ps on placement estimates now), the port
  registers clocked over 10 ps ahead of their mean get a buffer of their
  own, clock wires over 30 um are buffered and the clock gates take the
  drive of ICGx3.
* The ECO stage on the routed database routes clean: it repairs on the
  extracted wires, routes the changed nets globally, and routes every
  signal net again on its guides while the clock nets keep their wires
  (runs/r13). The lane's final stage starts from it.
* The top's own clock trunks and taps (the plan's *Clock trees*), its power
  grid derived from the lanes' current and the bump plan, and planned
  trees for the scan enable, the resets and other wide control nets, with
  a buffer at every switching port.
* The route step repairs on the global route and reroutes only the changed
  nets (lane: 13 minutes, runs/r11). The top repairs a second time on the
  routes of the first repair's changes (runs/r14).
* The updated kit (`make kit`), its check, and the ECO's checks of banned
  instances and changed instances, each seen to fail on its bad case.
* The kit update on the lane is signed off (runs/r16): `SIGNOFF PASS
  pru_lane_eco`, with no banned instance and 0.97% of the other instances
  changed. The kit ECO routes every signal net globally with their wires
  off first, and the lane's ECO stage repairs it on its routed wires.
* The top's global route is timing-driven (runs/r15, runs/r17), which took
  the first global route from -315.0 ps to -41.6 ps and the route step's
  time from about two hours to 42 minutes, and the detailed router runs to
  pass 30 (2 violations left, 285 before).
* The review of the closure changes and of the route and kit ECO changes
  (doc/design_review.rst), each finding with its fix or reason.
* The top's ECO stage runs in two passes on the routed database. Each
  repairs on the extracted wires (20 ps of setup and hold margin, slew 20%
  under the limit) and routes every signal net again, timing-driven, with
  the clock wires kept. On the route of runs/r17 both ended with no
  routing violation, and setup went from -140.3 ps to -73.4 ps and then
  -47.2 ps in the flow's extraction (runs/r18).
* The top's ECO ends with a threshold pass that swaps setup-path cells
  and slew drivers to their low-threshold twins, which have the same
  outline and pin shapes, so that no wire changes: setup at SS went from
  -51.6 ps to -5.8 ps and slew pins from 61 to 42 at sign-off, with hold,
  drc and LVS unchanged (runs/r20).
* The top's repeater pass routes only the nets it touches and converges:
  its buffers stand on free sites beside the nets' own routed wires, and
  each touched net is guided along its old wire, so that 385 nets were
  routed again with no violation after pass 6 (27 minutes) and none grew
  by more than 20 um (runs/r22, against -598.1 ps or a stalled route with
  a global route of the touched nets in runs/r21). Its sign-off run passes
  drc, LVS, routing, clocks, hold and IR drop.
* The top's drc passes. The final stage splits the grid's 6 um M9 straps
  and their supply pins into 1.9 um strips and keeps eight cuts in each
  stack, since the kit allows 2 um of M9 and 0.64 um of M6 (1,329 markers
  before, runs/r18). Its routing, LVS, clocks, hold and IR checks pass at
  sign-off, with the lanes' current (runs/r18).

RTL freeze: the RTL is frozen at commit 2df38b8. Outlines, as the floorplan
logs give them:

| Level | Die (um) | Core (um) |
| --- | --- | --- |
| `pru_lane` | 137.970 x 93.150 | 135.810 x 90.990 |
| `pru_top` | 427.622 x 213.840 (2:1) | 425.462 x 211.680, channels 5.728 um, spine 25.380 um |

Later RTL changes need a reason from a report, a review or a failing test.
Made since, each with its reason:

* The read tracker's attribute credits are a packed array (commit b2e4e40):
  sign-off's rtl check on the top of runs/r08 could not pair them. They are
  copied whole before their bits are read (commit 3b2fb60), because Icarus
  could not elaborate the four-state check's bench.
* The lane registers its fill controls at its port and the distributor
  presents `fill_data` one cycle after them (commit 51af18d): the lane's
  worst setup path ran from `fill_kind` through up to five gates to a beat
  buffer's clock gate (-18.3 ps at SS, runs/r09).
* The lane's assertions are judged only after the lane has seen its reset
  (commit 607547c), because they fired in simulations started from random
  register values.
* The color settings pass one register stage in each lane column (commit
  d8b306d): flat timing read -537.0 ps from the configuration registers
  into the lanes' coefficient registers (runs/r08). The lanes take new
  settings one cycle later, well before a frame's first beat.
* The ring side's synchronizers of the core's busy, frame count and apply
  acknowledge have no reset (commit 678dfb6): a ring reset alone cleared
  them, so the first two STATUS reads after it returned 0 frames and not
  busy while a frame ran. The ring reset run now reads STATUS in the first
  two words after each reset, and fails on the RTL before the change.
  This change lays the top out again (runs/r24); the lane is unchanged.

Open (each miss is listed in `signoff/pending`):

* The top's setup at SS: -2.2 ps at sign-off on the final stage that
  `make signoff` builds (runs/r24), 2 endpoints. The worst is
  `scan_in[18]`, under its 400 ps func budget, through its port buffer
  (taken to `BUFx8` by the hold and setup pass), a `BUFx5` of the scan-in
  tree and a `BUFx4`, all low-threshold, into lane 4's `scan_in[2]`, whose
  setup time at the pin is 219 ps. The hold and setup pass found no free
  site beside the `BUFx5` for a stronger buffer. The passes on this top
  read -129.5, -74.4, -27.9, -18.8, -19.0 and -0.9 ps in the flow's
  extraction (runs/r24). Six attempts so far. Untried: the scan ports'
  own func budget below. The top's route repair keeps every buffer, since
  a repair that took buffers off and put them back stopped the incremental
  router (GRT-0228, runs/r24).
* The top's slew: 31 pins over 320 ps at SS at sign-off (21 at TT, 17 at
  FF, worst 605.4 ps at a tree buffer's input, runs/r24). 25 are the
  inputs of the repeater and tree passes' own buffers, 4 are flop inputs
  of the second passing-bus stage and 2 are other buffers' inputs; the
  second tree pass's estimates read 10 pins where the extraction read 30. The tree passes read each
  slew net's routed wire as a graph, estimate each load's slew by Elmore
  delay with a factor fitted to sign-off's slews, and put a chain of up to
  four buffers on free sites beside the wire, off the lanes. The third
  tree pass, which scales each net's estimates to its extracted slew, was
  not run on this top. On the RTL before commit 678dfb6 the best figure
  was 16 pins (runs/r23). Twelve attempts so far.
* Flat timing on runs/r24: func setup -153.3 ps at SS (TNS -10,543.6 ps),
  where the level's own run misses by 2.2 ps. The fill nets reach the
  lane pins with slow edges, which the lane's timing view neither limits
  (no `max_transition` on its pins) nor times (a single setup value at
  each pin), while flat timing times the lane's first buffer on that edge
  (runs/r19). A slew budget on the lane's ports, carried into its views,
  would let the top's own checks see it. Flat hold misses by 7.4 ps at SS
  and 6.1 ps at FF, from the lanes' `point_data` into the merger's queue
  heads.
* The top's scan ports carry a 400 ps outside budget in func mode, which
  the project's sign-off configuration sets (the locked limits set none for
  them). Their paths run from the west edge to the far lanes and stages,
  and `scan_in[18]` leads the setup misses above. A func budget of their
  own needs the top to be synthesized again, since the SDC keys synthesis.
* The grid generator draws 6 um M9 straps and ten-row stacks, which the
  final stage splits. Drawing them within the kit's widths in the power
  grid script rebuilds the top from its floorplan. With the split, IR
  drop read 1.74% at sign-off against the top's 2% (runs/r22), and the ir
  check passes on runs/r24.
* The kit-update ECO at the top (runs/r20), run to the end on the top of
  runs/r20, before the repeater pass and on the RTL before commit 678dfb6;
  it has not been run on a later top (about four and a half hours with
  its sign-off run): no banned instance, 0.53% of the other instances changed, no
  routing violation, but its sign-off run ends `SIGNOFF FAIL
  pru_top_eco` on setup (-68.5 ps at SS, 14 endpoints) and slew (114
  pins at SS). Its route of every signal net took 124.7 ps of setup from
  its repair's estimate, and the threshold pass after it recovered 55.6
  ps. Flat timing on the updated kit reads -350.0 ps of setup at SS and
  -5.0 ps of hold at FF. The ECO'd views for hand-off and release 1.0
  have not been made. The lane's kit ECO is signed off (runs/r16).
* The top's starting utilization is 53.9%, over its 52%, since the outline
  is frozen and the RTL changes added 981 flops at the top.
* Review findings left open: the bump plan's offset against the M9 straps'
  alternation and pins on tracks that the stacks block
  (doc/design_review.rst). The control trees on data nets are gone: the
  trees are built for scan_en and the resets only (runs/r14). From the
  review of the route and kit ECO changes, the kit ECO's last route is not
  repaired (finding 2) and its buffer cap does not bound the change count
  (finding 3); the lane's run passes both, and the top's has not been run.
  The grid's split was not reviewed independently. From the review of
  the top's third ECO pass: no resize-only repair on the last route
  (finding 3), the lane pins' slew budget (finding 4) and the slew
  buffers' rule (finding 5) are open.
* The top's own logic is about 35,900 cells, not the planned 16,000; it is
  within the sign-off size bar (1.5 times 32,000).
* Repeated code to fold together: the SDC copy without `set_driving_cell`
  in the abstract and view scripts, the database loading of the SLVT and
  floorplan checks, the reset guard of the lane's assertions (five
  modules), the plain-master switch of the route step's two routes, and
  the route swing probe's copy of the route step's loading and global
  route. Work done twice, left in place because mending it would start a
  stage of hours again: the kit ECO takes every signal wire off before its
  global route and again before its detailed route, and writes the lane's
  final report and GDS once before the repair on the routed wires and once
  after it. The top's ECO overrides three commands of the shared ECO
  script (`repair_design`'s slew margin, the global route, the hold
  margin) rather than passing them as settings, since changing the shared
  script would run the signed-off lane's ECO again.

## Building and testing

The test command is

    make ci

which runs `signoff run --only lock,design,bench,coverage` at both levels,
the mutants, the lane flow through placement with its scan chains, `signoff
run --early` on every level, the floorplan and scan check, the project
checks' failing cases, and the updated kit's check with the kit and
banned-cell checks' failing cases. It took 25 minutes from an empty `build/` (clean clone of commit
cc9fd6e, 1,472 s, with the top's hold and setup pass routing beside it).

`make signoff` builds both levels to GDS, runs the sign-off command on the
lane and then on the top, and then the project's own checks: the scan shift
simulation through every chain, the four-state reset simulation, the SLVT
share, the floorplan and channel targets on the final layouts, the
near-point latency, the static IR drop of each level against its share,
the clock-tree slew, flat timing of the top with every lane's netlist and
parasitics, and the hand-off views. It takes hours and runs outside CI.
`NUM_CORES=8` on the command line gives the flow eight threads; the runs
of runs/r11 used six, and seven for the top's detailed route. Under `make
-j` the two levels' stages run side by side, while each stage's own steps
run in order. `make signoff-lane
SIGNOFF_FLAGS=--record` (and `signoff-top`) renews runs/signoff.csv. The
ECO stage (`make eco-lane`, `make eco-top`) writes its repaired database
beside the routed one only when its route adds no violation; the lane's
final stage starts from it (about 70 minutes on four threads). The top's
ECO runs a second pass on the first pass's database in
`build/pru_top/eco_second` (`make eco-second-top`) and then the
threshold pass in `build/pru_top/eco_vt` (`make eco-vt-top`, about 15
minutes); the final stage splits the grid's wide shapes.
`TOP_FINAL_SOURCE=eco_second` takes the
second pass instead, `TOP_FINAL_SOURCE=eco` the first,
`TOP_FINAL_SOURCE=route` the routed database, and
`TOP_FINAL_SOURCE=eco_third` a third pass (`make eco-third-top`, in
`build/pru_top/eco_third`), which buffers the nets whose routed wires
break the slew limit before its repair; `TOP_ECO_THIRD_ROUTE=local`
routes only what that pass touches, which did not converge (runs/r19).
The repeater pass (`make eco-buffer-top`, in `build/pru_top/eco_buffer`)
buffers the threshold pass's top where a wire is most of a miss, beside
each net's own wire, and routes only the nets it touches, along their old
wires (about 45 minutes on twelve threads, peak 26 GB, runs/r22); the
threshold pass then runs again on it (`make eco-vt2-top`, in
`build/pru_top/eco_vt2`). In its default tree mode the repeater pass plans
its buffers on each net's routed tree (runs/r23). A second tree pass runs
on that top (`make eco-tree2-top`), and a hold and setup pass on the
second (`make eco-fix-top`, in `build/pru_top/eco_fix`), which puts hold
buffers ahead of endpoints under 8 ps with setup to spare and upsizes the
longest buffer stage that finds a site on paths under 8 ps of setup. The
top's final stage starts from that pass. `TOP_FINAL_SOURCE=eco_tree2` and
`eco_vt2` take the earlier passes instead. A third tree pass, with each
net's estimates scaled to its extracted slew (`make eco-tree3-top`,
`flow/pru_top/eco_tree_again.tcl`), stays in the tree outside the chain
and CI; up to commit c371a56 the chain ran it between the second tree
pass and the hold and setup pass, and `TOP_FINAL_SOURCE=eco_tree3` takes
it. `TOP_FINAL_SOURCE=eco_vt` takes the threshold pass on the second ECO pass
instead (runs/r20), `TOP_FINAL_SOURCE=eco_buffer` the repeater pass alone,
`TOP_FINAL_SOURCE=eco_buffer2` a second repeater pass on the first's
top (`make eco-buffer2-top`, runs/r22), and `TOP_FINAL_SOURCE=eco_buffer3`
a third on the final source, with slew buffers only on nets with slack to
spare (`make eco-buffer3-top`, runs/r22); `TOP_ECO_BUFFER_SITES=line` places
the buffers as runs/r21 did.
On runs/r18 each pass took about 1 hour 20 minutes to 2 hours, most of
it the detailed route (49 minutes on twelve threads, 86 on seven, peak
27 GB); the third pass's global route alone took 39 minutes.

Other targets: `make bench` (every bench run in Verilator), `make cases`
(regenerates tests/cases from the reference model), the flow stages
`synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane
final-lane abstract-lane` and the same for `-top`, `make views` (GDS, LEF,
Liberty and SPEF by corner, netlists and SDCs of both levels in
`build/views`), `make flat-timing`, `make own-checks`, `make images`,
`make images-final-lane`, and the clock-tree probes `make probe-tree-lane`
and `make probe-tree-top` (`PROBE_CTS_ARGS`, `PROBE_MAX_WIRE_LENGTH`; see
mk/probes.mk), which build a tree on the placed database and write no
database, `make probe-clock-top`, which builds the top's trunks and tree
without repair into 4_probe.odb and reads its arrivals, port-register
spread, lanes, clock slew and slack one corner a session, and `make
probe-guides-lane` and `make probe-guides-top`, which
time the written global route in a session of their own (their reading runs
short; see mk/probes.mk), and `make probe-port-skew-lane`, which reads the
lane's port registers' clock arrivals after the tree. The kit update
has `make kit` (the updated kit in `build/kit`), `make check-kit`, `make
check-banned DESIGN=file`, `make check-changes FROZEN=file ECO=file` and
`make eco-timing-lane` and `make eco-timing-top` (`ECO_TIMING_ODB`,
`ECO_TIMING_MODES`), with the failing cases `make check-kit-fails
check-banned-fails check-changes-fails` (see mk/eco.mk). `make
kit-eco-lane` and `make kit-eco-top` take the update as an ECO on the frozen
final databases (`KIT_ECO_LANE_FROZEN`, `KIT_ECO_TOP_FROZEN`; see
mk/kit_eco.mk and the plan's kit update section), `make kit-eco-checks` runs
the ECO's own checks, and `make signoff` runs both after the frozen levels'
sign-off, with `signoff-lane-eco` and `signoff-top-eco`.

Tools it needs, as installed on the build machine: `signoff` (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, and the ASAP7 kit of the flow's platform.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `lane/`, `top/`, `models/` (SRAM simulation models with overwrite semantics) |
| `tb/` | Self-checking top-level bench, its latency probe and the scan shift bench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Generated cases (see their header lines) and the project checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-block setup, floorplan, power grid, clock and ECO scripts |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, verification plan, review table |
| `runs/` | Run table and records |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, four-state, SLVT, latency, IR drop, clock slew, flat timing |
| `mk/` | Make fragments: bench, CI checks, scan, own checks, views and flat timing, sign-off |
