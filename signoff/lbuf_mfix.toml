# lbuf metal fix revision sign-off configuration
include = "signoff/lbuf.limits.toml"
design = "design_mfix.json"
patience = 3

# The fix's RTL is the base's with eco/frame_cut_interlock.patch applied, and its
# synthesized netlist is what the layout must equal
[files]
synth = "build/mfix/synth/lbuf.v"
def = "build/mfix/final/lbuf.def"
gds = "build/mfix/final/lbuf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# crossings between the three clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.write_gray", "u_fill_fifo.read_gray", "u_fill_fifo.held_off_fill", "u_fill_fifo.flush_request", "u_fill_fifo.flush_ack", "u_regs.request", "u_regs.done"]
reason = "Gray pointers of the fill FIFO, the fill side's hold-off level, the FIFO's flush request and acknowledge, and the register port's request and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.g_entry[*].word"]
reason = "FIFO words are written before the Gray write pointer that the core side synchronizes, and are read only below it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_select", "u_regs.held_write", "u_regs.held_data", "u_regs.held_width_legal"]
reason = "the request's address, direction and data are held, without reset, in the register domain while the request level that the core side synchronizes is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "read data is held, without reset, in the core domain while the done level that the register side synchronizes is high"

# resets, asserted at once and released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.release_chain", "u_reset_fifo_fill.release_chain"]
modes = ["func"]
reason = "core reset, which also resets the fill side of the fill FIFO; the register port sees it only through its handshake"

[[crossing]]
scheme = "reset"
from = ["rst_fill_n"]
to = ["u_reset_fifo_fill.release_chain"]
modes = ["func"]
reason = "fill reset, which resets the fill side of the fill FIFO and reaches the core side only as a synchronized flush request"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.release_chain"]
modes = ["func"]
reason = "register reset, which resets the register side of the register port; the core side sees it only as the synchronized fall of the request"

# The fix rewires spare cells of the routed base and changes only the lower metal and via
# layers, so every cell keeps its place and the clock tree gains only the fix's flop
[frozen]
start = "build/mfix/start.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "Metal4", "Metal5", "Via3", "Via4"]
except = ["spare_14_sdfrbpq_0"]
reason = "the interlock's flip-flop is a spare scan flop of the base, which the fix joins to a core clock leaf"

# The interlock's own bench: the erratum's sequence, clears without a read, a read racing a
# report and a read cut short by a register reset
[[extra_bench]]
top = "lbuf_frame_cut_tb"
files = ["tb/lbuf_frame_cut_tb.sv"]
plusargs = [
  "+case=erratum_different_counts",
  "+case=erratum_equal_counts",
  "+case=blind_clear",
  "+case=read_report_race",
  "+case=read_cut_by_register_reset",
  "+case=read_before_clear",
  "+case=core_reset"
]

# faults of this design, each a patch that the named test must catch. The patches that touch
# other lines than the fix apply to rtl/, and the build remakes the fix's copy from it. The
# fix's testbench restates the check of run test=reset_fill that the interlock reverses, so
# the faults that the base's configuration catches in that run are caught there as well.
[[fault]]
patch = "tests/faults/flush_without_ack.patch"
build = "make mfix-rtl"
fails = "bench:run/test=reset_fill"

[[fault]]
name = "fifo_core_reset_from_fill_pin"
patch = "tests/faults/fifo_core_reset_from_fill_pin.patch"
build = "make mfix-synth"
command = "make check-reset-crossing RESET_CROSSING_NETLIST=build/mfix/synth/lbuf.v"
says = "FAIL rst_fill_n: u_fill_fifo.read_"

[[fault]]
patch = "tests/faults/cut_without_hold.patch"
build = "make mfix-rtl"
fails = "bench:run/test=reset_fill"

# The fix changes the lines of the report's clear, so this fault is restated on the fix's copy
[[fault]]
patch = "tests/faults/mfix/second_cut_overwrites_report.patch"
fails = "bench:run/test=reset_fill"

[[fault]]
name = "held_request_register_reset"
patch = "tests/faults/held_request_register_reset.patch"
build = "make mfix-synth"
command = "make check-reset-crossing RESET_CROSSING_NETLIST=build/mfix/synth/lbuf.v"
says = "FAIL rst_reg_n: u_regs.held_"

[[fault]]
patch = "tests/faults/read_hold_core_reset.patch"
build = "make mfix-rtl"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/full_during_flush.patch"
build = "make mfix-rtl"
fails = "bench:run/test=reset_fill"

[[fault]]
patch = "tests/faults/stale_strip_past_width.patch"
build = "make mfix-rtl"
fails = "bench:run/test=phases"

[[fault]]
patch = "tests/faults/out_buffer_no_reload.patch"
build = "make mfix-rtl"
fails = "bench:run/test=stalls"

# The fix's own fault: a clear that acts without a read since the report
[[fault]]
name = "clear_without_read"
patch = "tests/faults/mfix/clear_without_read.patch"
command = "python3 checks/frame_cut.py --design design_mfix.json --out build/mfix/checks/frame_cut --simulator tools/netlist_sim.sh"
says = "FAIL blind_clear: line 0 of the next frame, after the clears without a read was taken"
