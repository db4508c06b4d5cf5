# lbuf_lp sign-off configuration: the low-power revision in the base's slot
include = "signoff/lbuf_lp.limits.toml"
design = "design_lp.json"
patience = 3

[files]
synth = "build/lp/synth/lbuf.v"
def = "build/lp/final/lbuf.def"
gds = "build/lp/final/lbuf.gds"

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

# faults of the base's RTL, each a patch that the named test must catch. The crossing
# check reads the revision's netlist, which its make target synthesizes again.
[[fault]]
patch = "tests/faults/flush_without_ack.patch"
fails = "bench:run/test=reset_fill"

[[fault]]
name = "fifo_core_reset_from_fill_pin"
patch = "tests/faults/fifo_core_reset_from_fill_pin.patch"
build = "make lp-synth"
command = "make lp-check-reset-crossing"
says = "FAIL rst_fill_n: u_fill_fifo.read_"

[[fault]]
patch = "tests/faults/cut_without_hold.patch"
fails = "bench:run/test=reset_fill"

[[fault]]
patch = "tests/faults/second_cut_overwrites_report.patch"
fails = "bench:run/test=reset_fill"

[[fault]]
name = "held_request_register_reset"
patch = "tests/faults/held_request_register_reset.patch"
build = "make lp-synth"
command = "make lp-check-reset-crossing"
says = "FAIL rst_reg_n: u_regs.held_"

[[fault]]
patch = "tests/faults/read_hold_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/full_during_flush.patch"
fails = "bench:run/test=reset_fill"

[[fault]]
patch = "tests/faults/stale_strip_past_width.patch"
fails = "bench:run/test=phases"

[[fault]]
patch = "tests/faults/out_buffer_no_reload.patch"
fails = "bench:run/test=stalls"
