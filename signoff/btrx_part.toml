include = "signoff/btrx_part.limits.toml"
design = "designs/btrx_part.json"
patience = 4

[files]
synth = "build/btrx_part/results/1_2_yosys.v"
odb = "build/btrx_part/results/6_final.odb"
gds = "build/btrx_part/results/6_final.gds"

# The kit's SRAM views give max_capacitance in farads where their unit is the picofarad.
# The flow's copies (built by make from the kit's) state the same 64 fF in picofarads.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "build/kit/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "build/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["flow/btrx_part/btrx_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btrx_part/btrx_part.sdc"]

# Every port meets a register on each side, so each side gets half of the period.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The partition's reset arrives synchronized from the top, where scan_mode bypasses the
# synchronizer, so nothing inside the partition reads it. The port stays so that all levels
# share one scan port list.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's reset is synchronized at the top, where scan_mode bypasses it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chains are stitched after placement"

# The kit's extra rule decks are left out, as a release run leaves them out above 10,000 cells;
# the command prints this on every run. Of the six, two ran to the end on rel-1's partition
# with no marker, and two had not ended after 100 minutes at one thread each.
[decks]
extra_rules = false
