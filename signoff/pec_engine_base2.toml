# ==============================================================================
# pec_engine_base2.toml : sign-off of release 1.2
# ==============================================================================

include = "signoff/pec_engine.limits.toml"
name    = "pec_engine-base2"
design  = "base2/base2.json"

[files]
synth = "build/base2/results/asap7/pec_engine/base/1_2_yosys.v"
odb   = "build/base2/results/asap7/pec_engine/eco/6_final.odb"
gds   = "build/base2/results/asap7/pec_engine/eco/6_final.gds"

# ==============================================================================
# Drop-in
# ==============================================================================

# The start holds release 1.0's die, rows, SRAMs and pins alone, written by
# base2/start_def.py, so that the slot of releases 1.0 and 1.1 takes release
# 1.2 as it is.
[frozen]
start  = "base2/release_1_0_start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 fills the slot of releases 1.0 and 1.1: same ports, pin shapes and order, die, core and SRAM places (integration notes, Release 1.2)"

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

# ==============================================================================
# Netlist structure
# ==============================================================================

# These read-data bits are 0 in every register, the block ID 0x50454302
# included, so synthesis ties their flops off.
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[17]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register defines these bits: every register but ID has fewer than 17 bits, and the ID's bits 17, 19 to 21, 23 to 27, 29 and 31 are 0 (interface, register map)"

# Every writable register field lies in bits 0 to 7 (CTRL ENABLE and TERMS,
# RATIO, the ERROR write-1-to-clear bits).
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 7, so write data bits 8 to 31 are ignored (interface, register map)"

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_request", "u_apb_regs.config_ack", "u_apb_regs.status_request", "u_apb_regs.status_ack"]
reason = "request and acknowledge of the configuration and status bundles, each level taken into the other clock by a two-flop pec_sync (specification, Clocks)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.config_data"]
to     = ["u_apb_regs.cfg_enable", "u_apb_regs.cfg_ratio", "u_apb_regs.cfg_terms"]
reason = "the configuration bundle is held in pclk from its request until the acknowledge returns, and clk loads it only on the synchronized request's rising edge (config_capture)"

# The record's bits 20 to 5 carry the tile maximum, held like the other fields
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.status_data"]
to     = ["u_apb_regs.status_record"]
reason = "the status record, the tile maximum included, is held in clk from its request until the acknowledge returns, and pclk loads it only on the synchronized request's rising edge (status_capture)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage", "u_cov_reset_sync.stage", "u_dose_reset_sync.stage"]
reason = "the core reset enters three two- or three-flop reset synchronizers, one for the core and one for each port's gates, which assert and release on a clk edge (specification, Resets)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage"]
reason = "the APB reset enters a three-flop reset synchronizer, which asserts and releases on a pclk edge (specification, Resets)"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.stage[2]"]
reason = "the synchronized APB reset is taken into clk by the two-flop u_prst_sync, whose output clears the core's copies of ENABLE and CONFIG_VALID (specification, Resets)"

# ==============================================================================
# Goals
# ==============================================================================

# The tile time of releases 1.0 and 1.1, unchanged
[[goal]]
figure = "bench_tile_cycles"
min    = 1895
max    = 1895

# ==============================================================================
# Faults of the project's own checks
# ==============================================================================

# The register of dose_valid hung on the clk port's net, ahead of the tree
[[fault]]
name    = "port_register_early"
needs   = ["build/base2/results/asap7/pec_engine/eco/6_final.odb", "build/base2/results/asap7/pec_engine/eco/6_final.spef"]
build   = "env PEC_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb PEC_SPOILED_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit scripts/port_arrival/spoil.tcl"
command = "make --no-print-directory base2-port-arrival FLOW_THREADS=4"
says    = "PORT_ARRIVAL FAIL"

# The spare check of the final database, each fault in a copy of it
[[fault]]
name    = "spare_input_untied"
needs   = ["build/base2/results/asap7/pec_engine/eco/6_final.odb", "build/base2/results/asap7/pec_engine/base/spares.csv"]
build   = "env PEC_SPOIL=untied PEC_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb PEC_SPOILED_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit base2/spoil_spares.tcl"
command = "make --no-print-directory base2-spares-check"
says    = "/A is not tied"

[[fault]]
name    = "spare_deleted"
needs   = ["build/base2/results/asap7/pec_engine/eco/6_final.odb", "build/base2/results/asap7/pec_engine/base/spares.csv"]
build   = "env PEC_SPOIL=deleted PEC_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb PEC_SPOILED_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit base2/spoil_spares.tcl"
command = "make --no-print-directory base2-spares-check"
says    = "xor2x1_0 is gone"

[[fault]]
name    = "spare_flop_gated"
needs   = ["build/base2/results/asap7/pec_engine/eco/6_final.odb", "build/base2/results/asap7/pec_engine/base/spares.csv"]
build   = "env PEC_SPOIL=gated PEC_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb PEC_SPOILED_DB=build/base2/results/asap7/pec_engine/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit base2/spoil_spares.tcl"
command = "make --no-print-directory base2-spares-check"
says    = "is clocked from ICG"

# The bench's own catches of two status-record faults (design review, C3),
# planted in the patched copy
[[fault]]
name  = "first_record_rebase_removed"
build = '''sed -i "s/assign rebase       = status_record\[REC_MARK\] || first_record;/assign rebase       = status_record[REC_MARK];/" build/base2/src/rtl/pec_apb_regs.sv && grep -q "assign rebase       = status_record\[REC_MARK\];" build/base2/src/rtl/pec_apb_regs.sv'''
fails = "bench"

[[fault]]
name  = "status_hold_20_cycles"
build = '''sed -i "s/assign hold_done   = hold_count\[HOLD_BITS-1\];/assign hold_done   = (hold_count >= 7'd20);/" build/base2/src/rtl/pec_apb_regs.sv && grep -q "hold_count >= 7'd20" build/base2/src/rtl/pec_apb_regs.sv'''
fails = "bench"
