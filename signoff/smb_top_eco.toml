include = "signoff/smb_top.limits.toml"
design = "designs/eco/smb_top.json"
patience = 4

# The layout is the base's, edited by ECO 2; synth is the patched RTL's own netlist
[files]
synth = "build/eco/smb_top/results/asap7/smb_top/base/1_synth.v"
odb = "build/eco/smb_top/results/asap7/smb_top/base/7_close.odb"
gds = "build/eco/smb_top/results/asap7/smb_top/base/7_close.gds"

# ECO 2 adds the sticky flags, their OR and one bit of the status synchronizer, clear mask and pending clear
[frozen]
start = "build/smb_top/results/asap7/smb_top/base/7_close.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_clear_core/nonfinite*", "u_ahb_regs/u_status_sync/stage1[3]*", "u_ahb_regs/u_status_sync/sync_out[3]*", "u_clear_fabric/pending[1]*", "u_clear_fabric/clear_mask[1]*"]
reason = "the registers that ECO 2 adds, each on an existing clock leaf and scan chain"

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
lef = "build/eco/smb_stats/views/smb_stats.lef"
gds = "build/eco/smb_stats/results/asap7/smb_stats/base/7_close.gds"
lib = { slow = "build/eco/smb_stats/views/smb_stats_slow.lib", fast = "build/eco/smb_stats/views/smb_stats_fast.lib", typical = "build/eco/smb_stats/views/smb_stats_typical.lib" }

[[macro]]
name = "smb_slice"
lef = "build/eco/smb_slice/views/smb_slice.lef"
gds = "build/eco/smb_slice/results/asap7/smb_slice/base/7_close.gds"
lib = { slow = "build/eco/smb_slice/views/smb_slice_slow.lib", fast = "build/eco/smb_slice/views/smb_slice_fast.lib", typical = "build/eco/smb_slice/views/smb_slice_typical.lib" }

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
scheme = "synchroniser"
from = ["u_clear_core.nonfinite_flag"]
reason = "the OR of the slices' sticky non-finite flags, registered in the core so that it crosses as a level without glitches, into the status synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset"]
reason = "the core reset, as the fabric's status reads it, enters a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_clear_fabric.clear_mask"]
to = ["u_clear_core.flags", "u_clear_core.nonfinite_seen"]
reason = "the W1C mask is held while its clear request crosses, and the core reads it only after the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the top's own chain outputs low"

# Register bits that every register reads as zero
[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "these bits are 0 in the ID value 0x534D4201 and in every other register, so synthesis ties them low"

# AHB inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are word-aligned, so address bits [1:0] are ignored; htrans[0] only tells SEQ from NONSEQ; the only writable fields are bit 0 of CTRL and bits 0 and 1 of ERROR"

# Release views: the committed abstract and timing views equal the ones that the flow writes again
[[rebuilt]]
committed = "release/eco/smb_top.lef"
built = "build/eco/smb_top/views/smb_top.lef"

[[rebuilt]]
committed = "release/eco/smb_top_*.lib"
built = "build/eco/smb_top/views/smb_top_*.lib"
