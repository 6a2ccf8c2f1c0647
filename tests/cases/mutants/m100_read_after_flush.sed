s/ \&\& !core_flush \&\& !core_flush_next;$/ \&\& !1'b0 \&\& !core_flush_next;/
