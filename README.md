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

![Routed layout](runs/route.png)

The picture shows the route stage's database of `route_15` (7bf0495), filled, before
any ECO round (`runs/signoff_route15.rst`): the two rows of SRAMs, the logic column from
north to south and the spine from west to east, the cells coloured by unit, the clock
trunks, and the reserved met4 tracks. The placement with the flops coloured by unit is
in `runs/place.png` (`place_8`).

## State

The RTL is frozen, and with it the outline of 2,805.54 x 1,754.20 um (`doc/specification.rst`).
After the freeze, an RTL change needs a reason from a report, a review or a failing test.
The RTL passes its testbench.

The latest run, `make signoff BUILD_DIR=build/r15` at 7bf0495 (`runs/signoff_route15.rst`),
routed the design to 0 router markers in 143 minutes on 12 threads (`route_15`). Its route
stage stopped on its last line after writing the database, because its script was edited
while it ran, so the make chain reached no ECO stage or views. The sign-off command was
run by hand on the route stage's database as it stands (`signoff_route15`). DRC, LVS,
routing, hold at every corner, equivalence, crossings, the grid and the bench pass. It
fails on setup -0.006 ns at ss on one endpoint, 246 antenna nets, 580 slew pins and one
capacitance pin at ss, and clock pin slew at tt on 70 pins. IR drop (0.046%),
power (134.0 mW), the bench on the final netlist and the outline goals pass too, 22
checks in all, and the verdict is SIGNOFF FAIL, because DRC, LVS and routing still had
pending rows (since removed) and the views were missing. The clock report passes at both corners (0.516 ns on clk at ss), the four-state reset
check passes on the final netlist, and the rule check reads rule a 1,195, rule b 0 and
rule c 0. The ECO round that mends the antennas and slew (`eco_15`) cost the router about
a whole route, and was stopped before it ended.
Since that run, the flow routes the clock trunks alone on met3 and met4 before the full
route (472242e, `runs/rule_a_trunks.rst`), which has not yet run in a whole route.
The block is **not signed off**, and `signoff/pending` lists each open check with its
figure. The table gives each target with the latest figure and the run that made it.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| 1080p frame | 1,333,333 cycles | 959,854 cycles (32 lanes) | bench `workload` in `ci_a595360`, a595360 | closed |
| level-0 block rate | 370 cycles at 32 lanes | 351.9 cycles | bench `workload` in `ci_5255ddf`, 5255ddf | closed |
| bench runs | all pass, 40 s together | 8 of 8, 38.5 s of simulation | `ci_a595360`, a595360 | closed |
| bench on the final netlist | every run from 3 random starts and all ones | all 16 items of the sign-off `gatesim` check on the final netlist | `signoff_route15`, 7bf0495 | closed |
| mutants | 26 of 30, 14 of 20 in control | 100% and 85% in control (30 of 30, 17 of 20) | `ci_a595360`, a595360 | closed |
| coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `ci_a595360`, a595360 | closed |
| cells at synthesis | about 37,000 | 39,703 (37,460 without buffers and ties) | `ci_a595360`, a595360 | closed, within the 1.5 times that sign-off allows |
| placed setup, ss_100C_1v60, 5% OCV, 375 ps, ideal clocks | WNS -0.63 ns or better | -0.378 ns on one band 2 read-data input, TNS -0.378 ns, at a density of 0.50 | `place_10`, 45b67ae | closed |
| utilization at the start of placement | 45% | 45.2% (cells over the core less the SRAMs and their halos, strips included) | `place_10`, 45b67ae | closed |
| early sign-off on the placed database (sdc, constrained, exceptions, taps) | no failure | SIGNOFF PARTIAL, no failure | `ci_948e48b`, 948e48b | closed |
| scan chains | 512 flops each at most | 20 chains, 500 flops at most, shift and capture pass | `make signoff` chain at 7bf0495 on `place_15` | closed |
| setup after the clock tree, ss_100C_1v60 (estimated parasitics) | 0 ns or better | +0.138 ns | `cts_21`, 7bf0495 | closed before routing |
| hold after the clock tree, ss and ff | 0 ns or better | +0.468 ns and +0.099 ns | `cts_21`, 7bf0495 | closed before routing |
| clock insertion delay to the frame-store port registers, ss | within 2.5 ns (clock report) | 1.962 to 2.083 ns (extracted parasitics) | `clock_report_route15`, 472242e on `route_15` | closed |
| skew | 0.6 ns | 0.516 ns (clk) and 0.564 ns (ring_clk) at ss, 0.191 and 0.193 ns at ff (extracted parasitics, register clock pins, no derates) | `clock_report_route15`, 472242e on `route_15` | closed on the route stage's database |
| port registers against the mean clock arrival, and clock pin slew (sign-off `clocks`) | within 0.5 ns, the 167 early frame-store registers listed apart; 150 ps at tt | clock pin slew 256.82 ps at tt on 70 of 9,684 pins | `signoff_route15`, 7bf0495 | open |
| global routing overflow, met1 to met4 | 0 | 0 with 25%, 15%, 5% and 5% held back | `groute_24`, 7bf0495 | closed |
| setup after global routing and repair, ss and ff | 0.3 ns margin at ss | +0.135 ns and +2.739 ns; hold +0.449 ns and +0.097 ns | `groute_24`, 7bf0495 | setup short of its margin; hold closed |
| antenna violations after global routing | 0 | 2 nets after five rounds of repair | `groute_24`, 7bf0495 | open |
| detailed routing violations | 0 | 0 after 22 iterations in 143 minutes | `route_15`, 7bf0495 | closed |
| setup and hold after routing, IR drop, DRC, LVS, antennas, the three manufacturability rules | as the limits | setup -0.006 ns at ss on 1 endpoint, hold met at every corner; DRC 0, LVS clean; 246 antenna nets; 580 slew pins and 1 capacitance pin at ss; rule a 1,195, rule b 0, rule c 0; IR drop 0.046%, power 134.0 mW | `signoff_route15` and `check_rules_route15`, 7bf0495 | open |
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

