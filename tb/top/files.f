tb/top/vcp_top_tb_if.sv
tb/top/vcp_top_tb_model.sv
tb/top/vcp_top_tb_agents.sv
tb/top/vcp_top_tb_env.sv
tb/top/vcp_top_tb.sv
