============
Verification
============

The unit is verified at the ports of ``pru_top`` by one self-checking
testbench, ``pru_tb``, written from the Gumweed-PRU interface document and
checked against a Python reference model. The lane is tested where it
stands, inside the top. The bench drives every port as the unit's neighbours
would: an AXI4 read slave with a fixed round trip, a point sink, a register
ring master and both ends of the passing bus. Every point that leaves the
unit is compared with the model, every ring word and passing-bus word is
counted and compared end to end, and every port is watched through each
reset.

Reference model
===============

``model/pru_model.py`` implements the point computation, the memory layout
and the register fields of the interface document (sections Registers,
Memory layout and Point computation). Given a memory image and a frame's
register values, it returns the stripe rows of the frame in row-major order,
each with its points in output order. It also lists every beat address a
frame reads, with its count. Like the unit, it takes FRAME_STRIPES above 8,
FRAME_ROWS above 2048 and PATCH_COUNT above 512 as the largest supported
value.

``model/gen_cases.py`` builds the test cases. It makes each frame's planes
from a fixed seed, places the planes of every frame in its own region of the
34-bit beat address space, computes the points with the model and writes the
case directories under ``tests/cases/``. Every point of a frame is made
unique, because the bench identifies a point's stripe row by its value. Where
two pixels would give the same point, the generator draws new colours for
the later one. The spare bits of every entry are filled at random, so that a
design that reads them is caught.

Run ``make cases`` to regenerate the cases. It runs the generator and then
``model/pru_model.py`` on every case, which recomputes each frame from the
memory image and the ring writes and fails on any difference. Each file
begins with a line that names the generator and its command.

.. list-table:: Case files (one directory per case)
   :header-rows: 1
   :widths: 18 82

   * - File
     - Lines
   * - ``counts.hex``
     - Number of beats, ring writes, stripe rows, points and frames
   * - ``memory.hex``
     - One beat per line, 576 bits: kind [575:572] (index 0, patch 1,
       geometry 2, attribute 3), stripe [571:568] and row [567:556] of a
       geometry or attribute beat, beat address [545:512], data [511:0]
   * - ``ring.hex``
     - One register write per line, 40 bits: frame [39:32], address
       [26:20], data [19:0]. A frame's settings are these writes over reset
       values.
   * - ``rows.hex``
     - One stripe row per line, 96 bits: frame [95:88], row [87:76], stripe
       [75:72], index of its first point in ``points.hex`` [63:32], number
       of points [31:0]
   * - ``points.hex``
     - One 64-bit point per line, all frames in order

.. list-table:: Cases
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Frames
   * - ``workload``
     - 8 stripes by 8 rows, every pixel occupied with a far point, 40
       patches, BT.601 matrix. 64 stripe rows, 32,768 points.
   * - ``mixed``
     - 4 by 6 at 70% occupancy; 3 by 5 with 300 patches, extreme
       coefficients and offsets, padded pitches and a geometry base that
       carries out of the low register; 8 by 2 fully occupied with a swapped
       matrix
   * - ``resets``
     - Four frames of 5 to 12 stripe rows with different matrices, and the
       one-row ``sweep`` frame, whose writes rely on reset values
   * - ``config``
     - A (2 by 4), B (3 by 3, 512 patches, padded pitches, carry in the patch
       base), C and D, each with its own patch table and matrix. D uses the
       BT.709 matrix with offsets 64, 494 and 547, which set the offset bits
       that the other matrices leave at 0.
   * - ``shapes``
     - ``wide`` (8 by 3), ``tall`` (2 by 34, patch index changing at every
       block-row boundary, far points on every other pixel, 25% occupancy,
       280 patches), ``sparse`` (4 by 4 at 4%), ``empty`` (occupied pixels in
       unoccupied blocks, no patches), ``flat`` (5 by 2, no far points) and
       ``single`` (one stripe row with one near point)
   * - ``limits``
     - ``clamped`` (2 rows, written as 15 stripes and 1,023 patches, so 8
       stripes and 512 patches are used), ``no_stripes`` (FRAME_STRIPES 0,
       FRAME_ROWS 4,095, two patch beats), ``no_rows`` (FRAME_ROWS 0, no
       patches, so nothing is read), ``late`` (one row of 7 stripes in which
       only the last stripe has points) and ``ahead1`` to ``ahead5`` (one row
       of 1 to 5 stripes without points)

