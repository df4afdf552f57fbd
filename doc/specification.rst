Ifrane-BVE specification
========================

Ifrane-BVE is the background vector estimator of a 1080p frame-rate converter. It
estimates the background motion between frame n and frame n+2 on a three-level luma
pyramid that the chip's decimator leaves in the frame store, works coarse to fine in
8x8 blocks, and sends one 32-bit field word for every block of the finest level to the
interpolator. It is built in sky130 with sky130_fd_sc_hd cells and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, runs at 80 MHz, and is signed off flat as
one level named ``ifrane_bve``.

You can find the ports, registers, the register ring protocol, the field word and the
frame-store rules in :doc:`interface`. This page fixes the function bit for bit, the
internal structure, the memories, the clocking and the floorplan. The Python reference
model (``model/bve_model.py``) implements the function section and nothing else.

Function
--------

Pyramid and blocks
~~~~~~~~~~~~~~~~~~

Each frame is a three-level pyramid. Level 0 is 480x270 pixels (1920x1080 decimated
4:1), level 1 is 240x135 and level 2 is 120x68. Every level has its own width ``W``,
height ``H``, line pitch and base addresses in the configuration registers, whose
reset values give this pyramid. A level is cut into 8x8 blocks, ``ceil(W/8)`` columns
by ``ceil(H/8)`` rows, so a 1080p frame holds 15x9 + 30x17 + 60x34 = 2,685 blocks.
Levels run 2, 1, 0, and blocks run in raster order within a level.

Pixels are unsigned 8-bit luma values. A pixel outside the picture takes the value of
the nearest pixel inside it: the column is clamped to ``[0, W-1]`` and the line to
``[0, H-1]``, independently. This applies to the current block of frame n at the
right and bottom edges and to every reference window of frame n+2.

Vectors
~~~~~~~

A vector ``(vx, vy)`` is counted in pixels and lines of its own level. The candidate
window of block ``(bx, by)`` for vector ``(vx, vy)`` is the 8x8 area of frame n+2 whose
top-left pixel is ``(8*bx + vx, 8*by + vy)``, and the current block is the 8x8 area of
frame n at ``(8*bx, 8*by)``. A vector is in range when ``|vx| <= RX`` and
``|vy| <= RY``:

===== ==== ==== =================================
level RX   RY   at full resolution
===== ==== ==== =================================
2     8    2    128 pixels, 32 lines
1     16   4    128 pixels, 32 lines
0     32   8    128 pixels, 32 lines
===== ==== ==== =================================

A candidate out of range never becomes the best. Its score is not specified, and the
hardware may read any line of the band for it.

Scores
~~~~~~

The SAD array forms the four sub-block errors of a candidate, each the sum of
``|current - reference|`` over one 4x4 quarter of the block (12 bits, at most 4,080).
Sub-block 0 is the top-left quarter, 1 the top-right, 2 the bottom-left and 3 the
bottom-right. With a mask ``M`` (4 bits, bit i set excludes sub-block i), the masked
error is the sum of the sub-block errors whose mask bit is clear (14 bits, at most
16,320). The plain error is the masked error with ``M = 0``.

A sub-block is marked when its error is strictly greater than the threshold register
(12 bits, reset value 320, an average of 20 per pixel).

Candidates
~~~~~~~~~~

For each block the candidate unit forms six propagated candidates, in this order:

1. the parent vector doubled: ``(2*px, 2*py)`` of the parent block at level k+1; the
   zero vector at level 2;
2. the top-left neighbour ``(bx-1, by-1)``;
3. the top neighbour ``(bx, by-1)``;
4. the top-right neighbour ``(bx+1, by-1)``;
5. the zero vector;
6. the left neighbour ``(bx-1, by)``.

A neighbour's vector is its result at the same level. A neighbour outside the block
grid gives the zero vector. The parent of block ``(bx, by)`` is block
``(min(bx/2, CP-1), min(by/2, RP-1))`` of level k+1, where ``CP`` and ``RP`` are that
level's block columns and rows and ``/`` rounds down. The block covers sub-block
``2*(by mod 2) + (bx mod 2)`` of its parent.

Every propagated candidate is in range: neighbours are results of the same level, and
a doubled parent vector stays within the doubled range of level k+1, which is the
range of level k. The sub-block formula holds for a clamped parent too.

Preferred blocks
~~~~~~~~~~~~~~~~

A block is preferred when the occlusion flag of the block at its level is set, or when
its parent's mask marks the sub-block that the block covers (levels 1 and 0 only).

