Ifrane-BVE interface
====================

This page gives what you see at the ports and registers of ``ifrane_bve``. The
function behind them is in :doc:`specification`.

Ports
-----

Every output comes straight from a register, and every input goes straight into one.
``fs_req_ready`` and ``fld_ready`` also select, in the same cycle, whether the request
or field output register holds or advances.

====================== ==== ===== ========= ===== =================================
port                   dir  width clock     edge  budget (func mode)
====================== ==== ===== ========= ===== =================================
``clk``                in   1               north 80 MHz
``rst_n``              in   1     async     north clk domain reset, active low
``fs_req_valid``       out  1     clk       north output 8.1 ns
``fs_req_addr``        out  28    clk       north output 8.1 ns
``fs_req_tag``         out  4     clk       north output 8.1 ns
``fs_req_ready``       in   1     clk       north input 8.1 ns
``fs_rsp_valid``       in   1     clk       north input 8.1 ns
``fs_rsp_tag``         in   4     clk       north input 8.1 ns
``fs_rsp_data``        in   128   clk       north input 8.1 ns
``fs_rsp_ready``       out  1     clk       north output 8.1 ns
``fld_valid``          out  1     clk       east  output 5.6 ns
``fld_data``           out  32    clk       east  output 5.6 ns
``fld_ready``          in   1     clk       east  input 5.6 ns
``frame_start``        in   1     clk       west  input 5.0 ns
``ring_clk``           in   1               west  20 MHz
``ring_rst_n``         in   1     async     west  ring domain reset, active low
``ring_in_data``       in   8     ring_clk  west  input 25 ns
``ring_in_frame``      in   1     ring_clk  west  input 25 ns
``ring_out_data``      out  8     ring_clk  west  output 25 ns
``ring_out_frame``     out  1     ring_clk  west  output 25 ns
``scan_en``            in   1     static    west  0 in func, 1 in shift
``scan_in_N``          in   1     clk or    west  added at scan insertion
                                  ring_clk
``scan_out_N``         out  1     clk or    west  added at scan insertion
                                  ring_clk
====================== ==== ===== ========= ===== =================================

Budgets count from the clock at the block's own pin, so the clock tree's insertion
delay to a port register is spent out of them. Minimum input and output delays are 0.

Frame-store port
----------------

A request is one 16-byte word. It is transferred in a cycle in which ``fs_req_valid``
and ``fs_req_ready`` are both high. ``fs_req_addr`` is the word address (byte address
divided by 16), and ``fs_req_tag`` names the request until its response returns. While
``fs_req_valid`` is high and ``fs_req_ready`` low, the request holds.

A response is transferred in a cycle in which ``fs_rsp_valid`` and ``fs_rsp_ready`` are
both high. ``fs_rsp_tag`` is the tag of the request, and byte ``k`` of the word is
``fs_rsp_data[8k+7:8k]``. Responses may return in any order, and the fabric may change
or withdraw an offered response while ``fs_rsp_ready`` is low. At most 16 requests are
outstanding, and a tag is issued again only after its response has been transferred.
``fs_rsp_ready`` comes from a register, so it can fall one cycle after the buffer
decides to stop. The buffer keeps enough free entries to take the response that
arrives in that cycle.

The fabric must offer every response within 240 clk cycles after its request is
transferred, not counting cycles in which ``fs_rsp_ready`` is low. The block's drain
after ``rst_n`` relies on this.

Picture layout
~~~~~~~~~~~~~~

Pixel ``x`` of line ``y`` of a level is byte ``x mod 16`` of word
``BASE + y * PITCH + x / 16``, where ``BASE`` is the level's ``CUR_BASE`` (frame n) or
``REF_BASE`` (frame n+2) and ``PITCH`` is its line pitch in words. The occlusion flags
of block row ``by`` are word ``OCC_BASE + by``, with bit ``bx`` (byte ``bx / 8``, bit
``bx mod 8``) set when block ``bx`` is uncovered. Bytes at ``x >= W``, words of a line
past ``ceil(W/16)``, and occlusion bits past the last block column are never used. The
block reads each word of the
pyramid that it needs at least once a frame, and the order of its requests is free.

Field output
------------

A field word is transferred in a cycle in which ``fld_valid`` and ``fld_ready`` are
both high. While ``fld_valid`` is high and ``fld_ready`` low, the word holds. Words
come in raster order of the level-0 blocks, one per block.

======= ============ ==========================================================
bits    field        meaning
======= ============ ==========================================================
6:0     ``vx``       horizontal vector in level-0 pixels (4 full-resolution
                     pixels), two's complement, -32 to 32
