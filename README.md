# Gumweed-PRU

Gumweed-PRU is the point reconstruction unit of a volumetric-video decoder.
It reads the projected planes of a frame over a 512-bit AXI4 read port,
hands each 256-pixel stripe row to one of six identical lanes, and packs the
lanes' 64-bit points (x, y, z and RGB) onto a 512-bit valid/ready output at
up to six points per cycle. It also carries a neighbour's 600-bit bus
through two register stages and is configured over a 34-bit register ring.
It is built hierarchically on ASAP7 at 1.0 GHz: the lane (`pru_lane`, six
SRAMs) is a hardened partition placed six times under the top (`pru_top`).

![Routed top: six lanes in two rows about the spine; the detailed router's markers lie along the north row's pin edge (runs/r08)](doc/images/pru_top_route.png)

The design is **not signed off**. Both levels have been routed to GDS and
have had a whole `signoff run` in both modes, and the top has been timed
flat with every lane's netlist and parasitics. The lane has since been
routed again on the current flow, which buffers long clock wires and
repairs on the global route's wires (runs/r09): its hold and drc now pass.
The top's route on the current flow had not ended when these figures were
written, so the top's figures are still those of runs/r08, made on the
earlier flow and the earlier lane. Every miss is listed in
`signoff/pending`. RTL freeze is declared below.

## Targets and results

