Repeaters on the routed tree
============================

Runs: a probe of sign-off's slews on the top of runs/r22 against the
routed wires' Elmore delays; the repeater pass in its tree mode
(``make eco-buffer-top``, ``ECO_BUFFER_SITES=tree``, twelve threads) on the
threshold pass's top of runs/r20, the threshold pass on it (``make
eco-vt2-top``), the final stage and the top's whole sign-off run (``make
signoff-top SIGNOFF_FLAGS=--record SIGNOFF_RUN="signoff run -j 8"``) and
flat timing (``make flat-timing``), with the scripts of commit 103c7fc;
then two probes of the planner on that top, and the same chain with the
scripts of commit bb5c9bf, which adds a second tree pass (``make
eco-tree2-top``) ahead of the final stage (second part below).

Why the repeater pass plans on the routed tree
----------------------------------------------

On the top of runs/r22, 68 pins read over the 320 ps slew limit at SS,
most of them the inputs of the repeater pass's own buffers. A probe on
sign-off's layout and SS parasitics (not kept) read, for each net behind
them, the driver's own transition, the load's slew and the routed wire:
the drivers' transitions were 45 to 255 ps, the loads' 320 to 809 ps, and
the nets still held 250 to 530 um of wire on the driver's side, routed up
to 3.7 times their half perimeter. The wire, not the driver, made the
slew, so a stronger driver would not have served, and one buffer placed
halfway by Manhattan distance left the driver's half as long as the
detour made it.

The tree mode (``flow/pru_top/eco_tree.tcl``) reads each slew net's
routed wire as a graph: its segments and vias, cut at every node on them
and every 4 um, with the resistance and capacitance per um that the
platform gives each layer, rooted at the driver's pin. A load's slew is
estimated as the driver's transition (its load times 12/N ps per fF for
a drive of strength N, near the slow libraries' 3.8 ps/fF for INVx3 and
1.1 for BUFx12f) and k times the wire's Elmore delay to the load, added
in quadrature.

Calibration: at 108 loads of the slew nets on the top of runs/r22, with
the driver's transition taken out, sign-off's slew read 2.9 to 3.5 times
the Elmore delay (3.1 on average; the port nets, whose drive the probe did
not model, up to 6.9). k is set to 3.4.

Buffers go in one at a time where they lower the worst load's estimate
the most, up to four a net, each at a point with a free site beside it;
each buffer drives the part of the tree beyond it, so a long net takes a
chain. They are inserted from the loads' end back to the driver and
guided along the old net's wire as in the wire mode; a net between two
buffers of a chain takes both buffers' guides. A port's net takes no
buffer: its input buffer moves along the wire towards the port where a
site lets it.

First tree pass (commit 103c7fc)
--------------------------------

A first version of the planner tried only the points with the best scores;
330 of the first 415 points tried lay over a lane, where no row is, and 65
nets took no buffer (a probe, not kept). Points over the lanes are now
left out, a narrower buffer (``BUFx6f``) is tried where ``BUFx12f`` finds
no site, and up to 60 points are tried for each buffer.

The stage's log::

    Slew: 343 loads on 149 kept nets over 304 ps (worst 1377.7 ps), planned by eco_tree::plan
    Tree: 149 slew nets (16 from ports): 140 buffers inserted, 2 port buffers moved; 33 nets still over on the estimates, 0 not found on their wires
    Setup: 3 paths under 15.0 ps at SS, 2 wires over 60 ps on them: 2 buffers inserted, 0 left
    Repair changed 144 of 59560 cells: 142 added, 2 resized, 0 removed; 0 others moved
    Last pass: 265 nets whose pins changed or moved, 0 nets left without a slew buffer and 109 signal nets over the 144 changed cells lose their wires; every other net keeps its wires
    Guides from the old wires: 94602 boxes on the 265 halves of 144 buffered nets and 109 other nets that lost their wires
    Routing violations after the ECO: 0, of which 0 lie within 1 um of the route stage's 0 and 0 elsewhere
    After the ECO, slow: setup WNS 4.7 ps, TNS 0.0 ps; hold WNS 22.0 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 189.3 ps, TNS 0.0 ps; hold WNS 9.5 ps, TNS 0.0 ps
    After the ECO: 17 pins over their slew limit

97 nets took one buffer, 17 two and 3 three; 16 took none. The detailed
route read 6,123 violations after pass 0, 306, 117 and 4 after the next
three, and none after pass 4, in 26 min 44 s at 25.8 GB; the wire came to
1,114,534 um. The threshold pass on it swapped 5 cells (15 pins over in
its session).

