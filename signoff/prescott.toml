# ============================================================================
#  prescott.toml    Sign-off configuration of the prescott block
# ============================================================================

include = "signoff/prescott.limits.toml"
design  = "design.json"

[vars]
work    = "orfs"
variant = "eco3"

[files]
synth = "build/$work/results/ihp-sg13g2/prescott/base/1_2_yosys.v"
odb   = "build/$work/results/ihp-sg13g2/prescott/$variant/6_final.odb"
gds   = "build/$work/results/ihp-sg13g2/prescott/$variant/6_final.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prescott_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prescott_shift.sdc"]

# ----------------------------------------------------------------------------
#  Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
#  Bench runs beyond design.json
# ----------------------------------------------------------------------------

# design.json holds the bench's twelve runs. These two count for coverage and
# mutants but not at a release.
[[extra_bench]]
top       = "prescott_tb"
files     = ["model/prescott_model.sv", "tb/prescott_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=restart", "+test=pulse"]

# ----------------------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_receiver*.write_pointer_code", "u_receiver*.write_pointer", "u_receiver*.ended_flip", "u_receiver*.overflow_flag"]
to     = ["u_reader*.u_write_pointer_sync.stage1", "u_reader*.u_ended_sync.stage1", "u_reader*.u_overflow_sync.stage1"]
reason = "Gray write pointer, ended toggle and overflow flag of each link into the core; synthesis shares the pointer's top bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reader*.read_pointer"]
to     = ["u_receiver*.u_read_pointer_sync.stage1"]
reason = "Gray read pointer back to each link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port.request"]
to     = ["u_registers.u_request_sync.stage1"]
reason = "register request level into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge"]
to     = ["u_port.u_acknowledge_sync.stage1"]
reason = "acknowledge level back to the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_port.held_address", "u_port.held_wdata", "u_port.held_write"]
to     = ["u_registers.access_address", "u_registers.access_wdata", "u_registers.access_write"]
reason = "held while the request is up and loaded in the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_value"]
to     = ["u_port.cfg_rdata"]
reason = "held while the acknowledge is up and loaded at the port after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "reg_rst_n", "link*_rst_n"]
to     = ["u_core_reset.stage*", "u_receiver*.u_core_reset.stage*", "u_receiver*.u_link_reset.stage*", "u_port.u_reset.stage*"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "reg_rst_n", "link*_rst_n"]
reason = "test_mode hands each reset to its pin, held inactive by the tester while chains shift"
