# the lane has a single clock source: rst_n and sync_in are clk_core inputs with port
# budgets, and the lane has no pclk logic, so it lists no crossing