Phase 1: the centre
~~~~~~~~~~~~~~~~~~~

The six propagated candidates are scored by their plain error, in order. The first
in-range candidate loads the best register, and a later in-range candidate replaces it
only when its plain error is strictly smaller, so ties keep the earlier candidate. The
best candidate of phase 1 is the centre ``(cx, cy)``.

The working mask is the centre's four sub-blocks marked against the threshold. A
working mask of 1111 is replaced by 0000.

Phase 2: the sweep
~~~~~~~~~~~~~~~~~~

Before the sweep the best register is loaded with the centre, whose score is its
masked error under the working mask, computed from the centre's sub-block errors. The
sweep then scores 153 positions ``(cx + dx, cy + dy)`` with ``dx`` from -8 to 8 and
``dy`` from -4 to 4, in serpentine order: position ``p`` (0 to 152) lies on row
``i = p / 17`` with ``dy = i - 4``, and with ``j = p mod 17`` it has ``dx = j - 8`` on
an even row and ``dx = 8 - j`` on an odd row.

The score of a sweep position (15 bits, at most 17,343) is its masked error under the
working mask, plus the penalty register (10 bits, reset value 128) when the block is preferred and the
position is not the centre (``(dx, dy) != (0, 0)``). A position replaces the best only
when it is in range and its score is strictly smaller than the best score. Because the
centre is loaded first and ties keep the earlier entry, a flat picture keeps the centre.

Result
~~~~~~

The block's result is the vector in the best register after position 152. Its masked
error is the winner's masked error under the working mask, without the penalty. Its
mask is the winner's four sub-blocks marked against the threshold, with no
replacement of 1111. The result is written to the current field, where it is a
neighbour for later blocks of the level and, at levels 2 and 1, the parent of the next
level. At level 0 it is also sent as a field word (:doc:`interface`), in raster order,
2,040 words for a 1080p frame. Every computation above is exact integer arithmetic,
and no step rounds.

Throughput
----------

The figures below are the targets that the design is built to. The measured figures,
and the runs that made them, are in the README.

======================================== ============ ============ ==================================
figure                                   64 lanes     32 lanes     limit
======================================== ============ ============ ==================================
mean cycles between level-0 field words  215 at most  370 at most
cycles per 1080p frame                   0.58M        1.0M         1,333,333 (one 60 Hz input frame)
======================================== ============ ============ ==================================

A block at 64 lanes takes up to six propagated windows of four band reads (24
cycles), the last of them six cycles to the best register plus read latency (about
9), the first eight lines of the reference region (10 reads and alignment, about 13)
and the 153 sweep positions, about 200 cycles. A propagated candidate whose vector
equals an earlier one's scores the same and can never replace the best, so its window
is not read again, and phase 1 ends sooner when the vectors repeat. The sweep is one candidate a cycle at 64 lanes and
one every two cycles at 32. The block figure is the mean spacing of the level-0 field
words over a frame, from the first word to the last. The first block of each block row
waits for the band fill, so the spacing before its word is longer. The frame figure is
measured from the ``frame_start`` strobe to the acceptance of the last field word. Both
figures come from the testbench's workload run, in which the fabric returns each
response 16 to 48 cycles after its request, and ``fs_req_ready`` and ``fld_ready`` are
always high.

Structure
---------

=================== ===================== ================================================
unit                module                job
=================== ===================== ================================================
frame-store port    ``bve_fs_port``       request register, response register and buffer,
                                          tag table, drain after reset
band fetch          ``bve_band_fetch``    requests for band lines, the current block row
                                          and the occlusion flags, SRAM writes
memory interface    ``bve_mem_band``,     SRAM wrappers, read and write arbitration, read
                    ``bve_mem_current``,  data registers
                    ``bve_mem_field``
window engine       ``bve_window``        window alignment, reference region, window
                                          register, current block double buffer
SAD array           ``bve_sad_array``     ``LANES`` absolute differences, sub-block sums,
                                          masked total
candidate unit      ``bve_candidate``     candidate order, penalty, keep-best, masks
field path          ``bve_field``         parent and current fields, neighbours, output
                                          buffer and register
sequencer           ``bve_control``       levels, block rows, blocks, frame start, status
register ring       ``bve_ring``          ring node and registers on ``ring_clk``, frame-
                                          start handshake, shadow copy
