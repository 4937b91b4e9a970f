include = "signoff/fse.limits.toml"
design = "design.json"

# The routed database under study: the flow's own by default, a trial grid while the power grid is judged.
[vars]
database = "build/fse/final"

[files]
synth = "build/fse/synth.v"
odb = "$database.odb"
gds = "$database.gds"

[[mode]]
name = "func"
sdc = ["constraints/fse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fse_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The AXI4-Lite port decodes word addresses: address bits 1 and 0 are ignored (interface specification, AXI4-Lite
# port).
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1 and 0 are ignored, since every register and memory word is 32 bits at a word address"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports carry no functional data, but functional mode still times them, so they get the record and outcome budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.48]

# POWER WINDOW
# Power is averaged from the first to the last end mark of the workload case, because the rest of the run reads the
# case back and plays codewords with one or two errors, which would halve the memory activity. The times are written
# by scripts/power_window.py.
[power]
workload = "test=workload"
from_ns = 1848.441
to_ns = 22265.873
