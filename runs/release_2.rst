release_2: the release run of release 1.1
==========================================

release_2 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of fc9f662, beside the locked limits, with an empty HOME and ``build/`` a
link to an empty folder. It built release 1.0's layout and views (about
seven minutes), applied the ECO and built the views of release 1.1 (about
five), ran the sign-off command on the ECO configuration with four jobs and
then the project's checks on the ECO layout, in about 110 minutes in all.
Its verdict line is::

   SIGNOFF FAIL figbird_wde_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

The failing items::

   FAIL  rebuilt      4 of 6 items passed, 8 s
           fail views/eco1/figbird_wde_func.sdc: differs from build/eco1/views/figbird_wde_func.sdc
           fail views/eco1/figbird_wde_shift.sdc: differs from build/eco1/views/figbird_wde_shift.sdc

The files differ in their first line only. The committed ones name
``ae30593507ed-modified``, the header of the working build in which they
were first made, before the ECO's sources were committed; the rebuilt ones
name 8f4f313, the last commit of those sources. The working build had
rebuilt the LEF and Liberty views after that commit, which follow the final
database, but not the SDC views, whose rule follows only the constraint
files, and the stale copies were committed. The SDC files built by
release_2 are committed since, and ``signoff run
signoff/figbird_wde_eco1.toml --only rebuilt`` on them passes 6 of 6. A full
release run of the corrected commit is still to be made.

release_2b is ``make signoff-1.0 SIGNOFF_FLAGS=--release`` in the same
checkout, started once the first had built release 1.0's views, so both
sign-off runs shared the machine with four jobs each::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

in 95 minutes

Every project check passed in both (``reports``, ``handoff``,
``scan-shift``, ``reset-x``). The record check of release_2 found every main
figure within 2% of ``runs/signoff.csv`` (18 of 18), and its figures are
those of signoff_eco_1: setup +23.2 ps at SS, hold +1.2 ps at FF, power
185.2 mW, ``FIGURE failed_read_bytes`` 1,024.
