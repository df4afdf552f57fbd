Verification
============

The function is checked word for word against a reference model, and the ports and
resets against :doc:`interface`, by one self-checking testbench on the top level. The
testbench was written from the specification alone. The installed ``signoff`` command
runs it on the RTL and on the netlists, and judges coverage and mutants.

Reference model and cases
-------------------------

The reference model (``model/bve_model.py``) implements the Function section of
:doc:`specification` and reads the same frame-store image and registers as the block.
``model/gen_cases.py`` writes five cases into ``tests/cases/``. Its pictures are a
smooth random texture with fine detail and one grey level of noise per frame. Levels 1
and 2 are rounded 2x2 means of level 0, which stand in for the chip's decimator.

============== ========================= ======== ==========================================
case           level 0 / 1 / 2           words    purpose
============== ========================= ======== ==========================================
``workload``   480x270 / 240x135 /       2,040    1080p pyramid at the reset values, the
               120x68                             background moving by (14, -5) with four
                                                  foreground objects; the sustained workload
``small``      140x76 / 70x38 / 35x19    180      own bases and pitches, partial block rows
                                                  and columns at every level, background at
                                                  the range limit (-32, 8)
``foreground`` 168x100 / 84x50 / 42x25   273      threshold 240 and penalty 48; the working
                                                  mask changes the vector of 23 level-0
                                                  blocks, some blocks uncovered or marked
``flat``       140x76 / 70x38 / 35x19    180      uniform grey: only zero vectors and errors
``tiny``       132x36 / 66x18 / 33x9     85       own bases and pitches, partial block rows
                                                  and columns, horizontal range limit, one
                                                  object; for runs that need several frames
============== ========================= ======== ==========================================

The generator checks each case's purpose, reads its files back and recomputes them. It
writes all five in about 11 s, and ``make cases-check`` holds the committed copies to
a fresh run. ``model/test_model.py`` checks ten hand-worked blocks (a known shift, the
centre kept in a flat picture, an out-of-range position that scores lower, the penalty,
the 1111 working mask, edge clamping) in under a second.

Case files
~~~~~~~~~~

============== ==============================================================================
file           contents
============== ==============================================================================
memory.hex     the frame-store image for ``$readmemh``: ``@address`` lines (16-byte word
               address) and 128-bit words, most significant byte first
config.hex     register writes over the ring before the first frame, ``{address[7:0],
               data[31:0]}`` a line, ending in a ``COMMIT`` write and a line of ``ffffffffff``
expected.hex   the number of field words, then the words of one frame in output order
case.rst       what the case holds
============== ==============================================================================

Testbench
---------

The testbench (``tb/ifrane_bve_tb.sv``) holds the block once, as ``dut``, and works
only through its ports. Three models surround it:

- The frame store (``tb/bve_tb_frame_store.sv``) serves requests from the case's
  ``memory.hex`` after a random latency, in random order or youngest first, and can
  hold ``fs_req_ready`` low in long bursts.
- The field checker (``tb/bve_tb_field_checker.sv``) drives ``fld_ready`` and compares
  every accepted word with ``expected.hex``.
- The ring master (``tb/bve_tb_ring_master.sv``) sends ring frames on ``ring_clk``,
  keeps its own copy of the staging set, and checks every byte on ``ring_out_data``
  three cycles after it went in, read data included.

You run it with ``make bench``, which builds it with Verilator and runs each entry of
the ``bench`` list in ``design.json`` as one ``+test=`` run. A run prints its steps as it
goes, and its last line is ``BENCH PASS`` or ``BENCH FAIL``. Every run has a watchdog,
and a wait for a frame fails when no request, response or field word has moved for
20,000 cycles.

Checks in every run
~~~~~~~~~~~~~~~~~~~

These checks watch the ports in every run, whatever the test does:

- Every field word equals the expected word, and its ``first`` bit is set on word 0
  of a frame and on no other.
- A request or field word that is not taken holds, unchanged, until it is, and this
  still holds at the first clk edge after ``rst_n`` falls.
- No tag is issued again while outstanding, and never more than 16 requests are
  outstanding.
