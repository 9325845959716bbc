Release 1.4: timing views with the block's OCV
==============================================

Chip integration times each of the four instances from the block's Liberty
views. Release 1.4 writes new views for both grades, release 1.2 at 900 MHz
and the 1.0 GHz grade of release 1.3, in both modes and at SS, TT and FF, and
changes no layout. Both grades' final databases, netlists, GDS, LEF, SPEF and
SDC stay as released, and the released sign-off configurations, design files
and constraints keep their content.

What was wrong with the released views
--------------------------------------

The released views were written by ``write_timing_model`` from the
functional constraints without their drivers and loads. That gave four
faults:

* The model writer sets the derates aside, so every arc was nominal.
* Every input, ``clk`` included, had an ideal edge, and setup and hold were
  single values. The clock root buffer and each port's input buffer are
  slower at a slow edge, so a chip edge of 40 to 80 ps made the arcs
  optimistic by as much as the OCV.
* Each output had only its latest clock-to-output, so the chip had no figure
  for hold at the registers that take the block's outputs.
* Only ``func`` had a view, and it carried setup arcs on ``rst_n`` and
  ``ring_rst_n`` from the one-period bound on the resets (-258.9 and
  -79.8 ps at SS), which no chip check needs.

The new check (below) measures it. Run on release 1.2's released views, read
as both the late and the early view, against flow run 21's flat timing of
``func``, it fails at 2,304 of its points at SS, 2,300 at TT and 2,284 at
FF. The worst optimism of each port group, over the comparison's point and
the stated range:

.. list-table:: Released views of release 1.2, ``func``, worst optimism (ps)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - ``sym_valid``, ``sym_data``
     - 48.12
     - 38.35
     - 32.20
   * - ``sym_ready``
     - 45.70
     - 34.35
     - 27.38
   * - ``retry_valid``, ``retry_data``
     - 49.99
     - 36.71
     - 28.70
   * - ``retry_ready``
     - 39.50
     - 32.16
     - 26.61
   * - ``axis_tvalid``, ``axis_tdata``, ``axis_tkeep``, ``axis_tlast``
     - 43.61
     - 32.66
     - 25.89
   * - ``axis_tready``
     - 40.84
     - 33.16
     - 27.56
   * - ``ring_in_valid``, ``ring_in_data``
     - 36.63
     - 29.62
     - 24.47
   * - ``ring_out_valid``, ``ring_out_data``
     - 35.16
     - 26.29
     - 20.56
   * - ``ring_node_id``
     - 29.69
     - 24.58
     - 20.29
   * - ``scan_in[0]`` to ``[6]``
     - 32.61
     - 23.32
     - 17.81
   * - ``scan_in[7]``
     - 27.23
     - 22.67
     - 18.84
   * - ``scan_out[0]`` to ``[6]``
     - 46.64
     - 34.91
     - 28.12
   * - ``scan_out[7]``
     - 28.34
     - 21.06
     - 16.24

The worst points lie at the ends of the range: setup with a 5 ps clock edge
and an 80 ps data edge, outputs with an 80 ps clock edge and 46.08 fF. The
list of ports without arcs fails as well, because the released views have
setup arcs on both resets. ``shift`` had no view at all. The grade's views
were the same to within 0.1 ps at the ports (run record "Release 1.3").

How the views are built now
---------------------------

``write_timing_model`` cannot carry OCV, transitions or earliest outputs, so
the views are built from flat timing at the tables' points.
``views/measure.tcl`` times the routed block, one mode and corner a session,
on the final database and the corner's extraction, with the mode's own
constraints as sign-off reads them (OCV of 5 % on cells and nets and 10 % on
the SRAMs, the clock gates mended as in the flow) but without their input
drivers, output loads and clock uncertainty, which the chip supplies. At each
of 7 clock transitions, 7 data transitions and 7 loads (5 to 80 ps, 0.72 to
46.08 fF) it reads every input's setup and hold slack and arrival and every
output's latest and earliest arrival and transition. An input's setup is the
period less its required time, and its hold the required time of the hold
check, so each arc holds the late data path and the early capture clock for
setup and the reverse for hold. At the comparison's point (20 ps) every
value is also taken from the worst path itself, and the session fails if the
two differ by more than 0.05 ps or if a worst path is not a plain register
check. ``views/write_liberty.py`` then writes a late and an early Liberty file
per mode and corner.

