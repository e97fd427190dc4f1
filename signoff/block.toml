# The project's models hold a read's data only in the cycle after it, as the macros' use in the design
# assumes, so a stray write or a read outside that cycle shows at the outputs.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# modes
# The core period of func and bist comes from CORE_PERIOD_PS, in ps, as in the flow (constraints/core_clock.tcl):
# the design description's first clock.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_PS = "943" }

# ports in scan shift, where the specification gives no budget
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# resets, asynchronous in use and driven by the tester in scan shift
[[timing.port]]
name = "*rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

# scan chains, 40% of their clock's period outside
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# resets
# The sign-off search leaves out scan shift, where test_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset port reaches only its own two-flop reset synchronizer"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_sync.ring_reset_state", "u_ring.config_request", "u_ring.bist_start_request"]
reason = "ring reset state, the set's request toggle and the BIST request level, each into its own synchronizer in config_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.committed_config"]
reason = "the committed set is held while its request toggle passes a three-flop synchronizer, whose change enables the capture"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_sync.request_seen", "u_sync.config_needed", "u_core_reset.stage", "u_ingest.flag_short_row", "u_ingest.flag_missing_last", "u_ingest.flag_bad_beat", "u_bist.bist_busy", "u_bist.bist_done", "u_bist.bist_failed", "u_bist.bist_taken"]
reason = "acknowledge toggle, config_needed flag, core reset state, sticky status bits and the BIST acknowledgement, each into its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_fail"]
reason = "the fail bits are held while the synchronized done bit is set, which enables their capture"

# scan is added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis and are compared in functional mode"
