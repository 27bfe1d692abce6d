# ==============================================================================
# dalkey_ddc_eco1.toml : sign-off configuration of ECO 1
# ==============================================================================
include = "signoff/dalkey_ddc_eco1.limits.toml"
design  = "eco/eco1/design.json"

# The flat level holds about 120,000 cells, so every tool gets four times its
# usual time-out
patience = 4

[files]
synth = "build/dalkey_ddc_eco1/synth/dalkey_ddc.v"
odb   = "build/dalkey_ddc_eco1/final/dalkey_ddc.odb"
gds   = "build/dalkey_ddc_eco1/final/dalkey_ddc.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The patch replaces the fan-in cones of the changed register inputs, so
# only cells, nets and wires of those cones and their hold repair differ
[frozen]
start  = "build/dalkey_ddc/final/dalkey_ddc.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 is a functional patch of the released layout"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/dalkey_ddc_eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/dalkey_ddc_eco1/src/constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n", "lane_a_rst_n", "lane_b_rst_n"]
modes  = ["func"]
reason = "each raw reset pin reaches only the asynchronous stages of reset_sync chains in the domains it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_*.u_write_pointer_sync.data_in*", "u_fifo_*.read_gray*", "u_fifo_*.error_toggle*",
          "u_cfg_port.request_toggle*", "u_cfg_port.done_toggle*"]
reason = "Gray-coded FIFO pointers and the handshake toggles, each into a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from   = ["u_fifo_*.u_write_reset_sync.data_in*"]
reason = "the FIFO write-end reset reaches the read end only through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_*.entries*"]
reason = "a FIFO entry is read only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.hold_*", "u_cfg_port.result_data*"]
reason = "request fields and read data are held until the synchronized toggle of the other end has been seen"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by case analysis in each mode and changed only with the clocks stopped"

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis"

# ------------------------------------------------------------------------------
# Registers that synthesis merged or removed
# ------------------------------------------------------------------------------
# Buses listed whole, because most keep some of their bits
[[retimed]]
registers = ["u_sequencer.macro_write_data", "u_sequencer.stage_word", "u_sequencer.stage_valid",
             "u_sequencer.stage_restore_net", "u_sequencer.switch_restore_net", "u_sequencer.counted_request",
             "u_engine.*.context_restored", "u_engine.hb2_decimation", "u_engine.hb2_ahead_decimation",
             "u_engine.u_hb1.delay_sample", "u_engine.u_hb2.delay_decimation", "u_engine.u_hb2.pre_first",
             "u_engine.u_hb*.g_multiply*.partial_*", "u_engine.u_hb*.pass", "u_engine.u_hb*.pair_base_*",
             "u_engine.u_farrow.scale_partial_low", "u_engine.u_timing_loop.g_head*.read_replica",
             "u_engine.u_timing_loop.head_proportional", "u_engine.u_timing_loop.quadrature_pending",
             "u_engine.u_timing_loop.*_valid", "u_engine.u_timing_loop.*_quadrature",
             "u_engine.u_agc.g_square*.square_replica", "u_engine.u_agc.read_pointer",
             "u_engine.u_agc.quadrature_pending", "u_fifo_*.write_pointer", "u_fifo_*.read_pointer"]
reason = "synthesis merges registers that hold the same value (each unit's copy of the restore word, both networks' context write data, the square and read replicas) and drops constant and unread bits, so 1,880 bits of these buses have no flop of their own in the netlist"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
