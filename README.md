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

The picture shows the GDS of the first detailed route of `route_12`, made by the
committed flow, before its antenna rounds and the ECO stage (`runs/signoff_route12.rst`):
the two rows of upright SRAMs with their halos and gaps, the logic column from north to
south and the spine from west to east. The placement with the flops coloured by unit is
in `runs/place.png` (`place_8`).

## State

The RTL is frozen, and with it the outline of 2,805.54 x 1,754.20 um (`doc/specification.rst`). After the
freeze, an RTL change needs a reason from a report, a review or a failing test. The RTL passes its testbench, and the committed flow builds the full-size design from
synthesis through detailed routing. Its router reached 0 violations in 22 iterations
(`route_12`). Met4 strips beside the long SRAM edges now make the router reach the
SRAMs' edge pins by vias, which removed the markers that no route had cleared (DR29,
`runs/route_sram_edges.rst`). The sign-off command on that first route, before the
antenna rounds and the ECO stage, passes routing, DRC and LVS, with the netlist checks,
power (132.5 mW) and IR drop (0.05%). Setup at ss (-1.000 ns in the SAD array's adder
tree), slew, clock pin slew at tt and 288 antenna nets remain for the route stage's
antenna rounds and the ECO stage. The ECO stage now reads the same extraction as
sign-off, from sessions of their own (DR30), and on this database it repaired setup to
+0.031 ns and strengthened 68 clock tree cells. The antenna rounds and the ECO stage of
the committed flow had not finished when this was written, so `make signoff` has not run
to its end. The clock skew (1.001 ns on clk at ss) and rule a of the manufacturability
rules are still over their limits.
The block is **not signed off**, and `signoff/pending` lists each open check with its
figure. The table gives each target with the latest figure and the run that made it.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| 1080p frame | 1,333,333 cycles | 959,854 cycles (32 lanes) | bench `workload` in `ci_a595360`, a595360 | closed |
| level-0 block rate | 370 cycles at 32 lanes | 351.9 cycles | bench `workload` in `ci_5255ddf`, 5255ddf | closed |
| bench runs | all pass, 40 s together | 8 of 8, 38.5 s of simulation | `ci_a595360`, a595360 | closed |
| bench on the final netlist | every run from 3 random starts and all ones | all 16 items of the sign-off `gatesim` check on the final netlist of the first route of `route_12` | `signoff_route12_first`, 647e5c8 | closed |
| mutants | 26 of 30, 14 of 20 in control | 100% and 85% in control (30 of 30, 17 of 20) | `ci_a595360`, a595360 | closed |
| coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `ci_a595360`, a595360 | closed |
| cells at synthesis | about 37,000 | 39,703 (37,460 without buffers and ties) | `ci_a595360`, a595360 | closed, within the 1.5 times that sign-off allows |
| placed setup, ss_100C_1v60, 5% OCV, 375 ps, ideal clocks | WNS -0.63 ns or better | -0.378 ns on one band 2 read-data input, TNS -0.378 ns, at a density of 0.50 | `place_10`, 45b67ae | closed |
| utilization at the start of placement | 45% | 45.2% (cells over the core less the SRAMs and their halos, strips included) | `place_10`, 45b67ae | closed |
| early sign-off on the placed database (sdc, constrained, exceptions, taps) | no failure | SIGNOFF PARTIAL, no failure | `ci_948e48b`, 948e48b | closed |
| scan chains | 512 flops each at most | 20 chains, 500 flops at most, shift and capture pass | `scan_sim_65f9a77`, 65f9a77 | closed |
| setup after the clock tree, ss_100C_1v60 (estimated parasitics) | 0 ns or better | +0.004 ns | `cts_19`, 5608893 | closed before routing |
| hold after the clock tree, ss and ff | 0 ns or better | +0.446 ns and +0.100 ns | `cts_19`, 5608893 | closed before routing |
| clock insertion delay to the frame-store port registers, ss | about 2.5 ns (plan) | 2.097 to 2.301 ns (estimated parasitics) | `clock_report_cts19`, 647e5c8 | closed before routing |
| skew | 0.6 ns | 1.001 ns (clk) and 0.526 ns (ring_clk) at ss, 0.383 and 0.196 ns at ff (estimated parasitics) | `clock_report_cts19`, 647e5c8 | open |
| port registers against the mean clock arrival (sign-off `clocks`) | within 0.5 ns, the 167 early frame-store registers listed apart | 0.216 ns at ss, 0.157 ns at tt, 0.090 ns at ff | `signoff_route12_first`, 647e5c8 | closed on the first route; the ECO stage strengthens clock cells and must keep it |
| global routing overflow, met1 to met4 | 0 | 0 with 25%, 15%, 5% and 5% held back | `groute_22`, 5608893 | closed |
| setup after global routing and repair, ss and ff | 0 ns or better | +0.118 ns and +2.639 ns; hold +0.313 ns and +0.084 ns | `groute_22`, 5608893 | setup closed before detailed routing; hold at ff left to the ECO stage |
| antenna violations after global routing | 0 | 0 nets | `groute_22`, 5608893 | closed before detailed routing |
| detailed routing violations | 0 | 0 after 22 iterations (65,814 after the first); 0 markers at SRAM edge pins | `route_12`, 5608893 | closed for the first route; the antenna rounds and the ECO stage route again |
| setup and hold after routing, IR drop, DRC, LVS, antennas, the three manufacturability rules | as the limits | on the first route of `route_12`, before the antenna rounds and the ECO stage: setup -1.000 ns at ss, hold +0.084 ns at ff; IR drop 0.040% (VDD) and 0.050% (VSS), power 132.5 mW; DRC 0 markers; LVS clean; routing clean; 288 antenna nets; 1,517 slew pins; 168 clock pins over 150 ps at tt; rule a 2,065, rule b 0, rule c 7 | `signoff_route12_first` and `check_rules_route12_first`, 647e5c8 | open |
| outline, fixed at RTL freeze | about 1.6:1 at 45% | 2,805.54 x 1,754.20 um (1.60:1), 44.7% by the floorplan's count and 45.2% at the start of placement; frozen with the RTL, and the floorplan check fails on any other die | `place_10`, 45b67ae | closed |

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
| `make signoff` | every stage, then the sign-off command and the project's own checks; the two detailed routes (the route stage and the ECO stage's whole reroute) take about 80 to 120 minutes each on 8 threads |

