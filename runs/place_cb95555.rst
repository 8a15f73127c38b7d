Run place-cb95555: placement of the frozen netlist
=================================================

This is the placement of commit cb95555, the RTL that is frozen, made with the
CI targets from a clean clone (``make synth floorplan place NUM_CORES=4``, then
``make place-check NUM_CORES=2``). The RTL changes against run full-pass-a are a
port register on each coefficient input, the lane-enable copy set to all ones
while both resets are asserted, and a reset flag in place of a count compare in
the symbol writer's BUSY term.

======================  ==============================================
figure                  value
======================  ==============================================
synthesized cells       146,155 (25,932 um2 with macros)
placed cells            153,626 (taps left out)
die                     316.656 x 197.910 um, utilization at synthesis
                        51.9% of the L core (50,275 um2)
placed cells, taps and  57.8% of the L core
macros
setup WNS, flow         +0.02 ps, TNS 0 (``3_4_place_resized.log``)
run time                synthesis, floorplan and placement 71 min at
                        four threads, beside detailed routing of run
                        full-pass-a
======================  ==============================================

Each coefficient input unit grew from 833 to 1,295 cells, for the port
register and a third buffer place. The worst path from a coefficient port at
synthesis moved from 295.4 ps to 450.8 ps of slack (ideal clocks and wires).

The constraint check passed in the flow mode and the four sign-off modes.
``signoff run --early`` passed placement, exceptions, constrained and sdc. The
floorplan and scan check passed every item. Its new item, which holds the die
to the frozen outline, was added after this run and read on the same database
afterwards. It passes there and fails on the 315.414 x 197.100 um die of run
full-pass-a::

    floorplan_check: PASS frozen_outline: die 316.656 x 197.910 um, frozen 316.656 x 197.910 um
    floorplan_check: FAIL frozen_outline: die 315.414 x 197.100 um, frozen 316.656 x 197.910 um

Not checked in this run: the clock tree, routing and every sign-off check after
placement.
