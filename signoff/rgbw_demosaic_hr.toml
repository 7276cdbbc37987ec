# ----------------------------------------------------------------------------
# rgbw_demosaic_hr.toml
# Sign-off configuration of the highlight-recovery revision
# ----------------------------------------------------------------------------

include  = "signoff/rgbw_demosaic_hr.limits.toml"
design   = "eco/hr/design.json"
patience = 3

# The two clocks keep one phase in both modes: axil_clk is clk divided by two
# in function, and the tester drives both ports in phase in shift.
related_clocks = [["axil_clk", "clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/rgbw_demosaic/hr/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/rgbw_demosaic/hr_eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/rgbw_demosaic/hr_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Outline and pins of the base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/frozen/rgbw_demosaic_hr_start.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the revision drops into the base's place on the chip, so its die, core and pin shapes and order stay as the base's layout has them"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after placement"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through one two-flop synchronizer in its own domain, whose output is registered once more as the synchronous copy"


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# CLIP_COUNT (21:0) drives read bits 16 to 21. Above them only ID 0x444D5302
# has bits, and these are its zeros.
[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[27]",
          "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]",
          "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "no register has these read bits, and the slave answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the sample is bits 11:0 of the 16-bit beat, and the interface ignores bits 15:12"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip feeds the block from TopMetal2 straps that cross its TopMetal1
# straps: one VDD and one VSS strap, 10 um wide, in every 150 um, the first
# VDD strap 37.5 um and the first VSS strap 112.5 um above the block's lower
# edge. The points below are those crossings, as flow/ir_sources.py lists
# them from the placed database. They follow the straps, so they are written
# again whenever the outline or the grid changes.
[power]
workload = "test=hr_workload"
mode     = "func"
sources.VDD = [
  ["TopMetal1",    71.7,   37.5], ["TopMetal1",    71.7,  187.5], ["TopMetal1",    71.7,  337.5], ["TopMetal1",    71.7,  487.5], ["TopMetal1",    71.7,  637.5], ["TopMetal1",    71.7,  787.5], ["TopMetal1",    71.7,  937.5], ["TopMetal1",    71.7, 1087.5], ["TopMetal1",    71.7, 1237.5], ["TopMetal1",    71.7, 1387.5],
  ["TopMetal1",   147.3,   37.5], ["TopMetal1",   147.3,  187.5], ["TopMetal1",   147.3,  337.5], ["TopMetal1",   147.3,  487.5], ["TopMetal1",   147.3,  637.5], ["TopMetal1",   147.3,  787.5], ["TopMetal1",   147.3,  937.5], ["TopMetal1",   147.3, 1087.5], ["TopMetal1",   147.3, 1237.5], ["TopMetal1",   147.3, 1387.5],
  ["TopMetal1",   222.9,   37.5], ["TopMetal1",   222.9,  187.5], ["TopMetal1",   222.9,  337.5], ["TopMetal1",   222.9,  487.5], ["TopMetal1",   222.9,  637.5], ["TopMetal1",   222.9,  787.5], ["TopMetal1",   222.9,  937.5], ["TopMetal1",   222.9, 1087.5], ["TopMetal1",   222.9, 1237.5], ["TopMetal1",   222.9, 1387.5],
  ["TopMetal1",   298.5,   37.5], ["TopMetal1",   298.5,  187.5], ["TopMetal1",   298.5,  337.5], ["TopMetal1",   298.5,  487.5], ["TopMetal1",   298.5,  637.5], ["TopMetal1",   298.5,  787.5], ["TopMetal1",   298.5,  937.5], ["TopMetal1",   298.5, 1087.5], ["TopMetal1",   298.5, 1237.5], ["TopMetal1",   298.5, 1387.5],
  ["TopMetal1",   374.1,   37.5], ["TopMetal1",   374.1,  187.5], ["TopMetal1",   374.1,  337.5], ["TopMetal1",   374.1,  487.5], ["TopMetal1",   374.1,  637.5], ["TopMetal1",   374.1,  787.5], ["TopMetal1",   374.1,  937.5], ["TopMetal1",   374.1, 1087.5], ["TopMetal1",   374.1, 1237.5], ["TopMetal1",   374.1, 1387.5],
  ["TopMetal1",   449.7,   37.5], ["TopMetal1",   449.7,  187.5], ["TopMetal1",   449.7,  337.5], ["TopMetal1",   449.7,  487.5], ["TopMetal1",   449.7,  637.5], ["TopMetal1",   449.7,  787.5], ["TopMetal1",   449.7,  937.5], ["TopMetal1",   449.7, 1087.5], ["TopMetal1",   449.7, 1237.5], ["TopMetal1",   449.7, 1387.5],
  ["TopMetal1",   525.3,   37.5], ["TopMetal1",   525.3,  187.5], ["TopMetal1",   525.3,  337.5], ["TopMetal1",   525.3,  487.5], ["TopMetal1",   525.3,  637.5], ["TopMetal1",   525.3,  787.5], ["TopMetal1",   525.3,  937.5], ["TopMetal1",   525.3, 1087.5], ["TopMetal1",   525.3, 1237.5], ["TopMetal1",   525.3, 1387.5],
  ["TopMetal1",   600.9,   37.5], ["TopMetal1",   600.9,  187.5], ["TopMetal1",   600.9,  337.5], ["TopMetal1",   600.9,  487.5], ["TopMetal1",   600.9,  637.5], ["TopMetal1",   600.9,  787.5], ["TopMetal1",   600.9,  937.5], ["TopMetal1",   600.9, 1087.5], ["TopMetal1",   600.9, 1237.5], ["TopMetal1",   600.9, 1387.5],
  ["TopMetal1",   676.5,   37.5], ["TopMetal1",   676.5,  187.5], ["TopMetal1",   676.5,  337.5], ["TopMetal1",   676.5,  487.5], ["TopMetal1",   676.5,  637.5], ["TopMetal1",   676.5,  787.5], ["TopMetal1",   676.5,  937.5], ["TopMetal1",   676.5, 1087.5], ["TopMetal1",   676.5, 1237.5], ["TopMetal1",   676.5, 1387.5],
  ["TopMetal1",   752.1,   37.5], ["TopMetal1",   752.1,  187.5], ["TopMetal1",   752.1,  337.5], ["TopMetal1",   752.1,  487.5], ["TopMetal1",   752.1,  637.5], ["TopMetal1",   752.1,  787.5], ["TopMetal1",   752.1,  937.5], ["TopMetal1",   752.1, 1087.5], ["TopMetal1",   752.1, 1237.5], ["TopMetal1",   752.1, 1387.5],
  ["TopMetal1",   827.7,   37.5], ["TopMetal1",   827.7,  187.5], ["TopMetal1",   827.7,  337.5], ["TopMetal1",   827.7,  487.5], ["TopMetal1",   827.7,  637.5], ["TopMetal1",   827.7,  787.5], ["TopMetal1",   827.7,  937.5], ["TopMetal1",   827.7, 1087.5], ["TopMetal1",   827.7, 1237.5], ["TopMetal1",   827.7, 1387.5],
  ["TopMetal1",   903.3,   37.5], ["TopMetal1",   903.3,  187.5], ["TopMetal1",   903.3,  337.5], ["TopMetal1",   903.3,  487.5], ["TopMetal1",   903.3,  637.5], ["TopMetal1",   903.3,  787.5], ["TopMetal1",   903.3,  937.5], ["TopMetal1",   903.3, 1087.5], ["TopMetal1",   903.3, 1237.5], ["TopMetal1",   903.3, 1387.5],
  ["TopMetal1",   978.9,   37.5], ["TopMetal1",   978.9,  187.5], ["TopMetal1",   978.9,  337.5], ["TopMetal1",   978.9,  487.5], ["TopMetal1",   978.9,  637.5], ["TopMetal1",   978.9,  787.5], ["TopMetal1",   978.9,  937.5], ["TopMetal1",   978.9, 1087.5], ["TopMetal1",   978.9, 1237.5], ["TopMetal1",   978.9, 1387.5],
  ["TopMetal1",  1054.5,   37.5], ["TopMetal1",  1054.5,  187.5], ["TopMetal1",  1054.5,  337.5], ["TopMetal1",  1054.5,  487.5], ["TopMetal1",  1054.5,  637.5], ["TopMetal1",  1054.5,  787.5], ["TopMetal1",  1054.5,  937.5], ["TopMetal1",  1054.5, 1087.5], ["TopMetal1",  1054.5, 1237.5], ["TopMetal1",  1054.5, 1387.5],
  ["TopMetal1",  1130.1,   37.5], ["TopMetal1",  1130.1,  187.5], ["TopMetal1",  1130.1,  337.5], ["TopMetal1",  1130.1,  487.5], ["TopMetal1",  1130.1,  637.5], ["TopMetal1",  1130.1,  787.5], ["TopMetal1",  1130.1,  937.5], ["TopMetal1",  1130.1, 1087.5], ["TopMetal1",  1130.1, 1237.5], ["TopMetal1",  1130.1, 1387.5],
  ["TopMetal1",  1205.7,   37.5], ["TopMetal1",  1205.7,  187.5], ["TopMetal1",  1205.7,  337.5], ["TopMetal1",  1205.7,  487.5], ["TopMetal1",  1205.7,  637.5], ["TopMetal1",  1205.7,  787.5], ["TopMetal1",  1205.7,  937.5], ["TopMetal1",  1205.7, 1087.5], ["TopMetal1",  1205.7, 1237.5], ["TopMetal1",  1205.7, 1387.5],
  ["TopMetal1",  1281.3,   37.5], ["TopMetal1",  1281.3,  187.5], ["TopMetal1",  1281.3,  337.5], ["TopMetal1",  1281.3,  487.5], ["TopMetal1",  1281.3,  637.5], ["TopMetal1",  1281.3,  787.5], ["TopMetal1",  1281.3,  937.5], ["TopMetal1",  1281.3, 1087.5], ["TopMetal1",  1281.3, 1237.5], ["TopMetal1",  1281.3, 1387.5],
  ["TopMetal1",  1356.9,   37.5], ["TopMetal1",  1356.9,  187.5], ["TopMetal1",  1356.9,  337.5], ["TopMetal1",  1356.9,  487.5], ["TopMetal1",  1356.9,  637.5], ["TopMetal1",  1356.9,  787.5], ["TopMetal1",  1356.9,  937.5], ["TopMetal1",  1356.9, 1087.5], ["TopMetal1",  1356.9, 1237.5], ["TopMetal1",  1356.9, 1387.5],
  ["TopMetal1",  1432.5,   37.5], ["TopMetal1",  1432.5,  187.5], ["TopMetal1",  1432.5,  337.5], ["TopMetal1",  1432.5,  487.5], ["TopMetal1",  1432.5,  637.5], ["TopMetal1",  1432.5,  787.5], ["TopMetal1",  1432.5,  937.5], ["TopMetal1",  1432.5, 1087.5], ["TopMetal1",  1432.5, 1237.5], ["TopMetal1",  1432.5, 1387.5],
  ["TopMetal1",  1508.1,   37.5], ["TopMetal1",  1508.1,  187.5], ["TopMetal1",  1508.1,  337.5], ["TopMetal1",  1508.1,  487.5], ["TopMetal1",  1508.1,  637.5], ["TopMetal1",  1508.1,  787.5], ["TopMetal1",  1508.1,  937.5], ["TopMetal1",  1508.1, 1087.5], ["TopMetal1",  1508.1, 1237.5], ["TopMetal1",  1508.1, 1387.5],
  ["TopMetal1",  1583.7,   37.5], ["TopMetal1",  1583.7,  187.5], ["TopMetal1",  1583.7,  337.5], ["TopMetal1",  1583.7,  487.5], ["TopMetal1",  1583.7,  637.5], ["TopMetal1",  1583.7,  787.5], ["TopMetal1",  1583.7,  937.5], ["TopMetal1",  1583.7, 1087.5], ["TopMetal1",  1583.7, 1237.5], ["TopMetal1",  1583.7, 1387.5],
  ["TopMetal1",  1659.3,   37.5], ["TopMetal1",  1659.3,  187.5], ["TopMetal1",  1659.3,  337.5], ["TopMetal1",  1659.3,  487.5], ["TopMetal1",  1659.3,  637.5], ["TopMetal1",  1659.3,  787.5], ["TopMetal1",  1659.3,  937.5], ["TopMetal1",  1659.3, 1087.5], ["TopMetal1",  1659.3, 1237.5], ["TopMetal1",  1659.3, 1387.5],
  ["TopMetal1",  1734.9,   37.5], ["TopMetal1",  1734.9,  187.5], ["TopMetal1",  1734.9,  337.5], ["TopMetal1",  1734.9,  487.5], ["TopMetal1",  1734.9,  637.5], ["TopMetal1",  1734.9,  787.5], ["TopMetal1",  1734.9,  937.5], ["TopMetal1",  1734.9, 1087.5], ["TopMetal1",  1734.9, 1237.5], ["TopMetal1",  1734.9, 1387.5],
  ["TopMetal1",  1810.5,   37.5], ["TopMetal1",  1810.5,  187.5], ["TopMetal1",  1810.5,  337.5], ["TopMetal1",  1810.5,  487.5], ["TopMetal1",  1810.5,  637.5], ["TopMetal1",  1810.5,  787.5], ["TopMetal1",  1810.5,  937.5], ["TopMetal1",  1810.5, 1087.5], ["TopMetal1",  1810.5, 1237.5], ["TopMetal1",  1810.5, 1387.5],
  ["TopMetal1",  1886.1,   37.5], ["TopMetal1",  1886.1,  187.5], ["TopMetal1",  1886.1,  337.5], ["TopMetal1",  1886.1,  487.5], ["TopMetal1",  1886.1,  637.5], ["TopMetal1",  1886.1,  787.5], ["TopMetal1",  1886.1,  937.5], ["TopMetal1",  1886.1, 1087.5], ["TopMetal1",  1886.1, 1237.5], ["TopMetal1",  1886.1, 1387.5],
  ["TopMetal1",  1961.7,   37.5], ["TopMetal1",  1961.7,  187.5], ["TopMetal1",  1961.7,  337.5], ["TopMetal1",  1961.7,  487.5], ["TopMetal1",  1961.7,  637.5], ["TopMetal1",  1961.7,  787.5], ["TopMetal1",  1961.7,  937.5], ["TopMetal1",  1961.7, 1087.5], ["TopMetal1",  1961.7, 1237.5], ["TopMetal1",  1961.7, 1387.5],
  ["TopMetal1",  2037.3,   37.5], ["TopMetal1",  2037.3,  187.5], ["TopMetal1",  2037.3,  337.5], ["TopMetal1",  2037.3,  487.5], ["TopMetal1",  2037.3,  637.5], ["TopMetal1",  2037.3,  787.5], ["TopMetal1",  2037.3,  937.5], ["TopMetal1",  2037.3, 1087.5], ["TopMetal1",  2037.3, 1237.5], ["TopMetal1",  2037.3, 1387.5],
  ["TopMetal1",  2112.9,   37.5], ["TopMetal1",  2112.9,  187.5], ["TopMetal1",  2112.9,  337.5], ["TopMetal1",  2112.9,  487.5], ["TopMetal1",  2112.9,  637.5], ["TopMetal1",  2112.9,  787.5], ["TopMetal1",  2112.9,  937.5], ["TopMetal1",  2112.9, 1087.5], ["TopMetal1",  2112.9, 1237.5], ["TopMetal1",  2112.9, 1387.5],
  ["TopMetal1",  2188.5,   37.5], ["TopMetal1",  2188.5,  187.5], ["TopMetal1",  2188.5,  337.5], ["TopMetal1",  2188.5,  487.5], ["TopMetal1",  2188.5,  637.5], ["TopMetal1",  2188.5,  787.5], ["TopMetal1",  2188.5,  937.5], ["TopMetal1",  2188.5, 1087.5], ["TopMetal1",  2188.5, 1237.5], ["TopMetal1",  2188.5, 1387.5],
]
sources.VSS = [
  ["TopMetal1",    33.9,  112.5], ["TopMetal1",    33.9,  262.5], ["TopMetal1",    33.9,  412.5], ["TopMetal1",    33.9,  562.5], ["TopMetal1",    33.9,  712.5], ["TopMetal1",    33.9,  862.5], ["TopMetal1",    33.9, 1012.5], ["TopMetal1",    33.9, 1162.5], ["TopMetal1",    33.9, 1312.5], ["TopMetal1",    33.9, 1462.5],
  ["TopMetal1",   109.5,  112.5], ["TopMetal1",   109.5,  262.5], ["TopMetal1",   109.5,  412.5], ["TopMetal1",   109.5,  562.5], ["TopMetal1",   109.5,  712.5], ["TopMetal1",   109.5,  862.5], ["TopMetal1",   109.5, 1012.5], ["TopMetal1",   109.5, 1162.5], ["TopMetal1",   109.5, 1312.5], ["TopMetal1",   109.5, 1462.5],
  ["TopMetal1",   185.1,  112.5], ["TopMetal1",   185.1,  262.5], ["TopMetal1",   185.1,  412.5], ["TopMetal1",   185.1,  562.5], ["TopMetal1",   185.1,  712.5], ["TopMetal1",   185.1,  862.5], ["TopMetal1",   185.1, 1012.5], ["TopMetal1",   185.1, 1162.5], ["TopMetal1",   185.1, 1312.5], ["TopMetal1",   185.1, 1462.5],
  ["TopMetal1",   260.7,  112.5], ["TopMetal1",   260.7,  262.5], ["TopMetal1",   260.7,  412.5], ["TopMetal1",   260.7,  562.5], ["TopMetal1",   260.7,  712.5], ["TopMetal1",   260.7,  862.5], ["TopMetal1",   260.7, 1012.5], ["TopMetal1",   260.7, 1162.5], ["TopMetal1",   260.7, 1312.5], ["TopMetal1",   260.7, 1462.5],
  ["TopMetal1",   336.3,  112.5], ["TopMetal1",   336.3,  262.5], ["TopMetal1",   336.3,  412.5], ["TopMetal1",   336.3,  562.5], ["TopMetal1",   336.3,  712.5], ["TopMetal1",   336.3,  862.5], ["TopMetal1",   336.3, 1012.5], ["TopMetal1",   336.3, 1162.5], ["TopMetal1",   336.3, 1312.5], ["TopMetal1",   336.3, 1462.5],
  ["TopMetal1",   411.9,  112.5], ["TopMetal1",   411.9,  262.5], ["TopMetal1",   411.9,  412.5], ["TopMetal1",   411.9,  562.5], ["TopMetal1",   411.9,  712.5], ["TopMetal1",   411.9,  862.5], ["TopMetal1",   411.9, 1012.5], ["TopMetal1",   411.9, 1162.5], ["TopMetal1",   411.9, 1312.5], ["TopMetal1",   411.9, 1462.5],
  ["TopMetal1",   487.5,  112.5], ["TopMetal1",   487.5,  262.5], ["TopMetal1",   487.5,  412.5], ["TopMetal1",   487.5,  562.5], ["TopMetal1",   487.5,  712.5], ["TopMetal1",   487.5,  862.5], ["TopMetal1",   487.5, 1012.5], ["TopMetal1",   487.5, 1162.5], ["TopMetal1",   487.5, 1312.5], ["TopMetal1",   487.5, 1462.5],
  ["TopMetal1",   563.1,  112.5], ["TopMetal1",   563.1,  262.5], ["TopMetal1",   563.1,  412.5], ["TopMetal1",   563.1,  562.5], ["TopMetal1",   563.1,  712.5], ["TopMetal1",   563.1,  862.5], ["TopMetal1",   563.1, 1012.5], ["TopMetal1",   563.1, 1162.5], ["TopMetal1",   563.1, 1312.5], ["TopMetal1",   563.1, 1462.5],
  ["TopMetal1",   638.7,  112.5], ["TopMetal1",   638.7,  262.5], ["TopMetal1",   638.7,  412.5], ["TopMetal1",   638.7,  562.5], ["TopMetal1",   638.7,  712.5], ["TopMetal1",   638.7,  862.5], ["TopMetal1",   638.7, 1012.5], ["TopMetal1",   638.7, 1162.5], ["TopMetal1",   638.7, 1312.5], ["TopMetal1",   638.7, 1462.5],
  ["TopMetal1",   714.3,  112.5], ["TopMetal1",   714.3,  262.5], ["TopMetal1",   714.3,  412.5], ["TopMetal1",   714.3,  562.5], ["TopMetal1",   714.3,  712.5], ["TopMetal1",   714.3,  862.5], ["TopMetal1",   714.3, 1012.5], ["TopMetal1",   714.3, 1162.5], ["TopMetal1",   714.3, 1312.5], ["TopMetal1",   714.3, 1462.5],
  ["TopMetal1",   789.9,  112.5], ["TopMetal1",   789.9,  262.5], ["TopMetal1",   789.9,  412.5], ["TopMetal1",   789.9,  562.5], ["TopMetal1",   789.9,  712.5], ["TopMetal1",   789.9,  862.5], ["TopMetal1",   789.9, 1012.5], ["TopMetal1",   789.9, 1162.5], ["TopMetal1",   789.9, 1312.5], ["TopMetal1",   789.9, 1462.5],
  ["TopMetal1",   865.5,  112.5], ["TopMetal1",   865.5,  262.5], ["TopMetal1",   865.5,  412.5], ["TopMetal1",   865.5,  562.5], ["TopMetal1",   865.5,  712.5], ["TopMetal1",   865.5,  862.5], ["TopMetal1",   865.5, 1012.5], ["TopMetal1",   865.5, 1162.5], ["TopMetal1",   865.5, 1312.5], ["TopMetal1",   865.5, 1462.5],
  ["TopMetal1",   941.1,  112.5], ["TopMetal1",   941.1,  262.5], ["TopMetal1",   941.1,  412.5], ["TopMetal1",   941.1,  562.5], ["TopMetal1",   941.1,  712.5], ["TopMetal1",   941.1,  862.5], ["TopMetal1",   941.1, 1012.5], ["TopMetal1",   941.1, 1162.5], ["TopMetal1",   941.1, 1312.5], ["TopMetal1",   941.1, 1462.5],
  ["TopMetal1",  1016.7,  112.5], ["TopMetal1",  1016.7,  262.5], ["TopMetal1",  1016.7,  412.5], ["TopMetal1",  1016.7,  562.5], ["TopMetal1",  1016.7,  712.5], ["TopMetal1",  1016.7,  862.5], ["TopMetal1",  1016.7, 1012.5], ["TopMetal1",  1016.7, 1162.5], ["TopMetal1",  1016.7, 1312.5], ["TopMetal1",  1016.7, 1462.5],
  ["TopMetal1",  1092.3,  112.5], ["TopMetal1",  1092.3,  262.5], ["TopMetal1",  1092.3,  412.5], ["TopMetal1",  1092.3,  562.5], ["TopMetal1",  1092.3,  712.5], ["TopMetal1",  1092.3,  862.5], ["TopMetal1",  1092.3, 1012.5], ["TopMetal1",  1092.3, 1162.5], ["TopMetal1",  1092.3, 1312.5], ["TopMetal1",  1092.3, 1462.5],
  ["TopMetal1",  1167.9,  112.5], ["TopMetal1",  1167.9,  262.5], ["TopMetal1",  1167.9,  412.5], ["TopMetal1",  1167.9,  562.5], ["TopMetal1",  1167.9,  712.5], ["TopMetal1",  1167.9,  862.5], ["TopMetal1",  1167.9, 1012.5], ["TopMetal1",  1167.9, 1162.5], ["TopMetal1",  1167.9, 1312.5], ["TopMetal1",  1167.9, 1462.5],
  ["TopMetal1",  1243.5,  112.5], ["TopMetal1",  1243.5,  262.5], ["TopMetal1",  1243.5,  412.5], ["TopMetal1",  1243.5,  562.5], ["TopMetal1",  1243.5,  712.5], ["TopMetal1",  1243.5,  862.5], ["TopMetal1",  1243.5, 1012.5], ["TopMetal1",  1243.5, 1162.5], ["TopMetal1",  1243.5, 1312.5], ["TopMetal1",  1243.5, 1462.5],
  ["TopMetal1",  1319.1,  112.5], ["TopMetal1",  1319.1,  262.5], ["TopMetal1",  1319.1,  412.5], ["TopMetal1",  1319.1,  562.5], ["TopMetal1",  1319.1,  712.5], ["TopMetal1",  1319.1,  862.5], ["TopMetal1",  1319.1, 1012.5], ["TopMetal1",  1319.1, 1162.5], ["TopMetal1",  1319.1, 1312.5], ["TopMetal1",  1319.1, 1462.5],
  ["TopMetal1",  1394.7,  112.5], ["TopMetal1",  1394.7,  262.5], ["TopMetal1",  1394.7,  412.5], ["TopMetal1",  1394.7,  562.5], ["TopMetal1",  1394.7,  712.5], ["TopMetal1",  1394.7,  862.5], ["TopMetal1",  1394.7, 1012.5], ["TopMetal1",  1394.7, 1162.5], ["TopMetal1",  1394.7, 1312.5], ["TopMetal1",  1394.7, 1462.5],
  ["TopMetal1",  1470.3,  112.5], ["TopMetal1",  1470.3,  262.5], ["TopMetal1",  1470.3,  412.5], ["TopMetal1",  1470.3,  562.5], ["TopMetal1",  1470.3,  712.5], ["TopMetal1",  1470.3,  862.5], ["TopMetal1",  1470.3, 1012.5], ["TopMetal1",  1470.3, 1162.5], ["TopMetal1",  1470.3, 1312.5], ["TopMetal1",  1470.3, 1462.5],
  ["TopMetal1",  1545.9,  112.5], ["TopMetal1",  1545.9,  262.5], ["TopMetal1",  1545.9,  412.5], ["TopMetal1",  1545.9,  562.5], ["TopMetal1",  1545.9,  712.5], ["TopMetal1",  1545.9,  862.5], ["TopMetal1",  1545.9, 1012.5], ["TopMetal1",  1545.9, 1162.5], ["TopMetal1",  1545.9, 1312.5], ["TopMetal1",  1545.9, 1462.5],
  ["TopMetal1",  1621.5,  112.5], ["TopMetal1",  1621.5,  262.5], ["TopMetal1",  1621.5,  412.5], ["TopMetal1",  1621.5,  562.5], ["TopMetal1",  1621.5,  712.5], ["TopMetal1",  1621.5,  862.5], ["TopMetal1",  1621.5, 1012.5], ["TopMetal1",  1621.5, 1162.5], ["TopMetal1",  1621.5, 1312.5], ["TopMetal1",  1621.5, 1462.5],
  ["TopMetal1",  1697.1,  112.5], ["TopMetal1",  1697.1,  262.5], ["TopMetal1",  1697.1,  412.5], ["TopMetal1",  1697.1,  562.5], ["TopMetal1",  1697.1,  712.5], ["TopMetal1",  1697.1,  862.5], ["TopMetal1",  1697.1, 1012.5], ["TopMetal1",  1697.1, 1162.5], ["TopMetal1",  1697.1, 1312.5], ["TopMetal1",  1697.1, 1462.5],
  ["TopMetal1",  1772.7,  112.5], ["TopMetal1",  1772.7,  262.5], ["TopMetal1",  1772.7,  412.5], ["TopMetal1",  1772.7,  562.5], ["TopMetal1",  1772.7,  712.5], ["TopMetal1",  1772.7,  862.5], ["TopMetal1",  1772.7, 1012.5], ["TopMetal1",  1772.7, 1162.5], ["TopMetal1",  1772.7, 1312.5], ["TopMetal1",  1772.7, 1462.5],
  ["TopMetal1",  1848.3,  112.5], ["TopMetal1",  1848.3,  262.5], ["TopMetal1",  1848.3,  412.5], ["TopMetal1",  1848.3,  562.5], ["TopMetal1",  1848.3,  712.5], ["TopMetal1",  1848.3,  862.5], ["TopMetal1",  1848.3, 1012.5], ["TopMetal1",  1848.3, 1162.5], ["TopMetal1",  1848.3, 1312.5], ["TopMetal1",  1848.3, 1462.5],
  ["TopMetal1",  1923.9,  112.5], ["TopMetal1",  1923.9,  262.5], ["TopMetal1",  1923.9,  412.5], ["TopMetal1",  1923.9,  562.5], ["TopMetal1",  1923.9,  712.5], ["TopMetal1",  1923.9,  862.5], ["TopMetal1",  1923.9, 1012.5], ["TopMetal1",  1923.9, 1162.5], ["TopMetal1",  1923.9, 1312.5], ["TopMetal1",  1923.9, 1462.5],
  ["TopMetal1",  1999.5,  112.5], ["TopMetal1",  1999.5,  262.5], ["TopMetal1",  1999.5,  412.5], ["TopMetal1",  1999.5,  562.5], ["TopMetal1",  1999.5,  712.5], ["TopMetal1",  1999.5,  862.5], ["TopMetal1",  1999.5, 1012.5], ["TopMetal1",  1999.5, 1162.5], ["TopMetal1",  1999.5, 1312.5], ["TopMetal1",  1999.5, 1462.5],
  ["TopMetal1",  2075.1,  112.5], ["TopMetal1",  2075.1,  262.5], ["TopMetal1",  2075.1,  412.5], ["TopMetal1",  2075.1,  562.5], ["TopMetal1",  2075.1,  712.5], ["TopMetal1",  2075.1,  862.5], ["TopMetal1",  2075.1, 1012.5], ["TopMetal1",  2075.1, 1162.5], ["TopMetal1",  2075.1, 1312.5], ["TopMetal1",  2075.1, 1462.5],
  ["TopMetal1",  2150.7,  112.5], ["TopMetal1",  2150.7,  262.5], ["TopMetal1",  2150.7,  412.5], ["TopMetal1",  2150.7,  562.5], ["TopMetal1",  2150.7,  712.5], ["TopMetal1",  2150.7,  862.5], ["TopMetal1",  2150.7, 1012.5], ["TopMetal1",  2150.7, 1162.5], ["TopMetal1",  2150.7, 1312.5], ["TopMetal1",  2150.7, 1462.5],
]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# The SoC clock tree ends in a strong buffer beside the block
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "axil_clk"
driver = "sg13g2_buf_8"

# Scan ports carry no functional data and take the pixel port budgets
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Neighbouring blocks drive through a mid-size buffer; about 10 fF of load
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.macro_pin]]
name   = ["u_buffer_*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for 0.064 pF, which the SDC sets on these pins"
