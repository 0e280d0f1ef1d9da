The top's repeaters on their own wires
======================================

Runs: the repeater pass (``make eco-buffer-top``, twelve threads,
``flow/pru_top/eco_buffer.tcl`` with ``ECO_BUFFER_SITES=wire``) on the
threshold pass's database of runs/r20; the final stage and a sign-off run
on it (not recorded); the same pass again on its own database (``make
eco-buffer2-top``, ten threads) and a threshold pass on that; the
threshold pass on the first repeater pass's top (``make eco-vt2-top``),
the final stage on it and the top's whole sign-off run (``make signoff-top
SIGNOFF_FLAGS=--record SIGNOFF_RUN="signoff run -j 8"``, recorded in
runs/signoff.csv), flat timing (``make flat-timing``), the project's top
checks and the layout picture, with the scripts of commit 2c8aba4; then a
third repeater pass on that top (``make eco-buffer3-top``, commit of this
record) and two path probes. Two probes came first: one stopped the pass
at its detailed route, one counted where buffer sites could be found.

Why the buffers go beside the net's own wire
--------------------------------------------

In runs/r21 the buffers stood halfway on the straight or L-shaped way from
the driver to the loads, and the touched nets were routed globally among
the kept wires. With the route stage's layer adjustments the global router
detoured them (up to four times their length, -598.1 ps); with every track
the detailed router stalled at 2,576 to 4,072 violations among kept wires
that it does not clear. The one place where a touched net is known to
have room is the tracks of its own old wire, which are freed when its wire
is taken off.

So the pass now:

* puts each buffer on a free site within 8 um of a point on the net's own
  routed wire (M2 to M7), the points taken in order of how near they are
  to halfway between the driver and the loads (the difference of the two
  Manhattan distances plus the detour over the direct distance). A site is
  free when no cell stands on it and no wire on M1 or M2, and no via from
  M1 or M2, of another net lies within 0.1 um of it; failing that, M2
  wires are allowed over it;
* gives the global route's guides of every net that lost its wire to the
  gcells of its old wire: both halves of a buffered net take the old
  net's wire, with boxes from the buffer to the point beside which it
  stands on each layer up to that wire's; a net taken off because its M2
  wire lies over a new cell takes its own old wire;
* routes nothing else again, and no longer closes the strips along the
  die's edges or frees the reserved tracks.

A probe counted the sites that the rules find for the 133 slew nets with a
cell driver (the other 16 are port nets, which take no buffer)::

    clear of M1, M2, V1 and V2 within 3 um:    47      within 8 um: 109
    clear of M1, V1 and V2 within 3 um:        93      within 8 um: 130
    clear of M1 and V1 within 3 um:           117      within 8 um: 132

First pass: on the threshold pass's top
---------------------------------------

The stage's log, on the flow's extraction::

    Slew: 343 loads on 149 kept nets over 304 ps (worst 1377.7 ps): 129 buffers inserted, 0 port buffers moved, 20 nets without a buffer
    After the slew buffers: 6 pins over their slew limit
    Setup: 3 paths under 15.0 ps at SS, 2 wires over 60 ps on them: 2 buffers inserted, 0 left
    After the setup buffers, slow: setup WNS 4.4 ps, TNS 0.0 ps; hold WNS 22.1 ps, TNS 0.0 ps
    Buffer sites: 93 clear of M1+M2+V1+V2, 38 clear of M1+V1+V2; 20 slew nets and the setup wires above got no site beside their wires and keep them
    Repair changed 131 of 59560 cells: 131 added, 0 resized, 0 removed; 0 others moved
    Last pass: 262 nets whose pins changed or moved, 0 nets left without a slew buffer and 123 signal nets over the 131 changed cells lose their wires
    Guides from the old wires: 90480 boxes on the 262 halves of 131 buffered nets and 123 other nets that lost their wires
    Routing violations after the ECO: 0
    After the ECO, slow: setup WNS 3.7 ps, TNS 0.0 ps; hold WNS 21.4 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 189.2 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps
    After the ECO: 71 pins over their slew limit

The detailed route read 6,721 violations after pass 0, 352, 154, 18, 8
and 8 after passes 1 to 5, and none after pass 6, in 27 min 4 s (peak
25.6 GB); no pin lost its access point. It changed the wires of 4 of the
2,785 clock nets. A comparison of the two databases' wires (a probe
script, not kept) read 76,447 um for the 385 nets whose wires changed
before the pass and 79,016 um for them and the 131 new halves after it;
no net grew by more than 20 um. Against runs/r21, the route kept the
touched nets at their length.

A sign-off run on this top's final stage (not recorded, stopped after
its slack and electrical sections) read:

