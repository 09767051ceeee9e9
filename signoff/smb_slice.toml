include = "signoff/smb_slice.limits.toml"
design = "designs/smb_slice.json"

[files]
synth = "build/smb_slice/results/asap7/smb_slice/base/1_synth.v"
odb = "build/smb_slice/results/asap7/smb_slice/base/6_final.odb"
gds = "build/smb_slice/results/asap7/smb_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smb_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The rest of the design around this partition, for the bench
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Every output store entry in turn as the oldest word of a full store
[[extra_bench]]
top = "smb_store_walk_tb"
files = [
  "rtl/smb_sync.sv",
  "rtl/smb_regfile_64x64.sv",
  "rtl/smb_fp_exp.sv",
  "rtl/smb_fp_exp_table.sv",
  "rtl/smb_fp_recip.sv",
  "rtl/smb_fp_recip_table.sv",
  "rtl/smb_stats.sv",
  "rtl/smb_stats_inflight.sv",
  "rtl/smb_stats_queue.sv",
  "rtl/smb_stats_scale.sv",
  "rtl/smb_stats_sum.sv",
  "rtl/smb_ahb_regs.sv",
  "rtl/smb_broadcast.sv",
  "rtl/smb_clear_core.sv",
  "rtl/smb_clear_fabric.sv",
  "rtl/smb_core_status.sv",
  "rtl/smb_gather.sv",
  "rtl/smb_issue.sv",
  "rtl/smb_reset_sync.sv",
  "rtl/smb_stage.sv",
  "rtl/smb_top.sv",
  "tb/smb_tb_stat_source.sv",
  "tb/smb_tb_beat_source.sv",
  "tests/store_walk/store_walk_tb.sv",
]
plusargs = ["+test=store_walk"]

# Slice output buffer, returning as out_pop through the gather
[[timing.port]]
name = ["out_valid"]
output_ns = [0.0, 0.965]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["out_pop"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["out_data"]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scale records from the broadcast registers in the channel
[[timing.port]]
name = ["scale_*"]
input_ns = [0.0, 0.275]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Beats from the launch registers along the corridors
[[timing.port]]
name = ["beat_*"]
input_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Non-finite flag of the ECO 2 revision
[[timing.port]]
name = ["nonfinite"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
optional = true

# Core reset from the top's reset register
[[timing.port]]
name = ["core_reset"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scan ports, wired straight to the top's scan ports
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.925]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.825]
output_ns = [0.0, 0.875]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.325]
output_ns = [0.0, 3.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Every other port, the clock among them
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the chain outputs low"

# Bad inputs that the bench and the store peak check must reject
[[fault]]
patch = "tests/cases/output_head_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gather_short_ring.patch"
command = "make store-peak"
says = "STORE PEAK FAIL"

[[fault]]
patch = "tests/cases/output_store_short.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/output_store_entry_write.patch"
command = "make store-walk"
says = "STORE WALK FAIL"

# Release views: the committed abstract and timing views equal the ones that the flow writes again
[[rebuilt]]
committed = "release/base/smb_slice.lef"
built = "build/smb_slice/views/smb_slice.lef"

[[rebuilt]]
committed = "release/base/smb_slice_*.lib"
built = "build/smb_slice/views/smb_slice_*.lib"
