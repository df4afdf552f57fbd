Run at 2920e8f (route_16)
=========================

``make route BUILD_DIR=build/r16 NUM_THREADS=12`` at 2920e8f, with synthesis, the
floorplan and the power grid taken over from ``build/r15`` (7bf0495), whose inputs had not
changed; the stamps of those stages matched. Placement, the tree, global routing, the
trunk route and the detailed route ran anew. The ECO stage then ran by ``make eco
BUILD_DIR=build/r16 NUM_THREADS=10`` (``eco_16``). Beside it, on 5 threads, the fill
stage, the GDS and the sign-off command ran on a copy of the route stage's database as it
stands, in a scratch folder (``signoff_route16``), as for ``signoff_route15``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (12 threads)
     - result
   * - placement (``place_16``)
     - 708 s
     - setup +0.120 ns at ss with ideal clocks; 50 shared tie cells, 430 SRAM input
       buffers and 480 diodes beside the SRAM pins (``runs/sram_pins.rst``)
   * - clock tree (``cts_22``)
     - 496 s
     - setup -0.007 ns at ss, TNS -0.042 ns; hold +0.475 ns at ss and +0.101 ns at ff
   * - global route (``groute_25``)
     - 614 s
     - setup +0.142 ns at ss and +2.740 ns at ff, hold +0.490 and +0.101 ns; 26 pins
       over the slew limit on the estimate (111 in ``groute_24``), 11 of them inputs of
       level-2 clock buffers; 2 antenna nets on the global router's check
   * - trunk route (``route_trunks_16``)
     - 249 s
     - 264 of 2,052 clock nets routed alone on met3 and met4, 7 router markers
   * - detailed route (``route_16``)
     - 9,497 s (158 min)
     - 71,295 violations after iteration 0, 0 after 22 iterations; 169 antenna nets
       (246 in ``route_15``), none at an SRAM pin (46 in ``route_15``)

On the extraction of the route stage's database (the ECO stage's first extraction):
setup +0.069 ns at ss, hold +0.092 ns, 12 pins over the slew limit and 1 over its
capacitance limit (``route_15``: -0.003 ns, +0.083 ns, 573 and 1).

Of the 219 antenna violations on the 169 nets, 184 are on met3, 33 on met2 and 2 on met1;
their median is 1.55 times the limit and 83 are within 1.3 times.

Project checks on the route stage's database
--------------------------------------------

* ``make check-rules RULES_DB=build/r16/6_route.odb`` (``check_rules_route16``): rule a
  345 (1,195 in ``route_15``), rule b 0, rule c 0. The pieces that remain are short met1
  and met2 runs at tree-cell pins on level-1 nets, such as 7.50 um on met1 on
  ``clk_level_1_gate_25_delay_95_net``.
* ``make clock-report`` on ``6_route.odb`` with the ECO stage's first extraction
  (``clock_report_route16``): PASS. Skew on register clock pins at ss 0.496 ns on clk
  and 0.425 ns on ring_clk, at ff 0.188 and 0.139 ns; the frame-store port registers
  1.961 to 2.095 ns at ss. The 10 unreached clock pins on clk are the SRAMs' port-1
  clocks, tied low.

Open cause seen in this run: the level-3 net of clk runs about 1,550 um from its
``clkbuf_16`` at the column to six level-2 buffers in the west of the spine. Their inputs
read 0.96 to 0.98 ns of slew at ss on the global route's estimate and 0.89 to 0.90 ns on
the extraction, against the 0.75 ns limit: 10 of the 12 slew pins of the extraction are
on this net (its driver, the six inputs and three diodes), and the other 2 on one signal
net (``_36426_/Y`` and ``_36427_/A2``, 0.82 ns). The tree repeats a level only past 1,800 um, and no repair touches clock
nets, so these pins stay until the repeat length is shortened, which is a change to the
clock structure.

Sign-off of the route stage's database (signoff_route16)
--------------------------------------------------------

In the scratch folder: ``flow/finish.tcl`` on a copy of ``6_route.odb`` (fill and the
final netlist), the GDS by the flow's ``def2stream.py`` command, then ``signoff run
signoff/ifrane_bve.toml -D build=<folder> -j 5`` (2,930 s), and ``make xcheck`` on the
final netlist.

* Verdict: SIGNOFF FAIL, 25 checks passed. ``slack`` failed only because
  ``signoff/pending`` still held a row for it with nothing failing under it; the row is
  removed. Setup +0.063 ns and hold +0.091 ns, the worst over every mode and corner.
* Pass: lock, design, size, structure, bench, equiv, placement, grid, crossings,
  macros, parasitics, corners, coverage, exceptions, sdc, constrained, routing, lvs,
  power (134.08 mW), drc, ir (0.046%, 0.834 mV), gatesim, mutants, rtl and goals.
* Open: antenna (169 nets, worst ``_01486_`` on met3 at ``place16815/A``, ratio 627
  against 400); electrical (12 slew pins at ss, worst ``clk_level_2_0_delay_32/A``
  0.903 ns, and ``u_field_1`` ``dout0[9]`` at 28.7 fF against 27.56 fF); clocks (clock
  pin slew at tt 289.56 ps against 150 ps on 96 of 9,684 pins, worst
  ``u_fs_port.response_dest[14]``, 70 in ``route_15``); rebuilt (no views); record.
* The four-state reset check on the final netlist passes.

ECO stage (eco_16)
------------------

``make eco BUILD_DIR=build/r16 NUM_THREADS=10``, beside the sign-off run. Round 1 read
the figures above on its extraction (2 minutes for both corners), placed 505 diodes on
335 nets with every other cell locked, and the router read 8,623 violations after
iteration 0 (3 min 34 s) and 2,988 after iteration 1 (2 min 25 s), against 75,442 and
52,005 in ``eco_15``. At the start of iteration 2 it stopped on DRT-1231, ``Pin
u_mem_current.u_current_1.u_macro/din0[30] does not have access point``, on a net that
the round had not changed, 13 minutes into the stage.

The stage now catches DRT-1231, takes the wires off the net of each pin that the router
names, and routes again, at most three times; any other error still stops it. The retry
was run against a stand-in for ``detailed_route`` that fails twice with DRT-1231 and then
returns (it routed on the third call) and against one that keeps failing (the stage
stopped after three attempts). The stage was then started again at 03:21 UTC. Its round 1
met DRT-1231 at the same pin at the same point, took the wires off
``sram_input_33222543``, and the router started again in the same session: pin access
ran anew, and it read 11,611 violations after iteration 0, 5,643 after iteration 1 and
4,901 after iteration 2. The stage was stopped there at 03:57 UTC, to leave the cores to a
CI run before the session's end, so no ECO round has yet finished.
