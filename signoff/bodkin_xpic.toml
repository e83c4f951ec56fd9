include = "signoff/bodkin_xpic.limits.toml"
design = "design.json"

# The flow's work folder, as the Makefile's FLOW_WORK
[vars]
work = "build/flow"

[files]
synth = "$work/results/sky130hd/bodkin_xpic/base/1_2_yosys.v"
odb = "$work/results/sky130hd/bodkin_xpic/base/6_final.odb"
gds = "$work/results/sky130hd/bodkin_xpic/base/6_final.gds"

# SRAM: run-time views from scripts/sram_views.tcl (make views), the kit's GDS, the bench's model
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
model = ["tb/sram_macro_model.sv"]
lib = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["u_*u_sram*u_macro/addr0*", "u_*u_sram*u_macro/addr1*", "u_*u_sram*u_macro/wmask0*"]
reason = "The SRAM Liberty limits these pins to 0.04 ns, beyond its own table of input slews and beyond any cell at the slow corner. The run-time views drop the limit and the SDC's design-wide max transition holds them."

# APB byte offset
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every register is a 32-bit word, so bits 1:0 of the byte address are ignored, as the interface description's port table states."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in at the floorplan and stitched into eight chains after placement. The scan ports stand in the RTL, outputs tied low until then."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.g_wr_sync*.u_sync.d", "u_fifo*.g_rd_sync*.u_sync.d"]
reason = "Gray-coded FIFO pointers between clk_afe and clk_dsp, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bundle_request", "u_apb.bundle_ack", "u_apb.coef_request", "u_apb.coef_answer", "u_apb.snapshot_request", "u_apb.snapshot_ack"]
reason = "Request and acknowledge levels of the four-phase APB handshakes between pclk and clk_dsp"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "drop_toggle"]
reason = "Core-ready level into clk_afe and the FIFO drop toggle into clk_dsp, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.entries"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bundle_control", "u_apb.bundle_load", "u_apb.bundle_delay", "u_apb.bundle_clear", "u_apb.request_engine", "u_apb.request_word", "u_apb.request_write", "u_apb.request_wdata"]
reason = "Settings bundle and coefficient request, held in pclk from the request toggle until its acknowledge and taken in clk_dsp on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_ready", "u_apb.snapshot_offset", "u_apb.snapshot_flags", "u_apb.snapshot_delay", "u_apb.coef_answer_data"]
reason = "Status snapshot and coefficient answer, held in clk_dsp from the answer toggle until its acknowledge and taken in pclk on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_afe_n", "presetn"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through a reset_sync in the domains it clears. rst_dsp_n also reaches pclk, and rst_afe_n clk_dsp, as a level through sync_2ff"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_afe_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses each reset_sync, so in shift the reset ports drive the flops directly under the tester's control; release through reset_sync is judged in func"

