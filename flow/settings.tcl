# lbuf flow settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
# The SRAM timing comes from the PDK itself, since the flow's copy gives the read data's
# capacitance limit in farads under a unit of pF
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
# Options that only the place-and-route tool in use knows
set tool_options tools/pnr_options.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
# Capacitance of each timing corner against the nominal rules. Sign-off times the slow
# corner at maximum and the fast corner at minimum RC, which the kit's nominal-only rules
# give as 1.12 and 0.88 of the capacitance at nominal resistance. The hand-off SPEFs
# always take these factors.
set rc_corner_scale {slow 1.12 fast 0.88}
# The flow's own timing at sign-off's RC corners: estimates at each corner's factor,
# extraction at the technology LEF's via resistance, and a final stage that times the
# extracted wires. Every revision is laid out with it since release 1.5: with the nominal
# timing, the grade's layout of the register port's repair left a crossing into the read
# data hold 0.10 ns over its bound at sign-off's slow corner, which its repairs never saw.
# SIGNOFF_RC sets it for scripts that build nothing, since the stamps hash files only.
set signoff_rc 1
if {[info exists ::env(SIGNOFF_RC)] && $::env(SIGNOFF_RC) ne ""} {
  if {$::env(SIGNOFF_RC) ni {0 1}} {
    error "settings: SIGNOFF_RC is $::env(SIGNOFF_RC), expected 0 or 1"
  }
  set signoff_rc $::env(SIGNOFF_RC)
}
set threads 8

# Build folder, which a run may move with BUILD_DIR
set build build
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}

# Clock description and the flow's own north port targets. The base reads its clocks
# and builds to the ECO's port budgets; a speed grade names its own clock description
# in CLOCK_DESCRIPTION and its targets in FLOW_TARGETS, which may be empty.
set clock_description constraints/clocks.tcl
if {[info exists ::env(CLOCK_DESCRIPTION)]} {
  set clock_description $::env(CLOCK_DESCRIPTION)
}
set flow_targets constraints/flow_targets.sdc
if {[info exists ::env(FLOW_TARGETS)]} {
  set flow_targets $::env(FLOW_TARGETS)
}
# Functional mode that synthesis and the layout read
set func_sdc constraints/func.sdc

# Synthesis
# Scan twins stay barred until the scan swap. Delay cells are for hold repair only, and
# tri-state, latch and hold cells have no use in this design.
set synth_dont_use {sg13g2_IOPad* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*}
set synth_effort medium

# Floorplan
# The first scan-inserted netlist holds about 568,700 um2 of cells beside 931,800 um2 of
# SRAM. At 46% utilization, twice as wide as tall, that is a core of about 2,554 by
# 1,277 um, so 338 rows of 3.78 um. The die adds the margin on every side and is exactly
# twice as wide as tall; the core width follows from it.
set core_rows 338
set core_margin 10.08
set site_width 0.48
set row_height 3.78

# SRAM columns: west (banks 0 to 4) starts at x 250 of the core, east (banks 5 to 9) ends
# 20 um short of the core's east edge, which leaves a corridor for the wires that join
# the east channels. Each pin channel between two SRAMs is 80 um high.
set sram_west_x 250.0
set sram_east_gap 20.0
set sram_channel 80.0
# Halo that keeps rows off the SRAM edges, small so that a channel keeps 72 um of rows
# for the capture flops
set sram_halo 4.0
# Rows beside each SRAM that stay open to placement; the rest of a pin channel keeps
# only the buffers of repairs, since the channel's tracks carry the bank's wires
set channel_open_rows 3
# Distance from a read data pin within which its capture flop counts as beside it
set capture_reach 30.0
# Placement regions, each a name, a pattern of cell names and its corners from the core's
# lower-left corner in um. The base places every unit freely.
set placement_regions {}
# Largest share of the north band in percent that global placement may fill, or empty for
# no bound
set north_band_density {}

# Scan twin of each flip-flop
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# Tie cells for the SRAMs' constant pins: one for up to 8 pins within 24 um
set tie_span 24.0
set tie_group 8

# Pins
set pin_layer_north Metal4
set pin_layer_south Metal4
set pin_layer_west Metal3
set pin_corner 20.0
set west_pitch 4.2
set west_fill_start 30.0
set west_register_end 760.0
set south_pitch 10.08
# Edge of the fill data and handshake pins, and their pitch on the south edge
set fill_pin_edge west
set south_fill_pitch 3.36
set signal_layers Metal2-Metal5

