150 MHz grade sign-off
======================

``grade1`` is the whole run of ``signoff run signoff/lbuf_150.toml`` on the
grade's layout of commit ``7d8e6ea``, with the global route repair of commit
``72d4af1``. It took 62 minutes on 15 cores, 55 of them in ``drc``, whose
front-end deck ran on one thread for 3,326 s. Every check of the design, the
layout and the decks passed, and one fault of the design was not caught::

    PASS  slack        36 of 36 items passed, 156 s
    PASS  lvs          10 of 10 items passed, 846 s
    PASS  drc          3 of 3 items passed, 3326 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  faults       8 of 9 items passed, 193 s
            fail full_during_flush: no item of bench:run/test=reset_fill went
            from pass to fail
    SIGNOFF FAIL lbuf_150 (not signed off): 30 passed; failed: faults;
      not applicable: frozen, rebuilt, levels

==============================  ======================  ==================
Figure                          Base (``full4``)        Grade (``grade1``)
==============================  ======================  ==================
core period                     7.299 ns                6.666 ns
worst setup (recovery), slow    +0.066 ns               +0.392 ns
worst setup of a data path      +0.223 ns               +0.541 ns
worst hold, fast                +0.076 ns               +0.067 ns
power, typical, workload        58.12 mW                60.40 mW
cells, sign-off count           29,951 synthesized      29,676 synthesized
cell area                       680,600 um2             676,042 um2
line time, first strip          258 and 7 cycles        258 and 7 cycles
==============================  ======================  ==================

The record check passed: a run of the same configuration with ``--record``
and the checks that give the main figures wrote the grade's 19 figures to
``runs/signoff.csv`` before ``grade1`` reached that check.

The uncaught fault
------------------

``full_during_flush`` brings back the bug of finding DR-22: the fill FIFO's
full flag follows the pointers while the flush is requested. The bench's
check (fill reset shorter than a fill period with the read pointer at 8)
catches it at 7.299 ns, and no check of the bench can at 6.666 ns, because
the race cannot happen at the grade's clocks. A fill reset sets the flush
request at once. The core side clears its read pointer at its third edge
after that, at most 3 x 6.666 = 20.0 ns later. The fill side leaves reset two
fill edges after the pin rises and samples the read pointer at the next edge,
so the stale pointer could reach the full flag only from a sample taken more
than 20 ns plus the pulse width after the reset fell, by which time it is
clear. At 7.299 ns the core side can take up to 21.9 ns, which leaves the
window of up to 1.9 ns that the bench's check aims at.

With the core clock stopped, the core side cannot clear the pointer at any
period. The bench beside the locked testbench, ``tb/lbuf_flush_tb.sv``, stops
``clk_core`` with the read pointer at 8, pulses the fill reset with a word
waiting, and then reads ``OVERFLOW``, which the interface document requires
to stay 0 after a fill reset of any length. ``make check-flush-hold`` runs it
at the configuration's core period, and ``signoff/lbuf_150.toml`` names it for
this fault. The base and ECO configurations keep the bench's check, which
catches it at their clock.

``signoff run signoff/lbuf_150.toml --only faults`` at commit ``0c8be1a``
then caught all nine::

    PASS  faults       9 of 9 items passed, 302 s

``make check-flush-hold`` passes on the RTL at 7.299 and 6.666 ns and fails in
all eight rounds at both with the fault's patch applied. It also catches
``flush_without_ack``. The bench runs on the RTL only, with zero delays.
