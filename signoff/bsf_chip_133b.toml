# ==============================================================================
# bsf_chip_133b.toml    Sign-off configuration of revision r133b
# ==============================================================================

include  = "signoff/bsf_chip.limits.toml"
design   = "design_133b.json"
patience = 4

# The revision's database folder
[vars]
revision = "build/r133b"

# The function changes, so the final netlist is proved against the
# synthesis of the changed RTL
[files]
synth = "build/r133b/synth/bsf_chip.v"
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

# ------------------------------------------------------------------------------
# Functional ECO against r133
# ------------------------------------------------------------------------------

# The start is r133's final database. Logic is not kept, since the function
# changes. The patch adds 32 registers, which the clock_tree item counts as
# new sinks, and removes the start's cells whose only loads were the
# reconnected register inputs; both are listed under except. Metal5 carries
# signal wires, so eco/check_metal5_supply.py compares its straps instead.
[frozen]
start  = "build/r133/bsf_chip.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["u_core.u_control.st_failed*", "u_core.u_control.st_passes*",
          "u_core.u_ring.snapshot[25]$_DFF_PN0_", "u_core.u_ring.snapshot[26]$_DFF_PN0_", "u_core.u_ring.snapshot[27]$_DFF_PN0_", "u_core.u_ring.snapshot[28]$_DFF_PN0_",
          "u_core.u_ring.snapshot[29]$_DFF_PN0_", "u_core.u_ring.snapshot[30]$_DFF_PN0_", "u_core.u_ring.snapshot[31]$_DFF_PN0_", "u_core.u_ring.snapshot[32]$_DFF_PN0_",
          "u_core.u_ring.status_image[25]$_DFF_PN0_", "u_core.u_ring.status_image[26]$_DFF_PN0_", "u_core.u_ring.status_image[27]$_DFF_PN0_", "u_core.u_ring.status_image[28]$_DFF_PN0_",
          "u_core.u_ring.status_image[29]$_DFF_PN0_", "u_core.u_ring.status_image[30]$_DFF_PN0_", "u_core.u_ring.status_image[31]$_DFF_PN0_", "u_core.u_ring.status_image[32]$_DFF_PN0_",
          "place16703", "place17121", "place17122", "place17123", "place17366", "place17367", "place17368", "wire20355",
          "wire20356", "wire20357", "wire20427", "wire20428", "wire20429", "wire20430", "wire20431", "wire20432",
          "wire20433", "wire20434", "wire20435", "wire20448", "wire20449", "wire20450", "wire20451", "wire20452",
          "wire20453", "wire20454", "wire20455", "wire20456", "_50504_", "_50506_", "_50508_", "_50510_",
          "_50512_", "_50513_", "_50515_", "_50517_", "_58026_", "_58027_", "_58030_", "_58031_",
          "_58032_", "_58033_", "_58034_", "_58039_", "_58043_", "_58044_", "_58045_", "_58046_",
          "_58048_", "_58051_", "_58053_", "_58054_", "_58055_", "_58056_", "_58057_", "_58058_",
          "_58063_", "_58065_", "_58067_", "_58068_", "_58069_", "_58070_"]
reason = "the 32 registers of the change are new clock tree sinks, and the removed cells are those of r133 whose only loads were the register inputs that the patch reconnects (build/r133b/eco/removed.txt)"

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

# Added and moved cells as a share of r133's standard cells. The start's
# count is the revision's placed_cells (fill, pads, I/O filler, corners,
# bond pads and macros left out) less the cells that the patch added, plus
# those that it removed.
[[goal]]
figure = "eco_cells_pct"
value  = "(cells_added + cells_moved) * 100 / (placed_cells - cells_added + cells_removed)"
max    = 0.5
