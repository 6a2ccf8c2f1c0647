s/^\( *\)core_hold <= '0;$/\1core_hold <= 16'h4000;/
