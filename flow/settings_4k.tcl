# lbuf_4k flow settings

# Read after flow/settings.tcl, whose values hold unless they are set again here

# Ten 512x64 SRAMs, with their timing from the PDK as in the base
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]

# Four threads, so that the derivative's runs repeat on a machine shared with other builds
set threads 4

# The flow times at sign-off's RC corners, so that its repairs follow sign-off's figures
set signoff_rc 1

# The functional mode carries the next stepping's port budgets itself, so the flow needs
# no targets of its own on the north ports
set func_sdc constraints/func_4k.sdc
set flow_targets {}

# Floorplan
# The first scan-inserted netlist holds about 580,000 um2 of cells beside 1,501,000 um2 of
# SRAM (10 x 784.48 x 191.34 um). At 46% utilization, twice as wide as tall, that is a
# core of about (580,000 + 1,501,000) / 0.46 = 4,524,000 um2, 1,504 um high, so 398 rows
# of 3.78 um. The die adds the base's margins and is exactly twice as wide as tall.
# make 4k-outline gives the derivation from the scan-inserted netlist.
set core_rows 398

# Pins: the fill data and handshake pins on the south edge below the west strip, as in
# the ECO revision
set fill_pin_edge south

# The register port, ending in rst_reg_n and clk_reg, starts two pitches above the middle
# of the west edge, which the floorplan reads from the die, so that the whole port stands
# in the edge's upper half. The base's row, which ends 760 um above the die's bottom edge,
# would leave clk_reg below the middle of this taller die.
set west_register_above_middle 8.4

# The fill FIFO in the south-west corner of the west strip, above its pins. Left free, the
# placer put it there with this netlist, but drew it into the spine beside fill control,
# some 900 um from the fill pins, with a trial netlist, as it did for the 150 MHz grade.
set placement_regions {fill_fifo {u_fill_fifo.*} {0 0 250 360}}

# Trees of the static nets and the core reset take a repeater where a load lies more
# than 300 um from its driver. Across the wider die the top of a tree spans more, and in
# trial runs at 600, 500 and 400 um a buf_16 still drove three loads in different directions
# with 0.52 to 0.54 ns of slew, over the 0.5 ns target.
set static_tree_reach 300.0

# Pin channels of 96 um. At global route after placement the planned 80 um channels
# carried 825 of the 993 tracks over the reserves and the north band none, and 96 um
# channels halved the die's overflow to 423 tracks with the north band at 22% of its
# horizontal tracks (run record Floorplan of the 4,096-pixel derivative).
set sram_channel 96.0

# Read capture clock
# The 512x64 gives its read data 6.48 ns after the clock at the slow corner, 6.81 ns with
# the 5% derate, and the capture scan flops need 0.32 to 0.36 ns of setup, which the
# 7.080 ns left of the 7.299 ns cycle after uncertainty cannot hold once the tree is
# built. Each bank's capture flops are therefore clocked 0.3 ns after its SRAM clock pin,
# on clock buffers of their own below the bank's capture gate, and the capture to
# rotate-merge path (+2.15 ns placed in the base) gives up that time. The offset is
# taken on the late arrivals at the slow corner, and the clock tree check counts it in
# its 0.6 ns skew limit. The read data holds at least 2.3 ns after the edge at the fast
# corner, so the read's hold is not at risk.
set read_capture_offset 0.3
set read_capture_cell sg13g2_buf_4
set read_capture_step 0.1
set read_capture_limit 6
# Where the last whole buffer leaves a bank short of the offset or past it, one buffer of
# the bank's chain takes the drive strength of this list that brings the bank closest
# to the offset, a finer step than a buffer's delay
set read_capture_trim_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
