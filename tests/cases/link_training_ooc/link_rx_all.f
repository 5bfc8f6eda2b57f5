rtl/pkg/ztrig_pkg.sv
rtl/link/link_pkg.sv
rtl/common/kept_register.sv
rtl/common/tmr_vote.sv
rtl/common/tmr_copy.sv
rtl/common/tmr_register.sv
rtl/common/tmr_toggle_register.sv
rtl/common/tmr_load_register.sv
rtl/common/tmr_increment_register.sv
rtl/common/tmr_modulo_counter.sv
rtl/common/tmr_modulo_ahead.sv
rtl/common/tmr_frame_counter.sv
rtl/link/link_deskew.sv
rtl/link/link_deskew_ram.sv
rtl/link/link_divider_reset.sv
rtl/link/link_ecc_merge.sv
rtl/link/link_monitor.sv
rtl/link/link_pair_monitor.sv
rtl/link/link_pulse_sync.sv
rtl/link/link_ring.sv
rtl/link/link_rx_all.sv
rtl/link/link_sync.sv
rtl/link/link_training_engine.sv
tests/cases/link_training_ooc/link_rx_io_standin.sv
