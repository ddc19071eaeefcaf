# ==============================================================================
# bsf_chip_l2.toml    Sign-off configuration of the two-lane fitter
# ==============================================================================

include  = "signoff/bsf_chip_l2.limits.toml"
design   = "design_l2.json"
patience = 4

# The derivative's final database folder. The closing repair points it at
# an earlier stage (-D revision=FOLDER) to get that database's parasitics.
[vars]
revision = "build/l2/flow/final"

[files]
synth = "build/l2/flow/synth/bsf_chip.v"
odb   = "$revision/bsf_chip.odb"
gds   = "$revision/bsf_chip.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# constraints/func.sdc takes the core period from ::core_period_ns
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { core_period_ns = "7.5188" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Corners: pad views beside the kit's cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after global placement, and the RTL ties scan_out low; each scan_out is gated by scan_en, so it stays low in functional operation"

[[allow]]
what   = "latch"
names  = ["scan_lockup_3"]
reason = "lockup latch of chain 3 between its clk_if and clk_ring flops, open while clk_if is low, added by the scan stitching"

# ------------------------------------------------------------------------------
# Shift-mode ports
# ------------------------------------------------------------------------------

# The tester's budget in scan shift is a quarter of the 40 ns shift period on
# every pin, since the specification gives port budgets for functional mode only
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Output pads
# ------------------------------------------------------------------------------

# Design review R7
[[timing.macro_pin]]
name   = ["u_pad_spec_ready/pad", "u_pad_res_data_*/pad", "u_pad_res_valid/pad", "u_pad_res_last/pad",
          "u_pad_ring_dout/pad", "u_pad_scan_out_*/pad"]
reason = "the 5 pF board load is above the output pad's Liberty max_capacitance (2.1 pF at the slow corner) and within its delay tables, which reach 15 pF"

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_loader.u_fifo.wgray[*]", "u_core.u_loader.u_fifo.rgray[*]",
          "u_core.u_result.u_fifo.wgray[*]", "u_core.u_result.u_fifo.rgray[*]"]
reason = "Gray-coded FIFO pointers, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.config_request", "u_core.u_ring.config_seen",
          "u_core.u_ring.status_request", "u_core.u_ring.status_seen"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.core_alive"]
reason = "level that tells the interface side that the core has left reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers pass rst_n straight to every register, and the tester holds it high while the clocks run"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_loader.u_fifo.storage", "u_core.u_result.u_fifo.storage"]
reason = "FIFO words, read only after their write pointer has passed the synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.config_image", "u_core.u_ring.snapshot"]
reason = "configuration and status images, held until the toggle handshake has been acknowledged"
