Run place-lanes3-a: first placement at three lanes
==================================================

The flow (``make place``) was run on the RTL with ``LANES`` = 3 and the test clock
mux as named kit cells, four threads. Timing was then read on ``3_place.odb`` at
the SS corner in the ``func`` mode, with the long-life grade, ideal clocks and
placement parasitics (``estimate_parasitics -placement``).

======================  ==============================
figure                  value
======================  ==============================
synthesized cells       144,618
placed cells            151,079 (taps left out)
die                     315.0 x 196.8 um, notch 127.1 x 89.6 um
setup WNS, TNS          -205.5 ps, -0.61 ns (4 endpoints)
hold, worst             +15.9 ps
run time                43 min (synthesis 8, global placement 21,
                        repair 9, detailed placement 2)
======================  ==============================

Three of the four failing endpoints were the AXI4-Lite ready outputs::

    Startpoint: u_clock_reset/cfg_reset_request$_DFF_P_ (core_clk)
    Endpoint: cfg_awready (output port clocked by cfg_clk_out)
      1111.0   clock core_clk (rise edge)
      1284.5   data arrival time
      1079.0   data required time (2222 - 33 - 1110)
      -205.5   slack (VIOLATED)

The readies were decoded from a reset that included a ``core_clk`` register. That
register can change at the ``core_clk`` edge between two ``cfg_clk`` edges, which
leaves the register master no time within its 1,110 ps output budget. The fix was
made in the RTL: the readies now take only the ``cfg_clk`` register of the reset
request, and the divider stops three core cycles after both resets are asserted,
so that register holds 1 while ``cfg_clk`` is stopped. The testbench's resets and
registers runs pass with it. The fourth endpoint was a table builder path at
-0.7 ps (31 cells, ``in_table`` to the length counters of ``u_lengths``).

Not checked in this run: timing after the fix (the CI run repeats the placement),
clock tree, routing, and every mode but ``func``.
