Top laid out again on the ring reset change
===========================================

Runs: the whole chain that ``make signoff`` builds, from an empty
``build/`` on a new build machine, with the RTL of commit 678dfb6: the
lane's stages on four threads (``make abstract-lane NUM_CORES=4``, with its
placed and clock-tree abstracts first), the top's synthesis, placement,
clock tree and route on ten (``make place-top route-top NUM_CORES=10``),
and the top's ECO passes and final stage on twelve (``make final-top
NUM_CORES=12``).

Why the top is laid out again
-----------------------------

A ring reset alone cleared the ring side's synchronizer of the core's busy
flag and Gray frame count, so the STATUS reads at the third and fourth
ring edges after the release, the first two that take a word, returned
0x000 while a frame ran and the core held its count. The synchronizer and
that of the apply acknowledge now have no reset (``pru_free_sync``), and
keep sampling through the reset, as the ring clock runs during it. The
ring reset run reads STATUS in the first two words after each of its
three resets. On the RTL before the change it fails::

    ERROR at 2645.328 ns: STATUS read 1 after the ring reset reads 0x00000, expected 0 frames completed and busy 1
    ERROR at 7401.978 ns: STATUS read 1 after the ring reset reads 0x00000, expected 2 frames completed and busy 1
    ERROR at 12198.684 ns: STATUS read 1 after the ring reset reads 0x00000, expected 4 frames completed and busy 1
    BENCH FAIL

With the change every bench run passes, and so do the coverage, mutants
(the known survivor 8 only) and four-state checks. The change is in the
top's RTL, so the top's synthesis and every stage after it run again. The
lane's RTL and flow did not change, and its stages ran again only because
the build machine's ``build/`` was empty.

The route step's first repair stopped
-------------------------------------

The first global route ended with no overflow (1,167,165 um, 20 minutes)
and read setup -37.5 ps and hold +4.7 ps on its wires. The slew repair
added 711 buffers (14 minutes). The setup repair then worked on
``scan_out[24]`` for 75 iterations, taking up to nine buffers off its path
and putting them back each time, and the router stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (439, 197) usage=65535 limit=3300
    Error: global_route.tcl, 91 GRT-0228

A usage of 65535 reads as an edge count that went below zero. The likely
cause, not traced in the router, is that the incremental router lost
track of the wires that the buffer removals and their undoing released
and took again. The same step had run on the RTL before the
change (runs/r17), whose repair took a different course. The top's route
repair now keeps every buffer in its setup repairs
(``-skip_buffer_removal``), since resizing and new buffers serve its
long wires, and the step ran again.

The lane rebuilt
----------------

The lane's whole sign-off run on the rebuilt lane (``make signoff-lane
SIGNOFF_FLAGS=--record SIGNOFF_RUN="signoff run -j 3"`` at commit 55d7f7f,
about 40 minutes beside the top's first ECO pass) ends::

    SIGNOFF PASS pru_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 19 recorded figures are those of runs/r14 to the last digit (setup
+22.874 ps, hold +5.01 ps, 215,820 um of wire, 45.558 mW), so
runs/signoff.csv did not change: the lane's stages on four threads repeat
exactly on the new machine.

The first ECO pass
------------------

The first pass of the top's ECO (``make eco-top NUM_CORES=12``, the
script of runs/r18) read, on the route's extracted wires:

.. list-table::
   :header-rows: 1

   * - Point in the pass
     - Setup at SS
     - Hold at SS / FF
     - Slew pins
   * - Before the repair
     - -117.6 ps (TNS -1,336.5 ps)
     - -9.3 / -8.8 ps
     - 134
   * - After the repair (extracted and estimated wires)
     - +20.5 ps
     - +24.5 / +20.0 ps
     - 12
   * - Global route of every signal net
     - -44.5 ps (``scan_out[9]``)
     - -28.1 / -47.7 ps (``gen_lane[3].u_lane/scan_in[0]``, TNS -4,602.6 ps at FF)
     - 103
   * - After the detailed route (extracted)
     - -129.5 ps (TNS -2,250.0 ps; ``gen_lane[3].u_lane/fill_beat[5]``)
     - +3.7 / +0.7 ps
     - 154

The repair resized 107 cells and added 364 buffers for slew, took setup
to its margin with 11 buffers and 35 resizes, and added 2,918 hold
buffers, in about four minutes on twelve threads. The global route of the
40,038 signal nets (clock wires kept) needed 21 extra iterations to clear
its overflow and ended with none (1,230,801 um, 42 min 34 s), where the
same pass on runs/r17's route took 18 minutes with no extra iteration
(runs/r18). The detailed route went from 32,808 violations after pass 0 to
0 after its last pass (1,120,204 um, 1 h 48 min on twelve threads, peak
30.1 GB). Setup after the route is 56 ps worse than runs/r18's first pass
(-73.4 ps), and it misses on the distributor's fill nets into lane 3, as
flat timing did on the earlier tops. The second pass repairs on these
wires. Its global route read hold -47.8 ps at FF on the same
``gen_lane[3].u_lane/scan_in[0]`` as the first pass's, which read +0.7 ps
once that pass was routed in detail.

