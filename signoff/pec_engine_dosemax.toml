# ==============================================================================
# pec_engine_dosemax.toml : sign-off of release 1.1, the DOSEMAX ECO
# ==============================================================================

include = "signoff/pec_engine.limits.toml"
name    = "pec_engine-dosemax"
design  = "eco/dosemax/dosemax.json"

[vars]
variant = "dosemax"

[files]
synth = "build/flow/results/asap7/pec_engine/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/pec_engine/$variant/6_final.odb"
gds   = "build/flow/results/asap7/pec_engine/$variant/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pec_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_engine_shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

# The kit's fakeram model ORs every write into the stored word, so both macro
# names are simulated with the project's own overwrite model.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low"

# ==============================================================================
# Coverage
# ==============================================================================

[[coverage.exclude]]
module = "pec_column_filter"
text   = ["if (rounded == CELL_MIN) begin"]
reason = "every u is at most 16,256 in magnitude (u(0) = 64w with w at most 254, and each later u is w/256 times the term before), and a pass never exceeds its largest input, so no column sum rounds to 32768"

[[coverage.exclude]]
module = "pec_sequencer"
text   = ["default: begin"]
reason = "phase holds only the five phase_t codes, because the reset loads IDLE and every assignment is one of them, so codes 5 to 7 never occur after reset"
