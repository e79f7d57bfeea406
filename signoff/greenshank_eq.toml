include = ["signoff/greenshank_eq.limits.toml", "signoff/greenshank_eq.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

# The kit's main DRC rules, as a release of this size runs them: a release of over 10,000 cells
# leaves the extra rules out, and with them the deck takes over an hour on this 5.4 mm2 die
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/greenshank_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greenshank_eq.shift.sdc"]

# Scan flops, chains and their ports come after synthesis; function is compared with scan off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Clock-domain crossings: the two four-phase handshakes between pclk and clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_settings_source.req", "u_apb_regs.u_status_sink.ack", "u_core_settings.u_settings_sink.ack", "u_core_settings.u_status_source.req"]
reason = "request and acknowledge of the settings and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_settings_source.data"]
to = ["u_core_settings.u_settings_sink.data"]
reason = "settings word held by the source from request to acknowledge, taken by the sink on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_settings.u_status_source.data"]
to = ["u_apb_regs.u_status_sink.data"]
reason = "status word held by the source from request to acknowledge, taken by the sink on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through a two-stage reset synchronizer"

# Reserved register bits and ignored bus bits, as the interface's APB register map defines them
[[allow]]
what = "constant_output"
names = ["prdata[4]", "prdata[5]", "prdata[6]", "prdata[7]", "prdata[13]", "prdata[14]", "prdata[15]"]
reason = "bits that are reserved in both CONFIG and STATUS and read as 0"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "byte-address bits of a word-aligned register map, and write-data bits of reserved CONFIG fields, which writes ignore"