Two findings shaped the script:

* OpenSTA keeps the reduced wire model of a net with the load that it was
  built with. A first version that changed ``set_load`` between points read
  ``sym_ready[1]`` at FF 6 ps early at 46.08 fF (301.41 ps against
  307.45 ps with the extraction read again), and the check found it. The
  script now reads the extraction again after each change of load.
* ``scan_en`` and ``test_mode`` are held by case analysis in both modes and
  have no port delay. In ``shift`` each is timed with its own case analysis
  removed and the other held, against ``clk`` and ``ring_clk`` in turn,
  because both reach registers of both clocks.

The resets have no arc in ``func``, since their only paths there end at the
synchronizers' clear pins under a path-delay bound. ``scan_in[0]`` to
``[6]`` have no setup arc in ``func``, where the constraints drop it.
``views/ports_without_arcs.tsv`` lists these with their reasons, and the
check fails on any other port without an arc.

The check after
---------------

``views/check.py`` times the routed block flat in each mode and corner by
path ends (``views/check_flat.tcl``), a method apart from the measuring
script's slacks, and reads the views through a wrapper around one instance
(``views/check_view.tcl``). On flow run 21 it passed for both grades, both
modes and every corner (``runs/timing/release_1_4_views_check.txt``):

.. list-table:: Views against flat timing with OCV, worst over the comparison's point and the range (ps)
   :header-rows: 1

   * - Grade
     - Mode
     - SS optimistic, pessimistic
     - TT optimistic, pessimistic
     - FF optimistic, pessimistic
   * - Release 1.2
     - ``func``
     - 0.07, 0.07
     - 0.05, 0.05
     - 0.05, 0.05
   * - Release 1.2
     - ``shift``
     - 0.13, 0.16
     - 0.11, 0.05
     - 0.08, 0.05
   * - 1.0 GHz grade
     - ``func``
     - 0.07, 0.07
     - 0.17, 0.05
     - 0.05, 0.05
   * - 1.0 GHz grade
     - ``shift``
     - 0.13, 0.16
     - 0.17, 0.05
     - 0.08, 0.05

Every output has its latest and earliest arc, and the ports without arcs
are exactly those of the list. The check failed, as it must, on the
released nominal views (above), and on a copy of a view with one setup
table moved 2 ps optimistic: ``sym_data[5]`` in release 1.2's ``func`` SS
view on flow run 21 (2.00 ps at all 28 points), and ``sym_data[1]`` in the
small committed case that CI runs.

The chip-level trial
--------------------

``views/trial.py`` writes a small chip around one instance: a launching
flip-flop of the chip on every input bit, a capturing flip-flop on every
output bit, a small clock tree from the chip's ``clk`` and ``ring_clk``, and a
BUFx12f of its own on each of the block's clock pins. It times the chip at SS
and FF in both modes, once with the views and once with the block's netlist
and extraction, with the chip's 5 % derate on the chip's own cells and nets
only (with the views, ``u_block`` gets no derate, as the log of each session
shows). The block's clock pins see 17 to 22 ps at SS and 9 to 12 ps at FF,
the data pins 15 to 50 ps, all inside the stated range. The worst
difference of a group's slack, views less flat, on flow run 21:

