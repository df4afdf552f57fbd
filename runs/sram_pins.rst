SRAM inputs and the antenna rule
================================

The run-time SRAM view gives each SRAM input an antenna gate area of 0.06 um2, since the
kit's SRAM abstract carries none. At that area the side-area limit of 400 on met3 and met4
allows about 14 um of wire on one layer without a diode. One ``sky130_fd_sc_hd__diode_2``
raises the limit to about 2,770, about 95 um, and further diodes add little, because the
rule's allowance grows slowly with diffusion area past one diode.

What route_15 showed
--------------------

The antenna check after detailed routing of ``route_15`` (7bf0495) listed 246 nets, 46 of
them at SRAM inputs, up to 51 times over the limit. These probes read the databases of
``make signoff BUILD_DIR=build/r15`` in a scratch folder (``trial ant16``, 3 threads).

.. list-table::
   :header-rows: 1

   * - net
     - load and driver
     - routed wire
     - worst ratio over limit
   * - ``net22113``
     - ``addr1[2]`` of field 1 on its die-facing edge (y = 7.7 um), tied by a
       ``conb_1`` at y = 767 um
     - 762 um met4, 256 um met3
     - 50.9
   * - ``sram_input_41622627``
     - ``din0[29]`` of field 1 at y = 405 um, driven by a ``buf_4`` at y = 669 um
     - 249 um met4
     - 16.7
   * - ``net22648``
     - ``D`` of ``u_sad_array.sub_sum[21]``, driven by a ``buf_16`` 815 um away
     - 811 um met3
     - 17.7

Two causes stand behind the SRAM nets:

* Port 1 is unused, so its inputs are tied. On the SRAMs of the south row its pins lie on
  the edge that faces the die's edge, where there are no rows; legalization moved each
  tie cell up past the SRAM, about 760 um from its pin.
* Placement put the write-data and address buffers on the strip beside each pin, and the
  step that clears global placement's cells out of the SRAM gaps then moved them, with
  every other cell in the gap, to the strip's end at the spine.

The global router's antenna check did not see these nets. After a fresh global route of
``6_1_groute.odb`` it read 511 nets in all, but none of the three above, although their
global routes matched the routed wires' layers and lengths (``net22113``: 780 um met4 and
331 um met3 in the guides). Its repair therefore leaves them alone. Why the check misses
them was not found.

What the flow does now
----------------------

``flow/place.tcl`` shapes every SRAM input net after the tie cells are made:

* The constant inputs of one SRAM, level and edge share one tie cell, placed on the strip
  beside a long edge, or at the halo's outer edge in front of a control edge; in front of
  a die-facing edge, at the end of the nearer strip. ``place_16``: 50 groups on 50 tie
  cells, 90 tie cells removed.
* Every other input whose driver stands more than 40 um from the pin (100 um before) gets
  a ``buf_4`` at the same spot: 430 in ``place_16``. Keeping these buffers from repair
  (``dont_touch``) stopped placement's ``repair_design`` on RSZ-3006, since it then cannot
  buffer the long net ahead of them, so they are not kept.
* Every SRAM input net gets one diode at its driver's spot: 480 in ``place_16``.
* The step that clears the SRAM gaps leaves these cells where they are.

Distance from each of the 570 SRAM signal inputs (clock pins aside) to its driver's pin,
measured on the databases:

============================== ============ ============ =========
database                       over 40 um   over 70 um   farthest
============================== ============ ============ =========
``6_1_groute.odb``, route_15   317          245          787 um
``4_place.odb``, place_16      143          65           116 um
============================== ============ ============ =========

In ``place_16`` the drivers over 70 um are the shared tie cells of port 1's address pins,
whose net carries five gates, and the buffers at the halo's edge in front of the control
edges, about 63 um out; each such net has its diode.

The route with this flow is ``route_16``; its figures are in ``runs/signoff_route16.rst``
once it has run.
