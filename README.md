# Yarra-TCM

Yarra-TCM is the 40GbE transcoding mapper slice of a 500G OTN muxponder. It
carries five 40GBASE-R clients each way between the client PCS on its west
edge and the ODU framer on its east edge: transmit descrambles each client's
66b blocks, transcodes them into 1027b units and maps them into OPU3 payload
words with GMP; receive strips the stuff, delineates the units, restores and
rescrambles the blocks and paces each client at its recovered rate. One
time-shared datapath serves each direction, with four 256x128 SRAMs per
direction and two 32x46 counter SRAMs. The block is implemented flat in ASAP7
at 1.0 GHz.

![Finished layout of run 20, the build from an empty build folder of the commit handed over](runs/yarra_tcm_final.png)

## Release run

**Release 1.0 is commit 9c2bc1c** (tag `release-1.0`), made by run 14:
one `make signoff SIGNOFF_ARGS=--record` from an empty build folder
(`runs/run14.rst`, which gives the commit on which each stage ran, and the
sign-off step, which was cut by a session's end and run again on the same
build folder and commit). Every stage of both revisions ran, both
databases are routed with no violation, and its record is
`runs/signoff.csv` at that commit. **The block is not signed off**: `signoff run` gives
SIGNOFF FAIL for `yarra_tcm` (DRC: two M4.W.3 markers on a clock trunk;
open: setup, hold, slew and clock slew) and SIGNOFF OPEN for
`yarra_tcm_eco` (open: the same setup, hold, slew and clock slew); the own
checks pass except the clock tree (open). Every miss is listed in
`signoff/pending` with its best figure and cause.

