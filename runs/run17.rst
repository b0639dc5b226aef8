Run 17: V1 keepouts in the final routes, and a route check
==========================================================

Run 17 is the flow of commits 7b624fc and 06ebf94 in a fresh clone whose
build folder is a copy of run 16's (which continued run 15's, started
empty on commit 9207065). Make found synthesis to the first detailed route
up to date by their inputs' checksums. The sign-off step of run 17 has not
run as ``make signoff``: this session ran ``signoff run --only`` on the
checks that the changes aim at (below), and the full
``make signoff SIGNOFF_ARGS=--record`` is to be run on the same build
folder and commit, where make finds every stage up to date. Until then the
last full sign-off record is run 16's (``runs/signoff.csv``,
``run16.rst``).

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - what ran
   * - 1 (run 15)
     - 9207065
     - synthesis to the detailed route, from an empty build folder
       (``run15.rst``)
   * - 2 (run 17)
     - 7b624fc
     - the post-route repair, with V1 keepouts in its detailed route
   * - 3 (run 17)
     - 06ebf94
     - the route check (report only), finishing, GDS, views, the ECO
       revision with its GDS and views; ``signoff run --only`` as below

What changed from run 16
------------------------

- V1 keepouts (``flow/route_fix.tcl``): before each detailed route that
  draws the final wires (the post-route repair's route from scratch and
  the ECO's), every cell V1 cut that a cut on the M1 and M2 track grid
  could reach within 23 nm corner to corner gets a V1 obstruction grown by
  the difference between the deck's 23 nm (V1.S.2) and the technology
  LEF's 18 nm cut spacing; the obstructions are removed before the
  database is written. 17,315 of 422,699 cell cuts got one, in 10 s.
- A route check stage (``flow/route_check.tcl``) between the post-route
  repair and finishing runs the router's checker over the die and names
  each signal net that a marker finds against a supply net. The ECO
  reports the same check after its route.

Stages and starts
-----------------

The post-route repair was started five times; the fifth ran through:

- The first two starts carried two more changes, judged at the repair's
  global routes and taken out again (next section). The first was stopped
  within minutes, when a trial showed that a reroute could stop on
  DRT-1231 (below); the second was stopped once its global routes had
  been read, before its detailed route.
- The third was stopped within minutes, when the reroute moved from the
  repair into a stage of its own.
- The fourth was stopped after 2,059 s, in its detailed route, by a kill
  meant for a trial process beside it (``reports/runtime.rpt``: "Command
  terminated by signal 15").
- The fifth ran through (3,169 s, peak 30.0 GB, against run 16's
  2,570 s; trials ran beside it for its first half hour).

The route check stage ran three times on the same repaired database. The
first version rerouted the nets that it found (next sections); the
database that it wrote was dropped. The second reported only and passed
its input on as a file copy, which kept the input's date, so make took the
finished database as up to date; make was stopped when that showed, as
the ECO started. The third writes its database anew and is the one that
counts; finishing and every stage after it ran from it.

Trial: a wire-length limit and a larger hold margin in the repair
------------------------------------------------------------------

The first two starts of the post-route repair split wires over 100 um in their
first slew repair (``repair_design -max_wire_length 100``, for the
scan-enable slew that ``run16.rst`` traces to far-end wire resistance) and
kept 15 ps of hold margin in their second round (run 16 lost 9.7 ps of
hold between that round's estimate and the extraction). The second start's
log, against run 16's, which the fifth start repeated to the picosecond:

.. list-table::
   :header-rows: 1

   * - point in the repair
     - run 16 (and run 17)
     - trial
   * - first slew repair
     - 375 buffers in 438 nets
     - 948 buffers in 955 nets
   * - global routes after the first round
     - -178.5 ps, hold -35.2 ps
     - -346.4 ps, hold -47.4 ps
   * - hold repair of the second round
     - 419 endpoints, 365 buffers
     - 3,459 endpoints under 15 ps, 3,331 buffers
   * - nets on paths under 150 ps of slack, routed first
     - 440 (0.33%)
     - 1,359 (1.00%)
   * - global routes after the second round
     - -69.0 ps, hold +2.0 ps
     - -204.3 ps, hold +14.3 ps

Both changes cost setup at the point where the repair is judged: the
wire-length split alone made the first round's global routes 168 ps worse,
and the hold margin put nine times as many buffers on the die. The start
was stopped there, before its detailed route, and both changes were taken
out; the slew and hold misses stay as in run 16. Which of the two changes
made the -204.3 ps was not separated.

V1 keepouts
-----------

The repair's route from scratch with the keepouts took the same 20 passes
as run 16's, with nearly the same counts (61,251 violations after the
first pass against 61,243, then 11,531, 8,939, 453, and 0 after the
twentieth) and 1,700,860 um of wire (run 16: 1,700,856 um). A scan of the
final DEF against the cells' LEF cuts (the diagnostic of ``run16.rst``,
outside the flow) finds no router V1 cut within 23 nm corner to corner of
a cell's own V1 cut: run 16's final DEF had 5 such pairs, all at CLK pins
of ICGx6p67DC, one of them the V1.S.2 marker that sign-off reported.

Route check
-----------

On run 17's repaired route the router's checker reports 806 markers over
the die, and one signal net against a supply net: ``_014129_`` against
VDD at (153.903, 159.582) um on M4, the end-of-line and spacing violation
that run 16's sign-off routing check found at the same place. The
keepouts did not move that net's wires there.

The first version of the stage rerouted that net among the kept wires
(up to five attempts, each dropping and routing as well the net of the
pin that DRT-1231 named):

- The router stopped three times on pins of untouched nets that had no
  access point (DRT-1231): the SE pin of
  ``u_gmp_mapper.g_segment[3].segment[1]`` (net ``net3996``, 58 pins), the
  SE pin of ``u_gmp_mapper.f1_remain[2]`` (``net3655``) and the D pin of
  ``u_rx_pacer.g_loop[4].integ[5]`` (``_067332_``), all far from
  ``_014129_``. Running ``pin_access`` over every pin first and the route
  with ``-no_pin_access`` (a trial on run 16's database) stopped on the
  same first pin.
- The fourth attempt ran through its 64 passes and ended with 41
  violations, 14 of them shorts: 26 on the rerouted scan-enable net
  ``net3996`` against kept wires, and 10 on ``_014129_``, among them a
  metal spacing violation against VDD at the same place. The checker run
  after it reported 804 markers and no signal net against a supply net.
  The stage took 2,400 s (peak 25.7 GB).

The trial of the same reroute on run 16's repaired database, which had
been taken as the stage's proof, had ended the same way (41 violations
after 64 passes); its final count was read only after this run's stage had
run. A route with shorts is worse than the one miss it was meant to clear,
so that database was dropped. The stage now reports the check and passes the
repaired route on unchanged (193 s, peak 22.1 GB), and the miss stays
open: the router does not move kept wires, as the ECO found in run 13,
and a long net that it must take along crosses them.

Figures
-------

Flow reports at SS (setup) and FF (hold), 5% OCV. The final netlists of
both revisions are the same files as run 16's; only the routes differ.

.. list-table::
   :header-rows: 1

   * - point
     - run 16
     - run 17
   * - global routes after the repair's second round
     - -69.0 ps, hold +2.0 ps
     - the same
   * - detailed route after the repair
     - 61,243 after the first pass, 0 after the twentieth
     - 61,251 after the first pass, 0 after the twentieth
   * - final, extracted (``reports/final_timing.rpt``)
     - -74.6 ps (TNS -0.25 ns), hold -10.2 ps
     - -74.5 ps (TNS -0.25 ns), hold -10.2 ps
   * - ECO revision, final, extracted
     - -77.3 ps (TNS -0.34 ns), hold -8.8 ps
     - -82.7 ps (TNS -0.35 ns), hold -8.2 ps
   * - router V1 cuts within 23 nm of a cell's own V1 cut (DEF scan)
     - 5 (base)
     - 0 (base), 0 (ECO revision)
   * - post-route repair stage
     - 2,570 s, peak 29.9 GB
     - 3,169 s, peak 30.0 GB
   * - ECO stage
     - 2,475 s, peak 27.4 GB
     - 3,067 s, peak 27.6 GB (the router's checker added; the base's
       DRC and routing checks ran beside it)

The ECO revision's route (every signal net routed again, with the
keepouts) ended with no violation, and the router's checker on it reports
721 markers and no signal net against a supply net
(``eco_route_check.rpt``).

