Clean-clone run of commit 971e1a5, stopped
==========================================

The release run was started on a clean clone of commit 971e1a5, with ``build/``
empty and an empty HOME. It ran ``make NUM_CORES=8 signoff``. The flow rebuilt
both levels, and their final DEF files were byte for byte those of the build in
use (runs/signoff-6).

The partition's whole sign-off passed every check that ended: lock, size,
design, placement, structure, grid, antenna, crossings, equiv, parasitics,
electrical, corners, slack, rtl, clocks, constrained, exceptions, sdc, bench,
routing, coverage, macros, drc, lvs, power, ir and gatesim (24 of 24 items).

The run was stopped during the partition's mutant check, about 70 minutes
after it started, to free the machine for the recorded runs of the same
layouts. The top's whole run and the project checks of ``make signoff`` did not
run here, and ``--release`` was not run at either level.

This is not a release. Release 1.1 (commit b9a8971, runs/release-2) remains
the last release.