.. list-table:: Chip-level trial, release 1.2 (ps); the grade gives the same within 0.1 ps
   :header-rows: 1

   * - Mode, corner
     - Most optimistic setup
     - Most pessimistic setup
     - Most optimistic hold
     - Most pessimistic hold
     - Groups failing
   * - ``func`` SS
     - +3.6, symbol inputs
     - -3.5, retry outputs
     - +3.7, symbol ready
     - -2.9, retry ready
     - 11 of 16
   * - ``func`` FF
     - +2.5, symbol inputs
     - -2.6, retry outputs
     - +2.5, symbol ready
     - -2.4, retry ready
     - 7 of 16
   * - ``shift`` SS
     - +4.9, core reset
     - -3.5, retry outputs
     - +3.7, symbol ready
     - -3.0, core reset
     - 15 of 16
   * - ``shift`` FF
     - +3.0, core reset
     - -2.6, retry outputs
     - +2.5, symbol ready
     - -2.4, retry ready
     - 10 of 16

The trial fails. Every ``clk`` group is 1.7 to 4.9 ps optimistic in the
direction that a late block clock gives (input setup and output hold), and
the ``ring_clk`` groups about 1 ps. The cause is the clock pin's
capacitance: the view gives the whole ``clk`` port net, 14.42 fF of pins and
wire, as one lump, and the chip's BUFx12f is 23.03 ps into that lump but
19.60 ps into the routed net, whose resistance hides part of the wire. On
the earliest path to ``axis_tvalid`` the block's own arc agreed to 0.01 ps
(421.17 ps with the view, 421.16 ps flat), so the whole difference is the
chip's driver. The views' check cannot see it, because it sets the pins' transitions
directly, without a driver. The fix is for the next run: the clock pins'
capacitance as the load that a chip driver sees through the port wire, or
the port wire's delay in the arcs, then the trial again.

Two more findings of the trial are recorded but not judged. In ``shift``,
``scan_en`` launched on ``clk`` reaches ``ring_clk`` registers under the
crossing bound with ``-ignore_clock_latency``, which a view arc cannot
express: there the views are 75 ps optimistic at SS (578.4 against
503.5 ps) and 46 ps at FF. And the chip's outputs of the trial load the
block's outputs with 0.55 to 0.66 fF, below the stated 0.72 fF, so those
points are read by extrapolation.

The layout kept
---------------

``scripts/db_digest.py`` digested both final databases of flow run 21, a
build of commit 9821aa4 (tag ``release-1.3``), into
``runs/frozen/release_1_2.digest`` and ``runs/frozen/release_1_3.digest``.
Release 1.2's database there is built from the same inputs as at its own
commit 208dee3: between the two commits no flow, ECO or RTL file that feeds
it changed. A second build of 208dee3 itself was started and stopped twice
before its ECO, because two detailed routes at once left too little memory
for the measuring sessions. Flow run 21 also reproduced release 1.1's final
database exactly (``check-frozen``'s digest of flow run 14).
``make signoff`` now compares release 1.2's rebuilt database with its
digest (``check-release-1-2``), and ``make signoff-1g`` both grades', before
any sign-off run. The two digests share the connections and every wire, and
differ in the instances, where the grade's 500 cells have SLVT masters.

What failed or went unchecked
-----------------------------

* The chip-level trial fails on the ``clk`` pin's lumped capacitance
  (above). The views' fix and the trial's pass are still to come.
* The clean run of point 8 has not been made: one ``make signoff-1g``
  followed by ``make all`` from a fresh clone, the ``--release`` runs of both
  configurations, and the tag. No release figure comes from flow run 21.
* ``make all`` with the new targets has not run as one command; flow run
  21 ran the measuring script, the check, the trial and the loop table by
  hand on its databases, with the scripts as committed.
* TT is not part of the trial. The loop credits were not compared with
  OpenSTA's own reconvergence credit on a path through a chip.
* A ``scan_en`` launched on ``clk`` into ``ring_clk`` registers is bound by
  the crossing rule, which no view arc expresses (75 ps at SS).
* The check compares no output transition table and no pin capacitance.
  It shares two methods with the measuring script, the mended clock-gate
  library and the timing of ``scan_en`` and ``test_mode`` from a zero delay
  on one clock at a time, so an error in either would not show. Its small
  committed case has a synthetic flat table and does not exercise the flat
  side.

