Port transfers around each reset
================================

A port of the block must not take a transfer while the logic behind it is in reset. The
testbench in tests/reset/reset_ports_tb.sv checks this against the two domain resets inside the
block (``reset_n`` and ``ring_reset_n`` of the top) and the ring node's write strobe. Because it
reaches inside ``dut``, it is a testbench of its own beside the sign-off bench. You run it with
``make reset-ports``, which builds it with Verilator into build/reset_ports/ and fails unless the
last verdict line is ``reset_ports: PASS``. The build takes about 40 s on two jobs and the run
about 4 s.

At every clk edge the testbench fails a transfer on fs_req, fs_rsp or fld (valid and ready both
high) while ``reset_n`` is low at that edge. At every ring_clk edge it fails a byte on
``ring_out_frame`` or a register write while ``ring_reset_n`` is low. It reads these values
through clocking blocks, so they are the ones that stand just before the edge, and the
non-blocking updates made at that edge do not leak in.

The traffic is the tiny case. The frame-store model of the main testbench holds ``fs_req_ready``
high and answers each request one cycle later, ``fld_ready`` is high, and a frame start comes
every 300 to 900 clk cycles, so a frame is always held. The ring master sends reads and writes
without a pause. Each domain is then reset 50 times while the other one runs. The pin changes
at a random point of the clock period, at least 0.1 ns from an edge, and stays low for 2 to 8
clk edges or 2 to 6 ring_clk edges. A clk reset falls at a random cycle, within a request burst,
or while a field word waits at the port with ``fld_ready`` low, which then rises for the first
or second edge. A ring reset falls at a random cycle, or one or two edges before the strobe of a
write. After a clk reset a frame start comes in the first cycle, and the next reset waits until
the drain has ended and the new frame has issued a request. After a ring reset the ring writes
the case's registers again, and the next reset waits until their ``COMMIT`` has been checked at
the ring output.

The ring master models the node from its own reset, which it changes at the ring_clk falling
edge. The pin that the block sees changes at a random point in the same period, which the block
cannot tell apart because it samples the pin only at the rising edges. The master's byte and
read checks therefore stay on. The testbench also fails a run in which some port never moved at
the first or at the second edge after a fall, because such a run would not show the case.

Results
-------

Both runs use seed 1 and the same build command. The first takes the RTL of e3e0d5e. The second
takes rtl/ifrane_bve.sv, rtl/bve_reset_sync.sv and rtl/bve_ring.sv as they were at 6b921f0,
copied to a scratch folder, with every other file from e3e0d5e (no other RTL file differs):

.. code-block:: text

   mkdir -p build/rtl_6b921f0
   for file in ifrane_bve.sv bve_reset_sync.sv bve_ring.sv; do
     git show 6b921f0:rtl/$file > build/rtl_6b921f0/$file
   done
   make reset-ports RESET_PORTS_DIR=build/reset_ports_6b921f0 RESET_PORTS_RTL="rtl/bve_pkg.sv rtl/bve_sync.sv \
     build/rtl_6b921f0/bve_reset_sync.sv rtl/bve_clock_gate.sv rtl/bve_sram.sv rtl/bve_mem_band.sv \
     rtl/bve_mem_current.sv rtl/bve_mem_field.sv rtl/bve_fs_port.sv rtl/bve_band_fetch.sv rtl/bve_window.sv \
     rtl/bve_sad_array.sv rtl/bve_candidate.sv rtl/bve_field.sv rtl/bve_control.sv build/rtl_6b921f0/bve_ring.sv \
     build/rtl_6b921f0/ifrane_bve.sv"

The ports behave alike in both, so the transfers at the first and second edge after a fall are
the same. What differs is the state of the domain reset at those edges.

=================== =========== =========== ================== ==================
transfer            first edge  second edge in reset (6b921f0) in reset (e3e0d5e)
=================== =========== =========== ================== ==================
fs_req              5           9           14                 0
fs_rsp              6           4           10                 0
fld                 9           7           16                 0
ring_out_frame byte 47          45          92                 0
register write      13          16          29                 0
=================== =========== =========== ================== ==================

On the RTL of 6b921f0 every transfer at those edges was taken with the domain already in reset,
and none at any other edge:

.. code-block:: text

   ERROR cycle 18991: fs_req transfers at a clk edge while reset_n is low (edge 2 after rst_n fell)
   ERROR cycle 33989: fld transfers at a clk edge while reset_n is low (edge 1 after rst_n fell)
   ...
   errors: 161 of this testbench, 0 of the frame-store model, 0 of the ring master
   reset_ports: FAIL

The run exits with status 1 and ``make reset-ports`` fails. On the RTL of e3e0d5e the same
traffic ends with ``errors: 0 of this testbench, 0 of the frame-store model, 0 of the ring
master`` and ``reset_ports: PASS``. Seeds 2 to 10 also pass there, with at least two transfers in
each cell of the first two columns, and so do seeds 21 and 22 with 300 resets of each domain. These runs found
nothing else in the RTL.

The frame-store model returns the responses that a reset left outstanding as late as the
fabric's 240-cycle rule allows, all in the same cycle. With one-cycle answers, several such
responses share an age, and the model then offered the later ones 241 to 243 cycles after their
request and reported its own fault. The testbench therefore makes them due at once after each
clk reset, so they return in the first drain cycles.

Not covered
-----------

The run uses the RTL in two-state simulation and never a netlist, since the names that it reads
inside the block do not survive synthesis. It does not reset both domains at once, and it gives
no reset pulse shorter than two cycles, which the interface leaves open. ``fs_req_ready`` never
falls, no response takes longer than one cycle apart from those after a reset, and
``scan_en`` stays low. The field words, and what the block does after the reset beyond issuing
requests and taking ring writes again, are left to the main testbench.
