import json
import os

import openram

# the macro's own configuration, read from the memory compiler's tree
macro_config = os.path.join(os.path.dirname(openram.__file__), "macros", "sram_configs",
                            "sky130_sram_1kbyte_1rw1r_32x256_8.py")
macro = {"__file__": macro_config}
exec(open(macro_config).read(), macro)
globals().update({key: value for key, value in macro.items() if not key.startswith("__") and key != "os"})

run = json.loads(os.environ["SRAM_VIEW_RUN"])

output_name = "sky130_sram_1kbyte_1rw1r_32x256_8"
output_path = run["out"]
openram_temp = run["work"]

use_conda = False
perimeter_pins = False
check_lvsdrc = False
netlist_only = True
analytical_delay = False
spice_name = "ngspice"
num_sim_threads = 1

use_specified_corners = [(run["process"], run["vdd"], run["temp"])]
slew_scales = [slew / 0.005 for slew in run["slews_ns"]]
load_scales = [load / 6.89 for load in run["loads_ff"]]

# the kit's macro was compiled with one array level less than this compiler writes
cell_format = "X{name}{hier_sep}xbank0{hier_sep}xbitcell_array{hier_sep}xbitcell_array{hier_sep}xbit_r{row}_c{col}"
sen_format = "X{name}{hier_sep}s_en"
