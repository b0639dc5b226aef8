Run 18: route edits at the VDD via stack and the clock pin, and the sign-off step
=================================================================================

Run 18 is the flow of commit 8586516 in run 17's build folder (a copy of
run 16's, which continued run 15's, started empty on commit 9207065). The
commit adds a route edit stage (``flow/route_edit.tcl``) ahead of the route
check, so make ran the route edit and the route check, finishing, GDS,
views, the ECO revision with its GDS and views, and then the sign-off step
with its own checks (``make signoff SIGNOFF_ARGS=--record``). It is not a
run from an empty build folder: the stages up to the post-route repair ran
on earlier commits whose inputs to them are the same by checksum.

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
       (``run17.rst``)
   * - 3 (run 18)
     - 8586516
     - the route edit and route check, finishing, GDS, views, the ECO
       revision with its GDS and views, ``signoff run`` of both revisions
       and the own checks (``make signoff SIGNOFF_ARGS=--record``)

What changed from run 17
------------------------

A route edit stage (``flow/route_edit.tcl``) reads the repaired route and
writes the database that the route check reads. Each edit checks that the
shapes it changes are where the repaired route put them, and stops the
stage otherwise.

Edit 1, ``_014129_`` at the VDD via stack. The geometry read from the
repaired database (the net's wire and the supply shapes round the marker):

- The net runs east on the M4 track at y = 159.612 um. A VDD via stack
  (VIA45 with its M4 pad from x = 153.792 to 153.912 um, reaching 7 nm
  below the track) blocks the track, so the router stepped under it by M3
  and M2: down at x = 153.729 um, along M2 at y = 159.759 um, and up again
  at x = 153.981 um.
- The VIA34 back up to M4 at x = 153.981 um has its M4 line end at
  153.961 um, 32 nm east and 24 nm south of the line end of
  ``u_gmp_mapper.scrambled[492]`` on the track above. That breaks the M4
  corner spacing (40 nm, ``LEF58_CORNERSPACING``).
- The router met the corner with two M4 patches that carry the line end
  west to 153.903 um, into the VDD pad's end-of-line keepout
  (``LEF58_EOLKEEPOUT``, ``LEF58_SPACING ENDOFLINE``): the marker that
  sign-off reported in runs 16 and 17. No line end between the pad and the
  other net's line end meets both rules.

The edit moves the jog's east leg one M3 track east (x = 154.017 um: the
end of the M2 jog, the M3 leg, both of its vias and the start of the M4
wire, 6 points) and drops the two patches.

Edit 2, the ``core_clk`` pin. ``flow/floorplan.tcl`` places it on M7 at
64 nm, twice the M7 minimum, which M7.W.3 forbids (run 17, ``--seed 2``).
The edit draws it at the 32 nm minimum, as every other pin of the block,
round the same centre; the route's VIA67 and its 32 nm M7 pad lie inside
it. The floorplan still draws 64 nm: moving the width there reruns every
stage, and the edit would then stop the route edit stage (it checks for
the 64 nm pin).

Trials on run 17's repaired database
------------------------------------

The router's checker (``drt::check_drc -box``) on a window of 8 x 5 um
round the marker, before and after each trial edit, each after in a
session of its own (the checker reads a route once a session: a check in
the same session after an edit reported the markers from before it):

