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
# The gates of the replaced cones that drive nothing once the patch is in,
# as the ECO stage lists them in build/dalkey_ddc_eco1/final/removed_cells.txt
except = ["_182834_", "_182835_", "_182836_", "_182837_", "_182838_", "_182842_",
          "_182843_", "_182845_", "_182847_", "_182848_", "_182850_", "_182851_",
          "_182853_", "_182854_", "_182856_", "_182857_", "_182859_", "_182860_",
          "_182862_", "_182863_", "_182865_", "_182866_", "_182869_", "_182871_",
          "_182873_", "_182874_", "_182877_", "_182878_", "_182880_", "_182881_",
          "_182883_", "_182884_", "_182886_", "_182887_", "_182889_", "_182890_",
          "_182892_", "_182893_", "_182895_", "_182896_", "_182898_", "_182899_",
          "_182902_", "_182904_", "_182906_", "_182907_", "_182910_", "_182911_",
          "_182913_", "_182914_", "_182916_", "_182917_", "_182919_", "_182920_",
          "_182922_", "_182923_", "_182925_", "_182926_", "_182928_", "_182929_",
          "_182931_", "_182932_", "_182934_", "_182935_", "_182937_", "_182938_",
          "_182940_", "_182941_", "_182943_", "_182947_", "_182948_", "_182949_",
          "_182950_", "_182951_", "_182952_", "_182953_", "_182954_", "_182955_",
          "_182956_", "_182957_", "_182958_", "_182959_", "_182960_", "_182961_",
          "_182962_", "_182963_", "_182964_", "_182966_", "_182967_", "_182969_",
          "_182970_", "_182971_", "_182972_", "_182973_", "_182974_", "_182975_",
          "_182976_", "_182977_", "_182978_", "_182979_", "_182980_", "_182981_",
          "_182982_", "_182983_", "_182984_", "_182985_", "_182986_", "_182988_",
          "_182989_", "_182991_", "_182992_", "_182993_", "_182994_", "_182995_",
          "_182996_", "_182997_", "_182998_", "_182999_", "_183000_", "_183001_",
          "_183002_", "_183003_", "_183004_", "_183005_", "_183006_", "_183007_",
          "_183008_", "_183010_", "_183011_", "_183013_", "_183014_", "_183015_",
          "_183016_", "_183017_", "_183018_", "_183019_", "_183020_", "_183021_",
          "_183022_", "_183023_", "_183024_", "_183025_", "_183026_", "_183027_",
          "_183028_", "_210527_", "_210528_", "_210529_", "_210530_", "_210531_",
          "_210532_", "_210533_", "_210534_", "_210536_", "_210537_", "_210538_",
          "_210539_", "_210541_", "_210542_", "fanout5065", "fanout5066", "fanout5067",
          "fanout5068", "fanout5069", "fanout5070", "fanout5072", "fanout5073", "fanout581",
          "fanout582", "fanout583", "fanout584", "wire5071"]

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

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------
# No start cell moves. The other bounds are the figures of the ECO stage's
# first run on the released database (252 cells added, 172 removed, 714 nets
# rerouted), with about 10% of margin for a rebuild that routes differently.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 280

[[goal]]
figure = "cells_removed"
max = 190

[[goal]]
figure = "nets_rerouted"
max = 790
