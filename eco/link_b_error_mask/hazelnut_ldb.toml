include = "signoff/hazelnut_ldb.limits.toml"
name = "hazelnut_ldb-1.2"
design = "eco/link_b_error_mask/design.json"

# Release 1.2, a metal-only change of release 1.1, signed off as a variant of
# the block, so that its recorded figures stand beside release 1.1's. The
# build folder can be moved with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/eco/link_b_error_mask/synth/hazelnut_ldb.v"
def = "$build/eco/link_b_error_mask/layout/final.def"
gds = "$build/eco/link_b_error_mask/layout/final.gds"

# Release 1.1's final layout is the start. The change rewires spares and
# their tie nets on Metal1 to Metal3 and Via1 to Via2, so every layer above
# Metal3 is held: sign-off compares the wires, vias and fill of the layers
# listed here. The used spares are renamed from spare_* to eco_* and keep
# their cell and place, which the placement comparison reads as removed.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_la_19_buf", "spare_pll_0_inv1", "spare_pll_0_mux", "spare_pll_0_nor"]
reason = "metal-only change with spare cells: link B's events set no error flag in mode_b; the four used spares are renamed eco_*, in the same cell and place"

# The kit's extra DRC rules run on one core and are left out at a release of
# this size too.
[decks]
extra_rules = false

[[mode]]
name = "mode_a"
sdc = ["constraints/hazelnut_ldb_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/hazelnut_ldb_mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hazelnut_ldb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Link B is idle in mode_b, but its receiver is the same logic on the same
# layout, so its ports keep the mode_a figures there.
[[timing.port]]
name = ["lb_smp*"]
modes = ["mode_b"]
input_ns = [0.632, 5.4]

[[timing.port]]
name = ["lb_code*"]
modes = ["mode_b"]
output_ns = [0.0, 6.1]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after the first global placement, with a head flop in front of each
# chain that starts with falling-edge flops and a lockup latch at each change of
# tree. The RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain head flops and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, transparent while the launching clock is low"

# Crossings in the functional modes. Shift moves data along the scan chains
# only, on one clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_rx.req", "u_regfile.ack", "u_clock_hub.la_toggle", "u_clock_hub.lb_toggle",
        "u_clock_hub.u_mode_ctrl.mode_b", "u_clock_hub.u_mode_ctrl.select_la",
        "u_clock_hub.u_switch.la_enable", "u_clock_hub.u_switch.pll_enable",
        "u_deskew.rd_gray", "u_deskew.wr_gray", "u_line_buffer.rd_armed", "u_line_buffer.rd_line",
        "u_line_buffer.wr_line", "u_line_buffer.wr_toggle", "u_link_a.u_aligner.locked",
        "u_link_b.u_aligner.locked", "u_status.core_toggle", "u_status.la_toggle", "u_status.lb_toggle"]
reason = "single bits into two-stage synchronizers: the configuration request and acknowledge, clock activity toggles, the mode and the switch enables, Gray FIFO pointers, Johnson line counters and their arming, line-start toggles and lock flags"

[[crossing]]
scheme = "reset"
modes = ["mode_a", "mode_b"]
from = ["rst_la_n", "rst_lb_n", "rst_core_n", "u_clock_hub.la_dead", "u_clock_hub.u_mode_ctrl.core_hold",
        "u_deskew.wr_alive", "u_line_buffer.wr_alive", "u_rst_core.stage2", "u_rst_la.stage2", "u_rst_lb.stage2"]
reason = "domain resets from the pins, the core hold across a mode switch and the dead-clock clear, each asserted at once and released through a reset synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_rx.addr", "u_cfg_rx.data"]
to = ["u_regfile.g_register[*].g_bit[*].g_stored.main_bit"]
reason = "the write address and data are held while the request is raised, and the register file takes them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_deskew.fifo_rgb", "u_deskew.fifo_first"]
reason = "FIFO words are read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_line_buffer.wr_start_vs"]
to = ["u_line_buffer.pending_vs"]
reason = "the VS level is held beside the line-start toggle and taken when the synchronized toggle changes"
