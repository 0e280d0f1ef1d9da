=========================
Gumweed-PRU specification
=========================

Gumweed-PRU is the point reconstruction unit of a volumetric-video decoder.
It reads the projected planes of a frame over a 512-bit AXI4 read port,
hands each 256-pixel stripe row to one of six identical lanes, and packs
the lanes' 64-bit points onto a 512-bit valid/ready output. A lane gives one
point per cycle, so the block gives 6 points per cycle. Each lane resolves
the patch of every occupied pixel, maps the pixel into 3D and converts its
color to RGB. The block also carries a neighbour's 600-bit bus through two
register stages and is configured over a 34-bit register ring. It is built
on ASAP7 at 1.0 GHz as two hardened levels, the lane (``pru_lane``), placed
six times, and the top (``pru_top``), which holds everything else.

What the block does at its ports and registers is specified in the
Gumweed-PRU interface document. This document covers how it is built. The
cell counts come from the first synthesis. The powers, margins and the
outline derivation below are planning estimates until the layout runs give
measured figures, and figures that rest on the typical-only SRAM views stay
estimates after that.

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
       ``cfg_coef`` and ``cfg_offset`` from the active copy to one more
       register stage in each lane column, which feeds that column's two
       lanes.
   * - Fetcher
     - top
     - ``core_clk``
     - Walks the frame, paces the fill jobs and issues single-beat reads
       with one ID. Keeps a 256-entry tag FIFO of lane and kind, and one beat
       credit counter per lane and buffer class. Drives a registered
       ``axi_rready`` from the head tag and that lane's credit.
   * - Distributor
     - top
     - ``core_clk``
     - Registers ``axi_rdata`` under its read port and again in the spine,
       and broadcasts the tag's kind, the beat number, stripe and row with a
       per-lane ``fill_valid``. The data passes a third register and follows
       its controls one cycle later on ``fill_data``. Patch beats go to every
       lane at once.
   * - Merger
     - top
     - ``core_clk``
     - Four places per lane, a registered queue head and a three-entry FIFO
       behind it, returning a credit as a point leaves. Packs the heads into the
       low slots of a word in lane order, behind a two-entry skid buffer and
       a registered ``pt_ready``. Sends the end-of-frame word.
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
     - Scans the flags of the ready half with a two-level search, so that no
       cycle is spent on an unoccupied pixel, and issues a far-differs pixel
       twice, near first. Index lookup, patch read with bank select, geometry
       and color conversion follow.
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
drives and captures every lane port from its own flops. The lane registers
``fill_valid``, ``fill_kind``, ``fill_beat``, ``fill_stripe`` and
``fill_row`` at its port and unpacks nothing before that register.
``fill_data`` arrives one cycle after its controls and goes straight into
the beat buffer that the registered controls select, so the beat buffer is
its port register. ``cfg_coef`` and ``cfg_offset`` go straight into the
color unit's coefficient registers, ``point_credit`` into the queue's credit
register and ``core_rst_n`` into the lane's reset register.

The data is delayed once in the top rather than in each lane. A 512-bit
port register in every lane would add 6 x 512 = 3,072 flops, and the shared
stage in the distributor adds 512 flops, its load flag and eight clock
gates. The broadcast wire from the spine to the lanes is the same in both
cases.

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
     - Beat data, broadcast to every lane one cycle after the beat's
       ``fill_valid`` and the other controls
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
     - COEF(k) at ``[14k+13:14k]``, OFFSET(j) at ``[10j+9:10j]``, from the
       lane column's register stage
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

A read tag holds only the lane and kind of its beat, 5 bits. The beat number
on ``fill_beat`` comes from receive counters, one for patch beats and one per
lane for geometry and for attribute beats. The stripe and row of an index
beat come from a FIFO with two entries per lane. That is enough because a
half's index beat is requested only once the half is free.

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
     - Line-buffer access. Patch read issued on the addressed bank.
   * - 2
     - Line-buffer data registered. Patch access and bank select,
       registered.
   * - 3 to 5
     - Geometry (two stages) beside color conversion (three stages)
   * - 6
     - Lane output register, through the queue bypass
   * - 7
     - Merger queue head
   * - 8
     - Packing into the output register, on ``pt_data`` from here

Immediate assertions in the RTL check on every point the 6 cycles to the
lane output register and the 3 in the merger. Every assertion at both
levels is judged only after its module has seen its reset, so a simulation
that starts from random register values does not fire them before the
reset.

Only the addressed patch bank is enabled for a read, and the bank select
still completes with the read in cycle 2. The SRAM's clock-to-output is
218 ps in its typical view, 240 ps with the 10% derate. After the
uncertainty and the register's setup, about 700 ps of the cycle remain for
the bank multiplexer and the wire from the macro pins. That margin is an
estimate because it rests on the typical-only view.

Throughput
==========

A lane reads one pixel per cycle and skips unoccupied pixels at no cost.
The handover from one half to the other costs 3 to 4 cycles per row. In the
workload frame every pixel is occupied and has a far point, so a stripe row
gives 512 points in about 515.5 cycles, 0.993 points per cycle, and needs
49 beats. At six lanes that is 294 beats per 512 cycles, 57% of the read
port.

A fill job issues its attribute beats at most one every 8 cycles and its
geometry beats at most one every 16 cycles, which matches the rates at which
the lane unpacks them. A job therefore lasts at least 256 cycles, and with a
128-cycle read round trip its last beat arrives about 384 cycles after it
starts. Each lane starts one job every 512 cycles, so on average 6 x 384 /
512 = 4.5 jobs are open. A lane's next job waits until its current job has
issued every request, so at most one job per lane is open, and the fetcher
has 6 job slots. Jobs take turns at one request per cycle in all. Without
this pacing one job would hold the port for 49 cycles, and with a single ID
and ``axi_rready`` predicted from the oldest read, a lane with full beat
buffers would then stall the whole read channel.

The order of requests is fixed in a few more places. Halves that free in the
same cycle are queued lowest lane first. Within a job, a geometry beat goes
before an attribute beat when both are due. Patch beats are not paced,
because the lanes' beat credits already gate ``axi_rready`` for them.

To keep the port busy for a 128-cycle round trip, 128 reads must be in
flight at full rate and about 74 at the workload's 57%. The fetcher allows
256, which also covers the burst when several lanes free a half together.
The lanes start their first rows staggered and are served in the order
their halves freed, so they stay out of step.

Four attribute beat buffers hold one beat being unpacked and three bunched
by gaps in the read data. Two geometry buffers do the same at half the beat
rate. A freed buffer is full again 8 cycles after the lane frees it at the
earliest: the credit pulse, the top's return register and credit count,
``axi_rready``, the handshake, the registered beat, ``fill_valid`` and the
lane's port register. The other buffers hold 24 cycles (attribute) or 16
cycles (geometry) of unpacking meanwhile, so the credit loop never leaves a
lane without a beat when the read data is there.

The merger's credit loop (lane output register, merger input register,
FIFO, credit pulse, lane credit register) takes about four cycles, so the
four places per lane sustain one point per cycle.

A frame ends when the last stripe row has been issued, no read is
outstanding, every lane reports ``status_idle`` and the merger is empty. A
lane's status lags a delivered beat by up to five cycles, so the drain check
trusts it only after 7 cycles without a delivered beat. The merger then sends
the end-of-frame word.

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
     - 8-bit Gray count, a two-flop synchronizer per bit. Each step changes
       one bit, and steps are at least 8 core cycles apart (a frame without
       stripe rows armed behind a running one), far beyond the 1 ns bound,
       so a read returns a count that the core held. The exception is a
       core reset, which clears the count at one edge and can change
       several bits. The interface document leaves STATUS reads in the
       first four ring cycles after it undefined.
   * - Core busy
     - core to ring
     - Two-flop synchronizer

Every crossing path is bounded by a 1 ns maximum delay with no hold check.
The ring registers and the core's shadow registers both sit at the west end
of the spine to keep these paths short.

