Full sign-off run of the committed flow
=======================================

``make signoff NUM_THREADS=8`` ran at commit 58ac8cd in the build folder of ``route_12``,
whose stages up to global routing (``cts_19``, ``groute_22``) were up to date. It ran the
route stage (``route_13``), the ECO stage (``eco_13``), fill, the GDS, the sign-off command
in both modes (``signoff_route13``) and the project's own checks. The views stage failed
on a fault of the Makefile: the two corners' stage calls ran together on one shell line.
After the fix (ad3a80a), ``make views`` wrote both views on the same final database, 37 s
and 38 s a corner, before the clock report read their parasitics.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - ``route_13``, route
     - 79 min
     - 0 router markers after 22 iterations, 288 antenna nets; the database is byte for
       byte that of the first route of ``route_12``
   * - ``eco_13``, antennas
     - 2 min
     - 1,450 diodes on the 288 nets, 4.1 um of displacement at most
   * - ``eco_13``, repair
     - 3 min
     - 64 clock tree cells strengthened; slew repair resized 512 cells and added 120
       buffers on 404 nets; setup from -0.927 to +0.041 ns with 10 upsized cells, short
       of the 0.05 ns margin (RSZ-0062); 37 hold buffers; 3,364 nets with a new,
       resized or moved cell
   * - ``eco_13``, whole reroute
     - about 130 min
     - 76,254 violations after iteration 0, 248 after 15, 13 after 30, where the stage
       stops
   * - ``eco_13``, result
     - 145 min in all
     - setup -1.654 ns at ss (TNS -4.560 ns), hold +0.084 ns at ff, 55,450 cells,
       571,810 um2, 178 antenna nets
   * - finish and GDS
     - 16 s
     - 108,700 filler cells
   * - sign-off command
     - 14 min
     - 22 checks pass; routing, DRC, LVS and clocks fail; antenna, slack, electrical and
       record open

Sign-off
--------

