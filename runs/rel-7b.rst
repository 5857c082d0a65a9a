rel-7b: rel-7's top ECO again, with its check rounds
=====================================================

What was run
------------

rel-7's routed top (build8: the partition of rel-6, the top built from synthesis at c2ba65a) was taken back to its
routed database, and ``make views-btrx_top`` ran the top's ECO, finish, abstract and views again at af41261, whose
``flow/btrx_top/eco.tcl`` has the check rounds of de3bb91: after the two fixed rounds, the ECO writes its database,
extracts it, reads the extracted wires and counts the pins over a capacitance or slew limit; while any are over, it
runs one more round (at most five in all). Eight threads, as every flow stage. The sign-off command then ran every
layout and timing check that ends within minutes (``signoff run -j 7 signoff/btrx_top.toml --only lock,design,size,
structure,equiv,crossings,antenna,parasitics,electrical,slack,placement,corners,clocks,constrained,exceptions,sdc,
macros,grid``). gatesim, rtl, routing, power, ir, drc, lvs, levels, goals, faults and record were not run here: the
release build runs them all.

ECO
---

From the ECO's log (``5_4_eco.log``, 5,994 s against rel-7's 5,027 s)::

    [INFO FLW-0070] ECO round: 1087 nets to route again.
    [INFO FLW-0070] ECO round: 315 nets to route again.
    [INFO FLW-0070] ECO round: 99 nets to route again.
    [INFO FLW-0073] ECO check before round 3: 1 pins over a capacitance or slew limit.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 46 nets.
    [INFO FLW-0070] ECO round: 35 nets to route again.
    [INFO FLW-0073] ECO check before round 4: 0 pins over a capacitance or slew limit.

The first three rounds are rel-7's, to the net. The check on the extracted wires found the one pin that rel-7's
sign-off failed (wire8606/X), and a fourth round on extracted wires mended it.

Sign-off checks (build8, ``build/signoff/top8b``)
--------------------------------------------------

::

    FAIL  electrical   19 of 20 items passed, 76 s
            fail pending/*: nothing fails under the pending row btrx_top:electrical: remove the row
    PASS  slack        39 of 39 items passed, 77 s
    ... 15 more PASS (size, design, equiv, structure, crossings, antenna, placement, parasitics, corners, grid,
        macros, constrained, clocks, exceptions, sdc); lock N/A in this scratch checkout, which has no lock to compare
    figures: ... setup_slack_ns=0.24082 hold_slack_ns=0.024795 ...

electrical fails only on its pending row, which is now removed: every capacitance and slew item passes.

=====================================  ==========================  ==========================
figure (sign-off, func)                rel-7 (one ECO, no check)   rel-7b (with check rounds)
=====================================  ==========================  ==========================
setup, slow corner                     +0.279 ns                   +0.241 ns
hold, fast corner                      +0.025 ns                   +0.025 ns
hold, slow corner                      --                          +0.203 ns
pins over 300 fF                       1 (wire8606/X, 340.1 fF)    0
clock skew (sign-off's figure)         --                          0.444 ns
=====================================  ==========================  ==========================

The worst setup path is still ``u_merger.last_grant[1]`` to the clock gate of ``u_merger.g_input[2]``'s skid buffer,
now at +0.241 ns: the fourth round rerouted 35 nets and swapped pins on that path, and the extracted result is 38 ps
below rel-7's. The closure's 0.2 ns stands with 41 ps to spare.

Not run
-------

* gatesim, rtl, routing, power, ir, drc, lvs, levels, goals, faults and record on this top; the flat timing and other
  own checks on it. The release build from an empty folder, started at af41261, runs the same flow and all of them.
