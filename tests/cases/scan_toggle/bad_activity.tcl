set "::so::activity(u_a.q\[0\]\$_DFF_P_.QN)" {4.6e+07 0.5}
set "::so::activity(u_a.q\[0\]\$_DFF_P_.SE)" {30000 0.92}
set "::so::activity(u_a.q\[1\]\$_DFF_P_.QN)" {4.7e+07 0.5}
set "::so::activity(u_a.q\[1\]\$_DFF_P_.SE)" {30000 0.92}
set "::so::activity(u_b.q\[0\]\$_DFF_P_.QN)" {1.8e+07 0.5}
set "::so::activity(u_b.q\[0\]\$_DFF_P_.SE)" {30000 0.92}
set "::so::activity(u_b.q\[1\]\$_DFF_P_.QN)" {4.6e+07 0.5}
set "::so::activity(u_b.q\[1\]\$_DFF_P_.SE)" {30000 0.92}
