Flow timing against sign-off's
==============================

The base of release 1.2 read +0.485 ns of setup at sign-off, and the final
stage of the flow gave +0.553 ns. The two worst slacks agreed by chance, on
different endpoints. On sign-off's worst path, the strip controls into the
output buffer, the flow gave +1.263 ns against +0.485 ns, and single endpoints
differed by up to 1.53 ns (21% of the 7.299 ns core period). In shift mode
the worst setup slack was 1.465 ns too high. ``make timing-correlation`` now
times a final layout as the final stage does and compares every endpoint with
sign-off's reports of the same layout. All comparisons below are on the routed
base of release 1.2 against its sign-off run, which was not run again.

The new timing setup sits behind one setting, ``signoff_rc``. It is off for the
released revisions (base, ECO revision, metal fix and 150 MHz grade), because
release 1.2.1 is signed off on their layouts and ``make release-check`` holds
their views, hand-off SPEFs included, to the checksums of release 1.2. A new
layout, such as the lbuf_4k derivative, is to turn it on in its own settings.

Cause
-----

Both timers read the same cell and SRAM libraries, the same constraints, the
5% derates and the uncertainties. With sign-off's own SPEFs read into the
flow's two-corner session, every endpoint other than a port lay within
0.024 ns of sign-off's setup slack, so neither the shared session nor the clock
propagation matters. The functional mode as the flow reads it, with scan enable
free, timed the same 19,339 setup and 19,317 hold endpoints as sign-off. The
difference came from the wires:

- The final stage timed the estimate from the global routes, not the routed
  wires.
- The flow's extraction, which the clock tree and SRAM hold checks use, is
  nominal. Sign-off extracts with the same rules and takes 1.12 times the
  capacitance at the slow corner and 0.88 times at the fast corner.
- The platform's RC script gives each via a tenth of the technology LEF's
  resistance (2 ohm against 20 on Via1 to Via4), and its ``set_layer_rc -via``,
  given without a corner, writes that value into the database, where
  extraction reads it. Every database of release 1.2 carries it. Sign-off
  extracts at the LEF's values. On two-pin nets the flow's resistance was
  0.165 of sign-off's (median of 18,437 nets).

Each step on the functional mode, as worst slack in ns with the difference
from sign-off's, and the largest difference at any setup endpoint at the slow
corner:

==============================================  ===============  ===============  ===============  ===============  =======
Wires of the flow's timing                      Slow setup       Slow hold        Fast setup       Fast hold        Largest
==============================================  ===============  ===============  ===============  ===============  =======
global-route estimate (final stage of 1.2)      +0.553 (+0.068)  +0.308 (-0.001)  +2.849 (-0.028)  +0.101 (+0.013)  +1.531
extracted, nominal, vias of the database        +0.837 (+0.352)  +0.300 (-0.009)  +2.896 (+0.019)  +0.090 (+0.002)  +0.540
extracted, 1.12 and 0.88, vias of the database  +0.424 (-0.061)  +0.306 (-0.003)  +2.914 (+0.036)  +0.087 (-0.001)  -0.160
extracted, 1.12 and 0.88, LEF vias (kept)       +0.375 (-0.111)  +0.281 (-0.029)  +2.872 (-0.005)  +0.086 (-0.001)  -0.209
sign-off's own SPEFs                            +0.486 (+0.001)  +0.305 (-0.005)  +2.884 (+0.007)  +0.086 (-0.002)  -0.168
sign-off                                        +0.485           +0.309           +2.877           +0.087
==============================================  ===============  ===============  ===============  ===============  =======

The third row is closer than the kept one only because two errors cancel: its
vias are too weak and the flow's extraction reads a little more capacitance
than sign-off's (below).

Fix
---

``rc_corner_scale`` in the settings holds sign-off's factors, 1.12 for the slow
corner and 0.88 for the fast one. ``read_rc`` replaces the plain ``source`` of
the platform's RC script: it runs the script with every ``set_layer_rc`` and
``set_wire_rc`` set at each corner, capacitance times the corner's factor, so
the estimates of every stage that reads the constraints take it. A session
with the slow views alone takes the slow factor. Set at a corner, the script's
via values no longer reach the database. ``stage_parasitics`` sets each cut
layer of the database back to the LEF's resistance, extracts once at nominal,
keeps ``lbuf.spef`` and reads a copy for each corner with the capacitance unit
scaled (``lbuf_slow.spef``, ``lbuf_fast.spef``). The estimates keep the
script's via values, since the LEF's made the global-route estimate no closer
to sign-off.

