# Gumweed-PRU

Gumweed-PRU is the point reconstruction unit of a volumetric-video decoder.
It reads the projected planes of a frame over a 512-bit AXI4 read port,
hands each 256-pixel stripe row to one of six identical lanes, and packs the
lanes' 64-bit points (x, y, z and RGB) onto a 512-bit valid/ready output at
up to six points per cycle. It also carries a neighbour's 600-bit bus
through two register stages and is configured over a 34-bit register ring.
It is built hierarchically on ASAP7 at 1.0 GHz: the lane (`pru_lane`, six
SRAMs) is a hardened partition placed six times under the top (`pru_top`).

![Placed top, six lanes (runs/r04)](doc/images/pru_top_place.png)

The design is **not signed off**. It is at its first full-size placement:
the RTL, bench and both floorplans are in, and neither level has a clock
tree, routing or a whole `signoff run` yet.

## Targets and results

Figures come from commit 25f4408 unless a row says otherwise. Each
names the run that made it; the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | lane placed WNS +147.6 ps; top placed WNS +72.3 ps (TNS 0); target for this stage -50 ps | runs/r04 |
| Passing bus, ring | 800 MHz, 100 MHz | timed with the top, see above | runs/r04 |
| Hold at SS and FF | 10 ps uncertainty | not run (no clock tree yet) | |
| Port budgets | AXI 400 ps, point 550 ps, passing bus 550 ps, ring 4 ns | in the SDC; `signoff run --early` passes the sdc, constrained and exceptions checks | CI |
| SLVT share | at most 35% at each level | lane 26.4%, top 0% | synthesis count (runs/r04) |
| Starting utilization | 54% lane, 52% top free area | 54% and 52% set at synthesis; 51.8% and 49.6% measured at placement (commit 8be1fc3) | runs/r04 |
| Channels between lanes | at most 12 um | 6.8 to 6.9 um (commit 8be1fc3) | runs/r04 |
| Static IR drop | 3% (1% lane, 2% top) | not run | |
| Latency | a near point at the port within 10 core cycles of its line-buffer read | 9 cycles by construction, checked on every point by RTL assertions in every bench run | every bench run |
| Patch read with bank select | one cycle | one cycle (pipeline cycle 2) | RTL |
| Throughput | 0.95 points per lane per cycle | 5.953 points per cycle at 6 lanes (0.992 per lane) | bench run `workload`, `make bench` at 29e2ebf |
| Size | about 192,000 cells | lane 26,876, top 33,896, six lanes: 195,152 | runs/r01, runs/r04 |
| Kit update ECO | no banned cells, under 3% changed | not started | |

## Status

Closed:

* Specification (doc/), reference model (model/), the full RTL at full size
  and the self-checking bench, which passes all nine runs in `signoff run
  --only lock,design,bench` at both levels.
* Constraints by level and mode, sign-off configurations, CI.
* Both levels synthesized and placed on designed floorplans.
* `LANES` set to 6 from the first synthesis (runs/r01).

Open (each miss is listed in `signoff/pending` or `tb/pending`):

* Clock trees, scan stitching, routing, GDS and a whole `signoff run` at
  both levels; flat timing; IR drop; power; coverage.
* The kit-update ECO.
* The top will not route as placed. A global-route probe on the placed top
  (three congestion iterations, outside the flow) read 126,803 overflows
  (M6 74,962, M4 38,619, M2 11,859), over both lane rows between x = 150
  and 300 um and in the spine centre: the passing bus between its stages,
  `point_data`, `fill_data` and `cfg_coef`, with the M5-M8 via stacks over
  the lanes taking about 30% of M6 and M7. The pass-bus band, the via-stack
  and M8 pitch over the lanes and the channels need re-planning before
  routing. The lane routes globally with no overflow.
* Placed timing of the top varies by tens of picoseconds between runs with
  small RTL changes (runs/r04); the point output depends on the region that
  holds its slot registers beside the south pins.
* The floorplan check runs with `--before-scan` until the chains are
  stitched (`signoff/pending`).
* The lane's fill inputs (`fill_valid`, `fill_kind`) pass through up to five
  gates before their first register, inside the lane's 400 ps budget, where
  the plan asks for every lane port to be registered.
* Three mutants survive the bench, although the mutants check passes its
  bars (CI runs of commits 8be1fc3 and 25f4408): the second stage of the AXI port-gating
  synchronizer stuck at 1, the lane's `status_idle` stuck at 1, and a bit of
  the geometry pacing constant in a fill job. Each needs a sharper test.
* The lane's own RTL assertions fire when a simulation starts from a random
  state before reset (`pru_lane_geometry_fill`); the top's are guarded by a
  flag that reset sets. Sign-off's netlist simulations carry no assertions.
* The plan still describes the earlier top pipeline in three places: one
  register between `axi_rdata` and `fill_data` (now two), the merger's input
  register with bypass (now a registered queue head), and one reset wrapper
  per domain (now a plain synchronizer per domain and a port gate per port
  group).
* The top's own logic is about 33,700 cells, not the planned 16,000; it is
  within the sign-off size bar (1.5 times 32,000).

## Building and testing

The test command is

    make ci

which runs `signoff run --only lock,design,bench` at both levels, the
mutants, the lane flow through global placement, `signoff run --early` on
every level and the floorplan check (with its failing case). It takes about
20 minutes on four threads from an empty `build/` (18 minutes for commit 8be1fc3).

Other targets: every bench run (the nine bench runs in Verilator), `make cases`
(regenerates tests/cases from the reference model), `make synth-lane`,
`make place-lane`, `make abstract-lane`, `make synth-top`, `make place-top`,
`make images`, `make signoff-lane`, `make signoff-top`.

Tools it needs, as installed on the build machine: `signoff` (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, and the ASAP7 kit of the flow's platform.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `lane/`, `top/`, `models/` (SRAM simulation models with overwrite semantics) |
| `tb/` | Self-checking top-level bench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Generated cases (see their header lines) and the floorplan check's bad input |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-block setup, floorplan, power grid, clock and ECO scripts |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, verification plan, review table |
| `runs/` | Run table and records |
| `scripts/` | The floorplan and scan target check |