## Documents

- `doc/specification.rst`: function, structure, memories, clocking and floorplan
- `doc/interface.rst`: ports, registers, the ring and frame-store protocols, resets
- `doc/integration.rst`: views, placement in the chip, budgets, fabric requirements
- `doc/verification.rst`: the model, the cases, the testbench and its results
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Open items

- The route stage's antenna rounds and the ECO stage have not run to their end on the
  committed flow. Each antenna round, and the ECO stage's router, starts again from tens
  of thousands of violations (40,434 in the first round of `route_12`), so each costs
  about as long as the later half of a route, and the whole flow runs longer than one
  session. The ECO stage was tried on the first route of `route_12` from a scratch
  folder. Its repair met setup, and its router was stopped at 12,045 violations after 8
  iterations (`runs/signoff_route12.rst`).
- Rule a: the detailed router reaches the input pins of clock buffers and gates by met1
  and met2 pieces longer than a via stack (2,065 on the first route of `route_12`).
- Rule c: the reserved met4 track at x = 1111.82 um straddles the west edges of band 1
  and band 4, and 7 via pads on their pins reach 0.05 um onto it. Moving those SRAMs so
  that no reserved track crosses an SRAM edge would remove them.
- Clock tree. The skew is 1.001 ns on clk at ss (`cts_19`), over the 0.6 ns of the plan.
  A gating pair stands at about 0.68 ns however well the registers are balanced, and
  only a shorter tree would lower that (`runs/clock_balance.rst`). The frame-store port
  registers are clocked early and listed apart for sign-off's window around the mean
  arrival (DR32).
- `.ci/run` took 14 to 20 minutes in this work, on 4 to 8 threads with other runs beside it.
- The third surviving mutant (`doc/verification.rst`) rests on a probe, not a proof,
  and is listed as a weakness of the bench.
