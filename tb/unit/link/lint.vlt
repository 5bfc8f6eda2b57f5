`verilator_config
// shared files that are linted with the link blocks
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ztrig_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ztrig_pkg.sv"
lint_off -rule DECLFILENAME -file "*rtl/link/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/*"
lint_off -rule UNUSEDPARAM -file "*rtl/link/link_pkg.sv"
lint_off -file "*sim/primitives/*"
lint_off -rule ZERODLY -file "*sim/primitives/*"
// the divider resets are registered into core_clk and also preset the ring pointer bridges
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_rx_all.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_tx.sv"
// the link monitor and its pair module each define crc_step, which Verilator reports as hidden
lint_off -rule VARHIDDEN -file "*rtl/link/link_pair_monitor.sv"
