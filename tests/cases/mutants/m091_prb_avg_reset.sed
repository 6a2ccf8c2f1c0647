/^  \/\/ valid and end marks$/,/^    end else begin$/s/^\( *\)if (!rst_n) begin$/\1if (!1'b1) begin/