# Power grid
set rail_width 0.44
set strap_top_width 4.0
set strap_top_pitch 100.8
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.62
# Repairs may use delay cells and scan flops from here on, never pads, latches or
# tri-state cells
set dont_use_place {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*}
# Scan chains of each clock domain, which the scan port delays of both modes follow
set scan_chains {clk_core {0 1 2 3 4 5} clk_fill {6} clk_reg {7}}
# Trees of the static nets take groups of up to Liberty's fanout limit of 8 within 300 um
# (half perimeter), a repeater where a load lies more than 600 um from its driver, and
# cells grown until the placement estimate gives at most 0.5 ns of slew at every tree pin.
# That is a fifth of Liberty's 2.5 ns limit, which leaves room for the detours of the
# routed wires.
set static_tree_ports {test_mode scan_en}
set static_tree_fanout 8
set static_tree_span 300.0
set static_tree_reach 600.0
set static_tree_slew 0.5
set static_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A net with more than 1,000 reset pins gets a tree of the same kind
set reset_tree_pins 1000
# Slew target of the repair at placement, well under Liberty's 2.5 ns. The flow's own
# extraction is nominal and sign-off's is at maximum RC, and on the long wires of the
# north band single-drive cells at 1 ns of slew made the difference on the strip controls.
set place_max_slew 0.75
# A port's first cell is fixed within 100 um of its pin, unless a path through it then
# has less slack than before the move and less than 0.5 ns
set port_cell_reach 100.0
set port_cell_slack 0.5

# Spare cells
# Every island holds one of each group below, named with the prefix, the island and the
# cell. The regions are the strips beside and between the SRAM columns, the band above
# them and the pin channels; each is cut into tiles of at most the pitch, and every tile
# that holds standard cells gets an island at its centre. At 440 um that makes 26 islands
# of 16 cells, about 1% of the placed cells.
set spare_prefix spare_
set spare_mix {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_inv_1 3
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_1 1 sg13g2_sdfrbpq_1 2
  sg13g2_antennanp 1
}
set spare_pitch 440.0
# Cells of an island start in rows of this width around the centre. A region narrower
# than that, such as the 20 um corridor east of the SRAMs, takes no island.
set spare_island_width 30.0
# Every input is tied low through the island's own tie cells, up to 8 pins a tie cell,
# except the flops' reset, which is tied high. That leaves a tie-high cell in each island
# for the change, and a flop that needs no reset can keep its tie.
set spare_tie_fanout 8
set spare_tie_high {RESET_B}

# Global route, for the congestion estimate at placement and for routing later.
# Metal2 and Metal3 keep spare room for pin access, which speeds up detailed routing.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
# Liberty's fanout limit of 8 binds the tree too. Leaves drive 6 sinks at most, so that a
# later change can add a flop to a leaf; the north band and the west strip hold most of
# the sinks, so one size for the whole tree costs few cells more than a size per region.
# Without buf_2 the leaves fill up to 6 sinks instead of stopping at 4 for slew.
set clock_gate_master sg13g2_slgcp_1
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_size 6
# Skew bound for the tree builder, which otherwise spends skew on timing. It keeps half
# of the 0.6 ns budget for routing and for the SRAM clock pins.
set cts_max_skew 0.3
# Spaced wires only on the root nets: on half of the levels they took some 300 tracks
# more than the north band and the pin channel mouths have
set cts_ndr root_only
# Liberty's fanout limit, which sign-off holds clock nets to as well
set clock_fanout_limit 8
set gate_buffer_cell sg13g2_buf_8
# Root clock gates, left to right below the clock pin, and how far below it they stand
set root_gate_names {u_gate_write.u_cell u_gate_load.u_cell u_gate_bank.u_cell}
set root_gate_depth 20.0
# SRAM clock pins are padded with clock buffers of about 0.1 ns each, four at most
set sram_clock_cell sg13g2_buf_4
set sram_clock_step 0.1
set sram_clock_limit 4

# Hold repair after the tree
# The write data gets its delay on the trunk, before it splits to the ten banks, up to
# four delay cells a bit; address and enables get theirs at the SRAM pin, after the
# bank's multiplexer. The SRAM inputs aim at 0.2 ns of hold slack on the placement's
# wires, since extracted wires at the fast corner took about 0.1 ns of it; every other
# path aims at 0.1 ns.
set trunk_cells {^sg13g2_(buf|inv)_}
set trunk_delay_cell sg13g2_dlygate4sd3_1
set trunk_delay_limit 4
set sram_control_pins {^A_(ADDR|MEN|WEN|REN)}
set pin_delay_cell sg13g2_dlygate4sd1_1
set pin_delay_limit 3
set sram_hold_margin 0.2
set hold_margin 0.1

# Hold repair keeps 0.2 ns of setup slack on the paths that it delays, so that its delay
# cells go on the short branches of a port's fan-out and not on the shared segment of the
# load commands' setup paths.
set hold_setup_margin 0.2

# Global route
# Antenna repair keeps 10% below the allowed ratios. The detailed route starts only when
# setup at the global routes is missed by less than 0.1 ns, which the detailed route and
# extraction usually give back.
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_setup_tolerance 0.1

# Detailed route
set route_bottom_layer Metal2
set route_top_layer Metal5
set route_iterations 64

# Final layout
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# A derivative's own settings, read last so that they replace the base's. Without
# VARIANT_SETTINGS the base is built.
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  source $::env(VARIANT_SETTINGS)
}