## Views

`make views` writes the hand-off views into `build/ifrane_bve` from the final database:
the GDS, the LEF abstract `ifrane_bve.lef` with the reserved met4 tracks left open, a
Liberty model for ss_100C_1v60 and one for ff_n40C_1v95, the netlist without
(`ifrane_bve.v`) and with supply pins (`ifrane_bve.pg.v`), the SPEF of each corner and
a copy of the SDC of each mode (`ifrane_bve.func.sdc`, `ifrane_bve.shift.sdc`). `make
views-check` reads the LEF and both models back in a harness with the drivers and
loads of the specification and prints the port timing at both corners, and
`VIEWS_DIR=views` makes it check the committed copies. The models carry no OCV, since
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

- Antennas. The route stage leaves 246 nets that break the antenna rule, where the
  global route's check and repair found 22. An ECO round that mends them with 952 diodes
  together with slew and hold repair (1,514 cells on 1,905 nets) cost the router 75,442
  violations after its first iteration, about as much as a whole route (`eco_15`,
  `runs/signoff_route15.rst`). The antennas must be closed before detailed routing, or
  mended by diodes alone with every other cell locked.
- Slew. The extraction of `route_15` reads 573 pins over the slew limit at ss. The
  estimate after global routing read 111, left by its last antenna round, whose diodes
  load long nets after the last repair.
- Rule a: 1,195 met1 and met2 pieces on clock trunks in `route_15`, at the pins of tree
  cells and where the global router moved a trunk edge below met3. The new
  `route-trunks` stage routes the trunks alone on met3 and met4 first, which left none on
  the trunks alone and 22 in a window trial (`runs/rule_a_trunks.rst`). A whole route
  with it has not run yet, and the ECO stage still routes changed trunks on met1 to met4.
- Run time. On this machine the route stage took 143 minutes on 12 threads, and the whole
  run to sign-off is longer than a session when an ECO round costs a second route.
- `.ci/run` took 12 to 20 minutes in this work on the earlier machine, and 29 min 52 s on 8 threads on the machine of `route_15` (`ci_bd2df6d`), over its 20-minute aim.
- The third surviving mutant (`doc/verification.rst`) rests on a probe, not a proof,
  and is listed as a weakness of the bench.
