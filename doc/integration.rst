Residual entropy encoder integration
====================================

The block sits between the transform/quantizer and the bitstream muxer of the
contribution encoder. Rate control takes its size reports, and a register
master on the forwarded ``cfg_clk_out`` configures it. On the chip the block is
an L, and the rate-control block fills its notch. The ports and registers are
given in the Residual entropy encoder interface, and the formats, budgets and
floorplan in the Residual entropy encoder specification.

Transform/quantizer
-------------------

You feed each lane independently. A lane stalls through its ``tready`` at
times of its choosing, and the lanes can drift apart by up to one chunk. Your
output must therefore let one lane run a whole chunk (8,192 coefficients) ahead
of another, and it must not wait for the ``tready`` of one lane before feeding
another.

Chunks go to the lanes in rotation. Chunk *s* + 1 goes to the next enabled lane
after the one that had chunk *s*, in increasing lane order and wrapping round.
After a core reset and after a change of lane enables the rotation starts at
the lowest enabled lane. Choose the lane from the rotation alone, never from
the sequence number.

Number the chunks over all lanes, starting at 0 after a core reset and counting
modulo 4,096. A change of lane enables does not restart the numbers. A number
must never repeat before the count wraps, because a repeated number can stop
the block until a core reset, as the specification's section Chunk order
gives.

Send a layer as one block. All chunks of one stream, plane and layer must carry
consecutive sequence numbers, in tile order, and the last of them carries the
last-tile flag. Streams change only between layers. Four 4K60 streams are
therefore interleaved layer by layer, not chunk by chunk. End each chunk with
``tlast`` on the tile's last coefficient, with the tile size given by the
geometry register of its plane.

Keep the quantized coefficients within -8,192 to 8,192. A value outside is
saturated and counted in ``SATURATED_COEFFICIENTS``, and the decoder then sees
another value than the one your reconstruction used.

After a core reset, drop any chunk that was in progress and wait for
``tready``, which rises once the lane has cleared its histogram banks. Then
start with sequence number 0 on the lowest enabled lane. To change the lane
enables, stop at a chunk boundary, wait until ``STATUS.BUSY`` reads 0, have the
register master write ``LANE_ENABLE`` and start the rotation again at the
lowest enabled lane. A write that leaves the enables unchanged does not restart
the rotation.

Rate control
------------

Each lane chunk gives one size report, one cycle long and without handshake,
in the cycle after its last beat has left the block. Sample
``size_report_valid`` in every cycle. The reports come in payload order, and
the tag tells you which chunk each belongs to. The byte count includes the
chunk's header and table. Size-field chunks are not reported.

The block keeps 2.5 G coefficients/s as long as the symbol density allows it,
as derived in the specification's section Cycle budgets. A chunk's symbol count
is about the number of its non-zero coefficients plus the number of its zero
runs, with one more for each magnitude code of 64 or more and for each run of
128 or more zeros.

* A layer in which no chunk has more than 2,048 symbols (0.25 symbols a
  coefficient on a full tile) is coded with prefix codes and keeps the rate.
  Its short edge tiles cost a little rate, which the workload run of the
  testbench measures.
* A layer of RLE-only chunks keeps the rate up to 0.78 symbols a coefficient.
* A layer that mixes RLE-only chunks with Huffman chunks is limited by chunk
  order. With Huffman chunks of 2,000 symbols it keeps the rate only while its
  RLE-only chunks stay below about 0.52 symbols a coefficient, and at one
  symbol a coefficient it falls to about 1.9 G coefficients/s on three lanes.
  Avoid such layers or keep their dense chunks sparse.

Register master
---------------

Clock the master from ``cfg_clk_out`` (450 MHz) and time its ports against it
at the pin, with 1,110 ps for inputs and outputs. ``cfg_clk_out`` stops while
both resets are asserted and starts again when either is released.

To bring the block up, hold ``core_rst_n`` low, release ``cfg_rst_n`` and
program the geometry, ``CODE_LIMIT`` and ``LANE_ENABLE`` while the core is still
in reset. The registers can be written then because ``cfg_clk`` keeps running
through a core reset. Then release ``core_rst_n`` and start traffic when
``STATUS.CORE_RESET`` reads 0.

