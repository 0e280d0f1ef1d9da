=====================
Gumweed-PRU interface
=====================

The point reconstruction unit (module ``pru_top``) reads the planes of a
projected volumetric-video frame over a 512-bit AXI4 read port and returns
the reconstructed points, up to six per cycle, on a 512-bit valid/ready
output. You configure it over a 34-bit register ring. It also carries a
neighbour's 600-bit bus through two register stages. This document describes
what you see at these ports and in the registers, in enough detail to verify
the unit from them.

The unit has three clock domains, one for each clock pin. They are mutually
asynchronous.

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Clock
     - Period (functional)
     - Reset
     - Ports
   * - core
     - ``core_clk``
     - 1.000 ns
     - ``core_rst_n``
     - ``axi_*``, ``pt_*``
   * - bus
     - ``bus_clk``
     - 1.250 ns
     - ``bus_rst_n``
     - ``pass_in``, ``pass_out``
   * - ring
     - ``ring_clk``
     - 10.000 ns
     - ``ring_rst_n``
     - ``ring_in``, ``ring_out``

Every input is sampled on the rising edge of its domain's clock, and every
output changes only after that edge. No input reaches an output without
passing a register.

Ports
=====

The unit has six lanes (``LANES`` in the RTL package). The scan width
``SCAN_CHAINS`` is ``4*LANES + 7``, which is 31.