Sign-off on its final stage (recorded, scripts of 103c7fc) ends
``SIGNOFF FAIL pru_top (not signed off): 27 passed; failed: slack; open:
electrical``. The slack check fails only on its pending row: setup is met
at every corner, so nothing fails under the row, which sign-off asks to be
removed.

.. list-table::
   :header-rows: 1

   * - Item
     - first tree pass
     - runs/r22
     - runs/r20
   * - Setup at SS
     - +0.5 ps
     - -1.9 ps
     - -5.8 ps
   * - Hold at FF
     - +7.6 ps
     - +7.5 ps
     - +7.7 ps
   * - Slew pins over 320 ps (SS, TT, FF)
     - 16, 9, 6 (worst 435.9 ps)
     - 68, 46, 41 (worst 808.8 ps)
     - 42, 25, 21 (worst 758.7 ps)
   * - drc, LVS, routing
     - pass
     - pass
     - pass
   * - IR drop (VDD, VSS)
     - 1.53%, 1.74%
     - 1.53%, 1.74%
     - 1.53%, 1.74%
   * - Port skew at SS (core, bus, ring)
     - 26.2, 39.7, 19.0 ps
     - 26.2, 41.6, 18.9 ps
     - 26.2, 40.3, 18.3 ps
   * - Power
     - 291.86 mW
     - 291.85 mW
     - 291.78 mW
   * - Cell area, wire length
     - 8,159.9 um2, 1,114,530 um
     - 8,149.6 um2, 1,116,028 um
     - 8,130.2 um2, 1,113,590 um

Flat timing on it::

    func   slow  setup WNS    -91.5 TNS    -5964.3  hold WNS     -5.0 TNS       -9.6
    func   fast  setup WNS    145.5 TNS        0.0  hold WNS    -10.5 TNS     -167.2
    shift  slow  setup WNS    537.2 TNS        0.0  hold WNS     -5.0 TNS       -9.6
    shift  fast  setup WNS    728.2 TNS        0.0  hold WNS    -10.5 TNS     -167.2

(-190.4 ps of setup on runs/r22).

The 16 pins left at SS:

* seven inputs of tree buffers, the worst two in the column stages
  (435.9 ps) and the merger's queues (433.1 ps). The stage's log holds 24
  warnings that a buffer inside a module was not found: the planner looked
  its input up by a name whose brackets were escaped twice, so in eight
  chains the buffer below was left on the old net beside the buffer above
  it, not behind it, and drove its part of the tree from the far end of
  the old wire;
* four ports' input buffers (``pass_in[4]``, ``[8]``, ``[12]``, ``[18]``,
  329.6 to 374.2 ps): the two read in a probe, ``pass_in[4]`` and
  ``[12]``, sit on the die's west edge beside lane 3, which reaches the
  core's edge, so their nets run 139 um on M2 or M4 in the 1.1 um strip
  between the lane and the die's south edge to the input buffer in the
  channel, with no row to move a buffer into;
* three passing-bus nets of the second stage, routed 139 um on M2 in the
  strip above lanes 0 to 2, outside the core's rows;
* two more (``control_buffer_104``, 324.2 ps, and a column stage's
  ``cfg_coef[60]``, 322.0 ps) that the model read under the target.

A probe of the planner on this top's extracted wires (not kept) found
that with 8 um of reach 5 of the 12 cell-driven nets left over found no
site, and with 16 um and other nets' V2 vias allowed, 2; no site lies
within 16 um of the strip nets.

Second chain: three tree passes and a hold and setup pass
---------------------------------------------------------

The scripts of commit bb5c9bf change the tree pass in three ways:

* a chain's buffer inside a module takes the buffer above it as its
  driver (its input is now found from its own pin);
* a site is also looked for within 16 um of the point, and there with
  other nets' V2 vias over it (their M2 wires were already allowed, and
  the local route takes off a net whose M2 wire lies over a new cell);
* a net left without a buffer whose M2 to M5 wires run at least 20 um in
  the strips between the lanes and the die's edges loses its wires and is
  routed globally with M2 to M5 closed in those strips, so that it crosses
  the lane on M6 (the lanes block M1 to M5 only), and keeps the global
  route's guides. A probe stopped at the detailed route read 140 um of M6
  guides on each such net, and no overflow.

