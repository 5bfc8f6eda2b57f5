`verilator_config
// the shared package is linted by its owner
lint_off -rule UNUSEDPARAM -file "*ztrig_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*ztrig_pkg.sv"
// the layout functions drop the valid bits and the low frame bits on purpose
lint_off -rule UNUSEDSIGNAL -file "*readout_pkg.sv"
// the buffer banks leave their corrected output open
lint_off -rule PINCONNECTEMPTY -file "*readout_buffer.sv"
