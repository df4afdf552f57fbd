Run route_21: the route stage in two sessions
=============================================

``make gds NUM_THREADS=12`` in a clean checkout at 53b8114, with its build folder linked to
``route_20``'s, started at 23:24 UTC. The run is called ``route_21``. The stages up to the
trunk route have the same inputs as in ``route_20`` (``runs/route20.rst``), so their
stamps matched and they did not run again.

Why the route runs in sessions
------------------------------

``route_20``'s route stage had finished 10 of its 30 iterations after 218 minutes, at
4,029 violations, when its session ended, and a stopped stage leaves no database. Its
iterations took 10 to 41 minutes each on this machine, so the stage needs more time than
a session gives. At 53b8114 the route ran in two OpenROAD sessions:
``make route-start`` holds the clock trunks, runs the router's iterations 0 to 5 and
writes ``6_route_start.odb`` with the trunks still held; ``make route`` read that
database and ran the router's iterations 0 to 30 on it, then gave the trunks back. The
detailed router keeps the wires that it finds in the database and mends their markers,
as the ECO rounds' signal passes do (``flow/eco_route.tcl``).

First session
-------------

``route_start`` took 7,022 s (117 minutes), with ``ci_53b8114`` on 3 threads beside it for
its first 46 minutes. Its iterations 0 to 5 left 76,155; 60,624; 57,490; 28,677; 16,307
and 10,505 violations, the same counts as ``route_20``'s first six iterations, in 18.8,
20.1, 17.4, 29.9, 15.6 and 10.9 minutes.

Second session
--------------

``route`` started at 01:21 UTC from ``6_route_start.odb``. Pin access took 4 minutes.
The router's iterations 0 to 2 kept the wires as they stood and left 10,508, 10,506 and
10,509 violations in 1.2, 1.2 and 0.5 minutes; iteration 3, the first that rips up
around markers, started at 01:29. Iterations 3 to 5 left 8,206, 6,826 and 5,833
violations in 11.2, 10.7 and 9.7 minutes.

At about 10 minutes an iteration, the 24 iterations left would have ended after the
session, so the second session was stopped at 02:03, after iteration 6 had begun, and
its work was lost. From 4687dfa, ``make route`` runs the router in sessions of its own
(``flow/route.tcl``), each of iterations 0 to 9 on the last one's database, until one
leaves no marker or four have run, and keeps each session's database
(``route/chunkN.odb``) with a key of the stage's input hash, the thread count and the
session's number. A stopped run takes up the sessions whose keys match. A last session
gives the trunks back, counts the antennas and writes ``6_route.odb``. The first
session's script moved unchanged to ``flow/route_start.tcl``, so its stamp matched and
it did not run again.

Sessions of ``make route``
--------------------------

``make route`` started at 02:03 UTC. Its session 1, on ``6_route_start.odb``, took 84
minutes and left 3,194 markers. Its iterations 0 to 2 kept the wires (10,508; 10,506;
10,509), and iterations 3 to 9 left 8,206; 6,826; 5,833; 5,200; 4,074; 3,495 and 3,194 in
12.1, 8.8, 9.4, 9.4, 10.3, 9.1 and 17.9 minutes. The counts of iterations 3 to 5 equal
those of the stopped second session, so the router gave the same result again at 12
threads.

Session 2, on session 1's database, took 60 minutes and left 1,810 markers: 3,193 after
each of iterations 0 to 2, then 2,886; 2,681; 2,541; 2,341; 2,209; 1,974 and 1,810
(from 10% to 7% an iteration). The session was the first one to run the same base-cost
strategies a second time.

The router's schedule
---------------------

The router runs a fixed list of strategies, one an iteration: iterations 0 to 2 route
and, on a database that already holds wires, keep them; iterations 3 to 9 mend markers at
the base costs; from iteration 10 on the costs of markers and of fixed shapes rise step
by step, and iterations 17, 25, 33 and 41 rip up whole regions. Each session of ``make
route`` starts the list again, so every session runs the base-cost iterations 3 to 9 and
none reaches the later ones. In session 1 each iteration took off fewer markers than the
one before (from 22% to 9%). This is a weakness of 4687dfa's sessions: they may leave
more markers than one run of 30 iterations would, for the ECO rounds to mend, and the
ECO rounds' signal passes run the whole list on the whole design.

OpenROAD's ``detailed_route -single_step_dr`` with ``::drt::step_dr``, which takes one
strategy's nine values, runs chosen strategies one at a time, so that each session could
take up the list where the last one stopped. A trial on session 1's database, on 3 threads beside the
run, called ``detailed_route -single_step_dr`` and then ``::drt::step_dr`` with the
values of strategies 0 to 2 and ripup mode 3 (the mode that keeps wires), then with those
of strategy 10 (``7 0 8 16 32 24 0.95 0 0``, the costs from the router's defaults of 8
for route shapes and 32 for markers). The three keeping steps left 3,193 markers each, and
the router numbered the fourth step its iteration 3 and started it with 3,193; the trial
was stopped there, so its result is not known. The sessions still run the whole list
from iteration 0; taking up the list in sessions is not built.

Session 3 started at 04:29 UTC. By 05:04 its iterations 0 to 7 stood at 1,810 three
times, then 1,768; 1,744; 1,702; 1,684 and 1,623, from 2% to 4% an iteration: the
base-cost strategies run a third time have nearly stopped taking markers off. The
session's stop ends it, and a run that takes up this build folder starts again at
session 3. The route's trunk release, the ECO stage and sign-off of ``route_21`` did not
run.

``runs/route21.png`` shows session 2's database (``route/chunk2.odb``), with 1,810
markers left, drawn by ``python3 scripts/layout_picture.py
build/ifrane_bve/route/chunk2.odb build/ifrane_bve/rules/rules.json runs/route21.png``.
The clock trunks are held there as special wiring, which the script does not draw, and
the picture's title says routed because the script always says so.
