include = "signoff/ceq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode: scan_en and scan_mode are held by case
# analysis, and the chain ends keep the tester's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray pointers of the sample FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.words"]
reason = "FIFO words are read only where the synchronized write pointer shows them written"
