Run eco-route: the transition ECO's detailed route on a small routed block
==========================================================================

The transition ECO (``flow/scripts/eco_slew.tcl``) adds buffers to the routed
and filled block and routes only the split and new nets again, with every other
cell locked and every other wire kept. On run full-pass-d's database the
detailed router counted 1,921,646 violations from 30% of its first pass on, and
run full-pass-b's full ECO route counted 1,828,939 at 30%. This run repeats the
stage's sequence on ORFS's asap7 ``gcd`` design, finds the cause in the stage's
own call order, and checks the repaired stage on the same small database and
on a block of 9,059 instances, where the router fails on its own routed
database for another reason. No detailed route of the full block was run.

Reproduction
------------

``gcd`` was taken through the flow to fill in its own folder, with the
platform's M2 to M7 routing layers::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=gcd/config.mk NUM_CORES=3 route

The routed block has 694 instances (264 of them fill) and 441 nets. Its own
detailed route ended with no violation after four iterations, and
``drt::check_drc`` reads five markers on the routed database (one corner
spacing between ``_126_`` and ``_128_``, one metal spacing and three
end-of-line keep-outs on ``net124``), which every later database of this run
shows as well.

Two scratch scripts then worked on ``5_3_fillcell.odb``. The first follows the
stage's sequence step by step on a 16-load net (``net98``, half of its loads to
a new ``BUFx3``), with one switch for each change tried below. The second runs
the stage itself, the committed ``eco_slew.tcl`` and the repaired one, on a copy
of the database with a ``test_mode`` port, the SLVT cells, the SS and FF corners
and a transition limit of 131 ps, so that exactly one net (``_163_``, 21 loads)
is split. The stage ran as the flow runs it, from a folder that holds the
copied database, its SPEF and a grade file::

   FLOW_DIR=$CHECKOUT/flow make -f $FLOW_HOME/Makefile \
       DESIGN_CONFIG=config.mk NUM_CORES=1 run \
       RUN_SCRIPT=$CHECKOUT/flow/scripts/eco_slew.tcl \
       RUN_LOG_NAME_STEM=5_5_eco_slew

Every run on ``gcd`` used one thread. Untouched nets were compared shape by shape
(segments, vias and patches, with their layers) between DEF files written
before and after.

Cause
-----

The stage extracted the wires (``extract_wires``, which calls
``extract_parasitics``) at its start and then routed in the same session. The
extraction rewrites every net's wire in tree order, in place. The rewritten wire
has the same segments, but it runs through downward vias, and it has lost the
router's patches (all 507 ``RECT`` patches of ``gcd``). The detailed router
reads such a wire with each segment after a downward via one layer up. The net
``_009_`` is an example: the DEF has ``M2 ( 2817 5013 ) ( 3105 * )``, and the
router's own dump after the extraction reads::

   Error: checkConnectivity break, net _009_
   frPathSeg: begin (2817 5013 ) end ( 3105 5013 ) layerNum 6

where layer 6 is M3. Each misread segment shorts or crowds the wires of its new
layer. The first pass therefore counts violations on nets that it never
routes, and they appear once the first batch of tiles is done, at 50% on
``gcd`` as at 30% on the full block. The count is of markers on wires misread
from the database, not of faults in the layout that the stage read.

The minimal reproduction needs no ECO at all. It reads the routed database,
extracts, and routes again::

   load_design 5_3_fillcell.odb 5_1_grt.sdc
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::env(RCX_RULES)
   detailed_route -verbose 1 -droute_end_iter 1

It ends with 5,698 violations after the first pass, 51 lines of
``pin not visited`` and ``[ERROR DRT-0206] checkConnectivity error``. Without
the extraction, the same call reads 4 violations (below).

A second, smaller fault was left once the extraction was gone. The clock tree's
non-default rules (``CTS_NDR_0`` to ``CTS_NDR_4`` on the full block, twice the
spacing at the default widths) are tapered to the default at the pins. The
router drops the taper when it reads such a wire back, and it marks the
default vias at the pins against the rule's spacing (4 M1 metal spacing
markers on ``clknet_0_clk``, ``gcd``). Those nets have no guides, so the router
cannot repair them. It ran every iteration, and its later rip-up passes added
new markers (18 at iteration 17, 46 at iteration 25) until the run was stopped.

The 1,921,646 violations of the full block fit the first cause, since the log
of run full-pass-d's trial shows the extraction ahead of the route. They were
not reproduced at full size.

Fix
---

``eco_slew.tcl`` no longer extracts ahead of the route. It reads
``5_4_eco.spef``, which the timing ECO extracted from the same wires (its
threshold swaps keep every wire), with the new ``read_wires`` procedure of
``eco_procs.tcl``. Before the detailed route it takes the non-default rules
off every net that keeps its wires. The rules keep the default widths, so those
wires stay legal without them. The stage's structure, its guides and its
``detailed_route`` arguments are unchanged, and the extraction after the route
still follows the write of ``5_route.odb``. The comment of ``extract_wires``
now says that a database must be written before the extraction and never
routed in the same session after it.

