Runs
====

One row for each run that reached a stage and decided something.
``signoff.csv`` is generated: ``signoff run signoff/rrg.toml --record``
writes the main figures of a whole sign-off run there: for ``rrg`` those of
release 2.3 (``rev23-clock-slew``; before it those of release 2.2's ``rev22-mends``, release 2.1's ``rev21-area``,
release 2.0's closure, its first pass, and release 1.0's ``route-32-fifth``), and for ``rrg_eco1`` those of release 1.1
(``eco1``), written at commit b9cfe87. ``releases.sha256`` is generated too: ``sha256sum``
wrote it in the build folder of a checkout of commit b9cfe87, after ``make synth
equivalence place cts final eco-final handoff``, over the routed DEFs of releases
1.0 and 1.1 and their hand-off views, and a rebuild of either release is checked
with ``sha256sum -c`` there. The lines of releases 2.0, 2.1, 2.2 and 2.3 were written the same way
in the build folders of their release runs, each under a comment line with the command that
checks them. Times are
at SS with the grade derates unless a row says otherwise. A record of each
run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-lr-entries <synth-lr-entries.rst>`_
     - f841d2f
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,715 (32 entries)
   * - `place-48-first <place-48-first.rst>`_
     - 9364424
     - detailed placement
     - -22.1
     - -46.1
     - n/a
     - 439 edges (trial route)
     - n/a
     - 20,483
   * - `rtl-loop-masks <rtl-loop-masks.rst>`_
     - 4b984d3
     - detailed placement
     - -46.3
     - -656
     - n/a
     - n/a
     - n/a
     - n/a
   * - `place-32-second <place-32-second.rst>`_
     - 278f0e1
     - detailed placement
     - -53.2
     - -219.2
     - n/a
     - 215 edges (trial route)
     - n/a
     - 19,500 (57.9%)
   * - `route-48-first <route-48-first.rst>`_
     - 055d220
     - routed, slack and electrical sign-off
     - +21.3
     - 0
     - +6.7 (FF)
     - 1 edge
     - 163
     - n/a
   * - `bench-first-pass <bench-first-pass.rst>`_
     - b31420c
     - testbench, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-32 <route-32.rst>`_, 16 um channels
     - 4c79e9b
     - routed, extraction refused
     - -14.8 (placed)
     - -54.8 (placed)
     - n/a
     - 1 edge
     - 14,098
     - 19,606 (58%)
   * - `route-32 <route-32.rst>`_, 24 um channels
     - 942572a
     - routed
     - +89.5 (before ECO, own timer)
     - 0
     - +4.6 core, about -24 receive (before ECO)
     - 0
     - 39
     - n/a
   * - `rtl-freeze <rtl-freeze.rst>`_
     - 4c79e9b
     - RTL freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-32-third <route-32-third.rst>`_
     - 3a95768
     - routed, whole sign-off run
     - +49.9 (sign-off, func SS)
     - 0
     - +7.5 (sign-off, FF)
     - 1 edge
     - 0
     - 19,678 (58%)
   * - `route-32-fourth <route-32-fourth.rst>`_
     - 373caf9
     - routed, whole sign-off run with ``--record``
     - +89.5 (sign-off, func SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 19,675 (58%)
   * - `bench-closure <bench-closure.rst>`_
     - 8228a22
     - testbench, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-32-fifth <route-32-fifth.rst>`_, trial ``exp1``
     - 2a1784c
     - routed; slack, electrical, lvs, routing, placement sign-off
     - -34.7 (placed); +58.0 (ECO's own timer)
     - -42.6 (placed)
     - +5.0 (ECO's own timer)
     - 1 edge over the reserve
     - 0
     - 33,845 core
   * - `route-32-fifth <route-32-fifth.rst>`_, trial ``exp2``
     - 97fcd6f with the band change of 62586f3
     - routed, whole sign-off run
     - +102.0 (sign-off, func SS); +28.8 (placed)
     - 0
     - +6.5 (sign-off, FF)
     - 1 edge over the reserve, free tracks
     - 0
     - 13,514 cells, 33,845 core
   * - `route-32-fifth <route-32-fifth.rst>`_, release
     - e15d801 (layout), 02d61ac (record)
     - routed, whole sign-off run with ``--record`` (SIGNOFF PASS), then ``--release`` at 02d61ac (SIGNOFF PASS)
     - +102.0 (sign-off, func SS)
     - 0
     - +7.9 (sign-off, FF)
     - 1 edge over the reserve, free tracks
     - 0
     - 13,520 cells, 33,845 core
   * - `bench-eco1 <bench-eco1.rst>`_
     - dca3ccc
     - testbench of release 1.0 with every pair of its sweep, and of ECO 1;
       mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco1 <eco1.rst>`_, runs 1 to 7
     - a67a447 to c404be0, working builds
     - routed ECO; own checks, parts of sign-off
     - +78 to +90 (ECO's repair, placement estimate)
     - 0
     - -27 to -18 before the routed repair
     - 3 to 13 edges over the reserve, free tracks
     - 0
     - n/a
   * - `eco1 <eco1.rst>`_, release 1.1
     - d46c541 (layout), 2c97d2e (record), b9cfe87 (new checkout)
     - routed ECO, whole sign-off run with ``--record`` (SIGNOFF PASS);
       from a new checkout ``make signoff`` and the run with ``--release``
       (SIGNOFF PASS, same figures)
     - +105.7 (sign-off, func SS)
     - 0
     - +6.8 (sign-off, FF)
     - 4 edges over the reserve, free tracks
     - 0
     - 15,163 cells, 33,845 core
   * - `power-area-1.1 <power-area-1.1.rst>`_
     - b9cfe87 (new checkout)
     - releases 1.0 and 1.1 rebuilt to the released DEFs; power and
       placement sign-off, power and area by cell group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,520 and 15,163 cells
   * - `rev2-first-pass <rev2-first-pass.rst>`_
     - 3ec1645 to this record
     - release 2.0: fold measured (rev1c) and first full pass to GDS and
       whole sign-off (SIGNOFF FAIL: routing, lvs, goals)
     - +92.2
     - 0
     - +8.7
     - 0 edges
     - 2 M2 shorts
     - 14,738 cells, 35,832 core
   * - `rev2-closure <rev2-closure.rst>`_
     - 46d9896 (new checkout)
     - release 2.0: whole sign-off run with ``--record`` (SIGNOFF OPEN on
       the cell area goal) and with ``--release`` (FAIL on it)
     - +47.1 (sign-off, func SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0 edges
     - 0
     - 14,487 cells, 35,832 core
   * - `proof-tick-reset <proof-tick-reset.rst>`_
     - 0021d83 with the proof's make rule
     - formal proof of the tick count's reset, and two runs on bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `rev21-area <rev21-area.rst>`_
     - 0021d83 (release 2.0 rebuilt), trial checkouts, 3bc07e1 and 04a1851
       (new checkouts)
     - release 2.1: area breakdown, 13 trial runs to the GDS or global
       route, whole sign-off runs with ``--record`` and ``--release``
     - +47.6 (sign-off, func SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0 edges
     - 0
     - 13,704 cells, 35,832 core
   * - `rev22-mends <rev22-mends.rst>`_
     - 305ddcf (testbench cases on release 2.1's RTL), trial builds,
       c45ccb8 (new checkout)
     - release 2.2: cases D1 to D3, three layouts of the mended RTL, whole
       sign-off run with ``--record``
     - +46.0 (sign-off, func SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0 edges
     - 0
     - 13,708 cells, 35,832 core
   * - `rev23-clock-slew <rev23-clock-slew.rst>`_
     - 1067061 (release 2.2 rebuilt), trial builds, 8daeb7e (new checkout)
     - release 2.3: own check on release 2.2's layout, three layouts of
       its netlist, whole sign-off run with ``--record``
     - +43.9 (sign-off, func SS)
     - 0
     - +9.0 (sign-off, FF)
     - 0 edges
     - 0
     - 13,725 cells, 35,832 core
