/create_clock -name clk_div4/d
/-from \[get_clocks clk_div4\]/d
/-to \[get_clocks clk_div4\]/d
s/-clock clk_div4/-clock clk_core/
