/u_return\/ret_valid\$_/,/;/ s/\.D([^)]*)/.D(1'bx)/
