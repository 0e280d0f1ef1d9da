=========================
Gumweed-PRU specification
=========================

Gumweed-PRU is the point reconstruction unit of a volumetric-video decoder.
It reads the projected planes of a frame over a 512-bit AXI4 read port,
hands each 256-pixel stripe row to one of eight identical lanes, and packs
the lanes' 64-bit points onto a 512-bit valid/ready output at up to eight
points per cycle. Each lane resolves the patch of every occupied pixel, maps
the pixel into 3D and converts its color to RGB. The block also carries a
neighbour's 600-bit bus through two register stages and is configured over
a 34-bit register ring. It is built on ASAP7 at 1.0 GHz as two hardened
levels, the lane (``pru_lane``), placed eight times, and the top
(``pru_top``), which holds everything else.

What the block does at its ports and registers is specified in the
Gumweed-PRU interface document. This document covers how it is built. The
sizes, powers and margins below are planning estimates until the first
synthesis and the layout runs give measured figures, and figures that rest
on the typical-only SRAM views stay estimates after that.

Units and data flow
===================

A frame starts with an apply from the ring. The fetcher reads the patch
table once and broadcasts it to every lane, then reads each stripe row as a
fill job of one index beat, 16 geometry beats and 32 attribute beats. The
distributor registers each returning beat and broadcasts it on one 512-bit
bus with a per-lane valid. The lane that owns the row unpacks the beats into
one half of its line buffers, and once the row is complete its scan walks
the pixels of that half while the fill side loads the other half. The lanes'
points meet in the merger, which packs them into output words.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 12 60

   * - Unit
     - Level
     - Clock
     - Function
   * - Ring interface
     - top
     - ``ring_clk``
     - Forwards every ring word through one register, serves the words
       addressed to it and holds the configuration registers and CTRL.
   * - Configuration
     - top
     - ``core_clk``
     - Shadow copy of the settings with the armed flag, loaded by the apply
       handshake, and the active copy for the running frame. Drives
       ``cfg_coef`` and ``cfg_offset`` to every lane through one register
       stage.
   * - Fetcher
     - top
     - ``core_clk``
     - Walks the frame, paces the fill jobs and issues single-beat reads
       with one ID. Keeps a 256-entry tag FIFO (lane, kind, beat, and stripe
       and row for index beats) and one beat credit counter per lane and
       buffer class. Drives a registered ``axi_rready`` from the head tag and
       that lane's credit.
   * - Distributor
     - top
     - ``core_clk``
     - Registers ``axi_rdata`` once and broadcasts it as ``fill_data`` with
       the tag's kind, beat, stripe and row and a per-lane ``fill_valid``.
       Patch beats go to every lane at once.
   * - Merger
     - top
     - ``core_clk``
     - A four-entry FIFO with bypass per lane, returning a credit as a point
       leaves. Packs the FIFO heads into the low slots of a word in lane
       order, behind a two-entry skid buffer and a registered ``pt_ready``.
       Sends the end-of-frame word.
   * - Passing bus
     - top
     - ``bus_clk``
     - Two 600-bit stages, ``u_pass_stage1`` and ``u_pass_stage2``. The valid
       flop of each is clocked every cycle and reset, and bits 598:0 sit
       behind a clock gate enabled by the incoming valid.
   * - Fill
     - lane
     - ``core_clk``
     - Two index and geometry beat buffers and four patch and attribute beat
       buffers. Unpacks a geometry beat into 16 writes, an attribute or
       patch beat into 8 and an index beat into the row header, and sets
       each pixel's occupied and far-differs flags while unpacking geometry.
   * - Line buffers and patch tables
     - lane
     - ``core_clk``
     - Six single-port SRAMs, listed below. Each line-buffer half has its
       own row header (16 index entries, stripe and row) and two 256-bit
       flag registers.
   * - Pixel pipeline
     - lane
     - ``core_clk``
     - Scans the flags of the ready half, skips unoccupied pixels and issues
       a far-differs pixel twice, near first. Index lookup, patch read with
       bank select, geometry and color conversion follow.
   * - Output queue
     - lane
     - ``core_clk``
     - Holds every point in flight plus a queue, with a bypass. The scan
       reads a pixel only when the queue can take its point, so no stage
       stalls. Points leave under the merger's credits.

