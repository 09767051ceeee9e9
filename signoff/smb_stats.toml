include = "signoff/smb_stats.limits.toml"
design = "designs/smb_stats.json"

[files]
synth = "build/smb_stats/results/asap7/smb_stats/base/1_synth.v"
odb = "build/smb_stats/results/asap7/smb_stats/base/6_final.odb"
gds = "build/smb_stats/results/asap7/smb_stats/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smb_stats_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smb_stats_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The rest of the design around this partition, for the bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The unit alone, for stat_idle while a sum merge or reciprocal runs with nothing else busy
[[extra_bench]]
top = "smb_stats_tb"
files = ["tb/smb_stats_tb.sv"]
plusargs = ["+test=stats_idle +seed=1", "+test=stats_idle +seed=2"]

# Entries from the input staging and slot credits from the issue control
[[timing.port]]
name = ["stat_valid", "stat_data"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scale_credit"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Queue space back to the input staging
[[timing.port]]
name = ["stat_ready"]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scale records and reciprocals to the broadcast, idle to the core status
[[timing.port]]
name = ["scale_valid", "scale_recip_valid"]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scale_slot", "scale_row", "scale_first", "scale_last", "scale_swap", "scale_value",
        "scale_recip_slot", "scale_recip", "stat_idle"]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Core reset from the top's reset register
[[timing.port]]
name = ["core_reset"]
input_ns = [0.0, 0.525]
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
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the chain outputs low"

# Bad input that the unit's own bench must reject
[[fault]]
patch = "tests/cases/stat_idle_early.patch"
command = "make stats-bench"
says = "STATS BENCH FAIL"

# Sign of the scale
[[allow]]
what = "constant_output"
names = ["scale_value[31]"]
reason = "s = exp(d) with d <= 0, or 1.0 on a first block, is never negative, so its sign bit is 0; with the exp unit synthesized inside its unit the register is tied low"

# Release views: the committed abstract and timing views equal the ones that the flow writes again
[[rebuilt]]
committed = "release/base/smb_stats.lef"
built = "build/smb_stats/views/smb_stats.lef"

[[rebuilt]]
committed = "release/base/smb_stats_*.lib"
built = "build/smb_stats/views/smb_stats_*.lib"
