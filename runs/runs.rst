Runs
====

Every flow run of the design, newest last. Setup figures are at SS with 35 ps
of uncertainty and 5 % derates (10 % on the SRAMs), hold figures at FF. Before
the clock tree the clocks are ideal. The area is the design area, standard
cells and the nine macros (10,533.6 um2), without fill; the synthesis row
counts the cells as mapped. A dash means that the stage did not produce the
figure. Every SRAM timing figure rests on the typical-only SRAM views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - first RTL
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 17,424
     - Trial synthesis and lane count
   * - 2
     - ad3f092
     - placement, plain repair
     - -447.2
     - --
     - --
     - --
     - --
     - --
     - First placement
   * - 3
     - 098c099
     - placement, buffer gain
     - -110.6
     - -7.70
     - -12
     - --
     - --
     - 18,535
     - First placement
   * - 4
     - 098c099
     - clock tree, repaired
     - -31.8
     - -0.203
     - +10.0
     - --
     - --
     - 19,066
     - First clock tree and global route
   * - 5
     - 098c099
     - global route, repaired
     - -12.6
     - -0.072
     - +9.8
     - 0
     - --
     - 19,101
     - First clock tree and global route
   * - 6
     - 8a824e0
     - placement
     - +6.8
     - 0
     - -11.7
     - --
     - --
     - 18,920
     - Lane timing fixes
   * - 7
     - 8a824e0
     - clock tree, repaired
     - +7.9
     - 0
     - +10.0
     - --
     - --
     - 19,267
     - Lane timing fixes
   * - 8
     - 8a824e0
     - global route, repaired
     - +1.7
     - 0
     - +10.0
     - 0
     - --
     - 19,276
     - Lane timing fixes
   * - 9
     - 7090f08
     - detailed route
     - +1.7
     - 0
     - +10.0
     - 0
     - 0
     - 19,276
     - First full route
   * - 10
     - 7090f08
     - extraction and ECO (nothing to repair)
     - +23.6
     - 0
     - +3.1
     - 0
     - 0
     - 19,276
     - First full route
   * - 11
     - 125e1f3
     - ECO: port hold delays, clock net upsized
     - +172.7 (estimate)
     - 0
     - -23.9 (estimate)
     - 0
     - 0
     - 19,278
     - First sign-off and the timing ECO
   * - 12
     - 5d41e74 to routing, 5337f69 for the ECO
     - fresh clone, synthesis to ECO (BIST backgrounds, port timing per corner)
     - +171.9 (estimate)
     - 0
     - -21.8 (estimate)
     - 0
     - 0
     - 19,415
     - BIST backgrounds, port timing in the ECO, and the clean run
   * - 13
     - 2ad9bd0
     - ECO again on run 12's routed database, setup repaired to 20 ps
     - +142.2 (estimate)
     - 0
     - -21.8 (estimate)
     - 0
     - 0
     - 19,417
     - BIST backgrounds, port timing in the ECO, and the clean run
   * - 14
     - ca335d3
     - one ``make signoff`` from synthesis; ECO with its check step, one round
     - +5.7 (ECO check)
     - 0
     - +5.5 (ECO check)
     - 0
     - 0
     - 19,417
     - Release 1.1: any bump offset, the ECO against sign-off, and one clean run
   * - 15
     - 73f8ff0
     - one ``make signoff`` from a fresh clone: release 1.1 rebuilt (equal to
       run 14), the release 1.2 ECO routed and checked, release 1.1's repair
       round 1; stopped in round 2
     - -16.9 (ECO check after round 1)
     - 0
     - +5.4 (ECO check after round 1)
     - 0
     - 0
     - 19,505
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 16
     - 8d19030 (repair script)
     - ``eco/repair.tcl`` on a copy of run 15's routed ECO, then its check
       step, fill, GDS and views
     - +15.7 (ECO check)
     - 0
     - +4.7 (ECO check)
     - 0
     - 0
     - 19,505
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 17
     - f6c9be0
     - one ``make signoff`` from a fresh clone: release 1.1 rebuilt (equal to
       run 14), the release 1.2 ECO routed, checked (-13.06 ps), repaired and
       checked again, views, sign-off and project checks; the ECO'd
       database equals run 16's
     - +15.7 (ECO check)
     - 0
     - +4.7 (ECO check)
     - 0
     - 0
     - 19,505
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 18
     - 64a422a (``eco/unbuffered.sh``)
     - trial 1 (the edit without buffers) on run 17's start and edit plan,
       placed, legalized and globally routed; estimated parasitics, no
       detailed route
     - -317.4 (estimate)
     - -1.94
     - -27.6 (estimate)
     - --
     - --
     - 19,429
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 19
     - b30d3a4 (``make signoff-1g``, development build)
     - the 1.0 GHz grade on a copy of run 17's build: release 1.2's views
       written again (equal to run 17's), the SLVT swap (500 cells), GDS,
       views, sign-off and every project check of the grade
     - +20.0 (at 1.000 ns)
     - 0
     - +4.7
     - 0
     - 0
     - 19,505
     - Release 1.3: the 1.0 GHz grade
   * - 20
     - a16f3e8 (``make signoff-1g``, clean run)
     - one ``make signoff-1g`` from a fresh clone with an empty build
       folder, 3 h 42 min: release 1.2 rebuilt from synthesis, its ECO, the
       SLVT swap (500 cells, the same as run 19), GDS, views, sign-off and
       every project check of the grade
     - +20.0 (at 1.000 ns)
     - 0
     - +4.7
     - 0
     - 0
     - 19,505
     - Release 1.3: the 1.0 GHz grade
   * - 21
     - 9821aa4 (``make eco-views grade-views``, development build)
     - both grades rebuilt from synthesis in a fresh clone, 3 h 46 min:
       release 1.1's final database equal to flow run 14's digest, release
       1.2's ECO, the SLVT swap, GDS and views; then the timing views with
       OCV, their check, the chip-level trial and the loop table from the
       working tree (run record "Release 1.4"). The digests of both final
       databases in ``runs/frozen/`` come from this run
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.4: timing views with the block's OCV
   * - 22
     - fdcc916 (``make flow-gds``, development build)
     - the compare in ``rtl/`` before the three repairs, with the mended ECO
       guard: clock tree -19.2 ps, global route -1.6 ps, routed -36.2 ps at
       the BIST fail flags; ECO round 1 left -20.5 ps; stopped in round 2
     - -20.5 (ECO check)
     - -0.041
     - +3.1 (ECO check)
     - 0
     - --
     - 19,462
     - Release 1.5: the repaired RTL in a new layout
   * - 23
     - befa308 (``make signoff``, fresh clone)
     - the three repairs: clock tree -157.5 ps and global route -249.7 ps at
       the fail flags; the repair at global route stopped with GRT-0228
     - -249.7 (global route)
     - -15.65
     - -10.4 (global route)
     - 0
     - --
     - 19,463
     - Release 1.5: the repaired RTL in a new layout
   * - 24
     - 19249bd (``make signoff``, fresh clone)
     - the compare in two cycles: clock tree -1.6 ps, global route +0.3 ps;
       stopped in detailed route for the timing table's register count
     - +0.3 (global route)
     - 0
     - +9.0 (global route)
     - 0
     - --
     - 19,438
     - Release 1.5: the repaired RTL in a new layout
   * - 25
     - f812fe2 (``make signoff``, fresh clone), then 0d93010
       (``make signoff-1g`` on the same build)
     - the whole 900 MHz sign-off and project checks in 1 h 52 min, one ECO
       round; sign-off run 18 failed on one clock pin's slew and one gate's
       load; the grade swapped (388 cells), sign-off run
       19 failed on the same two items
     - +17.9 (ECO check)
     - 0
     - +5.5 (ECO check)
     - 0
     - 0
     - 19,438
     - Release 1.5: the repaired RTL in a new layout
   * - 26
     - a2901cd (``make signoff`` in a clone whose build was a copy of flow
       run 25's)
     - the ECO stage and the stages after it only: one round, one clock pin
       moved down the tree, two capacitance buffers; sign-off run 20
       passed all but ``record``; a development run
     - +20.7 (ECO check)
     - 0
     - +5.5 (ECO check)
     - 0
     - 0
     - 19,438
     - Release 1.5: the repaired RTL in a new layout
   * - 27
     - a2901cd (``make signoff``, fresh clone), then 3d5b774 (``make
       signoff-1g`` in the same shell)
     - the clean run: one ECO round with the electrical repair; sign-off
       run 21 SIGNOFF PASS with every project check; the grade swapped
       (369 cells), sign-off run 22 SIGNOFF PASS; ``--release`` runs 23 and 24
       SIGNOFF PASS
     - +20.7 (ECO check)
     - 0
     - +5.5 (ECO check)
     - 0
     - 0
     - 19,438
     - Release 1.5: the repaired RTL in a new layout
   * - 28
     - 661784c (``make signoff``, fresh clone), then a06f10a (``make
       signoff-1g`` in the same clone and build)
     - the clean run: three ECO rounds; sign-off run 25 SIGNOFF PASS with
       every project check; the grade's swap first failed on its 10 ps goal
       at +1.69 ps, and at a06f10a swapped 696 cells, sign-off run 26
       SIGNOFF PASS; ``--release`` runs 27 and 28 SIGNOFF PASS
     - +1.0 (ECO check)
     - 0
     - +5.0 (ECO check)
     - 0
     - 0
     - 19,521
     - Release 1.6: a lane busy until its tile is sent

Sign-off runs
-------------

Whole runs of ``signoff run signoff/mahogany_tgp.toml -j 8`` on a flow run's
final database. Slack is the worst over both modes and the SS, TT and FF
corners.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Flow run
     - Commit
     - Verdict
     - Failed checks
     - Setup slack (ps)
     - Hold slack (ps)
     - IR drop (%)
     - DRC
     - Record
   * - 1
     - 10
     - 7090f08
     - SIGNOFF FAIL, 26 passed
     - slack, clocks, record
     - +23.6
     - -45.6
     - 1.32
     - 0
     - First sign-off and the timing ECO
   * - 2
     - 11
     - 125e1f3
     - SIGNOFF FAIL, 27 passed
     - electrical
     - +19.0
     - +1.7
     - 1.32
     - 0
     - First sign-off and the timing ECO
   * - 3
     - 12
     - 5337f69
     - SIGNOFF FAIL, 26 passed
     - slack, electrical (pending rows to remove), record
     - -12.0
     - +5.9
     - 1.45
     - 0
     - BIST backgrounds, port timing in the ECO, and the clean run
   * - 4
     - 13
     - fdf263f
     - SIGNOFF FAIL, 28 passed
     - record (wire length)
     - +5.7
     - +5.5
     - 1.45
     - 0
     - BIST backgrounds, port timing in the ECO, and the clean run
   * - 5
     - 13
     - b92743a, with ``--record``
     - SIGNOFF PASS, 28 passed
     - none (record not applicable while recording)
     - +5.7
     - +5.5
     - 1.45
     - 0
     - BIST backgrounds, port timing in the ECO, and the clean run
   * - 6
     - 13
     - b9122fb, ``make signoff``
     - SIGNOFF PASS, 29 passed
     - none
     - +5.7
     - +5.5
     - 1.45
     - 0
     - BIST backgrounds, port timing in the ECO, and the clean run
   * - 7
     - 13
     - b9122fb, with ``--release``
     - SIGNOFF PASS, 29 passed
     - none
     - +5.7
     - +5.5
     - 1.45
     - 0
     - BIST backgrounds, port timing in the ECO, and the clean run
   * - 8
     - 14
     - ca335d3, ``make signoff``
     - SIGNOFF PASS, 29 passed
     - none
     - +5.7
     - +5.5
     - 1.45
     - 0
     - Release 1.1: any bump offset, the ECO against sign-off, and one clean run
   * - 9
     - 14
     - ca335d3, with ``--release``
     - SIGNOFF PASS, 29 passed
     - none
     - +5.7
     - +5.5
     - 1.45
     - 0
     - Release 1.1: any bump offset, the ECO against sign-off, and one clean run
   * - 10
     - 16
     - 8d19030, ECO configuration, development build
     - SIGNOFF FAIL, 29 passed
     - record (no row of the ECO's configuration yet)
     - +15.7
     - +4.7
     - 1.44
     - 0
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 11
     - 16
     - 8d19030, ECO configuration, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none (record not applicable while recording)
     - +15.7
     - +4.7
     - 1.44
     - 0
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 12
     - 17
     - f6c9be0, ECO configuration, ``make signoff``
     - SIGNOFF PASS, 29 passed (lock not applicable: no locked limits where
       the clone stood)
     - none
     - +15.7
     - +4.7
     - 1.44
     - 0
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 13
     - 17
     - f6c9be0, ECO configuration, with ``--release``
     - SIGNOFF PASS, 30 passed
     - none
     - +15.7
     - +4.7
     - 1.44
     - 0
     - Release 1.2: the BIST compare by a functional ECO on the released layout
   * - 14
     - 19
     - b30d3a4, grade configuration, ``make signoff-1g``
     - SIGNOFF FAIL, 29 passed
     - record (no row of the grade's configuration yet)
     - +20.0
     - +4.7
     - 1.55
     - 0
     - Release 1.3: the 1.0 GHz grade
   * - 15
     - 19
     - b30d3a4, grade configuration, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none (record not applicable while recording)
     - +20.0
     - +4.7
     - 1.55
     - 0
     - Release 1.3: the 1.0 GHz grade
   * - 16
     - 20
     - a16f3e8, grade configuration, ``make signoff-1g``
     - SIGNOFF PASS, 30 passed (lock and record among them)
     - none
     - +20.0
     - +4.7
     - 1.55
     - 0
     - Release 1.3: the 1.0 GHz grade
   * - 17
     - 20
     - a16f3e8, grade configuration, with ``--release``
     - SIGNOFF PASS, 30 passed
     - none
     - +20.0
     - +4.7
     - 1.55
     - 0
     - Release 1.3: the 1.0 GHz grade
   * - 18
     - 25
     - f812fe2, ``make signoff`` with ``--record``
     - SIGNOFF FAIL, 26 passed
     - clocks (one pin at 67.4 ps at TT), electrical (one pin at 23.25 fF);
       lock and record not applicable
     - +17.9
     - +5.5
     - 1.32
     - 0
     - Release 1.5: the repaired RTL in a new layout
   * - 19
     - 25
     - 0d93010, ``make signoff-1g`` with ``--record``
     - SIGNOFF FAIL, 26 passed
     - clocks (the same pin at 67.4 ps at TT), electrical (the same pin at
       23.29 fF); lock and record not applicable
     - +10.2
     - +5.5
     - 1.41
     - 0
     - Release 1.5: the repaired RTL in a new layout
   * - 20
     - 26
     - a2901cd, ``make signoff``
     - SIGNOFF FAIL, 28 passed
     - record (wire length and excepted endpoints against sign-off run 5's
       rows of release 1.1); lock not applicable
     - +20.7
     - +5.5
     - 1.32
     - 0
     - Release 1.5: the repaired RTL in a new layout
   * - 21
     - 27
     - a2901cd, ``make signoff`` with ``--record``
     - SIGNOFF PASS, 28 passed
     - none; lock and record not applicable
     - +20.7
     - +5.5
     - 1.32
     - 0
     - Release 1.5: the repaired RTL in a new layout
   * - 22
     - 27
     - 3d5b774, ``make signoff-1g`` with ``--record``
     - SIGNOFF PASS, 28 passed
     - none; lock and record not applicable
     - +10.1
     - +5.5
     - 1.41
     - 0
     - Release 1.5: the repaired RTL in a new layout
   * - 23
     - 27
     - 3c24b4e, ``signoff/mahogany_tgp.toml --release``
     - SIGNOFF PASS, 30 passed (lock and record among them)
     - none
     - +20.7
     - +5.5
     - 1.32
     - 0
     - Release 1.5: the repaired RTL in a new layout
   * - 24
     - 27
     - 7ffd232, ``signoff/mahogany_tgp_1g.toml --release``
     - SIGNOFF PASS, 30 passed (lock and record among them)
     - none
     - +10.1
     - +5.5
     - 1.41
     - 0
     - Release 1.5: the repaired RTL in a new layout
   * - 25
     - 28
     - 661784c, ``make signoff`` with ``--record``
     - SIGNOFF PASS, 28 passed
     - none; lock and record not applicable
     - +1.0
     - +5.0
     - 1.32
     - 0
     - Release 1.6: a lane busy until its tile is sent
   * - 26
     - 28
     - a06f10a, ``make signoff-1g`` with ``--record``
     - SIGNOFF PASS, 28 passed
     - none; lock and record not applicable
     - +1.7
     - +5.0
     - 1.41
     - 0
     - Release 1.6: a lane busy until its tile is sent
   * - 27
     - 28
     - f91e143, ``signoff/mahogany_tgp.toml --release``
     - SIGNOFF PASS, 30 passed (lock and record among them)
     - none
     - +1.0
     - +5.0
     - 1.32
     - 0
     - Release 1.6: a lane busy until its tile is sent
   * - 28
     - 28
     - f91e143, ``signoff/mahogany_tgp_1g.toml --release``
     - SIGNOFF PASS, 30 passed (lock and record among them)
     - none
     - +1.7
     - +5.0
     - 1.41
     - 0
     - Release 1.6: a lane busy until its tile is sent
