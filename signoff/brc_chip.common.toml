# Band rotation codec chip: sign-off settings shared by the base and its metal revisions

# pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/brc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brc_bist.sdc"]

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# clock-domain crossings
# The Gray pointer's top bit equals the binary pointer's, so synthesis keeps
# one register for both and names it after either; release 1.3's netlist
# names the read side's rd_bin[4].
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_port.fifo.wr_gray", "u_core.u_rx_port.fifo.rd_gray", "u_core.u_rx_port.fifo.rd_bin[4]"]
reason = "input FIFO pointers in Gray code, each bit through a two-stage synchronizer; rd_bin[4] is the read pointer's top bit, shared by its Gray and binary forms"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_port.request_toggle", "u_core.u_regfile.response_toggle", "u_core.u_ring_port.overrun_toggle"]
reason = "ring request and response handshake toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.status_irq", "u_core.u_regfile.status_bist_done", "u_core.u_regfile.status_bist_fail"]
reason = "level status bits for the irq, bist_done and bist_fail pads, which change seldom and are sampled on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_port.fifo.storage"]
to = ["u_core.u_rx_port.word_data"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_port.request_address", "u_core.u_ring_port.request_data", "u_core.u_ring_port.request_write"]
reason = "the request is held stable from before its toggle until the response returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.response_data"]
to = ["u_core.u_ring_port.shift"]
reason = "the response word is held stable from before its toggle until the next request"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_ctrl.in_sync.stage2"]
to = ["u_core.u_rx_port.in_ready"]
modes = ["func", "bist"]
reason = "the clk-side input reset clears in_ready at once, and in_ready is released on in_clk with its D input still low until both sides have left reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset_ctrl.in_sync.stage2", "u_core.u_reset_ctrl.in_clk_sync.stage2"]
modes = ["func", "bist"]
reason = "the chip reset and either side of the input reset assert at once and are released through a reset synchronizer in each domain, so a reset of one FIFO side also resets the other"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched by placement, so the RTL leaves scan_in unread and scan_out tied low"

# scan ports outside shift, against clk
# test_mode gates both chain ends, so no path reaches these ports in func or
# bist, and the budget only matches the SDC's delays.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every data port during scan shift, against clk at 40 ns
[[timing.port]]
name = ["scan_in*", "scan_out*", "in_valid", "in_data*", "in_ready", "out_valid", "out_ready", "out_data*",
        "ring_sync_in", "ring_data_in", "ring_sync_out", "ring_data_out", "irq", "bist_done", "bist_fail"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_west_in_ready/pad", "u_pad_east_out_clk/pad", "u_pad_east_out_valid/pad", "u_pad_east_out_data*/pad",
        "u_pad_north_ring_sync_out/pad", "u_pad_north_ring_data_out/pad", "u_pad_north_irq/pad",
        "u_pad_north_bist_done/pad", "u_pad_north_bist_fail/pad", "u_pad_south_scan_out*/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty capacitance limit, although the 16 mA pad's delay tables reach 15 pF"

# power over the part of the workload in which the decoder, the transposer, the filter and both encoders are all busy
[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
