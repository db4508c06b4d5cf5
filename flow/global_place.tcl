# lbuf global placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the stitched design with the north port targets
read_views
read_db $build/scan/stitch.odb
read_constraints
set_dont_use $dont_use_place

# Place for timing and routes from scratch. The placer leaves the netlist alone: its own
# repair strings the reset and scan enable nets into chains of dozens of buffers.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Buffer the ports and repair slew, load and fanout, which builds the reset and scan
# enable trees, then repair setup
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# Report
set reports $build/place/reports
report_stage $reports global
report_north $reports global targets
save_stage $build/place global
