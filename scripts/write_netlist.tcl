# Netlist of a layout database, for the level whose layout stage writes none

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
