# expect: _29089_ A1 is on net4004, the fit joins it to accept_window_n[3]
/ _29089_ (/s/\.A1(\\accept_window_n\[3\] )/.A1(net4004)/
