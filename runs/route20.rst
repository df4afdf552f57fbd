Run route_20: edge-sampled resets, from an empty build folder
=============================================================

``make gds NUM_THREADS=12`` from an empty build folder, in a clean checkout at e3e0d5e
started at 17:33 UTC on a new machine of the same kind. The run is called
``route_20``. It is the first layout with the RTL whose reset synchronizers sample their
pins at clock edges and drive the port clears (DR49). Global routing failed twice, and
each fix was made on main and brought into the checkout before the stage ran again:
3f596ff (50 congestion rounds) and a5b64be (no met3 held back). The stages before global
routing did not run again, since their inputs did not change.

Stages before the route
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ``route_20``
     - ``route_19``
   * - synthesis
     - 39,739 cells (37,449 without buffers and ties), 457 s
     - 39,703 cells, 189 s
   * - placement
     - setup +0.012 ns, hold +0.138 ns, 45.3% at the start, 859 s
     - 408 s
   * - clock tree
     - setup +0.067 ns, hold +0.448 ns at ss and +0.100 ns at ff, 750 s
     - setup +0.015 ns, hold +0.488 ns at ss, 285 s
   * - global routing
     - setup +0.002 ns, hold +0.439 ns at ss and +0.101 ns at ff, 56,220 cells,
       775 s
     - setup +0.043 ns, hold +0.415 ns at ss and +0.074 ns at ff, 307 s
   * - trunk route
     - 207 s
     - 118 s

The stages ran at about half the speed of ``route_19``'s machine.

Global routing
--------------

With 30 congestion rounds and 5% of met3 held back, the router ended with 39 overflow
(3 on met1, 1 on met2, 14 on met3, 21 on met4) in 4 gcells, from 60 gcells at round 10
and 6 at round 20. With 50 rounds it ended at 34 overflow in 2 gcells (1 at round 40, 2
at round 50), both at x = 1193.7 to 1200.6 um in the spine, one horizontal track over:

::

   violation type: Horizontal congestion
   	comment: capacity:24 usage:25 overflow:1
   	bbox = (1193.7000, 1021.2000) - (1200.6000, 1028.1000) on Layer -

The overflow was horizontal, so met3 now keeps all its tracks (a5b64be). The router then
ended with no overflow after 14 rounds, and repair left setup at +0.002 ns at ss, short
of the 0.3 ns margin, as in earlier runs.

Route
-----

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_19``
     - ``route_20``
   * - violations after iterations 0 to 5
     - 69,813; 53,916; 52,472; 21,452; 10,090; 5,647
     - 76,155; 60,624; 57,490; 28,677; 16,307; 10,505
   * - violations after iterations 6 to 9
     - not recorded
     - 7,727; 6,253; 5,196; 4,029
   * - time for iterations 0 and 1
     - not recorded
     - 18.2 and 16.5 minutes

The route stage started at 19:05 UTC and had finished 10 of its 30 iterations at 22:43,
when this record was written. The session's stop ends the run, so the route, the ECO
stage and sign-off of ``route_20`` did not run. If the build folder survives, the route
stage runs again from its start, since a stopped stage leaves no database.

IR drop with the supplies fed at the strap ends
-----------------------------------------------

The sign-off configuration now feeds each supply only at both ends of each met5 strap (72
points a net, ``scripts/supply_feeds.py``). ``signoff run --only power,ir`` ran on the
trunk stage's database (``6_1_trunks.odb``, with a netlist written from it), 2 threads,
in 28 minutes:

::

   PASS  power        4 of 4 items passed, 1620 s
   PASS  ir           2 of 2 items passed, 1687 s
           note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 72 points of power.sources
   drop/VDD  0.79189 % (at most 3), 14.3 mV at u_mem_band.u_band_1.u_macro (1320.89, 1404.95)
   drop/VSS  0.77494 % (at most 3), 13.9 mV at u_mem_band.u_band_1.u_macro (1320.89, 1404.95)

The power was 122.6 mW, of which 82.3 mW are the SRAMs' assumed 6 mW each and their
Liberty power. The signal nets were not routed yet, so their wire load is mostly left
out; the routed ``signoff_route13`` read 132.8 mW, at which the drop scales to about
0.86%. Fed along the whole straps, as sign-off did before, ``signoff_route13`` read
0.048%. The figure agrees with a hand estimate of a strap fed at both ends (I x R / 8,
about 12.7 mV at the middle). The drop on the routed database has not been measured.

Four-state reset check
----------------------

``make xcheck`` on a netlist written from the trunk stage's database (with scan, the
clock tree and the repair buffers) passed in 4 minutes 48 seconds: no unknown output in
9,825 clk cycles through reset and one frame of three small levels, 198 requests and 12
field words. The final netlist does not exist yet.

Scan simulation and the SDC views
---------------------------------

``make scan-sim`` on ``route_20``'s placed database passed: 20 chains hold all 9,668
scan flops, and every chain shifts and captures.

The SDC views of ``flow/views_sdc.tcl`` were written as a trial from the tree stage's
database (``5_cts.odb``) in place of a final one, with SPEF from ``estimate_parasitics
-placement``, since no final database exists. Each mode's view held 80 scan port
delays, and ``make views-check-sdc-func`` and ``-shift`` read them in plain ``sta`` and
passed. The same check failed on a copy of ``constraints/func.sdc`` at its source line,
and on a copy without the scan section on both ideal clocks and 40 untimed scan ports.

``runs/route20.png`` shows the trunk stage's database (``6_1_trunks.odb``), with the
clock trunks routed and the signal nets not yet routed, drawn by ``python3
scripts/layout_picture.py build/ifrane_bve/6_1_trunks.odb build/ifrane_bve/rules/rules.json
runs/route20.png``. The picture's title says routed because the script always says so.