Each reset pin feeds synchronizers of two kinds in its own domain. A port
gate (``pru_port_gate``) beside each group of port pins asserts
asynchronously and releases after two clock edges. Its two flops have an
asynchronous clear, which synthesis maps to ``DFFASRHQNx1``, and it only
gates that group's handshakes, so no port transfers from the moment the pin
falls. The core domain has gates for the AXI port and the point output, and
the bus and ring domains one each. A plain two-flop synchronizer
(``pru_reset_sync``) asserts and releases on clock edges and resets every
other flop of the domain synchronously, timed as an ordinary path. ASAP7
scan flops have no asynchronous reset, so these synchronizer flops are the
only ones off the scan chains.

In the bus and ring domains the flops are reset directly from the plain
synchronizer, so they leave reset on the same edge as the ports, when a
neighbour that shares the pin may already send. In the core domain the plain
synchronizer's output passes through one more register before it fans out to the top's core
logic, and every lane registers it again at its input like any other lane
port. The core logic therefore leaves reset one edge after the core ports
are released, and the lanes one edge after that. This costs no access,
because the core raises every handshake on its ports itself and starts work
only on an apply. The release timing that this gives at the ports is in the
interface document.

The data flops of the shadow and active settings have no reset. The armed
flag, the apply acknowledge and the counters are reset. The ring side's
synchronizers of the acknowledge, busy and frame count have no reset. They
keep sampling through a ring reset, which the ring clock runs through, so a
STATUS read in the first word after it returns the core's state. Every
frame needs an apply, which loads the whole shadow, so no frame runs on
settings left from before a reset.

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
in one clock domain and never ends on a synchronizer's first stage. After the
floorplan, each plain flop is swapped for the ``SDFH`` scan flop of the same
drive, and once global placement has placed the cells the chains are
stitched in the order of a serpentine sweep over the flops' locations. The
kit's scan flop has only an inverted output, so each chain inverts once per
flop. A shift simulation through every chain of the final netlists checks
them (``make check-scan-lane check-scan-top``). The chain counts are in the
RTL package. At six lanes there are 4 x 6 + 4 + 2 + 1 = 31 chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Count
     - Flops per chain (estimate)
   * - Lane i, bits 4i to 4i+3
     - core
     - 4 per lane, 24
     - 1,559 to 1,560
   * - Top core, bits 24 to 27
     - core
     - 4
     - 1,769
   * - Top bus, bits 28 and 29
     - bus
     - 2
     - 600, one stage each
   * - Top ring, bit 30
     - ring
     - 1
     - 415

The lengths are those of the stitched databases. At 10 ns per shift cycle,
the longest chain loads in about 18 us.

The flow leaves ``scan_en`` free, so that hold repair also sees the shift
paths from one flop's output to the next one's scan input, and gives its own
paths ten core cycles there. Sign-off times no path from ``scan_en``,
because both modes hold it constant. It changes only while the clocks are
stopped.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``pru_clock_gate``, with
the test enable on ``scan_en`` so that every gated register shifts. The
flow gives them the drive of ``CLOCK_GATE_CELL`` (``ICGx3_ASAP7_75t_R`` in
the lane) before the tree is built, for the clock-path slew limit below. Wide registers
that load rarely, such as the passing-bus data bits and the beat buffers,
are gated by their load enables. The valid flops of the passing-bus stages are
never gated, because a gated valid would hold its last 1 and repeat the last
word on every idle cycle. A wide register has one gate for each 64 bits. A
gate that drives a whole 512-bit register sits about 230 ps early in the
clock tree, and an enable from a lane's fill port then missed its setup.

Clock trees
-----------

The lane's tree is built by the flow's tree builder with ``BUFx12``
buffers, on wires estimated as M5, with leaf clusters of up to 30 sinks
within 60 um. The lane's SRAMs are taken off the clock net before the tree
is built and hung on it afterwards, each through two clock buffers: one
within 15 um of the driver of its tap net, which drives the long wire, and
one beside its clock pin, which drives the pin's 25 fF. The tap net is the
one whose arrival comes closest to the registers' mean arrival less 60 ps
and less the 110 ps that the pair and the wire between them take at SS.
Their inputs ask 50 ps of hold at every corner, which otherwise took about
600 hold buffers in the pin channels. With one buffer at the pin, fed
straight from the tap net over 80 to 94 um, that buffer's input saw 97 ps
at SS and the SRAMs came about 90 ps late (runs/r11).

Sign-off holds the registers on port paths within 50 ps of their mean clock
arrival. After the tree, every port register clocked over 10 ps ahead of
that mean moves behind a buffer of its own, one for each tree net that
feeds such registers. On placement estimates the port registers then lie
within -38 and +45 ps of their mean, against -51 and +60 ps before
(runs/r14).

In the lane every clock wire over 30 um is buffered after the tree. With
50 um wires, one buffer fed nine leaf buffers through about 70 um of wire
on the routed lane, and their inputs saw 133.6 ps at SS. Smaller leaf
clusters (16 sinks within 25 um) lowered the slew further but spread the
register arrivals over 179 ps.

Both modes' SDCs limit the slew on every clock path to 75 ps
(``set_max_transition -clock_path``). Sign-off allows 60 ps at TT on the
clock pins of an ASAP7 design. The output slew of the tree's ``BUFx12`` at
SS is 1.53 times that at TT over its Liberty table (67.2 against 43.8 ps at
46 fF and 40 ps input slew), so 60 ps at TT is 92 ps at SS for a
cell-driven slew. 75 ps leaves room for the part of the slew that the wire
gives, which does not scale with the corner. The tree is built to meet it
at SS, and ``make check-clock-slew-lane check-clock-slew-top`` read every
clock-tree pin of the final layouts at each corner and mode against it.

The top's clocks enter on the west edge at the spine's height, its
registers are spread along the whole spine, and each lane has a tree of its
own behind its clock pin. The tree builder alone left wires of up to 229 um
unbuffered there and spread the ``core_clk`` registers over 232 ps at SS.
The top therefore places its own trunks and taps
(``flow/pru_top/clock_trunk.tcl``), and the tree builder adds only the leaf
level below each tap net and each clock gate's output net
(``clock_tree_synthesis -clk_nets``). Every buffer of the trunks stands in
the spine or in a channel, since no top cell can sit over a lane.

.. list-table:: Top clock structure (die of 427.6 x 213.8 um, spine from
   y = 94.3 to 119.6 um)
   :header-rows: 1
   :widths: 16 84

   * - Clock
     - Structure
   * - ``core_clk``
     - A trunk along the spine's middle (y = 106.9 um) from the west pin to
       the east lane column, 290 um in 9 buffers, with stops at the lane
       columns' clock pins (x = 2.5, 146.1 and 289.8 um) and at the spine's
       centre (x = 213.8 um). At the centre, 3 buffers of register delay and
       then a binary tree of four levels along the spine, whose branches of
       106.3, 53.2, 26.6 and 13.3 um take 3, 2, 1 and 1 buffers. Every one of
       the 16 taps, 26.6 um apart, is 7 buffers from the centre. Each lane
       hangs on its column's stop through a chain ending in a buffer beside
       its clock pin.
   * - ``bus_clk``
     - A trunk 4 um below the spine's middle from the west pin to the first
       channel (x = 141.9 um, 4 buffers) and on to the second (x = 285.6 um,
       4 more). The first channel is fed through 4 buffers beside the trunk
       and trimmed after the tree (one buffer more, for 34.5 ps), so that
       both channels start together. In each channel a branch of 2 buffers
       runs north and one south from the spine to a tap at the middle of
       that half's sinks in both channels (y = 52.7 and 149.3 um).
   * - ``ring_clk``
     - One tap among the ring's registers at the spine's west end
       (x = 23 um).

Each tap drives two nets through ``BUFx12`` buffers: one to the clock gates
of its stretch of the spine and one to the registers there that have no
gate. A gated register waits for its gate and the gate's own small tree, so
after the tree is built the plain net is delayed by as many trunk buffers as
the difference of the two branches' mean arrivals takes (3 to 7 buffers,
91 to 177 ps at SS). Each clock gate is moved to the centre of its
registers before the tree is built and joins the tap of that stretch. The
tree builder moves a gate there itself, but only after building the tree
above it, which then reached the gate over a 65 um wire from another tap.
The tree builder clusters at most 20 sinks within 30 um behind each
``BUFx12``.

