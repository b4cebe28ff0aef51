# the layout reads a copy of the kit's lef with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# capture runs on the tester's clock as shift does, so it keeps the shift rows
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.39]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in functional mode: scan_en and scan_mode are held by case
# analysis, and the chain ends keep the tester's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the fifo keeps its structure in capture, where its two clocks are timed as one pair
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
modes = ["func", "capture"]
reason = "Gray pointers of the sample FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.words"]
modes = ["func", "capture"]
reason = "FIFO words are read only where the synchronized write pointer shows them written"

# the sram's 40 ps limit on its address and mask pins is met by no cell at ss, so
# these pins are held to the 1 ns design limit of the constraints
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the typical view's 0.04 ns input slew limit lies below what any sky130hd driver reaches at ss; each pin has a buf_8 just outside the halo, with nothing between it and the pin, which gave it at most 0.081 ns at ss in run 8 (design review R11)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins the clk_smp registers of a scan chain to its clk_core registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the scan enable tree are added in layout; functional mode holds scan_en at 0"

# resets are asserted asynchronously and released through two-stage chains in their
# own domain; shift mode only shifts the chains and is not searched, and capture
# holds both resets released
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_fifo.u_write_reset.*", "u_fifo.u_smp_catch.*"]
modes = ["func"]
reason = "the sample reset is released through u_fifo.u_write_reset in clk_smp and caught into clk_core by u_fifo.u_smp_catch"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.*", "u_fifo.u_write_reset.*"]
modes = ["func"]
reason = "the core reset is released through u_core_reset, and holds the fifo's write side through u_fifo.u_write_reset"

# the project's power goals of release 1.2 (tt, workload): the standard cells'
# share is what the limits' macro power leaves of the total
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.0

[[goal]]
figure = "power_mw"
max = 72.0