# Supply feed: both ends of every met5 strap, where the chip grid meets the block.
# Printed by flow/power_sources.tcl from the floorplan; refresh it when the outline moves.
[power]
sources.VDD = [["met5", 1.00, 1697.28], ["met5", 2307.28, 1697.28], ["met5", 1.00, 1642.88], ["met5", 2307.28, 1642.88], ["met5", 1.00, 1588.48], ["met5", 2307.28, 1588.48], ["met5", 1.00, 1534.08], ["met5", 2307.28, 1534.08], ["met5", 1.00, 1479.68], ["met5", 2307.28, 1479.68], ["met5", 1.00, 1425.28], ["met5", 2307.28, 1425.28], ["met5", 1.00, 1370.88], ["met5", 2307.28, 1370.88], ["met5", 1.00, 1316.48], ["met5", 2307.28, 1316.48], ["met5", 1.00, 1262.08], ["met5", 2307.28, 1262.08], ["met5", 1.00, 1207.68], ["met5", 2307.28, 1207.68], ["met5", 1.00, 1153.28], ["met5", 2307.28, 1153.28], ["met5", 1.00, 1098.88], ["met5", 2307.28, 1098.88], ["met5", 1.00, 1044.48], ["met5", 2307.28, 1044.48], ["met5", 1.00, 990.08], ["met5", 2307.28, 990.08], ["met5", 1.00, 935.68], ["met5", 2307.28, 935.68], ["met5", 1.00, 881.28], ["met5", 2307.28, 881.28], ["met5", 1.00, 826.88], ["met5", 2307.28, 826.88], ["met5", 1.00, 772.48], ["met5", 2307.28, 772.48], ["met5", 1.00, 718.08], ["met5", 2307.28, 718.08], ["met5", 1.00, 663.68], ["met5", 2307.28, 663.68], ["met5", 1.00, 609.28], ["met5", 2307.28, 609.28], ["met5", 1.00, 554.88], ["met5", 2307.28, 554.88], ["met5", 1.00, 500.48], ["met5", 2307.28, 500.48], ["met5", 1.00, 446.08], ["met5", 2307.28, 446.08], ["met5", 1.00, 391.68], ["met5", 2307.28, 391.68], ["met5", 1.00, 337.28], ["met5", 2307.28, 337.28], ["met5", 1.00, 282.88], ["met5", 2307.28, 282.88], ["met5", 1.00, 228.48], ["met5", 2307.28, 228.48], ["met5", 1.00, 174.08], ["met5", 2307.28, 174.08], ["met5", 1.00, 119.68], ["met5", 2307.28, 119.68], ["met5", 1.00, 65.28], ["met5", 2307.28, 65.28]]
sources.VSS = [["met5", 1.00, 1724.48], ["met5", 2307.28, 1724.48], ["met5", 1.00, 1670.08], ["met5", 2307.28, 1670.08], ["met5", 1.00, 1615.68], ["met5", 2307.28, 1615.68], ["met5", 1.00, 1561.28], ["met5", 2307.28, 1561.28], ["met5", 1.00, 1506.88], ["met5", 2307.28, 1506.88], ["met5", 1.00, 1452.48], ["met5", 2307.28, 1452.48], ["met5", 1.00, 1398.08], ["met5", 2307.28, 1398.08], ["met5", 1.00, 1343.68], ["met5", 2307.28, 1343.68], ["met5", 1.00, 1289.28], ["met5", 2307.28, 1289.28], ["met5", 1.00, 1234.88], ["met5", 2307.28, 1234.88], ["met5", 1.00, 1180.48], ["met5", 2307.28, 1180.48], ["met5", 1.00, 1126.08], ["met5", 2307.28, 1126.08], ["met5", 1.00, 1071.68], ["met5", 2307.28, 1071.68], ["met5", 1.00, 1017.28], ["met5", 2307.28, 1017.28], ["met5", 1.00, 962.88], ["met5", 2307.28, 962.88], ["met5", 1.00, 908.48], ["met5", 2307.28, 908.48], ["met5", 1.00, 854.08], ["met5", 2307.28, 854.08], ["met5", 1.00, 799.68], ["met5", 2307.28, 799.68], ["met5", 1.00, 745.28], ["met5", 2307.28, 745.28], ["met5", 1.00, 690.88], ["met5", 2307.28, 690.88], ["met5", 1.00, 636.48], ["met5", 2307.28, 636.48], ["met5", 1.00, 582.08], ["met5", 2307.28, 582.08], ["met5", 1.00, 527.68], ["met5", 2307.28, 527.68], ["met5", 1.00, 473.28], ["met5", 2307.28, 473.28], ["met5", 1.00, 418.88], ["met5", 2307.28, 418.88], ["met5", 1.00, 364.48], ["met5", 2307.28, 364.48], ["met5", 1.00, 310.08], ["met5", 2307.28, 310.08], ["met5", 1.00, 255.68], ["met5", 2307.28, 255.68], ["met5", 1.00, 201.28], ["met5", 2307.28, 201.28], ["met5", 1.00, 146.88], ["met5", 2307.28, 146.88], ["met5", 1.00, 92.48], ["met5", 2307.28, 92.48], ["met5", 1.00, 38.08], ["met5", 2307.28, 38.08]]
