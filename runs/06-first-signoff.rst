First full sign-off
===================

``full1`` is the first whole sign-off run, ``signoff run signoff/lbuf.toml``, on
the routed layout that ``make layout`` builds from commit ``c8eda38``, with the
shift-mode constraints of commit ``696abb6`` and the sign-off configuration of
commit ``f6585d4`` before its crossing entries. It took 27 minutes, 23 of them
in DRC with the kit's extra rules.

Verdict
-------

::

    SIGNOFF FAIL lbuf (not signed off): 28 passed; failed: crossings, record;
    not applicable: frozen, rebuilt, levels, faults

Every check of function, timing, layout and the decks passed. Two failed:

- ``crossings``: 796 crossings had no entry in the configuration.

  ::

      fail unlisted/func: 796 crossings with no [[crossing]] entry: rst_core_n
      (asynchronous) to u_reset_fifo_fill.release_chain[1] (clk_fill), ...

  The drafts matched the design's schemes: two-flop synchronizers on the FIFO's
  Gray pointers, the hold-off level and the register link's request and done
  levels; FIFO words and the register request's held fields qualified by those
  synchronizers; and the three resets into their synchronizers. Commit
  ``f6585d4`` lists them with their reasons, the resets for the functional mode
  only.

- ``record``: ``runs/signoff.csv`` had no row yet. It is written by a run with
  ``--record``.

Figures
-------

================================  ==================  ============
Figure                            Value               Limit
================================  ==================  ============
setup slack, func slow            +0.212 ns           0
setup slack, func typical, fast   +2.434, +2.924 ns   0
setup slack, shift slow           +2.964 ns           0
hold slack, func fast             +0.065 ns           0
hold slack, func slow             +0.317 ns           0
clock latency (slow)              1.821 ns            3.0 ns
clock skew                        0.141 ns            0.6 ns
clock slew (typical)              56 ps               150 ps
port skew                         0.044 ns
static IR drop                    0.05%               3%
power, workload (typical)         56.97 mW
router violations                 0                   0
DRC markers                       0                   0
lines, branches covered           100%, 99.2%         90%
mutants caught                    90%, 95% (control)  85%, 70%
synthesized cells                 29,493              96,000
die area                          3,368,570 um2
utilization                       48.4%
================================  ==================  ============

The power check ran the workload on the final netlist and the static drop was
computed with the grid fed at every TopMetal1 pin shape of the block, which is
where the chip joins it. DRC did not check density, which the block leaves to
the chip's fill.

The mutant check passed its bars with four survivors. The testbench then
caught one of them (a bypassed reset synchronizer, commit ``985feb9``), and the
specification's section on known limits gives the reason why no port shows the
other three.