wrappers            ``bve_sram``,         one SRAM, one clock gate
                    ``bve_clock_gate``,   (sky130_fd_sc_hd__sdlclkp), one synchroniser, one
                    ``bve_sync``,         reset synchroniser
                    ``bve_reset_sync``
=================== ===================== ================================================

``LANES`` (64 or 32) is the only parameter that changes the size. It changes the cycle
count and nothing in the result.

Window engine and SAD array
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Propagated candidates are read from the band memories directly. An unaligned 8x8
window is 8 lines of 3 words, and the band interleave places it on all six macros,
four words each, so a window takes four read cycles. The read data registers feed an
aligner that selects eight pixels of each line, with the edge clamp, into the window
register.

The sweep uses the line-buffer and sliding-window scheme of *FPGA-based CRNN hardware
accelerator for heart sound classification* (section 2.1.4, sliding-window mechanism).
The reference region is a 24x16-pixel two-dimensional shift register (3,072 bits), and
the window register is a fixed tap of its top eight lines, so no wide multiplexer
selects among the 153 positions. Along a sweep row the top eight lines rotate by one
column a candidate, to the left on even rows and to the right on odd rows. Between rows
all lines shift up by one. Even rows end at a rotation of 16 columns and odd rows at 0,
so the line that enters the top eight from below is rotated by a fixed 16 or 0 columns,
which is a 2:1 selection. The first eight lines (56 words) are loaded before the sweep
in 10 read cycles, and the last eight while it runs. The current block register is
double-buffered, and the next block is loaded from the current-row memories during the
sweep.

The SAD array is pipelined so that a candidate reaches the best register at most six
cycles after it enters the window register: absolute differences, two adder stages to
the sub-block errors, the masked total and penalty, then the keep-best compare and
update in one cycle. The left neighbour is the last propagated candidate. Its window
is read in a fixed slot, 20 band read cycles after the block starts, and its vector is
compared with the earlier candidates' at cycle 16, whether or not they repeat. The
previous block's result is final by then, so the left neighbour never waits for it,
and the next block starts without a stall.

Memories
--------

Every SRAM is used through port 0 only, with port 1's inputs tied off (``csb1`` high).
Read data arrives after the falling edge, so it is registered at the next rising edge
in flops placed at the macro's pins.

======================= ===== ========================================== ===================
instances               count contents                                   words used
======================= ===== ========================================== ===================
``u_band_0`` to ``_5``  6     the 24-line band of frame n+2, a ring of   2,880 of 3,072
                              three 8-line groups                        at level 0
``u_current_0``, ``_1`` 2     frame n's current 8-line block row         960 of 1,024
``u_field_0``, ``_1``   2     parent and current fields in ping-pong     510 at level 1
======================= ===== ========================================== ===================

Band
~~~~

Picture line ``y`` of frame n+2 sits in band line ``b = y mod 24``, so 8-line group
``g`` sits in slot ``g mod 3``. Word ``w`` of band line ``b`` (pixels ``4w`` to
``4w+3``, pixel ``4w`` in bits 7:0) is in macro ``(b + 2w) mod 6`` at address
``40 * (b / 2) + w / 3``. Each line falls on the three macros of its parity, and any
8x3-word window falls on all six, four words each.

While block row ``r`` runs, its reads cover groups ``r-1``, ``r`` and ``r+1``, and the
fill writes group ``r+2`` into the slot of group ``r-1``. Reads have priority. A fill
word of pixels ``x`` to ``x+3`` is requested only when the sweep has reached block
column ``c`` with ``8c >= x + 56``, the safe distance. At level 0 an in-range
candidate of block ``c`` reads no column left of ``8c - 40``, so a fill word can
overwrite only pixels that no later in-range read of the block row needs. The words
within 56 pixels of the right edge are fetched once the row's last block is done, and
block row ``r+1`` starts only when group ``r+2`` and the next current row are written.
A level starts by filling groups 0 and 1 and the first current row.

Current row
~~~~~~~~~~~

Word ``w`` of line ``l`` (0 to 7) of frame n's current block row is in macro
``(l + w) mod 2`` at address ``60 * l + w / 2``. A block's 16 words take eight read
cycles. The next block row's fill follows the same safe distance as the band.

Field
~~~~~

A field word holds one block's result in the layout of the field output word. Level 2
writes field 0 at address ``by * C + bx``. Level 1 reads its parents from field 0 and
writes field 1. Level 0 reads its parents from field 1 and writes field 0 at address
``64 * (by mod 2) + bx``, which keeps only the previous and current block rows. This is
the ping-pong scheme of *Design of a CNN acceleration SoC based on FPGA* (section
2.1.3, controller). The neighbours of the previous block row are read back from the
current field, and the left neighbour comes from the best register.