The final stage now times the extracted wires and reads its constraints again
after them, so that the port delays count from the extracted tree. The ECO
stage takes ``read_rc``, the hand-off parasitics are extracted with the LEF's
vias and take the factors from the settings, and the north port check and the
ECO port budgets read the SPEF of their corner.

All of this applies only with ``signoff_rc`` set to 1. The settings keep it at
0, and ``SIGNOFF_RC`` in the environment may set it for a script that builds
nothing, such as the comparison. At 0 every procedure and stage runs as in
release 1.2: ``read_rc`` sources the platform's RC script, the views are read
without keeping the via resistance, ``stage_parasitics`` extracts with the
database's vias and reads the nominal SPEF, the final stage times the
global-route estimate, and the hand-off parasitics, the ECO stage, the ECO port
budgets and the north port check read what they read before. The hand-off
factors of 1.12 and 0.88 now come from ``rc_corner_scale`` in both cases, with
the same text in the SPEF headers. Stage stamps hash files and not the
environment, so a layout turns the setting on in a settings file that its
stamps include, never with ``SIGNOFF_RC``.

Result
------

``make timing-correlation`` times the layout with ``signoff_rc`` at 1, flow
against sign-off::

    PASS func slow setup: flow 0.375 ns, sign-off 0.485 ns, difference -0.111 ns (-1.5% of 7.299 ns, limit 0.146 ns)
    PASS shift slow setup: flow 0.860 ns, sign-off 0.962 ns, difference -0.102 ns (-1.4% of 7.299 ns, limit 0.146 ns)
    timing-correlation: PASS, all 8 worst slacks within 0.146 ns of sign-off's

Worst slacks in ns, before (``signoff_rc`` 0, as the released revisions time
their final layout) and after (``signoff_rc`` 1), with the difference from
sign-off's in percent of the core period (limit 2%, 0.146 ns). The target
gives the before column with ``CORRELATION_SIGNOFF_RC=0``, where it fails on
both shift-mode setup slacks:

=====  ======  =====  ========  ======  ==========  ======  ==========
Mode   Corner  Check  Sign-off  Before  Difference  After   Difference
=====  ======  =====  ========  ======  ==========  ======  ==========
func   slow    setup  +0.485    +0.553  +0.9%       +0.375  -1.5%
func   slow    hold   +0.309    +0.308  -0.0%       +0.281  -0.4%
func   fast    setup  +2.877    +2.849  -0.4%       +2.872  -0.1%
func   fast    hold   +0.087    +0.101  +0.2%       +0.086  -0.0%
shift  slow    setup  +0.962    +2.427  +20.1%      +0.860  -1.4%
shift  slow    hold   +0.309    +0.308  -0.0%       +0.281  -0.4%
shift  fast    setup  +4.910    +5.146  +3.2%       +4.877  -0.4%
shift  fast    hold   +0.087    +0.101  +0.2%       +0.086  -0.0%
=====  ======  =====  ========  ======  ==========  ======  ==========

The largest difference at any endpoint fell from 1.53 ns to 0.21 ns (2.9% of
the period). Sign-off's ten worst setup endpoints of the functional mode at the
slow corner and the flow's, in ns:

===============================================  ========  ======  ======  ==========
Endpoint                                         Sign-off  Before  After   After less
                                                                           sign-off
