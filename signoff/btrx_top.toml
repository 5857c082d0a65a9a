include = "signoff/btrx_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/btrx_top/results/1_2_yosys.v"
odb = "build/btrx_top/results/6_final.odb"
gds = "build/btrx_top/results/6_final.gds"

[[macro]]
name = "btrx_part"
lef = "build/btrx_part/results/btrx_part.lef"
gds = "build/btrx_part/results/6_final.gds"
lib = { slow = "build/btrx_part/results/btrx_part_slow.lib", typical = "build/btrx_part/results/btrx_part_typ.lib", fast = "build/btrx_part/results/btrx_part_fast.lib" }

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
sdc = ["flow/btrx_top/btrx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btrx_top/btrx_top.sdc"]

# The specification budgets the sample, command and record ports in functional mode. Shift
# mode keeps the same budgets, and the tester's scan ports get half of the period each side.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.wr_gray", "u_ingest.wr_open", "u_ingest.lost_gray", "u_ingest.rd_gray", "u_ingest.rd_count[3]"]
reason = "Gray pointers, the overflow count in Gray code and the writer's open flag, each through a two-stage synchronizer; synthesis merges the read pointer's top Gray bit with the equal top bit of the binary count"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset clears the writer's reset synchronizer (u_ingest.u_writer_reset_sync) asynchronously and is released through its two clk_smp stages, so a core reset of any width reaches the writer"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.g_row*"]
reason = "FIFO words are read only after their write pointer has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n"]
modes = ["shift"]
reason = "scan_mode hands both resets straight to the flops, so that the tester controls them"

# The kit's extra rule decks are left out, as a release run leaves them out above 10,000 cells;
# the command prints this on every run. Of the six, two ran to the end on rel-1's partition
# with no marker, and two had not ended after 100 minutes at one thread each.
[decks]
extra_rules = false
