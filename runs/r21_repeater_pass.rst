The top's repeater pass
=======================

Runs: the repeater pass of the top's ECO (``make eco-buffer-top``, twelve
threads, ``flow/pru_top/eco_buffer.tcl``) on the threshold pass's database
of runs/r20, four times with one change each; a count and two probes on
the final top of runs/r20 and on the first run's database. The pass is
not the final stage's source (``TOP_FINAL_SOURCE`` keeps ``eco_vt``), so
the top's figures stay those of runs/r20.

Why a repeater pass
-------------------

What the threshold pass leaves on the top of runs/r20 are misses where the
wire is most of the delay: 42 pins over the slew limit at SS behind nets
routed up to 2.7 times their half perimeter or run along the die's edge on
M2, and the one failing endpoint, whose last wire (into lane 2's
``scan_in[0]``) takes 183 ps. A count on the final top with sign-off's SS
parasitics (a probe script, not kept) read:

* 67 pins of the top's own cells over 304 ps (the limit less 5%) on 58
  nets, 42 over 320 ps on 34 nets;
* 1,656 lane pins over 304 ps on 579 nets, 646 over 500 ps on 215 nets,
  276 over 700 ps on 91 nets and 66 over 1 ns. The lane's timing view has
  no slew limit on its pins, so sign-off does not count them; flat timing
  does (the ``flat-timing`` row);
* seven setup paths under 15 ps, the worst wire on them from 26 to 347 ps
  (the fill nets into lanes 0 and 3 take 322 to 347 ps).

The pass repairs nothing else. It puts a ``BUFx6f`` ahead of each kept
net's loads over 304 ps, halfway between the driver and those loads in
the core's rows (the third pass's step, ``flow/pru_top/eco_slew.tcl``),
with a lane pin taken only over 700 ps (``TOP_ECO_BUFFER_LANE_SLEW``) so
that the pass stays small; then a ``BUFx12f`` halfway along each wire
over 60 ps on a setup path under 15 ps at SS. It closes M2 to M5 to the
global router in the strips between each lane and the die's north or
south edge, where the passing-bus port nets and second-stage inputs ran
on M2 (runs/r20), and routes only the nets that it touches
(``flow/pru_top/eco_local.tcl``). All four runs inserted the same
buffers::

    Before the repair, slow: setup WNS -2.1 ps, TNS -2.1 ps; hold WNS 22.1 ps, TNS 0.0 ps
    Before the repair: 41 pins over their slew limit
    Slew: 343 loads on 149 kept nets over 304 ps (worst 1377.7 ps): 123 buffers inserted, 0 port buffers moved, 26 nets without a buffer
    After the slew buffers: 10 pins over their slew limit
    Setup: 3 paths under 15.0 ps at SS, 2 wires over 60 ps on them: 2 buffers inserted, 0 left
    After the setup buffers, slow: setup WNS 4.4 ps, TNS 0.0 ps; hold WNS 22.1 ps, TNS 0.0 ps
    After the setup buffers, fast: setup WNS 189.1 ps, TNS 0.0 ps; hold WNS 9.5 ps, TNS 0.0 ps
    Closed M2 to M5 to the global router in 6 strips between the lanes and the die's edges
    Repair changed 125 of 59560 cells: 125 added, 0 resized, 0 removed; 0 others moved

The 26 nets without a buffer are the passing-bus port nets across lane
column 0, the second stage's inputs across lane column 1 and one AXI
port net: they have no free point on the way and are only routed again.
The figures after the buffers are on Steiner estimates of the changed
nets.

First run: the route stage's layer adjustments
----------------------------------------------

The local route took off the wires of 1,023 nets: 250 whose pins changed,
the 26 above and 747 with M1 or M2 wires over a new cell (widened by
0.1 um). The global route (9 min 49 s) routed them among the kept wires
with the route stage's adjustments (a quarter of M2 to M5 kept for the
detailed router) and left 81 overflows. The detailed route converged: 31,417
violations after pass 0, 1,696 after pass 1, 95 after pass 3 and none
after pass 10, in 41 min 32 s (peak 35.9 GB). The flow's extraction then
read::

    After the ECO, slow: setup WNS -598.1 ps, TNS -23651.2 ps; hold WNS 20.2 ps, TNS 0.0 ps
    After the ECO: 128 pins over their slew limit

