s/source_overflow_truncated\[s\] = over \&\& (length != 16.d0);/source_overflow_truncated[s] = over;/
