s/^\( *\)drain_end_stage <= '0;$/\1drain_end_stage <= 3'b100;/
