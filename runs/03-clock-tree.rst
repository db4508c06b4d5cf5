Clock tree
==========

These runs set the leaf size of the clock tree, balanced the SRAM clock pins
with the flip-flops and placed the three root clock gates of ``clk_core``.

Leaf size
---------

At its defaults the tree builder filled leaves to 8 sinks (543 of 720
``clk_core`` leaves), which breaks the rule of at most six sinks in the north
band and the west strip (DR-8). A size of 6 with ``buf_2`` allowed stopped most
leaves at 4 sinks for slew and took 1,574 buffers. Without ``buf_2`` the leaves
fill to 6.

===========================  ===============  ======================  ========================
Setting                      clk_core leaves  buffers (all clocks)    largest leaf north, west
===========================  ===============  ======================  ========================
size 8 (default)             720              1,016                   8, 8
size 6, buf_2 to buf_16      1,325            1,574                   6, 6
size 6, buf_4 to buf_16      1,081            1,280                   6, 6
===========================  ===============  ======================  ========================

The last row is kept, for the whole tree. The north band and the west strip hold
about 80% of the sinks, so a size per region would save only about 50 buffers.

SRAM clock pins
---------------

With the tree builder alone the SRAM clock pins arrived 0.02 to 0.35 ns ahead of
the registers and set the domain's skew. They sit in the bank root gate's branch
one level above the capture gates, and the builder does not pad them. Its own
skew repair reached only 0.39 ns. The flow now pads each SRAM clock pin with 0 to
3 ``buf_4`` cells until it meets the registers' mean arrival.

==========================  =============  ==================  ================
Placement estimate          clk_core skew  SRAM arrivals       registers' mean
==========================  =============  ==================  ================
tree builder alone          0.417 ns       1.585 to 1.916 ns   1.937 ns
with SRAM clock buffers     0.104 ns       1.835 to 1.939 ns   1.881 ns
==========================  =============  ==================  ================

The root clock gates are moved beside the clock pin before the tree is built. In
place, the write-path gate sat behind seven tree cells. Beside the pin the three
gates sit behind 4, 2 and 2 cells, where the cells in front of the write gate
balance its shorter branch.

Fill clock fanout
-----------------

After one RTL change the tree builder left the eight FIFO entry gates and the
root buffer on the ``clk_fill`` port, a fanout of 9 against the limit of 8, which
sign-off's electrical check failed. Such gates now get a buffer of their own
after the tree. ``clk_fill`` skew rose from 0.06 to 0.20 ns on that build and
reads 0.048 ns in the run of record.

Result
------

Measured by ``checks/clock_tree.tcl`` on the routed layout of commit
``c8eda38`` with extracted parasitics at the slow corner:

==========  ==========  ================  ========  ===========
Domain      Insertion   Insertion limit   Skew      Skew limit
==========  ==========  ================  ========  ===========
clk_core    1.880 ns    3.0 ns            0.204 ns  0.6 ns
clk_fill    0.847 ns                      0.048 ns  0.6 ns
clk_reg     0.402 ns                      0.009 ns  0.6 ns
==========  ==========  ================  ========  ===========

The SRAM clock pins arrive at 1.587 to 1.760 ns against a register mean of
1.713 ns. The tree has 1,253 buffers (905 ``buf_4``, 300 ``buf_8``, 48
``buf_16``) and 11 buffers at the SRAM clock pins. The largest leaf drives 6
sinks in the north band (658 leaves), the west strip (139) and elsewhere.
