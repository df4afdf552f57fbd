One reroute after the first route
=================================

On ``route_12`` the flow after the first detailed route ran longer than a session. Each
antenna round and the ECO stage routed only the changed nets into the routed design,
and the router converged far more slowly than on a whole route:

.. list-table::
   :header-rows: 1

   * - run
     - nets changed
     - violations after iteration 0
     - later
   * - ``route_12``, first route
     - every net
     - 65,814
     - 0 after 22 iterations (88 minutes)
   * - ``route_12``, antenna round 1
     - 288 nets, 1,450 diodes
     - 40,434
     - 276 after 23 iterations (about 150 minutes), still running
   * - ``eco_route12_first``
     - 1,148 nets
     - 42,054
     - 12,045 after 8 iterations, stopped

Probes
------

Three probes on the first route of ``route_12`` (``6_0_route_first.odb``) found where
the time went:

- ``detailed_route`` on the unchanged database read every wire, found 0 violations in
  iteration 0 and stopped after 40 seconds. The router keeps the routed nets, so the slow
  rounds above came from fitting the changed nets into a routed design, not from
  routing everything again.
- The ECO stage with the antenna repair added to its session (``eco13``) and without it
  (``eco14``) both stalled in ``global_route -end_incremental`` after the repair, on one
  core. The stack stood in the global router's maze search both times, and ``eco13``
  had not ended after 15 minutes. With the wires taken off every signal net before
  ``global_route -start_incremental`` (``eco15``), the same step took 0 to 1 seconds.
- A probe on the database without wires buffered 2,174 nets with 3,015 new buffers and
  ran the incremental global route in 8 seconds. Every new net and every old net with two
  or more pins had guides.

Fix
---

The route stage now routes once and counts the antennas (288 nets on the first route).
The ECO stage:

1. repairs the antennas on the router's wires in a session of its own
   (``flow/eco_antennas.tcl``), with the cells that stood before locked while the
   diodes are legalized: 1,450 diodes on 288 nets, 4.1 um of displacement at most;
2. extracts both corners of that database with the kit's rules, and times them;
3. takes the wires off every signal net;
4. strengthens the clock tree cells that drive slow clock pins, and repairs slew (with a
   10% margin), setup (0.05 ns margin) and hold on the extracted parasitics, with the
   global router open for the changed nets;
5. legalizes without locking the other cells, since every net is routed again;
6. routes the whole design along its guides.

The first ECO trial locked the unchanged cells for legalization, and one new buffer
moved 214 um. Without the locks the largest move was the same, 213.8 um, so it comes from
where repair placed that buffer and not from the locks. Which buffer it is was not looked
at.

Result
------

In ``make signoff`` at 58ac8cd (``eco_13``, ``runs/signoff_route13.rst``) the stage took
145 minutes. Its reroute fell from 76,254 violations to 13 in 30 iterations, more slowly
than the first route (248 against 21 after 15 iterations). The reroute left 178 antenna
nets, only 25 of them among the 288 that the stage had mended, and setup fell to
-1.654 ns through a ``clkbuf_1`` that slew repair had sized on wire-load estimates. The
whole reroute bounds the time of the flow, but it does not keep the antenna repair, and
the repair needs parasitics for the nets that it creates.
