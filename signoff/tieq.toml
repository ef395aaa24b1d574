# ==========================================================================
# tieq.toml  Sign-off configuration of the tieq level
# ==========================================================================

include = ["signoff/tieq.limits.toml", "signoff/faults.toml", "signoff/crossings.toml", "signoff/power_sources.toml"]
design  = "design.json"

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------
# The database can be named on the command line (-D odb=...), so that the
# logic checks can run on an earlier stage
[vars]
odb = "build/flow/final.odb"

[files]
synth = "build/flow/synth.v"
odb   = "$odb"
gds   = "build/flow/final.gds"

# --------------------------------------------------------------------------
# Memories: own behavioural models, because the kit's 256x32 model ORs
# writes and the 128x64 has only a stub
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# --------------------------------------------------------------------------
# Bench runs beyond the twelve that design.json may list
# --------------------------------------------------------------------------
[[extra_bench]]
top       = "tieq_tb"
files     = ["tb/tieq_port_checks.sv", "tb/tieq_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=late_ack", "+test=step_write", "+test=load_write", "+test=reset_frames"]

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tieq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tieq.sdc"]

# --------------------------------------------------------------------------
# Scan, added after synthesis
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"
