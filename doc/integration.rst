Integration notes
=================

This page is for you if you place ``ifrane_bve`` in the chip. The block is a hard macro
of 2,805.54 x 1,754.20 um with ten SRAMs, clocked by ``clk`` at 80 MHz and ``ring_clk``
at 20 MHz. Its ports, registers and protocols are specified in :doc:`interface`, and its
function in :doc:`specification`.

The block is not signed off. The latest whole ``make signoff``, ``signoff_route18``
(``runs/route18.rst``), passes setup, hold, DRC, LVS, antennas, IR drop, the clock checks
and the clock skew, and leaves one SRAM read-data pin over its capacitance limit and
rule a of the manufacturability rules open; the README lists each with its figure. It
was built from the RTL before the reset change of DR49, which leaves the ports and pins
as they are, and the current RTL has not yet been routed. The committed views and the
port figures below are still those of ``signoff_route17``.
You should treat every view as preliminary until the README says that the block is
signed off. Figures on this page name the run that made them.

Views
-----

``make views`` rebuilds the hand-off views from the final database under
``build/ifrane_bve``. The directory ``views/`` holds committed copies of the LEF and the
two Liberty files, so that you can use them without a build.

=============== ======================================================================
view            contents
=============== ======================================================================
GDS             the routed block with fill, streamed with the kit's cell and SRAM
                layouts
LEF             an abstract with the pins, the met5 supply pins, and obstructions on
                every layer except the reserved met4 tracks, which are left open
Liberty         a timing model at ss_100C_1v60 and one at ff_n40C_1v95, each written
                in a session with only that corner loaded and timed on that corner's
                extracted parasitics
netlist         the final Verilog netlist with scan, once with and once without the
                supply pins
SPEF            the extracted parasitics, one file per corner, from the kit's maximum
                rules at ss and its minimum rules at ff
SDC             one per mode, ``ifrane_bve.func.sdc`` and ``ifrane_bve.shift.sdc``,
                written from the final database with the clocks propagated; each
                reads alone in OpenSTA with the netlist
=============== ======================================================================

The Liberty models are written without the input driving cell of the SDC, so your own
drivers time the inputs. The SDC views time each scan port from the clock at one register
clock pin of the netlist, the one whose arrival lies nearest the mean of its clock's
registers, so their scan port lines apply with the netlist and not with the Liberty
models.

Pins
----

Every signal pin lies on the north, east or west edge, on met2 at the north edge and
on met3 at the east and west edges. The south edge has none. North pins are 0.14 x
1.00 um on a 1.38 um pitch, and east and west pins are 1.00 x 0.30 um on a 2.04 um
pitch. Bus bits ascend with x on the north edge and with y on the east and west edges.
The table was taken from the LEF abstract of the final database of ``signoff_route17``
(``views/ifrane_bve.lef``). Its north pins stand 0.46 um east of those of ``signoff_route13``;
the east and west pins are where they were.

===== ===== ============================================================ ================
edge  layer pins, in order along the edge                                span (um)
===== ===== ============================================================ ================
north met2  ``fs_req_addr[0]`` to ``[27]``, ``fs_req_ready``,            x = 1555.42 to
            ``fs_req_tag[0]`` to ``[3]``, ``fs_req_valid``,              1670.10
            ``fs_rsp_data[0]`` to ``[49]``
north met2  ``rst_n``, ``clk``                                           x = 1671.34 to
                                                                         1672.86
north met2  ``fs_rsp_data[50]`` to ``[127]``, ``fs_rsp_ready``,          x = 1674.10 to
            ``fs_rsp_tag[0]`` to ``[3]``, ``fs_rsp_valid``               1788.78
east  met3  ``fld_data[0]`` to ``[31]``, ``fld_ready``, ``fld_valid``    y = 843.39 to
                                                                         911.01
west  met3  ``scan_in_0`` to ``scan_in_19``, ``scan_out_0`` to           y = 744.11 to
            ``scan_out_19``                                              823.97
