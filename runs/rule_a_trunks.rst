Clock trunks on met3 and met4 (rule a)
======================================

Rule a allows a clock net above the final stage on met3 and met4 only, apart from via
stacks. ``make signoff`` at 58ac8cd counted 2,132 longer met1 and met2 pieces on such nets
(``check_rules_route13``). These trials ran on copies of the databases of ``make signoff
BUILD_DIR=build/r15`` at 7bf0495, 3 threads, in a scratch folder.

Global route
------------

Of 2,068 clock nets in ``6_1_groute.odb`` of ``groute_24``, 281 are trunks by the rule
check's definition. None of them drives a clock gate or a register any more, since each
level-1 net has one kind of load (DR39): their loads are 941 inputs of tree cells and 89
antenna diodes on 33 nets. The global router gives a net the clock layers only when it is
a clock net and no pin of it is a register clock in Liberty, and all 281 qualify. Their
guides are on met3 and met4 along the routes, and on li1, met1 and met2 in the gcells of
their pins (1,183, 1,169 and 1,062 guides). 92 met1 and 181 met2 guides of 23 nets lie
away from any pin, where the router's layer assignment moved an edge below the net's
layers because met4 had no room there, with met2 runs of up to 110 um.

Detailed route of the trunks
----------------------------

With every other signal net removed from a copy, the flow's detailed route (met1 to met4,
30 iterations) routed the trunks in 149 s with 0 markers and left 1,066 pieces on 272
nets, 702 on met2 and 364 on met1:

======================================== ======
piece                                    count
======================================== ======
at a tree cell input                     503
at a tree cell output                    210
at a diode, or a diode and a cell input  92
between two pins                         46
at no pin, along the preferred direction 206
at no pin, across it                     8
at the ``clk`` port                      1
======================================== ======

The usual piece is an mcon on the pin's access point, a met1 jog to a via1, and a met2
run to the met3 track that the router chose in that gcell
(``clk_level_1_gate_14_delay_102/X`` at (333.27, 815.49) um has 2.44 um of met1 and
4.2 um of met2). The detailed router has no layer range of a net's own, and the guides in
the pin gcells allow the jogs.

================================================================ ====== ======= ===========
trial (trunks alone unless stated)                               pieces markers time
================================================================ ====== ======= ===========
flow settings                                                    1,066  0       149 s
via in pin from li1 to met2                                      1,071  0       145 s
met1 and met2 guides away from pins removed                      stopped on DRT-0218
non-default rule of 1 um width and spacing on met1 and met2      1,763  46      278 s
routing layers met3 to met4                                      0      8       657 s
================================================================ ====== ======= ===========

On met3 and met4 alone every trunk was joined, with via stacks on the pins and the
met2 ``clk`` port reached by a via2. The 8 markers are met3 spacing at 3 places, where
two trunk pins stand 0.2 um apart (a ``clkbuf_1`` delay cell abutting the ``clkbuf_16``
that it drives, or a diode beside a buffer input).

Two passes
----------

In a window of 250 x 250 um at (1625, 750) um with its 2,530 nets and every trunk, the
trunks were routed first on met3 and met4 (10 iterations, 304 s, 15 markers), and then
every net in a new session with the flow's settings (891 s):

================= ============ ==========
figure            one pass     two passes
================= ============ ==========
router markers    0            0
wire length       117,622 um   118,021 um
rule a pieces     1,059        22
================= ============ ==========

The 22 pieces left are on the 10 nets that still had markers after the first pass, which
the second pass mended with met1. Every other trunk wire stayed as routed. The two passes
must run in separate sessions: in one session the second route used the router's copy of
the design, in which the other nets were still special, and stopped on DRT-0218. The first
pass on the whole database (10 iterations) took 317 s with 15 markers and 0 pieces, with
every trunk joined and all 512,977 guides given back.

Change and what is not yet measured
-----------------------------------

The flow now has a stage ``route-trunks`` (``flow/route_trunks.tcl``) between global and
detailed routing. It hides every other signal net and its guides, routes the trunks on
met3 and met4 with the route stage's iterations and seed, gives the nets and guides back,
and writes ``6_1_trunks.odb``, from which the route stage starts. On a copy of
``6_1_groute.odb`` of ``groute_24`` the stage took 11 minutes on 3 threads and left 8
markers (``trunks_trial``). A whole route of the
design in two passes has not run yet, so its time, its markers and its rule a count are
not known. The ECO stage still routes the nets that it changes on met1 to met4, so a
diode or a strengthened tree cell on a trunk can bring pieces back there.