A register-domain reset alone sets the geometry and ``CODE_LIMIT`` back to
their reset values, and the lanes take those values at their next chunk. It
also sets ``LANE_ENABLE`` to all ones, which the core takes the next time it is
idle. Reset the register domain together with the core, or write the registers
again before the next chunk, unless the reset values are the ones you use.

Write ``LANE_ENABLE`` only while ``STATUS.BUSY`` reads 0. A write at any other
time gets SLVERR and changes nothing. Writes to ``CODE_LIMIT`` and the geometry
registers are taken at any time and apply from the next chunk of each lane.
Clear the sticky ``STATUS`` bits by writing 1 to them, and the counters by
writing 1 to ``COUNTER_CLEAR``. The counters wrap at 32 bits.

Bitstream muxer
---------------

The payload port carries one chunk after another in the format of the
specification's section Payload format. The header's kind field tells Huffman,
RLE-only and size-field chunks apart, and its tag places the chunk in the
stream. The size-field chunk of a layer is sent at the first chunk boundary
after it has been coded, so lane chunks of the next layer that had already
started can come before it. A header with the length-error or sequence-error
bit set marks a chunk that the source framed wrongly or sent out of order.

You can hold ``payload_tready`` low whenever you need to. The block keeps its
beat and, once its buffers are full, stops taking coefficients. A core reset
can cut a chunk off without ``payload_tlast``. Drop the beats received since
the last ``payload_tlast`` when the block is reset.

Hand-off views
--------------

You take the block from its final routed database. The block is not signed off
yet: its latest layout, run full-pass-d, reads SIGNOFF OPEN, with data
transition (24 pins over 80 ps at SS) and the four-lane throughput goal on the
pending list, and the project's clock check fails on clock slew and trunk
layers. The figures below come from that run, from its sign-off run and from
``make handoff`` on its database, unless another run is named.

``make -j3 handoff`` writes every view into ``build/handoff`` and checks each
one as it is written. It reads the layout that ``make final`` left in the
build folder and never builds it. ``FLOW_RESULTS`` names another results folder
and ``HANDOFF_OUT`` another output folder. On run full-pass-d it took about
30 minutes with three jobs and 8 GB. That run wrote three of the four SDC
views from the model sessions. Each view now has a session of its own, which
adds three sessions of 150 to 240 s and at most 2.6 GB.

============================================  ========================================================================
file                                          contents
============================================  ========================================================================
``database/entropy_encoder.odb``, ``.gds``    routed database and layout, as sign-off reads them
``lef/entropy_encoder.lef``                   abstract with pins, supply straps and obstructions
``lib/entropy_encoder_MODE_CORNER.lib``       timing models (see Timing models)
``verilog/entropy_encoder.v``                 netlist without taps, fill and decaps
``verilog/entropy_encoder_physical.v``        netlist with every cell and the supply connections
``spef/entropy_encoder_CORNER.spef``          parasitics at SS, TT and FF
``sdc/MODE.sdc``                              constraints of ``func``, ``func_unaged``, ``shift`` and ``shift_unaged``
``grade/long_life.tcl``                       long-life grade script
``grade/long_life_values.tcl``                the values that it derived from the PDK
``clock/clock_report.txt``                    clock report
``checks.txt``                                results of the view checks
``manifest.txt``                              checksum of every view
============================================  ========================================================================

The checks compare each view with the database it came from:

* the abstract's size and every pin's direction, layer and shape with the die
  and the block terminals, and its notch obstructions with the database's;
* each timing model's setup and hold at every input and its clock-to-output at
  every output with a timing of the database at the same corner and mode
  (within 5 ps), once as the writer wrote it and once with the derates added
  (see Timing models), and that the model's session set no driving cell;
* each netlist's instance count with the database's;
* each SPEF's net count with the database's routed signal nets.

Each check was seen to fail on a doctored view
(``flow/checks/bad_inputs/handoff_views.sh``). The record Hand-off trial on
run full-pass-d gives the run on that run's database.

The SPEF files are extracted by OpenROAD with the platform's extraction rules
and its via resistances. The platform has one rule set, so the three corners'
files hold the same extraction. On run full-pass-d it matched sign-off's own
extraction line for line, apart from the hierarchy divider.

