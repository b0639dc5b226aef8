Run 14: the release run
=======================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the
repository with an empty build folder. It was started on commit a342dbf and
stopped and started again three times, each time on a later commit that
changed only files of stages that had not yet run, so every stage ran once,
on the file contents of the final commit (the stage stamps hold their
inputs' checksums):

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - what ran
     - why it was stopped
   * - 1
     - a342dbf
     - synthesis to detailed routing
     - held after the detailed route, so that the post-route repair could
       take its second round (commit 3f034ec) and the ECO synthesis its new
       script (849f53c)
   * - 2
     - 849f53c
     - post-route repair, stopped by its own error
     - EST-0104 when the resizer started on live global-route parasitics
   * - 3
     - 8222840
     - post-route repair again; make was held once more so that the
       sign-off step picks up 62342ec
     - the sign-off recipe was made to run both revisions side by side
   * - 4
     - 62342ec
     - the rest: finishing, GDS, views, the ECO and its views, sign-off and
       own checks
     -

``make eco-synth`` was run on commit 62342ec by itself in the same build
folder while the post-route repair ran, and ``make signoff`` then found it
up to date.

What changed from run 13
------------------------

Each change answers a miss of run 13 that its reports explain.

- Placement keeps the transmit staging queue beside its macros
  (``flow/place_staging.tcl``). Run 13 had 449 of the 3,584 staging flops
  in the receive group's channels, so that ``u_tx_buffer.head`` crossed the
  macro row to reach their select and the selected bit crossed it back
  (-410.2 ps). After global placement the stage moves each staging flop
  west of the transmit macros beside the write register of its bit, and
  each other cell of the buffer there to the centre of its connections:
  10 write registers, 428 flops and 542 of 557 other cells in run 14.
  Incremental global placement from that state was tried on run 13's
  database and put 2,070 cells of the buffer west again, so the moved cells
  are legalized where they were put.
- ``line_tx_ready`` has its own copy of the ready register
  (``u_tx_ingress.line_ready_q``), which the placer puts by the east pin.
- The repair after the tree buffers the scan enable with the test controls
  free (the copied clock gates' SE pins read 9.4 ns in run 13).
- The post-route repair takes a second round on the global routes of the
  repaired netlist, read back from SPEF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 13
     - run 14
   * - placement, ideal clocks, SS
     - +3.4 ps
     - +37.3 ps
   * - global-route overflow at the 0.25 derate
     - 54 (placement), 39 (after repair)
     - 50 (placement), 2 (after repair)
   * - after the tree, placement parasitics
     - -4.6 ps, hold +3.3 ps
     - -77.7 ps (one macro input of the transmit counter bank), hold +2.1 ps
   * - global route, after its repair
     - -376.5 ps (TNS -64.3 ns), hold -63.5 ps
     - -181.1 ps (TNS -20.6 ns), hold -0.8 ps
   * - detailed route
     - 59,645 after pass 1, 0 after pass 9
     - 60,597 after pass 1, 0 after the last
   * - extracted, before the post-route repair
     - -460.9 ps, hold -58.8 ps, 3,246 slew pins
     - -219.0 ps, hold -10.1 ps, 2,024 slew pins
   * - post-route repair, global routes after round 1
     - (no round 2)
     - -164.9 ps, hold -24.6 ps
   * - post-route repair, global routes after round 2
     -
     - -96.1 ps, hold +5.1 ps

The worst path at global route and after it is the receive delineator's
retimed reset to the enables of its coarse clock gate's copies
(``u_rx_delineator.rst_n_q`` to ``u_coarse_gate.u_icg_clone25/ENA``). The
gate was copied into 28 groups over the delineator, so the one enable net
reaches across the south strip, and a copy's clock arrives 63 ps before the
registers' clock. The staging queue's paths no longer appear among the
worst.

The scan enable's slew came back after the tree: the repairs at global route
and after the route run in functional mode, where ``scan_en`` is held at 0,
so they leave its nets alone, and the routed wires are longer than the
tree stage's estimate (SE pins at 630 ps in the post-route repair's report).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 342 s
     - 0.7 GB
   * - floorplan, power grid
     - 28 s
     - 0.6 GB
   * - placement
     - 952 s
     - 3.8 GB
   * - clock tree, repair after it
     - 240 s, 215 s
     - 2.6 GB
   * - global route and repair
     - 714 s
     - 5.2 GB
   * - detailed route (14 threads, shared with the ECO trial for its first
       20 minutes)
     - 3,039 s
     - 24.6 GB
   * - post-route repair: two rounds, global route, detailed route from
       scratch (62,205 violations after the first pass, none at the end)
     - 4,351 s
     - 29.9 GB
   * - finishing, GDS, views (SS, shift-mode SDC, FF)
     - 177 s, 153 s, 119 s and 97 s
     - 4.0 GB
   * - ECO synthesis (both RTLs mapped)
     - 470 s
     - 0.9 GB
   * - ECO: change, incremental global route, detailed route of every net
       (62,814 after the first pass, none at the end), extraction
     - 3,120 s
     - 27.5 GB

The ECO added 162 cells (120 beside their connections, 42 in the ECO room),
moved none and removed 27, and its final report reads -133.7 ps of setup
and -5.9 ps of hold, against the base's -131.2 ps and -2.6 ps.

Sign-off
--------

``make signoff`` ran ``signoff run`` on both revisions side by side at four
jobs each, from 14:00. What each printed, in the order the checks ended
(seconds from the start of the run):

.. code-block:: text

   yarra_tcm
   PASS  size, structure, design, bench (215 s), coverage, placement, grid, equiv (657 s), lvs (844 s), rtl (1047 s)
         note: not a full proof: 182 of 84874 compare points rest on 20000 random cycles (u_scrambler.partial_bits[...])
   PASS  macros, gatesim (2780 s), crossings, parasitics, corners, power (3461 s), mutants (3783 s)
   OPEN  electrical   7 of 13 items passed, 3242 s
         fail slew/func/SS: 1046 pins over; worst u_rx_counters.g_channel[1].u_count_gate.u_icg_clone7/SE 0.7028 ns (at most 0.32)
         fail slew/func/TT: 532 pins over;  fail slew/func/FF: 573 pins over (and the same in shift mode)
   OPEN  slack        39 of 42 items passed, 3248 s
         fail setup/func/SS: -0.13119 ns, u_rx_delineator.rst_n_q$_DFF_P_/QN to u_rx_delineator.u_coarse_gate.u_icg_clone25/ENA; 211 of 56742 endpoints miss, by 11.36 ns in all
         fail hold/func/FF: -0.004181 ns, u_transcoder.body_data[92]$_DFF_P_/QN to u_tx_buffer.g_entry[0].data[92]$_DFF_P_/D; 3 of 56740 endpoints miss
   FAIL  drc          3 of 4 items passed, 3551 s
         fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (155.69, 147.23), (155.80, 147.23)
         note: the deck ran on 128 of the die's 640 windows

   yarra_tcm_eco
   PASS  size, structure, bench (207 s), design, coverage, frozen (433 s), placement, equiv (843 s), rtl (1154 s)
   PASS  lvs (2598 s), grid, corners, crossings, power, drc (3743 s), mutants (3833 s)
   OPEN  electrical   fail slew/func/SS: 1075 pins over (536 at TT, 558 at FF); worst the same SE pin at 0.6777 ns
   OPEN  slack        fail setup/func/SS: -0.13371 ns, u_rx_delineator.rst_n_q to u_rx_delineator.g_chan[3].flag2 (D); 212 of 56749 endpoints miss, by 11.18 ns in all
                      fail hold/func/FF: -0.007684 ns, u_transcoder.body_data[92] to u_tx_buffer.g_entry[0].data[92]; 10 of 56747 endpoints miss

The DRC markers lie on the north clock trunk (``clknet_trunk_north``), whose
``clock_trunk`` rule doubles the wire width. The router took the trunk down
to M4 near x = 155.7 um, and a double-width M4 wire end breaks M4.W.3, which
forbids an even multiple of the minimum width. That check was not in
``signoff/pending`` when the run started, so the base revision's verdict is
FAIL. The ECO revision's DRC passed on its sampled windows. The flow now
gives the trunks three times the minimum width (not yet run).

Later in the same run, both revisions:

.. code-block:: text

   yarra_tcm
   PASS  exceptions   3 of 3 items passed, 6364 s
   OPEN  clocks       14 of 16 items passed, 6365 s
         fail slew/func/TT: 131.95 ps (at most 60), u_tx_buffer.g_entry[3].data[384]$_DFF_P_/CLK; 370 of 27183 pins over (and in shift mode)
   PASS  constrained  19 of 19 items passed, 6365 s
   PASS  sdc          21 of 21 items passed, 6367 s
   PASS  ir           2 of 2 items passed, 6796 s

   yarra_tcm_eco
   OPEN  clocks       14 of 16 items passed, 6585 s
         fail slew/func/TT: 131.92 ps (at most 60), u_tx_buffer.g_entry[3].data[384]$_DFF_P_/CLK; 389 of 27184 pins over
   PASS  sdc          21 of 21 items passed, 6586 s
   PASS  ir           2 of 2 items passed, 6732 s
   PASS  macros       11 of 11 items passed, 6842 s

Port skew, which missed in run 13 at 65.9 ps, passes in both revisions.
The routing check of both revisions, the base's faults, the goals, the
record and the own checks of both had not ended at 15:59, when the
session's time ran out.

Second part: the sign-off step again
------------------------------------

The next session ran ``make signoff SIGNOFF_ARGS=--record`` again in the
same clone on commit 9c2bc1c with the same build folder, from 16:26. Make
found every stage up to date and ran only the sign-off step: both
``signoff run`` from the start (a run empties its folder), then the own
checks and their faults. Every check that had ended in the first part gave
the same result and figure. The checks that had not ended:

.. code-block:: text

   yarra_tcm
   PASS  routing      6 of 6 items passed, 7577 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        3 of 3 items passed
   PASS  faults       1 of 1 items passed, 141 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=21341 wire_length_um=1.7352e+06 power_mw=142.09 setup_slack_ns=-0.13119 hold_slack_ns=-0.004181 timed_endpoints=1.1525e+05
   SIGNOFF FAIL yarra_tcm (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical

   yarra_tcm_eco
   PASS  routing      6 of 6 items passed, 7579 s
   PASS  goals        4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=21356 wire_length_um=1.74e+06 power_mw=142.17 setup_slack_ns=-0.13371 hold_slack_ns=-0.007684 eco_cells=162
   SIGNOFF OPEN yarra_tcm_eco (not signed off): 25 passed; open: slack, clocks, electrical

Own checks (``scripts/own_checks.sh``), both revisions:

.. code-block:: text

   PASS  reset_sim        16 outputs known after the reset
   PASS  scan_sim         16 chains, 27179 flops
   OPEN  clock_tree       SS insertion 432.1 ps (limit 350) at u_tx_buffer.g_entry[0].data[257]/CLK;
                          skew 166.1 ps at SS, 144.9 ps at TT, 142.5 ps at FF (limit 80);
                          the 10 macro clock pins within the window at every corner
   PASS  slvt_share       14.63% of logic cells (19,067 of 130,315)
   PASS  outline          1.6000:1, 52.02% starting utilization, die as signoff/outline.toml
   PASS  eco_reset_sim, eco_scan_sim (27180 flops), eco_frozen
   OWN CHECKS PASS or OPEN

Each own check then failed on its faulty copy, as it must (scan input
moved, clock gate held, reset unknown, clock tree, SLVT share, outline,
moved macro). ``make signoff`` ended with status 2, because the base's
sign-off fails on DRC and both revisions stay open on slack, clocks and
electrical. The record is ``runs/signoff.csv``.

The latest sinks at SS and TT are flops of the staging queue's entries
(``u_tx_buffer.g_entry``), which ``flow/place_staging.tcl`` moves beside the
transmit macros after global placement; why their branches are the latest
was not traced in this run.
