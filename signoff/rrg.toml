include = "signoff/rrg.limits.toml"
design = "design.json"

# CI runs the function checks beside the placement, which doubles their build times.
patience = 2

[vars]
variant = "base"                   # the layout build's variant

[files]
synth = "build/synth/rrg.v"
def = "build/flow_cts/results/asap7/rrg/$variant/6_final.def"
gds = "build/flow_cts/results/asap7/rrg/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrg_shift.sdc"]

# MACROS
# The testbench flips stored bits through its own models of the two SRAMs.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous resets, each released through a reset synchronizer in every domain it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_bridge.request", "u_reg_port.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_bridge.held_write", "u_reg_port.u_bridge.held_word", "u_reg_port.u_bridge.held_wdata",
        "u_reg_port.read_data"]
reason = "access words held from before the request rises, and read data held from before the acknowledge rises"

# RESERVED AND UNSTITCHED PORTS
[[allow]]
what = "constant_output"
names = [
    "rdreq_data[75]", "rdreq_data[76]", "rdreq_data[77]", "rdreq_data[78]", "rdreq_data[79]", "rdreq_data[80]",
    "rdreq_data[81]", "rdreq_data[82]", "rdreq_data[83]", "rdreq_data[84]", "rdreq_data[85]", "rdreq_data[86]",
    "rdreq_data[87]", "rdreq_data[88]", "rdreq_data[89]", "rdreq_data[90]", "rdreq_data[91]", "rdreq_data[92]",
    "rdreq_data[93]", "rdreq_data[94]", "rdreq_data[95]"]
reason = "reserved bits of the read request are driven 0"

[[allow]]
what = "unread_input"
names = [
    "cmp_side[21]", "cmp_side[22]", "cmp_side[23]", "cmp_side[24]", "cmp_side[25]", "cmp_side[26]",
    "cmp_side[27]", "cmp_side[28]", "cmp_side[29]", "cmp_side[30]", "cmp_side[31]", "cmp_side[32]",
    "cmp_side[33]", "cmp_side[34]", "cmp_side[35]", "cmp_side[36]", "cmp_side[37]", "cmp_side[38]",
    "cmp_side[39]", "cmp_side[40]", "cmp_side[41]", "cmp_side[42]", "cmp_side[43]", "cmp_side[44]",
    "cmp_side[45]", "cmp_side[46]", "cmp_side[47]", "cmp_side[48]", "cmp_side[49]", "cmp_side[50]",
    "cmp_side[51]", "cmp_side[52]", "cmp_side[53]", "cmp_side[54]", "cmp_side[55]", "cmp_side[56]",
    "cmp_side[57]", "cmp_side[58]", "cmp_side[59]", "cmp_side[60]", "cmp_side[61]", "cmp_side[62]",
    "cmp_side[63]"]
reason = "reserved bits of the completion sideband are ignored"

[[allow]]
what = "unread_input"
names = ["reg_paddr[0]", "reg_paddr[1]"]
reason = "register addresses are word aligned and their two low bits are ignored"

# RELEASE 2.0 TARGETS
# Derived in the specification, section Release 2.0: full-layer revision.
[[goal]]
figure = "die_area_um2"                   # 1.2:1 outline at 52% of the frozen RTL's cells and macros, whole row pairs
max = 37493

[[goal]]
figure = "cell_area_um2"                  # the fold less about 590 um2 of repair and hold buffers
max = 14100

[[goal]]
figure = "power_mw"                       # 6.05 mW below release 1.1 at the workload
max = 72.0

[[goal]]
figure = "setup_slack_ns"                 # margin for the SRAMs' estimated timing
min = 0.030