The SDC files are written from a timing session of each mode at SS, so every
value of the grade is written in and they read without the build folder. They
keep the ``BUFx4_ASAP7_75t_L`` driving cell on every input, which the timing
models leave out. The port budgets count from the mean ``core_clk`` arrival at
the registers, and the written SDC keeps that reference as ``-reference_pin``
on the register chosen at SS.

Outline and keep-outs
---------------------

The block is an L in a die of 316.656 x 197.910 um, with its origin at the
die's southwest corner. The lower arm spans the whole width up to y = 108.810
um, and the upper arm the west 189.972 um above it. The notch, from (189.972,
108.810) to (316.656, 197.910) um, is 126.684 x 89.100 um and belongs to the
rate-control block. The core keeps 1.08 um from every edge of the L, also from
the notch's edges.

The block puts no row, cell, pin, wire, via or strap in the notch. Its database
blocks the notch on every routing layer (M1 to M9 and Pad) and blocks cells from
(188.892, 107.730) um up. The abstract is the bounding box, blocked on every
layer that the block uses, the notch included. When you place the rate-control
block in the notch, let it overlap the abstract there, or cut the notch out of
the abstract's obstructions if your router has to reach the rate-control
block's pins through it.

The block routes its signals on M2 to M7, its supply rails on M1 and M2 and
its supply straps on M7 to M9. Route chip wires round it, not over it.

Pins
----

Every pin sits on the die edge. A pin on the west or east edge is an M4
rectangle of 0.192 x 0.024 um, and a pin on the south edge or on the notch's
south-facing edge an M5 rectangle of 0.024 x 0.192 um. Within a group the pins
are spread evenly. The positions are the pin centres along the edge.

========================================  =====  =================  =====  ====================
pins                                      count  edge               layer  position (um)
========================================  =====  =================  =====  ====================
``coef0_``                                51     west               M4     y 1.548 to 49.548
``coef1_``                                51     west               M4     y 50.508 to 98.460
``coef2_``                                51     west               M4     y 99.420 to 147.420
``coef3_``                                51     west               M4     y 148.380 to 196.332
``payload_``                              147    south              M5     x 189.324 to 315.132
``size_report_``                          49     notch (y 108.810)  M5     x 192.300 to 314.316
``cfg_``, ``cfg_clk_out``, ``cfg_rst_n``  100    east               M4     y 1.596 to 107.196
``cfg_clk_out``                           1      east               M4     y 1.596
``cfg_rst_n``                             1      east               M4     y 106.140
``scan_en``                               1      south              M5     x 81.804
``test_mode``                             1      south              M5     x 82.476
``scan_in``                               16     south              M5     x 83.148 to 97.356
``core_clk``                              1      south              M5     x 95.004
``core_rst_n``                            1      south              M5     x 96.012
``scan_out``                              16     south              M5     x 98.028 to 108.204
========================================  =====  =================  =====  ====================

``core_clk`` and ``core_rst_n`` stand between the scan inputs, and the east
group holds ``cfg_clk_out`` at its south end and ``cfg_rst_n`` near its north
end. The abstract gives every pin's exact rectangle.

Power
-----

The standard-cell rails run on M1 and M2. Thin M7 straps (0.288 um, one of each
net every 4.32 um) take the rails up, each memory has M7 straps of its own
(0.544 um), and a mesh of 1.6 um straps on M8 (east-west) and M9 (north-south),
one of each net every 5.4 um, carries the supply. The Residual entropy encoder
specification gives the grid in its section Power grid.

The block's supply pins are its M9 straps: 58 of VDD and 59 of VSS, 1.6 um
wide, VSS from x = 1.28 um and VDD from x = 3.98 um, each net every 5.4 um.
They run from y = 1.071 um to the north edge of the upper arm (196.839 um for
VDD, 197.28 um for VSS) or to the notch (107.81 um). The abstract carries them as the VDD and VSS pins. No
strap enters the notch.

Feed the block from the chip's bump array, one bump of each rail every 50 um,
VDD at (12.5 + 50 i, 12.5 + 50 j) um and VSS at (37.5 + 50 i, 37.5 + 50 j) um
from the die's southwest corner, with 16 um pads. The block meets 25 VDD and 20
VSS bumps. The IR analysis fed each M9 strap that lies wholly under a pad over
the pad's length, 594 points on VDD and 480 on VSS, because these are the
points where the chip's current enters. A feed along the whole length of every
strap would hide the drop between bumps, and a single point a bump would charge
the pad's own spread to the block. If your bumps sit elsewhere, the block's
drop changes and must be analysed again.