Lane figures come from runs/r09 (flow of commit c943d6d, which the later
commits leave unchanged for the lane; RTL of commit 2df38b8, the lane's
RTL being unchanged since). Top figures come from runs/r08 (flow of commits
f0bdcd6 to c5defb9, RTL of commit 2df38b8, the lane of runs/r08), unless a
row says otherwise. Each names the run that made it; the records are in
`runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | lane -18.3 ps (36 endpoints, runs/r09); top -355.1 ps (1,416 endpoints); flat -537.0 ps (runs/r08) | sign-off runs, `make flat-timing` |
| Passing bus, ring | 800 MHz, 100 MHz | the top's worst setup and hold paths are core_clk's; bus_clk's port registers are skewed by 102.6 ps at SS | top sign-off run |
| Hold at FF | 10 ps uncertainty | lane +0.7 ps, passes (runs/r09); top -235.0 ps (3,746 endpoints); flat -252.1 ps (runs/r08) | sign-off runs, `make flat-timing` |
| Port budgets | AXI 400 ps, point 550 ps, passing bus 550 ps, ring 4 ns | in the SDC; both sign-off runs pass the sdc, constrained and exceptions checks | sign-off runs |
| SLVT share | at most 35% at each level | lane 17.34% of 36,917 logic cells (runs/r09), top 0.00% of 46,174 (runs/r08), on the final layouts (`make check-slvt-lane check-slvt-top`) | runs/r08, runs/r09 |
| Starting utilization | 54% lane, 52% top free area | lane 52.2%, top 49.8%, judged on the placed databases by the final-layout floorplan check, which passes at both levels | runs/r08 |
| Channels between lanes | at most 12 um | 5.73 um, holding the passing-bus stages | runs/r06 |
| Static IR drop | 3% (1% lane, 2% top) | sign-off's ir check: the lane passes with ideal supplies at its M5 pins (runs/r09); the top reads 3.81% (VDD) and 4.21% (VSS) at lane 5 with ideal supplies at its M9 pins (runs/r08), and 1.31% and 1.47% with the current grid built on that layout. The project's check on the bump plan: see Status | sign-off runs, runs/r08, plan (power grid) |
| Latency | a near point at the port within 10 core cycles of its line-buffer read | 9 cycles over 16,384 near points (`make check-latency`), also checked by RTL assertions | bench run `workload` |
| Patch read with bank select | one cycle | one cycle (pipeline cycle 2) | RTL |
| Throughput | 0.95 points per lane per cycle | 5.953 points per cycle at 6 lanes (0.992 per lane), also under address-channel gaps; the workload run fails below the bound | bench runs `workload`, `gaps` |
| Size | about 192,000 cells | synthesis: lane 26,955 with 6,360 flops (`make synth-lane` on the RTL with the lane's port registers; 26,894 and 6,337 before), top 34,112 (read tracker's change of commit b2e4e40, before the distributor's data stage and the column stages, about 990 cells more, were added; not synthesized since), six lanes: 195,842 | synthesis counts |
| Scan | full scan, chains within a domain | lane 4 chains of 1,559 to 1,560; top 4 core of 1,770 to 1,771, 2 bus of 600, 1 ring of 415; all 31 chains of the top with its lanes shift on the final netlists (`make check-scan-lane check-scan-top`, runs/r08); the lane's 4 shift on its netlist of runs/r09 | runs/r08, runs/r09 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels; mutants 29 of 30 with 18 of 20 control (lane) and 29 of 30 with 20 of 20 control (top) | lane sign-off run, mutants runs |
| Power | the workload's activity on the final netlist | lane 46.09 mW (runs/r09); top 290.53 mW with each lane at its own 45.98 mW of runs/r08, at SS (SRAM power from their views only, an estimate) | sign-off runs |
| Kit update ECO | no banned cells, under 3% changed | lane of runs/r09: 0 banned of 37,108 (3,812 replaced), 1.03% changed beyond them; setup -37.4 ps before and -38.1 ps after at SS, hold -0.4 and -3.6 ps at FF, 85 routing violations; top not run | runs/r12 (`make kit-eco-lane`) |

The whole sign-off runs end with (the lane's on its layout of runs/r09,
`make signoff-lane SIGNOFF_FLAGS=--record`; the top's on its layout of
runs/r08):

    SIGNOFF FAIL pru_lane (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL pru_top (not signed off): 17 passed; failed: gatesim, rtl, structure, macros, ir, drc, lvs, clocks, electrical, record; open: routing, slack, levels; not applicable: frozen, antenna, rebuilt, faults

The lane's drc failed only because the pending list still held its row,
as drc now passes on the windows the check samples (36 of 140); the row is
removed, and every other miss of that run has its row. The top's run was
made before the bench's assertion fix and the point slots' listing:
`signoff run --only gatesim` and `--only structure` on the same layout pass
since, and `--only equiv,rtl` passes the current RTL (commit 3b2fb60)
against the top's synthesis netlist of commit b2e4e40. Its other misses
stand in `signoff/pending`, so that a new run reads them as open.

## Status

Closed:

* Specification (doc/), reference model (model/), the full RTL at full size
  and the self-checking bench, which passes all eleven runs at both levels
  with 100% line and branch coverage. Three lane mutants that survived got
  tests; the three left and the top's one are argued equivalent in the
  verification plan.
* Constraints by level and mode, sign-off configurations, CI.
* Both floorplans, with the passing-bus stages in the channels between lane
  columns after the first routing plan failed (runs/r05).
* Scan swap and stitching at both levels. The lane's four chains shift on
  its final netlist.
* Clock trees at both levels, with the SRAMs and lanes hung on the register
  tree by clock buffers of their own, and a hold pass on the top's shift
  paths. Every clock wire over 50 um is buffered after the tree, and the
  top's tree no longer balances on the clock gates' insertion delay
  (tree probes in runs/r09, `make probe-tree-lane`, `make probe-tree-top`).
* A repair on the global route's wires in the route step (slew, setup and
  hold), followed by a second full global route. On the lane it brought
  hold from -35.8 to +0.7 ps and the data slew misses from 170 to 88 pins
  at sign-off (runs/r09); at the top it read setup -2.8 ps and hold -25.0
  ps on the second route's guides (see Open).
* Both levels from synthesis to GDS, their hand-off views (`make views`)
  and a whole sign-off run at each, the lane's recorded in
  `runs/signoff.csv`. The top's detailed route now ends: the access points
  of its global route were computed on the lane as a plain cell, and the
  detailed router could not write them back (DRT-0300, runs/r08).
* Flat timing of the top with every lane's final netlist and parasitics
  (`make flat-timing`), and the top's shift simulation through all 31
  chains.
* The project's own checks in `make signoff`, each seen to fail on its bad
  case (`make own-checks-fails`, `check-scan-fails`, `check-floorplan-fails`,
  `flat-timing-fails`).

RTL freeze: the RTL is frozen at commit 2df38b8. Outlines, as the floorplan
logs of runs/r09 give them (the table written at the freeze held an earlier
lane size):

| Level | Die (um) | Core (um) |
| --- | --- | --- |
| `pru_lane` | 137.970 x 93.150 | 135.810 x 90.990 |
| `pru_top` | 427.622 x 213.840 (2:1) | 425.412 x 211.680, channels 5.728 um, spine 25.380 um |

Later RTL changes need a reason from a report, a review or a failing test.
Made since: the read tracker's attribute credits are a packed array
(commit b2e4e40), for the reason that sign-off's rtl check on the top of
runs/r08 gave (synthesis had merged the six 4-bit counters into three 8-bit
words). Icarus then could not elaborate the four-state check's bench, which
`make check-fourstate-fails` caught in CI; the credits are now copied whole
before their bits are read (commit 3b2fb60), and `signoff run --only
equiv,rtl` passes this RTL against the synthesis netlist of commit b2e4e40.
Three more changes were made after the reports of runs/r08 and runs/r09,
and no layout has been made of them yet:

* The lane registers its fill controls at its port, and the distributor
  presents `fill_data` one cycle after them, because the lane's worst setup
  path ran from `fill_kind` through up to five gates to a beat buffer's
  clock gate (-18.3 ps at SS, runs/r09).
* The lane's assertions are judged only after the lane has seen its reset,
  as the top's are, because they fired in simulations started from random
  register values.
* The color settings pass one more register stage in each lane column
  (`gen_column[c].u_cfg_stage`), because flat timing read -537.0 ps from
  the configuration registers into the lanes' coefficient registers
  (runs/r08). The lanes take new settings one cycle later, still well
  before a frame's first beat.

Known candidates are listed below.

Open (each miss is listed in `signoff/pending`):

* The top on the current flow (runs/r09): its first global route read 0
  overflows, setup -224.8 ps and hold -78.9 ps on the guides (-230.4 and
  -235.1 ps in runs/r08); after the repair on those guides and a second
  full global route (0 overflows), a session of its own reads setup -2.8
  ps (TNS -5.1 ps) and hold -25.0 ps on the new guides
  (`make probe-guides-top`). The route step's own reading after the second
  route (-212.3 and -113.0 ps, with over 1,000 EST-0026 warnings) is
  stale. The run was stopped at its detailed route on that stale reading,
  so the top has no layout, sign-off run or flat timing on the current flow
  yet; its route step takes about two hours before the detailed route.
  Its figures in this README are still those of runs/r08: setup -355.1 ps
  and hold -235.0 ps at sign-off, flat timing -537.0 ps (configuration
  registers into the lanes' coefficient registers) and -252.1 ps, 261
  routing violations along the north lane row's pin edge against the
  spine's VSS M5 straps (the current power grid moves the M8 straps that
  drew those straps up to the edge), 4 LVS shorts, 3,024 slew pins and
  clock slew of 289.7 ps, with port skew of 174.3 ps (core_clk).
* The lane's setup misses by 18.3 ps at SS, from its unregistered fill
  inputs to a clock gate's enable (runs/r09). The fill controls are now
  registered at the lane's port; no layout of that RTL has been made yet.
* The lane's 36 routing violations lie over the west geometry SRAM (23 in
  runs/r08, before the repair on the global route). The logic in the
  pocket between that SRAM and the core's edge is open only to the south
  and is routed across the SRAM to its pins. Giving the pocket's width to
  the pin channels removed it but made the global route worse (runs/r07).
* Slew: 88 lane data pins exceed 320 ps at SS, and the lane's clock slew
  reaches 97.8 ps (u_access) against sign-off's 60 ps (runs/r09).
* The ECO stage repairs a routed database and now reroutes only the nets
  that the repair changed. On the lane of runs/r09 it brought hold at FF
  from -0.2 to +15.0 ps and the slew misses from 88 to 1 pin on its
  estimates (353 cells changed), but the detailed router left 906
  violations, 844 of them away from the route stage's, so the stage stops
  without writing its database and the final stage does not use it
  (runs/r10).
* The lane LEF that the top of runs/r08 was placed and routed with (the
  lane with its tree) differs from the routed lane's in the extent of its
  obstructions (from x = 1.080 um against 0.067 um, and to y = 92.093 um
  against 92.939 um), which sign-off's macros check finds; a top routed
  against the smaller obstruction may use space that the routed lane
  occupies. The abstract now writes every obstruction over the whole die
  (commit f190332), so that the LEFs of the lane with its tree and of the
  routed lane are the same file; no top has been routed on it yet.
* The top's static drop is 3.81% (VDD) and 4.21% (VSS) at lane 5 in
  sign-off's ir check, against its 2% share, and the project's IR check on
  the bump plan fails the top (2.58% against 2%, at the lanes' via stacks
  by the die's corners), both on the grid of runs/r08; it passes the lane
  (0.57% of its 1% share, runs/r09). The grid is now derived in the plan's
  power grid section (ten-row stacks, 0.96 um M8 pairs centred on the lane
  rows' pin middles, 6 um M9). Built in place of the old grid on the final
  top of runs/r08, it reads 1.31% (VDD) and 1.47% (VSS) in sign-off's ir
  check, and 1.13% and 1.33% in the project's check on the bump plan. No
  top has been placed and routed on it yet, and its stacks take 244 of the
  1,456 M6 tracks over a lane, against 67 before.
* The clock-slew check fails because the SDCs set no clock-path slew limit.
  It reads sign-off's SPEF; the lane's worst clock-pin slew is 133.6 ps at
  SS (runs/r09).
* The kit-update ECO (runs/r12). On the lane of runs/r09 it leaves no
  banned instance and changes 1.03% of the instances beyond them, but the
  full reroute on the guides, which the incremental route could not
  replace, left 85 routing violations over the west geometry SRAM, setup
  -38.1 ps at SS (the fill input path) and hold -3.6 ps at FF on the
  updated kit. The top's ECO has not been run, as no top is routed on the
  current flow.
* The top's own logic is about 34,100 cells, not the planned 16,000; it is
  within the sign-off size bar (1.5 times 32,000).
* Repeated code to fold together: the SDC copy without `set_driving_cell`
  in the abstract and view scripts, and the database loading of the SLVT
  and floorplan checks.

## Building and testing

The test command is

    make ci

which runs `signoff run --only lock,design,bench` at both levels, the
mutants, the lane flow through placement with its scan chains, `signoff run
--early` on every level and the floorplan and scan check (with its failing
case). It took 27 minutes on four threads from an empty `build/` (clean clone
of commit 9fdc458, 1,590 s, while the top's route ran beside it).

`make signoff` builds both levels to GDS, runs the sign-off command on the
lane and then on the top, and then the project's own checks: the scan shift
simulation through every chain, the four-state reset simulation, the SLVT
share, the floorplan and channel targets on the final layouts, the
near-point latency, the static IR drop of each level against its share,
the clock-tree slew, flat timing of the top with every lane's netlist and
parasitics, and the hand-off views. It takes hours and runs outside CI.
`NUM_CORES=8` on the command line gives the flow eight threads; the runs
of runs/r08 and runs/r09 used seven at both levels. `make signoff-lane
SIGNOFF_FLAGS=--record` (and `signoff-top`) renews runs/signoff.csv. The
ECO stage (`make eco-lane`, `make eco-top`) writes its repaired database
beside the routed one only when its route adds no violation, and the final
stage does not read it yet.

Other targets: `make bench` (every bench run in Verilator), `make cases`
(regenerates tests/cases from the reference model), the flow stages
`synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane
final-lane abstract-lane` and the same for `-top`, `make views` (GDS, LEF,
Liberty and SPEF by corner, netlists and SDCs of both levels in
`build/views`), `make flat-timing`, `make own-checks`, `make images`,
`make images-final-lane`, and the clock-tree probes `make probe-tree-lane`
and `make probe-tree-top` (`PROBE_CTS_ARGS`, `PROBE_MAX_WIRE_LENGTH`; see
mk/probes.mk), which build a tree on the placed database and write no
database, and `make probe-guides-lane` and `make probe-guides-top`, which
time the written global route in a session of their own. The kit update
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