The worst path, read in a session of its own on the pass's database and
its extracted wires (slow corner, ``report_checks -format
full_clock_expanded``, not a project script), runs from the distributor's
beat register ``data_out[531]`` through an ``INVx3`` and a ``BUFx5``
(``place8588``) that drives 115.5 fF to four lane pins. The wire to lane
3's ``fill_beat[5]`` takes 469.9 ps, and the edge at the lane pin is
1,407.4 ps, which the repair does not see as a slew miss, since the lane's
timing view sets no ``max_transition`` on its pins (the open item on the
lane ports' slew budget); the lane's setup time at that edge is 210.7 ps.

The second pass, the threshold pass and the repeater pass
---------------------------------------------------------

The chain went on with ``make final-top NUM_CORES=12``. A session ended
during the repeater pass's detailed route; the next session ran the same
command, which found the stamps of the second and threshold passes and
ran the repeater pass again from its start.

.. list-table::
   :header-rows: 1

   * - Pass
     - What it changed
     - Route
     - After it (extracted): setup at SS; hold at SS / FF; slew pins
   * - Second ECO pass (route of every signal net)
     - 562 cells added, 145 resized, 7 removed (155 slew buffers, 6 hold
       buffers); repair read +20.2 ps, hold +15.7 ps at FF, 47 slew pins
     - global route with extra iterations, no overflow, 1,233,392 um;
       detailed route 33,586 violations after pass 0, 0 after pass 8,
       1,121,531 um, 2 h 6 min, peak 25.0 GB
     - -74.4 ps (TNS -874.8 ps); +3.6 / +1.7 ps; 88
   * - Threshold pass
     - 175 cells swapped to the low threshold, none back for hold; no wire
       changed
     - none
     - -27.9 ps (TNS -46.3 ps); +3.6 / +1.7 ps; 56
   * - Repeater pass (touched nets routed)
     - 182 nets over the slew limit planned (409 loads, worst 1,574.6 ps),
       195 buffers added and one cell resized, one of them on a setup wire;
       17 nets found no site and keep their wires; 993 nets routed
     - global route of the touched nets with 21 extra iterations, no
       overflow; detailed route 9,481 violations after pass 0, 0 after
       pass 7, 1,122,967 um, 57 min 51 s, peak 26.4 GB
     - -18.8 ps (TNS -19.6 ps, ``gen_lane[4].u_lane/scan_in[2]``); +3.6 /
       -0.6 ps (TNS -2.4 ps, ``pass_in`` into the first passing-bus stage's
       ``data_out[586]``); 31
   * - Threshold pass on the repeater pass
     - 2 cells swapped; no wire changed
     - none
     - -18.8 ps; +3.6 / -0.6 ps; 30
   * - Second tree repeater pass
     - 51 nets over the slew limit planned (77 loads, worst 996.1 ps), 40
       buffers added; 23 nets still over on its estimates, 6 left for a
       route over the lanes; its estimates read 10 slew pins after it
     - 68 halves of buffered nets and 147 other nets routed again on
       guides from their old wires; detailed route 3,485 violations after
       pass 0, 0 after pass 6, 1,123,321 um, 51 min 20 s, peak 28.7 GB
     - -19.0 ps (TNS -19.9 ps); +3.6 / -0.6 ps; 30

The second tree pass left the extracted slew pins at 30 where its
estimates read 10, and the misses that sign-off would fail on are the
setup of a scan port's path into a lane and the hold of a ``pass_in``
port net, which the hold and setup pass mends. The third tree pass, the
same method with each net's estimates scaled to its extracted slew, took
the slew pins from 13 to 11 on runs/r23. The chain's hold and setup pass
therefore takes the second tree pass's top from commit 70655b7, and the
third tree pass, started after the second, was stopped before its
route.

The setup path after the threshold pass on the repeater pass, read in a
session of its own on that pass's database and extracted wires (slow
corner, ``report_checks -format full_clock_expanded``, not a project
script): ``scan_in[18]`` with its 400 ps outside budget, its port buffer
(``BUFx4``, 25.1 fF), a ``BUFx5`` of the scan-in tree (28.2 fF) and a
``BUFx4`` into lane 4's ``scan_in[2]``, all low-threshold; the two wires
take 43.2 and 43.9 ps and reach the next buffer with 141 and 144 ps
edges, and the lane's setup time at its pin is 219.3 ps. The next, -0.8
ps, is ``scan_in[7]`` into lane 1.

The hold and setup pass and the final stage
-------------------------------------------

