# the ECO keeps the released layout but for the changed registers, the fillers that made
# room for them and the wires of their nets
[frozen]
start = "build/base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "clock_tree", "placement"]
except = ["u_fir.shift_buffer*"]
reason = "the ten step-size buffer registers take a reset (sdfxtp_1 to sdfrtp_1), which is 1.84 um wider, so each replaces the fillers beside it or moves up to two sites along its row"
