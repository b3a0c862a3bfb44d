include = "signoff/motion_estimator.limits.toml"
design = "design.json"

# detailed checks of a 60,000-cell block outlast the stock time-outs
patience = 3

# cfg_clk is divided from core_clk outside the block with a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

# the flow's build folder; -D build=... judges another run of the flow
[vars]
build = "build/motion_estimator"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, kit views with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]


# scan is stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "the SoC resets are asynchronous; each passes a two-flop synchronizer in its own domain"

# the register port answers every access with OKAY
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register-port response is OKAY, so both response codes are tied low"

# the vector word's reserved bits
[[allow]]
what = "constant_output"
names = ["vector_tdata[31]", "vector_tdata[62]", "vector_tdata[63]"]
reason = "bits 31, 62 and 63 of every vector word are 0 by the interface, and the output queue drives them so"

# hand-off views committed at the release
[[rebuilt]]
committed = "views/motion_estimator.lef"
built = "$build/views/motion_estimator.lef"

[[rebuilt]]
committed = "views/motion_estimator_ss.lib"
built = "$build/views/motion_estimator_ss.lib"

[[rebuilt]]
committed = "views/motion_estimator_ff.lib"
built = "$build/views/motion_estimator_ff.lib"