# the block is fed at both ends of its met5 straps, which are its supply pins at the
# west and east edges, and not along their length
[power]
sources.VDD = [
  ["met5", 0.8, 38.08], ["met5", 2269.76, 38.08], ["met5", 0.8, 65.28], ["met5", 2269.76, 65.28],
  ["met5", 0.8, 92.48], ["met5", 2269.76, 92.48], ["met5", 0.8, 119.68], ["met5", 2269.76, 119.68],
  ["met5", 0.8, 146.88], ["met5", 2269.76, 146.88], ["met5", 0.8, 174.08], ["met5", 2269.76, 174.08],
  ["met5", 0.8, 201.28], ["met5", 2269.76, 201.28], ["met5", 0.8, 228.48], ["met5", 2269.76, 228.48],
  ["met5", 0.8, 255.68], ["met5", 2269.76, 255.68], ["met5", 0.8, 282.88], ["met5", 2269.76, 282.88],
  ["met5", 0.8, 310.08], ["met5", 2269.76, 310.08], ["met5", 0.8, 337.28], ["met5", 2269.76, 337.28],
  ["met5", 0.8, 364.48], ["met5", 2269.76, 364.48], ["met5", 0.8, 391.68], ["met5", 2269.76, 391.68],
  ["met5", 0.8, 418.88], ["met5", 2269.76, 418.88], ["met5", 0.8, 446.08], ["met5", 2269.76, 446.08],
  ["met5", 0.8, 473.28], ["met5", 2269.76, 473.28], ["met5", 0.8, 500.48], ["met5", 2269.76, 500.48],
  ["met5", 0.8, 527.68], ["met5", 2269.76, 527.68], ["met5", 0.8, 554.88], ["met5", 2269.76, 554.88],
  ["met5", 0.8, 582.08], ["met5", 2269.76, 582.08], ["met5", 0.8, 609.28], ["met5", 2269.76, 609.28],
  ["met5", 0.8, 636.48], ["met5", 2269.76, 636.48], ["met5", 0.8, 663.68], ["met5", 2269.76, 663.68],
  ["met5", 0.8, 690.88], ["met5", 2269.76, 690.88], ["met5", 0.8, 718.08], ["met5", 2269.76, 718.08],
  ["met5", 0.8, 745.28], ["met5", 2269.76, 745.28], ["met5", 0.8, 772.48], ["met5", 2269.76, 772.48],
  ["met5", 0.8, 799.68], ["met5", 2269.76, 799.68], ["met5", 0.8, 826.88], ["met5", 2269.76, 826.88],
  ["met5", 0.8, 854.08], ["met5", 2269.76, 854.08], ["met5", 0.8, 881.28], ["met5", 2269.76, 881.28],
  ["met5", 0.8, 908.48], ["met5", 2269.76, 908.48], ["met5", 0.8, 935.68], ["met5", 2269.76, 935.68],
  ["met5", 0.8, 962.88], ["met5", 2269.76, 962.88], ["met5", 0.8, 990.08], ["met5", 2269.76, 990.08],
  ["met5", 0.8, 1017.28], ["met5", 2269.76, 1017.28], ["met5", 0.8, 1044.48], ["met5", 2269.76, 1044.48],
  ["met5", 0.8, 1071.68], ["met5", 2269.76, 1071.68], ["met5", 0.8, 1098.88], ["met5", 2269.76, 1098.88],
  ["met5", 0.8, 1126.08], ["met5", 2269.76, 1126.08], ["met5", 0.8, 1153.28], ["met5", 2269.76, 1153.28],
  ["met5", 0.8, 1180.48], ["met5", 2269.76, 1180.48], ["met5", 0.8, 1207.68], ["met5", 2269.76, 1207.68],
  ["met5", 0.8, 1234.88], ["met5", 2269.76, 1234.88], ["met5", 0.8, 1262.08], ["met5", 2269.76, 1262.08],
  ["met5", 0.8, 1289.28], ["met5", 2269.76, 1289.28], ["met5", 0.8, 1316.48], ["met5", 2269.76, 1316.48],
  ["met5", 0.8, 1343.68], ["met5", 2269.76, 1343.68], ["met5", 0.8, 1370.88], ["met5", 2269.76, 1370.88],
  ["met5", 0.8, 1398.08], ["met5", 2269.76, 1398.08], ["met5", 0.8, 1425.28], ["met5", 2269.76, 1425.28],
  ["met5", 0.8, 1452.48], ["met5", 2269.76, 1452.48], ["met5", 0.8, 1479.68], ["met5", 2269.76, 1479.68],
  ["met5", 0.8, 1506.88], ["met5", 2269.76, 1506.88], ["met5", 0.8, 1534.08], ["met5", 2269.76, 1534.08],
  ["met5", 0.8, 1561.28], ["met5", 2269.76, 1561.28], ["met5", 0.8, 1588.48], ["met5", 2269.76, 1588.48],
  ["met5", 0.8, 1615.68], ["met5", 2269.76, 1615.68],
]
sources.VSS = [
  ["met5", 0.8, 24.48], ["met5", 2269.76, 24.48], ["met5", 0.8, 51.68], ["met5", 2269.76, 51.68],
  ["met5", 0.8, 78.88], ["met5", 2269.76, 78.88], ["met5", 0.8, 106.08], ["met5", 2269.76, 106.08],
  ["met5", 0.8, 133.28], ["met5", 2269.76, 133.28], ["met5", 0.8, 160.48], ["met5", 2269.76, 160.48],
  ["met5", 0.8, 187.68], ["met5", 2269.76, 187.68], ["met5", 0.8, 214.88], ["met5", 2269.76, 214.88],
  ["met5", 0.8, 242.08], ["met5", 2269.76, 242.08], ["met5", 0.8, 269.28], ["met5", 2269.76, 269.28],
  ["met5", 0.8, 296.48], ["met5", 2269.76, 296.48], ["met5", 0.8, 323.68], ["met5", 2269.76, 323.68],
  ["met5", 0.8, 350.88], ["met5", 2269.76, 350.88], ["met5", 0.8, 378.08], ["met5", 2269.76, 378.08],
  ["met5", 0.8, 405.28], ["met5", 2269.76, 405.28], ["met5", 0.8, 432.48], ["met5", 2269.76, 432.48],
  ["met5", 0.8, 459.68], ["met5", 2269.76, 459.68], ["met5", 0.8, 486.88], ["met5", 2269.76, 486.88],
  ["met5", 0.8, 514.08], ["met5", 2269.76, 514.08], ["met5", 0.8, 541.28], ["met5", 2269.76, 541.28],
  ["met5", 0.8, 568.48], ["met5", 2269.76, 568.48], ["met5", 0.8, 595.68], ["met5", 2269.76, 595.68],
  ["met5", 0.8, 622.88], ["met5", 2269.76, 622.88], ["met5", 0.8, 650.08], ["met5", 2269.76, 650.08],
  ["met5", 0.8, 677.28], ["met5", 2269.76, 677.28], ["met5", 0.8, 704.48], ["met5", 2269.76, 704.48],
  ["met5", 0.8, 731.68], ["met5", 2269.76, 731.68], ["met5", 0.8, 758.88], ["met5", 2269.76, 758.88],
  ["met5", 0.8, 786.08], ["met5", 2269.76, 786.08], ["met5", 0.8, 813.28], ["met5", 2269.76, 813.28],
  ["met5", 0.8, 840.48], ["met5", 2269.76, 840.48], ["met5", 0.8, 867.68], ["met5", 2269.76, 867.68],
  ["met5", 0.8, 894.88], ["met5", 2269.76, 894.88], ["met5", 0.8, 922.08], ["met5", 2269.76, 922.08],
  ["met5", 0.8, 949.28], ["met5", 2269.76, 949.28], ["met5", 0.8, 976.48], ["met5", 2269.76, 976.48],
  ["met5", 0.8, 1003.68], ["met5", 2269.76, 1003.68], ["met5", 0.8, 1030.88], ["met5", 2269.76, 1030.88],
  ["met5", 0.8, 1058.08], ["met5", 2269.76, 1058.08], ["met5", 0.8, 1085.28], ["met5", 2269.76, 1085.28],
  ["met5", 0.8, 1112.48], ["met5", 2269.76, 1112.48], ["met5", 0.8, 1139.68], ["met5", 2269.76, 1139.68],
  ["met5", 0.8, 1166.88], ["met5", 2269.76, 1166.88], ["met5", 0.8, 1194.08], ["met5", 2269.76, 1194.08],
  ["met5", 0.8, 1221.28], ["met5", 2269.76, 1221.28], ["met5", 0.8, 1248.48], ["met5", 2269.76, 1248.48],
  ["met5", 0.8, 1275.68], ["met5", 2269.76, 1275.68], ["met5", 0.8, 1302.88], ["met5", 2269.76, 1302.88],
  ["met5", 0.8, 1330.08], ["met5", 2269.76, 1330.08], ["met5", 0.8, 1357.28], ["met5", 2269.76, 1357.28],
  ["met5", 0.8, 1384.48], ["met5", 2269.76, 1384.48], ["met5", 0.8, 1411.68], ["met5", 2269.76, 1411.68],
  ["met5", 0.8, 1438.88], ["met5", 2269.76, 1438.88], ["met5", 0.8, 1466.08], ["met5", 2269.76, 1466.08],
  ["met5", 0.8, 1493.28], ["met5", 2269.76, 1493.28], ["met5", 0.8, 1520.48], ["met5", 2269.76, 1520.48],
  ["met5", 0.8, 1547.68], ["met5", 2269.76, 1547.68], ["met5", 0.8, 1574.88], ["met5", 2269.76, 1574.88],
  ["met5", 0.8, 1602.08], ["met5", 2269.76, 1602.08],
]