.. list-table:: Lane memories
   :header-rows: 1

   * - Memory
     - Macro
     - Contents
   * - Geometry half 0 and 1
     - ``fakeram7_256x32``
     - 256 pixels of occupancy and depths each
   * - Attribute half 0 and 1
     - ``fakeram_256x64``
     - 256 pixels of near and far YUV each
   * - Patch bank 0 and 1
     - ``fakeram_256x64``
     - Patches 0 to 255 and 256 to 511

The SRAMs, clock gates and synchronizers sit behind wrappers
(``pru_sram_256x64``, ``pru_sram_256x32``, ``pru_clock_gate``,
``pru_sync``, ``pru_reset_sync``). The kit's SRAM simulation models OR new
data into the old word, so every simulation uses the project's own models,
which overwrite. The RTL never uses an SRAM's read data after a cycle in
which that SRAM was idle or written.

Lane ports
==========

Every lane input and output is registered inside the lane, and the top
drives and captures every lane port from its own flops.

.. list-table:: Ports of pru_lane
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains. ``scan_out`` is tied low in the RTL.
   * - ``fill_valid``
     - in
     - 1
     - A beat for this lane
   * - ``fill_kind``
     - in
     - 2
     - Index, patch, geometry or attribute (``pru_pkg::KIND_*``)
   * - ``fill_beat``
     - in
     - 6
     - Beat number within its kind (patch 0 to 63, geometry 0 to 15,
       attribute 0 to 31, index 0)
   * - ``fill_stripe``, ``fill_row``
     - in
     - 3, 11
     - Stripe and row, with the index beat
   * - ``fill_data``
     - in
     - 512
     - Beat data, broadcast to every lane
   * - ``fill_geometry_credit``
     - out
     - 1
     - One-cycle pulse when an index or geometry beat buffer frees
   * - ``fill_attribute_credit``
     - out
     - 1
     - One-cycle pulse when a patch or attribute beat buffer frees
   * - ``fill_row_credit``
     - out
     - 1
     - One-cycle pulse when a line-buffer half frees
   * - ``cfg_coef``, ``cfg_offset``
     - in
     - 126, 30
     - COEF(k) at ``[14k+13:14k]``, OFFSET(j) at ``[10j+9:10j]``
   * - ``point_valid``, ``point_data``
     - out
     - 1, 64
     - A point to the merger
   * - ``point_credit``
     - in
     - 1
     - One-cycle pulse when a merger FIFO entry frees
   * - ``status_idle``
     - out
     - 1
     - Both halves free, pipeline, queue and beat buffers empty

The top holds one credit counter per lane for each beat class, set at reset
to ``GEOMETRY_BUFFERS`` (2) and ``ATTRIBUTE_BUFFERS`` (4), decremented when
it accepts a beat for that lane and class and incremented on the credit
pulse. A patch beat needs a credit from every lane. A lane starts with
``MERGE_DEPTH`` (4) merger credits. A stripe row goes to the next lane with
a free half, in the order the halves freed, which after reset is lanes 0 to
``LANES`` - 1 for the first halves and then again for the second.

Pipeline and latency
====================

The requirement allows 10 core cycles from a near point's line-buffer read
to ``pt_data`` without output stall. The pipeline uses 9.

.. list-table:: Pixel pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - Line-buffer read issued. Index lookup from the half's row header.
   * - 1
     - Line-buffer access. Patch read issued on both banks.
   * - 2
     - Line-buffer data registered. Patch access and bank select,
       registered.
   * - 3 to 5
     - Geometry (two stages) beside color conversion (three stages)
   * - 6
     - Lane output register, through the queue bypass
   * - 7
     - Merger input register
   * - 8
     - Packing into the output register, on ``pt_data`` from here

The RTL checks the 6 cycles to the lane output register with immediate
assertions. The patch read and its bank select complete in cycle 2. The
SRAM's clock-to-output is 218 ps in its typical view, 240 ps with the 10%
derate. After the uncertainty and the register's setup, about 700 ps of the
cycle remain for the bank multiplexer and the wire from the macro pins. That margin is an estimate
because it rests on the typical-only view.

Throughput
==========

A lane produces one point per cycle. In the workload frame every pixel is
occupied and has a far point, so a stripe row gives 512 points in 512
cycles and needs 49 beats. At eight lanes that is 392 beats per 512 cycles,
77% of the read port.

