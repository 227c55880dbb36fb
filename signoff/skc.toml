# Sign-off of the flat block skc on IHP SG13G2
include = "signoff/skc.limits.toml"
design = "design.json"

# A run kept apart from the current build is judged with -D results=FOLDER.
[vars]
results = "build/skc"

[files]
synth = "$results/synth.v"
odb = "$results/final.odb"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ihp/skc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/skc_shift.sdc"]

# In shift mode the tester drives and strobes every pin a quarter of the
# 40 ns scan_clk period from the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops after the floorplan and stitches the eight chains after global placement, so scan_en reaches every flop only in the layout."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through skc_reset_sync in their own domain, rst_n in the core and reg_rst_n in the register-port domain. rst_n reaches the register-port domain only as data, through the two flops of u_core_rst_port_sync, whose output the front end reads at reg_clk edges as a synchronous clear, so no register-port flop changes between edges through rst_n."

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req"]
reason = "The request level enters the core through the two flops of u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done"]
reason = "The completion level returns to reg_clk through the two flops of u_done_sync."

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_addr", "u_reg_if.hold_we", "u_reg_if.hold_wdata"]
reason = "The holding registers load one reg_clk cycle before the request level rises and stay still until the acknowledge, so the core reads them only once u_req_sync has passed the request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
reason = "The core loads its read data at the edge that raises the completion level and holds it until the request falls, so reg_clk takes it only once u_done_sync has passed the completion."

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "The tester sets both before any clock starts and holds them for the whole mode."

[power]
mode = "func"
workload = "test=workload"