.. code-block:: text

   FAIL  routing      4 of 9 items passed, 424 s
         fail shorts: 6 shorts: net15310 to u_window.g_top_pair[2].g_chunk[2].tile[0][8] on met1 at 1092.745 893.680 um, ...
   FAIL  drc          3 of 5 items passed, 847 s
         fail rule/m1.2: 1 of 'm1.2 : min. m1 spacing : 0.14um' at (1145.20, 880.33) in ifrane_bve
         fail rule/m2.2: 1 of 'm2.2 : min. m2 spacing : 0.14um' at (1091.04, 881.71) in ifrane_bve
   FAIL  lvs          9 of 10 items passed, 621 s
   FAIL  clocks       16 of 17 items passed, 200 s
         fail pending/*: nothing fails under the pending row ifrane_bve:clocks: remove the row
   OPEN  antenna      0 of 1 items passed
         fail nets: 178 nets break an antenna rule: _00221_ on met3 at u_ring.gen_level[2].cur_base[11]$_SDFF_PN0_/D (ratio 1470.42, at most 400.00), ...
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -1.6539 ns (at least 0), u_sad_array.group_sum[20]$_DFF_P_/Q to u_sad_array.sub_sum[4]$_DFF_P_/D; 18 of 23141 endpoints miss, by 4.641 ns in all
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 698 pins over; worst u_mem_current.u_current_0.u_macro/din0[16] 7.695 ns (at most 0.75), ...
         fail capacitance/func/ss_100C_1v60: 57 pins over; worst wire22856/X 308.9 fF (at most 81.49), wire22864/X 274.2 fF (at most 81.49)
   SIGNOFF FAIL ifrane_bve (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: antenna, slack, electrical, record

The clocks check fails only on its pending row: clock pin slew at tt is now within
150 ps everywhere (worst 144.9 ps), after the ECO stage strengthened 64 tree cells, and the
port registers stand within 0.411 ns of the mean. Power on the workload is 132.8 mW, IR
drop 0.048%, and hold is met in both modes at every corner (+0.084 ns at ff).

Causes
------

Setup and slew. The worst path runs through ``wire22788``, a ``clkbuf_1`` that the ECO
stage's slew repair put on a net from x = 644 um to x = 1,802 um. It drives 247 fF at a
4.5 ns slew and takes 3.3 ns. ``wire22856`` and ``wire22864`` are ``clkbuf_1`` cells
driving about 1.5 mm to the inputs of current 0, whose 7.7 ns slew leads the electrical
list. Repair sized these buffers on wire-load estimates, because new nets have no
extracted parasitics (EST-0027). The flow's own view of the same database read the
same -1.65 ns.

Antennas. The whole reroute gave 178 nets over the antenna rules, and only 25 of them
were among the 288 that the stage had mended. A whole reroute does not keep the
wires that the diodes were placed for.

Routing. The 13 router markers left after 30 iterations lie in one tile near
(1,100, 880) um, and sign-off reads them as 6 shorts and 4 spacing faults, 2 DRC markers
and 6 LVS shorts. The router fell more slowly than on the first route (248 after 15
iterations against 21).

Own checks
----------

.. code-block:: text

   reset_xcheck: PASS, no control output unknown in 1000 clk cycles after reset
   scan_sim: PASS, 20 chains hold all 9670 scan flops
   check_floorplan: pass
   check_rules: rule a 2132, rule b 0, rule c 7
   ss_100C_1v60 clk skew 1.014 ns without uncertainty, over the 0.6 ns limit
   ss_100C_1v60 ring_clk skew 0.679 ns without uncertainty, over the 0.6 ns limit
   ss_100C_1v60 frame-store port registers: insertion delay 2.160 to 2.421 ns, mean 2.218, spread 0.261
   ff_n40C_1v95 clk skew 0.348 ns without uncertainty, within the 0.6 ns limit
   ff_n40C_1v95 ring_clk skew 0.219 ns without uncertainty, within the 0.6 ns limit

The four-state check ran on the final netlist, the scan simulation and the floorplan
check on the placed database, the rule check and the clock report on the final database
with the views' extracted parasitics. Rule a counts 1,221 met2 and 844 met1 pieces on the
first route of ``route_12``, most at the clock pins of clock gates (803) and the inputs of
clock buffers, 0.8 to over 5 um long. Rule c is the same 7 via pads as before.

Rule c trial
------------

A trial routed the same tree with the met4 strips 0.30 um outside the long SRAM edges,
in place of 0.45 um, to push the via pads on band 1 and band 4 inside the SRAM edge. The
router stood at 1,700 to 2,200 violations from iteration 11 to 30 and ended at 1,839,
1,394 of them met4 faults at SRAM edges. Moving the strip closer is not the fix for
rule c.

Parasitics of new nets
----------------------

A probe on the ECO stage's database (``probe_parasitics``) read the extraction, then
``estimate_parasitics -placement``, then the extraction again. The net from
``place12651`` to ``place12650`` read 0.2913 pF extracted, 0.2162 pF estimated and
0.2913 pF again, and after a buffer was inserted on it, its driven part read 0.2162 pF
from placement, where without the estimate it had read 0. A net whose pins have changed
must not take the old extraction: read over it, it read 0 pF.

The ECO stage now does this after opening the global router. A trial of it on the same
database (``eco_trial_16``), stopped after legalization and before routing, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco_13``
     - ``eco_trial_16``
   * - slew repair
     - 512 resized, 120 buffers on 404 nets
     - 488 resized, 155 buffers on 429 nets
   * - ``wire22788``, ``wire22856``, ``wire22864``
     - ``clkbuf_1`` each
     - ``buf_16``, ``clkbuf_8``, ``buf_16``
   * - setup after repair
     - +0.041 ns, short of the margin
     - +0.102 ns
   * - after legalization, before routing
     - not reported
     - setup +0.10 ns, hold +0.10 ns, 60 lines of slew and capacitance misses up to
       1.03 ns

The first placing of the estimate, before the tree cells were strengthened and the
global router opened, stopped repair on EST-0104 (inconsistent parasitics state). The
committed ECO stage with this change has not yet run through its reroute and sign-off.

Next
----

- Run ``make signoff`` with the ECO stage's new parasitics, which reruns the ECO stage.
- Repair antennas on the final wires: either keep the first route's wires for unchanged
  nets, or follow the whole reroute with one antenna round.
- Rule a, rule c and the clock skew at ss are unchanged.