A fill job issues its attribute beats at most one every 8 cycles and its
geometry beats at most one every 16 cycles, which matches the rates at which
the lane unpacks them. A job therefore lasts at least 256 cycles, and with a
128-cycle read round trip its last beat arrives about 384 cycles after it
starts. Each lane starts one job every 512 cycles, so on average 8 x 384 /
512 = 6 jobs are open, which sets the limit of 6 open jobs. Jobs take turns
at one request per cycle in all. Without this pacing one job would hold the
port for 49 cycles, and with a single ID and ``axi_rready`` predicted from
the oldest read, a lane with full beat buffers would then stall the whole
read channel.

To keep the port busy for a 128-cycle round trip, 128 reads must be in
flight at full rate and about 98 at the workload's 77%. The fetcher allows
256, which also covers the burst when several lanes free a half together.
The lanes start their first rows staggered and are served in the order
their halves freed, so they stay out of step.

Four attribute beat buffers hold one beat being unpacked and three bunched
by gaps in the read data. Two geometry buffers do the same at half the beat
rate. The merger's credit loop (lane output register, merger input
register, FIFO, credit pulse, lane credit register) takes about four cycles,
so four credits per lane sustain one point per cycle.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Sinks
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - Top core logic and every lane
   * - ``bus_clk``
     - 1.250 ns
     - 10 ns
     - The two passing-bus stages
   * - ``ring_clk``
     - 10.000 ns
     - 10 ns
     - Ring interface and configuration registers

The clocks are mutually asynchronous. The only crossings are between the
ring and core domains, and the bus domain has none.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 26 14 60

   * - Signal
     - Direction
     - Scheme
   * - Apply request
     - ring to core
     - Two-flop synchronizer, rising edge detected in the core
   * - Settings (0x02 to 0x1B, START)
     - ring to core
     - Qualified by the apply request. They are frozen while pending, so
       they are stable for at least 10 ns around the core's load.
   * - Apply acknowledge
     - core to ring
     - Two-flop synchronizer
   * - Frames completed
     - core to ring
     - 8-bit Gray count, a two-flop synchronizer per bit. Frames are at
       least 250 core cycles apart (48 paced beats), so the count moves at
       most one step between ring samples.
   * - Core busy
     - core to ring
     - Two-flop synchronizer

Every crossing path is bounded by a 1 ns maximum delay with no hold check.
The ring registers and the core's shadow registers both sit at the west end
of the spine to keep these paths short.

Each reset pin feeds two synchronizers in its own domain. The first asserts
asynchronously and releases after two clock edges. It is written
behaviourally in ``pru_reset_sync`` with an asynchronous clear, synthesis
maps it to ``DFFASRHQNx1``, and it only gates the domain's port handshakes,
so no port transfers from the moment the pin falls. The second is a plain
two-flop synchronizer that asserts and releases on clock edges and resets
every other flop of the domain synchronously, timed as an ordinary path.
ASAP7 scan flops have no asynchronous reset, so these synchronizer flops
are the only ones off the scan chains. Flops behind the second version follow
the pin from the third clock edge after it moves, which sets the release
timing in the interface document. If its fan-out needs buffering, it is done with
buffers in the same cycle, not with an extra register stage, because an
extra stage would make the domain leave reset one edge later than the
neighbours that share its reset.

The minimum reset length of 40 ns is four ``ring_clk`` cycles. That covers
two-flop synchronization and a flush of every pipeline, and it lets the far
side of each crossing see the cleared request before the other domain
leaves reset.

In mode ``func``, ``scan_en`` is low and the clocks run at their functional
periods. In mode ``shift``, ``scan_en`` is high, every clock runs at 10 ns
and the reset pins are held high.

Scan and clock gating
=====================

Every flop except the reset synchronizers is on a scan chain. A chain stays
in one clock domain and never ends on a synchronizer's first stage. The
chains are stitched after synthesis, and a shift simulation through every
chain checks them. The chain counts are in the RTL package.

.. list-table:: Scan chains at eight lanes
   :header-rows: 1

   * - Chains
     - Domain
     - Count
     - Flops per chain (estimate)
   * - Lane i, bits 4i to 4i+3
     - core
     - 4 per lane, 32
     - about 1,600
   * - Top core, bits 32 to 35
     - core
     - 4
     - about 2,200
   * - Top bus, bits 36 and 37
     - bus
     - 2
     - about 600
   * - Top ring, bit 38
     - ring
     - 1
     - about 430