west  met3  ``frame_start``, ``ring_clk``, ``ring_in_data[0]`` to        y = 948.79 to
            ``[7]``, ``ring_in_frame``, ``ring_out_data[0]`` to ``[7]``, 991.93
            ``ring_out_frame``, ``ring_rst_n``, ``scan_en``
===== ===== ============================================================ ================

Supply
------

``VDD`` and ``VSS`` are pins on the block's met5 straps, 36 of each. The straps run east
to west from x = 7.82 to 2797.72 um and are 1.60 um wide. They alternate every
27.2 um, and a pair of straps lies over the SRAM supply strips at the bottom and top of
each SRAM row (near y = 11, 686, 1066 and 1742 um). You connect the chip's grid to these
straps on met5. Met5 is the kit's top metal and the abstract blocks the rest of met5
over the block, so the connection is made in the met5 plane at the strap ends, 7.82 um
inside the west and east edges.

The block holds its static IR drop within 3% of the supply on each rail, with 6 mW
assumed for each SRAM. That SRAM power is an estimate, and so is every IR drop figure
that rests on it. Sign-off feeds each supply only at both ends of each met5 strap,
where your grid joins it. Fed that way, the drop on the power grid of ``route_20`` was
0.79% on ``VDD`` (14.3 mV) and 0.77% on ``VSS`` (13.9 mV) at 122.6 mW of the
testbench workload, worst at ``u_band_1``'s SRAM near the middle of the block
(``runs/route20.rst``). That power was measured before the signal nets were routed,
which leaves out most of their wire load; at the 132.8 mW of the routed
``signoff_route13`` the drop scales to about 0.86%. The drops of the block and of the
chip's grid add, so the chip's share is what remains of the chip's limit after the
block's: about 2.1% of the 3% for a chip held to the same limit.

Reserved met4 tracks
--------------------

One met4 track in four is kept free of the block's wires and straps outside the SRAMs,
so that you can route vertical chip nets across the block on those tracks. The figures
come from the rules that the build generates from the kit (``rules.json`` and
``met4_reserved.tcl`` in ``build/ifrane_bve/rules``), and the SRAM places from the
routed database of ``signoff_route13``.

=========================== ==============================================================
item                        value
=========================== ==============================================================
layer                       met4, vertical
met4 track grid             from x = 0.46 um, pitch 0.92 um
reserved tracks             the first track of every four, at x = 0.46 + 3.68k um (k = 0
                            to 762), 763 tracks
blocked width               0.30 um, centred on the track
free over the full height   197 tracks, at x = 0 to 35.30, 451.84 to 573.50, 990.04 to
                            1111.70, 1528.24 to 1815.50, 2232.04 to 2353.70 and 2770.24
                            to 2805.54 um
free between SRAM rows only 566 tracks over the SRAM columns, free from y = 690.80 to
                            1063.40 um and in the 7.70 um between each SRAM row and the
                            die edge
=========================== ==============================================================

The tracks line up with your met4 grid only when the block's origin lies on that grid,
which means an x position that is a multiple of 0.92 um from your met4 track origin.
Mirroring the block about the y axis would move them half a pitch off it. The track at
x = 1111.82 um straddles the west edges of band 1 and band 4, and in ``signoff_route13``
the rule check found 7 via pads on their tied-off port-1 pins that reach 0.05 um past the
SRAM edge onto it. It is one of the tracks that are free only between the SRAM rows.

Clocks
------

``clk`` enters at the north edge (x = 1672.79 um) and ``ring_clk`` at the west edge
(y = 950.83 um). They are asynchronous to each other. Port budgets count from the clock
at the block's pin, so the block's clock tree is spent out of them. The budgets are
listed in :doc:`interface`.

