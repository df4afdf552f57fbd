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

The picture shows the route stage's database of `route_16` (2920e8f), filled, before
any ECO round (`runs/signoff_route16.rst`): the two rows of SRAMs, the logic column from
north to south and the spine from west to east, the cells coloured by unit, the clock
trunks, and the reserved met4 tracks. The placement with the flops coloured by unit is
in `runs/place.png` (`place_8`).

## State

The RTL is frozen, and with it the outline of 2,805.54 x 1,754.20 um (`doc/specification.rst`).
After the freeze, an RTL change needs a reason from a report, a review or a failing test.
The RTL passes its testbench.

The latest run, `make route BUILD_DIR=build/r16` at 2920e8f (`runs/signoff_route16.rst`),
shaped the SRAM input nets at placement (`runs/sram_pins.rst`), repaired slew to a 20%
margin at global routing (`runs/slew_estimate.rst`), routed the clock trunks alone on
met3 and met4 first, and routed the design to 0 router markers in 158 minutes on 12
threads (`route_16`). The sign-off command ran on the route stage's database as it
stands, filled (`signoff_route16`). Setup and hold are met at every corner, and DRC,
LVS, routing, IR drop, power, equivalence, crossings, the grid, the bench and the bench
on the final netlist pass. It leaves 169 antenna nets, none at an SRAM pin (246 in
`route_15`, 46 at SRAM pins), 12 slew pins and 1 capacitance pin at ss (580 and 1), 10 of
the slew pins on one level-3 clock net that the tree leaves unrepeated, and clock pin
slew at tt on 96 pins. The views are missing, so the rebuilt check cannot pass. The
clock report passes at both corners (0.496 ns on clk at ss), and the rule check reads
rule a 345, rule b 0 and rule c 0. The ECO stage's first antenna round placed 505 diodes
on 335 nets, and the router read 8,623 violations after its first iteration and 2,988
after its second (75,442 and 52,005 in `eco_15`), then stopped on DRT-1231 at an SRAM pin
(`eco_16`). The stage now takes the wires off a net that the router names so and routes
again: on its restart the router started over in the same session (11,611 violations
after iteration 0, 4,901 after iteration 2), and the stage was stopped there, before it
finished a round.
The block is **not signed off**, and `signoff/pending` lists each open check with its
figure. The table gives each target with the latest figure and the run that made it.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| 1080p frame | 1,333,333 cycles | 959,854 cycles (32 lanes) | bench `workload` in `ci_a595360`, a595360 | closed |
| level-0 block rate | 370 cycles at 32 lanes | 351.9 cycles | bench `workload` in `ci_5255ddf`, 5255ddf | closed |
| bench runs | all pass, 40 s together | 8 of 8, 38.5 s of simulation | `ci_a595360`, a595360 | closed |
| bench on the final netlist | every run from 3 random starts and all ones | all 16 items of the sign-off `gatesim` check on the final netlist | `signoff_route16`, 2920e8f | closed |
| mutants | 26 of 30, 14 of 20 in control | 100% and 85% in control (30 of 30, 17 of 20) | `ci_a595360`, a595360 | closed |
| coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `ci_a595360`, a595360 | closed |
| cells at synthesis | about 37,000 | 39,703 (37,460 without buffers and ties) | `ci_a595360`, a595360 | closed, within the 1.5 times that sign-off allows |
| placed setup, ss_100C_1v60, 5% OCV, 375 ps, ideal clocks | WNS -0.63 ns or better | -0.378 ns on one band 2 read-data input, TNS -0.378 ns, at a density of 0.50 | `place_10`, 45b67ae | closed |
| utilization at the start of placement | 45% | 45.2% (cells over the core less the SRAMs and their halos, strips included) | `place_10`, 45b67ae | closed |
| early sign-off on the placed database (sdc, constrained, exceptions, taps) | no failure | SIGNOFF PARTIAL, no failure | `ci_948e48b`, 948e48b | closed |
| scan chains | 512 flops each at most | 20 chains, 500 flops at most, shift and capture pass | `make signoff` chain at 7bf0495 on `place_15` | closed |
| setup after the clock tree, ss_100C_1v60 (estimated parasitics) | 0 ns or better | -0.007 ns, TNS -0.042 ns; global routing repairs it | `cts_22`, 2920e8f | open before routing, closed after it |
| hold after the clock tree, ss and ff | 0 ns or better | +0.475 ns and +0.101 ns | `cts_22`, 2920e8f | closed before routing |
| clock insertion delay to the frame-store port registers, ss | within 2.5 ns (clock report) | 1.961 to 2.095 ns (extracted parasitics) | `clock_report_route16`, 2920e8f on `route_16` | closed |
| skew | 0.6 ns | 0.496 ns (clk) and 0.425 ns (ring_clk) at ss, 0.188 and 0.139 ns at ff (extracted parasitics, register clock pins, no derates) | `clock_report_route16`, 2920e8f on `route_16` | closed on the route stage's database |
| port registers against the mean clock arrival, and clock pin slew (sign-off `clocks`) | within 0.5 ns, the 167 early frame-store registers listed apart; 150 ps at tt | clock pin slew 289.56 ps at tt on 96 of 9,684 pins | `signoff_route16`, 2920e8f | open |
| global routing overflow, met1 to met4 | 0 | 0 with 25%, 15%, 5% and 5% held back | `groute_25`, 2920e8f | closed |
| setup after global routing and repair, ss and ff | 0.3 ns margin at ss | +0.142 ns and +2.740 ns; hold +0.490 ns and +0.101 ns; 26 slew pins on the estimate | `groute_25`, 2920e8f | setup short of its margin; hold closed |
| antenna violations after global routing | 0 | 2 nets on the global router's check, which misses nets that detailed routing then breaks (`runs/sram_pins.rst`) | `groute_25`, 2920e8f | open |
| detailed routing violations | 0 | 0 after 22 iterations in 158 minutes | `route_16`, 2920e8f | closed |
| setup and hold after routing, IR drop, DRC, LVS, antennas, the three manufacturability rules | as the limits | setup +0.063 ns and hold +0.091 ns, the worst of every mode and corner; DRC 0, LVS clean; 169 antenna nets; 12 slew pins and 1 capacitance pin at ss; rule a 345, rule b 0, rule c 0; IR drop 0.046%, power 134.1 mW | `signoff_route16` and `check_rules_route16`, 2920e8f | open: antennas, slew, capacitance, rule a |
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

