rtl/pkg/ztrig_pkg.sv
rtl/link/link_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/tmr_copy.sv
rtl/common/tmr_load_register.sv
rtl/link/link_training_engine.sv
tests/cases/link_training_ooc/link_training_engine_left.sv
