s/^\( *\)core_hold <= {core_hold\[CORE_HOLD-2:0\], 1'b1};$/\1core_hold <= {core_hold[CORE_HOLD-2:0], 1'b0};/
