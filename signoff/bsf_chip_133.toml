# ==============================================================================
# bsf_chip_133.toml    Sign-off configuration of the 133 MHz revision
# ==============================================================================

include  = "signoff/bsf_chip.limits.toml"
design   = "design.json"
patience = 4

# The revision's database folder. The ECO rounds point it at the database
# that a round edits (-D revision=FOLDER) to get its parasitics.
[vars]
revision = "build/r133"

# The function is frozen, so the ECO netlist is proved against the base's
# synthesized netlist and not against itself
[files]
synth = "build/flow/synth/bsf_chip.v"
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
# ECO against the base
# ------------------------------------------------------------------------------

# Metal5 carries signal wires as well as the SRAM supply straps, so it is not
# a frozen layer here. eco/check_metal5_supply.py compares the straps instead.
[frozen]
start  = "build/flow/final/bsf_chip.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------

# The bench takes clk_core from +core_period_ns ahead of the +period_ns that
# the run appends, and prints the period that it used
[power]
workload = "test=workload +core_period_ns=7.5188"

# ------------------------------------------------------------------------------
# Revision targets
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 7.5188

# Added and moved cells over all ECO rounds, as a share of the base's
# standard cells. The base count is the revision's placed_cells (fill, pads,
# I/O filler, corners, bond pads and macros left out) less the cells that
# the rounds added, plus those that they removed.
[[goal]]
figure = "eco_cells_pct"
value  = "(cells_added + cells_moved) * 100 / (placed_cells - cells_added + cells_removed)"
max    = 2.0