Trunk buffers are ``BUFx16f``, at most 45 um apart. A 45 um stage of M5
(19 ohm and 0.17 fF per um) has an RC of 0.87 kOhm x 7.7 fF, so its wire
adds about 3 ps to a stage of about 36 ps at SS, and the stage is almost
all cell delay. It therefore scales between corners as the lane's own tree
does, which is what keeps a lane level with the top's registers at both
corners. The slew at a trunk buffer's input stays under 30 ps at SS. The
clock-path slew limit of 75 ps at SS binds the leaf level instead, which the
cluster size and diameter above keep at 55 ps or less on placement
estimates.

Each lane must be clocked ahead of the top's registers by its own tree's
latency, which its views give (407.4 ps at SS, 289.6 ps at TT, 222.1 ps at
FF). The trunk reaches the east lane column after 9 stages, about 330 ps
at SS, and its buffer beside the pin adds about 30 ps, so the top's
registers must arrive at 770 ps or later at SS. The 3 register-delay
buffers at the centre bring the 16 taps to 633 to 640 ps at SS (362 to
367 ps at FF) and the registers' mean to 778 ps (437 ps at FF). The top's
tree thus grows by 1.78 times from FF to SS, and the lane's by 1.83. After the tree, with the
constraints' derates off, each lane's chain is sized to bring its pin to
the registers' mean arrival less 407.4 ps, in two passes of whole buffers
of about 27 ps each. The lanes then come within a stage of the top's
registers at both corners.

Repair after the tree sees the slow corner for setup and the fast one for
hold, with a hold margin of 15 ps in the lane and 10 ps at the top.

.. list-table:: Top clock on the placed top of runs/r09, before repair
   (placement estimates, one corner a session, ``make probe-clock-top``)
   :header-rows: 1

   * - Figure
     - Tree builder alone (SS / FF)
     - Own trunks (SS / FF)
   * - ``core_clk`` register arrivals (ps)
     - 488 to 720 / 271 to 399
     - 756 to 858 / 425 to 482
   * - ``core_clk`` port registers, furthest from the mean (ps)
     - 127.6 / 66.7
     - 22.2 / 8.6
   * - ``bus_clk`` register arrivals (ps)
     - 238 to 492 / 133 to 273
     - 562 to 589 / 311 to 331
   * - ``bus_clk`` port registers, furthest from the mean (ps)
     - 158.0 / 85.1
     - 13.4 / 9.9
   * - ``ring_clk`` register arrivals (ps)
     - 112 to 220 / 58 to 114
     - 235 to 250 / 124 to 129
   * - ``ring_clk`` port registers, furthest from the mean (ps)
     - 88.1 / 45.1
     - 9.4 / 2.9
   * - Lane registers against the top's mean (ps)
     - -86 to +37 / -44 to +27
     - -14 to +1 / -17 to +1
   * - Worst clock-pin slew (ps)
     - 69.8 / 62.8
     - 54.9 / 33.1
   * - Setup WNS at SS (ps)
     - -164.4
     - -255.9
   * - Hold WNS (ps)
     - -135.2 / -84.2
     - -109.9 / -72.8
   * - Hold endpoints missing
     - 1,652 / 2,396
     - 854 / 1,535

The tree step's own repair then finished on both trees, and a session of
each corner read the repaired databases:

.. list-table:: After the tree step's repair (placement estimates)
   :header-rows: 1

   * - Figure
     - Tree builder alone
     - Own trunks
   * - Hold endpoints before repair, hold buffers inserted
     - 3,817, 6,754
     - 2,712, 1,363
   * - Time of the setup and hold repair
     - 91 s
     - 52 s
   * - Setup WNS at SS, hold WNS at SS and at FF (ps)
     - +0.8, +9.5, +6.1
     - +2.5, +9.6, +2.8

The port-register limits are the specification's 5% of the period or 30 ps
(50 ps for ``core_clk``, 62.5 ps for ``bus_clk``). All of these figures are
placement estimates. On the routed top of runs/r08, built by the tree
builder alone, sign-off read 289.7 ps of clock slew at TT where the same
kind of estimate read under 70 ps at SS, so the routed trunks must be
measured before the slew limit is taken as met. The own trunks cost
setup on the clock gates' enables, whose gates are clocked ahead of their
registers by the gate and its tree (``u_fetcher``'s job gates, launched from
plain registers that are now delayed to meet the gated ones).

Floorplan
=========

The die is a 2:1 rectangle holding two rows of three lanes with a horizontal
spine between them. The north row is placed R0 and the south row MX, so
every lane's pin edge faces the spine. The top's cells are in the spine,
except the passing-bus stages, which fill the channels. The
fetcher, distributor and merger sit at its middle, and the ring interface
and configuration at its west end. Lanes 0 to 2 form the north row and
lanes 3 to 5 the south row, west to east, so lanes i and i + 3 share
column i.

The color settings cross up to about 400 um of spine from the configuration
registers to the east column, which does not fit one cycle at SS (flat
timing of the top, setup -537.0 ps into the lanes' coefficient registers).
Each column therefore has its own register stage for ``cfg_coef`` and
``cfg_offset`` (``gen_column[c].u_cfg_stage``, 156 flops), which its two
lanes share, so the long run along the spine and the wire into a lane's
coefficient registers fall in different cycles. Three shared stages cost 468 flops, against 936 for a stage per
lane. The stages have no enable and no reset, because the settings change
only at frame start. The floorplan does not place them yet, and the placer
puts them near their lanes.

Size and lane count
-------------------

The requirement plans about 22,000 cells per lane and 16,000 in the top's
own logic, about 192,000 in all at eight lanes, and accepts 6 to 8 lanes.
You count the cells at the first synthesis of both levels and set ``LANES``
to the count that comes nearest 192,000. Nothing is padded and no function
is cut to reach it. The run record *First synthesis and the lane count*
gives these figures.

.. list-table:: First synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area
   * - Lane
     - 26,876
     - 6,297
     - 3,915.7 um²
   * - Top's own logic, at eight lanes
     - 36,221
     - 9,495
     - 5,087.2 um²

Six lanes and the top come to 197,477 cells, seven lanes to 224,353 and
eight to 251,229. Six come nearest 192,000, so ``LANES`` is 6. The planned
size is corrected to six lanes with 36 SRAMs and about 36,000 cells in the
top's own logic, which is within the sign-off bar of 1.5 times the
specification's 32,000. The top shrinks a little at six lanes, because the
merger and the credit counters scale with the lane count. It is larger than
first planned mainly through the merger, the tag store, the fill jobs and
the passing-bus stages. Many of its flops are also followed by an inverter,
because the kit's scan flops have an inverted output only. The color matrix
is the lane's largest unit.

Lane outline
------------

The lane's core holds its cells at 54% of the area outside the SRAMs and
their 1 um halos. At the first synthesis that is 3,915.7 / 0.54 = 7,251 um²
of logic area and 4,206 um² for the SRAMs with their halos (four of
18.72 x 44 um and two of 10.36 x 44 um), 11,458 um² in all.

The lane is shaped so that the top comes out 2:1. For a lane core of
w x h, with the core margin m of 1.08 um on every block, a channel c
between lane columns and a spine s, the top's die measures

.. code-block:: text

   width  = 3 (w + 2m) + 2c + 2m
   height = 2 (h + 2m) + s + 2m

Setting the width to twice the height, with w x h equal to the lane's core
area, gives a quadratic in w. The lane flow solves it with planned values of
c and s and rounds w to the 0.054 um site and h to the 0.27 um row. The top
then settles the channels and the spine for the lane that results.

The outline was fixed at RTL freeze at a core of 135.810 x 90.990 um (die
137.970 x 93.150 um), and later RTL changes keep it. The flow takes it from
``LANE_CORE_SIZE`` and reports the utilization that the cells then give.

The six SRAMs stand along the lane's outer edge in three facing pairs. In
each pair the west macro is mirrored (MY) so that both macros' pins face one
channel, where the shared write data and addresses join across on M4. The
geometry pair is at the west end, the patch pair in the middle, nearest the
index lookup, and the attribute pair at the east end. The outer macros
stand against the core's west and east edges. The width that the row leaves
(23 um) is one gap between the geometry and patch pairs, where only macro
backs face the logic, so the patch pair sits at the lane's centre. The patch
and attribute pairs stand back to back, because a thin row between two pairs
would get no supply strap. Logic must never stand between an outer macro and
the core edge: such a pocket is open only to the south, and its wires to the
macro's pins cross the macro (routing violations over the west geometry
macro, and 740 ps of slew on nets between the two end pockets, in the run
record *Buffered clock wires and a repair on the global route*).
Macros are 42 um tall, 16.72 um wide (``fakeram_256x64``) or 8.36 um wide
(``fakeram7_256x32``), with their pins on M4 along one side. Each pin
channel is sized from the pins that it carries at half the capacity of its
M3 and M5 tracks, and is at least 6 um wide. The row therefore needs at
least 2 x 8.36 + 4 x 16.72 + 3 x 6 = 101.6 um, and the lane is widened if
the shape above would make it narrower.

