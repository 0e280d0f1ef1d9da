The kit update as an ECO on the frozen lane
===========================================

Run: ``make kit-eco-lane NUM_CORES=4`` on the flow of commit 8ffb7ec,
with ``KIT_ECO_LANE_FROZEN`` set to a copy of the routed lane of runs/r09
(``6_final.odb`` and ``6_final.sdc``) and ``KIT_ECO_FROZEN_LANE_VIEWS`` to
that lane's views, so that the lane's own flow was not run again. Four
threads. Then ``signoff run signoff/pru_lane_eco.toml`` with ``-D frozen=`` naming that copy and ``--only
frozen,placement,routing,timing``, on four threads (12 minutes).

The lane of runs/r09 holds 3,812 banned instances among its 36,923 logic
and macro instances: 3,642 ``INVx1`` (3,499 R, 129 SL, 14 L), 89
``AOI22x1``, 61 ``OAI22x1`` and 20 ``AOI211x1``.

Pre-ECO timing
--------------

The frozen lane, extracted with each kit's rules and timed in sessions of
its own (``make eco-timing-lane`` with ``ECO_TIMING_MODES="func shift"``,
the first step of the stage):

.. code-block:: text

    installed  func   SS  setup WNS    -18.3 ps  TNS     -237.8 ps  failing endpoints    36
    installed  func   FF  hold  WNS      0.7 ps  TNS        0.0 ps  failing endpoints     0
    updated    func   SS  setup WNS    -37.4 ps  TNS     -501.5 ps  failing endpoints    44
    updated    func   SS  hold  WNS     33.9 ps  TNS        0.0 ps  failing endpoints     0
    updated    func   FF  setup WNS    151.0 ps  TNS        0.0 ps  failing endpoints     0
    updated    func   FF  hold  WNS     -0.4 ps  TNS       -0.4 ps  failing endpoints     1
    updated    shift  SS  setup WNS   5575.6 ps  TNS        0.0 ps  failing endpoints     0
    updated    shift  SS  hold  WNS     33.9 ps  TNS        0.0 ps  failing endpoints     0
    updated    shift  FF  setup WNS   5751.0 ps  TNS        0.0 ps  failing endpoints     0
    updated    shift  FF  hold  WNS     -0.4 ps  TNS       -0.4 ps  failing endpoints     1

Replacement and repair
----------------------

Every banned master's replacement was proved by its Liberty functions
before its first use (``proved AOI22x1_ASAP7_75t_SL = INV of
AO22x1_ASAP7_75t_SL over 16 input rows`` and ten more lines). The flow's
session, which leaves ``scan_en`` free, read the frozen lane on the
updated kit, then replaced and repaired it:

.. code-block:: text

    kit-eco: Frozen layout on the updated kit, slow: setup WNS -37.4 ps, TNS -408.4 ps; hold WNS 33.9 ps, TNS 0.0 ps
    kit-eco: Frozen layout on the updated kit, fast: setup WNS 158.3 ps, TNS 0.0 ps; hold WNS -1.4 ps, TNS -1.4 ps
    kit-eco: Frozen layout on the updated kit: 111 pins over their slew limit
    kit-eco: 3812 banned instances: 3642 swapped to x2, 170 gates replaced by 170 cells and 170 inverters
    [INFO RSZ-0038] Inserted 13 buffers in 22 nets.
    kit-eco: After the electrical repair, slow: setup WNS -21.7 ps, TNS -369.4 ps; hold WNS 27.6 ps, TNS 0.0 ps
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    kit-eco: After the repair, on extracted and estimated wires, slow: setup WNS -19.9 ps, TNS -178.6 ps; hold WNS 27.6 ps, TNS 0.0 ps
    kit-eco: After the repair, on extracted and estimated wires, fast: setup WNS 160.4 ps, TNS 0.0 ps; hold WNS 2.7 ps, TNS 0.0 ps
    kit-eco: cells against the frozen layout: 188 added, 3823 resized, 0 moved, 3 removed (banned instances and their replacements included)
    kit-eco: 7849 nets whose pins changed or moved lose their wires

The x2 inverters took 16 ps of the setup miss back before any repair,
since most of the ``INVx1`` sat on the lane's loaded paths. The repair
added 13 buffers for slew, 2 for setup and 3 for hold, removed 3 buffers
and resized 11 cells, so 32 instances changed beyond the banned ones and
their 170 inverters. The setup miss left is the input path from
``fill_kind`` to a clock gate's enable, as before the update.