The worst path runs through the core reset's planned tree: the wires of
``control_buffer_198`` and ``control_buffer_188`` came back 512 and 430
um long against 196 and 96 um before, and take 391 and 660 ps. The slew
buffers' inputs read up to 1.5 ns: ``fill_data[415]``, 189 um between its
pins, was routed 576 um long with 63 um on M2 and M3. Over the 1,188
nets that existed before, the total length hardly moved (131,647 um
before, 132,038 um after), but 91 of them grew by over 20 um, to two to
four times their length.

A probe that took the wires off 313 of those nets (the 91 and the
buffers' nets) and routed them globally again among the kept wires read
128,650 um of route with the route stage's adjustments, 128,651 um also
without the timing-driven options, and 58,791 um with every adjustment at
zero. Among kept wires, the adjustments that the route stage leaves for
the detailed router make the global router detour; the pass now gives the
global router every track of M2 to M7.

Second run: every track, M2 wires left in place
-----------------------------------------------

To route fewer nets again, the second run took off only the wires of
nets with a via onto M1 over a new cell, with no widening, and left M2
wires over new cells to the detailed router, on the kept nets' own guides.
No such net was found, so 276 nets were routed globally (46,608 um).
The global route took 1 min 17 s with no overflow. The detailed route
read 15,850 violations after pass 0 and 2,514 after pass 1, then stopped
on a pin without an access point (``u_fetcher/gen_job[2].u_job/_552_/B``,
the pin of runs/r19); the script's retry took that net's wires off and
started again from pass 0 (18,354), and then stalled: 5,030, 4,153,
2,836, 2,631 and 2,576 violations after passes 1 to 5. The router does
not clear kept wires over the new cells, as in runs/r19, and the run was
stopped in pass 6.

Third run: every track, M1 and M2 wires taken off
-------------------------------------------------

The third run took the wires off the 1,023 nets of the first run (M1 and
M2 wires over a new cell, widened by 0.1 um, as in runs/r19) and gave the
global router every track. The global route took 2 min 32 s, with no
overflow and 97,411 um of route for the 1,023 nets, against 175,467 um in
the first run. The detailed route read 27,370 violations after pass 0 and
4,035 after pass 1, stopped on the same pin without an access point in
pass 2, and on the retry read 31,427, 8,100, 6,632, 4,652, 4,266, 4,128,
4,099, 4,076, 4,073, 4,073 and 4,072 after passes 0 to 10. It was stopped
in pass 11. With every track given to the global router, the guides fill
M2 to M5 where the kept wires already stand, and the detailed router
cannot place the routed nets among wires that it does not clear.

Fourth run: a smaller reserve
-----------------------------

The fourth run routed the same 1,023 nets with 0.12 of M2 to M5 kept for
the detailed router (half the route stage's quarter) and the route
stage's adjustments of M6 and M7. Its global route took 8 min 58 s, left
209 overflows and came out at 183,028 um, as long as the first run's
(175,467 um, 81 overflows), so it was stopped there: its nets would be
routed as long as the first run's, which read -598.1 ps.

What the runs show
------------------

* Buffers planned on the routed top's extraction fix what they aim at on
  estimates: setup from -2.1 to +4.4 ps and 41 to 10 slew pins, with 125
  cells.
* A route of only the touched nets converges only with the route stage's
  layer adjustments, and those make the global router detour among kept
  wires: the nets routed again came back up to four times their length,
  and setup fell to -598.1 ps. Without the adjustments the global route is
  short, but the detailed route stalls at 2,576 to 4,072 violations. Half
  the reserve overflowed and detoured like the full one.
* Both runs stopped on the same pin without an access point in pass 2,
  which cost each about 25 minutes.

The slew target has now had five attempts (route repair, the ECO passes,
the third pass's buffers, the threshold pass and this pass); the setup
miss of runs/r20 has had the last three. Both stay pending with the
figures of runs/r20. What is left untried: buffers placed where no M1
or M2 wire crosses the site, so that no neighbour net is routed again,
and splitting a routed wire at the buffer, so that both halves keep their
wires and only the stubs at the buffer are new.

Files
-----

The runs' logs are not kept in the repository. The script of the third
run is ``flow/pru_top/eco_buffer.tcl`` of commit 51bdb34, with the
neighbour rule of ``flow/pru_top/eco_local.tcl`` as committed. The others
differed from it in one place each: the first gave the global router the
route stage's adjustments (no ``eco_buffer::free_layers``), the second
passed M1 alone with no widening to the neighbour rule, and the fourth
set 0.12 on M2 to M5 in ``eco_buffer::free_layers``; those settings have
since been removed.
