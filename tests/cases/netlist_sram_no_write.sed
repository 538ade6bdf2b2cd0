/g_macro\[4\]\.u_sram\.u_macro/,/;/ s/\.we_in([^)]*)/.we_in(1'b0)/
