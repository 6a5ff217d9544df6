include = "signoff/wcg.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder; make's WORK
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/wcg/base/1_2_yosys.v"
odb = "$work/results/asap7/wcg/base/6_final.odb"
gds = "$work/results/asap7/wcg/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with models that write whole words
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# power from the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan, swapped and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after placement"

# resets, asynchronous outside pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "outside pins; in shift the reset chains shift like any other flop after their synchronizers"

# APB bridge toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_bridge.request", "u_apb.u_regs.acknowledge", "u_rst_core.rst[0]"]
reason = "request and acknowledge toggles, and the core's reset state into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_bridge.hold_write", "u_apb.u_bridge.hold_address", "u_apb.u_bridge.hold_wdata", "u_apb.u_regs.response_rdata", "u_apb.u_regs.response_error"]
reason = "held while the toggle crosses; read only after the synchronized toggle changes"

# APB byte offset
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers and the table window are word-aligned, so the byte offset within a word is not decoded"
