Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV
and the specification's uncertainties, on estimated wires unless the row
says otherwise; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis, eight lanes
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 3,915.7 um2 (26,876 cells), top 5,087.2 um2 (36,221 cells)
     - First synthesis and the lane count
   * - Lane placement, first floorplan
     - pru_lane
     - global and detailed placement
     - +138.1
     - 0
     - not run
     - not run
     - not run
     - die 113.40 x 105.30 um, 51.3% placed
     - Lane placement on the first floorplan
   * - Top placement, eight lanes
     - pru_top
     - global and detailed placement
     - -526.2
     - -147,583.6
     - not run
     - not run
     - not run
     - die 475.92 x 237.87 um, 52.6% of the spine
     - Top placement at eight lanes
   * - Six-lane placement after the RTL fixes
     - pru_lane
     - global and detailed placement
     - +147.6
     - 0
     - not run
     - not run
     - not run
     - die 133.38 x 89.64 um, 51.8% placed
     - Six-lane placement after the RTL fixes
   * - Six-lane placement after the RTL fixes
     - pru_top
     - global and detailed placement
     - -3.1
     - -3.1
     - not run
     - not run
     - not run
     - die 416.16 x 208.17 um, 49.6% of the spine's free rows
     - Six-lane placement after the RTL fixes
   * - Six-lane placement, fetcher a cycle ahead
     - pru_top
     - global and detailed placement
     - +72.3
     - 0
     - not run
     - not run
     - not run
     - 33,896 cells, 4,787.8 um2 at synthesis
     - Six-lane placement after the RTL fixes
   * - Global-route probes of the top's routing plan
     - pru_top
     - global route (probe)
     - n/a
     - n/a
     - n/a
     - 126,803, then 32,144
     - not run
     - die 411.55 x 205.74 um with the stages in the channels
     - Top routing plan
   * - Lane with scan, tree and global route
     - pru_lane
     - global route, detailed route started
     - -10.6 after the tree; -179.5 on global-route wires
     - -19.3 after the tree; -803.7 on global-route wires
     - +15.0 after the tree; -115.3 on global-route wires
     - 192
     - see README
     - die 137.81 x 92.88 um, 52.4% placed, 5,211 hold buffers
     - First full pass
   * - Top with scan, tree and global route
     - pru_top
     - clock tree, global route
     - -69.5 placed; +3.4 after the tree
     - -315.0 placed
     - +10.0 after the tree
     - see README
     - not run
     - die 427.14 x 213.57 um, 49.4% placed, 5,595 hold buffers
     - First full pass
   * - Lane to GDS, clock nets without their rule
     - pru_lane
     - GDS and a whole sign-off run
     - -16.8 at sign-off; -13.4 on global-route wires
     - -193.2 at sign-off; -150.8 on global-route wires
     - -35.8 at sign-off; -40.5 on global-route wires
     - 169
     - 23 routing violations, 3 DRC markers
     - 62.7% of the free rows at the end, 3,337 hold buffers
     - Global-route causes at both levels
   * - Top, clock gates clustered in fours within 276 um
     - pru_top
     - global route; detailed route stopped by hand
     - -413.2 on global-route wires
     - -216,797.7 on global-route wires
     - -188.9 on global-route wires
     - 0
     - 27,813 after pass 0
     - 5,352 hold buffers
     - Global-route causes at both levels
   * - Top, clock gates clustered in eights within 20 um
     - pru_top
     - detailed route passes 0 to 3, then DRT-0300
     - -230.4 on global-route wires
     - -48,043.8 on global-route wires
     - -235.1 on global-route wires
     - 0
     - 670 after pass 3
     - 5,825 hold buffers
     - Global-route causes at both levels
   * - Top to GDS, pin access on the lane as a block
     - pru_top
     - GDS, a whole sign-off run and flat timing
     - -355.1 at sign-off; -537.0 flat
     - -135,700 at sign-off (1,416 endpoints)
     - -235.0 at sign-off; -252.1 flat
     - 0
     - 261 after pass 7, 4 shorts
     - 49.8% of the free rows at placement
     - The top to GDS, and the ECO on a routed database
   * - Lane ECO on the routed database
     - pru_lane
     - repair and reroute, not used by the final stage
     - -13.2 on estimates; -30.9 after the reroute
     - -57.4 on estimates; -182.6 after the reroute
     - +15.0 on estimates; -4.2 after the reroute
     - n/a
     - 3,088 after pass 5 (from 23)
     - 23 buffers for slew, 504 for hold
     - The top to GDS, and the ECO on a routed database
   * - Lane, sink clusters within 25 um and repair after global route
     - pru_lane
     - detailed route, second build folder
     - -33.1 on global-route wires
     - -270.0 on global-route wires
     - -11.2 on global-route wires
     - 284
     - 70 after pass 10
     - 108 buffers for slew
     - The top to GDS, and the ECO on a routed database
   * - Top tree probes: -no_insertion_delay, clock wires over 50 um buffered
     - pru_top
     - clock tree (probe on the placed database of runs/r08)
     - -150.7 before repair, against -328.6
     - n/a
     - -181.7 before repair, against -133.7
     - n/a
     - n/a
     - longest clock net 84 um, against 229 um
     - Buffered clock wires and a repair on the global route
   * - Top tree step, lanes hung by the former score (stopped)
     - pru_top
     - clock tree, then stopped by hand
     - +0.8 after repair
     - n/a
     - +10.0 after repair
     - n/a
     - n/a
     - lanes 52 to 204 ps late (two runs); 6,439 and 6,655 hold buffers
     - Buffered clock wires and a repair on the global route
   * - Lane tree step, hung wires buffered at 50 um or wire delay counted (not taken)
     - pru_lane
     - clock tree
     - -4.5 / +0.3
     - n/a
     - +15.0 with 3,552 hold buffers / -31.3, RSZ-0060 at 6,172 buffers
     - n/a
     - n/a
     - one run also stopped on EST-0104 before the estimate was renewed
     - Buffered clock wires and a repair on the global route
   * - Top route step, first start (failed)
     - pru_top
     - global route and its repair, then DPL-0036
     - -224.8 on the guides; -69.4 after the repair
     - -50,520.5; -8,358.7 after the repair
     - -78.9; +10.0 after the repair
     - 0
     - not run
     - ten slew buffers in a 5.7 um channel found no site; nothing written
     - Buffered clock wires and a repair on the global route
   * - Lane, clock wires buffered, repair on the global route
     - pru_lane
     - GDS and a whole sign-off run, recorded
     - -18.3 at sign-off; -17.6 on global-route wires
     - -237.8 at sign-off (36 endpoints)
     - +0.7 at sign-off
     - 193
     - 36 after pass 10, one short
     - 112 buffers for slew on the guides
     - Buffered clock wires and a repair on the global route
   * - Top, clock wires buffered, M8 pairs centred in the spine, repair on the global route
     - pru_top
     - global route, its repair and a second global route; stopped at the detailed route
     - -224.8 on the first guides; -69.4 after the repair; -2.8 on the second guides (a session of its own)
     - -50,520.5 on the first guides; -5.1 on the second
     - -78.9 on the first guides; +10.0 after the repair; -25.0 on the second guides
     - 0
     - not run
     - 6,754 hold buffers after the tree
     - Buffered clock wires and a repair on the global route
   * - Lane ECO with an incremental reroute of the changed nets only
     - pru_lane
     - repair and reroute, stopped on its own violations, no database written
     - -13.5 before; -11.8 on estimates
     - -115.2 before; -63.1 on estimates
     - -0.2 before; +15.0 on estimates
     - 0 (incremental, 643 nets)
     - 906 after pass 10, 844 away from the route stage's 36
     - 8 buffers for slew, 1 for setup, 334 for hold, 10 resized
     - An incremental ECO on the routed lane
   * - Top of runs/r09, detailed route on its written guides (failed)
     - pru_top
     - detailed route, killed in pass 0 (signal 9) at 19.2 GB while two other routes ran
     - n/a
     - n/a
     - n/a
     - 0
     - 19,216 at 90% of pass 0
     - nothing written; not used
     - The lane's SRAM row, its port registers, and the top's own clock trunks
   * - Lane on the new SRAM row, old RTL (lane_v1)
     - pru_lane
     - detailed route
     - -8.7 on the first guides; -8.5 after the repair
     - -126.0; -49.3 after the repair
     - -6.6; +11.7 after the repair
     - 0
     - 0 after pass 10
     - 2,478 hold buffers after the tree
     - The lane's SRAM row, its port registers, and the top's own clock trunks
   * - Lane tree step, 16-sink clusters or a 15 ps hold margin (failed)
     - pru_lane
     - clock tree, RSZ-0060 twice
     - n/a
     - n/a
     - -67.8 and -50.5 left when hold repair reached 6,106 and 6,130 buffers
     - n/a
     - n/a
     - nothing written
     - The lane's SRAM row, its port registers, and the top's own clock trunks
   * - Lane with port registers, new SRAM row, 75 ps clock-path limit
     - pru_lane
     - GDS and a whole sign-off run, recorded
     - -9.2 at sign-off; +3.8 on the guides after the repair
     - -9.2 at sign-off (1 endpoint)
     - -1.6 at sign-off (2 endpoints)
     - 0
     - 0 after pass 10; LVS and drc pass
     - 5,390 hold buffers after the tree, 497 on the guides
     - The lane's SRAM row, its port registers, and the top's own clock trunks
   * - Top with its own clock trunks, new grid and control trees
     - pru_top
     - GDS and a sign-off run of its layout checks (timing, clocks, routing, LVS, macros, IR)
     - -178.2 on the first guides; -5.0 on the repaired guides (a session of its own); -174.9 at sign-off
     - -11,772.2 on the first guides; -5.0 on the repaired guides; 705 endpoints at sign-off
     - -63.2 on the first guides; -36.8 on the repaired guides; -28.7 at sign-off
     - 0
     - 6 after pass 7 (261 in runs/r08); routing and LVS pass
     - 3,867 hold buffers after the tree, 333 slew buffers on the guides
     - The lane's SRAM row, its port registers, and the top's own clock trunks
   * - Kit update ECO on the lane of runs/r09, full reroute on the guides
     - pru_lane
     - ECO to GDS and views on the updated kit
     - -37.4 before; -38.1 after (extracted, updated kit)
     - -501.5 before; -690.7 after
     - -0.4 before; -3.6 after (1 endpoint)
     - 152 (global route of the 7,849 changed nets)
     - 85 after the full route (36 before)
     - 3,812 banned replaced (3,642 swapped, 170 gates plus 170 inverters); 18 added, 3 removed, 11 resized beyond them
     - The kit update as an ECO on the frozen lane
   * - Lane ECO on the route, every signal net routed again on its guides, clock wires kept
     - pru_lane
     - ECO, final report and GDS, a whole sign-off run (24 pass, slew at FF and port skew open)
     - +11.3 at sign-off; -9.2 before
     - 0 at sign-off
     - +5.1 at sign-off; -1.6 before
     - 0 (incremental, 636 nets)
     - 0 after pass 8; routing passes
     - 330 buffers added (2 slew, 328 hold), 1 resized, 1 removed; 32 pins over the slew limit at FF
     - The ECO stage on the routed lane
   * - Lane with SRAM clock taps and balanced port registers, ECO on the route
     - pru_lane
     - GDS, a whole sign-off run: SIGNOFF PASS
     - +58.6 on the first guides; +9.4 after the route repair; +22.9 at sign-off
     - 0 at sign-off
     - +5.0 at sign-off
     - 0
     - 0 after pass 7 and after the ECO's route; drc passes
     - 5,140 hold buffers after the tree; the ECO added 300 buffers
     - SRAM clock taps and port registers on the lane, a second route repair at the top
   * - Top without data-net control trees, with a second route repair
     - pru_top
     - final stage and a sign-off run of slack, slew and routing: setup -165.3 ps, hold -19.1 ps, 241 slew pins
     - -315.0 on the first guides; -264.9 after the first repair's reroute; -134.9 after the second
     - -15,148.4; -5,629.6; -4,596.4
     - -91.8; -2.0; +5.9
     - 0 on the first route; 8 and 9 after the two repairs' routes
     - 285 after pass 7
     - 822 slew buffers on the guides, 2,495 hold endpoints in the first repair
     - SRAM clock taps and port registers on the lane, a second route repair at the top
   * - Kit update ECO on the lane of runs/r14, clock wires kept
     - pru_lane
     - ECO to GDS on the updated kit and a whole sign-off run (slew at SS open)
     - +12.7 before; +19.0 after (ECO extraction, updated kit)
     - 0
     - +6.7 before; +2.4 after
     - 0 (incremental global route of the changed nets)
     - 0 after the full route on the guides; drc passes
     - 3,875 banned replaced; 166 added and 2 reconnected beyond them (0.49%); 4 slew pins over at SS
     - SRAM clock taps and port registers on the lane, a second route repair at the top
   * - Route swing probe on the top's tree database of runs/r14
     - pru_top
     - first global route in a probe session, with the route step's call and with timing-driven options
     - +6.3 on the estimate; -315.0 on the guides (also with critical nets alone); -41.6 with critical nets and resistance
     - 0; -15,148.4; -221.0
     - +10.0; -91.8; +3.8
     - 0; 0
     - not run
     - no cell changed
     - The top's timing swing from the tree's estimates to the first global route
   * - ECO stage on the routed top of runs/r14, the changed nets routed among the kept wires
     - pru_top
     - ECO to its extraction (the final stage stopped)
     - -165.3 before; -31.3 on the repair's estimates; -828.0 after its route
     - -13,085.1; -58.3; -44,540.4
     - -18.6; -10.5; -8.9
     - 4 (changed nets alone)
     - 0 after pass 9
     - 875 of 56,055 cells changed (695 added, 154 resized, 26 removed)
     - The ECO stage on the routed top, and the kit ECO's slew on the lane
   * - Kit update ECO on the lane of runs/r14, every signal net routed globally, then the ECO stage
     - pru_lane
     - ECO and ECO stage to GDS on the updated kit
     - +26.2 (flow extraction, updated kit)
     - 0
     - +4.7
     - not read
     - 1 after the kit ECO's route, 0 after the ECO stage
     - 64 cells added by the ECO stage; 0 slew pins over
     - The ECO stage on the routed top, and the kit ECO's slew on the lane
   * - Top routed with a timing-driven global route, from the tree of runs/r14
     - pru_top
     - route to GDS, final from the routed database; sign-off's layout checks
     - +0.9 on the route step's global route; -140.3 at sign-off
     - 0; -3,049
     - +9.8; -11.3 at sign-off
     - 0
     - 2 after pass 30 (M6 spacing); LVS passes; drc not run
     - 216 slew pins over at SS; clocks and IR pass
     - The top routed with a timing-driven global route
   * - ECO stage, first pass, on the route of runs/r17, every signal net routed again timing-driven
     - pru_top
     - ECO to GDS; whole sign-off run; flat timing
     - +15.5 on the repair's estimates; -22.4 on its global route; -77.0 at sign-off
     - 0; -109.8; -1,305
     - +20.0; +6.4 at sign-off
     - 0
     - 0 after pass 19; drc 1,287 M6 and 42 M9 width markers from the grid, gone with the grid split
     - 6,646 cells changed (2,924 hold buffers); 104 slew pins over at SS; flat setup -254.5
     - The top's ECO on the timing-driven route
   * - ECO stage, second pass, on the first pass's route; final stage with the grid split
     - pru_top
     - ECO to GDS; whole sign-off run (recorded); flat timing
     - +20.9 on the repair's estimates; -18.8 on its global route; -51.6 at sign-off
     - 0; -60.6; -555
     - +13.0; +7.7 at sign-off
     - 0
     - 0 after pass 8; drc, LVS, grid and IR (1.74%) pass
     - 722 cells changed; 61 slew pins over at SS; flat setup -276.6, hold -10.3
     - The top's ECO on the timing-driven route
   * - ECO stage, third pass, slew buffers and a local route (only the touched nets routed again), on the second pass's database
     - pru_top
     - ECO, stopped in the detailed route
     - +21.9 on the repair's estimates
     - 0
     - +9.7 on the repair's estimates
     - 89 (global route of 4,599 nets among kept wires)
     - 3,928 after pass 8, not converging; stopped in pass 9
     - 796 cells changed (526 slew buffers); 9 slew pins over on the estimates
     - The top's third ECO pass: a local route and slew buffers
   * - Kit-update ECO on the top of runs/r18, trial
     - pru_top
     - pre-ECO timing; banned cells replaced and repaired; stopped in the detailed route
     - -51.6 installed, -76.3 updated before the ECO; +0.7 on the repair's estimates
     - -555; -1,549; 0
     - +7.7 on both kits before the ECO
     - not read
     - 10,549 at half of pass 0 of the incremental route, stopped for memory
     - 3,545 banned instances replaced; 111 added, 3,561 resized, 4 removed
     - The top's third ECO pass: a local route and slew buffers
   * - ECO stage, third pass, slew buffers and every signal net routed again, on the second pass's database
     - pru_top
     - ECO, routed; no final stage or sign-off run
     - +21.9 on the repair's estimates; -40.5 on its global route; -216.0 after the route (flow's extraction)
     - 0; -96.4; -1,846
     - +9.7; +8.2 after the route
     - 0
     - 0 after pass 25
     - 796 cells changed (526 slew buffers); 88 slew pins over after the route
     - The top's third ECO pass: a local route and slew buffers
   * - Threshold pass on the second pass's database, final stage and whole sign-off run
     - pru_top
     - sign-off (`SIGNOFF OPEN`, slack and electrical pending)
     - -5.8 (one endpoint); -2.1 in the flow's extraction; flat -210.4
     - -5.8
     - +7.7; flat -10.3
     - 0
     - 0; drc and LVS pass
     - 188 cells swapped to their low-threshold twins, no wire changed; 42 slew pins over at SS
     - The top's threshold pass
   * - Kit-update ECO on the threshold-pass top, with its sign-off run
     - pru_top
     - sign-off (`SIGNOFF FAIL pru_top_eco` on setup and slew)
     - -68.5 (14 endpoints); +0.6 on the repair's estimates, -124.1 after its route; flat -350.0
     - -510.1
     - +3.4; flat -5.0
     - 0
     - 0; drc and LVS pass
     - 0 banned after 3,545 replaced; 0.53% changed beyond them; 114 slew pins over at SS
     - The top's threshold pass
   * - Repeater pass on the threshold pass's top, touched nets routed with the route stage's layer adjustments
     - pru_top
     - ECO, routed; no final stage or sign-off run
     - +4.4 on the buffers' estimates; -598.1 after the route (flow's extraction)
     - -23,651.2 after the route
     - +10.3 after the route
     - 81
     - 0 after pass 10
     - 125 buffers added, 1,023 nets routed again; 128 slew pins over after the route
     - The top's repeater pass
   * - Repeater pass, every track to the global router, M2 wires over the new cells kept
     - pru_top
     - ECO, detailed route stopped in pass 6
     - +4.4 on the buffers' estimates
     - 0.0 on the buffers' estimates
     - +9.5 before the route
     - 0
     - 2,576 after pass 5, stalled
     - 125 buffers added, 276 nets routed again
     - The top's repeater pass
   * - Repeater pass, every track to the global router, M1 and M2 wires over the new cells taken off
     - pru_top
     - ECO, detailed route stopped in pass 11
     - +4.4 on the buffers' estimates
     - 0.0 on the buffers' estimates
     - +9.5 before the route
     - 0
     - 4,072 after pass 10, stalled
     - 125 buffers added, 1,023 nets routed again
     - The top's repeater pass
   * - Repeater pass, 0.12 of M2 to M5 kept for the detailed router
     - pru_top
     - ECO, stopped after its global route
     - +4.4 on the buffers' estimates
     - 0.0 on the buffers' estimates
     - +9.5 before the route
     - 209
     - n/a
     - 125 buffers added, 1,023 nets routed globally (183,028 um)
     - The top's repeater pass
   * - Repeater pass with buffers beside the nets' own wires, touched nets guided along their old wires
     - pru_top
     - ECO, routed; final stage and sign-off run (not recorded) stopped after slack and electrical
     - +3.7 (flow's extraction); -1.9 at sign-off (one endpoint)
     - 0.0 (flow's extraction)
     - +9.6 (flow's extraction)
     - 0 (global route not used for the touched nets)
     - 0 after pass 6 (27 min)
     - 131 buffers added, 385 nets routed again at their length (76,447 um before, 79,016 um with the new halves); 72 slew pins over at SS
     - The top's repeaters on their own wires
   * - Second repeater pass on the first's top
     - pru_top
     - ECO, routed; no final stage or sign-off run
     - -56.9 (flow's extraction); -11.2 after a threshold pass on it
     - -162.2 (flow's extraction)
     - +9.5 (flow's extraction)
     - 0 (global route not used for the touched nets)
     - 0 after pass 6 (26 min)
     - 69 buffers added, 195 nets routed again; 49 slew pins over in its session, 45 after the threshold pass
     - The top's repeaters on their own wires
   * - Third repeater pass, slew buffers only on nets with 50 ps of slack, no setup-wire buffers
     - pru_top
     - ECO, routed; no final stage or sign-off run
     - -57.2 (flow's extraction)
     - -112.8 (flow's extraction)
     - +9.5 (flow's extraction)
     - 0 (global route not used for the touched nets)
     - 0 after pass 6
     - 66 buffers added, 2 nets held back for slack; 40 slew pins over in its session
     - The top's repeaters on their own wires
   * - Threshold pass on the repeater pass's top, with its sign-off run
     - pru_top
     - sign-off (`SIGNOFF OPEN pru_top` on setup and slew)
     - -1.9 (one endpoint); flat -190.4
     - -1.9
     - +7.5; flat -10.4
     - n/a
     - 0; drc and LVS pass
     - 42 cells swapped to low threshold; 68 slew pins over at SS (46 TT, 41 FF)
     - The top's repeaters on their own wires
   * - Repeater pass in its tree mode, threshold pass on it, with its sign-off run
     - pru_top
     - sign-off (`SIGNOFF FAIL pru_top` on the slack row's pending entry alone, electrical open)
     - +0.5 at sign-off; flat -91.5
     - 0.0
     - +7.6; flat -5.0 at SS, -10.5 at FF
     - 0 (global route not used for the touched nets)
     - 0 after pass 4 (27 min); drc and LVS pass
     - 140 buffers added, 2 port buffers moved; 16 slew pins over at SS (9 TT, 6 FF)
     - Repeaters on the routed tree
   * - Second tree pass (chain of commit bb5c9bf), slack and electrical only at sign-off
     - pru_top
     - ECO, routed, final stage; sign-off stopped after slack and electrical (not recorded)
     - -0.035 at sign-off (one endpoint)
     - 0.0
     - -2.7 at TT, -2.5 at FF, -1.5 at SS (one endpoint)
     - 0 (global route not used for the touched nets)
     - 0 after pass 9 (37 min)
     - 25 buffers added, 4 nets over the lanes; 13 slew pins over at SS
     - Repeaters on the routed tree
   * - Third tree pass, estimates scaled to the extracted slew
     - pru_top
     - ECO, routed; no final stage or sign-off run
     - +4.2 (session)
     - 0.0 (session)
     - -4.0 at SS, +5.5 at FF (session)
     - 0 (global route not used for the touched nets)
     - 0
     - 29 buffers added, 3 nets over the lanes; 11 slew pins over in its session
     - Repeaters on the routed tree
   * - Hold and setup pass on the third tree pass
     - pru_top
     - ECO, detailed route not seen to its end (machine replaced)
     - n/a
     - n/a
     - n/a
     - 0 (global route not used for the touched nets)
     - 71 after pass 0, then not seen
     - 2 hold buffers, 1 buffer upsized
     - Repeaters on the routed tree
   * - Top laid out again on the ring reset change (commit 678dfb6)
     - pru_top
     - route; ECO passes running
     - -28.4 on global-route wires
     - -54.3 on global-route wires
     - +10.0 on global-route wires
     - 0
     - 0 after the detailed route
     - 1,070,743 um of wire
     - Top laid out again on the ring reset change
   * - First ECO pass on the ring reset change's top
     - pru_top
     - ECO, routed
     - -129.5 in the flow's extraction (fill nets into lane 3)
     - -2,250.0 in the flow's extraction
     - +0.7 in the flow's extraction
     - 0 after 21 extra iterations
     - 0 after the detailed route (1 h 48 min)
     - 2,918 hold buffers, 364 slew buffers; 154 slew pins over
     - Top laid out again on the ring reset change
   * - Second ECO pass, threshold pass, repeater pass and threshold pass again on the ring reset change's top
     - pru_top
     - ECO, routed
     - -18.8 in the flow's extraction (``scan_in[18]`` into lane 4)
     - -19.6 in the flow's extraction
     - -0.6 in the flow's extraction (a ``pass_in`` port net)
     - 0
     - 0 after each detailed route
     - 30 slew pins over
     - Top laid out again on the ring reset change
   * - Second tree repeater pass on the ring reset change's top
     - pru_top
     - ECO, routed
     - -19.0 in the flow's extraction
     - -19.9 in the flow's extraction
     - -0.6 in the flow's extraction
     - 0 (global route not used for the touched nets)
     - 0 after the detailed route (51 min)
     - 40 buffers; 30 slew pins over
     - Top laid out again on the ring reset change
   * - Hold and setup pass on the second tree pass (ring reset change's top)
     - pru_top
     - ECO, routed, final stage
     - -0.9 in the flow's extraction (``scan_in[18]`` into lane 4)
     - -0.9 in the flow's extraction
     - +8.0 in the flow's extraction
     - 0 (global route not used for the touched nets)
     - 0 after the detailed route (39 min)
     - 11 hold buffers, 2 buffers upsized; 30 slew pins over
     - Top laid out again on the ring reset change
   * - Lane sign-off on the rebuilt lane
     - pru_lane
     - whole sign-off run, recorded
     - +22.9 at sign-off
     - 0
     - +5.0 at sign-off
     - n/a
     - drc passes
     - figures equal to runs/r14's; SIGNOFF PASS pru_lane
     - Top laid out again on the ring reset change
