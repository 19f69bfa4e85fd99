# sign-off of the four-way derivative's slice (WAYS = 4, eight 256x64 macros): the six-way's slice
# configuration (signoff/mapping_slice.toml) with the derivative's locked limits, design file and build
# folder; every other setting, exception and reason as the six-way's
include = "signoff/mapping_slice_w4.limits.toml"
design = "designs/mapping_slice_w4.json"
patience = 3

# outline at the derivative's RTL freeze: the 1:1.4 core at 53% starting utilization with its ring,
# 119.070 x 165.780 um (19,739 um2) in the first layout of the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 19950

[files]
synth = "build/w4/mapping_slice/synth.v"
def = "build/w4/mapping_slice/final.def"
gds = "build/w4/mapping_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mapping_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mapping_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mapping_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the slice through a lockup latch (DLLx1) at its scan_out port, added with the chains"

[[extra_bench]]
top = "slice_tb"
files = ["tb/slice_tb.sv"]
plusargs = ["+test=smoke", "+test=latency", "+test=window", "+test=reident", "+test=stash", "+test=fill", "+test=commit", "+test=reset", "+test=bist", "+test=random", "+test=storm", "+test=hot"]

# Partition budgets. The top registers every slice port on its own side, so it gets 60% of the
# period for the channel and the shared band. The slice's chains end on a lockup latch that launches
# at the falling edge in every mode, so scan_out is due a quarter period before the capturing edge and
# scan_in, launched by the top's lockup latch, arrives three quarters into the period.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 75.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the bench run whose activity gives power and drop, and the mode it is timed in; the drop budget
# also runs the insert storm, and scan shift in mode shift, through -D (make ir-workloads)
[vars]
workload = "test=workload"
power_mode = "func"

[power]
workload = "$workload"
mode = "$power_mode"
