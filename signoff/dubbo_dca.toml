include = ["signoff/dubbo_dca.limits.toml", "signoff/dubbo_dca.sources.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/dubbo_dca/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/dubbo_dca/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/dubbo_dca/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops in the layout flow, and the chains are stitched there"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the two byte-select bits of the address are ignored"

[[allow]]
what = "unread_input"
names = ["pix_tdata[10]", "pix_tdata[11]", "pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]", "pix_tdata[26]", "pix_tdata[27]", "pix_tdata[28]", "pix_tdata[29]", "pix_tdata[30]", "pix_tdata[31]", "map_tdata[14]", "map_tdata[15]"]
reason = "the interface ignores these bits: each 16-bit half of a pixel beat carries a 10-bit sample, and the map entry uses 14 of its 16 bits"

[[allow]]
what = "constant_output"
names = ["cand_tdata[63]"]
reason = "bit 63 of the record is 0 by the record format"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted and released through reset synchronizers in step with the clock of each domain that they reach; only the port flops of the stream handshakes and reg_ack clear at once, and they drive nothing but their ports (make reset-crossings)"

[[crossing]]
scheme = "static"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while shifting, and scan_mode bypasses the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.acknowledge"]
reason = "register request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.held_we", "u_reg_cdc.held_addr", "u_reg_cdc.held_wdata", "u_reg_cdc.held_rdata"]
reason = "held request and read data, sampled only after the synchronized request or acknowledge level has risen"

# The kit's extra DRC rules run on one core and took over 40 minutes on this
# die. A release leaves them out at this size, so working runs do too.
[decks]
extra_rules = false

# Hand-off views, held to the ones that make views builds.
[[rebuilt]]
committed = "views/dubbo_dca.lef"
built = "build/flow/views/dubbo_dca.lef"

[[rebuilt]]
committed = "views/dubbo_dca_*.lib"
built = "build/flow/views/dubbo_dca_*.lib"

[[rebuilt]]
committed = "views/dubbo_dca_*.sdc"
built = "build/flow/views/dubbo_dca_*.sdc"
