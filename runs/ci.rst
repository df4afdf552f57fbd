CI on a clean checkout
======================

``.ci/run`` was run on fresh clones of the repository with an empty HOME and an empty
build folder, on 8 or 4 threads, while other work used the remaining cores. The README gives
the RTL figures of ci_a595360, and the placed-database figures of the latest run,
ci_948e48b, on the row-strip floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - time
   * - ci_0513e07
     - 0513e07
     - pass
     - 24 min 59 s
   * - ci_9302a97
     - 9302a97
     - pass
     - 22 min 56 s
   * - ci_5255ddf
     - 5255ddf
     - pass
     - 20 min 33 s
   * - ci_795b64e
     - 795b64e
     - stopped in placement by a command of another run
     -
   * - ci_a595360
     - a595360
     - pass
     - 28 min 41 s
   * - ci_099e456
     - 099e456
     - pass, same figures as ci_a595360
     - 27 min 19 s
   * - ci_7326e9f
     - 7326e9f
     - pass (6 threads, a route run beside it)
     - 42 min 25 s
   * - ci_d2dc3ec
     - d2dc3ec
     - pass (6 threads, a route run beside it)
     - 29 min 40 s
   * - ci_948e48b
     - 948e48b
     - pass (8 threads)
     - 23 min 39 s
   * - ci_45b67ae
     - 45b67ae
     - pass (4 threads, a detailed route run beside it)
     - 17 min 18 s
   * - ci_aad119e
     - aad119e
     - fail: the floorplan check found the narrowed met4 blockages beside the SRAMs
       unblocked (4 threads, a detailed route run beside it)
     - 19 min 54 s
   * - ci_65f9a77
     - 65f9a77
     - pass (4 threads, a detailed route run beside it)
     - 13 min 51 s
   * - ci_4ef5ec2
     - 4ef5ec2
     - pass (8 threads, another CI run beside it)
     - 15 min 39 s
   * - ci_f92f658
     - f92f658
     - pass (4 threads, another CI run beside it)
     - 15 min 50 s
   * - ci_5608893
     - 5608893
     - pass (6 threads, a detailed route run beside it)
     - 14 min 37 s
   * - ci_fa5c9c0
     - fa5c9c0
     - pass (4 threads, a detailed route and an ECO run beside it)
     - 12 min 38 s
   * - ci_faf4388
     - faf4388
     - pass (4 threads, a detailed route and an ECO run beside it)
     - 14 min 43 s
   * - ci_832da10
     - 832da10
     - pass (6 threads, a detailed route beside it)
     - 16 min 44 s
   * - ci_46aa804
     - 46aa804
     - pass (7 threads, a detailed route beside it)
     - 16 min 18 s
   * - ci_58ac8cd
     - 58ac8cd
     - pass (6 threads, the ECO stage beside it); the floorplan check holds the frozen outline
     - 12 min 6 s
   * - ci_cf4705a
     - cf4705a
     - pass (8 threads)
     - 13 min 14 s
   * - ci_1fcd746
     - 1fcd746
     - pass (6 threads, another CI run beside it)
     - 13 min 10 s

Lines from the log of ci_5255ddf:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        12 of 12 items passed, 32 s
   figures: bench_frame_cycles=9.5985e+05
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 219 s
   synth: done in 269 s
   netlist, standard cells                      40210
   wns_ns 1.036
   utilization_pct 45.5
   reset_xcheck: PASS, no control output unknown in 1000 clk cycles after reset
   PASS  placement    2 of 2 items passed, 34 s
   PASS  sdc          21 of 21 items passed, 78 s
   check_floorplan: pass

The bench run of ci_5255ddf measured 959,854 cycles for the 1080p frame and 351.9
cycles between level-0 field words on average. Coverage was 99.3% of lines and 98.5%
of branches. The mutants caught were 30 of 30 overall (mutants_percent 100) and 17 of
20 in control logic (control_mutants_percent 85), with the three survivors that
doc/verification.rst discusses. The placed figures equal those of place_5.

