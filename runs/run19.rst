Run 19: ``make signoff`` from an empty build folder
====================================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder, in a clone of its own at eight threads (detailed routes at
fourteen), on the flow that run 18 took through sign-off in run 17's
build folder.
It did not fit one session: a session's end stopped it during the
post-route repair, and the next session ran the same command again on
the same build folder, where make redid only the stages that had not
ended (the stage stamps hold the checksums of each stage's inputs).

.. list-table::
   :header-rows: 1

   * - part
     - commit of the clone
     - what ran
   * - 1
     - 8586516, then 8d05b91 from the detailed route on
     - synthesis, floorplan, grid, placement, clock tree and its repair,
       global route, detailed route (ended: ``5_route.odb``); the
       post-route repair was running when the session ended, and is lost
   * - 2
     - 1ad0866
     - the post-route repair from its start, route edit, route check,
       finishing, GDS, views, the ECO revision with its synthesis, GDS and
       views, ``signoff run`` of both revisions and the own checks

Commit 8d05b91 changes only the route edit stage, which had not run when
the clone took it; commit 1ad0866 changes only records. The commit
handed over differs from 1ad0866 only in records.

Stages
------

From ``reports/runtime.rpt`` of each revision (wall time, peak resident
memory by ``/usr/bin/time``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak
     - figures (flow reports)
   * - synthesis
     - 246 s
     - 0.7 GB
     - byte-identical ``1_synth.v`` to run 15's
   * - floorplan, grid
     - 21 s, 20 s
     - 0.6 GB
     -
   * - placement
     - 536 s
     - 3.7 GB
     - +87.1 ps; 61 reset register copies. The placement differs from
       run 15's (below)
   * - clock tree, repair
     - 235 s, 177 s
     - 2.6 GB
     - latest register 309.7 ps placed after two skew passes (503 delay
       buffers); -57.0 ps setup, +3.6 ps hold after the repair
   * - global route
     - 783 s
     - 5.1 GB
     - -123.7 ps (TNS -2.18 ns), hold -8.5 ps; overflow 1 (M6) at the
       0.25 derate
   * - detailed route
     - 3,466 s
     - 24.4 GB
     - 60,603 violations after the first pass, 11,898 after the second,
       0 after its 58th iteration
   * - post-route repair
     - 2,924 s
     - 30.0 GB
     - extracted before: -151.4 ps, hold -16.6 ps, 1,974 slew misses;
       after two rounds, on its own estimate: -105.2 ps, hold +5.2 ps;
       its route from scratch: 60,293 violations after the first pass,
       0 at the end, 1.706 m of wire
   * - route edit, route check
     - 10 s, 184 s
     - 22.0 GB
     - edit 1 not applied ("the checker finds no marker of _014129_
       against VDD in its window"), edit 2 narrows the ``core_clk`` pin
       to 32 nm; the router's checker over the die: 726 markers, no
       signal net against a supply net
   * - finishing, GDS, views
     - 143 s, 122 s, 156 s
     - 4.0 GB
     - final, extracted (``reports/final_timing.rpt``): -129.7 ps
       (TNS -0.85 ns), hold -7.5 ps
   * - ECO revision
     - 2,491 s
     - 27.5 GB
     - 162 cells added, 0 moved, 27 removed, 313 nets; the router's
       checker: 904 markers, no signal net against a supply net; final,
       extracted: -127.3 ps (TNS -0.74 ns), hold -7.5 ps
   * - ECO GDS, views
     - 187 s, 261 s
     - 3.7 GB
     -

The placement does not repeat
-----------------------------

Run 19's synthesis is byte-identical to run 15's, and its placement
script has the same checksum, but its placement is not the same: the
reset copies' nets are declared in another order, so every later stage
differs from runs 15 to 18. The route that grew from it is slower at
the end (-129.7 ps against run 18's -74.5 ps in the flow's final
report), and it does not hold the VDD via-stack miss that route edit 1
was drawn for, so the edit did not apply.

The cause was probed after the run. ``flow/place_resets.tcl`` removes
each reset tree's buffers and nets in the order of ``lsort -unique`` over
object handles, whose text holds a memory address; the ids that the
copies take next depend on that order. A probe script read run 19's
``3_1_global_place.odb`` (byte-identical to run 15's, as are the floorplan
and grid databases), sourced ``flow/place_staging.tcl`` and then either
the committed reset script or a copy whose two loops take each object
once in the order first found (a Tcl dict in place of ``lsort -unique``),
and wrote every net's id and name and every instance's id, name and
place. Each session ran alone, with two threads, in about a minute:

.. list-table::
   :header-rows: 1

   * - reset script
     - sessions
     - distinct dumps
   * - as committed
     - 3
     - 3 (the first two differ in 109 lines, e.g. net 36077 is
       ``u_rx_counters.rst_n_q_group4`` in one and
       ``u_rx_counters.rst_n_q_copy4_qn`` in the other)
   * - first-found order
     - 4
     - 1

Every session added 61 reset register copies. The scan stitching, repair
and legalization that follow in the placement stage were not probed. The
fix changes the placement script, so it reruns every stage; it is not in
the flow handed over, whose ``make signoff`` is this run.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran both revisions side by side,
four jobs each, from about 16:59 (after the ECO's synthesis) to 19:15;
the base's last checks were routing (7,951 s) and faults (144 s after
it). Both revisions give SIGNOFF OPEN: every miss stands under its row
in ``signoff/pending``, and every other check passes, DRC on the deck's
default draw of windows, LVS, routing and IR drop included.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
   * - ``yarra_tcm``
     - SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical; not
       applicable: lock, frozen, antenna, rebuilt, levels, record (17
       figures written to ``runs/signoff.csv``)
   * - ``yarra_tcm_eco``
     - SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical

Figures (``runs/signoff.csv`` and the check lines), against run 18's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``yarra_tcm``, run 19
     - ``yarra_tcm_eco``, run 19
     - ``yarra_tcm``, run 18
   * - setup at SS
     - -129.7 ps on 37 of 56,862 endpoints (TNS -0.86 ns),
       ``u_tx_buffer.head[0]`` to ``u_tx_buffer.ram_wdata[209]``
     - -127.3 ps on 35 of 56,869 (TNS -0.75 ns), the same path
     - -74.5 ps on 8 (TNS -0.25 ns)
   * - hold at FF
     - -12.5 ps on 19 endpoints, ``u_transcoder.body_data[79]`` to
       ``u_tx_buffer.g_entry[3].data[79]``
     - -11.8 ps on 19, the same path
     - -7.7 ps on 11
   * - slew pins over the limit (SS, TT, FF)
     - 645, 208, 227; worst 641.5 ps at the SE pin of
       ``u_rx_buffer.u_capture_gate.u_icg_clone30``
     - 633, 180, 200; worst 638.3 ps, the same pin
     - 691, 288, 306; worst 663 ps
   * - capacitance
     - 1 pin, ``hold10123/Y``, 23.6 fF against 23.04 fF
     - 1 pin, the same, 24.09 fF
     - 1 pin, ``hold10484/Y``, 25.65 fF
   * - clock slew at TT
     - 85 of 27,244 pins over 60 ps, worst 130.3 ps at
       ``u_rx_counters.low_sum[16]``
     - 85 of 27,245, worst 133.4 ps, the same pin
     - 100 pins, worst 104.4 ps
   * - cell area, wire, power at TT
     - 21,519.5 um2, 1.702 m, 143.4 mW
     - 21,534.8 um2, 1.707 m, 143.5 mW
     - 21,519.2 um2, 1.701 m, 143.35 mW

Own checks (``scripts/own_checks.sh`` in the same make): reset_sim and
scan_sim pass on the base's final netlist (16 chains, 27,240 flops;
chains 0 to 14 hold 1,810 or 1,811 flops, chain 15 87), slvt_share passes
(14.64%, 19,100 of 130,467 logic cells), outline passes (die 313.200 x
195.750 um), and clock_tree fails: 401.6 ps of insertion at SS (limit
350) at ``u_transcoder.body_data[86]``, and 141.6, 139.0 and 140.6 ps of
skew at SS, TT and FF (limit 80) from ``u_gmp_demapper.g_half[4]`` to the
same register; the ten macro clock pins lie within the window. Run 18's
tree read 381.7 ps and 121.0/114.5/114.2 ps. The ECO revision's
reset_sim, scan_sim (27,241 flops) and frozen check pass. The summary
line is "OWN CHECKS PASS or OPEN" (clock_tree open under its pending
row), and each own check then failed on its faulty copy, as it must
(``make own-check-faults``: a moved scan input and a clock gate whose
test enable is tied low, an unreset output flop,
a detoured macro clock pin, an SLVT share over the limit, an aspect
ratio off the outline, a moved macro).

After the sign-off step, ``signoff run signoff/yarra_tcm.toml --only drc
--seed 2`` on this run's base GDS, in a folder of its own (1,568 s, four
jobs): passes (3 of 3 items; the deck ran on another 128 of the die's 640
windows).

The layout picture (``make picture-final``, ``yarra_tcm_final.png``) is
drawn from this run's final DEF.

What it shows
-------------

The flow handed over rebuilds the block from an empty build folder, and
every check of ``signoff run`` passes in both revisions except slack,
clock slew and electrical, which miss as in runs 15 to 18. The figures
of a rebuild are not those of run 18: the placement does not repeat, and
this one's route is 55 ps slower at the same transmit staging path and
its extracted tree 20 ps later. The best figures stay run 18's (setup,
hold, slew at TT and FF) and run 15's (clock tree, clock slew, slew at
SS), as ``signoff/pending`` gives them.
