s/ \&\& !core_flush \&\& !core_flush_next;$/ \&\& !core_flush;/