- No request, and no field word, appears without a frame to belong to.
- ``fs_req_valid``, ``fs_rsp_ready`` and ``fld_valid`` are low from the second clk edge
  after ``rst_n`` falls until the second edge after it rises, and no valid or ready
  output is unknown after the first reset.
- During the 256-cycle drain ``fs_rsp_ready`` is high, and no request or field word
  appears.
- No clk-domain output changes between clk edges. A change is caught when it happens,
  and each cycle the outputs are also sampled 0.05 ns after the rising edge and
  0.05 ns before the next one, and the two samples must agree.
- ``ring_out_frame`` is low from the second ``ring_clk`` edge after ``ring_rst_n`` falls,
  and the ring outputs change only at ``ring_clk`` edges.

No output is judged before the first reset has acted, because the block may start in
any state. Until the second clk edge with ``rst_n`` low, the frame store and the field
checker hold ``fs_req_ready``, ``fs_rsp_valid`` and ``fld_ready`` low and take
nothing, and the checks above start from that edge on. The ring checks start with the
fourth ``ring_clk`` cycle, after ``ring_rst_n`` has been low at three edges. Every run
also passes when Verilator starts every flop, memory and testbench variable at random
(``+verilator+rand+reset+2``, with seeds 1, 5 and 9) or at all ones
(``+verilator+rand+reset+1``), as the gate-level runs of ``signoff`` do.

The testbench asserts ``rst_n`` 0.3 of a clock period after a rising edge and releases
it 0.2 of a period after one, so an output that followed the pin without a clock
would change between edges and fail.

Runs
~~~~

Eight runs make up the bench. Unless a row says otherwise, a run holds ``fs_req_ready``
and ``fld_ready`` low now and then for up to 60 cycles, and responses come after 2 to
160 cycles in random order. The item column names the item of :doc:`design_review`
that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 13 13 52 12 10

   * - run
     - case
     - what it checks
     - item
     - time
   * - ``workload``
     - ``workload``
     - The 1080p frame at the reset values, with ``fld_ready`` always high and
       responses after 16 to 48 cycles. It prints ``FIGURE frame_cycles``, counted from
       the edge that samples ``frame_start`` to the edge that takes the last field word,
       and fails above 1,333,333 cycles or when the level-0 words come further apart on
       average than the block target (215 cycles at 64 lanes, 370 with ``+lanes=32``).
       It gives the activity for power.
     - DR2, DR3
     - 13.1 s
   * - ``foreground``
     - ``foreground``
     - Foreground objects whose working mask changes the vector of 23 level-0 blocks,
       with uncovered blocks and blocks marked by their parent, word for word.
     - DR1
     - 1.8 s
   * - ``backpressure``
     - ``small``
     - Responses after 120 to 200 cycles, youngest first, until all 16 tags have been
       outstanding at once and 100 responses have come back out of order. The run
       fails unless both happen before the frame ends. The rest of the frame has
       ``fs_req_ready`` low for bursts of up to 1,200 cycles and ``fld_ready`` for
       bursts of up to 2,500. The frame is checked word for word, vectors at the range
       limit in both axes included.
     - DR7
     - 1.7 s
   * - ``ring``
     - ``tiny``
     - Reset values, ``ID``, ``STATUS``, unlisted addresses and bits outside the fields
       reading as 0, writes to read-only and unlisted addresses, frames for other nodes,
       short and long frames, back-to-back frames. Writes staged without ``COMMIT``
       before a frame start, and a ``COMMIT`` during the frame, leave that frame alone.
     - DR15
     - 0.7 s
   * - ``overrun``
     - ``flat``, cut to 128x32
     - Two frame starts while a frame runs. The first is held and runs next, the second
       is dropped, and ``STATUS`` counts two overruns. Every word of the uniform
       picture must be zero apart from ``first`` and ``pref``.
     - DR12
     - 2.2 s
   * - ``reset_clk``
     - ``tiny``
     - ``rst_n`` with 16 requests outstanding. One stale response waits at the port and
       goes as soon as the drain starts, and the other 15 return 239 cycles after
       their requests, near its end. A frame start at the first edge after ``rst_n``
       rises waits for the drain, and that frame is checked word for word. Then
       ``rst_n`` in level 0 while a word waits on ``fld_ready``, with a frame start
       held. Neither start may run, ``STATUS`` reads 0 at the next frame, and that
       frame begins with ``first``.
     - DR7, DR9, DR13
     - 2.3 s
   * - ``reset_ring``
     - ``tiny``
     - ``ring_rst_n`` during a read and during a write, with a write and a read in the
       first ``ring_clk`` cycle after it, while a frame runs on. A frame start with
       ``ring_rst_n`` held low, and ``ring_rst_n`` pulsed 1 and 4 ring cycles after a
       frame start. Each of these frames must match the previous shadow copy.
     - DR8
     - 2.6 s
   * - ``commit_race``
     - ``tiny`` and ``foreground`` together
     - The whole other register set is written, and its ``COMMIT`` races a frame
       start, first one way and then back. Each frame must match one set word for
       word. In the second race the new set has its level-2 bases moved to a copy of
       level 2, and level-0 bases written after the ``COMMIT`` and never committed must
       not reach the frame.
     - DR15
     - 1.7 s

