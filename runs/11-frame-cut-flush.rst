Frame cut and fill reset handshake
==================================

A second reading of the plan against the requirements gave five cases, entered
in the design review as DR-15 to DR-18 where they held. Three needed RTL
changes, made at commit ``5fc052c``, and the base and the ECO revision were
then closed again from the RTL. Commit ``767f71c`` added the directed tests.

Cause and fix
-------------

The fill reset cleared both sides of the fill FIFO asynchronously. Fill
control keeps its row counters and bank states through a fill reset, so it
could sample FIFO outputs that changed between its clock edges. Zero-delay
simulation never shows this, so ``make check-reset-crossing`` was written to
find it in the synthesized netlist. On the netlist of the earlier RTL it
fails:

::

    FAIL u_fill_fifo.g_entry[*].word[*] -> u_fill_ctrl.write_data[*]/D: 512 paths
    FAIL u_fill_fifo.read_binary[*] -> u_fill_ctrl.write_data[*]/D: 192 paths
    FAIL u_fill_fifo.read_gray[*] -> u_gate_write.u_cell/GATE: 4 paths
    check-reset-crossing: FAIL, 3079 paths from 533 fill-reset flip-flops into
    293 core registers, clock gates and SRAMs, 0 of the paths into synchronizer
    first stages

The FIFO's core side is now reset by ``rst_core_n`` alone. The fill reset sets
a flush request that crosses through ``lbuf_sync`` one flop ahead of the write
pointer, the core side clears its read pointer and acknowledges, and
``fill_ready`` waits for the acknowledge. The entries have no reset. The check
then passes, and its fault target, with the synchronizer exemption off, sees
the pointer, flush and hold-off synchronizers.

A fill reset that ends a frame early now sets ``FRAME_CUT`` (0x18) with the cut
frame's row count, and ``ld_cmd_ready`` stays low after that frame's last line
until the host clears the bit. A new width in a frame without end ends the
frame at the previous row, so no window holds rows of two widths. A new
height in a frame without end keeps the row count, as before, so that a front
end streaming from reset stays aligned.

The testbench's new checks fail on the earlier RTL where the behaviour changed
(the restart at a new width, the frame cut and its register, both fill reset
cases) and pass on the new RTL. The output buffer and the frame-end stall
checks pass on both, and damaged copies of the RTL (a head entry that does not
reload from the second entry, a load unit that reads ``BORDER`` from the live
tag) fail them.

Before and after
----------------

=================================  ================  ================
Figure                             ``c8eda38``       ``767f71c``
=================================  ================  ================
synthesized cells (flip-flops)     29,503 (5,939)    29,535 (5,991)
routed cells                       37,209            38,205
clk_core insertion, skew           1.880, 0.204 ns   2.172, 0.265 ns
setup, flow (slow)                 +0.212 ns (s/o)   +0.354 ns
hold, flow (fast)                  +0.065 ns (s/o)   +0.100 ns
ld inputs at the ECO budget        +0.900 ns         +0.096 ns
win inputs at the ECO budget       +0.916 ns         +0.450 ns
idle over full-load power          7.8%              8.4%
starting utilization               45.6%             45.8%
=================================  ================  ================

The clock tree came out about 0.3 ns later, because the tree builder clusters
the changed netlist differently. The load inputs lost most of their margin at
the ECO budget: the worst path from ``ld_cmd_start_px[5]`` to ``a_word`` runs
through a hold delay cell at the register, which hold repair put in for the
short path from the same port, while the load unit's leaf clock arrives after
the reference pin. It still passes in the flow and at sign-off.

Sign-off
--------

``full3`` is the whole run ``signoff run signoff/lbuf.toml --record`` and
``eco2`` the whole run ``signoff run signoff/lbuf_eco.toml --record``, both on
commit ``767f71c`` with the layouts of ``make layout`` and ``make eco
eco-gds``. They ran side by side in 30 minutes.

::

    SIGNOFF PASS lbuf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lbuf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ====================  ====================
Figure                          ``full3``             ``eco2``
==============================  ====================  ====================
setup slack (func, slow)        +0.387 ns             +0.098 ns
hold slack (fast)               +0.084 ns             +0.084 ns
clock latency, skew             2.061, 0.188 ns       2.061, 0.188 ns
static IR drop, VSS             0.074%                0.074%
power, workload (typical)       57.63 mW              57.70 mW
coverage, lines and branches    100%, 99.3%           100%, 99.3%
mutants caught, all, control    27 of 30, 19 of 20    27 of 30, 19 of 20
cells moved (frozen check)                            67 of 38,195
DRC markers                     0                     0
==============================  ====================  ====================

The base's worst setup path runs from the load unit's read-address register
into the strip controls, and the ECO's from ``ld_cmd_start_px[5]`` to the
read-address register at the 50% budget. The worst hold path of both runs from
``write_select[6]`` into bank 6's SRAM. The ECO moved 69 cells in the flow, the
67 port buffers and two antenna diodes, and the frozen check counts the 67.

The mutant check has one new survivor, a second stage of the fill-side
synchronizer of the flush acknowledge that is never reset. The stage is still
clocked, and the FIFO's fill-side reset lasts two fill edges after the pin
rises, so the cleared first stage reaches it before the reset ends and no port
can show it in functional mode. The testbench check of a second fill reset as
the first flush ends, added after ``full3``, passes on the RTL and on the
mutant.

``make check-floorplan``, ``check-reset-crossing``, ``check-scan``,
``check-xprop``, ``check-idle-power`` (8.4%) and ``check-north-ports`` pass on
the base layout, and ``make eco-checks`` (idle power 8.4%) on the ECO layout.

Not done
--------

The Murphi models were not changed. The message model still lets the width
change at every row of a frame, which covers more orders than the design now
produces. The ``FRAME_CUT`` count's saturation at 65,535 rows and a clear in
the same cycle as a new cut are not tested.
