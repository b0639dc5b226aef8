Run 15: reset register copies, leaf sizing, repair margins
==========================================================

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
9207065 with an empty build folder, started at 16:36 beside the second part
of run 14's sign-off step. It answers run 14's misses with five changes:

- Each retimed reset register (``rst_n_q``) with more than 128 loads is
  copied after global placement, one copy for each group of at most 48
  loads, placed at the group's centre (``flow/place_resets.tcl``). Run 14's
  worst path was the receive delineator's reset, which reached 655 loads
  over the south strip through 134 buffers and inverters; 190 of its 211
  failing endpoints lay behind it.
- Clock leaf drivers step up a size at 50 ps of estimated slew at SS, not
  70 ps (run 14: 370 clock pins over 60 ps at TT).
- The post-route repair's round on global routes repairs with a 40 ps setup
  margin and a 20% slew and capacitance margin (run 14 lost 35 ps from that
  round's estimate to the extracted route).
- The repairs at global route and after the route run ``repair_design``
  with the test controls free, so that the scan enable's nets are repaired
  too (commit 1212f9b).
- The clock trunks are three times the minimum width, for M4.W.3
  (commit 1212f9b).

Figures
-------

Flow reports at SS (setup) and FF (hold), 5% OCV.

.. list-table::
   :header-rows: 1

   * - stage
     - run 14
     - run 15
   * - placement, ideal clocks
     - +37.3 ps
     - +87.1 ps
   * - reset register copies
     -
     - 61 copies in 7 units: 15 each in the delineator and the mapper, 7
       each in the demapper, both counter banks and the pacer, 3 in the
       transmit buffer
   * - after the tree, placement parasitics
     - -77.7 ps, hold +2.1 ps
     - -57.0 ps (the transmit counter bank's macro input), hold +3.6 ps
   * - global route, after its repair
     - -181.1 ps (TNS -20.6 ns), hold -0.8 ps, overflow 2
     - -74.0 ps (``u_tx_buffer.head`` to ``ram_wdata``), hold -6.9 ps,
       overflow 4
   * - detailed route
     - 60,597 after pass 1, 0 at the end, 3,039 s
     - 60,009 after pass 1, 3 from pass 23 to 64, 0 at the end; 3,809 s,
       peak 23.8 GB (beside run 14's sign-off for its first hour)
   * - extracted, before the post-route repair
     - -219.0 ps, hold -10.1 ps, 2,024 slew pins
     - -110.3 ps, hold -21.6 ps, 1,779 slew pins
   * - global routes after the repair's first round
     - -164.9 ps, hold -24.6 ps
     - -166.0 ps, hold -21.2 ps
   * - global routes after the second round
     - -96.1 ps, hold +5.1 ps
     - -235.0 ps, hold +4.8 ps
   * - final, extracted
     - -131.2 ps (TNS -11.3 ns), hold -2.6 ps
     - -289.1 ps (TNS -14.5 ns), hold -4.4 ps; 132 endpoints fail, 123 of
       them ``u_tx_buffer.ram_wdata``; 257 slew pins
   * - post-route repair (two rounds, route from scratch)
     - 4,351 s, peak 29.9 GB
     - 2,524 s, peak 29.8 GB

What the figures say
--------------------

The reset copies did what they were for: no path from a retimed reset is
among the failing endpoints at any stage, and the global-route figure rose
from -181.1 to -74.0 ps.

The post-route repair made this run worse. From -110.3 ps extracted, its
first round and the global route of every net read -166.0 ps, and its
second round (with the new margins) -235.0 ps; the final extraction reads
-289.1 ps. Every failing path now runs from the transmit buffer's head
pointer (``u_tx_buffer.head``) through the select of the staging queue to
the write register: a BUFx2 that synthesis put on the select
(``u_tx_buffer._75106_``) drives 62.2 fF at 363 ps of slew (205 ps), and a
wire buffer after it (``wire10048``) adds 262 ps. The repairs inserted
buffers along that net but never resized its driver. The launch register
is also clocked 81 ps after the write register (325.8 against 244.5 ps),
the skew that the clock report finds at the staging queue's entries in run
14. Which of the two rounds' changes (the margins, or the scan enable's
nets freed in both) turned the repair from a gain into a loss was not
separated.

The scan enable's slew was not repaired: 148 SE pins still read over the
limit (up to 749 ps at ``u_rx_buffer.u_capture_gate.u_icg_clone30/SE``),
on nets such as ``net4604``, a BUFx24 wire buffer with 22 loads over
97 x 41 um. Freeing the test controls around ``repair_design`` did not make
it buffer these nets; the cause was not found.

ECO revision
------------

The ECO stage ran on run 15's final database as on run 14's: 162 cells
added (120 beside their connections, 42 in the ECO room), none moved, 27
removed, 313 nets changed, every signal net routed again (2,355 s, peak
27.5 GB); its final report reads -289.2 ps of setup and -4.3 ps of hold,
the base's. Its GDS, views and synthesis (317 s) followed.

Sign-off
--------

``make signoff`` reached its sign-off step at 19:54, with every stage of
both revisions finished, and was stopped there: the session's landing time
left no room for the two sign-off runs of about two hours. From 19:10,
``signoff run signoff/yarra_tcm.toml -j 4`` had been run by hand in the same
clone on the base, with its own output folder and no ``--record``:

.. code-block:: text

   PASS  size, structure, design, bench, crossings, coverage, placement, grid, equiv (814 s), rtl (1913 s)
   PASS  macros, ir, mutants, parasitics, corners, exceptions, constrained, sdc, routing (6456 s), goals, faults
   OPEN  drc          fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (216.32, 157.31), at a V1 of clknet_delay4149 in the DEF
                      (no M4.W.3 marker; the deck ran on 128 of the die's 640 windows)
   OPEN  electrical   fail slew/func/SS: 243 pins over (210 at TT, 223 at FF); worst u_rx_buffer.u_capture_gate.u_icg_clone30/SE 0.7391 ns
   OPEN  slack        fail setup/func/SS: -0.28907 ns, u_tx_buffer.head[0] to u_tx_buffer.ram_wdata[181]; 131 of 56862 endpoints miss, by 14.45 ns in all
                      fail setup/func/TT: -0.012855 ns, the same path, 1 endpoint
                      fail hold/func/FF: -0.003491 ns, u_tx_buffer.g_entry[6].data[454] to u_tx_buffer.ram_wdata[454]; 5 endpoints
   OPEN  clocks       fail slew/func/TT: 124.79 ps (at most 60), u_rx_counters.low_sum[16]/CLK; 61 of 27244 pins over
   FAIL  record       the figures differ from runs/signoff.csv of that commit (run 12's record): expected, as the run was not recorded
   figures: cell_area_um2=21571 wire_length_um=1.7022e+06 power_mw=143.39 setup_slack_ns=-0.28907 hold_slack_ns=-0.003491

``make clock-report`` on the same database: insertion 375.7 ps at SS (run
14: 432.1 ps), skew 116.1, 108.1 and 106.7 ps at SS, TT and FF (run 14:
166.1, 144.9 and 142.5 ps), the latest sink ``u_transcoder.body_data[86]``.
The equivalence and RTL checks pass with the 61 reset copies. The other own
checks and the ECO revision's sign-off were not run on run 15.

Run 15 therefore improves the clock tree (still over its limits), the
clock slew at TT (61 pins against 370), the slew count (243 against 1,046)
and the DRC (no M4.W.3), and is worse than run 14 on setup (-289.1 against
-131.2 ps). Run 14 stays the release.
