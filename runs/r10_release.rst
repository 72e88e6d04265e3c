Release 1.0 runs
================

Two runs judged the sources of commit ``01ebf6a`` for release 1.0. Later commits change
documents, records, a script in the tool folder and the solver check (``make check-solver``
also holds the fixed schedule since commit ``5b4b8e0``). The sign-off command reads none of
these, and the changed solver check passed on the same RTL.

Release bars
------------

Run release1 applied the release bars to the layout of run full5, in the working folder::

    signoff run signoff/getxo_ete.toml --release -j 6

It passed every check, the record check among them, with the same figures as full5::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_latency_cycles=18763 synth_cells=50253 die_area_um2=22151 core_area_um2=20647
      cell_area_um2=7863.6 wire_length_um=3.2849e+05 power_mw=66.444 period_ns=0.889
      setup_slack_ns=0.025945 hold_slack_ns=0.011203 timed_endpoints=33162 exceptions=2
    SIGNOFF PASS getxo_ete: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run has ``release`` set and nothing left unrun. The DRC deck judged 50 of
the die's 247 windows, as in full5.

From a fresh clone
------------------

Run fresh1 cloned the repository into a new folder, with no ``build/`` at all, and ran
``make signoff``. That rebuilt synthesis, layout and views, ran the sign-off command, wrote the
views' sign-off record, and ran the own checks and the view checks. It took 34 minutes 49
seconds on this machine, with the release run and one other job beside it.

* Sign-off: ``SIGNOFF PASS getxo_ete: 29 passed``, with the record check within 2% of
  ``runs/signoff.csv`` on all 15 figures. Every figure printed equals full5's.
* The rebuilt DEF and synthesized netlist have the same SHA-256 as the layout of full5. The GDS
  differs, as the merge writes its own time stamp into the file.
* ``make checks``: every check passed (SLVT, pin order, utilization, stall reach, inlier
  latency, solver cycles at 198 of 200, scan shift, four-state reset run).
* ``make views-check``: the record, LEF, timing model and constraint checks and the shift of
  the hand-off netlist passed.

The CI test command (``.ci/run``) ran in a third fresh clone of the same commit with an empty
``HOME`` and passed 10 of 10 steps in 8 minutes 26 seconds. A DRC draw of other windows
(``--seed``) was not run for the release.
