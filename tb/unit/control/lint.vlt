`verilator_config
// The package is shared by every unit, so most of its constants and some function fields are unused in any one of them.
lint_off -rule UNUSEDPARAM -file "*ztrig_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*ztrig_pkg.sv"
// the mismatch output of tmr_register is left open where nothing reads it
lint_off -rule PINCONNECTEMPTY -file "*rtl/control/*"
