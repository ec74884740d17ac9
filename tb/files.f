tb/oma_model_pkg.sv
tb/oma_agent_pkg.sv
tb/oma_port_checks.sv
tb/oma_tb.sv
