Full run at 7bf0495 (route_15)
==============================

``make signoff BUILD_DIR=build/r15 NUM_THREADS=12 SIGNOFF_THREADS=12`` started from an
empty build folder on a new machine, at 9993a33 with the changes of e05a66a to 7bf0495 in
the working tree, each landed before its stage began. The stages up to global routing
gave the same figures as ``place_14``, ``cts_20`` and ``groute_23`` of 2e770e0, which ran
on 8 threads. This machine ran
the same stages about 1.6 to 2.6 times slower than the one of ``route_14``.

The route stage wrote ``6_route.odb`` and its figures and then stopped on its last line
(``can not find channel named "file5"``), because ``flow/route.tcl`` had been edited while
the stage ran and OpenROAD reads a script as it runs it. The make chain therefore ran no
ECO stage, GDS or views, and its sign-off run and checks had no final database. The
database is complete, so the ECO stage was started by its own command on it
(``eco_15``), and, to sign off the route stage's database as it stands, the fill stage,
the GDS and the sign-off command were run by their own commands on a copy of it in a
scratch folder (``signoff_route15``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (12 threads)
     - result
   * - synthesis
     - 265 s
     - 39,703 cells, 37,460 without buffers and ties
   * - floorplan, power grid
     - 5 s and 5 s
     - band 1 and band 4 at x = 1112.62 um, clear of the reserved tracks (DR35)
   * - placement (``place_15``)
     - 702 s
     - setup +0.117 ns, utilization 45.3%, 429 SRAM inputs buffered beside their pins
   * - clock tree (``cts_21``)
     - 566 s
     - setup +0.138 ns, hold +0.099 ns at ff, 51,268 cells
   * - global route (``groute_24``)
     - 402 s
     - 0 overflow; setup -0.78 ns before repair and +0.135 ns after it at ss, hold
       +0.097 ns at ff, 55,207 cells
   * - detailed route (``route_15``)
     - 143 min
     - 69,432 violations after iteration 0, 0 after 22 iterations; 246 antenna nets

The extraction of ``6_route.odb`` read setup -0.003 ns at ss and hold +0.083 ns, with 573
slew pins and 1 capacitance pin, where ``route_13`` of the earlier flow had read
-0.998 ns. The per-layer values of ``runs/rc_calibration.rst`` and the 0.3 ns margin at
global routing closed nearly all of the gap.

Sign-off on the route stage's database
--------------------------------------

``signoff run signoff/ifrane_bve.toml -D build=FOLDER -j 3`` on the filled copy of
``6_route.odb`` and its GDS (``signoff_route15``, 3 threads, beside the ECO stage):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  antenna      0 of 1 items passed
           fail nets: 246 nets break an antenna rule: _01444_ on met2 at
           u_control.level_config[38]$_DFFE_PP_/D (ratio 400.87, at most 400.00), ...
   PASS  grid         7 of 7 items passed
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 580 pins over; worst sram_input_14922361/A 1.514 ns
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst
           u_mem_current.u_current_1.u_macro/dout0[10] 28.95 fF (at most 27.56)
   OPEN  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.006001 ns (at least 0),
           u_sad_array.group_sum[20]$_DFF_P_/Q to u_sad_array.sub_sum[11]$_DFF_P_/D
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row ifrane_bve:drc: remove the row
   FAIL  lvs          10 of 11 items passed
           fail pending/*: nothing fails under the pending row ifrane_bve:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row ifrane_bve:routing: remove the row
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 256.82 ps (at most 150),
           u_fs_port.response_dest[4]$_DFFE_PP_/CLK; 70 of 9684 pins over

DRC, LVS and routing are clean, and their pending rows are removed. Hold is met at every
corner (+0.083 ns). IR drop (0.046% on VSS), power (133.96 mW), the bench on the final
netlist, mutants, the outline goals and the other checks pass, 22 in all. The
``rebuilt`` check had no views, because the views stage did not run. The run took 78
minutes on 3 threads and ended:

.. code-block:: text

   SIGNOFF FAIL ifrane_bve (not signed off): 22 passed; failed: routing, drc, lvs, clocks,
   rebuilt; open: antenna, slack, electrical, record; not applicable: frozen, levels, faults

The project's own checks on ``6_route.odb``:

========================= ===========================================================
check                     result
========================= ===========================================================
rule check                rule a 1,195, rule b 0, rule c 0 (``check_rules_route15``)
clock report              pass: clk 0.516 ns and ring_clk 0.564 ns at ss, 0.191 and
                          0.193 ns at ff; port registers 1.962 to 2.083 ns at ss
                          (``clock_report_route15``, with the extraction of ``eco_15``)
four-state reset check    pass, on the filled netlist of ``6_route.odb``
scan simulation           pass, 20 chains (placed netlist of ``place_15``)
floorplan check           pass (``place_15``)
========================= ===========================================================

Rule c is 0, where ``route_13`` had 7, so the SRAM moves of DR35 hold on a routed
database. The clock report passes at both corners for the first time on routed wires.

ECO round (eco_15)
------------------

The first round read the extraction, placed 952 diodes on the 246 nets, strengthened 35
clock tree cells, resized 436 cells and added 66 buffers for slew, and 24 hold buffers.
It changed 1,514 cells on 1,905 nets. The router then read 75,442 violations after
iteration 0, 52,005 after iteration 1 and 46,902 after iteration 2, about as many as the
whole route (69,432, 53,864 and 52,214). An ECO round of this size costs a second route,
so the antennas and slew have to be closed before detailed routing, or mended by diodes
alone with every other cell locked (``incprobe``: 9,608 after iteration 0). The stage was stopped
during iteration 3 to free the machine for CI, so it has no result.