.. list-table:: Instances of the lane
   :header-rows: 1

   * - Kind
     - Count
   * - Banned in the frozen lane
     - 3,812
   * - Swapped to the x2 size of their family
     - 3,642
   * - Gates replaced by an AND-OR or OR-AND cell and an ``INVx2``
     - 170 (170 cells added)
   * - Changed beyond the banned instances and their replacements (stage count)
     - 32: 18 added, 3 removed, 11 resized, 0 moved
   * - ``check-changes`` against the frozen lane
     - 379 (1.03% of 36,923 against 3%): 188 added, 3 removed, 11 resized, 2 moved, 177 reconnected; PASS. The check did not take the 170 inverters as replacements, so it counts them
   * - Banned after the ECO (``check-banned`` on the ECO'd netlist)
     - 0 of 37,108 instances (PASS)

Routing
-------

The global router's incremental mode did not serve. Started before the
repair, it stopped ``repair_timing`` with ``[ERROR GRT-0703] No segment
was found in the routing that connects to the pin position`` on a replaced
cell that had not been legalized yet. Started after the legalization, it
reported ``rerouting 0 nets`` however the changed nets' cells were moved
or their pins connected again, and the detailed router would then have
found 7,849 changed nets on the frozen guides and the new nets without
any. A plain global route after the legalization routed the 7,849 nets
that had lost their wires (``Routed nets: 7849``), with 152 overflows
left for the detailed router, and left every other net its frozen guides.

The incremental detailed route of those nets around the kept wires went
as in runs/r10: it stopped twice on scan-enable pins without access
(``[ERROR DRT-1231] Pin u_attribute_fill/buffer_data\[967\]$_DFF_P_/SE does
not have access point``, then ``u_geometry_fill/geometry_done\[0\]``), each
costing a new start with seven minutes of pin access, and its third start
read 21,549 violations after pass 0 (12 minutes 52 seconds). It was
stopped there, 40 minutes in, and the lane's ECO now goes straight to the
full route: every signal wire destroyed and all 37,532 nets routed again on
their guides, with the route stage's ten passes.

The full route took about an hour on four threads of a loaded machine
and ended with 85 violations, against the route stage's 36:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 15974.
    [INFO DRT-0199]   Number of violations = 2757.
    [INFO DRT-0199]   Number of violations = 2343.
    [INFO DRT-0199]   Number of violations = 303.
    ...
    [INFO DRT-0199]   Number of violations = 85.
    kit-eco: routing violations after the full route on the guides: 85
    [INFO ANT-0002] Found 0 net violations.

They are 70 shorts, 6 end-of-line keep-outs, 5 metal spacing, 2 end-of-line
spacing and two cut violations, 70 of them on M4, all within x = 10 to
20 um and y = 40 to 90 um, over the west geometry SRAM
(``u_memories/u_geometry_half0/u_ram``), where the frozen lane's 36 lie.

Post-ECO timing
---------------

The ECO'd ``6_final.odb``, extracted with the updated rules and timed as
before (the stage's last step, ``make eco-timing-lane`` with
``ECO_TIMING_KITS=updated``):

.. code-block:: text

    updated    func   SS  setup WNS    -38.1 ps  TNS     -690.7 ps  failing endpoints    38
    updated    func   SS  hold  WNS     31.0 ps  TNS        0.0 ps  failing endpoints     0
    updated    func   FF  setup WNS    135.3 ps  TNS        0.0 ps  failing endpoints     0
    updated    func   FF  hold  WNS     -3.6 ps  TNS       -3.6 ps  failing endpoints     1
    updated    shift  SS  setup WNS   5561.9 ps  TNS        0.0 ps  failing endpoints     0
    updated    shift  SS  hold  WNS     31.0 ps  TNS        0.0 ps  failing endpoints     0
    updated    shift  FF  setup WNS   5735.3 ps  TNS        0.0 ps  failing endpoints     0
    updated    shift  FF  hold  WNS     -3.6 ps  TNS       -3.6 ps  failing endpoints     1

The repair's estimate (-19.9 ps) did not hold once every net was routed
again. The worst setup path is now the input path from ``fill_kind[0]`` to
an attribute slice's clock gate, which the RTL change that registers the
fill controls removes. Before the ECO it was
``u_attribute_fill/read_pointer[0]`` to ``u_memories/attribute_address[3]``.
The full route also routed the clock nets again, and the one hold miss is a
scan path (``u_memories/geometry_data[9]`` into the ``SI`` of a geometry
flag) whose capture clock arrives 69 ps after its launch clock.

.. list-table:: Before and after, updated kit, extracted
   :header-rows: 1

   * - Figure
     - Frozen lane
     - ECO'd lane
   * - Setup WNS / TNS at SS, func
     - -37.4 / -501.5 ps (44 endpoints)
     - -38.1 / -690.7 ps (38 endpoints)
   * - Hold WNS at FF, func
     - -0.4 ps (1 endpoint)
     - -3.6 ps (1 endpoint)
   * - Setup and hold, shift
     - +5,575.6 ps at SS, -0.4 ps at FF
     - +5,561.9 ps at SS, -3.6 ps at FF
   * - Banned instances
     - 3,812
     - 0
   * - Routing violations
     - 36 (route stage of runs/r09)
     - 85 (full route on the guides)

Sign-off
--------

.. code-block:: text

    PASS  placement    4 of 4 items passed, 21 s
    PASS  frozen       5 of 5 items passed, 113 s
    FAIL  electrical   7 of 13 items passed, 255 s
            fail slew/func/SS: 36 pins over; worst u_attribute_fill/_8147_/A 0.5225 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 256 s
            fail setup/func/SS: -0.038126 ns (at least 0), fill_kind[0] to u_attribute_fill/gen_buffer[0].gen_slice[3].u_slice_gate/u_gate/ENA; 38 of 12896 endpoints miss
            fail hold/func/FF: -0.003557 ns (at least 0), u_memories/geometry_data[9]$_DFF_P_/QN to u_geometry_fill/gen_half[0].gen_group[5].occupied[4]$_DFF_P_/SI
    PASS  corners      14 of 14 items passed, 256 s
    FAIL  routing      4 of 17 items passed, 466 s
    FAIL  clocks       8 of 10 items passed, 734 s
            fail slew/func/TT: 104.45 ps (at most 60), u_access/access_u[3]$_DFF_P_/CLK; 40 of 6239 pins over
    SIGNOFF FAIL pru_lane_eco (not signed off): 7 passed; failed: routing, slack, clocks, electrical; not run: lock, design, bench, ...

Sign-off's slacks equal the stage's own timing. The frozen table (ports,
pins, pin order, outline, clock tree) passes, and so do sdc, constrained,
exceptions, parasitics and corners, each corner on the updated rules. Its
four misses now stand in ``signoff/pending`` under ``pru_lane_eco``. The
data slew misses fell from 88 to 36 pins at SS, and the clock slew rose
from 97.8 ps at 19 pins to 104.45 ps at 40.

What failed or went unchecked
-----------------------------

* The ECO'd lane misses setup by 38.1 ps at SS and hold by 3.6 ps at FF on
  the updated kit, and leaves 85 routing violations where the frozen lane
  left 36, so it is not signed off. The full route rerouted the clock
  nets with the rest; keeping the clock wires (and the nets that the ECO
  did not touch near the west geometry SRAM) is the next attempt.
* The lane of runs/r09 was made from the RTL before the fill controls were
  registered at the lane's port, so sign-off's ``rtl`` check, the bench
  runs and the equivalence proof against the current synthesis were not
  run on it. The configuration proves the ECO'd netlist against the frozen
  lane's own synthesis, which was given here as the r09 copy's
  ``1_2_yosys.v``.
* The top's ECO was not run. The only routed top on this machine is that of
  runs/r08, made on the earlier flow and the earlier lane, whose views do
  not match the ECO'd lane's. ``make kit-eco-top`` was run only as far as
  its first step, which stops with ``kit-eco-top: FAIL no frozen
  .../pru_top/6_final.odb; build the frozen level first or set
  KIT_ECO_TOP_FROZEN``. Its session script is the lane's, with the top's
  setup in ``eco/top_setup.tcl``, which was not read by any tool.
* The sign-off run left out the function, logic (but frozen), decks and
  project groups and the macros, grid, antenna, power and ir checks, to
  keep within the session's time, so drc, lvs, equiv and ir are not known
  for the ECO'd lane.
* ``kit-eco-checks`` and the ECO's flat timing were not run, since they
  need the ECO'd top. ``check-banned`` and ``check-changes`` were run on
  the lane alone.
* The repair's proof of each replacement runs inside the ECO session, and
  no bad case shows it failing.
