`verilator_config
// Kit models and cell stand-ins are not ours to lint
lint_off -file "*sg13g2_sram/verilog/*"
lint_off -file "*tests/models/*"