* setup -1.9 ps at SS, one endpoint: ``scan_in[27]`` through the scan-in
  tree's buffers to the read tracker (cells, not a wire); hold and every
  other slack item pass;
* 72 pins over the slew limit at SS (52 at TT, 42 at FF), against 42 on
  runs/r20. Most are the new buffers' inputs: the half from a weak driver
  (``INVx3``, ``INVx4``) to the buffer still runs along a wire routed up
  to 2.7 times its half perimeter, and read up to 713 ps. The pass plans
  its buffers on the halves' Steiner estimates, which read 6 pins over.
  The worst two (807 and 798 ps) are the column stages' ``cfg_coef[49]``
  inputs, among the 20 nets without a site.

Second pass: the same on its own top
------------------------------------

The second pass (``make eco-buffer2-top``) reads the first pass's routed
wires extracted, so the halves over the limit are seen at their real
length::

    Before the repair: 71 pins over their slew limit
    Slew: 126 loads on 101 kept nets over 304 ps (worst 1248.0 ps): 68 buffers inserted, 0 port buffers moved, 33 nets without a buffer
    After the slew buffers: 17 pins over their slew limit
    Setup: 3 paths under 15.0 ps at SS, 2 wires over 60 ps on them: 1 buffers inserted, 1 left
    Buffer sites: 52 clear of M1+M2+V1+V2, 17 clear of M1+V1+V2; 33 slew nets and the setup wires above got no site beside their wires and keep them
    Repair changed 69 of 59691 cells: 69 added, 0 resized, 0 removed; 0 others moved
    Last pass: 138 nets whose pins changed or moved, 0 nets left without a slew buffer and 57 signal nets over the 69 changed cells lose their wires
    Routing violations after the ECO: 0
    After the ECO, slow: setup WNS -56.9 ps, TNS -162.2 ps; hold WNS 21.4 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 188.9 ps, TNS 0.0 ps; hold WNS 9.5 ps, TNS 0.0 ps
    After the ECO: 49 pins over their slew limit