They rekey the first pass, so the chain ran it again on the threshold
pass's top (``make eco-buffer-top``), then the threshold pass (``make
eco-vt2-top``) and a second tree pass on that top (``make eco-tree2-top``,
the same script on the first's extracted wires):

.. list-table::
   :header-rows: 1

   * - Pass
     - First (again)
     - Second
   * - Slew nets planned (from ports)
     - 149 (16)
     - 37 (1)
   * - Buffers; nets with 0, 1, 2, 3
     - 146; 10, 103, 17, 3
     - 25; 17, 14, 4, 1
   * - Port buffers moved; nets routed over the lanes
     - 2; 17 (14 ``pass_in`` ports, 3 passing-bus nets)
     - 0; 4
   * - Nets still over on the estimates
     - 27
     - 14
   * - Nets that lost their wires; guide boxes
     - 277 halves and 231 others; 106,906
     - 44 halves and 94 others; 23,267
   * - Detailed route
     - 8,512, 606, 386, 48, 16, 16 after passes 0 to 5, 0 after pass 6; 30 min 2 s, 25.8 GB
     - 2,988, 124, 52, 25, 14, 14, 4, 3, 3 after passes 0 to 8, 0 after pass 9; 37 min 22 s, 25.7 GB
   * - Session after the route (setup at SS, hold at FF, slew pins)
     - +4.4 ps, +5.3 ps, 15
     - +4.2 ps, +5.4 ps, 12

The threshold pass between them swapped 2 cells (13 pins in its
session). The stages' hold at SS fell from 22.0 to 3.2 ps: the worst hold
path is now ``pass_in[581]`` into its first passing-bus stage, a port net
that the first pass routed over a lane on M6 and that is faster there.

A sign-off run of only the slack and electrical checks on the second
pass's final stage (``signoff run signoff/pru_top.toml --only
slack,electrical``, four jobs, not recorded) read:

* setup -0.035 ps at SS, one endpoint (``scan_in[27]`` to the read
  tracker's ``SI`` again);
* hold -1.5 ps at SS, -2.7 ps at TT and -2.5 ps at FF, one endpoint:
  ``pass_in[581]`` into ``u_pass_stage1/u_payload/data_out[581]``, which
  the pass's session read at +5.4 ps;
* 13 pins over the slew limit at SS (7 at TT, 7 at FF), worst 449.4 ps at
  a column stage's tree buffer.

In the second pass, 14 of the 37 nets read under their target on the
estimates but over it on the session's extracted wires: nets behind
``BUFx2`` and ``BUFx3`` drivers in the passing-bus stage and the merger,
whose own input edges are slow, which the estimate leaves out. So a third
tree pass (``make eco-tree3-top``, ``flow/pru_top/eco_tree_again.tcl``,
commit 90cb9f5) scales each net's estimates by the ratio of its worst
load's extracted slew to its estimate, held to 0.8 to 2.5, and a last
pass (``make eco-fix-top``, ``flow/pru_top/eco_fix.tcl``, commit 0b65303)
puts a ``BUFx2`` on a free site ahead of each endpoint under 8 ps of hold
at FF that has 50 ps of setup slack, and upsizes the longest buffer stage
that finds a site on each path under 8 ps at SS, both guided along the
old wires. A probe of that pass on the second tree pass's top, stopped
ahead of its global route, put one hold buffer ahead of
``data_out[581]`` (setup slack 455.8 ps) and made ``port_buffer_94``, the
scan-in path's 82.9 ps ``BUFx4`` stage, a ``BUFx8`` (the two longer
stages found no site), and read setup +14.5 ps and hold +9.5 ps at FF.

The third tree pass routed with no violation (29 buffers, 3 nets over the
lanes), and its session read setup +4.2 ps, hold -4.0 ps at SS on
``pass_in[16]`` into its first passing-bus stage (another port net routed
over a lane) and +5.5 ps at FF, and 11 slew pins. The hold and setup pass
on it (scripts of commit cf55154, which adds hold buffers for endpoints
under 8 ps at SS too) put 2 hold buffers ahead of ``data_out[581]`` and
``data_out[16]`` and made ``port_buffer_94`` a ``BUFx8``; its detailed
route read 71 violations after pass 0.

What was not run
----------------

The build machine was replaced while that route ran, and none of these
databases was kept. The end of the hold and setup pass's route, its final
stage and a sign-off run on it were never seen, so the chain that ``make
signoff`` builds (final stage from ``eco_fix``) has no sign-off figure
here. Sign-off figures of this record come from the first tree pass's
final stage only. The top is laid out again, on the RTL with the ring
reset change, in runs/r24.
