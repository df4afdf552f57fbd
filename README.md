# Ifrane-BVE

Ifrane-BVE is the background vector estimator of a 1080p TV frame-rate converter. It
estimates the background motion between frame n and frame n+2 on a three-level luma
pyramid in the frame store, coarse to fine in 8x8 blocks. Each block takes the best of
its propagated candidates, refines it over ±8 pixels by ±4 lines with a masked SAD
that leaves out foreground sub-blocks, and prefers propagated vectors where the
occlusion detector reports uncovered background. One 32-bit field word for each
level-0 block goes to the interpolator. The block is built in sky130
(sky130_fd_sc_hd cells and ten sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 80 MHz,
as one flat level named `ifrane_bve`.

![Routed layout](runs/signoff_route18.png)

The picture shows the final, filled database of `signoff_route18` (`runs/route18.rst`),
drawn by `scripts/layout_picture.py`: the two rows of SRAMs, the logic column from north
to south and the spine from west to east, the cells coloured by unit, the clock trunks,
and the reserved met4 tracks. The placement with the flops coloured by unit is in
`runs/place.png` (`place_8`).

## State

The RTL is frozen, and with it the outline of 2,805.54 x 1,754.20 um (`doc/specification.rst`).
After the freeze, an RTL change needs a reason from a report, a review or a failing test.
The RTL passes its testbench. The one change since the freeze makes each domain's
logic enter reset only after its ports have closed, for a failing test (DR49,
`runs/reset_ports.rst`), so every layout figure below from before `route_20` comes from
the earlier RTL.

The latest sign-off run, `signoff_route18` (`runs/route18.rst`), is a whole `make
signoff` from an empty build folder: its stages up to the route ran at a1059b6 and
6ba1a98, and its ECO stage at c652f8e's scripts, taken up after round 3 in a new session
from a checkout at 25787cc. Its six ECO rounds took the antenna nets from 120 to 0 and left
no router marker, no slew pin and setup +0.066 ns on their own extraction. `signoff`
reads setup +0.060 ns and hold +0.098 ns, the worst of every mode and corner; DRC, LVS,
routing, antennas, IR drop, equivalence, the gate-level bench and the clock checks pass,
with clock pin slew at 143.3 ps at tt. It is **SIGNOFF FAIL**: `clocks` fails only
because its pending row had nothing left under it (the row is now gone), and one SRAM
read-data pin over its capacitance limit (29.5 fF against 27.56 fF), the views and the
record stay open. Of the project's own checks, the clock report (0.548 ns on clk at ss,
0.211 ns at ff), the scan simulation, the four-state reset check on the final netlist (its
earlier form, two of whose tests could not fail, DR52), the floorplan check and the views read-back pass; the rule check fails on rule a with 172
short met1 and met2 pieces on clock trunks, rule b and rule c at 0.