The timing ECO's rerouting repair (``ECO_REROUTE``) extracts at its start as
well, so it still destroys every wire and routes the whole block again. It now
writes ``5_4_eco.odb`` before its last extraction, because the transition ECO
routes that database again.

Results
-------

The stage on ``gcd``, one split net, one thread:

=====================================  =======================  =======================
                                       committed stage          repaired stage
=====================================  =======================  =======================
first pass                             5,520 violations         7 violations
end of the route                       61 ``pin not visited``,  0 after the second
                                       segmentation fault       pass, design routed
untouched nets                         not written              441 of 441 unchanged
``check_drc`` on ``5_route.odb``       not written              the 5 markers of the
                                                                flow's own route
buffers off (``ECO_SLEW_BUFFERS=0``)   patches gone on 290      every wire unchanged,
                                       nets, ``check_drc``      the same 5 markers
                                       5,844 markers (1,374
                                       minimum area)
=====================================  =======================  =======================

Note the last row: with the buffers off, the committed stage wrote
``5_route.odb`` after its extraction, so the written database had lost its
patches.

One change at a time, with the step-by-step script on ``net98``:

=====================================  ==========  ===================================
change                                 first pass  result
=====================================  ==========  ===================================
stage sequence, no extraction          7           4 clock markers, no convergence
as above, extraction in the session    5,531       ``pin not visited``, crash
no buffer, every guide kept            4           4 clock markers
every guide kept                       8           4 clock markers
no ``dbWire_destroy``                  7           4 clock markers, and both nets
                                                   were without wires anyway (the
                                                   incremental global route drops
                                                   them)
fill kept, every cell locked           not run     ``DPL-0036`` detailed placement
                                                   failed
``-no_pin_access``                     not run     assertion in
                                                   ``GuideProcessor::coverPins``
non-default rules taken off            3           0 after the second pass
repaired call                          3           0 after the second pass
repaired, every guide kept             4           0 (79 s against 53 s)
repaired, ``set_routing_layers``       3           0
repaired, no ``dbWire_destroy``        3           0
=====================================  ==========  ===================================

Every run that reached the end of its route left all 440 untouched nets with
the shapes they had before. So the guides, the way the wires are taken up and
the routing layers make no difference here, and the fill must come out for the
new cells.

A larger block
--------------

To see whether the repaired call holds at a larger size, a 9,059-instance
block was built the same way (``NUM_CORES=3``, ORFS's asap7 defaults, 50%
utilization, a 1,200 ps clock on ``clk``). It is three lanes of a registered
24-bit multiply-accumulate::

   module mac3 (input clk, input rst,
                input [23:0] a0, b0, a1, b1, a2, b2,
                output reg [47:0] y0, y1, y2);
     reg [23:0] ra0, rb0, ra1, rb1, ra2, rb2;
     always @(posedge clk) begin
       ra0 <= a0; rb0 <= b0; ra1 <= a1; rb1 <= b1; ra2 <= a2; rb2 <= b2;
       if (rst) begin
         y0 <= 0; y1 <= 0; y2 <= 0;
       end else begin
         y0 <= y0 + ra0 * rb0; y1 <= y1 + ra1 * rb1; y2 <= y2 + ra2 * rb2;
       end
     end
   endmodule

Its own detailed route ended with no violation after 874 s on three threads.
On its routed database the committed stage's sequence, splitting the 22-load
``net299`` after an extraction, read no violation up to 20% of the first pass,
41,246 at 30% and 107,401 at its end, followed by 715 lines of
``pin not visited`` and a segmentation fault. That is the rise of run
full-pass-d's trial at about a fifteenth of its net count. The repaired call ran the same
pass with 3 to 15 violations, so the misread wires are gone at this size too.
It then stopped at 70% of that pass::

   [ERROR DRT-1231] Pin _16965_/CON does not have access point

``_16965_`` is an ``FAx1`` near the new buffer, and its ``CON`` pin (drawn on
M1 and M2) drives ``_00659_``, a net that the ECO does not touch. The
same error comes with the fill taken out and put back after the route, with no
buffer at all and every guide kept, and with ``pin_access`` ahead of
``detailed_route -no_pin_access``. The minimal reproduction is the block's own
routed database with nothing changed::

   load_design 5_2_route.odb 5_1_grt.sdc
   detailed_route -verbose 1 -droute_end_iter 1

which stops with the same line at 60% of the first pass. So the detailed router
cannot route this block's routed database a second time, whatever the stage
does, and the same should be expected on the full block until the tool is
changed. Pin access gives ``CON`` the same single preferred access point on
``5_1_grt.odb`` and on ``5_2_route.odb``, so the fault lies in the detailed
router's own handling of the routed net, which was not found.

