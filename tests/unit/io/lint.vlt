`verilator_config
// status_in bits 10:3 are defined as ignored
lint_off -rule UNUSEDSIGNAL -file "*fls_config.sv" -match "*status_in*"