Changes since then: the reset change above; the ECO timing rounds move the buffer of an
SRAM output pin over its capacitance limit beside the pin (bd772a3); the route stage and
the ECO signal passes hold the routed clock trunks as special wiring, which the detailed
router cannot rip up (5438ce7, 86c1dd9); the ECO rounds route again every trunk with a
rule a piece (26784f2); the antenna probe is gone from the route stage (bd772a3); global
routing runs 50 congestion rounds and holds no met3 back (3f596ff, a5b64be); sign-off
feeds the supplies only at the met5 strap ends (DR51); and the SDC views are written from
the final database and read alone (DR50). `signoff_route19` (`runs/route19.rst`), a whole
run at the earlier RTL, left no rule a piece after its route and no marker, slew or
capacitance pin after its first ECO timing round (setup +0.020 ns), and ended with its
machine before sign-off. `route_20` (`runs/route20.rst`) is a whole run from an empty
build folder with the current RTL, on a machine that runs the flow at about half the
speed: its stages to the trunk route took 51 minutes, and its route stage had finished
10 of its 30 iterations when its session ended. The route now runs in sessions of the
router of their own, which a stopped run takes up (4687dfa). `route_21`
(`runs/route21.rst`) took up `route_20`'s build folder: its first route session left
10,505 markers after iterations 0 to 5 in 117 minutes, and the next two sessions of `make
route` left 3,194 and 1,810. `route_22` (`runs/route22.rst`) took up the same folder:
later sessions go on down the router's strategy list in single-step mode (38cf38a), and
took the markers to 39 after strategy 32; from strategy 33 on they leave out the
rip-up of every region and grow the clip size (daa41fb), and 35 markers stood in the
same spots among abutting small cells through strategies 35 to 38, so the list ends
there (e5d6c96). `6_route.odb` holds 35 router markers and 246 nets with antenna
violations, for the ECO stage. Its round 1 placed 616 diodes; its signal pass, one
`detailed_route` of 30 iterations, stood at 596 violations after iteration 13 and 2.9
hours and was stopped, since a stopped session keeps nothing. The signal pass now runs in
short sessions of the router that are kept with keys (c837a60, 50d9aca). Run again in that
form, round 1's nine sessions left 1,592, 905, 551, 265, 178, 115, 87, 32 and 30 markers
(`route_22_eco1`, 423c8ef); its round 2 placed 185 diodes for the 67 antenna nets left
and spread the 21 cells at round 1's markers, and its first five sessions left 1,124,
412, 271, 195 and 89 markers, kept (`route_22_eco2`). No layout of the current RTL has
reached sign-off.
The block is **not signed off**, and `signoff/pending` lists each open check with its
figure. The table gives each target with the latest figure and the run that made it.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| 1080p frame | 1,333,333 cycles | 959,854 cycles (32 lanes) | bench `workload` in `ci_a595360`, a595360 | closed |
| mean cycles between level-0 field words | 370 cycles at 32 lanes | 351.9 cycles | bench `workload` in `ci_5255ddf`, 5255ddf | closed |
| bench runs | all pass, 40 s together | 8 of 8, 38.5 s of simulation | `ci_a595360`, a595360 | closed |
| bench on the final netlist | every run from 3 random starts and all ones | all 16 items of the sign-off `gatesim` check on the final netlist | `signoff_route18`, c652f8e | closed |
| mutants | 26 of 30, 14 of 20 in control | 100% and 85% in control (30 of 30, 17 of 20) | `ci_a595360`, a595360 | closed |
| coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `ci_a595360`, a595360 | closed |
| cells at synthesis | about 37,000 | 39,739 (37,449 without buffers and ties) | `route_20`, e3e0d5e | closed, within the 1.5 times that sign-off allows |
| no port transfer while the logic behind it is in reset | none | none in 50 resets of each domain in mid-traffic; 161 on the RTL before the change | `make reset-ports` in `ci_a55abb4`, a55abb4 | closed on RTL |
| static IR drop, supplies fed only at the met5 strap ends | 3% per rail | 0.79% on VDD, 0.77% on VSS at 122.6 mW, on the trunk stage's database | `ir_20`, a5b64be | closed before routing; not yet measured on a routed database |
| placed setup, ss_100C_1v60, 5% OCV, 375 ps, ideal clocks | WNS -0.63 ns or better | -0.378 ns on one band 2 read-data input, TNS -0.378 ns, at a density of 0.50 | `place_10`, 45b67ae | closed |
| utilization at the start of placement | 45% | 45.2% (cells over the core less the SRAMs and their halos, strips included) | `place_10`, 45b67ae | closed |
| early sign-off on the placed database (sdc, constrained, exceptions, taps) | no failure | SIGNOFF PARTIAL, no failure | `ci_948e48b`, 948e48b | closed |
| scan chains | 512 flops each at most | 20 chains of 9,668 scan flops, 500 at most, shift and capture pass | `make scan-sim` on `route_20`'s placed database, e3e0d5e | closed |
| setup after the clock tree, ss_100C_1v60 (estimated parasitics) | 0 ns or better | +0.015 ns | `cts_24`, ed3b406 | closed |
| hold after the clock tree, ss and ff | 0 ns or better | +0.488 ns and +0.100 ns | `cts_24`, ed3b406 | closed before routing |
| clock insertion delay to the frame-store port registers, ss | within 2.5 ns (clock report) | 1.947 to 2.067 ns (extracted parasitics) | clock report of `signoff_route18`, c652f8e | closed |
| skew | 0.6 ns | 0.548 ns (clk) and 0.390 ns (ring_clk) at ss, 0.211 and 0.139 ns at ff (extracted parasitics, register clock pins, no derates) | clock report of `signoff_route18`, c652f8e | closed |
| port registers against the mean clock arrival, and clock pin slew (sign-off `clocks`) | within 0.5 ns, the 167 early frame-store registers listed apart; 150 ps at tt | port registers 0.303 ns at most; clock pin slew 143.3 ps at tt | `signoff_route18`, c652f8e | closed |
| global routing overflow, met1 to met4 | 0 | 0 after 14 rounds with 25%, 15%, 0% and 5% held back (34 after 50 rounds with 5% of met3 held back) | `groute_20`, a5b64be | closed |
| setup after global routing and repair, ss and ff | 0.3 ns margin at ss | +0.002 ns and +2.691 ns; hold +0.439 ns and +0.101 ns | `groute_20`, a5b64be | setup short of its margin; hold closed |
| antenna violations after global routing | 0 | 2 nets on the global router's check, which misses most nets that detailed routing then breaks (134 in `route_17`, 120 in `route_18`, DR43); the ECO rounds took them to 0 (six rounds in `signoff_route18`); with the current RTL, 246 nets after `route_22`'s route stage, for which its ECO round 1 placed 616 diodes, leaving 67 nets and 30 router markers; round 2 placed 185 diodes more, and its route had not ended when the session ended (89 markers after five kept sessions), so no antenna figure after it exists | `groute_27`, ed3b406; `signoff_route18`, c652f8e; `route_22`, e5d6c96; `route_22_eco1` and `route_22_eco2`, 423c8ef | open at global routing; closed at sign-off for the earlier RTL; open for the current RTL |
| detailed routing violations | 0 | 1 (a met1 short) after `route_18`'s 30 iterations in 107 minutes; 0 after each of its ECO rounds, and sign-off's routing check finds none; with the current RTL, 35 after `route_22`'s route stage, 30 after ECO round 1's nine kept router sessions, with 616 diodes placed, and 89 in round 2 after five of its sessions, with 185 diodes more | `route_18`, 6ba1a98; `signoff_route18`, c652f8e; `route_22`, e5d6c96; `route_22_eco1` and `route_22_eco2`, 423c8ef | closed at sign-off for the earlier RTL; open for the current RTL |
| setup and hold after routing, IR drop, DRC, LVS, antennas, the three manufacturability rules | as the limits | sign-off of `route_18`: setup +0.060 ns and hold +0.098 ns, the worst of every mode and corner; DRC 0, LVS clean, antennas 0; no slew pin, 1 capacitance pin at ss (29.5 fF against 27.56 fF); rule a 172, rule b 0, rule c 0; with the current RTL, setup -0.768 ns and hold +0.068 ns on the extraction of `route_22`'s routed database, before any ECO round, and setup -0.771 ns, hold +0.050 ns and 20 slew pins (the worst 1.08 ns against 0.75 ns) after its ECO round 1, before any timing round | `signoff_route18`, c652f8e; `route_22`, e5d6c96; `route_22_eco1`, 423c8ef | open: capacitance, rule a; open for the current RTL: setup, slew, and every sign-off check until a run reaches sign-off |
| rule a after the route stage (clock trunks on met3 and met4 only) | 0 | 0 pieces with the trunks held during the route (256 in `route_18`); 0 trunks with a piece after ECO round 3 of `signoff_route19` | `route_19`, 5438ce7; `signoff_route19` round 3, 5301d69 | closed at the route and ECO round 3; open at sign-off until a whole run reaches it |
| whole `make signoff` of the current RTL | SIGNOFF PASS | not reached: `route_22`'s route stage ended with 35 router markers and 246 antenna nets, its ECO round 1 left 30 router markers and 67 antenna nets (`route_22_eco1`, 423c8ef), and round 2 stood at 89 markers after five kept router sessions when the session ended (`route_22_eco2`, 423c8ef); the last whole run, `signoff_route18` at the earlier RTL, is SIGNOFF FAIL | `route_22`, e5d6c96; `route_22_eco2`, 423c8ef; `signoff_route18`, c652f8e | open |
| SDC views read alone in a plain timer | pass on the final database's views | pass on a trial from `route_20`'s tree stage database with estimated parasitics; no final database yet | `route_20` trial, b50b177 | open until a final database |
| outline, fixed at RTL freeze | about 1.6:1 at 45% | 2,805.54 x 1,754.20 um (1.60:1), 45.3% at the start of placement; the locked limits hold its area and aspect | `place_15`, 7bf0495 | closed |

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the
sky130A kit with its SRAM macros under `$PDK_ROOT`.

