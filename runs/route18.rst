Run route_18: antenna probe before the route, from an empty build folder
=========================================================================

``make signoff NUM_THREADS=12 SIGNOFF_THREADS=12`` from an empty build folder on a new
machine (15 cores). Synthesis to the route stage ran at a1059b6; the route stage stopped
on ODB-0373 after its probe, when it connected a probe diode to the kept port net
``rst_n``, and ran again at 6ba1a98, whose route stage opens the net for the connection.
The stages before the route stage have the same inputs at each of these commits, and the
ECO stage runs with the scripts of 2d87f33 (see below). The run is called
``signoff_route18``; ``route_18`` is its route stage.

Changes against ``route_17``
----------------------------

* The route stage first runs an antenna probe in an OpenROAD session of its own
  (``flow/route_probe.tcl``): the detailed router's iterations 0 to 3 on the signals,
  the antenna check on those wires, and diodes placed for them with every other cell
  locked, as the ECO stage places them. The route stage then puts those diodes into the
  unrouted database and routes from scratch. A diode on a net that stands routed there,
  a clock trunk, is left out, since the router would take the trunk whole onto the
  signal layers again.
* The ECO trunk pass hides the other changed nets by taking their wires off and
  disconnecting their pins while the changed trunks route on met3 and met4 (33cf418).
* The ECO timing rounds strengthen the tree cell nearest each late register where a
  clock's skew at ss stands over 0.55 ns on the extracted wires (2d87f33).

Stages before the route
-----------------------

The stages repeated ``route_17``'s figures, as the same inputs on the same thread count
should: the tree stage and global routing gave setup +0.043 ns and hold +0.415 ns at ss,
setup +2.696 ns and hold +0.074 ns at ff (``groute_27``: the same), and the route stage's
first iteration read 68,763 violations, as in ``route_17``. This machine ran them about
twice as fast as the one of ``route_17``:

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - ``route_17``
     - ``route_18``
   * - tree (``cts``)
     - 685 s
     - 302 s
   * - global route (``groute``)
     - 745 s
     - 356 s
   * - trunk route (``route_trunks``)
     - 286 s
     - 124 s

Antenna probe
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - probe of ``route_18``
   * - violations after iterations 0, 1, 2 and 3
     - 68,763; 52,558; 43,832; 20,840
   * - minutes per iteration (the run at 6ba1a98)
     - 6.6, 7.7, 7.0 and 10.7; 32.0 for the router with its pin access
   * - antenna nets on the probe's wires (pins)
     - 109 (142)
   * - diodes placed by one repair round at a ratio margin of 30
     - 326
   * - diodes put into the route's database
     - 313; 13 left out on 11 clock trunks, such as ``clk_level_3_6_net`` and
       ``ring_clk_level_3_1_repeat_1_net``
   * - probe time, with the antenna check and repair
     - 37.2 minutes at a1059b6; the run at 6ba1a98 repeated its figures

``route_17`` ended its route with 134 antenna nets.

Route
-----

The route from the database with the 313 probe diodes fell from 68,675 violations after
iteration 0 (68,763 in ``route_17``) to 1 after the 30 iterations, a met1 short between
``_16008_`` and VSS at (1659.41, 998.00) um. The detailed router took 107.1 minutes, and
the stage 143.6 minutes (8,616 s) with the probe.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_17``
     - ``route_18``
   * - antenna nets on the routed wires
     - 134
     - 120 (144 pins): 118 violations on met3, 23 on met2, 3 on met1
   * - of these, nets that the probe also found
     - 
     - 4 of the probe's 109
   * - of these, nets with a probe diode
     - 
     - 5 (a diode at one gate of a net leaves its other gates open)
   * - router markers left
     - 1
     - 1
   * - ECO stage's first extraction: setup, hold at ss; slew and capacitance pins
     - +0.042 ns, +0.077 ns; 4 and 1
     - +0.025 ns, +0.074 ns; 4 and 1

The probe does not predict the routed antenna nets: 116 of the 120 nets that break the
rule after the route were clean on the probe's wires after iteration 3, and only 5 of
them carry a probe diode. The met4 jogs on met3 runs that
cause them (DR43) are taken in the router's later iterations, where it mends its
markers, and they fall on other nets in each route. The probe cost 37 minutes and took
the antenna nets from 134 to 120, within what another route of the same design could
give. It is the third well-founded attempt, after a larger global-route margin and a
bound from the guides (``runs/route17.rst``), that has not closed the antennas ahead of
the ECO stage; the ECO rounds remain the way to close them.

