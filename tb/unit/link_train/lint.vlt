`verilator_config
// shared packages, linted by their owners
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ztrig_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ztrig_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/link/link_pkg.sv"
// the link monitor and its pair module each define crc_step, which Verilator reports as hidden
lint_off -rule VARHIDDEN -file "*rtl/link/link_pair_monitor.sv"