Sign-off checks
---------------

``signoff run --only`` on run 17's databases, each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - revision
     - check
     - verdict
   * - ``yarra_tcm``
     - drc (1,327 s)
     - passes on the deck's 128 sampled windows; its only failing item was
       the pending row ``yarra_tcm:drc``, which listed run 16's marker and
       is removed
   * - ``yarra_tcm``
     - routing (1,927 s)
     - open: the one M4 end-of-line keepout and spacing violation between
       VDD and ``_014129_`` at (153.904, 159.591) um, as in run 16
       (``yarra_tcm:routing``); 1.7009 m of wire
   * - ``yarra_tcm``
     - drc with ``--seed 2`` (1,688 s), another draw of 128 windows
     - fails: 2 markers of M7.W.3 (M7 width an even multiple of its
       minimum) at (156.62, 195.75) and (156.62, 195.49) um, the
       ``core_clk`` pin, which ``flow/floorplan.tcl`` places on M7 at
       0.064 um wide (twice the 0.032 um minimum); the default draw does
       not sample that window
   * - ``yarra_tcm_eco``
     - drc (2,137 s)
     - passes on the same 128 windows; its only failing item was the
       pending row ``yarra_tcm_eco:drc`` (run 16's marker), which is
       removed
   * - ``yarra_tcm_eco``
     - routing (1,442 s)
     - passes; 1.706 m of wire

What is left
------------

- Routing: the violation at the VDD via stack stays; rerouting the net
  among kept wires made shorts. Next: reroute it with its neighbours'
  wires dropped in a window round the marker, or keep the router's line
  ends off the supply vias' M4 pads during the route.
- DRC: the ``core_clk`` pin's width (M7.W.3, found with ``--seed 2``);
  an odd multiple of the M7 minimum in the floorplan, which reruns every
  stage.
- The full ``make signoff SIGNOFF_ARGS=--record`` of this commit, on this
  build folder, for the record of every check and the own checks.
- Setup, hold, slew and the clock tree are as in run 16 (``run16.rst``).