===============================================  ========  ======  ======  ==========
u_fill_ctrl.write_select[2]$_DFF_PP0_/D          +0.584    +0.553  +0.375  -0.209
u_out_buffer.g_entry[0].strip[43]$_DFF_PP0_/D    +0.485    +1.263  +0.413  -0.072
u_out_buffer.g_entry[0].strip[1146]$_DFF_PP0_/D  +0.550    +1.606  +0.461  -0.089
u_out_buffer.g_entry[0].strip[1134]$_DFF_PP0_/D  +0.536    +1.570  +0.479  -0.056
u_out_buffer.g_entry[0].strip[930]$_DFF_PP0_/D   +0.586    +1.648  +0.485  -0.101
u_out_buffer.g_entry[0].strip[1064]$_DFF_PP0_/D  +0.553    +1.618  +0.498  -0.055
u_out_buffer.g_entry[0].strip[41]$_DFF_PP0_/D    +0.628    +1.616  +0.544  -0.085
u_fill_ctrl.bank_last[7]$_DFFE_PP0P_/D           +0.655    +1.056  +0.569  -0.086
u_out_buffer.g_entry[0].strip[45]$_DFF_PP0_/D    +0.629    +1.345  +0.585  -0.044
u_out_buffer.g_entry[0].strip[1065]$_DFF_PP0_/D  +0.671    +1.671  +0.608  -0.062
u_out_buffer.g_entry[0].strip[1070]$_DFF_PP0_/D  +0.669    +1.505  +0.619  -0.050
===============================================  ========  ======  ======  ==========

The hold endpoints of the fill FIFO, sign-off's worst at the fast corner
(``u_fill_fifo.g_entry[6].word[2]`` +0.087 ns), now read within 0.003 ns of
sign-off's. The report of each clock, mode and corner with the worst
endpoints of both sides is ``build/correlation/table.rst``.

The fault target times the same layout at nominal capacitance, the setup
before this change, and must fail::

    FAIL func slow setup: flow 0.795 ns, sign-off 0.485 ns, difference +0.310 ns (+4.2% of 7.299 ns, limit 0.146 ns)
    FAIL shift slow setup: flow 1.322 ns, sign-off 0.962 ns, difference +0.360 ns (+4.9% of 7.299 ns, limit 0.146 ns)
    FAIL shift fast setup: flow 4.692 ns, sign-off 4.910 ns, difference -0.218 ns (-3.0% of 7.299 ns, limit 0.146 ns)
    timing-correlation-fault: the comparison failed the nominal capacitance, as it must
    FAIL missing report: 0 sign-off timing folders of shift at the slow corner under build/correlation/faults/signoff/timing/shift
    timing-correlation-fault: the comparison failed the missing shift reports, as it must

What still differs
------------------

- The router's extraction reads 2.0% more capacitance than sign-off's on the
  same layout (median per net +3.1%, clock nets +12%), with the same rules and
  equal resistance. The flow therefore reads less slack than sign-off, by up
  to 0.209 ns at ``write_select[2]``, where a ``nor2_1`` drives 183 fF at a
  2.33 ns slew against sign-off's 172 fF and 2.19 ns. Its coupling, context
  and exactness options changed nothing. Factors of 1.098 and 0.863, which
  take the 2% out, brought the worst setup slack to -0.033 ns from sign-off's
  but made single endpoints optimistic by up to +0.143 ns, and were not kept.