Testbench
=========

.. list-table:: Testbench files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/pru_tb.sv``
     - Top: clocks, resets, ``pru_top`` as ``dut``, the runs and the report
   * - ``tb/pru_tb_pkg.sv``
     - Case loading and the scoreboard for reads and points
   * - ``tb/pru_axi_slave.sv``
     - AXI4 read slave with a 128-cycle round trip and optional gaps
   * - ``tb/pru_point_sink.sv``
     - Point sink with optional ``pt_ready`` stalls
   * - ``tb/pru_ring_master.sv``
     - Ring master with a model of the registers and words for other units
   * - ``tb/pru_pass_channel.sv``
     - Sender and receiver of the passing bus
   * - ``tb/probes/pru_latency_probe.sv``
     - Near-point latency probe, bound into ``pru_lane`` and ``pru_top``
       (see `Latency`_). It is not in the bench list of ``design.json``,
       because the sign-off bench must not look inside the design.
   * - ``tb/cells/ICGx1_ASAP7_75t_R.sv``
     - Behavioural clock gate for ``make bench``. It is not in the bench
       list of ``design.json``, because sign-off brings its own kit cells.

The clocks run at 1.0 ns (``core_clk``, or the ``+period_ns`` value),
1.25 ns (``bus_clk``) and 10.014 ns (``ring_clk``), each from a random
phase. The ring period is 0.14% long, so that the ring and core edges drift
across each other during a run. At power up every reset pin is held low for
60 ns.

Read port
---------

The slave accepts an address whenever ``axi_arready`` is high and offers the
data of each read no earlier than 128 ``core_clk`` cycles after its address
handshake, in request order. With ``axi_rready`` high and no gaps, the data
handshake therefore comes exactly 128 cycles after the address handshake.
Once ``axi_rvalid`` is high it holds with its data until ``axi_rready``.

Every address is checked: ``axi_arlen`` 0, ``axi_arsize`` 6, ``axi_arburst``
1, ``axi_arid`` 0, bits 5:0 zero, a beat of the memory image, and address
and valid held until ``axi_arready``. The bench computes from each frame's
settings the beats that the frame must read, with their counts (the index
beat once for every stripe row that uses it), and checks each read against
them. When the end-of-frame word arrives, every one of them must have been
read. A read with no frame armed is an error.

The bench also checks the order and pacing of the requests:

* Patch beats are requested in increasing order from PATCH_BASE, before any
  index beat of the frame.
* A stripe row's geometry and attribute beats are requested with b
  increasing from 0, and only after as many index beats as there are stripe
  rows with requests so far.
* Two attribute requests of one stripe row are first offered at least 8
  cycles apart, and two geometry requests at least 16. The cycle of a
  request is the first in which ``axi_arvalid`` is high with its address.
* At most 6 fill jobs are open, a job being counted from its index request
  to its last request.

A frame that reads nothing (no patches and no stripe rows) is taken as
started when its end-of-frame word arrives while it is armed.

Point output
------------

A word transfers at a rising edge with ``pt_valid`` and ``pt_ready`` high. A
word offered and not taken must stay unchanged until it is taken. A point
word must carry 1 to ``LANES`` points, and the end-of-frame word
``pt_count`` 0 and ``pt_data`` 0.

The lane that serves a stripe row is not visible, so the bench matches each
point against the next expected point of every stripe row of the frame. A
point that is no point of the frame, a point that was already taken and a
point that skips ahead in its row are errors. At the end-of-frame word every
stripe row must be complete. The bench also checks that no more than
``LANES`` stripe rows are partly out at once, because a lane finishes one
stripe row before it starts the next.

The end-of-frame word must follow every point of the frame, even when one
lane is still filling its last stripe row while the others are idle. The
``limits`` run makes that case. The seventh stripe row of frame ``late`` can
start only when one of the 6 fill jobs ends, so its beats come long after
those of the other six rows, which have no points. The plan hands stripe
rows to line-buffer halves in the order in which the halves freed, lane 0
first after a core reset. An ``ahead`` frame of k stripe rows before
``late`` therefore moves that row to lane k, and the run repeats the case
for k from 0 to 5. The interface document leaves the lane of a row open, so
this order only steers the stimulus and is not checked. With more than six
lanes, lanes 6 and 7 would not be reached this way.