The lane's 772 signal pins (run record *Lane placement on the first
floorplan*) sit on M5 along the spine edge, and the input registers are
placed next to them.

Spine and die
-------------

The die is three lane widths, two channels and the margins wide, and the
2:1 shape then sets its height. The spine takes the height that the two lane
rows leave. It must hold the top's placed cells at 52%, counted as the
synthesized cell area plus 15% for the buffers and upsizing that placement
adds, over the rows of the spine and of the channels. The channels start at
4 um and widen in steps, up to the requirement's 12 um, until the rows are
large enough, since a wider channel widens the die and so heightens the
spine. Every size is rounded to the row and site grid, and each lane stands
on the M5 track grid so that its pins are on the top's tracks.

The die margins hold no cells. The channels keep rows, with a 0.54 um halo
to each lane, and hold the two passing-bus stages and nothing else during
global placement. The top routes over the lanes on M6 and M7.

These sums were made at each run until RTL freeze, which fixed the channels
at 5.728 um, the spine at 25.380 um and the die at 427.622 x 213.840 um. The
flow now takes the channel from ``TOP_LANE_CHANNEL`` and reports the
utilization that the top's cells give.

.. list-table:: Positions (W is the die width)
   :header-rows: 1

   * - Item
     - Position
   * - Lane columns 0 to 2
     - West to east, one channel apart
   * - North lane row
     - Against the north core edge
   * - South lane row
     - Against the south core edge
   * - Spine
     - Between the lane rows, across the core
   * - Passing-bus stage 1
     - In the channel between lane columns 0 and 1, from the south to the
       north core edge
   * - Passing-bus stage 2
     - In the channel between lane columns 1 and 2, likewise

Pins and routing
----------------

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Pins
     - Placement
   * - North
     - AXI4 read port, 580 pins
     - M7, centered over the spine's middle
   * - South
     - Point output, 519 pins
     - M7, centered
   * - West
     - ``pass_in``
     - M6, bits 0 to 298 spread over the south lane row, bits 299 to 598
       over the north lane row, the valid bit at the spine's middle
   * - West
     - Ring, clocks, resets and scan, 137 pins
     - M4, every second track, at the spine's height
   * - East
     - ``pass_out``
     - M6, mirroring ``pass_in``

Lanes route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only
power. Each passing-bus bit runs straight along its own M6 track over a lane
row, through its stage flops in the channels, so the bus never enters the
spine and takes about a fifth of the M6 tracks over each row. The fill
broadcast, the settings and the lane outputs share the rest of M6 with the
spine's M2 to M6. The AXI port crosses the north row and the point output
the south row on M7, with their pins spread as wide as the port cells
below them. Long top nets get repeaters only in the spine and the
channels, since no cell can sit over a lane, so each net is planned by its
longest run over the lanes.

A first plan put both stages in the spine, a quarter of the width from each
edge, with the whole bus over the north row. A global-route probe of that
placement read 126,803 overflows, and the same placement without the
passing-bus nets read 18,562, because every bit crossed the north row twice
to reach each stage. The run record *Top routing plan* gives the figures.
Note that the global router counts about half of the M6 tracks over a lane
as taken, though the lanes use only M1 to M5, so the top gives M6 and M7 a
smaller adjustment than the spine's layers.

The top's global route is timing-driven: it favours the worst 10% of nets
by slack and weighs each layer's resistance. Routed by congestion alone,
the clock trunk's stages left the spine over a lane row (573 fF of trunk
wire against 374 fF estimated) and the long spine nets ran up to 2.3 times
their Steiner length, partly on M2 to M5, which moved setup by 321 ps from
the tree's estimates to the first global route. The resistance weighting
does the work: with it the trunk carries 433 fF and setup moves by 48 ps,
while the critical nets alone change nothing, since the clock nets have no
slack to rank. The run record *The top's timing swing from the tree's
estimates to the first global route* gives the figures.

After the detailed route, the top's ECO stage repairs the extracted wires
with 20 ps of setup and hold margin and slew 20% under its limit. It then
takes every signal net's wires off and routes all of them globally, with
the same timing-driven settings, and in detail, keeping the clock wires.
The hold margin is twice the route step's, because sign-off read hold 9.4
ps worse than the flow's own session on the same path of the routed top.
The stage runs twice, the second pass on the first pass's routed wires,
and nothing repairs the wires of the second pass's route, so its margins
must cover the change from the estimates to the routed wires. On the
routed top that change took 89 ps of setup on the first pass and 68 ps on
the second, more than the 20 ps margin (run record *The top's ECO on the
timing-driven route*).

