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

RESULTS_BEFORE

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

RESULTS_AFTER