The same order must hold when the last point is alone. Frame ``single`` of
the ``shapes`` run has one stripe row with one point, so when that point
leaves the scan, every read has long returned and every other lane is idle.
The end-of-frame word can then only be told from the point by the lane's own
pipeline. An early end word shows as a word with ``pt_last`` and a point, or
as a frame that ends one point short.

Register ring
-------------

The ring master sends one word per ``ring_clk`` cycle and checks every word
that comes back one cycle later: a word for this unit with done set and, for
a read, the register's value; a word for another unit with its hop count one
lower; a word already done, or with valid 0, unchanged. Between its own
accesses the master sends words for other units and idle words with random
contents. It keeps its own copy of the registers and knows when pending must
be 1 (the cycle after the apply write) and 0 (after a read returned 0), so it
checks every register read, including bits outside a field, unmapped
addresses, CTRL and writes dropped while pending. STATUS is read only after
four ring cycles without change, and must then show the exact frame count
and busy flag. The one exception is the ring reset run, which reads STATUS
in the first two words after the reset with the core's count and busy
unchanged for far longer, and expects them exactly.

Passing bus
-----------

The sender mixes bursts of up to 12 words, single words after exactly one
idle cycle and gaps of 5 to 60 cycles. Each word carries a sequence number
and random data. The receiver expects each word exactly two edges after the
unit samples it, with bits 598:0 unchanged, and fails on a missing word and
on a valid word that is not due, which is how a repeated word shows. Every
run ends with the count of words sent, received and dropped by a reset, and
they must add up.

Resets
------

While a pin is low, the bench checks at every rising edge of the domain's
clock that the domain's ports are quiet: ``axi_arvalid``, ``axi_rready`` and
``pt_valid`` low, ``pass_out[599]`` low and ``ring_out`` zero. After
``core_rst_n`` rises, the three core outputs must also be low at the first
four rising edges of ``core_clk``. Every partner of a reset domain is reset
with it: the slave drops its reads, and the ring master and both passing-bus
ends drop their words in flight. The ring master and the passing-bus sender
release through their own two-flop synchronizer and send in the first cycle
after it, which is the third edge after the pin rises, as the interface
document requires.

Throughput
----------

The ``workload`` run measures ``points_per_cycle`` over the steady part of
the frame, from the point that completes the first eighth of the frame's
points to the point that completes seven eighths. This leaves out the
staggered start and the uneven finish of the lanes, which last less than one
stripe row each. The run fails when the rate is below 0.95 points per lane
per cycle, or when the window was not measured.

Latency
-------

The line-buffer read of a point is not visible at the ports, and the bench
that sign-off runs must not look inside the design. The 10-cycle bound from
a near point's read to the port is therefore measured by a probe that only
``make bench`` compiles, and is also checked by assertions in the RTL.

The probe in ``tb/probes/pru_latency_probe.sv`` is bound into every lane
and into ``pru_top``. In each lane it notes the edge that samples the
line-buffer read (``read_valid``), and pairs the reads in order with the
points that leave the lane. At the port it takes the first edge that samples
each point on ``pt_data`` with ``pt_valid``. The difference is the latency,
which is 9 cycles for the pipeline in the plan. A near point over 10 cycles
fails the run. Points are judged only in frames in which ``pt_ready`` has
stayed high, because after a stall points queue behind each other until the
frame drains. The run ends with ``FIGURE latency_worst_cycles`` and
``FIGURE latency_points``, the number of near points judged.

The bench itself checks a bound that it can see at the ports: with
``pt_ready`` high, the first point of a stripe row transfers at most 53
``core_clk`` cycles after the data handshake of the row's last beat. The
worst case in a run is printed as ``FIGURE first_point_worst_cycles``.

.. list-table:: Bound on the first point of a stripe row
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Beat registered by the distributor, at the lane's port and in a
       beat buffer
     - 3
   * - Beats ahead of it in the lane's buffers: one geometry beat of 16
       entries, or three attribute beats of 8 entries, then the beat itself
     - 32
   * - Row handed to the scan, first occupied pixel found
     - 8
   * - Line-buffer read to the port (requirement)
     - 10
   * - Total
     - 53