The repair's electrical step finds a slew violation on a net's extracted
wires but plans its buffers on the net's Steiner tree, so a net routed far
longer than its tree keeps its violation: after the second pass 61 pins
read over 320 ps, and lane pins up to 1.4 ns. The lane's timing view has
no slew limit on its pins and a single setup value at each, so a slow
edge into a lane is seen by neither the top's slew check nor its setup
check, only by flat timing, where the lane's first buffer times it. The
third pass therefore puts a ``BUFx6f`` ahead of every load over 304 ps
(the limit less 5%, since a kept net's slew is read on its own extracted
wires, on which the flow and sign-off counted the same 61 pins) on each
net that keeps its wires and pins, lane pins included, before the timing
repair. The buffer stands halfway between the driver and those loads, on
the straight line or either L-shaped path, in the core's rows and off the
lanes; a net with no such point (a passing-bus net from one channel to the
next across a lane) gets none. A route of only the touched nets, which
would keep every other net's wires, did not converge on the top: the
global router counts kept wires as blockages and left 89 overflows, and
the detailed route stood at 3,928 violations after pass 8 (run record
*The top's third ECO pass: a local route and slew buffers*). With every
signal net routed again after the buffers, the third pass read -216.0 ps
and 88 slew pins after its route, against -47.2 ps and 61 on the second
pass, because the buffered halves were routed long again. The third
pass is kept as an option.

The ECO's last pass changes no wire. The kit's regular- and
low-threshold twins of a cell have the same outline and the same pin
shapes (their LEF macros differ only in the threshold implant layers
under OBS), so that a swap between them moves no cell and breaks no
wire, and the extracted parasitics stay valid. On the second pass's
routed database and its extraction, the threshold pass
(``flow/pru_top/eco_vt.tcl``) swaps to the low-threshold twin every cell
on a setup path with under 10 ps of slack at SS, the path's capturing
flop included, and the driver of every net over the slew limit, in
rounds until no such cell is left (at most eight). A swap is undone where a hold path
through the cell then has under 5 ps at FF. Cells that drive a clock net
(the tree's buffers and clock gates) are left alone, so that no clock
arrival moves; a flop's clock pin load differs between the twins by a
fraction of a femtofarad. The low threshold costs leakage; the twin is
the LVT one, never the SLVT, so the top's SLVT share stays at 0%. The
final stage takes this pass. What it cannot
mend are the misses where the wire is most of the delay (nets routed far
longer than their trees, and slow edges into lane pins); those need
buffers and new wires, which each route of every signal net has so far
undone.

A repeater pass (``flow/pru_top/eco_buffer.tcl``) was tried on the
threshold pass's database: a ``BUFx6f`` ahead of each kept net's loads
over 304 ps (a lane pin over 700 ps), a ``BUFx12f`` halfway along each
wire over 60 ps on a setup path under 15 ps, M2 to M5 closed to the
global router between the lanes and the die's north and south edges, and
a route of only the touched nets. Its 125 buffers took setup from -2.1 to
+4.4 ps and the slew pins from 41 to 10 on estimates. Routed with the
route stage's layer adjustments, the nets routed again came back up to
four times their length and setup read -598.1 ps; with every track given
to the global router, the detailed route stalled at 2,576 to 4,072
violations, since it does not clear kept wires (run record *The top's
repeater pass*); half the reserve overflowed and detoured like the
full one.

The pass now puts each buffer on a free site within 8 um of the net's own
routed wire, clear of other nets' M1 and M2 wires where one is found, and
replaces the global route's guides of every net that lost its wire by the
gcells of its old wire: both halves of a buffered net take the old net's
wire, and a net taken off for a new cell beside it takes its own. The old
wire's tracks are free again, so each net is routed where it ran. On the
threshold pass's top this route converged with no violation after pass 6
and no net over 20 um longer, and the threshold pass on it is the final
stage's source (run record *The top's repeaters on their own wires*):
sign-off reads setup -1.9 ps and 68 slew pins. Its sites are chosen by
distance to the driver and the loads, which on a wire that runs far from
the straight way puts the buffer near the driver and leaves the driver's
half, or the far half, as long as the old net.

The pass's tree mode (``flow/pru_top/eco_tree.tcl``, the default) reads
each slew net's routed wire as a tree with the layers' resistance and
capacitance, estimates each load's slew from its Elmore delay (scaled by
3.4, fitted to sign-off's slews on the top of runs/r22) and the driver's
load, and adds buffers one at a time where they lower the worst estimate
the most, a chain of up to four on a long net, on free sites beside the
wire and off the lanes. Nets left without a buffer whose wires run in the
strips between the lanes and the die's edges, where no row is, are
routed again with M2 to M5 closed there, so that the global router takes
them over the lanes on M6 (the layer that the passing-bus section below
assumed). A second tree pass reads the first one's halves extracted
(run record *Repeaters on the routed tree*).

Passing-bus stages
------------------

The stages sit in the two channels between lane columns, about a third and
two thirds of the die width W from the west edge. Each bit keeps its height
from ``pass_in`` through both stages to ``pass_out``, so it runs about W/3
between stages and the longest run is under 150 um.

M6 and M7 have about 0.012 kOhm and 0.176 fF per micrometre, so a run of
L um has RC = 0.0021 L² ps, and the wire alone gives a 10 to 90% transition
of about 0.9 RC at its far end. A 150 um run gives about 43 ps from the
wire, so a stage flop or the port buffer drives it with a wide margin to the
Liberty limit of 320 ps. The sign-off slew check measures the transition on
the layout. The delay of the longest run is far inside the 1,250 ps period.

The routed top does not keep these runs on M6 and M7. Between the lane
rows and the die's edges, four ``pass_in`` port nets and nine inputs of
the second stage run 140 to 194 um, seven of them almost wholly on M2 and
two on M4, and arrive with edges of 321 to 374 ps at SS (run record
*The top's threshold pass*). Nothing in the flow holds a net to a layer:
the global router has no per-net layer range, so the remedy is a
capacity adjustment of M2 to M4 over those strips, or a wider rule on
those nets.

Control nets and port buffers
-----------------------------

Every port that switches has a buffer of its own. The floorplan puts the
AXI, point and passing-bus port buffers in their regions, across the lane
row from their pins. After global placement the flow buffers the other
ports (ring, resets, scan and ``scan_en``) with a ``BUFx4`` beside the pin,
moves any older buffer of such a port there, and keeps each port net as it
stands, so that no repair moves its buffer away or removes it.

The same step builds a tree for every control net: ``scan_en``, the three
reset pins, the synchronized resets of each domain and every other net of
more than 64 sinks that is no clock. The flow takes out the net's buffers
and groups its sinks by repeated median cuts across the longer side of
their spread. A leaf buffer drives at most 32 sinks within 40 um of half
perimeter, about 33 fF of scan-enable pins and 10 fF of wire, and each
level above drives at most 12 buffers within 100 um. A buffer stands at the
centre of its group. Where that falls over a lane, it moves to the nearest
side of the lane, which is either the spine (425 x 25 um) or a channel
(5.7 um wide). A link over 100 um gets a repeater every 100 um. On M4, the
worst layer that such a link is routed on, 100 um is about 2 kOhm and
19 fF, so the far end of a ``BUFx4`` repeater stays near 100 ps. Each buffer starts as a
``BUFx4`` and steps up the drive list until the slew at its loads is below
120 ps on the placement estimate. That is under half the Liberty limit of
320 ps at SS, and leaves the rest for routing detours and the lower layers.

Power grid and IR drop
======================

The lane has VDD and VSS follow-pin rails on M1 and M2 and pairs of 0.12 um
M5 straps every 2.88 um. The straps cross each 256x64 macro three times and
each 256x32 macro once or twice, and connect to the macros' M4 supply pins
where they cross. The lane's supply pins are these M5 straps, 48 of each
net, 91 um long.

The spine has the same rails and M5 straps. Above everything, the top has
0.96 um M8 straps (horizontal) in VSS and VDD pairs 0.5 um apart, and 6 um
M9 straps (vertical), with VDD and VSS alternating every 10 um and a VDD
strap on the die's centre line. Via stacks of ten cut rows join M8 to the
lanes' and the spine's M5 straps wherever they cross, with a cut pitch of
0.078 um up to M8 and 0.114 um between M8 and M9. Supply enters from bumps on
M9, each net on a 40 um grid with the two grids offset by 20 um in x and y
and centred on the die, so each net has one bump per 1,600 um² of die. Each
bump is a 16 um pad on an M9 strap of its net.

The kit allows at most 2 um of M9 and 0.64 um of M6 across its direction,
and the grid generator draws both wider: the M9 straps at 6 um and each
stack's M6 landing 0.756 um tall. The final stage therefore splits each M9
strap into two 1.9 um strips at its edges, 2.2 um apart (wide M9 needs
1.0 um), with the M8-to-M9 cuts refitted into the strips, and keeps eight
cut rows in each stack, whose landing is then 0.600 um tall. A stack then
has 28.2 / 8 = 3.5 ohm, and each strap keeps 3.8 um of its 6 um of M9.
Sign-off's ir check read 0.57% on VDD after the split, against 0.52%
before it, on the same layout without the lanes' current (run record
*The top's ECO on the timing-driven route*).

The static drop limit of 3% is shared as 1% in the lane and 2% in the top,
because the drops of the two levels add. The lane's current flows at most
2.7 um along a rail to a strap and then into its pins, while the top carries
the current of all six lanes from the bumps through the mesh and the via
stacks, so the top gets the larger share. The top's part is taken from the
bumps to the landings of its via stacks on the lane straps, and the lane's
part from those landings to its cells.

Currents
--------

A lane draws 46.09 mW at SS in the workload run (run record *Buffered clock
wires and a repair on the global route*), with each 256x64 SRAM counted at
4 mW and each 256x32 at 2.5 mW. At 0.63 V that is 73.2 mA on each rail,
1.52 mA on each of the lane's 48 M5 straps of a net, and 5.7 uA per um² of
lane. The top's own logic adds 14.6 mW in the spine, so the die draws about
291 mW, 0.46 A on each rail. A bump serves 1,600 um², 9.1 mA over a lane.
The top's share is 2% of 0.63 V, 12.6 mV, and the grid is sized for about
1.5%, 9.5 mV.

Resistances
-----------

The figures below are the kit's, as sign-off's drop analysis uses them: the
platform's per-micrometre resistance at each layer's minimum width, taken as
ohms per square, and its resistance per cut. The platform states none for M8
and M9, and sign-off takes 0.401 ohm per square there. The project's own
check takes the extraction rules' 8.4 and 8.9 ohm per micrometre at the
0.04 um minimum width instead (0.336 and 0.356 ohm per square), so its
figures come out a little lower.

.. list-table:: Sheet and cut resistance
   :header-rows: 1

   * - Layer
     - Resistance
   * - M5
     - 0.463 ohm per square
   * - M8, M9
     - 0.401 ohm per square
   * - V5 (M5 to M6)
     - 11.8 ohm per cut
   * - V6, V7 (up to M8)
     - 8.2 ohm per cut
   * - V8 (M8 to M9)
     - 6.3 ohm per cut

A lane's M5 strap has one cut column at the 0.078 um cut pitch, so a stack
of N cut rows has (11.8 + 8.2 + 8.2) / N = 28.2 / N ohm.

.. list-table:: Paths from a bump to a lane strap
   :header-rows: 1

   * - Path
     - Earlier grid (runs/r08)
     - This grid
   * - Lane M5 strap, 0.12 um
     - 3.86 ohm per um
     - 3.86 ohm per um
   * - Stack from M5 to M8
     - 2 rows, 14.1 ohm
     - 10 rows, 2.82 ohm
   * - M8 strap
     - 1 um, 0.401 ohm per um
     - 0.96 um, 0.418 ohm per um
   * - M8 as a sheet (pitch over width)
     - 10.8 um pitch, 4.3 ohm per square
     - 10.77 um pitch, 4.5 ohm per square
   * - M9 strap
     - 1.6 um, 0.25 ohm per um
     - 6 um, 0.067 ohm per um
   * - M9 as a sheet (20 um pitch of a net)
     - 5.0 ohm per square
     - 1.34 ohm per square
   * - V8 array at a crossing
     - under 0.1 ohm
     - under 0.1 ohm

Drop on the bump plan
---------------------

The project's check (``make check-ir-top``) feeds each net at its bumps and
draws each lane's current evenly at the landings of its stacks, about 427 a
net over a lane. A stack then carries 0.17 mA and drops 0.5 mV (2.4 mV with
two cut rows). The rest is the spread of each bump's current through the M8
and M9 sheets, which scales with the square root of the product of their
sheet resistances: 4.65 ohm before, 2.45 ohm now. The spread fell by that
ratio, about half, and the stacks' part fell by 1.9 mV.

Drop at the lane's pin middles
------------------------------

Sign-off's drop analysis (``signoff run signoff/pru_top.toml --only ir``)
draws a hardened block's current at the middle of each of its pin shapes,
all tied together, so each lane strap takes its 1.52 mA at its middle. The
stacks along a strap are a ladder of M5 sections, r P = 3.86 x 10.77 = 41.6
ohm, with a stack of R to M8 at each rung. Its resistance from one rung
outwards is Z = R (r P + Z) / (R + r P + Z): 11.1 ohm with two rows and 2.65
ohm with ten. A strap middle d um from the nearest rung then sees
(r d + Z) in parallel with (r (P - d) + Z).

The M8 pitch is therefore fitted so that a pair is centred on each lane
row's pin middle: the two middles are 118.48 um apart, which is 11 pitches of
10.771 um. With 0.96 um straps 0.5 um apart, each strap's centre lies
0.73 um from the middle, and the stack's ten rows reach to 0.35 um from it.
A middle sees 5.5 ohm in parallel with 41.4 ohm, 4.8 ohm, which drops
7.4 mV. On the earlier grid, with a middle about 1 um from a two-row stack,
it saw 11.5 ohm and dropped 17.5 mV. Nearly 90% of a lane's current then
enters through the pair at its middle and runs along those M8 straps to the
M9 crossings, which adds a few millivolts more.

Sign-off feeds the top at all its M9 straps (its configuration gives no
bump sources), so it sees the stacks, M8 and the lane's M5 up to the pin
middles, and not the bump spread. The two checks together cover every path
from a bump to a lane strap, each under the top's share.

Results
-------

.. list-table:: Static drop of the top (worst of VDD and VSS)
   :header-rows: 1

   * - Grid
     - Sign-off's ir check
     - Project's check on the bump plan
   * - Earlier (two-row stacks, 1 um M8, 1.6 um M9)
     - 3.81% (VDD), 4.21% (VSS) at lane 5 (runs/r08)
     - 2.58% at the stacks by the die's corners (runs/r08)
   * - This grid
     - 1.31% (VDD) at lane 2, 1.47% (VSS) at lane 4
     - 1.13% (VDD), 1.33% (VSS)
   * - This grid, split, on the routed top
     - 1.53% (VDD) at lane 2, 1.74% (VSS) at lane 4
     - 1.30% (VDD), 1.70% (VSS)

The split grid's figures come from the routed top of the run record *The
top's ECO on the timing-driven route*, each lane at the power of its own
run. Sign-off's figures for this grid come from the final top of runs/r08 with
its grid taken up and this one built in its place by ``flow/pru_top/pdn.tcl``
(its signal routing was not redone, so its M6 and M7 wires may cross the new
stacks' pads), each lane at the 46.09 mW of its own run. The project's check was run on the same layout with sign-off's SS
parasitics of runs/r08 and each lane at 46.09 mW. On the top's floorplan,
with the spine's cells unplaced, it read 1.04% and 1.32% on this grid and
2.74% and 2.78% on the earlier one. A resistive model of the floorplan in
the way sign-off draws the lanes' current read 3.82% and 4.22% on the
earlier grid, which matches sign-off, and 1.31% and 1.47% on this one.

If sign-off were given the bumps as sources, it would count the bump spread
and the lane's M5 up to its pin middles at once. The same model then reads
2.25% (VDD) and 2.11% (VSS) on this grid.

Tracks taken by the stacks
--------------------------

Every stack has an M6 pad as tall as its cut rows (0.756 um for ten rows)
and an M7 pad 0.054 um wide. The pads stand on every lane strap at each M8
strap of its net, so an M6 track that passes through a pad's height, or an
M7 track through its width, is lost over the whole lane row.

.. list-table:: Tracks over one lane, counted on the grid's geometry
   :header-rows: 1

   * - Layer
     - Tracks
     - Taken, two-row stacks
     - Taken, ten-row stacks
     - Worst demand, global route of runs/r09
   * - M6 (horizontal)
     - 1,456
     - 67 (4.6%)
     - 244 (16.8%)
     - 667 nets across a lane
   * - M7 (vertical)
     - 2,156
     - 285 (13.2%)
     - 285 (13.2%)
     - 739 nets across a lane

The M6 tracks must carry half the passing bus over each lane row (300
bits), and the fill broadcast (512 bits), settings and the lane outputs
(6 x 64 bits) where they leave the spine. M7 carries the AXI port (580
pins) over the north row and the point output (519 pins) over the south
row. Ten-row stacks leave 1,212 M6 and 1,871 M7 tracks over a lane, against
a worst demand of 667 and 739. The global router takes the stacks' pads as
obstructions in the cells that hold them, so it sees them without a layer
adjustment of their own. In a global-route probe on the placed top of
runs/r09, M6 resources fell from 2,484,391 to 2,426,619 with this grid.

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
a lane row and half the spine of M7 from their pins. The AXI inputs then have about 570 ps for
that wire and a buffer, and the point outputs about 420 ps for the skid
buffer's select, the wire and a buffer.

Each lane port has a 600 ps budget outside the lane and 400 ps inside, and
the lane's constraints give 600 ps of input and output delay. Outside, a
path carries the top flop's clock-to-output, the repeated M6 from the middle
of the spine to the farthest lane pin, the 6-way fan-out of the fill
broadcast and the difference between the top's clock and the
lane's internal clock arrival. Inside, a path is a pin buffer and a short
wire to a register beside the pin edge. The outside share is the larger
because its length and fan-out are set by the die. The same budget bounds
how far the merger may sit from the farthest lane, since a point must cross
from the lane output register to the merger queue head in one cycle.
The farthest pin is a third of the die width and half the lane's pin row
from the middle, under 220 um for any die within the 550 um bound above.
Repeated M6 covers that in well under the 600 ps, so the merger at the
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
the lane's area outside the SRAMs and 48% of the spine free, so each replacement can
grow in place (an ``INVx2`` is 0.015 um² larger than an ``INVx1``). Wire
load on M2 to M5 makes up roughly a third of a typical core path's delay, so
10% more capacitance costs about 3% of the period. The closed design
therefore keeps at least 30 ps of setup slack on ``core_clk`` paths as a
planning target, so that few paths need repair after the update. The top's
long nets on M6 and M7 are not affected except at their ends.

Kit update
==========

The update is derived by script from the installed platform, and nothing of
the updated kit is committed. ``make kit`` writes it to ``build/kit`` from
the settings in ``eco/kit_update.toml``, and ``make check-kit`` compares every
file with the installed one.

.. list-table:: Updated kit
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Contents
     - Read by
   * - ``banned.txt``
     - The 80 banned cells, in every threshold flavour (R, L, SL and SRAM)
     - The ECO's checks
   * - ``dont_use.txt``
     - The Makefile's ``DONT_USE`` patterns, then the banned cells
     - ``DONT_USE_CELLS`` for synthesis, repair and the clock tree
   * - ``setRC.tcl``
     - The platform's layer RC, with the capacitance of M2 to M5 and of both
       wire estimates raised 10%
     - Placement, repair and the tree
   * - ``pru_lane_setup.tcl``, ``pru_top_setup.tcl``
     - Each level's session setup, reading the kit's ``setRC.tcl``
     - ``LAYER_PARASITICS_FILE``
   * - ``rcx_patterns.rules``
     - The platform's extraction rules, with the ground and coupling
       capacitance of M2 to M5 raised 10%
     - Extraction in the ECO and at sign-off (``rcx`` of each corner)
   * - ``families.txt``
     - Each cell family with its form, drives and verdict
     - You

Banned cells
------------

A cell is banned by its Liberty function over its input pins, never by its
name:

* An inverting AND-OR or OR-AND cell with exactly four inputs. The function
  must be the complement of an OR of ANDs (AOI) or of an AND of ORs (OAI) in
  which every input appears once, with at least two groups and at least one
  group of two or more inputs.
* An inverter or buffer (one input, function ``!A`` or ``A``) whose drive
  field is below 2. The drive field is the name's last ``x`` and what follows
  it, read with ``p`` as the decimal point and a trailing letter dropped, so
  ``x1`` is 1, ``xp67`` is 0.67, ``x1p5`` is 1.5 and ``x12f`` is 12.

Every corner's and flavour's Liberty (88 files) gives each cell name the same
function, so one list serves them all. The families and their verdicts:

.. list-table:: Cell families under the rule
   :header-rows: 1
   :widths: 30 10 14 12 34

   * - Family
     - Inputs
     - Form
     - Verdict
     - Reason
   * - ``AOI211``, ``OAI211``
     - 4
     - 2-1-1
     - banned
     - four inputs
   * - ``AOI22``, ``OAI22``
     - 4
     - 2-2
     - banned
     - four inputs
   * - ``AOI31``, ``OAI31``
     - 4
     - 3-1
     - banned
     - four inputs
   * - ``AOI21``, ``OAI21``
     - 3
     - 2-1
     - allowed
     - three inputs
   * - ``AOI221``, ``AOI311``, ``AOI32`` and their OAI twins
     - 5
     - 2-2-1, 3-1-1, 3-2
     - allowed
     - five inputs
   * - ``AOI222`` to ``AOI333`` and their OAI twins
     - 6 to 9
     - 2-2-2 to 3-3-3
     - allowed
     - more than four inputs
   * - ``AO22``, ``AO211``, ``AO31``, ``OA22``, ``OA211``, ``OA31``
     - 4
     - none
     - allowed
     - not inverting
   * - ``A2O1A1I``, ``O2A1O1I``
     - 4
     - none
     - allowed
     - inverting, but of three levels (``!((A1 A2 + B) C)``), which is
       neither AOI nor OAI
   * - ``NAND4``, ``NOR4``
     - 4
     - none
     - allowed
     - a single AND or OR
   * - ``INV`` at ``xp33``, ``xp67`` and ``x1``
     - 1
     - inverter
     - banned
     - drive below 2
   * - ``HB1`` to ``HB4`` (all ``xp67``)
     - 1
     - buffer
     - banned
     - drive 0.67
   * - ``INV`` at ``x2`` to ``x13``, ``BUF`` at ``x2`` to ``x24``,
       ``CKINVDC`` at ``x5p33`` to ``x20``
     - 1
     - inverter, buffer
     - allowed
     - drive 2 or more

No inverter or buffer of the kit has an ``x1p5`` drive, which would be
banned. ``NAND2x1p5`` and ``NOR2x1p5`` have one, but they are neither.
The flow's own ``*xp*`` and ``*x1p*`` patterns already kept most banned
cells out, so what the update removes from the design is ``INVx1``,
``AOI211x1``, ``AOI22x1`` and ``OAI22x1``. The frozen lane of runs/r09
holds 3,812 banned instances (3,642 ``INVx1``, 89 ``AOI22x1``, 61
``OAI22x1`` and 20 ``AOI211x1``). The don't-use list keeps the Makefile's
patterns, which are the platform's without ``ICG*``, so the clock gates stay
usable.

Wire capacitance
----------------

In ``setRC.tcl`` the ``-capacitance`` of M2, M3, M4 and M5 is multiplied by
1.10, and every resistance, every other layer and every via stays as
installed. The two plain wire estimates (``set_wire_rc -signal`` and
``-clock``) are raised by the same factor, because they stand for wires on M2
to M5. The lane estimates its signal wires with the plain value and routes on
M2 to M5 only. The top estimates signal wires on M6 and M7, which are
unchanged, and both levels estimate clock wires on M5, which is raised.

In the extraction rules every table of Metal 2 to Metal 5 (``OVER``,
``UNDER``, ``OVERUNDER`` and ``DIAGUNDER``) has its coupling and ground
columns multiplied by 1.10, while its spacing and resistance columns stay.
The ``RESOVER`` tables and every table of Metal 1 and Metal 6 to 10 are
unchanged. The capacitance between an M5 wire and an M6 wire above it
therefore rises in the Metal 5 tables but not in the Metal 6 tables, since
the rule raises the wires of M2 to M5 only. On the frozen lane the extracted
wire capacitance rises from 43.870 pF to 48.258 pF.

ECO checks
----------

Each check is seen to fail on its bad case with the target beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Holds
     - Bad case
   * - ``check-kit``
     - The ban list against the rule, and exactly the capacitances of M2 to
       M5 (ground and coupling) at 1.10 times the installed values, with
       every other line identical
     - ``check-kit-fails``, ``tests/cases/kit_bad.toml``
   * - ``check-banned DESIGN=file``
     - No banned instance in a netlist or database, counted by master
     - ``check-banned-fails``, ``tests/cases/eco_banned_bad.v``
   * - ``check-changes FROZEN=file ECO=file``
     - Under 3% of the level's instances changed beyond the banned cells
     - ``check-changes-fails``, ``tests/cases/eco_changes_bad.py``

The change count compares the two databases by instance name, without fill
and decap cells. An instance is added, removed, resized (another master),
moved (another location or orientation) or reconnected (another net on a pin
that both masters have). The frozen database's banned instances are left out
whatever becomes of them, and so are their replacements: added cells wired
only to the banned cells' signal nets and to new nets that reach no other
cell and no port, in groups joined by those new nets, each touching a banned
cell's net. Each changed instance counts once in the total, which is judged
against the frozen database's logic and macro instances.

Pre-ECO timing
--------------

``make eco-timing-lane`` extracts a layout with the installed and with the
updated rules in OpenROAD, and times each set of parasitics in mode
``func`` at SS for setup and at FF for hold, each corner in a session of its
own, with propagated clocks. The cut layers take the via resistance of the
kit's ``setRC.tcl``, and the clock gates' falling arc is read without its
condition, as in flat timing. On the installed kit the extraction is line
for line the flow's ``6_final.spef``, and the slacks are those of the lane's
sign-off run. Set ``ECO_TIMING_ODB`` to time the ECO'd lane the same way.

.. list-table:: Frozen lane of runs/r09 (``make eco-timing-lane``)
   :header-rows: 1

   * - Kit
     - Setup at SS, WNS
     - TNS
     - Failing endpoints
     - Hold at FF, WNS
     - TNS
   * - Installed
     - -18.3 ps
     - -237.8 ps
     - 36
     - +0.7 ps
     - 0.0 ps
   * - Updated
     - -37.4 ps
     - -501.5 ps
     - 44
     - -0.4 ps
     - -0.4 ps (1 endpoint)

The update costs the lane 19.1 ps of setup, within the 30 ps (3% of the
period) that the readiness section plans for, and 1.1 ps of hold. The lane
had no margin left for it, since it already missed setup on the installed kit.

The ECO stage
-------------

``make kit-eco-lane`` takes the kit update on the frozen lane, and ``make
kit-eco-top`` on the frozen top once the lane's ECO has written its views.
Each starts from its level's final database and SDC (``6_final.odb`` and
``6_final.sdc`` as the flow writes them, or the files that
``KIT_ECO_LANE_FROZEN`` and ``KIT_ECO_TOP_FROZEN`` name without their
extension), and works in ``build/pru_lane_eco`` or ``build/pru_top_eco``.
The frozen RTL and flow scripts are read as they are. The ECO changes no
RTL and no bench, so ``eco/`` holds no patch. Its sessions are the flow's
own, with the kit's ``dont_use.txt``, its level setup (layer RC) and its
extraction rules given on the command line. The top's session also reads
the ECO'd lane's views and GDS, and leaves ``scan_en``'s own paths out of
the repair as the top's routed repair does.

The stage runs these steps:

#. Time the frozen layout on the installed and the updated kit, in both
   modes at SS and FF (``eco-timing-lane`` or ``eco-timing-top``). The
   updated kit's parasitics of this step are the ECO's starting wires.
#. Replace every banned instance (``eco/kit_eco.tcl``). Inverters and
   buffers take the x2 size of their family by a master swap. A four-input
   AOI or OAI cell becomes its AND-OR or OR-AND cell with an ``INVx2``
   behind it. The new cell keeps the old instance's name, the inverter
   drives the old output net under its old name, and a new net
   (``NAME_and_or``) joins the two. Every cell keeps its threshold flavour.
   Before the first replacement of each master, the script evaluates both
   Liberty functions over every input combination and stops on a
   difference.
#. Repair slew, setup and hold with the updated layer RC and the ban in
   force, on the extracted wires of the nets that the ECO left alone and on
   estimated wires of the changed ones. The hold margin is 2 ps
   (``KIT_ECO_HOLD_MARGIN``) and the repair may add at most 2% of the
   instances as buffers (``KIT_ECO_MAX_BUFFER_PERCENT``), to keep the change
   under the 3% that the specification allows.
#. Legalize with every unchanged cell locked, so that only replaced, new and
   resized cells move.
#. Route the ECO's changes. The three forms of ``KIT_ECO_ROUTE_LANE`` and
   ``KIT_ECO_ROUTE_TOP`` differ in which wires they keep:

   * ``incremental`` destroys the wires of the nets whose pins changed or
     moved, routes those nets globally while every other net keeps its
     wires and frozen guides, and routes them in detail around the kept
     wires;
   * ``full`` destroys every signal wire, routes every signal net globally
     and then in detail, and keeps only the clock wires;
   * ``auto`` runs ``incremental`` and then ``full`` if violations are left.

   Both levels run ``full``. The global router counts kept wires as
   blockages and routes only the nets without wires into what is left,
   and the detailed router does not clear the conflicts between new and
   kept wires: the lane's incremental route read 21,549 violations after
   its first pass, the top's local ECO route stood at 3,928 after pass 8,
   and the top's incremental kit route at 10,549 half way through its
   first pass (run record *The top's third ECO pass: a local route and
   slew buffers*). The global router's incremental mode is not used,
   because it found none of the replaced cells' nets to reroute.
#. Repair the ECO'd level again on the extracted wires of that route, with
   its own last ECO pass, on the updated kit. On the lane that is the
   lane's ECO stage, which repairs as in the third step with the lane's
   own margins and then routes every signal net again, with the clock
   wires kept; this route is the last one, so nothing repairs its wires,
   and the ECO's sign-off run times them. On the top it is the threshold
   pass, which swaps cells to their low-threshold twins on the extracted
   wires of the kit ECO's route and changes no wire, so that the last
   route's wires are the ones the pass timed. It then swaps the
   low-threshold cells of hold paths under 10 ps at FF back to their
   regular twins, undoing a swap that takes a setup path under 0 ps. A
   hold path whose cells are all regular already, such as a flop feeding
   a flop, gains nothing from this, and nothing else repairs hold after
   the kit ECO's route. The top's third pass, which routed every signal
   net again after its repair, read -216.0 ps after that route against
   +21.9 ps on its estimates.
#. Insert the fill cells and write ``6_1_fill.odb``, from which the flow's
   own final report and GDS steps write ``6_final`` (database, DEF,
   netlist, SPEF with the updated rules) and the GDS.
#. Write the ECO'd lane's views, one corner a session, and time the ECO'd
   layout on the updated kit in both modes at SS and FF.

.. list-table:: Replacement of the banned cells
   :header-rows: 1
   :widths: 40 60

   * - Banned
     - Replacement
   * - ``INVx1``, ``INVxp33``, ``INVxp67``
     - ``INVx2`` (master swap)
   * - ``HB1xp67`` to ``HB4xp67``
     - ``BUFx2`` (master swap)
   * - ``AOI22``
     - ``AO22x1`` and ``INVx2``
   * - ``AOI211``, ``AOI31``
     - ``AO211x2``, ``AO31x2`` and ``INVx2``
   * - ``OAI22``, ``OAI211``, ``OAI31``
     - ``OA22x2``, ``OA211x2``, ``OA31x2`` and ``INVx2``

Each ECO'd level has its own sign-off configuration
(``signoff/pru_lane_eco.toml`` and ``signoff/pru_top_eco.toml``), which
includes the locked limits of the ECO, names the updated extraction rules
for SS, TT and FF, proves the final netlist against the frozen level's
synthesis, and keeps the frozen level's ports, pin shapes and order,
outline and clock tree in its ``[frozen]`` table. The top's names the
ECO'd lane's views, GDS and sign-off report. ``make signoff`` runs both
ECOs after the frozen levels' sign-off, then both ECO sign-off runs, then
``kit-eco-checks``: ``check-banned`` on both ECO'd netlists,
``check-changes`` against both frozen databases, and flat timing of the
ECO'd top with its ECO'd lanes, extracted with the updated rules
(``kit-eco-flat-timing``, views in ``build/views_eco``).

Estimates and the runs that replace them
========================================

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Figure
     - Value now
     - Replaced by
   * - Lane cells and cell area
     - 26,876, 3,915.7 um² (first synthesis)
     - Synthesis at RTL freeze
   * - Top's own cells
     - about 36,000 at six lanes
     - Top synthesis at six lanes
   * - Lane outline, spine, die
     - Derived in the floorplan sums
     - Run records, fixed at RTL freeze
   * - Utilization
     - 54% lane, 52% spine
     - Placement runs
   * - Pass-bus transition, worst bit
     - about 250 ps for a 550 um die (limit 320 ps)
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
