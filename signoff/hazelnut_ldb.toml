include = "signoff/hazelnut_ldb.limits.toml"
design = "design.json"

# The build folder can be moved with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/synth/hazelnut_ldb.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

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

[[mode]]
name = "capture"
sdc = ["constraints/hazelnut_ldb_capture.sdc"]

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

# Crossings in the functional modes and in capture. Shift moves data along the
# scan chains only, on one clock.
[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["u_clock_hub.la_dead", "u_clock_hub.lb_dead", "u_clock_hub.u_mode_ctrl.mode_b"]
to = ["u_status.sts_lock[0]", "u_status.sts_lock[1]", "u_status.g_toggle[3].hit", "u_status.g_toggle[4].hit"]
reason = "in capture the status flops take the unscanned hub's dead flags and mode register on clk_tst; test is entered from a functional reset with mode_sel low, so the mode register reads 0, and the tester holds clk_la, clk_lb and clk_pll still while test_mode is high, so none of the three changes during a pattern"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_rx.req", "u_regfile.ack", "u_clock_hub.la_toggle", "u_clock_hub.lb_toggle", "mode_sel",
        "u_clock_hub.u_mode_ctrl.mode_b", "u_clock_hub.u_mode_ctrl.select_la",
        "u_clock_hub.u_switch.la_enable", "u_clock_hub.u_switch.pll_enable",
        "u_deskew.rd_gray", "u_deskew.wr_gray", "u_line_buffer.rd_armed", "u_line_buffer.rd_line",
        "u_line_buffer.wr_line", "u_line_buffer.wr_toggle", "u_link_a.u_aligner.locked",
        "u_link_b.u_aligner.locked", "u_status.core_toggle", "u_status.la_toggle", "u_status.lb_toggle"]
reason = "single bits into two-stage synchronizers: the configuration request and acknowledge, clock activity toggles, the mode strap, the mode and the switch enables, Gray FIFO pointers, Johnson line counters and their arming, line-start toggles and lock flags"

[[crossing]]
scheme = "reset"
modes = ["mode_a", "mode_b"]
from = ["rst_la_n", "rst_lb_n", "rst_core_n", "u_clock_hub.la_dead", "u_clock_hub.u_mode_ctrl.core_hold",
        "u_clock_hub.u_mode_ctrl.mode_ready",
        "u_deskew.wr_alive", "u_line_buffer.wr_alive"]
reason = "domain resets from the pins, the core hold across a mode switch, the mode control's ready flag after rst_core_n, the dead-clock clear and the write sides' alive flags, each asserted at once and released through a two-stage synchronizer in the receiving domain; a domain's own synchronized reset stays in its domain, and the status block's clk_pll copies of the error toggles take the reset pins through synchronizers on clk_pll"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_rx.addr", "u_cfg_rx.data"]
to = ["u_regfile.g_register[*].g_bit[*].g_stored.main_bit",
      "u_regfile.g_register[*].g_byte[*].g_gated.u_main_gate.u_cell.GATE"]
reason = "the write address and data are held while the request is raised, and the register file takes them only behind its synchronized request, which also qualifies the address at each main register's clock gate"

[[crossing]]
scheme = "qualified"
from = ["u_deskew.g_entry[*].word"]
reason = "FIFO words are read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_line_buffer.wr_start_vs"]
to = ["u_line_buffer.pending_vs"]
reason = "the VS level is held beside the line-start toggle and taken when the synchronized toggle changes"

# Release 2.0 gates the clocks of the register banks that rarely load, for at
# least 15% less power than release 1.2's 65.1 mW on the same workload.
[[goal]]
figure = "power_mw"
max = 55.0
