set "::so::activity(clk)" {2.1978e+09 0.5}
set "::so::activity(g_link\[0\].u_link.g_candidate\[0\].u_image.u_macro.clk)" {1.0989e+08 0.025}
set "::so::activity(g_link\[0\].u_link.g_candidate\[0\].u_image.u_macro.ce_in)" {3.53616e+06 0.05}
set "::so::activity(g_link\[0\].u_link.g_candidate\[1\].u_image.u_macro.clk)" {2.1978e+09 0.5}
