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

![Finished layout of run 21, the layout handed over](runs/yarra_tcm_final.png)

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

**The layout handed over is run 21's** (`runs/run21.rst`): the RTL of
commit aa5b82b (the output valid registers take a core reset at the ready
outputs' edge), placed and routed by run 20 from an empty build folder
(`runs/run20.rst`), then repaired by the `route_eco` and `route_hold`
stages on its routed database, and finished, streamed and given its views
in both revisions. On that build folder `make signoff SIGNOFF_ARGS=--record`
ran as one command from the hold ECO on (the route check and the timing ECO
had run by `make route_check` and `make route_eco` before it), with exit
status 0 after 3 h 42 min (23:07:55 to 02:50:24). `yarra_tcm` gives SIGNOFF OPEN (26 passed; open: setup, slew and clock slew) and
`yarra_tcm_eco` SIGNOFF OPEN (26 passed; open: the same three); their record is `runs/signoff.csv`. The own
checks pass but for the clock tree (open under its pending row): reset and scan simulation of both revisions, SLVT share, outline and the ECO's frozen macros and grid. **The block is not signed off.** Every miss stands in
`signoff/pending` with run 21's figure. Release 1.0 stays commit 9c2bc1c,
whose RTL answers a request in flight at a core reset's first edge.

## Targets and results

Figures below come from run 21, the layout handed over (CHANNELS = 5).
Sign-off figures are from the base's `signoff run` in `make signoff`, own
checks from its `scripts/own_checks.sh`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.000 ns, 5% OCV, 30 ps uncertainty | no negative slack | -41.1 ps on 8 of 56,805 endpoints (TNS -0.25 ns), `u_transcoder.evt_groups_valid` to the enables of the copied clock gates of `u_tx_buffer.g_entry[2]` (open) | `signoff run` |
| hold at FF, 8 ps uncertainty | no negative slack | passes: +7.1 ps at FF, `u_transcoder.t1_slot[53]` to `u_transcoder.t1_slot[309]` (scan input); +16.1 ps at TT, +23.3 ps at SS | `signoff run` |
| client throughput, five clients | at least 206.0 Gb/s | 206.21 Gb/s (bench 16 of 16) | `signoff run` (bench) |
| clock insertion delay | at most 350 ps at SS | 351.7 ps at SS, at `u_rx_buffer.rd_data[491]` (open) | `make clock-report` |
| clock skew, all sinks with the 10 macro clock pins | within 80 ps | 91.3 ps at SS, 90.7 ps at TT, 92.8 ps at FF, from `u_tx_counters.rd_data[2]`; the macro pins lie within the window (open) | `make clock-report` |
| SLVT share | at most 32% of cells | 14.38% of logic cells (18,771 of 130,542) | `make slvt-share` |
| outline | 1.6:1 from 52% starting utilization | 1.6000:1, 52.02%, die 313.200 x 195.750 um as `signoff/outline.toml` | `make outline-check` |
| scan | 16 chains, 0 to 14 within 5% | 16 chains; a pattern shifts through all 27,240 flops (27,241 in the ECO revision); chains 0 to 14 hold 1,810 or 1,811 flops and chain 15 87 | `make scan-sim` |
| four-state reset | no output unknown after reset | passes, 16 outputs known | `make reset-sim` |
| size | about 50,000 placed instances (estimate) | 118,233 cells at synthesis; size passes | `signoff run` (size) |
| global-route overflow at the 0.25 derate | none | 11 (7 on M4, 4 on M6) after the global-route repair; none in the post-route repair's global route | flow reports |
| detailed routing | no violation | none by the router's count in each route: the hold ECO's route from scratch, the last, reached 0 after its 8th iteration; the router's checker over the die finds no signal net against a supply net (889 markers between signal nets, which sign-off's routing check does not report; their cause is not found) | flow reports |
| DRC | no violation beyond a stock block's | passes on the deck's default draw of windows (128 of 640) | `signoff run` (drc) |
| LVS | every pin on its net | passes | `signoff run` (lvs) |
| routing | no open, no short, the technology LEF's rules | passes: 0 violations, opens and shorts, 1.671 m of wire (the ECO revision: passes, 1.674 m) | `signoff run` (routing) |
| static IR drop | at most 2% per rail | passes: 1.38% on VDD, 1.42% on VSS | `signoff run` (ir) |
| slew and capacitance | Liberty's and the SDC's limits | 10 pins over the slew limit at SS (6 at TT, 6 at FF), worst 352.9 ps at `input1000/A` (a port's input buffer); five of the others are inputs of the timing ECO's split buffers, the rest a wire buffer's input, a register's D and two logic inputs; no pin over its capacitance limit (open) | `signoff run` (electrical) |
| match to the RTL | as the sign-off limits give | passes; 27,424 of 27,607 registers' next states proved equal to the RTL, and no difference in 64 random runs of 20,000 cycles | `signoff run` (rtl) |
| clock slew at TT, port skew | at most 60 ps, 50 ps | 39 of 27,244 clock pins over 60 ps at TT, worst 96.3 ps at `u_tx_buffer.ram_wdata[194]` (open); port skew passes | `signoff run` (clocks) |
| equivalence, gate-level simulation, structure, size, placement, macros, grid, crossings, corners, parasitics, power, SDC, constrained ports, exceptions, faults, goals | as the sign-off limits give | all pass; power 142.0 mW at TT over `test=workload` (an estimate: the SRAMs have no power view); cell area 21,542.5 um2; faults: both project faults caught by the bench | `signoff run` |
| coverage | 90% of lines and branches | passes: 99.87% of lines, 99.08% of branches | `signoff run` (coverage) |
| mutants | 85% of 30, 70% of 20 in control logic | passes (28 of 30, 18 of 20 in control logic); survivors 15, 29, 103 and 107 (below) | `signoff run` (mutants) |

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

The run records give each attempt: `runs/run21.rst` for the layout handed
over, and `runs/README.rst` for the table of runs and the records of the
earlier ones.

- Setup at SS: -41.1 ps on 8 endpoints, all from the transcoder's group
  valid and body channel registers to the enables of the transmit staging
  entries' copied clock gates. The post-route repair times the nets that
  it makes on placement estimates, and the route that follows detours
  round the macro row.
- Slew: 10 pins over the 320 ps limit at SS (6 at TT, 6 at FF), up to
  352.9 ps: a port's input buffer, five inputs of the timing ECO's split
  buffers, whose driver's wire to them is still long, and four others.
- Clock slew at TT: 39 of 27,244 clock pins over 60 ps, worst 96.3 ps at `u_tx_buffer.ram_wdata[194]`. The pins left lie on leaves of 30 or
  more registers behind one copied clock gate (ICGx6p67DC) and on trunk
  leaves (BUFx16f) whose clock gates lie 30 to 80 um apart. A copy of the
  driver for half of such a leaf split the leaves by which the scan chains
  are cut and put 80 ps of skew on their hops (`runs/run21.rst`), so the
  timing ECO leaves them.
- Clock tree: insertion 351.7 ps at SS (limit 350) and skew 91.3, 90.7
  and 92.8 ps at SS, TT and FF (limit 80). The tree meets its placed
  targets and misses on extracted parasitics, whose latest branches run over the macro row;
  feeding the registers inside the macro row from the strips above and
  below it is the next step (`runs/clock_tree.rst`).
- The placement does not repeat from one session to the next:
  `flow/place_resets.tcl` removes each reset tree's buffers and nets in
  the order of `lsort -unique` over object handles, whose text holds a
  memory address, so the ids that the reset copies take change from one
  session to the next. A copy that removes them in the order first found
  gave the same dump of every net and instance in four sessions
  (`runs/run19.rst`); the later placement steps were not probed. The fix
  is not in the flow, because it changes the placement and so every stage
  after it. The timing and hold ECO stages repair hold, slew and clock
  slew on the extracted route that a placement gives; they have run on
  run 20's route only.
- Global-route overflow: 11 gcells (7 on M4, 4 on M6) after the
  global-route repair; none in the post-route repair's global route.
- The router's checker finds 889 markers between signal nets on the
  final route, which sign-off's routing check does not report; their cause
  is not found.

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

Figures come from run 21's `make signoff` (`signoff run
signoff/yarra_tcm_eco.toml -j 4 --record` and `scripts/own_checks.sh`),
unless they name `make eco`.

| target | measured | run |
|---|---|---|
| bench, coverage on the patched RTL | pass (mutants: pass, survivors the base's four under the patched RTL's numbers 15, 29, 104 and 108) | run 21, `signoff run signoff/yarra_tcm_eco.toml` |
| the ECO bench on the base RTL | fails in `test=errors` at the first corrected unit, as it must | `runs/eco_bench.rst` |
| cells added and moved | at most 200: 162 added, 0 moved, 27 removed | run 21, `make eco` |
| detailed route | none by the router's count after the route of every signal net (60,826 after the first pass, 0 after its 16th iteration); the router's checker over the die finds no signal net against a supply net (783 markers) | run 21, `make eco` |
| equivalence with the resynthesized patched RTL | passes | run 21, `signoff run` (equiv) |
| match to the patched RTL, frozen base (clock tree, pins, pin order, outline, M8 and M9) | pass | run 21, `signoff run` (rtl, frozen) |
| setup, hold, slew | setup -47.7 ps at SS on 9 of 56,812 endpoints (TNS -0.30 ns), the base's miss; hold passes (+7.3 ps at FF); 5 slew pins at SS (1 at TT, 1 at FF), worst 346.9 ps at `input1000/A`; no capacitance pin (open) | run 21, `signoff run` |
| placement, grid, corners, parasitics, power, size, structure | pass (power 142.1 mW at TT, cell area 21,557.8 um2) | run 21, `signoff run` |
| routing, DRC, LVS, IR drop, crossings, SDC, ports, exceptions, macros, goals | pass (routing: 1.674 m of wire; IR drop as the base's) | run 21, `signoff run` |
| clock slew at TT | 50 of 27,245 clock pins over 60 ps, worst 106.0 ps at `u_tx_buffer.ram_wdata[194]`: the base's tree, rerouted with every signal net (open) | run 21, `signoff run` (clocks) |
| reset-sim, scan-sim, the frozen macros and grid | pass (27,241 flops) | run 21, `scripts/own_checks.sh` |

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
| `route_check` | `flow/route_edit.tcl`, `flow/route_check.tcl`, `flow/route_fix.tcl` | the `core_clk` pin drawn at the M7 minimum width (the floorplan's 64 nm breaks M7.W.3; the edit stops the stage if the pin is not as drawn), then the router's checker over the die, reporting each signal net that it finds against a supply net |
| `route_eco` | `flow/route_eco.tcl`, `flow/route_fix.tcl` | timing ECO on the extracted route: hold repair to a 10 ps margin at FF, then each data net with a pin over 290 ps at SS given a driver of twice the drive (below x6, at most ten loads) or its loads split into clusters behind BUFx4f buffers, each clock net of at most eight sinks with a sink over 60 ps at SS given a driver of twice the drive; the edited cells legalized with every other cell held, then every signal net routed again from the global routes, and the router's checker over the die (report only) |
| `route_hold` | `flow/route_hold.tcl`, `flow/route_fix.tcl` | hold repair to an 8 ps margin at FF on the timing ECO's extracted route, the new cells legalized with every other cell held, every signal net routed again from the global routes, and the router's checker over the die (report only) |
| `finish` | `flow/finish.tcl` | fill, final database, DEF, netlists, SDC, SPEF |
| `gds` | `flow/stream.py` | GDS streamed by KLayout with the platform's layer map, cells as instances |
| `views` | `flow/views.tcl` | LEF abstract, SS and FF timing models, SPEF under each corner's name and each mode's resolved SDC, for both revisions, and the ECO's GDS |
| `eco-rtl`, `eco-synth` | `eco/*.patch`, `flow/eco_synth.tcl` | the patched RTL and bench in a copy, and its synthesis, which keeps the base mapping of every module that the patch leaves unchanged |
| `eco` | `flow/eco.tcl`, `flow/route_fix.tcl` | the ECO revision on the base's final database (`build/yarra_tcm_eco/`): the change mapped by hand, placed beside its connections, then every signal net routed again from its global route, with the same V1 keepouts as the post-route repair and the same route check (report only) |
| `signoff` | | every check of `signoff run` in both modes for both revisions, the two runs side by side at four jobs each, then the own checks of both |

`make finish ROUTE_REPAIR=no` (and `gds`, `views`, `signoff` with the same
setting) finishes the detailed-route database without the post-route
repair, route check, timing ECO and hold ECO stages (so the `core_clk` pin keeps the
floorplan's 64 nm width); the first line of `reports/final_timing.rpt`
names the database that was finished. The functional change of the ECO
revision is "the ECO revision" (`flow/eco.tcl`); `route_eco` is the base's
own timing ECO, which the ECO revision inherits with the base's final
database.

`retired/` holds the scripts of edits that the layout handed over no longer
needs. They are outside the build and CI. `retired/route_edit_1.tcl` moved
the jog of `_014129_` under a VDD via stack one M3 track east (the M4
end-of-line miss of runs 16 and 17); it ran in the `route_check` stage
from commit 8586516, where run 18's route needed it, to commit f3a056b;
neither run 19's nor run 20's route held its miss. To apply it, build
the `route_check` stage at commit 8586516.

On one machine of 15 cores and 48 GB with a 32 GB swap file, run 20 took
from an empty build folder: synthesis 241 s, floorplan and grid 26 s,
placement 656 s, clock tree and repair 437 s, global route 923 s, detailed
route 4,337 s (peak 24.3 GB on 14 threads), post-route repair 4,095 s (peak
29.8 GB), route edit and check 321 s (`runs/run20.rst`). Run 21 then took
the route check 201 s, the timing ECO 2,492 s (peak 29.9 GB), the hold
ECO 2,294 s (peak 30.0 GB), finishing, GDS and views about 490 s, the ECO
revision 2,385 s (peak 27.4 GB) and its GDS and views about 330 s, and the sign-off step
2 h 10 min: the two sign-off runs side by side 6,700 s (routing of the ECO revision at 6,646 s; the base's faults after its routing at 6,536 s), the own checks with their faults 1,110 s (`runs/run21.rst`). A `make signoff` from an empty build folder
therefore takes about eight hours; `runs/README.rst` lists every run.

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
| `retired/` | edit scripts that the layout handed over no longer needs, outside the build and CI, each naming the commit at which it runs |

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
