Release sign-off
================

Release 1.0 was signed off from a clean checkout of commit ``dbdbb14`` with::

    make signoff SIGNOFF_OPTIONS=--release

in a fresh clone whose build folder started empty. The target rebuilt the
base layout, ran the whole sign-off of ``signoff/lbuf.toml`` with the release
bars, every own check of the base, the ECO from the routed base, the whole
sign-off of ``signoff/lbuf_eco.toml`` with the release bars, the ECO's own
checks, and the views of both revisions. It ended with status 0 in 21
minutes on 15 cores.

::

    SIGNOFF PASS lbuf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lbuf_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: the command, the own checks and the views ended with status 0

Both reports have ``release`` set and nothing left out. The lock check ran and
passed in both. The record check passed in both: every figure equals its
value in ``runs/signoff.csv`` from ``full4`` and ``eco3``, so the layout is
rebuilt exactly.

================================  =========================================
Own check                         Result
================================  =========================================
``check-floorplan``               pass, 45.9% starting utilization
``check-reset-crossing``          pass, no path for any of the three resets
``check-scan``                    pass, all 8 chains shift their length
``check-xprop``                   pass
``check-idle-power``              pass, 8.4% of full load
``check-north-ports``             pass, every north group at the ECO budgets
``eco-checks``                    pass (scan, X, idle power 8.5%)
================================  =========================================

The 20 views other than the GDS are byte for byte those of the build in the
working checkout, which ``make release-sums`` wrote into
``runs/release-1.0.sha256``, and ``make release-check`` passes on both builds.
On a copy of the views with one character of ``eco/lbuf_typ.lib`` changed, it
fails::

    sha256sum: WARNING: 1 computed checksum did NOT match
    release-check: FAIL, a view differs from release 1.0 or is missing

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of the same
commit in 3 minutes 56 seconds.
