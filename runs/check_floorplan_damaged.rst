Floorplan check on a damaged copy
=================================

scripts/check_floorplan.py (``make check-floorplan``) holds the placed database and the flow
settings to the floorplan and scan targets. To show that it can fail, it was run on two copies of
the placed database of the second placement run, each with the same placement metrics and rules
beside it. One copy was left as placed. In the other, a scratch script under the build folder
turned band 2 from MXR90 to MYR90, the orientation of the west half of the row, and moved the
``fld_valid`` pin from the east edge to the west edge.

Copy as placed:

.. code-block:: text

   SRAM orientations and row order: ok
   pin edges and layers: ok
   scan chains of at most 512 flops, one clock each: ok
     utilization 45.3% at the start of placement, 51.8% placed
   check_floorplan: pass

Damaged copy (exit status 1):

.. code-block:: text

   FAIL band_2 (MYR90) has its data pins east, expected west
   FAIL band_2 (MYR90) has its control pins north, expected south
   SRAM orientations and row order: failed
   FAIL port fld_valid is on the west edge, expected east
   pin edges and layers: failed
   check_floorplan: 3 failures

The routing-layer section finds no wires on a placed database, so at this stage only the settings
(signals on met1 to met4, clock trunks on met3 and met4) are held. scripts/check_rules.py, run on
the same copy as placed, found no violation of the padding rule (4,025 padded cells) and no met4
power strap on a reserved track (8,508 met4 shapes).

On the fifth placement run (RTL d3b6564), ``make check-floorplan`` passed: 17 chains on clk and 3
on ring_clk, 688 reserved met4 tracks blocked, and 45.5% utilization at the start of placement.

Row strips
----------

With the row strips in the halos, the check also holds each strip row to a soft blockage
over it and to its place beside one SRAM edge, and lets cells stand in a halo only on a
strip. It was run on a copy of the placed database of ``place_8`` in which a scratch
script under the build folder removed the soft blockage over the west strip of band 0 and
moved one SAD array register into the gap between band 0 and band 1, away from the strips
(exit status 1):

.. code-block:: text

   FAIL strip row at (549.70, 1063.52) has no soft blockage over it
   FAIL u_sad_array.difference\[0\]$_DFF_P_ lies in the halo of u_mem_band.u_band_0.u_macro
   FAIL u_sad_array.difference\[0\]$_DFF_P_ lies in the halo of u_mem_band.u_band_1.u_macro
     5010 strip rows, 6028 cells on them
   halos of 60.83 um clear but for the row strips: failed
   check_floorplan: 3 failures

The copy as placed passes (``make check-floorplan`` on ``place_8``).

Frozen outline
--------------

Since RTL freeze, the check holds the die to the frozen outline of 2,805.54 x 1,754.20 um.
On the placed database of the build of ``route_12`` it passes. Given a wrong height with
``--outline 2805.54 1740.40``, it fails (exit status 1):

.. code-block:: text

   FAIL die 2805.54 x 1754.20 um, frozen outline 2805.54 x 1740.40 um
   outline 2805.54 x 1740.40 um: failed
   check_floorplan: 1 failures
