`verilator_config
// unconnected status outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/regbus/*"
// the project package carries constants for other units
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ztrig_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ztrig_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*tb/unit/regbus/ecp5_ddr.sv"
// the ECC check copies share the file of their reader
lint_off -rule DECLFILENAME -file "*rtl/regbus/regbus_ecc_read.sv"