**The commit handed over carries the RTL of commit aa5b82b** (the output
valid registers take a core reset at the ready outputs' edge) **and the
flow of run 19, which run 20 built from an empty build folder**
(`runs/run20.rst`). Make ran every stage of both revisions. On that build
folder, `make signoff SIGNOFF_ARGS=--record` then ran as one command at
commit 78bab32 and, with every stage up to date by its input checksums,
redid only the sign-off step: both `signoff run` commands, the own checks
and their faults, in 2 h 5 min, exit status 0. Later commits change only
run records, this README and the reason text of `signoff/pending`.
`yarra_tcm` and `yarra_tcm_eco` each give SIGNOFF OPEN (25 passed; open:
setup, hold, slew and clock slew); DRC, LVS, routing, IR drop, equivalence
and every other check pass for both, and their record is
`runs/signoff.csv`. The own checks pass except the clock tree (open).
**The block is not signed off.** Every miss stands in `signoff/pending`
with the figure of run 20 and the best before the mend. Release 1.0 stays
commit 9c2bc1c, whose RTL answers a request in flight at a core reset's
first edge.

## Targets and results

Figures below come from run 20, the build of the commit handed over from an
empty build folder, unless they name another run (CHANNELS = 5). Sign-off
figures are from the base's `signoff run` in `make signoff` on that build
folder, own checks from its `scripts/own_checks.sh`. Runs 19 and earlier ran on
the RTL before the mend of aa5b82b; runs 16 to 18 share one netlist and
clock tree.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.000 ns, 5% OCV, 30 ps uncertainty | no negative slack | -74.7 ps on 18 of 56,805 endpoints (TNS -0.53 ns), `u_transcoder.body_channel[1]` to the enable of a copied clock gate of `u_tx_buffer.g_entry[2]` (open; before the mend: run 18 -74.5 ps on 8, run 19 -129.7 ps on 37, run 14, release 1.0, -131.2 ps on 211) | `signoff run` |
| hold at FF, 8 ps uncertainty | no negative slack | -15.4 ps on 22 endpoints (TNS -0.07 ns), `u_descrambler.plain_data[259]` to `u_transcoder.t1_slot[251]` (open; run 18: -7.7 ps on 11; run 19: -12.5 ps on 19; run 14: -4.2 ps on 3) | `signoff run` |
| client throughput, five clients | at least 206.0 Gb/s | 206.21 Gb/s (bench 16 of 16) | `signoff run` (bench) |
| clock insertion delay | at most 350 ps at SS | 371.9 ps at SS, at `u_rx_buffer.rd_data[411]` (open; run 15: 375.7 ps; run 19: 401.6 ps; run 14: 432.1 ps) | `make clock-report` |
| clock skew, all sinks with the 10 macro clock pins | within 80 ps | 114.4 ps at SS, 109.7 ps at TT, 109.5 ps at FF, from `u_tx_counters.rd_data[2]`; the macro pins lie within the window (open; run 15: 116.1, 108.1 and 106.7 ps; run 19: 141.6, 139.0 and 140.6 ps; run 14: 166.1, 144.9 and 142.5 ps) | `make clock-report` |
| SLVT share | at most 32% of cells | 14.50% of logic cells (18,771 of 129,418) | `make slvt-share` |
| outline | 1.6:1 from 52% starting utilization | 1.6000:1, 52.02%, die 313.200 x 195.750 um as `signoff/outline.toml` | `make outline-check` |
| scan | 16 chains, 0 to 14 within 5% | 16 chains; a pattern shifts through all 27,240 flops (27,241 in the ECO revision); chains 0 to 14 hold 1,810 or 1,811 flops and chain 15 87 | `make scan-sim` |
| four-state reset | no output unknown after reset | passes, 16 outputs known | `make reset-sim` |
| size | about 50,000 placed instances (estimate) | 118,233 cells at synthesis; size passes | `signoff run` (size) |
| global-route overflow at the 0.25 derate | none | 11 (7 on M4, 4 on M6) after the global-route repair (run 19: 1); none in the post-route repair's global route (run 19: 4) | flow reports |
| detailed routing | no violation | none by the router's count, in the route (0 after its 51st iteration) and in the route from scratch after the repair (0 after its 12th); the router's checker over the die finds no signal net against a supply net (879 markers between signal nets, which sign-off's routing check does not report; their cause is not found) | flow reports |
| DRC | no violation beyond a stock block's | passes on the deck's default draw of windows (128 of 640), and on a second draw (`signoff run ... --only drc --seed 2`, 1,058 s) of run 20's GDS; on run 19's and run 18's the second draw passed too, and in run 17 it found 2 markers of M7.W.3 on the 64 nm `core_clk` pin that the route edit now draws at 32 nm | `signoff run` (drc) |
| LVS | every pin on its net | passes | `signoff run` (lvs) |
| routing | no open, no short, the technology LEF's rules | passes: 0 violations, opens and shorts, 1.672 m of wire (the ECO revision: passes, 1.675 m) | `signoff run` (routing) |
| static IR drop | at most 2% per rail | passes | `signoff run` (ir) |
| slew and capacitance | Liberty's and the SDC's limits | 637 pins over the slew limit at SS (225 at TT, 266 at FF), worst the scan-enable pins of the receive buffer's copied capture gates at 549.7 ps; no pin over its capacitance limit (open; run 15: 243 pins; run 19: 645 pins and one capacitance pin) | `signoff run` (electrical) |
| match to the RTL | as the sign-off limits give | passes; 183 of 84,476 points rest on random cycles (`u_scrambler.partial_bits`) | `signoff run` (rtl) |
| clock slew at TT, port skew | at most 60 ps, 50 ps | 88 clock pins over the slew limit at TT, worst 120.6 ps at `u_tx_buffer.g_entry[4].data[479]` (open; run 15: 61 pins, 124.8 ps; run 19: 85 pins, 130.3 ps; run 14: 370 pins, 132.0 ps); port skew passes | `signoff run` (clocks) |
| equivalence, gate-level simulation, structure, size, placement, macros, grid, crossings, corners, parasitics, power, SDC, constrained ports, exceptions, faults, goals | as the sign-off limits give | all pass; power 142.1 mW at TT over `test=workload` (an estimate: the SRAMs have no power view); faults: both project faults caught by the bench | `signoff run` |
| coverage | 90% of lines and branches | passes | `signoff run` (coverage) |
| mutants | 85% of 30, 70% of 20 in control logic | passes; survivors 15, 29, 103 and 107 (below) | `signoff run` (mutants) |

Four mutants survive the bench, each with its reason. Mutants 15 and 107
hold a clock gate open (the delineator's fine stage, a transmit counter
bank). The registers behind each gate load only when the gate's own
condition is true, so an open gate changes no value at any port, and the
bench may not reach inside the design to watch the gate (`signoff help
function`); the command's own equivalence proof of such a mutant does not
finish at this size. Mutant 103 changes the delineator's gap count from 3,
2, 1, 0 to 3, 2, 0, whose last two values give the same wait. Mutant 29
drops the lowest bit of the pacer's frequency word inside the clamp range,
one unit (0.76 ppm) in a closed loop that absorbs it; showing one group of
difference would take about 2^24 cycles. New tests killed mutants 1, 33,
101 and 108 (`test=drops`, `test=apb`).

The design came out at about twice the planned size. At CHANNELS = 4, 5 and
6, synthesis gives 110,338, 117,960 and 126,600 cells: most of the logic is
the shared 512-bit datapath (funnels, sort and unsort crossbars, staging
queue, scramblers), which does not scale with the channel count, while the
per-channel current-row registers do. Four channels would come nearest the
planned count but cannot carry the five clients that the throughput target
needs, so CHANNELS stays at 5.

### What is open

Each miss has had at least three attempts (runs 12 to 18). Run 20
(`runs/run20.rst`) builds the commit handed over, with the output reset
mend, from an empty build folder on the flow of run 19, and has the best
clock tree; run 19 (`runs/run19.rst`) is the `make signoff` from an empty
build folder on the RTL before the mend; run 18 (`runs/run18.rst`), the
same flow on run 17's build folder, has the best setup and hold; the
records of runs 14 to 17 give the earlier steps. Run 20's setup (-74.7 ps)
lies within 0.2 ps of run 18's, on another path, and its hold (-15.4 ps)
is the worst since the release.

- Setup: run 13's -410.2 ps came from the transmit staging queue, whose
  flops the placer left in the receive channels; run 14 keeps them beside
  their macros (-131.2 ps), and run 15 copies each widely read reset
  register per group of its loads, which took out run 14's worst paths.
  Run 15's post-route repair then lost its gain (-110.3 to -289.1 ps): its
  second round split a staging select net with a wire buffer, timed the new
  net on a placement estimate (21.7 fF), and the router took it round the
  macro row (337 um for 107 um of span, 59 fF extracted). Run 16 repairs
  slew in that round without a margin and lets the global router route
  the nets of paths under 150 ps of slack first; it reads -74.6 ps on 8
  endpoints (TNS -0.25 ns), still from `u_tx_buffer.head` through the
  staging select; the head pointer's clock arrives 29.5 ps after the
  write register's. Hold reads -7.7 ps at FF on 11 endpoints, at the staging
  queue's late clock. A hold margin of 15 ps in the repair's second round
  (run 17's first start) put 3,331 hold buffers on the die and left -204.3
  ps on the global routes (run 16: -69.0 ps), so it was taken out again.
- Slew: run 15's 20% slew margin gave 243 pins over the limit, run 16
  without it 691 (run 14: 1,046). The worst are the SE pins of copied
  clock gates (663 ps), on scan-enable nets whose strong drivers keep their
  own slew in range while the wire's resistance makes the pins' slew:
  `repair_design` does not count these (43 violations where the timer
  counts 257 on run 15's database), and a maximum wire length made it
  split them in a probe (`runs/run16.rst`). In the flow (run 17's first
  start), a maximum wire length of 100 um in the repair's first slew
  repair inserted 948 buffers and left the global routes at -346.4 ps
  (run 16: -178.5 ps), so it was taken out again. Runs 16, 18 and 19 also have
  one pin over its capacitance limit (a hold buffer's output: `hold10484/Y`
  in run 18, `hold10123/Y` in run 19).
- Clock tree, clock slew: the tree of runs 13 and 14 meets its placed
  targets and misses on extracted parasitics (run 14: 432.1 ps insertion
  and 166.1 ps skew at SS). Run 15 steps the leaf drivers up earlier
  (375.7 ps, 116.1 ps of skew at SS, 61 clock pins over 60 ps at TT);
  run 16 has the same tree, routed again (100 clock pins over, worst
  104.4 ps). Feeding the registers inside the macro row from the strips
  above and below it is the next step (`runs/clock_tree.rst`).
- The placement does not repeat: run 19's, from the same placement
  script and the same synthesized netlist as run 15's, orders the reset
  copies' nets and pins otherwise, so every later stage differs, and run
  19 ends 55 ps slower than run 18 (-129.7 against -74.5 ps) with a tree
  20 ps later (401.6 against 381.7 ps). The cause lies in
  `flow/place_resets.tcl`, which removes each reset tree's buffers and
  nets in the order of `lsort -unique` over object handles, whose text
  holds a memory address, so the ids that the copies then take change from
  one session to the next. A probe after run 19 (`runs/run19.rst`) ran
  the staging and reset steps on run 19's global placement in separate
  sessions: the script as committed gave three different net orders in
  three sessions, and a copy that removes them in the order first found
  gave the same dump of every net and instance (id, name, place) in four.
  The later placement steps were not probed. The fix changes the
  placement script; it is not in the flow handed over, which run 20
  built again from an empty build folder with the script as committed.
  The route edit's first edit is drawn for run 18's route, so a rebuild
  applies it only where its miss recurs; neither run 19's nor run 20's
  route holds it. It stays in `flow/route_edit.tcl`, in the `route_check`
  stage, and applied as drawn in run 18, at commit 8586516.
- Closed in run 18 (both in `flow/route_edit.tcl`): the M4 end-of-line
  violation between VDD and `_014129_` of runs 16 and 17, where the
  router's patch carried a line end that another net's corner pushed west
  into a VDD via pad's keepout; the edit moves the jog one M3 track east
  and drops the patches (earlier attempts: a reroute of the net among
  kept wires in run 17, which made shorts, and the router's own repair
  passes). And the `core_clk` pin's M7.W.3 (64 nm, an even multiple of the
  M7 minimum), drawn at 32 nm; the floorplan still draws 64 nm.

## ECO revision

The ECO revision corrects a single flag error that exactly one reading
explains and counts it in receive slot 3 (Yarra-TCM specification, ECO
revision). The base reader was changed after RTL freeze so that body 2's
first type code is at hand when body 1 is released (commit 974b6dc, design
review E1 to E3 in `doc/design_review.rst`). The RTL and bench changes are
`eco/rtl.patch` and `eco/tb.patch`, which `make eco-rtl` applies to a copy.
`flow/eco.tcl` maps the change by hand onto the base's final database, places
the new cells beside their connections and in the room kept beside the
parity check, reroutes the changed nets globally, and then routes every
signal net in detail from its global route. An incremental detailed route of
only the changed nets kept about 1,200 violations that the router did not
move (run 13's trial, `runs/eco_bench.rst`). `flow/eco_synth.tcl`
synthesizes the patched RTL for the equivalence proof and keeps the base
mapping of every module that the patch leaves unchanged.

Figures come from run 20's `make signoff` on the kept build folder
(`signoff run signoff/yarra_tcm_eco.toml -j 4 --record` and
`scripts/own_checks.sh`), unless they name `make eco`.

| target | measured | run |
|---|---|---|
| bench, coverage on the patched RTL | pass (mutants: pass, survivors the base's four under the patched RTL's numbers 15, 29, 104 and 108) | run 20, `signoff run signoff/yarra_tcm_eco.toml` |
| the ECO bench on the base RTL | fails in `test=errors` at the first corrected unit, as it must | `runs/eco_bench.rst` |
| cells added and moved | at most 200: 162 added, 0 moved, 27 removed (runs 16 to 19 the same) | run 20, `make eco` |
| detailed route | none by the router's count after the route of every signal net (60,326 after the first pass, 0 after its 18th iteration; run 19: 60,768 after the first) | run 20, `make eco` |
| equivalence with the resynthesized patched RTL | passes | run 20, `signoff run` (equiv) |
| match to the patched RTL, frozen base (clock tree, pins, pin order, outline, M8 and M9) | pass | run 20, `signoff run` (rtl, frozen) |
| setup, hold, slew | -65.8 ps at SS on 12 endpoints (TNS -0.37 ns), hold -16.4 ps at FF on 25 (TNS -0.09 ns), 631 slew pins at SS, no capacitance pin: the base's misses (open; before the mend, run 19: -127.3 ps on 35, hold -11.8 ps, 633 pins; run 18: -82.7 ps on 14) | run 20, `signoff run` |
| placement, grid, corners, parasitics, power, size, structure | pass (power 142.1 mW at TT) | run 20, `signoff run` |
| routing, DRC, LVS, IR drop, crossings, SDC, ports, exceptions, macros, goals | pass (routing: 1.675 m of wire; DRC also on a second draw, `--only drc --seed 2`, 1,055 s) | run 20, `signoff run` |
| clock slew at TT | 87 of 27,245 clock pins over 60 ps, worst 120.2 ps at `u_tx_buffer.g_entry[4].data[479]`: the base's tree, unchanged by the ECO (open; run 19's revision: 85 pins, worst 133.4 ps) | run 20, `signoff run` (clocks) |
| reset-sim, scan-sim (27,241 flops), the frozen macros and grid | pass | run 20, `scripts/own_checks.sh` |

## RTL freeze

The RTL is frozen at commit 26c3308, the last commit that changed `rtl/`.
From then on an RTL change needs a reason from a report, the review table or
a failing test. Two such changes followed: the receive reader takes body 2's
first type code early, which the ECO revision needs (commit 974b6dc, with its
review in `doc/design_review.rst`), and the output valid registers take a
core reset at the edge at which the ready outputs show it, so that no
request in flight is answered (commit aa5b82b, for the reset phase of
`test=resets` that failed before it). The frozen synthesized netlist, counted with every flop as
the SDFH it becomes (19,358 um2), and the ten macros (11,372 um2) fill 52% of
a 1.6:1 core at this outline, which `signoff/outline.toml` fixes and the
floorplan uses:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 313.200 | 195.750 | 61,308.9 |
| core | 308.880 | 191.430 | 59,128.9 |

## Flow

Each stage is a make target that writes a checkpoint under `build/yarra_tcm/`
and reruns only when the content of its inputs changes.

| target | script | result |
|---|---|---|
| `synth` | `flow/synth.tcl` | `1_synth.v`, LVT and SLVT cells |
| `floorplan` | `flow/floorplan.tcl` | die from the netlist at 52% and 1.6:1, macro row, pins, taps |
| `pdn` | `flow/pdn.tcl` | power grid up to M9 |
| `place` | `flow/place.tcl`, `flow/place_staging.tcl`, `flow/place_resets.tcl`, `flow/scan.tcl` | scan flops, the line port's copy of the ready register, routability-driven global placement with cell padding, the transmit staging queue moved beside its macros, copies of each retimed reset register read by more than 128 cells (one per group of 48 loads), 16 chains stitched by location, repair, legalization |
| `cts` | `flow/cts.tcl`, `flow/cts_repair.tcl`, `flow/scan_reorder.tcl` | clock tree with SLVT buffers, SRAM clocks hung on the register tree, constraints read again, scan chains cut again by clock leaf, setup and hold repair at SS and FF |
| `global_route` | `flow/route.tcl` | global route, slew, setup and hold repair on its parasitics, incremental global route |
| `route` | `flow/detail_route.tcl` | detailed route |
| `route_repair` | `flow/route_repair.tcl`, `flow/route_fix.tcl` | slew, setup and hold repair on extracted parasitics of the routed database, a global route of every signal net that takes the nets of paths under 150 ps of slack first, a second repair on those global routes, then every signal net routed in detail again with V1 keepouts beside the cells' off-grid V1 cuts |
| `route_check` | `flow/route_edit.tcl`, `flow/route_check.tcl`, `flow/route_fix.tcl` | two scripted edits of the repaired route, each of which stops the stage if its shapes are not where it was drawn (the first applies only where the router's checker finds the miss that it was drawn for): the jog of `_014129_` under a VDD via stack moved one M3 track east with the router's two M4 patches there dropped (the end-of-line miss of runs 16 and 17), and the `core_clk` pin drawn at the M7 minimum width (the floorplan's 64 nm breaks M7.W.3); then the router's checker in the first edit's window, which stops the stage on any marker of that net, and over the die, reporting each signal net that it finds against a supply net |
| `finish` | `flow/finish.tcl` | fill, final database, DEF, netlists, SDC, SPEF |
| `gds` | `flow/stream.py` | GDS streamed by KLayout with the platform's layer map, cells as instances |
| `views` | `flow/views.tcl` | LEF abstract, SS and FF timing models, SPEF under each corner's name and each mode's resolved SDC, for both revisions, and the ECO's GDS |
| `eco-rtl`, `eco-synth` | `eco/*.patch`, `flow/eco_synth.tcl` | the patched RTL and bench in a copy, and its synthesis, which keeps the base mapping of every module that the patch leaves unchanged |
| `eco` | `flow/eco.tcl`, `flow/route_fix.tcl` | the ECO revision on the base's final database (`build/yarra_tcm_eco/`): the change mapped by hand, placed beside its connections, then every signal net routed again from its global route, with the same V1 keepouts as the post-route repair and the same route check (report only) |
| `signoff` | | every check of `signoff run` in both modes for both revisions, the two runs side by side at four jobs each, then the own checks of both |

`make finish ROUTE_REPAIR=no` (and `gds`, `views`, `signoff` with the same
setting) finishes the detailed-route database without the post-route repair
and route check stages (so the `core_clk` pin keeps the floorplan's 64 nm width); the first line of `reports/final_timing.rpt` names the database that
was finished. "ECO" in this repository means only the functional ECO
revision.

Run 14, the release run, took on one machine of 15 cores and 48 GB with a
32 GB swap file: synthesis 342 s, floorplan and grid 28 s, placement 952 s,
clock tree and repair 455 s, global route and repair 714 s, detailed route
3,039 s (peak 24.6 GB on 14 threads), post-route repair with its two rounds
and the route from scratch 4,351 s (peak 29.9 GB), finishing, GDS and views
about 550 s, the ECO's synthesis 470 s and the ECO itself 3,120 s (peak
27.5 GB): about 3 hours 50 minutes to the sign-off step
(`runs/run14.rst`). Its sign-off step took 2 hours 6 minutes for the two
revisions side by side (routing, the last check, at 7,579 s), and the own
checks with their faults about 20 minutes more. Run 15, on the flow after
the release, took synthesis 218 s, placement 660 s, clock tree and repair
407 s, global route 815 s, detailed route 3,809 s (peak 23.8 GB, beside
run 14's sign-off for its first hour), post-route repair 2,524 s (peak
29.8 GB), finishing, GDS and views 415 s, the ECO 2,355 s and its synthesis
317 s (`runs/run15.rst`). Run 16 took the post-route repair 2,570 s (peak
29.9 GB), finishing, GDS and views 446 s, the ECO 2,475 s (peak 27.4 GB)
and its GDS and views 323 s, and its sign-off step 2 hours 16 minutes
(routing of the base, the last check, at 8,185 s; `runs/run16.rst`). Run
17 took the post-route repair 3,169 s (peak 30.0 GB), the route check
193 s (peak 22.1 GB), finishing, GDS and views about 520 s, and the ECO
3,067 s (peak 27.6 GB) with its GDS and views about 435 s; its
`signoff run --only` took 1,327 s for the base's DRC and 1,927 s for its
routing (`runs/run17.rst`). Run 18 took the route edit 11 s, the route
check 275 s (peak 22.1 GB), finishing, GDS and views 631 s, the ECO
3,023 s (peak 27.6 GB) and its GDS and views 364 s, and its sign-off step
about 2 hours 15 minutes (routing of the base, the last check, at
8,045 s; `runs/run18.rst`). Run 19, from an empty build folder, took
synthesis 246 s, floorplan and grid 41 s, placement 536 s, clock tree and
repair 412 s, global route 783 s, detailed route 3,466 s (peak 24.4 GB on
14 threads), post-route repair 2,924 s (peak 30.0 GB), route edit and
check 194 s, finishing, GDS and views 421 s, the ECO 2,491 s (peak
27.5 GB) and its GDS and views 448 s, and its sign-off step about 2 hours
16 minutes (routing of the base at 7,951 s, its faults 144 s after it;
`runs/run19.rst`). Run 20, from an empty build folder, took synthesis
241 s, floorplan and grid 26 s, placement 656 s, clock tree and repair
437 s, global route 923 s, detailed route 4,337 s (peak 24.3 GB on 14
threads, beside a CI run for half an hour), post-route repair 4,095 s
(peak 29.8 GB), route edit and check 321 s, finishing, GDS and views
649 s, the ECO 3,563 s (peak 27.3 GB, beside the base's sign-off run) and
its GDS and views 353 s: about 4 hours 27 minutes from the start to the
ECO's synthesis (`runs/run20.rst`). Its base sign-off run took 6,852 s at four jobs, beside the ECO stage for its first hour (routing, the last long check, at 6,684 s), and the own checks with their faults 1,233 s. `make signoff` on its kept build folder then took 7,484 s: the two sign-off runs side by side 6,435 s (routing of the base at 6,280 s), the own checks with their faults 1,049 s.

## Sign-off

`make signoff` rebuilds every stage of both revisions from a clean checkout,
runs `signoff run signoff/yarra_tcm.toml` and
`signoff run signoff/yarra_tcm_eco.toml` (both modes, func and shift), then
the project's own checks (`scripts/own_checks.sh`) on both final databases,
then the fault demonstration of each own check. A check that fails passes the run
only while `signoff/pending` lists it. The own checks cover what the command
does not measure:

| key in `signoff/pending` | target | script |
|---|---|---|
| `reset_sim` | no output unknown after both resets (four-state Icarus simulation of the final netlist) | `make reset-sim` |
| `scan_sim` | every chain traced from `scan_in` to `scan_out` and a pattern shifted through all 16 | `make scan-sim` |
| `clock_tree` | insertion at most 350 ps at SS, skew within 80 ps over all register and SRAM clock pins, at SS, TT and FF | `make clock-report` |
| `slvt_share` | SLVT at most 32% of logic cells | `make slvt-share` |
| `outline` | 1.6:1, 52% starting utilization of the scan-mapped netlist | `make outline-check` |
| `eco_reset_sim`, `eco_scan_sim` | the same two simulations on the ECO revision's final netlist | `make reset-sim`, `make scan-sim` |
| `eco_frozen` | the ECO database keeps every macro's place and orientation and every power-grid shape of the base | `make eco-frozen` |

The sign-off configuration also holds two project faults (`tests/faults/`),
each of which the bench must catch: the receive reader's early copy of body
2's type code stuck at "defined" (`test=hunt`), and output valid registers
that take a core reset one edge after the ready outputs (`test=resets`).

The design is flat, so the timing that `signoff run` reports is the flat
timing of the block; no separate flat analysis is needed.

## Where things are

| folder | content |
|---|---|
| `doc/` | specification, interface (ports, formats, registers), review table, integration notes |
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench, runs selected by `+test=NAME` |
| `model/` | bit-exact reference model, case generator, lock check, self-test |
| `tests/cases/` | directed cases generated by `model/gen_cases.py` |
| `tests/faults/` | the project faults that the sign-off configuration plants |
| `eco/` | the ECO revision's RTL and bench patches and its design description |
| `constraints/` | SDC by mode (`func`, `shift`) and the part common to both |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | floorplan and scan check, own sign-off checks, congestion map, kit simulation models for local runs |
| `mk/` | make targets of the own checks |
| `runs/` | run table, run records, layout pictures, sign-off figures |

## Tools

The project needs the `signoff` command, which is the project's sign-off
(only its SIGNOFF PASS signs the block off), and Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the
ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

Detailed routing needs more memory than the rest of the flow: its first pass
held 24.1 GB on 14 threads in run 13, and 47.7 GB in run 11 when the
placement was crowded (`runs/routing.rst`), so a machine of 48 GB should
have swap beside it. The routing stages run with jemalloc
(Debian's `libjemalloc2`) where it is installed and with the C library's
allocator otherwise; the two gave the same memory within 5%.

## Test command

```
make ci
```

It lints the RTL, runs the model's self-test and lock check, runs
`signoff run signoff/yarra_tcm.toml --only lock,design,bench,coverage,mutants`,
writes the ECO revision's sources with `make eco-rtl` (which fails when
either ECO patch no longer applies at fuzz 0) and runs
`signoff run signoff/yarra_tcm_eco.toml --only design,bench` on them,
builds the design through placement, runs `signoff run --early` on the placed
database, and runs the floorplan and scan check and its fault demonstration.
`.ci/run` installs what is missing and calls it.
