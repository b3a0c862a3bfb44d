rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/reset_clock_gate.sv
rtl/pass_through.sv
rtl/window_bank.sv
rtl/vector_memory.sv
rtl/cadence_history.sv
rtl/control_registers.sv
rtl/vector_output.sv
rtl/sad_lane.sv
rtl/cadence_detector.sv
rtl/fetch_unpack.sv
rtl/stall_control.sv
rtl/mode_decision.sv
rtl/window_write.sv
rtl/window_read.sv
rtl/span_align.sv
rtl/sad_array.sv
rtl/selector.sv
rtl/candidate_generator.sv
rtl/block_sequencer.sv
rtl/motion_estimator.sv
