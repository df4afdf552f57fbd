Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and a second set of cases was worked through the plan later. The changes
to the floorplan (DR16 to DR18, and the row strips that now fix DR17 and DR18) and to the
clock tree (DR19 to DR24) had the same review, and so had the floorplan change of DR35 and
the clock changes of DR39 and DR42. DR25 to DR34, DR36 to DR38, DR40, DR41 and DR43 to DR48 come from runs
of the flow, and DR49 to DR52 from cases worked through the design and its checks; none
of them had a separate review. Each row
gives the failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. The bench runs named here are the ``+test=`` runs of
``tb/ifrane_bve_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A block is one sub-block of its parent, so a mask seeded from the parent is
       always 0000 or 1111 and the masked error always equals the plain one.
     - serious
     - Two scoring phases. Propagated candidates are scored unmasked and choose the
       centre, whose sub-block errors give the working mask of the sweep (1111 taken as
       0000). The parent's mark makes the block preferred.
     - bench run ``foreground``, whose case generator asserts that the working mask
       changes the result of several blocks, checked word for word
   * - DR2
     - With one cycle for each of the first five candidates, the left neighbour's
       window is needed before the previous block's result is final.
     - serious
     - Each propagated window takes four band reads, and the left neighbour's window is
       read in a fixed slot 20 band read cycles after the block starts.
     - assertion in ``bve_window`` in every bench run (the left neighbour's vector is
       taken at a fixed band read cycle, and the previous result must be out by then),
       and the level-0 block rate of bench run ``workload``
   * - DR3
     - About 160 cycles a block cannot be met with one read port per band macro.
     - serious
     - Band words interleaved over six macros, targets restated as 215 and 370 cycles
       a block (0.58M and 1.0M a frame).
     - bench run ``workload`` (``FIGURE frame_cycles``)
   * - DR4
     - Plain R90 and R270 turn the control pins of five SRAMs to the die edge.
     - serious
     - Each macro takes the mirrored orientation that turns its long pin edge to its
       gap or the column and its control edge to the spine.
     - ``scripts/check_floorplan.py`` in CI, and the routed run (no opens on SRAM pins)
   * - DR5
     - Five macros, five gaps and a stem make the north row wider than the die.
     - serious
     - Four bands face the column, so only six gaps are needed. The die becomes about
       2.53 x 1.58 mm.
     - the floorplan stage and ``scripts/check_floorplan.py``
   * - DR6
     - The free area lay in the wrong place, leaving the datapath too little room
       between the bands.
     - serious
     - One column from north to south and a spine, forming a cross for the datapath.
     - utilisation figures of the placement run and its congestion map in ``runs/``
   * - DR7
     - ``rst_n`` clears the tag table with 16 requests outstanding, the next frame
       reissues tag 0, and a stale response is taken as new data.
     - serious
     - After ``rst_n`` the block drops every response and issues no request for 256
       cycles. The fabric's response latency is bounded in :doc:`interface`.
     - bench runs ``reset_clk`` and ``backpressure`` (16 tags outstanding)
   * - DR8
     - A ring reset held over a frame start stalls the handshake, and one between
       acknowledge and capture changes the registers while they are sampled.
     - serious
     - A holding register that the ring reset does not clear, ``ring_rst_n`` brought into
       the clk domain, and a handshake that keeps the previous copy when interrupted.
     - bench run ``reset_ring``, and the sign-off crossings check
   * - DR9
     - ``rst_n`` in the middle of level 0 leaves the interpolator counting from the
       wrong block.
     - serious
     - The field word's ``first`` bit marks block (0, 0).
     - bench run ``reset_clk``
   * - DR10
     - An upright SRAM's supply strips run parallel to met5, and a regular strap lands
       on them in about one placement in eight.
     - minor
     - The grid places a met5 strap on each strip.
     - sign-off ``macros`` and ``grid`` checks, and the IR-drop figure
   * - DR11
     - With a minimum input delay of 0 and the tree's insertion delay, input hold is
       worst at the slow corner.
     - minor
     - The plan states the hold delay at both corners, and the flow repairs hold at both.
     - sign-off timing at both corners on the ``fs_`` and ``fld_`` inputs
   * - DR12
     - In a flat picture every sweep position ties with the centre, the first valid
       position wins, and every block reports the extreme vector with zero error.
     - serious
     - The best register is loaded with the centre and its masked score before the
       sweep, so only a strictly smaller score moves it.
     - bench run ``overrun`` (a cut of the flat case, all zero vectors) and
       ``model/test_model.py``
   * - DR13
     - An asynchronous clear of the port valid and ready registers changes them in the
       middle of the fabric's 8.1 ns path while the fabric keeps running.
     - serious
     - Port valid and ready registers are cleared through D from a synchronised copy of
       the reset, so they change only at clock edges.
     - bench run ``reset_clk`` (ports change only at clock edges)
   * - DR14
     - Scanned reset synchronisers can hold a 0 after shift and clear the design during
       capture.
     - serious
     - Reset synchronisers are kept out of scan replacement and the chains.
     - ``scripts/check_floorplan.py`` (no synchroniser in a chain), and
       ``scripts/scan_sim.py`` (``make scan-sim``), which shifts every chain, takes a
       capture cycle with ``scan_en`` low and checks that both synchroniser outputs stay
       high
   * - DR15
     - A frame start between the register writes of two levels copies a mixture of old
       and new base addresses.
     - serious
     - Writes go to a staging set, and a ``COMMIT`` write copies it to the committed set
       in one ``ring_clk`` cycle. The handshake copies only the committed set.
     - bench runs ``ring`` (a write during a frame changes nothing until ``COMMIT`` and
       the next frame) and ``commit_race`` (a ``COMMIT`` racing a frame start both
       ways gives one set or the other)
   * - DR16
     - With 10 um halos and 45 um gaps, every vertical cut over band 1 and band 4 meets
       only the 200 um spine. About 1,200 nets crossed it against about 740 horizontal
       tracks, and global routing overflowed by 29,174 after 10 rounds.
     - serious
     - Every SRAM keeps a halo of about 61 um, open to routing, and the gaps are two
       halos. Utilization keeps its definition, so the die grew to 2,777.9 x 1,740.4 um,
       and to 2,805.5 x 1,754.2 um with the row strips of DR17. Every SRAM lies on the
       same 6.9 um gcell phase.
     - ``runs/halo_study.rst``, and the global route stage, which stops on any overflow
   * - DR17
     - With no cells in the gaps, the read-data and write registers of a gap-facing SRAM
       stand at least at the gap mouth, up to about 600 um of wire from its farthest data
       pin, on the half-cycle read path.
     - serious
     - A strip of rows 18.4 um wide runs along each long SRAM edge inside the halo, under
       a soft blockage, so that legalization places the repair buffers of the SRAM wires
       beside the pins. The read paths missed by up to 2.37 ns after global routing and
       repair without the strips (``groute_7``), and none is among the 20 worst paths
       with them (``groute_10``, ``runs/strips.rst``).
     - sign-off setup at ss on the ``read_data`` registers
   * - DR18
     - The port 1 inputs of every SRAM (tied off) lie at the die-edge end of the macro,
       more than 600 um from the nearest row, so their tie wires are long and the SRAM
       LEF gives no antenna data for them.
     - minor
     - The run-time SRAM LEF gives every input an antenna gate area. The tie cells and
       the antenna diodes of the SRAM inputs stand on the row strips of DR17, beside the
       pins. After global routing no net violates (``groute_10``, ``runs/strips.rst``),
       against 566 with jumpers alone.
     - sign-off antenna check on the GDS
   * - DR19
     - A copied clock gate is one stage more than the leaf buffer of an ungated
       register, so gated registers arrive about 0.36 ns late, and skew was 1.07 ns at
       ss against 0.6 ns.
     - serious
     - The flow builds its own tree level by level from the registers up. Ungated
       registers and SRAM pins get a leaf buffer of about a gate's delay, and gates join
       one level above it, so every register is the same number of cells from the pin.
       The tree stage then balances each tree at ss by delay cells ahead of early level
       buffers and weaker masters, which leaves 0.764 ns on ``clk`` and 0.618 ns on
       ``ring_clk`` (``runs/clock_balance.rst``). The rest is open.
     - ``scripts/clock_report.tcl`` and the sign-off ``clocks`` check
   * - DR20
     - With the balanced tree, the ``fs_`` output registers (sedfxtp, 1.1 to 1.2 ns
       from clock to output) launch about 3.4 ns after ``clk`` and miss the 8.1 ns
       output budget by about 0.6 ns.
     - serious
     - The frame-store port registers and the SRAM clock pins skip the leaf level and
       take their clock one cell early, within the sign-off window around the mean.
     - sign-off setup at ss on the ``fs_`` outputs, and the ``clocks`` check
   * - DR21
     - Sign-off holds ``scan_en`` constant in both modes, and the flow no longer repairs
       paths from it, so its own timing is checked nowhere.
     - minor
     - None. The enable is 0 in ``func`` and 1 in ``shift`` by case analysis, which is
       not one value in every mode, and it changes only between shift and capture at
       20 MHz.
     - sign-off ``constrained`` check
   * - DR22
     - The netlist has about 1,000 clock gates where the RTL has 46, so a checker that
       matches state points one to one could fail.
     - minor
     - None. The copies share the clock, enable and test enable nets of their original,
       and the sign-off equivalence treats clock gates as enables.
     - sign-off ``equiv`` and ``rtl`` on the final netlist
   * - DR23
     - A scan chain that hops between registers of different gate groups sees the
       skew between them as a hold risk in shift.
     - minor
     - The flow leaves ``scan_en`` free, so that hold repair at both corners covers the
       scan inputs.
     - sign-off hold in the ``shift`` mode at both corners
   * - DR24
     - The placer puts the ring node east of the column, beside the units that its
       configuration feeds, about 2 mm from the ``ring_clk`` pin on the west edge. The
       top net of that tree then broke the 0.75 ns slew limit at ss, and the ring's
       port registers by the pins arrive about 1 ns before the rest of the ring.
     - serious
     - The tree builder repeats the nets of a tree level whose longest net reaches more
       than 1,800 um, with as many repeaters on every net of that level, so that the
       branches stay equally deep. Repeating only the long nets added about 0.5 ns to
       those branches alone. The ring's early port registers remain in the skew of DR19.
     - the sign-off ``electrical`` and ``clocks`` checks, and
       ``scripts/clock_report.tcl``
   * - DR25
     - At a target density of 0.60 the window engine fills the spine west of the column,
       and the global router, with only 5% of met1 and met2 held back, fills met1 where
       the cells' pins leave no room. Detailed routing then ended its first iteration
       with 105,918 violations, mostly met1 shorts, and removed 2% in its second.
     - serious
     - Placement at a density of 0.50, with cells that global placement leaves over an
       SRAM moved to its spine edge before legalization, and 25%, 15%, 5% and 5% of met1
       to met4 held back at global routing, the most that routes without overflow.
     - ``route_9`` (violations after each iteration of detailed routing),
       ``runs/route_capacity.rst``
   * - DR26
     - The tree builder compared its list of early registers, in STA's names, with the
       database's names, which escape the brackets of bus indices. The frame-store bus
       registers then hung below leaf buffers, at 2.78 ns at ss, and the ``fs_req_addr``
       outputs missed setup by 0.356 ns.
     - serious
     - The list holds the database's names.
     - ``scripts/clock_report.tcl`` (insertion delay to the port registers) and sign-off
       setup at ss on the ``fs_`` outputs
   * - DR27
     - The tree builder named each buffer and its output net alike, and Yosys refuses
       such a netlist, so the netlist checks could not run on the final netlist.
     - serious
     - Tree nets are named after their buffer with ``_net`` added, and the tree stage
       stops on any instance whose name a net shares.
     - the tree stage's own check, and the sign-off ``equiv``, ``rtl`` and ``structure``
       checks on the final netlist
   * - DR28
     - A reserved met4 track that passes 0.19 um from an SRAM's edge, as beside the east
       edges of band 0 and band 3, is blocked over its whole length, and the vias on
       the SRAM's edge pins then break the 0.3 um met4 spacing to the blockage. The
       router cannot clear these markers, and ``route_9`` still had 570 of them after
       nine iterations.
     - serious
     - A blockage beside an SRAM keeps the met4 spacing and half a wire clear of the
       SRAM's edge. It narrows, and still covers the track.
     - the router markers of ``route_10``, rule c of ``scripts/check_rules.py``
   * - DR29
     - The SRAMs' met4 pins on their long edges lie in notches of the macro's own met4
       shapes. Where a free met4 track runs just outside the edge, the detailed router
       reaches a pin by a met4 jog along the edge, which breaks the 0.4 um spacing to
       the notch. ``route_10`` kept 226 such markers through its last eight
       iterations, on the edges of current 0 and 1, band 1 and 4, and field 0 and 1.
       The edges where the first track outside was a reserved one had none, because
       the router put a via on the pin there.
     - serious
     - A met4 obstruction 0.5 um wide runs 0.45 um outside every long SRAM edge, so
       that each edge pin is reached by a via on the pin.
     - the router markers at SRAM edges of ``route_12``
   * - DR30
     - Parasitic extraction inside the ECO stage's session leaves the routed wires in a
       form that the detailed router then refuses (DRT-1010, non-orthogonal wires) on
       nets that the repair did not touch. The platform's single extraction rule file
       also read setup 0.45 ns better than sign-off.
     - serious
     - Each corner is extracted in a session of its own (``flow/extract.tcl``) with the
       kit's rules for that corner, the maximum rules at ss and the minimum at ff, and
       the ECO stage reads the results.
     - the ECO stage on ``route_12``, and its slack against sign-off's
   * - DR31
     - The clock balancing kept weaker tree cells while their output slew at ss stayed
       within 0.45 ns. Clock pin slew at tt runs 1.47 to 1.78 times faster than at ss,
       so 2,099 clock pins of ``cts_15`` broke the 150 ps limit at tt (estimated
       parasitics). Level-1 buffers on the strongest master with 14 to 16 gate copies
       stood at 155 ps.
     - serious
     - A weaker master is kept only within 0.20 ns at ss. After balancing, a tree cell
       moves to the next stronger master while a register, gate or macro clock pin that
       it drives is slower than 0.21 ns at ss, and one already on the strongest master
       gets a copy that takes half its loads. Estimated parasitics read the clock nets
       lighter than routed ones, so the ECO stage strengthens tree cells again by the same
       limit on the extracted wires.
     - the sign-off ``clocks`` check (clock pin slew at tt)
   * - DR32
     - The frame-store port registers are clocked about 0.75 ns ahead of the mean clock
       arrival, so that their outputs meet the 8.1 ns pin-timed budget, and sign-off holds
       port registers within 0.5 ns of the mean.
     - serious
     - The sign-off configuration lists the 167 early registers under
       ``[[timing.offset]]`` with that reason, so that they are held to their budgets
       instead of the mean. The other port registers stay within the window.
     - the sign-off ``clocks`` check
   * - DR33
     - Each repair after detailed routing routed only the changed nets into the routed
       design, and converged far more slowly than a whole route. The first antenna round
       of ``route_12`` (1,450 diodes on 288 nets) went from 40,434 violations to 276 in
       23 iterations, and an ECO trial (1,148 nets) from 42,054 to 12,045 in 8, against
       65,814 to 0 in 22 for the whole design. With every wire in place, the global
       router's incremental update after the ECO repair did not end in 15 minutes.
     - serious
     - The route stage routes once and counts the antennas. The ECO stage repairs the
       antennas in a session of its own, takes the wires off every signal net, repairs
       slew and timing on the extracted parasitics, and routes the whole design once
       more along its guides.
     - ``eco_13`` in ``make signoff``: the stage ran in 145 minutes, and its reroute
       fell from 76,254 violations to 13 in 30 iterations
       (``runs/signoff_route13.rst``)
   * - DR34
     - The ECO stage's repair timed the nets that it created by wire-load estimates,
       because only the routed nets had extracted parasitics. Slew repair put
       ``clkbuf_1`` buffers on new nets of over 1 mm, and after the reroute one drove
       247 fF at a 4.5 ns slew on the worst setup path (-1.654 ns at ss, ``eco_13``).
     - serious
     - After the global router opens, every net is estimated from its placement and the
       extraction is read over the estimate again, so that new and changed nets are
       estimated from placement and the others keep their extracted values.
     - ``eco_trial_16``, stopped before routing: the same buffers became ``buf_16`` and
       ``clkbuf_8`` and setup reached +0.10 ns; the next ``make signoff``
   * - DR35
     - The reserved met4 track at 1,111.82 um lay 0.12 um inside the west edges of band 1
       and band 4, with 0.03 um of it outside the SRAM. The via pads on the edge pins,
       which reach 0.045 um past the edge, touched it 7 times (rule c in
       ``signoff_route13``), on the tied-off port-1 pins ``clk1`` and ``addr1``.
     - serious
     - The floorplan moves an SRAM east by whole met4 pitches until every reserved
       track centre lies at least 0.44 um inside each long edge or more than 0.30 um
       outside it. Band 1 and band 4 move by 0.92 um. The floorplan also stops on a
       long-edge pin that crosses a gcell boundary (seen to stop on band 1 moved by a
       further 4.6 um), and the north pins take the column from the placed SRAMs. This
       change had a separate review from the requirements, the specification and the
       change alone. It found the first guard of 0.3 um on both sides too loose inside
       the edge and too tight outside, and the column edge and the phase comments
       stale. Each of these is fixed.
     - rule c of ``scripts/check_rules.py`` and the global route overflow in the next
       ``make signoff``
   * - DR36
     - The ECO stage took the wires off every signal net and routed the whole design
       again (DR33). In ``eco_13`` this took 145 minutes, left 13 router faults in one
       tile and 178 new antenna nets, because the diodes were placed for wires that the
       reroute then replaced.
     - serious
     - The ECO stage repairs in rounds on the routed database. Each round extracts both
       corners, places diodes and new or resized cells on free sites with every
       standing cell locked, takes the wires off the nets whose cells or pins changed,
       and routes only those nets. Probes on ``route_13`` showed that the moved
       neighbours, not the standing wires, had made the incremental global route slow.
     - ``eco_15``: its first round changed 1,514 cells on 1,905 nets, and the router
       read 75,442 violations after its first iteration, so a round of that size still
       costs a second route; open (``runs/signoff_route15.rst``)
   * - DR37
     - The estimates did not predict the routed wires. Setup went from +0.118 ns after
       global routing (``groute_22``) to -0.998 ns on the extraction of the same cells
       (``route_13``), mostly through the capacitance per micron and the vias that no
       estimate carries.
     - serious
     - Every estimate uses per-layer resistance and capacitance fitted to the kit's
       extraction at each corner, and global routing repairs setup to a margin of
       0.3 ns, about the estimate's spread of optimism above its mean
       (``runs/rc_calibration.rst``).
     - ``route_15``: setup -0.003 ns at ss on the extraction and -0.006 ns at sign-off
       (``signoff_route15``), against -0.998 ns on ``route_13``
   * - DR38
     - The SRAM inputs were driven across the die. ``din0[16]`` of the current-row SRAM
       reached a 7.7 ns slew through about 1.5 mm of wire behind a ``clkbuf_1``
       (``signoff_route13``), because the SRAM input registers sit in the logic column
       1.1 to 1.4 mm from some of the pins.
     - serious
     - Placement puts a ``buf_4`` on the row strip or halo edge beside every SRAM input
       whose driver lies more than 100 um away (429 in ``place_14``), so that the long
       wire ends at a sized buffer beside the pin.
     - ``signoff_route15``: the worst slew at ss is 1.514 ns, at a buffer beside an SRAM
       (``sram_input_14922361/A``), against 7.7 ns at ``din0[16]`` before; 580 pins
       remain over the limit, so the check stays open
   * - DR39
     - The skew figure counted the clock pins of clock gates as sinks and used derated
       latencies. A pair across a gate stage stood near 0.68 ns however well the
       registers were balanced, and level-1 nets that drove gates, registers and
       buffers at once put met1 and met2 pieces of trunk nets at gate clock pins
       (rule a).
     - serious
     - Each level-1 net drives one kind of load, and the frame-store port registers get
       a level 2 of their own beside the pin. The specification defines skew over the
       clock pins of registers without derates, with the early port registers and the
       SRAM clock pins held to their own targets. The clock report fails on a register
       clock pin that no clock reaches or whose latency it cannot read. This change had
       a separate review from the requirements, the specification and the change. It
       found the report's silent skips, which are fixed, and stale text in the
       specification.
     - ``clock_report_route15``: 0.516 ns on clk and 0.564 ns on ring_clk at ss on the
       routed wires; rule a of ``scripts/check_rules.py`` on ``route_15``: 1,195, down
       from 2,132, with no piece at a gate or register clock pin
   * - DR40
     - The SRAM inputs broke the antenna rule, and global routing's check did not see
       them. 46 SRAM pins broke it after detailed routing of ``route_15``, up to 51 times
       over: port 1's tie cells stood about 760 um from their pins on the die-facing edge,
       and the write-data buffers had been moved to the strip's end at the spine. At an
       antenna gate area of 0.06 um2, one diode lets about 95 um of one layer reach a pin.
     - serious
     - Placement puts the constant inputs of each SRAM edge on one tie cell beside the
       pins, buffers every other input whose driver is over 40 um away at a spot beside
       its pin, puts a diode on every SRAM input net, and leaves these cells where they
       are when it clears the SRAM gaps (``runs/sram_pins.rst``).
     - ``route_16``: no SRAM pin among the 169 antenna nets after detailed routing,
       against 46 of 246 in ``route_15`` (``runs/signoff_route16.rst``); the other
       antenna nets stay open
   * - DR41
     - Global routing's estimate read slews low. 578 pins broke the slew limit at
       sign-off of ``route_15`` where the global route stage had left 111, most of them
       diode pins from its last antenna repair.
     - serious
     - Global routing repairs slew to a margin of 20%, from the measured ratio of
       extracted to estimated slew (median 1.13), and repairs slew once more after its
       last antenna repair (``runs/slew_estimate.rst``).
     - ``route_16``: 12 pins over the slew limit at ss on the extraction of the route
       stage's database, against 573 in ``route_15``; 10 of them are on the level-3 clock
       net that the tree leaves unrepeated (``runs/signoff_route16.rst``), so the check
       stays open
   * - DR42
     - The tree left ``clk``'s level-3 nets unrepeated, since the longest ran 1,545 um
       from its driver against a repeat length of 1,800 um. Routed, that net carried
       about 2,400 um of met3 and met4 and 0.53 pF, and its loads saw up to 0.903 ns of
       slew at ss against the 0.75 ns limit (10 of the 12 slew pins of
       ``signoff_route16``).
     - serious
     - The repeat length is 1,200 um, set from the routed wires: every ``clk`` level-3
       net takes one repeater, ``ring_clk``'s keep one each, and the frame-store port
       branch takes none. This change had a separate review from the requirements, the
       specification and the change. It found that the length was not derived, that
       ``ring_clk``'s longest net stood just short of a second repeater at 1,100 um,
       which ``cts_23`` then showed (0.21 ns later at its latest register), that the
       SRAM and field-port registers gain a stage against their port budgets, that skew
       must be shown at ff as well as ss, and stale text in the specification; the
       length and the text were set from these.
     - ``cts_24``: 9 repeaters, ``clk``'s latest register 3.470 ns at ss (3.244 ns in
       ``cts_22``), ``ring_clk``'s 3.061 ns as before; ``groute_27``: setup +0.043 ns
       at ss and hold +0.074 ns at ff, no slew pin; ``route_17``'s extraction: no
       clock pin over the slew limit (4 data pins left, against 12); its clock report:
       skew 0.607 ns on clk at ss, over the 0.6 ns limit (0.496 ns in ``route_16``),
       0.223 ns at ff, and the frame-store port registers at 1.995 to 2.122 ns, so the
       skew check stays open (``runs/route17.rst``)
   * - DR43
     - Global routing's antenna repair put in 720 jumpers in ``groute_25`` and its check
       then read 2 nets, while the routed wires of ``route_16`` broke the rule on 169
       nets, 184 of their 219 violations on met3. The detailed router only weighs a
       jumper's guide as a cost and may take the span on the lower layer again.
     - serious
     - Global routing repairs antennas with diodes alone, which stand beside their gates
       whatever route the detailed router takes.
     - ``groute_27``: 3,762 diodes (3,280 and 720 jumpers in ``groute_25``) and 2 nets
       on the global router's check; ``route_17``: 134 antenna nets after detailed
       routing (169 in ``route_16``), only 12 of them with a diode. The cause (trial
       ``ant17``, ``runs/route17.rst``): the detailed router takes part of a met3 run
       on met4, so the gate's met3 piece reaches the driver only through met4 and
       loses the diffusion credit (limit 400 in place of 2,609 or more); 80 of the 106
       met3 nets have no met4 in their guides. No global-route margin or guide bound
       picks these nets out (margin 70: 10,256 diodes, 75 of the 134 reached). The ECO
       rounds of ``eco_17`` and ``signoff_route17`` then closed them: 134, 16, 12, 1
       and 0 antenna nets, and sign-off's antenna check passes
       (``runs/signoff_route17.rst``). ``route_18``: an antenna probe that routed
       iterations 0 to 3 first and put 313 diodes in before the route left 120
       antenna nets, 116 of them clean on the probe's wires, so it does not pick
       these nets out either (``runs/route18.rst``)
   * - DR44
     - Clock pins slowed after the tree stage. All 96 register clock pins over 150 ps at
       tt in ``signoff_route16`` lie on 12 leaf nets of ``u_fs_port`` whose registers
       the global route stage's legalization moved 30 to 95 um after repair, so that
       the nets' half-perimeter grew from 30-57 um to 60-197 um. The tree stage had
       estimated these pins at 0.132 to 0.205 ns at ss, within its 0.21 ns limit; routed
       they read 0.246 to 0.479 ns. On nets that nothing moved, routed slew ran at most
       1.195 times the tree stage's estimate. The 10 SRAM clock pins read 0.184 to
       0.288 ns at tt behind clkdlybuf4s15_1 delay cells, which have no stronger master;
       the sign-off count covers register clock pins only.
     - serious
     - The ECO stage's timing rounds strengthen the tree cells whose clock pins are over
       0.21 ns at ss on the extraction. The SRAM clock pins stay open.
     - the ECO stage of ``route_17`` and its sign-off clock check
       (``runs/route17.rst``)
   * - DR45
     - The ECO rounds routed the clock trunks that they changed together with the
       other nets, on every signal layer. In ``signoff_route17``,
       ``ring_clk_level_3_1_repeat_1_net``, which had run on met3 and met4 alone after
       the route stage, took 182 um of met1 in one piece after an antenna round gave
       it a diode; its loads read 0.887 ns of slew at ss against 0.75 ns, and rule a
       rose from 255 to 410 violations.
     - serious
     - Each ECO round routes its changed clock trunks first on met3 and met4 alone for
       the router's iterations 0 to 2, in a session of its own, with the wires taken
       off the other changed nets and their pins disconnected meanwhile, and then
       every net on every layer; it takes the wires off every trunk with a met1 or
       met2 piece over 5 um so that they are routed so again. With the other changed
       nets' old wires kept instead, the first pass stood at 17,161 violations after
       iteration 2 (``runs/signoff_route17.rst``).
     - the ECO rounds of ``signoff_route18`` (``runs/route18.rst``): no slew pin at
       sign-off, and rule a from 256 pieces after the route stage to 172 at sign-off,
       all under 20 um; the route stage and the ECO signal passes now also hold the
       routed trunks as special wiring (``flow/hold_trunks.py``), which a trial of the
       route's first iteration on ``route_18``'s trunk database left at 0 pieces, not
       yet run in a whole ``make signoff``
   * - DR46
     - In one OpenROAD session the detailed router carried state from one ECO round's
       route into the next: the same 22 diodes on 16 nets gave 2,502 violations after
       the first iteration and 1,160 after the second when they followed two rounds in
       the same session, and 591 and 122 in a new session from round 2's database.
       Rounds routed for 20 iterations also left 16 and 46 markers, before the
       router's stubborn-tile iteration.
     - minor
     - Each ECO round runs in a session of its own, from the last round's database, and
       routes for the route stage's 30 iterations.
     - round 3 of ``signoff_route17``, taken up in a new session (591 and 122
       violations, 0 left after 41.0 minutes); the round sessions of the run resumed
       after its round 4 had not finished at the last record
       (``runs/signoff_route17.rst``)
   * - DR47
     - The tree stage balances the trees on estimated wires, and routing spreads them:
       ``clk``'s skew at ss stood at 0.479 ns on the tree stage's estimate of
       ``route_18``'s tree and at 0.607 ns on ``route_17``'s extraction (0.624 ns at
       sign-off), with the latest registers on the ``u_sad_array`` leaves
       ``clk_leaf_38`` to ``clk_leaf_41`` and the earliest among ``u_band_0``'s write
       data registers.
     - serious
     - The ECO stage's timing rounds strengthen the tree cell nearest each register
       that stands more than 0.55 ns after the earliest at ss on the extraction, where
       no register below that cell is more than 0.1 ns earlier than that bound, a
       master step a pass for up to three passes.
     - trial on ``route_18``'s tree stage database with a 0.45 ns limit: 14 cells, clk
       from 0.479 to 0.417 ns on the estimate (``runs/route18.rst``); round 3 of
       ``signoff_route18`` took clk from 0.600 to 0.563 ns, and its clock report read
       0.548 ns at ss and 0.211 ns at ff on the final database
   * - DR48
     - A wire buffer that repair put on an SRAM read-data net at global routing can
       stand far from the pin: ``u_field_1``'s ``dout0[8]`` drove 26 fF of met4 up the
       macro's edge to a buf_4 112 um away, and read 29.5 fF at ss against the pin's
       27.56 fF limit at sign-off of ``signoff_route18``. ``repair_design`` on the
       routed database left it in each of the ECO stage's timing rounds.
     - minor
     - The ECO timing rounds move the single buffer that an SRAM output pin over its
       capacitance limit drives to the free sites beside the pin, and take the
       antenna diodes off the pin's net, whose wire becomes a short stub.
     - trial on round 3 of ``signoff_route18``: the buffer moved from 112 um to 6 um
       from the pin, and the placement moved no other cell (``runs/route18.rst``); not
       yet run in a whole ``make signoff``
   * - DR49
     - The domain logic entered reset at the pin, while the port valid and ready
       registers, cleared through a synchronizer, still transferred at the first and
       second clock edge after the fall: requests, responses and field words on clk,
       and ring bytes and register writes on ``ring_clk``.
     - minor
     - Each domain's reset synchronizer samples its pin at clock edges and also drives
       the port clear. The ports clear at the second edge after the pin falls, the last
       edge at which they can transfer, and the logic enters reset just after it. The
       ports still change only at clock edges, and the release is as before.
     - ``make reset-ports``: 161 transfers into logic in reset on the RTL of 6b921f0,
       none on the current RTL (``runs/reset_ports.rst``); bench runs ``reset_clk`` and
       ``reset_ring``
   * - DR50
     - The SDC views were copies of the flow's constraints, which source a file of the
       sign-off installation to time the scan ports and propagate the clocks only when
       a flow variable is set, so a chip's timer stopped at the source line or timed
       ideal clocks.
     - minor
     - ``flow/views_sdc.tcl`` writes each mode's view from the final database, with the
       clocks propagated and the scan port delays as numbers.
     - ``make views-check``, which reads each view in a plain ``sta`` session under an
       empty environment; it fails on the copied constraints at their source line
   * - DR51
     - Sign-off's IR-drop check fed each supply over its block pins, which are the
       whole length of every met5 strap, so every strap was an ideal source, while the
       chip can join the straps only at their ends.
     - minor
     - The sign-off configuration feeds each supply at both ends of each met5 strap
       (``sources`` of ``[power]``), and ``make check-feeds`` holds the points to the
       power grid.
     - sign-off ``ir`` on the trunk stage's database of ``route_20``: 0.79% on
       ``VDD`` and 0.77% on ``VSS`` (``runs/route20.rst``), not yet on a routed
       database; ``make check-feeds``, which fails on a moved point
   * - DR52
     - Two tests of the four-state reset check could not fail: the request data test
       ran once with no request offered, and the frame-start test depended on the
       parity of the cycle in which it sampled, in a run that never reached traffic.
     - minor
     - The check answers requests for a small three-level frame, tests the request
       address and tag in every valid cycle and every control output through the
       traffic, and looks at the requests themselves after the frame start.
     - ``make xcheck`` on the synthesized netlist, seen failing on eight bad inputs
       (``runs/netlist_sims.rst``), and on the trunk stage's netlist of ``route_20``;
       not yet on a final netlist
