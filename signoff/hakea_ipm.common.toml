[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
# The kit's extra rule decks run one after another on one thread, and at this die size they had
# not ended after 95 minutes. A release of over 10,000 cells leaves them out too.
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement, onto ports that the RTL declares and leaves unused"

[[allow]]
what = "constant_output"
names = ["axi_arid", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "one read ID and fixed four-beat, 8-byte incrementing bursts"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every transfer completes with OKAY; an unmapped address reads 0 and ignores writes"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every burst reads one 32-byte row of a tile, from a 32-byte aligned base and stride"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register access is a whole word whatever its size, and only htrans[1] tells a transfer from an idle or busy cycle"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rresp[0]"]
reason = "all reads use ID 0 and return in order; SLVERR and DECERR both set rresp[1], and EXOKAY is never asked for"

[[allow]]
what = "unread_input"
names = ["edge_tlast"]
reason = "the line marker carries no information that the beat's row field lacks"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_regs.cfg_req", "ahb_regs.res_ack", "frame_ctrl.cfg_ack", "frame_ctrl.cfg_need", "frame_ctrl.res_req"]
reason = "request and acknowledge levels of the four-phase configuration and result handshakes"

[[crossing]]
scheme = "reset"
from = ["core_reset.release_n", "fabric_reset.release_n"]
reason = "each domain's synchronized reset, sent to the other domain as a level"

[[crossing]]
scheme = "qualified"
from = ["ahb_regs.committed_copy.data_out"]
to = ["frame_ctrl.shadow_copy.data_out"]
reason = "the committed configuration is held while cfg_req is high and through a fabric reset, and is copied while the synchronized request stays high"

[[crossing]]
scheme = "qualified"
from = ["frame_ctrl.result_copy.data_out", "peak_find.left_count", "peak_find.left_found", "peak_find.left_rho", "peak_find.left_theta", "peak_find.measured", "peak_find.right_count", "peak_find.right_found", "peak_find.right_rho", "peak_find.right_theta", "peak_find.vanish_x", "peak_find.vanish_y", "pose_est.g_top_row[*].word", "pose_est.h21", "pose_est.h22", "pose_est.pitch", "pose_est.pitch_rate", "pose_est.roll", "pose_est.roll_rate"]
to = ["ahb_regs.staged_copy.data_out"]
reason = "the result word is held while res_req is high and copied once the synchronized request is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous reset pin, released through a two-flop synchronizer on clk; it also clears the two flops on clk that count it toward the memory port's reset"

# hresetn is released on an hclk edge, as AHB-Lite has it, and is timed against hclk in its own domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["fabric_reset_hold.low"]
reason = "the fabric reset pin clears two flops on clk that count it toward the memory port's reset once they have seen it low for two edges; the port's reset is released through a two-flop synchronizer on clk"
