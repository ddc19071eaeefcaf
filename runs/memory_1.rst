Run memory_1: memory of the release run's jobs
==============================================

The run measures the jobs of ``make signoff`` one at a time, on the build
of run closure_7 (release 1.2), to schedule the release run within 40 GB of
memory on a machine with 47 GB and no swap (derivative review D3). Each job
ran under scripts/release_job.py, which sums the proportional resident and
swapped memory (Pss and SwapPss) of the job's whole process tree every 5 s
and records the peak with the three largest processes at that moment. The
derivative's flow ran beside the measurements on other cores.

Results
-------

The records (build/memory_probe/memory.log) read:

.. code-block:: text

   MEMORY signoff-r133m              peak   20.8 GB at   1742 s of   3883 s, status 0
   MEMORY own-checks-r133m-tools     peak    1.9 GB at     51 s of    348 s, status 0 (largest: verilator_bin 0.9, python3 0.3, cc1plus 0.3)
   MEMORY signoff-r133m-j3           peak   16.5 GB at   2486 s of   5656 s, status 0 (largest: python3 7.4, openroad.bin 3.6, klayout.bin 3.6)

The first is ``signoff run signoff/bsf_chip_133m.toml -j 5``, the third the
same at ``-j 3``, both SIGNOFF OPEN with 30 checks passed (routing, the tool
row, open), as in run closure_7. The sign-off's own process holds 7.4 GB for
the whole run. The second is r133m's scan shift, four-state reset, static
IR and clock checks on its final database, the tools of its own checks,
run directly rather than through make, since make would first have rebuilt
the ECO chain of this build. The router's own peak in every ECO and routing
session of the one-lane build is 5.1 GB (``peak =`` in the logs).
r133m's function checks were not measured.

Schedule
--------

Run closure_7 ran the five sign-offs at five threads, r133m's ECO and the
checks side by side: five sign-offs alone need about 104 GB at their peaks,
and the run peaked at 67 GB only because the peaks did not meet. The
Makefile now gives each sign-off 17 GB of a 34 GB pool, each own-check job
2 GB and r133m's function checks 8 GB (not measured), and keeps 6 GB for the
serial ECO path, which takes no share. Two sign-offs at three threads fill
the pool, so the checks run after them. ``make release-schedule`` checks the
shares against the peaks above and the budget, and its bad target fails on
closure_7's schedule and on a share below a measured peak.

At three threads a sign-off took 94 min alone against 65 min at five. With
the serial path of run closure_7 (the base's flow ready at 84 min, r133m's
ECO at about 158 min) and two sign-offs at a time, the release run is
estimated at about 5.5 hours, above the aim of five. The memory record of
the next release run gives the measured peak and time. That run has not
been made.
