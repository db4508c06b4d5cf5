ECO budgets in sign-off
=======================

The ECO revision moves the load commands to 50% and the window bus to 55% of
the core period. Its configuration, ``signoff/lbuf_eco.toml``, listed these
port entries after the specification's limits that it includes. The sdc check
binds the first entry that matches a port, so the base budgets (40% and 45%)
bound, and a configuration that read the base's constraints passed the check.
That was the order of the configuration. The ECO entries now stand in
``signoff/lbuf_eco.limits.toml``, a limits file of the project's own without
``against``, and the configuration includes it first::

    include = ["signoff/lbuf_eco.limits.toml", "signoff/lbuf.limits.toml"]

``signoff lock`` still passes, since the locked file is unchanged.

Probe
-----

Both runs read the routed ECO layout of commit ``767f71c`` with ``signoff run
... --only sdc``. The probe is a copy of ``signoff/lbuf_eco.toml`` in
``build/probe/`` whose functional mode reads ``constraints/func.sdc`` (base
budgets) instead of ``constraints/eco_func.sdc``. Signoff version 1.6d.

=========================  ====================  ==================
Configuration              Functional SDC        sdc check
=========================  ====================  ==================
``signoff/lbuf_eco.toml``  ``eco_func.sdc``      pass
probe                      ``func.sdc``          fail
=========================  ====================  ==================

The probe's report lines::

    fail input_delay/func: ld_cmd_run_start, ld_cmd_start_px[0], ld_cmd_start_px[10]
      and 10 more: [0, 2.92] ns against the mean clock arrival at slow_1p08V_125C
      (min at most 0, max at least 3.6495); win_ready: [0, 3.285] ns against the
      mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.01445)
    fail output_delay/func: ld_cmd_ready: [0, 2.92] ns against the mean clock
      arrival at slow_1p08V_125C (min at most 0, max at least 3.6495);
      win_data[0], win_data[1000], win_data[1001] and 1150 more: [0, 3.285] ns
      against the mean clock arrival at slow_1p08V_125C (min at most 0, max at
      least 4.01445)
    SIGNOFF FAIL lbuf_eco_probe (not signed off): 0 passed; failed: sdc

and the ECO configuration's::

    pass input_delay/func: holds at 3 corners
    pass output_delay/func: holds at 3 corners
    SIGNOFF PARTIAL lbuf_eco (not signed off): 1 passed

The earlier statement in the README, the ECO notes and the record of the ECO's
first pass, that the command could not hold the ECO budgets, is withdrawn.
