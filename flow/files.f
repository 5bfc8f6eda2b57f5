// Sources of ztrig_top, one per line, paths from the repository root; written by tools/filelist.sh
rtl/pkg/ztrig_pkg.sv
rtl/clocking/clocking_pkg.sv
rtl/datapath/datapath_pkg.sv
rtl/link/link_pkg.sv
rtl/periph/periph_pkg.sv
rtl/readout/readout_pkg.sv
rtl/regbus/regbus_pkg.sv
rtl/clocking/clock_supervisor.sv
rtl/clocking/clock_tree.sv
rtl/clocking/clock_unit.sv
rtl/clocking/clocking_reset.sv
rtl/clocking/clocking_sync.sv
rtl/clocking/divider_release.sv
rtl/clocking/reference_prescaler.sv
rtl/clocking/supervisor_copy.sv
rtl/common/ecc_table_ram.sv
rtl/common/kept_register.sv
rtl/common/tmr_copy.sv
rtl/common/tmr_frame_counter.sv
rtl/common/tmr_increment_register.sv
rtl/common/tmr_load_register.sv
rtl/common/tmr_modulo_ahead.sv
rtl/common/tmr_modulo_counter.sv
rtl/common/tmr_register.sv
rtl/common/tmr_sample_register.sv
rtl/common/tmr_toggle_register.sv
rtl/common/tmr_vote.sv
rtl/control/bunch_slot.sv
rtl/control/ctrl_phase.sv
rtl/control/ecc_counters.sv
rtl/control/event_crossing.sv
rtl/control/histogram_ram.sv
rtl/control/histogram_rmw.sv
rtl/control/monitor_histograms.sv
rtl/control/register_file.sv
rtl/control/table_access.sv
rtl/control/tmr_counter.sv
rtl/datapath/candidate_select.sv
rtl/datapath/candidate_z.sv
rtl/datapath/crossbar.sv
rtl/datapath/datapath.sv
rtl/datapath/decision.sv
rtl/datapath/dsp_multiply.sv
rtl/datapath/event_time.sv
rtl/datapath/phi_predict.sv
rtl/datapath/segment_phi.sv
rtl/datapath/track_fit.sv
rtl/datapath/zhist.sv
rtl/link/link_deskew.sv
rtl/link/link_deskew_ram.sv
rtl/link/link_divider_reset.sv
rtl/link/link_ecc_merge.sv
rtl/link/link_monitor.sv
rtl/link/link_pair_monitor.sv
rtl/link/link_pulse_sync.sv
rtl/link/link_ring.sv
rtl/link/link_rx_all.sv
rtl/link/link_rx_io.sv
rtl/link/link_sync.sv
rtl/link/link_training_engine.sv
rtl/link/link_tx.sv
rtl/link/link_tx_builder.sv
rtl/periph/periph_i2c_master.sv
rtl/periph/periph_leds.sv
rtl/periph/periph_mdio_master.sv
rtl/periph/periph_pads.sv
rtl/periph/periph_spi_master.sv
rtl/periph/periph_top.sv
rtl/periph/periph_watchdog.sv
rtl/readout/dp16kd_blackbox.sv
rtl/readout/readout.sv
rtl/readout/readout_bank.sv
rtl/readout/readout_buffer.sv
rtl/readout/readout_copy.sv
rtl/readout/readout_history.sv
rtl/readout/readout_part_writer.sv
rtl/readout/readout_queue.sv
rtl/readout/readout_sender.sv
rtl/readout/readout_sweep.sv
rtl/regbus/regbus_cdc_fifo.sv
rtl/regbus/regbus_core.sv
rtl/regbus/regbus_ecc_read.sv
rtl/regbus/regbus_engine.sv
rtl/regbus/regbus_frame_fifo.sv
rtl/regbus/regbus_gray.sv
rtl/regbus/regbus_master.sv
rtl/regbus/regbus_rgmii_rx.sv
rtl/regbus/regbus_rgmii_tx.sv
rtl/regbus/regbus_rx.sv
rtl/regbus/regbus_side_state.sv
rtl/regbus/regbus_sync.sv
rtl/regbus/regbus_top.sv
rtl/regbus/regbus_tx.sv
rtl/top/board_registers.sv
rtl/top/domain_reset_bridge.sv
rtl/top/ztrig_top.sv
