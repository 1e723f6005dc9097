include = ["signoff/dubbo_dca.limits.toml", "signoff/dubbo_dca.sources.toml"]
name = "dubbo_dca-min_count"
design = "build/eco/design.json"
patience = 4

[vars]
base = "build/flow"
flow = "build/eco/flow"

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
reason = "scan flops replace the flops in the layout flow, and the chains are stitched there; the ECO's new flops are scan flops stitched into the chains beside them"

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
reason = "asynchronous resets, released through a reset synchronizer in each domain that they reach"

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

[decks]
extra_rules = false

# The ECO starts at release 1.1's final database and keeps its boundary,
# placement, clock tree and supply layers. The exceptions are the 13 new
# flops, which are new sinks of the clock tree (12 MIN_COUNT bits and the
# kept-class bit), and the 94 gates of the old input cones of the read data
# and class memory enable registers, which eco/netlist.tcl removes once they
# have no load (its cells.txt lists them).
[frozen]
start = "$base/results/ihp-sg13g2/dubbo_dca/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
  "u_regs.min_count*", "u_back_end.u_scorer.model_keep*",
  "_112018_", "_112020_", "_112021_", "_112023_", "_112026_", "_112027_", "_112035_", "_112037_",
  "_112038_", "_112040_", "_112042_", "_112043_", "_112049_", "_112053_", "_112055_", "_112057_",
  "_112059_", "_112060_", "_112066_", "_112069_", "_112072_", "_112073_", "_112075_", "_112077_",
  "_112079_", "_112087_", "_112090_", "_112092_", "_112094_", "_112095_", "_112098_", "_112099_",
  "_112106_", "_112108_", "_112111_", "_112112_", "_112114_", "_112116_", "_112117_", "_112124_",
  "_112133_", "_112136_", "_112138_", "_112140_", "_112142_", "_112143_", "_112148_", "_112150_",
  "_112154_", "_112156_", "_112157_", "_112159_", "_112162_", "_112164_", "_112171_", "_112174_",
  "_112176_", "_112179_", "_112183_", "_112187_", "_112193_", "_112194_", "_112196_", "_112198_",
  "_112204_", "_112206_", "_112207_", "_112210_", "_112214_", "_112216_", "_112218_", "_112220_",
  "_112222_", "_112224_", "_112230_", "_112234_", "_112236_", "_112239_", "_112241_", "_112244_",
  "_112246_", "_112249_", "_112250_", "_112258_", "_112259_", "_112261_", "_112268_", "_112270_",
  "_112272_", "_112274_", "_112276_", "_112278_", "_112279_", "_155020_",
]
reason = "MIN_COUNT ECO on the signed-off layout of release 1.1: new flops join clock leaves with room, and dead gates of the replaced cones are removed"

# ECO targets: no start cell moves, and the change stays a few hundred cells
# and under 2% of the 51,653 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 1033

# The chip's abstract does not change, so the ECO build's LEF is held to
# release 1.1's. Its timing models and constraints have copies of their own.
[[rebuilt]]
committed = "views/dubbo_dca.lef"
built = "build/eco/flow/views/dubbo_dca.lef"

[[rebuilt]]
committed = "eco/views/dubbo_dca_*.lib"
built = "build/eco/flow/views/dubbo_dca_*.lib"

[[rebuilt]]
committed = "eco/views/dubbo_dca_*.sdc"
built = "build/eco/flow/views/dubbo_dca_*.sdc"
