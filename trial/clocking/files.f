rtl/clocking/clocking_pkg.sv
rtl/common/kept_register.sv
rtl/common/tmr_vote.sv
rtl/clocking/clocking_sync.sv
rtl/clocking/clocking_reset.sv
rtl/clocking/reference_prescaler.sv
rtl/clocking/supervisor_copy.sv
rtl/clocking/clock_supervisor.sv
rtl/clocking/divider_release.sv
rtl/clocking/clock_tree.sv
rtl/clocking/clock_unit.sv
trial/clocking/clocking_trial.sv
