include = "signoff/smb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/smb_top/results/asap7/smb_top/base/1_synth.v"
odb = "build/smb_top/results/asap7/smb_top/base/6_final.odb"
gds = "build/smb_top/results/asap7/smb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smb_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "smb_stats"
lef = "build/smb_stats/views/smb_stats.lef"
gds = "build/smb_stats/results/asap7/smb_stats/base/6_final.gds"
lib = { slow = "build/smb_stats/views/smb_stats_slow.lib", fast = "build/smb_stats/views/smb_stats_fast.lib", typical = "build/smb_stats/views/smb_stats_typical.lib" }

[[macro]]
name = "smb_slice"
lef = "build/smb_slice/views/smb_slice.lef"
gds = "build/smb_slice/results/asap7/smb_slice/base/6_final.gds"
lib = { slow = "build/smb_slice/views/smb_slice_slow.lib", fast = "build/smb_slice/views/smb_slice_fast.lib", typical = "build/smb_slice/views/smb_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted and released asynchronously, enters a two-flop synchronizer"

# Fabric to core and core to fabric, each bit into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.accept_enable", "u_clear_core.clear_acknowledge", "u_clear_core.flags", "u_clear_fabric.clear_request", "u_core_status.idle", "u_core_status.rows_gray"]
reason = "level signals and the request and acknowledge of the W1C handshake; the row count crosses Gray-coded"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset"]
reason = "the core reset, as the fabric's status reads it, enters a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_clear_fabric.clear_mask"]
to = ["u_clear_core.flags"]
reason = "the W1C mask is held while its clear request crosses, and the core reads it only after the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the top's own chain outputs low"