.. list-table::
   :header-rows: 1

   * - trial
     - markers in the window
   * - none (run 17's repaired route)
     - 2: metal spacing and end-of-line keepout, ``_014129_`` against VDD
       at (153.903, 159.582) um on M4
   * - the two patches dropped
     - 1: corner spacing, ``_014129_`` against
       ``u_gmp_mapper.scrambled[492]`` at (153.929, 159.624) um on M4
   * - the patches dropped and the jog's east leg one M3 track east
     - none

Each window check took about 20 s and 2.3 GB.

Checks seen failing
-------------------

- The route edit stage run on an already edited database (its input
  linked to the edited one): it stops with "the checker finds no marker of
  _014129_ against VDD in its window; the route has changed".
- The route check stage run on the unedited repaired database (linked as
  its input): it stops with "2 markers of _014129_ in the window of its
  route edit", naming the metal spacing and end-of-line markers against
  VDD.

Figures
-------

.. list-table::
   :header-rows: 1

   * - point
     - run 17
     - run 18
   * - the router's checker over the die (route check stage)
     - 806 markers, 1 signal net against a supply net (``_014129_``)
     - 804 markers, no signal net against a supply net
   * - final, extracted (``reports/final_timing.rpt``)
     - -74.5 ps (TNS -0.25 ns), hold -10.2 ps
     - -74.5 ps (TNS -0.25 ns), hold -10.2 ps
   * - ECO revision, final, extracted
     - -82.7 ps (TNS -0.35 ns), hold -8.2 ps
     - -82.7 ps (TNS -0.35 ns), hold -8.2 ps
   * - ECO revision: the router's checker after its route
     - 721 markers, no signal net against a supply net
     - 721 markers, no signal net against a supply net
   * - route edit and route check stages
     - 193 s (route check, peak 22.1 GB)
     - 275 s for the route check (peak 22.1 GB), under a minute for the
       edit
   * - finishing, GDS, views
     - about 520 s
     - 631 s
   * - ECO stage
     - 3,067 s, peak 27.6 GB
     - 3,023 s, peak 27.6 GB (the DRC check below ran beside it)

The ECO revision routes every signal net again from its global routes, so
edit 1 does not reach it; it keeps the narrowed ``core_clk`` pin, which
it takes from the base's final database.

Sign-off
--------

Before the sign-off step, ``signoff run --only drc --seed 2`` on the
base's new GDS (1,707 s, in a folder of its own): passes; the window that
held run 17's two M7.W.3 markers on the ``core_clk`` pin has none.

``make signoff SIGNOFF_ARGS=--record`` on this build folder (both
revisions side by side, four jobs each; the base's routing check, the
last, ended at 8,045 s, and the make started at 09:31 and reached the
sign-off step after the ECO's views, at about 10:45):

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - what failed or is open
   * - ``yarra_tcm``
     - SIGNOFF FAIL (25 passed)
     - routing fails only on its pending row: every item of the check
       passes (0 violations of the technology LEF's rules, 0 opens in
       132,303 signal nets, 0 shorts, 1.7009 m of wire), and the row
       ``yarra_tcm:routing``, which listed the miss at the VDD via stack,
       had nothing left under it ("nothing fails under the pending row
       yarra_tcm:routing: remove the row"). The row should have been
       taken out before the step, once the window check had passed; it is
       removed after it. Open as pending: slack, clocks, electrical
   * - ``yarra_tcm_eco``
     - SIGNOFF OPEN (26 passed)
     - open as pending: slack, clocks, electrical; routing and DRC pass

Every other check passes in both revisions, DRC on the deck's default
draw of windows included (and the ``--seed 2`` draw above). Figures of
the sign-off step (``runs/signoff.csv``, written by ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``yarra_tcm``
     - ``yarra_tcm_eco``
   * - setup at SS
     - -74.5 ps on 8 of 56,862 endpoints (TNS -0.25 ns),
       ``u_tx_buffer.head[2]`` to ``u_tx_buffer.ram_wdata[205]``
     - -82.7 ps on 14 of 56,869 (TNS -0.35 ns), the same path
   * - hold at FF
     - -7.7 ps on 11 endpoints, ``u_transcoder.body_data[147]`` to the
       staging queue
     - -5.7 ps on 11, the same path
   * - slew pins over the limit (SS, TT, FF)
     - 691, 288, 306; worst 663 ps at an SE pin of the receive buffer's
       copied capture gates
     - 665, 258, 275; worst 650 ps, the same pin
   * - capacitance
     - 1 pin, ``hold10484/Y``, 25.65 fF against 23.04 fF
     - 1 pin, the same, 25.59 fF
   * - clock slew at TT
     - 100 of 27,244 pins over 60 ps, worst 104.4 ps at
       ``u_rx_counters.low_sum[16]``
     - 96 of 27,245, worst 107.4 ps, the same pin
   * - routing
     - 0 violations, 1.7009 m of wire
     - 0 violations, 1.7060 m of wire
   * - IR drop, power at TT
     - 1.42%, 143.35 mW
     - 1.42%, 143.42 mW

Own checks (``scripts/own_checks.sh`` in the same make): reset_sim,
scan_sim (16 chains, 27,240 flops), slvt_share (14.64%) and outline pass
for the base, and eco_reset_sim and eco_scan_sim for the ECO revision;
clock_tree fails as in run 16: 381.7 ps of insertion at SS, skew 121.0,
114.5 and 114.2 ps at SS, TT and FF (run 16: 121.0, 114.7 and 114.3 ps),
listed as pending.
The fault demonstration of each own check ran after them in the same make
(``make own-check-faults``), and each check failed on its faulty copy, as
it must. The make ended with an error because ``yarra_tcm``'s verdict was
FAIL.

The layout picture (``make picture-final``, ``yarra_tcm_final.png``) drawn
from run 18's final DEF is byte-identical to run 17's: the edits move
shapes by 36 nm, below a pixel of the picture.

After the sign-off step: run 19, and edit 1 where its miss is absent
---------------------------------------------------------------------

Run 19 started ``make signoff SIGNOFF_ARGS=--record`` on commit 8586516
from an empty build folder, in a clone of its own. Its synthesis is
byte-identical to run 15's, but its placement is not: ``3_place.v``
declares the reset copies' nets in another order (``rst_n_q_copy1_qn``
where run 15 has ``rst_n_q_copy2_qn``), and its DEF lists the copies'
pins in another order. The placement script of runs 15 and 19 has the
same checksum. A likely cause, not tested: ``flow/place_resets.tcl``
removes the buffers and nets of each reset tree in the order of
``lsort -unique`` over their object handles, whose text holds a memory
address, so the order of removal, and the ids that the copies then take,
can change from one session to the next. Fixing it changes the placement
script and reruns every stage, so it is left for the next run that starts
there.

A route that grows from another placement need not hold the miss that
edit 1 was drawn for, and edit 1 then stopped the stage. From commit
8d05b91 on, edit 1 applies only where the router's checker finds its
marker (``_014129_`` against VDD in its window); where it finds none, the
stage reports that and goes on. Where the marker is there but the net's
shapes differ from the ones the edit was drawn for, the stage still
stops. Edit 2 is unchanged. Seen on three inputs, each linked as the
stage's input in a folder of its own:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - run 17's repaired route with the two M4 patches of ``_014129_``
       written twice (4 patches)
     - stops: "_014129_ has 6 points and 4 patches ... where the edit was
       drawn for 6 and 2; the route has changed"
   * - the trial's edited route (jog moved, ``core_clk`` pin 64 nm)
     - passes: "edit 1 not applied: the checker finds no marker of
       _014129_ against VDD in its window"; edit 2 narrows the pin
   * - run 18's edited route (``core_clk`` pin already 32 nm)
     - edit 1 not applied, then stops at edit 2: "the core_clk pin is 32
       wide on M7; the edit was drawn for twice the M7 minimum"

On run 18's route the change does nothing: the marker is there, and the
edit applies as before.

What is left
------------

- The sign-off record of a run from an empty build folder on the commit
  handed over. Run 19 started one, on commit 8586516 in a build folder of
  its own, once this run's sign-off step had ended, and took its clone to
  commit 8d05b91 during its detailed route (the change touches only the
  route edit stage, which had not run). Its stages so far: synthesis
  246 s, floorplan and grid 41 s, placement 536 s, clock tree and repair
  412 s, global route 783 s; it was in its detailed route (60,603
  violations after the first pass) when this record was committed. Its
  end is recorded in ``run19.rst``.
- Setup, hold, slew, clock slew and the clock tree are as in run 16 (the
  same netlist and tree): listed in ``signoff/pending`` with their
  attempts.
- The floorplan still draws the ``core_clk`` pin 64 nm wide; the route
  edit narrows it. Moving the width into the floorplan reruns every stage
  and means taking edit 2 out of the route edit stage.
