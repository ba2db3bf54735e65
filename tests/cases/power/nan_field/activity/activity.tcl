set "::so::activity(clk)" {1e9 0.5}