11:7    ``vy``       vertical vector in level-0 lines, two's complement, -8 to 8
25:12   ``error``    masked error of the winner under the working mask
29:26   ``mask``     sub-blocks of the winner whose error exceeds the threshold,
                     bit 26 for the top-left quarter, then top-right, bottom-left
                     and bottom-right
30      ``first``    set on block (0, 0), the first word of a frame
31      ``pref``     set when the block was preferred (uncovered, or marked by
                     its parent)
======= ============ ==========================================================

The ``first`` bit lets the interpolator find the frame boundary again when a frame
was abandoned by ``rst_n``.

Frame start
-----------

A frame start is a rising edge of ``frame_start``, sampled at ``clk``. It starts a
frame when the block is idle, and the frame runs until its last field word is
transferred. The delay from a frame start to the frame's first request is free, and it
counts in the frame figure of :doc:`specification`. A frame start that arrives while a
frame runs, or while the block drains after ``rst_n``, is held one deep and starts the
next frame as soon as the block is idle. Each frame start that arrives while a frame
runs adds one to the overrun count in ``STATUS``, and a second one while one is already
held is dropped. A frame start sampled at the clk edge that transfers the last field
word arrives after that frame.

A frame begins with the frame-start handshake, which copies the committed register set
into the clk domain's shadow copy. The frame then uses the shadow copy alone, so a
register written over the ring during a frame changes nothing until the next frame.

Register ring
-------------

The ring is a daisy chain of 8-bit nodes on ``ring_clk``. A ring frame is a run of
consecutive cycles with ``ring_in_frame`` high, one byte each. This node passes every
byte on three cycles later: a byte on ``ring_in_data`` in cycle t appears on
``ring_out_data`` in cycle t+3, with ``ring_in_frame`` alike.