- Antennas. The route stage leaves 169 nets that break the antenna rule, none at an SRAM
  pin, where the global router's check read 2; that check misses nets that the routed
  wires break (`runs/sram_pins.rst`). The ECO stage mends them by diodes alone, with
  every other cell locked: its first round (505 diodes) cost the router 8,623 violations
  after one iteration, then stopped on DRT-1231 at an SRAM pin (`eco_16`). After the retry
  that now follows DRT-1231 the router started over (4,901 violations after three
  iterations); the stage was stopped there, and no round has finished yet.
- Slew. 10 of the 12 slew pins at ss are on the level-3 clk net of about 1,550 um, which
  the tree repeats only past 1,800 um (0.90 ns at its loads). Shortening the repeat length
  is a change to the clock structure and needs its own review and a new run from the tree
  stage. One SRAM read-data pin is 1.1 fF over its capacitance limit.
- Clock pin slew at tt: 96 pins over 150 ps, worst at the frame-store port registers,
  which the ECO's timing rounds have not yet reached.
- Rule a: 345 short met1 and met2 pieces at tree-cell pins on level-1 clock nets, with the
  trunks routed alone first (1,195 before).
- The views are not committed, since no whole `make signoff` has reached them.
- Run time. The route stage took 158 minutes on 12 threads on this machine.
- `.ci/run` took 12 to 20 minutes in this work on the earlier machine, and 29 min 52 s on 8 threads (`ci_bd2df6d`) and 32 min 49 s on 5 threads (`ci_545b91d`) on the machine of `route_15` and `route_16`, over its 20-minute aim.
- The third surviving mutant (`doc/verification.rst`) rests on a probe, not a proof,
  and is listed as a weakness of the bench.
