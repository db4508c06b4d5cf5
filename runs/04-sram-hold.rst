SRAM input hold
===============

The SRAM inputs need up to 1.38 ns of hold in the slow Liberty, and the design
review's finding DR-11 asked for delay cells on the shared write-data trunk and
after each bank's multiplexer rather than at every pin.

Extraction in the checks
------------------------

The first final check read -0.97 ns of hold at the SRAM data pins. The
extraction had not reached the timer, so every net was timed without wire. The
checks now write the extraction to a SPEF and read it back. The same layout then
read +0.161 ns at the slow corner and +0.056 ns at the fast one.

Margin
------

With a hold margin of 0.1 ns on the placement's wires, sign-off read +0.029 ns at
the fast corner, on ``u_fill_ctrl.write_data[43]`` to bank 0 ``A_DIN[43]``, a bit
without a trunk delay cell. The fast corner's minimum RC took about 0.09 ns of
the estimate. The SRAM inputs now aim at 0.2 ns, the address and enables get
their delay cells at the SRAM pin after the bank multiplexer, and every other
path keeps 0.1 ns.

============  ===========  ==================  ====================  ===========  ==========
SRAM margin   trunk cells  cells at SRAM pins  repair (tree, route)  fast hold    slow setup
============  ===========  ==================  ====================  ===========  ==========
0.1 ns        68           17                  89, 71                +0.029 ns    +0.849 ns
0.2 ns        110          149                 45, 81                +0.097 ns    +0.981 ns
============  ===========  ==================  ====================  ===========  ==========

The RTL changed between these two builds (29,216 and 29,412 synthesized cells),
so the table compares the settings only roughly.

Result
------

On the routed layout of commit ``c8eda38`` there are 86 delay cells on the write
data trunk, 81 at the SRAM address and enable pins, 236 from hold repair after
the tree and 42 at the global route. ``checks/sram_hold.tcl`` reads, with
extracted parasitics:

=======  ==========  ==========
Pins     Slow        Fast
=======  ==========  ==========
A_DIN    +0.274 ns   +0.111 ns
A_ADDR   +0.322 ns   +0.134 ns
A_MEN    +0.420 ns   +0.130 ns
A_WEN    +0.669 ns   +0.244 ns
A_REN    +0.866 ns   +0.302 ns
=======  ==========  ==========

Sign-off's worst hold on the SRAM inputs is +0.065 ns at the fast corner, on
``u_fill_ctrl.write_data[62]`` to bank 0 ``A_DIN[62]``.
