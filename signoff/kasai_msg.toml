include = ["signoff/kasai_msg.limits.toml", "signoff/goals_$goals.toml", "signoff/database_$database.toml"]
name = "kasai_msg$suffix"
design = "$design"

# builds: release 1.0 at 1.171875 GHz by default; the 1.25 GHz grade (release 1.1) with
# -D goals=1250 -D suffix=-1250 -D build=build/grade1250 -D design=build/grade1250/design.json -D core_period_ps=800;
# release 1.2, whose memories' clocks are gated, with
# -D goals=gated -D suffix=-gated -D build=build/gated -D design=build/gated/design.json;
# each build's goals stand in signoff/goals_NAME.toml, and make passes these for GRADE=1250 or VARIANT=gated;
# -D database=final judges the closed database before leakage recovery
[vars]
goals = "1172"
suffix = ""
build = "build"
design = "design.json"
core_period_ps = "853.333"
database = "recovered"

[files]
synth = "$build/synth/kasai_msg.v"
def = "$build/flow/$database/kasai_msg.def"
gds = "$build/flow/$database/kasai_msg.gds"

# functional mode, and scan shift with scan_en held high
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, where scan_en holds them idle: the core chains
# take the descriptor budget and the fabric chain 40% of its period
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# a second bench at the ports: bus transfers the block must not take, the core reset's refusal wait,
# template accesses beside frames, and installs beside saturating traffic and after full in-use counts
[[extra_bench]]
top = "kasai_msg_rules_tb"
files = ["tests/kasai_msg_rules_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bus +seed=1", "+test=templates +seed=2", "+test=installs +seed=3"]

# the kit ships no model, or one with the wrong ports, for these macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "descriptor bits 31:18 are reserved and ignored by the interface's definition"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike and ignores IDLE and BUSY, so only HTRANS[1] is read"

# resets enter through three-flop synchronizers of their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
reason = "asynchronous core reset pin, synchronized into core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.first_stage"]
reason = "asynchronous fabric reset pin, synchronized into fabric_clk"

# the register crossing's handshake and status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.irq_core"]
reason = "four-phase request and acknowledge of a register access, and the interrupt level, each through two flops"

[[crossing]]
scheme = "reset"
from = ["u_cdc.running"]
reason = "the core's reset state, synchronized into the fabric domain, where it ends accesses that find the core in reset"

# fields held stable while the handshake is in progress
[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_address", "u_cdc.held_wdata"]
to = ["u_cdc.copy_write", "u_cdc.copy_address", "u_cdc.copy_wdata"]
reason = "command, address and write data are held in fabric flops while the request is high, and the core copies them under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.read_data"]
to = ["u_ahb.hrdata"]
reason = "read data is held in core flops while the acknowledge is high, and the fabric takes it under the synchronized acknowledge"
