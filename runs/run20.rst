Run 20: the output reset mend, from an empty build folder
=========================================================

Run 20 builds both revisions from an empty build folder after the RTL mend
of commit aa5b82b, in a clone of its own at eight threads (detailed routes
at fourteen). It started as ``make signoff SIGNOFF_ARGS=--record``; the
sign-off step then ran by hand (How it ran). On 2026-12-27
``make signoff SIGNOFF_ARGS=--record`` ran again as one command on the kept
build folder, at commit 78bab32, and redid only the sign-off step
(Sign-off, make signoff on the kept build folder).

Cause and fix
-------------

The ready outputs come from the retimed reset register (``rst_n_q``),
which falls at the first ``core_clk`` edge after ``core_rst_n`` falls. The
registers of ``line_tx_valid`` (with ``line_tx_sof`` and ``line_tx_cm``) in
``tcm_gmp_mapper`` and of ``client_rx_valid`` in ``tcm_scrambler`` were
cleared only by the synchronous reset under ``rst_n_q``, one edge later, and
at the first edge still loaded the pipeline's valid. A slot request
sampled eight edges before the fall was therefore answered, and a receive
group left, while the core was in reset and both ready outputs were low.
The bench did not see it: its per-edge reset check began four edges into
the reset.

Commit aa5b82b loads the four registers from their valid ANDed with the
unit's ``rst_n`` input, the reset synchronizer's output, which falls with
the pin. Commit 1bf7f13 checks every output from the first edge that
samples the reset and adds to ``test=resets`` twelve resets that fall just
after an edge whose next edge loads a slot answer. On seed 1 an answer was
due at that edge in all twelve (four frame starts) and a receive group in
five. On the RTL before the mend (``tests/faults/reset_answer_late.patch``,
now a ``[[fault]]`` of the sign-off configuration) ``test=resets`` fails at
every one of the twelve, and ``test=apb`` and ``test=bursts`` fail on the
tightened per-edge check.

The RTL change reruns every stage, so this run builds both revisions again
from synthesis. No flow script, constraint or ECO patch changed.

How it ran
----------

Make ran every stage of both revisions in one session, on commit aa5b82b
to the global route; the clone then took commits up to 05d3e67, which
change the bench, the sign-off configuration's faults, documents and the
CI target, none of them a stage input. The sign-off step did not run as
``make signoff``'s recipe. A from-empty run now takes about six and a
half hours, longer than a session can wait for, so the base's
``signoff run signoff/yarra_tcm.toml -j 4 --record`` was started by hand as
soon as the base's views were written (14:28), beside the ECO stage, and
make was stopped when its recipe began, after the ECO revision's views and
synthesis; the ECO's ``signoff run signoff/yarra_tcm_eco.toml -j 4
--record`` then started by hand. Each ran in its own ``--out`` folder.

Stages
------

