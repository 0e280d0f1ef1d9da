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
     - done; its sign-off run was not repeated
   * - Top ECO passes, final stage, sign-off run, flat timing, project checks
     - the first ECO pass was running when this record was written; none
       of the rest has been run

The top of this RTL therefore has no sign-off figure yet, and every top
row of signoff/pending stands on the RTL before the change.