The frame-store port registers skip the leaf level and the top level of the tree, so they
take their clock two cells earlier than the other registers, to leave time for the 8.1 ns
output budget. The figures below come from the clock report and the
sign-off ``clocks`` check of ``signoff_route18`` (``runs/route18.rst``), on the final
database with its extracted parasitics. The clock report does not give the insertion
delay to the port registers at ff.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``clk`` insertion delay to the 167 frame-store port registers
     - 1.947 to 2.067 ns
     - not reported
   * - ``clk`` skew, without uncertainty
     - 0.548 ns
     - 0.211 ns
   * - ``ring_clk`` skew, without uncertainty
     - 0.390 ns
     - 0.139 ns
   * - other port registers against their clock's mean arrival
     - within 0.303 ns
     - within 0.303 ns

The skew is within the 0.6 ns of the specification at both corners.

Resets
------

Each domain has its own active-low reset, which the block samples at the rising edges
of that domain's clock, so the clock must run while the pin is low. You can reset
either domain alone while the other runs, and neither waits on the other. A pulse that
no rising edge samples does nothing, and one that is sampled resets the whole domain,
ports and drain included, for at least one cycle. In the table, edges count from the
first rising edge that samples the pin low, or high after it rises.

.. list-table::
   :header-rows: 1

   * - item
     - ``rst_n`` (``clk`` domain)
     - ``ring_rst_n`` (``ring_clk`` domain)
   * - while low
     - The frame is abandoned. The ports can still transfer at the first two ``clk``
       edges, and ``fs_req_valid``, ``fs_rsp_ready`` and ``fld_valid`` are low from the
       second. A frame start sampled while ``rst_n`` is low is dropped, and one that is
       already high at the last edge before ``rst_n`` rises starts no frame.
     - ``ring_out_frame`` is low from the second ``ring_clk`` edge. The staging and
       committed register sets take their reset values at every edge while the domain
       is in reset, and ``STATUS`` reads 0 after it.
   * - release
     - The domain leaves reset at the second ``clk`` edge after the pin rises.
     - The domain leaves reset at the second ``ring_clk`` edge after the pin rises.
   * - after release
     - From the third ``clk`` edge, ``fs_rsp_ready`` is high for 257 cycles. Every
       response in the first 256, the drain, is dropped, and no request is issued.
     - A ring frame whose first byte is sampled at the first ``ring_clk`` edge after
       the pin rises, or later, is executed. A frame whose first byte was sampled earlier
       passes on nothing more.

The drain holds only if the fabric offers every response within 240 ``clk`` cycles of
its request, not counting cycles in which ``fs_rsp_ready`` is low. A fabric that can
hold a response longer must be reset with the block. A frame start that arrives during
the drain is held and starts a frame when the drain ends, and the first field word of
that frame has ``first`` set.

Register ring
-------------

The block is one node of the chip's register ring and answers to node number 0x05, the
default of its ``NODE_ID`` parameter, with which it is built. It passes every byte on three ``ring_clk`` cycles later. Writes go to a
staging set, a write to ``COMMIT`` copies them to the committed set, and the next frame
start takes the committed set. The fields and reset values are given in
:doc:`interface`.

============ =========================================================================== ======
address      register                                                                    access
============ =========================================================================== ======
0x00         ``ID``                                                                      RO
0x01         ``COMMIT``                                                                  WO
0x02         ``STATUS``                                                                  RO
0x03         ``THRESHOLD``                                                               RW
0x04         ``PENALTY``                                                                 RW
0x10 to 0x14 ``CUR_BASE_0``, ``REF_BASE_0``, ``OCC_BASE_0``, ``GEOMETRY_0``, ``PITCH_0`` RW
0x18 to 0x1C the same for level 1                                                        RW
0x20 to 0x24 the same for level 2                                                        RW
============ =========================================================================== ======

Scan
----