At 10 ns per shift cycle, the longest chain loads in about 22 us.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``pru_clock_gate``, with
the test enable on ``scan_en`` so that every gated register shifts. Wide registers
that load rarely, such as the passing-bus data bits and the beat buffers,
are gated by their load enables. The valid flops of the passing-bus stages are
never gated, because a gated valid would hold its last 1 and repeat the last
word on every idle cycle.

Floorplan
=========

The die is a 2:1 rectangle holding two rows of four lanes with a horizontal
spine between them. The north row is placed R0 and the south row MX, so
every lane's pin edge faces the spine. All top cells are in the spine. The
fetcher, distributor and merger sit at its middle, and the ring interface
and configuration at its west end. Lanes 0 to 3 form the north row and
lanes 4 to 7 the south row, west to east.

Cell areas
----------

The areas follow from the flop counts, which the architecture fixes, and
from planning averages of 0.3645 um² for a scan flop (``SDFHx1``) and
0.10 um² for any other cell, typical of x1 gates, adders and buffers.

.. list-table:: Cell area estimate
   :header-rows: 1

   * - Level
     - Flops
     - Other cells
     - Cell area
   * - Lane
     - about 6,400
     - about 15,600
     - about 3,890 um²
   * - Top
     - about 10,400
     - about 5,600
     - about 4,350 um²

In the lane, 3,072 flops are beat buffers (six 512-bit beats), 1,024 are
pixel flags and 692 are input registers. The rest are row headers,
pipeline and output queue. In the top, the passing bus has 1,200 flops, the
merger about 3,600 (its FIFOs, input registers and skid buffer), the
fetcher about 3,300, the distributor about 550 and the three copies of the
settings with the lane register stage about 1,700. The fetcher figure
assumes that the tag FIFO keeps 11 bits per entry and holds the stripe and
row only for index beats. Twenty-five bits in every entry would add about
3,600 flops and about 5 um to the spine.

Lane outline
------------

The six SRAMs stand along the lane's outer edge in three facing pairs. In
each pair the west macro is mirrored (MY) so that both macros' pins face one
channel, where the shared write data and addresses join across on M4. The
geometry pair is at the west end, the patch pair next to the middle, nearest
the index lookup, and the attribute pair at the east end. Macros are 42 um
tall, 16.72 um wide (``fakeram_256x64``) or 8.36 um wide
(``fakeram7_256x32``), with their pins on M4 along one side.

.. list-table:: Lane macro row, west to east
   :header-rows: 1

   * - Item
     - Width (um)
   * - Side clearance
     - 4.7
   * - Geometry pair (8.36 + 6 channel + 8.36)
     - 22.72
   * - Gap
     - 2
   * - Patch pair (16.72 + 6 + 16.72)
     - 39.44
   * - Gap
     - 2
   * - Attribute pair (16.72 + 6 + 16.72)
     - 39.44
   * - Side clearance
     - 4.7
   * - Lane width
     - 115.0

A pair has 118 to 214 distinct nets on its shared channel. A 6 um channel
holds about 166 M3 tracks, and the rest use the M5 tracks above the macros
between the supply straps. With 5 um channels, 1 um gaps and 1 um
clearances the row would need 102.6 um. The spare width comes from the
die's 2:1 shape.

The macro band is 45 um deep (1 um from the lane edge, 42 um of macro and a
2 um halo). The logic band below it must hold the lane's cells at 54%, so it
needs 3,890 / 0.54 = 7,200 um². The lane height is then
45 + 7,200 / W for a lane width W. The die constraint below gives
W = H + 7.5, which solves to a lane of about 115 x 107.5 um. Its logic band
of 115 x 62.5 um is filled to 54%.

About 775 lane signal pins sit on M5 along the spine edge at every second
track (0.096 um), over about 74 um in the middle of the edge. The input
registers are placed next to them.

Spine and die
-------------

The spine must hold the top's cells at 52%, which takes
4,350 / 0.52 = 8,370 um². Over the 472 um between the die margins that is
17.7 um, rounded up to 18 um (51%).

.. list-table:: Die stack
   :header-rows: 1

   * - Direction
     - Sum
     - Size (um)
   * - Width
     - 3 + 4 x 115 + 3 x 4 + 3
     - 478
   * - Height
     - 3 + 107.5 + 18 + 107.5 + 3
     - 239

