Runs
====

Each row is one run of the flow on this machine at eight threads (detailed
routing at twelve in run 9 and fourteen in run 11), with setup at SS and
hold at FF (5% OCV, 30 and 8 ps uncertainty). Rows 1 to 5 stop at placement
with ideal clocks. Run 12 is the first with a routed database; its DRC figure
is the router's own count. The records beside this file give the cause and the fix for
each run that changed the flow.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1, timing-driven placement
     - global placement, stopped after 1,174 s
     -
     -
     - not run
     -
     - not run
     -
     - place_timing_driven.rst
   * - 2, wire-length placement
     - legalization failed (DPL-0033, taps in the ECO room)
     -
     -
     - not run
     -
     - not run
     -
     - place_timing_driven.rst
   * - 3, ECO room released before legalization
     - placement
     - 0 (worst +86.5)
     - 0
     - not run
     - not measured (estimate stopped)
     - not run
     - 31,420
     - place_scan_enable.rst
   * - 4, scan enable buffered, test controls free in the report
     - placement
     - -1,331 (scan_en timed at 1 GHz)
     - -14,389,000
     - not run
     - 0
     - not run
     - 31,633
     - place_scan_enable.rst
   * - 5, commit 2b8c9bc, final netlist names
     - placement, clock tree probe
     - 0 (worst +87.0)
     - 0
     - not run
     - 0
     - not run
     - 31,643 (54%)
     - this table
   * - 6, scan chains stitched after global placement
     - placement
     - 0 (worst +82.8)
     - 0
     - not run
     - 0
     - not run
     - 31,640 (54%)
     - this table
   * - 7, clock tree with macro buffers, hold repaired twice
     - clock tree, placement parasitics
     - 0 (worst +2.7)
     - 0
     - +6.2 ps, 28,148 hold buffers
     -
     - not run
     - 34,136 (58%)
     - clock_tree.rst
   * - 8, global route without derate, slew and setup repair
     - global route
     - 0 (worst +17.9)
     - 0
     - -108.6 ps (global-route parasitics)
     - 0
     - not run
     -
     - routing.rst
   * - 9, detailed route
     - stopped at 20% of the first pass (DRT-0255, off-track SRAM pins)
     -
     -
     -
     -
     - not run
     -
     - routing.rst
   * - 10, global route of the on-track floorplan, repair on its parasitics read back as SPEF
     - global route, 10 extra iterations
     - -88.8 ps, TNS -217.9 ps (after the incremental route)
     -
     - -53.8 ps (after the incremental route; +5.0 ps when repaired, 3,082 HB buffers)
     - 253 before repair, 1,031 after the incremental route
     - not run
     - 34,906 (59%)
     - routing.rst
   * - 11, detailed route on 14 threads
     - 4 of up to 30 passes done (first 38 min 40 s, peak 47.7 GB); still repairing at this commit
     -
     -
     -
     -
     - 156,049 after the first pass, 62,181 after the fourth
     -
     - routing.rst
   * - 12, grid's M7 bars replaced by stacks on M7 track wires; floorplan to finish, no post-route repair stage
     - finished (fill, extraction) from a detailed route stopped after 4 passes (2 h 7 min, peak 47.8 GB)
     - -135.7 ps, TNS -263.2 ps (global route); -262.8 ps, TNS -901.2 ps (extracted, finished)
     -
     - -35.3 ps (global route); -41.0 ps (extracted, finished)
     - none, before and after repair
     - 143,292 after the first pass, 50,889 after the fourth
     - 34,301 (58%) after the clock tree
     - routing.rst
   * - 13, new netlist, 24 um channels, routability-driven placement with padding, new tree, chains cut by leaf, 0.25 derate
     - detailed route (no violation after 9 passes, 33 min, peak 24.1 GB), then the post-route repair and a second route from scratch
     - -376.5 ps, TNS -64.3 ns (global route); -460.9 ps (extracted, before repair); +15.3 ps (repair's own estimate)
     -
     - -63.5 ps (global route); -58.8 ps (extracted, before repair); +5.0 ps (repair's own estimate)
     - 22 after the tree, 39 after the incremental route of the repaired nets
     - 59,645 after the first pass, 0 after the ninth
     - 34,821 (59%) after global route, 136,946 instances
     - routing.rst, hold_buffers.rst, clock_tree.rst
   * - 14, the release run (release 1.0, commit 9c2bc1c): staging queue beside its macros, line port's own ready register, scan enable repaired after the tree, second post-route repair round on global routes
     - ``make signoff`` from an empty build folder, its sign-off step run again in the next session: routed with no violation, finished, both revisions through ``signoff run`` (base FAIL on DRC, both OPEN on slack, clocks and electrical) and the own checks (clock tree open)
     - -181.1 ps, TNS -20.6 ns (global route); -219.0 ps (extracted, before repair); -96.1 ps (global routes after the second repair round); -131.2 ps, TNS -11.3 ns (final, extracted)
     -
     - -0.8 ps (global route); -10.1 ps (extracted, before repair); -2.6 ps (final, extracted)
     - 50 at placement, 2 after the global-route repair, 6 in the post-route repair's global route
     - 60,597 after the first pass, 0 at the end; 62,205 and 0 in the route after the repair
     - see run14.rst
     - run14.rst
   * - 15, commit 9207065: reset register copies, clock leaves stepped up at 50 ps, repair margins on global routes, scan enable freed in the late repairs, trunks three times wide
     - ``make signoff`` from an empty build folder: base finished, the ECO stage and sign-off step cut by the session's end; base ``signoff run`` by hand
     - +87.1 ps (placement); -74.0 ps (global route); -110.3 ps (extracted, before repair); -235.0 ps (global routes after the second repair round); -289.1 ps, TNS -14.5 ns (final, extracted)
     -
     - -6.9 ps (global route); -21.6 ps (extracted, before repair); -4.4 ps (final, extracted)
     - 74 at placement, 4 after the global-route repair
     - 60,009 after the first pass, 0 at the end
     - 33,162 (56%) final
     - run15.rst
   * - 16, commit 2fbc02e: critical nets routed first in the post-route repair's global routes, no slew margin in its second round
     - ``make signoff SIGNOFF_ARGS=--record`` on run 15's build folder, which make found up to date to the detailed route; the post-route repair and every stage after it, both revisions through ``signoff run`` (base FAIL on routing, ECO FAIL on DRC, both OPEN on slack, clocks and electrical) and the own checks
     - -110.3 ps (extracted, before repair; run 15's route); -178.5 ps (global routes after the first round); -69.0 ps (after the second round); -74.6 ps, TNS -0.25 ns, 8 endpoints (final, extracted)
     -
     - -35.2 ps (first round); +2.0 ps (second round); -7.7 ps on 11 endpoints (final, extracted)
     - 2 in the post-route repair's global route
     - 61,243 after the first pass, 0 after the twentieth; the sign-off routing check finds 1 (M4 end-of-line keepout at a VDD via)
     - 21,519 (signoff figure)
     - run16.rst
   * - 17, commits 7b624fc and 06ebf94: V1 keepouts in the final detailed routes, a route check stage that runs the router's checker (report only)
     - run 16's build folder: the post-route repair and every stage after it, both revisions; ``signoff run --only`` on DRC and routing (base: DRC passes, routing open on the same VDD via; ECO: DRC and routing pass); the full ``make signoff`` has not run
     - -178.5 ps (global routes after the first round); -69.0 ps (after the second round), both as run 16; -74.5 ps, TNS -0.25 ns (final, extracted, flow report)
     -
     - +2.0 ps (second round); -10.2 ps (final, extracted, flow report)
     - 2 in the post-route repair's global route
     - 61,251 after the first pass, 0 after the twentieth; the router's checker on the repaired database finds the one violation at a VDD via that sign-off reports
     - as run 16 (the final netlists are the same)
     - run17.rst
   * - 18, commit 8586516: route edits (the jog of ``_014129_`` under a VDD via stack, the ``core_clk`` pin at the M7 minimum width) ahead of the route check
     - ``make signoff SIGNOFF_ARGS=--record`` on run 17's build folder: the route edit and every stage after it, both revisions through ``signoff run`` (base FAIL only on its routing check's pending row, which had nothing left under it; ECO OPEN; both open on slack, clocks and electrical) and the own checks
     - -74.5 ps, TNS -0.25 ns, 8 endpoints (final, extracted; sign-off)
     -
     - -7.7 ps on 11 endpoints (sign-off); -10.2 ps (flow report)
     - as run 17
     - as run 17; the router's checker over the die finds no signal net against a supply net (804 markers, run 17: 806); sign-off's routing check finds no violation
     - as run 16 (the final netlists are the same)
     - run18.rst
   * - 19, commits 8586516, 8d05b91 and 1ad0866: run 18's flow from an empty build folder
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder in two parts (a session's end stopped the first in the post-route repair; the second resumed it on the same build folder): every stage of both revisions, ``signoff run`` of both (both OPEN on slack, clocks and electrical) and the own checks. The placement differs from run 15's (run19.rst)
     - +87.1 ps (placement); -57.0 ps (after the tree); -123.7 ps (global route); -151.4 ps (extracted, before repair); -105.2 ps (repair's estimate); -129.7 ps, TNS -0.86 ns, 37 endpoints (final, extracted; sign-off)
     -
     - +3.6 ps (after the tree); -8.5 ps (global route); -16.6 ps (extracted, before repair); +5.2 ps (repair's estimate); -12.5 ps on 19 endpoints (sign-off)
     - 1 after the global-route repair; 4 in the post-route repair's global route
     - 60,603 after the first pass, 0 after its 58th iteration; after the repair's route, 0 after its 23rd; the router's checker over the die finds no signal net against a supply net (726 markers); sign-off's routing check finds no violation
     - 21,520 (signoff figure)
     - run19.rst
   * - 20, commit aa5b82b (the output reset mend) to 78bab32: run 19's flow from an empty build folder
     - every stage of both revisions by make from an empty build folder, with the two ``signoff run ... --record`` of ``make signoff``'s recipe started by hand; then ``make signoff SIGNOFF_ARGS=--record`` as one command on the kept build folder at 78bab32, which ran only the sign-off step: both revisions OPEN on slack, clocks and electrical, and the own checks pass but for the clock tree
     - +79.3 ps (placement); +41.1 ps (after the tree); -86.1 ps (global route); -110.9 ps (extracted, before repair); -64.8 ps (repair's estimate); -74.7 ps, TNS -0.53 ns, 18 endpoints (final, extracted; sign-off)
     -
     - +4.0 ps (after the tree); -4.7 ps (global route); -9.2 ps (extracted, before repair); +1.9 ps (repair's estimate); -15.4 ps on 22 endpoints (sign-off)
     - 11 after the global-route repair; none in the post-route repair's global route
     - 61,623 after the first pass, 0 after its 51st iteration; after the repair's route, 0 after its 12th; the router's checker over the die finds no signal net against a supply net (879 markers); sign-off's routing check finds no violation
     - 21,415 (signoff figure)
     - run20.rst
   * - 21, commit c8b10f0: the timing and hold ECO stages on run 20's checked route
     - ``make route_check`` and ``make route_eco`` (its second route; the first, with copied clock drivers, was replaced), then ``make signoff SIGNOFF_ARGS=--record`` as one command from the hold ECO on: every later stage of both revisions, ``signoff run`` of both and the own checks (run21.rst)
     - -42.7 ps (after the timing ECO, extracted); -41.1 ps, TNS -0.25 ns (final, extracted); -41.1 ps, TNS -0.25 ns, 8 endpoints (sign-off)
     -
     - +10.0 ps (timing ECO's hold repair, extracted); -22.0 ps (after its route, extracted); +8.0 ps (hold ECO's repair); +4.5 ps (final, extracted); passes, +7.1 ps at FF (sign-off)
     - as run 20
     - timing ECO's route: 60,365 after the first pass, 0 after its 10th iteration; hold ECO's route: 60,551 after the first pass, 0 after its 8th; the router's checker over the die finds no signal net against a supply net (889 markers); sign-off's routing check finds no violation
     - 21,542 (signoff figure)
     - run21.rst

Run 5's clock tree probe (stock tree with LVT buffers and the macro clock
pins hung on the register tree afterwards) read 404.7 to 577.8 ps of
insertion and 173.2 ps of skew at SS, against 350 and 80 ps. Run 7's tree
reads 316.2 to 417.9 ps and 101.6 ps (clock_tree.rst). Runs 6 to 9 were made
on commits 4c4e861 to cbff06d; run 10 on 8cbbc95 (from the clock-tree
database of 84b2bb7), run 11 on 54ad2aa and run 12 on the commits from
3d2d9df to df09de5 (the fill list changed before finishing). Run 13 was
made on commit 58f07a8 through global and detailed routing, and its
post-route repair on commit a762d2d (flow/route_repair.tcl). Run 14 is the
release run, made from an empty build folder on commits a342dbf to 9c2bc1c
(run14.rst gives which stage ran on which commit). Run 15 was made from an
empty build folder on commit 9207065; run 16 continued run 15's build folder
on commit 2fbc02e, which changed only the post-route repair's script, so
make ran that stage and every stage after it (run16.rst).
Run 17 continued run 16's build folder on commit 7b624fc (the post-route
repair) and 06ebf94 (the route check, and every stage after it), which
change only the scripts from the post-route repair on (run17.rst).
Run 18 continued run 17's build folder on commit 8586516, which adds the
route edit stage, so make ran the route edit and every stage after it
(run18.rst). Run 19 is the same flow from an empty build folder, in a
clone of its own, made in two parts on commits 8586516, 8d05b91 and 1ad0866,
which change nothing that a stage reads before it ran (run19.rst).
Run 12 was rebuilt from an empty build folder on commit 3f81c3f with the
same figures (routing.rst). The trials of the post-route repair stage on its routed
database are recorded in route_repair.rst; no routed, repaired database exists yet.

The lock check that decided the line format is recorded in
line_format_lock.rst. The layout picture, yarra_tcm_place.png, is drawn by
``make picture`` from the placed DEF that runs 10 and 11 start from (the
on-track floorplan of 84b2bb7). yarra_tcm_congestion.png draws run 10's
global-route overflow (routing.rst).

Synthesized area by unit
------------------------

First synthesis of the complete RTL (``make synth``, commit 2b8c9bc,
CHANNELS = 5, SS Liberty, flops counted at their synthesized size). The
buffer rows include their four 256x128 macros (5,618 um2) and the counter
banks their 32x46 macro (62 um2).

.. list-table::
   :header-rows: 1

   * - instance
     - cells
     - area (um2)
   * - ``u_apb_reset_sync``
     - 7
     - 1.1
   * - ``u_apb_slave``
     - 345
     - 47.5
   * - ``u_core_reset_sync``
     - 7
     - 1.1
   * - ``u_descrambler``
     - 2,820
     - 474.0
   * - ``u_gmp_demapper``
     - 8,353
     - 1,261.7
   * - ``u_gmp_mapper``
     - 24,943
     - 3,636.9
   * - ``u_registers``
     - 1,219
     - 164.6
   * - ``u_rx_buffer``
     - 2,985
     - 5,961.0
   * - ``u_rx_counters``
     - 4,676
     - 654.9
   * - ``u_rx_delineator``
     - 29,824
     - 4,215.6
   * - ``u_rx_pacer``
     - 3,183
     - 464.7
   * - ``u_scrambler``
     - 7,421
     - 1,270.8
   * - ``u_transcoder``
     - 6,660
     - 904.8
   * - ``u_tx_buffer``
     - 13,615
     - 7,758.4
   * - ``u_tx_counters``
     - 4,676
     - 654.9
   * - ``u_tx_ingress``
     - 1,070
     - 179.5
   * - ``u_untranscoder``
     - 6,138
     - 850.0
   * - all cells
     - 117,960
     - 28,502.7
   * - logic cells (no buffers or ties)
     - 108,209
     - 27,777.5