Occlusion flags
~~~~~~~~~~~~~~~

The occlusion flags of each block row arrive as one 128-bit response, bit ``bx`` for
block column ``bx``, and are kept in flops for the current and the next block row.

Clocks and resets
-----------------

``clk`` (80 MHz, 12.5 ns) runs everything except the ring node and its registers, which
run on ``ring_clk`` (20 MHz, 50 ns). The two are asynchronous. The only crossings are
the frame-start handshake with its shadow copy and status, and the ring domain's reset
brought into the clk domain. Each handshake signal passes a two-flop ``bve_sync``. The
data buses cross as qualified data, held stable by the sending side from before its
request or acknowledge until the handshake returns to idle.

Each domain samples its reset pin in a ``bve_reset_sync`` of three stages without a
reset: a rising-edge stage, a falling-edge stage and a second rising-edge stage, whose
output is the domain's reset. The pin therefore acts only through clock edges, and the
clock must run while it is low. Take edge 1 as the first rising edge that samples the
pin low. The falling stage raises the port clear half a cycle after edge 1. Port output
valid and ready registers, and the logic that decides their next value, have no
asynchronous reset and clear through their D inputs at edge 2, so the ports change only
at clock edges. The rest of the domain enters reset just after edge 2, when the last
stage falls, so a transfer at edge 1 or 2 is taken by logic that is out of reset. The
register sets and the shadow copy have no reset pin either and take their reset values
through D at every edge while their domain is in reset. After the pin rises, the domain
leaves reset at the second rising edge that samples it high, and the port clear ends at
the same edge. A pin pulse that no rising edge samples does nothing, and one that is
sampled resets the whole domain, ports and drain included, for at least one cycle. The
path from the falling stage to the port registers has half a cycle (6.25 ns on
``clk``). The reset synchronisers are kept out of the scan chains, and while
``scan_en`` is high the raw reset pins reach the reset pins of the registers directly.

Clock gating uses ``bve_clock_gate`` around the sky130_fd_sc_hd__sdlclkp cell, whose
test enable is ``scan_en``, so shifting opens every gate.

The clock tree starts at ``clk`` on the north edge. Every clock gate is copied into one
gate for each group of at most 10 of its registers within a 50 um square, each copy on
the same clock, enable and test enable nets as the original, because a gate that drives
several hundred registers across the die needs a subtree as deep as the whole tree. The
flow then builds the tree level by level from the registers up. A leaf buffer of about a
gate's delay drives each local group of ungated registers, so every register is the same
number of cells from the pin. Each level-1 buffer drives one kind of load only: leaf
buffers, gate copies, the inverter of a falling-edge register, SRAM clock pins or
frame-store port registers. A net above the final stage then reaches no register, gate
or SRAM clock pin, only the inputs of tree cells, and each kind can be delayed apart
from the others. Two levels of clock buffers follow. The top level groups the level-2
buffers into branches at most 700 um across, and each branch starts with a clkbuf_16
where the column crosses the spine, fed by one trunk from the root buffer at the pin.

A frame-store port register is a register that drives an output of the frame-store port,
or whose data input an input of the port reaches through logic alone. There are 167.
They are the ``fs_req_valid``, ``fs_req_addr``, ``fs_req_tag`` and ``fs_rsp_ready``
registers of ``bve_fs_port`` and its ``arrival_valid``, ``arrival_tag`` and
``arrival_data`` registers, which take the response pins. The tree and
``make clock-report`` find them from the ports, and the sign-off configuration names
them. They and the SRAM clock pins skip the leaf level, because the 8.1 ns output budget
leaves about 4 ns for the clock, the register and the pin, and the SRAM read data leaves
on the falling edge. An SRAM clock pin is therefore one cell nearer the pin than a
register. The port registers also get a level 2 of their own, fed straight from the root
buffer, so that their branch does not run down to the crossing and back. They are two
cells nearer the pin than a register. Sign-off holds the registers on port paths within
0.5 ns of their clock's mean arrival, so its configuration lists the frame-store port
registers apart, as registers clocked early for pin timing.

``ring_clk`` gets a tree of the same kind from the west edge. Its top point lies beside
its pin, far from most of its registers.