The time column is the run's wall time in one ``signoff`` bench check, in which the
eight runs took 26.1 s together against the limit of 40 s. Over three such checks the
total ranged from 26.1 to 30.0 s with the load of the machine. The workload alone
takes about half of it, and its length is fixed by the 1080p frame.

The runs that need several frames use the ``tiny`` case, whose frame takes about
53,000 cycles against about 100,000 for ``small``. What these runs check lies at the
ports, resets and registers, and the ``tiny`` picture still has its own bases and
pitches, partial block rows and columns at every level, vectors at the horizontal
range limit and a foreground object, so the smaller picture loses none of their
checks. The ``small`` case, whose background lies at the range limit in both axes
and in which 10 blocks would take an out-of-range sweep position without the range
check, stays with ``backpressure``, and ``foreground`` keeps its own case.

The ``small``, ``flat`` and ``tiny`` cases also run alone (``+test=small``,
``+test=flat``, ``+test=tiny``) when you debug. They are left out of the bench list to
keep it short, because ``backpressure`` already checks the ``small`` picture word for
word, the ``overrun`` run checks a cut of the ``flat`` one, and four runs check the
``tiny`` one.

Throughput
~~~~~~~~~~

The bench cannot see inside the block, so it cannot see whether the left neighbour's
window read waits for the best register. The ``workload`` run measures the mean
spacing of the level-0 field words instead. With ``fld_ready`` always high and short
response latency, this spacing is the time of one level-0 block, including the band
fetch between block rows. A stall before the left neighbour's window would add its
length to every block. The run fails when the mean exceeds the block target. At 32
lanes the spacing is 351.9 cycles against 370, so a stall of more than about 18 cycles
a block fails the run. A 64-lane build of the same testbench, made outside the bench
because the bench overrides no parameter, gives 198.1 cycles against 215. A shorter
stall, a stall at levels 1 and 2, which send no words, or a stall that other work
hides, is not seen, and the bench cannot tell a stall from any other slow step.

Resets and the register copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the frame store answers every outstanding request late. One response
waits at the port through the reset and goes as soon as the drain starts. The others
carry random data and come as late as the fabric's 240-cycle limit allows, so they
arrive near the end of the drain. A stale response taken as data can change the next
frame's words, and a request during the drain fails the run at once.

:doc:`interface` states that a frame whose handshake begins during a ring reset, and a
handshake that a reset interrupts, keep the previous shadow copy. In ``reset_ring`` the committed set
equals that copy when the handshake starts, so a completed and an interrupted
handshake give the same frame. The reset values would give a 1080p frame, and a
mixture of two sets would give other words, so either fails the word compare.

In ``commit_race`` the frame store holds both pictures, and the field checker takes
the set that the first word of a frame names. Whether the handshake takes the set
from before or after the ``COMMIT`` depends on the synchronisers, and either is right,
but every word must then come from that one set. A sweep found that a ``COMMIT`` whose
last byte is driven 2 clk cycles or more after ``frame_start`` rises comes too late for
the handshake, and one driven 1 cycle after comes in time. The two races use 2 and 1
cycles, so the first frame takes the old set and the second the new one.

