include = "signoff/txd.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder and final stage; -D work=... or -D stage=... judges
# another build or an earlier database of the same sources.
[vars]
work = "build/txd"
stage = "6_final"

[files]
synth = "$work/results/asap7/txd/base/1_2_yosys.v"
odb = "$work/results/asap7/txd/base/$stage.odb"
gds = "$work/results/asap7/txd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/txd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/txd.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains are stitched after placement"

# CLOCK DOMAIN CROSSINGS
# In shift mode scan_mode replaces each reset synchronizer by its reset pin,
# and scan_en is free, so a reset pin reaches the registers of its domain
# through their functional inputs.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan_mode the reset synchronizers are bypassed and the tester drives both reset pins as test inputs (the specification's reset rules); the shift constraints time their paths against the 10 ns shift period"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset pin asserts asynchronously and releases through a two-stage synchronizer in every domain that it resets (the specification's reset rules)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.sync_stage2"]
reason = "the core domain's synchronized reset is read by the ring node as the status bit for a core in reset, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_req.idle", "u_ring.decode_enable", "u_ring.enable_crossing", "u_ring.invalidate_ack", "u_ring.invalidate_busy", "u_ring.invalidate_toggle", "u_ring.read_toggle"]
reason = "single-bit levels and toggles between the ring node and the core, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ucode_fifo.read_gray", "u_ring.u_ucode_fifo.u_write_pointer_sync.d"]
reason = "Gray-coded pointers of the microcode FIFO, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ucode_fifo.storage"]
reason = "FIFO words, read in the core domain only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_word"]
reason = "a microcode read's data, held in the core domain and taken by the ring node only after the synchronized read toggle changes"
