# sign-off of revision B of the top: the revised RTL and bench (build/revision_b/src, the patch of
# eco/ applied by make), the revised RTL's netlist as the reference for equivalence, and the layout of
# the ECO stage (flow/revision_b.mk); every other setting as the base's (signoff/mapping_engine.toml)
include = ["signoff/mapping_engine.limits.toml", "signoff/mapping_engine.bumps.toml"]
design = "build/revision_b/src/design.json"
patience = 4

[files]
synth = "build/revision_b/synth/synth.v"
def = "build/revision_b/final.def"
gds = "build/revision_b/final.gds"

# A metal-only change: against Release 1.1's routed top, the cells and fill, ports, pin shapes and
# order, outline and clock tree are kept, and no wire, via or fill on a layer above those that the
# change's routing takes or frees may differ. The changed nets were routed on M2 and M3 (with their
# V1 and V2 vias and the M1 of those vias), and the wiring that they lost reached up to M4 and V3, so
# the layers from V4 up are named here: a moved wire there, such as a clock trunk on M6 or M7, fails.
[frozen]
start = "build/mapping_engine/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision B changes the identification value in metal only, with spare cells of Release 1.1"

[[mode]]
name = "func"
sdc = ["constraints/mapping_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mapping_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mapping_engine.sdc"]

[[macro]]
name = "mapping_slice"
lef = "build/mapping_slice/mapping_slice.lef"
gds = "build/mapping_slice/final.gds"
lib = { slow = "build/mapping_slice/mapping_slice_slow.lib", typical = "build/mapping_slice/mapping_slice_typical.lib", fast = "build/mapping_slice/mapping_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset enters through a two-flop synchronizer of its own clock and then acts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["test_mode"]
reason = "a static pin, registered through two flip-flops on clk before any logic reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_crossing.request", "u_commit_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge", "u_tap.bist_request"]
reason = "four-phase requests and acknowledges of the commit and status handshakes, and the memory-test request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.request_seen", "u_bist.done_flag", "u_bist.fail_flags"]
gated_by = ["u_tap.u_controller.state"]
reason = "the memory test's acknowledge and status into the test port's clock; the fail flags are static once done rises, which crosses one cycle after them, and the test port's Test-Logic-Reset state clears the synchronizers synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_config.g_hash_key[*].key", "u_config.key_high", "u_config.key_low", "u_config.shadow_epoch", "u_config.shadow_keyed"]
reason = "shadow registers, held from the commit request until the acknowledge; the core copies them in the cycle its synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.hold"]
reason = "the status word, held from the core's sample until the ring side has copied it on its synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan inputs carry nothing outside shift: scan_en holds every scan flop on its functional input"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a top scan chain changes clock domain, added with the chains"

# the board side of every port: a small buffer driving in, 4 fF of load out
[[timing.port]]
name = "*"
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