The lock check reads N/A in a clone outside the project's working folder, because the
locked files it compares with are not beside it there. The runs took 20 to 25 minutes,
against the aim of 20, most of it in synthesis (4.5 to 5 minutes) and placement (11 to
12 minutes).

Run ci_a595360 ran on the 61 um halo floorplan with the SAD array's copy of the sweep
settings. It measured the same frame (959,854 cycles), coverage (99.3% of lines, 98.5%
of branches) and mutants (100% and 85% in control logic) as ci_5255ddf. Synthesis gave
39,703 cells, placement 45.4% utilization and +0.935 ns of setup slack with ideal clocks,
and the early sign-off run and the floorplan check passed. Two flow runs shared the
machine with it, so it took 28 minutes 41 seconds, 6 minutes 36 seconds of it in
synthesis.

Run ci_a35df59 ran on the machine of ``route_18``, on 3 threads beside the ECO stage of
``signoff_route18`` (12 threads), and passed in 18 minutes 17 seconds.

Run ci_b438b2b ran on 3 threads beside the route stage of the whole ``make signoff`` at
5438ce7 (12 threads) and a 3-thread trial of the ECO signal pass, and passed in 20
minutes 47 seconds. The commits after it, to 86c1dd9, change the ECO stage's signal pass
and documents, which the CI run does not reach.

Run ci_5eda6df ran on 3 threads beside the ECO stage of ``signoff_route19`` (12 threads)
and passed in 17 minutes 54 seconds.

Run ci_72462e0 ran on 3 threads beside the ECO stage of ``signoff_route19`` and passed in
16 minutes 25 seconds.

Run ci_a55abb4 ran on a new machine of the same kind, on 3 threads beside the route
stage of ``route_20`` (12 threads), and passed in 41 minutes 59 seconds, over the
20-minute aim. Synthesis took 449 s and placement 947 s, and the mutants check 573 s. The
same stages of ``route_20`` took 457 s and 859 s on 12 threads, against 189 s and 408 s
for ``route_19`` on the earlier machine, so this machine runs the flow at about half the
speed. The run added ``make reset-ports`` (PASS), the four-state check with traffic
(PASS on the synthesized netlist, first request 35 cycles after the drain) and ``make
check-feeds`` (PASS, 36 VDD and 36 VSS straps).

Run ci_6dbc5b2 ran on 3 threads beside the route stage of ``route_20`` and passed in 47
minutes 27 seconds. The commits after it change only run records and the README.

Run ci_53b8114 ran on 3 threads beside the route stage's first session of ``route_21``
(12 threads) and passed in 45 minutes 39 seconds. It is the first CI run with the route
stage in two sessions, which CI does not reach.

Run ci_a2277ed ran on 3 threads beside session 2 of ``route_21``'s ``make route`` (12
threads) and passed in 39 minutes 45 seconds. The commits after it change only run
records, the README and ``signoff/pending``.

Run ci_39c8998 ran on 3 threads beside ``route_22``'s route sessions (12 threads) and
passed in 36 minutes 1 second. It is the first CI run with the route sessions in
single-step mode, which CI does not reach, and with the interface text of the shadow
copy at a ring reset.

Run ci_e5d6c96 ran on 3 threads beside ``route_22``'s route release and ECO stage (12
threads) and passed in 42 minutes 17 seconds. The commits after it change only run
records, the README and ``signoff/pending``.

Run ci_d6e88b6 ran on 3 threads beside round 1 of ``route_22``'s ECO stage (12 threads)
and passed in 36 minutes 9 seconds. It is the first CI run with the ECO rounds that
spread the cells at markers, which CI does not reach.

Run ci_418f70a ran on 3 threads beside round 1 of ``route_22``'s ECO stage in kept router
sessions (12 threads) and passed in 42 minutes 3 seconds. The commits after it change
only run records and the README.

Run ci_3a602e4 ran on 3 threads beside round 2 of ``route_22``'s ECO stage in kept router
sessions (12 threads) and passed in 31 minutes 12 seconds. The flow, RTL and tests are
those of ci_418f70a; the commits between change only run records, the README and
``signoff/pending``.
