# ==============================================================================
# bsf_chip_133c.toml    Sign-off configuration of revision r133c
# ==============================================================================

include  = "signoff/bsf_chip.limits.toml"
design   = "design_133c.json"
patience = 4

# The revision's database folder
[vars]
revision = "build/r133c"

# The function changes, so the final netlist is proved against the
# synthesis of the changed RTL
[files]
synth = "build/r133c/synth/bsf_chip.v"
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
from   = ["u_core.u_ring.config_image", "u_core.u_ring.snapshot", "spare_4_0_0"]
reason = "configuration and status images, held until the toggle handshake has been acknowledged. The spare flip-flop spare_4_0_0 carries snapshot bit 33 (waited)"

# ------------------------------------------------------------------------------
# Metal-only change on r133s
# ------------------------------------------------------------------------------

# The start is r133s's final database. Every cell keeps its master and
# place, fill and diodes included, and only metal and via layers change.
# The spare flip-flops that the change uses become clock tree sinks and are
# listed under except by name.
[frozen]
start  = "build/r133s/bsf_chip.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["spare_4_1_0", "spare_4_0_0", "spare_3_0_0"]
reason = "the three spare flip-flops that carry waited, snapshot bit 33 and status image bit 33 join the clock tree as new sinks (build/r133c/used.txt)"

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------

# The workload is the bench's run named after it, which the design file
# already clocks at 7.5188 ns, so no [power] table is needed

# ------------------------------------------------------------------------------
# Revision targets
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 7.5188

[[goal]]
figure = "cells_added"
max    = 0

# cells_removed is not a goal here. The frozen check counts a cell with no
# connection left as removed, and the tie cells whose every spare input the
# mend takes keep their place with the output open, since a tie net with no
# load stops the detailed router (DRT-0222). The placement and base_layers
# items above hold every cell of r133s in place.

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