# Feed points. We assume the chip's TopMetal2 grid runs east-west with one
# VDD and one VSS strap every 151.2 um (twice the block's TopMetal1 pitch,
# the two rails 75.6 um apart), joined by TopVia2 wherever it crosses a
# TopMetal1 strap of its own net. The points follow the outline and strap
# offset in the flow configuration, and move with them.
sources.VDD = [
  ["TopMetal1", 71.56, 60.48], ["TopMetal1", 71.56, 211.68], ["TopMetal1", 71.56, 362.88], ["TopMetal1", 71.56, 514.08], ["TopMetal1", 71.56, 665.28], ["TopMetal1", 71.56, 816.48], ["TopMetal1", 71.56, 967.68], ["TopMetal1", 71.56, 1118.88],
  ["TopMetal1", 147.16, 60.48], ["TopMetal1", 147.16, 211.68], ["TopMetal1", 147.16, 362.88], ["TopMetal1", 147.16, 514.08], ["TopMetal1", 147.16, 665.28], ["TopMetal1", 147.16, 816.48], ["TopMetal1", 147.16, 967.68], ["TopMetal1", 147.16, 1118.88],
  ["TopMetal1", 222.76, 60.48], ["TopMetal1", 222.76, 211.68], ["TopMetal1", 222.76, 362.88], ["TopMetal1", 222.76, 514.08], ["TopMetal1", 222.76, 665.28], ["TopMetal1", 222.76, 816.48], ["TopMetal1", 222.76, 967.68], ["TopMetal1", 222.76, 1118.88],
  ["TopMetal1", 298.36, 60.48], ["TopMetal1", 298.36, 211.68], ["TopMetal1", 298.36, 362.88], ["TopMetal1", 298.36, 514.08], ["TopMetal1", 298.36, 665.28], ["TopMetal1", 298.36, 816.48], ["TopMetal1", 298.36, 967.68], ["TopMetal1", 298.36, 1118.88],
  ["TopMetal1", 373.96, 60.48], ["TopMetal1", 373.96, 211.68], ["TopMetal1", 373.96, 362.88], ["TopMetal1", 373.96, 514.08], ["TopMetal1", 373.96, 665.28], ["TopMetal1", 373.96, 816.48], ["TopMetal1", 373.96, 967.68], ["TopMetal1", 373.96, 1118.88],
  ["TopMetal1", 449.56, 60.48], ["TopMetal1", 449.56, 211.68], ["TopMetal1", 449.56, 362.88], ["TopMetal1", 449.56, 514.08], ["TopMetal1", 449.56, 665.28], ["TopMetal1", 449.56, 816.48], ["TopMetal1", 449.56, 967.68], ["TopMetal1", 449.56, 1118.88],
  ["TopMetal1", 525.16, 60.48], ["TopMetal1", 525.16, 211.68], ["TopMetal1", 525.16, 362.88], ["TopMetal1", 525.16, 514.08], ["TopMetal1", 525.16, 665.28], ["TopMetal1", 525.16, 816.48], ["TopMetal1", 525.16, 967.68], ["TopMetal1", 525.16, 1118.88],
  ["TopMetal1", 600.76, 60.48], ["TopMetal1", 600.76, 211.68], ["TopMetal1", 600.76, 362.88], ["TopMetal1", 600.76, 514.08], ["TopMetal1", 600.76, 665.28], ["TopMetal1", 600.76, 816.48], ["TopMetal1", 600.76, 967.68], ["TopMetal1", 600.76, 1118.88],
  ["TopMetal1", 676.36, 60.48], ["TopMetal1", 676.36, 211.68], ["TopMetal1", 676.36, 362.88], ["TopMetal1", 676.36, 514.08], ["TopMetal1", 676.36, 665.28], ["TopMetal1", 676.36, 816.48], ["TopMetal1", 676.36, 967.68], ["TopMetal1", 676.36, 1118.88],
  ["TopMetal1", 751.96, 60.48], ["TopMetal1", 751.96, 211.68], ["TopMetal1", 751.96, 362.88], ["TopMetal1", 751.96, 514.08], ["TopMetal1", 751.96, 665.28], ["TopMetal1", 751.96, 816.48], ["TopMetal1", 751.96, 967.68], ["TopMetal1", 751.96, 1118.88],
  ["TopMetal1", 827.56, 60.48], ["TopMetal1", 827.56, 211.68], ["TopMetal1", 827.56, 362.88], ["TopMetal1", 827.56, 514.08], ["TopMetal1", 827.56, 665.28], ["TopMetal1", 827.56, 816.48], ["TopMetal1", 827.56, 967.68], ["TopMetal1", 827.56, 1118.88],
  ["TopMetal1", 903.16, 60.48], ["TopMetal1", 903.16, 211.68], ["TopMetal1", 903.16, 362.88], ["TopMetal1", 903.16, 514.08], ["TopMetal1", 903.16, 665.28], ["TopMetal1", 903.16, 816.48], ["TopMetal1", 903.16, 967.68], ["TopMetal1", 903.16, 1118.88],
  ["TopMetal1", 978.76, 60.48], ["TopMetal1", 978.76, 211.68], ["TopMetal1", 978.76, 362.88], ["TopMetal1", 978.76, 514.08], ["TopMetal1", 978.76, 665.28], ["TopMetal1", 978.76, 816.48], ["TopMetal1", 978.76, 967.68], ["TopMetal1", 978.76, 1118.88],
  ["TopMetal1", 1054.36, 60.48], ["TopMetal1", 1054.36, 211.68], ["TopMetal1", 1054.36, 362.88], ["TopMetal1", 1054.36, 514.08], ["TopMetal1", 1054.36, 665.28], ["TopMetal1", 1054.36, 816.48], ["TopMetal1", 1054.36, 967.68], ["TopMetal1", 1054.36, 1118.88],
  ["TopMetal1", 1129.96, 60.48], ["TopMetal1", 1129.96, 211.68], ["TopMetal1", 1129.96, 362.88], ["TopMetal1", 1129.96, 514.08], ["TopMetal1", 1129.96, 665.28], ["TopMetal1", 1129.96, 816.48], ["TopMetal1", 1129.96, 967.68], ["TopMetal1", 1129.96, 1118.88],
  ["TopMetal1", 1205.56, 60.48], ["TopMetal1", 1205.56, 211.68], ["TopMetal1", 1205.56, 362.88], ["TopMetal1", 1205.56, 514.08], ["TopMetal1", 1205.56, 665.28], ["TopMetal1", 1205.56, 816.48], ["TopMetal1", 1205.56, 967.68], ["TopMetal1", 1205.56, 1118.88],
  ["TopMetal1", 1281.16, 60.48], ["TopMetal1", 1281.16, 211.68], ["TopMetal1", 1281.16, 362.88], ["TopMetal1", 1281.16, 514.08], ["TopMetal1", 1281.16, 665.28], ["TopMetal1", 1281.16, 816.48], ["TopMetal1", 1281.16, 967.68], ["TopMetal1", 1281.16, 1118.88],
  ["TopMetal1", 1356.76, 60.48], ["TopMetal1", 1356.76, 211.68], ["TopMetal1", 1356.76, 362.88], ["TopMetal1", 1356.76, 514.08], ["TopMetal1", 1356.76, 665.28], ["TopMetal1", 1356.76, 816.48], ["TopMetal1", 1356.76, 967.68], ["TopMetal1", 1356.76, 1118.88],
  ["TopMetal1", 1432.36, 60.48], ["TopMetal1", 1432.36, 211.68], ["TopMetal1", 1432.36, 362.88], ["TopMetal1", 1432.36, 514.08], ["TopMetal1", 1432.36, 665.28], ["TopMetal1", 1432.36, 816.48], ["TopMetal1", 1432.36, 967.68], ["TopMetal1", 1432.36, 1118.88],
  ["TopMetal1", 1507.96, 60.48], ["TopMetal1", 1507.96, 211.68], ["TopMetal1", 1507.96, 362.88], ["TopMetal1", 1507.96, 514.08], ["TopMetal1", 1507.96, 665.28], ["TopMetal1", 1507.96, 816.48], ["TopMetal1", 1507.96, 967.68], ["TopMetal1", 1507.96, 1118.88],
  ["TopMetal1", 1583.56, 60.48], ["TopMetal1", 1583.56, 211.68], ["TopMetal1", 1583.56, 362.88], ["TopMetal1", 1583.56, 514.08], ["TopMetal1", 1583.56, 665.28], ["TopMetal1", 1583.56, 816.48], ["TopMetal1", 1583.56, 967.68], ["TopMetal1", 1583.56, 1118.88],
  ["TopMetal1", 1659.16, 60.48], ["TopMetal1", 1659.16, 211.68], ["TopMetal1", 1659.16, 362.88], ["TopMetal1", 1659.16, 514.08], ["TopMetal1", 1659.16, 665.28], ["TopMetal1", 1659.16, 816.48], ["TopMetal1", 1659.16, 967.68], ["TopMetal1", 1659.16, 1118.88],
  ["TopMetal1", 1734.76, 60.48], ["TopMetal1", 1734.76, 211.68], ["TopMetal1", 1734.76, 362.88], ["TopMetal1", 1734.76, 514.08], ["TopMetal1", 1734.76, 665.28], ["TopMetal1", 1734.76, 816.48], ["TopMetal1", 1734.76, 967.68], ["TopMetal1", 1734.76, 1118.88],
  ["TopMetal1", 1810.36, 60.48], ["TopMetal1", 1810.36, 211.68], ["TopMetal1", 1810.36, 362.88], ["TopMetal1", 1810.36, 514.08], ["TopMetal1", 1810.36, 665.28], ["TopMetal1", 1810.36, 816.48], ["TopMetal1", 1810.36, 967.68], ["TopMetal1", 1810.36, 1118.88],
  ["TopMetal1", 1885.96, 60.48], ["TopMetal1", 1885.96, 211.68], ["TopMetal1", 1885.96, 362.88], ["TopMetal1", 1885.96, 514.08], ["TopMetal1", 1885.96, 665.28], ["TopMetal1", 1885.96, 816.48], ["TopMetal1", 1885.96, 967.68], ["TopMetal1", 1885.96, 1118.88],
  ["TopMetal1", 1961.56, 60.48], ["TopMetal1", 1961.56, 211.68], ["TopMetal1", 1961.56, 362.88], ["TopMetal1", 1961.56, 514.08], ["TopMetal1", 1961.56, 665.28], ["TopMetal1", 1961.56, 816.48], ["TopMetal1", 1961.56, 967.68], ["TopMetal1", 1961.56, 1118.88],
]
sources.VSS = [
  ["TopMetal1", 33.76, 136.08], ["TopMetal1", 33.76, 287.28], ["TopMetal1", 33.76, 438.48], ["TopMetal1", 33.76, 589.68], ["TopMetal1", 33.76, 740.88], ["TopMetal1", 33.76, 892.08], ["TopMetal1", 33.76, 1043.28], ["TopMetal1", 33.76, 1194.48],
  ["TopMetal1", 109.36, 136.08], ["TopMetal1", 109.36, 287.28], ["TopMetal1", 109.36, 438.48], ["TopMetal1", 109.36, 589.68], ["TopMetal1", 109.36, 740.88], ["TopMetal1", 109.36, 892.08], ["TopMetal1", 109.36, 1043.28], ["TopMetal1", 109.36, 1194.48],
  ["TopMetal1", 184.96, 136.08], ["TopMetal1", 184.96, 287.28], ["TopMetal1", 184.96, 438.48], ["TopMetal1", 184.96, 589.68], ["TopMetal1", 184.96, 740.88], ["TopMetal1", 184.96, 892.08], ["TopMetal1", 184.96, 1043.28], ["TopMetal1", 184.96, 1194.48],
  ["TopMetal1", 260.56, 136.08], ["TopMetal1", 260.56, 287.28], ["TopMetal1", 260.56, 438.48], ["TopMetal1", 260.56, 589.68], ["TopMetal1", 260.56, 740.88], ["TopMetal1", 260.56, 892.08], ["TopMetal1", 260.56, 1043.28], ["TopMetal1", 260.56, 1194.48],
  ["TopMetal1", 336.16, 136.08], ["TopMetal1", 336.16, 287.28], ["TopMetal1", 336.16, 438.48], ["TopMetal1", 336.16, 589.68], ["TopMetal1", 336.16, 740.88], ["TopMetal1", 336.16, 892.08], ["TopMetal1", 336.16, 1043.28], ["TopMetal1", 336.16, 1194.48],
  ["TopMetal1", 411.76, 136.08], ["TopMetal1", 411.76, 287.28], ["TopMetal1", 411.76, 438.48], ["TopMetal1", 411.76, 589.68], ["TopMetal1", 411.76, 740.88], ["TopMetal1", 411.76, 892.08], ["TopMetal1", 411.76, 1043.28], ["TopMetal1", 411.76, 1194.48],
  ["TopMetal1", 487.36, 136.08], ["TopMetal1", 487.36, 287.28], ["TopMetal1", 487.36, 438.48], ["TopMetal1", 487.36, 589.68], ["TopMetal1", 487.36, 740.88], ["TopMetal1", 487.36, 892.08], ["TopMetal1", 487.36, 1043.28], ["TopMetal1", 487.36, 1194.48],
  ["TopMetal1", 562.96, 136.08], ["TopMetal1", 562.96, 287.28], ["TopMetal1", 562.96, 438.48], ["TopMetal1", 562.96, 589.68], ["TopMetal1", 562.96, 740.88], ["TopMetal1", 562.96, 892.08], ["TopMetal1", 562.96, 1043.28], ["TopMetal1", 562.96, 1194.48],
  ["TopMetal1", 638.56, 136.08], ["TopMetal1", 638.56, 287.28], ["TopMetal1", 638.56, 438.48], ["TopMetal1", 638.56, 589.68], ["TopMetal1", 638.56, 740.88], ["TopMetal1", 638.56, 892.08], ["TopMetal1", 638.56, 1043.28], ["TopMetal1", 638.56, 1194.48],
  ["TopMetal1", 714.16, 136.08], ["TopMetal1", 714.16, 287.28], ["TopMetal1", 714.16, 438.48], ["TopMetal1", 714.16, 589.68], ["TopMetal1", 714.16, 740.88], ["TopMetal1", 714.16, 892.08], ["TopMetal1", 714.16, 1043.28], ["TopMetal1", 714.16, 1194.48],
  ["TopMetal1", 789.76, 136.08], ["TopMetal1", 789.76, 287.28], ["TopMetal1", 789.76, 438.48], ["TopMetal1", 789.76, 589.68], ["TopMetal1", 789.76, 740.88], ["TopMetal1", 789.76, 892.08], ["TopMetal1", 789.76, 1043.28], ["TopMetal1", 789.76, 1194.48],
  ["TopMetal1", 865.36, 136.08], ["TopMetal1", 865.36, 287.28], ["TopMetal1", 865.36, 438.48], ["TopMetal1", 865.36, 589.68], ["TopMetal1", 865.36, 740.88], ["TopMetal1", 865.36, 892.08], ["TopMetal1", 865.36, 1043.28], ["TopMetal1", 865.36, 1194.48],
  ["TopMetal1", 940.96, 136.08], ["TopMetal1", 940.96, 287.28], ["TopMetal1", 940.96, 438.48], ["TopMetal1", 940.96, 589.68], ["TopMetal1", 940.96, 740.88], ["TopMetal1", 940.96, 892.08], ["TopMetal1", 940.96, 1043.28], ["TopMetal1", 940.96, 1194.48],
  ["TopMetal1", 1016.56, 136.08], ["TopMetal1", 1016.56, 287.28], ["TopMetal1", 1016.56, 438.48], ["TopMetal1", 1016.56, 589.68], ["TopMetal1", 1016.56, 740.88], ["TopMetal1", 1016.56, 892.08], ["TopMetal1", 1016.56, 1043.28], ["TopMetal1", 1016.56, 1194.48],
  ["TopMetal1", 1092.16, 136.08], ["TopMetal1", 1092.16, 287.28], ["TopMetal1", 1092.16, 438.48], ["TopMetal1", 1092.16, 589.68], ["TopMetal1", 1092.16, 740.88], ["TopMetal1", 1092.16, 892.08], ["TopMetal1", 1092.16, 1043.28], ["TopMetal1", 1092.16, 1194.48],
  ["TopMetal1", 1167.76, 136.08], ["TopMetal1", 1167.76, 287.28], ["TopMetal1", 1167.76, 438.48], ["TopMetal1", 1167.76, 589.68], ["TopMetal1", 1167.76, 740.88], ["TopMetal1", 1167.76, 892.08], ["TopMetal1", 1167.76, 1043.28], ["TopMetal1", 1167.76, 1194.48],
  ["TopMetal1", 1243.36, 136.08], ["TopMetal1", 1243.36, 287.28], ["TopMetal1", 1243.36, 438.48], ["TopMetal1", 1243.36, 589.68], ["TopMetal1", 1243.36, 740.88], ["TopMetal1", 1243.36, 892.08], ["TopMetal1", 1243.36, 1043.28], ["TopMetal1", 1243.36, 1194.48],
  ["TopMetal1", 1318.96, 136.08], ["TopMetal1", 1318.96, 287.28], ["TopMetal1", 1318.96, 438.48], ["TopMetal1", 1318.96, 589.68], ["TopMetal1", 1318.96, 740.88], ["TopMetal1", 1318.96, 892.08], ["TopMetal1", 1318.96, 1043.28], ["TopMetal1", 1318.96, 1194.48],
  ["TopMetal1", 1394.56, 136.08], ["TopMetal1", 1394.56, 287.28], ["TopMetal1", 1394.56, 438.48], ["TopMetal1", 1394.56, 589.68], ["TopMetal1", 1394.56, 740.88], ["TopMetal1", 1394.56, 892.08], ["TopMetal1", 1394.56, 1043.28], ["TopMetal1", 1394.56, 1194.48],
  ["TopMetal1", 1470.16, 136.08], ["TopMetal1", 1470.16, 287.28], ["TopMetal1", 1470.16, 438.48], ["TopMetal1", 1470.16, 589.68], ["TopMetal1", 1470.16, 740.88], ["TopMetal1", 1470.16, 892.08], ["TopMetal1", 1470.16, 1043.28], ["TopMetal1", 1470.16, 1194.48],
  ["TopMetal1", 1545.76, 136.08], ["TopMetal1", 1545.76, 287.28], ["TopMetal1", 1545.76, 438.48], ["TopMetal1", 1545.76, 589.68], ["TopMetal1", 1545.76, 740.88], ["TopMetal1", 1545.76, 892.08], ["TopMetal1", 1545.76, 1043.28], ["TopMetal1", 1545.76, 1194.48],
  ["TopMetal1", 1621.36, 136.08], ["TopMetal1", 1621.36, 287.28], ["TopMetal1", 1621.36, 438.48], ["TopMetal1", 1621.36, 589.68], ["TopMetal1", 1621.36, 740.88], ["TopMetal1", 1621.36, 892.08], ["TopMetal1", 1621.36, 1043.28], ["TopMetal1", 1621.36, 1194.48],
  ["TopMetal1", 1696.96, 136.08], ["TopMetal1", 1696.96, 287.28], ["TopMetal1", 1696.96, 438.48], ["TopMetal1", 1696.96, 589.68], ["TopMetal1", 1696.96, 740.88], ["TopMetal1", 1696.96, 892.08], ["TopMetal1", 1696.96, 1043.28], ["TopMetal1", 1696.96, 1194.48],
  ["TopMetal1", 1772.56, 136.08], ["TopMetal1", 1772.56, 287.28], ["TopMetal1", 1772.56, 438.48], ["TopMetal1", 1772.56, 589.68], ["TopMetal1", 1772.56, 740.88], ["TopMetal1", 1772.56, 892.08], ["TopMetal1", 1772.56, 1043.28], ["TopMetal1", 1772.56, 1194.48],
  ["TopMetal1", 1848.16, 136.08], ["TopMetal1", 1848.16, 287.28], ["TopMetal1", 1848.16, 438.48], ["TopMetal1", 1848.16, 589.68], ["TopMetal1", 1848.16, 740.88], ["TopMetal1", 1848.16, 892.08], ["TopMetal1", 1848.16, 1043.28], ["TopMetal1", 1848.16, 1194.48],
  ["TopMetal1", 1923.76, 136.08], ["TopMetal1", 1923.76, 287.28], ["TopMetal1", 1923.76, 438.48], ["TopMetal1", 1923.76, 589.68], ["TopMetal1", 1923.76, 740.88], ["TopMetal1", 1923.76, 892.08], ["TopMetal1", 1923.76, 1043.28], ["TopMetal1", 1923.76, 1194.48],
  ["TopMetal1", 1999.36, 136.08], ["TopMetal1", 1999.36, 287.28], ["TopMetal1", 1999.36, 438.48], ["TopMetal1", 1999.36, 589.68], ["TopMetal1", 1999.36, 740.88], ["TopMetal1", 1999.36, 892.08], ["TopMetal1", 1999.36, 1043.28], ["TopMetal1", 1999.36, 1194.48],
]
