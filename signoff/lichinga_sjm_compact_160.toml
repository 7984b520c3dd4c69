# Lichinga-SJM sign-off configuration of the compact outline at the 160 MHz grade
# It repeats signoff/lichinga_sjm_160.toml for the layout of the compact outline and
# signoff/lichinga_sjm_compact.toml for the 160 MHz grade: the compact outline's
# locked limits of the grade, its supply feed points, final DEF and GDS. The hand-off
# views of both grades are rebuilt by signoff/lichinga_sjm_compact.toml. make
# grade-config-check compares the four configurations entry by entry.
include = ["signoff/lichinga_sjm_compact_160.limits.toml", "signoff/power_sources_compact.toml"]
design = "design_160.json"
patience = 3

[files]
synth = "build/synth/lichinga_sjm.v"
def = "build/compact/pnr/6_final.def"
gds = "build/compact/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lichinga_sjm.sdc"]
vars = { SJM_MODE = "func", SJM_GRADE = "160" }

[[mode]]
name = "shift"
sdc = ["constraints/lichinga_sjm.sdc"]
vars = { SJM_MODE = "shift", SJM_GRADE = "160" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# The clock-gate activity bench, which binds a probe into every clock gate cell
[[extra_bench]]
top = "sjm_gate_activity_tb"
files = ["tests/gate_activity/sjm_gate_activity_tb.sv"]
plusargs = ["+run=gate_activity"]

[decks]
extra_rules = false

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.u_request_fifo.read_gray", "u_cfg_bridge.u_request_fifo.write_gray", "u_cfg_bridge.u_response_fifo.read_gray", "u_cfg_bridge.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, three stages into the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage"]
modes = ["func"]
reason = "configuration reset pin, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.stage[1]", "u_core_reset.stage[1]"]
modes = ["func"]
reason = "each domain's reset is seen in the other through a two-stage synchronizer and acts there as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.u_response_fifo.storage"]
to = ["u_cfg_bridge.port_word"]
reason = "response FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.u_request_fifo.storage"]
reason = "request FIFO words, read only behind the synchronized write pointer"

# Registers that synthesis rebuilt from states reachable after reset
[[retimed]]
registers = ["u_spectrum.bank_write"]
reason = "synthesis simplified the spectrum banks' write enables with states that never follow reset (the clear pass and engine writes exclude each other); the equivalence proof from reset holds them equal to the RTL"
