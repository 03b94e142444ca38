# Flat simulation netlist, with the kit cells from their Liberty functions and the SRAMs left as instances

yosys read_liberty -ignore_miss_func $::env(SCAN_LIBERTY)
yosys read_verilog -overwrite tests/scan/clock_gate.v
yosys proc
foreach model $::env(SCAN_MACRO_MODELS) {
    yosys read_verilog -lib $model
}
yosys read_verilog $::env(SCAN_NETLIST)
yosys hierarchy -check -top dbf_top
yosys flatten -noscopeinfo
yosys hierarchy -top dbf_top
yosys opt_clean

# Read_liberty skips a cell whose output has no function, so hierarchy -check
# stops on it above. An undriven or doubly driven net stops the run here.
yosys check -assert

yosys write_verilog -noattr $::env(SCAN_FLAT)
