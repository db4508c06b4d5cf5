ECO revision, first pass
========================

The ECO stage (``make eco``, commit ``25de183``) runs on the routed base
database of the flow of record. It moves the 67 fill data and handshake pins
to the south edge under the west strip, on Metal4 at a pitch of 3.36 um, with
``fill_data[0]`` westmost at 24.48 um from the die corner and ``fill_ready``
eastmost at 246.24 um. ``clk_fill`` and ``rst_fill_n`` stay on the west edge.

Pins alone or pins with their port cells
----------------------------------------

A trial that moved only the pins left the port nets running up to about 550 um
from the south pins to the old buffers near the west edge. The router found 29
antenna violations and added four diodes, and the inputs presented up to 78 fF
to the chip's drivers. Moving the single cell on each port net (54 hold cells,
12 input buffers and the output buffer of ``fill_ready``) into the bottom row
under its pin removed both.

==========================  ================  ====================
                            pins only         pins and port cells
==========================  ================  ====================
cells added, moved          4, 0              0, 67
nets routed again           67                134
antenna diodes              4                 0
input pin capacitance       6.7 to 78.2 fF    3.4 to 9.5 fF
fill inputs, setup (slow)   +3.095 ns         +3.117 ns
==========================  ================  ====================

The second column is kept. The stage takes about 5 s and repeats exactly. No
cell is added, resized or removed, none on a clock net moves, and the netlist is
the base's byte for byte. Router: 0 violations, 0 antenna violations.

Timing at the ECO budgets
-------------------------

From ``flow/eco_ports.tcl`` with the flow's extraction, one corner per session,
setup and hold in ns:

=========================  ==================  ==================
Port group (budget)        slow                fast
=========================  ==================  ==================
ld inputs (50%)            +0.901, +0.353      +2.390, +0.109
ld_cmd_ready (50%)         +2.214, +0.743      +2.924, +0.273
win_ready (55%)            +0.916, +0.518      +2.187, +0.173
win outputs (55%)          +1.511, +0.337      +2.430, +0.110
fill inputs (45%)          +3.117, +0.332      +4.336, +0.102
fill_ready (45%)           +4.279, +0.597      +4.821, +0.214
=========================  ==================  ==================

No repair was needed, because the base was built to the ECO's north targets.

Sign-off subsets
----------------

``signoff run signoff/lbuf_eco.toml --only
frozen,slack,electrical,clocks,routing,antenna,goals`` passed frozen, slack,
electrical, clocks, routing and antenna. Frozen found 0 cells added, 0 removed,
0 resized, 67 moved and 134 nets rerouted, with the clock tree, outline, logic and
ports unchanged. The goals check could not judge in that subset, since it
measures no bench or placement figure. With ``placement`` added, the 3% goal
read 0.18% of 37,199 placed cells.

In this pass the sdc check did not hold the ECO's north ports to 50% and
55%. A copy of the configuration that read the base's constraints (40% and
45%) still passed that check, because ``signoff/lbuf_eco.toml`` listed its
``ld_*`` and ``win_*`` entries after the included specification's limits, whose
entries match first and bind. That was the configuration's order, not a limit
of the command. The entries later moved to a limits file of the project's own
that is included first, and the probe then fails (run record ECO budgets in
sign-off).

Not run in this pass: the whole sign-off of the ECO, its DRC and LVS, power and
IR, and the hand-off views of the ECO revision.
