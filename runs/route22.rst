Run route_22: the route sessions down the router's strategy list
================================================================

``make route NUM_THREADS=12`` in a clean checkout at 38cf38a, with its build folder
linked to ``route_21``'s, started at 06:11 UTC. The run is called ``route_22``. The
stages up to ``route_start`` have the same inputs as in ``route_21``
(``runs/route21.rst``), so their stamps matched and they did not run again.

The sessions at 38cf38a
-----------------------

``flow/route.tcl`` runs eight sessions of the router, each on the last one's database:
two of the form that ``route_21`` ran (the router's iterations 0 to 9), then six in
single-step mode (``detailed_route -single_step_dr`` and ``::drt::step_dr``) that go on
down the router's strategy list, strategies 10 to 16, 17 to 24, 25 to 32, 33 to 40, 41
to 48 and 49 to 56. Each single-step session first runs one step with the values of the
router's iteration 0 in its incremental form (rip-up mode 3), which keeps the wires and
finds their markers: the router holds no marker of a database that it has just read,
and a strategy that rips up around markers needs them. A session stops early when no marker is left, and the sessions stop
after one that leaves none.

Each session's key now names the content hash of ``6_route_start.odb``, the layer and
seed settings and, for each later session, the key of the one before it, with the
session's form and thread count. A change of the driver that leaves a session's form
alone no longer runs that session again.

Sessions 1 and 2 are the sessions 1 and 2 of ``route_21``'s ``make route``. Their key
files, written at 4687dfa, name that commit's stage hash; the hash of 4687dfa's route
inputs with this build folder's ``6_route_start.odb``, ``route_held.txt`` and its guides
is that same hash (c5de3e9c…), and sessions 1 and 2 run the same commands at 38cf38a as
at 4687dfa. Their key files were therefore rewritten by hand with the keys that
``ROUTE_PART=keys`` prints at 38cf38a, and the old ones kept beside them as
``chunkN.odb.key.4687dfa``. The run took both sessions up (3,194 and 1,810 markers).

Single-step sessions
--------------------

Pin access and track assignment take about 5 minutes at the start of each session.

Session 3 (strategies 10 to 16) took 37 minutes. Its seed step left 1,810 markers, the
count of session 2's database, and strategies 10 to 16 left 1,407; 1,216; 1,010; 896;
777; 766 and 657, in 3.3 to 5.9 minutes each: 22% to 1% a step, where ``route_21``'s
session 3 of the plain form had taken off 2% to 4% an iteration at the base costs.

Session 4 (strategies 17 to 24) took 66 minutes. Strategy 17 rips up every region, at
offset -3, and took 33 minutes; it raised the count from 657 to 1,103. Strategies 18 to
24 left 500; 351; 326; 272; 207; 200 and 150, in 1.8 to 6.8 minutes each.

Session 5 (strategies 25 to 32) took 35 minutes. Strategy 25 rips up every region at
clip size 5 and took 14 minutes; it raised the count from 150 to 384. Strategies 26 to 32
left 101; 57; 49; 46; 46; 43 and 39, in 1.5 to 6.2 minutes each.

Session 6 (strategies 33 to 40) took 55 minutes. Strategy 33 rips up every region at clip
size 3 and took 11 minutes; it raised the count from 39 to 573. Strategies 34 to 40 left
113; 94; 94; 94; 94; 43 and 43. Strategy 39 took 21 minutes, the others 0.5 to 5.7.

Clip size
---------

In a plain ``detailed_route`` the router grows the clip size of each later strategy by 2
after an iteration in which a region stayed congested, up to 18 more, except in the
strategies that rip up every region. Single-step mode takes each strategy's size as
given, so sessions 3 to 6 ran every strategy at its listed size (7, or 5 and 3 for
strategies 25 and 33). The markers left sit in about ten spots of one to four gcells
each in the spine (after session 5: near (1,200, 850), (1,670, 535), (538, 890),
(543, 978) and (1,680, 369) um), mostly met1 and met2 shorts between two signal nets.

Session 6's markers were of another kind than session 5's: 29 of its 43 were met4
shorts with obstructions at x = 990.5 um, 0.45 um east of the east edge of the SRAMs
``u_band_0`` and ``u_band_3`` (x = 573.5 to 990.04 um), at about ten heights, on nets
such as ``u_mem_band.u_band_0.macro_read_data[13]``; session 5's 39 markers were met1, met2 and met3 alone. After strategy
35 the count had stood at 94, of them 63 on met4.

From f123b8b, the sessions after session 6 left out the strategies that rip up every
region, and grew the clip size by 2 after each step that took off less than a tenth of
the markers, up to 18 more, carrying the growth from one session to the next
(``route/chunkN.odb.growth``). The router's own congestion flag cannot be read from a
script, so a step that leaves most markers stands in for it. The run was stopped as
session 7 started, and ``make route`` started again at f123b8b at 09:32 UTC and took
sessions 1 to 6 up. Session 7's seed step left 43 markers, strategy 41 was left out,
strategy 42 at clip size 7 left 43 in 57 s, and strategy 43 at clip size 9 had run 31
minutes and reached 60% of its regions when the run was stopped again.

From af795b5 the sessions after session 6 hold two or three strategies each, so that a
stop loses less work, and from daa41fb session 6 too runs in that form: strategies 33
to 35, 36 to 38 and so on to 64, in eleven sessions, with the rip-up of every region
left out and the clip size grown. Sessions 1 to 5 keep their keys; session 6's old
database and report are kept outside the build's route folder. ``make route`` started
again at daa41fb at 10:11 UTC and took sessions 1 to 5 up.

Sessions 6 and 7 in the new form
--------------------------------

Session 6 (strategies 33 to 35, with 33 left out) took 10 minutes on session 5's
database: strategy 34 at clip size 7 left 37 markers and strategy 35 at clip size 9
left 35, in about 3 minutes each. Session 7 (strategies 36 to 38) took 24 minutes and
left 35 after each step, at clip sizes 11, 13 and 15 (3.2, 12.5 and 3.2 minutes).

The 35 markers of sessions 6 and 7 stand in spots that session 5's 39 held too:
near (540, 890), (545, 980), (1,155, 835), (1,195 to 1,205, 830 to 860), (1,215, 905),
(1,670 to 1,675, 530 to 540) and (1,680, 370) um. They are met1 and met2 shorts of about
one via pad (0.14 um) and met1 spacing between two signal nets, and one met3 short with
the clock net ``clk_level_3_2_repeat_1_net``. Each spot lies among abutting small cells
(``nand2_1``, ``nor2_1``, ``o21ai_0``, ``a21oi_1``, ``xor2_1`` and flip-flops) with no
free site between them. The clip size did not change them, so from e5d6c96 the session
list ends at strategy 38, and session 8, which had started on strategies 39 to 41, was
stopped. The ECO stage's first round takes the wires off every signal net that a marker
of the route names and routes those nets anew; whether that mends these spots, or
whether the cells there must be spread apart, is not yet known.

Release
-------

``make route`` at e5d6c96 took sessions 1 to 7 up and ran the last session in 17 s: it
gave back the 337 held clock trunks, counted 246 nets with antenna violations on the
routed wires (``check_antennas``; 120 in ``route_18`` at the earlier RTL) and wrote
``6_route.odb`` with 35 router markers. The route took 117 minutes for its first
session and 84, 60, 37, 66, 35, 10 and 24 minutes for the seven sessions kept, about
7.2 hours in all, besides the sessions and steps that were stopped. ``make signoff
NUM_THREADS=12 SIGNOFF_THREADS=12`` then started the ECO stage at 10:55 UTC.

``runs/route22.png`` shows ``6_route.odb``, with the trunks given back, drawn by
``python3 scripts/layout_picture.py build/ifrane_bve/6_route.odb
build/ifrane_bve/rules/rules.json runs/route22.png``.

ECO stage, round 1
------------------

The ECO stage extracted ``6_route.odb`` and began round 1 with setup -0.768 ns and hold
+0.068 ns (worst of the corners, on its own extraction), 4 slew pins, 0 capacitance
pins and 246 antenna nets. Global routing had left setup +0.002 ns at ss. Round 1 is
an antenna round: it placed 616 diodes on 466 nets and took the wires off the 30 nets
that the route's markers name. Its trunk pass routed 15 clock trunks on met3 and met4
(893 and then 908 violations after its iterations 1 and 2).

Five endpoints stood below the timing rounds' setup margin of 0.05 ns on that
extraction, all in ``u_sad_array``: ``group_sum[68]`` (-0.768 ns) and ``group_sum[66]``
(-0.410 ns) from ``difference[200]``, and ``sub_sum[10]``, ``[9]`` and ``[11]`` (-0.160,
-0.118 and -0.067 ns) from ``group_sum[20]`` (OpenSTA on ``6_route.odb`` with round 1's
extraction, 2 threads). The worst path is 12.04 ns of logic, with ``nor2_1`` and
``nand2_1`` cells at input slews up to 0.66 ns, and its capture register is clocked
0.57 ns before its launch register (0.18 ns of that given back by pessimism removal).

Signal pass in one session (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first two runs of round 1, at e5d6c96 from 10:55 UTC and at 120929a from 12:20 UTC on
2026-12-25, routed the signal pass as one plain ``detailed_route`` of 30 iterations. The
first was stopped after iteration 3 with the same figures as the second. The violations after iterations 0 to 13 were 11,486; 5,386; 4,928;
3,197; 2,645; 2,362; 2,051; 1,865; 1,592; 1,543; 1,032; 804; 601 and 596. The iterations
took 5, 3, 3, 10, 9, 7, 7, 8, 14, 33, 20, 19, 15 and 13 minutes on 12 threads, with the
load average near 5, since a few regions held each iteration up. Of the 11,486
violations after iteration 0, 937 lay in the 100 um square at (1,200, 800) um and 916
in the one at (1,100, 800) um. Most of the rest lay along the logic between the SRAM rows,
from y = 700 to 1,000 um. After iteration 5, 1,128 of the 2,362 were met1 shorts and 516
met2 shorts.

At that pace the pass would not have reached its iteration 30 before the session's end,
and a stopped session keeps nothing, so it was stopped at 15:31 UTC during iteration 14.
From c837a60 the signal pass runs in sessions of the router that are kept with keys, as
the route stage's are, and from 50d9aca those sessions are short: iterations 0 to 8, then
three or four strategies each. Round 1's held database came out byte for byte the same in
the runs at 12:35 and 15:46 UTC, so a later run of the round takes up the sessions kept.
The trial of that scheme on a copy of the held database (4 threads, forms ``plain 0`` and
``steps 10 10``) read 11,486 markers after the plain session. The seed step left 8,786,
and strategy 10 left 5,274 in 39 minutes. Run again, the trial took both sessions from
their keys.

Signal pass in kept sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_THREADS=12 SIGNOFF_THREADS=12`` at 50d9aca ran round 1 again from
15:32 UTC, with the signal pass in kept sessions of the router:

.. list-table::
   :header-rows: 1

   * - session
     - form
     - markers after it
     - minutes
   * - 1
     - iterations 0 to 8
     - 1,592 (as after iteration 8 of the one-session pass)
     - 63
   * - 2
     - seed step (1,594), strategies 10, 11 and 12 (1,204, 1,027, 905), 10, 7 and 7
       minutes each
     - 905
     - 30
   * - 3
     - seed step (912), strategies 13 to 16 (781, 662, 574, 551), 6 to 7 minutes each
     - 551
     - 28
   * - 4
     - seed step (551), strategies 17 to 20 (1,337, 580, 386, 265); strategy 17, a
       rip-up of every region, took 32 minutes, the others 5 to 6 each
     - 265
     - 53
   * - 5
     - seed step (265), strategies 21 to 24 (249, 196, 196, 178), 3 to 9 minutes each
     - 178
     - 24
   * - 6
     - seed step (178), strategies 25 to 28 (450, 155, 146, 115); strategy 25, a rip-up
       of every region at clip size 5, took 14 minutes
     - 115
     - 29
   * - 7
     - seed step (115), strategies 29 to 32 (115, 113, 100, 87), 2 to 6 minutes each
     - 87
     - 19
   * - 8
     - seed step (87), strategy 33 left out (rip-up of every region), 34 at clip size 7
       (87), 35 at clip size 9 (32, 23 minutes)
     - 32
     - 30
   * - 9
     - seed step (32), strategies 36 to 38 at clip sizes 9, 11 and 13 (30, 30, 30)
     - 30
     - 8

Sessions 1 to 3 were taken from the run at 50d9aca by their keys (the held database came
out with the same content hash), and sessions 4 to 9 ran from about 19:03 to 21:47 UTC in
``make signoff NUM_THREADS=12 SIGNOFF_THREADS=12`` at 423c8ef. The release session then
gave back 336 held clock trunks and wrote ``eco/round1.odb``. Round 1 in all:

.. code-block:: text

   round   setup_ns   hold_ns   slew    cap antennas   diodes   cells changed  markers minutes
   1         -0.768     0.068      4      0      246      616     616     466       30   179.2

(``reports/eco_rounds.txt``; the minutes count this run's part only, since sessions 1 to 3
were taken from the earlier run.) The markers lie as the route stage's did, in the logic
between the SRAM rows: 114 of session 6's 115 were at x = 1,120 to 1,260 um and
y = 800 to 920 um (81 shorts and 34 spacing faults; 91 on met1, 22 on met2, 2 on met3),
and 29 of the 30 left after session 9 are there too (25 shorts and 5 spacing faults; 23
on met1, 6 on met2, 1 on met3).

Round 2 starts on round 1's database with setup -0.771 ns, hold 0.050 ns, 20 pins over
the slew limit (the worst 1.08 ns against 0.75 ns, on the net that ``place19847`` drives,
a diode among its loads) and 67 antenna nets. It is an antenna round: 185 diodes, and the
21 cells that lie within 2 um of round 1's markers padded by a site on each side and
placed again (10 moved, by 0.46 to 5.06 um along their rows), on 178 nets.

``runs/route22_eco1.png`` shows round 1's database (30 markers, the trunks given back),
drawn by ``python3 scripts/layout_picture.py build/ifrane_bve/eco/round1.odb
build/ifrane_bve/rules/rules.json runs/route22_eco1.png``.

ECO round 2
~~~~~~~~~~~

The same run went on into round 2 at 21:48 UTC. Its signal pass, in kept sessions:

.. list-table::
   :header-rows: 1

   * - session
     - form
     - markers after it
     - minutes
   * - 1
     - iterations 0 to 8 (6,307, 4,432, 4,015, 2,076, 1,622, 1,443, 1,209, 1,135,
       1,124)
     - 1,124
     - 44
   * - 2
     - seed step (1,125), strategies 10, 11 and 12 (812, 445, 412)
     - 412
     - 15
   * - 3
     - seed step (412), strategies 13 to 16 (378, 288, 278, 271)
     - 271
     - 16
   * - 4
     - seed step (271), strategies 17 to 20 (696, 336, 264, 195); strategy 17, a
       rip-up of every region, took 25 minutes
     - 195
     - 38
   * - 5
     - seed step (195), strategies 21 to 24 (141, 120, 120, 89)
     - 89
     - 14

Of session 3's 271 markers, 196 lie in round 1's spot (x = 1,100 to 1,280 um,
y = 780 to 940 um), 73 at x = 500 to 550 um, y = 850 to 950 um, and 2 elsewhere (191
shorts, 79 spacing faults, 1 cut spacing fault; 176 on met1, 92 on met2, 2 on met3, 1 on
mcon).

Session 6 (strategies 25 to 28) had begun at 00:14 UTC when the run was left to the
session's end. Round 2's held database and sessions 1 to 5 are kept under ``eco/`` with
their keys. ``ECO_RESUME=1 make signoff NUM_THREADS=12 SIGNOFF_THREADS=12`` takes the
stage up after round 1 from ``eco/round1.odb``; if round 2's held database comes out with
the same content hash, as round 1's did, the round takes up its five kept sessions.

``runs/route22_eco2.png`` shows round 2's session 5 database (89 markers; the held clock
trunks are special wiring there and are not drawn), drawn by ``python3
scripts/layout_picture.py build/ifrane_bve/eco/round2_chunk5.odb
build/ifrane_bve/rules/rules.json runs/route22_eco2.png``.
