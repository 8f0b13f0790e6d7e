include = "signoff/snowbell_rfa_1100.limits.toml"
design = "build/grade1100/eco1/src/design.json"

# The 1.1 GHz speed grade: revision 1's function, laid out again at 909 ps on the line clock and 1,136 ps on
# the client clock, in release 1.2's outline and pins. The design description, RTL, testbench and model
# are the patched copies that make writes from eco/eco1 into the grade's own folder, with the grade's
# periods in the description; the equivalence check takes the netlist synthesized from the patched RTL.
patience = 3

[vars]
layout = "build/grade1100/final/snowbell_rfa"

[files]
synth = "build/grade1100/synth/snowbell_rfa.v"
def = "$layout.def"
gds = "$layout.gds"

# One abstract serves both grades: the ports, their pins and order and the outline stay as in the base
# layout of the same run, from which revision 1 is made
[frozen]
start = "build/flow/final/snowbell_rfa.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top level takes either grade with one abstract, so the grade keeps release 1.2's outline, ports and pins"

# The constraints read the grade's periods in ps from these variables
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LINE_PERIOD_PS = "909", CLIENT_PERIOD_PS = "1136" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { LINE_PERIOD_PS = "909", CLIENT_PERIOD_PS = "1136" }

# Tester budget in scan shift, where the specification gives none
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan outputs in functional mode, timed against their own chain's clock
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Ignored write data
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL ignores writes to its unused bits, and no other register is writable"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_line_n", "rst_cli_n", "presetn"]
reason = "each reset pin clears only the first two flops of its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_line_n", "rst_cli_n", "presetn"]
reason = "in shift the synchronizers are bypassed to the released state and the pins clear only their first two flops"

# Held data, read where a synchronized pointer or toggle shows it settled
[[crossing]]
scheme = "qualified"
from = ["u_cli_fifo.entry_data*"]
reason = "FIFO entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.line_req_write*", "u_apb_regs.write_*", "u_apb_regs.req_addr_q*", "u_counters_line.ack_rdata*", "u_counters_cli.ack_rdata*"]
reason = "handshake fields, held while the request is outstanding and taken when the synchronized toggle arrives"

# Two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cli_fifo.wr_ptr*", "u_cli_fifo.rd_ptr*"]
reason = "FIFO pointers in a Johnson code, one bit changing per step while the other side reads them; a side clears its pointer in one step only while the other side does not read it"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_line.reset_last*", "u_rst_cli.reset_last*"]
reason = "line and client reset states, read as status in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cli_fifo.wr_ready*", "u_cli_fifo.rd_ready*", "u_cli_fifo.wr_clear*"]
reason = "FIFO side readiness and the writer's clear flag, levels that each side holds until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.locked*"]
reason = "lock state, a level that changes at most once a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_q*", "u_apb_regs.rst_ack_q*", "u_apb_regs.apb_rst_flag_q*", "u_counters_line.ack", "u_counters_line.rst_flag*", "u_counters_line.apb_rst_ack*", "u_counters_cli.ack", "u_counters_cli.rst_flag*", "u_counters_cli.apb_rst_ack*"]
reason = "handshake toggles and reset flags, each a level held until the other end answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.en_*"]
reason = "gate enables read as status bits, levels"

[power]
mode = "func"