The hold and setup pass (``flow/pru_top/eco_fix.tcl``, 8 ps margins) on
the second tree pass's top, from its log::

    Hold: 11 endpoints under 8.0 ps at FF or SS: 11 buffers inserted, 0 left
    [WARNING UKN-0022] Setup: no site for a stronger buffer near control_buffer_80
    Setup: port_buffer_79 (BUFx4_ASAP7_75t_L, a 89.9 ps stage) becomes a BUFx8_ASAP7_75t_L
    Setup: port_buffer_119 (BUFx4_ASAP7_75t_L, a 84.6 ps stage) becomes a BUFx8_ASAP7_75t_L
    Setup: 3 paths under 8.0 ps at SS: 2 buffers upsized
    Routing violations after the ECO: 0, of which 0 lie within 1 um of the route stage's 0 and 0 elsewhere
    After the ECO, slow: setup WNS -0.9 ps, TNS -0.9 ps; hold WNS 12.8 ps, TNS 0.0 ps
    After the ECO, fast: setup WNS 184.5 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps
    After the ECO: 30 pins over their slew limit

The eleven hold buffers stand ahead of the first passing-bus stage's
``pass_in`` endpoints. The scan-in path into lane 4 kept its ``BUFx5``
(``control_buffer_80``), for which no site of a stronger buffer was free,
and took its port buffer to ``BUFx8``. The route touched 13 buffered nets
and 3 others (321 nets to route, on guides from their old wires): 60
violations after pass 0, 0 after its last, in 38 min 36 s (peak 26.7 GB).
The final stage (``make final-top NUM_CORES=12``) took that database.

The sign-off run
----------------

Sign-off on the final stage (``make signoff-top SIGNOFF_FLAGS=--record
SIGNOFF_RUN="signoff run -j 8"`` at commit cc9fd6e, 47 minutes) ends::

    SIGNOFF OPEN pru_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with, from its report::

    fail setup/func/SS: -0.002177 ns (at least 0), scan_in[18] to gen_lane[4].u_lane/scan_in[2]; 2 of 24017 endpoints miss, by 0.003797 ns in all
    fail slew/func/SS: 31 pins over; worst tree_buffer_922724/A 0.6054 ns (at most 0.32), gen_column[1].u_cfg_stage/tree_buffer_3722752/A 0.4645 ns (at most 0.32)
    fail slew/func/TT: 21 pins over; ...
    fail slew/func/FF: 17 pins over; ...

Hold is met at every corner (+9.5 ps, the worst recorded), and lvs,
drc, routing, clocks, ir, gatesim, power and the bench pass. It renewed
the pru_top rows of runs/signoff.csv: setup -0.002177 ns, hold 0.009461
ns, 291.941 mW, 1,123,340 um of wire, 35,940 synthesized cells. Of the 31
slew pins at SS, 25 are inputs of the repeater and tree passes' own
buffers (``tree_buffer_*``), 4 are flop inputs of the second passing-bus
stage and 2 are other buffers.

Flat timing (``make flat-timing``, 32 minutes with its views, beside the sign-off run)
fails::

    func   slow  setup WNS   -153.3 TNS   -10543.6  hold WNS     -7.4 TNS      -33.9
    func   fast  setup WNS    119.1 TNS        0.0  hold WNS     -6.1 TNS     -216.5

The worst setup paths are the distributor's fill nets into the lanes and
the worst hold paths the lanes' ``point_data`` into the merger's queue
heads, as on the earlier tops.

Progress
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Lane placement and abstracts
     - placed and clock-tree abstracts written
   * - Top placement
     - WNS -40.1 ps, TNS -302.7 ps at the slow corner
   * - Top clock tree
     - 4,099 hold buffers, worst slack +1.2 ps (setup), +10.0 ps (hold) on estimates
   * - Top global route and its repairs (buffers kept)
     - no overflow; setup -37.5 ps, hold +4.7 ps on the first route; -78.6 ps
       after the first repair's changes were routed; -28.4 ps (TNS -54.3 ps),
       hold +10.0 ps after the second
   * - Top detailed route (ten threads)
     - 0 violations, 1,070,743 um, 2 h 19 min, peak 22.1 GB
   * - Lane route, ECO stage, final stage and abstract (four threads)
     - done
   * - Lane sign-off run (rebuilt lane)
     - ``SIGNOFF PASS pru_lane``, figures equal to runs/r14's
   * - Top ECO, first pass
     - 0 violations; setup -129.5 ps, hold +0.7 ps at FF, 154 slew pins
       in the flow's extraction
   * - Top ECO, second pass, threshold pass, repeater pass and threshold
       pass again
     - 0 violations after each route; setup -18.8 ps, hold -0.6 ps at FF,
       30 slew pins after the last (table above)
   * - Second tree pass, hold and setup pass, final stage
     - 0 violations after each route; setup -0.9 ps, hold +8.0 ps at FF,
       30 slew pins in the flow's extraction
   * - Top sign-off run (recorded)
     - ``SIGNOFF OPEN pru_top``: setup -2.2 ps at SS, 31 slew pins at SS,
       hold +9.5 ps; 27 checks pass
   * - Flat timing
     - fails: setup -153.3 ps at SS, hold -7.4 ps at SS and -6.1 ps at FF
