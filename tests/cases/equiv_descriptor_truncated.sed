s/assign overflow_truncated = over \&\& (length != 16.d0);/assign overflow_truncated = over;/