Cost of the ECO route
---------------------

On ``gcd`` with one thread, the full detailed route took 110 s (pin access 43 s,
four passes, 749 MB in the router). The repaired ECO route took 53 s (pin
access 28 s, two passes of 14 s and 10 s, 843 MB). The ECO route computes pin
access for every instance and its first pass visits every tile of the die, so
it saves the later passes but not the first one.

The larger block shows the same on three threads. Pin access took 100 s in the
full route and 152 s in the ECO route. At 70% of the first pass the full route
stood at 2:04 and 2.2 GB, the ECO route at 1:47 and 2.6 GB.

At full size you should expect the same. Run full-pass-d's trial spent 16 min
in pin access on 10 threads and held 34 GB at 10% of its first pass, against
20 GB at 10% and 47 GB at the end of the first pass in the flow's own detailed
route (40 min). Once the router reads the wires right, an ECO route there would
still take about an hour and tens of GB on 10 threads. This is an estimate from
the two small blocks and was not measured, and the error above would stop it
first. The buffers therefore stay off in ``eco.mk``.

Full-size trial
---------------

The repaired stage then ran once on run full-pass-d's timing-ECO database
(``5_4_eco.odb`` and ``5_4_eco.spef`` of that run, commit c6c0100,
``ECO_SLEW_BUFFERS=1``, 8 threads, with a global route and other runs on the
machine). It split the same three nets as before and sent six nets to the
router::

    eco_slew: 3 data nets over 76.0 ps on the extracted wires, test_mode free
    eco_slew: g_lane\[1\].g_used.u_lane/u_histogram/net71352: BUFx5_ASAP7_75t_SL eco_slew_buf_1 takes 19 of 39 loads at 95.514 149.587
    eco_slew: guides of 165737 routed nets cleared
    eco_slew: 6 nets without wires go to the detailed router
    eco_slew: non-default rules taken off 18 routed nets

Pin access took 30 min 44 s. The first pass then read::

    Completing 10% with 0 violations.
    elapsed time = 00:04:52, memory = 29816.96 (MB).
    [ERROR DRT-1231] Pin g_lane\[2\].g_used.u_lane/u_input/row\[1\]$_SDFFE_PP0P_/SE does not have access point
    Completing 20% with 0 violations.
    elapsed time = 00:09:10, memory = 39125.77 (MB).

At 20% the router held 41.8 GB with 24 GB of the machine in swap, and the
other runs had stopped advancing, so the trial was stopped there. It gives two
results. The ECO's detailed route takes the memory of the flow's own first pass
(39.1 GB at 20% here, 33.6 GB in run full-pass-d's full route), so it cannot
run beside anything else on a 48 GB machine. And the router reports the same
DRT-1231 that it gave on the 9,059-instance block when routing that block's
routed database a second time. Whether the route would have ended routed was
not seen.

Retries at full size, and the block tried again
-----------------------------------------------

The stage with its retries (``detailed_route_with_retries``, commit 1b7200f)
ran once on run full-pass-d's timing-ECO database, ``ECO_SLEW_BUFFERS=1`` on 6
threads, beside run full-pass-h's global route. It split the same three nets
(``net71352`` of lane 1's histogram, 19 of 39 loads to the new buffer;
``u_size_unit/net79967``, 15 of 31; ``net80096``, 16 of 33). In the first pass
the router again printed ``DRT-1231`` for
``g_lane[2].g_used.u_lane/u_input/row[1]$_SDFFE_PP0P_/SE`` after about 10
minutes and went on, reading "Completing 20% with 0 violations" at 41.3 GB. It
was stopped at 43 minutes and 44 GB, since the global route needed the memory,
before the pass ended and before any retry round. Whether the retries route the
full block is still not seen.

The 9,059-instance block was run again in the same session
(``tests/cases/drt_reroute/run.sh --reuse``) on the same OpenROAD 26Q2: the
plain second route again stopped with ``DRT-1231`` (``_16965_/CON``, 277 s), and
the stage with its retries routed in one round to 0 violations (781 s).

Not checked
-----------

- The repaired stage has not finished on the full block: its one trial with
  retries was stopped in the first pass of its detailed route (above).
- The cause of ``DRT-1231`` on the second route of the larger block is open.
  It is a fault of the tool, with the minimal reproduction above.
- The timing ECO's rerouting repair was tried on ``gcd`` (``ECO_REROUTE=1``)
  and stopped at ``repair_timing -setup`` with ``RSZ-0074`` (no global route
  tree for ``_075_``), ahead of the lines changed here, so its new write order
  is untested.
- The extraction's rewrite of the wires and the router's reading of downward
  vias are behaviours of the tool as well. The stage now avoids them, and taking
  the non-default rules off works around the taper that the router drops.
