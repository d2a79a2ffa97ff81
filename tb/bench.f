tb/ptw_tb_pkg.sv
tb/ptw_ref_model.sv
tb/ptw_core_model.sv
tb/ptw_scoreboard.sv
tb/ptw_l2_model.sv
tb/ptw_maint_agent.sv
tb/ptw_ring_master.sv
tb/ptw_tb.sv
