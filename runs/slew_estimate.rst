Slew: global route estimate against sign-off
============================================

The global route stage of ``route_15`` (7bf0495) ended with 111 pins over the 0.75 ns slew
limit at ss on its own estimate, 65 of them the pins of antenna diodes that its last
antenna repair had just placed, and no repair after it. Sign-off read 578 such pins on the
extracted wires (``signoff_route15``).

Probe (``trial ant16``, 3 threads): a fresh global route of ``6_1_groute.odb`` of
``route_15`` with the flow's layer adjustments, ``estimate_parasitics -global_routing``,
and the estimated slew at ss of each of the 578 pins that sign-off's ``max_slew.rpt``
lists over 0.75 ns.

================================ ======= ====== ====== ====== ====== ====== ======
figure                           minimum 10%    25%    median 75%    90%    maximum
================================ ======= ====== ====== ====== ====== ====== ======
extracted slew / estimate        0.58    1.01   1.07   1.13   1.21   1.40   4.45
estimated slew, ns               0.29    0.58   0.65   0.71   0.75   0.80   1.99
================================ ======= ====== ====== ====== ====== ====== ======

139 of the 578 were over the limit on the estimate too, and 504 over 0.6 ns. 83 are diode
pins.

Change: the global route stage repairs slew to a margin of 20% (``repair_design
-slew_margin 20``), which takes in pins estimated over 0.6 ns, and repairs slew and
capacitance once more after its last antenna repair. Its effect is measured in
``route_16``.
