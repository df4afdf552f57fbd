Run route_19: clock trunks held during the route, from an empty build folder
============================================================================

``make signoff NUM_THREADS=12 SIGNOFF_THREADS=12`` from an empty build folder, in a clean
checkout at 5438ce7 started at 03:34 UTC; the checkout was brought to 86c1dd9 and then
26784f2 during the route stage, whose inputs are the same at those commits, so that the
ECO stage runs with 26784f2's scripts. The run is called ``signoff_route19``;
``route_19`` is its route stage.

Changes against ``signoff_route18``
-----------------------------------

* No antenna probe in the route stage (bd772a3).
* The route stage holds the 267 routed clock trunks as special wiring, their pins
  disconnected, while the other nets route, and gives them back afterwards
  (``flow/hold_trunks.py``, ``release_trunks``; 5438ce7).
* The ECO signal passes hold the trunks the same way, and give back before the route the
  trunks that the last route's markers name (86c1dd9).
* The ECO rounds route again every trunk with a met1 or met2 piece longer than rule a's
  via stack pad (26784f2), and the timing rounds move the buffer of an SRAM output pin
  over its capacitance limit beside the pin (bd772a3).

Stages before the route
-----------------------

The stages up to the trunk route have the same inputs as in ``route_18`` and gave the
same figures: setup +0.015 ns and hold +0.488 ns at ss after the tree, and setup
+0.043 ns, hold +0.415 ns at ss and +0.074 ns at ff after global routing. Times on 12
threads: synthesis 189 s, placement 408 s, tree 285 s, global route 307 s, trunk route
118 s.

Route
-----

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_18``
     - ``route_19``
   * - violations after iterations 0 to 5
     - 68,675; 52,821; 43,720; 19,565; 9,616; 5,693
     - 69,813; 53,916; 52,472; 21,452; 10,090; 5,647
   * - router markers left after 30 iterations
     - 1 (a met1 short)
     - 4 (three shorts and a spacing marker between signal nets near (240, 852) um)
   * - rule a pieces on the trunks
     - 256 on 81 trunks
     - 0
   * - antenna nets
     - 120
     - 219
   * - stage time
     - 143.6 minutes with the probe (107.1 of routing)
     - 116.4 minutes (6,984 s)

With the trunks held, the route stage leaves rule a at 0, and every marker that it
leaves is between signal nets. It leaves more antenna nets, which the ECO rounds repair.

ECO stage
---------

Round 1, an antenna round with 26784f2's scripts, started from setup -0.054 ns and hold
+0.072 ns at ss on the route's extraction, 2 slew and 1 capacitance pins and 219 antenna
nets. It placed 602 diodes, changed 411 nets and routed 12 trunks in its trunk pass
(693, 144 and 151 violations after iterations 0 to 2). Its signal pass, with the 267
trunks held, went from 10,071 violations after iteration 0 to 1 after 30 iterations, in
49.1 minutes for the round. The one marker left is the route stage's met1 short between
``u_sad_array.difference[83]`` and ``u_sad_array.difference_carry[23]`` at (243.04,
844.32) um, which no trunk touches. Round 2 started from setup -0.035 ns, hold
+0.066 ns, 15 slew and 2 capacitance pins and 21 antenna nets, placed 44 diodes, and its
signal pass stood at that same marker from its iteration 6 on.

The stage was stopped during round 2 and taken up after round 1 (``ECO_RESUME=1``) with
5301d69's scripts, whose rounds route anew the signal nets that the last route's markers
name. The rounds from 2 on therefore ran with those scripts.

Round 2 of the resumed stage routed anew the two nets of the marker left by round 1, and
ended with no marker after 23.1 minutes. Round 3, the first timing round, started from
setup -0.052 ns, hold +0.067 ns, 32 slew and 2 capacitance pins and no antenna net. Its
skew step read clk at 0.602 ns at ss (3.124 to 3.726 ns) and took it to 0.564 ns on the
same wires; ring_clk read 0.371 ns. It strengthened 41 clock cells, changed 108 cells on
226 nets, and moved ``wire24338`` beside ``u_field_1``'s ``dout0[8]``, with the one diode
of that net taken off; 24 trunks went to its trunk pass. It was routing at the last
record.

Round 3 ended after 22.7 minutes with no marker. Round 4 started from setup +0.020 ns,
hold +0.100 ns, no slew or capacitance pin, 6 antenna nets, and no trunk with a rule a
piece.

``runs/route19.png`` is the route stage's database, unfilled, drawn by ``python3
scripts/layout_picture.py build/ifrane_bve/6_route.odb build/ifrane_bve/rules/rules.json
runs/route19.png``.