A row can also wait for earlier rows of its lane. The bench checks a row
only where that wait is known: the first ``LANES`` stripe rows of the first
frame after a core reset, which go to the idle lanes in order, and any row
whose earlier rows in the frame are all out, counted from the later of its
last beat and the last point of those rows. ``pt_ready`` must have been high
over the whole interval. The bound assumes that the scan spends no cycle on
an unoccupied pixel.

Runs
====

Run ``make bench`` from the project root. It builds the bench with
``verilator --binary --timing -j 4`` into ``build/bench/`` and runs each
entry of the bench in ``design.json``, printing each run's errors and figures
and its time. It compiles the RTL files and bench files that ``design.json``
lists, the SRAM models in ``rtl/models`` (which overwrite), the clock gate
model in ``tb/cells`` and the latency probe in ``tb/probes``. A run passes
when its last line is ``BENCH PASS``. A watchdog ends a run after 400 us of simulated time, and a
run that makes no progress for 5,000 cycles while it waits for a frame fails
with the scoreboard's state. ``+cases=DIR`` reads the cases from another
directory.

.. list-table:: Runs (``+test=NAME``)
   :header-rows: 1
   :widths: 14 8 60 9 9

   * - Run
     - Seed
     - What it covers
     - Cycles
     - Time
   * - ``workload``
     - 1
     - Case ``workload`` with ``pt_ready`` high and no read gaps. Prints
       ``points_per_cycle``, ``lanes``, ``cycles``,
       ``latency_bound_checks`` and ``first_point_worst_cycles``, and fails
       below 0.95 points per lane per cycle.
     - 7,190
     - 1.0 s
   * - ``stalls``
     - 2
     - Case ``mixed``, three frames back to back, each applied while the
       previous one runs, with ``pt_ready`` low 40% of cycles and in runs of
       8 to 60 cycles
     - 11,822
     - 0.9 s
   * - ``gaps``
     - 3, 7
     - Case ``workload`` with ``axi_rvalid`` low in 10% of slots and for 10
       to 40 cycles in 0.3% of slots, and ``axi_arready`` low 10% of
       cycles. Prints
       ``gap_points_per_cycle``.
     - 7,197 and 7,315
     - 1.0 s each
   * - ``reset_core``
     - 4
     - Core reset alone for 40 ns at five phases of ``core_clk`` in
       mid-traffic, with the next apply written during the reset and taken
       after it. Then a core reset on each core cycle of an apply transfer.
     - 42,156
     - 2.5 s
   * - ``reset_bus``
     - 5
     - Bus reset alone for 40 ns at five phases of ``bus_clk`` with the bus
       70% busy and a frame running
     - 4,157
     - 0.5 s
   * - ``reset_ring``
     - 6
     - Ring reset alone for 40 ns at three phases of ``ring_clk`` with a
       frame running and the next one armed, STATUS read in the first two
       words after it and the other registers next. Then a ring reset on
       each core cycle of an apply transfer.
     - 48,159
     - 3.0 s
   * - ``reset_all``
     - 7
     - All three resets together for exactly 40 ns from three random states,
       then on each core cycle of an apply transfer
     - 50,656
     - 3.0 s
   * - ``config``
     - 8
     - Reset values, field widths, unmapped addresses and STATUS. Settings
       written and applied during a frame, a write dropped while pending,
       an armed frame overwritten by a later apply and one cancelled by an
       apply without START.
     - 13,398
     - 1.3 s
   * - ``shapes``
     - 9
     - Case ``shapes``, six frames back to back. In frame ``single`` the
       end-of-frame word is due right behind the frame's only point.
     - 10,530
     - 1.2 s
   * - ``limits``
     - 10
     - Case ``limits``: the three frames with sizes outside the supported
       ranges back to back. Then, six times, a core reset of 40 ns, frame
       ``ahead1`` to ``ahead5`` (none the first time) and frame ``late``.
     - 18,769
     - 1.8 s

The cycles and times are those of ``signoff run signoff/pru_top.toml --only
lock,design,bench`` on this machine, whose runs take 16.2 s together.
Building the bench takes about 70 s with two threads.

