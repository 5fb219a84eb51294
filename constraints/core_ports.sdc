# core_clk interfaces

# Primitive input
set_port_budget $core_arrival $intake_budget {pa_valid pa_desc[*] pa_ready}

# Engine work, request and offset links
set_port_budget $core_arrival $engine_budget {e*_wk_* e*_rq_* e*_of_*}