Port transfers around each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see when the logic behind a port enters reset, so a testbench of its
own (``tests/reset/reset_ports_tb.sv``, run by ``make reset-ports`` in Verilator)
watches the two domain resets inside the block. At every clk edge it fails a transfer
on ``fs_req``, ``fs_rsp`` or ``fld`` while the clk domain is in reset, and at every
``ring_clk`` edge a byte on ``ring_out_frame`` or a register write while the ring
domain is in reset. It resets each domain 50 times alone in mid-traffic, at random
points of the clock period, with the fabric answering after one cycle and ring reads
and writes running, and fails a run in which no port moved at the first or the second
edge after a fall. ``runs/reset_ports.rst`` shows it failing on RTL whose logic enters
reset at the pin.

Showing that checks fail
~~~~~~~~~~~~~~~~~~~~~~~~

The field checker and the port checks were shown to fail on broken copies of the RTL,
built outside the repository with the same testbench. Each copy wraps the block and
changes one output.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - change to the copy
     - run
     - result
   * - bit 12 (the error's low bit) of the 101st field word inverted
     - ``small``
     - ``BENCH FAIL``, word 100 of block (10, 5), error 71 seen for 70
   * - ``fld_valid`` cleared by ``rst_n`` directly, without a clock
     - ``reset_clk``
     - ``BENCH FAIL``, output changed between edges (seen both at the change and by
       the samples around the edges), and the waiting word withdrawn
   * - the SAD array's copy of the sweep mask held at 0000 instead of following
       ``working_mask`` (in the working tree, then restored)
     - the bench
     - ``FAIL bench``, 5 of 12 items passed: the assertion at ``bve_sad_array.sv`` line
       218 (no sweep score meets a setting that changed in the cycle before) fires

The SAD array copies ``working_mask`` and ``penalty_value`` into its own registers beside
the adders, one cycle behind the candidate unit, to take the candidate-to-SAD wire off
the score path. Its assertion holds the copy equal to the source whenever a sweep score
is at the masked stage, so the extra cycle never changes a score.

Mutants
~~~~~~~

``signoff run signoff/ifrane_bve.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the bench on each from a start of all
ones. The bench catches 30 of the 30 and 17 of the 20, against bars of 26 and 14. The
``ring`` run is the first to fail for 46 of them and ``backpressure`` for one. Two
more control mutants were proved equivalent, and mutants that the command sets aside
by its rule (a RAM's idle pins, unused reads, scan mode) were redrawn. By the
reasoning below, the first two survivors change no output under any input. The third
changed no output in the cases that were probed, and no test that catches it has been
found, so it stays listed as a weakness of the bench.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - survivor
     - why no output changes
   * - ``bve_candidate``: ``preload_step`` inverted in the load of ``best_error``
     - ``best_error`` is then loaded in every cycle without a take with the best
       candidate's sub-block errors summed under the working mask, which is the value
       it holds anyway. It is wrong only in the cycle after the working mask changes,
       is loaded again in the next, and is read at the result, over 150 cycles later.
   * - ``bve_window``: ``pair_odd`` stuck at 1
     - The flag is right for a fetch that starts on an odd line. For one that starts
       on an even line it matters only to read pairs wholly above line 0, where both
       lines clamp to line 0. Such a pair then reads band lines 23 and 0 and takes the
       second, in place of lines 0 and 1 and the first, which is the same SRAM word.
   * - ``bve_window``: the centre copy (``sweep_centre_vx``) loaded in every cycle,
       not only with ``centre_valid``
     - The copy then follows the best register, which moves only when a sweep
       position wins. The copy is used by the sweep's first window and the region
       fetch, and a probe outside the bench found the last region fetch at least 5
       cycles before the first win in the ``tiny``, ``small`` and ``foreground``
       cases.

What the bench leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench does not compare bit 24 of ``STATUS``, and does not read ``COMMIT``, whose
read value is not specified. It checks that requests stay inside the frame store, but
not their order or addresses, which are free. It cannot tell in which ``ring_clk``
cycle a handshake took the committed set, so it cannot show that a race landed on the
same cycle as a ``COMMIT``. It checks ``fs_rsp_ready`` only in reset and in the drain,
because :doc:`interface` lets the block lower it at other times.