Every flop except the synchronisers is on a scan chain. The chains are built per clock
domain at placement and run from ``scan_in_N`` to ``scan_out_N`` on the west edge. The
figures below are from the placed database of ``signoff_route13`` (the floorplan check
and ``make scan-sim``). Since the chains are stitched by location, a new placement can
change their lengths.

=========== ============ ==============
chains      clock        flops each
=========== ============ ==============
0 to 15     ``clk``      500
16          ``clk``      494
17 to 19    ``ring_clk`` 392
=========== ============ ==============

That is 9,670 scan flops, so 500 shift cycles load every chain. To shift and capture:

1. Hold ``rst_n`` and ``ring_rst_n`` high. While ``scan_en`` is high the raw reset pins
   drive the internal resets, and the reset synchronisers are on no chain, so a capture
   cycle does not reset the block.
2. Set ``scan_en`` to 1. Every chain shifts and every clock gate opens.
3. Run ``clk`` and ``ring_clk`` at 20 MHz (50 ns). The ``shift`` mode times both clocks
   at this rate, and the scan simulation runs them in phase.
4. Drive ``scan_in_N`` and sample ``scan_out_N``. The ``shift`` mode gives each scan
   port 20 ns outside the block (40% of the period), counted from the mean clock
   arrival at the registers. Hold the functional inputs still, and ignore the
   functional outputs.
5. For a capture, set ``scan_en`` to 0 for one clock edge and back to 1.

``scan_en`` is held constant in each timing mode, so its own switching is timed
nowhere. The scan simulation changes it at the falling edge before the capture edge. In
the ``func`` mode the scan ports are timed at 5 ns, 40% of the ``clk`` period.

Figures that rest on the SRAM's typical view
--------------------------------------------

The sky130_sram_2kbyte_1rw1r_32x512_8 macro has a typical Liberty file only, which the
flow uses at ss and at ff with a 10% derate in both directions. These figures are
therefore estimates:

- setup and hold of every path that starts or ends at an SRAM pin, at both corners, in
  sign-off and in the views
- the SRAMs' share of the clock figures above, since the load of their clock pins comes
  from the same view

Every port goes straight into or out of a register, so the port arcs of the Liberty
models pass through no SRAM.

Port timing from the views
--------------------------

``make views-check`` reads the LEF and both Liberty models back in a harness that drives
and loads each port as the constraints do, one corner in each session, and reports the
slack against the budgets. The figures below come from the views of the final database
of ``signoff_route17`` (``make signoff`` at cae8365, ``runs/signoff_route17.rst``), whose
setup and hold inside the block are met at every corner (+0.009 and +0.067 ns in
``signoff``), while slew, capacitance and clock pin slew stay open. All times are in ns.

================= ============ ============ ============ ============ ==================
ports             setup at ss  hold at ss   setup at ff  hold at ff   clock to output,
                                                                      max at ss
================= ============ ============ ============ ============ ==================
``fs_`` inputs    1.315        0.826        3.268        0.221
``fs_`` outputs   0.205        2.822        2.768        0.949        3.820 of 4.025
``fld_ready``     3.740        1.232        5.742        0.288
``fld_`` outputs  1.488        4.003        4.795        1.403        5.037 of 6.525
``frame_start``   4.858        1.556        6.601        0.437
ring inputs       21.836       1.680        23.933       0.482
ring outputs      16.630       3.684        21.865       1.305        7.995 of 24.625
================= ============ ============ ============ ============ ==================

The models carry no on-chip variation, because ``write_timing_model`` sets the
constraints' 5% derates aside while it writes. A derate that you apply in the chip's
timing restores it on the delay arcs but not on the setup and hold checks of the inputs.
Against flat timing of the same database, measured on ``signoff_route13``, the input checks of the models read 0.10 to
0.39 ns better (``fs_`` inputs 0.835 against 1.159 ns setup at ss, 0.308 against
0.408 ns hold at ff), and the outputs agree within 0.011 ns. Leave that margin at the
inputs. The scan ports and the resets are not in the table.