Both trees repeat the long nets of their upper levels, so that no tree net breaks the
0.75 ns slew limit of the constraints at ss. Where the longest net that a level-2 or
level-3 buffer of a tree drives passes 1,200 um from its driver to its farthest load,
every net of that level gets as many repeaters as the longest one needs, one clkbuf_16
for each 1,200 um started after the first. They are spaced evenly on the line from the
driver to the centre of the net's loads, and the branches stay the same number of cells
deep. The length comes from the routed wires. Unrepeated, ``clk``'s longest level-3
net, 1,545 um from its driver, carried about 2,400 um of wire and 0.53 pF in route_16,
and its loads saw up to 0.90 ns of slew, while ``ring_clk``'s repeated top nets, at most
about 1,100 um from driver to load, kept within the limit. Each of ``clk``'s level-3
nets therefore takes one repeater, and each of ``ring_clk``'s keeps one; at 1,100 um
``ring_clk``'s would take a second and its latest register would come about 0.2 ns
later. The frame-store port branch takes none.

Equal levels do not give equal delays, because the branches differ in wire and load, so
the flow then balances each tree by delay at ss. Every register aims at the arrival of
the latest register of its clock, and the SRAMs one final stage ahead of it. The
frame-store port registers aim at 2.1 ns at ss, or with the SRAMs when that is earlier.
Delay cells go ahead of the level buffers whose branches arrive early, a level at a time
from the top, and an SRAM that is still early then gets delay cells of its own at its
clock pin. Weaker masters on the level-1 buffers, the delay cells just above them and
the leaf buffers take up what is left, while their output slew at ss stays within
0.20 ns. Clock pin slew at tt must stay within 150 ps, and it runs 1.47 to 1.78 times
faster than at ss, so a tree cell that drives a register, gate or macro clock pin slower
than 0.21 ns at ss is moved to a stronger master, or copied with half its loads when it
is on the strongest one. This is done before the delays are set and again after them,
because a cell strengthened or copied after the delays moves the arrivals that they were
set for. The clock cells are then fixed in place. The ECO stage applies the same limit
again on the extracted wires.

Skew is the spread of clock latency over the registers of one clock at one corner, and
it must stay within 0.6 ns at ss_100C_1v60 and at ff_n40C_1v95. The latency of a
register is the arrival of its active clock edge at its clock pin, less the time of that
edge at the block's pin, with the clocks propagated and without OCV derates,
reconvergence credit or uncertainty. A clock gate is a cell of the tree like a buffer,
so its clock pin is not a sink, and the registers behind it count instead. Skew is the
latest latency less the earliest, over every pair of registers of the clock, whether or
not a path joins them, because scan shift joins registers that no functional path does.
The derates are left out because the setup and hold checks apply them in full. On a
pair that parts at the root of a 2.9 ns tree they alone would add about 0.28 ns,
however well the tree is balanced.

The frame-store port registers and the SRAM clock pins are clocked early on purpose, so
they are left out of the skew and held to limits of their own, measured like the skew
without derates. At ss the latest frame-store port register must arrive within 2.5 ns.
At each corner no SRAM clock pin may arrive later than the latest register of its clock.
Neither group has a limit on its spread, the 2.1 ns aim of the port registers is not
checked, and the port registers have no limit at ff. The setup and hold checks judge
their paths.

``make clock-report`` prints each group on a line of its own with its range, mean and
spread. It fails when the skew of either clock passes 0.6 ns at either corner, when one
of the two limits above is missed, or when it reads the latency of fewer than all the
frame-store port registers on ``clk``. It also fails on a register clock pin that
belongs to no clock or whose latency it cannot read, unless a tie cell drives the pin,
as it does an SRAM's unused second clock. It stops with an error when it finds no
frame-store port register, or no register that a clock reaches. The report reads the
extracted parasitics of the routed database, or estimates them from the placement when
it is given none.

Scan
~~~~

Every flop except the synchronisers is a scan flop. Chains are built per clock domain
at placement, hold at most 512 flops each, and end at ``scan_out_N`` on the west edge.
The ``shift`` mode times both clocks at 20 MHz with ``scan_en`` at 1. The ``func`` mode
holds ``scan_en`` at 0.

Floorplan
---------

The die is a rectangle of about 1.6:1. The ten SRAMs stand upright, 683 um tall, in
two rows along the north and south edges. A logic column runs from the north edge to
the south edge, and a logic spine runs from west to east between the rows. The
datapath sits where they cross.

============= ============================================= =================================
row           west of the column (long pin edge east)       east of the column (long pin
                                                            edge west)