In the apply sweeps the apply carries START for the ``sweep`` frame, so an
apply that survives a reset shows as that frame's reads, which are checked
against its settings. After a reset of both sides nothing may start. After a
reset of one side either outcome is allowed, as the interface document
states, and a frame that starts is then abandoned with a core reset. The
sweep runs from three core cycles before the CTRL write is taken to two ring
cycles after pending clears, 83 positions in all.

Review findings
===============

.. list-table:: Coverage of the design review
   :header-rows: 1
   :widths: 8 40 52

   * - Finding
     - Subject
     - Runs and checks
   * - 1
     - Merger credits
     - ``workload`` measures ``points_per_cycle`` against 0.95 per lane.
       ``stalls`` checks that random ``pt_ready`` loses and repeats nothing.
   * - 2
     - Row header per line-buffer half
     - ``shapes``: frame ``tall`` changes every patch index at each
       block-row boundary, frame ``wide`` gives each lane rows of several
       stripes. Every point is compared with the model.
   * - 3
     - Pass-bus valid behind the clock gate
     - Every run: single words after one idle cycle and after long gaps,
       counted end to end. A repeat fails as a word not due.
   * - 4
     - Bus or ring reset alone
     - ``reset_bus`` and ``reset_ring``, mid-traffic, with words counted at
       every port and an access in the first cycle after release
   * - 5
     - Ports live after the pin falls
     - ``reset_core``, ``reset_bus``, ``reset_ring`` and ``reset_all``: pins
       asserted at several phases, ports checked at every edge while low
   * - 6
     - Far-point decision
     - ``shapes``: frame ``tall`` alternates far and near pixels at 25%
       occupancy, frame ``sparse`` at 4%. First points checked against the
       53-cycle bound.
   * - 7
     - Kit SRAM models OR writes
     - ``workload`` and ``shapes`` write each half many times, ``config``
       reloads the patch tables with other patches. The bench uses the
       project's SRAM models.
   * - 8
     - Pass-bus wire length
     - Not a bench matter: sign-off slew and capacitance, floorplan check
   * - 9
     - Row fill against the round trip
     - ``workload`` at the 128-cycle round trip, and ``gaps`` with read-data
       gaps, both measuring points per cycle

Results
=======

The figures below come from ``signoff run signoff/pru_top.toml --only
lock,design,bench`` at six lanes, except the near-point latency, which comes
from the same eleven runs built as ``make bench`` builds them, with the
probe. All eleven runs pass.

.. list-table:: Figures
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Bar
   * - ``points_per_cycle`` (``workload``)
     - 5.953
     - 0.95 per lane, 5.7 at six lanes
   * - ``points_per_cycle`` per lane
     - 0.992
     - 0.95
   * - ``gap_points_per_cycle`` (``gaps``)
     - 5.931
     - none
   * - ``latency_worst_cycles``, every run with the probe
     - 9
     - 10
   * - Near points judged by the probe (``workload``)
     - 16,384
     -
   * - ``first_point_worst_cycles`` over all runs
     - 42
     - 53
   * - ``latency_bound_checks`` over all runs
     - 87
     -
   * - Most reads outstanding
     - 255
     - 256 allowed
   * - Most fill jobs open
     - 6
     - 6
   * - Closest attribute and geometry requests of one job
     - 8 and 16 cycles
     - 8 and 16
   * - ``CTRL.pending`` after an apply write
     - 6 ring cycles
     - 8

The first-point delays were one cycle higher in earlier versions of this
bench, which rounded the interval twice.

Coverage and mutants
--------------------

Sign-off measures coverage and mutants with the same eleven runs, for each
level with its own configuration. The lane's mutants are drawn in
``pru_lane`` and placed in all six lanes.

.. list-table:: Coverage and mutants
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Result
     - Bar
   * - Lines, ``pru_top`` (all RTL)
     - 892 of 892
     - 90%
   * - Branches, ``pru_top``
     - 382 of 382
     - 90%
   * - Lines, ``pru_lane``
     - 337 of 337
     - 90%
   * - Branches, ``pru_lane``
     - 114 of 114
     - 90%
   * - Mutants over all modules, ``pru_top``
     - 29 of 30
     - 26 of 30
   * - Mutants in control logic, ``pru_top``
     - 20 of 20
     - 14 of 20
   * - Mutants over all modules, ``pru_lane``
     - 29 of 30
     - 26 of 30
   * - Mutants in control logic, ``pru_lane``
     - 18 of 20
     - 14 of 20