The 3 um margins at the die edges and the 4 um channels between lane columns
carry a hard placement blockage. The top routes over the lanes on M6 and M7,
so a channel only keeps the lanes' M1 to M5 shapes apart and gives the
router room at their corners. 4 um does that, and the requirement's 12 um
would add 24 um of width for nothing. Every size is rounded to the 0.27 um
row and the 0.054 um site grid. The outline is fixed at RTL freeze from
the measured cell areas with the same sums.

.. list-table:: Positions (x from the west edge, y from the south edge)
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - Lane columns 0 to 3
     - 3, 122, 241, 360 (each 115 wide)
     -
   * - South lane row
     -
     - 3 to 110.5
   * - Spine
     - 3 to 475
     - 110.5 to 128.5
   * - North lane row
     -
     - 128.5 to 236
   * - Passing-bus stage 1
     - about 119.5
     - in the spine
   * - Passing-bus stage 2
     - about 358.5
     - in the spine

Pins and routing
----------------

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Pins
     - Placement
   * - North
     - AXI4 read port, about 636 pins
     - M7, every second track, about 81 um centered on x = 239
   * - South
     - Point output, about 518 pins
     - M7, every second track, about 66 um centered
   * - West
     - ``pass_in``
     - M6, every track, about 39 um just north of the spine
   * - West
     - Ring, clocks, resets and scan, about 153 pins
     - M4, every second track, at the spine's height
   * - East
     - ``pass_out``
     - M6, mirroring ``pass_in``

Lanes route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only
power. The passing bus runs on M6 over the north lane row next to the spine,
using about 40 um of its height. The fill broadcast, the settings and the
lane outputs run on M6 over the spine and the south row. At their busiest
cross-section, beside the middle, they need about 970 tracks (62 um) of the
125.5 um there. The AXI port crosses the north row and the point output the
south row on M7, about 41 and 33 um wide. Long top nets get repeaters only
in the spine, since no cell can sit over a lane, so each net is planned by
its longest run over the lanes.

Passing-bus stages
------------------

The stages sit a quarter of the die width from each side edge, at the first
and last channel. A bit then runs at most 160 um from ``pass_in`` to stage 1
(119.5 um along and up to 40 um across the bus band), at most 319 um from
stage 1 to stage 2 (239 um along and the band twice) and at most 160 um
from stage 2 to ``pass_out``.

M6 and M7 have about 0.012 kOhm and 0.176 fF per micrometre. The 319 um run
has R = 3.8 kOhm and C = 56 fF, so RC = 212 ps, and the wire alone gives a
10 to 90% transition of about 0.9 RC = 191 ps at its far end. Each stage's
outputs are driven through a ``BUFx16f`` placed beside the stage, whose own
transition into 56 fF at SS is about 62 ps, for about 200 ps in all against
the Liberty limit of 320 ps. A ``BUFx4`` would give about 280 ps, too close
to the limit. A single crossing of the die without the stages would be about
558 um, and its wire alone would reach about 585 ps, which no driver can
repair because no repeater can be placed over a lane. The delay of the
319 um run is far inside the 1,250 ps period.

Power grid and IR drop
======================

The lane has VDD and VSS follow-pin rails on M1 and M2 and pairs of 0.12 um
M5 straps every 5.4 um. The straps cross each 256x64 macro three times and
each 256x32 macro once or twice, and connect to the macros' M4 supply pins
where they cross. The lane's supply pins are these M5 straps.

The spine has the same rails and M5 straps. Above everything, the top has
1.6 um straps on M8 (horizontal) and M9 (vertical) with VDD and VSS
alternating every 5.4 um, so each net repeats every 10.8 um. Via stacks join
M8 to the lanes' and the spine's M5 straps where they cross, with a cut pitch
of 0.078 um between M6 and M7 and 0.114 um between M8 and M9. Supply enters
from bumps on M9, each net on a 40 um grid with the two grids offset by
20 um, about 71 per net. They are given to sign-off as sources.

The static drop limit of 3% is shared as 1% in the lane and 2% in the top,
because the drops of the two levels add. The lane's current flows at most
2.7 um along a rail to a strap and then into its pins, while the top carries
the current of all eight lanes from the bumps through the mesh and the via
stacks, so the top gets the larger share.

For IR analysis each 256x64 SRAM draws 4 mW and each 256x32 2.5 mW, 21 mW
per lane. With the lane's logic at about 15 mW and the top's at about
25 mW, the block draws about 315 mW, about 0.45 A at 0.7 V. A resistive
model of the M8 and M9 mesh with these currents gives about 7 mV (1.0%)
between a bump and the farthest point of its cell, which leaves the other
1% of the top's share for the stacks and the spine grid. The logic powers
and this drop are estimates until the workload run gives the activity and
the IR runs give the drop, and the SRAM figures are the requirement's, not
measured.