From ``reports/runtime.rpt`` of each revision (wall time, peak resident
memory by ``/usr/bin/time``). The detailed route shared the machine with a
CI run of 8 jobs and the bench, coverage and mutant checks for 30 minutes,
and the ECO stage with the base's sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak
     - figures (flow reports)
   * - synthesis
     - 241 s
     - 0.7 GB
     - 118,243 cells in ``reports/synth_area.rpt`` (sign-off's count 118,233)
   * - floorplan, grid
     - 14 s, 12 s
     - 0.6 GB
     -
   * - placement
     - 656 s
     - 3.8 GB
     - +79.3 ps; 61 reset register copies
   * - clock tree, repair
     - 194 s, 243 s
     - 2.6 GB
     - latest register 304.8 ps placed after two skew passes; +41.1 ps
       setup, +4.0 ps hold after the repair
   * - global route
     - 923 s
     - 5.1 GB
     - -86.1 ps (TNS -0.86 ns), hold -4.7 ps; overflow 11 (7 on M4, 4
       on M6) at the 0.25 derate after the repair's incremental route
   * - detailed route
     - 4,337 s
     - 24.3 GB
     - 61,623 violations after the first pass, 12,021 after the second,
       0 after its 51st iteration
   * - post-route repair
     - 4,095 s
     - 29.8 GB
     - extracted before: -110.9 ps, hold -9.2 ps, 1,919 slew misses;
       after two rounds, on its own estimate: -64.8 ps, hold +1.9 ps;
       its route from scratch: 60,740 violations after the first pass,
       0 after its 12th iteration
   * - route edit, route check
     - 20 s, 301 s
     - 21.6 GB
     - edit 1 not applied ("the checker finds no marker of _014129_
       against VDD in its window"), edit 2 narrows the ``core_clk`` pin
       to 32 nm; the router's checker over the die: 879 markers, no
       signal net against a supply net
   * - finishing, GDS, views
     - 226 s, 169 s, 254 s
     - 3.9 GB
     - final, extracted (``reports/final_timing.rpt``): -74.7 ps
       (TNS -0.53 ns), hold -13.7 ps
   * - ECO revision
     - 3,563 s
     - 27.3 GB
     - 162 cells added, 0 moved, 27 removed, 314 nets; its route:
       60,326 violations after the first pass, 0 after its 18th
       iteration; the router's checker: 810 markers, no signal net
       against a supply net; final, extracted: -65.8 ps (TNS -0.36 ns),
       hold -14.5 ps
   * - ECO GDS, views, synthesis
     - 145 s, 208 s, 345 s
     - 3.7 GB
     -

Sign-off
--------

The base's ``signoff run signoff/yarra_tcm.toml -j 4 --record`` ran from
14:28 to 16:22 (6,852 s; routing, the last long check, at 6,684 s), the first hour beside the ECO stage. Make reached its
sign-off recipe at 15:38:52, after the ECO's views and synthesis, and was
stopped there (its two runs had started 10 s before), so that the base
would not run twice; the ECO's
``signoff run signoff/yarra_tcm_eco.toml -j 4 --record`` started at
15:39. It had not ended when this record was written (16:45): 15 of
its checks had passed and slack and electrical were open, while routing,
DRC, LVS, IR drop, crossings, clocks, SDC, ports, exceptions, macros,
faults and goals had not reported. The session's end stopped it.

make signoff on the kept build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-27 the clone took commit 78bab32 (run records, README and the
reason text of ``signoff/pending``; no stage input changed) and ran
``make signoff SIGNOFF_ARGS=--record`` as one command on the kept build
folder, from 17:23:36. Make found every stage up to date by its input
checksums and ran only the sign-off recipe: both ``signoff run ... -j 4
--record`` side by side (the base's ended after 6,280 s of routing, the
ECO's after 6,208 s; both done at 19:10:51), then
``scripts/own_checks.sh`` and ``make own-check-faults``. Make ended with
exit status 0 after 2 h 4 min 44 s (7,484 s; peak resident memory of one
process 20.2 GB). The base's figures equal those of the hand-started run
above in every row of ``runs/signoff.csv``; the ECO revision's rows come
from this run.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
   * - ``yarra_tcm``, hand-started
     - SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record (17 figures written to ``runs/signoff.csv``)
   * - ``yarra_tcm_eco``, hand-started
     - not ended; 15 passed (size, structure, bench, design, coverage, frozen, equiv, placement, power, parasitics, corners, grid, rtl, gatesim, mutants), open: slack, electrical
   * - ``yarra_tcm``, ``make signoff``
     - SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
   * - ``yarra_tcm_eco``, ``make signoff``
     - SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record (18 figures written to ``runs/signoff.csv``); routing, DRC, LVS, IR drop, crossings, SDC, ports, exceptions, macros and goals pass

Figures (the check lines of ``make signoff``'s two runs, and
``runs/signoff.csv``), against run 19's on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - figure
     - ``yarra_tcm``, run 20
     - ``yarra_tcm_eco``, run 20
     - ``yarra_tcm``, run 19
   * - setup at SS
     - -74.7 ps on 18 of 56,805 endpoints (TNS -0.53 ns),
       ``u_transcoder.body_channel[1]`` to the enable of
       ``u_tx_buffer.g_entry[2].u_gate.u_icg_clone4``
     - -65.8 ps on 12 of 56,812 (TNS -0.37 ns), the same path
     - -129.7 ps on 37 (TNS -0.86 ns), ``u_tx_buffer.head[0]`` to
       ``u_tx_buffer.ram_wdata[209]``
   * - hold at FF
     - -15.4 ps on 22 endpoints (TNS -0.07 ns),
       ``u_descrambler.plain_data[259]`` to ``u_transcoder.t1_slot[251]``
     - -16.4 ps on 25 (TNS -0.09 ns), the same path
     - -12.5 ps on 19
   * - slew pins over the limit (SS, TT, FF)
     - 637, 225, 266; worst 549.7 ps at the SE pin of
       ``u_rx_buffer.u_capture_gate.u_icg_clone24``
     - 631, 220, 239; worst 570.7 ps, the same pin
     - 645, 208, 227; worst 641.5 ps
   * - capacitance
     - no pin over
     - no pin over
     - 1 pin, ``hold10123/Y``, 23.6 fF
   * - clock slew at TT
     - 88 of 27,244 pins over 60 ps, worst 120.6 ps at
       ``u_tx_buffer.g_entry[4].data[479]``
     - 87 of 27,245, worst 120.2 ps, the same pin
     - 85 pins, worst 130.3 ps
   * - cell area, wire, power at TT
     - 21,415.1 um2, 1.672 m, 142.1 mW
     - 21,430.4 um2, 1.675 m, 142.1 mW
     - 21,519.5 um2, 1.702 m, 143.4 mW

Own checks (``bash scripts/own_checks.sh`` on the build folder, 15:39 to
15:52, then ``make own-check-faults``, 422 s): reset_sim and scan_sim pass
on the base's final netlist (16 chains, 27,240 flops; chains 0 to 14 hold
1,810 or 1,811 flops, chain 15 87), slvt_share passes (14.50%, 18,771 of
129,418 logic cells), outline passes (die 313.200 x 195.750 um, 52.02%
starting utilization), and clock_tree fails: 371.9 ps of insertion at SS
(limit 350) at ``u_rx_buffer.rd_data[411]``, and 114.4, 109.7 and 109.5
ps of skew at SS, TT and FF (limit 80) from ``u_tx_counters.rd_data[2]``
to the same register; the ten macro clock pins lie within the window.
These are the best clock tree figures so far (run 15: 375.7 ps and
116.1/108.1/106.7 ps). The ECO revision's reset_sim, scan_sim (27,241
flops) and frozen check pass. The summary line is "OWN CHECKS PASS or
OPEN" (clock_tree open under its pending row), and each own check then
failed on its faulty copy, as it must. ``make signoff``'s own checks on
the kept build folder gave the same figures and the same summary line,
and each own check again failed on its faulty copy (19:10:51 to 19:28:20,
1,049 s with the faults).

A second DRC draw, ``signoff run signoff/yarra_tcm.toml --only drc --seed 2
-j 4`` in its own ``--out`` folder, ran on the base's GDS after
``make signoff`` (1,058 s): it passes on the 128 of the 640 windows that
seed 2 draws. The same draw of the ECO revision's GDS
(``signoff/yarra_tcm_eco.toml``, 1,055 s) passes too.

The layout picture (``make picture-final``, ``yarra_tcm_final.png``) is
drawn from this run's final DEF.

What it shows
-------------

The mend shows in no miss: none of the four output registers is on the
worst paths that the base's sign-off reports list (15 per corner, setup
and hold), and the new worst setup path (from the
transcoder's body channel to a transmit staging entry's clock gate)
comes from another placement, as every rebuild gives (run 19's record).
Setup lies within 0.2 ps of run 18's best, the clock tree is the best so
far, the capacitance miss is gone, and hold at FF is 3 ps worse than
run 19's. What stays open is what was open before: setup, hold, slew and
clock slew, and the clock tree's insertion and skew.