Three of the lane's survivors got better tests. OFFSET1 bit 3 stuck at 0
was never set in any case, so frame D of ``config`` now uses offsets that
set every offset bit that the other matrices leave clear. A lane that stalls
its attribute writes while its scan reads still gave correct points, but
only 3.919 points per cycle, so ``workload`` now fails below the rate bound.
A lane that reports idle while a point is in its patch stage ends a frame
early only when that point is the last one and alone, which frame
``single`` of ``shapes`` makes happen (an end word with ``pt_count`` 1).

The four mutants that still survive change nothing at the ports under any
stimulus that the interface document allows.

* The first flop of the AXI port's reset gate (``u_core_axi_reset``) held
  at 1 opens the gate at the first edge after ``core_rst_n`` rises instead
  of the second. The core's own flops leave reset only at the fourth edge,
  so ``axi_arvalid`` and ``axi_rready`` are still low behind the gate, and
  no reset of the specified length shows the difference. Only a pulse
  shorter than the reset synchronizer would, and the interface document
  does not allow one.
* The attribute half that the scan does not own, read on every scan
  issue, gives read data that no stage uses. The access stage takes the
  data of the half that the point was read from, and the other half's
  contents are unchanged, since its write enable is untouched. This costs
  power only.
* The flags of group 12 of line-buffer half 1 are captured whenever half 1
  is being filled and the head geometry buffer holds beat 12, except at
  that beat's first pixel, instead of only there. The other 15 pixels of
  beat 12 write the same flags. Otherwise the head holds beat 12 only right
  after beat 13, with the same row's data. After a row's last beat the head
  holds beat 14 and after the next index beat beat 15, and half 1 is filled
  only after a first row has replaced whatever the buffers held before a
  reset. Group 12 therefore never takes another row's flags.
* The geometry fill's index-seen flag held at 0 can only make the lane
  report idle between a row's index beat and its first geometry beat. In
  that interval the beat is still being requested, in flight or less than
  seven cycles past the read port, so the top's drain check, which also
  needs every job issued, no read outstanding and seven quiet cycles,
  never ends a frame on it. The RTL assertion that a geometry beat follows
  its index beat fires on it, but sign-off simulates mutants without
  assertions.

The lane's mutants check takes about 4 minutes and the top's about
5 minutes on this machine.

The same runs also passed from random and from all-ones initial values of
every variable and memory, built with ``--x-initial unique`` and
``--no-assert``. With assertions on, the lane's assertions once fired at the
first ``core_clk`` edge of such a start, before the synchronized reset had
reached them. They now wait for the lane's reset as the top's do. A build
with ``--x-initial unique``, assertions on, the bench's power-up
``$assertoff`` removed and the latency probe left out (the probe has no such
guard) passed ``workload``, ``reset_core``, ``reset_all`` and ``config``
with ``+verilator+rand+reset+2`` and seeds 1 to 3, with no assertion
message.

Each check was seen to fail once. A case with one point changed fails the
``workload`` run and the model's own check. A behavioural stand-in of
``pru_top``, built under ``build/bench/`` and never committed, failed the
bench with its pass stage's valid bit behind the data gate (``pass_out``
valid with no word due), with ``pt_valid`` not gated by the reset pin, with
its bus stages released one edge late (the first word after a bus reset
missing), with settings changed during a frame (points not in the frame),
and with an apply lost across a core reset (no frame after the reset).
The checks added with the ``limits`` run were seen to fail as well, and
so were the three that answer the lane's mutants, each on a copy of the RTL
with that mutant applied by hand. The
request pacing check failed on the RTL as it stood before the fill jobs
counted their spacing from the first offer (``gaps``: geometry requests 15
cycles and attribute requests 7 cycles apart), and on a mutant that cuts a
fill job's geometry interval from 16 to 12 cycles. The end-of-frame order
failed on a mutant that lets a lane report idle while it fills (``limits``:
frame ``late`` ended while its seventh stripe row still owed 230 points).
The release check failed on a stand-in port gate that drives its
handshakes for one cycle after the pin rises, and the probe failed with its
bound set to 8 cycles.

Not covered here: the netlist simulations, which sign-off runs from the
same bench, and the probe in those simulations, since sign-off does not
compile it.
