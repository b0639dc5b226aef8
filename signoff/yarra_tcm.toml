# Yarra-TCM sign-off configuration

include = "signoff/yarra_tcm.limits.toml"
design = "design.json"
# The flat block has about 150,000 instances: every tool's time-out is
# tripled
patience = 3

[files]
synth = "build/yarra_tcm/1_synth.v"
odb = "build/yarra_tcm/6_final.odb"
gds = "build/yarra_tcm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# APB handshake levels, each through a two-flop tcm_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.xreq", "u_registers.xack", "u_registers.core_ready"]
reason = "request, acknowledge and core-ready levels of the four-phase APB handshake"

# Address, write data and read data are held while their level is in flight
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.xaddr", "u_apb_slave.xwrite", "u_apb_slave.xwdata", "u_registers.xrdata", "u_registers.xerr"]
reason = "held stable while xreq or xack is high, and sampled only after the synchronized level"

# Asynchronous resets, released through tcm_reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through each domain's own reset synchronizer"

# In scan test the reset synchronizers are bypassed from the pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester holds the resets static during shift"

# Constant outputs and unread inputs of the final netlist (structure)
[[allow]]
what = "constant_output"
names = ["line_tx_cm[5]", "line_tx_cm[9]"]
reason = "the mapper announces Cm as 475 or 476 (specification, GMP mapper) and sends 0 on a frame without a good start; bits 5 and 9 are 0 in all three values"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide at word addresses (Yarra-TCM interface, register map); the APB slave takes paddr[11:2] and ignores the byte offset"

[power]
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

# The early copy of body 2's first type code stuck at "defined" passed the
# bench until test=hunt sent undefined codes in every row alignment
[[fault]]
patch = "tests/faults/early_code_defined.patch"
fails = "bench"

# Output valid registers that took the core reset one edge after the ready
# outputs passed the bench while its reset checks began four edges into a
# reset; test=resets now drops resets one edge before a slot answer
[[fault]]
patch = "tests/faults/reset_answer_late.patch"
fails = "bench"
