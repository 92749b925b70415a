set "::so::activity(clk)" {2.25e+09 0.5}
set "::so::activity(frz_ack)" {1e+06 0.5}
set "::so::activity(u_seq.frz_req\$_DFF_P_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_seq.frz_req\$_DFF_P_.D)" {1e+06 0.5}
set "::so::activity(u_seq.frz_req\$_DFF_P_.QN)" {1e+06 0.5}
set "::so::activity(u_seq.state\[0\]\$_DFF_P_.D)" {2e+06 0.5}
set "::so::activity(u_seq.state\[0\]\$_DFF_P_.QN)" {1e+06 0.5}
