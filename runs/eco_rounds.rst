ECO rounds on the routed database
=================================

The ECO stage of ``make signoff`` at 58ac8cd (``eco_13``) took the wires off every signal
net and routed the whole design again after its repair: 145 minutes, 13 router faults
left in one tile, and 178 new antenna nets, because the diodes had been placed for wires
that no longer existed. The stage now repairs in rounds on the routed database. Each
round extracts the wires, mends antennas, slew, capacitance, setup and hold, places the
new and resized cells on free sites with every other cell locked, takes the wires off
the nets of those cells only, and routes them again. It reports what it changed.

What made the earlier incremental rounds slow
---------------------------------------------

Two probes on ``6_route.odb`` of ``route_13`` (8 threads):

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - incremental global route
     - detailed route
   * - ``incprobe``: antennas only, every standing cell locked
     - 1,450 diodes, 457 nets
     - 0 s
     - 9,608 violations after iteration 0, 480 after 6 (14 minutes), stopped
   * - ``eco17``: antennas, 68 clock cells strengthened, slew, setup and hold repair,
       every standing cell locked
     - 2,296 cells, 2,557 nets
     - under a minute
     - 85,263 violations after iteration 0 (8 minutes), stopped
   * - ``route_12``, antenna round 1 (earlier flow): neighbours free to move
     - 1,450 diodes on 288 nets, and the legalized neighbours
     - not measured
     - 40,434 violations after iteration 0

With the wires in place and every standing cell locked, the global router's incremental
update took no time, where it had run for over 15 minutes in ``eco13`` and ``eco14``
after a repair that let legalization move 1,148 nets' cells. The moved neighbours made it
slow, not the wires. Locking the neighbours cut the router's first-iteration violations
by four for the same diodes. The router's cost still grows with the number of cells put
into the routed design: about 6 violations a diode, and 37 a cell for the mixed change
of ``eco17``, whose resized and new cells are larger and were moved up to 221 um to a
free site. An ECO round therefore pays only when the change is small, so the repair has
to be done before detailed routing (``runs/rc_calibration.rst``).

First run of the rounds (route_14)
----------------------------------

``make signoff BUILD_DIR=build/r14`` with this flow routed the design in 92 minutes
(``route_14``: 69,432 violations after iteration 0, 0 after 22 iterations, 246 antenna
nets). Its first ECO round placed 952 diodes and then stopped on ODB-0372, because
reconnecting a diode on a port net that is kept from repair is refused. The reconnection
now opens such a net for the step. The ECO stage, sign-off and the project's checks of
this flow have not yet run to their end.

Second run (eco_15)
-------------------

On ``route_15`` (7bf0495) the first round changed 1,514 cells (952 diodes, 35 strengthened
clock cells, 436 resized cells, 66 slew and 24 hold buffers) on 1,905 nets, and the
router read 75,442 violations after iteration 0, 52,005 after 1 and 46,902 after 2, as
many as the whole route (``runs/signoff_route15.rst``). The stage was stopped during
iteration 3.

Antenna rounds apart (eco_16)
-----------------------------

Rounds now mend antennas alone while any are left, and timing after. On ``route_16``
(2920e8f) the first round placed 505 diodes on 335 nets, and the router read 8,623
violations after iteration 0 and 2,988 after iteration 1, each iteration under four
minutes, then stopped on DRT-1231 at an SRAM pin whose net had not changed
(``runs/signoff_route16.rst``). The stage now takes the wires off the named pin's net and
routes again, at most three times.