The test command is `.ci/run`, which installs the packages it needs and runs `make ci`:
the model's self-test, a check that the committed test cases match a fresh run of
their generator, the bench, coverage and mutants through `signoff`, the flow through placement,
the four-state reset check on the synthesized netlist, `signoff run --early` on the
placed database and the floorplan check. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL, through `signoff` |
| `make place` | synthesis, floorplan, power grid and placement with scan |
| `make scan-sim` | a shift through every scan chain and a capture cycle, on the placed netlist |
| `make xcheck` | the four-state reset check, on the synthesized netlist |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make cases` | the test cases, regenerated by `model/gen_cases.py` |
| `make signoff` | every stage, then the sign-off command and the project's own checks; on the machine of `route_15` the stages up to global routing took 32 minutes and the route stage 143 on 12 threads |
| `make route-start`, `make route` | the detailed route, in sessions of the router of their own: the first (iterations 0 to 5) writes `6_route_start.odb`, and each later one is kept under `route/` with a key of its input and its form, so that a stopped run takes up the sessions already done; the second and third run the router's iterations 0 to 9 on the last one's database, and the ones after them go on down the router's strategy list from strategy 10 to 38 in single-step mode, from strategy 33 without the rip-up of every region and with a growing clip size; a last session gives the clock trunks back and writes `6_route.odb` |

## Views

`make views` writes the hand-off views into `build/ifrane_bve` from the final database:
the GDS, the LEF abstract `ifrane_bve.lef` with the reserved met4 tracks left open, a
Liberty model for ss_100C_1v60 and one for ff_n40C_1v95, the netlist without
(`ifrane_bve.v`) and with supply pins (`ifrane_bve.pg.v`), the SPEF of each corner and
the SDC of each mode (`ifrane_bve.func.sdc`, `ifrane_bve.shift.sdc`), written from the
final database with the clocks propagated and the scan port delays as numbers. `make
views-check` reads the LEF and both models back in a harness with the drivers and
loads of the specification and prints the port timing at both corners, reads each SDC
view in a plain `sta` session with only the kit's Liberty, the netlist and the ss SPEF,
and `VIEWS_DIR=views` makes it check the committed LEF and models. The models carry no OCV, since
`write_timing_model` sets the SDC's derates aside, so you apply your own. `make
views-commit` copies the LEF and the two models into `views/` for commit only when you
ask for it, because sign-off compares the committed views with those of a clean
rebuild, and a copy made by every `make views` would always match.

## Documents

- `doc/specification.rst`: function, structure, memories, clocking and floorplan
- `doc/interface.rst`: ports, registers, the ring and frame-store protocols, resets
- `doc/integration.rst`: views, placement in the chip, budgets, fabric requirements
- `doc/verification.rst`: the model, the cases, the testbench and its results
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Open items

- Capacitance (`signoff_route18`): `u_field_1`'s `dout0[8]` drives 26 fF of met4 to a
  buffer 112 um from the pin and reads 29.5 fF at ss against 27.56 fF; `repair_design`
  left it in every timing round. The ECO timing rounds now move such a buffer beside the
  pin (bd772a3); a trial on round 3's database moved it to the pin, and no whole run has
  used it yet.
- Antennas at global routing. The global router's check misses most nets that the
  detailed router breaks, because the detailed router takes parts of met3 runs on met4
  and the gate's piece then loses the driver's diffusion credit (DR43). The ECO rounds
  close them (120 nets to 0 in `signoff_route18`, in 61 minutes over two rounds). Neither
  a larger global-route margin, nor a bound from the guides, nor an antenna probe after
  the router's iteration 3 (`route_18`: 120 nets, 4 of them among the probe's 109) picks
  these nets out before the route, and the probe is gone from the route stage.
- Rule a: 172 pieces in `signoff_route18` (256 after its route stage, none after its trunk
  stage), all short met1 and met2 pieces that the detailed router made where it ripped
  up trunks to mend markers, or that the ECO rounds left on trunks with pieces under
  5 um. With the trunks held, the route stage of `route_19` left none, and so did its ECO
  rounds through round 3; no run with held trunks has reached sign-off.
- The 10 SRAM clock pins read 0.184 to 0.288 ns of slew at tt (`route_16`) behind delay
  cells with no stronger master; the sign-off count covers register clock pins only, so
  this is a listed weakness.
- The views in `views/` come from `signoff_route17`; no clean rebuild has made them, so
  `[[rebuilt]]` stays open.
- Run time. The route stage took 158 minutes on 12 threads in `route_16` and 193 minutes
  in `route_17`, with CI beside it for its last 36, on the machine of those runs. On the
  machine of `route_18` the stages up to the route took 22 minutes in `route_19`, its
  route stage 116 minutes, and the ECO stage of `signoff_route18` about 2 hours over seven
  rounds, with 17 minutes of sign-off after it. On the machine of `route_20` the stages
  run at about half that speed (51 minutes to the trunk route, 18 minutes for the
  route's iteration 0), so a whole `make signoff` needs more than the six hours that a
  session gives. The route therefore runs in sessions of the router of their own, and a
  stopped run takes up the last whole one (`runs/route21.rst`); the ECO stage is taken
  up after its last whole round with `ECO_RESUME=N`. In `route_22` the route's sessions
  after the first took about 5.3 hours on 12 threads (`runs/route22.rst`). An ECO round's
  signal pass now runs in sessions of the router too, kept under `eco/` with keys of the
  same kind, so that a round run again from the same inputs takes up the sessions already
  done: the router's iterations 0 to 8 first, then its strategies 10 to 38 as in the
  route stage, three or four a session.
- Route markers. `route_22`'s route stage left 35 router markers in about ten spots
  among abutting small cells, which neither the router's later strategies nor a clip
  size up to 15 changed. The ECO stage's first round routes their nets anew. From round 2
  on, a round places the cells within 2 um of each marker that the last round's route
  left with a free site on each side, every other cell locked, and routes their nets
  anew; on `6_route.odb` with the route's markers that moved 11 of 22 cells at 13 spots,
  by up to 13.3 um, and no round has yet run it. The ECO
  stage began with setup -0.768 ns on the routed database's extraction (+0.002 ns at
  ss after global routing), for its timing rounds to repair.
- The current RTL has no layout through the ECO stage yet. Its reset change, the SDC views written from
  the final database and their check, and the four-state check on the final netlist wait
  for a whole run to reach the ECO stage and sign-off, and the IR drop with the supplies
  fed at the strap ends has been measured only on the trunk stage's database.
- `.ci/run` took 12 to 20 minutes in this work on the earlier machine, and 29 min 52 s on 8 threads (`ci_bd2df6d`) 32 min 49 s on 5 threads (`ci_545b91d`) and 36 min 19 s and 36 min 0 s on 3 threads beside a route or the ECO stage (`ci_17e15c1`, `ci_108f397`) on the machine of `route_15` to `route_17`, over its 20-minute aim. On the machine of `route_18` it took 18 min 17 s on 3 threads beside the ECO stage (`ci_a35df59`), 20 min 47 s beside a route stage (`ci_b438b2b`), 17 min 54 s and 16 min 25 s beside ECO stages (`ci_5eda6df`, `ci_72462e0`). On the machine of `route_20` it took 41 min 59 s and 47 min 27 s on 3 threads beside the route stage (`ci_a55abb4`, `ci_6dbc5b2`), 45 min 39 s and 39 min 45 s beside `route_21`'s route sessions (`ci_53b8114`, `ci_a2277ed`), and 36 min 1 s, 42 min 17 s, 36 min 9 s, 42 min 3 s and 31 min 12 s beside `route_22`'s route and ECO stage (`ci_39c8998`, `ci_e5d6c96`, `ci_d6e88b6`, `ci_418f70a`, `ci_3a602e4`).
- The third surviving mutant (`doc/verification.rst`) rests on a probe, not a proof,
  and is listed as a weakness of the bench.
