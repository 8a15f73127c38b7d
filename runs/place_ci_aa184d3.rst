Run place-ci-aa184d3: placement after the ready-output fix
=========================================================

This is the placement that CI made from a clean checkout of commit aa184d3 (``.ci/run``,
eight threads, 59 minutes in all). Every check of ``make ci`` passed: the model's
self-check, the unit benches, ``signoff run --only lock,design,bench`` (13 of 13),
the constraint check in the four modes, ``signoff run --early`` (lock, placement,
exceptions, constrained, sdc) and the floorplan and scan check.

======================  ==============================================
figure                  value
======================  ==============================================
synthesized cells       144,844 (SLVT 26.6%, LVT 18.2%, RVT 55.2%)
placed cells            151,071 (taps left out)
setup WNS, flow         +1.2 ps, TNS 0 (``3_4_place_resized.log``)
setup WNS, own read     -0.6 ps, one endpoint
hold, worst             +16.2 ps
run time                synthesis 8.6 min, floorplan 3.5, global
                        placement 21.4, repair 4.8, detailed 2.3
======================  ==============================================

The own read is ``report_wns`` on ``3_place.odb`` at SS in the ``func`` mode with
the long-life grade, ideal clocks and placement parasitics. Its one failing path
runs from a histogram updater's write enable into the length planner of a table
builder (29 cells)::

    -0.6  29 g_lane[2].g_used.u_lane/u_histogram/u_small_updater.write_enable
             -> g_lane[2].g_used.u_lane/u_builder/u_lengths.plan_height[2]

Compared with run place-lanes3-a, the readies of the AXI4-Lite port no longer fail
(-205.5 ps before). Placed slack is within 5% of the period.

Not checked: the clock tree, hold at FF, routing and every sign-off check after
placement.