============= ============================================= =================================
north         current-row 0, band 0, band 1                 band 2, field 0
south         current-row 1, band 3, band 4                 band 5, field 1
============= ============================================= =================================

Band 1, 2, 4 and 5 face the column directly. The other six face gaps that lead into the
spine. Each macro takes the orientation that turns its long pin edge toward its gap or
the column and its control edge toward the spine. Every SRAM keeps a halo of 60.83 um
on each side, and the gaps between macros are 121.66 um, two halos, so that a macro and
a gap span 78 gcells of 6.9 um. No 1.06 um deep pin on a long edge may cross a gcell
boundary, and the floorplan stops if one does. An SRAM then moves east by whole met4
pitches (0.92 um) until every reserved met4 track centre lies at least 0.44 um inside
each long edge or more than 0.30 um outside it. The via pads on the edge pins reach
0.285 um inside the edge, and a track outside needs room for its narrowed blockage.
Band 1 and band 4 move by 0.92 um to 1,112.62 um for this, where a reserved track at
1,111.82 um had straddled their west edges. The
halos and gaps are routing channels along the macro edges. With 10 um halos the spine
carried about 1,200 nets across band 1 and band 4 against about 740 horizontal tracks,
and global routing overflowed. Inside each halo, a strip of rows 18.4 um wide runs along
each long SRAM edge, 5 um clear of the macro, under a soft placement blockage. Global
placement leaves the strips empty. Legalization places the repair buffers of the SRAM
wires, the antenna diodes and the tie cells of the SRAM inputs on them, beside the pins.
The run-time SRAM view gives each input an antenna gate area of 0.06 um2, at which one
diode lets only about 95 um of one layer reach the pin, so placement shapes every SRAM
input net. An input whose driver stands over 40 um from the pin gets a buf_4 beside the
pin: on the strip for a pin on a long edge, at the halo's outer edge for a pin on a
control edge. The constant inputs of one SRAM edge and level share one tie cell there;
for port 1's pins on the edge that faces the die's edge, where no rows lie, it stands at
the end of the nearer strip. Every SRAM input net has one diode at its driver.
Each strip row has a tap of its own, and each strip has a VDD and a VSS met4 strap. The
SRAM rows start 27.6 um in from the west and east core edges, so that the outer edges of
the end SRAMs have strips too. The SRAMs' data pins are met4 stubs in notches of the
macro's own met4 on the long edges, so a met4 routing obstruction 0.5 um wide runs
0.45 um outside each long edge. It keeps the router from leaving a pin by a met4 jog
along the edge, which breaks the spacing to the notch, and makes it place a via on the
pin instead. The frame-store port and band fetch
stand at the top of the column under the ``fs_`` pins and ``clk``. The window engine,
SAD array and candidate unit take the crossing. The ring node stands at the west end
of the spine with the west pins, and the field path at its east end with the ``fld_``
pins. The clock tree starts at ``clk`` on the north edge and runs down the column to
the crossing.

Utilisation is the standard-cell area at the start of placement (after scan insertion,
without taps or fill) over the core area less the SRAM footprints and halos, strips
included in the halos. It starts at 45%.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen, and the outline with it. The die is 2,805.54 x 1,754.20 um (1.60:1).
The floorplan sizes it from the synthesized cell area and the scan estimate, which give
44.7% by the count above, and placement starts at 45.2% (``place_10``). The floorplan
check fails on any other die. After the freeze, an RTL change needs a reason from a
report, a review or a failing test.

Manufacturability rules
-----------------------

=========================================================== ===============================================
rule                                                        how it is met
=========================================================== ===============================================
clock nets above the last stage to flops, clock gates and   layer restriction on those nets in global
macro pins use met3 and met4 only, apart from via stacks    routing, a detailed route of those nets alone
                                                            on met3 and met4 before the full route, and
                                                            those wires held fixed as special wiring while
                                                            the other nets route, in the full route and in
                                                            the ECO rounds
a cell with six or more signal pins keeps one empty site    placement padding on those masters, found
on each side                                                from the Liberty pin lists
one met4 track in four stays empty outside the SRAMs        routing blockages on every fourth met4 track,
                                                            met4 power straps between them
=========================================================== ===============================================

The rules are generated from the installed kit at build time, and a Python check on the
routed database reports the violations of each. The SRAMs are placed clear of the
reserved tracks as the floorplan section describes, so that no via pad on an edge pin
reaches onto one.