- The port delays count from the register nearest the mean clock arrival.
  Sign-off's port delay procedures, in the router's session, count the ten SRAM clock pins as
  sinks of the tree (5,392 against sign-off's 5,382), which moves the mean by
  0.2 ps and picks another register. With sign-off's own SPEFs, output port
  slacks still differed by up to 0.17 ns, on setup and hold alike. Those
  procedures belong to sign-off and are not changed here.
- Only the base at 137 MHz was compared. The ECO revision, the grade and the
  metal fix were not, nor the typical corner, which the flow does not time.
- With ``signoff_rc`` on, the estimates at placement and global routing take
  the corner factors, but they were not compared with sign-off. The
  global-route estimate missed sign-off by up to 1.5 ns at single endpoints of
  this layout, and the route stage still decides on it.

Released revisions, setting off
-------------------------------

With ``signoff_rc`` at 0 the stage scripts ran on the released databases of
release 1.2 in a scratch build folder, and their outputs were compared byte for
byte with the released ones. Nothing differed:

==========================================================  =======================================================
Run at ``signoff_rc`` 0                                     Compared with release 1.2
==========================================================  =======================================================
final stage on the routed base                              DEF, netlist, database and all 16 reports equal
clock tree and SRAM hold checks on that final layout        ``lbuf.spef`` and ``sram_hold.rpt`` equal, both PASS
north port check on that final layout                       all 8 reports equal, PASS
ECO stage on that final layout                              DEF, netlist, database, both SPEFs and 19 reports equal
ECO port budgets, slow and fast                             both reports equal, log equal but for tool lines
metal fix final stage on the released spliced DEF           DEF, netlist, database and 9 reports equal
clock tree and SRAM hold checks on the metal fix            ``lbuf.spef`` and ``sram_hold.rpt`` equal, both PASS
hand-off views of all four revisions                        40 of 40 equal to ``runs/release-1.2.sha256``
==========================================================  =======================================================

The hand-off views were made by the parasitics, abstract and timing model
scripts from each revision's released final database. The base's netlist and
pin table came from the new final stage. The other revisions' netlists are
copies of their released ones, and their pin tables came from the released
DEFs. ``make release-check`` and a full ``make layout`` were not run. Because
the settings and the shared procedures changed, every stamp changes, and the
next build starts again from synthesis. Synthesis, placement, the clock tree
and routing were not run at this commit, so that rebuild of the released
revisions was not checked.

Base with the setting on
------------------------

The final stage ran with ``SIGNOFF_RC=1`` on the routed database of release 1.2
in a scratch folder. Its DEF and netlist were the released ones byte for byte,
its database differs by the via resistance that it now stores, and it reported
slow +0.375 and +0.281 ns, fast +2.872 and +0.086 ns. The hand-off parasitics
extracted from the released final database at the LEF's vias differ from
release 1.2's, and the hand-off constraints then name other reference
registers for 2,652 port delays. The clock tree, SRAM hold and north port
checks ran on the new final layout with the setting on and passed:

======================================  ============  =========
Figure                                  Release 1.2   New setup
======================================  ============  =========
clk_core insertion, slow                2.075 ns      2.204 ns
clk_core skew, slow                     0.215 ns      0.203 ns
SRAM ``A_DIN`` hold, fast               +0.188 ns     +0.163 ns
SRAM ``A_ADDR`` hold, fast              +0.257 ns     +0.224 ns
north ``ld`` inputs at the ECO budgets  +0.786 ns     +0.733 ns
======================================  ============  =========

The ECO stage, the ECO port budgets, the timing classes and the metal fix's
final stage were not run with the setting on. No layout was built with it.

Runs
----

The comparison and its fault target ran with 4 threads against the released
base and its sign-off run, with ``BUILD_DIR`` set to a scratch folder::

    make timing-correlation THREADS=4 CORRELATION_LAYOUT=/var/cache/lbuf-build/final \
      CORRELATION_SIGNOFF=/var/cache/lbuf-build/signoff/lbuf
    make timing-correlation THREADS=4 CORRELATION_SIGNOFF_RC=0 CORRELATION_DIR=$BUILD_DIR/correlation_rc0 \
      CORRELATION_LAYOUT=/var/cache/lbuf-build/final CORRELATION_SIGNOFF=/var/cache/lbuf-build/signoff/lbuf
    make timing-correlation-fault THREADS=4 CORRELATION_LAYOUT=/var/cache/lbuf-build/final \
      CORRELATION_SIGNOFF=/var/cache/lbuf-build/signoff/lbuf

The tables of both settings, ``table.rst`` in each folder, equal those from
which the before and after columns above were taken, apart from the line that
names the folder. The stage scripts ran in the router with their thread count
held at 4, apart from the clock tree and SRAM hold checks of the base at
``signoff_rc`` 0, which took the settings' 8 threads.

=============================================================  ===============================  =====
Run                                                            Result                           Time
=============================================================  ===============================  =====
``make timing-correlation``                                    PASS, 8 of 8 worst slacks        30 s
``make timing-correlation CORRELATION_SIGNOFF_RC=0``           FAIL on both shift setup slacks  18 s
``make timing-correlation-fault``                              both faults fail as they must    33 s
final stage, setting off                                       as released                      14 s
base hand-off parasitics, setting off                          as released                      15 s
other hand-off parasitics and every abstract and model, off    as released                      4 min
clock tree and SRAM hold checks, base, setting off             PASS, as released                37 s
north port check, setting off                                  PASS, as released                68 s
ECO stage and its port budgets, setting off                    as released                      36 s
metal fix final stage and its checks, setting off              as released                      24 s
final stage and base hand-off parasitics, setting on           see above                        33 s
clock tree, SRAM hold and north port checks, setting on        PASS                             95 s
=============================================================  ===============================  =====