Its detailed route also converged (3,582, 213, 115, 9, 8 and 8
violations after passes 0 to 5, none after pass 6, 26 min 26 s, peak
25.4 GB; 2 clock nets' wires changed). But its buffers cost more setup
than they gained: the worst endpoint is lane 3's ``fill_data[468]`` at
-56.9 ps (the third pass below finds why). The threshold pass on it (a
first version of ``make eco-vt2-top``, which took this pass's top)
swapped 25 cells and read -11.2 ps with 45 pins over the slew limit in
its session. The second pass is kept as a stage (``eco-buffer2-top``)
that no other stage takes.

The threshold pass again
------------------------

The threshold pass (``flow/pru_top/eco_vt.tcl``, unchanged) on the first
repeater pass's top (``make eco-vt2-top``), in its session on the flow's
extraction::

    eco-vt: before the swap: setup WNS 3.7 ps, TNS 0.0 ps at the slow corner; hold WNS 9.6 ps at the fast corner, 21.4 ps at the slow; 71 pins over their slew limit
    eco-vt: round 1, 42 cells swapped, 0 back for hold: setup WNS 3.7 ps, TNS 0.0 ps at the slow corner; hold WNS 9.6 ps at the fast corner, 21.4 ps at the slow; 67 pins over their slew limit
    eco-vt: 42 cells swapped to the low threshold

It changes no wire. Its database is the final stage's source
(``TOP_FINAL_SOURCE=eco_vt2``, now the default).

Sign-off
--------

The whole sign-off run on the final stage of the threshold pass on the
repeater pass (``make signoff-top SIGNOFF_FLAGS=--record`` with eight
jobs, at commit 2c8aba4, with the pending rows of runs/r21) ends
``SIGNOFF OPEN pru_top (not signed off): 27 passed; open: slack,
electrical``.

.. list-table::
   :header-rows: 1

   * - Item
     - runs/r22
     - runs/r20
   * - Setup at SS
     - -1.9 ps, one endpoint (``scan_in[27]`` to the read tracker's ``SI``)
     - -5.8 ps, one endpoint (``scan_in[8]`` into lane 2)
   * - Hold at FF
     - +7.5 ps
     - +7.7 ps
   * - Slew pins over 320 ps (SS, TT, FF)
     - 68, 46, 41 (worst 808.8 ps, ``cfg_coef[49]``)
     - 42, 25, 21 (worst 758.7 ps, ``cfg_coef[49]``)
   * - drc, LVS, routing
     - pass (0 violations, 0 opens, 0 shorts)
     - pass
   * - IR drop (VDD, VSS)
     - 1.53%, 1.74%
     - 1.53%, 1.74%
   * - Port skew at SS (core, bus, ring)
     - 26.2, 41.6, 18.9 ps
     - 26.2, 40.3, 18.3 ps
   * - Clock slew at TT
     - 40.8 ps
     - 40.7 ps
   * - Power
     - 291.85 mW
     - 291.78 mW
   * - Cell area, wire length
     - 8,149.6 um2, 1,116,028 um
     - 8,130.2 um2, 1,113,590 um

The miss left on setup lies in cells driving long wires: ``scan_in[27]``
runs through its port buffer and three ``BUFx4`` of the scan-in tree,
all low-threshold already, each driving 28 to 34 fF and taking 111 to
140 ps. The repeater pass's setup step, which buffers wires over 60 ps on
the paths that its session reads under 15 ps at SS, left it alone.

The slew count is worse than that of runs/r20: the new buffers' inputs
account for most of it (see the first pass above). The worst pins, the
column stages' ``cfg_coef[49]`` inputs, belong to nets that found no site
and read 50 ps worse than on runs/r20.

Flat timing (``make flat-timing``) on this top::

    func   slow  setup WNS   -190.4 TNS    -9746.5  hold WNS     -5.1 TNS       -9.7
    func   fast  setup WNS    145.5 TNS        0.0  hold WNS    -10.4 TNS     -162.6
    shift  slow  setup WNS    537.8 TNS        0.0  hold WNS     -5.1 TNS       -9.7
    shift  fast  setup WNS    728.6 TNS        0.0  hold WNS    -10.4 TNS     -162.6

against -210.4 ps of setup and -10.3 ps of hold on runs/r20. The worst
setup path runs from the distributor's ``data_out[477]`` into lanes 3
and 0's attribute fill buffers.

The project's top checks on the same final top (``make check-slvt-top
check-clock-slew-top check-ir-top check-scan-top``) pass: SLVT 0.00% of
55,960 logic cells (14,098 low-threshold), clock-tree slew 69.1 ps at SS
against the SDCs' 75 ps, IR drop on the bump plan 1.30% (VDD) and 1.70%
(VSS) against the top's 2%, and all 31 scan chains shift.

Third repeater pass: slew buffers only on nets with slack
--------------------------------------------------------

To find whether the second pass lost its setup on nets with little slack,
a third pass (``make eco-buffer3-top``, ``flow/pru_top/eco_buffer_again.tcl``,
ten threads) ran the repeater pass on the top above with two changes: a net
over the slew limit takes a buffer only where its driver has at least
50 ps of setup slack at SS, and the setup step buffers no wire::

    Slew: 126 loads on 101 kept nets over 304 ps (worst 1248.0 ps): 66 buffers inserted, 0 port buffers moved, 35 nets without a buffer
    After the slew buffers: 15 pins over their slew limit
    Repair changed 66 of 59691 cells: 66 added, 0 resized, 0 removed; 0 others moved
    Routing violations after the ECO: 0
    After the ECO, slow: setup WNS -57.2 ps, TNS -112.8 ps; hold WNS 21.4 ps, TNS 0.0 ps
    After the ECO: 40 pins over their slew limit

Only two nets were held back (12.3 and 28.3 ps), and the route again
converged (no violation after pass 6), but setup fell to -57.2 ps at the
same endpoint as in the second pass, lane 3's ``fill_data[468]``. A
probe of that path on both databases (not kept) read:

* before the pass, ``place8500`` (``BUFx6f``) drove ``net8499``, 107.6 fF
  to three loads; the lane pin read 231.5 ps of wire, a 716 ps edge and
  +214.5 ps of slack;
* after it, the new buffer stood near that driver: its near half kept
  30.4 fF and its far half 94.4 fF to two loads, and the lane pin read
  115.7 ps more for the stage, 427.2 ps of wire and a 1,278 ps edge.

``net8499`` runs far from the straight way to lane 3, and the site's score
(distances to the driver and the loads, and the detour over the straight
way) put the buffer near the driver, not halfway along the wire. The
slack filter cannot catch this, since the net had slack to spare before
the pass. The fix is a site halfway by wire length along the routed tree,
which is untried. No other stage takes this pass, and no final stage or
sign-off run was made on it.

What the runs show
------------------

* Guiding each touched net along its old wire, with the buffer on a free
  site beside that wire, makes the route of only the touched nets
  converge on the top, at their old length: twice, in 26 to 27 minutes.
* A buffer halfway by distance on a detoured wire leaves the driver's
  half over the slew limit, and the Steiner estimate hides it; the slew
  target is now missed by more pins than on runs/r20.
* A second round of buffers cost about 57 ps of setup on one fill net
  into lane 3, with or without the nets of little slack: a buffer put
  near the driver of a detoured wire leaves the far half as long as the
  old net and adds a stage. The site needs to be halfway by wire length.
* The setup miss of runs/r20 is gone, and the one left is a cell and wire
  miss of 1.9 ps on a scan port's path.
