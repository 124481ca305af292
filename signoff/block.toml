# ==============================================================================
# block.toml
# Sign-off settings shared by both levels
# ==============================================================================

# Both levels have the same ports, modes, SRAMs, crossings and instance names,
# so these settings serve scamander and scamander_l4 alike.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/scamander_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/scamander_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the SRAM is simulated
# with a model that writes plainly.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and placement"

# The quadrant stage loads four zero bits below the residual angle, and each
# rotation adds or takes a fixed angle, so bit 0 of every residual is a
# constant that synthesis keeps in no register.
[[retimed]]
registers = ["u_wprep.u_cordic.g_rotate*.g_angle.z_rotated[0]"]
reason    = "constant bit 0 of the CORDIC residual angle, removed by synthesis"

# Micro-program entry 34 is the only one that writes the error register, and
# it also loads the multiplier from r01, so bits 8 (error) and 2
# (multiplier_r01) of every entry are equal and synthesis keeps one register
# for both. The rtl check does not pair the merged bit in every predictor;
# listed, the multiplier that it loads rests on the check's random runs.
[[retimed]]
registers = ["u_epoch_ctrl.u_dpred*.u_dpred.op[2]"]
reason    = "bit 2 of each predictor's micro-op register equals bit 8 in every micro-program entry, and synthesis merges the two"

[[allow]]
what   = "unread_input"
names  = ["wld_data[59]"]
reason = "no beat type uses bit 59 of a weight load beat, and unused fields are ignored"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.reset", "u_core_reset.stage1"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.reset", "u_ring_reset.stage1"]
reason = "ring_rst_n is asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.reset"]
reason = "the ring side learns of a core reset through the core reset state synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_cdc_handshake.core_acknowledge"]
reason = "request and acknowledge of the register access handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_write_data"]
reason = "held by the ring node from the request until the acknowledge, and read by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_handshake.read_data"]
to     = ["u_ring_node.ring_out_data"]
reason = "loaded by the core before it raises the acknowledge, and taken by the ring node only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's modes
# ------------------------------------------------------------------------------

# Every port keeps a delay in both modes, so that nothing is unconstrained.
# The specification budgets the scan ports in shift only and the others in
# func only; the other mode takes half its clock period, as the SDC gives it.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

