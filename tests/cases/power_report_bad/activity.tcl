set "::so::activity(clk)" {2.22219e+09 0.499993}
set "::so::activity(d_in)" {1.0e+08 0.5}
set "::so::activity(_000001_.A)" {1.0e+08 0.5}
set "::so::activity(_000001_.Y)" 1.0e+08 0.5
