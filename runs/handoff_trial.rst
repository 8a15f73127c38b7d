Hand-off trial on run full-pass-d
=================================

``make -j3 handoff`` ran on run full-pass-d's final layout (``6_final.odb``
and ``6_final.gds`` of its build folder, given as ``FLOW_RESULTS``) into an
empty scratch folder, with three jobs of one thread each. Every view was
written and every view check passed: 38 check items, none failed, in
32 min 59 s.

=====================================  ========  ===================  ====================
step                                   sessions  time each            peak memory each
=====================================  ========  ===================  ====================
abstract, netlists, layout facts       1         112 s                1.4 GB
extraction, SPEF of three corners      1         136 s                0.9 GB
timing models of ``func``              3         443 to 481 s         2.5 to 2.7 GB
timing models of ``shift``             2         575 to 595 s         2.6 to 2.7 GB
SDC of ``shift_unaged``                1         230 s                2.2 GB
clock checks                           8         237 to 297 s         2.2 GB
=====================================  ========  ===================  ====================

The three jobs together held at most 8.0 GB. The step times overlap, since
the abstract and the extraction run side by side, then the models, then the
clock checks.

What the first tries found
--------------------------

The first timing models read 30 to 75 ps under the database at SS in ``func``:
the clock-to-output of ``coef0_tready`` 726.6 ps against 802.1 ps, the setup
of ``coef0_tdata[0]`` -74.6 ps against -44.3 ps and its hold 125.4 ps against
158.9 ps. OpenROAD's model writer leaves out the SDC's timing derates: on a
small routed trial block (the platform's ``gcd`` design) a late cell derate of
1.2 and an early one of 0.9 changed none of its model's values, while the
database's timing moved by up to 212 ps. The model session now times every
port twice, with the mode's derates and after ``unset_timing_derate``. The
written model is checked against the second timing and passes within 0.01 ps
on setup and hold and within 3 ps on clock-to-output. Each port's derate share
is then added to its constraints and its clock-to-output tables are scaled by
it, and the result is checked against the first timing.

On the trial block a model written after the SDC's 10 fF port load had been
through the delay calculation counted the load twice: the reduced output nets
kept it, and every entry of the load tables read about 35 ps high. The session
now sets the output loads to zero and reads the SPEF again before writing.

Timing each port with its own path search (``report_checks -from``) took
about a second a port, some 17 minutes a session. The session now reads each
port pin's arrival and slack, which the full timing already holds, and the
check works out setup and hold from the required time at the port.

In the shift modes the SDC holds ``scan_en`` at 1, and OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1. The lanes' flops were
then unclocked, and 11 of the 16 scan inputs and 10 of the 16 scan outputs had
no timed path, in the database and in the model alike. The shift sessions now
lift that case analysis after writing the SDC view, as the project's clock check
does, and all 16 of each are timed.

The first abstract check failed on the supply pins: the database holds some M9
straps twice, the abstract once. Shapes are now compared as sets.

The extraction (the platform's rules, its via resistances from ``setRC.tcl``)
gave a SPEF that equals sign-off's ``SS.spef`` of this layout line for line
once the hierarchy divider (``/`` here, ``|`` there) is made the same.

View checks
-----------

Lines from ``checks.txt`` (shortened):

::

    PASS lef/size: SIZE 316.656 BY 197.91, die 316.656 x 197.91 um
    PASS lef/pins: 538 pins in the LEF, 538 in the database, 0 missing, 0 extra,
         0 with another direction or shape
    PASS lef/notch: notch blocked in the database on 10 of 10 routing layers, open in the LEF on []
    PASS netlist/logical: 165286 instances in .../verilog/entropy_encoder.v, 165286 in the
         database without its 193191 physical-only cells
    PASS netlist/physical: 358477 instances in .../verilog/entropy_encoder_physical.v, 358477
         in the database with its 193191 physical-only cells
    PASS spef/SS: 165740 nets in .../spef/entropy_encoder_SS.spef (design entropy_encoder),
         165740 routed signal nets in the database
    (spef/TT and spef/FF alike)
    entropy_encoder_func_SS.lib against the plain timing
    PASS model/setup: 151 ports within 5.0 ps of the database: worst +0.00 ps at coef1_tuser[1]
         (model -56.2, database -56.2)
    PASS model/hold: 151 ports within 5.0 ps of the database: worst -0.00 ps at coef2_tuser[17]
         (model 98.0, database 98.0)
    PASS model/clock_to_output: 213 ports within 5.0 ps of the database: worst -2.81 ps at
         size_report_tag[8] (model 513.0, database 515.8)
    entropy_encoder_func_SS.lib: 1034 tables given the derates of the database's timing
    entropy_encoder_func_SS.lib against the derated timing
    PASS liberty/setup: 151 ports within 5.0 ps of the database: worst +0.00 ps at coef1_tuser[1]
         (model -23.3, database -23.3)
    PASS liberty/hold: 151 ports within 5.0 ps of the database: worst -0.00 ps at coef2_tuser[17]
         (model 134.0, database 134.0)
    PASS liberty/clock_to_output: 213 ports within 5.0 ps of the database: worst -3.10 ps at
         size_report_tag[8] (model 565.7, database 568.8)
    entropy_encoder_func_FF.lib against the derated timing
    PASS liberty/clock_to_output: 213 ports within 5.0 ps of the database: worst -2.23 ps at
         size_report_tag[8] (model 336.0, database 338.2)
    entropy_encoder_shift_SS.lib against the derated timing
    PASS liberty/setup: 16 ports within 5.0 ps of the database: worst +0.00 ps at scan_in[13]
    PASS liberty/clock_to_output: 16 ports within 5.0 ps of the database: worst -0.71 ps at
         scan_out[14] (model 609.0, database 609.7)

The notes that go with each model, here ``func`` at SS, from the check script
as committed, run again on the trial's files (the trial's untimed note did not
yet count the model's arcs on those ports):

::

    NOTE liberty/unloaded: 65 ports drive or read nothing ['cfg_araddr[0]', 'cfg_araddr[1]', ...]
    NOTE liberty/early_clock_to_output: the model's one clock-to-output arc is the late one;
         the database's early clock-to-output lies 78.8 to 265.4 ps below it
    NOTE liberty/untimed: 19 ports have no timed path in this mode ['cfg_bresp[0]',
         'cfg_rresp[0]', 'coef3_tready'], and the model still has arcs on 0 of them []
    NOTE liberty/other_clocks: 82 ports timed against or launched by another clock than
         core_clk are not compared ['cfg_araddr[2]', 'cfg_araddr[3]', 'cfg_araddr[4]']
    NOTE liberty/unreferenced: 2 ports without a port delay, not compared ['cfg_rst_n', 'core_rst_n']

Each check was seen to fail on a doctored view
(``flow/checks/bad_inputs/handoff_views.sh`` on the views of this run):

========================  ===========================================  ====================================  ==============================
case                      doctored view                                item                                  doctored reading
========================  ===========================================  ====================================  ==============================
lef_pin_moved             ``size_report_valid`` moved by one M5 track  lef/pins                              1 pin with another shape
lef_size                  abstract 0.27 um lower                       lef/size                              SIZE 316.656 BY 197.64
lef_notch_open            M5 obstruction removed                       lef/notch                             open on M5
liberty_slow_as_fast      SS model handed over as the FF one           liberty/setup, hold, clock_to_output  worst +142.0, +45.6, +317.9 ps
model_derated_twice       derated SS model checked as the written one  model/setup, hold, clock_to_output    worst +52.4, +37.0, +74.0 ps
liberty_one_port          6 ps added to ``payload_tready``'s setup     liberty/setup                         1 port off, +6.00 ps
netlist_dropped           one buffer removed                           netlist/logical                       165,285 instances
netlist_physical_dropped  one filler removed                           netlist/physical                      358,476 instances
spef_dropped              one net removed                              spef/SS                               165,739 nets
========================  ===========================================  ====================================  ==============================

Each item passed on the built view. The script writes the doctored copies from
the built views into a folder of its own, so none of them is committed.

Clock report
------------

Lines from ``clock/clock_report.txt`` (some names shortened). Its figures equal
the project's clock check of run full-pass-d on the flow's own SPEF (its run
record, section Final stage and clock tree on the routed layout). The report
here was written again by the committed script, which lists the corners in the
order of the make target; the trial's listed them by name.

::

    slow corner, mode func

      kind          pins  over  worst_ps  pin
      buffer        4277    20      63.1  clkbuf_leaf_321_core_clk/A
      gate            18     1      47.6  g_lane[1]...u_histogram/g_bank[0].u_clock_gate.u_icg/CLK
      mux              3     0      19.7  u_clock_reset/u_clock_mux/u_mux/Y
      register     22252     5      45.8  u_size_unit/u_msb_bins.bin_words[1954]$_SDFFE_PP0P_/CLK
      memory          30     0      22.2  g_lane[1]...g_bank[1].u_large_ram.g_words128.u_macro/wclk
      port             2     0      25.1  cfg_clk_out
      logic            1     0      19.9  u_clock_reset/_47_/A

      clock_check: PASS slow/func/core_clk/insertion: 22147 sinks, latest 317.7 ps (limit 350.0)
                   at g_lane[0].g_used.u_lane/u_input/row[0]$_SDFFE_PP0P_/CLK, mean 287.7 ps
      clock_check: forwarded cfg_clk_out at 294.8 ps
      clock_check: FAIL slow/func/slew: 26 of 26583 tree pins over 45.0 ps, worst 63.1 ps
                   at clkbuf_leaf_321_core_clk/A

    fast corner, mode func

      kind          pins  over  worst_ps  pin
      buffer        4277    18      60.4  clkbuf_leaf_321_core_clk/A
      gate            18     1      46.5  g_lane[1]...u_histogram/g_bank[0].u_clock_gate.u_icg/CLK
      register     22252     4      45.8  u_size_unit/u_msb_bins.bin_words[1954]$_SDFFE_PP0P_/CLK

    Trunk nets (400), wire length by layer in um, and the longest piece off the trunk layers

      longest  limit      M2      M3      M4      M5      M6      M7  net
         0.68   1.62    0.00    0.03    1.30    0.45    9.10   18.91  cfg_clk_out
         1.60   1.19    0.41    0.33    5.87    1.41   51.39   12.67  clknet_0_core_clk
         9.96   1.19    0.00    0.46    0.74   28.10   14.98    0.00  clknet_4_3_0_g_lane[1]...lane_clock
         7.83   1.35   14.13    7.65   17.83    0.00    0.00    0.00  clknet_6_10_0_g_lane[2]...lane_clock

Driving cells
-------------

The models above were written with the flow's SDC as it stands, which puts a
``BUFx4_ASAP7_75t_L`` driving cell on every input, the clock input included.
OpenSTA's model writer counts an input's driving cell into every arc of that
port, and the clock port's into every arc of the model. At the top the top's
own driver stands ahead of the block's pin, so the models counted a driver
twice.

A small case showed it: two flops of the platform's LVT cells at SS behind two
clock buffers, with twelve more buffers loading each of the two inputs and a
clock of 500 ps, which is not kept in the repository. Arcs of its model, with
the driving cell on no port, on both ports, on the clock or the data input
alone, and on both followed by ``set_input_transition 0`` (slew 0), by
``set_drive 0`` (drive 0) or held back while the SDC is read (ps):

==============================  ======  ======  ======  ======  =======  =======  =========
arc                             none    both    clock   data    slew 0   drive 0  held back
==============================  ======  ======  ======  ======  =======  =======  =========
clock port, latest tree arc     33.64   52.31   52.31   33.64   52.31    52.31    33.64
data input, setup               -8.87   -6.69   -23.85  8.29    -6.69    -6.69    -8.87
data input, hold                32.90   37.94   51.57   19.27   37.94    37.94    32.90
output, clock-to-output (rise)  101.82  120.49  120.49  101.82  120.49   120.49   101.82
==============================  ======  ======  ======  ======  =======  =======  =========

``set_input_transition 0`` and ``set_drive 0`` after ``set_driving_cell``
leave the driving cell in place, and OpenSTA has no command that removes it.
Setting each port's drive cell to none through OpenSTA's internal
``set_drive_cell_cmd`` gave the figures without a driver too, but a
``write_sdc`` after it crashed, so it is not used. The model session now reads
the SDC with ``set_driving_cell`` held back, so the model and the port timing
that it is checked against are both taken without a driver. The SDC views come
from sessions of their own that read the SDC whole. All four came out byte for
byte equal to this trial's. Without the clock port's driver the port budgets'
reference, the register nearest the mean clock arrival, is another register
in the ``func_unaged`` session at SS and the ``func`` session at FF, so a
model session's constraints are no SDC view. The checks take each port's
required time and arrival, which do not depend on the budgets' reference. The
``func`` session at SS kept the register and differs from the view only by
the 279 ``set_driving_cell`` lines.

The ``func`` models at SS, SS unaged and FF were written again on the same
database, with three jobs of one thread each. The three sessions took 498 to
513 s and 2.5 to 2.7 GB each, the SDC sessions 147 to 239 s and 2.2 to 2.6 GB.
Every check passed. A new item, ``model/driving_cell``, fails when the
constraints that a model was written with set a driving cell. Lines of the
``func`` model at SS:

::

    PASS model/driving_cell: 0 set_driving_cell commands in .../facts/entropy_encoder_func_SS.sdc
    PASS model/setup: 151 ports within 5.0 ps of the database: worst +0.00 ps at coef1_tdata[10]
         (model -50.1, database -50.1)
    PASS model/hold: 151 ports within 5.0 ps of the database: worst -0.00 ps at coef2_tuser[5]
         (model 98.1, database 98.1)
    PASS model/clock_to_output: 213 ports within 5.0 ps of the database: worst -2.81 ps at
         size_report_tag[8] (model 502.6, database 505.4)
    PASS liberty/setup: 151 ports within 5.0 ps of the database: worst +0.00 ps at coef1_tdata[10]
         (model -16.8, database -16.8)
    PASS liberty/hold: 151 ports within 5.0 ps of the database: worst -0.00 ps at coef2_tuser[5]
         (model 133.1, database 133.1)
    PASS liberty/clock_to_output: 213 ports within 5.0 ps of the database: worst -3.11 ps at
         size_report_tag[8] (model 554.6, database 557.7)

Delivered models before and after, outputs at 10 fF (ps):

===============================  ==============  ==============  ==============  ==============
port, figure                     SS before       SS after        FF before       FF after
===============================  ==============  ==============  ==============  ==============
``coef0_tready``                 801.3           790.2           482.7           477.3
``payload_tdata[0]``             514.5           503.4           321.6           316.1
``size_report_tag[8]``           565.7           554.6           336.0           330.5
``coef0_tdata[0]``, setup, hold  -44.3, 158.9    -41.6, 152.2    -80.7, 148.0    -79.3, 144.8
``payload_tready``, setup, hold  215.3, 184.0    218.2, 177.3    73.4, 147.1     75.1, 143.7
``coef2_tvalid``, setup, hold    127.3, 113.0    119.7, 115.7    37.5, 104.6     34.6, 105.3
``core_clk``, latest tree arc    314.8           305.0           219.2           213.8
===============================  ==============  ==============  ==============  ==============

Every clock-to-output arc moved by the same 11.1 ps at SS (5.5 ps at FF). An
input moves by the clock port's driver less its own, so at SS most inputs' hold
fell, by up to 6.7 ps, and their setup rose, by up to 3.9 ps. On 51 inputs,
most of them on lane 2, the input's own driver is the slower one: their setup
fell, by up to 7.6 ps (``coef2_tvalid``), and on 6 of them the hold rose, by up
to 2.7 ps.

Checked against the new port timing, this trial's written SS model fails on
all 213 outputs (worst +9.84 ps at ``scan_out[6]``) and on the hold of 71
inputs, while its FF model passes within 5 ps (worst +4.64 ps), since the
driver there is about as large as the tolerance. At FF only ``model/driving_cell``
tells the two apart. With the ``set_driving_cell`` lines of the ``func`` SDC
view added to the SS model's constraints, that item fails (279 commands) and
passes on the built file. The other cases of the bad-input script passed again
on the new views.

The shift models, the clock checks and a whole ``make handoff`` were not run
again, so the time that the separate SDC sessions add to the whole run is not
measured.

Not checked
-----------

The abstract was not read by a chip-level placer or router, and the netlists
were compared with the database by instance count only (no simulation or
equivalence run). The SDC view of ``func`` was read back once, at SS, in a
session outside the checkout (``/tmp``, with the SPEF of this run), and gave
setup +15.75 ps and hold +34.40 ps, as sign-off's ``func`` at SS. The other
SDC views were not read back. The delivered models' check against the derated
timing uses the same timing that set their derate share, so the written
model's check against the timing without derates is the one that tests the
writer. The models' ``core_clk`` tree arcs keep the writer's values without
derates. TT has SPEF but no model and no clock check. Every figure that a
memory takes part in rests on the memories' typical-only views and is an
estimate.