.. list-table:: Ports of pru_top
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``bus_clk``
     - in
     - 1
     -
     - Passing-bus clock, 800 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. It is also ARESETn of the AXI port.
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - Passing-bus reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Register ring reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate. Low in
       functional operation.
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - Scan chain inputs (see `Scan`_)
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - Scan chain outputs
   * - ``axi_araddr``
     - out
     - 40
     - core
     - Read byte address, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - core
     - Always 0 (one beat)
   * - ``axi_arsize``
     - out
     - 3
     - core
     - Always 6 (64 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - core
     - Always 1 (INCR)
   * - ``axi_arid``
     - out
     - 4
     - core
     - Always 0
   * - ``axi_arvalid``
     - out
     - 1
     - core
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - core
     - Read address ready
   * - ``axi_rdata``
     - in
     - 512
     - core
     - Read data
   * - ``axi_rresp``
     - in
     - 2
     - core
     - Not used (see `AXI read port`_)
   * - ``axi_rid``
     - in
     - 4
     - core
     - Not used
   * - ``axi_rlast``
     - in
     - 1
     - core
     - Not used
   * - ``axi_rvalid``
     - in
     - 1
     - core
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - core
     - Read data ready
   * - ``pt_valid``
     - out
     - 1
     - core
     - Point word valid
   * - ``pt_data``
     - out
     - 512
     - core
     - Up to ``LANES`` 64-bit points
   * - ``pt_count``
     - out
     - 4
     - core
     - Number of points in the word, 0 to ``LANES``
   * - ``pt_last``
     - out
     - 1
     - core
     - End-of-frame word
   * - ``pt_ready``
     - in
     - 1
     - core
     - Point word ready
   * - ``pass_in``
     - in
     - 600
     - bus
     - Passing bus in. Bit 599 is the valid bit.
   * - ``pass_out``
     - out
     - 600
     - bus
     - Passing bus out, two register stages after ``pass_in``
   * - ``ring_in``
     - in
     - 34
     - ring
     - Register ring word in
   * - ``ring_out``
     - out
     - 34
     - ring
     - Register ring word out, one register after ``ring_in``

Register ring
=============

The ring is a daisy chain of units clocked by ``ring_clk``. Every cycle the
unit registers ``ring_in`` and drives the registered word on ``ring_out``, so
a word sampled at one rising edge is sampled by the next unit at the
following edge.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 33
     - valid
     - 1 for a word, 0 for an idle cycle
   * - 32
     - write
     - 1 for a write, 0 for a read
   * - 31
     - done
     - Set by the unit that served the word
   * - 30:27
     - hop
     - Number of units still to pass before the addressed one
   * - 26:20
     - address
     - Register address
   * - 19:0
     - data
     - Write data, or read data on the way back

The idle word is all zeros. The unit treats each word as follows.

* A word with valid 1, done 0 and hop 0 is for this unit. A write updates
  the addressed register if it is writable, and a read replaces the data
  field with the register's value. Either way the word leaves with done set
  to 1 and every other field unchanged.
* A word with valid 1, done 0 and a nonzero hop leaves with hop decremented
  by one and every other field unchanged.
* A word with valid 0, or with done 1, leaves unchanged.

To address a unit, the ring master sets hop to the number of units between
itself and that unit. A word that reaches the master with done 0 was not
served.

Registers
=========

Every register resets to 0. Bits outside a register's field are ignored on a
write and read as 0. Writes to unmapped addresses (0x1C to 0x7F) and to
STATUS are dropped, and reads of unmapped addresses return 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 22 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - On a write, bit 0 is APPLY (1 requests an apply) and bit 1 is START
       (taken only with APPLY set). On a read, bit 0 is apply pending and
       bit 1 the START of the pending or last apply.
   * - 0x01
     - STATUS
     - R
     - [7:0] frames completed modulo 256, [8] core busy (a frame running or
       armed)
   * - 0x02
     - FRAME_STRIPES
     - RW
     - [3:0] stripes per row, 1 to 8, each 256 pixels wide
   * - 0x03
     - FRAME_ROWS
     - RW
     - [11:0] pixel rows, 1 to 2048
   * - 0x04
     - PATCH_COUNT
     - RW
     - [9:0] patches to load, 0 to 512
   * - 0x05, 0x06
     - INDEX_BASE_LO, INDEX_BASE_HI
     - RW
     - Beat address of the index map. LO [19:0] holds bits 19:0, HI [13:0]
       holds bits 33:20.
   * - 0x07, 0x08
     - PATCH_BASE_LO, PATCH_BASE_HI
     - RW
     - Beat address of the patch table, split as above
   * - 0x09, 0x0A
     - GEOMETRY_BASE_LO, GEOMETRY_BASE_HI
     - RW
     - Beat address of the geometry plane, split as above
   * - 0x0B, 0x0C
     - ATTRIBUTE_BASE_LO, ATTRIBUTE_BASE_HI
     - RW
     - Beat address of the attribute plane, split as above
   * - 0x0D
     - INDEX_PITCH
     - RW
     - [19:0] beats per block row of the index map
   * - 0x0E
     - GEOMETRY_PITCH
     - RW
     - [19:0] beats per pixel row of the geometry plane
   * - 0x0F
     - ATTRIBUTE_PITCH
     - RW
     - [19:0] beats per pixel row of the attribute plane
   * - 0x10 to 0x18
     - COEF0 to COEF8
     - RW
     - [13:0] two's complement with 10 fraction bits. COEF(3c+j) weights
       input j (0 Y, 1 U, 2 V) in output c (0 R, 1 G, 2 B).
   * - 0x19 to 0x1B
     - OFFSET0 to OFFSET2
     - RW
     - [9:0] unsigned offsets subtracted from Y, U and V

A beat address is a byte address divided by 64. Values outside the ranges in
the table (FRAME_STRIPES 0 or above 8, FRAME_ROWS 0 or above 2048,
PATCH_COUNT above 512) are not supported. The unit treats FRAME_STRIPES
above 8 as 8, FRAME_ROWS above 2048 as 2048 and PATCH_COUNT above 512 as
512 (64 beats). A frame with FRAME_STRIPES or FRAME_ROWS 0 loads its patches
and sends only the end-of-frame word.

STATUS is a snapshot taken across the clock crossing. The frame count is
held as a Gray code in the core domain and synchronized bit by bit, so a read
returns a count that the core held within the last three ``ring_clk``
cycles. Busy lags the core by up to three ``ring_clk`` cycles as well.

Applying settings
=================

The registers 0x02 to 0x1B live in the ring domain. The core uses a copy of
them, which you transfer with an apply.

#. Write the settings while CTRL reads pending 0.
#. Write CTRL with APPLY set. START says whether the settings start a frame.
#. Poll CTRL until pending reads 0.

A write of CTRL with APPLY set while pending is 0 sets pending to 1 and
latches START. Only a CTRL read in the next ring cycle is sure to return
pending 1. While pending is 1, writes to 0x02 to 0x1B and further CTRL
writes are dropped, and the registers keep their values. A CTRL write with
APPLY clear does nothing.

Behind pending is a four-phase handshake. The ring side raises a request,
and the core synchronizes it and on its rising edge loads its shadow copy of
every setting together with an armed flag equal to START. The core then
raises an acknowledge, and the ring side drops its request when it sees the
acknowledge. The core drops the acknowledge, and pending clears when the ring
side sees it low. While the core domain is out of reset, a CTRL read that
the unit takes at the eighth ``ring_clk`` edge after the one that took the
APPLY write, or later, returns pending 0. While the core is in reset,
pending stays 1 until the core has left reset and completed the handshake.

Frames
======

The core runs one frame at a time. A frame starts when the engine is idle
(no frame running and the previous frame's end-of-frame word transferred)
and the shadow is armed. The core then copies the shadow to its active
settings, clears the armed flag and starts the frame. The frame uses only
the active settings, so an apply during a frame never changes it.
The color settings (COEF and OFFSET) reach the lanes through two more
registers, so a lane converts with them from the third ``core_clk`` cycle
after the frame starts. The frame's first beat arrives later than that, so
every point of a frame is converted with the settings of its own apply.

A frame reads the patch table first and then every stripe row, rows 0 to
FRAME_ROWS - 1 and within each row stripes 0 to FRAME_STRIPES - 1. A stripe
row is the 256 pixels of stripe s in pixel row y. Each stripe row goes to one
lane, and its points come out in the order given in `Point computation`_.

When every stripe row has been read and every point has been transferred, the
unit sends one end-of-frame word (``pt_last`` 1, ``pt_count`` 0, ``pt_data``
0). A frame without points gives only this word. The frame count in the
core increments, and busy clears when no frame is armed, at the second
``core_clk`` edge after the one at which the end-of-frame word transfers,
and STATUS shows them after the crossing. The next armed frame may
start once the word has transferred, and its reads begin only then.

STATUS core busy reads 1 from the apply that arms a frame until it clears
after the end-of-frame word of the last armed frame, at the edge given above.

Memory layout
=============

Every beat is 64 bytes, aligned, and ``axi_araddr`` is the beat address times
64. The unit adds bases, pitches and offsets modulo 2\ :sup:`34` beats. Within
a beat, entry k of width w occupies bits ``[w*k+w-1 : w*k]``.

.. list-table:: Planes
   :header-rows: 1
   :widths: 14 40 46

   * - Plane
     - Beat address
     - Entries
   * - Index map
     - INDEX_BASE + (y/16) * INDEX_PITCH + s/2
     - 32 entries of 16 bits. A block row holds 128 entries for block
       columns 0 to 127, lowest first, and stripe s uses entries
       16*(s%2) to 16*(s%2)+15 of its beat.
   * - Patch table
     - PATCH_BASE + p/8
     - 8 patches of 64 bits, patch p in slot p%8
   * - Geometry
     - GEOMETRY_BASE + y * GEOMETRY_PITCH + 16*s + b, b from 0 to 15
     - 16 pixels of 32 bits, pixel 16b+k in slot k
   * - Attribute
     - ATTRIBUTE_BASE + y * ATTRIBUTE_PITCH + 32*s + b, b from 0 to 31
     - 8 pixels of 64 bits, pixel 8b+k in slot k

Divisions are integer divisions. y is the pixel row, s the stripe and p the
patch index.

.. list-table:: Index entry
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - patch index
   * - 9
     - block occupied
   * - 15:10
     - spare, ignored

.. list-table:: Patch entry
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - u0, block column of the patch origin
   * - 13:7
     - v0, block row of the patch origin
   * - 20:14
     - size_u, in blocks (carried, not used)
   * - 27:21
     - size_v, in blocks (carried, not used)
   * - 38:28
     - shift_u
   * - 49:39
     - shift_v
   * - 60:50
     - shift_d
   * - 62:61
     - axis
   * - 63
     - orientation

.. list-table:: Geometry entry
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - occupancy
   * - 10:1
     - near depth
   * - 20:11
     - far depth
   * - 31:21
     - spare, ignored

.. list-table:: Attribute entry
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0, 19:10, 29:20
     - near Y, U, V
   * - 39:30, 49:40, 59:50
     - far Y, U, V
   * - 63:60
     - spare, ignored

The patch load reads ceil(PATCH_COUNT/8) beats and writes all eight slots of
each, so patches 0 to 8*ceil(PATCH_COUNT/8) - 1 are defined for the frame.
An occupied block that names a higher patch index gives undefined points,
because that slot holds an older frame's patch or nothing at all after power
up.

Point computation
=================

A pixel at column p (0 to 255) of stripe s in row y has u = 256*s + p and
v = y. Its block entry e is entry 16*(s%2) + p/16 of the stripe row's index
beat. The pixel is occupied when its occupancy bit and the occupied bit of e
are both 1. An unoccupied pixel gives nothing. An occupied pixel gives its
near point, and then its far point when the far depth differs from the near
depth. Pixels are taken in increasing p.

With P the patch entry at index e[8:0], depth the near or far depth and all
arithmetic on unsigned integers unless stated:

.. code-block:: text

   lu = (u - 16*P.u0) mod 2048
   lv = (v - 16*P.v0) mod 2048
   (t, b) = (lv, lu) if P.orientation = 1, else (lu, lv)
   n  = (P.shift_d + depth) mod 2048
   t2 = (P.shift_u + t) mod 2048
   b2 = (P.shift_v + b) mod 2048
   (x, y, z) = (n, t2, b2)   for axis 0
               (b2, n, t2)   for axis 1
               (t2, b2, n)   for axis 2 and 3

The color uses the near YUV for the near point and the far YUV for the far
point. With in\ :sub:`j` the Y, U and V values:

.. code-block:: text

   d_j   = in_j - OFFSET_j                        (signed, -1023 to 1023)
   acc_c = COEF(3c) * d_0 + COEF(3c+1) * d_1 + COEF(3c+2) * d_2
   out_c = clamp((acc_c + 512) >>> 10, 0, 1023)   (>>> is an arithmetic shift)

The sum is exact (26 bits hold it). Outputs 0, 1 and 2 are R, G and B.

.. list-table:: Point
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - x
   * - 21:11
     - y
   * - 32:22
     - z
   * - 42:33
     - R
   * - 52:43
     - G
   * - 62:53
     - B
   * - 63
     - far (1 for the far point)

AXI read port
=============

The unit only reads. Every read is a single beat with ``axi_arlen`` 0,
``axi_arsize`` 6, ``axi_arburst`` 1 and ``axi_arid`` 0, and ``axi_araddr``
has bits 5:0 at 0. Once ``axi_arvalid`` is high, it and the address hold
until ``axi_arready``. The unit relies on the single ID and expects the data
in request order.

At most 256 reads are outstanding, counted from the address handshake to the
data handshake. ``axi_rready`` is a register output. It is high only when
the lane that the oldest outstanding read belongs to has a free beat buffer
(for a patch beat, every lane), so it may stay low for many cycles while
data waits. It may be high while ``axi_rvalid`` is low.

``axi_rresp``, ``axi_rid`` and ``axi_rlast`` are not used. A beat with a
non-OKAY response is used as it is and the error is not reported. The ID is
not compared and ``axi_rlast`` is not checked.

A frame issues its requests in this order:

#. The patch beats, PATCH_BASE to PATCH_BASE + ceil(PATCH_COUNT/8) - 1, in
   increasing order, all before any stripe row.
#. One fill job for each stripe row, started in row-major order as lane
   line-buffer halves free up. A job issues the stripe row's index beat first
   and then its attribute beats (b increasing) and geometry beats (b
   increasing).

Patch requests are not paced. A job's attribute requests are at least 8
cycles apart and its geometry requests at least 16 cycles apart, counted
between the first cycles in which each request is offered on the address
channel. At most 6 jobs are open at
once, a job being open from its index request to its last request. Open jobs
take turns, with at most one request per cycle in all. Beyond these rules the
interleaving is free. The same index beat is read again by every stripe row
that uses it, and each read is independent.

Point output
============

A word transfers at a rising ``core_clk`` edge where ``pt_valid`` and
``pt_ready`` are both high. Once ``pt_valid`` is high, it and ``pt_data``,
``pt_count`` and ``pt_last`` hold until the word transfers. The unit raises
``pt_valid`` regardless of ``pt_ready``, and ``pt_ready`` may change in any
cycle.

A point word has ``pt_last`` 0 and ``pt_count`` from 1 to ``LANES``. Its
points are in slots 0 to ``pt_count`` - 1, slot k at
``pt_data[64*k+63 : 64*k]``, and the other slots are undefined. The
end-of-frame word has ``pt_last`` 1, ``pt_count`` 0 and ``pt_data`` 0.
``pt_last`` is never set on a word with points, and no word has
``pt_count`` 0 without ``pt_last``. While ``pt_valid`` is low, ``pt_last``
and ``pt_count`` are 0, except in a core reset before the edge at which the
core's registers reset (see `Resets`_).

Each lane adds at most one point to a word, and the slots follow lane order.
Points are never held back to fill a word. These ordering rules hold:

* The points of one stripe row leave in the order of `Point computation`_,
  one per word at most.
* Points of different stripe rows may interleave in any way, since the
  lane that serves a stripe row is not visible at the ports.
* Every point of a frame leaves before its end-of-frame word, and the next
  frame's points after it.

Passing bus
===========

``pass_in`` passes through two register stages to ``pass_out``. A word that
is on ``pass_in`` with bit 599 set at rising edge k is driven on
``pass_out`` after edge k+1 and is sampled by the receiver at edge k+2. The
bus has no backpressure, and no word is dropped, repeated or changed except
by a bus reset. ``pass_out[599]`` is 1 exactly for the cycles that carry a
word. While it is 0, ``pass_out[598:0]`` keep the last word's data bits
(undefined before the first word), and you must ignore them.

Throughput and latency
======================

A lane produces one point per cycle. With ``pt_ready`` held high,
``axi_arready`` high and the data of each read offered 128 ``core_clk``
cycles after its address handshake, the unit sustains at least 0.95 points
per lane per cycle in a frame in which every pixel is occupied and has a far
point. The rate is taken over the steady part of the frame, from the
transfer that completes the first eighth of the frame's points to the one
that completes seven eighths. The unit holds this rate for any round trip up
to 128 cycles.

Inside a lane, a near point reaches ``pt_data`` 9 cycles after the lane's
line-buffer read of its pixel, when the merger is empty and ``pt_ready`` is
high. The bound is 10 cycles. The read is not visible at the ports, so the
RTL checks this bound with assertions.

At the ports, the first point of a stripe row transfers at most 53
``core_clk`` cycles after the data handshake of the row's last beat, while
``pt_ready`` is held high. This holds when the row's lane has no earlier row
to finish. That is the case for the first ``LANES`` stripe rows of the first
frame after a core reset, and for a row whose earlier rows in the frame have
all left, counted from the later of its last beat and the last point of
those rows. The bound covers the 10 cycles above, the beat's way into the
lane, the beats buffered ahead of it and the hand-off to the scan.

Resets
======

Each reset pin acts on its own domain only. It may be asserted and released
at any time relative to every clock, and the domain's clock must run while
the pin is low. Hold each pin low for at least 40 ns, which is 40
``core_clk``, 32 ``bus_clk`` and 4 ``ring_clk`` cycles. At power up, assert
all three.

In ``func`` mode each clock may stop while its reset pin is high, except
that ``core_clk`` must also run while ``ring_rst_n`` is low. Its domain
holds its state, the other domains go on, and the apply handshake and STATUS
wait for the stopped clock.

From the moment a pin falls, without waiting for a clock edge, the ports of
its domain stop transferring.

.. list-table:: Ports while in reset
   :header-rows: 1

   * - Reset
     - Outputs
     - Inputs
   * - ``core_rst_n``
     - ``axi_arvalid``, ``axi_rready`` and ``pt_valid`` low
     - ``axi_arready``, ``axi_rvalid`` and ``pt_ready`` ignored
   * - ``bus_rst_n``
     - ``pass_out[599]`` low
     - Words on ``pass_in`` dropped
   * - ``ring_rst_n``
     - ``ring_out`` all zero (idle)
     - Words on ``ring_in`` dropped

In the bus and ring domains the registers are reset from the third rising
edge of the clock after the pin falls. After the pin rises, these domains
take their first transfer at the third rising edge, or at the fourth when
the pin rises within the setup or hold window of the first edge. A
neighbour on the same pin and clock that releases through its own two-flop
synchronizer can therefore send right after its release.

The core domain's registers follow one edge later, from the fourth rising
edge of ``core_clk`` in both directions (fifth within the window).
``axi_arvalid``, ``axi_rready`` and ``pt_valid`` stay low up to and
including that edge, so the first core transfer comes at the next edge at
the earliest.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - Fetcher, distributor, lanes, merger, armed flag, frame count. The
       frame in progress is abandoned without an end-of-frame word, and
       point words not yet transferred are lost.
       The AXI fabric is reset with it, so outstanding reads are dropped and
       their data never arrives.
     - Ring registers and CTRL. The passing bus.
   * - ``bus_rst_n``
     - Both stages. Words in them are dropped. The channel's sender and
       receiver are reset by the same pin.
     - Everything else
   * - ``ring_rst_n``
     - Ring forwarding register, registers 0x02 to 0x1B and CTRL (the apply
       request, START and pending). Words in the ring are dropped. The ring
       master and every other unit are reset by the same pin. CTRL reads 0
       from the first word after the reset.
     - Shadow and active settings, armed flag, the frame in progress and
       the frame count. The ring side's synchronizers of busy, frame count
       and acknowledge keep sampling through the reset, so STATUS reads the
       core's state from the first word after it.

A core reset leaves the shadow and active settings undefined. Every frame
needs an apply, which loads the whole shadow, so you must apply the settings
again after a core reset. A STATUS read in the first four ``ring_clk``
cycles after ``core_rst_n`` falls may return any count. STATUS reads 0
frames and not busy once the reset has crossed.

Scan
====

``scan_in`` and ``scan_out`` carry ``SCAN_CHAINS`` chains. Bit 4*i+c is chain
c (0 to 3) of lane i. Bits ``4*LANES`` to ``4*LANES+3`` are the top's core
chains, the next two its bus chains and the last its ring chain. Each chain
stays in one domain. In the RTL the top's own ``scan_out`` bits are tied low
and the lane chains are wired through, and the chains are stitched after
synthesis. The reset synchronizer flops are the only flops off the chains.

For shift, set ``scan_en`` high, hold the three reset pins high and run
every clock at 10 ns. The flops hold arbitrary values after a scan
operation, so reset every domain before functional use.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ring write to a register 0x02 to 0x1B while an apply is pending
     - Dropped. The word still leaves with done set. Pending is judged in
       the ring cycle in which the word passes.
   * - CTRL write with APPLY set while an apply is pending
     - Dropped, START included
   * - Two applies before a frame starts
     - The later one overwrites the shadow and the armed flag. Only one
       frame is armed, with the settings of the last apply that the core
       loaded.
   * - Apply with START during a frame
     - The running frame is unchanged. The new settings start the next
       frame after the end-of-frame word.
   * - Apply without START during a frame, or with a frame armed
     - The shadow takes the settings and the armed flag clears, so an
       armed frame is cancelled. Nothing starts.
   * - Apply arriving in the cycle the engine goes idle with a frame armed
     - The order is free. Either the armed frame starts and the new apply
       arms the next, or the new apply replaces the armed one first.
   * - Read of an unmapped address
     - Returns 0. A write there is dropped.
   * - Write to STATUS
     - Dropped
   * - STATUS read while the frame count steps
     - A count that the core held within the last three ``ring_clk`` cycles
   * - Points of different lanes ready in the same cycle
     - Packed into one word in lane order
   * - Frame with no points
     - Only the end-of-frame word
   * - End-of-frame word stalled by ``pt_ready``
     - Held like any word. The next frame waits for its transfer.
   * - Read data with non-OKAY ``axi_rresp``
     - Used as it is, not reported
   * - Patch index above the loaded patches
     - Undefined points
   * - Core reset while an apply is pending
     - If the ring side has not yet seen the acknowledge, the core takes the
       apply again after its reset. Otherwise the apply completes during the
       reset and is lost, because the reset clears the armed flag.
   * - Ring reset while an apply is pending
     - The request clears. If the core had already loaded the shadow, the
       settings and armed flag stay in the core. Otherwise the apply is lost.
       CTRL then reads 0 either way.
   * - Core and ring resets asserted together for the minimum length
     - No apply survives and no frame starts until you apply again
   * - Bus reset with words in the stages or arriving
     - Those words are dropped, and the passing bus carries on from the
       first word after the release
   * - Core reset during a frame
     - The frame is abandoned with no end-of-frame word. The next frame
       needs a new apply.