============= =================================================================
byte          meaning
============= =================================================================
0             node number; this node answers to ``NODE_ID`` (parameter, reset
              value 8'h05)
1             bit 7 set for a write, bits 6:0 the register address
2 to 5        data, least significant byte first
============= =================================================================

A frame addressed to this node with a read command leaves with bytes 2 to 5 replaced
by the register's value. The node takes that value in one ``ring_clk`` cycle, as it
decodes byte 1, so the four data bytes are one snapshot. A write takes effect at its
sixth byte, and the frame passes on unchanged. A frame shorter than six bytes performs
no write. Bytes after the sixth pass on unchanged. Frames for other nodes pass on
unchanged.

Registers
~~~~~~~~~

Writes go to a staging set. A write to ``COMMIT`` copies the whole staging set to the
committed set in one ``ring_clk`` cycle, and a frame start takes the committed set. A
reader of the ring sees the staging set. Bits outside a register's fields are not
stored and read as 0. Addresses that are not listed read as 0 and ignore writes.

========= ================= ====== ============= ===========================================
address   register          access reset         meaning
========= ================= ====== ============= ===========================================
0x00      ``ID``            RO     0x42564531    block identity
0x01      ``COMMIT``        WO     -             any write commits the staging set, and
                                                 it reads as 0
0x02      ``STATUS``        RO     0             bits 15:0 frames completed, 23:16 overruns
                                                 (both wrap), bit 24 set when the frame
                                                 start that the handshake served was held
                                                 behind a running frame; taken at the last
                                                 frame-start handshake
0x03      ``THRESHOLD``     RW     320           bits 11:0, sub-block error threshold
0x04      ``PENALTY``       RW     128           bits 9:0, score penalty in preferred blocks
0x10+8k   ``CUR_BASE_k``    RW     see below     bits 27:0, frame n word address, level k
0x11+8k   ``REF_BASE_k``    RW     see below     bits 27:0, frame n+2 word address, level k
0x12+8k   ``OCC_BASE_k``    RW     see below     bits 27:0, occlusion flags, level k
0x13+8k   ``GEOMETRY_k``    RW     see below     bits 8:0 width ``W``, 24:16 height ``H``
0x14+8k   ``PITCH_k``       RW     see below     bits 7:0, line pitch in words
========= ================= ====== ============= ===========================================

===== ============ ============ ============ ========= ======
level CUR_BASE     REF_BASE     OCC_BASE     W x H     PITCH
===== ============ ============ ============ ========= ======
0     0x0000000    0x0010000    0x0020000    480 x 270 30
1     0x0002000    0x0012000    0x0020040    240 x 135 15
2     0x0003000    0x0013000    0x0020060    120 x 68  8
===== ============ ============ ============ ========= ======

A valid geometry has ``32 <= W <= 480`` and ``8 <= H <= 270`` at each level, a pitch
of at least ``ceil(W/16)``, at most 64 block columns at level 0 and at most 512 blocks
at levels 1 and 2. A level's blocks are normally half of the level below, rounded up,
but other counts within these limits are valid too, and the parent clamp in
:doc:`specification` covers a coarser level that has fewer. With an invalid geometry
the field words are not specified, but the frame still ends and counts as completed in
``STATUS``.

Resets
------

Each domain can be reset alone, and the other keeps running. Neither domain waits on
a domain in reset.

Each domain samples its reset pin at the rising edges of its own clock, and in the
func mode no register takes the pin directly, so the clock must run while the pin is
low. Below, edge 1 is the first rising edge that samples the pin low. The port valid
and ready registers clear at edge 2, and the domain's logic enters reset just after
edge 2, so a port can still transfer at edges 1 and 2, into logic that is out of reset.
After the pin rises, the domain leaves reset at the second rising edge that samples it
high, and the port clear ends at the same edge. A pulse that no rising edge samples
does nothing. A pulse that is sampled resets the whole domain, ports and drain
included, for at least one cycle. While ``scan_en`` is high, the raw pins drive the
resets of the registers directly.

While ``rst_n`` is low
  The block abandons the frame. ``fs_req_valid``, ``fs_rsp_ready`` and ``fld_valid``
  fall at edge 2 and stay low. The held frame start, and every frame start sampled
  while ``rst_n`` is low, is dropped. ``frame_start`` is still sampled at every clk
  edge, so a ``frame_start`` that is already high at the last edge before ``rst_n``
  rises starts no frame. The shadow copy and the status counters return to their reset
  values, but ``STATUS`` keeps the value that the last handshake took.

After ``rst_n`` rises
  The clk domain leaves reset at the second clk edge. From the third clk edge after
  ``rst_n`` rises, ``fs_rsp_ready`` is high for 257 cycles. Every response transferred
  in the first 256 of them, the drain, is accepted and dropped, and no request is
  issued, because a stale response could otherwise carry a tag that is issued again. A
  response transferred in the 257th cycle is taken normally. A frame start sampled at
  any clk edge with ``rst_n`` high, including the first, is held and starts a frame
  when the drain ends. The first field word of that frame has ``first`` set.

While ``ring_rst_n`` is low
  The ring outputs take their last byte at edge 1, and ``ring_out_frame`` is low from
  edge 2. A register write whose sixth byte was sampled before edge 1 is still
  executed. The staging and committed sets then take their reset values at every
  ``ring_clk`` edge while the ring domain is in reset, and ``STATUS`` is cleared to 0.
  A ring frame whose first byte is sampled at the first ``ring_clk`` edge after
  ``ring_rst_n`` rises, or later, is executed and passed on. A frame whose first byte
  was sampled earlier, while ``ring_rst_n`` was low or before it fell, passes on nothing
  after edge 1.

A frame whose handshake begins while the clk domain sees the ring domain in reset, or
whose handshake a reset of either domain interrupts, keeps the shadow copy that the clk
domain held before. The clk domain sees the ring domain running again from the second
clk edge after the second ``ring_clk`` edge that follows the rise of ``ring_rst_n``.
The handshake begins at the third clk edge after a frame start is sampled with the
block idle, and for a held frame start at the second clk edge after the last field
word of the frame before it is transferred.
When the acknowledge has already crossed into the clk domain as the ring reset arrives
(a window of about two ``clk`` cycles), the handshake completes with the committed set
instead. It never loads a mixture of two register sets.

Where requests meet
-------------------

========================================== ==============================================
case                                       outcome
========================================== ==============================================
band or current-row read and fill write    the read wins the cycle and the write waits
in the same macro and cycle
fill word and the sweep                    a fill word is requested only 56 pixels or
                                           more behind the sweep, so every in-range read
                                           sees the old block row
field memories at a level change           the level's last write completes before the
                                           next level's first read
two responses with one tag                 cannot happen in normal operation; after
                                           ``rst_n`` the drain drops stale responses
responses against the 16 tags              any order; each fills its own destination
frame start during the handshake or frame  held one deep, counted as an overrun
ring write during a frame                  goes to the staging set; the frame keeps its
                                           shadow copy
``COMMIT`` and a frame-start handshake in  the handshake's load and the commit are in
the same ``ring_clk`` cycle                the same ring_clk cycle, and the handshake
                                           takes the committed set as it was before
                                           that cycle
ring read and write of the same register   order of the frames on the ring
========================================== ==============================================