``runs/route18.png`` is the route stage's database, unfilled, drawn by ``python3
scripts/layout_picture.py build/ifrane_bve/6_route.odb build/ifrane_bve/rules/rules.json
runs/route18.png``.

ECO stage
---------

The stage's first antenna round crashed (signal 11 in
``grt::RepairAntennas::setDiodeLoc``, from ``dbInst::getBBox``). ``repair_antennas``
names a new diode ``ANTENNA_<n>`` from the number of diodes already placed plus one:
the route stage's database held 4,075 diodes named up to ``ANTENNA_4088``, since 13 probe
diodes had been left out, so the first new name stood taken and the new instance was
never made. On a copy of that database, renaming the 13 highest diodes into the gaps let
the same repair place 330 diodes without a crash. The ECO stage now numbers the diodes
without gaps before each antenna repair, and the stage ran again from its first round.

Clock skew trial on the tree stage's database
---------------------------------------------

The clock report on ``route_18``'s tree stage database (``5_cts.odb``, parasitics
estimated from the placement) read 0.479 ns of skew on clk at ss (2.912 to 3.390 ns) and
0.339 ns on ring_clk (2.578 to 2.917 ns); 0.175 and 0.143 ns at ff. Read per leaf, every register of a leaf net arrives within 1 ps of the others on that
estimate, and within 5 ps on the ECO stage's first extraction of ``route_18``, so the
spread lies between branches, not within leaves. On that extraction the latest registers
are again those of ``clk_leaf_38`` to ``clk_leaf_41`` (3.651 to 3.702 ns at ss, below
``clk_level_1_leaf_7`` and its delay cell ``clk_level_1_leaf_7_delay_108``), against
3.390 ns for the latest register on the estimate.

The ECO stage's new skew step (``speed_late_clock_leaves`` in ``flow/eco.tcl``) was run on
a copy of that database with the limit set to 0.45 ns for the trial, so that it had work
to do. Its first version strengthened the nearest tree cell with a stronger master above
each late register, wherever it stood; that took in the delay cells that the tree stage
had put on the early branches, and clk's skew grew from 0.479 to 0.502 and then
0.840 ns in three passes (452 cells). It also read ring_clk at 1.327 ns, since it took the
half period off an inverted-clock register's arrival after dividing by the derate. The
committed version leaves a cell alone when a register below it is more than 0.1 ns
earlier than the bound, and takes the half period off first: 14 cells in one pass took
clk from 0.479 to 0.417 ns (2.912 to 3.328 ns), and ring_clk read 0.339 ns, as the
clock report does.

ECO trunk pass
--------------

Round 1 placed 330 diodes (the 13 highest diodes renumbered first), changed 343 cells on
262 nets and took the wires off 31 clock trunks with met1 or met2 pieces over 5 um, so 41
trunks were open for the trunk pass. That pass, with the other changed nets' pins
disconnected, stopped at once on DRT-0222 (``Pin fs_rsp_data[79] is not visited by any
guide``): a port stayed on a hidden net. The stage then routed every changed net in its
signal pass alone, as it does when the trunk pass fails: 5,937 violations after
iteration 0, 316 after iteration 7, 24 after iteration 14, then 2.

