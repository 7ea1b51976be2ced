rtl/psb_clock_gate.sv
rtl/ram128/psb_sram_wide.sv
rtl/psb_fp32_add.sv
rtl/psb_bcast_half.sv
rtl/psb_bcast.sv
rtl/psb_reset.sv
rtl/psb_ingress.sv
rtl/psb_scoreboard.sv
rtl/psb_root_search.sv
rtl/psb_beat_check.sv
rtl/psb_ob.sv
rtl/psb_ctrl.sv
rtl/psb_beat_pipe.sv
rtl/ram128/psb_bank.sv
rtl/psb_adder.sv
rtl/psb_egress.sv
rtl/psb.sv