At sign-off (run full-pass-d, static, at TT, 137.7 mW on the workload run of the
testbench with the memory powers of the specification) the block's drop reads
1.66% of the supply on VDD (11.7 mV) and 1.55% on VSS (10.9 mV). In a hierarchy the
limit of 2.5% a rail is shared between the levels, since their drops add. The
block uses 66% of it on VDD and 62% on VSS, which leaves 0.84% (5.9 mV at
0.7 V) on VDD and 0.95% (6.7 mV) on VSS for the package, the bumps and the
chip's grid. The memories' power (84.6 mW, of which 47 mW are the
specification's assumed figures and the rest comes from their typical-only
views) is an estimate, so the drop is one too.

Clocks
------

``core_clk`` (900 MHz) enters on the south edge at x = 95.004 um. A root buffer
beside the pin drives M6 and M7 trunks to the core tree, to each lane's clock
gate and to the ``cfg_clk`` tree. The divider flop and the clock mux sit beside
the root. With ``test_mode`` at 0 the mux passes the divider's output as
``cfg_clk`` (450 MHz), which clocks only the register slave. ``cfg_clk`` is
forwarded from the mux to ``cfg_clk_out`` on the east edge, and the register
master must be clocked from it.

The insertion delays, read by the project's clock check on the hand-off SPEF
(``clock/clock_report.txt``), are:

=================================  ==============  ==============  ==============  ==============
figure (ps)                        SS, ``func``    SS, unaged      FF, ``func``    FF, unaged
=================================  ==============  ==============  ==============  ==============
``core_clk`` insertion, mean       287.7           274.9           201.3           193.1
``core_clk`` insertion, earliest   268.0 to 317.7  256.2 to 304.1  185.5 to 227.4  178.0 to 218.6
to latest
``core_clk`` skew                  49.7            47.9            41.9            40.6
``cfg_clk`` insertion, latest      285.7           272.8           193.6           185.6
``cfg_clk_out`` at its pin         294.8           281.6           200.8           192.5
=================================  ==============  ==============  ==============  ==============

The shift modes read the same ``core_clk`` figures. There the mux passes
``core_clk`` itself, and ``cfg_clk`` arrives up to 288.3 ps at SS (201.4 ps at
FF), ``cfg_clk_out`` at 297.5 ps (208.6 ps). The earliest ``core_clk`` sink is
a memory clock pin. The divider's own clock pin sits 6.4 ps (3.8 ps) after the
port.

TT is not timed by the clock check. The skew of each domain counts every
register and memory clock pin. You balance your own tree to the insertion at
the corner you close. The timing model's ``core_clk`` pin carries the earliest
and latest tree paths too, but without the derates.

The tree misses its 45 ps transition limit at 26 of 26,583 tree pins at SS
(23 at FF), worst 63.1 ps at the input of a leaf buffer, and 46 of 400 trunk
nets have a piece off M6 and M7 longer than their widest cell, up to 9.96 um.
Both are open items of the block. The clock report gives the worst pin of each
kind at each corner and mode, and every trunk net's wire by layer. At SS in
``func``:

========  ======  ====  =========  =================================================
kind      pins    over  worst ps   pin
========  ======  ====  =========  =================================================
buffer    4,277   20    63.1       ``clkbuf_leaf_321_core_clk/A``
gate      18      1     47.6       clock gate of lane 1's histogram bank 0
mux       3       0     19.7       ``u_clock_reset/u_clock_mux/u_mux/Y``
register  22,252  5     45.8       a size unit flop
memory    30      0     22.2       write clock of a lane 1 histogram memory
port      2       0     25.1       ``cfg_clk_out``
========  ======  ====  =========  =================================================

The port budgets of each mode are:

=====================================  ===================  =================================
ports                                  ``func``,            ``shift``, ``shift_unaged``
                                       ``func_unaged``
=====================================  ===================  =================================
``coefN_`` in and out                  500 ps               not timed
``payload_`` in and out                445 ps               not timed
``size_report_``                       390 ps               not timed
``cfg_`` register port, against        1,110 ps each way    not timed
``cfg_clk_out`` at the pin
``scan_in``, ``scan_out``              444 ps               4 ns
``scan_en``                            held at 0            4 ns
=====================================  ===================  =================================