Timing budgets
==============

Setup is timed at SS 0.63 V 100 C with 5% OCV on cells and nets, hold at SS
and FF. The SRAMs have typical views only and carry a 10% derate, so every
path through an SRAM is an estimate. Setup uncertainty is 30 ps on
``core_clk`` and ``ring_clk`` and 25 ps on ``bus_clk``, and hold uncertainty
10 ps. Port delays count from the mean clock arrival at the port registers,
with minimum delays of 0, so the hold repair at the ports is counted in the
top's cells.

.. list-table:: Port budgets of pru_top
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
     - Driver and load
   * - AXI4 read port
     - ``core_clk``
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - Point output
     - ``core_clk``
     - 550 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - Passing bus
     - ``bus_clk``
     - 550 ps of 1,250 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - Ring
     - ``ring_clk``
     - 4 ns
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - Every port in ``shift``
     - each clock at 10 ns
     - 4 ns
     - as above
   * - Crossings and reset pins
     -
     - 1 ns maximum delay
     -

The port registers of the AXI and point interfaces are at the spine's middle,
about 110 um of M7 from their pins. The AXI inputs then have about 570 ps for
that wire and a buffer, and the point outputs about 420 ps for the skid
buffer's select, the wire and a buffer.

Each lane port has a 600 ps budget outside the lane and 400 ps inside, and
the lane's constraints give 600 ps of input and output delay. Outside, a
path carries the top flop's clock-to-output, up to 235 um of repeated M6
from the middle of the spine to the farthest lane pin, the 8-way fan-out of
the fill broadcast and the difference between the top's clock and the
lane's internal clock arrival. Inside, a path is a pin buffer and a short
wire to a register beside the pin edge. The outside share is the larger
because its length and fan-out are set by the die. The same budget bounds
how far the merger may sit from the farthest lane, since a point must cross
from the lane output register to the merger input register in one cycle.
Repeated M6 covers the 235 um in well under the 600 ps, so the merger at the
spine's middle keeps the 9-cycle latency. Timing is also run flat through
the top with every lane's netlist and parasitics.

Kit update readiness
====================

The design is closed on the installed kit and then takes the kit update as
an ECO on the frozen lane and top databases. The update bans four-input AOI
and OAI cells and inverters and buffers below x2, and raises the wire
capacitance of M2 to M5 by 10%. The ECO replaces every banned instance, and
beyond those less than 3% of each level's instances may change.

Two margins keep the ECO small. The utilization targets leave about 46% of
the lane's logic band and 48% of the spine free, so each replacement can
grow in place (an ``INVx2`` is 0.015 um² larger than an ``INVx1``). Wire
load on M2 to M5 makes up roughly a third of a typical core path's delay, so
10% more capacitance costs about 3% of the period. The closed design
therefore keeps at least 30 ps of setup slack on ``core_clk`` paths as a
planning target, so that few paths need repair after the update. The top's
long nets on M6 and M7 are not affected except at their ends.

Estimates and the runs that replace them
========================================

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Figure
     - Planning value
     - Replaced by
   * - Lane cells and cell area
     - 22,000, 3,890 um²
     - First lane synthesis and placement
   * - Top cells and cell area
     - 16,000, 4,350 um²
     - First top synthesis and placement
   * - Lane outline, spine, die
     - 115 x 107.5 um, 18 um, 478 x 239 um
     - Outline fixed at RTL freeze from measured areas
   * - Utilization
     - 54% lane, 51% spine
     - Placement runs
   * - Pass-bus transition, worst bit
     - about 200 ps (limit 320 ps)
     - Top sign-off timing
   * - Patch-read cycle margin
     - about 700 ps (typical SRAM view)
     - Lane sign-off timing, still an estimate
   * - Lane and top logic power
     - 15 mW and 25 mW
     - Power from the workload run
   * - Static drop
     - about 1% mesh, 2% top limit, 1% lane limit
     - Lane and top IR runs
   * - Hold cells at the top ports
     - small
     - First routed top run
   * - Chain lengths
     - 1,600 lane, 2,200 top core
     - Scan stitching
   * - Setup margin for the kit update
     - 30 ps
     - Pre-ECO and post-ECO timing
