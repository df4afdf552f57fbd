Netlist reset and scan simulations
==================================

Two checks of the project's own run on netlists in Icarus with the kit's cell models
and a small SRAM model (tests/gate/sram_model.v). The kit's own SRAM model does not
elaborate in Icarus 13, because it reads the memory array in its access log before the
array is declared.

Four-state reset check
----------------------

``make xcheck`` (tests/gate/reset_xcheck_tb.v) holds both resets low for eight
``ring_clk`` cycles with both clocks running, because the reset synchronizers have no
reset of their own and take the low pins only at clock edges. It then releases both,
writes a 32x24, 32x16 and 32x8 pyramid over the ring, commits it and pulses
``frame_start`` during the drain. A fabric model in the testbench answers each request
3 to 10 cycles after its transfer, out of order, with data hashed from the address.
``fs_req_ready`` is low one cycle in seven and ``fld_ready`` one cycle in three.

From the third ``ring_clk`` edge in reset the check fails on any of these:

- ``fs_req_valid``, ``fs_rsp_ready``, ``fld_valid`` or ``ring_out_frame`` unknown in a
  clk cycle;
- ``fs_req_addr`` or ``fs_req_tag`` unknown while ``fs_req_valid`` is high,
  ``fld_data`` while ``fld_valid`` is high, or ``ring_out_data`` while
  ``ring_out_frame`` is high;
- a request before the drain has ended, or no request transferred within 64 cycles
  after it (the two round trips of the frame-start handshake take at most 38);
- a tag issued again before its response, fewer than the 12 field words within
  20,000 cycles of the frame start, ``first`` clear in the first of them, an
  unanswered request, or fewer than the 30 ring bytes passed on.

``make xcheck`` passes only when the last line of the log is ``reset_xcheck: PASS``.

The check before commit 05ff02f tested the request data once, 400 cycles after the
release, when no frame had started and ``fs_req_valid`` was low, so that test could not
fail. Its testbench answered no request, so the block stopped after 16 requests and the
simulation never reached traffic. Its frame-start test passed whenever
``fs_rsp_ready`` happened to be high in the last cycle, which toggled while the block
waited. Run on the same netlist with a counter added in a scratch copy, it ended with:

.. code-block:: text

   reset_xcheck: PASS, no control output unknown in 1000 clk cycles after reset
   scratch: 16 requests transferred, 16 cycles with fs_req_valid high, fs_req_valid 0 fs_rsp_ready 1 at the end

Both runs below use 1_synth.v synthesized from e3e0d5e (32 lanes, 39,739 cells) in
Icarus 13.

========================== ===================== ===================================
figure                     check of e3e0d5e      check of 05ff02f
========================== ===================== ===================================
clk cycles simulated       1,000                 9,825
requests transferred       16                    198, all answered
field words                0                     12
first request after drain  not measured          35 cycles
run time                   10 s                  2 min 15 s with compilation
========================== ===================== ===================================

The run of 05ff02f ended with:

.. code-block:: text

   reset_xcheck: first request at cycle 325, 35 cycles after the drain ended
   reset_xcheck: 12 of 12 field words by cycle 9625
   reset_xcheck: PASS, no unknown output in 9825 clk cycles through reset and one frame (198 requests, 12 field words)

Each test was seen to fail on a bad input, with scratch copies of the testbench or of
the netlist in build/ and nothing committed:

============================================== ========================================
bad input                                      result
============================================== ========================================
netlist copy whose ``fld_valid`` flop takes    FAIL, 20,360 errors ("control output
its own output as D                            unknown" from cycle 12, then "frame did
                                               not deliver its field words in time");
                                               ``make xcheck`` exits with an error
``fs_req_tag[0]`` forced to x for one cycle    FAIL, "request unknown while valid:
while valid, ``fs_req_ready`` held low         fs_req_addr 0003008 fs_req_tag 000x"
``fld_data[5]`` forced to x for one cycle      FAIL, "field word unknown while valid:
while valid                                    fld_data bcde24X4"
start margin cut from 64 to 20 cycles          FAIL, "no request within the drain and
                                               the start margin"
``ring_out_data[3]`` forced to x for one       FAIL, "ring byte unknown in a ring
``ring_clk`` cycle in a ring frame             frame" in four clk cycles
``fs_req_valid`` forced high for one cycle     FAIL, "request during reset or the
in the drain                                   drain"
``fld_data[30]`` forced low until the first    FAIL, "first field word of the frame
field word is taken                            has first clear"
``fs_req_tag`` forced onto an outstanding tag  FAIL, "request tag issued again before
for one transfer                               its response", then the frame stalls
                                               and the request count check fails
============================================== ========================================

The check runs one small frame after one reset of both domains. It does not reset a
domain alone or in mid-traffic, does not run the 1080p geometry, and leaves
``scan_en`` low. The final netlist was not run with this check here.

Scan shift and capture
----------------------

``make scan-sim`` (scripts/scan_sim.py) writes the placed netlist, runs both clocks at
20 MHz, flushes every chain, shifts a pseudo-random pattern through all of them, takes
one capture edge with ``scan_en`` low and shifts again. It finds each chain's length
from the delay of its pattern, checks that the chains together hold every scan flop of
the netlist, and fails if either reset synchroniser's output leaves 1 during shift or
capture. The synchronisers are not scan flops, so the raw reset pins, held high, keep
them released.

============================================= =========================================
netlist                                       result
============================================= =========================================
4_place.odb at 32 lanes, commit 0513e07       PASS, 20 chains (16 of 499 flops, one of
                                              496 and three of 392) hold all 9,656 scan
                                              flops
copy in which the clk synchroniser's second   FAIL, 290 errors ("reset synchroniser
stage takes its D from ``scan_in_0``          output fell during scan"), as meant
(64-lane placement of 1e942fc)
============================================= =========================================

The run takes about two minutes. Not simulated here: capture patterns from an ATPG
tool, and the chains after clock tree synthesis and routing.