A budget is the external delay that the outside logic may use, counted from
the mean ``core_clk`` arrival at the block's registers (about 288 ps after the
pin at SS). ``core_rst_n`` and ``cfg_rst_n`` are asynchronous and only bound
to one ``core_clk`` period of wire from the pin. In the shift modes the tester
drives and strobes every port at 40% of the 10 ns period, and the functional
ports carry no shift data, so their paths are not timed. ``test_mode`` is
static. ``scan_en`` changes only between shift and capture, and the shift
modes time it against its budget into every scan flop and every clock gate's
test enable, for setup and hold at SS and FF.

Resets
------

Both resets are asynchronous and active low, and each is synchronized on
``core_clk`` inside the block. Hold each low for at least 4 ``core_clk``
cycles (4.44 ns), with ``core_clk`` running. They can be asserted and released
in any order. To bring the block up, release ``cfg_rst_n`` first, program the
registers while ``core_rst_n`` is still low and then release ``core_rst_n``, as
the section Register master gives.

A core reset alone drops the chunk that each lane is taking and cuts off a
chunk that is leaving on the payload port, without ``payload_tlast`` and
without a size report. ``coefN_tready`` stays low until the lane has cleared
its histogram banks, ``payload_tvalid`` and ``size_report_valid`` are held low
from the first cycles of the reset, and the register port and ``cfg_clk_out``
keep running. A register-domain reset alone drops the register transaction in
flight without a response and holds ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` low, while the coefficient and payload ports keep working.
With both asserted, ``cfg_clk_out`` stops, and it starts again when either is
released. The Residual entropy encoder specification gives the details in its
section Resets.

Scan
----

The block has full scan with 16 chains, shifted on ``core_clk`` at 100 MHz.
Set ``test_mode`` to 1, which makes the clock mux pass ``core_clk`` as
``cfg_clk``, and ``scan_en`` to 1 to shift. ``scan_en`` also opens every clock
gate. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and every link
inverts, because the scan flops have only an inverted output.

On run full-pass-d the chains hold 22,244 flops: chains 0 to 14 have 1,391
flops each and chain 15 has 1,379. The divider flop and the reset synchronizers
are left out. Chains 3, 7 and 10 pass from one clock branch to another through
a lock-up latch (DLLx1) each, and chain 15 ends in the 133 ``cfg_clk`` flops
behind a lock-up latch of its own, so that no other link crosses between the
two clocks. The project's scan shift simulation passed every chain on the
final netlist of that run. In the functional modes ``scan_en`` is held at 0
and ``test_mode`` at 0.

Timing models
-------------

Each model comes from its own timing session of the routed database with the
hand-off SPEF, because a session that loads several corners can give a fast
view the slow delays. All five share the cell name ``entropy_encoder``, and
the ``func`` and ``shift`` models have different arcs, so give each mode its
own scene when you load them together.

==========================================  ================  ======  ==============
file                                        mode              corner  aging derate
==========================================  ================  ======  ==============
``entropy_encoder_func_SS.lib``             ``func``          SS      6% late
``entropy_encoder_func_unaged_SS.lib``      ``func_unaged``   SS      none
``entropy_encoder_func_FF.lib``             ``func``          FF      6% late
``entropy_encoder_shift_SS.lib``            ``shift``         SS      6% late
``entropy_encoder_shift_FF.lib``            ``shift``         FF      6% late
==========================================  ================  ======  ==============

Every model carries the on-chip variation of its mode's SDC (5% early and late
on cells and nets, 10% on the memories) and, in the aged modes, the 6% late
aging derate on cells and memories. It carries none of the SDC's clock
uncertainty, which you add at your level. Its times count from the clock edge
at the ``core_clk`` pin.

The models contain no driving cell on any input, the clock input included.
The mode's SDC puts a ``BUFx4_ASAP7_75t_L`` ahead of every input, and the
model writer counts that cell into every arc of its port, the clock port's
into every arc of the model. On the chip your own driver stands ahead of the
pin and is timed at your level. The model sessions therefore read the SDC
without its ``set_driving_cell``, and the port timing that each model is
checked against is taken without it as well.

The models of the hand-off trial on run full-pass-d still counted the driving
cells. Leaving them out moved the ``func`` model at SS as follows (at FF
about half as much):

* every clock-to-output arc 11.1 ps earlier, and the ``core_clk`` pin's latest
  clock tree arc 9.9 ps earlier;
* each input's setup and hold by the clock port's driver less the input's own:
  hold from 6.7 ps lower to 2.7 ps higher, half of the inputs 6 to 7 ps lower,
  and setup from 7.6 ps lower to 3.9 ps higher.

The record Hand-off trial on run full-pass-d, section Driving cells, gives the
port figures before and after.

OpenROAD's model writer leaves the SDC's derates out. ``make handoff``
therefore times every port on the database twice, with the derates and
without them, and checks the written model against the second timing. It then
adds each port's derate share to the setup and hold constraints, scales the
clock-to-output tables by it, and checks the result against the first timing.
The ``core_clk`` pin's two clock tree arcs (the earliest and latest insertion)
keep the writer's values, without the derates.

* Inputs timed against ``core_clk`` have a setup and a hold constraint.
* Outputs timed against ``core_clk`` have one clock-to-output arc, with tables
  over the load. It is the late delay. The early delay lies 44 to 162 ps
  below it at FF in ``func`` (76 to 263 ps at SS), so a hold check at your
  level on the FF model is optimistic by that much. Time the block's outputs
  into your hold paths with the early figures below, or keep that much hold
  margin.
* The register port is timed against ``cfg_clk_out``, a clock that the block
  forwards on an output, and the model writer gives its ports no arc. Time
  them with their budgets against ``cfg_clk_out`` at the pin, as the SDC does.
  The arcs that the writer relates ``cfg_clk_out`` to itself are taken out.
  In ``func`` this also leaves ``scan_out[15]`` without an arc, because its
  last flop is a register of the ``cfg_clk`` domain.
* ``core_rst_n`` and ``cfg_rst_n`` carry setup arcs to their synchronizers'
  first stages. They mean nothing, since the inputs are asynchronous.
* The lane 3 ports and the register port's unread bits read or drive nothing.
* In the shift models only ``scan_in``, ``scan_out`` and ``scan_en`` are
  timed. The shift SDC leaves ``scan_en`` free, with its budget, so the clock
  gates pass the clock and the lanes' chains are timed. The writer still
  gives the functional outputs clock-to-output arcs, which the shift SDC leaves
  untimed, so leave those outputs unconstrained in shift.

The worst figure of each group of ports, at 10 fF on the outputs (late
clock-to-output, then early), is:

===============================  ===============  ===============  ===============
ports, figure (ps)               SS, ``func``     SS, unaged       FF, ``func``
===============================  ===============  ===============  ===============
``coefN_`` inputs, setup, hold   138.5, 191.4     121.1, 178.3     39.3, 145.9
``payload_tready``, setup, hold  218.2, 177.3     197.0, 165.0     75.1, 143.7
``coefN_tready``                 791.0, 476.4     752.8, 476.4     478.0, 297.0
``payload_`` outputs             596.6, 326.4     567.2, 326.4     352.8, 214.3
``size_report_``                 615.3, 346.3     585.0, 346.3     368.5, 226.4
===============================  ===============  ===============  ===============

A setup figure is the time before the ``core_clk`` edge at the pin by which
the input must be stable, and a hold figure the time after it for which it
must stay. The three lanes' ports are alike. Lane 3 is not built, so its
ports carry no arc.

Estimates
---------

The memories (``fakeram_256x128``, ``fakeregfile_128x64``,
``fakeregfile_64x64``, ``fakeram7_256x32``) have a typical view only, which
every corner uses, with twice the cells' variation. Every figure that a memory
takes part in is therefore an estimate:

* setup and hold of paths into or out of a memory at SS and FF, among them the
  worst hold of run full-pass-d (+0.8 ps at FF, into the size memory's data
  input);
* the memories' clock pin arrivals, and so the skew and the insertion delays
  that count them;
* the timing models' figures for ports whose paths pass a memory;
* the IR drop, whose memory powers are assumed figures.

The insertion delays, the port figures of the timing models and the static
drop rest on the routed wires of run full-pass-d and on its extraction. The
TT corner has SPEF but no timing model, and the clock check does not time it.