Two trials of the trunk pass on a copy of round 1's database before routing
(``round1_pre.odb``), 3 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the port disconnected too
     - the router crashed on reading the design (signal 11 in
       ``TopLayerBTermHandler::processBTermsAboveTopLayer``)
   * - the one port net left in view, 1,243 pins of the other changed nets hidden
     - 1,420, 566 and 486 violations after iterations 0, 1 and 2 (23,610 and 17,161
       after iterations 0 and 2 in the resumed round 5 of ``signoff_route17``, with the
       other changed nets' old wires kept), 3.4 minutes of routing; the database was
       written with all 1,245 pins of the hidden nets connected again

ECO rounds
----------

The stage ran again from round 1 at eda86dc's ECO scripts; round 1's trunk pass failed
as above, and the rounds from 2 on ran at c652f8e's, whose trunk pass keeps port nets in
view. Round table (``eco_rounds.txt``, and the log for the round that was running) at the last
record:

.. list-table::
   :header-rows: 1

   * - round
     - start: setup / hold (ns)
     - slew / cap pins
     - antenna nets
     - change
     - trunk pass: violations after iterations 0, 1, 2
     - router violations left
     - minutes
   * - 1
     - +0.025 / +0.074
     - 4 / 1
     - 120
     - 330 diodes; 343 cells on 262 nets; 31 stray trunks
     - failed on DRT-0222; signal pass alone from 5,937
     - 0
     - 42.7
   * - 2
     - +0.032 / +0.042
     - 25 / 1
     - 6
     - 16 diodes; 16 cells on 39 nets; 26 stray trunks
     - 1,397; 609; 480
     - 0
     - 18.6
   * - 3 (timing)
     - +0.031 / +0.071
     - 19 / 1
     - 0
     - 113 cells on 276 nets, 44 clock cells strengthened; 11 stray trunks
     - 1,242; 412; 381
     - 0
     - 38.1
   * - 4
     - +0.004 / +0.100
     - 0 / 1
     - 6
     - 19 diodes; 19 cells on 27 nets; 11 stray trunks
     - 725; 156; 79
     - 0
     - 10.7
   * - 5
     - +0.004 / +0.098
     - 0 / 1
     - 1
     - 4 diodes; 4 cells on 12 nets; 9 stray trunks
     - 161; 69; 65
     - 0
     - 7.2
   * - 6 (timing)
     - +0.005 / +0.100
     - 7 / 1
     - 0
     - 3 cells on 10 nets; no clock cell strengthened; 1 stray trunk
     - 4; 10; 10
     - 0
     - 7.1
   * - 7 (figures only)
     - +0.066 / +0.100
     - 0 / 1
     - 0
     - none: the last round of six had run
     -
     - 0
     -

Round 3's skew step read clk at 0.600 ns at ss on round 2's extraction (3.090 to
3.689 ns) and strengthened 3, 3 and 2 cells in its three passes, which took it to
0.566 and then 0.563 ns on the same wires, short of its 0.55 ns bound; ring_clk read
0.419 ns and was left alone. Its repair found 54 slew and 1 capacitance violations,
resized 48 cells, put in 3 buffers and 17 hold buffers.

The antenna nets went from 120 to 6 to 0 in two rounds and 61 minutes (134, 16, 12, 1, 0
in four rounds and about 196 minutes in ``eco_17`` and ``signoff_route17``). The trunks
with met1 or met2 pieces over 5 um fell from 31 to 26 after round 1, whose trunks routed
with the other nets, and to 11 after round 2, whose trunk pass ran.

After the timing round 3 no pin stood over the slew limit at ss (19 before it), one
capacitance pin remained, setup stood at +0.004 ns and hold at +0.100 ns, and the
rerouted nets had 6 new antenna nets, which round 4 was mending at the last record.

The session ended during round 4. The next session found the build folder on the same
machine and took the stage up with ``ECO_RESUME=3 make signoff NUM_THREADS=12
SIGNOFF_THREADS=12`` from a checkout at 25787cc, whose flow files equal c652f8e's; round
3's database stood, round 4's did not. Rounds 4 to 7 took 24 minutes. Round 6's skew step
read clk at 0.548 ns at ss (3.098 to 3.646 ns), under its 0.55 ns bound, and ring_clk at
0.390 ns, so it strengthened no cell. The ECO stage ended with setup +0.066 ns and hold
+0.100 ns at ss on its own extraction, no slew pin, no antenna net, no router marker, and
one capacitance pin: ``u_mem_field.u_field_1.u_macro/dout0[8]``, which every timing round
left standing.

Sign-off of ``signoff_route18``
-------------------------------

``signoff run`` (1.6d) on the final database took 1,008 s on 12 threads:

``SIGNOFF FAIL ifrane_bve (not signed off): 27 passed; failed: clocks; open: electrical,
rebuilt, record; not applicable: frozen, levels, faults``

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.060 ns at ss (``u_sad_array.group_sum[22]`` to ``sub_sum[11]``),
       +2.006 ns at tt, +2.737 ns at ff; hold +0.501 ns at ss, +0.192 ns at tt,
       +0.098 ns at ff; shift mode setup +14.959 ns, hold as func
   * - electrical
     - open: one pin over its capacitance limit, ``u_field_1`` ``dout0[8]`` 29.5 fF at
       ss and 28.64 fF at tt against 27.56 fF; no slew pin
   * - clocks
     - every item passed (clock pin slew 143.3 ps at tt against 150 ps); the check
       failed only on the pending row ``ifrane_bve:clocks``, under which nothing failed
       any more
   * - antenna, routing, drc, lvs
     - pass
   * - rebuilt
     - open: the committed views are ``signoff_route17``'s, and 958 and 962 Liberty
       entries differ from this run's
   * - record
     - open: no ``runs/signoff.csv``
   * - all others
     - pass

The capacitance pin drives 26 fF of met4 up the macro's west edge to ``wire24338``, a
buf_4 placed 112 um from the pin, and an antenna diode beside that buffer: the wire
buffer that repair put on the net at global routing stands far from the pin, and
``repair_design`` on the routed database left the pin in each timing round. The ECO
timing rounds now move such a buffer beside the pin and take the net's diodes off
(``pull_macro_output_loads`` in ``flow/eco.tcl``, bd772a3). On a copy of round 3's
database the step moved ``wire24338`` from (2345.54, 560.32) to (2345.54, 448.80) um,
next to the pin at y = 451 um, and the placement that followed moved no other cell.

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset check on the final netlist
     - pass, no control output unknown in 1,000 clk cycles after reset
   * - scan shift and capture simulation
     - pass, 20 chains hold all 9,670 scan flops
   * - floorplan check
     - pass
   * - views read back (both corners)
     - pass; fs outputs' setup slack +0.139 ns at ss
   * - clock report
     - pass: clk 0.548 ns at ss (3.098 to 3.646 ns), 0.211 ns at ff; ring_clk 0.390
       and 0.139 ns; frame-store port registers 1.947 to 2.067 ns at ss
   * - rule check
     - fail: rule a 172, rule b 0, rule c 0

Rule a: the 172 pieces lie on 74 trunks, all under 20 um and 170 of them under 5 um; 26
sit at antenna diodes, 62 at tree cell inputs, 41 at tree cell outputs and 43 between
pins. The route stage had left 256 pieces on 81 trunks, and the trunk stage before it
none, so the detailed router makes them where it rips up trunks to mend its markers. The
route stage and the ECO signal passes now hold the routed trunks as special wiring, which
the router does not rip up (``flow/hold_trunks.py``).

Trial: trunks held as special wiring
------------------------------------

On a copy of ``route_18``'s trunk database (``6_1_trunks.odb``), the 267 routed trunks
were made special nets, each with one special box for every segment and via of its
routed wire; the routed wires were detached from their nets and kept in the block, the
guides set aside. The detailed router then ran its iteration 0 on 12 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - trunk pins left connected
     - 69,803 violations after iteration 0, then a crash on writing the access points
       back (signal 11 in ``dbITerm::setAccessPoint``), as the ECO trunk pass had met
       with hidden nets made special (DR45)
   * - trunk pins disconnected meanwhile (1,262 pins)
     - 69,813 violations after iteration 0 (68,675 in ``route_18``'s route); with the
       pins connected again and the wires attached, all 267 trunk wires equal those
       of the trunk database, and the rule check's rule a count on the result is 0

A round trip of ``flow/hold_trunks.py`` and ``release_trunks`` on the trunk database,
without routing, gave back the same pins, dont-touch flags, guide counts and wire
lengths on all 52,503 nets. The route stage (5438ce7) and the ECO signal passes now do
this; a whole ``make signoff`` at 5438ce7 started from an empty build folder at
03:34 UTC.

Trial: the ECO trunk pass on the trunks that break rule a
---------------------------------------------------------

On a copy of round 6's database of ``signoff_route18``, the wires were taken off the 74
trunks with rule a pieces (172 pieces), and the ECO trunk pass (``flow/eco_route.tcl``,
mode ``trunks``, iterations 0 to 2 on met3 and met4) routed them again:

.. list-table::
   :header-rows: 1

   * - trial
     - violations after iterations 0, 1, 2
     - rule a pieces on the 74 trunks
   * - other nets as they stand
     - 1,461; 724; 706
     - 0
   * - also the 2,440 nets with met1 or met2 wires within 1.5 um of the trunks' pins
       taken off and hidden
     - 1,248; 302; 297
     - 0

The trunk pass alone leaves no rule a piece, so the pieces of ``signoff_route18`` came
from the signal passes, which ripped up trunks to mend markers, and from the 5 um bound
under which a trunk was not routed again. The ECO stage now routes again every trunk with
a piece longer than rule a's via stack pad, and its signal passes hold the trunks
(``flow/eco_route.tcl``); the neighbouring nets stay as they stand, since taking them off
gained nothing on rule a.

A trial of the signal pass on the final database of ``signoff_route18``, with 40 signal
nets rerouted and the 267 trunks held, read 1,250, 1,169, 1,168, 122 and 39 violations
after iterations 0 to 4 (3 threads, cut at iteration 4), and wrote the database with every
trunk given back. The same trial with the trunk pins left connected, and every cell's pin access
wiped so that the router computed it anew, stopped on DRT-0300
(no preferred access point) after its iterations, and left 21 markers after iteration 5,
20 of them between a signal net and a held trunk; the ECO signal passes therefore give back
before the route the trunks that the last route's markers name.
